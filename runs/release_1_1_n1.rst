====================================
Run N1: release 1.1 laid out again
====================================

N1 builds both levels from rtl/ with the normal flow (``make eco-port``, ``make views-port``,
``make eco-top``), the partition at 8 threads and the top at 12, after release 1.1's feed-order
timeout was folded into the sources and three mends were made (commit 774cdf6): the late test after
a port becomes active, the withdrawn counter read, and the registered reset copy of every reset
synchronizer. The partition changes with the last of these, so release 1.0's views could not be
reused, and the ECO route of runs E1 to E7 was left.

First partition: die area over the ceiling
===========================================

The partition's first build (rtl/ of 774cdf6) passed every layout and timing check of its sign-off
run, and failed two others:

.. code-block:: text

   FAIL  goals
           fail die_area_um2: 4825.4 (at most 4780)
   FAIL  gatesim      0 of 24 items passed, 1199 s
           fail synth/test=workload: fails from seed1: %Error: tas_engine.sv:691: Assertion failed in
           sqm_tb.dut.u_tas[2].u_engine.g_verdict_check[1].a_verdict_popped: port 1 verdict ts
           32017971058092 matches no descriptor popped in the last seven cycles

The outline comes from the cell area, snapped up to the row grid. The two registered reset copies and
their gates added 8 cells (12,919 synthesized against release 1.0's 12,911), enough to push the
height over a grid step:

.. code-block:: text

   [INFO FLW-0711] Partition outline 85.104 x 56.700 um for 2260.7 um2 of cells

Release 1.0 had 85.104 x 56.160 um (4,779.4 um²). Commit 65ba4fa leaves out a row that the snap adds
beyond the specification's 4,780 um², so utilization rises a little instead.

The assertion fired at 1 ns, on the first core_clk edge. The engines' latency assertions were
disabled only by the reset, and the registered reset is not yet high at the first edge, so the
gate-level run (random start states) checked arbitrary state there. The assertions now start after a
first reset (65ba4fa), as the descriptor FIFO's and the FIFO reader's already did.

.. list-table::
   :header-rows: 1

   * - Figure (sqm_port, SS and FF)
     - Release 1.0 (M7)
     - N1, first partition
   * - setup slack
     - +57.7 ps
     - +53.9 ps
   * - hold slack
     - +3.1 ps
     - +2.4 ps
   * - synthesized cells
     - 12,911
     - 12,919
   * - die area
     - 4,779.4 um²
     - 4,825.4 um² (over)

First top placement: a merged register across the die
=======================================================

The top was placed on the first partition's views. At SS in the FAST mode with ideal clocks
(``flow/timing.tcl`` on 3_place.odb) core_clk missed setup by 67.4 ps:

.. code-block:: text

   Startpoint: u_tas[0].u_engine.granted_ts_seen[2]$_DFF_P_
   Endpoint: u_tas[3].u_engine.resolve_order_late$_DFF_P_
        3   21.6   49.8   49.1  121.5 v place12316/Y (BUFx6f_ASAP7_75t_R)
        2   15.9   37.8   94.1  215.6 v place12314/Y (BUFx6f_ASAP7_75t_R)
        ...
                               -67.4   slack (VIOLATED)

Each engine keeps its own copy of the newest granted timestamp, next to its late test. Synthesis
merged the four equal copies into engine 0's, and the path to engine 3's compare then crossed the die
through four buffers (about 300 ps of wire). The copies are now kept apart (``(* keep *)`` on their
register block, 65ba4fa; checked on a small case that Yosys then keeps both flops). Placed again on
the same views, the top missed by 10.4 ps at one endpoint of the merge (u_merge.frame_ts[9]), and
the clock tree step's repair met setup with 5.3 ps to spare at every endpoint. That placement was
stopped in global routing, since the partition had to be built again.

Partition
=========

With the outline held at the ceiling, the partition was built again (85.104 x 56.160 um) and its
sign-off run passed with the final bench:

.. code-block:: text

   SIGNOFF PASS sqm_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sqm_port)
     - Release 1.0 (M7)
     - N1
   * - setup slack (SS, every mode)
     - +57.7 ps
     - +48.9 ps
   * - hold slack
     - +3.1 ps
     - +2.9 ps
   * - utilization
     - 58.6%
     - 58.2%
   * - power
     - 2.68 mW
     - 2.63 mW
   * - wire
     - 69,070 um
     - 68,796 um

