# Top: implementation side of the sign-off configuration
include = "signoff/sqm_top.limits.toml"
design = "designs/sqm_top.json"
patience = 4

[files]
synth = "build/sqm_top/results/asap7/sqm_top/base/1_synth.v"
odb = "build/sqm_top/results/asap7/sqm_top/base/6_final.odb"
gds = "build/sqm_top/results/asap7/sqm_top/base/6_final.gds"

[[mode]]
name = "fast"
sdc = ["constraints/sqm_top/fast.sdc"]

[[mode]]
name = "slow"
sdc = ["constraints/sqm_top/slow.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sqm_top/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
