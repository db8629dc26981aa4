source flow/backend.tcl
load_checkpoint $backend_dir/scan_stitch.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cts_buffers {sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8               ;# Liberty's fanout limit of 8 binds the leaves too
set cts_cluster_diameter 60
set cts_buffer_distance 200
set cts_leaf_distance 80             ;# um from a leaf buffer to the middle of its registers
set cts_repeater_distance 400        ;# um of wire from the level above that gets a repeater
set cts_clock_slew_target 0.10       ;# ns at slow on placement estimates
set tdo_flops {}

# TDO BRANCH
# The TDO and TDO_OE flops sit on an inverted tck branch, and their half-cycle output
# budget leaves about 1 ns for the port, the inverter, clock-to-output and the port buffer.
# The inverter and both flops are moved beside the north pins, the repair buffers that
# their long output wires had are removed, and the inverter is taken off the tree after it
# is built, so that the branch carries no tree latency.
set tck_port_net [[$block findBTerm jtag_tck] getNet]
set tdo_inverters {}
foreach iterm [$tck_port_net getITerms] {
  set inst [$iterm getInst]
  if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
    lappend tdo_inverters $inst
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend tdo_flops [$load getInst]
      }
    }
  }
}
if {[llength $tdo_inverters] != 1 || [llength $tdo_flops] != 2} {
  error "expected one tck inverter with the two TDO flops, found [llength $tdo_inverters] and [llength $tdo_flops]"
}

proc pin_location {port} {
  set box [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
}
set core_top [[$block getCoreArea] yMax]
set row_height [[[lindex $tdo_flops 0] getMaster] getHeight]
set tdo_buffers {}
foreach flop $tdo_flops {
  set output [[$flop findITerm Q] getNet]
  set port ""
  while {$port eq ""} {
    if {[llength [$output getBTerms]]} {
      set port [[lindex [$output getBTerms] 0] getName]
      break
    }
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      error "[$flop getName] does not reach its port through buffers alone"
    }
    set buffer [[lindex $loads 0] getInst]
    set next [[$buffer findITerm X] getNet]
    if {![llength [$next getBTerms]]} {
      lappend tdo_buffers [$buffer getName]
    }
    set output $next
  }
  lassign [pin_location $port] x y
  $flop setLocation $x [expr {$core_top - 3 * $row_height}]
  puts "[$flop getName] placed below its pin $port"
}
lassign [pin_location jtag_tck] x y
[lindex $tdo_inverters 0] setLocation $x [expr {$core_top - 2 * $row_height}]
# An empty or unmatched name list would strip every buffer in the design, clock tree too.
if {[llength $tdo_buffers]} {
  foreach name $tdo_buffers {
    if {[llength [get_cells -quiet $name]] != 1} {
      error "TDO wire buffer $name does not match exactly one cell"
    }
  }
  puts "removing TDO wire buffers $tdo_buffers"
  remove_buffers {*}$tdo_buffers
}
detailed_placement

# CLOCK TREES
# One call builds both trees, with a subtree for each RTL root gate and each register gate
# below it. The builder's latency balancing is off, because it pads the shallow branches
# with chains of root buffers that run in every workload and took two thirds of the idle
# power. Gated registers therefore clock later than free-running ones, which timing repair
# absorbs, and only the port registers are brought to the mean arrival afterwards. The tree
# is built without non-default rules, because under congestion the global router drops
# them one net a round and ran for over a quarter of an hour without ending.
foreach corner {slow fast} {
  set_wire_rc -corner $corner -clock -layer Metal4
}
clock_tree_synthesis \
  -root_buf $cts_root_buffer \
  -buf_list $cts_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -dont_use_dummy_load \
  -apply_ndr none \
  -repair_clock_nets \
  -no_insertion_delay

foreach inverter $tdo_inverters {
  set input [$inverter findITerm A]
  set tree_net [$input getNet]
  $input disconnect
  $input connect $tck_port_net
  puts "[$inverter getName] moved from [$tree_net getName] to [$tck_port_net getName]"
}

# The builder also hangs buffers under the inverter for its two flops, which put 0.26 ns on
# the TDO output path in route-04 and took jtag_tdo 2 ps past its budget. The inverter drives
# the flops beside it directly.
set tdo_buffers {}
set branch_nets [list [[[lindex $tdo_inverters 0] findITerm Y] getNet]]
while {[llength $branch_nets]} {
  set branch_nets [lassign $branch_nets branch_net]
  foreach iterm [$branch_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend tdo_buffers [$inst getName]
      lappend branch_nets [[$inst findITerm X] getNet]
    }
  }
}
foreach name $tdo_buffers {
  if {[llength [get_cells -quiet $name]] != 1} {
    error "TDO branch buffer $name does not match exactly one cell"
  }
}
if {[llength $tdo_buffers]} {
  puts "removing TDO branch buffers $tdo_buffers"
  remove_buffers {*}$tdo_buffers
}

# The rest of the tck tree leaves the port through a buffer at the pin, so that the port
# drives two short wires and its slow edge never reaches the TDO branch.
set tree_loads {}
foreach iterm [$tck_port_net getITerms] {
  if {[lsearch -exact $tdo_inverters [$iterm getInst]] < 0} {
    lappend tree_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
lassign [pin_location jtag_tck] x y
insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $tree_loads \
  -location [list [expr {double($x) / $dbu}] [expr {double($core_top - 4 * $row_height) / $dbu}]] \
  -buffer_name tck_tree_buffer -net_name tck_tree
split_clock_fanout $cts_cluster_size

# SCAN ENABLE AFTER GATE CLONING
# The tree builder clones crowded clock gates, and each clone hangs its test enable on a
# scan enable buffer that already drives eight pins. The resizer leaves that tree alone
# while scan_en is held by case analysis, so the hold is released for one repair.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
place_clock_leaves $cts_leaf_distance $cts_repeater_distance

# PORT REGISTERS AND SLEW
estimate_parasitics -placement
balance_port_registers clk_sys bus_* {mbox_* halt dma_freeze timer_freeze} 0.125
repair_clock_slew $cts_clock_slew_target
detailed_placement
report_cts

# PORT BUDGETS FOLLOW THE TREE
set ::clock_tree_built 1
read_mode_constraints func
estimate_parasitics -placement
report_clock_arrivals clk_sys bus_* {mbox_* halt dma_freeze timer_freeze}
report_clock_arrivals tck {jtag_tms jtag_tdi} {jtag_tdo jtag_tdo_oe}
report_stage_timing "after the tree, before repair"

# TIMING REPAIR
# Delay cells are kept out of placement repair and freed here for hold.
set cts_setup_margin 0.05
set cts_hold_margin 0.05
unset_dont_use [get_lib_cells */sg13g2_dlygate4sd*]
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_timing "after repair"
report_clock_arrivals clk_sys bus_* {mbox_* halt dma_freeze timer_freeze}
report_clock_arrivals tck {jtag_tms jtag_tdi} {jtag_tdo jtag_tdo_oe}

save_checkpoint cts
