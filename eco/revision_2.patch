diff --git a/model/saffron_model.py b/model/saffron_model.py
index f63a4c6..e69adc7 100644
--- a/model/saffron_model.py
+++ b/model/saffron_model.py
@@ -6,7 +6,7 @@ MASK48 = (1 << 48) - 1
 N_ADDR_CMP = 12
 N_DATA_CMP = 4
 WINDOW_BASE = 0xE004_0000
-IDCODE = 0x1000_0001
+IDCODE = 0x2000_0001
 BUFFER_WORDS = 1536
 SYNC_INTERVAL = 64
 STAGING_BYTES = 32
@@ -138,7 +138,7 @@ RW_REGISTERS = _register_table()
 RO_REGISTERS = [ID, STATUS, TRACE_PTR, MBIST_STATUS] + [MBIST_FAIL(j) for j in range(6)] + \
     [CNT_VALUE(0), CNT_VALUE(1), TS_LOW, TS_HIGH]
 WO_REGISTERS = [CLEAR, SW_TRIGGER]
-ID_VALUE = N_ADDR_CMP | (N_DATA_CMP << 8) | (1 << 16)
+ID_VALUE = N_ADDR_CMP | (N_DATA_CMP << 8) | ((IDCODE >> 28) << 16)
 
 
 def register_exists(address):
diff --git a/rtl/dbg_config.sv b/rtl/dbg_config.sv
index fe02a95..441101f 100644
--- a/rtl/dbg_config.sv
+++ b/rtl/dbg_config.sv
@@ -3,6 +3,7 @@ module dbg_config #(
   parameter int N_ADDR_CMP = 12
 ) (
   input  logic                    clk,
+  input  logic [3:0]              revision,       // version from the TAP's tie pairs
   input  logic                    sticky_clk,     // clk_sys, outside the observe trunk gate
   input  logic                    rst_n,
   input  logic                    scan_en,
@@ -399,7 +400,7 @@ module dbg_config #(
       end
     end else begin
       case (reg_address[5:0])
-        6'h00: read_value = {16'd1, 8'd4, 8'(N_ADDR_CMP)};
+        6'h00: read_value = {12'b0, revision, 8'd4, 8'(N_ADDR_CMP)};
         6'h01: read_value = {27'b0, ctrl_q};
         6'h02: read_value = {10'b0, sticky_q, 6'b0, timer_freeze, dma_freeze, halt, seq_state, trace_state, owner};
         6'h04: read_value = {15'b0, wrapped, 5'b0, write_pointer};
diff --git a/rtl/dbg_tap.sv b/rtl/dbg_tap.sv
index 92e5226..d5b24f6 100644
--- a/rtl/dbg_tap.sv
+++ b/rtl/dbg_tap.sv
@@ -1,6 +1,6 @@
 // IEEE 1149.1 test access port with IDCODE, BYPASS and the PACKET data register.
 module dbg_tap #(
-  parameter logic [31:0] IDCODE = 32'h1000_0001
+  parameter logic [31:0] IDCODE = 32'h2000_0001
 ) (
   input  logic        jtag_tck,
   input  logic        jtag_trst_n,
@@ -19,7 +19,9 @@ module dbg_tap #(
   output logic        push,
   output logic [31:0] push_word,
   output logic        push_header,
-  output logic        pop
+  output logic        pop,
+  // VERSION, ALSO READ IN THE ID REGISTER
+  output logic [3:0]  revision
 );
 
   localparam int TEST_LOGIC_RESET = 0;
@@ -60,7 +62,6 @@ module dbg_tap #(
   logic        tck_inverted;
   logic        tdo_q;
   logic        tdo_oe_q;
-  logic [3:0]  revision;
 
   // RESET
   // TRST asserts at once and releases on TCK, so the one-hot state never leaves
diff --git a/rtl/saffron_dbg.sv b/rtl/saffron_dbg.sv
index 7634d2f..dd009d4 100644
--- a/rtl/saffron_dbg.sv
+++ b/rtl/saffron_dbg.sv
@@ -2,7 +2,7 @@
 module saffron_dbg #(
   parameter int          N_ADDR_CMP  = 12,             // even, 6 to 12
   parameter logic [31:0] WINDOW_BASE = 32'hE004_0000,  // 16-byte mailbox window
-  parameter logic [31:0] IDCODE      = 32'h1000_0001
+  parameter logic [31:0] IDCODE      = 32'h2000_0001
 ) (
   // CLOCKS AND RESETS
   input  logic        clk_sys,
@@ -431,6 +431,7 @@ module saffron_dbg #(
   logic [31:0] push_word;
   logic        push_header;
   logic        pop;
+  logic [3:0]  revision;
 
   dbg_tap #(
     .IDCODE (IDCODE)
@@ -450,7 +451,8 @@ module saffron_dbg #(
     .push            (push),
     .push_word       (push_word),
     .push_header     (push_header),
-    .pop             (pop)
+    .pop             (pop),
+    .revision        (revision)
   );
 
   // MAILBOX
@@ -516,6 +518,7 @@ module saffron_dbg #(
     .N_ADDR_CMP (N_ADDR_CMP)
   ) u_config (
     .clk                (clk_observe),
+    .revision           (revision),
     .sticky_clk         (clk_sys),
     .rst_n              (rst_n),
     .scan_en            (scan_en),
diff --git a/tb/saffron_dbg_tb.sv b/tb/saffron_dbg_tb.sv
index a5a098f..9d70486 100644
--- a/tb/saffron_dbg_tb.sv
+++ b/tb/saffron_dbg_tb.sv
@@ -35,8 +35,8 @@ module saffron_dbg_tb;
 
   // CONSTANTS
   localparam logic [31:0] WINDOW_BASE = 32'hE004_0000;
-  localparam logic [31:0] IDCODE      = 32'h1000_0001;
-  localparam logic [31:0] ID_VALUE    = 32'h0001_040C;
+  localparam logic [31:0] IDCODE      = 32'h2000_0001;
+  localparam logic [31:0] ID_VALUE    = 32'h0002_040C;
   localparam int          N_ADDR_CMP  = 12;
   localparam real         TCK_HALF    = 25.0;
   localparam int          BUFFER_WORDS = 1536;
