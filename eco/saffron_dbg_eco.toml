include = ["signoff/saffron_dbg.limits.toml", "signoff/saffron_dbg.common.toml", "signoff/saffron_dbg.power.toml"]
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
except = [
  "eco_id_*", "u_tap.u_revision_*", "spare_46_low_0", "spare_48_low_0", "spare_53_low_*", "spare_55_low_0",
  "_00247_", "net13479", "net6888", "net6945", "net7637", "_05292_", "_05377_",
  "_04346_", "_04611_", "_12008_", "cfg_evt*124*", "net12439", "net7177", "net7993", "net9395", "u_config.data_q*13*",
]
reason = "the layers are the change's mask list, on which only the 34 routed nets that the change joins, cuts or releases may differ (Saffron-DBG release 1.3 metal change, sections Nets and Routing); release 1.3 is a metal ECO on the routed database of release 1.2: every cell keeps its place, size and clock, the ports, pins and outline stay as they are, and only the wiring of the nets that the ECO changes may differ"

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
max = 34
