include = "signoff/trc_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/trc_top/1_synth.v"
odb = "build/trc_top/6_final.odb"
gds = "build/trc_top/6_final.gds"

[[mode]]
name = "full"
sdc = ["sdc/trc_top.full.sdc"]

[[mode]]
name = "low"
sdc = ["sdc/trc_top.low.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/trc_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "trc_port"
lef = "build/trc_port/trc_port.lef"
gds = "build/trc_port/6_final.gds"
lib = { slow = "build/trc_port/trc_port.full.SS.lib", fast = "build/trc_port/trc_port.full.FF.lib" }
