source flow/views_common.tcl

set mode $::env(VIEW_MODE)
set corners {slow typ fast}
file mkdir $views_dir
read_db $backend_dir/final.odb
remove_supply_ports
read_view_libraries $corners

# MODE CONSTRAINTS
# All three corners are loaded with their SPEF before the constraints are read, so that each
# budget counts from the one register that lies nearest the mean clock arrival at every
# corner. The written file resolves that choice and every expression of the sources.
read_view_parasitics $corners
read_view_constraints $mode
write_sdc -no_timestamp -digits 6 $views_dir/${design_top}_$mode.sdc
