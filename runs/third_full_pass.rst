===============
Third full pass
===============

The third pass starts from the misses of the top run T7 (runs/second_full_pass.rst) and reads each
one down to its cause before any new run. The partition stays P5: none of the causes lay in its
layout, and its sign-off (SIGNOFF PASS, commit a0e10d0) stands.

Causes found on T7
==================

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Miss on T7
     - Cause
     - Change
   * - setup -151.7 ps at SS on the FIFO write data (1,202 endpoints)
     - write_timing_model wrote the path from each PCS clock through the rate mux to fifo_wclk as a
       rising_edge and a falling_edge arc; the falling one has a negative rise (-619 ps at SS). The
       top took it as the early latency of the FIFO write clock: the write pins saw their clock
       502 ps before the rx edge.
     - flow/sqm_port/view_clock_arcs.py rewrites each pair as one positive-unate combinational arc
       with the generator's own rise and fall tables (commit ef7ce27). On T7's layout with the new
       views: +712 ps of setup at SS, +19 ps of hold at FF on the same pins.
   * - flat setup -221.5 ps at SS on every PCS input; 8,000 delay cells in the edge strips
     - The top's PCS budgets counted from the bare rx clock (0 ps at the port), since
       at_mean_arrival does not look into the partition's view, where the rx registers are. The
       flow then delayed every PCS input by the partition's whole rx insertion. Flat timing counts
       the same budget from the registers, so the delay ate the setup window.
     - The budget counts from the write clock pin of the port's first FIFO RAM, which the partition
       builds to the same insertion as its flops (commit 8033a24). On T7's layout: hold +218 ps at
       FF on the PCS inputs, which carry T7's delay cells.
   * - setup -310.6 ps and recovery -305.8 ps in shift from core_rst_n; flat SLOW -149.3 ps
     - The resets' input delays named the mean-arrival reference pin. set_max_delay
       -ignore_clock_latency drops the capturing clock's latency but not that reference's arrival
       on the launch side, so 667 ps (SS, functional) or 1,066 ps (shift) came off the one-period
       bound.
     - The resets' input delays name the bare clock (commit 8033a24). ``signoff run --only`` on
       T7's layout: the shift setup and recovery misses are gone; sdc, exceptions and constrained
       pass.
   * - hold -312.5 ps in shift on APB shadow to core registers (134), APB output hold in shift
     - In shift both root muxes pass scan_clk; the pclk tree (228 flops) reached its flops about
       300 ps before core_clk's tree reached its own.
     - The pclk tree is delayed by buffers at its root to core_clk's median arrival (cts_post.tcl).
   * - clock slew 298 ps at TT behind the FIFO readers' clock gates; core_clk 545 to 738 ps,
       skew 193 ps at SS
     - Each entry's gate (ICGx1) drove up to 128 flops spread over up to 93 um; the tree builder
       gave each gate a tree of its own and delayed the register tree by five delay buffers to
       match the deepest, and the root mux sat in the middle of the die behind a long-wire buffer.
     - Gates split by placement (clock_gates.tcl), tree from the root nets only, macro clusters of
       four within 20 um, early gate nets delayed, partition taps recalibrated, root muxes at their
       pins (trials C1 to C7 below).
   * - scan_mode slew 2.57 ns; scan_out ports driven by their AND gates
     - scan_mode is constant in the flow's constraints, so repair left it alone; the scan-out gate
       was the port's only driver.
     - A buffer after each scan-out gate (lib.tcl); scan_mode freed for the repair before global
       route (route_prep.tcl).
   * - hold -22.7 ps at SS on the partitions' rx scan_in ports
     - The same bare-clock budget as the PCS inputs.
     - The same reference pin.
   * - hold -4.7 ps (SS) and -5.0 ps (FF) on top-level scan hops
     - The flow's 6 ps margin fell short of sign-off's figure.
     - HOLD_SLACK_MARGIN 12 ps.
   * - mode-switch-final: fifo_wclk unknown until 50.6 ns in reset
     - The bench's power-up script forced random values on the two plain-flop reset-seen
       synchronizers, which its header says it leaves alone; a forced 0 kept rate_work from
       loading the select until the forces were released.
     - Those synchronizers are left alone (commit 670df69). P5's netlist then passes: ten switches,
       shortest pulse 620.6 ps, 275 of 275 frames; the bench still fails on the broken mux.

