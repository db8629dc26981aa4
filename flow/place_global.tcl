source flow/common.tcl
load_stage pdn

# PORT BUFFERS
# buffer_ports leaves out inputs under case analysis, so test_mode and scan_en get theirs
# by hand, ahead of their high fanout.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
foreach port {test_mode scan_en} {
  set net [get_nets $port]
  if {[llength [get_pins -quiet -of_objects $net]]} {
    insert_buffer -buffer_cell sg13g2_buf_2 -net $net -buffer_name ${port}_input_buffer -net_name ${port}_buffered
  }
}

# FIXED REGISTERS
# Registers that must sit at a pin are placed and fixed before global placement, so that the
# placer arranges the rest around them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($fp_sram_halo * $dbu)}]
set rows [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} [$block getRows]]
set site_width [[[lindex $rows 0] getSite] getWidth]

proc fix_cell {inst row x} {
  global site_width
  set row_box [$row getBBox]
  set x [expr {[$row_box xMin] + (($x - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$row_box yMin]
  $inst setPlacementStatus FIRM
  return [expr {$x + [[$inst getMaster] getWidth]}]
}

# Registers reached from a net through combinational cells, forwards to their inputs or
# backwards to their outputs, within a few levels. The cells passed on the way are kept in
# cone_cells.
set cone_cells {}
proc registers_of_net {net direction depth} {
  global cone_cells
  set found {}
  if {$depth < 0} { return $found }
  foreach iterm [$net getITerms] {
    if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend found $inst
      continue
    }
    lappend cone_cells $inst
    foreach next [$inst getITerms] {
      if {[$next getSigType] in {POWER GROUND} || [$next getNet] eq "NULL"} continue
      if {$direction eq "forward" ? [$next isOutputSignal] : [$next isInputSignal]} {
        lappend found {*}[registers_of_net [$next getNet] $direction [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

# A_DOUT REGISTERS
# The read data leaves about 1.0 ns after the macro, so each A_DOUT register is placed at
# its pin, even bits in the first row beyond the halo and odd bits in the second. The pins
# stand 12.75 um apart and a scan flop is 16.8 um wide, so the two rows do not overlap. The
# pins of an MX bank are on its north edge, and its rows lie above it.
set dout_registers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[$inst getOrient] eq "MX"} {
    set edge [expr {[[$inst getBBox] yMax] + $halo}]
    set first [expr {[llength $rows] - 1}]
    while {[[[lindex $rows $first] getBBox] yMin] < $edge} { incr first -1 }
    set step -1
  } else {
    set edge [expr {[[$inst getBBox] yMin] - $halo}]
    set first 0
    while {[[[lindex $rows $first] getBBox] yMax] > $edge} { incr first }
    set step 1
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {^A_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} continue
    set registers [registers_of_net [$iterm getNet] forward 0]
    if {[llength $registers] != 1} {
      error "[$inst getName]/A_DOUT\[$bit\] drives [llength $registers] registers, expected one"
    }
    set register [lindex $registers 0]
    set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
    fix_cell $register [lindex $rows [expr {$first + $step * ($bit % 2)}]] [expr {$pin_x - [[$register getMaster] getWidth] / 2}]
    incr dout_registers
  }
}
puts "A_DOUT registers: $dout_registers fixed under their pins"

# JTAG PORT REGISTERS
# TMS and TDI reach their registers, and TDO and TDO_OE leave theirs, with about 1.0 ns for
# the wire, the port buffer and the gates. Those registers and the inverter that clocks the
# TDO pair are packed into every other row at the top of the central channel, and the port
# buffers and gates between them into the rows in between. The other inputs of those gates
# come from the TAP's own registers and the mailbox, which have most of a TCK period.
set cone_cells {}
set port_registers {}
foreach port $place_jtag_inputs {
  lappend port_registers {*}[registers_of_net [[$block findBTerm $port] getNet] forward 6]
}
foreach port $place_jtag_outputs {
  foreach inst [registers_of_net [[$block findBTerm $port] getNet] backward 2] {
    lappend port_registers $inst
    set clock_driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$clock_driver ne "NULL" && [string match sg13g2_inv_* [[[$clock_driver getInst] getMaster] getName]]} {
      lappend port_registers [$clock_driver getInst]
    }
  }
}
# The cells are packed in the order of their names. A handle's text holds the object's
# address, which changes from run to run, so sorting the handles themselves gave another
# placement in some runs.
proc sort_by_name {insts} {
  set named [dict create]
  foreach inst $insts {
    dict set named [$inst getName] $inst
  }
  return [lmap name [lsort [dict keys $named]] {dict get $named $name}]
}
set port_registers [sort_by_name $port_registers]
set port_gates [sort_by_name $cone_cells]

set core [$block getCoreArea]
set west_edge [$core xMin]
set east_edge [$core xMax]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMax] <= $middle} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } elseif {[$box xMin] >= $middle} {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
}
set slot_left [expr {$west_edge + $halo}]
set slot_right [expr {$east_edge - $halo}]
foreach {first cells} [list 0 $port_registers 1 $port_gates] {
  set row_index $first
  set x $slot_left
  foreach inst $cells {
    if {$x + [[$inst getMaster] getWidth] > $slot_right} {
      incr row_index 2
      set x $slot_left
    }
    set x [expr {[fix_cell $inst [lindex $rows $row_index] $x] + $site_width}]
  }
  puts [format "JTAG port cells: %d fixed from row %d to row %d below the north edge, x %.2f to %.2f um" \
    [llength $cells] $first $row_index [expr {double($slot_left) / $dbu}] [expr {double($slot_right) / $dbu}]]
}

# PINS
# A first placement without the pins puts the cells where the logic wants them; the pins
# are then placed against it within their sides, and the cells placed again.
global_placement -skip_io -density $place_density
place_pins -hor_layers $fp_pin_layer_horizontal -ver_layers $fp_pin_layer_vertical -corner_avoidance 20 -min_distance 2

# GLOBAL PLACEMENT
set placement_args [list -density $place_density]
if {$place_timing_driven} {
  lappend placement_args -timing_driven
}
if {$place_routability_driven} {
  lappend placement_args -routability_driven
}
global_placement {*}$placement_args
# The detailed placer takes a partial blockage for a hard one and would push the A_DOUT
# registers and the ties at the bank pins out of the row channels. The channel blockages
# have served global placement, so they are marked soft from here on.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    $blockage setSoft
  }
}

# The registers and gates fixed at their pins are released once global placement is done,
# so that repair can size them and legalization moves them only as far as that needs.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

global_connect
save_stage place_global
