# Port partition: implementation side of the sign-off configuration
include = "signoff/sqm_port.limits.toml"
design = "designs/sqm_port.json"

[files]
synth = "build/sqm_port/results/asap7/sqm_port/base/1_synth.v"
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

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
