source flow/backend.tcl
read_db $::env(ECO_ODB)
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# EXTRACTION
# The same rules and via resistances as sign-off's one extraction. The corners differ only
# in the capacitance scale of the header, as sign-off's do.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(ECO_SPEF).spef
exec /usr/bin/python3 flow/corner_spef.py $::env(ECO_SPEF).spef $::env(ECO_SPEF) >@ stdout 2>@ stderr
