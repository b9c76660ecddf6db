=====================
Piddock-SQM interface
=====================

Piddock-SQM has four interfaces at its edges: eight PCS receive ports, one 128-bit egress port, an
APB3 register port, and the clock, reset and scan pins. Inside, each ``sqm_port`` partition talks to
the top through a FIFO write port, a descriptor port, a counter port, a rate select and its merge
bound. This document gives what is seen at all of them, fully enough to verify from. The design, the
window rules and the reset rules are in the Piddock-SQM design and plan.


sqm_top ports
=============

In the table p is 0 to 7. The clock "rx p" is the clock that port p's rate select chooses
(rxP_fast_clk in FAST, rxP_slow_clk in SLOW).

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 14 46

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - core_clk
     - in
     - 1
     -
     - core clock, 937.5 MHz
   * - core_rst_n
     - in
     - 1
     - async
     - core reset, active low, at least 40 ns
   * - pclk
     - in
     - 1
     -
     - APB clock, 100 MHz
   * - presetn
     - in
     - 1
     - async
     - APB reset, active low, at least 50 ns
   * - scan_clk
     - in
     - 1
     -
     - scan shift clock, 100 MHz
   * - scan_mode
     - in
     - 1
     - static
     - 1 routes scan_clk through every clock mux and holds the reset synchronizers released
   * - scan_en
     - in
     - 1
     - scan_clk
     - shift enable, also the test enable of every clock gate
   * - scan_in[19:0]
     - in
     - 20
     - scan_clk
     - [2p+c] is chain c of partition p, [18:16] the top's core_clk chains, [19] its pclk chain
   * - scan_out[19:0]
     - out
     - 20
     - scan_clk
     - as scan_in
   * - rxP_fast_clk
     - in
     - 1
     -
     - 805.664 MHz from port p's 25GBASE-R PCS
   * - rxP_slow_clk
     - in
     - 1
     -
     - 322.266 MHz from port p's 10GBASE-R PCS
   * - rxP_rst_n
     - in
     - 1
     - async
     - port p's rx reset, active low, at least 24 ns
   * - rxP_data[31:0]
     - in
     - 32
     - rx p
     - four bytes of the frame, lane i in bits 8i+7 to 8i
   * - rxP_keep[3:0]
     - in
     - 4
     - rx p
     - valid lanes, 1111 except on the EOP word
   * - rxP_sop
     - in
     - 1
     - rx p
     - first word of a frame
   * - rxP_eop
     - in
     - 1
     - rx p
     - last word of a frame
   * - rxP_err
     - in
     - 1
     - rx p
     - PCS error on this word, drops the frame
   * - rxP_valid
     - in
     - 1
     - rx p
     - qualifies the word
   * - rxP_ts[47:0]
     - in
     - 48
     - rx p
     - arrival time in ns, common to all ports, sampled on the SOP word
   * - egress_data[127:0]
     - out
     - 128
     - core_clk
     - 16 bytes of the frame, byte j in bits 8j+7 to 8j
   * - egress_keep[15:0]
     - out
     - 16
     - core_clk
     - valid bytes, all ones except on the EOP word
   * - egress_sop
     - out
     - 1
     - core_clk
     - first word of a frame
   * - egress_eop
     - out
     - 1
     - core_clk
     - last word of a frame
   * - egress_ts[47:0]
     - out
     - 48
     - core_clk
     - the frame's timestamp, constant over the frame
   * - egress_port[2:0]
     - out
     - 3
     - core_clk
     - the port the frame came from, constant over the frame
   * - egress_valid
     - out
     - 1
     - core_clk
     - a word is offered
   * - egress_ready
     - in
     - 1
     - core_clk
     - the neighbour takes the word
   * - apb_psel
     - in
     - 1
     - pclk
     - APB3 select
   * - apb_penable
     - in
     - 1
     - pclk
     - APB3 access phase
   * - apb_pwrite
     - in
     - 1
     - pclk
     - 1 for a write
   * - apb_paddr[11:0]
     - in
     - 12
     - pclk
     - byte address, bits 1 and 0 ignored
   * - apb_pwdata[31:0]
     - in
     - 32
     - pclk
     - write data
   * - apb_prdata[31:0]
     - out
     - 32
     - pclk
     - read data, 0 on writes
   * - apb_pready
     - out
     - 1
     - pclk
     - high in the third cycle of the access phase (two wait states), low while the APB interface is
       in reset
   * - apb_pslverr
     - out
     - 1
     - pclk
     - 1 on an access to an unmapped address


