source flow/common.tcl

set backend_dir [expr {[info exists ::env(BACKEND_DIR)] ? $::env(BACKEND_DIR) : "build/backend"}]

proc load_checkpoint {path {mode func}} {
  read_db $path
  read_libraries
  read_mode_constraints $mode
  set_parasitic_estimates
  set_routing_resources
  apply_dont_use
}

proc save_checkpoint {name} {
  write_db $::backend_dir/$name.odb
}

# Repair and placement are judged on the same figures at every stage. The second line
# leaves out the scan ports, whose shift budgets are also timed against clk_sys in func.
proc report_stage_timing {label} {
  puts "$label"
  foreach corner {slow fast} {
    puts [format "  %-5s setup wns %8.3f ns  tns %10.3f ns  hold wns %8.3f ns  tns %10.3f ns" $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
  set worst 1e9
  set count 0
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    if {[string match scan_* $start] || [string match scan_* $end]} continue
    set worst [expr {min($worst, [get_property $path slack])}]
    incr count
  }
  puts [format "  without scan ports: %d failing setup endpoints, worst %s ns" $count [expr {$count ? [format %.3f $worst] : "none"}]]
  return [expr {$count ? $worst : 0.0}]
}

# CLOCK ARRIVALS
# The arrival of the rising clock at a register, midway between its early and late times
# at one corner. Macros and clock gates are left out, as they are no registers of the tree.
proc clock_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {[lindex $tag 1] eq $corner && [string match "*(clock prop)*" $tag]} {
        set edge [expr {[lindex $tag 4] eq "v" ? "fall" : "rise"}]
        lappend times [expr {[$path arrival] - [[sta::find_clock [lindex $tag 3]] time $edge]}]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {1e9 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

proc register_clock_pins {clock} {
  set macros {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        lappend macros [$master getName]
      }
    }
  }
  set pins {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} continue
    lappend pins $pin
  }
  return $pins
}