Its timed mode-switch run still misses 620.6 ps on every FAST cycle (618.5 ps at SS and 618.8 ps at
FF at the rate mux output, fifo_wclk 609.4 ps at SS and 620.0 ps at FF), as release 1.0's did.

Top: the ECO stage
==================

The top was built again on the new views and routed (commit 65ba4fa). The ECO stage's functional
swaps ran, and the first routing pass crashed inside OpenROAD while it inserted hold cells:

.. code-block:: text

   [INFO FLW-0812] Hold u_apb.u_fill_sync.meta[3]$_SDFF_PP0_/D: -41.7 ps, 2 x HB4xp67_ASAP7_75t_R
   [INFO FLW-0812] Hold u_tas[1].u_engine.u_gap.long_distance[22]$_DFF_P_/SI: -23.6 ps, 2 x HB4xp67_ASAP7_75t_R
   [INFO FLW-0812] Hold scan_out[8]: -39.0 ps, 2 x HB4xp67_ASAP7_75t_R
    6# odb::dbNet::insertBufferBeforeLoad(...)
    7# rsz::Resizer::insertBufferBeforeLoad(...)

The stage was started again with a port's hold cells put after the port's driver, on the port's net,
as the scan-out repeaters are (3d1388d). It crashed again at the same point, this time in
insertBufferAfterDriver, while it created the new net:

.. code-block:: text

   [INFO FLW-0812] Hold scan_out[8]: -39.0 ps, 2 x HB4xp67_ASAP7_75t_R
   Signal 11 received
    2# odb::dbTable<odb::_dbNet, 128u>::create()
    4# odb::dbInsertBuffer::createNewFlatNet(...)
    6# odb::dbNet::insertBufferAfterDriver(...)

So both crashes come after scan_out[8]'s two cells are in, at the next endpoint of the merged list,
the port scan_out[0] (-30.3 ps in shift at FF), and not at scan_out[8] itself. The change did not
help and was taken back. The cause was not found then (it is given below), and the stage was left. The hold lists of the first pass held five endpoints under 0 ps in
shift (two top scan-out ports, u_apb.u_fill_sync.meta[3], a gap counter's scan input and three
counter_value bits at FF) and none in the functional mode.

A stand-alone session on the functional swaps' database (eco_swap/6_final.odb) with the same
libraries and constraints put two HB4xp67 in front of the drivers of scan_out[8] and then of
scan_out[0], with and without ``global_route -start_incremental``, and did not crash. The crash
therefore needs what the routing session does before its hold cells (26 scan-out repeaters, the
trunk nets made clock nets, the heads' inputs moved, the first two hold endpoints' cells); which of
these was not narrowed down in that session.

Cause: a destroyed net written to
---------------------------------

The crash was in the routing session's own script. In the first pass, ``clock_rebalance.tcl`` takes
delay cells off the end of each column head's chain and returns the nets in front of them to be
routed again. Where a head lost two cells (core_clk_column_0_flops, 2 of 10), the first removal
returned the net between the two cells, and the second removal destroyed that same net while it
stayed on the list. ``eco_route.tcl`` then made every returned net a clock net (``setSigType``), a
write into a destroyed net's memory, which broke the database's list of free net slots. The six
removals had freed six slots; the six nets of the first three hold endpoints took them, and the
seventh net, the first of scan_out[0], crashed in ``dbTable<_dbNet>::create``. That is why the
stand-alone session, which moved no head, ran clean. A destroyed net now leaves the list before it
is destroyed (commit 55d5f28), and the first pass then ran through its hold cells (215 at 211
endpoints), its repeaters and its repair.

ECO stage completed
-------------------

``make eco-top`` from the routed base, with the mend, took 104 minutes at 12 threads:

* Functional swaps: none needed.
* First pass: hold lists of 4, 20 and 211 endpoints under 12 ps in shift at SS, TT and FF, 1 and
  165 in the functional mode at TT and FF; 26 scan-out repeaters, 5 head inputs moved, 215 hold
  cells at 211 endpoints, 97 repeaters into partition inputs, 922 nets routed again. Its first
  routing session stopped on a pin without an access point (the scan input of
  u_fifo_read[0].u_reader.second_ts[6], beside the hold cell of its D input); the second session
  routed that net too and ended clean.