sqm_port ports
==============

The partition has one parameter, DESC_DEPTH (even, 12 to 20), which the top does not override. "rx"
is the partition's muxed rx clock.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - rx_fast_clk
     - in
     - 1
     -
     - 25 Gb/s PCS clock
   * - rx_slow_clk
     - in
     - 1
     -
     - 10 Gb/s PCS clock
   * - rx_rst_n
     - in
     - 1
     - async
     - rx reset, active low
   * - rx_data
     - in
     - 32
     - rx
     - as rxP_data
   * - rx_keep
     - in
     - 4
     - rx
     - as rxP_keep
   * - rx_sop, rx_eop, rx_err, rx_valid
     - in
     - 1 each
     - rx
     - as rxP_sop, rxP_eop, rxP_err, rxP_valid
   * - rx_ts
     - in
     - 48
     - rx
     - as rxP_ts
   * - core_clk
     - in
     - 1
     -
     - core_clk_int from the top (scan_clk in shift mode)
   * - core_rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - scan_clk, scan_mode, scan_en
     - in
     - 1 each
     -
     - as at the top
   * - scan_in
     - in
     - 2
     - scan_clk
     - bit 0 the rx chain, bit 1 the core_clk chain
   * - scan_out
     - out
     - 2
     - scan_clk
     - tied low in the RTL, chains stitched in layout
   * - fifo_wclk
     - out
     - 1
     -
     - the muxed rx clock, forwarded to the two FIFO macros
   * - fifo_wen
     - out
     - 2
     - fifo_wclk
     - bit h writes half h of entry fifo_waddr
   * - fifo_waddr
     - out
     - 7
     - fifo_wclk
     - entry being written
   * - fifo_wdata
     - out
     - 64
     - fifo_wclk
     - eight frame bytes, the earliest in bits 7 to 0
   * - fifo_rptr_gray
     - in
     - 8
     - core_clk
     - read pointer of the frame FIFO, binary-reflected Gray code of an 8-bit entry count
   * - desc_valid
     - out
     - 1
     - core_clk
     - a descriptor is shown, registered
   * - desc_pop
     - in
     - 1
     - core_clk
     - takes the descriptor shown if desc_valid is high in the same cycle, may be high in
       consecutive cycles
   * - desc_seq
     - out
     - 32
     - core_clk
     - sequence number
   * - desc_feed
     - out
     - 16
     - core_clk
     - feed ID
   * - desc_ts
     - out
     - 48
     - core_clk
     - SOP timestamp
   * - desc_addr
     - out
     - 7
     - core_clk
     - first FIFO entry of the frame
   * - desc_len
     - out
     - 11
     - core_clk
     - bytes stored, L - 4
   * - rate_sel
     - in
     - 1
     - async
     - 0 selects FAST (rx_fast_clk), 1 selects SLOW (rx_slow_clk)
   * - rate_apply
     - in
     - 1
     - async
     - level pulse, at least four pclk cycles high, loads rate_sel on its rising edge
   * - stat_sel
     - in
     - 4
     - core_clk
     - counter to read, stable while stat_req is high
   * - stat_req
     - in
     - 1
     - core_clk
     - four-phase request
   * - stat_ack
     - out
     - 1
     - core_clk
     - four-phase acknowledge
   * - stat_value
     - out
     - 32
     - core_clk
     - counter value, stable while stat_ack is high
   * - bound_ts
     - out
     - 48
     - core_clk
     - the last time bound published on the core side
   * - bound_valid
     - out
     - 1
     - core_clk
     - bound_ts may be used as the port's bound


Frames
======

PCS words
---------

A word is 32 bits. Byte lane i is rx_data[8i+7:8i] and carries frame byte 4k+i of word k, so the
first byte on the wire is lane 0 of the SOP word. rx_valid qualifies a word and may be low between the
words of a frame. From release 1.1 a frame whose words stop for longer than the PCS's own gaps can
be taken for a stopped clock (the plan's section FEED_HOLD windows). rx_sop marks the first word and rx_eop the last, and both on one word is legal (it
is a runt). rx_keep is 1111 on every word but the EOP word, where it is 0001, 0011, 0111 or 1111.
The PCS must not send other keep values, and the outcome for them is not specified. rx_keep[0] is
not used, because lane 0 is valid on every word. rx_ts is taken from the SOP word.

