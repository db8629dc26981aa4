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
report_activity_annotation -report_unannotated

# MACRO INPUTS
# An input without activity from the VCD would take a default or ideal clock activity. The
# outputs get none from OpenSTA at all, so the A_DOUT nets carry no switching power.
set macros [get_cells -hierarchical -filter "ref_name == $::env(POWER_MACRO)"]
set macro_pins [get_pins -of_objects $macros -filter "direction == input"]
set annotated 0
foreach pin $macro_pins {
  set origin [lindex [get_property $pin activity] 2]
  if {$origin eq "vcd" || $origin eq "constant"} {
    incr annotated
  } else {
    puts "macro pin [get_full_name $pin] activity from $origin"
  }
}
puts "macro inputs: $annotated with activity of [llength $macro_pins]"

# POWER
report_power -digits 6
puts "macro instances: [llength $macros]"
report_power -instances $macros -digits 6
