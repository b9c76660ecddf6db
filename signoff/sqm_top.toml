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
