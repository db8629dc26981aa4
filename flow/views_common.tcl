source flow/backend.tcl

set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]

# LIBRARIES AND PARASITICS
proc read_view_libraries {corners} {
  global cell_libs sram_libs
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner [dict get $cell_libs $corner]
    read_liberty -corner $corner [dict get $sram_libs $corner]
  }
}

proc read_view_parasitics {corners} {
  foreach corner $corners {
    read_spef -corner $corner $::views_dir/${::design_top}_$corner.spef
  }
}

# SIGNAL PORTS ONLY
# The supply taps are removed from the session's copy of the database, or the models and
# the SDC would list them as signal ports. Destroying a terminal leaves its port in the
# timer's network, so the network is rebuilt.
proc remove_supply_ports {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      odb::dbBTerm_destroy $bterm
    }
  }
  ord::design_created
}

# CONSTRAINTS AS SIGNED OFF
# Sign-off propagates every clock, times on-chip variation and checks recovery, removal and
# clock gating. With skip, the named SDC commands are held back while the files are read,
# and kept in view_skipped for a later step.
proc read_view_constraints {mode {skip {}}} {
  set ::clock_tree_built 1
  set ::view_skipped {}
  foreach command $skip {
    rename $command view_skipped_$command
    proc $command {args} "lappend ::view_skipped \[list $command {*}\$args\]"
  }
  read_mode_constraints $mode
  foreach command $skip {
    rename $command ""
    rename view_skipped_$command $command
  }
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
}
