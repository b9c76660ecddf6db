===========================
Piddock-SQM design and plan
===========================

Piddock-SQM is the sequence-number merger of the lossless mirror aggregator. It takes the A and B
capture paths of four sequenced feeds on eight Ethernet ports, each at 25 Gb/s or 10 Gb/s, and sends
one stream in which every sequence number appears once, in arrival-time order. The output is 128 bits
wide at 937.5 MHz. The block is built in ASAP7 as eight copies of one hardened port partition
(``sqm_port``) and a top (``sqm_top``) that holds all 20 SRAM macros.

Feed f (0 to 3) arrives on port f, its path A, on the north edge, and on port f+4, its path B, on the
south edge. Both copies of a feed therefore land in the same column of the die, next to that feed's
bitmap bank, and only the merge and the read path run the length of the block.

This document is the specification. The ports, the registers and the frame format are specified in
the Piddock-SQM interface, and the review of this plan and the known limitations of the design are
kept in the Piddock-SQM design review.


Data flow
=========

A frame goes through five steps.

1. The partition registers every PCS input at its pins, checks the FCS with a parallel CRC-32 over
   32 bits a cycle, and finds the feed ID and the sequence number. It packs the 32-bit words into
   64-bit halves and writes them into its frame FIFO at the top on its own rx clock. Every frame
   starts on a 16-byte entry boundary.
2. When a good frame ends, the partition writes a descriptor into its descriptor FIFO (sequence
   number, feed ID, SOP timestamp, first entry, stored length). The core side reads it show-ahead on
   core_clk.
3. The feed's test-and-set engine pops the heads of its two ports in timestamp order and tests each
   number against the feed's window in its bitmap bank. The first copy of a number passes and every
   later copy is dropped as a duplicate. The verdict is registered five core cycles after the pop
   and joins the port's verdict queue at the top.
4. The merge tree compares the timestamps of the eight ports. A passed head leaves when no other
   port can still deliver an older frame. The read spine then streams the frame's entries west to
   east, one 128-bit word per core cycle, to the egress assembler.
5. A dropped frame is freed in FIFO order, and the read pointer that the partition sees steps one
   entry per core cycle.

For example, a 64-byte frame on port 2 in FAST mode arrives as 16 rx words in 19.9 ns. Its
descriptor pointer moves five rx cycles after the EOP word is registered at the pins, and desc_valid
rises about four core cycles later. The feed pops the descriptor in its next slot and registers the
verdict five cycles after the pop. If no other port holds or is receiving an older frame, the SOP
word is on the egress 12 cycles after the verdict, about 30 ns after the EOP in all, and the four
128-bit words leave on four consecutive core cycles.

A frame is committed when its descriptor is popped. From then on, only a core reset can lose it.


Frames and the FCS
==================

A sequenced frame is an untagged Ethernet II, IPv4 (IHL 5) and UDP frame whose UDP payload starts
with a 16-bit feed ID and a 32-bit sequence number, both big-endian. The byte offsets, the byte lanes
and the drop reasons in their priority order are given in the interface document, section Frames.
The FCS is checked and stripped, and the egress MAC appends its own.

The FCS is the IEEE 802.3 CRC-32 (polynomial 0x04C11DB7, initial value 0xFFFFFFFF). We run the CRC
in its reflected form, so that bit 0 of byte lane 0 is the first bit into the register, and a frame
is good when the register holds the residue 0xDEBB20E3 after every byte including the FCS. The FCS
field carries the complement of the CRC over the other bytes, least significant byte first. Two
references bear on this bit order. The EDAboard forum thread "VHDL code explaination for CRC" shows,
in the reply that closes it, that a parallel Ethernet CRC written for most-significant-bit-first data
needs its input reversed and its result reversed and complemented. The "MSP430FR5969 CRC16 module
notes", in the section "One polynomial, two bit orders, four registers", show that the reflected and
the plain conventions differ only by bit reversal on the way in and on the way out. We use the
reflected register directly, so fcs_check needs neither reversal.

Neither reference says anything about the bitmap window. The window rules below are this
specification's own.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 52

   * - Level
     - Unit
     - Clock
     - Job
   * - sqm_port
     - rx_clock_mux
     - rx_fast, rx_slow, scan_clk
     - glitch-free rate mux, then the scan mux, drives the rx flops and fifo_wclk
   * - sqm_port
     - rx_input
     - rx
     - registers every PCS input at the pins
   * - sqm_port
     - fcs_check
     - rx
     - parallel CRC-32, 32 bits a cycle, 1 to 4 valid bytes in the last word
   * - sqm_port
     - word_delay
     - rx
     - delays the word stream by two cycles, so that the FCS result meets the EOP word
   * - sqm_port
     - frame_parser
     - rx
     - length, sequenced check, feed ID, sequence number, drop reason
   * - sqm_port
     - frame_writer
     - rx
     - packs words into 64-bit halves, writes the FIFO macros, rewinds a dropped frame, writes
       the descriptor
   * - sqm_port
     - port_stats
     - rx
     - ten 32-bit counters, read through a handshake from core_clk
   * - sqm_port
     - desc_fifo
     - rx to core_clk
     - DESC_DEPTH flop entries, offset Gray pointers, show-ahead read
   * - sqm_port
     - time_bound
     - rx to core_clk
     - the port's merge bound, crossed together with the descriptor write pointer
   * - sqm_port
     - rate_control
     - core_clk
     - the working rate select that drives the rate mux
   * - both
     - reset_sync
     - each
     - one per domain
   * - sqm_top
     - fifo_read (8)
     - core_clk
     - verdict queue, frees dropped frames, reads passed ones, publishes the read pointer
   * - sqm_top
     - tas_engine (4)
     - core_clk
     - feed ordering, window, test-and-set, stale vector, gap count, bank fill
   * - sqm_top
     - merge_tree
     - core_clk
     - 8-way timestamp merge in three pipelined levels
   * - sqm_top
     - read_spine
     - core_clk
     - pipelined 128-bit 8:1 read along the block
   * - sqm_top
     - egress_assembler
     - core_clk
     - 128-bit valid/ready output with keep and sideband, skid buffer, read credits
   * - sqm_top
     - apb_regs
     - pclk, core_clk
     - APB3 registers, shadows, working copies, snapshot and counter reads
   * - sqm_top
     - core_clock_mux
     - core_clk, pclk, scan_clk
     - scan muxes at the two roots

The tas_engine is built from tas_pop_select, tas_stale_vector, tas_gap_counter and
tas_event_counter, and the merge_tree from merge_compare. register_file is a clock-gated flop array
that holds the verdict queues, the skid buffer and the frame records.

SRAMs, clock gates and synchronizers stand behind the wrappers frame_fifo_half, bitmap_ram,
clock_gate and bit_sync. Clock gates are ICGx1 cells with their test enable tied to scan_en. Every
flop outside a reset synchronizer has a synchronous reset or is a data register qualified by a valid
bit that has one, because no ASAP7 scan flop has an asynchronous reset.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 26 20 8 46

   * - Instance
     - Macro
     - Count
     - Use
   * - u_frame_fifo[p].u_half[h]
     - fakeregfile_128x64
     - 16
     - port p's frame FIFO, 128 entries of 16 bytes. Half h holds bytes 8h to 8h+7 of each entry.
       Written on the port's forwarded rx clock, read on core_clk.
   * - u_bitmap[f]
     - fakeram_256x64
     - 4
     - feed f's window of 256 words. Number s is bit s[5:0] of word s[13:6].

The writer fills half 0 and half 1 alternately, one 64-bit half at most every two rx cycles, and the
reader reads both halves of one entry in each core cycle. The kit's models of both macros do not fit
this use (the register file's ports, and the RAM's OR on write), so the testbench uses the project's
own models with the macros' exact pin names.


Partition pipeline
==================

Cycle numbers here count rx cycles, with cycle 0 the cycle in which a word sits in the pin
registers.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Unit
     - Stages
     - Latency
   * - rx_input
     - pin registers for data, keep[3:1], SOP, EOP, error, valid and timestamp
     - pins to cycle 0
   * - fcs_check
     - running CRC loop, then the last word's bytes folded and the residue compared
     - result of an EOP word in cycle 3
   * - word_delay
     - two registers of the word stream and its timestamp
     - cycle 0 to cycle 2
   * - frame_parser
     - one stage
     - cycle 2 to cycle 3
   * - frame_writer
     - decision in cycle 3, FIFO write outputs registered at its end
     - macro write at the end of cycle 4
   * - desc_fifo, rx side
     - entry written at the end of cycle 3, write pointer moved at the end of cycle 4
     -
   * - desc_fifo, core side
     - two synchronizer stages, Gray decode register, head register
     - desc_valid about 4 core cycles after the pointer moves
   * - time_bound
     - toggle handshake, staged bound, publish
     - bound_valid at least 4 core cycles after launch
   * - port_stats
     - event register, counter, hold register, answer register
     - stat_ack about 2 rx and 4 core cycles after stat_req
   * - rate_control
     - two synchronizer stages, edge detect
     - rate_work 3 core cycles after rate_apply rises
   * - rx_clock_mux
     - two enable stages per source, on falling edges
     - switch in up to three cycles of each source

The CRC loop holds only the full-word update (at most 17 inputs per XOR tree, five XOR levels) and
the initial value at the SOP. The last word's 1 to 4 bytes are folded one cycle after the EOP word,
from registered copies of the CRC input, which keeps the loop short at 805 MHz. The result is a
plain register that is valid only in the cycle in which the EOP word reaches the writer, so the word
stream is delayed by two cycles ahead of the parser to meet it there.

Frame writes
------------

The write rules are given in the interface document, section Frame FIFO writes. Two points of the
implementation matter beyond them. No half of word 380 or later is written, so an oversize frame
never wraps the FIFO. A dropped frame leaves the frame start pointer where it was, and because the
CRC result arrives with the EOP word, a frame that follows a dropped frame back to back is already
written from the right entry.

Descriptor crossing
-------------------

desc_fifo keeps DESC_DEPTH entries of 114 bits in clock-gated flops on the rx side, and a separate
head register on core_clk shows the oldest one (show-ahead). A port therefore holds DESC_DEPTH + 1
unpopped descriptors, and a frame is dropped as desc_full only when all of them are in use. Both
pointers count modulo 2 x DESC_DEPTH and cross in the offset Gray code of the section Crossings.

A pop counts only if desc_valid is high in the cycle of the pop. The head register reloads in the
next cycle, so pops may come in consecutive cycles. The core side also keeps the restart entry, the
end of the last popped frame, which the writer needs after an rx reset (section Resets).

Time bound
----------

In the rx domain the port's bound is, oldest first:

1. The SOP timestamp of a frame committed in the previous cycle, whose write pointer has not moved
   yet.
2. Else the SOP timestamp of the frame open at the writer.
3. Else the timestamp that came with the word now at the writer.

We do not use the current rx_ts in the last case, because a frame whose SOP is still between the
pins and the writer has an older timestamp. A toggle handshake copies the bound to core_clk together
with the descriptor write pointer of the same cycle. The core side publishes it on bound_ts once its
synchronized write pointer has reached the captured one, so the bound never arrives ahead of the
descriptors written before it. bound_ts holds the last published bound. bound_valid stays high while
a newer bound waits for its pointer, because the older one is still a valid lower limit, and it
needs a bound that arrived after the last rx reset.


Window rules
============

Each feed keeps H, one more than the highest number it has accepted, and a 256-bit stale vector with
one bit per slot of its bank. For a number s, word(s) is s[31:6] (26 bits), its slot is s[13:6] and
its bit is s[5:0]. The window is the 256 words that end with word(H-1). A slot that is not stale
holds the word of the window that maps to it. A stale slot still holds an older word that has left
the window, and stands for a word of the window that has never been held. Sequence arithmetic is
modulo 2\ :sup:`32` and word arithmetic modulo 2\ :sup:`26`, so d = s - H and the word distances
below are read as signed or unsigned differences, as stated.

A descriptor whose feed ID matches the feed's FEED_ID is tested as follows.

1. Start. The first descriptor tested after a fill passes, whichever of the two ports it comes
   from in feed order. Its slot is written with bits 0 to s[5:0] set and the rest clear, and H
   becomes s+1.
2. Late. If d is negative and word(H-1) - word(s) is 256 or more, the number is older than the
   window. It is dropped and counted in cnt_late. The bank is not touched.
