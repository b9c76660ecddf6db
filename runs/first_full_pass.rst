===============
First full pass
===============

The second pass starts from synthesis of the frozen RTL (commit ac5438c) with every change that the
first route called for (runs/first_route.rst): the partition outline sized for the routed area, the
ECO stage, the flow's own constraints for the forwarded clocks, the scan-out gates and the upsized
root muxes at the top.

Partition P3
============

The flow took the partition from RTL to GDS in about 40 minutes on 8 threads, 32 of them in detailed
routing. Clock-tree repair added 2,180 hold cells, almost all on scan hops, and global routing had no
overflow:

.. code-block:: text

   4_1_cts     final |  0 | 2180 |  0 | +9.0% |  6.006 | 0.000 | u_desc_fifo.g_entry[14].value[72]$_DFF_P_/SI
   5_1_grt     Total  592931  122330  20.63%  0 / 0 / 0
   5_1_grt     final |  0 |   48 |  0 | +0.1% |  6.037 | 0.000 | u_desc_fifo.g_entry[7].value[50]$_DFF_P_/SI
   5_2_route   Took 1919 seconds: detailed_route
   ECO         ECO swaps: 1  u_desc_fifo.g_entry\[12\].value\[71\]$_DFF_P_ SDFHx1_ASAP7_75t_R

``signoff run signoff/sqm_port.toml --record`` then gave the verdict below, and wrote the figures
to runs/signoff.csv:

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  clocks       24 of 24 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS sqm_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (signoff run)
     - P3
     - Limit or target
   * - setup slack, SS, fast, slow and shift
     - +74.6 ps
     - 0
   * - hold slack, FF / TT / SS
     - +3.5 / +8.5 / +17.9 ps
     - 0
   * - core_clk mean arrival, SS / FF
     - 172 / 97 ps
     -
   * - rx mean arrival through the mux, SS / FF
     - 380 / 212 ps
     - 500 ps
   * - port skew
     - 16 ps
     - 5% or 30 ps
   * - utilization
     - 58.4% (85.1 x 56.2 um)
     - 58%
   * - IR drop
     - 0.18% (1.28 mV)
     - 1.0%
   * - power, workload
     - 2.64 mW
     -
   * - DRC, router violations
     - 0, 0
     - 0
   * - coverage, lines and branches
     - 100%, 100%
     - 90%
   * - mutants, all and control
     - 28 of 30, 15 of 20
     - 26, 14

The mode-switch bench on P3's netlist (``make mode-switch-final``) passed: ten switches with both PCS
clocks running, shortest fifo_wclk pulse 620.6 ps, 275 of 275 frames. Its cell models have no delay.

Top T4
======

T4 placed the top on a 401.8 x 200.9 um die at the partition's new outline. Its placement was made on
a partition view written from P3's clock-tree database, with the same LEF as the final view, and
the clock tree onward on the final views. Placement gave core_clk -101.8 ps at SS with ideal clocks,
on the core reset's fanout into the fifo_read hold counters; clock-tree repair closed it (+6.1 ps).
The tree step added 6,866 hold cells, most of them on scan hops.

The first global route stopped on scan_en, which placement had read as held low and left unbuffered
with 18,245 loads (GRT-0229). A PRE_GLOBAL_ROUTE hook now buffers it (828 buffers). The second global
route ended with 158 overflows of one to three tracks in the channels at the north and south die
edges:

.. code-block:: text

   M2     894996   373045   41.68%   2 / 0 / 18
   M4     941224   257798   27.39%   2 / 0 / 89
   M6     691472   164329   23.77%   2 / 0 / 49
   Total 5441755  1600579   29.41%   6 / 2 / 158

The third global route, limited to ten rounds with the overflow allowed, did not finish either. Once
its rounds were spent it began to drop the tree's non-default rule from one clock net at a time,
ten more rounds (about seven minutes) for each:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_fifo_read\[4\].u_reader.u_store.g_entry\[1\].gclk
   [INFO GRT-0102] Start extra iteration 1/10

230 clock nets carry that rule, so the run was stopped, and the rule now comes off every clock net
before global routing. The fourth global route then ended with 100 overflows of the same size:

.. code-block:: text

   Total          5441755       1518151           27.90%             7 /  0 / 100

The repair that follows a global route (41 slew fixes on long nets) ends with an incremental global
route, which does not take ``-allow_congestion`` and stopped on the same overflows:

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The fifth run left out that repair (SKIP_INCREMENTAL_REPAIR). Its global route again ended with
allowed overflows, but the flow always closes the stage with an incremental route after power
recovery, which takes no ``-allow_congestion`` either:

.. code-block:: text

   global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

So the overflows themselves must go, and the top has no routed database, sign-off run, flat timing
or clock measurement in this pass.

Causes and next steps
=====================

Every overflow that the fourth global route left (49 places, one or two tracks each, on M2, M4 and
M6) lies between y = 196 and 199 um, in the 4.3 um strip between the north die edge and the north
row of partitions. There the PCS pins of the top must reach the partitions' outer-edge pins with
horizontal jogs, and the strip has room for few of them. The south row, whose partitions are
mirrored, shows none. The congestion report names the nets (rx0_data[14] to [16], rx0_keep[0] and
their repeaters, for example):

.. code-block:: text

   violation type: Horizontal congestion
           srcs: net:_000013_ net:_015655_ net:rx0_keep[0] net:rx0_data[16] net:rx0_data[15] net:rx0_data[14] ...
           comment: capacity:23 usage:24 overflow:1
           bbox = (39.9000, 198.9300) - (40.4700, 199.5000) on Layer -

The top's PCS pins already stand over the partition pins that they feed, so the jogs are not
between pins. The placed database shows why the strip is full: the placer put about 2,400 cells
into each 4.3 um strip (three rows between the core edge and the partitions' halo), 356 of them the
PCS input buffers and the rest top logic pulled towards the partitions' outer pins. We think a
placement blockage over the strips, with only the input buffers placed there, removes the overflow.
Widening the strips needs a new partition aspect, because the band has only 0.8 um to spare, so it
would rebuild the partition too. Two more changes are the candidates for that pass: chain
ordering that keeps each scan hop inside one clock leaf (the top carries about 6,900 hold cells on
its scan hops), and the trunk with one tap per column that the plan describes (insertion and skew).

Edge-strip blockage
===================

Run T5 placed the top again with a partial placement blockage over both edge strips at 25% of
cells. Global placement respected it, but detailed placement could not legalize the PCS input
buffers in the little room that was left:

.. code-block:: text

   [INFO DPL-0035]  input1423
   [ERROR DPL-0036] Detailed placement failed.

Run T6 repeated it at 50%, and detailed placement failed the same way, on 875 cells. The detailed
placer gives the input buffers no room under a partial blockage, although global placement spreads
them there. The blockage is therefore not in the flow. The next candidates are fixed placement of
the input buffers in the strips ahead of global placement, with a full blockage over the rest of
each strip, or more rows in the strips, which needs a new partition aspect because the band has only
0.8 um to spare.
