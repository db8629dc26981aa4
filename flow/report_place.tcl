source flow/common.tcl

set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set report_dir $flow_dir/reports
file mkdir $report_dir

read_db $flow_dir/placed.odb
define_corners $corner
read_liberty -corner $corner [dict get $cell_libs $corner]
read_liberty -corner $corner [dict get $sram_libs $corner]
read_mode_constraints $mode
set_parasitic_estimates $corner
estimate_parasitics -placement

# PATHS
set prefix $report_dir/place_${mode}_$corner
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout capacitance slew} -digits 3 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 3 > $prefix.hold.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $prefix.electrical.rpt

# SUMMARY
# Worst slack and total negative slack, for the whole mode and for each path group.
proc group_slacks {delay} {
  sta::redirect_string_begin
  report_checks -path_delay $delay -group_path_count 100000 -format end -digits 3
  set text [sta::redirect_string_end]
  set slacks {}
  set group ""
  foreach line [split $text "\n"] {
    if {[regexp {group (.+)$} $line -> group]} {
      set group [string map {" " _} $group]
      continue
    }
    if {$group ne "" && [regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
      dict lappend slacks $group $slack
    }
  }
  return $slacks
}

set summary [open $prefix.txt w]
puts $summary [format "mode %s corner %s setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f" $mode $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
foreach delay {max min} {
  dict for {group slacks} [group_slacks $delay] {
    set worst [tcl::mathfunc::min {*}$slacks]
    set total 0.0
    foreach slack $slacks {
      if {$slack < 0} { set total [expr {$total + $slack}] }
    }
    puts $summary [format "  %s group %-14s wns %.3f tns %.3f endpoints %d" [expr {$delay eq "max" ? "setup" : "hold"}] $group $worst $total [llength $slacks]]
  }
}
close $summary
puts [exec cat $prefix.txt]
