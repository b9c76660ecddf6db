Release 1.1: the feed-order timeout as a functional ECO (runs E1 to E7)
=======================================================================

Release 1.1 adds the feed-order timeout of the plan (sections Feed-order timeout and Late test) to
release 1.0's routed top. The RTL change is eco/rtl_feed_timeout.patch, applied to a copy of rtl/ by
``make eco-source``. The partition is not touched, and its release 1.0 views are used as they are.
Every run below started from release 1.0's final top database of run M7 (e109aee), built again on this
machine from committed files, with the partition at 8 threads and the top at 12.

Partition
---------

``signoff run signoff/sqm_port.toml --release`` on M7's partition gave SIGNOFF PASS, 28 passed, in
1,078 s at 4 jobs (record 17 of 17, setup +57.7 ps, hold +3.1 ps). The ECO reads the partition's GDS,
LEF and Liberty unchanged. Their checksums equal those in the hand-off manifest of run M7:

.. code-block:: text

   78025bd980c782d66319668e407c6c17cee88f43f441b14155de4fffdc3c88b6  sqm_port.lef
   54946aae252f35850b848978fd4ee685c59c73a1642d9f979aebe323bee495ed  sqm_port_slow.lib
   055f344f21e5e21f4fb8fc9f46b06f6b5df5fdf82ff4ca2b06f205891df23bbd  sqm_port_typical.lib
   2c6ca5b979d6118e35585efe362b832dca9ab53b80efd3a0dc2baa22e552d3b7  sqm_port_fast.lib
   1e3fadfd8191365b83ba117f6678734b5f7e7a31b191e9b189941f425730ecce  sqm_port GDS (eco/6_final.gds)

Netlist patch
-------------

``make eco-synth`` synthesizes the patched RTL with the top's own flow settings. The unchanged RTL
synthesized this way gives release 1.0's netlist again (the same file but for source comments).
``make eco-patch`` lists the endpoints whose next state changed (457 new registers and 197 changed
ones in the first RTL), copies their cones from the new synthesis into a copy of release 1.0's
database, and proves the patched netlist equal to the new synthesis in the functional mode. The
proof fails on a patch with one gate swapped (``make eco-patch-bad``).

The first patch copied every cone whole. ABC had restructured the merge hold compare of fifo_read,
so its copy ran as a new chain of AND3 gates from u_apb.merge_hold to all eight hold counters. The
second patch first looks for a net of release 1.0 with the same function of the same leaves (random
simulation, then a proof of each match) and uses it.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Patch
     - structural reuse only
     - reuse by proved function
   * - cells added (flops)
     - 5,400 (457)
     - 4,852 (457)
   * - release 1.0 cells removed
     - 2,064
     - 779
   * - cells from u_apb.merge_hold to the hold counters (copied)
     - 377 (360)
     - 376 (142)

Layout runs
-----------

E1 placed the first patch. New cells go beside their unit with every release 1.0 cell locked (none
moved), and fill cells are taken out only under them. New core_clk flops hang on new leaves of a new
branch per column, padded towards the column median, and make clock-tree on the placed ECO at SS and
FF gates the routing (finding E3). E2 placed the second patch. Both stopped in detailed routing: E1
when its session ended, E2 by hand once its worst paths had been read.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - E1 (first patch)
     - E2 (function reuse)
   * - cells added, removed (fill), moved
     - 6,163; 9,280 (7,216); 0
     - 4,888; 6,628 (5,849); 0
   * - nets routed again
     - 9,230
     - 7,159
   * - core_clk at SS, every sink (limit 560 ps, 100 ps)
     - 481.0 to 557.8 ps, 76.8 ps
     - 481.0 to 557.7 ps, 76.7 ps
   * - the 421 new core_clk flops at SS
     - 486.2 to 533.2 ps
     - 484.7 to 540.4 ps (median of the rest 516.4 ps)
   * - core_clk at FF
     - 288.8 to 371.3 ps, 82.6 ps
     - 288.8 to 371.3 ps, 82.5 ps
   * - scan chains 16 to 19 (flops)
     - 5,998, 6,265, 6,072, 262
     - not counted
   * - setup WNS at SS: loaded, repaired, before detailed routing
     - -1,354.3, -261.4, -251.3 ps
     - -1,057.1, -168.1, -185.9 ps
   * - detailed routing
     - 92,688 markers after the first pass, stopped
     - stopped in the first pass

