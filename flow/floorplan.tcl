source flow/common.tcl

read_physical_libraries
read_libraries
read_verilog $flow_dir/synth.v
link_design $design_top
read_mode_constraints func
set_parasitic_estimates
apply_dont_use

# SYNTHESIS BUFFERS
# ABC and the netlist writer leave buffers that no real wire needs. They are removed before
# the area is counted, and repair puts back those that placement calls for.
remove_buffers

# AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
if {[llength $macros] != $fp_sram_rows * $fp_sram_columns} {
  error "expected [expr {$fp_sram_rows * $fp_sram_columns}] SRAM macros, found [llength $macros]"
}
set sram_master [[lindex $macros 0] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]

# CORE SIZE
# The core is sized from the synthesized area at the starting utilization and aspect ratio.
# The SRAM band then fills its width, and the central channel takes what the four bank
# columns and their gaps leave.
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $fp_site]] ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set margin_x [expr {ceil($fp_core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($fp_core_margin / $row_height) * $row_height}]
set die_width $fp_die_width
set die_height $fp_die_height
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
set core_area [expr {$core_width * $core_height}]
set sram_gap [expr {2 * $fp_sram_halo}]

# Rows whose pins face each other share one channel. An MX row above an R0 row stands back
# to back with it, with no pins in between.
proc row_gap {row} {
  global fp_sram_orients fp_row_channel fp_back_gap
  if {[lindex $fp_sram_orients $row] eq "MX" && [lindex $fp_sram_orients [expr {$row + 1}]] eq "R0"} {
    return $fp_back_gap
  }
  return $fp_row_channel
}
if {[llength $fp_sram_orients] != $fp_sram_rows} {
  error "fp_sram_orients names [llength $fp_sram_orients] rows, expected $fp_sram_rows"
}
set band_height [expr {$fp_sram_rows * $sram_height}]
for {set row 0} {$row < $fp_sram_rows - 1} {incr row} {
  set band_height [expr {$band_height + [row_gap $row]}]
}
set channel_width [expr {$core_width - $fp_sram_columns * $sram_width - ($fp_sram_columns - 2) * $sram_gap}]
# Margins are whole sites across and whole rows up, so that rows and tracks share the die origin.

set report [open $flow_dir/floorplan.txt w]
proc report_line {text} {
  global report
  puts $text
  puts $report $text
}
report_line [format "standard cells           %8d cells  %12.1f um2" $cell_count $cell_area]
report_line [format "SRAM macros              %8d        %12.1f um2  (%.2f x %.2f um)" [llength $macros] $macro_area $sram_width $sram_height]
report_line [format "core                     %10.2f x %.2f um  (%.1f um2, %.3f:1)" $core_width $core_height $core_area [expr {$core_width / $core_height}]]
report_line [format "die                      %10.2f x %.2f um  (margins %.2f and %.2f um)" $die_width $die_height $margin_x $margin_y]
report_line [format "utilization              %22.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
report_line [format "central channel          %10.2f um = %.2f - %d x %.2f (banks) - %d x %.2f (column gaps)" \
  $channel_width $core_width $fp_sram_columns $sram_width [expr {$fp_sram_columns - 2}] $sram_gap]
report_line [format "south of the band        %10.2f um = %.2f - %.2f (band)" [expr {$core_height - $band_height}] $core_height $band_height]
if {$core_height - $band_height < $fp_south_min} {
  error "the region south of the SRAM band is under $fp_south_min um"
}

# CHANNEL CONTENTS
# Unit areas come from the hierarchical count of synthesis, whose first listing leaves out
# submodules and macros. The decoder is only part of dbg_config, whose configuration
# registers belong with the comparators south of the band.
set unit_area [dict create]
set units_file [open $flow_dir/synth_units.txt]
foreach line [split [read $units_file] "\n"] {
  if {[regexp {^\s+\d+\s+([0-9.E+]+)\s+(dbg_\w+)\$saffron_dbg\.u_\w+$} $line -> area module]
      && ![dict exists $unit_area $module]} {
    dict set unit_area $module [expr {double($area)}]
  }
}
close $units_file
set channel_free [expr {($channel_width - 2 * $fp_sram_halo) * $band_height}]
set channel_cells 0.0
foreach module $fp_channel_units {
  if {![dict exists $unit_area $module]} {
    error "no area for $module in $flow_dir/synth_units.txt"
  }
  set area [dict get $unit_area $module]
  set channel_cells [expr {$channel_cells + $area}]
  report_line [format "  %-22s %10.0f um2" $module $area]
}
report_line [format "channel units            %10.0f um2 against %.0f um2 free beside the band (%.0f%%)" \
  $channel_cells $channel_free [expr {100 * $channel_cells / $channel_free}]]

# BANK GRID
# The row and column of a bank follow from its segment and index. A row's pin channel is the
# gap its pins face: the one below an R0 row, the one above an MX row.
proc bank_place {segment bank} {
  global fp_sram_row_key
  if {$fp_sram_row_key eq "segment"} {
    return [list $segment $bank]
  }
  return [list $bank $segment]
}

proc pin_channel {row} {
  global fp_sram_orients
  return [expr {[lindex $fp_sram_orients $row] eq "MX" ? $row - 1 : $row}]
}

# CHANNEL WIRING
# Over the banks Metal2 to Metal4 are obstructed and Metal5 runs east and west, so every
# signal into a bank whose pins do not face the logic south of the band climbs the central
# channel on Metal2 and Metal4. Its input nets are counted from the netlist, ties left out,
# with one read word coming back. At the mouth of each row channel, the nets of the banks
# that face it on that side of the central channel run east and west on Metal3 and Metal5
# inside the channel, and each bank's read word leaves the same way. Metal5 over the banks
# does not count, because a net there has no way down to a pin. A mouth that needs more
# than its tracks overflows in global routing.
set upper_inputs [dict create]
set mouth_inputs [dict create]
set mouth_banks [dict create]
set word_bits 0
foreach inst $macros {
  regexp $fp_sram_name [$inst getName] -> segment bank
  lassign [bank_place $segment $bank] row column
  set channel [pin_channel $row]
  set faces_south [expr {$channel == $fp_sram_rows - 1}]
  set mouth [list $channel [expr {$column < $fp_west_columns ? "west" : "east"}]]
  if {!$faces_south} {
    dict lappend mouth_banks $mouth [$inst getName]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      if {$segment == 0 && $bank == 0} { incr word_bits }
      continue
    }
    if {$faces_south} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]]} continue
    dict set upper_inputs [$net getName] 1
    dict set mouth_inputs $mouth [$net getName] 1
  }
}
set channel_demand [expr {[dict size $upper_inputs] + $word_bits}]
set channel_tracks [expr {floor($channel_width / $fp_track_x) * 2 * (1 - $fp_layer_adjustment)}]
report_line [format "channel nets             %10d (%d bank inputs of the rows off the south region, %d read bits)" \
  $channel_demand [dict size $upper_inputs] $word_bits]