3. Behind, inside the window. If d is negative and the slot is stale, the slot is retired (its old
   word's clear bits are added to cnt_gap), written with only bit s set, and the number passes.
   If the slot is not stale, a set bit means a duplicate (dropped, counted in cnt_duplicate) and a
   clear bit means a pass, and the bit is set.
4. Ahead. If d is zero or positive, the number passes and H becomes s+1. Let k be
   word(s) - word(H-1) with the old H.

   * k = 0: the bit is set in the head word.
   * k of 1 or more: the slots of the words between word(H-1) and word(s), exclusive, become stale
     in this one slot. When k is above 256 that is every slot but the slot of s. The slot of s is
     retired at once (its clear bits are added to cnt_gap) and written with only bit s set. When k
     is above 256, the k - 256 words that passed without ever entering the window add
     64 x (k - 256) to cnt_gap.
   * A slot that is already stale when a jump marks it again, the slot of s included, adds 64 to
     cnt_gap for the never-held word that it stood for, because that word has now left the window.
     It stays stale with its old word, whose clear bits are still counted when it is retired.

5. Idle slot. In a two-cycle slot in which no descriptor uses the bank, one stale slot is retired.
   Its clear bits are added to cnt_gap, it is written as zero and its stale bit is cleared. Which
   stale slot is retired first is free, and the final count does not depend on it.
6. Fill. After a core reset or a 0 to 1 change of the feed's enable, the bank is written with all
   ones, one word per cycle, for 256 cycles without reads. The stale vector and the start state are
   cleared, and the feed pops nothing until the fill ends. Stale slots that are still unretired
   when the fill starts are cleared without being counted.

A descriptor whose feed ID differs from FEED_ID is dropped without touching the bank and counted in
cnt_mismatch. Descriptors of a disabled feed, or of a port that is disabled or in reset, are popped
and dropped and counted in cnt_disabled. The disabled check comes before the feed ID check.

A gap is counted per number. A number from the first accepted one on is a gap when its word leaves
the window before the number has passed. Every such number is counted exactly once, and a number
that passed never is. The one exception is a fill over stale slots (rule 6), which only happens
when a feed is enabled again within about 500 cycles of a jump, because idle slots retire stale
slots while the feed is disabled too. A gap says nothing about the copies still on their way. A copy that arrives after its
word has left the window is dropped as late, so one number can be counted both in cnt_gap and in
cnt_late. For example, if path A loses number 1 and then delivers 16,448 (word 257), number 1 is
counted as a gap, and path B's copy of it, tested afterwards, is counted as late as well.

Because of the fill, numbers below the first accepted one read as seen. They are never counted as
gaps. A later copy of such a number is dropped as a duplicate, or as late once its word has left
the window, on either path, even when the path that carried the first accepted number never
delivered it. For example, if path A loses 1,000 and delivers 1,001 first, path B's 1,000 is dropped
as a duplicate, and so it is when it starts in the same nanosecond as A's 1,001, because ties go to
port A.

The arithmetic is modular, so the window crosses from 0xFFFFFFFF to 0 like any other step. A number
2\ :sup:`31` or more ahead of H reads as behind, and as late.

Worked example
--------------

Feed 0 has just finished its fill. Number 1,000 is bit 40 of word 15, number 1,100 is bit 12 of
word 17, and number 20,300 is bit 12 of word 317, which maps to slot 61.

.. list-table::
   :header-rows: 1
   :widths: 6 14 14 52 14

   * - Step
     - Copy
     - Rule
     - What happens
     - H after
   * - 1
     - A, 1,000
     - start
     - passes. Slot 15 gets bits 0 to 40 set.
     - 1,001
   * - 2
     - A, 1,002
     - ahead, k = 0
     - passes and sets bit 42. Number 1,001 is missing on A.
     - 1,003
   * - 3
     - B, 1,000
     - behind
     - bit 40 is set, so it is a duplicate.
     - 1,003
   * - 4
     - B, 1,001
     - behind
     - bit 41 is clear, so it passes. Path B fills in what A lost.
     - 1,003
   * - 5
     - A, 1,100
     - ahead, k = 2
     - passes. Slot 16 becomes stale. Slot 17 still holds fill ones, adds no gaps, and is written
       with only bit 12 set.
     - 1,101
   * - 6
     - (none)
     - idle slot
     - retires slot 16. Its fill ones add no gaps, and it is written as zero.
     - 1,101
   * - 7
     - B, 1,050
     - behind
     - word 16, bit 26 is clear, so it passes. Had step 6 not happened yet, the stale slot 16 would
       have been retired by this descriptor with the same result.
     - 1,101
   * - 8
     - A, 20,300
     - ahead, k = 300
     - passes. Every slot but 61 becomes stale. Slot 61 holds fill ones, adds no gaps, and gets only
       bit 12. Words 18 to 61 never entered the window, so cnt_gap grows by 64 x 44 = 2,816.
     - 20,301
   * - 9
     - B, 4,000
     - behind
     - word 62 is the oldest word of the window. Slot 62 is stale, is retired with no gaps (fill
       ones) and gets only bit 32. The number passes.
     - 20,301
   * - 10
     - B, 3,967
     - late
     - word 61 is 256 words behind word 317. The number is dropped as late.
     - 20,301

When slots 15, 16 and 17 are retired after step 8, they add 21, 63 and 63 gaps (numbers 1,003 to
1,023, the rest of word 16, and the rest of word 17). Once the stale vector is empty the feed has
counted 2,816 + 147 = 2,963 gaps, and the never-held words 63 to 316 are counted as they leave the
window later.

A second jump over a stale word works like this. After step 8, slot 20 is stale. It holds word 20
from the fill and stands for word 276 (numbers 17,664 to 17,727), which is in the window but has
never been held. If a number in word 600 arrives before slot 20 is retired, word 276 leaves the window
unseen. The jump adds 64 gaps for it, and slot 20 stays stale with word 20, whose clear bits are
counted when the slot is finally retired.


Test-and-set pipeline
=====================

Each feed's tas_engine works in two-cycle slots. The slot phase toggles every core cycle from reset.
Pops are decided and the bank is read in phase 1 cycles, and the bank is written in phase 0 cycles.
Every slot therefore holds exactly one bank read and one bank write, and the engine takes at most
one descriptor per slot, from port A or port B. A descriptor that is dropped as disabled, mismatched
or late uses its slot too, and its slot serves idle retirement.

The table counts cycles from the cycle in which desc_pop is high.

.. list-table::
   :header-rows: 1
   :widths: 8 8 12 72

   * - Cycle
     - Phase
     - Stage
     - Work
   * - -1
     - 1
     - decide
     - feed order compare and eligibility, desc_pop register loaded
   * - 0
     - 0
     - pop
     - desc_pop high. The head of the popped port is captured, if desc_valid is still high, and its
       feed ID is compared.
   * - 1
     - 1
     - check
     - signed compare of s with H - 1, upper-word compares, slot compare, stale lookup of slot s[13:6]
   * - 2
     - 0
     - resolve
     - class of the descriptor, update of the start flag, H and the stale vector, bank read request,
       bypass flag, idle retirement decision
   * - 3
     - 1
     - read
     - bitmap macro read
   * - 4
     - 0
     - test
     - read data, or the bypass word, through the test and set into the write register. The verdict
       is formed. The macro writes the previous slot's word.
   * - 5
     - 1
     - verdict
     - verdict_valid high
   * - 6
     - 0
     - write
     - the macro writes this slot's word, and the feed counters show the verdict

The verdict is registered five cycles after the pop, two inside the required seven. Every descriptor
goes through the same stages whatever its class, so each port's verdicts leave in pop order. The
start descriptor writes its word without a read, and a duplicate writes its unchanged word back.

The state of the window (the start flag, H and the stale vector) is updated at the end of the
resolve cycle, and the next descriptor is checked one cycle later, so it never sees old state and
needs neither a stall nor forwarding. The late and long-jump tests keep the upper 18 bits of the
word index of H - 1 together with that value plus and minus one, so the check stage needs only
equality compares and one 8-bit slot compare.

Bypass
------

The loop from the macro's read data through the bit update into the write register ram_wdata is one
core cycle. The word then waits in ram_wdata for two cycles, because phase 1 cycles belong to reads,
so the next slot reads its word one cycle before the previous slot's word is written. When both
slots use the same word, the resolve stage sets a bypass flag by comparing its slot with the previous
slot's write address, and the test stage takes ram_wdata instead of the macro's read data. This
one-entry bypass is enough, because a write always lands before the read of the slot after next.

Stale vector and retirement
---------------------------

A jump from the slot of H - 1 (from) to the slot of s (to) marks the slots strictly between them,
modulo 256, and a long jump marks every slot but to. In the same resolve cycle the jump retires slot
to, so that slot is never left marked. A slot is retired in three ways: by a jump into it, by a
number behind H that lands in it, and by an idle slot. Retiring means that the old word is read, its
clear bits go to the gap count, the slot is written with the new bit (or with zero in an idle slot)
and its stale flag is cleared.

Idle retirement follows a scan pointer rather than a search for the lowest stale slot. In phase 0
cycles the stale lookup is free, and it checks the slot under the scan pointer. A stale slot becomes
the candidate and is offered to every following slot until one has no bank access of its own. It is
then retired and the scan moves on, and a slot that is not stale is skipped. A busy slot can delay
the candidate but never lose it, and without traffic the scan retires every stale slot within 256
slots (512 cycles). When a descriptor in the next slot touches the word that an idle slot has just
retired, it reads the word before the zero is written. The bypass gives it the zero word, and the
descriptor finds its slot no longer stale.

The engine counts the slots that a second jump marks again (rule 4) without a second 256-bit vector.
It takes the number S of stale slots before and after the jump. The jump's range holds n slots,
where n is (to - from - 1) mod 256, or 255 for a long jump, so

    slots marked again = S before + n - S after,

and 64 gaps are added for each of them. The jump's own slot is included when it was stale, and the
jump counts its old word's clear bits as well. For example, with slots 20 and 21 stale (S = 2), a
jump from slot 18 to slot 23 marks slots 19 to 22 (n = 4) and leaves S = 4, so two slots were
marked again and 128 gaps are added. S comes from a three-stage pipelined population count of the
256 flags that runs every cycle. A long jump also adds 64 x (k - 256), which is formed over three
cycles.

Gap count and counters
----------------------

cnt_gap collects three kinds of terms: 64 minus the set bits of every retired word, 64 for every
slot marked again, and 64 x (k - 256) for a long jump. It only ever rises. It shows a slot's terms
eight cycles after that slot's resolve cycle. The accumulator adds the low 16 bits first and the high
16 bits one cycle later, with the low half delayed to match, so every value read from it is
consistent. Once no slot is stale and eight cycles have passed, cnt_gap is exact. The other feed
counters are built the same way from two 16-bit halves and show a verdict in cycle 6.

Bank fill
---------

A core reset or a rising feed enable requests a fill. From that cycle on no pop is decided and no
idle retirement starts. When the pipeline is empty, at most seven cycles later, the stale vector and
the start flag are cleared and the engine writes all ones to words 0 to 255, one per cycle. fill_busy
(STATUS[11:8]) is high from the request until the last write has been issued, 257 cycles after a
reset and up to seven cycles more when the fill waits for the pipeline. An enable that rises again
during a fill requests a second fill, which follows the first.

While a feed is disabled, its descriptors are popped without waiting for the feed order and dropped
as disabled, and idle slots keep retiring stale slots.


Ordering and merge
==================

Timestamps
----------

Every timestamp is the 48-bit nanosecond count rx_ts, sampled on the SOP word. It is common to all
ports, runs freely and wraps. Timestamp a is older than b when the 48-bit difference a - b, read as a
signed number, is negative. The RTL and the reference model use exactly this comparison, so the
order holds across the wrap as long as every timestamp in flight lies within 2\ :sup:`47` ns (39
hours) of the others.

Feed order
----------

Each feed tests the heads of its two ports in timestamp order while both ports are active (enabled
and not in reset) and the feed is enabled. The head of port X may be popped only if it is not
younger than the bound of the feed's other port Y. Y's bound is the timestamp of Y's descriptor head
if there is one, else the partition's time bound if it is valid, and an active port with neither
makes X wait. Ties go to port A. A port that is disabled or in reset does not constrain X, and a
head that will be dropped as disabled neither waits nor holds the other port back. A pop is decided
only while the port's verdict_ready is high, so when the older head's verdict queue is full, the
younger head is held as well, and a copy never overtakes the other path's older copy.

The decision is made in a phase 1 cycle from the heads shown in that cycle. A pop is never followed
by another decision in the next cycle, so the decision always sees heads that have settled. One
signed 48-bit compare of the two bounds serves both ports, because a port that may pop has a valid
head, which is then its bound. When both heads may pop, the older one goes first.

For example, suppose feed 1's copy of number 7 is at the head of port 1 with timestamp 1,000 and at
the head of port 5 with timestamp 980. Port 5's copy is older, so it is popped first and passes, and
port 1's copy then finds the bit set. If port 5 had no descriptor but were receiving a frame that
started at 995, port 1 would wait until that frame became a descriptor or was dropped.

A port whose PCS clock stops while it is active keeps its last bound. From release 1.1 the feed
leaves such a port out of its order after FEED_HOLD cycles (section Feed-order timeout), so the
other port goes on. In release 1.0 the other port stopped until software disabled the port or held
it in reset.

Port bounds and the merge rule
------------------------------

Each port has a bound, the oldest timestamp that it can still deliver. It is the first of these
that exists:

1. The timestamp of the port's verdict-queue head, including a verdict written in the same cycle.
2. Else the timestamp of the oldest descriptor of the port inside the test-and-set pipeline.
3. Else the timestamp of the port's descriptor FIFO head, seen through the show-ahead read.
4. Else the partition's time bound (section Time bound).

The last one counts only while the port is active. A port that is disabled or in reset has no bound
unless it still holds verdicts, descriptors in the pipeline or a descriptor head, because those
frames are committed. The head counts for an inactive port too, since a head popped in the cycle in
which the port becomes inactive enters the pipeline only in the next cycle; without it the port
would have no bound for that cycle, and a younger frame of another port could be granted ahead of
it. An inactive port's other heads are popped at once or flushed within a cycle. An active port with none of the four is unbounded and counts as older than any
timestamp, so it holds back every other port.

A passed head leaves when its timestamp is older than the bound of every other port that has one,
or equal to it with the lower port number. Ties between heads go to the lower port.

For example, port 1 starts a 1,518-byte frame at time T and port 2 receives a 64-byte frame at
T + 10 ns, which passes and reaches port 2's verdict head about 40 ns later. Port 1's bound stays at T
while its frame arrives, so port 2's head waits about 450 ns until port 1's frame has been tested.
Port 1's frame then leaves first and port 2's follows.

Merge tree
----------

Every port presents one key to the merge tree: its bound, whether the bound is a passed verdict head
(eligible), an unbounded flag and an epoch bit. The key is registered in the port's column. Level 1
compares port f with port f+4 in column f, level 2 joins columns 0 and 1 and columns 2 and 3, and
level 3 at the east end picks the oldest key and registers the grant. Timestamp and port number are
compared as one 51-bit value in one subtraction, which gives the tie order. The pick is granted when
it is eligible, its epoch bit matches and the egress has room for one more frame record. A dropped
verdict at the head is never granted. It leaves the queue in the next cycle and bounds the port
until then.

Each port flips its epoch bit on every grant, and level 3 keeps the bit that it expects from every
port. For three cycles after a grant, the granted port's old key is still in the tree. It carries
the old epoch, so it is never granted twice, but it still takes part in the compare with its old
timestamp and holds back every younger head until the port's new key arrives. The old timestamp is
a valid bound, because a port's keys never decrease while it is active.

A grant registered at edge g reaches the ports in the next cycle. The granted port's key register
holds its next key at g+1, level 1 at g+2 and level 2 at g+3, and the next grant can be registered
at g+4. The grant loop is therefore four cycles, which is exactly the readout of a 64-byte frame, so
the merge keeps up with minimum frames. Grants queue as frame records in the egress, so the next
frame is chosen while the current one streams.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Path
     - Core cycles
   * - verdict written into the queue to grant registered
     - 3
   * - grant to read command issued (record written, then issue register)
     - 2
   * - read command issued to word at the east end of the spine
     - 6
   * - word at the east end to egress register
     - 1
   * - verdict written to SOP word on the egress, nothing in the way
     - 12

Merge timeout
-------------

MERGE_HOLD is a timeout for a stopped PCS clock, not part of the ordering. A port counts as blocking
when its key is the oldest, it has no passed head, another port has a passed head, and the egress
has nothing left to read (every granted frame's reads have been issued). The last condition keeps a
long egress stall from timing out a live port whose next frame waits for FIFO space behind its own
granted frame. The port counts consecutive blocking cycles in which its key does not change. When
the count reaches MERGE_HOLD, the port is left out of the merge, its MERGE_TIMEOUTS counter counts
the event once, and the port returns as soon as its key changes. A port with a passed head is never
timed out, and the value 0 turns the timeout off. The blocking flag is three cycles old when it
reaches the port, which does not matter at these lengths.

The bound of a running port stands still for at most one frame, 1,518 bytes at 10 Gb/s (1,214 ns,
1,139 cycles), plus the crossing. The reset value of 2,048 cycles (2.18 us) therefore trips only on a
stopped clock. Values below 1,200 in SLOW or 480 in FAST can time a running port out in the middle
of a frame, and that frame is then dropped as late if a younger frame was granted meanwhile. Values
of 1 to 5, shorter than the five cycles from a pop to its verdict, can also let a frame leave out of
order.

From release 1.1 a port that the merge leaves out also returns when a descriptor head appears, is
left out of its feed's order as well, and has its late flag set (section Late test).

Feed-order timeout
------------------

From release 1.1 each feed has a timeout of its own for a stopped PCS clock. The merge timeout above
frees the merge, but not the feed order, and only while another port has a passed head, which is
never the case when the feed is the only one with traffic.

Port p of feed f holds the feed's other port q in a cycle in which all of these are true:

1. The feed is enabled, both ports are active and neither is left out (below).
2. p has no descriptor head and no descriptor in the test-and-set pipeline, so its bound is the
   partition's time bound.
3. q has a descriptor head, its verdict queue has room, and the head may not be popped only
   because p's bound is older or not valid.
4. p's bound did not change, as fifo_read sees it (the registered bound compared with its value a
   cycle earlier).

A port with a head is never counted. Its bound then stands still only behind its own verdict queue
or the egress, not behind a stopped clock. Only one port of a feed can hold the other, so each feed
has one counter. It counts consecutive cycles in which p holds q and restarts from zero in any other
cycle. When it reaches the limit for p's rate, p is left out, and the counter starts again from
zero. The limit is FEED_HOLD[11:0] when p's RATE_SEL bit is 0 (FAST) and FEED_HOLD[27:16] when it is
1 (SLOW). The RATE_SEL bit is taken into core_clk through a two-stage synchronizer. A limit of 0
turns the timeout off for ports at that rate.

Leaving p out takes effect in the cycle after the counter reaches the limit, in fifo_read's flag that
the merge timeout also sets (timed_out). FEED_TIMEOUTS[p] counts the event once, a cycle later. From
the same cycle:

- the feed tests q's heads as if p were not active, so they are popped as soon as their verdict queue
  has room, and
- p's stale bound leaves its merge key, so q's passed heads are granted without waiting for
  MERGE_HOLD.

p takes part again, in the feed and in the merge, in the cycle after its bound changes or a
descriptor head appears. A port that is already left out is not counted again, and a port with a
passed verdict head is never left out. A merge timeout sets the same flag, so a port that the merge
has left out is also left out of its feed.

A left-out port's descriptor head is not popped, nor in the two cycles after p comes back. The head
itself brings p back in the next cycle, so it waits three cycles, and the wait keeps the late test
below behind every grant that was decided without p. The condition above is registered before it
reaches the counter, because desc_valid and the bound compare arrive late in the cycle, so every
count runs one cycle behind the cycles that it counts.

Late test
---------

While p is left out of its feed or of the merge, frames of other ports younger than p's next frame
can be granted. The same holds while p is inactive (its PORT_ENABLE bit 0, or in rx reset), because
an inactive port's partition bound does not count in the merge, and its descriptor heads count
only until they are popped. The merge
therefore keeps the timestamp of the newest frame that it granted (G, loaded from the registered
grant a cycle after it) and whether it has granted any frame since the core reset. G is made at the
east end of the block, so each engine tests against a copy that is one cycle older. Each port has a
late flag, which is set in every cycle in which the port is left out or inactive.

A descriptor of port p whose late flag is set is tested against G in the engine's check stage. When
its timestamp is older than G, it is dropped and counted as late (feed counter 2), and it neither
touches the bank nor moves the window. A descriptor of a disabled port or feed is counted as
disabled, and one that is both late and mismatched is counted as late. The first tested descriptor
of p that is not older than G clears the flag. A descriptor dropped as disabled is not tested and
leaves the flag set. The flag is not set again until p is left out or inactive again.

While p is inactive, its descriptor heads are popped at once and dropped as disabled (feed counter
5), and its late flag stays set. Once p becomes active, its descriptors older than G are dropped as
late up to its first tested descriptor that is not older. Its heads are not popped in the three
cycles after port_active rises, one more than after a timeout, because its bound returns to the
merge one cycle after port_active rises. For example, when port 0 is enabled (PORT_ENABLE written
and applied) while it receives a frame that is older than frames that port 1 has already sent, that
frame is dropped as late and is never sent out of order.

G holds the timestamp alone. A frame of p whose timestamp equals G is therefore not dropped, and it
leaves after the granted frame even when p is the lower port, which is the one break of the tie order
that a timeout or an enable can cause.

p's descriptors arrive in timestamp order, so no later descriptor of p can be older than the one that
cleared the flag, and G never outlives the event. Without this end, G would be compared with p's
timestamps for as long as the feed runs and would drop a live path once the timestamp had moved by
2\ :sup:`47` ns (39 hours).

The late test also closes the order exception of release 1.0 after a merge timeout. A frame of p that
was still in the partition when its clock stopped is sent in order when the clock returns before any
younger frame is granted, and is dropped and counted as late otherwise. For example, feed 0 alone
carries traffic in FAST and port 0's clock stops 3 ns after number N's EOP, before N's descriptor is
written, while path B has lost N. After the timeout, port 4's N+1 onward are popped and wait in the
merge behind the other ports' bounds. If port 0's clock returns before N+1 is granted, N is popped,
is not older than G and leaves before N+1. If it returns after, N is dropped as late.

One case remains. If p is left out or inactive and its next frame comes more than 2\ :sup:`47` ns
after the newest grant, because the whole block was idle that long, the frame reads as older than G
and is dropped, and so is every later frame of p until a frame of another port is granted and moves G.
With both paths of the feed running, the other path's copies are granted and nothing is missing from
the output.

Freeing frames
--------------

The verdict queue of each port keeps passed and dropped verdicts in pop order. Its VERDICT_DEPTH of
12 entries is a head register, a second-entry register and a clock-gated register file of ten 60-bit
entries (pass, timestamp, length). verdict_ready is high while at least five entries are free. The
engine needs four, for the pop being decided and three earlier pops whose verdicts are still on
their way, and the fifth covers the full seven-cycle verdict allowance.

Frames are contiguous in each FIFO, which the partition's write and restart rules guarantee, so
fifo_read follows the addresses itself. The head starts where the last frame that left the queue
ended, and a frame takes ceil(desc_len / 16) entries. The first entry carried in the descriptor is
not used at the top.

The release target is the entry count up to which entries may be given back to the partition. With
no granted frame outstanding, it follows the end of the last frame that left the queue, which covers
every dropped frame. While granted frames are outstanding, it moves only when the last read command
of a frame reaches the port, to the end of that frame. A dropped frame decided behind a granted one
is therefore released as soon as the granted frame has been read, and never before.

The read pointer that the partition synchronizes, fifo_rptr_gray, is a registered 8-bit Gray count
that steps one entry per core cycle towards the target, so exactly one bit changes in a cycle in
which it moves. A jump of several entries would change several bits in one cycle, and the partition
could sample a mix and write over entries that are still unread. Freeing a 1,518-byte dropped frame
therefore takes 95 cycles, which is still about five times faster than the port can fill the FIFO.

Read spine and egress
---------------------

The egress issues one read command per cycle (port, entry and a last flag). The command is
registered at the west end in column 0 and moves one column east per cycle. The column whose port it
names reads both FIFO halves of that port as it passes, and the entry comes back one cycle later into
the column's data stage, which carries words from the west. Every command therefore returns its word
exactly six cycles after issue, whatever its column, and in issue order, and no two words meet in
one stage. The spine holds four 128-bit data stages and four 11-bit command stages.

The egress outputs come from two output registers and a head pointer. egress_ready reaches only the
head, the two valid bits and two registered copies of the transfer (for the credit and the frame
count), because the pin's 535 ps input budget leaves too little of the cycle for the wide paths. The
first placement, with one output register fed straight from egress_ready, missed core_clk by 398 ps
on 250 endpoints. A register is loaded only once it was empty at the start of the cycle, from the
skid buffer first and straight from the spine only when the buffer is empty. Keep, SOP, EOP,
timestamp and port come from the frame record of the word being loaded, so the spine carries data
only.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Item
     - Size
     - Reason
   * - read credits
     - 10
     - one for each skid slot and one for each output register. The round trip is 10 cycles (issue,
       six on the spine, the load, the transfer and the registered credit return), so 10 credits
       sustain one word per cycle.
   * - skid buffer
     - 8 words
     - every word read but not yet sent has a place while egress_ready is low
   * - frame records
     - 4
     - a grant needs a free record, counting one written in the same cycle. Four cover minimum frames
       at one word per cycle, where two would give 0.62.

A read is issued only with a credit in hand, and a transfer on the egress returns one in the next
cycle.

Protocol models
===============

The window rules and the feed order are model-checked in Murphi. Two models in model/ follow one
feed at the smallest size at which its requests collide, a window of four words of two bits with
sequence numbers modulo 32. Number s is then bit s mod 2 of word s/2, which sits in slot (s/2)
mod 4. H, the signed distance d = s - H, the late test on words and every
gap count scale exactly to the real window of 256 words of 64 bits. A far jump in the models moves
the head by four or five words, so it covers a jump of exactly the window and one beyond it, which
stands for any jump of more than 256 words.

window_messages follows the A and B copies of the feed from the two paths into an engine that
applies the window rules in one step. window_pipeline runs the test-and-set pipeline cycle by cycle
on a single-port bank and compares it with the same rules taken in one step. ``make model``
translates each model with Rumur, compiles it with ``cc -O2 -mcx16`` and runs it on two threads. The
target fails when a model reports an error, when its output lacks the line "No error found", or
when it runs past 300 s. It is not part of CI.

.. list-table::
   :header-rows: 1
   :widths: 22 16 18 20 24

   * - Model
     - States
     - Rules fired
     - Run time, two threads
     - Result
   * - window_messages
     - 6,990,692
     - 34,139,236
     - about 100 s
     - no error, no deadlock
   * - window_pipeline
     - 265,330
     - 1,190,668
     - about 8 s
     - no error, no deadlock

Both models store numbers relative to a moving origin, which keeps the state space small. The
message model turns all numbers and the window together after each send, so that the next number to
send is always 0 or 1, and the pipeline model keeps H at 0 or 1 in the same way. Between two steps
of a trace every number therefore shifts by the same even amount, and the words of the bank turn
with it. The message model stores timestamps as ranks, with 1 the oldest live timestamp. Fields that
hold nothing are undefined, so that idle states do not multiply.

Message model
-------------

The feed sends each number on both paths, then steps by one or jumps nine numbers ahead. Each path
delivers its copies in the order sent, and a copy may be lost on either path or on both, which makes
a gap. At most two numbers are in flight, so one path can run a number ahead of the other, and after
a far jump the slower path's copy arrives when the window has already passed it. Each port holds one
frame in reception and one descriptor. A frame takes its timestamp at its SOP, and frames on the two
ports may start in the same nanosecond. The engine tests a port's head only when it is not younger
than the other port's bound, with ties to port A. That bound is the other port's head, else the SOP
timestamp of the frame it is receiving, else none, because a frame that has not started will start
later than every frame already received. The engine then applies the window rules in one step,
including the stale vector, retirement on touch and the start after the fill. An idle slot may
retire any stale word at any time between tests.

The model checks the following.

* Messages. An end of frame with no frame in reception, or a descriptor for a number that its path
  never delivered, is an error.
* Data. The first tested copy of a number passes unless it is late or below the first number
  accepted after the fill, and no number passes twice.
* Order. No descriptor is tested while an older frame is queued or in reception on either port.
* Gaps. A reference window that moves at once and has no stale words runs beside the engine. Every
  word that the engine holds equals the reference, every stale word is unseen in the reference, and
  the gaps that the reference expects but the engine has not yet counted equal the clear bits of the
  stale words. The engine never counts a gap that the reference does not expect.
* Deadlock. No reachable state is stuck. With at most two numbers in flight, a descriptor that waits
  forever soon stops the feed, so it shows as a stuck state.

The model leaves out the following.

* The descriptor crossing. The engine sees the other port's head and the frame that it is
  receiving at once, which is the youngest bound that the crossing can ever show. A real bound is
  older or equal and only makes the engine wait. The pairing of the bound with the write pointer is
  therefore argued in section Time bound, not checked. A bound sampled after a descriptor was
  written, but used before that descriptor is visible, could be younger than the descriptor.
* The verdict queues, the merge tree and the egress. A passed number leaves at once, and the order
  is checked at the test. A full verdict queue of the older port also holds the younger port, which
  only delays it.
* Disabled and inactive ports, feed ID mismatch, MERGE_HOLD and a feed enable in mid-traffic. The
  pipeline model covers the fill.
* Numbers more than half the sequence space apart. The feed stays within ten numbers of the head and
  of the oldest number in flight. After a long run lost on both paths it sends the nearest number
  allowed instead, which the engine cannot tell apart.

Pipeline model
--------------

Each slot is a read cycle followed by a write cycle. The bank is single-port, a read has one cycle
of latency, and the read data hold while the bank writes.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Work
   * - read
     - The slot's descriptor is decoded against H and the stale vector, and H is updated. A jump
       marks the words that leave stale and counts 64 gaps for each word that was already stale and
       64 for each word never held. The stale bit of a touched word, of the jump's own word or of the
       word that an idle slot retires is cleared. The slot's word is read.
   * - write
     - The previous slot's result is written from the write register. The slot's word comes from
       the read data, or from the write register when that holds the same word (the one-entry
       bypass). The bit is tested and set, the clear bits of a retired word are counted, the verdict
       is registered and the write register takes this slot's result.
   * - fill
     - After a reset or a feed enable, the slot in flight and the write register are dropped, the
       stale vector and the start state are cleared, and all ones are written to one word per cycle
       without reads. Descriptors are taken again when the fill ends.

In every read cycle the input is any number modulo 32 or none, and a reset can come in any cycle.
The model compares the pipeline with the window rules taken in one step at the read cycle. It
compares every verdict, the gap count at the end of every slot and, between slots, H, the start
state, the stale vector and the bank with the pending write applied. It also checks that the engine
always takes descriptors again and that no state is stuck.

The model starts at the slot, so it leaves out the pop, the feed order and the verdict queues. It
also leaves out the widths of the counters, and descriptors of a disabled feed or with a wrong feed
ID, which use the bank like an idle slot. The bank holds zeros at power-up and whatever the traffic
left in it at a reset.

Feed-order timeout model
------------------------

From release 1.1 a third model, eco/model/feed_timeout.m, follows the feed order through a stopped
clock. It starts from the message model and replaces the window with an ideal duplicate filter, since
the other two models cover the window rules. Each port has a frame in reception, a descriptor head
and one verdict entry, and two numbers are in flight. A port's clock can stop with a frame frozen in
reception, or finished but not yet written, and the copies still on their way are lost. The clock
comes back with or without an rx reset, and under a reset the head is flushed or popped as disabled.
The feed timeout fires only under the counting rule of section Feed-order timeout, the merge timeout
fires as in section Merge timeout, and a third port of another feed shares the merge so that G moves.
``make model-feed-timeout`` runs it like the others. It checks that the output is in timestamp order,
that no number leaves twice, that every passed number leaves, that a late drop happens only after a
younger frame was granted, that a path whose clock keeps running loses nothing to the late test with
limits inside the window, that the late flag ends at the first descriptor that is not older than G,
that an event is counted once, that a left-out port has a still bound and no head, and that running
ports drain.

.. list-table::
   :header-rows: 1
   :widths: 40 20 14 26

   * - Configuration
     - States
     - Run time
     - Result
   * - feed_timeout
     - 601,888
     - 39 s
     - no error, no deadlock
   * - a stopped clock that never returns
     - 52,185
     - 2 s
     - no error

``make model-feed-timeout-bad`` runs four broken copies, each of which must fail with its own error:
the late flag cleared when the port returns (output out of timestamp order), the late test against
the feed's last tested timestamp instead of G (a late drop of a frame that nothing younger has
overtaken, finding E6), no feed timeout with a clock that never returns (deadlock) and a limit below
the window (a late drop on a path whose clock kept running). The model leaves out the 2\ :sup:`47` ns
wrap, two stuck frames in one partition, the queue depths, a disable in mid-traffic and the
egress-idle condition of the merge timeout. It checks timestamp order but not the tie order between
ports, which a timeout can break (section Late test).

