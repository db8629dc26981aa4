[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
# The kit's behavioural core, with each bank's enables reported to the bench's SRAM check.
model = "tb/sram_bank_model.sv"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/ports.sdc", "constraints/crossings.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/ports.sdc", "constraints/crossings.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc", "constraints/ports.sdc", "constraints/crossings.sdc"]

# PORTS NOT BUDGETED BY THE SPECIFICATION
# Clocks, resets and test inputs are driven like every other input. The DFT budgets are
# 45% of the 20 MHz shift period each way. Bus, mailbox, halt and freeze ports keep their
# functional budgets in shift mode, where they are met with ample margin.
[[timing.port]]
name = ["clk_sys", "jtag_tck", "rst_sys_n", "jtag_trst_n", "test_mode"]
driver = "sg13g2_buf_2"

[[timing.port]]
name = ["scan_en", "scan_in*"]
input_ns = [0.0, 22.5]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 22.5]
load_ff = 20

[[timing.port]]
name = "bus_*"
modes = ["shift"]
input_ns = [0.0, 4.2]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "mbox_*"
modes = ["shift"]
output_ns = [0.0, 3.7]
load_ff = 20

[[timing.port]]
name = ["halt", "dma_freeze", "timer_freeze"]
modes = ["shift"]
output_ns = [0.0, 3.3]
load_ff = 20

# TDO
[[timing.offset]]
name = ["jtag_tdo$_DFF_PN0_", "jtag_tdo_oe$_DFF_PN0_"]
reason = "TDO and TDO_OE leave on the falling edge from a short inverted TCK branch at the north pins, 1.5 ns ahead of the tck tree's mean, so that their half-cycle budget against the pin holds"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis, and the chains are stitched after placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["bus_hburst", "bus_hmastlock", "bus_hprot[2]", "bus_hprot[3]", "bus_hresp", "bus_htrans[0]"]
reason = "the whole AHB-Lite master port is observed, but burst type, lock, bufferable and cacheable bits, response and the SEQ/NONSEQ bit feed no comparator or packet"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_sys_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
modes = ["func", "mbist"]
reason = "clk_sys domain reset pin, released through its reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["jtag_trst_n"]
to = ["u_tap.u_trst_sync.stage1", "u_tap.u_trst_sync.stage2"]
modes = ["func", "mbist"]
reason = "TAP reset pin, released through its reset synchroniser on TCK"

[[crossing]]
scheme = "other"
from = ["rst_sys_n", "jtag_trst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronisers, so scan controls every reset pin directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_mailbox.u_core_to_host.rd_ack_q", "u_mailbox.u_core_to_host.rd_gray_q", "u_mailbox.u_core_to_host.rd_released[2]", "u_mailbox.u_core_to_host.rd_request_q", "u_mailbox.u_core_to_host.u_wr_ack_sync.d", "u_mailbox.u_core_to_host.u_wr_gray_sync.d", "u_mailbox.u_core_to_host.u_wr_request_sync.d", "u_mailbox.u_host_to_core.rd_ack_q", "u_mailbox.u_host_to_core.rd_gray_q", "u_mailbox.u_host_to_core.rd_released[2]", "u_mailbox.u_host_to_core.rd_request_q", "u_mailbox.u_host_to_core.u_wr_ack_sync.d", "u_mailbox.u_host_to_core.u_wr_gray_sync.d", "u_mailbox.u_host_to_core.u_wr_request_sync.d"]
reason = "Gray pointers, reset requests and acknowledgements of the two mailbox FIFOs; bit 2 of each Gray pointer is merged by synthesis with bit 2 of its binary pointer"

[[crossing]]
scheme = "qualified"
from = ["u_mailbox.u_host_to_core.storage", "u_mailbox.u_core_to_host.storage"]
modes = ["func", "shift", "mbist"]
reason = "FIFO words, read only below the synchronised write pointer; in shift too, where scan_en is timed and capture cycles take the functional paths"
