# LAYER RC ON ROUTED WIRES
# Sourced by the global-route stage and by every session that estimates parasitics on its
# guides, so that they read the same loads.
proc set_route_parasitics {} {
  global route_layer_rc corner_cap_scale
  if {[llength $route_layer_rc]} {
    foreach corner {slow fast} {
      foreach {layer resistance capacitance} $route_layer_rc {
        set_layer_rc -corner $corner -layer $layer -resistance $resistance \
          -capacitance [expr {$capacitance * [dict get $corner_cap_scale $corner]}]
      }
    }
    return
  }

  # The platform's correlation gives Metal5 0.086 fF/um, fitted on small blocks that hardly
  # use it. Here long nets run side by side on Metal5, and sign-off's extraction of the routed
  # design gives 0.18 fF/um, as on Metal2 to Metal4. With the correlated value the global-route
  # estimate read such nets at half their load, so repair left a nor4_1 on a 190 um Metal5 net
  # and the routed database started the ECO at -0.78 ns.
  set metal5_capacitance 1.83E-04     ;# pF/um at typical, fitted to run tree-01's extraction
  foreach corner {slow fast} {
    set_layer_rc -corner $corner -layer Metal5 -resistance 6.84051E-04 \
      -capacitance [expr {$metal5_capacitance * [dict get $corner_cap_scale $corner]}]
  }
}