The late test has no cycle to spare in the RTL. When a head appears in cycle h, the last grant decided
without the port is registered in h+2, is in G from h+4 and in the engine's copy from h+5, which is
the earliest cycle in which the head can be in the check stage, since a returning port's head waits
three cycles. Another register in the merge tree, or the compare one stage earlier, would let a frame
out of order.

Checks seen to fail
-------------------

Each check was seen to fail on a copy of its model with one rule broken. None of these copies is
kept.

.. list-table::
   :header-rows: 1
   :widths: 44 36 20

   * - Rule broken
     - Check that fails
     - States to the failure
   * - no 64 gaps for a word that is already stale when a jump marks it
     - gaps waiting in stale words (message model)
     - 3,958
   * - no bound from the frame in reception, only the other port's head
     - order (message model)
     - 114
   * - late only beyond five words
     - verdict against the reference (message model)
     - 1,387
   * - touch of a stale word without retirement
     - held words against the reference (message model)
     - 5,649
   * - no bypass
     - bank against the rules (pipeline model)
     - 67
   * - write register kept through a reset
     - bank against the rules (pipeline model)
     - 6,079
   * - stale bit of an idle retirement cleared in the write cycle
     - none, because the next decode comes in the next slot
     - 265,330, complete

Decisions
---------