Words while no frame is open are ignored. An SOP while a frame is open ends the open frame, which is
dropped as rx_err, and starts a new one. A frame's length L counts every byte including the 4-byte
FCS, L = 4 (words - 1) + (bytes in the EOP word). The word count saturates, so any frame longer than
1,518 bytes is oversize.

Sequenced frames
----------------

A frame is sequenced when these bytes match. Nothing else is checked (no IP checksum, addresses,
ports or lengths).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Bytes
     - Word, lanes
     - Value
     - Meaning
   * - 12, 13
     - 3, lanes 0 and 1
     - 0x08, 0x00
     - EtherType IPv4
   * - 14
     - 3, lane 2
     - 0x45
     - IPv4, IHL 5
   * - 23
     - 5, lane 3
     - 17
     - protocol UDP
   * - 42, 43
     - 10, lanes 2 and 3
     - feed ID
     - big-endian, byte 42 is the MSB
   * - 44 to 47
     - 11, lanes 0 to 3
     - sequence number
     - big-endian, byte 44 is the MSB

For example, feed 2 with sequence number 100,000 (0x000186A0) arrives with rx_data[31:16] = 0x0200
in word 10 and rx_data = 0xA0860100 in word 11. The descriptor then shows desc_feed = 0x0002 and
desc_seq = 0x000186A0.

FCS
---

The FCS is the IEEE 802.3 CRC-32 in its reflected form with initial value 0xFFFFFFFF. A frame is
good when the register holds 0xDEBB20E3 after every byte including the FCS. Equivalently, if C is the
complement of the CRC over bytes 0 to L-5, byte L-4 is C[7:0] and byte L-1 is C[31:24]. The FCS is
stripped: desc_len = L - 4 (60 to 1,514 bytes), and the FCS bytes are not counted.

Drop reasons
------------

A frame is dropped in the partition for the first of these reasons, and only that reason is counted.

.. list-table::
   :header-rows: 1
   :widths: 8 18 54 20

   * - Order
     - Reason
     - Condition
     - Partition counter
   * - 1
     - rx_err
     - rx_err on any word of the frame, or an SOP before its EOP
     - 6 drop_rx_err
   * - 2
     - runt
     - L < 64
     - 3 drop_runt
   * - 3
     - oversize
     - L > 1,518
     - 4 drop_oversize
   * - 4
     - fcs
     - bad CRC
     - 2 drop_fcs
   * - 5
     - unsequenced
     - a byte of the table above does not match
     - 5 drop_unsequenced
   * - 6
     - fifo_full
     - an entry that holds stored bytes found no free space
     - 7 drop_fifo_full
   * - 7
     - desc_full
     - the descriptor FIFO is full at the EOP
     - 8 drop_desc_full
   * - 8
     - not_ready
     - the core side is in reset or not yet aligned after it
     - 9 drop_not_ready

A frame that starts while the core side is not ready writes nothing and is not checked for FIFO
space, so it counts as not_ready unless one of the first five reasons applies. A frame whose EOP
comes in the two or three rx cycles before the partition sees a core reset can count as fifo_full or
desc_full instead, because the read pointers jump to zero then. An SOP that cuts off an open frame
and is itself a one-word frame with rx_err ends two frames in one cycle, and drop_rx_err steps by
two.

A good frame counts in frames_ok and adds L - 4 to bytes_ok. Frames that arrive while the rx domain
is in reset, or held after it, are ignored and not counted. Whether a frame is ignored is decided
when its SOP word reaches the writer, four rx cycles after the pins, and a frame that starts while
the writer is held is ignored to its end, even when the hold ends inside it or an SOP cuts it off.

At the top a descriptor is dropped for the first of these reasons and counted in its feed's
counters: disabled (the feed is disabled, or the port is disabled or in reset), mismatch (desc_feed
differs from FEED_ID), late, duplicate. The last two come from the window rules.

Frame FIFO writes
-----------------

