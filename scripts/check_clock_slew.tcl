source flow/common.tcl
set mode $::env(CHECK_MODE)
set odb_file $::env(CHECK_ODB)
set spef_prefix $::env(CHECK_SPEF)     ;# PREFIX_CORNER.spef, capacitance scaled as sign-off scales it
set check_corners {slow typ fast}

# CLOCK-PATH LIMITS
# set_max_transition is wrapped while the SDC is read, so that every -clock_path limit is
# taken as the tools see it, whatever the SDC's layout.
set clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set edges {rise fall}
    if {"-rise" in $args && "-fall" ni $args} { set edges rise }
    if {"-fall" in $args && "-rise" ni $args} { set edges fall }
    set values [lsearch -all -inline -not -glob $args -*]
    if {[llength $values] != 2} {
      error "check_clock_slew: cannot read set_max_transition $args"
    }
    lassign $values limit objects
    foreach clock [get_clocks $objects] {
      lappend ::clock_path_limits [list [get_name $clock] $limit $edges]
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

# DESIGN, ONE SCENE A CORNER
read_db $odb_file
define_corners {*}$check_corners
foreach corner $check_corners {
  read_liberty -corner $corner [dict get $cell_libs $corner]
  read_liberty -corner $corner [dict get $sram_libs $corner]
}
set ::clock_tree_built 1
read_mode_constraints $mode
foreach corner $check_corners {
  read_spef -corner $corner ${spef_prefix}_$corner.spef
}
# Without a clock-path limit in the SDC, the tree is held to the specification's 150 ps at
# typical, at the clock pins of registers and banks as sign-off judges them. The other
# corners and the tree's own buffer pins are measured and reported.
set judged_corners $check_corners
set judge_buffers 1
if {![llength $clock_path_limits]} {
  foreach clock [all_clocks] {
    lappend clock_path_limits [list [get_name $clock] 0.150 {rise fall}]
  }
  set judged_corners {typ}
  set judge_buffers 0
  puts "check_clock_slew: mode $mode sets no set_max_transition -clock_path; clock pins held to 0.150 ns at typical"
}

# CLOCK TREE PINS
# From each clock's source through buffers, inverters, clock gates and muxes to the clock
# pins of registers and macros. A cell of any other kind on a clock net stops the check.
proc tree_pins {source} {
  set pins [list $source]
  set nets [get_nets -quiet [get_full_name $source]]
  if {![llength $nets]} {
    error "check_clock_slew: no net at the clock source [get_full_name $source]"
  }
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[get_property $pin is_port]} continue
      lappend pins $pin
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set name [get_property $pin lib_pin_name]
      switch -glob $master {
        sg13g2_buf_* - sg13g2_inv_* - sg13g2_dlygate* - sg13g2_mux2_* {}
        sg13g2_slgcp_* - sg13g2_lgcp_* {
          if {$name ne "CLK"} continue
        }
        sg13g2_antennanp {
          continue
        }
        default {
          if {[get_property $pin is_register_clock] || [string match RM_IHPSG13_* $master]} continue
          error "check_clock_slew: clock net [get_full_name $net] reaches $master [get_full_name $pin]"
        }
      }
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend pins $output
        lappend nets [get_nets -of_objects $output]
      }
    }
  }
  return $pins
}

# SLEW AT EVERY TREE PIN
set failures 0
set checked 0
foreach entry $clock_path_limits {
  lassign $entry clock limit edges
  foreach source [get_property [get_clocks $clock] sources] {
    set pins [tree_pins $source]
    foreach corner $check_corners {
      set scene [sta::find_scene $corner]
      set worst 0.0
      set worst_pin ""
      foreach pin $pins {
        set vertex [lindex [$pin vertices] end]
        foreach edge $edges {
          set slew [string trim [$vertex slew_scenes_string $edge [list $scene] max 0 4]]
          if {![string is double -strict $slew]} {
            error "check_clock_slew: no slew at [get_full_name $pin] in $corner: '$slew'"
          }
          if {!$judge_buffers && ($pin eq $source || ![get_property $pin is_register_clock])
              && ($pin eq $source || ![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]])} continue
          incr checked
          if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
          }
          if {$slew > $limit && $corner in $judged_corners} {
            incr failures
            puts [format "  over: %s %s %s %s slew %.4f ns, limit %.4f ns" $mode $corner $clock [get_full_name $pin] $slew $limit]
          }
        }
      }
      puts [format "check_clock_slew: %s %s %s: %d pins, worst %.4f ns at %s, %s %.4f ns" \
        $mode $corner $clock [llength $pins] $worst $worst_pin \
        [expr {$corner in $judged_corners ? "limit" : "reported, limit at typical"}] $limit]
    }
  }
}
if {$checked == 0} {
  puts "check_clock_slew: mode $mode: no clock tree pin was read: FAIL"
  exit 1
}
if {$failures} {
  puts "check_clock_slew: mode $mode: $failures slews over the clock-path limit: FAIL"
  exit 1
}
puts "check_clock_slew: mode $mode: every clock tree pin within its limit: PASS"
