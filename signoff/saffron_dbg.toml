include = ["signoff/saffron_dbg.limits.toml", "signoff/saffron_dbg.common.toml", "signoff/saffron_dbg.power.toml"]
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/backend/final.odb"
gds = "build/backend/final.gds"
