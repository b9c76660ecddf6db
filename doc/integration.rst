=============================
Piddock-SQM integration notes
=============================

Piddock-SQM is delivered as one hard block, sqm_top, with its eight sqm_port partitions inside. Chip
integration places the block, connects its supply to the M7 straps, and drives it as the
Piddock-SQM interface describes. This page lists what is handed over and what the neighbours
must do.


Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - View
     - Levels
     - Contents
   * - GDS
     - sqm_port, sqm_top
     - layout, the partition once, the top with eight placements of it
   * - LEF
     - sqm_port, sqm_top
     - abstract with pins, obstructions up to M6 (partition) and M7 (top)
   * - Liberty
     - sqm_port
     - timing model at SS, TT and FF, each written in a session of its own from constraints without a
       driving cell. Every clock is at its pin, and the top picks the mode by cutting the arcs of the
       clocks that it stops. The path from each PCS clock pin and scan_clk through the rate mux to
       fifo_wclk is one positive-unate combinational arc per clock (flow/sqm_port/view_clock_arcs.py
       rewrites the generator's edge arcs, whose falling one had a negative delay).
   * - Liberty
     - sqm_top
     - timing model of FAST at SS, TT and FF, and of SLOW at each corner where its arcs differ from
       FAST's, each written in a session of its own from the hand-off constraints without driving
       cells. Its figures rest on the RAMs' typical view and are estimates. Its clock-tree arcs of the
       PCS clocks end at the partitions' pins, so the rx insertion inside the partitions is taken from
       the clock tables.
   * - Netlist
     - sqm_port, sqm_top
     - final Verilog netlist with scan chains stitched
   * - SPEF
     - sqm_port, sqm_top
     - extracted parasitics of the final layout (ASAP7 has one RC set, so one file serves every corner)
   * - SDC
     - sqm_port, sqm_top
     - one constraint set per mode (fast, slow and shift) in ps and fF, written by write_sdc from the
       routed database at SS. Every clock is propagated, and the port budgets name the register
       pin that was nearest the mean clock arrival at SS. Each set reads without a warning on the
       hand-off's netlist, LEF, Liberty and SPEF and the kit alone, and times the layout as the
       project's constraints do. Both read the kit's sequential Liberty without the clock gates'
       arc condition, as sign-off does, since OpenSTA otherwise leaves the gated registers
       unclocked in shift.
   * - Clock tables
     - sqm_port, sqm_top
     - one table per clock (core_clk, every rx_fast and rx_slow, pclk, scan_clk) of least, mean and
       greatest insertion and skew at SS, TT and FF in each mode, at the PCS input registers, the
       egress and APB registers, the FIFO and bitmap RAM clock pins and all registers. The top's
       come from flat timing of the hand-off's netlists and SPEF, the partition's from the
       partition alone.
   * - Manifest
     - both
     - MANIFEST lists every file with its level, kind, corner, mode, the run that made it, its size
       and its sha256

``make handoff`` writes them in build/handoff from the ECO databases, or from those named by
HANDOFF_PORT_ECO, HANDOFF_TOP_ECO and HANDOFF_PORT_VIEWS, and HANDOFF_RUN names the run in the
manifest. The top is timed with its netlist, parasitics and constraints over the partition's
Liberty, or as its own timing model. Its constraints name pins of the partitions, so they serve
that netlist and not a flat one.


Placement of the partitions
===========================

The die is 401.8 x 200.9 um, a 2:1 rectangle, and each partition is 85.1 x 56.2 um. Partitions 0 to 3
are placed upright (R0) along the north edge and partitions 4 to 7 mirrored about the x axis (MX)
along the south edge, so that every partition faces its own PCS pins and the centre band. Channels
between partitions are 12 um.

Pins are placed by edge. PCS ports 0 to 3 are on the north edge and 4 to 7 on the south edge, each
above or below its partition. The egress port is on the east edge. Clocks, resets, APB and scan are
on the west edge.

The block routes on M1 to M7 and uses only M7 over the partitions. Its supply pins are the vertical
M7 straps, and the chip grid must tie to them. The block's static IR drop limits (1.0% in the
partitions and 2.0% at the top) are measured from those straps, so the drop of the chip grid comes on
top of them.