Clock-tree trials
=================

Each trial builds the tree on T7's placed database alone (``openroad``, 4 threads, about ten
minutes), with placement parasitics and clock wires at M5's resistance, and is judged by the
project's clock-tree script, flat with P5's routed partition, in FAST mode
(runs/excerpts/sqm_top_clock_trials.txt):

.. list-table::
   :header-rows: 1
   :widths: 7 51 21 21

   * - Trial
     - Tree
     - SS insertion, skew
     - FF insertion, skew
   * - T7
     - routed, for comparison
     - 545 to 738 ps, 193 ps
     - 334 to 481 ps, 147 ps
   * - C1
     - gates split into groups of 16 flops; tree from the root nets; each gate moved one level up
       after the tree
     - 429 to 1,418 ps, 989 ps
     - 254 to 1,222 ps, 968 ps
   * - C2
     - gates split; tree from the root nets
     - 416 to 577 ps, 161 ps
     - 244 to 379 ps, 135 ps
   * - C3
     - gates split; stock roots, so a tree behind every gate
     - 500 to 1,121 ps, 621 ps
     - 313 to 878 ps, 565 ps
   * - C4
     - gates split; their clock pins taken off and tapped from the register tree after it
     - 481 to 874 ps, 393 ps
     - 287 to 654 ps, 367 ps
   * - C5
     - C2 with macro clusters of up to four within 20 um
     - 386 to 544 ps, 159 ps
     - 233 to 352 ps, 119 ps
   * - C6
     - C2 with macro clusters of up to eight within 30 um
     - 391 to 596 ps, 205 ps
     - 227 to 396 ps, 168 ps
   * - C7
     - C5, with the early gate nets delayed, the partition taps recalibrated and the pclk tree
       delayed
     - 443 to 544 ps, 102 ps
     - 267 to 352 ps, 86 ps

C1 loaded some upper nets of the tree with a dozen gate clock pins and wires up to 400 um; C4 did
the same through the taps, since the gated stores hold few free flops and so few nets of the right
depth. C3 confirms what T7 showed: a tree behind each gate, balanced coarsely against the rest. In
C2 the tree builder treats the gate copies as macros and clusters them four at a time over up to
170 um, which spread their clock pins over 130 ps (315 to 444 ps); within 20 um (C5) the spread
fell, but the pins still came in two groups about 55 ps apart (310 to 340 and 360 to 400 ps). C7
adds a 25 ps buffer for each 25 ps by which a gate net's outputs come early against the free flops'
median. The partitions' taps in C2 put their flops 63 ps after the top's median: the view's mean
clock-tree path has no derate and an ideal edge at the pin, so the tap now counts the longest path
with the 5% derate and 15 ps for the pin's slew, and the wire to the pin. In C7 the groups lie
together: partition flops 497 to 522 ps, RAM pins 499 to 523 ps, free top flops 443 to 529 ps
(median 486 ps), gated top flops 468 to 544 ps (median 505 ps); the gate chains now aim 12 ps short
of the median.

Top T8
======

T8 is the top from synthesis to GDS with the flow of commit 892fc63 and the partition views
rewritten by view_clock_arcs.py (P5's layout, views written again at ef7ce27). Wall time on 8
threads: synthesis 7 minutes, floorplan and placement 15, the tree step 9, global route 10 (no
overflow, 813 hold cells in the second round), detailed route 58 (0 violations, 29 GB), finish
and ECO 10. The tree step inserted 4,427 hold cells, against T7's 7,999 in all: the PCS inputs no
longer take the partition's rx insertion as hold delay. The ECO stage swapped 14 cells and left two
scan hops 0.6 and 0.5 ps short of hold at FF.

A trial T9 on T8's placement, with the root muxes fixed beside their pins (the tree builder had
moved the core_clk mux to the middle of the die, and repair had put a long-wire buffer back before
it), read 461 to 561 ps at SS after the tree step, against T8's 463 to 563 ps: the 200 um from the
west pins to the tree's root costs the same whichever cell drives it. It was stopped and the change
taken back (commit 2f20840).

``signoff run signoff/sqm_top.toml -j 6 --record`` on T8 (runs/excerpts/sqm_top_t8_signoff_verdict.txt):