* Second pass: hold lists of 13, 26 and 68 endpoints in shift, 25 and 63 in the functional mode,
  one under 0 ps (u_apb.u_ack_sync.meta[0], -2.4 ps in shift at FF); 68 hold cells, 168 nets routed
  again.

Sign-off run of the top: gate-level order error
===============================================

``signoff run signoff/sqm_top.toml -j 10 --record`` on N1's top (2,133 s) failed three checks
(excerpt: ``excerpts/sqm_top_n1_signoff_verdict.txt``):

.. code-block:: text

   FAIL  gatesim      23 of 24 items passed, 614 s
           fail final/test=rx_resets+rx_reset_split: fails from seed1, seed2, seed3, ones: BENCH FAIL
           ... [1538.005 ns] ERROR rx_resets: order: port 2 ts 03330000059b left after port 7 ts 03330000059d
   FAIL  clocks       18 of 21 items passed, 2118 s
           fail slew/fast/TT: 68.503 ps (at most 60), u_tas[1].u_engine.top_seq[30]$_DFFE_PP_/CLK; 2 of 18852 pins over
   FAIL  levels       0 of 1 items passed, 0 s
           fail sqm_port: build/signoff/sqm_port/report.json says PASS, but changed since: rtl/fifo_read.sv
   SIGNOFF FAIL sqm_top (not signed off): 26 passed; failed: gatesim, clocks, levels

The levels failure comes from the mend below, written into the checkout while the run went on. The
clock slew miss is a flop hung directly on a level-6 net of core_clk_column_1_flops's tree
(clknet_6_2__leaf_core_clk_column_1_flops, a BUFx8 driving two leaf buffers and that flop) and was
not looked into further, since the top is built again. Its other figures:

