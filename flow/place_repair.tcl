source flow/common.tcl
load_stage spares

# BANK INPUT DRIVERS
# Each net into the banks gets a driver of its own at every bank it reaches, placed in the
# row channel beyond that bank's pins and halo, in the rows of place_bank_driver_rows taken in
# turn. The write word and the shared address and strobes run to three segments across the
# band, and from one driver their far bank pins missed the 0.6 ns slew limit at slow. Repair
# then buffers the trunk from the source to these drivers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set bank_pins [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [string match *CLK [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]]} continue
    dict lappend bank_pins [list [$net getName] [$inst getName]] $iterm
  }
}
set drivers 0
dict for {key iterms} $bank_pins {
  set pins {}
  set sum_x 0.0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  set bank [[lindex $iterms 0] getInst]
  set x [expr {$sum_x / [llength $iterms] / $dbu}]
  set rows_out [lindex $place_bank_driver_rows [expr {$drivers % [llength $place_bank_driver_rows]}]]
  if {[$bank getOrient] eq "MX"} {
    set y [expr {double([[$bank getBBox] yMax]) / $dbu + $fp_sram_halo + ($rows_out - 1) * $row_height}]
  } else {
    set y [expr {double([[$bank getBBox] yMin]) / $dbu - $fp_sram_halo - $rows_out * $row_height}]
  }
  insert_buffer -buffer_cell $place_bank_input_driver -load_pins $pins -location [list $x $y] \
    -buffer_name bank_input -net_name bank_input
  incr drivers
}
puts "bank input drivers: $drivers"

# ELECTRICAL REPAIR
estimate_parasitics -placement
# The margins cover the detours of routed wires to the banks' inputs, whose slew limit is
# 0.6 ns at slow.
repair_design -match_cell_footprint -slew_margin 20 -cap_margin 10
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO

global_connect
save_stage place_repair