A frame starts at an entry boundary and takes ceil((L - 4) / 16) entries (4 for a 64-byte frame, 95
for 1,518 bytes). Entry bytes 0 to 7 go to half 0 and bytes 8 to 15 to half 1. Each half is written
once, half 0 before half 1, at most one half every two rx cycles. The EOP word holds only FCS bytes,
so a half that would hold nothing else is not written, and no entry beyond the stored length is ever
written. FCS bytes that share a half with stored bytes are written but not counted. The writer
checks every entry against the synchronized fifo_rptr_gray before its first half and writes only
entries that are free. A dropped frame leaves the next frame starting where it started.

The first entry and the stored length travel in the descriptor. The next frame starts in the entry
after the last one that holds a stored byte.


Egress
======

A frame leaves as ceil((L - 4) / 16) words. Byte j of word w is egress_data[8j+7:8j] and is stored
byte 16w + j. egress_keep is all ones except on the EOP word, where it is contiguous from bit 0. A
64-byte frame, for example, leaves as four words with egress_keep = 0x0FFF on the last. egress_sop is
high on the first word and egress_eop on the last, and egress_ts and egress_port are the frame's
timestamp and port on every word. Frames leave in timestamp order across all ports, ties to the
lower port. An inactive port (its PORT_ENABLE bit 0, or in rx reset) bounds the merge only with the
frames that it has already committed, so younger frames of other ports can leave while it receives,
and its descriptor heads are popped at once and dropped as disabled. Once it becomes active, its
frames older than the newest granted frame are dropped and counted as late (feed counter 2), up to
its first one that is not older. For example, a frame that port 0 is receiving when PORT_ENABLE
enables it (written and applied), and that is older than frames already sent, is dropped as late and
never sent out of order. After a timeout or an enable, a frame of the returning port with the same
timestamp as the last granted frame can leave after it although its port is lower. In release 1.0 a
frame could leave out of order after a MERGE_HOLD timeout. From release 1.1 such a frame is dropped
and counted as late instead, for MERGE_HOLD of 6 or more (plan, section Late test).

A word is transferred in a cycle in which egress_valid and egress_ready are both high. Once
egress_valid is high, it and every data and sideband output hold until the transfer. egress_valid
does not depend on egress_ready in the same cycle. Inside a frame egress_valid does not fall, so each
word from the SOP to the EOP is offered in the cycle after the previous one is taken. Between frames
egress_valid may be low for any number of cycles.

egress_ready may change in any cycle and may stay low for any time. There is no timeout. While it is
low, frames wait in their FIFOs, and once those fill, new frames are dropped as fifo_full or
desc_full. egress_valid, egress_keep, egress_sop, egress_eop and egress_port are 0 from the second
core_clk edge of a core reset until the first word is offered, while egress_data and egress_ts have
no reset value and are meaningful only with egress_valid. A core reset ends the stream at that edge,
possibly inside a frame, so the neighbour must treat core_rst_n as a reset of the interface.
EGRESS_FRAMES counts a frame when its EOP word is transferred.


Partition interfaces
====================

Descriptor port
---------------

desc_valid and desc_* show the oldest descriptor that has crossed into core_clk, and they are
registered. A pop in a cycle with desc_valid high takes the descriptor shown in that cycle and
commits its frame. A pop in a cycle with desc_valid low does nothing. After a pop the next
descriptor, if there is one, is shown from the next cycle, so pops may come in consecutive cycles.
desc_valid falls without a pop only when the rx reset is seen on core_clk (the flush) or in a core
reset. Up to DESC_DEPTH + 1 descriptors wait unpopped, DESC_DEPTH in the FIFO and the one shown. The
descriptor pointers cross in an offset Gray code and change in one bit per step.

FIFO read pointer
-----------------

fifo_rptr_gray counts the entries that the top has read or freed, modulo 256, and the entry index is
the low seven bits of its binary value. It is registered and changes by at most one step per core
cycle. It returns to zero with the top's core reset.

Time bound
----------

In the rx domain the bound is the SOP timestamp of a frame committed in the previous cycle, else
the SOP timestamp of the frame open at the writer, else the timestamp that came with the word now at
the writer (rx_ts as it was four rx cycles earlier). It crosses through a toggle handshake with the
descriptor write pointer captured at the same moment, and the core side publishes it once its
synchronized write pointer has reached the captured one. bound_ts holds the last published bound.
bound_valid is high once a bound that arrived after the last rx reset has been published, stays high
while a newer bound waits for its pointer, and is low while the rx reset is seen.

