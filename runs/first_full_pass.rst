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

The third global route stops after ten rounds and hands what is left to the detailed router.