Neighbours
==========

The egress MAC and every PCS build their clock trees to the same figures as the block: core_clk
insertion at most 560 ps to every sink with at most 100 ps skew, and rx insertion at most 500 ps. The
egress constraints depend on that match, because the block's own core_clk insertion can reach
560 ps, more than the 550 ps that its output budget leaves.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Neighbour
     - What it must meet
   * - Egress MAC
     - captures egress_data, egress_keep, egress_sop, egress_eop, egress_ts, egress_port and
       egress_valid with an external delay of at most 485 ps, and launches egress_ready at most
       535 ps after its core_clk edge. It accepts gaps between frames but none inside one, may hold
       egress_ready low for any time, and treats core_rst_n as a reset of the interface.
   * - PCS, port p
     - drives rxP_data, rxP_keep, rxP_sop, rxP_eop, rxP_err, rxP_valid and rxP_ts at most 560 ps
       after rxP_fast_clk in FAST and 1.40 ns after rxP_slow_clk in SLOW. Both clocks run whenever
       the port is out of reset. rxP_ts is the common nanosecond time of all ports.
   * - APB master
     - APB3 on pclk with 4.0 ns input and output budgets, waits on apb_pready.


Reset and start-up
==================

The minimum lengths are 24 ns for each rxP_rst_n, 40 ns for core_rst_n and 50 ns for presetn, with
every clock running. Each reset is taken asynchronously at its pin. It clears the flops of its own
domain from the second edge of that domain's clock after it falls, and releases them at the third
edge after it rises. At power-up the sequence is:

1. Assert every reset with all clocks running, and keep them asserted together for at least 40 ns.
2. Release presetn and write the shadow registers, RATE_SEL first. While core_rst_n and a port's
   rx reset are both asserted, that port's rate select follows RATE_SEL.
3. Release core_rst_n. Each feed fills its bank for 256 core cycles (STATUS[11:8]).
4. Issue APPLY_CORE if the shadows differ from their reset values, and wait for STATUS[0] to clear.
5. Release the rx resets. Traffic may start once each port has left its hold.

A rate change later is made with that port's traffic stopped: write RATE_SEL, issue APPLY_RATE, and
wait for STATUS[1] to clear.

A port whose PCS clock stops must be put into rx reset and held there until the clock runs again.
The feed-order and merge timeouts keep the other ports' frames flowing until then, but they do not
replace the reset before a core reset. A port whose PCS clock is stopped must be in rx reset from
before core_rst_n falls until its clock runs again. Otherwise it misses the core reset, and its old
frames are sent again after it.


Port budgets
============

Every budget of the block counts from the mean arrival of its clock at the registers that take or
launch the port, so the clock's insertion inside the block is not part of the budget. The
hand-off constraints name, for each budget, the one register pin that was nearest that mean at SS.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Ports
     - Budget
     - Counts from
   * - rxP_data, rxP_keep, rxP_sop, rxP_eop, rxP_err, rxP_valid, rxP_ts
     - 560 ps (FAST), 1.40 ns (SLOW), input
     - rxP_fast_clk or rxP_slow_clk at the partition's PCS input registers. The top's own
       constraints count it from the write clock pin of the port's first FIFO RAM, which stands for
       those registers inside the partition's view, and flat timing from the registers themselves.
   * - egress_data, egress_keep, egress_sop, egress_eop, egress_ts, egress_port, egress_valid
     - 485 ps, output
     - core_clk at the egress output registers
   * - egress_ready
     - 535 ps, input
     - core_clk at the registers that take it
   * - apb_*
     - 4.0 ns, input and output
     - pclk at the APB registers
   * - resets (rxP_rst_n, core_rst_n, presetn)
     - one period of their clock
     - the clock's pin, since their input delays name the bare clock

