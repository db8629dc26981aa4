include = ["signoff/saffron_dbg.limits.toml", "signoff/saffron_dbg.common.toml"]
design = "design.json"

[files]
synth = "build/compact/flow/synth.v"
odb = "build/compact/backend/final.odb"
gds = "build/compact/backend/final.gds"

# POWER
# Feed points of the compact die, the centres of its TopMetal1 edge bars as its floorplan
# places them (build/compact/flow/power_taps.txt). MBIST on all twelve banks is the peak
# workload.
[power]
mode = "mbist"
workload = "test=mbist"
sources.VDD = [
  ["TopMetal1", 175.20, 1163.16],
  ["TopMetal1", 876.00, 1163.16],
  ["TopMetal1", 1576.80, 1163.16],
  ["TopMetal1", 525.60, 4.86],
  ["TopMetal1", 1226.40, 4.86],
]
sources.VSS = [
  ["TopMetal1", 525.60, 1163.16],
  ["TopMetal1", 1226.40, 1163.16],
  ["TopMetal1", 175.20, 4.86],
  ["TopMetal1", 876.00, 4.86],
  ["TopMetal1", 1576.80, 4.86],
]

# OUTLINE
# 85% of release 1.2's die (Saffron-DBG specification, section Compact floorplan).
[[goal]]
figure = "die_area_um2"
max = 2050000