.. list-table::
   :header-rows: 1

   * - Figure (sqm_top, N1)
     - Release 1.0 (M7)
     - N1
   * - setup slack (SS, fast and slow)
     - +14.6 ps
     - +11.9 ps
   * - hold slack (FF; SS)
     - +11.2 ps
     - +12.0 ps; +17.6 ps
   * - synthesized cells
     - 85,729
     - 88,973
   * - cell area, utilization
     - 15,377 um²
     - 15,881 um², 77.8%
   * - wire
     -
     - 812,054 um
   * - power; IR drop
     - 227.2 mW; 1.39%
     - 227.6 mW; 1.39%
   * - core_clk latency, skew (signoff's figures)
     -
     - 871.4 ps, 98.8 ps

The figures were written to runs/signoff.csv by ``--record`` and taken out again, since the run
failed; the csv keeps M7's top and N1's partition.

Cause of the order error
------------------------

The gate-level runs draw other frames than the RTL run, since the netlist's start-up differs, and
the failing frames could be traced in the RTL too: ``+seed=23`` of rx_resets on rtl/ failed the
same way (port 2's ts 0x526 after port 7's 0x52e), and a per-cycle print of the top's bound and
merge signals showed:

.. code-block:: text

   1390.712 ns  port 2 active, descriptor head ts 0x526, bound 0x526
   1391.778 ns  rx reset first seen: port_active 0, the head popped in this cycle, bound absent
   1392.844 ns  the head in the test-and-set pipeline (inflight), bound 0x526 again
   1396.042 ns  port 7 (key 0x52e) granted: the merge tree decided on the cycle without port 2
   1401.372 ns  port 2's frame 0x526 granted after it

A port that becomes inactive bounds the merge only with its verdict queue and the descriptors in
the test-and-set pipeline. A head popped in the cycle in which the rx reset is first seen is in
neither: it enters the pipeline only in the next cycle, and the descriptor head did not count for
an inactive port. That one cycle without a bound let the merge grant a younger frame. Release 1.0's
fifo_read has the same order of cases. The head now counts for an inactive port too (commit
25eb55b): a disabled port's heads are popped at once, and an rx reset flushes the others a cycle
after it is seen, so the change holds no frame back for longer than that.

The test ``reset_at_pop`` (chained onto the rx_resets run in both designs) sends a 256-byte frame on
port 2 and a younger 64-byte frame on port 7, and starts port 2's rx reset 0 to 23.3 ns after the
head's EOP in 64 steps of 0.37 ns. On 55d5f28's RTL it fails with three order errors
(``make reset-at-pop-before``); on 25eb55b's it passes, 38 of the 64 heads leaving and the rest
flushed (``make reset-at-pop``). The twelve sign-off bench runs and seeds 2 to 40 of rx_resets,
resets_together and reset_at_pop then passed on the new RTL (a scratch build, not a committed
target).

The seed sweep found a bench weakness too: with ``+seed=25``, rx_resets' case of passed frames
waiting at port 0's reset failed its own check (a frame of port 0 lost) while the model allowed the
loss. Port 0's last head still waited for its B copy in the feed order at the reset and was flushed,
as the plan specifies for unpopped descriptors. The case now waits for port 4's copies as well
before the reset.

Own checks on N1's top
----------------------

Run on the ECO netlists (``build/sqm_top/.../eco/6_final.v``) beside the sign-off run: scan-shift
passed (22 of 22 chains: partition 2 of 2, top 20 of 20), four-state passed (76 control outputs, 0
unknown), stopped-clock-top passed, and mode-switch-top passed (352 of 352 numbers once and in
order, fifo_wclk at least 620.585 ps on every port, 1,240 s). flat-timing, clock-tree and floorplan-targets were not run on
N1, since its RTL is superseded.


Run N2: the top built again
===========================

N2 builds the top from 25eb55b with ``make eco-top`` (12 threads) on N1's partition views, in a
work folder of its own beside N1's (``TOP_WORK=build/sqm_top_n2``), so that N1's databases stayed
readable for its sign-off run. The partition's layout is N1's, since the mend is in a top module.

The partition's sign-off run on 25eb55b's sources passed (``signoff run signoff/sqm_port.toml -j 3
--record``: SIGNOFF PASS, 27 checks, the same figures as recorded for N1; excerpt
``excerpts/sqm_port_n2_signoff_verdict.txt``).

Placement (``make timing-top`` on N2's 3_place.odb, SS, FAST mode, ideal clocks): core_clk -3.8 ps
(TNS -4.5 ps) at u_tas[3].u_engine.holding_seen[0], from partition 7's desc_valid through three
buffers (fanout 64) into the feed-order hold logic; hold +33.0 ps; 89,205 cells, LVT 25.9%,
SLVT 0%. The tree step's repair then met setup with its 5 ps margin (+6.1 ps) and hold.

Global routing stopped: the first route left 39 overflows of one track (19 on M4, 20 on M6), all in
the 8 um gap between the first RAMs of frame FIFOs 5 and 1 at their pin edge (x 118 to 127 um, y 94
to 114 um), and the flow's incremental route after its repair_design stopped on them
(GRT-0232). N1 had routed the same floorplan without overflow. The cells in that window cover 12% of
it, so the squeeze is the band's east-west traffic through the RAM gaps, which the layer adjustments
already address; M4 now holds back 5% and M6 nothing (commit 529a337). Global routing then ran
again from the tree step's database and ended without overflow (1,005,670 um), and its repair met
setup with the 5 ps margin (+5.2 ps) and hold (+12.0 ps).

The partition's release run on 25eb55b's sources passed too (``--release``: SIGNOFF PASS, 28 checks;
excerpt ``excerpts/sqm_port_n2_release_verdict.txt``).

Detailed routing of the flow ended clean (0 violations, 0 antenna violations), about 40 minutes.
The ECO stage (``make eco-top TOP_WORK=build/sqm_top_n2``) then swapped one cell for hold in the
functional mode and listed hold misses for its first pass: 24, 40 and 235 endpoints under 12 ps in
shift at SS, TT and FF (worst scan_out[0], -45.0 ps at FF), 14 and 187 in the functional mode at TT
and FF (worst +2.9 ps). The first routing pass loaded the routed top at -16.6 ps of setup (SS,
extracted) and made 30 scan-out repeaters, moved 4 head inputs, moved 7 registers from a tree net to
a leaf net (0.6 to 8.9 um, the new step of 9a53134), put in 237 hold cells at 235 endpoints and 91
repeaters into partition inputs, and gave 39 cells a faster flavour, which left +16.6 ps of setup
before its detailed routing. The session ended (its stop ended every run) while that pass or the
second was still routing, so N2 has no ECO database yet: the next step is ``make eco-top`` from the
routed base, then ``signoff run signoff/sqm_top.toml --record`` and the release run. Sign-off reads
build/sqm_top, so N2's folder takes that name first (or ``make eco-top`` rebuilds it there from
the committed files).

N2 built again from the committed files
---------------------------------------

The next session's machine had no build folder, so ``make eco-top`` built both levels again from
the committed files of 6c15b30 (the partition at 8 threads, the top at 12), into build/sqm_port and
build/sqm_top.

The partition came out as N1's: its ECO stage swapped one cell, and ``signoff run
signoff/sqm_port.toml -j 3 --record`` passed (SIGNOFF PASS, 27 checks) with every figure equal to
the recorded ones, so runs/signoff.csv did not change (setup +48.9 ps, hold +2.9 ps, 12,919 cells,
4,779.4 um², 68,796 um of wire). The release run on the same build passed too (``--release --out
build/signoff/sqm_port_release``: SIGNOFF PASS, 28 checks, 2,011 s beside the top's flow; excerpt
``excerpts/sqm_port_n2_rebuilt_release_verdict.txt``).

The top's flow repeated N2's figures up to global routing: after the flow's repair there, setup
+5.173 ps and hold +12.003 ps, as before (the repair started at -218.6 ps with 577 endpoints, the
worst u_merge.half_q[38]).

On the rebuilt partition, ``make mode-switch-final`` passed (620.6 ps at the rate mux output and on
fifo_wclk, 275 of 275 frames) and ``make mode-switch-timed`` failed as on N1, with N1's figures:
618.478 ps (low) at SS and 618.849 ps (high) at FF at the rate mux output, fifo_wclk 619.975 ps
(high) at FF, 275 of 275 frames and no error but the short pulses; the pending row stands.

The top's flow routed clean again (0 violations after the detailed router's iterations, about 85
minutes at 12 threads). Its ECO stage swapped one cell for hold and listed the same hold misses as
before (shift 24, 40 and 235 endpoints under 12 ps at SS, TT and FF; functional 14 and 187 at TT
and FF). The first routing pass made the same edits (91 partition-input repeaters, 941 nets to
route again for 497 new or changed cells, 11 setup rounds) and stood at +16.6 ps of setup before
its detailed routing.
That pass's detailed routing took 33 minutes for its first iteration (5,536 markers) and about 25
for its second (243 markers), and stopped in its third on a pin without an access point
(DRT-1231 at u_fifo_read[2].u_reader.u_store.g_entry[3].value[36]$_DFF_P_/SE, a register's scan
enable that the ECO did not touch; FLW-0824), as in the first attempt at N2's ECO. The stage's loop
then started the routing session again with that pin's net routed anew, which repeats the pass's
edits and its detailed routing (about 70 minutes). The rebuild of both levels on this machine took
about 4 h 40 min to the first pass, so N2's top has still no ECO database and no sign-off run; what
comes next is unchanged (``make eco-top``, then the top's sign-off run with ``--record``, its
release run and the own checks on N2's netlists). The pass's detailed routing, about 70 minutes
for each session at 12 threads, is most of the stage's time.

The second session routed the pass clean (0 markers, 4,165 s from the session's start to the end of
detailed routing) and wrote the pass with 30 scan-out repeaters, 237 hold cells and 40 flavour
swaps. The second pass's hold lists on that database: shift 2, 6 and 62 endpoints under 12 ps at
SS, TT and FF, functional 2 and 37 at TT and FF. Its routing session was running when that
session's machine stopped.

N2's second pass, its sign-off run and the slew step
----------------------------------------------------

The next session found the build folder intact, with the first pass written and the second pass's
lists, and went on from there with ``make eco-top-pass2`` (commit d6f04a2), which runs the second
pass and the GDS from the first pass's database. The same commit starts each pass's first routing
session with the pin that had stopped every first session since M1
(``flow/sqm_top/eco_access_pins.txt``) and with the previous pass's pins; a session reads nothing
else from an earlier one, so the first session now does what the second did.

The second pass repeated the lists (shift 2, 6 and 62, functional 2 and 37 endpoints under 12 ps)
and loaded the first pass's database at -45.1 ps of setup with SS and FF in one session (M5's
second pass read -27.3 ps there and signed off). It made no scan-out repeaters, 61 hold cells and
58 flavour swaps over twelve setup rounds, left one listed endpoint unmended
(u_egress.head$_SDFF_PP0_/D, +5.6 ps of hold in shift at FF, kept for its 50.8 ps of setup), and
printed -596.9 ps of setup before detailed routing, the figure that no path report shows (README,
open items). Its detailed routing ran in the first session, with the seeded pin's net routed
again: 975 markers after the first iteration, then 32, 5, 5 and 0, 3,899 s from the session's
start to the routed database. The GDS followed; the stage took 77 minutes in all.