Clock insertion
===============

The figures below are the late-side insertion from each clock's port, least to greatest, with the
skew, from the clock tables of ``make handoff`` on run M7's layout, release 1.0 (flat timing of
both netlists with their SPEF and the 5% derates; build/handoff/sqm_top/clocks). They rest on the
RAMs' typical-only views and are estimates. The egress MAC, the PLL and the PCS neighbours build to
the limits in the last column, not to these figures.

.. list-table::
   :header-rows: 1
   :widths: 18 30 18 18 16

   * - Clock
     - Sinks
     - SS (ps)
     - FF (ps)
     - Limit
   * - core_clk
     - every sink (20,560)
     - 481.0 to 556.8, skew 75.9
     - 288.1 to 368.0, skew 79.9
     - 560 ps, 100 ps
   * - core_clk
     - egress output registers (397)
     - 488.8 to 503.0
     - 311.2 to 322.2
     -
   * - core_clk
     - FIFO read clock pins (16)
     - 517.7 to 544.0
     - 310.3 to 337.1
     -
   * - core_clk
     - bitmap RAM clock pins (4)
     - 516.3 to 556.8
     - 306.1 to 341.8
     -
   * - rx_fast_0 to 7
     - every sink (3,556 each)
     - 384.8 to 424.4, skew 39.3
     - 212.2 to 240.4, skew 28.1
     - 500 ps, 100 ps
   * - rx_fast_0 to 7
     - PCS input registers (87 each)
     - 413.3 to 421.2
     - 232.3 to 240.2
     -
   * - rx_slow_0 to 7
     - every sink (3,556 each)
     - 384.1 to 423.4, skew 39.3
     - 211.4 to 239.5, skew 28.1
     - 500 ps, 100 ps
   * - pclk
     - every sink (228)
     - 573.8 to 638.7, skew 64.9
     - 339.1 to 394.2, skew 55.1
     -
   * - scan_clk (shift)
     - every sink (49,236)
     - 524.4 to 984.2
     - 309.8 to 595.9
     - none

The rx figures are those of ports 0 and 7 and of make clock-tree over all eight ports; the
tables give each port's own.

The top's timing model carries the PCS clocks' clock-tree arcs only up to the partitions' pins, so
the rx insertion inside the partitions is taken from these tables.


Known limitations
=================

- Both levels pass the release bars (SIGNOFF PASS with ``--release`` on run M7, commit e109aee).
  core_clk meets 560 ps at SS by 3.2 ps only; its latest sink is a bitmap RAM's clock pin
  (``u_bitmap[1]``), and the RAMs' clock pins are timed on their typical view at every corner.
- With delays annotated, the shortest pulse at the rate mux output is 618.6 ps at SS and 618.8 ps
  at FF against 620.6 ps, because the clock path's rising and falling delays differ (every FAST
  cycle, not a switch; runs/mode_switch_timed.rst). The receiving FIFO macros' own pulse-width
  limits are not modelled in their typical views.
- The sign-off DRC deck ran on 173 of the top's 861 windows; the other 688 were not run.
- Release 1.0 has no feed-order timeout, so a port whose PCS clock stops without a reset stalls its
  feed's other port until software disables the port or holds it in reset (Piddock-SQM design
  review, Known limitations). Release 1.1 adds the timeout and the FEED_HOLD and FEED_TIMEOUTS
  registers and is built from rtl/ by the normal flow for both levels. It is not signed off, and the
  figures and hand-off views on this page are release 1.0's.

The top's scan-out port nets carry repeaters every 90 um or less from the scan-out gates to the
ports on the west edge, and hold cells sit in front of the APB input registers, the scan-out
drivers and some scan hops, all added by the two passes of the routing ECO (runs/top_eco.rst). The
shift constraints at chip level should reference the scan and APB ports as the top's do (mean
arrival of scan_clk at the registers).
