source flow/backend.tcl
set ::clock_tree_built 1
load_extracted $::env(ECO_ODB) $::env(ECO_SPEF)
set step $::env(ECO_STEP)
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
report_stage_timing "eco step $step, before"

# CELLS BEFORE THE STEP
set block [ord::get_db_block]
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# REPAIR
remove_fillers
global_route -start_incremental
unset_dont_use [get_lib_cells */sg13g2_dlygate4sd*]
switch -- $step {
  electrical {
    # The scan enable tree is held by case analysis in func, and the resizer skips it then.
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    set_case_analysis 0 [get_ports scan_en]
    repair_clock_slew $eco_clock_slew_target
  }
  setup {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
  }
  hold {
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  default {
    error "unknown eco step $step"
  }
}

# PLACEMENT OF NEW AND RESIZED CELLS
# Cells that kept their master and place are locked, so that legalization moves only the
# step's own cells and the rest of the routing stands.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] || [lindex $before($name) 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets of new, resized or moved cells lose their old wires, so the router takes them afresh.
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[info exists before($name)] && $before($name) eq $now} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
puts "eco step $step: $changed cells new, resized or moved, [dict size $touched] nets rerouted"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# DETAILED ROUTE AND ANTENNAS
# Rerouted long nets can break the antenna rule again, so repair and routing repeat.
filler_placement $fill_cells
global_connect
detailed_route -output_drc $::env(ECO_OUT).drc.rpt -droute_end_iter 64 -verbose 1
set violations [check_antennas -report_file $::env(ECO_OUT).antenna.rpt]
for {set round 1} {$violations > 0 && $round <= $eco_antenna_rounds} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  detailed_placement
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $::env(ECO_OUT).drc.rpt -droute_end_iter 64 -verbose 1
  set violations [check_antennas -report_file $::env(ECO_OUT).antenna.rpt]
}
puts "eco step $step: $violations antenna violations"
if {$violations > 0} {
  error "eco step $step leaves $violations antenna violations"
}
global_connect
write_db $::env(ECO_OUT).odb
