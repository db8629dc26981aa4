kind = "block"
kit = "ihp-sg13g2"
cells = 27000                     # sign-off allows 1.5 times this, about twice the 20,089 cells of the frozen netlist

[limits]
ir_drop_pct = 1.6                 # 2% of 1.2 V at 1.25 x peak draw, held at the peak workload's own power

[routing]
top_layer = "TopMetal1"           # TopMetal2 belongs to the chip
top_supply_layer = "TopMetal1"

# CLOCKS
[[timing.clock]]
name = "clk_sys"
modes = ["func", "mbist"]
period_ns = 8.333                 # 120 MHz
uncertainty_ns = [0.05, 0.25]     # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = "tck"
modes = ["func", "mbist"]
period_ns = 50.0                  # 20 MHz
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0                  # scan shift at 20 MHz
uncertainty_ns = [0.05, 1.5]

# CPU BUS
[[timing.port]]
name = "bus_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.2]
driver = "sg13g2_buf_2"

# MAILBOX READ DATA
[[timing.port]]
name = "mbox_*"
modes = ["func", "mbist"]
output_ns = [0.0, 3.7]
load_ff = 20

# HALT AND FREEZE
[[timing.port]]
name = ["halt", "dma_freeze", "timer_freeze"]
modes = ["func", "mbist"]
output_ns = [0.0, 3.3]
load_ff = 20

# JTAG, BUDGETED FROM THE TCK PIN FOR THE PAD RING
[[timing.port]]
name = ["jtag_tms", "jtag_tdi", "jtag_tdo", "jtag_tdo_oe"]
modes = ["func", "mbist", "shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
against = "pin"
driver = "sg13g2_buf_2"
load_ff = 20

# THROUGHPUT, FROM THE BENCH'S SUSTAINED WORKLOAD
[[goal]]
figure = "bench_encoder_txn_per_cycle"
min = 1.0

[[goal]]
figure = "bench_buffer_words_per_cycle"
min = 1.0

# OUTLINE, FIXED AT RTL FREEZE
[[goal]]
figure = "die_area_um2"
max = 2411000                     # 1,892.64 x 1,273.86 um die: 56% and 1.5:1 of the frozen netlist
