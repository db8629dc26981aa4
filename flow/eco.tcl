source flow/backend.tcl

# Each step is a session on the last accepted database, on parasitics extracted afresh with
# sign-off's rules. A step is kept only if no other class of figures gets worse.
set eco_dir $backend_dir/eco
file delete -force $eco_dir
file mkdir $eco_dir

proc run_session {script args} {
  exec env {*}$args openroad -no_init -no_splash -exit $script >@ stdout 2>@ stderr
}

proc measure {odb label} {
  global eco_dir
  set spef $eco_dir/$label
  run_session flow/eco_extract.tcl ECO_ODB=$odb ECO_SPEF=$spef
  run_session flow/eco_measure.tcl ECO_ODB=$odb ECO_SPEF=$spef ECO_LABEL=$label ECO_FIGURES=$eco_dir/$label.figures
  set file [open $eco_dir/$label.figures]
  set figures [string trim [read $file]]
  close $file
  puts "eco $label: $figures"
  return [list $spef $figures]
}

# A class is worse when it gains a failing pin or loses slack beyond the tolerance.
proc worse {before after class} {
  global eco_tolerance_ns
  set old [dict get $before $class]
  set new [dict get $after $class]
  if {$class in {slew capacitance fanout}} {
    return [expr {$new > $old}]
  }
  return [expr {$new < min(0.0, $old) - $eco_tolerance_ns}]
}

file copy $backend_dir/route.odb $eco_dir/start.odb
set current $eco_dir/start.odb
lassign [measure $current start] spef figures
set index 0
foreach step $eco_steps {
  incr index
  set label step$index-$step
  run_session flow/eco_step.tcl ECO_ODB=$current ECO_SPEF=$spef ECO_STEP=$step ECO_OUT=$eco_dir/$label
  lassign [measure $eco_dir/$label.odb $label] new_spef new_figures
  # Padding a bank clock costs hold at that bank's inputs, and taking out a clock pad costs hold
  # on the paths launched below it, which the hold step after them repairs.
  set target [dict get {electrical slew setup setup hold hold bank_clock hold clock_skew hold} $step]
  set rejected {}
  foreach class {setup hold slew capacitance fanout} {
    if {$class ne $target && [worse $figures $new_figures $class]} {
      lappend rejected $class
    }
  }
  if {[llength $rejected]} {
    puts "eco $label: rejected, worse in $rejected"
    continue
  }
  puts "eco $label: kept"
  set current $eco_dir/$label.odb
  set spef $new_spef
  set figures $new_figures
}
puts "eco result: $figures"
file copy -force $current $backend_dir/eco.odb