Own checks on that database (the second pass's netlists), beside the sign-off run: scan-shift
passed (22 of 22 chains, partition 2 of 2 and top 20 of 20, 33 min), four-state passed (76
control outputs, 0 unknown), stopped-clock-top passed, and mode-switch-top passed (352 of 352
numbers once and in order, fifo_wclk at least 620.585 ps on every port, 29 min).

``signoff run signoff/sqm_top.toml -j 10 --record`` (4,294 s) failed one check,
electrical, on one pin (excerpt ``excerpts/sqm_top_n2_signoff_verdict.txt``):

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 1194 s
           fail slew/fast/SS: 1 pins over; worst eco_repeater25853/A 0.3366 ns (at most 0.32)
   SIGNOFF FAIL sqm_top (not signed off): 28 passed; failed: electrical; ...

Every other check passed, gatesim and clocks among them (N1's two failures), and levels. Its
figures: setup +4.9 ps (SS), hold +8.6 ps, 88,981 synthesized cells, 15,946 um² of cells, 823,042
um of wire, 227.8 mW. They were taken out of runs/signoff.csv again, since the run failed.

The pin is the input of the first scan-out repeater of scan_out[13]: its driver, the port buffer
scan_out_13_buffer (BUFx4, RVT), is 93 um away, one repeater pitch. The routing passes repair slew
on estimated wires for the nets that they route; this net was routed again in the second pass
and came out over. Clock pins were read by ``make clock-pin-slew`` (a probe) on the first pass's
database and on the second's: the 18,852 register clock pins at most 47.2 ps at TT (sign-off's
limit 60 ps, the item that N1 failed), and 131 of the 867 clock-gate clock pins over 60 ps, at most
288.6 ps, on leaf nets of the gate heads that reach 40 to 52 um from their buffer
(clknet_4_1__leaf_core_clk_column_1_gates: a BUFx12f driving 15 gates); the gates' own outputs
read 12 to 18 ps. The gate pins are not in sign-off's clock-pin count, and the timing includes
their delays; they are listed as a weakness.

The slew step (``make eco-top-slew``, flow/sqm_top/eco_slew_swap.tcl) works on the second pass's
database, kept in eco_pass2. It found three load pins over 300 ps at SS (the target, 20 ps under the
SDC's 320 ps) and gave their drivers the LVT twin, which has the same footprint: _144322_/A 300.7
to 285.5 ps, eco_pin_repeater26161/A 303.5 to 261.4 ps, and eco_repeater25853/A only 336.6 to
321.8 ps, since that net's wire dominates. The first version of the step, swaps alone, stopped
there (FLW-0871). The step now puts a repeater (BUFx4, LVT) halfway along a net that the swap does
not mend, legalizes it with every other cell locked, routes its two nets again and extracts; a pin
over the target on the extracted result, or a router marker, stops it.

The step's second run placed the repeater 46.7 um from the port buffer, routed its two nets again
(the detailed router went over the whole die: 12 minutes of pin access, then 26, 4, 4, 1, 1 and 0
markers in 43 minutes at 12 threads) and read on the extracted result 51.1 ps at eco_repeater25853/A, 285.5 ps at _144322_/A
and 261.4 ps at eco_pin_repeater26161/A, no load pin over 300 ps, and setup +4.7 ps (fast mode, SS).
Its hold lists: 0, 0 and 1 endpoints under 12 ps in shift at SS, TT and FF (u_egress.head, +5.2
ps at FF), none in the functional mode. The GDS followed (``make eco-top-slew``, 06:19 to 07:23).

``signoff run signoff/sqm_top.toml -j 12 --record`` on that database (07:29 to about 08:42, beside
a CI rehearsal): **SIGNOFF PASS sqm_top: 29 passed** (excerpt
``excerpts/sqm_top_n2_slew_signoff_verdict.txt``), electrical 19 of 19, clocks 21 of 21, gatesim
24 of 24, levels 1 of 1, DRC on its windows. record wrote its 16 figures to runs/signoff.csv: setup
+4.8 ps (SS), hold +5.2 ps, 88,981 synthesized cells, 15,946 um² of cells, 822,960 um of wire,
227.8 mW.

Own checks on this database, started at 09:02 after the run (the sign-off run's netlist and
parasitics):

- floorplan-targets passed (SLVT 0% on both levels; partition 58.24%; IR total passed).
- four-state passed (76 control outputs, 0 unknown); stopped-clock-top passed (11 min).
- flat-timing passed in fast at SS (setup +4.8 ps, hold +15.3 ps), fast at FF (setup +253.2 ps,
  hold +3.1 ps) and slow at SS; its other mode-corner runs were still going at the landing.
- **clock-tree failed**: core_clk insertion 588.3 ps at SS (u_fifo_read[5].u_reader.u_store.g_entry[5].value[39],
  a flop behind a clock gate, limit 560 ps) and skew 115.2 ps at SS (limit 100 ps) in fast and
  slow, and skew 113.1 ps at FF (fast). M7's tree met both (556.8 ps, 75.9 ps). The cause was not
  looked into; the clock gates' long leaf nets above (up to 288.6 ps of slew at the gates' clock
  pins) are one candidate, not shown.
- scan-shift (the partition's 2 chains passed; the top's 20 still running) and mode-switch-top
  were stopped unfinished at the landing.

Not run: the top's release run (``--release``).


N2's clock tree: the split gate net, the third pass and the gate flavours
--------------------------------------------------------------------------

``signoff run --release`` on the slew step's layout (commit 9f493f1, 10:53 to about 12:25 at 11
jobs): **SIGNOFF PASS sqm_top: 30 passed** (excerpt ``excerpts/sqm_top_n2_slew_release_verdict.txt``).
That left the clock-tree check as the top's open item.

