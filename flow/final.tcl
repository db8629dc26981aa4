source flow/backend.tcl
set ::clock_tree_built 1
load_checkpoint $backend_dir/eco.odb
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# NET NAMES
# insert_buffer numbers its cells and nets from one counter, so a clock split buffer and
# its net can share a name, which Verilog readers refuse. Such nets are renamed.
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
puts "final: $renamed nets renamed apart from cells"

# DATABASE, DEF AND NETLISTS
# Everything is written before extraction, which drops the router's patches.
global_connect
write_db $backend_dir/final.odb
write_def $backend_dir/final.def
write_verilog $backend_dir/final.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $backend_dir/final_pg.v

# GDS
# The streamer names every LEF by its absolute path, so the vias survive wherever the
# DEF lies, and it fails if a cell has no layout or the routing has no vias.
exec $::env(PYTHON_EXE) scripts/stream_gds.py $backend_dir/final.def $backend_dir/final.gds >@ stdout 2>@ stderr

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $backend_dir/final.spef
exec /usr/bin/python3 flow/corner_spef.py $backend_dir/final.spef $backend_dir/final >@ stdout 2>@ stderr

# The report reads the written database again, with sign-off's corner parasitics.
exec openroad -no_init -no_splash -exit flow/final_report.tcl >@ stdout 2>@ stderr