Counter port
------------

The core side raises stat_req with stat_sel stable, and the partition registers stat_sel when the
request starts. The rx side copies the selected counter into a hold register and raises its
acknowledge. The core side drives stat_value from the hold register and raises stat_ack, and
stat_value stays stable while stat_ack is high. When stat_req falls, stat_ack falls. stat_ack stays
high until then even if an rx reset drops the rx side's acknowledge, and a new request waits until
the previous stat_ack has fallen. A partition whose rx domain is in reset answers after it leaves
reset, with the counters at zero. A partition whose rx clock is stopped does not answer.

When presetn withdraws a read, the top drops stat_req at once, even if stat_ack has not risen,
because a partition in rx reset or with its rx clock stopped may never answer. The top starts its
next read, of any port, once that partition has dropped stat_ack and 32 core_clk cycles have
passed. The 32 cycles cover an acknowledge still on its way back from a running rx side at SLOW
(five rx cycles and five core_clk cycles), and the partition takes a new request only once its old
acknowledge is seen low.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - stat_sel
     - Counter
     - Counts
   * - 0
     - frames_ok
     - good frames whose descriptor was written
   * - 1
     - bytes_ok
     - L - 4 for each good frame
   * - 2
     - drop_fcs
     - frames dropped for a bad CRC
   * - 3
     - drop_runt
     - frames shorter than 64 bytes
   * - 4
     - drop_oversize
     - frames longer than 1,518 bytes
   * - 5
     - drop_unsequenced
     - frames that are not sequenced
   * - 6
     - drop_rx_err
     - frames with rx_err or cut off by an SOP
   * - 7
     - drop_fifo_full
     - frames that found the frame FIFO full
   * - 8
     - drop_desc_full
     - frames that found the descriptor FIFO full
   * - 9
     - drop_not_ready
     - frames that started while the core side was in reset or not aligned
   * - 10 to 15
     -
     - read 0

Every counter is 32 bits, wraps, and returns to zero with the rx reset.

Rate select
-----------

The partition loads rate_sel into its working rate select on each rising edge of rate_apply, also
while one of its domains alone is in reset, and follows rate_sel while its core and rx resets are
both asserted. rate_sel must be stable from three core cycles before rate_apply rises until
rate_apply falls. A rate change is made only with traffic stopped on that port.


Registers
=========

The registers are APB3, 32 bits wide, at byte addresses. Bits 1 and 0 of apb_paddr are ignored. An
access takes two wait states. The interface registers psel, penable, pwrite, paddr and pwdata at
the pins, decodes the access from that copy in the second access cycle, and raises apb_pready in the
third, with apb_prdata and apb_pslverr driven in that cycle only. The APB interface is in reset from
the second rising pclk edge after presetn falls until the third after it rises, and apb_pready is
low throughout. An access whose setup phase falls inside the reset, such as one started in the first
pclk cycle after presetn rises, waits with apb_pready low until the reset has ended and is then
answered as usual. No write takes effect while apb_pready is low. apb_pslverr is 1 on a read or
write of an unmapped address. A write to a read-only register is ignored without an error, and a
read of CMD returns 0. Unused bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 16 18 9 12 45

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ID
     - RO
     - 0x53514D01
     - identifies the block
   * - 0x004
     - STATUS
     - RO
     - 0
     - busy bits, below
   * - 0x008
     - CMD
     - WO
     -
     - commands, below
   * - 0x010
     - RATE_SEL
     - RW
     - 0x00
     - bit p = 1 selects SLOW for port p. Drives rate_sel directly.
   * - 0x014
     - PORT_ENABLE
     - RW
     - 0xFF
     - bit p enables port p. Shadow.
   * - 0x018
     - FEED_ENABLE
     - RW
     - 0xF
     - bit f enables feed f. Shadow.
   * - 0x01C
     - MERGE_HOLD
     - RW
     - 2048
     - [15:0] merge timeout in core cycles, 0 turns it off. Shadow.
   * - 0x020 + 4f
     - FEED_ID[f]
     - RW
     - f
     - [15:0] feed ID expected on feed f. Shadow.
   * - 0x030
     - FEED_HOLD
     - RW
     - 0x04D001F0
     - [11:0] feed-order timeout in core cycles for a port at FAST, [27:16] for a port at SLOW, 0
       turns it off for that rate (reset 496 and 1,232). Shadow. From release 1.1.
   * - 0x040
     - STAT_SEL
     - RW
     - 0
     - [3:0] partition counter, [6:4] port. A write starts a counter read.
   * - 0x044
     - STAT_VALUE
     - RO
     - 0
     - result of the last completed counter read
   * - 0x100 + 0x20f + 4k
     - FEED_CNT[f][k]
     - RO
     - 0
     - snapshot of feed f's counter k, below
   * - 0x200 + 4p
     - MERGE_TIMEOUTS[p]
     - RO
     - 0
     - snapshot of port p's merge timeouts
   * - 0x220 + 4p
     - FEED_TIMEOUTS[p]
     - RO
     - 0
     - [15:0] snapshot of port p's feed-order timeouts. From release 1.1.
   * - 0x240
     - EGRESS_FRAMES
     - RO
     - 0
     - snapshot of the frames sent