Writing the models fixed the following points of this specification.

1. A gap is counted per number, and a late copy of a number that was counted as a gap is counted as
   late too (section Window rules).
2. Numbers below the first number accepted after the fill read as seen on both paths. A copy of one
   is dropped even when it is the first copy of that number to arrive (section Window rules).
3. The first descriptor tested after the fill starts the feed, whichever port it comes from, in
   timestamp order with ties to port A.
4. A jump that lands on a stale word adds 64 gaps for the in-window word that the slot stood for, and
   retires the old word in the same slot. Its clear bits are counted, then only bit s is written.
5. In the feed order, the other port's bound is its head, else the SOP timestamp of the frame that it
   is receiving, held until the descriptor is written or the frame is dropped, else the timestamp at
   the writer, as crossed with the write pointer. The feed order has no timeout. With one, a port
   that came back after it could be tested out of order.
6. A slot is decided in its first cycle. H, the stale marks, the clear of the stale bit of a touched,
   jumped-to or retired word, and the 64-gap counts for words marked again or never held all change
   there. The clear bits of a retired word are counted when the word is tested, from the bypassed
   data.
7. The result of a slot waits in a write register and is written in the next slot, and the one-entry
   bypass compares the address in the write register with the word being tested. One entry is
   enough, because only one result is ever missing from the bank.
8. A slot is idle when it has no descriptor or its descriptor does not use the bank (late, disabled
   feed, wrong feed ID). An idle slot retires one stale word. It reads the word, counts its clear
   bits and writes zero. Which stale word it takes is free.
9. A touch and an idle retirement of the same word in consecutive slots need no stall. The idle slot
   clears the stale bit when it is decided, so the touch tests the word as usual and the bypass
   supplies the zero word.
10. A number ahead of H in the head's own word (k = 0) sets its bit without a test, because that bit
    is always clear. The start writes bits 0 to s[5:0] without using the read data.
11. No write of a slot from before a fill may land after the fill, because it would put back a word
    that the fill has replaced. The fill writes every word once and its last write comes before the
    first read, so no bypass is needed after it.
12. The verdict is registered at the end of the slot's test, and the pop and feed order stages ahead
    of the slot must fit in the rest of the seven-cycle allowance.

The models found no fault in the rules as written here. Decisions 1 and 2 are consequences of the
rules that a user may not expect, so they are stated as rules in section Window rules. The hazards
that the broken rules showed, and these two rules, are the directed cases T1 to T7 of section
Verification.

Models and the engine as built
------------------------------

The models check the rules and the order of the bank accesses, not the RTL. The engine as built
(section Test-and-set pipeline) makes the choices below, and the last column says whether the models
cover them.

.. list-table::
   :header-rows: 1
   :widths: 16 24 28 32

   * - Point
     - Models
     - Engine
     - Covered
   * - stale word that an idle slot retires
     - any stale word
     - the scan pointer's candidate
     - yes, because the models allow every choice
   * - idle slot while words are stale
     - window_pipeline lets an idle or late slot retire one stale word or none
     - a slot retires nothing while the scan steps over slots that are not stale
     - yes
   * - stages of a slot
     - decode and read request in one cycle, test in the next
     - check and resolve before the read, a registered macro address, the test two cycles after the
       resolve and the write two cycles after the test
     - yes for the order of the bank accesses, which is the same. A slot reads before the previous
       slot's write lands and after the write of the slot before that. The extra cycles are not
       modelled.
   * - stale bits
     - marked and cleared when the slot is decided
     - marked and cleared at the end of the resolve cycle
     - yes
   * - gap count
     - counted when the slot is decided and tested, and checked at the end of every slot
     - words marked again found from the stale totals before and after the jump, 64 x (k - 256)
       formed over three cycles, cnt_gap complete eight cycles after the resolve cycle
     - no. The models check the count of every slot, not this arithmetic or its delay. It relies on
       the stale flags changing only at the end of phase 0 cycles, and only the testbench checks it,
       in the window run.
   * - start descriptor
     - reads its word and ignores the data
     - does not read
     - yes, because the data is not used
   * - feed enable
     - drops the slot in flight and the write register, then fills
     - lets the pipeline drain, then fills
     - yes. The drained slots are ordinary slots, and their writes land before the fill writes every
       word.
   * - core reset
     - drops the slot in flight and the write register
     - resets the whole pipeline and the bank port
     - yes (T6)
   * - bound of the other port
     - the youngest that a crossed bound can show
     - the partition's time bound, which is older or equal
     - yes, apart from the pairing with the write pointer (section Time bound)
   * - timeout in the feed order
     - none
     - none
     - yes. A stopped PCS clock therefore stops the feed (Piddock-SQM design review, Known
       limitations).


Sizes and margins
=================

Frame FIFO
----------

Each port's frame FIFO is two 128x64 macros, so 128 entries of 16 bytes (2,048 bytes). A frame of L
bytes on the wire stores L - 4 bytes and takes ceil((L - 4) / 16) entries. A 64-byte frame takes 4
entries, and a 1,518-byte frame takes ceil(1,514 / 16) = 95 entries, which leaves 33 entries free.
At 128 entries the FIFO holds 32 minimum frames.

Merge wait and descriptor depth
-------------------------------

A port must store every frame that arrives while its head waits for the merge. The longest wait
starts when another port begins a maximum frame just before our head's SOP. That port's bound stays
at its SOP time for the whole frame, and after it has been tested, the other three feeds can each
have a maximum frame ahead of ours on the egress.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - 25 Gb/s (0.32 ns a byte)
     - 10 Gb/s (0.8 ns a byte)
   * - other port's maximum frame, 1,518 + 8 preamble + 12 gap = 1,538 byte times
     - 492 ns
     - 1,230 ns
   * - readout of three maximum frames, 3 x 95 = 285 core cycles
     - 304 ns
     - 304 ns
   * - longest wait
     - 796 ns
     - 1,534 ns
   * - minimum frame period, 64 + 20 = 84 byte times
     - 26.88 ns
     - 67.2 ns
   * - minimum frames arriving during the wait
     - 29.6
     - 22.8

The crossing and the test-and-set pipeline hold at most one more frame. From the EOP to a registered
verdict takes about 18 ns (five rx cycles for the FCS and the descriptor write, about four core
cycles to desc_valid, up to two to the pop and five to the verdict). The freed descriptor entry
reaches the writer after about three rx cycles (4 ns). Both are less than one minimum frame.

A port must therefore hold 29.6 + 1, about 31, frames between its descriptor FIFO and its verdict
queue, and we round up to the even 32 because DESC_DEPTH is even. This gives the rule

    DESC_DEPTH + VERDICT_DEPTH >= 32.

