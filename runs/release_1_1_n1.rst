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
help and was taken back. The cause inside OpenROAD was not found in this run, and the top has no ECO
database and no sign-off run. The hold lists of the first pass held five endpoints under 0 ps in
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