Every other address is unmapped, including 0x118 and 0x11C in each feed's group.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Bit
     - Field
     - Meaning
   * - STATUS[0]
     - core apply busy
     - an APPLY_CORE is running
   * - STATUS[1]
     - rate apply busy
     - set for eight pclk cycles after APPLY_RATE
   * - STATUS[2]
     - snapshot busy
     - a SNAPSHOT is running
   * - STATUS[3]
     - stat read busy
     - a counter read is running
   * - STATUS[11:8]
     - fill busy
     - feed f's bank fill is running (synchronized to pclk)
   * - CMD[0]
     - APPLY_CORE
     - copies the shadows into the core_clk working copies
   * - CMD[1]
     - APPLY_RATE
     - drives rate_apply high for four pclk cycles
   * - CMD[2]
     - SNAPSHOT
     - copies every core counter into the snapshot registers

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - k
     - Feed counter
     - Counts
   * - 0
     - passed
     - numbers passed to the merge
   * - 1
     - duplicate
     - copies of a number already seen
   * - 2
     - late
     - numbers older than the window
   * - 3
     - gap
     - numbers that left the window unseen
   * - 4
     - mismatch
     - descriptors whose feed ID differs from FEED_ID
   * - 5
     - disabled
     - descriptors of a disabled feed, or of a port that is disabled or in reset

Every core counter is 32 bits, except FEED_TIMEOUTS at 16, wraps, and returns to zero with the core reset.

Apply, snapshot and counter reads
---------------------------------

The shadows live on pclk. APPLY_CORE copies all of them into the core_clk working copies in one core
cycle through a four-phase handshake, and the shadows do not move while its request is high. The
working copies return to the shadows' reset values on a core reset, and presetn does not touch them.
APPLY_RATE raises rate_apply for four pclk cycles and keeps STATUS[1] set for eight. RATE_SEL drives
rate_sel all the time, so a port follows a RATE_SEL write at once only while its core and rx resets
are both asserted.

SNAPSHOT copies every feed counter, every merge and feed-order timeout count and the egress frame count in one core
cycle through a four-phase handshake. The snapshot registers belong to core_clk and keep their values
until the next snapshot, through a core reset as well. They read 0 while STATUS[2] is set and before
the first snapshot that completes after presetn.