The partition comes out far below its planned size at every allowed depth and the top far above its
own (section Cell counts and outline), so the storage goes into the partition. DESC_DEPTH is 20, the
largest allowed depth and the one nearest 19,000 cells, and VERDICT_DEPTH is 12, which meets the
rule exactly. With the head register a port holds 20 + 1 + 12 = 33 frames.

The verdict queue asks for pops only while five entries are free, so while frames arrive more
slowly than the engine tests them, as they do during this wait, the engine stops popping with eight
verdicts queued. The port then holds 8 + 20 + 1 = 29 frames before it drops one as desc_full, two
fewer than the 31 above. The margin comes from the egress's four frame records. Once the older
maximum frames have been granted, our head takes the fourth record at once, and each time one of the
older frames has been read out, one more of our frames is granted and leaves the queue. About four
of the 29.6 frames leave before the readout ends, so the port needs about 27 places. The merge_order
run drives exactly this case. At 10 Gb/s, 22.8 + 1 frames need only 24 places, and the frame FIFO's
32 minimum frames cover either rate.

Fill, jumps and throughput
--------------------------

One bank read and one write per two-cycle slot give each feed one test-and-set every two core
cycles, 469 million a second. Both paths at 25 Gb/s line rate with 64-byte frames bring 74 million
descriptors a second to one feed, so 84% of its slots are idle.

The fill takes 256 write cycles (273 ns), plus up to eight to start, during which the feed pops
nothing. About 10.2 minimum frames arrive on each path meanwhile, which fits even the smallest
allowed descriptor FIFO of 12. A jump marks up to 255 slots stale in one slot, and the idle slots
retire them in about 650 ns at line rate while descriptors keep being tested.

The egress carries at most 16 bytes per core cycle (120 Gb/s). Four feeds at 25 Gb/s line rate need
at most 83% of that for any frame size, because a frame of L bytes occupies 0.3 (L + 20) core
cycles on the wire and needs ceil((L - 4) / 16) words, which is less than (L + 20) / 16. With
1,518-byte frames the load is 4 x 95 words in 461 cycles, 82%. In SLOW the load is at most 33%.

Limit of the 2 KB FIFO
----------------------

The frame FIFO is fixed at two 128x64 macros and the egress at one word a cycle. Some traffic
therefore loses frames even though the egress is not full, and the limit is part of this
specification. Frames lost this way are counted in drop_fifo_full.

Take FAST mode with the B paths down and all four feeds sending back-to-back 1,518-byte frames that
start together on ports 0 to 3. Frame n fills 95 entries. Frame n+1 starts 20 byte times after its
EOP and needs its 34th entry after 528 more bytes, 175 ns or 164 core cycles after frame n's EOP.
The egress serves the four frames n in port order, 95 cycles each, so ports 0 to 3 start their reads
0, 95, 190 and 285 cycles after their EOP. Ports 0 and 1 have freed entries in time. Ports 2 and 3
have not, and they drop frame n+1. Their FIFOs are empty again for frame n+2, so they lose every
other frame while the egress is only 82% loaded. In SLOW mode the 33 free entries last 411 cycles,
every port starts reading in time, and nothing is lost.

So in FAST mode one path carries at most two concurrent line-rate streams of maximum frames without
loss. With both paths up, the copy on the other path has its own FIFO, and in this case nothing is
lost.

More generally, an empty FIFO absorbs a head wait of at least 658 ns of line-rate traffic at 25 Gb/s
(the worst size is 1,029 bytes) and 860 ns with 64-byte frames. The longest merge wait above is 796
ns, so at 25 Gb/s only frames of 64 to 68 bytes are safe from it on one path. At 10 Gb/s the FIFO
absorbs at least 1,646 ns against a longest wait of 1,534 ns, so every size is safe.

.. list-table::
   :header-rows: 1
   :widths: 16 14 16 27 27

   * - Frame (bytes)
     - Entries
     - Frames held
     - Line-rate time absorbed at 25 Gb/s
     - Line-rate time absorbed at 10 Gb/s
   * - 64
     - 4
     - 32
     - 860 ns
     - 2,150 ns
   * - 69
     - 5
     - 25
     - 727 ns
     - 1,818 ns
   * - 256
     - 16
     - 8
     - 707 ns
     - 1,766 ns
   * - 1,029
     - 64
     - 2
     - 658 ns
     - 1,646 ns
   * - 1,518
     - 95
     - 1
     - 661 ns
     - 1,653 ns

FEED_HOLD windows
-----------------

Each limit must lie above the longest time for which a running port's bound can hold the other port
with a still bound, or the feed leaves a live port out in the middle of a frame. It must also lie
below the time in which the other port's descriptor places fill with minimum frames, or that port
drops frames before the timeout. The figures use the core period of 1.0667 ns, the descriptor
crossing of about 2 rx and 5 core cycles from the EOP word at the writer to desc_valid, and the bound
handshake (section Time bound), whose round trip is about 3 rx and 4 core cycles and whose value is
published about 3 core cycles after launch.

The lower end is a maximum frame on p while p is otherwise idle. p's bound stands at the frame's SOP
timestamp from the SOP word at the writer until the EOP, and p then has a descriptor head, which ends
the count. The top's bound can stop moving up to one round trip before the SOP reaches the writer,
and the count starts two cycles after the published bound stops, when fifo_read sees no change.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - FAST
     - SLOW
   * - 1,518-byte frame, SOP word to EOP word at the writer
     - 485.8 ns
     - 1,214.4 ns
   * - EOP to desc_valid at the top
     - 7.8 ns
     - 11.5 ns
   * - one handshake round trip, less the publish latency and the two cycles of fifo_read
     - 2.7 ns
     - 8.3 ns
   * - longest count of a running port
     - 496.3 ns, 465 cycles
     - 1,234.2 ns, 1,157 cycles

The upper end is the E1 case of the design review: q at line rate with 64-byte frames, one every
26.88 ns (FAST) or 67.2 ns (SLOW), and its descriptor places empty when its first head appears. The
count starts in the cycle after that head appears. The timeout reaches fifo_read one cycle after the
count ends, q's first pop follows within three cycles, and the freed place reaches q's writer about
5 ns (FAST) or 10.4 ns (SLOW) later. q holds DESC_DEPTH + 1 = 21 unpopped descriptors, so its 22nd
frame, whose EOP comes 21 frame periods after the first, must find a free place.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - FAST
     - SLOW
   * - 21 minimum frame periods
     - 564.5 ns
     - 1,411.2 ns
   * - less the first frame's crossing and the freed place's return
     - 12.6 ns
     - 21.9 ns
   * - less the count's start, the timeout's step and the pop, 5 cycles
     - 5.3 ns
     - 5.3 ns
   * - largest limit without a loss
     - 546.6 ns, 512 cycles
     - 1,384.0 ns, 1,297 cycles

Both ends assume that frames arrive at the line's data rate, as a PCS delivers them, with rx_valid low
only for the 64b/66b gaps. A frame whose words stop for longer inside it holds the other port like a
stopped clock. Once the limit is reached, the other port goes on, and the stalled frame is dropped as
late if a younger frame was granted meanwhile. Traffic faster than the line rate, such as frames with
a shorter gap than 12 bytes, fills the other port's places sooner than the upper end allows.

The feed_timeout run confirms both ends. A running port with back-to-back maximum frames was never
left out at a limit of 440 (FAST) or 1,080 (SLOW), and was left out at 420 and 1,000, so the lower
ends above carry about 25 and 80 cycles of margin.

The windows are therefore 466 to 512 cycles in FAST and 1,158 to 1,297 in SLOW, much narrower than
the plain 21 frame periods (529 and 1,323 cycles) suggest. The reset values are 496 (FAST) and 1,232
(SLOW), 31 and 74 cycles above the lower ends and 16 and 65 cycles below the upper ends.

A limit of 0 turns the feed-order timeout off for that rate. The other port then waits until a merge
timeout leaves p out, which needs a passed head on another port, or until software acts. A limit
below the window can leave a running port out in the middle of a maximum frame. The port comes back
with its next bound, its frame is then older than what the other port sent meanwhile, and the late
test drops it, so a live path loses frames. A limit above the window costs the other port frames in
every event, as the next section states.

Loss per event
--------------

The top sees only bound_ts and bound_valid, not the PCS clock, so it cannot tell a stopped clock
from a long frame sooner than the window allows. One event can therefore still cost the other port
q frames, which are counted in its drop_desc_full counter. Let H be the limit for p's rate, P the
period of q's frames, d the number of descriptors that q already holds behind its head when the count
starts (0 in the E1 case), and

    n = 1 + floor(((H + 5) x 1.0667 ns + c) / P)

the number of frames whose EOP reaches q's writer from the one that brings the first waiting head up
to q's first freed place, with c = 12.6 ns in FAST and 21.9 ns in SLOW. q then loses at most
max(0, n + d - 21) frames in the event. The latencies in c are taken at their longest, so in the
feed_timeout run the loss steps up about 4 cycles later than the formula says (FAST: one frame from
517, two from 543; SLOW: one from 1,303, two from 1,367). With minimum frames at line rate and d = 0 this is none at
the reset values and none anywhere in the windows, and one more frame for every 25.2 cycles (FAST) or
63.0 cycles (SLOW) above the window's top: a FAST limit of 550, for example, loses two frames, and a SLOW limit of 1,390 two as well. It is a
limit of the design, like the limit of the 2 KB FIFO, and holds only for a port whose traffic stays
below line rate with minimum frames. A burst that arrives while q's head waits for the merge raises d
and costs up to d frames more. If the count reaches the limit while p still has a passed verdict head,
p is not left out, and the count starts again, so that event can take up to twice the limit.

Cell counts and outline
-----------------------

The requirements estimate 19,000 cells per partition and 17,000 at the top. The frozen RTL
synthesizes to about 13,000 cells a partition at the largest descriptor depth and to about 86,000 at
the top, since the verdict queues and the stale vectors sit at the top. That is about 189,000 cells
in all, against the requirements' total of about 169,000. The specification's size limits are twice
each corrected estimate: 26,000 cells for sqm_port and 172,000 for sqm_top. The figures below are
unit syntheses in Yosys, each unit on its own, counted as generic cells after a flattening
synthesis or as ASAP7 RVT cells after mapping, with the macros and the clock gate cells as black
boxes.

.. list-table::
   :header-rows: 1
   :widths: 36 22 21 21

   * - Unit
     - Setting
     - Generic cells
     - ASAP7 RVT cells
   * - sqm_port
     - DESC_DEPTH 12
     - 7,839
     - 7,840
   * - sqm_port
     - DESC_DEPTH 16
     - 9,356
     - 8,691
   * - sqm_port
     - DESC_DEPTH 20
     - 10,603
     - 9,588
   * - tas_engine, each of 4
     -
     - 9,746
     - 9,929
   * - fifo_read, each of 8
     - VERDICT_DEPTH 12
     - 3,142
     -
   * - merge_tree
     -
     - 2,781
     -
   * - read_spine
     -
     - 2,643
     -
   * - egress_assembler
     -
     - 4,003
     -

The flow's own synthesis, with scan-ready flops and the kit's cells, counts as follows (run M3).

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - Level
     - Synthesized cells
     - Counted by the size check
     - Limit
   * - sqm_port
     - 12,911
     - 12,911
     - 26,000
   * - sqm_top
     - 85,729
     - 80,022
     - 172,000

