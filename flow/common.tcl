source flow/config.tcl
set_thread_count $thread_count

proc read_libraries {} {
  global cell_libs sram_libs
  define_corners slow fast
  foreach corner {slow fast} {
    read_liberty -corner $corner [dict get $cell_libs $corner]
    read_liberty -corner $corner [dict get $sram_libs $corner]
  }
}

proc read_physical_libraries {} {
  global tech_lef cell_lef sram_lef
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
}

proc mode_constraints {mode} {
  return [list constraints/$mode.sdc constraints/ports.sdc constraints/crossings.sdc]
}

proc read_mode_constraints {mode} {
  foreach file [mode_constraints $mode] {
    uplevel #0 [list source $file]
  }
}

# PARASITIC ESTIMATES
# Layer resistance and capacitance per um from the kit's correlation for this flow. Sign-off
# scales the capacitance of its one extraction by 1.12 at slow and 0.88 at fast, so the
# estimates take the same factors. Metal1 capacitance is kept just above zero because the
# correlated value is negative. Via resistance per cut is the technology LEF's, as in the
# extraction.
set corner_cap_scale [dict create slow 1.12 typ 1.0 fast 0.88 default 1.0]  ;# default: a session without define_corners, typical

proc set_parasitic_estimates {{corners {slow fast}}} {
  global corner_cap_scale
  set layers {
    Metal1 8.54576E-03 1e-10
    Metal2 2.53519E-03 1.69121E-04
    Metal3 1.54329E-03 1.82832E-04
    Metal4 6.31424E-04 1.66454E-04
    Metal5 6.84051E-04 8.57431E-05
  }
  foreach corner $corners {
    set scale [dict get $corner_cap_scale $corner]
    foreach {layer resistance capacitance} $layers {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
    foreach via {Via1 Via2 Via3 Via4} {
      set_layer_rc -corner $corner -via $via -resistance 20.0E-3
    }
    set_layer_rc -corner $corner -via TopVia1 -resistance 4.0E-3
    set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
    set_wire_rc -corner $corner -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $scale}]
  }
}

proc set_routing_resources {} {
  global fp_signal_layers fp_layer_adjustment
  set_routing_layers -signal $fp_signal_layers -clock $fp_signal_layers
  set_global_routing_layer_adjustment $fp_signal_layers $fp_layer_adjustment
}

proc load_stage {name {mode func}} {
  global flow_dir dont_use_cells
  read_db $flow_dir/$name.odb
  read_libraries
  read_mode_constraints $mode
  set_parasitic_estimates
  set_routing_resources
  apply_dont_use
}

# Pad and pad filler patterns match only when the I/O library is loaded.
proc apply_dont_use {} {
  global dont_use_cells
  foreach pattern $dont_use_cells {
    if {[llength [get_lib_cells -quiet */$pattern]]} {
      set_dont_use [get_lib_cells */$pattern]
    }
  }
}

proc save_stage {name} {
  global flow_dir
  write_db $flow_dir/$name.odb
}

proc clock_gate_sinks {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { incr count }
  }
  return $count
}
