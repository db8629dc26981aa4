# DESIGN
set design_top saffron_dbg
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set run_dir [expr {[info exists ::env(RUN_DIR)] ? $::env(RUN_DIR) : "runs"}]
set thread_count 8                   ;# results repeat exactly at a fixed count

# LIBRARIES
set pdk_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $pdk_ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $pdk_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_cell RM_IHPSG13_1P_512x32_c2_bm_bist
set sram_lef $pdk_ref/sg13g2_sram/lef/$sram_cell.lef
# The cell timing is the Liberty that sign-off reads, the flow platform's copy of the kit's
# library (revision 0.1.3). The kit's own revision 0.1.4 has other delay tables and read
# paths up to 0.14 ns slower, which repair then chased in vain.
set platform_lib [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2/lib
set cell_libs [dict create \
  slow $platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  typ  $platform_lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  fast $platform_lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set sram_libs [dict create \
  slow $pdk_ref/sg13g2_sram/lib/${sram_cell}_slow_1p08V_125C.lib \
  typ  $pdk_ref/sg13g2_sram/lib/${sram_cell}_typ_1p20V_25C.lib \
  fast $pdk_ref/sg13g2_sram/lib/${sram_cell}_fast_1p32V_m55C.lib]

# Tristate, delay and multi-domain cells stay out of mapping and placement repair. The delay
# cells are meant for hold repair once the clock tree is built.
set dont_use_cells {
  sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp sg13g2_IOPad* sg13g2_Filler*
  sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_dlygate4sd*
}

# SYNTHESIS
set synth_clock_gate_cell sg13g2_slgcp_1
set synth_clock_gate_pins GATE:CLK:GCLK
set synth_clock_gate_test_pin SCE
set synth_scan_enable_port scan_en
set synth_clock_gate_min_flops 4
set synth_abc_period_ps 8333
set synth_abc_driver sg13g2_buf_4
set synth_abc_load_ff 6.0
set synth_tie_high {sg13g2_tiehi L_HI}
set synth_tie_low {sg13g2_tielo L_LO}
set synth_flop_dont_use {sg13g2_sdf* sg13g2_dfrbp_2}
set synth_kept_registers {dbg_bus_capture*/w:compare_addr %ci1:+[Q] dbg_bus_capture*/w:compare_addr %d}

# FLOORPLAN
# The die is fixed at RTL freeze, from 56% utilization and 1.5:1 on the frozen netlist, so
# that a later netlist change moves no edge. The floorplan reports the utilization that results.
set fp_die_width 1892.64
set fp_die_height 1273.86
set fp_utilization 0.56
set fp_aspect 1.5                    ;# width over height
set fp_core_margin 10.0              ;# die edge to core, room for the TopMetal1 edge links
set fp_site CoreSite
set fp_sram_name {u_bank_(\d+)_(\d+)}  ;# bank wrapper instance: segment, then bank index
set fp_sram_rows 3                   ;# one row a segment, segment 0 at the north edge
set fp_sram_columns 4                ;# bank index 0..3, west to east
set fp_sram_row_key segment          ;# what a row of banks shares: segment, or bank index
set fp_sram_orients {R0 R0 R0}       ;# north row first; R0 pins face south, MX north
set fp_west_columns 2                ;# bank columns west of the central channel
set fp_channel_units {dbg_tap dbg_mailbox dbg_mbist dbg_trace_buffer}  ;# beside the band, with the decoder
set fp_channel_fill_max 0.6          ;# channel tracks that its crossing nets may take
set fp_south_min 300.0               ;# least height south of the band
set fp_row_channel 80.0              ;# rows whose pins face the gap
set fp_back_gap 20.0                 ;# rows back to back, pins facing away
set fp_sram_halo 10.0                ;# hard keep-out round each macro
set fp_channel_density 0.20          ;# row channels: A_DOUT registers, ties and compare only
set fp_track_x 0.48
set fp_track_y 0.42
set fp_signal_layers Metal2-Metal5
set fp_layer_adjustment 0.3
set fp_pin_layer_horizontal Metal3   ;# east and west pins
set fp_pin_layer_vertical Metal2     ;# north and south pins

# PINS
set pins_south {clk_sys rst_sys_n bus_* mbox_* halt}
set pins_east {dma_freeze timer_freeze}
set pins_north {jtag_*}
set pins_west {test_mode scan_en scan_in* scan_out*}
set pins_south_middle {}             ;# south pins held to the middle of the edge
set pins_middle_width 60.0           ;# um of edge that they share

# POWER GRID
set pdn_followpin_width 0.44
set pdn_strap_layer TopMetal1
set pdn_strap_width 10.0
set pdn_strap_pitch 75.0             ;# one VDD and one VSS strap in each pitch
set pdn_strap_via_columns 4          ;# cuts across a strap in each stacked via to the rails
set pdn_macro_stripe_layer Metal5
set pdn_macro_stripe_width 4.0
set pdn_macro_stripe_pitch 22.0
set pdn_macro_stripe_offset 3.0       ;# VDD at 3 and 25 um, inside the 38.8 um VDD! band
set pdn_taps_north {VDD VSS VDD VSS VDD}
set pdn_taps_south {VSS VDD VSS VDD VSS}

# SCAN
set scan_chain_count 8
set scan_stitched 0                  ;# 1 once the chains are stitched

# PLACEMENT
set place_density 0.62
set place_timing_driven 1
# The placer's congestion estimate counts the tiles over the banks, where no cell can move,
# so its routability mode never reaches its target. It is kept, because without it the
# global route of the placement overflowed three times as much.
set place_routability_driven 1
set place_setup_margin 0.05
set place_bank_input_driver sg13g2_buf_4
set place_bank_driver_rows {3 4 5 6}  ;# rows out from the halo, taken in turn
set place_jtag_inputs {jtag_tms jtag_tdi}     ;# half-cycle inputs, registers fixed at the pins
set place_jtag_outputs {jtag_tdo jtag_tdo_oe}

# SPARES
# Groups of spare cells for metal-only fixes, placed after global placement. The share and
# the reach are targets with margin over the limits of 2% and 150 um that the spare report
# holds on the final database, because repair and legalization still move cells.
set spare_cells {
  sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_or2_1 sg13g2_xor2_1 sg13g2_xnor2_1
  sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_inv_1 sg13g2_inv_4 sg13g2_buf_1 sg13g2_buf_4
  sg13g2_mux2_1 sg13g2_dfrbp_1
}
set spare_tie sg13g2_tielo
set spare_tie_fanout 8               ;# Liberty's fanout limit
set spare_logic_cells 29627          ;# release 1.1's final netlist without fill, antennas and SRAMs
set spare_fraction 0.025             ;# spare logic cells over logic cells
set spare_reach 120.0                ;# um from a group's centre to the farthest logic cell
set spare_reach_step 10.0            ;# um taken off the reach while the groups are too few
set spare_site_pitch 20.0            ;# um between candidate group sites
set spare_min_pitch 60.0             ;# um between group centres
set spare_revision_bits 4            ;# tie pairs u_tap.u_revision_<n>

# GLOBAL ROUTE
# Layer resistance and capacitance per um at typical for the global-route estimate, and the
# load above which a buffer on a trunk to the bank input drivers is restored to the driver
# size after area recovery. Empty and zero keep the platform's correlation with the fitted
# Metal5 capacitance, and no restoring.
set route_layer_rc {}
set route_trunk_load_pf 0.0

# DECAP
# Capacitance of each decap cell in fF, from an ngspice AC analysis of the kit's cell netlists
# with the kit's PSP models at the typical corner (1.2 V, 27 C). The oxide capacitance of
# the gate areas alone is 47.9 and 24.0 fF, an upper bound that poly depletion lowers.
set decap_cells {sg13g2_decap_8 35.5 sg13g2_decap_4 17.9}

# ECO
# Steps run in this order on the routed database, each on sign-off's parasitics.
set eco_steps {electrical setup hold electrical}
set eco_slew_margin 10
set eco_cap_margin 10
set eco_clock_slew_target 0.14      ;# ns at slow on extracted wires
set eco_clock_group_diameter 400    ;# um; registers of one leaf further apart get a buffer a group
set eco_setup_margin 0.03
set eco_hold_margin 0.03
set eco_antenna_rounds 6
set eco_tolerance_ns 0.01            ;# slack lost in another class that still counts as equal
set eco_skew_target 0.45             ;# ns at slow from a bank clock pin to the latest register
set eco_clock_pad_stage 0.09         ;# ns at slow of one sg13g2_buf_2 at a bank clock pin

# LEVEL
# A derivative level keeps these settings and overrides some in a file of its own, named by
# the environment, which its make passes to every stage.
if {[info exists ::env(FLOW_LEVEL_CONFIG)] && $::env(FLOW_LEVEL_CONFIG) ne ""} {
  source $::env(FLOW_LEVEL_CONFIG)
}