The partition is about two thirds of the requirements' estimate even at the largest depth. A
descriptor entry costs about 345 generic cells (114 flops with their clock gate and the head
register's read multiplexer), and the rest of the partition about 3,700. Reaching 19,000 cells
would take about 44 entries, far outside the allowed 12 to 20, and we add no logic to reach a size.
DESC_DEPTH is therefore 20.

Most of the top's cells are in two kinds of unit. The four test-and-set engines come to about
39,000. Each holds the 256-bit stale vector with its range marking (about 2,300 mapped cells), the
population counts of those 256 flags and the gap accumulator (about 2,400), and six counters. The
eight verdict queues add about 25,000, most of it their 12 x 60 bits of storage each. The merge
tree, the read spine and the egress assembler take about 9,400 together, and the APB registers,
the frame-freeing logic and the clock and reset cells the rest. The requirements' estimate of
17,000 predates both the stale vector, which came with the fix of the bank clear and sweep, and the
verdict queues, which came with the later review cases on the merge wait.

The outline below is the first estimate, made for 19,000 cells a partition. At the chosen size a
partition synthesizes to 87% of that cell area, in two thirds of the cells. A partition
of 75 x 52 um is 3,900 um\ :sup:`2`, which at 58% utilization holds 2,262 um\ :sup:`2` of cells,
0.119 um\ :sup:`2` for each of 19,000 cells. That is between a NAND2x1 (0.087 um\ :sup:`2`) and an
XOR2xp5 (0.131 um\ :sup:`2`), a fair average once flops (DFFHQNx1, 0.292 um\ :sup:`2`) are mixed
in. Four partitions and three 12 um channels make 4 x 75 + 3 x 12 = 336 um, and the die is 350 um
wide with 7 um at the west and east edges for the pins. The 2:1 outline makes it 175 um high. The two
partition rows take 2 x 52 = 104 um and leave a 71 um centre band for the macros and the top logic.
A column is 87 um wide (75 + 12), and its five macros take 4 x 8.36 + 16.72 = 50.2 um of it.

The first placement replaced this estimate, and the first route replaced it again. The partition
synthesizes to 12,952 cells at DESC_DEPTH 20 and placed at 57.7% on its first outline of 79.9 x 51.3
um, but routed at 67.8% (run P2). The clock trees and hold repair add 17.5% of cell area, most of it
delay cells on the scan hops at FF (section Scan). The outline is therefore sized for the routed area
(``route_growth`` in ``flow/plan.tcl``): the partition is 85.1 x 56.2 um with an 84.0 x 55.1 um core,
and it routes at 58.4% (run P3). The top synthesizes to 85,729 cells, about five times the
estimate, and its die follows from the partition: 401.8 x 200.9 um, still 2:1. The centre band and
the channels between partitions hold the top's logic, so the die grew by the top logic's area rather
than by wider partitions.

The specification's outline goals at RTL freeze are a die of at most 4,780 um\ :sup:`2` for the
partition and 80,706 um\ :sup:`2` for the top, whose width over height must lie between 1.99 and
2.01. The partition's die is 85.104 x 56.160 um, 4,779.4 um\ :sup:`2`, and the top's is 401.76 x
200.88 um, 80,705.5 um\ :sup:`2` at a ratio of 2.000 (run M3).


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 22 26 14 14 24

   * - SDC clock
     - Source port
     - Period
     - Frequency
     - Notes
   * - core_clk
     - core_clk
     - 1.0667 ns
     - 937.5 MHz
     - six times 156.25 MHz, scan mux at the root
   * - rx_fast_0 .. rx_fast_7
     - rx0_fast_clk .. rx7_fast_clk
     - 1.2412 ns
     - 805.664 MHz
     - 25.78125 Gb/s / 32
   * - rx_slow_0 .. rx_slow_7
     - rx0_slow_clk .. rx7_slow_clk
     - 3.1030 ns
     - 322.266 MHz
     - 10.3125 Gb/s / 32
   * - pclk
     - pclk
     - 10 ns
     - 100 MHz
     - APB, scan mux at the root
   * - scan_clk
     - scan_clk
     - 10 ns
     - 100 MHz
     - through every clock mux in shift mode

The sign-off limits state the rx periods as 1.2413 ns and 3.1031 ns. The true periods are 1.24121 ns
and 3.10303 ns, so the constraints use 1.2412 ns and 3.1030 ns, which are 0.1 ps tighter than the
limits. In the partition the clocks are named rx_fast, rx_slow, core_clk and scan_clk. A generated
clock takes its master's name and a suffix (rx_fast_3_wr for port 3's forwarded write clock at the
top). All clocks are mutually asynchronous. Uncertainty is 3% of the period for setup and 8 ps for
hold.

There are three modes, all closed on one layout. In ``fast`` every rate select is at FAST by case
analysis, and in ``slow`` every select is at SLOW. In ``shift``, scan_mode and scan_en are 1 and only
scan_clk runs.

Rate mux and scan mux
---------------------

Each partition muxes rx_fast_clk and rx_slow_clk glitch-free. Each source has an enable flop on its
falling edge behind a two-stage synchronizer on that same source, and each enable is cross-coupled
with the other so that one source stops before the other starts. The output's high and low phases
therefore always come whole from one source, and the shortest pulse is half a FAST period (620.6 ps).
A switch takes up to three periods of the old clock and three of the new one, 13 ns between FAST and
SLOW. The scan mux (scan_mode ? scan_clk : muxed clock) follows, and its output drives every rx
flop of the partition and fifo_wclk.

The select is rate_work, the working copy in the partition's core side. It crosses into each source
clock through that source's own two-stage synchronizer. The rules that load it are in the section
Resets. A rate change is made with traffic stopped on that port.

At the top, core_clock_mux gives core_clk_int = scan_mode ? scan_clk : core_clk and pclk_int =
scan_mode ? scan_clk : pclk. The partitions receive core_clk_int on their core_clk port.

Forwarded write clock
---------------------

Each partition sends its muxed rx clock out on fifo_wclk to the wclk pins of its two FIFO macros. The
write outputs fifo_wen, fifo_waddr and fifo_wdata are constrained against a generated clock on
fifo_wclk (rx_fast_wr and rx_slow_wr in the partition). We take fifo_wclk from the partition's rx
tree ahead of its last level, so that the macros see the clock no later than the launching flops.
The macro model's hold of 50 ps is then met without delay cells, and setup has a full period for a
flop, a wire of about 40 um and the 50 ps setup.

Crossings
---------

Every crossing is a Gray pointer, a bit through a two-stage bit_sync, or data held stable by a
handshake or a pointer until the other side has seen it. Each crossing path gets a datapath-only
maximum delay of one core_clk period (1.0667 ns), the fastest clock. The reason is that the bits of
a Gray pointer must arrive within one sampling period of each other, and held data must settle
before the pointer or request that announces it has passed its synchronizer. No crossing gets a
plain false path. A reset's asynchronous assertion, through the set arc of its reset synchronizer,
reaches only the synchronizer stages, their registered copy and the other domain's synchronizer, and
the same maximum delay bounds that path (section Resets). The registered copy's flop samples a signal
that rises asynchronously, so it can go metastable. It has the rest of the cycle, less the delay of
the reset tree, to resolve, which is the slack of its timed path to the flops of its domain.

The descriptor pointers count modulo 2 x DESC_DEPTH in an offset Gray code. Value k is sent as
gray(k + (2\ :sup:`n` - 2 x DESC_DEPTH) / 2) on n = ceil(log2(2 x DESC_DEPTH)) bits. The code is
cyclic for any even depth. At DESC_DEPTH 20, for example, k runs from 0 to 39 and is sent as gray(12)
to gray(51), and gray(51) = 101010 and gray(12) = 001010 differ in one bit. At 16 the offset is 0 and
the code is plain Gray.

Clock trees, insertion and skew
-------------------------------

core_clk enters on the west edge, passes core_clock_mux and runs as a trunk along the spine in the
middle of the centre band. Each column has one tap, which feeds the two partitions' core_clk pins and
the column's macros and top logic. The taps are balanced to the east end, so the west columns carry
the extra delay. Every rx clock stays inside its column. It enters the partition on its outer edge,
passes the rate mux next to the pins, and leaves on fifo_wclk from the inner edge to the macros a
few micrometres away. pclk has a small tree at the west end.

.. list-table::
   :header-rows: 1
   :widths: 30 22 16 32

   * - Clock
     - Segment
     - Target
     - Limit
   * - core_clk insertion
     - root to partition pin and top sinks
     - 330 ps
     - 560 ps to every sink, both levels
   * - core_clk insertion
     - partition pin to sinks
     - 200 ps
     -
   * - core_clk skew
     - between taps at the top
     - 50 ps
     - 100 ps between any two sinks
   * - core_clk skew
     - inside a partition
     - 40 ps
     -
   * - rx insertion
     - pin through the mux to flops and FIFO wclk pins
     - 350 ps
     - 500 ps
   * - rx skew
     - partition flops and FIFO wclk pins
     - 80 ps, macros early
     - 100 ps

The top balances its sinks against each partition's pin plus the partition's own measured insertion,
so the skew that counts is between any two sinks of the die. The egress MAC and the PCS neighbours
build their trees to the same figures.

Inside the routed partition (run P3) the mean core_clk arrival is 172 ps at SS and 97 ps at FF, and
the mean rx arrival through the rate mux is 380 ps at SS and 212 ps at FF, against the 500 ps limit.
Its registers on port paths lie within 16 ps of the mean.

The top's core_clk tree is built as that trunk (runs/core_clk_tree.rst). The root mux is fixed on a
site beside the west pin and drives a BUFx16f, and BUFx16f repeaters about 97 um apart carry the
trunk along the spine under a rule of double spacing, and double width on M6. M7 runs north to south
in this kit, so the trunk itself routes on M6. Each column's tap drives two heads, one for the
column's free flops and one for its clock gate copies, and the tool builds a local tree under each
head with sink clusters of up to eight within 20 um. Each clock gate of the FIFO readers' stores and
the egress buffers is split by placement into copies (ICGx8DC), each driving at most 12 of its flops
within 30 um with no tree behind it. After the tree, the buffers below each gate head are sized to
BUFx12f, and each head gets delay cells between the trunk and itself, so that the mean arrival at
its flops meets the latest head's (column 3's gates). The west columns therefore carry the delay. A
leaf buffer or a gate copy that still comes early against the free flops' median gets delay cells in
front of its own input. The partitions' core_clk pins are tapped within 60 um through a buffer of
their own, at the depth that the partition's own insertion calls for: the slow view's longest clock-
tree path with the 5% late derate, and 15 ps for the pin's slew. The RAMs' core_clk pins hang on the
nearest free-flop leaf, and the pclk tree is delayed at its root to core_clk's median, so that the
two agree in scan shift, where both root muxes pass scan_clk.

On the tree step's placement estimates at SS this tree reaches the top's flops in 453.8 to
518.7 ps, a spread of 64.9 ps (trial K17). Run M4 was built one step earlier, with gate copies of
16 flops, the tool's own clustering and the earlier leaf balancing, which read 434.9 to 567.7 ps
there. Run M3, whose root mux sat in the middle of the die under one H-tree, read 502.6 to
613.1 ps with 110.5 ps of skew after routing.


Boundary budgets
================

.. list-table::
   :header-rows: 1
   :widths: 26 20 16 38

   * - Boundary
     - External delay
     - Clock
     - What is left for us, after 3% uncertainty
   * - rx inputs, FAST
     - 560 ps
     - 1.2412 ns
     - 1,241 - 560 - 37 = 644 ps, pin to first flop
   * - rx inputs, SLOW
     - 1.40 ns
     - 3.1030 ns
     - 3,103 - 1,400 - 93 = 1.61 ns
   * - egress outputs
     - 485 ps
     - 1.0667 ns
     - 1,067 - 485 - 32 = 550 ps, flop to pin
   * - egress_ready input
     - 535 ps
     - 1.0667 ns
     - 1,067 - 535 - 32 = 500 ps, pin to flop
   * - APB in and out
     - 4.0 ns
     - 10 ns
     - 10 - 4.0 - 0.3 = 5.7 ns
   * - scan ports
     - 40%
     - 10 ns
     - 5.7 ns
   * - partition core_clk outputs
     - 60% (640 ps)
     - 1.0667 ns
     - 40%, flop to inner-edge pin, the rest for the top's wire and the pop decision
   * - partition core_clk inputs
     - 40% (427 ps)
     - 1.0667 ns
     - 60%, for desc_pop into the read pointer and the show-ahead register
   * - partition FIFO write outputs
     - 100 ps setup and 100 ps hold at the fifo_wclk pin
     - forwarded rx clock
     - 1,241 - 100 - 37 = 1,104 ps in FAST, flop to pin. The 100 ps cover the macro's 50 ps setup
       or hold and the top's skew from the fifo_wclk pin to the macros.

Every partition output on core_clk comes straight from a flop near its pin. The top's share covers
the wire through the band and, for desc_ts, the 48-bit compare of the pop decision. Flat timing across
the hierarchy checks every such path whole.

Three of these need care beyond the numbers.

* The egress neighbour builds its core_clk tree to the same insertion, so its capture edge is about as
  late as our launch edge. Our own insertion (up to 560 ps) is larger than the 550 ps that the
  output budget leaves, so the constraints must take the neighbour's insertion into account. What
  remains for clock-to-output and the wire to the east edge is 550 ps less up to 100 ps of skew
  between the two trees. The egress flops and the egress_ready flop sit at the east edge.
* The minimum input delay on the rx and APB inputs is zero, so each input flop holds against our own
  insertion of the same clock. We expect delay cells on the 90 rx inputs of each partition.
* The test-and-set loop (macro read data, the bit update, the write register and the one-entry bypass)
  has one core cycle. With the macro model's 218 ps clock-to-output and 50 ps setup, derated by 10%
  because the model is typical only, 1,067 - 240 - 55 - 32 = 740 ps is left for the logic. This is an
  estimate on an abstract model.

The first placement gives the hold delay cells on the inputs and the worst slack of each boundary.


Resets
======

The resets are core_rst_n, presetn and rx0_rst_n to rx7_rst_n. All are active low and asynchronous
at the pins. Each goes through a reset_sync on its own clock (rx and core_clk in the partition,
core_clk and pclk at the top) and is also synchronized into each domain that must know about it.

A reset_sync sets its two stages asynchronously and releases them after two clock edges. A third
flop, without an asynchronous set, registers the output of the second stage, and this registered
copy drives every synchronous reset of the domain. The assertion therefore lands on one clock edge,
like the release, and reaches every flop as a timed path, so no two flops take it at different
edges. Without the register, frame_writer could clear its FIFO address at one edge and its write
enable at the next, and write into an entry of a committed frame. The flops of a domain are cleared
from the second clock edge after its reset falls and released at the third edge after it rises. The
output of the second stage, before the register, feeds only the synchronizers that carry the reset
into the other domain (in the partition, the rx reset into core_clk and the core reset into the rx
clock). The core side therefore still sees an rx reset while the rx clock is stopped.

A reset of one domain alone disturbs no other domain. The other side of each crossing shows "not
ready" until both sides are out of reset, and no port accepts a transfer while the logic behind it
is in reset.

Crossing pointers are never reset by one domain alone. The rx side zeroes its descriptor write
pointer and its frame write pointer while it sees the core reset, and holds them during an rx reset
alone. The core side zeroes its descriptor read pointer during the core reset, and while it sees the
rx reset it sets the read pointer equal to the synchronized write pointer, which flushes the
descriptors not yet popped.

rx reset alone
--------------

