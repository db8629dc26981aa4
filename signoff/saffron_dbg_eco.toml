include = ["signoff/saffron_dbg.limits.toml", "signoff/saffron_dbg.common.toml"]
design = "build/eco/src/design.json"

[files]
synth = "build/eco/synth.v"
odb = "build/eco/final.odb"
gds = "build/eco/final.gds"

# METAL-ONLY CHANGE ON RELEASE 1.2
[frozen]
start = "build/backend/final.odb"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline", "ports"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"]
reason = "release 1.3 is a metal ECO on the routed database of release 1.2: every cell keeps its place, size and clock, the ports, pins and outline stay as they are, and only the wiring of the nets that the ECO changes may differ"

# CELLS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# REROUTED NETS
[[goal]]
figure = "nets_rerouted"
max = 60