report_line [format "channel tracks           %10.0f (Metal2 and Metal4 at %.2f um, %.0f%% kept for routing)" \
  $channel_tracks $fp_track_x [expr {100 * (1 - $fp_layer_adjustment)}]]
set channel_fill [expr {double($channel_demand) / $channel_tracks}]
if {$channel_fill > $fp_channel_fill_max} {
  report_line [format "central channel too narrow: %d nets need %.0f%% of its tracks, limit %.0f%%" \
    $channel_demand [expr {100 * $channel_fill}] [expr {100 * $fp_channel_fill_max}]]
  close $report
  error "the central channel of $channel_width um cannot carry $channel_demand nets"
}
report_line [format "channel track use        %10.0f %%  (limit %.0f%%)" [expr {100 * $channel_fill}] [expr {100 * $fp_channel_fill_max}]]

foreach mouth [lsort [dict keys $mouth_banks]] {
  lassign $mouth channel side
  set banks [llength [dict get $mouth_banks $mouth]]
  set nets [expr {[dict size [dict get $mouth_inputs $mouth]] + $banks * $word_bits}]
  set tracks [expr {floor([row_gap $channel] / $fp_track_y) * 2 * (1 - $fp_layer_adjustment)}]
  set fill [expr {$nets / $tracks}]
  report_line [format "row channel %d %-4s mouth %6d nets (%d banks' inputs and read words), %.0f tracks on Metal3 and Metal5, %.0f %%" \
    $channel $side $nets $banks $tracks [expr {100 * $fill}]]
  if {$fill > 1.0} {
    close $report
    error "row channel $channel cannot carry its $nets nets at its $side mouth"
  }
}

initialize_floorplan -site $fp_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# TRACKS
# Tracks on the cells' own grid: 0.48 um across and 0.42 um up on every signal layer.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $fp_track_x -y_offset 0 -y_pitch $fp_track_y
}
make_tracks TopMetal1
set_routing_resources