A probe of every top sink's core_clk arrival at SS on that database (not committed; the same
path search as ``flow/checks/clock_tree.tcl``) found the cause. All 57 sinks over 560 ps sat behind
15 clock gates of u_fifo_read[5]'s store on one leaf net, clknet_4_1__leaf_core_clk_column_1_gates.
Its BUFx12f stood at (107.6, 60.8) um and its gates at x 102.9 to 106.0 um, y 6.2 to 23.0 um, 38 to
55 um away, and their clock pins read up to 291.2 ps of slew. Every other sink of the tree lay
between 472.5 and 551.1 ps. The flops behind those gates had 79 ps of setup slack at SS and at
least 12.1 ps of hold at FF, so an earlier clock there was expected to cost hold between store
entries on different gates.

The fix went in three steps, all scripted in the Makefile (710292c):

- ``make eco-top-clock`` (flow/sqm_top/eco_clock_split.tcl) splits every gate leaf net whose gate
  clock pins read over 200 ps at SS: a BUFx12f at the centre of its gates, legalized with every
  other cell locked at (101.63, 13.77) um, its two nets routed again (0 markers) and extracted. The
  gate pins came down to 132.4 ps and the latest gated flop to 562.4 ps, with 89.9 ps of skew, so
  the insertion still missed by 2.4 ps. The script's own before-and-after line read 0.0 ps on the
  extracted result because it searched paths before timing was updated; it did not stop the step.
  This is mended in 710292c, and the line now fails when it finds no arrival. The first run of the
  step was killed by the kernel out of memory at 10% of detailed routing (31 GB) beside the release
  run. The second ran alone from 11:50 to 13:06.
