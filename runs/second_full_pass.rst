================
Second full pass
================

The second pass takes the top through detailed routing. It starts from the causes that the first
pass left (runs/first_full_pass.rst): the congested edge strips above and below the partition rows,
the four-state miss on apb_prdata, and the top's clock tree.

Partition P5
============

Two changes reached the partition. Its PCS pins were packed at the two-track minimum of 0.096 um,
so the top's input buffers in the 3 um strip beyond them could not stand under their pins and the
jogs back to the pins filled the strip's horizontal tracks. They are now spread along the north
edge, 0.94 um apart for the data group and 0.78 um for the timestamps, as the floorplan section of
the plan asks. The four-state run's unknown apb_prdata came from the frame parser's word counter,
which never left its power-up state in the netlist (see "RTL freeze" in doc/plan.rst), and the
counter now resets. Run P4 was stopped in detailed routing when that change came in.

The ECO stage of P5 left fifo_wen[0] 0.5 ps short of hold at FF, with no slower flavour left on its
data path. The stage now gives the forwarded clock's port driver (output288, the buffer on
fifo_wclk) its faster flavour, which moves the write clock's edge earlier at every FIFO output, and
the path then read +4.0 ps. ``signoff run signoff/sqm_port.toml --record`` on the result:

.. code-block:: text

   SIGNOFF PASS sqm_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (signoff run)
     - P3
     - P5
   * - setup slack, SS / TT / FF, every mode
     - +74.6 / +214.3 / +266.0 ps
     - +57.7 / +247.9 / +303.4 ps
   * - hold slack, FF / TT / SS, every mode
     - +3.5 / +8.5 / +17.9 ps
     - +3.1 / +7.3 / +12.7 ps
   * - utilization
     - 58.4%
     - 58.6%
   * - IR drop
     - 0.18%
     - 0.22% (1.55 mV)
   * - hold cells from the tree step
     - 2,180
     - 2,260
   * - mutants, all and control
     - 28 of 30, 15 of 20
     - 28 of 30, 15 of 20

The slow view gives the partition's core_clk pin an internal insertion of 148 to 164 ps at SS, and
every PCS input a hold requirement of about 158 ps at FF against its rx clock pin (115 to 153 ps on
P3), which the top must cover with delay cells in the edge strips.

The mode-switch bench on P5's netlist (``make mode-switch-final``) fails. After the check starts at
31 ns, fifo_wclk is unknown or pulses short until 50.6 ns, all of it while both resets are still
asserted. The rate mux's enable flops have no reset, as the plan says, and on this netlist their
power-up state lasts about 51 ns against the bench's assumption of 30 ns. After that the run is as
before: ten switches, shortest pulse 620.6 ps, 275 of 275 frames. The miss is listed in
signoff/pending.

Top: edge strips
================

Scratch runs on a copy of the partition's new pins, each judged at placement or global route:

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Run
     - Change
     - Result
   * - S1
     - placement blockage over both edge strips during global placement; the 712 PCS input buffers
       then fixed under their pins
     - every buffer on its pin; detailed placement failed on two repair buffers (DPL-0036), which
       repair had put on the rx resets next to their input buffers, inside the blockage
   * - S2
     - the blockage lifted once the buffers are fixed
     - placement legal; hold repair stopped on the port net ahead of a fixed buffer (RSZ-3009)
   * - S3
     - the port nets left alone as well
     - tree step done, hold met in the flow with 7,999 delay cells (3,152 of them in the strips);
       global route left 173 overflows, now in the band between columns 1 and 2 (M4)
   * - S4
     - M4 and M6 hold back 10% and 5% of their tracks instead of 25%
     - global route with no overflow

The rx resets also feed top logic in the band, so their nets leave the strip, which is why S1 met
repair buffers there. The band's overflows of S3 sit where the RAMs block M1 to M4: east-west traffic
crosses the RAM columns on M6 and passes between them on M4, which the stock adjustment had held
back by a quarter.

Top: core_clk tree
==================

Clock-tree experiments on S3's placement, timed with the project's clock-tree script on estimated
parasitics (fast mode), worst of all core_clk sinks (partition flops, top flops, RAM clock pins):

.. list-table::
   :header-rows: 1
   :widths: 8 50 21 21

   * - Run
     - Tree
     - SS insertion, skew
     - FF insertion, skew
   * - X0
     - stock flags with -balance_levels, RAM clock pins on register leaves
     - 514 to 708 ps, 194 ps
     - 309 to 411 ps, 102 ps
   * - X1
     - X0 with macro clusters of two within 60 um
     - 549 to 740 ps, 191 ps
     - 321 to 439 ps, 118 ps
   * - X2
     - X0 with the partitions' core_clk pins tapped from the register tree
     - 470 to 671 ps, 201 ps
     - 284 to 413 ps, 129 ps
   * - X3
     - X2 with register clusters of 60 within 100 um (197 clusters)
     - 470 to 676 ps, 206 ps
     - 284 to 427 ps, 144 ps

In X0 the path to a partition flop at SS reads: 51 ps at the core_clk pin, 47 ps of input buffer,
54 ps in the root mux, 317 ps on the macro tree (three delay buffers among seven stages), and about
180 ps inside the partition, 75 ps of it the partition's own delay buffers. The tree builder then
delays the register tree by five buffers (131 ps) to match. Taking the partitions off the macro tree
(X2) removed that, but the register tree itself settles at a median of about 575 ps, above the 560 ps
limit, because it is balanced against the branches behind the FIFO readers' 96 clock gates, which
also spread from 470 to 647 ps. Fewer register clusters (X3) changed nothing. The trunk with a tap
per column, and clock gates that the tree balances with the free branches, remain to be built.

