# Port partition: implementation side of the sign-off configuration
include = "signoff/sqm_port.limits.toml"
design = "designs/sqm_port.json"

[files]
synth = "build/sqm_port/results/asap7/sqm_port/base/1_2_yosys.v"
odb = "build/sqm_port/results/asap7/sqm_port/eco/6_final.odb"
gds = "build/sqm_port/results/asap7/sqm_port/eco/6_final.gds"

[[mode]]
name = "fast"
sdc = ["constraints/sqm_port/fast.sdc"]

[[mode]]
name = "slow"
sdc = ["constraints/sqm_port/slow.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sqm_port/shift.sdc"]

# Partition budgets, derived from the top's in the plan (boundary budgets). Each is the
# partition's share of its clock; the top keeps the rest.
[[timing.port]]
name = ["rx_data*", "rx_keep*", "rx_sop", "rx_eop", "rx_err", "rx_valid", "rx_ts*"]
modes = ["fast"]
input_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["rx_data*", "rx_keep*", "rx_sop", "rx_eop", "rx_err", "rx_valid", "rx_ts*"]
modes = ["slow"]
input_ns = [0.0, 1.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# FIFO writes against the forwarded clock on fifo_wclk: the macros' setup and hold plus the top's
# skew at the clock pin
[[timing.port]]
name = ["fifo_wen*", "fifo_waddr*", "fifo_wdata*"]
output_ns = [-0.1, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# The forwarded clock itself, and the asynchronous inputs, which set_max_delay bounds
[[timing.port]]
name = ["fifo_wclk"]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["core_rst_n", "rate_sel", "rate_apply"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Descriptor, bound and counter outputs on core_clk: the top's register sees 60% of the period
[[timing.port]]
name = ["desc_valid", "desc_seq*", "desc_feed*", "desc_ts*", "desc_addr*", "desc_len*", "bound_ts*", "bound_valid", "stat_ack", "stat_value*"]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Every other port: 40% of its clock
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[allow]]
what = "unread_input"
names = ["rx_keep[0]"]
reason = "lane 0 is valid on every word, so its keep bit carries nothing"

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
from = ["rx_rst_n"]
to = ["u_rx_reset.stages"]
reason = "asynchronous assertion, synchronous release in the rx domain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stages"]
reason = "asynchronous assertion, synchronous release in the core domain"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stages[1]", "u_rx_reset.stages[1]"]
reason = "each domain's reset is seen by the other side through a synchronizer, which shows not ready"

[[crossing]]
scheme = "synchroniser"
from = ["rate_sel", "rate_apply"]
reason = "static rate select and the apply pulse from the top's register file, held four pclk cycles"

[[crossing]]
scheme = "synchroniser"
from = ["fifo_rptr_gray"]
reason = "the FIFO's Gray read pointer from the top"

[[crossing]]
scheme = "synchroniser"
from = ["u_desc_fifo.read_code", "u_desc_fifo.read_count[3]", "u_desc_fifo.write_code", "u_desc_fifo.flush_done", "u_port_stats.ack", "u_port_stats.request", "u_rate_control.rate_work", "u_time_bound.ack", "u_time_bound.request"]
reason = "Gray pointers, request and acknowledge toggles, the flush flag and the working rate select"

[[crossing]]
scheme = "qualified"
from = ["u_time_bound.sent_ts", "u_time_bound.sent_count"]
to = ["u_time_bound.staged_ts", "u_time_bound.staged_count"]
reason = "held while the bound request is open, taken on its synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_port_stats.select", "u_port_stats.held"]
to = ["u_port_stats.held", "u_port_stats.stat_value"]
reason = "counter select and value, held across the request and acknowledge handshake"

[[crossing]]
scheme = "qualified"
from = ["u_desc_fifo.restart_entry"]
to = ["u_frame_writer.frame_start", "u_frame_writer.hold"]
reason = "stable once the flush ends, read only after the synchronized flush flag"

[[crossing]]
scheme = "qualified"
from = ["u_desc_fifo.g_entry[*].value"]
to = ["u_desc_fifo.head_addr", "u_desc_fifo.head_feed", "u_desc_fifo.head_len", "u_desc_fifo.head_seq", "u_desc_fifo.head_ts"]
reason = "descriptor FIFO words, read behind the synchronized Gray write pointer"
