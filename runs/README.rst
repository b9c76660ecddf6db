====
Runs
====

P1 to T2 were read from the flow's placed databases with ``flow/timing.tcl`` at the slow corner
(SS, 0.63 V, 100 C, 5% derates, the specification's uncertainty) with ideal clocks. Later runs give
the figures of the ``signoff`` command on the routed layout, each corner and mode timed in a session
of its own, or, for a stopped run, those of the flow's own log. Cell counts leave out tap cells
unless a row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 12 12 20 14 10 8 8 10

   * - Run
     - Level
     - Stage
     - Setup WNS (core_clk; rx)
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - P1
     - sqm_port
     - detailed placement
     - +173 ps; rx_fast +501 ps, rx_slow +535 ps
     - 0
     - +6 ps
     - not run
     - not run
     - 79.9 x 51.3 um, 57.0% cell area, 12,837 cells
   * - T1
     - sqm_top
     - detailed placement
     - -398 ps; rx_fast +76 ps
     - -21.2 ns
     - +36 ps
     - not run
     - not run
     - 90,029 cells
   * - T2
     - sqm_top
     - detailed placement
     - +0.8 ps; rx_fast met
     - 0
     - +19 ps
     - not run
     - not run
     - 380.2 x 190.1 um, 86,149 cells
   * - P2
     - sqm_port
     - signoff run on the ECO-free route
     - +143 ps (SS, every mode)
     - 0
     - -2.3 ps (FF, fifo_waddr[2])
     - 0
     - 0
     - 79.9 x 51.3 um, 67.8% utilization
   * - T3
     - sqm_top
     - clock tree (stopped)
     - -139 ps (scan_out[6]); core_clk -9 ps
     - -0.5 ns
     - 8,851 hold cells, mixed corners
     - not run
     - not run
     - 380.2 x 190.1 um
   * - T4
     - sqm_top
     - global route (detailed route not finished)
     - +6.1 ps after clock-tree repair (flow, both corners)
     - not read
     - 6,866 hold cells, met in the flow
     - 100
     - not run
     - 401.8 x 200.9 um
   * - T5, T6
     - sqm_top
     - detailed placement failed (DPL-0036)
     - not read
     - not read
     - not read
     - not run
     - not run
     - edge-strip blockage at 25% and 50%, not kept
   * - P3
     - sqm_port
     - signoff run, SIGNOFF PASS
     - +74.6 ps (SS, every mode)
     - 0
     - +3.5 ps (FF)
     - 0
     - 0
     - 85.1 x 56.2 um, 58.4% utilization, 16,208 cells
   * - P4
     - sqm_port
     - detailed routing (stopped)
     - not read
     - not read
     - not read
     - 0
     - not run
     - PCS pins spread; stopped for the word-counter reset
   * - P5
     - sqm_port
     - signoff run, SIGNOFF PASS
     - +57.7 ps (SS, every mode)
     - 0
     - +3.1 ps (FF)
     - 0
     - 0
     - 85.1 x 56.2 um, 58.6% utilization, 16,251 cells
   * - S1 to S4
     - sqm_top (scratch)
     - detailed placement to global route
     - +5.0 ps after clock-tree repair (flow)
     - not read
     - met in the flow (S3)
     - 173 (S3), 0 (S4)
     - not run
     - edge strips and band layer adjustments
   * - X0 to X3
     - sqm_top (scratch)
     - clock tree
     - core_clk insertion 470 to 740 ps at SS
     - not read
     - not read
     - not run
     - not run
     - clock-tree variants on S3's placement
   * - T7
     - sqm_top
     - detailed route, ECO and signoff run
     - see second_full_pass.rst
     - see second_full_pass.rst
     - see second_full_pass.rst
     - 0
     - 0 (router)
     - 401.8 x 200.9 um
   * - C1 to C7
     - sqm_top
     - clock-tree trials on T7's placement
     - see third_full_pass.rst
     - not timed
     - not timed
     - not run
     - not run
     - core_clk 443 to 544 ps, skew 102 ps at SS (C7)
   * - T8
     - sqm_top
     - detailed route, ECO and signoff run
     - -116.2 ps (SS, FAST and SLOW, merge tree); shift +734.8 ps
     - -2.41 ns (82 endpoints)
     - -0.6 ps (FF); shift -40.2 ps
     - 0
     - 0 (router), 1 (deck, V1.S.2)
     - 401.8 x 200.9 um, 76.5% utilization, 98,923 placed cells
   * - T9 (stopped)
     - sqm_top
     - tree step on T8's placement, root muxes fixed at their pins
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - core_clk 461 to 561 ps at SS (placement estimate), as T8

   * - T10
     - sqm_top
     - detailed route, ECO and signoff run (T8's placement)
     - -9.1 ps (SS, FAST and SLOW, 2 endpoints); shift +724.6 ps
     - -0.017 ns
     - +7.5 ps (FF); shift -42.7 ps
     - 0
     - 0 (router), 1 (deck, V1.S.2)
     - 401.8 x 200.9 um, 76.7% utilization, 99,350 placed cells
   * - T11
     - sqm_top
     - routing ECO on T10, signoff run
     - -17.1 ps (SS, FAST and SLOW, 1 endpoint); shift +700.9 ps
     - -0.017 ns
     - -2.1 ps (FF); shift -4.9 ps
     - 0
     - 0 (router), 1 (deck, V1.S.2, T10's)
     - 401.8 x 200.9 um, 76.7% utilization, 99,693 placed cells
   * - T12
     - sqm_top
     - routing ECO's second pass on T11, signoff run
     - +20.2 ps (SS, FAST and SLOW); shift +701.6 ps
     - 0
     - +12.0 ps (FF); shift +10.9 ps
     - 0
     - 0 (router), 0 (deck)
     - 401.8 x 200.9 um, 76.7% utilization, 99,791 placed cells
   * - M1
     - both
     - make signoff from a clean checkout of b52e91a
     - partition as P5 (SIGNOFF PASS); the top stopped in its global-route stage
     - not reached
     - not reached
     - not reached
     - not reached
     - see make_signoff.rst
   * - M2
     - both
     - make signoff's steps from a clean checkout of b192b9f (top at 12 threads)
     - partition as P5 (SIGNOFF PASS); top +23.9 ps (SS, FAST and SLOW), shift +696.1 ps (signoff run not complete)
     - not read
     - +11.9 ps (FF, every mode)
     - 0
     - 2,861 (router, first ECO pass), 0 (router, second pass); deck not ended
     - 401.8 x 200.9 um; see make_signoff.rst
   * - M3
     - both
     - make signoff's steps from a clean checkout of 3ba66a2 (top at 12 threads), signoff run on both levels
     - partition as P5 (SIGNOFF PASS); top +17.9 ps (SS, FAST and SLOW), shift +693.5 ps; top SIGNOFF OPEN (size)
     - 0
     - +12.0 ps (FF); shift +11.2 ps (FF)
     - 0
     - 0 (router, both ECO passes), 0 (deck, 173 of 861 windows, and 0 on a second draw)
     - 401.8 x 200.9 um, 76.7% utilization, 99,717 placed cells
   * - M4
     - both
     - make signoff's steps from a clean checkout of 4bc921f (b9258c2 from the top's floorplan on);
       the partition signed off, the top stopped in detailed routing
     - partition as P5 (SIGNOFF PASS, and PASS with ``--release``); top not timed after routing
     - 0 (partition)
     - +3.1 ps (partition, FF)
     - 0
     - partition 0; top 15 to 45 router violations after 50 rounds, all on the double-width trunk
     - top placement as M3's
   * - T13
     - sqm_top
     - M4's placement with commit c513cf1, stopped after the tree step
     - not read
     - not read
     - not read
     - not reached
     - not reached
     - heads balanced at 538 to 555 ps (SS, estimates)
   * - T14
     - sqm_top
     - M4's placement with commit 775ac4c; lost with its machine in detailed routing
     - not read
     - not read
     - not read
     - 0
     - 31,665 router violations after the first round; no later round was read
     - top-level flops 519.7 to 590.0 ps (SS, global-route estimates)
   * - M5
     - both
     - make signoff's steps from a clean checkout of e77bb99 (top at 12 threads), on a slower
       machine, signoff run on both levels
     - partition as P5 (SIGNOFF PASS, and PASS with ``--release``); top +15.4 ps (SS, FAST and
       SLOW), shift +671.7 ps; top SIGNOFF PASS
     - 0
     - +12.0 ps (FF, every mode)
     - 0
     - 0 (router, before and after both ECO passes), 0 (deck, 173 of 861 windows)
     - 401.8 x 200.9 um, placement as M3's; core_clk 480.8 to 582.8 ps, skew 102.0 ps at SS
   * - T15 to T19
     - sqm_top
     - M5's placement, the tree step alone, five changes to the tree (core_clk_tree.rst)
     - not read
     - not read
     - not read
     - not reached
     - not reached
     - latest core_clk sink at SS on placement estimates 596.7 to 652.5 ps, against M5's 583.9 ps
   * - M6
     - sqm_top
     - M5's routed top through the ECO stage of e109aee (the heads balanced again in the first
       pass); lost with its machine in the second pass
     - +15.8 ps before the first pass's detailed routing (flow)
     - not read
     - -127.1 ps before the first pass's hold cells (flow)
     - 0
     - 0 (router, first pass, one session)
     - top-level flops 481.9 to 552.5 ps at SS (flow's parasitics, first pass)
   * - M7
     - both
     - make signoff's steps from a clean checkout of e109aee (top at 12 threads, the heads balanced
       again in the routing ECO's first pass), signoff run on both levels, with the release bars
     - partition as P5 (SIGNOFF PASS with ``--release``); top +14.6 ps (SS, FAST and SLOW); top
       SIGNOFF PASS
     - 0
     - +11.2 ps (top), +3.0 ps (flat, FF)
     - 0
     - 0 (router, before and after both ECO passes, one session each)
     - 401.8 x 200.9 um, placement as M5's; core_clk 481.0 to 556.8 ps, skew 75.9 ps at SS
   * - E1
     - sqm_top
     - release 1.1's ECO on M7's final top: the first netlist patch placed, clocked and routed
       again, stopped in detailed routing
     - -251.3 ps before detailed routing (SS, fast; copied merge hold compare)
     - not read
     - not read
     - 0
     - 92,688 (router, after its first pass)
     - 6,163 cells added, 9,280 removed (7,216 fill), none moved
   * - E2
     - sqm_top
     - the same with the patch that reuses release 1.0's logic by proved function, stopped in
       detailed routing
     - -185.9 ps before detailed routing (SS, fast; desc_valid into the feed counter)
     - not read
     - not read
     - 0
     - not reached
     - 4,888 cells added, 6,628 removed (5,849 fill), none moved
   * - E3
     - sqm_top
     - the ECO from the RTL with the feed counter's hold condition registered, stopped before
       detailed routing
     - -83.2 ps before detailed routing (SS, fast; the grant into u_merge.granted_ts)
     - not read
     - not read
     - 0
     - not reached
     - 4,635 cells added, 6,499 removed, none moved
   * - E4
     - sqm_top
     - the ECO from the RTL with G loaded from the registered grant (c4f2907)
     - -126.2 ps before detailed routing (SS, fast; a reused incrementer driving far new gates)
     - not read
     - not read
     - 0
     - see runs/release_1_1.rst
     - 4,232 cells added, 5,861 removed, none moved
   * - E5
     - sqm_top
     - E4 with new gates placed nearer their pins (c4f2907 and the placement change)
     - -102.6 ps before detailed routing (SS, fast; release 1.0's pop path, copied)
     - not read
     - not read
     - 0
     - 93,051 after the first pass; each of three sessions stopped in its third pass by DRT-1231
     - 4,236 cells added, 6,124 removed, none moved
   * - E6
     - sqm_top
     - the RTL with the pop decision picked by the compare and the merge-hold next state kept
       apart from the reset (124e3b7); every net routed again from its guide
     - -46.2 ps before detailed routing (SS, fast; the shared copy of G into the late test)
     - not read
     - not read
     - 0
     - 111,293 after the first pass, 893 after the 21st, mostly M6 shorts; stopped
     - 4,546 cells added, 6,575 removed, none moved
   * - E7
     - sqm_top
     - E6's placement; new flops with far loads sized to x3, every net routed globally again with
       release 1.0's settings, then detailed routing (d242961)
     - +0.2 ps after the repair, -166.5 ps at 83 endpoints on the global route's estimates;
       routed: see the sign-off run in runs/release_1_1.rst
     - see runs/release_1_1.rst
     - see runs/release_1_1.rst
     - 0
     - 0 (router, 13 passes, 54.5 min)
     - 4,924 logic cells added, 965 removed by the patch, 367 resized, 44 of those moved
   * - N1
     - sqm_port
     - signoff run on the ECO stage's route (release 1.1 from rtl/)
     - +48.9 ps (SS, every mode)
     - 0
     - +2.9 ps
     - 0
     - 0
     - 85.104 x 56.160 um, 58.2% utilization, 12,919 cells
   * - N1
     - sqm_top
     - placed (on the first partition's views); routed; ECO stage stopped in its first pass
     - -10.4 ps at placement (ideal clocks), +5.4 ps after the repair at global routing (flow's own)
     - -10.4 ps at placement
     - not read
     - 0
     - not read
     - 401.76 x 200.88 um
   * - N1
     - sqm_top
     - signoff run after the ECO stage (the clock rebalance mend of 55d5f28): SIGNOFF FAIL (gatesim,
       clocks, levels)
     - +11.9 ps (SS, fast and slow)
     - 0
     - +12.0 ps (FF)
     - 0
     - 0 (sign-off DRC on its windows)
     - 401.76 x 200.88 um, 77.8% utilization, 88,973 cells
   * - N2
     - sqm_top
     - built again from 25eb55b (an inactive port's descriptor head bounds the merge) on N1's
       partition; placed, routed (global routing again with the adjustments of 529a337), ECO stage
       stopped by the session's end
     - -3.8 ps at placement (ideal clocks); +5.2 ps after the flow's repair at global routing (5 ps
       margin); -16.6 ps extracted on the routed base, +16.6 ps before the first ECO pass's routing
     - -4.5 ps at placement
     - +12.0 ps after the flow's repair at global routing
     - 0 (second global route)
     - 0 (flow's detailed routing)
     - 401.76 x 200.88 um, 89,205 cells at placement
   * - N2
     - sqm_top
     - signoff run after the second routing ECO pass (d6f04a2): SIGNOFF FAIL (electrical: 336.6 ps
       of slew at SS on one pin, limit 320 ps)
     - +4.9 ps (SS)
     - 0
     - +8.6 ps
     - 0
     - 0 (sign-off DRC on its windows)
     - 401.76 x 200.88 um, 88,981 cells synthesized, 15,946 um² of cells
   * - N2
     - sqm_top
     - signoff run after the slew step (ad8e3bc: three LVT twins, one repeater): SIGNOFF PASS, 29
       checks, ``--record``
     - +4.8 ps (SS)
     - 0
     - +5.2 ps
     - 0
     - 0 (sign-off DRC on its windows)
     - 401.76 x 200.88 um, 88,981 cells synthesized, 15,946 um² of cells
   * - N2
     - sqm_top
     - signoff run after the clock step (710292c: one gate leaf net split, a third routing ECO
       pass, nine gates to LVT): SIGNOFF PASS, 29 checks, ``--record``; make clock-tree passes
       (core_clk 473.0 to 551.2 ps, skew 78.1 ps at SS)
     - +15.5 ps (SS)
     - 0
     - +5.4 ps
     - 0
     - 0 (sign-off DRC on its windows)
     - 401.76 x 200.88 um, 88,981 cells synthesized, 15,948 um² of cells

P5 and M7 give the partition's figures in the README, and M7 the top's (M5's until M7). P1 is the partition at DESC_DEPTH 20 with scan flops
stitched, and T2 the top from the RTL of the commit that adds the egress output registers and the
delayed timeout count, on the same floorplan. P3 and T4 are built from the frozen RTL (ac5438c).
Runs that decided something have a record:

- ``top_first_placement.rst``: T1 and T2, the egress_ready budget.
- ``first_route.rst``: P2 and T3, the first route and the changes it called for.
- ``first_full_pass.rst``: P3, signed off, and T4, the top's global routes.
- ``bench_apb_access.rst``: the first top-level bench runs, which never completed an APB access.
- ``second_full_pass.rst``: P4 and P5, the edge-strip runs S1 to S4, the clock-tree runs X0 to X3,
  and T7, the first routed top and its sign-off run.
- ``third_full_pass.rst``: the causes of T7's misses, the clock-tree trials C1 to C7, T8 and its
  sign-off run, the stopped trial T9, and T10 and its sign-off run.
- ``top_eco.rst``: the causes of T10's misses, the top's routing ECO stage, T11 and its
  sign-off run, and the second pass T12 and its sign-off run.
- ``make_signoff.rst``: make signoff from a clean checkout (M1), where it stopped, and its rerun;
  M2, its steps on a new machine, and where the top's routing ECO stopped; M2's DRC marker; M3,
  the steps from a clean checkout to the end, with both sign-off runs and the own checks.
- ``mode_switch_top.rst``: the rate-switch simulation of M3's top netlist with its eight
  partition copies.
- ``latency_assertions.rst``: the test-and-set engine's verdict latency and bank forwarding
  assertions, their figures over the bench and their planted faults.
- ``handoff_m3.rst``: make handoff on M3's databases, what it wrote and read back, the top's
  timing models and the clock insertion tables; ``handoff_m7.rst`` the same on M7's, release 1.0.
- ``mode_switch_timed.rst``: the rate-switch bench on M3's routed partition with its SDF at SS
  and FF.
- ``core_clk_tree.rst``: the core_clk trunk with one tap per column, trials K1 to K17 at the tree
  step and K17 after global routing.
- ``clock_gate_pin_cuts.rst``: the router's V1 cuts on clock gate pins, their fix ahead of global
  routing, and what was found about the routing ECO's DRT-1231 stop.
- ``make_signoff.rst`` also holds M4, the trials T13 and T14 on its placement, M5, M6 and M7,
  the clean build whose figures the README gives.
- ``release_1_1.rst``: release 1.1's ECO, its netlist patch, runs E1 and E2, the partition's
  release run and checksums, runs E3 to E7, and the side-by-side own checks.
- ``release_1_1_n1.rst``: run N1, release 1.1 built from rtl/ by the normal flow: the partition's
  die area over the ceiling and its fix, the merged granted-timestamp register on the first top
  placement, the partition's SIGNOFF PASS, the ECO stage's crash and its cause in the clock
  rebalance script, the top's failed sign-off run, the RTL defect behind its gate-level failure and
  the test for it, the own checks on N1, and run N2 with its slew and clock steps.
- ``core_clk_tree.rst`` also holds M5's tree, the trials T15 to T19 on M5's placement, M6's
  heads after the first routing pass, and M7's tree, which make clock-tree passes.

Report excerpts are in ``excerpts/``. The layout pictures are ``sqm_port_placed.png`` and
``sqm_top_placed.png`` (P1, T2), ``sqm_port_p5_routed.png`` (P5; M3's came out the same),
``sqm_top_t12_routed.png`` (T12), ``sqm_top_m2_routed.png`` (M2), ``sqm_top_eco_routed.png`` (E7,
written by ``make picture-eco``), ``sqm_top_m7_routed.png`` (M7),
``sqm_top_n1_routed.png`` (N1, after the ECO stage), ``sqm_port_routed.png`` (N1's partition;
its rebuild for N2 came out the same), ``sqm_top_n2_pass2_routed.png`` (N2, after its second
routing ECO pass) and ``sqm_top_routed.png`` (N2's final layout, after the clock step), the last
five written by ``make pictures`` (the older ones under the names of
their runs since). ``signoff.csv`` holds the figures that ``signoff run
--record`` wrote: the partition's from N1, the top's from N2's final layout, after the clock step (release 1.0's
top figures, M7's, are in the README).