Top T7
======

T7 ran the flow from synthesis on P5's views with every change above (commits 06f9c9b and
97a6b97). The tree step's hold repair stopped with the PCS inputs 54 ps short at FF, still gaining
in its last passes, so a second round now runs before global routing. It left one scan hop at
-19.7 ps in the flow's own estimate. Global routing then finished with no overflow, and detailed
routing with no violation after 63 minutes on 8 threads:

.. code-block:: text

   5_1_grt   Total  5764762  1349589  23.41%  0 / 0 / 0
   5_2_route [INFO DRT-0199]   Number of violations = 0.
   5_2_route Took 3801 seconds: detailed_route

The first ECO pass timed the FIFO writes with a hold miss of -250 ps on every write pin. The
partition's view led from the falling edge of rx_fast_clk through a rate-mux enable flop to a rising
fifo_wclk (417 ps at FF), and the top took that as the write clock's latency. The view is now
written with the enable flops' arcs cut (commit ad71d52), and the ECO session then read three hold
misses of 3 to 14 ps, against 1,158 before. The grid check of the first sign-off attempt found the
712 PCS input buffers' supply pins on no net, since global_connect skips cells marked dont_touch.
The ECO stage now joins them, and the placement hook connects them before marking the buffers.

Sign-off
--------

The first sign-off attempt on T7 also stopped every gate-level run at 2,000 ns on the descriptor
FIFO's write-pointer step assertion. The top simulates the partitions as RTL from random flop
states, and the core reset's synchronizer can power up holding a one-edge pulse that arms the check
and loads the zero code, so the next edge compared it with the random power-up code. The assertion
now excuses the edge after a reset, as the read side's does (commit a0e10d0). The partition's run
was repeated on its unchanged layout with that RTL (SIGNOFF PASS, same figures), and then the top's,
with ``--record``:

.. code-block:: text

   SIGNOFF FAIL sqm_top (not signed off): 24 passed; failed: gatesim, clocks; open: size, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (signoff run, T7)
     - Measured
     - Limit
   * - setup slack at SS: fast, slow, shift
     - -151.7, -85.0, -310.6 ps
     - 0
   * - hold slack: fast at SS and FF, shift at SS
     - -22.7, -14.4, -312.5 ps
     - 0
   * - clock slew at TT
     - 298 ps (293 of 18,144 clock pins)
     - 60 ps
   * - IR drop
     - 1.39% (9.76 mV)
     - 2.0%
   * - utilization
     - 76.7%
     -
   * - DRC, LVS
     - none (deck on 173 of 861 windows), clean
     - none
   * - power, workload
     - 225 mW, 193 mW of it in the RAMs
     -
   * - cells (size check), synthesized
     - 80,022, 85,729
     - 51,000 (34,000 planned)

The verdict is FAIL rather than OPEN for two reasons that the pending list now covers. The clock
slew miss was not on it, and the row for the gate-level runs was still there although they all
passed (24 of 24), which the tool counts as a failure of its own. Both rows are now right, so the
same layout would read OPEN. The first attempt (commit ad71d52) gave the same figures.

The worst setup paths at SS run from the partitions' FIFO write outputs into the FIFO RAMs, whose
views are typical only, and in SLOW mode through the merge tree in the band. The hold misses in the
functional modes are the scan-in ports into the partitions' scan_in pins, where the top has no
delay. Shift mode misses setup from core_rst_n, hold from the APB shadow registers to the core
copies, scan_out output hold and the core reset synchronizer's recovery. The clock-slew miss is on
the flops behind a few of the FIFO readers' clock gates. scan_mode is held constant in the flow's
constraints, so repair never buffered it, and it reaches the 20 scan-out gates with 2.57 ns of slew.
Those gates also drive their ports with no buffer between.

The project's checks on the final layouts of T7 and P5 (runs/own_checks.rst):

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Check
     - Figures
     - Result
   * - flat-timing
     - setup -221.5 ps at SS in FAST (775 endpoints, the PCS inputs), -149.3 ps in SLOW, -250.8 ps in
       shift; hold -4.7 ps (SS) and -5.2 ps (FF) on egress scan hops, -570.7 ps at SS in shift
     - FAIL
   * - clock-tree
     - core_clk 545 to 738 ps and 192.8 ps of skew at SS, 147.0 ps of skew at FF; rx at most 440 ps,
       39.3 ps of skew; the partition alone passes
     - FAIL
   * - floorplan-targets
     - 58.60% partition utilization, channels 12.00 um, SLVT 0%, IR drop 0.221% + 1.394% = 1.615%
     - PASS
   * - scan-shift
     - 22 of 22 chains
     - PASS
   * - four-state
     - 0 of 76 control outputs unknown
     - PASS
   * - mode-switch-final
     - fifo_wclk unknown until 50.6 ns in reset; then 620.6 ps, 275 of 275 frames
     - FAIL

Flat timing's setup miss on the PCS inputs and the top's 8,000 delay cells have one cause. The
partition's view asks for about 160 ps of hold delay at FF on every PCS input, because the
partition's rx tree (212 ps at FF through the rate mux) is not balanced at its inputs, and the top
timed against that view gives it. Flat timing counts the same inputs from the registers' mean clock
arrival, as the budgets are written, and the added delay then eats the setup window. The
partition should delay its PCS inputs against its own tree, so that its view asks for no hold at
the pins. That, the clock tree, and the shift-mode constraints are the next pass.
