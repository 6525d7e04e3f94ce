include = "signoff/trc_port.limits.toml"
design = "designs/trc_port.json"
patience = 2

[files]
synth = "build/trc_port/1_synth.v"
odb = "build/trc_port/6_final.odb"
gds = "build/trc_port/6_final.gds"

[[mode]]
name = "full"
sdc = ["sdc/trc_port.full.sdc"]

[[mode]]
name = "low"
sdc = ["sdc/trc_port.low.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/trc_port.shift.sdc"]
