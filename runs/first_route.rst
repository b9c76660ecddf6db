=========================================
First route of the partition, first trees
=========================================

The first full pass took the partition to GDS (run P2) and the top through its clock tree (run
T3). Neither was kept: both fed changes into the flow, the constraints and the RTL, and the pass
that followed (P3, T4) starts again from synthesis. The figures below are the tools' own lines from
those runs.

Partition P2
============

P2 routed clean (0 router violations, 0 DRC markers beyond the stock blocks' classes) and its
``signoff run`` gave FAIL on five checks:

.. code-block:: text

   FAIL  structure    fail unread_input: rx_keep[0]
   FAIL  crossings    fail unlisted/fast: 2600 crossings with no [[crossing]] entry
   FAIL  slack        fail output_hold/fast/FF: -0.002348 ns, u_frame_writer.fifo_waddr[2]$_SDFF_PP0_/QN to fifo_waddr[2]
   FAIL  gatesim      fail synth/test=workload: fails from seed2, seed3: Assertion failed in
                      sqm_tb.dut.u_fifo_read[0].u_reader.a_rptr_step: frame FIFO read pointer changed 2 bits
   FAIL  record       runs/signoff.csv has no row for sqm_port

- rx_keep[0] is unread by design (lane 0 is valid on every word), so it is listed under
  ``[[allow]]`` with that reason.
- The crossings were listed: the two reset synchronizers, the Gray pointers, the request and
  acknowledge toggles, and the qualified data behind them. The crossings check then passed on P2.
- The FIFO write hold miss is 2.3 ps at FF. The flow's own constraints time these outputs against
  the pin that drives fifo_wclk, one buffer ahead of the port, so the flow saw a few ps more margin
  than sign-off does. The ECO stage (``flow/eco.tcl``) now swaps the flop on each remaining hold
  path for its RVT twin on the routed database, which needs no new routing. On P2 it swapped
  fifo_waddr[2] and fifo_waddr[5] and left no miss.
- The gate-level runs start from random flop states. The step assertions in fifo_read and
  desc_fifo were checked from the first clock edge, before the reset had acted, and fired on the
  random start. They now start after a first reset of their domain. The bench on RTL was not
  affected, because its variables start at zero.

The partition came out at 67.8% utilization against the plan's 58%. Placement left 57.7%, and the
clock trees and hold repair added 17.5% of cell area (2,285 to 2,685 um\ :sup:`2`), most of it 1,979
hold cells on the scan hops at FF. The outline is now sized for the routed area (``route_growth`` in
``flow/plan.tcl``), which moves the partition from 79.9 x 51.3 um to 85.1 x 56.2 um.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - P2 figure (signoff run)
     - Value
     - Limit
   * - setup slack, every mode, SS
     - +143 ps
     - 0
   * - hold slack, FF
     - -2.3 ps (one endpoint)
     - 0
   * - utilization
     - 67.8%
     - 58%
   * - IR drop
     - 0.23%
     - 1.0%
   * - core_clk mean arrival, SS
     - 177 ps
     -
   * - rx_fast mean arrival, SS
     - 377 ps
     - 500 ps

Top T3
======

T3 placed the top on P2's views with core_clk at +20.9 ps (ideal clocks, SS). The clock-tree step
then reported:

.. code-block:: text

   [INFO RSZ-0046] Found 6781 endpoints with hold violations.
       final |     115 |    8851 |  ... | -570.585 | -624976.938 | u_frame_fifo[4].u_half[1].u_ram.u_macro/wdata_in[56]
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The 570 ps miss is not real. With both corners loaded in one session, the forwarded write clock
(rx_fast_p_wr on the partition's fifo_wclk pin) takes its latency from the slow corner while the data
is fast. Timed with the fast corner alone, the same FIFO write pins have about +215 ps of hold,
because the partition's own budget already delays its FIFO writes 100 ps behind fifo_wclk. The
flow's constraints for the top now leave the hold of the FIFO write pins to sign-off, which times
one corner at a time.

Timed with the slow corner alone, T3's tree gave core_clk insertion from 475 to 777 ps and 303 ps of
skew, against the 560 ps and 100 ps limits. The root scan mux mapped to an AO21x1 (84 ps), the
register tree had seven buffer levels (about 300 ps), and the tree builder delayed the register
tree by five buffers (120 ps) to match the partitions' internal insertion of 150 to 170 ps. The
root muxes are now swapped for x2 cells before the tree (30 ps less). The remaining excess needs the
trunk with one tap per column that the plan describes, which is not built yet.

T3 also showed the scan outputs of the partitions' rx chains at -139 ps in FAST mode: the chain end
inside partition 3 (583 ps to its pin) and 250 ps of wire to the west edge against 40% of the
rx_fast period. The top now gates every scan_out port with scan_mode, so that outside shift the
ports stay low, as the RTL ties them, and no chain end is timed to a port at a functional clock.

Unchecked in this pass: flat timing, the project's own clock and floorplan scripts, and the top's
sign-off run, which all wait for the next pass.
