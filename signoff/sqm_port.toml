# Port partition: implementation side of the sign-off configuration
include = "signoff/sqm_port.limits.toml"
design = "designs/sqm_port.json"

[files]
synth = "build/sqm_port/results/asap7/sqm_port/base/1_2_yosys.v"
odb = "build/sqm_port/results/asap7/sqm_port/base/6_final.odb"
gds = "build/sqm_port/results/asap7/sqm_port/base/6_final.gds"

[[mode]]
name = "fast"
sdc = ["constraints/sqm_port/fast.sdc"]

[[mode]]
name = "slow"
sdc = ["constraints/sqm_port/slow.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sqm_port/shift.sdc"]

# Partition budgets, derived from the top's in doc/plan.rst (boundary budgets). Each is the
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