proc port_register_pins {inputs outputs} {
  set cells {}
  if {[llength $inputs]} {
    foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only -flat] {
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to [get_ports $outputs] -startpoints_only -flat] {
      if {[get_property $pin direction] eq "input"} {
        lappend cells [get_full_name [get_cells -of_objects $pin]]
      }
    }
  }
  set pins {}
  foreach cell [lsort -unique $cells] {
    if {[string match *lgcp* [get_property [get_cells $cell] ref_name]]} continue
    set pin [get_pins -quiet "$cell/CLK"]
    if {[llength $pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Latency, spread of all registers and the window of the port registers about the mean, at
# each corner. The window is what sign-off holds to 3% of the period or 500 ps with macros.
proc report_clock_arrivals {clock inputs outputs} {
  sta::worst_slack -max
  set registers [register_clock_pins $clock]
  set ports [port_register_pins $inputs $outputs]
  puts "clock $clock: [llength $registers] registers, [llength $ports] on ports"
  foreach corner {slow fast} {
    set times {}
    foreach pin $registers {
      set time [clock_arrival $pin $corner]
      if {$time ne ""} {
        lappend times $time
      }
    }
    if {![llength $times]} {
      puts "  $corner: no propagated arrivals"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low 1e9
    set high -1e9
    set worst ""
    foreach pin $ports {
      set offset [expr {[clock_arrival $pin $corner] - $mean}]
      if {$offset < $low} { set low $offset }
      if {$offset > $high} { set high $offset; }
      if {abs($offset) >= max(abs($low), abs($high))} { set worst [get_full_name $pin] }
    }
    puts [format "  %-5s latency min %.3f mean %.3f max %.3f ns, spread %.3f ns; port registers %+.3f to %+.3f ns of the mean (worst %s)" \
      $corner [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $low $high $worst]
  }
}

# CLOCK NET REPAIR
# The tree builder leaves a few small gated nets at up to 17 sinks, beyond the kit's fanout
# limit of 8, and repair_design leaves clock nets alone. An oversized net has its loads
# split by position between new buffers.
proc clock_drivers {} {
  set drivers {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
  }
  return $drivers
}

proc load_pins {driver} {
  set inst_name [[$driver getInst] getName]
  set net [get_nets -of_objects [get_pins $inst_name/[[$driver getMTerm] getName]]]
  return [get_pins -of_objects $net -filter "direction==input"]
}

proc split_clock_fanout {limit} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inserted 0
  foreach driver [clock_drivers] {
    set loads {}
    foreach pin [load_pins $driver] {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      lappend loads [list $x $y $pin]
    }
    if {[llength $loads] <= $limit} continue
    set groups [expr {int(ceil(double([llength $loads]) / $limit))}]
    set size [expr {int(ceil(double([llength $loads]) / $groups))}]
    set sorted [lsort -integer -index 0 $loads]
    for {set start 0} {$start < [llength $sorted]} {incr start $size} {
      set group [lrange $sorted $start [expr {$start + $size - 1}]]
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load x y pin
        lappend pins $pin
        incr sum_x $x
        incr sum_y $y
      }
      set location [list [expr {double($sum_x) / [llength $group] / $dbu}] [expr {double($sum_y) / [llength $group] / $dbu}]]
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location $location \
        -buffer_name clock_split -net_name clock_split
      incr inserted
    }
  }
  puts "split_clock_fanout: $inserted buffers inserted"
}

# Placement and global-route estimates read clock slew well under the extracted figure, so
# a clock buffer is upsized while any of its sinks exceeds a target far below sign-off's limit.
proc repair_clock_slew {target_ns} {
  set db [ord::get_db]
  set stronger [dict create sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16]
  set upsized 0
  foreach driver [clock_drivers] {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![dict exists $stronger $master]} continue
    set worst 0.0
    foreach pin [load_pins $driver] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $target_ns} {
      $inst swapMaster [$db findMaster [dict get $stronger $master]]
      incr upsized
    }
  }
  puts "repair_clock_slew: $upsized clock buffers upsized"
  return $upsized
}

# PORT REGISTER LATENCY
# Built without latency balancing, the tree clocks the shallow port registers up to 1.2 ns
# ahead of the mean arrival. Each leaf net's port registers get delay cells on a branch of
# their own until they lie within a quarter of the window of the mean at slow, and a buffer
# at the end keeps their clock edge sharp.
proc group_arrival {pins corner} {
  set times {}
  foreach pin $pins {
    lappend times [clock_arrival $pin $corner]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc balance_port_registers {clock inputs outputs tolerance_ns} {
  sta::worst_slack -max
  set times {}
  foreach pin [register_clock_pins $clock] {
    set time [clock_arrival $pin slow]
    if {$time ne ""} {
      lappend times $time
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set groups [dict create]
  foreach pin [port_register_pins $inputs $outputs] {
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set buffer_delay 0.15                ;# ns at slow, the end buffer
  set cells 0
  dict for {net pins} $groups {
    set delays 0
    while {$delays < 6} {
      set deficit [expr {$mean - [group_arrival $pins slow] - $buffer_delay}]
      if {$deficit <= $tolerance_ns} break
      if {$deficit > 0.6} {
        set cell sg13g2_dlygate4sd3_1
      } elseif {$deficit > 0.3} {
        set cell sg13g2_dlygate4sd2_1
      } else {
        set cell sg13g2_dlygate4sd1_1
      }
      insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name port_delay -net_name port_delay
      incr delays
      sta::worst_slack -max
    }
    if {$delays} {
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -buffer_name port_clock -net_name port_clock
      incr cells [expr {$delays + 1}]
      sta::worst_slack -max
      puts [format "balance_port_registers: %s, %d registers, %d delay cells, %+.3f ns of the mean" \
        $net [llength $pins] $delays [expr {[group_arrival $pins slow] - $mean}]]
    }
  }
  puts "balance_port_registers: $cells cells inserted"
}

# FAR CLOCK LEAVES
# The tree builder can leave a small gated tree's leaf buffer far from its registers: in
# route-02 one tck leaf drove four flops 550 um away, 290 ps of slew at typical. A leaf
# buffer is moved to the middle of its registers, and a repeater goes halfway along a long
# wire from the level above.
proc place_clock_leaves {limit_um repeat_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  set repeaters 0
  foreach driver [clock_drivers] {
    set buffer [$driver getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
    set sinks {}
    foreach iterm [[$driver getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [$iterm getInst]
      }
    }
    if {![llength $sinks]} continue
    set leaf 1
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $sinks {
      if {![[$inst getMaster] isSequential]} { set leaf 0; break }
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    if {!$leaf} continue
    set x [expr {round($sum_x / [llength $sinks])}]
    set y [expr {round($sum_y / [llength $sinks])}]
    lassign [$buffer getLocation] old_x old_y
    if {abs($x - $old_x) + abs($y - $old_y) < $limit_um * $dbu} continue
    $buffer setLocation $x $y
    incr moved
    set input [$buffer findITerm A]
    set source [[$input getNet] getFirstOutput]
    if {$source eq "NULL"} continue
    lassign [[$source getInst] getLocation] source_x source_y
    if {abs($x - $source_x) + abs($y - $source_y) < $repeat_um * $dbu} continue
    set location [list [expr {($x + $source_x) / 2.0 / $dbu}] [expr {($y + $source_y) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [$buffer getName]/A] -location $location \
      -buffer_name clock_repeater -net_name clock_repeater
    incr repeaters
  }
  puts "place_clock_leaves: $moved leaf buffers moved, $repeaters repeaters inserted"
}

# EXTRACTED TIMING
# Sign-off's parasitics, one SPEF a corner. The constraints are read after them, because
# the port budgets take their reference register from the propagated arrivals.
proc load_extracted {odb spef_prefix {mode func}} {
  read_db $odb
  read_libraries
  foreach corner {slow fast} {
    read_spef -corner $corner ${spef_prefix}_$corner.spef
  }
  read_mode_constraints $mode
  set_parasitic_estimates
  set_routing_resources
  apply_dont_use
}

# The figures that sign-off judges: setup at slow, hold at fast, and the pins over their
# slew, capacitance and fanout limits at either corner, counted from the violator report
# (the timer's own counters crash on fanout in this build).
proc signoff_figures {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set report [sta::redirect_string_end]
  set counts [dict create slew 0 capacitance 0 fanout 0]
  set class ""
  foreach line [split $report "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> name]} {
      set class $name
    } elseif {[string match "*(VIOLATED)*" $line]} {
      if {$class eq ""} {
        error "signoff_figures: violation outside a section: $line"
      }
      dict incr counts $class
    }
  }
  return [dict create \
    setup [format %.3f [sta::worst_slack -max -scene slow]] \
    setup_tns [format %.3f [sta::total_negative_slack -max -scene slow]] \
    hold [format %.3f [sta::worst_slack -min -scene fast]] \
    hold_tns [format %.3f [sta::total_negative_slack -min -scene fast]] \
    {*}$counts]
}