# SRAM BAND
# Rows run down from the north edge and columns west to east, fp_west_columns of them west of
# the central channel. The banks of a row share a segment or a bank index. An R0 row faces its
# pins south and an MX row north.
set core_left $margin_x
set core_right [expr {$margin_x + $core_width}]
set core_bottom $margin_y
set core_top [expr {$margin_y + $core_height}]
set column_x {}
for {set column 0} {$column < $fp_sram_columns} {incr column} {
  if {$column < $fp_west_columns} {
    lappend column_x [expr {$core_left + $column * ($sram_width + $sram_gap)}]
  } else {
    set from_east [expr {$fp_sram_columns - $column}]
    lappend column_x [expr {$core_right - $from_east * $sram_width - ($from_east - 1) * $sram_gap}]
  }
}
set row_y {}
set top $core_top
for {set row 0} {$row < $fp_sram_rows} {incr row} {
  set y [expr {$core_bottom + floor(($top - $sram_height - $core_bottom) / $row_height) * $row_height}]
  lappend row_y $y
  set top [expr {$y - [row_gap $row]}]
}
set band_bottom [lindex $row_y end]
set channel_left [expr {[lindex $column_x [expr {$fp_west_columns - 1}]] + $sram_width}]
set channel_right [lindex $column_x $fp_west_columns]
report_line [format "central channel          %10.2f to %.2f um  (%.2f um)" $channel_left $channel_right [expr {$channel_right - $channel_left}]]
report_line [format "SRAM band                %10.2f to %.2f um  (%.2f um)" $band_bottom $core_top [expr {$core_top - $band_bottom}]]
report_line [format "south region rows        %10.2f to %.2f um  (%.2f um)" $core_bottom [expr {$band_bottom - $fp_sram_halo}] \
  [expr {$band_bottom - $fp_sram_halo - $core_bottom}]]

foreach inst $macros {
  set name [$inst getName]
  if {![regexp $fp_sram_name $name -> segment bank]} {
    error "cannot read segment and bank from $name"
  }
  lassign [bank_place $segment $bank] row column
  set x [lindex $column_x $column]
  set y [lindex $row_y $row]
  set orient [lindex $fp_sram_orients $row]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  report_line [format "bank %-50s segment %d bank %d row %d column %d %s at %.2f %.2f" $name $segment $bank $row $column $orient $x $y]
}
close $report

# KEEP-OUTS
# Hard blockages keep cells off the macro edges. The row channels get partial blockages,
# because the placer would otherwise fill them with unrelated logic and global routing would
# then overflow at their mouths.
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {max($core_left, double([$box xMin]) / $dbu - $fp_sram_halo)}]
  set y0 [expr {double([$box yMin]) / $dbu - $fp_sram_halo}]
  set x1 [expr {min($core_right, double([$box xMax]) / $dbu + $fp_sram_halo)}]
  set y1 [expr {min($core_top, double([$box yMax]) / $dbu + $fp_sram_halo)}]
  create_blockage -region [list $x0 $y0 $x1 $y1]
}
for {set row 1} {$row < $fp_sram_rows} {incr row} {
  set y0 [expr {[lindex $row_y $row] + $sram_height + $fp_sram_halo}]
  set y1 [expr {[lindex $row_y [expr {$row - 1}]] - $fp_sram_halo}]
  if {$y1 <= $y0} continue
  create_blockage -region [list $core_left $y0 [expr {$channel_left + $fp_sram_halo}] $y1] -soft -max_density [expr {100 * $fp_channel_density}]
  create_blockage -region [list [expr {$channel_right - $fp_sram_halo}] $y0 $core_right $y1] -soft -max_density [expr {100 * $fp_channel_density}]
}

# PINS
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}
set south_region "bottom:*"
set north_region "top:[expr {$channel_left + 20}]-[expr {$channel_right - 20}]"
set side_top [expr {$band_bottom - 2 * $fp_sram_halo}]
set east_region "right:[expr {$core_bottom + 20}]-$side_top"
set west_region "left:[expr {$core_bottom + 20}]-$side_top"
set south_names [port_names $pins_south]
if {[llength $pins_south_middle]} {
  set middle_names [port_names $pins_south_middle]
  set south_names [lmap name $south_names {expr {$name in $middle_names ? [continue] : $name}}]
  set middle_x [expr {$die_width / 2}]
  set_io_pin_constraint -pin_names $middle_names \
    -region "bottom:[expr {$middle_x - $pins_middle_width / 2}]-[expr {$middle_x + $pins_middle_width / 2}]"
}
set_io_pin_constraint -pin_names $south_names -region $south_region
set_io_pin_constraint -pin_names [port_names $pins_north] -region $north_region
set_io_pin_constraint -pin_names [port_names $pins_east] -region $east_region
set_io_pin_constraint -pin_names [port_names $pins_west] -region $west_region
place_pins -hor_layers $fp_pin_layer_horizontal -ver_layers $fp_pin_layer_vertical -corner_avoidance 20 -min_distance 2

save_stage floorplan
