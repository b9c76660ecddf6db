=========================
Piddock-SQM design review
=========================

The plan was given, with the requirements and the locked limits, to reviewers who had no part in it.
They worked concrete cases through it and reported only faults that they could show. The plan
carries every fix below. The budgets that they recomputed and found sound are the port budgets (644
ps and 1.61 ns left on the rx inputs, 550 ps on the egress outputs), the pin pitch on every edge,
four 75 um partitions and three 12 um channels in a 350 um row, the column's macros (50 of 87 um),
and the test-and-set loop (about 740 ps left for the logic). In the last column, window_messages and
window_pipeline are the protocol models that ``make model`` runs, and the other names are runs of
the testbench.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 29 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The bank was cleared to zero. With a first number of 1,000, each of the next 255 word advances
       retires an all-zero word from before the start, so 16,320 numbers in order with nothing lost
       count 16,320 gaps.
     - high
     - The bank is filled with ones after a reset or an enable, and the first descriptor writes its
       word with bits up to s set and the rest clear.
     - window, core_reset, window_messages, window_pipeline
   * - R2
     - A 256-slot clear or a jump of 256 words stopped pops for 512 cycles (546 ns). At line rate
       about 20 frames arrive on each path, DESC_DEPTH 16 fills after 430 ns, and the same numbers
       are lost on both paths. No depth up to 20 covers it.
     - high
     - The fill is write-only at one word a cycle (273 ns, about 10 frames). A jump only marks the
       leaving words stale, and they are retired when touched or in idle slots (84% at line rate),
       so pops never stop.
     - window, core_reset, window_messages, window_pipeline
   * - R3
     - Every frame waited MERGE_HOLD. Keeping a 64-byte frame behind an older 1,518-byte one needs a
       hold of 410 cycles in FAST or 1,100 in SLOW, and at that hold the short verdict queues of the
       first plan lost about 75% of the numbers.
     - high
     - A head leaves when no other enabled port can still deliver an older frame, judged by each
       port's bound. MERGE_HOLD is only a timeout for a stopped clock. DESC_DEPTH covers the frames
       that arrive during another port's maximum frame plus the crossing.
     - merge_order, workload, ab_lossless
   * - R4
     - In FAST, with the B paths down and four feeds sending 1,518-byte frames that start together,
       frame n+1 needs free space 164 cycles after frame n's EOP. The third and fourth ports start
       reading only after 190 and 285 cycles, and they lose every other frame at 82% egress load.
     - medium
     - None within the requirements, which fix the FIFO at two 128x64 macros and the egress at one
       word a cycle. The limit is stated in the plan (two concurrent maximum-frame streams on one
       path in FAST), and FIFO-full drops have their own counter.
     - fifo_limits
   * - R5
     - Number 5,000 passed on port 0 and waited in its verdict queue, or was on the egress at word 40
       of 95, when rx0_rst_n flushed both sides of the crossing. Port 4's copy then found the bit set,
       so the number never left the chip and the egress showed an SOP without an EOP.
     - high
     - A frame is committed when its descriptor is popped. An rx reset drops only the frame being
       received and the unpopped descriptors, and the core side sends every committed frame before
       the rx side leaves its hold.
     - rx_resets
   * - R6
     - At DESC_DEPTH 20 the pointers count modulo 40, and the step from 39 to 0 in plain Gray code
       changes three bits. A synchronizer that samples 010000 decodes 31, and the reader pops stale
       descriptors. Depth 12 fails the same way.
     - high
     - The pointers use an offset Gray code, which is cyclic for any even depth, and DESC_DEPTH is
       even.
     - assertions in the descriptor FIFO that every pointer step changes one bit, active in every
       bench run at DESC_DEPTH 20 (seen to fail with a plain binary count). Depths 12 and 16 are
       not run, because the bench may not override parameters
   * - R7
     - With every port in SLOW, presetn returned the rate register to FAST and moved every running
       mux to rx_fast while the PCS still sent at 10 Gb/s, so every frame failed its FCS. The feed
       IDs and enables reset too.
     - high
     - presetn alone resets only the APB interface and its shadows. The rate select and the feed
       configuration are working copies loaded by an apply command and reset only with their own
       domains.
     - apb_reset
   * - R8
     - The locked cell ceilings are twice the estimates, so the size check passes a design up to
       three times the estimate.
     - low
     - None. The ceiling is deliberate, because synthesis settings alone move a count by half. The
       real size is held by the README's figures against 19,000 and 17,000 cells, DESC_DEPTH and the
       utilization target.
     - README targets table at every synthesis

