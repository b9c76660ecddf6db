# Top: implementation side of the sign-off configuration
include = "signoff/sqm_top.limits.toml"
design = "designs/sqm_top.json"
patience = 4

[files]
synth = "build/sqm_top/results/asap7/sqm_top/base/1_2_yosys.v"
odb = "build/sqm_top/results/asap7/sqm_top/eco/6_final.odb"
gds = "build/sqm_top/results/asap7/sqm_top/eco/6_final.gds"

[[mode]]
name = "fast"
sdc = ["constraints/sqm_top/fast.sdc"]

[[mode]]
name = "slow"
sdc = ["constraints/sqm_top/slow.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sqm_top/shift.sdc"]

# The hardened partition, from its own flow; the bench simulates its RTL
[[macro]]
name = "sqm_port"
lef = "build/sqm_port/views/sqm_port.lef"
gds = "build/sqm_port/results/asap7/sqm_port/eco/6_final.gds"
lib = { slow = "build/sqm_port/views/sqm_port_slow.lib", typical = "build/sqm_port/views/sqm_port_typical.lib", fast = "build/sqm_port/views/sqm_port_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Scan chains are stitched after placement, so the RTL's scan_out ports are tied low and its scan_in
# ports unread; functional mode holds scan_en and scan_mode low.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after placement"


# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stages"]
reason = "asynchronous assertion, synchronous release in the core domain"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_pclk_reset_sync.stages"]
reason = "asynchronous assertion, synchronous release in the APB domain"

[[crossing]]
scheme = "synchroniser"
from = ["rx*_rst_n"]
to = ["u_rx_reset_sync.meta"]
reason = "a port counts as in reset at the top until its release has passed a two-stage synchronizer into core_clk"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx*_rst_n"]
to = ["u_port[*].u_partition.core_rst_n", "u_port[*].u_partition.rx_rst_n"]
reason = "each pin feeds only the partition's own reset synchronizer (u_core_reset, u_rx_reset) through buffers. The top cannot see inside the macro, and the partition's own crossings check verifies it"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.apply_request", "u_apb.snapshot_request", "u_apb.counter_request", "u_apb.apply_ack", "u_apb.snapshot_ack", "u_apb.counter_ack", "u_tas[*].u_engine.fill_busy"]
reason = "four-phase requests and acknowledges of APPLY_CORE, SNAPSHOT and the counter read, and the bank fill flags shown in STATUS"

[[crossing]]
scheme = "qualified"
from = ["u_apb.port_enable_shadow", "u_apb.feed_enable_shadow", "u_apb.merge_hold_shadow", "u_apb.feed_id_shadow", "u_apb.feed_hold_fast_shadow", "u_apb.feed_hold_slow_shadow"]
to = ["u_apb.port_enable", "u_apb.feed_enable", "u_apb.merge_hold", "u_apb.feed_id", "u_apb.feed_hold_fast", "u_apb.feed_hold_slow"]
reason = "shadows that do not move while the APPLY_CORE request is high, copied on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.counter_select"]
to = ["u_apb.counter_port", "u_apb.stat_sel", "u_apb.stat_req"]
reason = "STAT_SEL, held until the counter read is acknowledged, taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.counter_hold"]
to = ["u_apb.counter_value"]
reason = "partition counter value, held on core_clk until the next read, loaded into STAT_VALUE on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_apb.snapshot_feed", "u_apb.snapshot_timeouts", "u_apb.snapshot_feed_timeouts", "u_apb.snapshot_egress"]
to = ["u_apb.apb_prdata"]
reason = "snapshot registers change only while a snapshot is busy, and the read select follows the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.rate_sel"]
to = ["u_apb.u_rate_sync.meta"]
reason = "RATE_SEL into core_clk for the feed-order timeout's choice of limit; it changes only with traffic stopped on the port, so each bit is synchronized on its own"

[[crossing]]
scheme = "other"
from = ["u_apb.rate_sel", "u_apb.rate_apply"]
to = ["u_port[*].u_partition.rate_sel", "u_port[*].u_partition.rate_apply"]
reason = "RATE_SEL and the four-cycle rate_apply pulse go straight from their flops to two-stage synchronizers inside each partition (u_rate_control), which the partition's own crossings check verifies"

[[crossing]]
scheme = "other"
from = ["u_fifo_read[*].u_reader.fifo_rptr_gray", "u_fifo_read[*].u_reader.release_ptr"]
to = ["u_port[*].u_partition.fifo_rptr_gray"]
reason = "registered Gray read pointer that moves one entry a cycle at most, sent straight to the partition's two-stage synchronizer in the frame writer, which its own crossings check verifies. Synthesis shares bit 7 with release_ptr[7], which holds the same value"

[[crossing]]
scheme = "other"
from = ["u_port[*].u_partition.fifo_wen", "u_port[*].u_partition.fifo_waddr", "u_port[*].u_partition.fifo_wdata"]
to = ["u_frame_fifo[*].u_half[*].u_ram.u_macro.wen_in", "u_frame_fifo[*].u_half[*].u_ram.u_macro.waddr_in", "u_frame_fifo[*].u_half[*].u_ram.u_macro.wdata_in"]
reason = "the write port and its data share one clock. fifo_wclk is the partition's muxed rx clock, which also launches the write outputs, and the SDC times them against the generated write clock of each mode. Only the rate mux inside the macro makes the outputs look like a domain of their own"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are decoded on word addresses and none reaches above bit 27 (FEED_HOLD's SLOW limit is bits 27 to 16), so paddr[1:0] and pwdata[31:28] carry nothing"