A reset of rxP_rst_n drops the frame being received and flushes port P's descriptors that have not
been popped. The port's counters return to zero. Every committed frame of the port is still sent
with correct framing, and the egress never shows a frame cut short. After the reset the frame writer
restarts at the restart entry, the end of the last popped frame, which the core side keeps and only
the core reset zeroes. Because committed frames are contiguous, it equals the head descriptor's
first entry whenever there is a head. The rx side stays held until the core side reports the flush
done and fifo_rptr_gray has reached the restart entry, that is until every committed frame has been
read. With egress_ready high, the hold lasts at most the time to read the port's own 128 entries
behind up to 7 x 128 entries of other ports, about 1.1 us, plus any merge hold.

.. list-table::
   :header-rows: 1
   :widths: 6 22 72

   * - Step
     - Domain, time
     - What happens
   * - 1
     - rx, second edge after rx_rst_n falls
     - Every rx flop with a reset clears and the writer's hold flag is set. The frame being received
       is lost without being counted. The descriptor write pointer, the frame start pointer and the
       bound request keep their values.
   * - 2
     - core_clk, 2 to 3 cycles after rx_rst_n falls
     - The rx reset is seen. desc_valid falls in the next cycle, and the read pointer follows the
       synchronized write pointer in every cycle, which flushes every unpopped descriptor, the head
       included. flush_done falls, and bound_valid and the staged bound clear. A pop in the cycle in
       which the reset is first seen is still taken and still moves the restart entry.
   * - 3
     - rx, third edge after rx_rst_n rises
     - The rx reset releases. The writer stays held and ignores frames.
   * - 4
     - core_clk, 2 to 3 cycles after the second rx edge after the rise
     - The rx reset is no longer seen, and flush_done rises one cycle after.
   * - 5
     - rx, 2 cycles later
     - The writer sees flush_done. It leaves the hold in the cycle in which its synchronized
       fifo_rptr_gray equals the restart entry, and loads its frame start pointer with that entry in
       the same cycle. Counting starts with the first SOP after that cycle.

The rx side reads the restart entry only while it is held after flush_done, when no pop can change
it. Which frames are ignored around the hold is given in the interface document, section Drop
reasons.

At the top, the port counts as in reset from the core reset or its own reset until its release has
passed a two-stage synchronizer into core_clk. In that time it bounds the merge only with the verdicts,
pipeline descriptors and descriptor head that it already has, and the feed's other port is not held
by it. A
descriptor that the top pops while it sees the reset is dropped and counted in cnt_disabled. Whether
a given unpopped descriptor is flushed by the partition or popped and counted as disabled by the top
depends on the two synchronizers, and either is correct. A counter read from the port is answered
once its rx domain leaves reset, with the counters at zero.

core reset alone
----------------

A reset of core_rst_n clears everything on core_clk, at the top and in each partition's core side.
The working copies return to their reset values (every port and feed enabled, FEED_ID[f] = f,
MERGE_HOLD 2,048), even if the shadows hold other values, so software applies again after a core
reset. Every feed refills its bank (257 cycles) and restarts its window. The egress stops at the
second core_clk edge, possibly inside a frame, and every frame still in a FIFO is lost. The feed
counters, the merge timeouts and the egress frame count return to zero, while the snapshot registers
keep the last snapshot until the next one. An APPLY_CORE or SNAPSHOT issued before or during the
core reset completes after it.

.. list-table::
   :header-rows: 1
   :widths: 6 22 72

   * - Step
     - Domain, time
     - What happens
   * - 1
     - core_clk, second edge after core_rst_n falls
     - The descriptor read pointer, the restart entry, desc_valid, stat_ack, flush_done, the bound
       handshake and bound_valid clear, and the write pointer synchronizer is held at the code of 0.
       The top's fifo_rptr_gray returns to zero.
   * - 2
     - rx, 2 to 3 cycles after core_rst_n falls
     - The core reset is seen. The writer marks the open frame not_ready and writes no more halves.
       The frame start pointer, the descriptor write pointer and the bound request are zeroed, and
       every frame that starts is dropped as not_ready.
   * - 3
     - core_clk, third edge after core_rst_n rises
     - The core reset releases, and flush_done rises one cycle later.
   * - 4
     - rx, 2 to 3 cycles later
     - The rx side is ready again once it no longer sees the core reset and sees flush_done. Both
       sides continue from pointer 0.

A frame whose EOP comes just before the core reset is seen can be counted as desc_full or fifo_full
instead of not_ready (interface document, section Drop reasons). Its descriptor and entries are lost
with the core reset either way.

Flops without reset
-------------------

A few synchronizers must not be reset by their own domain, because they have to show a reset of the
other side while their own is asserted.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Synchronizer
     - Reset
     - Reason
   * - rx reset seen on core_clk (partition)
     - none
     - shows the rx reset during a core reset and while the rx clock is stopped
   * - core reset seen on rx (partition)
     - none
     - shows the core reset during an rx reset
   * - rate_sel and rate_apply on core_clk
     - none
     - rate_work follows rate_sel while both resets are asserted
   * - time bound acknowledge on rx
     - none
     - a reset value would fake a completed transfer
   * - rx reset seen on core_clk (top)
     - core reset, to "in reset"
     - a port counts as in reset during the core reset
   * - all other pointers, flags and handshakes
     - own domain
     -

fcs_check has no reset, because its loop register is loaded with the initial value at every SOP.
The rate mux's enable flops have none either. The unselected side settles to zero and frees the
selected side within two cycles of each clock, also from an unknown start state. egress_data and
egress_ts are data registers without reset, qualified by egress_valid.

presetn alone
-------------

A reset of presetn resets only the APB interface and the shadow registers. The working copies, the
rate of every port and all traffic are unchanged. A shadow whose apply is running is reset one pclk
cycle after that apply's request has fallen, so the core side never samples a shadow that is
moving. After presetn the shadows hold their reset values, and an apply loads those values unless
software writes the shadows again first. RATE_SEL returns to 0 (FAST). That moves no running port, but a port whose core
and rx resets are both asserted at that time follows it.

Resets together
---------------

When a core reset and an rx reset overlap, the port restarts from pointer zero as for the core reset,
and the rate working copy follows RATE_SEL while both are seen asserted. presetn together with either
reset has no interaction beyond the rules above. At power-up all three must overlap, because the
rate working copy has no reset of its own and takes its first value while the core and rx resets are
both asserted.

Rate working copy
-----------------

The rate select that drives a partition's mux is rate_work on the partition's core side. It loads the
synchronized rate_sel on each rising edge of the synchronized rate_apply, and follows rate_sel
continuously while both the core reset and that port's rx reset are seen asserted on core_clk. No
reset of one domain alone changes it, so a reset of one domain never moves a running port to the
other clock, and an apply is taken during such a reset as at any other time. rate_sel must be stable for three core cycles (3.2 ns) before rate_apply rises. The APB
side guarantees this, because RATE_SEL and CMD are written in separate transfers at least two pclk
cycles (20 ns) apart.

Minimum reset lengths
---------------------

A level seen through a two-stage synchronizer needs up to three periods of the sampling clock (one
to the first edge and two stages). The slowest rx clock is rx_slow (3.1030 ns), so a crossing into
an rx domain takes up to 9.3 ns and one into core_clk 3.2 ns. A domain's own flops take its reset
at the second edge, up to two periods after the reset falls, and leave it at the third edge after
the reset rises. Each reset must last until every synchronizer, pipeline and handshake that it must
clear has seen it and, where the other side must answer, until the answer is back.

.. list-table::
   :header-rows: 1
   :widths: 14 54 16 16

   * - Reset
     - Longest chain it must cover
     - Chain
     - Minimum
   * - rx_rst_n
     - Alone, the core side must start the flush and withdraw its "flush done" before the rx side
       leaves reset, or the rx side could take an earlier report for this one: into core_clk 3.2 ns,
       core register 1.1 ns, back on rx_slow 9.3 ns, rx register 3.1 ns (16.7 ns). Together with a
       core reset, the new rate must pass the mux: into core_clk 3.2 ns, rate_work 1.1 ns, old
       source's synchronizer on rx_slow 9.3 ns, new source's on rx_fast 3.7 ns (17.3 ns).
     - 17.3 ns
     - 24 ns
   * - core_rst_n
     - Alone, every rx side must see it on rx_slow (9.3 ns), zero its pointers (3.1 ns), and the
       zeroed pointers must reach core_clk (3.2 ns), 15.6 ns. The partition counter handshake returns
       to idle in 17.7 ns, counted from the core side's own clear at its second edge (2.1 ns).
       Together with an rx reset that changes the rate, the rx clock can pause for the switch
       (17.3 ns) before the rx side sees the core reset, which gives 17.3 + 9.3 + 3.1 + 3.2 =
       32.9 ns.
     - 32.9 ns
     - 40 ns
   * - presetn
     - Every pclk to core_clk handshake that it interrupts must be idle on both sides before the APB
       side leaves reset: the request clears at the second pclk edge (20 ns), core_clk sees it (3.2
       ns), drops its acknowledge (1.1 ns), and the pclk synchronizer sees that (30 ns), 54.3 ns
       after presetn falls. The APB side leaves reset at the third pclk edge after presetn rises, at
       least 20 ns later, so presetn itself must cover 34.3 ns.
     - 34.3 ns
     - 50 ns

The minimum lengths keep at least 6.7 ns, about two rx_slow periods, beyond each chain for the
spread of the reset across the die and the slew at the synchronizer inputs. A reset shorter than its
minimum is still caught by the asynchronous set, and the registered copy is then high for at least
two clock edges, but the chains above may not finish.

The minimum lengths assume that every clock runs. A port whose PCS clock is stopped must be in rx
reset from before core_rst_n falls until its clock runs again. Otherwise it misses the core reset,
and its old frames are sent again after it.


Floorplan
=========

The die is a 2:1 rectangle, about 350 x 175 um in the first estimate. Partitions 0 to 3 sit along the
north edge and 4 to 7 along the south edge, each under its own PCS pins. Partitions 4 to 7 are
mirrored about the x axis (MX), so one GDS serves all eight. Partition p of the north row is placed
at x = 7 + 87 (p mod 4) um, and partition p+4 directly below it in the south row.

Partition pins are placed by side:

* Outer edge (north for 0 to 3): the PCS inputs, rx_fast_clk, rx_slow_clk and rx_rst_n, 91 pins at
  about 0.8 um.
* Inner edge, facing the band: the FIFO write port and fifo_wclk, fifo_rptr_gray, the descriptor
  port, the bound and core_clk, 248 pins at about 0.3 um, with the FIFO write pins in the middle.
* East side: stat_sel, stat_req, stat_ack, stat_value, rate_sel, rate_apply, core_rst_n and the scan
  pins, 48 pins at about 1 um.

Because the partition is one GDS, ports f and f+4 have their inner-edge pins at the same x.

The top's pins follow the same plan. PCS pins are on the north edge for ports 0 to 3 and the south
edge for 4 to 7, 364 pins on each edge at about 0.96 um. The 199 egress pins are on the east edge at
0.88 um. Clocks, resets, APB and scan (128 pins) are on the west edge.

The centre band holds, in each column from west to east, port f's two FIFO macros, the column's
logic channel, bitmap bank f, and port f+4's two FIFO macros. Every macro is upright. All macro pins
are on the macro's west edge, so in each FIFO pair one macro is mirrored about its vertical axis (MY)
and the two pin edges face a shared channel where that port's fifo_read logic sits. The bitmap bank
is not mirrored and its pins face the logic channel, where the tas_engine, the level-1 merge and the
column's spine stage sit. The read spine runs west to east along the middle of the band, over the
macros on M5 to M7 where they block M1 to M4. Level 2 of the merge sits between columns 0 and 1 and
between columns 2 and 3, and level 3 and the egress assembler at the east end. The longest merge hop,
from level 2 of columns 0 and 1 to level 3, is about 250 um and has a register at each end. apb_regs
and the clock roots sit at the west end of the band. Channels between partitions are at most 12 um.

Partitions route on M1 to M6, with their supply straps up to M6. The top routes on M1 to M7 and uses
only M7 over the partitions.

Power grid
----------

The static IR drop limit of 3% per rail is shared between the levels, because their drops add. The
partition gets 1.0% (6.3 mV of the 0.63 V slow-corner supply) and the top 2.0% (12.6 mV). Inside a
partition the cells sit on M1 and M2 follow-pin rails, tied to vertical M5 and horizontal M6 straps,
and the M6 straps are the partition's supply pins. The top uses the same rails and M5 and M6 straps
in the band and the channels, and vertical M7 straps over the whole die that land on the partitions'
M6 straps. The macros' horizontal M4 supply rails are tied to M5 straps, with a 2 um halo around each
macro. The macros are assumed to draw 5 mW for each bitmap bank and 4 mW for each FIFO macro, 84 mW
in all, 21 mW in each column of the band. The logic power comes from the activity of the workload
run.

The routed partition drops 0.18% (1.28 mV) at the workload's power of 2.64 mW (run P3). The top's drop
is not measured yet.


Scan
====

Every chain stays within one clock tree, so shift hold paths never cross between trees. A partition
has two chains, chain 0 on its rx clock and chain 1 on core_clk. The top has 20 scan ports:
scan_in[2p+c] and scan_out[2p+c] connect to chain c of partition p, [18:16] are the top's three
core_clk chains and [19] its pclk chain. In shift mode scan_clk reaches every flop through the scan
muxes. Chains are stitched in layout, and scan_out is tied low in the RTL.

