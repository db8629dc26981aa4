source flow/backend.tcl
source flow/antennas.tcl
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

# FANOUT BY POSITION
# repair_design meets the fanout limit on the trunks to the bank drivers by hanging the far
# loads on one small buffer, which added up to 2.3 ns to a routed MBIST path. Such a net's
# loads are instead grouped by position, each group behind a buf_8 at its middle.
proc split_signal_fanout {limit} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inserted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $x $y [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
      }
    }
    if {[llength $loads] <= $limit} continue
    set groups [expr {int(ceil(double([llength $loads]) / ($limit - 1)))}]
    set size [expr {int(ceil(double([llength $loads]) / $groups))}]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set sorted [lsort -integer -index 0 $loads]
    for {set start 0} {$start < [llength $sorted]} {incr start $size} {
      set group [lrange $sorted $start [expr {$start + $size - 1}]]
      set group_pins {}
      set sum_x 0.0
      set sum_y 0.0
      foreach load $group {
        lassign $load x y pin
        lappend group_pins $pin
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set location [list [expr {$sum_x / [llength $group] / $dbu}] [expr {$sum_y / [llength $group] / $dbu}]]
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $group_pins -location $location \
        -buffer_name fanout_group -net_name fanout_group
      incr inserted
    }
  }
  puts "split_signal_fanout: $inserted buffers inserted"
}

# GATE ENABLES BY POSITION
# The copies of a clock gate share one enable net, which can cross the die. In a trial its
# long wire left one repair buffer over its capacitance limit. The gate pins of a net longer
# than twice the reach, by half perimeter, are grouped by position, each group behind a buffer
# at its middle.
proc split_gate_enables {reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inserted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "GATE"
          && [[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend pins [get_pins [[$iterm getInst] getName]/GATE]
      }
    }
    if {[llength $pins] < 2} continue
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] < 2 * $reach_um * $dbu} continue
    set groups [split_clock_groups $pins [expr {$reach_um * $dbu}]]
    if {[llength $groups] < 2} continue
    foreach group $groups {
      set sum_x 0.0
      set sum_y 0.0
      foreach pin $group {
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set location [list [expr {$sum_x / [llength $group] / $dbu}] [expr {$sum_y / [llength $group] / $dbu}]]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $group -location $location \
        -buffer_name gate_enable -net_name gate_enable
      incr inserted
    }
  }
  puts "split_gate_enables: $inserted buffers inserted"
}

# DELAY CELLS ON LONG WIRES
# Hold repair can leave a delay cell driving a long trunk past its capacitance limit. A
# buffer at the middle of the loads takes the wire, which only adds delay to a hold path.
proc buffer_delay_cell_loads {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set report [sta::redirect_string_end]
  set inserted 0
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)/X\s+.*\(VIOLATED\)} $line -> cell]} continue
    if {![string match sg13g2_dlygate* [get_property [get_cells $cell] ref_name]]} continue
    if {[info exists buffered($cell)]} continue
    set buffered($cell) 1
    set net [get_nets -of_objects [get_pins $cell/X]]
    set loads [get_pins -of_objects $net -filter "direction==input"]
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $loads {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set location [list [expr {$sum_x / [llength $loads] / $dbu}] [expr {$sum_y / [llength $loads] / $dbu}]]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location $location \
      -buffer_name delay_load -net_name delay_load
    incr inserted
  }
  puts "buffer_delay_cell_loads: $inserted buffers inserted"
}

# DRIVERS OVER THEIR CAPACITANCE LIMIT
# repair_design judges a net's load on its own estimate of the wire. In run trunk-09 it left two
# sg13g2_buf_1 drivers of bank input buffers at 0.35 and 0.33 pF on the extracted wires against
# their limit of 0.30 pF, reading the nets under it, with or without the small buffers barred.
# Every driver over its limit on the extracted parasitics that this session holds is upsized
# to the next drive strength of its function, which doubles the limit in the kit, until no pin
# is over; a driver with no larger size stops the step.
proc capacitance_violators {} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report "\n"] {
    if {![string match "*(VIOLATED)*" $line]} continue
    set pin [sta::find_pin [lindex $line 0]]
    if {$pin eq "NULL" || $pin eq ""} {
      error "capacitance_violators: no pin in the violator line '$line'"
    }
    lappend pins $pin
  }
  return $pins
}