A STAT_SEL write starts a four-phase handshake into core_clk, which reads the selected counter of the
selected partition through its counter port. STATUS[3] is set until the value is in STAT_VALUE. A
read of a port held in rx reset, or with its rx clock stopped, waits with STATUS[3] set until the
port answers or presetn withdraws the read. A withdrawn read does not block later reads of any
port.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Situation
     - Outcome
   * - A and B copies of one number at the two heads of a feed
     - The feed tests them in timestamp order, ties to port A. The first passes and the second is a
       duplicate.
   * - Two heads of a feed, the older one's verdict queue full
     - Both wait. The younger head never goes first.
   * - A head that the engine has decided to pop, flushed before the pop
     - The engine takes a head only if desc_valid is high in the pop cycle. Nothing is tested or
       counted, and the slot serves as an idle slot.
   * - One port of an enabled feed disabled or in reset, or the feed disabled
     - The feed order does not apply. Each head is popped as soon as its verdict queue has room.
   * - An active port whose PCS clock stops
     - Its bound stays at its last value. Once the feed's other port has a head waiting on it for
       FEED_HOLD cycles (the limit of the port's rate), the port is left out of its feed and of the
       merge, FEED_TIMEOUTS counts the event, and the other port's frames flow again. The port returns
       when its bound changes or a descriptor head appears, and its descriptors older than the newest
       granted frame are dropped and counted as late up to its first one that is not older. Without
       traffic on the other port only the merge leaves the port out, after MERGE_HOLD cycles, with the
       same late test. In release 1.0 the other port was held until software disabled the port or
       held it in reset.
   * - A pop and a flush of the descriptor FIFO in one cycle
     - A pop with desc_valid high in that cycle commits the descriptor shown. The flush then discards
       only the descriptors behind it, and the writer restarts after the popped frame.
   * - A descriptor of a port in reset, popped by the top before the partition flushes it
     - Dropped and counted as disabled. Which unpopped descriptors are counted this way and which are
       flushed uncounted is free.
   * - A descriptor of a disabled feed whose feed ID also mismatches
     - Counted as disabled.
   * - Two bank accesses to one word in consecutive slots
     - The second test reads the first one's result through the bypass. No order is free.
   * - An idle-slot retirement and a descriptor on a stale slot
     - They never share a slot. A descriptor retires its own stale slot, and only a slot without a
       bank access retires another.
   * - A descriptor on a word that the idle slot before it has just retired
     - It reads the zero word through the bypass and finds its slot no longer stale.
   * - A feed enabled again while a fill runs
     - A second fill follows the first.
   * - A fill that starts while slots are still stale
     - The stale slots are cleared without being counted as gaps. This needs an enable within about
       500 cycles of a jump.
   * - Equal timestamps at the merge
     - The lower port goes first, for heads and for bounds alike.
   * - A shadow written while its apply is busy (STATUS[0], or STATUS[1] for RATE_SEL)
     - The write is ignored and the register keeps its value. Software reads STATUS before writing.
   * - A command written while its own busy bit is set
     - That command is ignored. Other commands in the same write whose busy bits are clear start.
   * - A STAT_SEL write while STATUS[3] is set
     - The write is ignored. STAT_SEL keeps the selection of the running read and no new read starts.
   * - Counters counting while a snapshot is taken
     - The snapshot holds each count up to the cycle before its capture edge. A count made at the
       capture edge is in the next snapshot.
   * - A partition counter counting while it is read
     - The rx side copies the counter at one rx edge. A count made at that edge is in the next read.
   * - presetn during an APPLY_CORE
     - The working copies end with all the old values or all the new ones, never a mix. Which is
       not defined, and software must not do this.
   * - presetn during an APPLY_RATE
     - Each port ends at its old or its new rate, and the ports need not agree. Software must not do
       this.
   * - presetn during a SNAPSHOT or a counter read
     - The read is withdrawn. STAT_VALUE returns to 0, and a later read never returns the old value.
       A counter read that waits on a port in rx reset or with its rx clock stopped is withdrawn in
       the same way, and the next read of any port starts once that partition has dropped stat_ack
       and 32 core_clk cycles have passed (section Counter port).
   * - An APPLY_CORE or SNAPSHOT before or during a core reset
     - It completes after the core reset ends.
   * - An APB access in the first cycle after presetn rises
     - apb_pready stays low until the interface is out of reset, and the access then completes after
       its two wait states.
   * - egress_ready low
     - The output word and its sideband hold. There is no timeout, and no port is timed out by
       MERGE_HOLD while the egress still has granted reads to issue.
   * - A port disabled or reset while it holds passed verdicts
     - Its committed frames still bound the merge and are sent in order.
   * - A frame whose SOP word reaches the writer in the cycle in which the hold after an rx reset
       ends
     - The frame is ignored to its end. Counting starts with the first SOP word that reaches the
       writer after that cycle.
   * - A rate change while traffic runs on the port
     - Not allowed. Frames on that port around the switch can be lost or counted as errors.
   * - The writer and the top on one FIFO entry
     - Never. The writer writes only free entries and the top reads only committed frames.