E3 and E4 below follow the RTL changes that E2 and E3 called for.

The clock gate failed once on E1's first placement (a new flop at 560.3 ps, u_apb.u_rate_sync) and
passed once the new leaves were padded 15 ps below the median. The latest sink is still a release 1.0
flop, 1.0 ps later than in release 1.0.

E2's worst path started at u_port[4].u_partition/desc_valid, which arrives 691 ps into the cycle,
went through the feed order's bound compare into the feed counter's hold condition, and then through
the choice of the rate's limit and the counter compare into u_tas[0].u_engine.hold_count[7]:

.. code-block:: text

     7   11.7   98.4  347.8  691.4 ^ u_port[4].u_partition/desc_valid (sqm_port)
     ...
     1   16.3  297.5  135.3 1483.1 ^ eco_3271/Y (AOI211x1_ASAP7_75t_L)
     ...
                45.3    2.4 1652.4 ^ u_tas[0].u_engine.hold_count[7]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                            -185.9   slack (VIOLATED)

The RTL was changed for it (commit 25687ae). The hold condition is registered before the count, and
each engine keeps a copy of the newest granted timestamp a cycle old, since the late test's compare
in the check stage read it from the east end of the block. A returning port's head waits two cycles
instead of one, which keeps the late test behind every grant decided without the port. All twelve
bench runs and the stopped-clock run pass on it.

E3 built the ECO again from that RTL (4,595 cells added with 522 registers, the patch proved; 4,635
placed, 6,499 removed, none moved; core_clk 481.0 to 557.9 ps at SS with the 486 new flops at 485.7 to
531.0 ps). Setup read -83.2 ps before detailed routing, now at u_merge.granted_ts, whose 48 enables
came from the grant decision itself. The four engines' copies of G had been merged into one register
by synthesis, as equal registers are. The next RTL (c4f2907) loads G from the registered grant a
cycle later and holds a returning head three cycles. E3 was stopped for it.

E4 built that RTL (4,191 cells added with 530 registers, the patch proved; 4,232 placed, 5,861
removed, none moved, 6,175 nets routed again; core_clk 481.0 to 557.8 ps and 76.9 ps at SS, 287.7 to
371.4 ps and 83.7 ps at FF, the 494 new flops at 486.1 to 526.3 ps at SS). Setup read -275.5 ps after
the repair and -126.2 ps before detailed routing, on release 1.0's own incrementer of a merge hold
counter (u_fifo_read[7].u_reader.hold_count), whose nets now carry about 20 fF each:

.. code-block:: text

     7   20.8  201.0  149.0  666.3 v u_fifo_read[7].u_reader.hold_count[0]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     4   20.6   74.7  113.8  780.2 v _116908_/Y (OR3x4_ASAP7_75t_L)
     ...
     1   20.9  144.8  141.1 1540.0 ^ eco_1293/Y (AND3x2_ASAP7_75t_L)
               181.0   38.8 1578.8 ^ u_fifo_read[7].u_reader.hold_count[15]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)

The patch reuses those nets for the new next-state logic, but the new gates are placed between
their pins and their unit's centre, so the old nets now reach new loads tens of microns away. The
next step is to place each new gate at its own pins and to buffer a reused net for far loads; the
netlist and the clock tree are not the problem.

E5 placed the same patch with the unit's centroid counting as one pin instead of three
(flow/sqm_top_eco/layout_place.tcl). Setup at load went from -1,005.6 to -657.7 ps, and after the
repair to -175.4 ps; it read -102.6 ps before detailed routing, now on release 1.0's pop path
(u_port[0].u_partition/desc_valid into u_tas[0].u_engine.pop_disabled), whose cone the patch copies
because the pop select now waits for a returning port, and -59.5 ps on a merge timeout event
(u_fifo_read[3].u_reader.timeout_event). core_clk read 481.0 to 556.8 ps at SS with the 494 new flops
at 487.5 to 544.1 ps. 4,236 cells added, 6,124 removed, none moved, 6,222 nets routed again.

