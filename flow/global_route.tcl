source flow/backend.tcl
set ::clock_tree_built 1
load_checkpoint $backend_dir/cts_shift.odb
set route_worst_setup_ns -0.1        ;# ns at slow on the global route estimate; below this, detailed routing is not started
set route_iterations 100
set route_setup_margin 0.05
set route_hold_margin 0.05
set route_max_slew 1.0               ;# ns, for the repair of this stage only; sign-off's limit is the kit's
set route_slew_slack 1.0             ;# ns at slow; nets on paths with more slack keep the kit's slew limit
set route_kit_slew 10.0              ;# ns; above every Liberty limit, so that the kit's own limits apply
set route_recovery_slew 1.5          ;# ns, the slew bound restored after area recovery

# ROUTING RESOURCES
# Every net between the logic south of the band and the upper segments or the readout mux
# passes the central channel, and the channel's mouth at the band's south edge is where
# global routing overflows on the vertical layers. Reserves of 0.65 and 0.5 on Metal2 and
# Metal3, of 0.3 on both, and of 0.2 with 0.1 on Metal4 left it in overflow, so the
# reserves are kept small.
set_global_routing_layer_adjustment Metal2 0.15
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.1

# LAYER RC
source flow/route_parasitics.tcl
set_route_parasitics

# SLEW REPAIR BY SLACK
# The nets whose pins exceed the current max_transition and whose drivers' worst setup slack at
# slow is at least the given figure (or that no constrained path passes), for holding out
# of a tighter electrical repair. A violator line that names no pin stops the stage.
proc slack_held_slew_nets {limit_ns slack_ns} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set names [dict create]
  foreach line [split $report "\n"] {
    if {![string match "*(VIOLATED)*" $line]} continue
    set pin [sta::find_pin [lindex $line 0]]
    if {$pin eq "NULL" || $pin eq ""} {
      error "slack_held_slew_nets: no pin in the violator line '$line'"
    }
    dict set names [get_full_name [get_nets -of_objects $pin]] 1
  }
  set held {}
  set repaired 0
  foreach name [dict keys $names] {
    set net [get_nets $name]
    set worst Inf
    foreach pin [get_pins -of_objects $net -filter "direction==output"] {
      set worst [expr {min($worst, [get_property $pin slack_max])}]
    }
    if {$worst >= $slack_ns} {
      lappend held $net
    } else {
      incr repaired
    }
  }
  puts [format "slew repair: %d nets over %.2f ns, %d within %.2f ns of failing, %d held out" \
    [dict size $names] $limit_ns $repaired $slack_ns [llength $held]]
  return $held
}

# GLOBAL ROUTE
# Without -allow_congestion the router stops with an error on any overflow.
global_route -congestion_iterations $route_iterations \
  -congestion_report_file $backend_dir/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing "global route, before repair"