proc upsize_over_capacitance {} {
  set db [ord::get_db]
  set upsized 0
  for {set round 0} {$round < 4} {incr round} {
    set pins [capacitance_violators]
    if {![llength $pins]} break
    foreach pin $pins {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(sg13g2_\w+_)(\d+)$} $master -> family drive]} {
        error "upsize_over_capacitance: [$inst getName] ($master) has no drive strength in its name"
      }
      set next ""
      foreach lib [$db getLibs] {
        foreach candidate [$lib getMasters] {
          set name [$candidate getName]
          if {[regexp "^${family}(\\d+)\$" $name -> size] && $size > $drive
              && ($next eq "" || $size < [lindex $next 0])} {
            set next [list $size $candidate]
          }
        }
      }
      if {$next eq ""} {
        error "upsize_over_capacitance: [$inst getName] ($master) is over its capacitance limit and has no larger size"
      }
      $inst swapMaster [lindex $next 1]
      incr upsized
    }
  }
  set left [llength [capacitance_violators]]
  if {$left} {
    error "upsize_over_capacitance: $left pins still over their capacitance limit"
  }
  puts "upsize_over_capacitance: $upsized drivers upsized"
}

# BANK CLOCK PADDING
# The bank clock pins lead the registers on purpose (the tree step's bank lead), but a bank
# whose branch comes out faster on the extracted wires than on the tree's estimate leads by
# more than the skew target allows. Such a bank's clock pins get buffers of their own, at the
# pins, until it lies within the target of the latest register at slow.
proc pad_bank_clocks {skew_ns stage_ns} {
  sta::worst_slack -max
  set latest -1e9
  foreach pin [register_clock_pins clk_sys] {
    set arrival [clock_arrival $pin slow]
    if {$arrival ne ""} {
      set latest [expr {max($latest, $arrival)}]
    }
  }
  set floor [expr {$latest - $skew_ns}]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend banks [$inst getName]
    }
  }
  set padded 0
  foreach name [lsort $banks] {
    set inst [$block findInst $name]
    # The tree step may have put a buffer ahead of one of the two pins, so each is judged alone.
    foreach pin_name {A_CLK A_BIST_CLK} {
      set pin [get_pins $name/$pin_name]
      set arrival [clock_arrival $pin slow]
      if {$arrival eq ""} {
        error "pad_bank_clocks: $name/$pin_name has no clock arrival"
      }
      if {$arrival >= $floor} continue
      set stages [expr {int(ceil(($floor - $arrival) / $stage_ns))}]
      set box [[$inst findITerm $pin_name] getBBox]
      set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
      for {set stage 0} {$stage < $stages} {incr stage} {
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin -location $location \
          -buffer_name bank_clock_pad -net_name bank_clock_pad
      }
      incr padded $stages
      puts [format "pad_bank_clocks: %s/%s at %.3f ns, %d buffers toward %.3f ns" $name $pin_name $arrival $stages $floor]
    }
  }
  puts [format "pad_bank_clocks: latest register %.3f ns, %d buffers" $latest $padded]
}

# LATE CLOCK BRANCHES
# The tree step pads a branch to bring a bank clock up to the latest registers, and registers
# on the same branch come out later still. Pads above the latest sink pins are taken out, each
# only while every sink below it stays no earlier than the earliest sink, until the clk_sys
# sinks lie within the target. A pad is taken out by joining its loads to its input net.
proc clock_path_pads {pin} {
  set pads {}
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {![llength $driver]} {
      return $pads
    }
    set cell [get_cells -of_objects $driver]
    if {[string match clock_pad* [get_full_name $cell]]} {
      lappend pads [get_full_name $cell]
    }
    set input [get_pins -quiet -of_objects $cell -filter "direction == input && name != GATE && name != SCE"]
    if {[llength $input] != 1} {
      return $pads
    }
    set pin $input
  }
}

