============================================
Top placement: the egress_ready input budget
============================================

The first placement of sqm_top (T1) missed core_clk by 398 ps at the slow corner, with 282 failing
endpoints and a TNS of -21.2 ns. Grouping the failing endpoints by start and end point showed one
cause for 250 of them::

    128  egress_ready -> u_egress.egress_data[*]
     44  egress_ready -> u_egress.egress_ts[*]
     31  egress_ready -> u_egress.egress_frames[*]
     26  u_fifo_read[*].u_reader -> u_fifo_read[*].u_reader
      6  u_port[*].u_partition/desc_valid -> u_tas[*].u_engine

egress_ready arrives 535 ps into the 1,067 ps cycle, which leaves about 470 ps after uncertainty and
setup. The egress had one output register, loaded from the skid buffer when ``~egress_valid |
egress_ready``, so the pin drove the 128-bit load enable, the skid pointers, the read credits and
the 32-bit frame counter. The worst path ran through the counter's carry (1,404 ps arrival against
1,006 ps required).

We rebuilt the output as two registers and a head pointer. egress_ready now reaches only the head,
the two valid bits and two registered copies of the transfer, and the credits, the skid buffer and the
frame counter see the transfer a cycle later. The credit loop grew by two cycles, so the credits went
from 8 to 10 (a skid buffer of 8 words), and the bench measured 1.0 words per cycle again. The 26
fifo_read endpoints were the merge-timeout counter, whose increment sat behind the 48-bit bound
compare: its count now follows the timeout by a cycle.

.. list-table::
   :header-rows: 1

   * - Figure
     - T1
     - T2
   * - setup WNS, core_clk, fast mode
     - -398 ps
     - +0.8 ps
   * - setup TNS, core_clk
     - -21.2 ns
     - 0
   * - failing endpoints
     - 282
     - 0
   * - hold WNS, core_clk
     - +36 ps
     - +20 ps
   * - cells
     - 90,029
     - 86,149

The worst path of T2 is the core reset's fanout from its synchronizer to the synchronous resets of
the test-and-set engines (excerpts/sqm_top_placed_worst_setup.txt). Placement buffered it with no
slack to spare, so the clock-tree stage must either replicate the reset or give it a pipeline stage.
The six desc_valid paths into the engines' pop decision, which missed by up to 26 ps in T1, met in
T2. Timing here uses ideal clocks and placement parasitics only; the clock tree and routing have not
been built.
