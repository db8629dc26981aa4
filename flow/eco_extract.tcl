source flow/backend.tcl
read_db $::env(ECO_ODB)

# NET NAMES
# insert_buffer numbers cells and nets from one counter, so a buffer and a net can share a
# name. The timer then reads that net's SPEF nodes as pins of the cell and leaves the net
# without parasitics, so such nets are renamed first, in the database that is extracted.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  if {[$block findNet ${name}_net] ne "NULL"} {
    error "net $name shares its name with a cell, and ${name}_net is taken"
  }
  $net rename ${name}_net
  incr renamed
}
puts "eco extract: $renamed nets renamed apart from cells"
if {$renamed} {
  write_db $::env(ECO_ODB)
}
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# EXTRACTION
# The same rules and via resistances as sign-off's one extraction. The corners differ only
# in the capacitance scale of the header, as sign-off's do.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(ECO_SPEF).spef
exec /usr/bin/python3 flow/corner_spef.py $::env(ECO_SPEF).spef $::env(ECO_SPEF) >@ stdout 2>@ stderr
