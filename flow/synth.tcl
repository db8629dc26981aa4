yosys -import
source flow/config.tcl

set rtl_files $::env(RTL_FILES)
set lib_slow [dict get $cell_libs slow]
set sram_lib_slow [dict get $sram_libs slow]

set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
set flop_dont_use_args $dont_use_args
foreach cell $synth_flop_dont_use {
  lappend flop_dont_use_args -dont_use $cell
}

# READ
read_liberty -lib -ignore_miss_dir -setattr blackbox $lib_slow
read_liberty -lib -ignore_miss_dir -setattr blackbox $sram_lib_slow
read_slang --keep-hierarchy --ignore-assertions -D SYNTHESIS --top $design_top {*}$rtl_files
hierarchy -check -top $design_top

# COMPARATOR ADDRESS COPIES
# Every comparator pair reads its own copy of the data phase address. Without the keep
# attribute, register merging folds the copies back into one register that drives all
# twelve comparators across the logic region, and the far match paths miss setup.
yosys proc
setattr -set keep 1 {*}$synth_kept_registers

# COARSE SYNTHESIS, HIERARCHICAL
synth -top $design_top -run :fine
design -save coarse

# CELLS PER UNIT
# The same mapping, run once on the hierarchy, gives the size of each unit before flattening.
set abc_constraints $flow_dir/abc.constr
set constraint_file [open $abc_constraints w]
puts $constraint_file "set_driving_cell $synth_abc_driver"
puts $constraint_file "set_load $synth_abc_load_ff"
close $constraint_file

# Delay mapping with sizing, and no buffering: repair buffers from placed wires instead.
set abc_script $flow_dir/abc.script
set script_file [open $abc_script w]
puts $script_file "strash\ndch\nmap -B 0.9\ntopo\nstime -c\nupsize -c\ndnsize -c"
close $script_file
set abc_args [list -script $abc_script -liberty $lib_slow {*}$dont_use_args -constr $abc_constraints -D $synth_abc_period_ps]

synth -top $design_top -run fine:check
clockgate -pos $synth_clock_gate_cell $synth_clock_gate_pins -min_net_size $synth_clock_gate_min_flops
dfflibmap -liberty $lib_slow {*}$flop_dont_use_args
abc {*}$abc_args
opt_clean -purge
tee -q -o $flow_dir/synth_units.txt stat -liberty $lib_slow -liberty $sram_lib_slow
design -load coarse

# FLATTEN
flatten
opt -purge
synth -top $design_top -run fine:check

# REGISTER CLOCK GATES
# The RTL's own root gates are instances of the same cell. Only the gates that clockgate
# adds get their test enable here, since the root gates already take it from the wrapper.
set root_gates [tee -q -s result.string select -list t:$synth_clock_gate_cell]
clockgate -pos $synth_clock_gate_cell $synth_clock_gate_pins -min_net_size $synth_clock_gate_min_flops
set all_gates [tee -q -s result.string select -list t:$synth_clock_gate_cell]
set register_gates 0
foreach gate [split $all_gates "\n"] {
  set gate [string trim $gate]
  if {$gate eq "" || [lsearch -exact [split $root_gates "\n"] $gate] >= 0} continue
  set instance [lindex [split $gate /] end]
  connect -port $instance $synth_clock_gate_test_pin $synth_scan_enable_port
  incr register_gates
}
puts "register clock gates: $register_gates"
opt_clean

# FLOP NAMES
# Flops are named after the RTL register so that equivalence and the scan lists can match them.
splitnets
yosys rename -wire t:*DFF*

# MAPPING
dfflibmap -liberty $lib_slow {*}$flop_dont_use_args
opt
setundef -zero

abc {*}$abc_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$synth_tie_high -locell {*}$synth_tie_low

# CHECKS AND REPORTS
tee -o $flow_dir/synth_check.txt check
tee -o $flow_dir/synth_stat.txt stat -liberty $lib_slow -liberty $sram_lib_slow
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $flow_dir/synth.v