Later reading of the plan
=========================

A later reading of the fixed plan found six more cases. The plan carries these fixes too.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A dropped frame was freed by moving the published read pointer past all its entries in one
       step. Several Gray bits then change at once, the partition can sample a mix, and it may write
       over entries that the top has not read yet.
     - high
     - Dropped frames are freed in FIFO order, and the Gray read pointer steps one entry per core
       cycle.
     - review_cases (case L1: dropped frames behind a waiting passed frame, every byte checked),
       the assertion in fifo_read that the published pointer changes at most one bit a cycle (seen
       to fail when the pointer jumps to its target)
   * - L2
     - The two ports of a feed were tested in arrival order at the top. A later copy on one path could
       pass before the first copy on the other, and the feed's numbers left out of order.
     - high
     - Each feed tests its two ports in timestamp order against the other port's bound, ties to A,
       and holds the younger head while the older one waits for verdict-queue space.
     - review_cases (case L2, the worked case), merge_order, ab_lossless, window_messages
   * - L3
     - The descriptor depth covered another port's maximum frame but not the readout of the other
       feeds' maximum frames ahead. With both paths up, a port kept receiving minimum frames for
       796 ns and lost some on both paths.
     - high
     - A verdict queue per port at the top, sized with the descriptor FIFO so that DESC_DEPTH +
       VERDICT_DEPTH >= 32. The design uses 20 and 12, with the show-ahead head register on top.
     - review_cases (case L3, the worked case), merge_order
   * - L4
     - The merge bound skipped descriptors inside the test-and-set pipeline, so for a few cycles a
       port looked as if it had nothing older, and a younger frame could leave first.
     - medium
     - The bound includes the port's oldest descriptor in the pipeline, and the partition holds the
       SOP timestamp as its bound from the SOP until the descriptor is written or the frame dropped.
     - review_cases (case L4, twelve timings of the pop), merge_order, window_messages (the
       partition's bound)
   * - L5
     - Timestamps were compared as plain numbers. When the 48-bit count wraps, a port's new
       timestamps look older than everything else, and another port is blocked for a whole counter
       period.
     - high
     - Timestamps are compared as signed 48-bit modular differences in the RTL and in the reference
       model.
     - merge_order (case L5: frames from several ports on both sides of the 48-bit wrap)
   * - L6
     - The working rate select was reset with a single domain. A core or rx reset alone could move a
       running port to the other rate clock while its PCS kept sending at the old rate.
     - high
     - The working copy changes only on an apply command, and follows the register only while both
       the core reset and the port's rx reset are asserted.
     - review_cases (case L6: every port at SLOW through an rx, a core and an APB reset alone,
       frames on every port after each), apb_reset, resets_together, rate_switch


Review of the feed-order timeout
================================

The plan of release 1.1's feed-order timeout was reviewed in the same way before it was specified.
The specification carries every fix below.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 29 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - FAST, feed 0 alone, port 0's clock stops between frames and port 4 receives 64-byte frames at
       line rate. With one limit of 2,048 cycles, port 4's 21 descriptor places fill and about 60
       frames drop before the merge timeout even starts counting, and about 70 more while it counts.
     - high
     - The feed timeout also takes the stopped port's bound out of its merge key in the same step, and
       FEED_HOLD has a limit per rate inside a window derived in the plan (reset 496 and 1,232).
     - feed_timeout (E1 cases at both rates: no frame of port 4 lost, one FEED_TIMEOUTS event, other
       feeds keep flowing), stopped-clock-top
   * - E2
     - SLOW, a port's verdict queue fills behind the merge, so its head cannot pop, and the other port
       times it out although it is live. Its copies up to the last test are then dropped as late,
       among them a number the other path lost.
     - high
     - Only a port without a descriptor head and with nothing in the pipeline is counted.
     - feed_timeout (E2: egress held for 10 us with both paths live, no timeout, no loss beyond the
       FIFO limit)
   * - E3
     - The new flops, added as an ECO to release 1.0's clock tree, land on column 1's nearest leaf,
       whose latest sink has 3.2 ps of the 560 ps insertion limit left, and push it over.
     - high
     - Release 1.1 is built from rtl/ by the normal flow for both levels, so its clock tree is built
       and balanced with the new flops among every other sink (plan, Clock trees, insertion and
       skew).
     - make clock-tree on release 1.1's routed top
   * - E4
     - A stored late timestamp outlives its event. After 2\ :sup:`47` ns every new descriptor of the
       port reads as older and is dropped, so the feed runs on one path for 39 hours.
     - high
     - The late test ends at the port's first descriptor that is not older than G.
     - feed_timeout (E4: a run past L + 2\ :sup:`47` with a forced timestamp, nothing lost on path A),
       feed_timeout model
   * - E5
     - The top sees no PCS clock, only the bound, so at the top of the FAST window the other port must
       absorb about 19 minimum frames against 21 places, and a larger burst loses frames.
     - medium
     - None without changing the partitions. The plan states the loss per event as a limit of the
       design, beside the FIFO limit.
     - feed_timeout (E5: limit at the top of each window and above it, drops counted and equal to the
       stated loss)
   * - E6
     - A good frame N is still in the partition when its clock stops. The late test against the feed's
       last test drops N although the merge has sent nothing younger, and after a merge timeout alone
       N leaves after younger frames of other feeds.
     - high
     - The merge keeps the newest granted timestamp G, and only a frame older than G is dropped. This
       also closes release 1.0's order exception after a merge timeout.
     - feed_timeout (E6: clock back before and after N+1 is granted, merge timeout alone),
       feed_timeout model (its broken copy with the feed's last test fails)


Known limitations
=================

Building the design showed three weaknesses that remain in it.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 29 20

   * - ID
     - Case
     - Severity
     - Handling, or reason for none
     - Covered by
   * - K1
     - Port 0's PCS clock stops while port 0 is enabled and out of reset. Its bound stays at its last
       value, so feed 0's engine never pops a head of port 4 that is younger, and feed 0 stops. The
       merge leaves port 0 out after MERGE_HOLD, but the engine has no timeout of its own.
     - medium
     - Closed in release 1.1 by the feed-order timeout (plan, Feed-order timeout and Late test). In
       release 1.0 software disables the port or holds it in reset when its PCS reports a lost clock.
     - feed_timeout runs at FAST and SLOW (every case below), feed_timeout model, stopped-clock-top
       (whole-top netlist; release 1.0's netlist fails it)
   * - K2
     - The time bound's guards only matter when synchronizer bits resolve a cycle apart: a frame
       committed in the previous cycle bounds the port until its write pointer moves, a bound is
       published only once the synchronized write pointer has reached the one captured with it, and
       bound_valid stays on the older bound while a newer one waits. In a zero-delay simulation every
       synchronizer takes the same number of cycles, so the guards never act and no test can show
       them.
     - low
     - Covered by reasoning in the plan (Partition pipeline, Time bound) and by the datapath-only
       maximum delay of one core_clk period on every crossing path.
     - reasoning only
   * - K3
     - The top is far above its estimate of 17,000 cells. In unit syntheses the four test-and-set
       engines come to about 39,000 generic cells, mostly the 256-bit stale vector and its
       population counts, and the eight verdict queues to about 25,000.
     - medium
     - The stale vector and the verdict queues are the fixes of R2 and L3, and we neither add logic
       nor drop function to meet a size. The specification's limit is now twice the frozen RTL's
       synthesis, 172,000 cells, and the size check passes on run M3's netlist (80,022 cells).
     - size check of the sign-off run
