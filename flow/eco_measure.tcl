source flow/backend.tcl
set ::clock_tree_built 1
load_extracted $::env(ECO_ODB) $::env(ECO_SPEF)
set figures [signoff_figures]
report_stage_timing "$::env(ECO_LABEL), extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "eco figures: $figures"
set out [open $::env(ECO_FIGURES) w]
puts $out $figures
close $out