- Hold lists on the split's database: in fast mode at FF 12 endpoints under the 12 ps target, the
  worst -20.0 ps at u_fifo_read[5].u_reader.u_store.g_entry[4].value[38]/SI. These are scan-in paths
  between store entries whose gates now differ by up to 40 ps. ``make eco-top-pass3`` runs the
  routing ECO pass again without the head balance: 12 hold cells (HB4xp67), 5 setup flavour swaps,
  34 nets routed again, 116, 10, 4, 1, 1 and 0 markers, 3,801 s. Its hold lists were 0, 0 and 1
  endpoints under 12 ps in shift (u_egress.head, +5.0 ps at FF, as before) and 0 and 0 in the
  functional mode.
- ``make eco-top-flavour`` (flow/sqm_top/eco_clock_flavour.tcl) gives the LVT twin, with the same
  footprint and pins, to each gate with a flop over 550 ps at SS. There were 9 gates, and the latest
  gated flop went from 562.9 to 548.4 ps with setup at +15.5 ps (flow timing, fast, SS). The wires
  are unchanged, so the step writes no new parasitics. Hold lists after it: shift at FF 2 endpoints
  under 12 ps (worst u_egress.head +5.4 ps), fast at FF 1 (g_entry[9].value[47]/SI, +8.6 ps). The
  GDS followed (14:20 to 14:30).