E5's detailed routing at 12 threads left 93,051 markers after its first pass (16 min) and 13,836 after
its second (14 min). Its third pass stopped on a pin without an access point, on release 1.0's flop
u_tas[1].u_engine.u_disabled.count[21] (SE), which the routing stage answers with a second session:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 93051.
   [INFO DRT-0199]   Number of violations = 13836.
   [ERROR DRT-1231] Pin u_tas\[1\].u_engine.u_disabled.count\[21\]$_SDFF_PP0_/SE does not have access point
   [ERROR FLW-0946] Detailed routing stopped on 1 pins without access: the session runs again

The second session took the same course (93,051 and 13,815 markers after its first two passes) and
stopped in its third pass on another release 1.0 flop's SE pin,
u_fifo_read[6].u_reader.key_ts[33]. Both flops have new cells placed against them, so the likely
cause is pin access blocked by the ECO's legalization rather than routing. The third and last
session stopped the same way in its third pass (9,551 markers at 80 %), on the D pin of
u_tas[1].u_engine.u_gap.term_high[9], so the stage failed after its three sessions. The hold repair of that stage also put three
HB4xp67 cells on each of u_apb.write_data_q[16] to [27] (-103 to -110 ps), the APB data bits that
FEED_HOLD now reads, as release 1.0 has on bits 15 to 0.

Run E6: the pop and timeout paths restructured, every net routed again
------------------------------------------------------------------------

E5's two worst paths were logic depth, not placement. On the pop path the late input is the
48-bit bound compare (b_older, about 1,050 ps into the cycle at SS), and the new synthesis put
eight gates between it and u_tas[0].u_engine.pop_disabled. On the merge timeout event the core
reset, which reaches every reader about 820 ps into the cycle through release 1.0's reset
buffers, entered six gates before the register. The RTL (commit 124e3b7) changes the structure,
not the function:

- tas_pop_select forms the decision {order_wait, pop} for both values of the compare, as a
  function of the compare result, keeps both results and the compare as nets in synthesis
  (``(* keep *)``), and lets the compare pick one. The compare then meets one select before the
  pop registers.
- fifo_read forms the next state of timed_out, hold_count, timeout_event and feed_event apart from
  the reset, kept as nets, so that the reset meets only the last gate.

The changed endpoints came out the same as for c4f2907 (the list did not change), which shows that
the function is the same. The bench passes (33 items), coverage stays at 100 %, and the mutants
were 27/30 and 18/20 on the new draw. The control survivor was new: bit 14 of
u_fifo_read[6]'s hold count stuck at 0, which only a MERGE_HOLD above 16,384 shows. The bench
gained two merge timeouts at MERGE_HOLD 16,400, on port 3 and on port 6 (the second with
FEED_HOLD 0, so that only the merge leaves the port out), and the mutants then read 27/30 and 19/20.
The four survivors left are release 1.0's top draw's own (runs/excerpts/sqm_top_m5_signoff_verdict.txt):
the pipeline-idle term of u_tas[2], the disabled counter's increment of u_tas[1], the rate control's
apply_last of port 4 and the time bound's reset term of port 2. No test was added for them here.

The patch added 4,502 cells (530 registers) and was proved equal to the new synthesis. E6 placed
4,546 cells, removed 6,575 and moved none. core_clk read 481.0 to 556.8 ps at SS, with the 494 new
flops at 481.7 to 534.0 ps, and 289.0 to 368.0 ps at FF, with the new flops at 284.9 to 329.2 ps.
Setup was -833.7 ps at load, -121.5 ps after the repair and -46.2 ps before detailed routing, at 4
endpoints (total -123.4 ps), against E5's -102.6 ps. All four are the late test's
resolve_disabled and resolve_order_late registers of engines 3 and 0. Their paths start at
u_tas[0].u_engine.granted_ts_seen, the copy of G that synthesis shares among the four engines,
whose x1 QN drove 35.6 fF with 455 ps of slew at SS:

.. code-block:: text

                28.4    0.7  516.1 ^ u_tas[0].u_engine.granted_ts_seen[37]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     2   35.6  454.7  235.9  752.0 ^ u_tas[0].u_engine.granted_ts_seen[37]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     ...
                30.3    1.4 1511.8 ^ u_tas[3].u_engine.resolve_disabled$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                              -46.2   slack (VIOLATED)

