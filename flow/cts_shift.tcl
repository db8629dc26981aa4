source flow/backend.tcl
set ::clock_tree_built 1
load_checkpoint $backend_dir/cts.odb shift
set shift_hold_margin 0.05

# SHIFT HOLD
# The functional constraints hold scan_en at 0, so the flop-to-flop scan paths are first
# timed here. Their hold buffers sit in front of the SCD pins and leave functional paths alone.
estimate_parasitics -placement
report_stage_timing "shift mode, before repair"

# SCAN ENABLE HOLD
# scan_en is timed in shift with 0 ns of hold at the pin, so it must reach every scan flop
# and clock gate after the clock edge there. Its fanout tree is usually slow enough. Where
# it is not, delay cells at the port buffer delay the whole tree at once, where hold repair
# would pad its branches one by one. The margin covers the later routing, since the ECO
# repairs hold in func only.
set enable_hold_margin 0.3
set enable_delay_cell sg13g2_dlygate4sd3_1
set enable_delay_limit 8
set enable_port_net [[[ord::get_db_block] findBTerm scan_en] getNet]
set enable_buffer [[lindex [$enable_port_net getITerms] 0] getInst]
set enable_location [$enable_buffer getLocation]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

proc enable_hold_slack {} {
  set path [lindex [find_timing_paths -from [get_ports scan_en] -path_delay min -group_path_count 1 -sort_by_slack] 0]
  return [get_property $path slack]
}

set enable_delays 0
while {[enable_hold_slack] < $enable_hold_margin} {
  if {$enable_delays == $enable_delay_limit} {
    error "scan_en hold slack [enable_hold_slack] ns after $enable_delays delay cells"
  }
  set net [get_nets [[[$enable_buffer findITerm X] getNet] getName]]
  insert_buffer -buffer_cell $enable_delay_cell -net $net \
    -location [list [expr {double([lindex $enable_location 0]) / $dbu}] [expr {double([lindex $enable_location 1]) / $dbu}]] \
    -buffer_name scan_en_delay_$enable_delays -net_name scan_en_delayed_$enable_delays
  incr enable_delays
  estimate_parasitics -placement
}
puts [format "scan_en: %d delay cells at the port buffer, hold slack %.3f ns" $enable_delays [enable_hold_slack]]
unset_dont_use [get_lib_cells */sg13g2_dlygate4sd*]
repair_timing -hold -hold_margin $shift_hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_timing "shift mode, after repair"

save_checkpoint cts_shift