Three kinds of flop stay out of the chains: the macros, the reset synchronizer flops (asynchronous
reset, and no ASAP7 scan flop has one), and the rate mux's enable and synchronizer flops, which are
clocked by the source clocks ahead of the scan mux. A scan flop (SDFHx1, 0.365 um\ :sup:`2`) is 25%
larger than a DFFHQNx1, which the utilization target must absorb.

The partition's chains hold 3,552 rx flops and 326 core_clk flops. The top's three core_clk chains
hold 5,972, 5,972 and 5,970 flops and its pclk chain 226. A scan hop joins two neighbouring flops on
one clock leaf, so at FF its clock-to-output barely covers the hold time, the 8 ps hold uncertainty
and the flow's 6 ps margin. The flow leaves scan_en free in its own constraints so that these hops
get hold repair, and it uses the kit's HB delay cells for them. That takes about 2,200 delay cells in
the partition and 6,900 at the top, and it is most of the partition's growth from placement to route.

At the top every scan_out port is driven through an AND gate with scan_mode, placed at the port. In
the functional modes the ports then stay low, as the RTL ties them, and no chain end is timed to a
port at a functional clock. Without the gates, the end of a partition's rx chain missed 40% of the
rx_fast period by 139 ps at the top's west edge (run T3).


Threshold voltage
=================

At most 28% of the cells at each level may be SLVT. We map to RVT, let the timing repair use LVT,
and allow SLVT only on paths that still fail. Those are expected in the test-and-set loop, the merge
compares, the spine hops and the egress outputs. Hold delay cells stay RVT. The project's own script
counts the SLVT share of each level after every placement and fails above 28%.

The first placement uses no SLVT cell at either level. The partition is 41% LVT and the top 26% LVT,
the rest RVT. The flow loads no SLVT library, so the routed partition has none either (run P3).


Verification
============

The specification and a reference model come before the RTL. The reference model (model/) is
written in SystemVerilog for the bench side. It takes the same frames as the design and predicts
every drop and its reason, every counter, the window verdicts and gaps, and the egress stream in
timestamp order with the same 48-bit modular comparison as the RTL.

The window rules and the feed order are model-checked in Murphi (section Protocol models), and
``make model`` runs both models outside CI. Their findings give the directed cases at the end of
this section.

The self-checking top-level testbench is written from this specification by someone other than the
RTL's author. It compares the egress stream and every counter with the reference model, and asserts
on every cycle that the descriptor pointers and fifo_rptr_gray change in at most one bit.

The two latencies that the architecture fixes are asserted inside tas_engine, because the bench may
not look inside the design. Every descriptor popped outside a core reset must have its verdict, with
its own timestamp, address and length, one to seven cycles after the pop, and every verdict must
belong to such a descriptor. Every test and set must be in ram_wdata one cycle after its test, a slot
that reads the previous slot's word must see that slot's set word through the bypass, and a slot
that reads the word of the slot before last must get it from the macro. ``make assertions`` runs the
bench with a probe that prints the verdict latency and the same-word access counts, and
``make assertions-bad`` shows each assertion failing on a planted fault.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it does
   * - workload
     - 64-byte frames on all eight ports with egress_ready high and every FIFO holding a passed frame,
       measured over 4,096 cycles (egress_words_per_cycle at least 1.0), and one feed with both
       descriptor FIFOs full (tas_decisions_per_cycle at least 0.5). Gives the activity for power.
   * - ab_lossless
     - A and B copies at line rate with random sizes and random skew between the paths, at both rates,
       then with one path down: its PCS idle, its port held in reset, and its clock stopped with the
       port disabled. No number is lost or repeated and the order holds.
   * - sizes_errors
     - every length around the limits (63, 64, 1,518, 1,519 bytes), every EOP keep, rx_err, bad FCS,
       each unsequenced field, SOP inside a frame and gaps in rx_valid, with the counters checked by
       reason and priority. Dropped frames of every size sit behind passed ones.
   * - window
     - 20,000 numbers in order on both paths after an enable (no gaps), jumps of 100 and 300 words at
       line rate, late numbers, duplicates, a second jump over a stale word, the 32-bit wrap, feed ID
       mismatch, and feed disable and enable. The model cases T2 to T4 belong to this run.
   * - fifo_limits
     - the four-feed maximum-frame case at both rates with the exact fifo_full drops, and
       descriptor-full drops with egress_ready held low.
   * - rx_resets
     - each rxP_rst_n alone at 24 ns in mid-traffic, while a passed frame waits and while one streams,
       asserted in each cycle of a transfer between clocks, with an access in the first cycle after.
       The bench may not override parameters, so it runs at the chosen DESC_DEPTH of 20 only.
   * - core_reset
     - core_rst_n alone at 40 ns in mid-traffic and under line-rate traffic, with no false gaps and no
       frame lost after the first accepted one, and an APB apply in the first cycle after.
   * - apb_reset
     - presetn alone at 50 ns at each rate, with no frame lost and no rate change, an APB access in
       the first cycle after, and presetn during an apply, a snapshot and a counter read.
   * - resets_together
     - every overlap of the three kinds of reset at their minimum lengths from a random start state.
       The rate working copy follows RATE_SEL only while the core and rx resets are both asserted.
       In the top's bench, bound_after_reset follows it in the same run. It stops port 2's PCS
       clock at the edge that releases its rx reset, so that no bound arrives after the reset, and
       MERGE_HOLD must then leave the port out.
   * - rate_switch
     - ten rate switches with both PCS clocks running, on the RTL and on the netlist. No mux output
       pulse is shorter than 620.6 ps and no frame is lost or repeated.
   * - merge_order
     - a maximum frame on one port against back-to-back minimum frames on others at both rates, with
       three other feeds' maximum frames queued, copies in both path orders, timestamps across the
       48-bit wrap, and a stopped PCS clock that trips MERGE_HOLD.
   * - review_cases
     - one directed case for each review finding that no other run covers. The model cases T1 and
       T5 to T7 belong to this run.
   * - feed_timeout (release 1.1)
     - one run at FAST and one at SLOW. Port 0's clock stops between frames and inside a frame, with
       feed 0 alone at line rate and with the other feeds running, and comes back with and without an
       rx reset. Both ports of a feed stop, the stopped port is disabled while left out, its rate
       changes after a timeout, FEED_HOLD is 0, the egress is held for 10 us with both paths live, the
       timestamp passes L + 2\ :sup:`47`, a good frame is still in the partition when the clock stops
       (back before and after N+1 is granted, and a merge timeout alone), the limit sits at the top of
       the window, above it and at its bottom, and a core reset returns FEED_HOLD to its reset values.

The bench of both levels keeps every run above within the twelve runs that the sign-off command
allows by chaining two pairs in one run each (ab_lossless with fifo_limits, apb_reset with
rate_switch), and checks FEED_HOLD and FEED_TIMEOUTS at every checkpoint. The two fifo_limits cases
whose frames stall for 600 and 700 rx cycles inside a frame run with FEED_HOLD at 0, because such a
stall holds the other port like a stopped clock.

The sign-off command adds mutants from the first landing whose testbench passes, and coverage from
RTL freeze. The project's own scripts add a scan shift simulation through every chain, a short
four-state simulation in Icarus in which no control output is unknown after reset, flat timing
across the hierarchy, and the targets that the command does not measure (insertion and skew,
utilization, channels, the SLVT share).

The bench gives egress_words_per_cycle = 1.0 and tas_decisions_per_cycle = 0.5, and the in-order
runs of R1 use 200 numbers to fit the bench's 40 s budget. The full 20,000-number case runs with
+r1=20000 outside that budget (about 70 s for each of the window and core_reset runs) and passes with
no gaps counted.

RTL freeze
----------

The RTL is frozen at commit ac5438c. The last two changes before it came from the first runs on
layouts: the pointer-step assertions of fifo_read and desc_fifo now start after a first reset, because
the gate-level runs start from random flop states (run P2), and the egress framing outputs now reset
with the core, as the interface specification requires, which the four-state simulation found. At
the freeze the bench covers 100% of the lines and branches at both levels, and coverage runs in CI.
From here on an RTL change needs a reason from a report, a review or a failing test, named in its
commit.

Three changes have been made since. The four-state simulation of the top found apb_prdata unknown on a
STAT_VALUE read, because the frame parser's word counter (next_index) never left its power-up state
in the netlist: synthesis folds the frame start into the increment, so each bit feeds back on
itself. The counter now resets with its domain (commit 0fc5149). The RTL behaves as before, since
every frame starts at word 0, and the partition's bench, coverage and mutants pass unchanged. The
top's gate-level runs, which simulate the partitions as RTL from random flop states, stopped on the
descriptor FIFO's write-pointer step assertion: the core reset's synchronizer could power up holding
a one-edge pulse that armed the check. The assertion now excuses the edge after a reset, as the read
side's does (commit a0e10d0). Nothing synthesized changed.

The third adds the latency assertions of tas_engine (commit 5ec9714). They are written without any
logic of their own, because even a one-bit arming flag beside them changed how Yosys mapped the
engine. A Yosys synthesis of tas_engine with the flow's front-end options writes the same netlist
before and after the change. The bench's core_rst_n now starts high, so the power-up reset is an edge
and the engine is reset before its first clock edge even from a random flop state.

Directed cases from the models
------------------------------

The seven cases below come from the protocol models and are written at full size. Each uses feed 0,
with port 0 as path A and port 4 as path B, and starts after the fill that follows a core reset.
Counts are the feed's counters since that reset. "After retirement" means after at least 600 idle
core cycles, when idle slots have retired every stale word and cnt_gap is exact. The window run
carries T2 to T4 and the review_cases run T1 and T5 to T7, each checked against the counts below and
the frames that leave. T7 runs as nine fresh starts, with the touch 0 to 8 core cycles after the jump.

.. list-table::
   :header-rows: 1
   :widths: 14 12 38 36

   * - Case
     - Run
     - Inputs, in order
     - Expected
   * - T1, bound of the frame in reception
     - review_cases
     - Port 0 starts a 1,518-byte frame carrying 100 at time T. Port 4 starts a 64-byte frame
       carrying 100 at T + 20 ns, which ends first. Variant: port 4's frame carries 101.
     - 100 leaves once, from port 0 with egress_ts T. Passed 1, duplicate 1. Variant: 100 from
       port 0, then 101 from port 4, passed 2, duplicate 0. Without the bound of the frame in
       reception, port 4's copy is tested first.
   * - T2, numbers below the first
     - window
     - Port 0 drops 1,000 (bad FCS) and delivers 1,001 at T. Port 4 delivers 1,000 at T + 100 ns
       and 1,001 at T + 200 ns. Variant: port 4's 1,000 starts in the same nanosecond as port 0's
       1,001.
     - Only 1,001 leaves, from port 0. Passed 1, duplicate 2, late 0, gap 0 in both variants.
   * - T3, late after its gap
     - window
     - Both ports deliver 0, port 0 first. Port 0 drops 1 (bad FCS) and delivers 16,448 (word 257)
       at T. Port 4 delivers 1 at T + 50 ns, then 16,448.
     - 0 and 16,448 leave, both from port 0. After retirement, passed 2, duplicate 2, late 1,
       gap 127 (numbers 1 to 63 and the whole of word 1). Number 1 is counted as a gap and as late.
   * - T4, second jump over stale words
     - window
     - Both ports deliver 0, 6,400 (word 100) and 25,600 (word 400) back to back at line rate, then
       9,280 (word 145) and 9,279 (word 144), port 0's copy first each time. Variant: 700 idle
       cycles between 6,400 and 25,600.
     - 0, 6,400, 25,600 and 9,280 leave, all from port 0. After retirement, passed 4, duplicate 4,
       late 2, gap 9,278 in both variants (64 for each of words 1 to 99 and 101 to 144, and 63 for
       the rest of each of words 0 and 100).
   * - T5, bypass
     - review_cases
     - Ports 0 and 4 deliver 320 (word 5), port 0's copy at T, with port 4's copy tested in the slot
       after port 0's. Port 0 then drops 321 (bad FCS) and delivers 322 at T + 100 ns. Port 4
       delivers 321 at T + 150 ns and 322 at T + 200 ns.
     - 320 and 322 leave from port 0, then 321 from port 4. Passed 3, duplicate 2, gap 0. Without
       the bypass, port 4's 320 is tested on the filled word and writes it back, and 321 is dropped
       as a duplicate.
   * - T6, reset drops the pending write
     - review_cases
     - Both ports deliver 640 to 649 at line rate. core_rst_n is asserted for its minimum length in
       the cycle after the second copy of 649 is popped. After the fill, both ports deliver 704,
       then 650, then 651.
     - After the reset, 704 passes and 650 and 651 are duplicates on both ports. Passed 1,
       duplicate 5, gap 0 after retirement. If the write of 649 landed after the fill, 650 would
       pass.
   * - T7, touch after an idle retirement
     - review_cases
     - Both ports deliver 0, then port 0 delivers 6,400 (word 100), which leaves words 1 to 99
       stale. Ports 0 and 4 then deliver 100 (word 1, the lowest stale word), with the delay after
       6,400 swept from 0 to 8 core cycles over repetitions.
     - 0, 6,400 and 100 leave once each. Passed 3, duplicate 2, gap 0 after retirement, for every
       delay.

In T5 the number that shows a missing bypass must be tested behind H, because a number ahead of H
in the head's own word passes without a test. T7 relies on the idle slot before the touch retiring
word 1. The engine's scan retires stale words in slot order from wherever it stands when the jump
lands, so the case checks the counts for every delay, but it reaches a touch right after the
retirement of its own word only for some scan positions. The pipeline model covers that hazard for
every choice of word.