.. code-block:: text

   SIGNOFF FAIL sqm_top (not signed off): 24 passed; failed: drc; open: size, slack, clocks, electrical

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (signoff run)
     - T7
     - T8
   * - setup slack at SS: FAST, SLOW, shift
     - -151.7, -85.0, -310.6 ps
     - -116.2, -116.2, +734.8 ps
   * - setup slack at TT and FF (FAST)
     - +75.2, +201.1 ps
     - +188.6, +264.1 ps
   * - hold slack, FAST: SS, TT, FF
     - -22.7, -12.9, -14.4 ps
     - +7.4, +4.5, -0.6 ps
   * - hold slack, shift: SS, TT, FF
     - -312.5, -254.3, -222.6 ps
     - -40.2, -37.0, -37.2 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 298 ps on 293 pins
     - 271.7 ps on 46 pins
   * - data slew over 320 ps at SS
     - 55 pins (scan_mode, 2.57 ns)
     - 52 pins (clock-gate enables, 429 ps)
   * - DRC markers outside the stock rules
     - 0
     - 1 (V1.S.2)
   * - IR drop
     - 1.39%
     - 1.39% (9.76 mV)
   * - utilization, power
     - 76.7%, 225 mW
     - 76.5%, 226 mW
   * - placed cells (size check: synthesized netlist)
     - 80,022
     - 98,923 placed; 80,022 by the size check

The worst setup path (runs/excerpts/sqm_top_t8_worst_setup.txt) runs from the merge tree's column
register to its half register across the die: the last two stages, an OA21x2 into 30 fF and a
BUFx5 into 25 fF, take 279 ps, and the capture clock comes 81 ps before the launch clock. The tree
step's repair saw none of it on placement estimates, and repair at global route was off since T4.
The clock-slew pins and most of the slew misses lie at a few clock-gate copies of FIFO reader 0,
whose 15 flops sat in two groups about 90 um apart: the groups were cut by count alone. The
timing-driven placer's remove_buffers took out the new scan-out port buffers, and the DRC marker is
a single V1 corner spacing at (374.97, 92.71).

Project checks on T8 with P5 (runs/own_checks.rst, excerpts sqm_top_t8_flat_timing.txt and
sqm_top_t8_clock_tree.txt):

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Check
     - T7 with P5
     - T8 with P5
   * - flat-timing, setup at SS
     - -221.5 ps (FAST, PCS inputs), -149.3 ps (SLOW), -250.8 ps (shift)
     - -116.4 ps (FAST and SLOW, merge tree), shift met
   * - flat-timing, hold
     - -5.2 ps (FF), -570.7 ps (shift, SS)
     - -0.9 ps (FF), -366.8 ps (shift, SS)
   * - clock-tree, core_clk at SS
     - 545 to 738 ps, skew 192.8 ps
     - 479 to 613 ps, skew 133.8 ps
   * - clock-tree, core_clk skew at FF
     - 147.0 ps
     - 129.8 ps
   * - clock-tree, rx at SS
     - at most 440 ps, skew 39.3 ps
     - at most 425 ps, skew 39.3 ps
   * - floorplan-targets
     - PASS, summed IR 1.615%
     - PASS, summed IR 1.615%
   * - scan-shift
     - 22 of 22 chains
     - 22 of 22 chains (after the tracer fix of commit d43e984)
   * - four-state
     - 0 of 76 unknown
     - 0 of 76 unknown
   * - mode-switch-final (P5)
     - FAIL in reset, power-up script
     - PASS, 620.6 ps, 275 of 275

Top T10
=======

Three changes answer T8's misses (commits 233fdc1 and 1b535db):

