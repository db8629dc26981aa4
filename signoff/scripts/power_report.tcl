foreach library $::env(POWER_LIBERTY) {
  read_liberty $library
}
if {$::env(POWER_ODB) ne ""} {
  read_db $::env(POWER_ODB)
} else {
  read_verilog $::env(POWER_NETLIST)
  link_design $::env(POWER_TOP)
}
foreach sdc $::env(POWER_SDC) {
  read_sdc $sdc
}

# PARASITICS
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "parasitics: $::env(POWER_SPEF)"
} elseif {$::env(POWER_ODB) ne ""} {
  source flow/common.tcl
  set_parasitic_estimates default
  # Clock nets get no wire estimate while their clocks are ideal.
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  puts "parasitics: placement estimate"
} else {
  puts "parasitics: none"
}

# ACTIVITY
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation

# POWER
report_power -digits 6
set macros [get_cells -hierarchical -filter "ref_name == $::env(POWER_MACRO)"]
puts "macro instances: [llength $macros]"
report_power -instances $macros -digits 6
