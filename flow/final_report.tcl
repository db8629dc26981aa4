source flow/backend.tcl
set ::clock_tree_built 1
load_extracted $backend_dir/final.odb $backend_dir/final
report_stage_timing "final, extracted"
puts "final figures: [signoff_figures]"
report_clock_arrivals clk_sys bus_* {mbox_* halt dma_freeze timer_freeze}
report_clock_arrivals tck {jtag_tms jtag_tdi} {jtag_tdo jtag_tdo_oe}
report_check_types -max_slew -max_capacitance -max_fanout -violators
