# DESIGN
# The compact die is built beside release 1.2's, so it takes seven of the fifteen threads.
set thread_count 7                   ;# results repeat exactly at a fixed count

# LIBRARIES

# SYNTHESIS

# FLOORPLAN
# The largest 1.5:1 die of whole rows and sites within 2,050,000 um2 (Saffron-DBG
# specification, section Compact floorplan). The banks stand in four rows of one bank index
# each and three columns of one segment each, the rows in pairs whose pins face a shared
# channel. The central channel between the west pair of columns and the east column is the
# logic column.
set fp_die_width 1752.00             ;# 3,650 sites
set fp_die_height 1168.02            ;# 309 rows
set fp_utilization 0.664             ;# the frozen netlist and the banks over this core
set fp_sram_rows 4                   ;# bank index 0..3, index 0 at the north edge
set fp_sram_columns 3                ;# segment 0..2, west to east
set fp_sram_row_key bank
set fp_sram_orients {R0 MX R0 MX}
set fp_west_columns 2
set fp_south_min 200.0
set fp_row_channel 71.82             ;# 19 rows; the row grid rounds each gap up
set fp_back_gap 7.56
set fp_channel_density 0.25

# PINS
# The clock and reset pins sit in the middle of the south edge, equally far from the banks
# at the two ends of the upper channel.
set pins_south_middle {clk_sys rst_sys_n}

# POWER GRID

# SCAN

# PLACEMENT
# The banks cover 48% of the core here, and the routability mode's congestion estimate counts
# their tiles too, so it inflated cells by 14% in ten rounds without nearing its target, and
# the placement then diverged.
set place_density 0.65
set place_routability_driven 0
set place_bank_driver_rows {3 4}     ;# the facing bank takes the rows beyond them

# SPARES

# GLOBAL ROUTE
# Fitted to sign-off's extraction of release 1.2's routed database (run trunk-09) over 12,720
# signal nets, on routed lengths. The platform's values have 1.5 to 6 times the extracted
# resistance on Metal2 to Metal5 (Saffron-DBG specification, section Estimate correlation).
set route_layer_rc {
  Metal2 0.439E-03 1.58E-04
  Metal3 0.441E-03 1.91E-04
  Metal4 0.437E-03 1.70E-04
  Metal5 0.440E-03 1.82E-04
}
set route_trunk_load_pf 0.08

# DECAP

# ECO
# Run compact-03 left the clock pins of banks 2_3 and 2_1 0.626 and 0.519 ns ahead of the
# latest register on the extracted wires, so the step that pads bank clocks runs first. On
# the repaired netlist the tree step's pads above bank 1_2 left 32 A_DOUT registers on the
# same branch 0.573 ns behind the earliest register (run release-2.0), so pads above the
# latest sinks are taken out before the bank clocks are padded.
set eco_steps {electrical clock_skew bank_clock setup hold electrical}