# REPAIR ON ROUTED WIRES
# Setup reads worse on the routed estimate than after the tree. The repair works in an
# incremental route, so that moved and added cells are rerouted at once.
unset_dont_use [get_lib_cells */sg13g2_dlygate4sd*]
global_route -start_incremental
# The scan enable tree is held by case analysis, and the resizer skips it then. The tree step
# repairs it on placement estimates, and its long buf_1 nets reached 335 fF once routed.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 15 -cap_margin 10
# Weak drivers on long decode nets (the packet decoder's register writes to the gates of the
# configuration registers across the die) reach 1.0 to 1.7 ns of slew on routed wires, well
# inside the kit's limit, and cost up to 0.4 ns a stage. Timing repair left such a path at
# -0.415 ns in run trunk-04, so a second electrical repair holds the nets of paths within
# route_slew_slack of failing to a tighter slew. Run trunk-05 held every net to it: 439
# buffers (264 of them sg13g2_buf_8) and 512 upsized cells, and in its final netlist all but
# one of those buffers lay on paths with more than 1 ns of slack, 170 of the buf_8 with
# more than 4 ns or none. The other nets over the tighter limit are held out of this repair
# by dont_touch, and the kit's limit applies to them again after it.
set_max_transition $route_max_slew [current_design]
set held_nets [slack_held_slew_nets $route_max_slew $route_slew_slack]
set_dont_touch $held_nets
repair_design -slew_margin 15 -cap_margin 10
unset_dont_touch $held_nets
set_max_transition $route_kit_slew [current_design]
set_case_analysis 0 [get_ports scan_en]
repair_clock_slew 0.12
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
# Hold repair pads paths that setup shares: in one run a mailbox pointer went from -0.09 to
# -0.17 ns behind six delay cells. A second setup pass sizes around them, keeping every
# buffer so that hold stands.
repair_timing -setup -setup_margin $route_setup_margin -skip_buffer_removal
# AREA RECOVERY
# The repairs of placement, the tree and this stage leave many cells larger than their paths
# need. The resizer's recovery downsizes cells on paths with slack while setup keeps its
# margin: on run trunk-07's global routing it resized 985 cells (361 buf_2, 317 buf_4 and 80
# buf_8 to buf_1, 106 flops to their single-drive version) for 4,900 um2, and touched no
# clock buffer and no delay cell. It ignores slew limits (17 slew and 13 capacitance
# violations after it there), so an electrical repair then holds every net to
# route_recovery_slew, well inside the kit's limit, as margin for the extraction of the
# routed wires; that gave 1,200 um2 back. The scan enable stays held during the recovery, so
# that its paths are not timed against the functional clock, and is free for the repair.
# Delay cells are barred again first: the recovery takes them for smaller buffers, and in
# run trunk-09's first global routing it turned 366 buffers into delay cells. A last setup
# pass mends what the recovery and the repair cost (-0.039 ns on two endpoints there).
set_dont_use [get_lib_cells */sg13g2_dlygate4sd*]
repair_timing -recover_power 100 -setup_margin $route_setup_margin

# BANK TRUNK DRIVERS
# The recovery leaves buf_1 on the trunks to the bank input drivers, at 0.8 to 1.6 ns of
# slew. Those trunks run side by side in the channels and over the banks, and extract up to
# 20% above the estimate, which a buf_1 turns into up to 0.17 ns a stage (A_ADDR[8] in run
# trunk-09). A trunk buffer that drives more than route_trunk_load_pf goes back to the bank
# driver's size.
if {$route_trunk_load_pf > 0} {
  set trunk_cell [lindex [get_lib_cells */$place_bank_input_driver] 0]
  set trunk_buffers [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [string match *CLK [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set source [$driver getInst]
        if {![regexp {^sg13g2_buf_(\d+)$} [[$source getMaster] getName] -> size]} break
        set timing_net [sta::find_net [$net getName]]
        if {$timing_net eq "NULL" || $timing_net eq ""} {
          error "bank trunk drivers: the timer has no net [$net getName]"
        }
        if {$size < 4 && [sta::Net_capacitance $timing_net [sta::find_scene slow] max] > $route_trunk_load_pf * 1e-12} {
          dict set trunk_buffers [$source getName] 1
        }
        set net [[$source findITerm A] getNet]
      }
    }
  }
  foreach name [lsort [dict keys $trunk_buffers]] {
    replace_cell [get_cells $name] $trunk_cell
  }
  puts "bank trunk drivers: [dict size $trunk_buffers] restored to [get_name $trunk_cell]"
}
unset_case_analysis [get_ports scan_en]
set_max_transition $route_recovery_slew [current_design]
repair_design -slew_margin 0 -cap_margin 10
set_max_transition $route_kit_slew [current_design]
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $route_setup_margin -skip_buffer_removal
detailed_placement
global_route -end_incremental -congestion_report_file $backend_dir/global_route_congestion.rpt
estimate_parasitics -global_routing
set functional_worst [report_stage_timing "global route, after repair"]
report_clock_arrivals clk_sys bus_* {mbox_* halt dma_freeze timer_freeze}
report_clock_arrivals tck {jtag_tms jtag_tdi} {jtag_tdo jtag_tdo_oe}

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose

# FILL
# Plain fill cells only. Decap cells placed here break Metal1 spacing in the kit's deck.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

save_checkpoint global_route

# The scan ports are left out of this judgement, because their shift budgets fail against
# the functional period whatever the layout.
if {$functional_worst < $route_worst_setup_ns} {
  error [format "setup slack %.3f ns at global route is below %.3f ns: detailed routing is not started" $functional_worst $route_worst_setup_ns]
}
