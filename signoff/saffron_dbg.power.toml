# POWER
# Feed points of release 1.2's die: the centres of the TopMetal1 edge bars, five a rail, as
# the floorplan places them (build/flow/power_taps.txt). MBIST on all twelve banks is the
# peak workload.
[power]
mode = "mbist"
workload = "test=mbist"
sources.VDD = [
  ["TopMetal1", 189.26, 1269.01],
  ["TopMetal1", 946.32, 1269.01],
  ["TopMetal1", 1703.38, 1269.01],
  ["TopMetal1", 567.79, 4.86],
  ["TopMetal1", 1324.85, 4.86],
]
sources.VSS = [
  ["TopMetal1", 567.79, 1269.01],
  ["TopMetal1", 1324.85, 1269.01],
  ["TopMetal1", 189.26, 4.86],
  ["TopMetal1", 946.32, 4.86],
  ["TopMetal1", 1703.38, 4.86],
]