.. list-table::
   :header-rows: 1

   * - core_clk at SS (every sink, make clock-tree)
     - slew step (9f493f1)
     - after the clock step (710292c)
   * - insertion, earliest to latest
     - 473.0 to 588.3 ps
     - 473.0 to 551.2 ps
   * - skew at SS; at FF
     - 115.2 ps; 113.1 ps
     - 78.1 ps; 66.3 ps
   * - latest sink
     - u_fifo_read[5] store, g_entry[5].value[39]
     - u_tas[1].u_engine.resolve_ts[34]
   * - gate clock pins of the split net
     - up to 291.2 ps
     - up to 132.4 ps (flow extraction)

``make clock-tree`` on the sign-off run's netlist and parasitics passed in every mode, corner and
level (excerpt ``excerpts/sqm_top_n2_clock_tree.txt``): core_clk 473.0 to 551.2 ps and 78.1 ps at
SS, 282.1 to 348.4 ps and 66.3 ps at FF, and rx at most 422.9 ps with 29.9 ps of skew at the top
(the partition alone 421.0 ps and 53.7 ps).

``signoff run signoff/sqm_top.toml -j 12 --record`` on that layout, with the bench of 233b196
(bound_after_reset chained after resets_together), 14:31 to 15:41: **SIGNOFF PASS sqm_top: 29
passed** (excerpt ``excerpts/sqm_top_n2_clock_signoff_verdict.txt``). record wrote its figures to
runs/signoff.csv: setup +15.5 ps (SS), hold +5.4 ps, 88,981 synthesized cells, 15,948 um² of cells,
822,844 um of wire, 227.8 mW. Mutants 27 of 30 and 20 of 20: the time bound's reset term of port
2, which had survived the control draw, fails bound_after_reset, and three survivors of the draw
of 30 stay (the README's open list says why).

.. list-table::
   :header-rows: 1

   * - sqm_top, sign-off run
     - slew step (``--record``)
     - clock step (``--record``)
   * - setup (SS); hold
     - +4.8 ps; +5.2 ps
     - +15.5 ps; +5.4 ps
   * - cell area; wire
     - 15,946 um²; 822,960 um
     - 15,948 um²; 822,844 um
   * - mutants (30; control 20)
     - 27; 19
     - 27; 20

Own checks on this layout, beside the sign-off run (the clock-tree and flat-timing makes one a
mode, on the run's netlist and parasitics; the simulations on the ECO netlist): clock-tree passed
(above), flat-timing passed (setup +10.3 ps at SS in fast and slow, +183.1 ps in shift; hold +15.3
ps at SS, +3.1 ps at FF in fast and slow, +5.4 ps at FF in shift), floorplan-targets passed (SLVT
0% on both levels, 37,463 LVT cells at the top; IR drop 0.194% and 1.393%, 1.587% in all),
scan-shift passed (22 of 22 chains), four-state passed (76 outputs, 0 unknown),
stopped-clock-top passed, and mode-switch-top passed (352 of 352 numbers, fifo_wclk at least
620.585 ps). The picture ``sqm_top_routed.png`` is this layout; the second pass's picture is now
``sqm_top_n2_pass2_routed.png``.

Not run on this layout: the top's ``--release`` run, and the clock-pin slew probe.
