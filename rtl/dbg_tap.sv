// IEEE 1149.1 test access port with IDCODE, BYPASS and the PACKET data register.
module dbg_tap #(
  parameter logic [31:0] IDCODE = 32'h2000_0001
) (
  input  logic        jtag_tck,
  input  logic        jtag_trst_n,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,
  output logic        jtag_tdo_oe,
  input  logic        test_mode,
  // CORE-TO-HOST FIFO HEAD, TCK SIDE
  input  logic        response_valid,
  input  logic [31:0] response_word,
  input  logic        response_header,
  input  logic        host_can_accept,
  // HOST-TO-CORE FIFO WRITE, TCK SIDE
  output logic        tap_reset_n,
  output logic        push,
  output logic [31:0] push_word,
  output logic        push_header,
  output logic        push_gap,
  output logic        pop,
  // VERSION, ALSO READ IN THE ID REGISTER
  output logic [3:0]  revision
);

  localparam int TEST_LOGIC_RESET = 0;
  localparam int RUN_TEST_IDLE    = 1;
  localparam int SELECT_DR        = 2;
  localparam int CAPTURE_DR       = 3;
  localparam int SHIFT_DR         = 4;
  localparam int EXIT1_DR         = 5;
  localparam int PAUSE_DR         = 6;
  localparam int EXIT2_DR         = 7;
  localparam int UPDATE_DR        = 8;
  localparam int SELECT_IR        = 9;
  localparam int CAPTURE_IR       = 10;
  localparam int SHIFT_IR         = 11;
  localparam int EXIT1_IR         = 12;
  localparam int PAUSE_IR         = 13;
  localparam int EXIT2_IR         = 14;
  localparam int UPDATE_IR        = 15;

  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_PACKET = 4'h8;

  logic        tck_rst_n;
  logic [15:0] state_q;
  logic [15:0] state_if_high;
  logic [15:0] state_if_low;
  logic [15:0] state_next;
  logic [3:0]  ir_shift_q;
  logic [3:0]  ir_shift_held;
  logic [3:0]  ir_q;
  logic [34:0] dr_q;
  logic [34:0] dr_held;
  logic        select_idcode;
  logic        select_packet;
  logic        shift_idcode;
  logic        shift_packet;
  logic        shift_bypass;
  logic        tck_inverted;
  logic        push_request;
  logic        push_allowed_q;
  logic        push_gap_q;
  logic        tdo_q;
  logic        tdo_oe_q;

  // RESET
  // TRST asserts at once and releases on TCK, so the one-hot state never leaves
  // Test-Logic-Reset on the same edge as the release.
  dbg_reset_sync u_trst_sync (
    .clk       (jtag_tck),
    .rst_in_n  (jtag_trst_n),
    .test_mode (test_mode),
    .rst_out_n (tck_rst_n)
  );

  // STATE MACHINE
  // TMS arrives about 1 ns before the edge, so it selects between two
  // next-state vectors that depend on the state flops alone.
  always_comb begin
    state_if_high                   = '0;
    state_if_high[TEST_LOGIC_RESET] = state_q[TEST_LOGIC_RESET] | state_q[SELECT_IR];
    state_if_high[SELECT_DR]        = state_q[RUN_TEST_IDLE] | state_q[UPDATE_DR] | state_q[UPDATE_IR];
    state_if_high[SELECT_IR]        = state_q[SELECT_DR];
    state_if_high[EXIT1_DR]         = state_q[CAPTURE_DR] | state_q[SHIFT_DR];
    state_if_high[EXIT2_DR]         = state_q[PAUSE_DR];
    state_if_high[UPDATE_DR]        = state_q[EXIT1_DR] | state_q[EXIT2_DR];
    state_if_high[EXIT1_IR]         = state_q[CAPTURE_IR] | state_q[SHIFT_IR];
    state_if_high[EXIT2_IR]         = state_q[PAUSE_IR];
    state_if_high[UPDATE_IR]        = state_q[EXIT1_IR] | state_q[EXIT2_IR];
  end

  always_comb begin
    state_if_low                = '0;
    state_if_low[RUN_TEST_IDLE] = state_q[TEST_LOGIC_RESET] | state_q[RUN_TEST_IDLE] | state_q[UPDATE_DR] | state_q[UPDATE_IR];
    state_if_low[CAPTURE_DR]    = state_q[SELECT_DR];
    state_if_low[SHIFT_DR]      = state_q[CAPTURE_DR] | state_q[SHIFT_DR] | state_q[EXIT2_DR];
    state_if_low[PAUSE_DR]      = state_q[EXIT1_DR] | state_q[PAUSE_DR];
    state_if_low[CAPTURE_IR]    = state_q[SELECT_IR];
    state_if_low[SHIFT_IR]      = state_q[CAPTURE_IR] | state_q[SHIFT_IR] | state_q[EXIT2_IR];
    state_if_low[PAUSE_IR]      = state_q[EXIT1_IR] | state_q[PAUSE_IR];
  end

  assign state_next = jtag_tms ? state_if_high : state_if_low;

  always_ff @(posedge jtag_tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      state_q <= 16'h0001;
    end else begin
      state_q <= state_next;
    end
  end

  // The FIFO tck sides stay in reset during Test-Logic-Reset. In test mode
  // they take the TRST pin alone, so that shift never resets them.
  assign tap_reset_n = test_mode ? tck_rst_n : !state_q[TEST_LOGIC_RESET];

  // INSTRUCTION REGISTER
  // TDI is the last select before the top IR bit.
  always_comb begin
    ir_shift_held = ir_shift_q;
    if (state_q[CAPTURE_IR]) begin
      ir_shift_held = 4'b0001;
    end else if (state_q[SHIFT_IR]) begin
      ir_shift_held[2:0] = ir_shift_q[3:1];
    end
  end

  always_ff @(posedge jtag_tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      ir_shift_q <= '0;
    end else begin
      ir_shift_q    <= ir_shift_held;
      ir_shift_q[3] <= state_q[SHIFT_IR] ? jtag_tdi : ir_shift_held[3];
    end
  end

  always_ff @(posedge jtag_tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      ir_q <= IR_IDCODE;
    end else if (state_q[TEST_LOGIC_RESET]) begin
      ir_q <= IR_IDCODE;
    end else if (state_q[UPDATE_IR]) begin
      ir_q <= ir_shift_q;
    end
  end

  // The selects are decoded into flops with the IR, to keep the TDI paths short.
  always_ff @(posedge jtag_tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      select_idcode <= 1'b1;
      select_packet <= 1'b0;
    end else if (state_q[TEST_LOGIC_RESET]) begin
      select_idcode <= 1'b1;
      select_packet <= 1'b0;
    end else if (state_q[UPDATE_IR]) begin
      select_idcode <= ir_shift_q == IR_IDCODE;
      select_packet <= ir_shift_q == IR_PACKET;
    end
  end

  // REVISION
  // IDCODE[31:28] is taken from four tie pairs instead of the parameter, so that a later
  // mask set can change the version in metal alone. The parameter still picks the tie.
  dbg_revision_bit #(
    .BIT_VALUE (IDCODE[28])
  ) u_revision_0 (
    .level (revision[0])
  );

  dbg_revision_bit #(
    .BIT_VALUE (IDCODE[29])
  ) u_revision_1 (
    .level (revision[1])
  );

  dbg_revision_bit #(
    .BIT_VALUE (IDCODE[30])
  ) u_revision_2 (
    .level (revision[2])
  );

  dbg_revision_bit #(
    .BIT_VALUE (IDCODE[31])
  ) u_revision_3 (
    .level (revision[3])
  );

  // DATA REGISTERS
  // IDCODE, BYPASS and PACKET share one shift register. TDI enters at the
  // last bit of the selected length, and is the last select before each of
  // those three flops because it arrives about 1 ns before the rising edge.
  assign shift_packet = state_q[SHIFT_DR] & select_packet;
  assign shift_idcode = state_q[SHIFT_DR] & select_idcode;
  assign shift_bypass = state_q[SHIFT_DR] & !select_packet & !select_idcode;

  always_comb begin
    dr_held = dr_q;
    if (state_q[CAPTURE_DR]) begin
      if (select_packet) begin
        dr_held = {host_can_accept, response_valid, response_header, response_word};
      end else if (select_idcode) begin
        dr_held[31:0] = {revision, IDCODE[27:0]};
      end else begin
        dr_held[0] = 1'b0;
      end
    end else if (shift_packet) begin
      dr_held[33:0] = dr_q[34:1];
    end else if (shift_idcode) begin
      dr_held[30:0] = dr_q[31:1];
    end
  end

  always_ff @(posedge jtag_tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      dr_q <= '0;
    end else begin
      dr_q     <= dr_held;
      dr_q[34] <= shift_packet ? jtag_tdi : dr_held[34];
      dr_q[31] <= shift_idcode ? jtag_tdi : dr_held[31];
      dr_q[0]  <= shift_bypass ? jtag_tdi : dr_held[0];
    end
  end

  // PACKET TRANSFERS
  assign pop          = state_q[CAPTURE_DR] & select_packet & response_valid;
  assign push_request = state_q[UPDATE_DR] & select_packet & dr_q[33];
  assign push_word    = dr_q[31:0];
  assign push_header  = dr_q[32];

  // Bit 34 is kept from Capture-DR to Update-DR. Only the TAP writes the
  // host-to-core FIFO, so room seen at capture is lost only to a reset of
  // either side, which shows as a full FIFO while the handshake runs.
  always_ff @(posedge jtag_tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      push_allowed_q <= 1'b0;
    end else if (state_q[CAPTURE_DR] & select_packet) begin
      push_allowed_q <= host_can_accept;
    end else if (state_q[TEST_LOGIC_RESET] | !host_can_accept) begin
      push_allowed_q <= 1'b0;
    end
  end

  // A handshake that begins in the Update-DR cycle is caught by host_can_accept.
  assign push = push_request & push_allowed_q & host_can_accept;

  // Gap flag for the next word taken
  always_ff @(posedge jtag_tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      push_gap_q <= 1'b0;
    end else if (state_q[TEST_LOGIC_RESET]) begin
      push_gap_q <= 1'b0;
    end else if (push_request) begin
      push_gap_q <= ~push;
    end
  end

  assign push_gap = push_gap_q;

  // TDO ON THE FALLING EDGE
  // The kit has no falling-edge flop. The two port flops take an inverted
  // TCK from one inverter cell, placed with them at the north pins.
  dbg_clock_inverter u_tck_inverter (
    .clk_in  (jtag_tck),
    .clk_out (tck_inverted)
  );

  always_ff @(posedge tck_inverted or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      tdo_q    <= 1'b0;
      tdo_oe_q <= 1'b0;
    end else begin
      tdo_q    <= state_q[SHIFT_IR] ? ir_shift_q[0] : dr_q[0];
      tdo_oe_q <= state_q[SHIFT_IR] | state_q[SHIFT_DR];
    end
  end

  assign jtag_tdo    = tdo_q;
  assign jtag_tdo_oe = tdo_oe_q;

endmodule
