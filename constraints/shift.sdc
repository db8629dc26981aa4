# CLOCKS
create_clock -name clk_sys -period 50.0 [get_ports clk_sys]
create_clock -name tck -period 50.0 [get_ports jtag_tck]
set_clock_uncertainty -setup 1.5 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# CASE ANALYSIS
# Shift mode: test_mode bypasses the reset synchronisers, so both resets reach their flops directly.
set_case_analysis 1 [get_ports test_mode]
# scan_en stays free, so that it is timed against its shift budget at every scan flop and
# clock gate, as it falls for capture and rises for the next shift.

# BANKS IN SHIFT
# test_mode keeps every bank disabled and its clock gate closed, so no bank is clocked in shift
# and its A_DOUT holds still while the A_DOUT registers load scan data. Without a clock at the
# banks these pins start no timed path, and their registers' D pins would show as unconstrained
# endpoints. The scan shift simulation checks that no bank clock pin sees an edge in shift.
set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x32_c2_bm_bist"] -filter "direction == output"]
