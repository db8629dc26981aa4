source flow/views_common.tcl

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
file mkdir $views_dir
read_db $backend_dir/final.odb
remove_supply_ports
read_view_libraries $corner

# MODE CONSTRAINTS OF ONE CORNER
# Sign-off times one corner a session, and each corner's budgets count from the register
# nearest that corner's mean clock arrival. No tck register lies within a few ps of the mean
# at all three corners, so the file of each corner is written with only that corner and its
# SPEF loaded, and resolves the same register as sign-off.
read_view_parasitics $corner
read_view_constraints $mode
write_sdc -no_timestamp -digits 6 $views_dir/${design_top}_${mode}_$corner.sdc