- Clock-gate groups are halved until they span at most 30 um as well as 16 flops (505 copies on
  T8's placement, against 312).
- The scan-out port buffer is dont_touch, so that remove_buffers keeps it, and route_prep.tcl adds
  any that a placement lacks.
- Repair at global route runs again (SKIP_INCREMENTAL_REPAIR = 0), and the repair before global
  route aims 20% inside the slew and capacitance limits.

T10 starts from T8's placed database (3_place.odb; the flow's placement stage is unchanged apart
from the scan-out buffers, which T8's placement had lost and route_prep.tcl put back: 20 added).
It was built in a work folder of its own and moved to build/sqm_top for the ECO stage and sign-off.
Wall time on 8 threads: tree step 10 minutes (5,480 hold cells; the gate nets needed 33 delay
buffers, against 80 on T8), global route with repair 16 (1,205 repair buffers on 66 nets, 806 and
187 hold cells, setup +5.1 ps after repair, no overflow), detailed route 61 (0 violations, 28 GB),
finish 10, ECO 10 (no hold miss left, no swap).

``signoff run signoff/sqm_top.toml -j 8 --record`` on T10 (runs/excerpts/sqm_top_t10_signoff_verdict.txt):

.. code-block:: text

   SIGNOFF FAIL sqm_top (not signed off): 24 passed; failed: clocks; open: size, drc, slack, electrical

The clocks check failed only on its pending row: every item of its own passed (clock-pin slew
51.8 ps at TT against 60 ps), and signoff asks for a row under which nothing fails to be removed.
The row is removed, so the same layout reads open on size, drc, slack and electrical.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (signoff run)
     - T8
     - T10
   * - setup slack at SS: FAST, SLOW, shift
     - -116.2, -116.2, +734.8 ps
     - -9.1, -9.1, +724.6 ps
   * - setup slack at TT and FF (FAST)
     - +188.6, +264.1 ps
     - +191.7, +267.8 ps
   * - hold slack, FAST: SS, TT, FF
     - +7.4, +4.5, -0.6 ps
     - +19.3, +12.2, +7.5 ps
   * - hold slack, shift: SS, TT, FF
     - -40.2, -37.0, -37.2 ps
     - -37.6, -40.0, -42.7 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 271.7 ps on 46 pins
     - 51.8 ps
   * - clock skew, port skew (signoff)
     - 126.6 ps, 44.9 ps
     - 89.8 ps, 37.4 ps
   * - data slew over 320 ps at SS
     - 52 pins (429 ps)
     - 82 pins (472 ps)
   * - scan-out ports without a buffer
     - 20
     - 0
   * - DRC markers outside the stock rules
     - 1 (V1.S.2)
     - 1 (V1.S.2, elsewhere)
   * - IR drop, power, utilization
     - 1.39%, 226 mW, 76.5%
     - 1.39%, 227 mW, 76.7%
   * - placed cells
     - 98,923
     - 99,350

The worst setup path (runs/excerpts/sqm_top_t10_worst_setup.txt) runs from the APB merge-hold
register to FIFO reader 0's hold counter, with the capture clock 107 ps ahead of the launch clock.
The data slew misses moved: the repair before global route cleared the gate enables, and the worst
pins are now a long net into the merge tree's half register (472 ps) and a few wide fanouts, which
the repair at global route left above the limit once routed.

Project checks on T10 with P5 (excerpts sqm_top_t10_flat_timing.txt and sqm_top_t10_clock_tree.txt):

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Check
     - T8 with P5
     - T10 with P5
   * - flat-timing, setup at SS
     - -116.4 ps (FAST and SLOW)
     - -42.0 ps (FAST and SLOW, 5 endpoints), shift met
   * - flat-timing, hold
     - -0.9 ps (FF), -366.8 ps (shift, SS)
     - +2.8 ps (FF), -395.8 ps (shift, SS)
   * - clock-tree, core_clk at SS
     - 479 to 613 ps, skew 133.8 ps
     - 478 to 570 ps, skew 92.4 ps
   * - clock-tree, core_clk skew at FF
     - 129.8 ps
     - 69.6 ps
   * - clock-tree, rx at SS
     - at most 425 ps, skew 39.3 ps
     - at most 424 ps, skew 39.3 ps
   * - floorplan-targets
     - PASS, summed IR 1.615%
     - PASS, summed IR 1.615%
   * - scan-shift, four-state
     - 22 of 22, 0 of 76 unknown
     - 22 of 22, 0 of 76 unknown

Next: the two setup endpoints and the shift-mode hold at the scan and APB ports, by an ECO stage
that swaps flavours for setup at SS and adds hold delay in shift; the data slew on the merge tree's
long nets; the flat shift constraints for the partitions' rx-to-core paths; the last 10 ps of
core_clk insertion; and the DRC marker.