proc trim_clock_pads {skew_ns} {
  global block
  sta::worst_slack -max
  set sinks [register_clock_pins clk_sys]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach name {A_CLK A_BIST_CLK} {
        lappend sinks [get_pins [$inst getName]/$name]
      }
    }
  }
  set arrival [dict create]
  set path [dict create]
  set below [dict create]
  foreach pin $sinks {
    set name [get_full_name $pin]
    set time [clock_arrival $pin slow]
    if {$time eq ""} continue
    dict set arrival $name $time
    dict set path $name [clock_path_pads $pin]
    foreach pad [dict get $path $name] {
      dict lappend below $pad $name
    }
  }
  set earliest [tcl::mathfunc::min {*}[dict values $arrival]]
  set removed [dict create]
  while {1} {
    set latest ""
    dict for {name time} $arrival {
      if {$latest eq "" || $time > [dict get $arrival $latest]} {
        set latest $name
      }
    }
    if {[dict get $arrival $latest] - $earliest <= $skew_ns} break
    set chosen ""
    foreach pad [dict get $path $latest] {
      if {[dict exists $removed $pad]} continue
      set delay [expr {[clock_arrival [get_pins $pad/X] slow] - [clock_arrival [get_pins $pad/A] slow]}]
      set lowest [tcl::mathfunc::min {*}[lmap name [dict get $below $pad] {dict get $arrival $name}]]
      if {$lowest - $delay >= $earliest} {
        set chosen $pad
        break
      }
    }
    if {$chosen eq ""} {
      puts [format "trim_clock_pads: %s at %.3f ns has no pad left to take out" $latest [dict get $arrival $latest]]
      break
    }
    dict set removed $chosen $delay
    foreach name [dict get $below $chosen] {
      dict set arrival $name [expr {[dict get $arrival $name] - $delay}]
    }
    puts [format "trim_clock_pads: %s out, %.3f ns earlier for %d sinks" $chosen $delay [llength [dict get $below $chosen]]]
  }

  dict for {name delay} $removed {
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $input
    }
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    set wire [$input getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts [format "trim_clock_pads: earliest sink %.3f ns, %d pads taken out" $earliest [dict size $removed]]
}

# REPAIR
remove_fillers
global_route -start_incremental
switch -- $step {
  electrical {
    split_far_clock_leaves $eco_clock_group_diameter
    buffer_delay_cell_loads
    # The scan enable tree is held by case analysis in func, and the resizer skips it then.
    # The smallest buffers are barred, because fanout repair chose buf_1 for the long trunks
    # to the bank drivers and added 1.7 ns to a routed MBIST path.
    unset_case_analysis [get_ports scan_en]
    split_signal_fanout 8
    set_dont_use [get_lib_cells {*/sg13g2_buf_1 */sg13g2_buf_2}]
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    upsize_over_capacitance
    set_case_analysis 0 [get_ports scan_en]
    repair_clock_slew $eco_clock_slew_target
  }
  setup {
    # The enable nets are split here, so that setup repair sizes around the new buffers in
    # the same step.
    split_gate_enables $eco_clock_group_diameter
    # Buffer removal crashes in this build on routed nets (UnbufferMove, stitchTrees).
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_buffer_removal
  }
  hold {
    unset_dont_use [get_lib_cells */sg13g2_dlygate4sd*]
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  bank_clock {
    pad_bank_clocks $eco_skew_target $eco_clock_pad_stage
  }
  clock_skew {
    trim_clock_pads $eco_skew_target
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
  repair_antennas_on_held_nets sg13g2_antennanp -iterations 1 -ratio_margin 20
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