E6's routing stage removed every wire after the incremental global route and routed every net
again from its guide, since E5's sessions over release 1.0's wires had all stopped on DRT-1231. No
pin lost its access point, but the routing did not converge. It left 111,293 markers after the first
pass (release 1.0's own first pass: 31,653), then 24,083, 13,818, 7,206, 4,357, 3,758, 3,323, 3,179,
2,727, 1,994, 1,838, 1,379, 1,230, 1,135, 1,038, 887, 838, 1,126, 988, 925 and 893. The passes took
10 to 13 minutes each near the end. From the tenth pass on, nearly all markers were M6 shorts and
V6 cut spacing:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1379.
   Viol/Layer          M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      1      0      7      0    128      0
   Metal Spacing        2      0      5      0      7      0     46
   Short                0      0      1      1   1076      3     40

The run was stopped in its 22nd pass, after about 2 hours 50 minutes of detailed routing. A count of the global
routing guides in the database saved before detailed routing (a session of the same stage stopped
there) shows the cause. The 4,924 new nets have 2,002 guides on M6, while release 1.0's other
104,119 nets have 5,092 there. Release 1.0's routes already fill M2 to M5 around the new cells, so
the incremental global route lifted the new nets to M6, between M6's power straps, where the
detailed router could not fit them.

The same stopped session tried the next change, with the new flops whose QN net spans more than
50 um sized to x3 (222 flops, two sites wider each). Setup before detailed routing read +0.3 ps,
with no endpoint under 0 ps (1,164 hold endpoints under 0 ps in the stage's own session, a figure
that release 1.0's routing ECO printed as well: -127.2 ps, on paths into and out of the partitions,
which its sign-off run does not show).

Run E7: flops sized, every net routed globally again, routed to the end
------------------------------------------------------------------------

E7 (commit d242961) starts from E6's placement and clock gate, which did not change. The routing
stage sized the 222 new flops whose QN net spans more than 50 um to x3 (setup at load -833.7 ps,
-660.6 ps after the sizing, +0.2 ps after the repair), put 131 hold cells at 106 endpoints,
repaired slew and legalized the new and resized cells with 197,331 cells locked. After the
incremental global route of the 7,065 nets with changed pins, it removed every wire (103,516) and
routed every net globally again with release 1.0's settings (``pin_access`` first, 25 % held back a
layer, 10 % on M4 and 5 % on M6, ten congestion rounds). That took 22 minutes and left 172 overflows
(release 1.0's own global route also ended with overflows and ``-allow_congestion``). New nets then
had few M6 guides, and the stage's estimates read -166.5 ps of setup at 83 endpoints before
detailed routing. Those estimates come from the global route for every net, which release 1.0's
own flow also read as worse than its routed result.

Detailed routing converged in 54.5 minutes at 12 threads (peak 37.7 GB), against release 1.0's 43
minutes:

.. code-block:: text

   markers after each pass: 40,692  8,220  6,057  832  274  153  100  20  15  15  5  5  0
   [INFO FLW-0940] ECO route, 5304 s: detailed routing done, 0 violations
   ECO route: cells added 9805, removed 5581, resized 1974, moved 44 (0 of them neither new nor resized);
   nets with changed pins 7065; wires laid again 103516; hold cells 131

Of the 9,805 cells added, 4,881 are fill and decap put back after routing, and 4,924 are logic: the
patch's 4,546 placed cells with the hold cells and the repair's buffers. Of the 5,581 removed, 965 are
the patch's dead logic and 4,616 fill. The stage's list of 1,974 resized cells holds 1,651 fill cells
put back with another fill master and 323 of release 1.0's logic cells that the repair resized in
place; 44 more were resized and moved when they were legalized again, and no other cell of release
1.0 moved. The
stage took 89 minutes in all (5,366 s), and the GDS was streamed after it. make eco11-frozen wrote
signoff/sqm_top_eco.frozen.toml from these lists, first with every removed, resized and moved name
(see the sign-off run below for why that list was cut down).
The layout picture is ``sqm_top_eco_routed.png``.

E7's sign-off run
~~~~~~~~~~~~~~~~~

``signoff run signoff/sqm_top_eco.toml -j 8 --record`` on E7 (commit 782a51f) fails. The items read
before this record was written:

.. code-block:: text

   PASS  size, placement, grid, structure, bench (33), design, equiv (6 of 6), crossings (17 of 17),
         coverage, parasitics, corners (14 of 14), power (21 of 21), lvs (7 of 7)
   FAIL  frozen       5 of 6 items passed
         fail listed: 1975 frozen.except names that match no change: FILLER_*, FILLER_265_4813, ...
   FAIL  electrical   1 of 19 items passed
         fail slew/fast/SS: 797 pins over; worst eco_2288/C 1.538 ns (at most 0.32)
         fail capacitance/fast/SS: 8 pins over; worst clone24481/Y 158.4 fF (at most 92.16)
   FAIL  slack        49 of 63 items passed
         fail setup/fast/SS: -0.69425 ns, u_core_reset_sync.stages[1]$_DFF_PN1_/QN to
              u_tas[3].u_engine.holding_seen[1]$_SDFF_PP0_/D; 3259 of 40713 endpoints miss
         fail hold/fast/FF: -0.0749 ns, u_tas[1].u_engine.check_disabled$_DFF_P_/QN to
              u_tas[1].u_engine.resolve_order_late$_DFF_P_/D; 67 of 40617 endpoints miss
         fail setup/fast/TT: -0.11441 ns; hold/fast/SS: -0.062095 ns (22 endpoints)

The equivalence check proves the routed netlist against the new RTL's synthesis, so the patch and
the repair keep the function. The timing and electrical misses have one cause. The setup repair
cloned release 1.0's core reset OR gate (clone24481, OR2x2) onto 84 loads across the block
(158.4 fF, 1.30 ns of slew at SS), and the reset synchronizer's x1 flop now drives 75 fF:

.. code-block:: text

     9   75.1137    0.9339    0.4518    0.9747 ^ u_core_reset_sync.stages[1]$_DFF_PN1_/QN (DFFASRHQNx1_ASAP7_75t_L)
    84  158.4041    1.2985    0.5893    1.5640 ^ clone24481/Y (OR2x2_ASAP7_75t_R)
     1    4.1770    0.0991    0.5278    2.0917 ^ eco_3960/Y (AND4x1_ASAP7_75t_R)
                                        2.1784   data arrival time
                                       -0.6943   slack (VIOLATED)

The stage's own timing did not see it: it reads release 1.0's extraction for the old nets and has no
parasitics for nets that the repair itself makes, so a clone's long net counts as no load. Its
slew repair ran on the same figures. The hold misses at FF are on the ECO's own late-test paths
(check_disabled into resolve_order_late, whose hold cell the stage skipped for lack of setup slack).
The next run estimates the parasitics of every net from the global route before the repairs, as
release 1.0's flow does after global routing, and leaves gate cloning off.

The [frozen] miss is in the exception list. The placement keep counts removed cells and cells at
another place, but neither a cell resized in place nor fill, and it refuses an exception that
matches no change. ``make eco11-frozen`` now names only the 965 removed cells and the 44 moved ones
(flow/sqm_top_eco/layout_frozen.py). ``signoff run --only lock,frozen`` on E7 with that list passes:
``PASS  frozen  6 of 6 items passed`` (frozen.except allows 1009 changes).

The own checks on E7's netlist (zero delay, not affected by the timing misses): stopped-clock-top
passes (184 of 184 numbers, FEED_TIMEOUTS[0] = 1, none lost), four-state passes (76 control outputs,
1,876 cycles, no unknown), and scan-shift passed the partition's chains and was checking the top's
20 chains (16 to 18 now 6,015, 6,337 and 6,056 flops, 19 with 262) when this was written.
mode-switch-top was running. flat-timing, clock-tree and floorplan-targets read the sign-off
run's extraction and were not run.

Side-by-side checks
-------------------

With a scratch folder per run, ``make flat-timing`` and ``make clock-tree`` ran side by side on
M7's sign-off netlist and parasitics (fast mode, SS) and both passed with release 1.0's figures
(flat setup +14.6 ps and hold +12.5 ps, core_clk 481.0 to 556.8 ps).

What was not run
----------------

No ECO run has reached the end of detailed routing with timing met, so there is no sign-off run of
signoff/sqm_top_eco.toml and none of the own checks on an ECO's final netlist.
