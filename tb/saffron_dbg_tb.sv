// Self-checking top-level testbench of saffron_dbg on its ports.
`timescale 1ns/1ps

// SRAM BANK ENABLES
// Written by the bank model in tb/sram_bank_model.sv, which sign-off simulates in place of
// the kit's model of RM_IHPSG13_1P_512x32_c2_bm_bist, in RTL and netlist runs alike.
package saffron_dbg_tb_banks;
  logic [11:0] memory_enable = '0;     // A_MEN
  logic [11:0] bist_enable = '0;       // A_BIST_MEN
  logic [11:0] bist_mode = '0;         // A_BIST_EN
  logic [11:0] access_enable = '0;     // A_WEN, A_REN, A_BIST_WEN or A_BIST_REN
  int          models [12] = '{default: 0};
  int          unknown_models = 0;     // instance name gives no bank

  // Bank 4*segment+column is the instance u_bank_<segment>_<column>. The flattened netlists
  // keep that part of the name.
  function automatic int enroll(string path);
    int bank;
    bank = -1;
    for (int i = 0; i + 9 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "u_bank_" && path.getc(i + 8) == "_") begin
        int segment, column;
        segment = int'(path.getc(i + 7)) - int'("0");
        column = int'(path.getc(i + 9)) - int'("0");
        if (segment >= 0 && segment < 3 && column >= 0 && column < 4) bank = 4 * segment + column;
      end
    end
    if (bank < 0) unknown_models++;
    else models[bank]++;
    return bank;
  endfunction
endpackage

module saffron_dbg_tb;

  // CONSTANTS
  localparam logic [31:0] WINDOW_BASE = 32'hE004_0000;
  localparam logic [31:0] IDCODE      = 32'h2000_0001;
  localparam logic [31:0] ID_VALUE    = 32'h0002_040C;
  localparam int          N_ADDR_CMP  = 12;
  localparam real         TCK_HALF    = 25.0;
  localparam int          BUFFER_WORDS = 1536;

  localparam logic [3:0] OP_REG_WRITE = 4'd1;
  localparam logic [3:0] OP_REG_READ  = 4'd2;
  localparam logic [3:0] OP_BUF_READ  = 4'd3;
  localparam logic [3:0] OP_MBIST     = 4'd4;
  localparam logic [3:0] OP_MESSAGE   = 4'd5;
  localparam logic [3:0] OP_ABORT     = 4'd6;

  localparam logic [1:0] ST_OK      = 2'd0;
  localparam logic [1:0] ST_ERROR   = 2'd1;
  localparam logic [1:0] ST_REFUSED = 2'd2;

  localparam logic [7:0] R_ID = 8'h00, R_CTRL = 8'h01, R_STATUS = 8'h02, R_CLEAR = 8'h03;
  localparam logic [7:0] R_TRACE_PTR = 8'h04, R_POST_COUNT = 8'h05, R_VECTOR_BASE = 8'h06;
  localparam logic [7:0] R_SW_TRIGGER = 8'h07, R_MBIST_STATUS = 8'h08;
  localparam logic [7:0] R_ROUTE = 8'h10, R_EVT = 8'h18, R_CNT_CTRL = 8'h1C, R_CNT_LIMIT = 8'h1E;
  localparam logic [7:0] R_SEQ = 8'h20, R_CNT_VALUE = 8'h24;
  localparam logic [7:0] R_ACMP = 8'h40, R_DCMP = 8'h70;

  localparam int SUM_CYCLES = 0, SUM_TRACE_PTR = 1, SUM_STATUS = 2, SUM_STATUS_MASK = 3;
  localparam int SUM_BUF_LINES = 4, SUM_TS_LINES = 5, SUM_BUS_LINES = 6, SUM_CFG_LINES = 7;
  localparam int SUM_FLAGS = 8, SUM_MEASURE = 9, SUM_RANGE0 = 10, SUM_RANGE1 = 11, SUM_INBOX = 12;
  localparam int SUM_RANGE2 = 13;
  localparam int FLAG_RELEASE = 1, FLAG_CHECK_HALTED = 2, FLAG_TRACE = 4, FLAG_MEASURE = 8;
  localparam int FLAG_POLL = 16;

  // DUT PORTS
  logic        clk_sys = 1'b0;
  logic        rst_sys_n = 1'b0;
  logic [31:0] bus_haddr = '0;
  logic [1:0]  bus_htrans = '0;
  logic        bus_hwrite = 1'b0;
  logic [2:0]  bus_hsize = 3'd2;
  logic [2:0]  bus_hburst = '0;
  logic [3:0]  bus_hprot = 4'b0011;
  logic        bus_hmastlock = 1'b0;
  logic [31:0] bus_hwdata = '0;
  logic [31:0] bus_hrdata;
  logic        bus_hready = 1'b1;
  logic        bus_hresp = 1'b0;
  logic [31:0] mbox_hrdata;
  logic        halt;
  logic        dma_freeze;
  logic        timer_freeze;
  logic        jtag_tck = 1'b0;
  logic        jtag_trst_n = 1'b0;
  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  logic        jtag_tdo;
  logic        jtag_tdo_oe;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  logic [31:0] slave_hrdata = '0;
  logic        window_read_phase = 1'b0;
  assign bus_hrdata = window_read_phase ? mbox_hrdata : slave_hrdata;

  saffron_dbg dut (
    .clk_sys       (clk_sys),
    .rst_sys_n     (rst_sys_n),
    .bus_haddr     (bus_haddr),
    .bus_htrans    (bus_htrans),
    .bus_hwrite    (bus_hwrite),
    .bus_hsize     (bus_hsize),
    .bus_hburst    (bus_hburst),
    .bus_hprot     (bus_hprot),
    .bus_hmastlock (bus_hmastlock),
    .bus_hwdata    (bus_hwdata),
    .bus_hrdata    (bus_hrdata),
    .bus_hready    (bus_hready),
    .bus_hresp     (bus_hresp),
    .mbox_hrdata   (mbox_hrdata),
    .halt          (halt),
    .dma_freeze    (dma_freeze),
    .timer_freeze  (timer_freeze),
    .jtag_tck      (jtag_tck),
    .jtag_trst_n   (jtag_trst_n),
    .jtag_tms      (jtag_tms),
    .jtag_tdi      (jtag_tdi),
    .jtag_tdo      (jtag_tdo),
    .jtag_tdo_oe   (jtag_tdo_oe),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RESULTS
  int errors = 0;
  string test_name = "workload";
  int seed = 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %0.1f ns cycle %0d: %s", $realtime, cycle, message);
    end
  endfunction

  function automatic void expect_word(string what, logic [31:0] seen, logic [31:0] wanted);
    if (seen !== wanted) begin
      fail($sformatf("%s: expected %08h, seen %08h", what, wanted, seen));
    end
  endfunction

  // CLOCK
  real period_ns = 8.333;

  initial begin
    forever begin
      #(period_ns / 2.0) clk_sys = ~clk_sys;
    end
  end

  // CPU BUS MASTER
  typedef struct packed {
    logic [15:0] gap;
    logic [7:0]  waits;               // 255 holds the data phase until released
    logic [1:0]  htrans;
    logic        resp;
    logic        lock;
    logic        write;
    logic [3:0]  prot;
    logic [2:0]  burst;
    logic [2:0]  size;
    logic [31:0] rdata;
    logic [31:0] wdata;
    logic [31:0] addr;
  } transfer_t;

  transfer_t   queue [$];
  longint      cycle = 0;
  int          pushed = 0;
  int          completed_count = 0;
  longint      completion_cycle [int];
  logic [31:0] completion_data [int];
  transfer_t   address_phase;
  transfer_t   data_phase;
  bit          address_valid = 0;
  bit          data_valid = 0;
  int          address_seq = 0;
  int          data_seq = 0;
  int          wait_left = 0;
  int          gap_left = 0;
  bit          gap_loaded = 0;
  bit          hready_driven = 1;
  bit          hold_release = 0;
  bit          in_hold = 0;
  logic [31:0] sampled_hrdata;
  bit          base_pending = 0;
  longint      case_base = -1;
  int          case_first_seq = 0;

  function automatic bit in_window(logic [31:0] addr);
    return addr[31:4] == WINDOW_BASE[31:4];
  endfunction

  initial begin
    forever begin
      @(posedge clk_sys);
      #1;
      cycle++;

      // retire the previous cycle
      if (hready_driven) begin
        if (data_valid) begin
          completion_cycle[data_seq] = cycle - 1;
          completion_data[data_seq] = data_phase.write ? data_phase.wdata : sampled_hrdata;
          completed_count++;
        end
        data_valid = address_valid;
        data_phase = address_phase;
        data_seq = address_seq;
        wait_left = address_valid ? int'(address_phase.waits) : 0;
        address_valid = 0;
      end else if (wait_left != 255) begin
        wait_left--;
      end
      if (data_valid && wait_left == 255 && hold_release) begin
        wait_left = 0;
      end
      in_hold = data_valid && wait_left == 255;

      // drive this cycle
      if (base_pending) begin
        case_base = cycle;
        base_pending = 0;
      end
      hready_driven = !(data_valid && wait_left > 0);
      if (!address_valid && !halt && queue.size() > 0) begin
        if (!gap_loaded) begin
          gap_left = int'(queue[0].gap);
          gap_loaded = 1;
        end
        if (gap_left > 0) begin
          gap_left--;
        end else begin
          address_phase = queue.pop_front();
          address_valid = 1;
          address_seq = pushed - queue.size() - 1;
          gap_loaded = 0;
        end
      end
      bus_hready <= hready_driven;
      bus_htrans <= address_valid ? address_phase.htrans : 2'b00;
      if (address_valid) begin
        bus_haddr <= address_phase.addr;
        bus_hwrite <= address_phase.write;
        bus_hsize <= address_phase.size;
        bus_hburst <= address_phase.burst;
        bus_hprot <= address_phase.prot;
        bus_hmastlock <= address_phase.lock;
      end
      if (data_valid && data_phase.write) begin
        bus_hwdata <= data_phase.wdata;
      end
      if (data_valid && !data_phase.write) begin
        slave_hrdata <= hready_driven ? data_phase.rdata : ~data_phase.rdata;
      end
      bus_hresp <= data_valid && hready_driven ? data_phase.resp : 1'b0;
      window_read_phase <= data_valid && !data_phase.write && in_window(data_phase.addr);
    end
  end

  always @(negedge clk_sys) begin
    sampled_hrdata <= bus_hrdata;
  end

  function automatic int cpu_push(transfer_t t);
    queue.push_back(t);
    pushed++;
    return pushed - 1;
  endfunction

  task automatic cpu_wait(int seq);
    while (!completion_cycle.exists(seq)) begin
      @(posedge clk_sys);
    end
    #2;
  endtask

  function automatic transfer_t make_transfer(logic [31:0] addr, bit write, logic [31:0] data,
                                              logic [2:0] size = 3'd2, logic [3:0] prot = 4'b0011,
                                              int waits = 0, int gap = 0);
    transfer_t t;
    t = '0;
    t.addr = addr;
    t.write = write;
    t.wdata = write ? data : 32'h0;
    t.rdata = write ? 32'h0 : data;
    t.size = size;
    t.prot = prot;
    t.htrans = 2'b10;
    t.waits = 8'(waits);
    t.gap = 16'(gap);
    return t;
  endfunction

  function automatic transfer_t make_fetch(logic [31:0] addr, int waits = 0, int gap = 0);
    return make_transfer(addr, 0, ~addr, 3'd2, 4'b0010, waits, gap);
  endfunction

  task automatic cpu_write(logic [31:0] addr, logic [31:0] data);
    int seq;
    seq = cpu_push(make_transfer(addr, 1, data));
    cpu_wait(seq);
  endtask

  task automatic cpu_read(logic [31:0] addr, output logic [31:0] data);
    int seq;
    seq = cpu_push(make_transfer(addr, 0, 32'h0));
    cpu_wait(seq);
    data = completion_data[seq];
  endtask

  task automatic cpu_idle(int cycles);
    repeat (cycles) @(posedge clk_sys);
    #2;
  endtask

  task automatic cpu_drain();
    while (queue.size() > 0 || address_valid || data_valid) begin
      @(posedge clk_sys);
    end
    #2;
  endtask

  // MONITORS
  bit          check_outputs = 0;
  logic [2:0]  expected_outputs [16384];
  int          output_lines = 0;
  int          output_errors = 0;
  bit          quiet_outputs = 0;    // halt and freezes must stay low
  bit          quiet_mailbox = 0;    // mbox_hrdata must read zero
  longint      halt_rise_cycle = -1;
  logic        halt_last = 0;

  always @(negedge clk_sys) begin
    if (halt === 1'b1 && halt_last !== 1'b1) begin
      halt_rise_cycle = cycle;
    end
    halt_last = halt;
    if (check_outputs && case_base >= 0 && cycle >= case_base && cycle - case_base < output_lines) begin
      if ({timer_freeze, dma_freeze, halt} !== expected_outputs[cycle - case_base]) begin
        output_errors++;
        if (output_errors <= 5) begin
          fail($sformatf("case cycle %0d: outputs {timer,dma,halt} expected %03b, seen %03b",
                         cycle - case_base, expected_outputs[cycle - case_base],
                         {timer_freeze, dma_freeze, halt}));
        end
      end
    end
    if (quiet_outputs && {timer_freeze, dma_freeze, halt} !== 3'b000) begin
      fail($sformatf("outputs must stay low, seen {timer,dma,halt} = %03b",
                     {timer_freeze, dma_freeze, halt}));
    end
    if (quiet_mailbox && !window_read_phase && mbox_hrdata !== 32'h0) begin
      fail($sformatf("mbox_hrdata outside a window read: %08h", mbox_hrdata));
    end
  end

  // SRAM ENABLES
  // A bank is enabled while its A_MEN or A_BIST_MEN is high or unknown. A_WEN and A_REN are
  // shared by all twelve banks and do nothing while A_MEN is low, so only idle and watch-only
  // hold them low as well.
  localparam int SRAM_NONE = 0, SRAM_SEGMENT = 1, SRAM_MBIST = 2;

  int sram_rule = SRAM_SEGMENT;
  bit sram_checking = 0;
  int sram_checked_cycles = 0;
  int sram_enabled_cycles = 0;
  int sram_mbist_cycles = 0;
  int sram_errors = 0;

  function automatic void sram_fail(string message);
    sram_errors++;
    if (sram_errors <= 5) begin
      fail(message);
    end
  endfunction

  always @(negedge clk_sys) begin
    if (sram_checking) begin
      logic [11:0] enabled;
      logic [11:0] accessed;
      logic [2:0]  segments;
      bit          mbist;
      for (int bank = 0; bank < 12; bank++) begin
        enabled[bank] = saffron_dbg_tb_banks::memory_enable[bank] !== 1'b0 ||
                        saffron_dbg_tb_banks::bist_enable[bank] !== 1'b0;
        accessed[bank] = saffron_dbg_tb_banks::access_enable[bank] !== 1'b0;
      end
      for (int segment = 0; segment < 3; segment++) begin
        segments[segment] = |enabled[4 * segment +: 4];
      end
      mbist = sram_rule == SRAM_MBIST && (|saffron_dbg_tb_banks::bist_mode) === 1'b1;
      sram_checked_cycles++;

      if (mbist) begin
        sram_mbist_cycles++;
        if (saffron_dbg_tb_banks::memory_enable !== 12'h0) begin
          sram_fail($sformatf("A_MEN %03h while MBIST has A_BIST_EN high", saffron_dbg_tb_banks::memory_enable));
        end
      end else if (sram_rule == SRAM_NONE) begin
        if (enabled != 12'h0 || accessed != 12'h0) begin
          sram_fail($sformatf("SRAM enabled in %s: banks %03h enabled, %03h with a read or write enable",
                              test_name, enabled, accessed));
        end
      end else begin
        if (enabled != 12'h0) sram_enabled_cycles++;
        if ($countones(segments) > 1) begin
          sram_fail($sformatf("SRAM banks %03h enabled, in segments %03b (A_MEN %03h, A_BIST_MEN %03h)",
                              enabled, segments, saffron_dbg_tb_banks::memory_enable,
                              saffron_dbg_tb_banks::bist_enable));
        end
      end
    end
  end

  task automatic sram_start();
    int found;
    found = 0;
    for (int bank = 0; bank < 12; bank++) begin
      if (saffron_dbg_tb_banks::models[bank] == 1) found++;
    end
    if (found != 12 || saffron_dbg_tb_banks::unknown_models != 0) begin
      fail($sformatf("SRAM enables cannot be checked: %0d of 12 banks report from the bank model, %0d models without a bank",
                     found, saffron_dbg_tb_banks::unknown_models));
    end
    case (test_name)
      "idle", "watch": sram_rule = SRAM_NONE;
      "mbist":         sram_rule = SRAM_MBIST;
      default:         sram_rule = SRAM_SEGMENT;
    endcase
    sram_checking = 1;
  endtask

  task automatic sram_stop();
    sram_checking = 0;
    if (sram_errors > 0) begin
      fail($sformatf("%0d cycles with SRAM enables against the rule", sram_errors));
    end
    $display("SRAM enables: %0d cycles checked, %0d with banks enabled, %0d under MBIST, %0d failing",
             sram_checked_cycles, sram_enabled_cycles, sram_mbist_cycles, sram_errors);
    $display("FIGURE sram_checked_cycles %0d", sram_checked_cycles);
    $display("FIGURE sram_enabled_cycles %0d", sram_enabled_cycles);
  endtask

  // JTAG HOST
  typedef enum logic [3:0] {
    TLR, RTI, SEL_DR, CAP_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPD_DR,
    SEL_IR, CAP_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPD_IR
  } tap_state_t;

  tap_state_t tap_state = TLR;
  event       update_dr;
  event       capture_dr;
  int         tdo_oe_errors = 0;

  function automatic tap_state_t tap_next(tap_state_t s, bit tms);
    case (s)
      TLR:      return tms ? TLR : RTI;
      RTI:      return tms ? SEL_DR : RTI;
      SEL_DR:   return tms ? SEL_IR : CAP_DR;
      CAP_DR:   return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return tms ? UPD_DR : PAUSE_DR;
      PAUSE_DR: return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return tms ? UPD_DR : SHIFT_DR;
      UPD_DR:   return tms ? SEL_DR : RTI;
      SEL_IR:   return tms ? TLR : CAP_IR;
      CAP_IR:   return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return tms ? UPD_IR : PAUSE_IR;
      PAUSE_IR: return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return tms ? UPD_IR : SHIFT_IR;
      default:  return tms ? SEL_DR : RTI;
    endcase
  endfunction

  // TMS and TDI change on the falling edge, TDO is taken just before the rising edge.
  // One engine process does every TCK cycle, so the tasks that command it stay small.
  localparam int JTAG_DR = 1, JTAG_IR = 2, JTAG_TMS_RESET = 3, JTAG_IDLE = 4, JTAG_TRST = 5;

  int          jtag_op = 0;
  int          jtag_length = 0;
  logic [63:0] jtag_in = '0;
  logic [63:0] jtag_out = '0;
  bit          jtag_busy = 0;

  task automatic tck_cycle(bit tms, bit tdi, output bit tdo);
    bit shifting;
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(TCK_HALF);
    tdo = jtag_tdo;
    shifting = tap_state == SHIFT_DR || tap_state == SHIFT_IR;
    if (jtag_trst_n && jtag_tdo_oe !== shifting) begin
      tdo_oe_errors++;
      if (tdo_oe_errors <= 3) begin
        fail($sformatf("jtag_tdo_oe is %b in TAP state %s", jtag_tdo_oe, tap_state.name()));
      end
    end
    jtag_tck = 1'b1;
    if (tap_state == UPD_DR) begin
      ->update_dr;
    end
    if (tap_state == CAP_DR) begin
      ->capture_dr;
    end
    tap_state = jtag_trst_n ? tap_next(tap_state, tms) : TLR;
    #(TCK_HALF);
    jtag_tck = 1'b0;
  endtask

  initial begin : jtag_engine
    bit tdo;
    forever begin
      wait (jtag_busy);
      jtag_out = '0;
      case (jtag_op)
        JTAG_DR, JTAG_IR: begin
          tck_cycle(1'b1, 1'b0, tdo);
          if (jtag_op == JTAG_IR) tck_cycle(1'b1, 1'b0, tdo);
          tck_cycle(1'b0, 1'b0, tdo);
          tck_cycle(1'b0, 1'b0, tdo);
          for (int i = 0; i < jtag_length; i++) begin
            tck_cycle(i == jtag_length - 1, jtag_in[i], tdo);
            jtag_out[i] = tdo;
          end
          tck_cycle(1'b1, 1'b0, tdo);
          tck_cycle(1'b0, 1'b0, tdo);
        end
        JTAG_TMS_RESET: begin
          repeat (5) tck_cycle(1'b1, 1'b0, tdo);
          if (tap_state != TLR) fail("TAP model not in Test-Logic-Reset after five TMS cycles");
          tck_cycle(1'b0, 1'b0, tdo);
        end
        JTAG_IDLE: begin
          repeat (jtag_length) tck_cycle(1'b0, 1'b0, tdo);
        end
        JTAG_TRST: begin
          jtag_trst_n = 1'b0;
          repeat (jtag_length) tck_cycle(1'b1, 1'b0, tdo);
          jtag_trst_n = 1'b1;
          tap_state = TLR;
        end
        default: ;
      endcase
      jtag_busy = 0;
    end
  end

  task automatic jtag_run(int op, int length, logic [63:0] data_in);
    jtag_op = op;
    jtag_length = length;
    jtag_in = data_in;
    jtag_busy = 1;
    wait (!jtag_busy);
  endtask

  task automatic tck_idle(int count);
    jtag_run(JTAG_IDLE, count, 64'h0);
  endtask

  task automatic jtag_tms_reset();
    jtag_run(JTAG_TMS_RESET, 0, 64'h0);
  endtask

  task automatic jtag_ir(logic [3:0] ir, output logic [3:0] captured);
    jtag_run(JTAG_IR, 4, {60'h0, ir});
    captured = jtag_out[3:0];
  endtask

  task automatic jtag_dr(int length, logic [63:0] data_in, output logic [63:0] data_out);
    jtag_run(JTAG_DR, length, data_in);
    data_out = jtag_out;
  endtask

  typedef struct packed {
    logic        header;
    logic [31:0] word;
  } host_word_t;

  host_word_t host_rx [$];
  bit         host_can_push = 0;

  task automatic host_scan(logic [31:0] word, bit header, bit push);
    logic [63:0] captured;
    jtag_dr(35, {29'h0, 1'b0, push, header, word}, captured);
    host_can_push = captured[34];
    if (captured[33]) begin
      host_rx.push_back({captured[32], captured[31:0]});
    end
  endtask

  task automatic host_select_packet();
    logic [3:0] captured;
    jtag_ir(4'h8, captured);
    if (captured !== 4'b0001) begin
      fail($sformatf("IR capture expected 0001, seen %04b", captured));
    end
  endtask

  task automatic host_wait_ready();
    int scans;
    scans = 0;
    host_scan(32'h0, 1'b0, 1'b0);
    while (!host_can_push) begin
      scans++;
      if (scans > 40) begin
        fail("host-to-core FIFO never ready");
        return;
      end
      host_scan(32'h0, 1'b0, 1'b0);
    end
  endtask

  // The push of a scan whose capture showed a full FIFO is lost, so every push is checked.
  task automatic host_send(logic [31:0] word, bit header);
    host_scan(word, header, 1'b1);
    if (!host_can_push) begin
      fail($sformatf("host push of %08h met a full or reset FIFO", word));
    end
  endtask

  task automatic host_recv(output logic [31:0] word, output bit header);
    int scans;
    scans = 0;
    while (host_rx.size() == 0) begin
      scans++;
      if (scans > 60) begin
        fail("no response word for the host");
        word = 32'hDEAD_DEAD;
        header = 0;
        return;
      end
      host_scan(32'h0, 1'b0, 1'b0);
    end
    {header, word} = host_rx.pop_front();
  endtask

  function automatic logic [31:0] packet_header(logic [3:0] opcode, int length, logic [7:0] tag,
                                                logic [15:0] argument, logic [1:0] status = 2'd0);
    return {opcode, 2'(length), status, tag, argument};
  endfunction

  function automatic void check_response(string what, logic [31:0] request, logic [31:0] response,
                                         logic [1:0] status, int data_words);
    logic [31:0] wanted;
    wanted = {request[31:28], 2'(data_words), status, request[23:0]};
    if (response !== wanted) begin
      fail($sformatf("%s: response header expected %08h, seen %08h", what, wanted, response));
    end
  endfunction

  logic [7:0] next_tag = 8'h01;

  task automatic host_reg_write_body(logic [7:0] address, logic [31:0] value,
                                logic [1:0] status = ST_OK);
    logic [31:0] request, response;
    bit header;
    request = packet_header(OP_REG_WRITE, 1, next_tag++, {8'h0, address});
    host_send(request, 1'b1);
    host_send(value, 1'b0);
    host_recv(response, header);
    if (!header) fail("host REG_WRITE response without header flag");
    check_response($sformatf("host REG_WRITE %02h", address), request, response, status, 0);
  endtask

  task automatic host_reg_read_body(logic [7:0] address, output logic [31:0] value,
                               input logic [1:0] status = ST_OK);
    logic [31:0] request, response;
    bit header;
    request = packet_header(OP_REG_READ, 0, next_tag++, {8'h0, address});
    host_send(request, 1'b1);
    host_recv(response, header);
    if (!header) fail("host REG_READ response without header flag");
    check_response($sformatf("host REG_READ %02h", address), request, response, status,
                   status == ST_OK ? 1 : 0);
    value = 32'h0;
    if (status == ST_OK) begin
      host_recv(value, header);
      if (header) fail("host REG_READ data word with header flag");
    end
  endtask

  task automatic host_buf_read_body(int location, int count, output logic [31:0] words [3],
                               input logic [1:0] status = ST_OK);
    logic [31:0] request, response;
    bit header;
    request = packet_header(OP_BUF_READ, 0, next_tag++, {2'(count), 1'b0, 13'(location)});
    host_send(request, 1'b1);
    host_recv(response, header);
    check_response($sformatf("host BUF_READ %0d", location), request, response, status,
                   status == ST_OK ? count : 0);
    for (int i = 0; i < 3; i++) words[i] = 32'h0;
    if (status == ST_OK) begin
      for (int i = 0; i < count; i++) host_recv(words[i], header);
    end
  endtask

  // MAILBOX WINDOW
  task automatic window_status(output logic [31:0] value);
    cpu_read(WINDOW_BASE + 32'h8, value);
  endtask

  task automatic window_wait_inbox(int words, int limit = 400);
    logic [31:0] value;
    int polls;
    polls = 0;
    window_status(value);
    while (int'(value[2:0]) < words) begin
      polls++;
      if (polls > limit) begin
        fail($sformatf("inbox never held %0d words (MBOX_STATUS %08h)", words, value));
        return;
      end
      cpu_idle(2);
      window_status(value);
    end
  endtask

  task automatic window_send(logic [31:0] word, bit header);
    cpu_write(WINDOW_BASE + (header ? 32'h4 : 32'h0), word);
  endtask

  task automatic window_take(output logic [31:0] word);
    cpu_read(WINDOW_BASE, word);
  endtask

  task automatic window_reg_write_body(logic [7:0] address, logic [31:0] value,
                                  logic [1:0] status = ST_OK);
    logic [31:0] request, response;
    int seq;
    request = packet_header(OP_REG_WRITE, 1, next_tag++, {8'h0, address});
    void'(cpu_push(make_transfer(WINDOW_BASE + 32'h4, 1, request)));
    seq = cpu_push(make_transfer(WINDOW_BASE, 1, value));
    cpu_wait(seq);
    window_wait_inbox(1);
    window_take(response);
    check_response($sformatf("window REG_WRITE %02h", address), request, response, status, 0);
  endtask

  task automatic window_reg_read_body(logic [7:0] address, output logic [31:0] value,
                                 input logic [1:0] status = ST_OK);
    logic [31:0] request, response;
    request = packet_header(OP_REG_READ, 0, next_tag++, {8'h0, address});
    window_send(request, 1'b1);
    window_wait_inbox(status == ST_OK ? 2 : 1);
    window_take(response);
    check_response($sformatf("window REG_READ %02h", address), request, response, status,
                   status == ST_OK ? 1 : 0);
    value = 32'h0;
    if (status == ST_OK) window_take(value);
  endtask

  task automatic window_buf_read_body(int location, int count, output logic [31:0] words [3],
                                 input logic [1:0] status = ST_OK);
    logic [31:0] request, response;
    request = packet_header(OP_BUF_READ, 0, next_tag++, {2'(count), 1'b0, 13'(location)});
    window_send(request, 1'b1);
    window_wait_inbox(status == ST_OK ? count + 1 : 1);
    window_take(response);
    check_response($sformatf("window BUF_READ %0d", location), request, response, status,
                   status == ST_OK ? count : 0);
    for (int i = 0; i < 3; i++) words[i] = 32'h0;
    if (status == ST_OK) begin
      for (int i = 0; i < count; i++) window_take(words[i]);
    end
  endtask



  // PACKET ENGINE
  // Register and buffer packets run in one process, so each call site stays a short request.
  localparam int P_HOST_WRITE = 1, P_HOST_READ = 2, P_HOST_BUF = 3;
  localparam int P_WINDOW_WRITE = 4, P_WINDOW_READ = 5, P_WINDOW_BUF = 6;

  int          packet_op = 0;
  logic [7:0]  packet_address = '0;
  logic [31:0] packet_value = '0;
  logic [1:0]  packet_status = '0;
  int          packet_location = 0;
  int          packet_count = 0;
  logic [31:0] packet_words [3];
  bit          packet_busy = 0;

  initial begin : packet_engine
    forever begin
      wait (packet_busy);
      case (packet_op)
        P_HOST_WRITE:   host_reg_write_body(packet_address, packet_value, packet_status);
        P_HOST_READ:    host_reg_read_body(packet_address, packet_value, packet_status);
        P_HOST_BUF:     host_buf_read_body(packet_location, packet_count, packet_words, packet_status);
        P_WINDOW_WRITE: window_reg_write_body(packet_address, packet_value, packet_status);
        P_WINDOW_READ:  window_reg_read_body(packet_address, packet_value, packet_status);
        P_WINDOW_BUF:   window_buf_read_body(packet_location, packet_count, packet_words, packet_status);
        default: ;
      endcase
      packet_busy = 0;
    end
  end

  task automatic packet_run(int op, logic [7:0] address, logic [31:0] value, logic [1:0] status,
                            int location = 0, int count = 0);
    packet_op = op;
    packet_address = address;
    packet_value = value;
    packet_status = status;
    packet_location = location;
    packet_count = count;
    packet_busy = 1;
    wait (!packet_busy);
  endtask

  task automatic host_reg_write(logic [7:0] address, logic [31:0] value,
                                logic [1:0] status = ST_OK);
    packet_run(P_HOST_WRITE, address, value, status);
  endtask

  task automatic host_reg_read(logic [7:0] address, output logic [31:0] value,
                               input logic [1:0] status = ST_OK);
    packet_run(P_HOST_READ, address, 32'h0, status);
    value = packet_value;
  endtask

  task automatic window_reg_write(logic [7:0] address, logic [31:0] value,
                                  logic [1:0] status = ST_OK);
    packet_run(P_WINDOW_WRITE, address, value, status);
  endtask

  task automatic window_reg_read(logic [7:0] address, output logic [31:0] value,
                                 input logic [1:0] status = ST_OK);
    packet_run(P_WINDOW_READ, address, 32'h0, status);
    value = packet_value;
  endtask

  task automatic host_buf_read(int location, int count, output logic [31:0] words [3],
                               input logic [1:0] status = ST_OK);
    packet_run(P_HOST_BUF, 8'h0, 32'h0, status, location, count);
    words = packet_words;
  endtask

  task automatic window_buf_read(int location, int count, output logic [31:0] words [3],
                                 input logic [1:0] status = ST_OK);
    packet_run(P_WINDOW_BUF, 8'h0, 32'h0, status, location, count);
    words = packet_words;
  endtask

  task automatic expect_register(bit via_host, logic [7:0] address, logic [31:0] wanted,
                                 logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    packet_run(via_host ? P_HOST_READ : P_WINDOW_READ, address, 32'h0, ST_OK);
    value = packet_value;
    if ((value & mask) !== (wanted & mask)) begin
      fail($sformatf("register %02h: expected %08h, seen %08h (mask %08h)", address, wanted,
                     value, mask));
    end
  endtask

  // RESETS
  task automatic sys_reset(int cycles = 2);
    @(posedge clk_sys);
    #(period_ns * 0.3);
    rst_sys_n = 1'b0;
    #(period_ns * cycles);
    rst_sys_n = 1'b1;
  endtask

  // The host keeps TCK running with TMS high while jtag_trst_n is low.
  task automatic jtag_reset(int tck_cycles = 2);
    jtag_run(JTAG_TRST, tck_cycles, 64'h0);
  endtask

  // The TAP leaves reset through a two-flop synchroniser, so TMS stays high for three TCK
  // cycles before the host moves to Run-Test/Idle.
  task automatic host_start();
    jtag_run(JTAG_TMS_RESET, 0, 64'h0);
    host_select_packet();
    host_wait_ready();
  endtask

  task automatic restart_unit();
    queue.delete();
    cpu_drain();
    hold_release = 0;
    sys_reset(2);
    cpu_idle(4);
    tck_idle(16);
  endtask

  // MODEL CASES
  logic [31:0]  summary [16];
  logic [39:0]  config_lines [256];
  logic [159:0] bus_lines [4096];
  logic [159:0] buffer_lines [512];
  logic [79:0]  timestamp_lines [1024];
  logic [127:0] readback [int];

  task automatic load_case(string name);
    string base;
    base = {"tests/cases/", name};
    for (int i = 0; i < 16; i++) summary[i] = 32'h0;
    $readmemh({base, "_sum.hex"}, summary);
    $readmemh({base, "_cfg.hex"}, config_lines);
    $readmemh({base, "_bus.hex"}, bus_lines);
    $readmemh({base, "_out.hex"}, expected_outputs);
    if (summary[SUM_BUF_LINES] != 0) $readmemh({base, "_buf.hex"}, buffer_lines);
    if (summary[SUM_TS_LINES] != 0) $readmemh({base, "_ts.hex"}, timestamp_lines);
    output_lines = int'(summary[SUM_CYCLES]);
    if (summary[SUM_BUS_LINES] == 0 || output_lines == 0) begin
      fail($sformatf("case %s did not load", name));
    end
  endtask

  function automatic transfer_t unpack_transfer(logic [159:0] line);
    transfer_t t;
    t.addr = line[31:0];
    t.wdata = line[63:32];
    t.rdata = line[95:64];
    t.size = line[98:96];
    t.burst = line[102:100];
    t.prot = line[107:104];
    t.write = line[108];
    t.lock = line[109];
    t.resp = line[110];
    t.htrans = line[113:112];
    t.waits = line[127:120];
    t.gap = line[143:128];
    return t;
  endfunction

  task automatic apply_config(bit via_host, bit poll_last);
    int lines;
    logic [31:0] request;
    lines = int'(summary[SUM_CFG_LINES]);
    for (int i = 0; i < lines - 1; i++) begin
      if (via_host) host_reg_write(config_lines[i][39:32], config_lines[i][31:0]);
      else window_reg_write(config_lines[i][39:32], config_lines[i][31:0]);
    end
    if (via_host) begin
      host_reg_write(config_lines[lines - 1][39:32], config_lines[lines - 1][31:0]);
    end else if (poll_last) begin
      window_reg_write(config_lines[lines - 1][39:32], config_lines[lines - 1][31:0]);
    end else begin
      // The trace starts at once, so the response stays in the inbox until the run is over.
      request = packet_header(OP_REG_WRITE, 1, 8'hC0, {8'h0, config_lines[lines - 1][39:32]});
      window_send(request, 1'b1);
      window_send(config_lines[lines - 1][31:0], 1'b0);
      cpu_idle(48);
    end
    cpu_idle(16);
  endtask

  task automatic read_words(bit via_host, int first, int count);
    logic [31:0] words [3];
    int location, left, chunk, total;
    total = count * 4;
    location = first * 4;
    left = total;
    while (left > 0) begin
      chunk = left > 3 ? 3 : left;
      if (location + chunk > BUFFER_WORDS * 4) chunk = BUFFER_WORDS * 4 - location;
      if (via_host) host_buf_read(location, chunk, words);
      else window_buf_read(location, chunk, words);
      for (int i = 0; i < chunk; i++) begin
        int word_index;
        logic [127:0] value;
        word_index = (location + i) / 4;
        value = readback.exists(word_index) ? readback[word_index] : 128'h0;
        value[((location + i) % 4) * 32 +: 32] = words[i];
        readback[word_index] = value;
      end
      location = (location + chunk) % (BUFFER_WORDS * 4);
      left -= chunk;
    end
  endtask

  function automatic logic [7:0] readback_byte(int word_index, int offset);
    int w;
    w = (word_index + offset / 16) % BUFFER_WORDS;
    if (!readback.exists(w)) return 8'hxx;
    return readback[w][(offset % 16) * 8 +: 8];
  endfunction

  task automatic compare_buffer(string name);
    int lines, mismatches;
    logic [47:0] offsets [2];
    bit have_offset [2];
    lines = int'(summary[SUM_BUF_LINES]);
    mismatches = 0;
    for (int i = 0; i < lines; i++) begin
      int index;
      logic [15:0] care;
      logic [127:0] wanted, seen, mask;
      index = int'(buffer_lines[i][159:144]);
      care = buffer_lines[i][143:128];
      wanted = buffer_lines[i][127:0];
      seen = readback.exists(index) ? readback[index] : 128'hx;
      for (int b = 0; b < 16; b++) mask[b * 8 +: 8] = care[b] ? 8'hFF : 8'h00;
      if (((seen ^ wanted) & mask) !== 128'h0) begin
        mismatches++;
        if (mismatches <= 4) begin
          fail($sformatf("%s: buffer word %0d expected %032h, seen %032h (byte mask %04h)",
                         name, index, wanted, seen, care));
        end
      end
    end
    have_offset[0] = 0;
    have_offset[1] = 0;
    offsets[0] = '0;
    offsets[1] = '0;
    for (int i = 0; i < int'(summary[SUM_TS_LINES]); i++) begin
      int kind, index, offset;
      logic [47:0] wanted, seen;
      kind = int'(timestamp_lines[i][79:72]);
      index = int'(timestamp_lines[i][71:56]);
      offset = int'(timestamp_lines[i][55:48]);
      wanted = timestamp_lines[i][47:0];
      for (int b = 0; b < 6; b++) seen[b * 8 +: 8] = readback_byte(index, offset + b);
      // The counter's value at the start of the run is not known to the bench, so the first
      // timestamp of each kind sets the offset and every later one must keep it.
      if (!have_offset[kind]) begin
        offsets[kind] = seen - wanted;
        have_offset[kind] = 1;
      end else if (seen - wanted !== offsets[kind]) begin
        mismatches++;
        if (mismatches <= 6) begin
          fail($sformatf("%s: %s timestamp in word %0d byte %0d expected base+%0d, seen %012h (base %012h)",
                         name, kind == 0 ? "group" : "sync", index, offset, wanted, seen,
                         offsets[kind]));
        end
      end
    end
    $display("case %s: %0d buffer words and %0d timestamps compared, %0d mismatches", name,
             lines, summary[SUM_TS_LINES], mismatches);
  endtask

  real figure_txn_per_cycle;
  real figure_words_per_cycle;

  task automatic run_case_body(string name, bit via_host = 0);
    int flags, lines, seq, first_seq;
    logic [31:0] value, response;
    longint wait_until;
    load_case(name);
    flags = int'(summary[SUM_FLAGS]);
    $display("case %s: %0d transfers, %0d cycles", name, summary[SUM_BUS_LINES], output_lines);
    restart_unit();
    if (via_host) host_wait_ready();
    apply_config(via_host, (flags & FLAG_POLL) != 0);

    // stimulus
    cpu_drain();
    lines = int'(summary[SUM_BUS_LINES]);
    first_seq = pushed;
    case_first_seq = first_seq;
    output_errors = 0;
    @(posedge clk_sys);
    #3;
    base_pending = 1;
    case_base = -1;
    for (int i = 0; i < lines; i++) void'(cpu_push(unpack_transfer(bus_lines[i])));
    check_outputs = 1;
    while (case_base < 0) @(posedge clk_sys);
    wait_until = case_base + output_lines;
    while (cycle < wait_until) @(posedge clk_sys);
    #3;
    check_outputs = 0;
    queue.delete();
    cpu_drain();
    if (output_errors > 0) begin
      fail($sformatf("case %s: %0d cycles with wrong halt or freeze outputs", name, output_errors));
    end

    // halted CPU: the trace must have ended and be readable before the release
    if ((flags & FLAG_RELEASE) && halt === 1'b1) begin
      if (!via_host) host_wait_ready();
      if (flags & FLAG_CHECK_HALTED) begin
        logic [31:0] words [3];
        host_reg_read(R_STATUS, value);
        if (value[4:2] !== 3'd4 || value[1:0] !== 2'd0) begin
          fail($sformatf("case %s: trace not STOPPED with the CPU halted (STATUS %08h)", name, value));
        end
        host_buf_read(0, 3, words);
        for (int i = 0; i < 3; i++) begin
          logic [31:0] care;
          for (int b = 0; b < 4; b++) care[8 * b +: 8] = buffer_lines[0][128 + 4 * i + b] ? 8'hFF : 8'h00;
          expect_word($sformatf("case %s: halted readout location %0d", name, i), words[i] & care,
                      buffer_lines[0][32 * i +: 32] & care);
        end
      end
      host_reg_write(R_CLEAR, 32'h80);
      cpu_idle(4);
    end

    // responses left in the inbox
    if (!via_host) begin
      logic [31:0] inbox [8];
      int words;
      words = int'(summary[SUM_INBOX]);
      if (words > 0) window_wait_inbox(words);
      for (int i = 0; i < words; i++) window_take(inbox[i]);
      if (flags & FLAG_MEASURE) begin
        longint first_done, second_done, start_done, stop_done;
        int first_index, second_index, advance, completed;
        real start_ns, end_ns;
        first_index = int'(summary[SUM_MEASURE][15:0]);
        second_index = int'(summary[SUM_MEASURE][31:16]);
        first_done = completion_cycle[first_seq + first_index];
        second_done = completion_cycle[first_seq + second_index];
        if (inbox[0][25:24] !== ST_OK || inbox[2][25:24] !== ST_OK) begin
          fail($sformatf("workload TRACE_PTR reads failed: %08h %08h", inbox[0], inbox[2]));
        end
        advance = int'(inbox[3][10:0]) - int'(inbox[1][10:0]);
        if (inbox[3][16] != inbox[1][16]) advance += BUFFER_WORDS;
        figure_words_per_cycle = real'(advance) / real'(second_done - first_done);
        start_done = completion_cycle[first_seq];
        stop_done = completion_cycle[first_seq + lines - 1];
        completed = 0;
        for (int i = 0; i < lines; i++) begin
          if (completion_cycle.exists(first_seq + i) &&
              completion_cycle[first_seq + i] >= start_done &&
              completion_cycle[first_seq + i] <= stop_done) completed++;
        end
        figure_txn_per_cycle = real'(completed) / real'(stop_done - start_done + 1);
        start_ns = real'(start_done) * period_ns;
        end_ns = real'(stop_done + 1) * period_ns;
        $display("TRACE_PTR %08h at cycle %0d and %08h at cycle %0d", inbox[1], first_done,
                 inbox[3], second_done);
        $display("FIGURE encoder_txn_per_cycle %0.4f", figure_txn_per_cycle);
        $display("FIGURE buffer_words_per_cycle %0.4f", figure_words_per_cycle);
        $display("FIGURE workload_start_ns %0.1f", start_ns);
        $display("FIGURE workload_end_ns %0.1f", end_ns);
        $display("FIGURE cycles %0d", stop_done - start_done + 1);
        if (figure_txn_per_cycle < 1.0) fail("encoder_txn_per_cycle below 1.0");
        if (figure_words_per_cycle < 1.0) fail("buffer_words_per_cycle below 1.0");
      end else begin
        for (int i = 0; i < words; i++) begin
          if (inbox[i][25:24] !== ST_OK || inbox[i][31:28] !== OP_REG_WRITE) begin
            fail($sformatf("case %s: inbox word %0d is %08h, expected an OK REG_WRITE response",
                           name, i, inbox[i]));
          end
        end
      end
    end

    // status and pointer
    if (via_host) host_reg_read(R_STATUS, value);
    else window_reg_read(R_STATUS, value);
    begin
      logic [31:0] mask;
      mask = summary[SUM_STATUS_MASK];
      if (flags & FLAG_RELEASE) mask[7] = 1'b0;
      if ((value & mask) !== (summary[SUM_STATUS] & mask)) begin
        fail($sformatf("case %s: STATUS expected %08h, seen %08h (mask %08h)", name,
                       summary[SUM_STATUS], value, mask));
      end
    end
    if (flags & FLAG_TRACE) begin
      if (via_host) host_reg_read(R_TRACE_PTR, value);
      else window_reg_read(R_TRACE_PTR, value);
      expect_word($sformatf("case %s: TRACE_PTR", name), value & 32'h0001_07FF,
                  summary[SUM_TRACE_PTR]);
      readback.delete();
      for (int r = 0; r < 3; r++) begin
        int first, count, line;
        line = r == 2 ? SUM_RANGE2 : SUM_RANGE0 + r;
        first = int'(summary[line][31:16]);
        count = int'(summary[line][15:0]);
        if (count > 0) read_words(via_host, first, count);
      end
      compare_buffer(name);
    end
  endtask


  // CASE ENGINE
  string case_name = "";
  bit    case_via_host = 0;
  bit    case_busy = 0;

  initial begin : case_engine
    forever begin
      wait (case_busy);
      run_case_body(case_name, case_via_host);
      case_busy = 0;
    end
  end

  task automatic run_case(string name, bit via_host = 0);
    case_name = name;
    case_via_host = via_host;
    case_busy = 1;
    wait (!case_busy);
  endtask

  // TESTS
  task automatic test_workload();
    run_case("workload");
  endtask

  task automatic test_watch();
    real start_ns;
    start_ns = $realtime;
    run_case("watch");
    $display("FIGURE watch_start_ns %0.1f", real'(case_base) * period_ns);
    $display("FIGURE watch_end_ns %0.1f", real'(case_base + output_lines) * period_ns);
  endtask

  task automatic test_idle();
    logic [31:0] value;
    longint base;
    load_case("watch");
    restart_unit();
    quiet_outputs = 1;
    quiet_mailbox = 1;
    base = cycle + 1;
    for (int i = 0; i < int'(summary[SUM_BUS_LINES]); i++) begin
      void'(cpu_push(unpack_transfer(bus_lines[i])));
    end
    cpu_drain();
    $display("FIGURE idle_start_ns %0.1f", real'(base) * period_ns);
    $display("FIGURE idle_end_ns %0.1f", real'(cycle) * period_ns);
    quiet_mailbox = 0;
    window_status(value);
    expect_word("idle MBOX_STATUS", value, 32'h0000_0040);
    expect_register(0, R_CTRL, 32'h0);
    expect_register(0, R_STATUS, 32'h0);
    expect_register(0, R_TRACE_PTR, 32'h0);
    quiet_outputs = 0;
  endtask

  task automatic test_trace();
    run_case("trace_stop0");
    run_case("trace_post");
    run_case("trace_restart");
    run_case("trace_overflow");
    run_case("trace_wrap");
    run_case("trace_flush_sync");
    check_start_after_readout();
    check_start_races_readout();
    check_start_at_error_decode();
    check_start_against_window_errors();
    check_start_at_readout_execution();
    check_start_against_host_error();
    check_stopped_edge();
  endtask

  task automatic trace_start_setup();
    restart_unit();
    window_reg_write(R_ACMP + 0, 32'h0000_9000);
    window_reg_write(R_ACMP + 2, 32'h05);
    window_reg_write(R_EVT + 0, 32'h1);
    window_reg_write(R_ROUTE + 3, 32'h1);
  endtask

  // A start mark right after a finished readout, with no packet in between, starts the trace.
  task automatic check_start_after_readout();
    logic [31:0] value, words [3];
    trace_start_setup();
    window_reg_write(R_VECTOR_BASE, 32'h0000_0C00);
    window_reg_write(R_CTRL, 32'h07);
    window_buf_read(0, 1, words);
    for (int i = 0; i < 3; i++) void'(cpu_push(make_fetch(32'h0000_9000 + 32'(4 * i))));
    void'(cpu_push(make_transfer(32'h0000_0C08, 0, 32'h0)));
    cpu_drain();
    cpu_idle(12);
    window_reg_read(R_STATUS, value);
    if (value[4:2] !== 3'd1 || value[1:0] !== 2'd1 || value[18]) begin
      fail($sformatf("start mark after a readout: STATUS %08h, expected trace ON", value));
    end

    // start, full branch to 0x9000, exception 2, then padding
    window_reg_write(R_CTRL, 32'h05);
    cpu_idle(16);
    expect_register(0, R_TRACE_PTR, 32'h1);
    window_buf_read(0, 3, words);
    expect_word("start after readout, location 0", words[0], 32'h9000_1460);
    expect_word("start after readout, location 1", words[1], 32'h0220_0000);
    expect_word("start after readout, location 2", words[2], 32'h0);
    window_buf_read(3, 1, words);
    expect_word("start after readout, location 3", words[0], 32'h0);
  endtask

  // MBOX_STATUS is read in every cycle to find when the readout's data words reach the inbox.
  // An executed readout means that no trace had started before its decision, so a start mark
  // up to its last word must be dropped.
  task automatic check_start_races_readout();
    logic [31:0] reference [3];
    bit          have_reference;
    int          dropped_inside, started_after, refused;
    string       outcomes;
    trace_start_setup();
    have_reference = 0;
    dropped_inside = 0;
    started_after = 0;
    refused = 0;
    outcomes = "";
    for (int offset = 0; offset < 30; offset++) begin
      logic [31:0] request, value, inbox [4];
      int          fetch_seq, words, status_seq [$];
      longint      first_data, last_data, decision;
      window_reg_write(R_CTRL, 32'h05);
      window_reg_write(R_CLEAR, 32'h0004_0000);
      window_reg_write(R_CTRL, 32'h07);

      request = packet_header(OP_BUF_READ, 0, 8'(8'hD0 + offset), {2'd3, 1'b0, 13'd400});
      status_seq.delete();
      for (int i = 0; i < 48; i++) begin
        if (i == offset) fetch_seq = cpu_push(make_fetch(32'h0000_9000));
        if (i == 6) void'(cpu_push(make_transfer(WINDOW_BASE + 4, 1, request)));
        if (i != offset && i != 6) status_seq.push_back(cpu_push(make_transfer(WINDOW_BASE + 8, 0, 32'h0)));
      end
      cpu_drain();

      first_data = -1;
      last_data = -1;
      foreach (status_seq[i]) begin
        words = int'(completion_data[status_seq[i]][2:0]);
        if (words >= 2 && first_data < 0) first_data = completion_cycle[status_seq[i]];
        if (words >= 4 && last_data < 0) last_data = completion_cycle[status_seq[i]];
      end
      window_status(value);
      words = int'(value[2:0]);
      for (int i = 0; i < words; i++) window_take(inbox[i]);
      decision = completion_cycle[fetch_seq] + 4;
      window_reg_read(R_STATUS, value);

      if (words == 1) begin
        check_response("readout behind a start", request, inbox[0], ST_REFUSED, 0);
        refused++;
        outcomes = {outcomes, "R"};
        if (value[4:2] !== 3'd1 || value[18]) begin
          fail($sformatf("readout refused at offset %0d, but STATUS %08h shows no trace", offset, value));
        end
        continue;
      end
      check_response("readout racing a start", request, inbox[0], ST_OK, 3);
      if (words != 4 || last_data < 0) begin
        fail($sformatf("readout at offset %0d left %0d inbox words", offset, words));
        continue;
      end
      if (!have_reference) begin
        for (int i = 0; i < 3; i++) reference[i] = inbox[1 + i];
        have_reference = 1;
      end
      for (int i = 0; i < 3; i++) begin
        expect_word($sformatf("readout at offset %0d, word %0d", offset, i), inbox[1 + i], reference[i]);
      end
      if (decision <= last_data - 2) begin
        dropped_inside++;
        outcomes = {outcomes, "D"};
        if (value[4:2] !== 3'd0 || !value[18]) begin
          fail($sformatf("start %0d cycles before the last readout word was not dropped: STATUS %08h",
                         last_data - decision, value));
        end
      end else if (decision >= last_data + 2) begin
        started_after++;
        outcomes = {outcomes, "S"};
        if (value[4:2] !== 3'd1 || value[18]) begin
          fail($sformatf("start %0d cycles after the readout did not start the trace: STATUS %08h",
                         decision - last_data, value));
        end
      end else begin
        outcomes = {outcomes, "-"};
      end
    end
    $display("start against readout by offset: %s", outcomes);
    if (refused == 0 || dropped_inside < 6 || started_after == 0) begin
      fail($sformatf("race sweep missed its window: %0d refused, %0d dropped, %0d started",
                     refused, dropped_inside, started_after));
    end
  endtask

  // START MARK AGAINST PACKETS ANSWERED ERROR
  localparam logic [31:0] START_FETCH = 32'h0BAD_C0DC;

  task automatic start_mark_setup();
    restart_unit();
    window_reg_write(R_ACMP + 0, START_FETCH);
    window_reg_write(R_ACMP + 2, 32'h05);
    window_reg_write(R_EVT + 0, 32'h1);
    window_reg_write(R_ROUTE + 3, 32'h1);
    window_reg_write(R_CTRL, 32'h0B);
  endtask

  task automatic rearm_trace();
    window_reg_write(R_CTRL, 32'h09);
    window_reg_write(R_CLEAR, 32'h0004_0000);
    window_reg_write(R_CTRL, 32'h0B);
  endtask

  function automatic void expect_trace_started(string what, logic [31:0] status);
    if ((status & 32'h0004_001F) !== 32'h0000_0005) begin
      fail($sformatf("%s: STATUS %08h, expected trace ON, owner trace and START_DROPPED clear",
                     what, status));
    end
  endfunction

  // The fetch completes at edge n, so its start mark reaches trace control at edge n+4. The
  // header is stored at edge n+2 and decoded in the cycle that ends at edge n+4.
  task automatic check_start_at_error_decode();
    logic [31:0] request, response, value, words [3];
    int          fetch_seq, header_seq;
    start_mark_setup();
    request = 32'h30C6_05C6;
    fetch_seq = cpu_push(make_fetch(START_FETCH));
    void'(cpu_push(make_fetch(32'h0000_9000)));
    header_seq = cpu_push(make_transfer(WINDOW_BASE + 32'h4, 1, request));
    cpu_wait(header_seq);
    if (completion_cycle[header_seq] != completion_cycle[fetch_seq] + 2) begin
      fail($sformatf("start fetch in cycle %0d and BUF_READ header in cycle %0d are not two cycles apart",
                     completion_cycle[fetch_seq], completion_cycle[header_seq]));
    end
    window_wait_inbox(1);
    window_take(response);
    check_response("BUF_READ of count 0 at the start edge", request, response, ST_ERROR, 0);
    window_status(value);
    if (value[2:0] !== 3'd0) begin
      fail($sformatf("BUF_READ of count 0 left words in the inbox: MBOX_STATUS %08h", value));
    end
    window_reg_read(R_STATUS, value);
    expect_trace_started("start at the decode of a BUF_READ of count 0", value);

    // start packet of the fetch, then the header write
    window_reg_write(R_CTRL, 32'h09);
    cpu_idle(16);
    window_buf_read(0, 2, words);
    expect_word("trace against a BUF_READ of count 0, location 0", words[0], 32'h0004_E060);
    expect_word("trace against a BUF_READ of count 0, location 1", words[1], 32'h05C6_E004);
  endtask

  // Back-to-back transfers: the start fetch at position offset, the packet from position 6 and
  // MBOX_STATUS reads elsewhere, which show when the response is in the inbox.
  task automatic window_packet_try(logic [31:0] packet [2], int length, int offset,
                                   output logic [31:0] inbox [4], output int inbox_words,
                                   output logic [31:0] status, output longint start_edge,
                                   output longint stored_edge, output longint response_edge);
    logic [31:0] value;
    int          fetch_seq, last_seq, status_seq [$];
    rearm_trace();
    for (int i = 0; i < 24; i++) begin
      if (i == offset) fetch_seq = cpu_push(make_fetch(START_FETCH));
      if (i >= 6 && i <= 6 + length) begin
        last_seq = cpu_push(make_transfer(WINDOW_BASE + (i == 6 ? 32'h4 : 32'h0), 1, packet[i - 6]));
      end else if (i != offset) begin
        status_seq.push_back(cpu_push(make_transfer(WINDOW_BASE + 32'h8, 0, 32'h0)));
      end
    end
    cpu_drain();

    start_edge = completion_cycle[fetch_seq] + 5;
    stored_edge = completion_cycle[last_seq] + 1;
    response_edge = -1;
    foreach (status_seq[i]) begin
      if (response_edge < 0 && completion_data[status_seq[i]][2:0] != 3'd0) begin
        response_edge = completion_cycle[status_seq[i]];
      end
    end
    window_wait_inbox(1);
    cpu_idle(8);
    window_status(value);
    inbox_words = int'(value[2:0]);
    for (int i = 0; i < inbox_words; i++) window_take(inbox[i]);
    window_reg_read(R_STATUS, status);
  endtask

  // A packet is executed after its last word is stored and answered before a status read shows
  // the response, so start edges must run from the store to one past that read. A start four
  // edges after the store would need the fetch to complete in the cycle of that word, which one
  // bus master cannot do.
  task automatic check_start_against_window_errors();
    string names [4];
    int    lengths [4];
    names = '{"BUF_READ of count 0", "BUF_READ past location 6143", "BUF_READ of length 1",
              "MBIST of length 1"};
    lengths = '{0, 0, 1, 1};
    start_mark_setup();
    for (int kind = 0; kind < 4; kind++) begin
      bit     tried [longint];
      longint latency;
      int     refused;
      latency = -1;
      refused = 0;
      for (int offset = 0; offset < 17; offset++) begin
        logic [31:0] packet [2], inbox [4], status;
        logic [7:0]  tag;
        int          words;
        longint      start_edge, stored_edge, response_edge;
        string       what;
        tag = 8'(8'h80 + 32 * kind + offset);
        case (kind)
          0:       packet[0] = packet_header(OP_BUF_READ, 0, tag, {2'd0, 1'b0, 13'd1478});
          1:       packet[0] = packet_header(OP_BUF_READ, 0, tag, {2'd3, 1'b0, 13'd6142});
          2:       packet[0] = packet_header(OP_BUF_READ, 1, tag, {2'd1, 1'b0, 13'd400});
          default: packet[0] = packet_header(OP_MBIST, 1, tag, 16'h0);
        endcase
        packet[1] = 32'h0;
        window_packet_try(packet, lengths[kind], offset, inbox, words, status, start_edge,
                          stored_edge, response_edge);
        what = $sformatf("%s, start %0d edges after its store", names[kind], start_edge - stored_edge);

        // REFUSED only while the start may precede the execution
        if (words != 1) begin
          fail($sformatf("%s: %0d inbox words, expected the response header alone", what, words));
        end else if (inbox[0][25:24] == ST_REFUSED && start_edge <= response_edge) begin
          refused++;
          check_response(what, packet[0], inbox[0], ST_REFUSED, 0);
        end else begin
          check_response(what, packet[0], inbox[0], ST_ERROR, 0);
        end
        expect_trace_started(what, status);
        if (response_edge < 0) begin
          fail($sformatf("%s: no response in the inbox while the stream ran", what));
        end else if (response_edge - stored_edge > latency) begin
          latency = response_edge - stored_edge;
        end
        tried[start_edge - stored_edge] = 1;
      end

      // start edges covered
      for (longint distance = 0; distance <= latency + 1; distance++) begin
        if (distance != 4 && !tried.exists(distance)) begin
          fail($sformatf("%s: no start tried %0d edges after the store", names[kind], distance));
        end
      end
      $display("%s against a start mark: response %0d edges after the store, %0d of 17 refused",
               names[kind], latency, refused);
    end
  endtask

  // The edge that executes a readout is only bounded by its store and its response, so it is
  // found as the first start edge at which the BUF_READ is answered OK. One edge earlier the
  // trace has started and refuses it, and at that edge the readout takes the buffer and the
  // start is dropped.
  task automatic check_start_at_readout_execution();
    string  outcomes;
    longint last_refused, first_dropped, first_dropped_response;
    int     rank, last_rank;
    start_mark_setup();
    outcomes = "";
    last_refused = -100;
    first_dropped = -100;
    first_dropped_response = -100;
    last_rank = 0;
    for (int offset = 0; offset < 17; offset++) begin
      logic [31:0] packet [2], inbox [4], status;
      int          words;
      longint      start_edge, stored_edge, response_edge, distance;
      string       what;
      packet[0] = packet_header(OP_BUF_READ, 0, 8'(8'h40 + offset), {2'd1, 1'b0, 13'd400});
      packet[1] = 32'h0;
      window_packet_try(packet, 0, offset, inbox, words, status, start_edge, stored_edge,
                        response_edge);
      distance = start_edge - stored_edge;
      what = $sformatf("BUF_READ of one location, start %0d edges after its store", distance);
      if (words == 1 && inbox[0][25:24] == ST_REFUSED) begin
        rank = 0;
        outcomes = {outcomes, "R"};
        check_response(what, packet[0], inbox[0], ST_REFUSED, 0);
        expect_trace_started(what, status);
        if (start_edge > response_edge) fail($sformatf("%s: refused after its response", what));
        last_refused = distance;
      end else if (words == 2 && (status & 32'h0004_001F) === 32'h0004_0000) begin
        rank = 1;
        outcomes = {outcomes, "D"};
        check_response(what, packet[0], inbox[0], ST_OK, 1);
        if (first_dropped == -100) begin
          first_dropped = distance;
          first_dropped_response = response_edge - stored_edge;
        end
      end else if (words == 2) begin
        rank = 2;
        outcomes = {outcomes, "S"};
        check_response(what, packet[0], inbox[0], ST_OK, 1);
        expect_trace_started(what, status);
      end else begin
        rank = 3;
        outcomes = {outcomes, "?"};
        fail($sformatf("%s: %0d inbox words, header %08h, STATUS %08h", what, words, inbox[0], status));
      end
      if (rank < last_rank) begin
        fail($sformatf("%s: outcome %s after %s", what, outcomes.substr(offset, offset),
                       outcomes.substr(offset - 1, offset - 1)));
      end
      last_rank = rank;
    end

    // executing edge
    $display("start against a readout by offset: %s, first dropped %0d edges after the store",
             outcomes, first_dropped);
    if (last_refused == -100 || first_dropped == -100) begin
      fail($sformatf("readout sweep %s has no refusal or no dropped start", outcomes));
    end else if (first_dropped != last_refused + 1) begin
      fail($sformatf("readout sweep %s places the executing edge between %0d and %0d edges after the store",
                     outcomes, last_refused, first_dropped));
    end else if (first_dropped < 1 || first_dropped > first_dropped_response) begin
      fail($sformatf("readout executed %0d edges after its store, response %0d edges after it",
                     first_dropped, first_dropped_response));
    end
  endtask

  // edges counted from the start of the try
  task automatic host_packet_try(logic [31:0] request, int delay, output longint start_edge,
                                 output longint update_edge, output longint capture_edge);
    logic [31:0] response, status;
    longint      base;
    int          fetch_seq;
    bit          header;
    string       what;
    rearm_trace();
    base = cycle;

    // Four idle TCK cycles let the response reach the capture of the next scan, which keeps
    // the sweep short.
    fork
      begin
        host_send(request, 1'b1);
        tck_idle(4);
        host_scan(32'h0, 1'b0, 1'b0);
      end
      begin
        @(update_dr);
        update_edge = cycle - base;
        @(capture_dr);
        capture_edge = cycle - base;
      end
      begin
        cpu_idle(delay);
        fetch_seq = cpu_push(make_fetch(START_FETCH));
        cpu_wait(fetch_seq);
      end
    join
    start_edge = completion_cycle[fetch_seq] + 5 - base;
    what = $sformatf("host BUF_READ past location 6143, start %0d edges after Update-DR",
                     start_edge - update_edge);
    if (host_rx.size() == 0) begin
      fail($sformatf("%s: response not captured by the scan after the request", what));
      capture_edge = -1;
    end

    host_recv(response, header);
    if (!header) fail($sformatf("%s: response without header flag", what));
    if (response[25:24] == ST_REFUSED && (capture_edge < 0 || start_edge <= capture_edge)) begin
      check_response(what, request, response, ST_REFUSED, 0);
    end else begin
      check_response(what, request, response, ST_ERROR, 0);
    end
    window_reg_read(R_STATUS, status);
    expect_trace_started(what, status);
  endtask

  // A host packet is executed after the Update-DR that stores it and answered before the
  // Capture-DR that returns the response, so start edges must run from four edges before the
  // bench's Update-DR event (the word can land half a TCK cycle earlier) to one past the capture.
  task automatic check_start_against_host_error();
    logic [31:0] request;
    longint      start_edge, update_edge, capture_edge, first_update, span;
    bit          tried [longint];
    int          tries;
    start_mark_setup();

    // start long before the packet, which places Update-DR and the capture
    request = packet_header(OP_BUF_READ, 0, 8'hA0, {2'd2, 1'b0, 13'd6143});
    host_packet_try(request, 0, start_edge, update_edge, capture_edge);
    first_update = update_edge;
    span = capture_edge - update_edge;

    // sweep
    tries = 0;
    for (longint delay = first_update - 14; delay <= first_update + span - 4; delay++) begin
      tries++;
      request = packet_header(OP_BUF_READ, 0, 8'(8'hA0 + tries), {2'd2, 1'b0, 13'd6143});
      host_packet_try(request, int'(delay), start_edge, update_edge, capture_edge);
      tried[start_edge - update_edge] = 1;
      if (capture_edge - update_edge > span) span = capture_edge - update_edge;
    end
    for (longint distance = -4; distance <= span + 1; distance++) begin
      if (!tried.exists(distance)) begin
        fail($sformatf("host BUF_READ past location 6143: no start tried %0d edges after Update-DR",
                       distance));
      end
    end
    $display("host BUF_READ past location 6143 against a start mark: %0d tries, capture %0d edges after Update-DR",
             tries + 1, span);
  endtask

  // END OF FLUSH AGAINST A STATUS READ
  localparam logic [31:0] STOP_FETCH = 32'h0BAD_C0E0;
  localparam int          FLUSH_POST_COUNT = 3;

  bit     bank_watch = 0;
  longint bank_last_cycle = -1;        // last cycle with A_MEN high on any bank

  always @(negedge clk_sys) begin
    if (bank_watch && saffron_dbg_tb_banks::memory_enable !== 12'h0) begin
      bank_last_cycle = cycle;
    end
  end

  task automatic flush_end_setup();
    start_mark_setup();
    window_reg_write(R_ACMP + 4, STOP_FETCH);
    window_reg_write(R_ACMP + 6, 32'h05);
    window_reg_write(R_EVT + 1, 32'h2);
    window_reg_write(R_ROUTE + 4, 32'h2);
    window_reg_write(R_POST_COUNT, 32'(FLUSH_POST_COUNT));
  endtask

  // Back-to-back transfers: the start fetch, three MBOX_STATUS reads, the stop fetch, and the
  // STATUS read's header after_stop positions behind it, with MBOX_STATUS reads elsewhere.
  task automatic flush_status_try(logic [31:0] request, int after_stop,
                                  output logic [31:0] inbox [4], output int inbox_words,
                                  output longint stop_cycle, output longint stored_edge,
                                  output longint response_edge, output longint bank_cycle);
    logic [31:0] value;
    int          stop_seq, header_seq, status_seq [$];
    rearm_trace();
    bank_last_cycle = -1;
    bank_watch = 1;
    for (int i = 0; i < 32; i++) begin
      if (i == 0) void'(cpu_push(make_fetch(START_FETCH)));
      else if (i == 4) stop_seq = cpu_push(make_fetch(STOP_FETCH));
      else if (i == 4 + after_stop) header_seq = cpu_push(make_transfer(WINDOW_BASE + 32'h4, 1, request));
      else status_seq.push_back(cpu_push(make_transfer(WINDOW_BASE + 32'h8, 0, 32'h0)));
    end
    cpu_drain();
    cpu_idle(8);
    bank_watch = 0;

    stop_cycle = completion_cycle[stop_seq];
    stored_edge = completion_cycle[header_seq] + 1;
    bank_cycle = bank_last_cycle;
    response_edge = -1;
    foreach (status_seq[i]) begin
      if (response_edge < 0 && completion_data[status_seq[i]][2:0] != 3'd0) begin
        response_edge = completion_cycle[status_seq[i]];
      end
    end
    if (completion_cycle[header_seq] - stop_cycle != longint'(after_stop)) begin
      fail($sformatf("STATUS read %0d cycles behind the stop fetch, placed %0d behind it",
                     completion_cycle[header_seq] - stop_cycle, after_stop));
    end
    window_wait_inbox(2);
    window_status(value);
    inbox_words = int'(value[2:0]);
    for (int i = 0; i < inbox_words; i++) window_take(inbox[i]);
  endtask

  // The edge that executes a REG_READ is only bounded by its store and its response, so it is
  // calibrated against the start mark, which sets ON at edge c+5 for a fetch completing in
  // cycle c. The same read is then swept across the end of FLUSH. FLUSH begins at edge c+N+6
  // after a stop fetch in cycle c with POST_COUNT = N, and STOPPED follows at the edge after
  // the bank write of the padded word, which is the edge after the last cycle with A_MEN high.
  task automatic check_stopped_edge();
    string  outcomes;
    longint last_on, first_off, read_offset, response_lag, write_edge;
    bit     seen [longint];
    flush_end_setup();

    // read edge from a start mark
    outcomes = "";
    last_on = -100;
    first_off = 100;
    response_lag = -1;
    for (int offset = 0; offset < 17; offset++) begin
      logic [31:0] packet [2], inbox [4], status;
      int          words;
      longint      start_edge, stored_edge, response_edge, distance;
      string       what;
      packet[0] = packet_header(OP_REG_READ, 0, 8'(8'h60 + offset), {8'h0, R_STATUS});
      packet[1] = 32'h0;
      window_packet_try(packet, 0, offset, inbox, words, status, start_edge, stored_edge,
                        response_edge);
      distance = start_edge - stored_edge;
      what = $sformatf("STATUS read, start %0d edges after its store", distance);
      expect_trace_started(what, status);
      if (words != 2) begin
        fail($sformatf("%s: %0d inbox words", what, words));
        continue;
      end
      check_response(what, packet[0], inbox[0], ST_OK, 1);
      if (inbox[1][4:0] === 5'b00101) begin
        outcomes = {outcomes, "N"};
        if (distance > last_on) last_on = distance;
      end else if (inbox[1][4:0] === 5'b00000) begin
        outcomes = {outcomes, "F"};
        if (distance < first_off) first_off = distance;
      end else begin
        outcomes = {outcomes, "?"};
        fail($sformatf("%s: STATUS %08h, expected trace OFF or ON", what, inbox[1]));
      end

      // A fetch just ahead of the first MBOX_STATUS read that shows the response hides the
      // cycle in which it arrived, so that try does not time the response.
      if (start_edge - 5 == response_edge - 1) continue;
      if (response_lag < 0) response_lag = response_edge - stored_edge;
      else if (response_edge - stored_edge != response_lag) begin
        fail($sformatf("%s: response %0d edges after the store, earlier %0d", what,
                       response_edge - stored_edge, response_lag));
      end
    end
    $display("STATUS read against a start mark by offset: %s, ON up to %0d edges after the store",
             outcomes, last_on);
    if (last_on == -100 || first_off == 100 || first_off != last_on + 1) begin
      fail($sformatf("start sweep %s places the read between %0d and %0d edges after the store",
                     outcomes, last_on, first_off));
      return;
    end
    read_offset = last_on;

    // status reads across the end of FLUSH
    outcomes = "";
    for (int after_stop = FLUSH_POST_COUNT + 1; after_stop <= FLUSH_POST_COUNT + 15; after_stop++) begin
      logic [31:0] request, inbox [4], status, wanted;
      int          words;
      longint      stop_cycle, stored_edge, response_edge, bank_cycle;
      longint      read_edge, flush_edge, stopped_edge;
      string       what;
      request = packet_header(OP_REG_READ, 0, 8'(8'hA0 + after_stop), {8'h0, R_STATUS});
      flush_status_try(request, after_stop, inbox, words, stop_cycle, stored_edge,
                       response_edge, bank_cycle);
      read_edge = stored_edge + read_offset;
      flush_edge = stop_cycle + FLUSH_POST_COUNT + 6;
      stopped_edge = bank_cycle + 2;
      what = $sformatf("STATUS read %0d edges after FLUSH began, padded word written %0d edges after it",
                       read_edge - flush_edge, bank_cycle + 1 - flush_edge);
      write_edge = bank_cycle + 1 - flush_edge;
      window_reg_read(R_STATUS, status);
      if ((status & 32'h0004_001F) !== 32'h0000_0010) begin
        fail($sformatf("%s: STATUS %08h after the stream, expected STOPPED and owner idle", what, status));
      end
      if (bank_cycle < flush_edge) begin
        fail($sformatf("%s: no bank write in FLUSH", what));
        continue;
      end
      // same decoder timing as in the start sweep
      if (response_edge - stored_edge != response_lag) begin
        fail($sformatf("%s: response %0d edges after the store, %0d in the start sweep", what,
                       response_edge - stored_edge, response_lag));
      end
      if (words != 2) begin
        fail($sformatf("%s: %0d inbox words", what, words));
        continue;
      end
      check_response(what, request, inbox[0], ST_OK, 1);

      if (read_edge >= stopped_edge) wanted = 32'h10;
      else if (read_edge >= flush_edge) wanted = 32'h0D;
      else wanted = 32'h09;
      case (inbox[1][4:0])
        5'h10:   outcomes = {outcomes, "S"};
        5'h0D:   outcomes = {outcomes, "F"};
        5'h09:   outcomes = {outcomes, "P"};
        default: outcomes = {outcomes, "?"};
      endcase
      seen[read_edge - stopped_edge] = 1;
      if (inbox[1][4:0] !== wanted[4:0]) begin
        fail($sformatf("%s: STATUS %08h, expected TRACE %0d and OWNER %0d", what, inbox[1],
                       wanted[4:2], wanted[1:0]));
      end
    end
    $display("STATUS read across the end of FLUSH: %s, padded word written %0d edges after FLUSH began",
             outcomes, write_edge);
    if (!seen.exists(-1) || !seen.exists(0)) begin
      fail($sformatf("FLUSH sweep %s has no read one edge before or at the edge of STOPPED", outcomes));
    end

    // The stream stages 1 + 27 + 1 + 27 = 56 bytes, so 24 remain when the last group is
    // appended and FLUSH writes them as two words, the second with 8 bytes of padding.
    begin
      logic [31:0] words [3];
      expect_register(0, R_TRACE_PTR, 32'h4);
      window_buf_read(12, 3, words);
      expect_word("padded word, location 12", words[0], 32'hE004_0008);
      expect_word("padded word, location 14", words[2], 32'h0);
      window_buf_read(15, 1, words);
      expect_word("padded word, location 15", words[0], 32'h0);
    end
  endtask

  task automatic test_random();
    run_case($sformatf("random%0d", seed));
  endtask

  task automatic test_mbist();
    logic [31:0] value, request, response, words [3];
    bit header;
    longint started;
    int polls;
    restart_unit();
    window_reg_write(R_ROUTE + 3, 32'h80);
    window_reg_write(R_CTRL, 32'h3);
    request = packet_header(OP_MBIST, 0, 8'h4D, 16'h0);
    host_send(request, 1'b1);
    host_recv(response, header);
    check_response("MBIST start", request, response, ST_OK, 0);
    started = cycle;

    // requests that meet a running MBIST
    window_reg_read(R_STATUS, value);
    if (value[1:0] !== 2'd3) fail($sformatf("owner during MBIST expected 3, STATUS %08h", value));
    window_reg_read(R_MBIST_STATUS, value);
    if (!value[13]) fail($sformatf("MBIST_STATUS.running not set: %08h", value));
    window_buf_read(0, 1, words, ST_REFUSED);
    request = packet_header(OP_MBIST, 0, 8'h4E, 16'h0);
    window_send(request, 1'b1);
    window_wait_inbox(1);
    window_take(response);
    check_response("MBIST during MBIST", request, response, ST_REFUSED, 0);
    window_reg_write(R_SW_TRIGGER, 32'h1);
    cpu_idle(8);
    window_reg_read(R_STATUS, value);
    if (!value[18]) fail($sformatf("trace start during MBIST not flagged: STATUS %08h", value));
    if (value[4:2] !== 3'd0) fail($sformatf("trace left OFF during MBIST: STATUS %08h", value));

    // completion
    polls = 0;
    value = 32'h0;
    while (!value[12] && polls < 40) begin
      cpu_idle(500);
      window_reg_read(R_MBIST_STATUS, value);
      polls++;
    end
    $display("MBIST_STATUS %08h after about %0d cycles", value, cycle - started);
    $display("FIGURE mbist_cycles %0d", value[29:16]);
    if (!value[12]) fail("MBIST never finished");
    if (value[11:0] !== 12'h0) fail($sformatf("MBIST fail flags %03h on a clean memory", value[11:0]));
    if (value[13]) fail("MBIST still running after done");
    if (value[29:16] >= 14'd12000 || value[29:16] < 14'd11264) begin
      fail($sformatf("MBIST cycle count %0d outside 11264 to 11999", value[29:16]));
    end
    for (int j = 0; j < 6; j++) expect_register(0, 8'h09 + 8'(j), 32'h0);
    window_reg_read(R_STATUS, value);
    if (!value[21]) fail($sformatf("STATUS.MBIST_DONE not set: %08h", value));
    if (value[1:0] !== 2'd0) fail($sformatf("owner after MBIST not idle: %08h", value));

    // every bank holds the last background
    for (int segment = 0; segment < 3; segment++) begin
      int location;
      location = segment * 2048 + (5 + 200 * segment) * 4;
      window_buf_read(location, 3, words, ST_OK);
      for (int i = 0; i < 3; i++) begin
        expect_word($sformatf("location %0d after MBIST", location + i), words[i], 32'h5555_5555);
      end
      window_buf_read(location + 3, 1, words, ST_OK);
      expect_word($sformatf("location %0d after MBIST", location + 3), words[0], 32'h5555_5555);
    end

    // the buffer is free again
    window_buf_read(0, 1, words, ST_OK);
    window_reg_write(R_SW_TRIGGER, 32'h1);
    cpu_idle(8);
    window_reg_read(R_STATUS, value);
    if (value[4:2] !== 3'd1 || value[1:0] !== 2'd1) begin
      fail($sformatf("trace start after MBIST: STATUS %08h", value));
    end
    check_start_dropped_clear();
  endtask

  // TRACE_EN is cleared while MBIST still drops the immediate start, so the trace control
  // clock stops in the middle of the drop. START_DROPPED must stay set until CLEAR and no longer.
  task automatic check_start_dropped_clear();
    logic [31:0] value, request, response;
    int polls;
    restart_unit();
    window_reg_write(R_CTRL, 32'h1);
    request = packet_header(OP_MBIST, 0, 8'h4F, 16'h0);
    window_send(request, 1'b1);
    window_wait_inbox(1);
    window_take(response);
    check_response("MBIST ahead of a dropped start", request, response, ST_OK, 0);
    window_reg_write(R_CTRL, 32'h3);
    window_reg_write(R_CTRL, 32'h1);

    polls = 0;
    value = 32'h0;
    while (!value[12] && polls < 40) begin
      cpu_idle(500);
      window_reg_read(R_MBIST_STATUS, value);
      polls++;
    end
    if (!value[12]) fail("MBIST ahead of a dropped start never finished");

    // sticky until the CLEAR
    window_reg_read(R_STATUS, value);
    if (!value[18] || value[4:2] !== 3'd0) begin
      fail($sformatf("start dropped under MBIST: STATUS %08h after the run, %s", value,
                     "expected START_DROPPED and trace OFF"));
    end
    window_reg_write(R_CLEAR, 32'h0004_0000);
    window_reg_read(R_STATUS, value);
    if (value[18]) begin
      fail($sformatf("START_DROPPED not cleared by CLEAR with TRACE_EN at 0: STATUS %08h", value));
    end
  endtask

  // HOST FLOW CONTROL
  // The CPU fills the core-to-host FIFO with a message, so each REG_READ waits until two of
  // the host's own captures have made room for its response. The host-to-core FIFO is full
  // when scan 8 captures, and that capture lets a REG_READ execute and free an entry long
  // before the scan's Update-DR. Scan 8 carries the data word of a REG_WRITE, so the gap flag
  // on the word of scan 9 can be seen as the abort of that packet.
  task automatic check_push_after_full_capture();
    logic [31:0] message, value, write_request;
    logic [31:0] pushed [9];
    logic [31:0] expected [16];
    bit          ready [9];
    int          count, quiet, scans;

    host_reg_write(R_CLEAR, 32'h0001_0000);
    host_reg_write(R_POST_COUNT, 32'h0000_0D00);

    // core-to-host FIFO full
    message = packet_header(OP_MESSAGE, 3, 8'hD0, 16'h0);
    window_send(message, 1'b1);
    for (int i = 1; i <= 3; i++) window_send(32'hD000_0000 + 32'(i), 1'b0);
    window_wait_inbox(1);
    window_take(value);
    check_response("CPU message that fills the host's return path", message, value, ST_OK, 0);
    tck_idle(8);

    // six REG_READs, a REG_WRITE header and two data words
    write_request = packet_header(OP_REG_WRITE, 1, 8'hD7, {8'h0, R_POST_COUNT});
    for (int i = 0; i < 6; i++) pushed[i] = packet_header(OP_REG_READ, 0, 8'(8'hD1 + i), {8'h0, R_ID});
    pushed[6] = write_request;
    pushed[7] = 32'h0000_0D08;
    pushed[8] = 32'h0000_0D09;
    for (int i = 0; i < 9; i++) begin
      host_scan(pushed[i], i < 7, 1'b1);
      ready[i] = host_can_push;
    end
    for (int i = 0; i < 7; i++) begin
      if (!ready[i]) fail($sformatf("flow control setup: push scan %0d captured bit 34 = 0", i + 1));
    end
    if (ready[7]) fail("flow control setup: push scan 8 captured bit 34 = 1, FIFO not full");
    if (!ready[8]) begin
      fail("push scan 9 captured bit 34 = 0: the push of scan 8 was taken although it captured 0");
    end

    // message, then six REG_READ responses, and nothing for the REG_WRITE
    quiet = 0;
    scans = 0;
    while (quiet < 3 && scans < 30) begin
      count = host_rx.size();
      host_scan(32'h0, 1'b0, 1'b0);
      quiet = host_rx.size() == count ? quiet + 1 : 0;
      scans++;
    end
    expected[0] = message;
    for (int i = 1; i <= 3; i++) expected[i] = 32'hD000_0000 + 32'(i);
    for (int i = 0; i < 6; i++) begin
      expected[4 + 2 * i] = {pushed[i][31:28], 2'd1, ST_OK, pushed[i][23:0]};
      expected[5 + 2 * i] = ID_VALUE;
    end
    for (int i = 0; i < host_rx.size(); i++) begin
      if (i < 16) begin
        expect_word($sformatf("host word %0d behind a full FIFO", i), host_rx[i].word, expected[i]);
      end else begin
        fail($sformatf("REG_WRITE answered (%08h): push of scan 8 taken, or no gap flag on scan 9",
                       host_rx[i].word));
      end
    end
    if (host_rx.size() < 16) fail($sformatf("host took %0d words behind a full FIFO, expected 16",
                                            host_rx.size()));
    host_rx.delete();
    expect_register(1, R_POST_COUNT, 32'h0000_0D00);
    expect_register(1, R_STATUS, 32'h0001_0000, 32'h0001_0000);

    // the host sends the packet again from its header
    host_reg_write(R_CLEAR, 32'h0001_0000);
    host_reg_write(R_POST_COUNT, 32'h0000_0D08);
    expect_register(1, R_POST_COUNT, 32'h0000_0D08);
  endtask

  function automatic bit host_rx_holds(logic [31:0] word);
    foreach (host_rx[i]) begin
      if (host_rx[i].header && host_rx[i].word === word) return 1;
    end
    return 0;
  endfunction

  // Once the BUF_READ is stored, a CPU message to the host is refused until it has been
  // executed. The host then takes at most the four words queued ahead of it, one a scan, and
  // waits a scan or two for the crossings, so 16 scans leave twice that.
  task automatic check_host_packet_against_messages();
    logic [31:0] request, response_header;
    bit          stop, answered;
    int          accepted, scans, quiet, position, delivered, answers;

    request = packet_header(OP_BUF_READ, 0, 8'hE0, {2'd3, 1'b0, 13'd0});
    response_header = {request[31:28], 2'd3, ST_OK, request[23:0]};
    stop = 0;
    answered = 0;
    accepted = 0;
    scans = 0;
    fork
      begin
        logic [31:0] message, response;
        int seq;
        while (!stop) begin
          message = packet_header(OP_MESSAGE, 1, 8'(accepted), 16'h0);
          void'(cpu_push(make_transfer(WINDOW_BASE + 32'h4, 1, message)));
          seq = cpu_push(make_transfer(WINDOW_BASE, 1, 32'hE000_0000 + 32'(accepted)));
          cpu_wait(seq);
          window_wait_inbox(1);
          window_take(response);
          if (response === {message[31:28], 2'd0, ST_OK, message[23:0]}) begin
            accepted++;
          end else if (response !== {message[31:28], 2'd0, ST_REFUSED, message[23:0]}) begin
            fail($sformatf("CPU message to the host: response %08h", response));
            stop = 1;
          end
        end
      end
      begin
        tck_idle(40);
        host_send(request, 1'b1);
        while (!answered && scans < 16) begin
          host_scan(32'h0, 1'b0, 1'b0);
          scans++;
          answered = host_rx_holds(response_header);
        end
        if (!answered) begin
          fail($sformatf("host BUF_READ not answered within 16 scans while the CPU sent %0d messages",
                         accepted));
        end
        stop = 1;
      end
    join

    // drain, then every word is a whole message or the readout
    quiet = 0;
    scans = 0;
    while (quiet < 3 && scans < 40) begin
      position = host_rx.size();
      host_scan(32'h0, 1'b0, 1'b0);
      quiet = host_rx.size() == position ? quiet + 1 : 0;
      scans++;
    end
    position = 0;
    delivered = 0;
    answers = 0;
    while (position < host_rx.size()) begin
      if (host_rx[position].header && host_rx[position].word === response_header) begin
        answers++;
        position += 4;
      end else if (position + 1 < host_rx.size() && host_rx[position].header &&
                   host_rx[position].word === packet_header(OP_MESSAGE, 1, 8'(delivered), 16'h0) &&
                   host_rx[position + 1].word === 32'hE000_0000 + 32'(delivered)) begin
        delivered++;
        position += 2;
      end else begin
        fail($sformatf("host word %0d %08h is neither a message nor the readout", position,
                       host_rx[position].word));
        break;
      end
    end
    if (answers != 1) fail($sformatf("host BUF_READ answered %0d times", answers));
    if (delivered != accepted) fail($sformatf("host received %0d CPU messages, %0d were accepted",
                                              delivered, accepted));
    host_rx.delete();
  endtask

  // The CPU takes one inbox word for each message that the host tries. Once the CPU's
  // BUF_READ is stored, a host message is refused, so the CPU reads the four queued words and
  // then the response header, which 8 reads cover.
  task automatic check_cpu_packet_against_messages();
    logic [31:0] request, response_header, message, response, value;
    logic [31:0] inbox [$];
    bit          header, answered;
    int          accepted, polls, position, delivered, answers;

    // inbox full with two host messages
    for (int i = 0; i < 2; i++) begin
      message = packet_header(OP_MESSAGE, 1, 8'(8'hE8 + i), 16'h0);
      host_send(message, 1'b1);
      host_send(32'hE800_0000 + 32'(i), 1'b0);
      host_recv(response, header);
      check_response("host message that fills the inbox", message, response, ST_OK, 0);
    end
    window_wait_inbox(4);
    request = packet_header(OP_BUF_READ, 0, 8'hE1, {2'd3, 1'b0, 13'd0});
    response_header = {request[31:28], 2'd3, ST_OK, request[23:0]};
    window_send(request, 1'b1);

    // host messages, each resent at once when refused
    accepted = 0;
    answered = 0;
    while (!answered && inbox.size() < 8) begin
      message = packet_header(OP_MESSAGE, 1, 8'(8'hF0 + accepted), 16'h0);
      host_send(message, 1'b1);
      host_send(32'hF000_0000 + 32'(accepted), 1'b0);
      host_recv(response, header);
      if (response === {message[31:28], 2'd0, ST_OK, message[23:0]}) accepted++;
      else check_response("host message to the CPU", message, response, ST_REFUSED, 0);
      window_take(value);
      inbox.push_back(value);
      answered = value === response_header;
    end
    if (!answered) begin
      fail($sformatf("CPU BUF_READ not answered within 8 INBOX reads while the host sent %0d messages",
                     accepted));
    end

    // drain, then every word is a whole message or the readout
    polls = 0;
    for (int i = 0; i < 60 && polls < 5; i++) begin
      window_status(value);
      if (value[2:0] != 3'd0) begin
        window_take(value);
        inbox.push_back(value);
        polls = 0;
      end else begin
        cpu_idle(8);
        polls++;
      end
    end
    position = 0;
    delivered = 0;
    answers = 0;
    while (position < inbox.size()) begin
      if (inbox[position] === response_header) begin
        answers++;
        position += 4;
      end else if (position + 1 < inbox.size() && position < 4 &&
                   inbox[position] === packet_header(OP_MESSAGE, 1, 8'(8'hE8 + position / 2), 16'h0) &&
                   inbox[position + 1] === 32'hE800_0000 + 32'(position / 2)) begin
        position += 2;
      end else if (position + 1 < inbox.size() &&
                   inbox[position] === packet_header(OP_MESSAGE, 1, 8'(8'hF0 + delivered), 16'h0) &&
                   inbox[position + 1] === 32'hF000_0000 + 32'(delivered)) begin
        delivered++;
        position += 2;
      end else begin
        fail($sformatf("inbox word %0d %08h is neither a message nor the readout", position,
                       inbox[position]));
        break;
      end
    end
    if (answers != 1) fail($sformatf("CPU BUF_READ answered %0d times", answers));
    if (delivered != accepted) fail($sformatf("CPU received %0d host messages, %0d were accepted",
                                              delivered, accepted));
  endtask

  // MESSAGE BEHIND A STARTED PACKET
  localparam int ORDER_REFUSED = 0, ORDER_BETWEEN = 1, ORDER_AFTER = 2, ORDER_BAD = 3;

  // The inbox holds two words, so the CPU's BUF_READ of three words waits while a host message
  // would still fit, and the ABORT behind it fits. The CPU makes room `offset` cycles after the
  // host's scan of the message data enters Exit1-DR, and then reads INBOX in every cycle so
  // that the ABORT and the message keep finding room.
  task automatic message_against_waiting_packet(int round, int offset, output int order);
    logic [31:0] filler, buffer_request, abort_request, message, data, response, value;
    logic [31:0] ok_response;
    logic [31:0] seen [$];
    logic [31:0] between [$], after [$], refused [$];
    bit          header;
    int          last, quiet;

    // inbox at two words
    filler = packet_header(OP_MESSAGE, 1, 8'(8'h90 + round), 16'h0);
    host_send(filler, 1'b1);
    host_send(32'h9000_0000 + 32'(round), 1'b0);
    host_recv(response, header);
    check_response("host message that leaves two inbox entries", filler, response, ST_OK, 0);
    window_wait_inbox(2);

    // BUF_READ waiting for room, ABORT behind it
    buffer_request = packet_header(OP_BUF_READ, 0, 8'(8'hA0 + round), {2'd2, 1'b0, 13'd0});
    abort_request = packet_header(OP_ABORT, 0, 8'(8'hB0 + round), 16'h0);
    window_send(buffer_request, 1'b1);
    window_send(abort_request, 1'b1);
    cpu_idle(8);
    window_status(value);
    if (value[2:0] !== 3'd2 || value[6:4] !== 3'd2) begin
      fail($sformatf("BUF_READ without inbox room did not wait: MBOX_STATUS %08h", value));
    end

    // host message, room made against its last scan
    message = packet_header(OP_MESSAGE, 1, 8'(8'hC0 + round), 16'h0);
    data = 32'hC000_0000 + 32'(round);
    host_send(message, 1'b1);
    fork
      host_send(data, 1'b0);
      begin
        wait (tap_state == EXIT1_DR);
        repeat (offset) @(posedge clk_sys);
        for (int i = 0; i < 24; i++) last = cpu_push(make_transfer(WINDOW_BASE, 0, 32'h0));
        cpu_wait(last);
      end
    join
    for (int i = last - 23; i <= last; i++) begin
      if (completion_data[i] !== 32'h0) seen.push_back(completion_data[i]);
    end
    host_recv(response, header);

    // drain
    quiet = 0;
    for (int i = 0; i < 40 && quiet < 3; i++) begin
      window_status(value);
      if (value[2:0] != 3'd0) begin
        window_take(value);
        seen.push_back(value);
        quiet = 0;
      end else begin
        cpu_idle(8);
        quiet++;
      end
    end

    // The buffer words are taken as read, because only the order of the packets is judged.
    refused = '{filler, 32'h9000_0000 + 32'(round),
                {buffer_request[31:28], 2'd2, ST_OK, buffer_request[23:0]},
                seen.size() > 3 ? seen[3] : 32'h0, seen.size() > 4 ? seen[4] : 32'h0};
    between = refused;
    after = refused;
    refused.push_back({abort_request[31:28], 2'd0, ST_OK, abort_request[23:0]});
    between.push_back(message);
    between.push_back(data);
    between.push_back(refused[5]);
    after.push_back(refused[5]);
    after.push_back(message);
    after.push_back(data);
    ok_response = {message[31:28], 2'd0, ST_OK, message[23:0]};
    if (seen == between && response === ok_response) begin
      order = ORDER_BETWEEN;
    end else if (seen == after && response === ok_response) begin
      order = ORDER_AFTER;
    end else if (seen == refused &&
                 response === {message[31:28], 2'd0, ST_REFUSED, message[23:0]}) begin
      order = ORDER_REFUSED;
    end else begin
      order = ORDER_BAD;
      fail($sformatf("offset %0d: host message response %08h with %0d inbox words", offset,
                     response, seen.size()));
      foreach (seen[i]) $display("  inbox word %0d: %08h", i, seen[i]);
    end
  endtask

  // Host and CPU run on unrelated clocks, so the offset at which the message runs just after
  // the BUF_READ has started is found by bisection. Too early, the ABORT runs first and the
  // message after it. Too late, the message meets the waiting BUF_READ and is refused.
  task automatic check_message_after_waiting_packet();
    int low, high, offset, order, round;
    bit found;

    // refused while the BUF_READ waits
    message_against_waiting_packet(0, 47, order);
    if (order == ORDER_BETWEEN || order == ORDER_AFTER) begin
      fail("host message delivered although the CPU's BUF_READ was waiting for inbox room");
    end

    // delivered once it has started
    low = 0;
    high = 46;
    round = 1;
    found = 0;
    while (!found && low <= high && round < 8) begin
      offset = (low + high) / 2;
      message_against_waiting_packet(round, offset, order);
      round++;
      if (order == ORDER_BETWEEN) begin
        found = 1;
      end else if (order == ORDER_AFTER) begin
        low = offset + 1;
      end else if (order == ORDER_REFUSED) begin
        high = offset - 1;
      end else begin
        break;
      end
    end
    if (!found && order != ORDER_BAD) begin
      fail($sformatf("no host message ran between a started CPU BUF_READ and the ABORT behind it: refused from offset %0d, after the ABORT below it",
                     high + 1));
    end
  endtask

  // MESSAGE AGAINST A PACKET THAT FITS AGAIN
  localparam int CROSS_EARLY = 0, CROSS_REFUSED = 1, CROSS_LATE = 2, CROSS_BAD = 3;

  task automatic window_drain(ref logic [31:0] taken [$]);
    logic [31:0] value;
    int          quiet;
    quiet = 0;
    for (int i = 0; i < 40 && quiet < 3; i++) begin
      window_status(value);
      if (value[2:0] != 3'd0) begin
        window_take(value);
        taken.push_back(value);
        quiet = 0;
      end else begin
        cpu_idle(8);
        quiet++;
      end
    end
  endtask

  // The CPU's BUF_READ of three words fills the inbox until the REG_READ behind it waits. From
  // `first_take` on the CPU reads INBOX in every cycle, so the REG_READ fits again before the
  // BUF_READ ends. A host message that is complete by then runs next, because the CPU was
  // served last, and must still be refused. A zero read between the second and third buffer
  // words shows that the inbox was empty when the BUF_READ ended.
  task automatic message_against_fitting_packet(int round, int offset, int first_take,
                                                logic [31:0] buffer_words [3], output int order);
    logic [31:0] buffer_request, read_request, message, data, response;
    logic [31:0] expected [$], early [$], late [$], between [$], taken [$], words [$];
    logic [2:0]  inbox_count;
    bit          header, emptied;
    int          first, last, second, third;

    buffer_request = packet_header(OP_BUF_READ, 0, 8'(8'hD0 + round), {2'd3, 1'b0, 13'd0});
    read_request = packet_header(OP_REG_READ, 0, 8'(8'hD8 + round), {8'h0, R_ID});
    message = packet_header(OP_MESSAGE, 1, 8'(8'hC8 + round), 16'h0);
    data = 32'hC800_0000 + 32'(round);

    // CPU stream started `offset` cycles after the message data scan enters Exit1-DR
    host_send(message, 1'b1);
    fork
      host_send(data, 1'b0);
      begin
        wait (tap_state == EXIT1_DR);
        repeat (offset) @(posedge clk_sys);
        first = cpu_push(make_transfer(WINDOW_BASE + 32'h4, 1, buffer_request));
        void'(cpu_push(make_transfer(WINDOW_BASE + 32'h4, 1, read_request)));
        for (int i = 2; i < first_take; i++) begin
          void'(cpu_push(make_transfer(WINDOW_BASE + 32'h8, 0, 32'h0)));
        end
        for (int i = 0; i < 40; i++) last = cpu_push(make_transfer(WINDOW_BASE, 0, 32'h0));
        cpu_wait(last);
      end
    join
    inbox_count = completion_data[first + first_take - 1][2:0];
    for (int i = first + first_take; i <= last; i++) taken.push_back(completion_data[i]);
    host_recv(response, header);

    window_drain(taken);

    // Every packet word is non-zero, so a zero read is an empty inbox.
    second = -1;
    third = -1;
    foreach (taken[i]) begin
      if (taken[i] !== 32'h0) begin
        words.push_back(taken[i]);
        if (words.size() == 3) second = i;
        if (words.size() == 4) third = i;
      end
    end
    emptied = 0;
    for (int i = second + 1; i < third; i++) begin
      if (taken[i] === 32'h0) emptied = 1;
    end
    expected = '{{buffer_request[31:28], 2'd3, ST_OK, buffer_request[23:0]},
                 buffer_words[0], buffer_words[1], buffer_words[2],
                 {read_request[31:28], 2'd1, ST_OK, read_request[23:0]}, ID_VALUE};
    early = '{message, data, expected[0], expected[1], expected[2], expected[3], expected[4],
              expected[5]};
    late = '{expected[0], expected[1], expected[2], expected[3], expected[4], expected[5],
             message, data};
    between = '{expected[0], expected[1], expected[2], expected[3], message, data, expected[4],
                expected[5]};
    if (words == early && response === {message[31:28], 2'd0, ST_OK, message[23:0]}) begin
      order = CROSS_EARLY;
    end else if (words == late && response === {message[31:28], 2'd0, ST_OK, message[23:0]}) begin
      order = CROSS_LATE;
    end else if (words == expected &&
                 response === {message[31:28], 2'd0, ST_REFUSED, message[23:0]} &&
                 inbox_count >= 3'd3 && emptied) begin
      order = CROSS_REFUSED;
    end else begin
      order = CROSS_BAD;
      if (words == between) begin
        fail($sformatf("offset %0d: host message delivered after the CPU's BUF_READ although the REG_READ behind it had waited for inbox room and had not started",
                       offset));
      end else begin
        fail($sformatf("offset %0d: host message response %08h, %0d inbox words, MBOX_STATUS count %0d before the first INBOX read",
                       offset, response, words.size(), inbox_count));
      end
      for (int i = 0; i <= third + 4 && i < taken.size(); i++) begin
        $display("  inbox read %0d: %08h", i, taken[i]);
      end
    end
  endtask

  // BUF_READ timing is not specified, so a CPU-only pass first finds the MBOX_STATUS read that
  // shows three inbox words, and INBOX reads start right after it. The host message is then
  // moved against the CPU stream by bisection, as for the waiting BUF_READ above.
  task automatic check_message_after_fitting_packet();
    logic [31:0] buffer_request, read_request, value;
    logic [31:0] buffer_words [3];
    logic [31:0] taken [$];
    int          first, last, first_take, low, high, offset, order, round;
    bit          found;

    // BUF_READ timing through MBOX_STATUS
    window_status(value);
    if (value[2:0] !== 3'd0) fail($sformatf("inbox not empty: MBOX_STATUS %08h", value));
    buffer_request = packet_header(OP_BUF_READ, 0, 8'hCF, {2'd3, 1'b0, 13'd0});
    read_request = packet_header(OP_REG_READ, 0, 8'hD7, {8'h0, R_ID});
    first = cpu_push(make_transfer(WINDOW_BASE + 32'h4, 1, buffer_request));
    void'(cpu_push(make_transfer(WINDOW_BASE + 32'h4, 1, read_request)));
    for (int i = 2; i < 42; i++) last = cpu_push(make_transfer(WINDOW_BASE + 32'h8, 0, 32'h0));
    cpu_wait(last);
    first_take = 0;
    for (int i = 2; i < 42 && first_take == 0; i++) begin
      if (completion_data[first + i][2:0] >= 3'd3) first_take = i + 1;
    end
    window_drain(taken);
    if (taken.size() != 6 || first_take < 3) begin
      fail($sformatf("CPU BUF_READ and REG_READ gave %0d inbox words, three words first seen at read %0d",
                     taken.size(), first_take - 1));
      return;
    end
    check_response("CPU BUF_READ ahead of a REG_READ", buffer_request, taken[0], ST_OK, 3);
    check_response("CPU REG_READ behind a BUF_READ", read_request, taken[4], ST_OK, 1);
    expect_word("CPU REG_READ of ID behind a BUF_READ", taken[5], ID_VALUE);
    for (int i = 0; i < 3; i++) begin
      buffer_words[i] = taken[1 + i];
      if (buffer_words[i] === 32'h0) fail($sformatf("buffer location %0d reads zero", i));
    end

    // refused while the REG_READ fits but has not started
    low = 0;
    high = 30;
    round = 0;
    found = 0;
    while (!found && low <= high && round < 6) begin
      offset = (low + high) / 2;
      message_against_fitting_packet(round, offset, first_take, buffer_words, order);
      round++;
      if (order == CROSS_REFUSED) begin
        found = 1;
      end else if (order == CROSS_EARLY) begin
        high = offset - 1;
      end else if (order == CROSS_LATE) begin
        low = offset + 1;
      end else begin
        break;
      end
    end
    if (!found && order != CROSS_BAD) begin
      fail("no host message ran between a CPU BUF_READ and a REG_READ behind it that had waited and fitted again");
    end
  endtask

  task automatic test_jtag();
    logic [3:0] ir_captured;
    logic [63:0] data_out;
    logic [31:0] value, request, response, words [3];
    bit header;
    logic [31:0] expected_words [12];

    restart_unit();
    jtag_tms_reset();
    jtag_dr(32, 64'h0, data_out);
    expect_word("IDCODE after Test-Logic-Reset", data_out[31:0], IDCODE);
    jtag_ir(4'hF, ir_captured);
    if (ir_captured !== 4'b0001) fail($sformatf("IR capture %04b", ir_captured));
    jtag_dr(9, 64'h0B2, data_out);
    if (data_out[0] !== 1'b0 || data_out[8:1] !== 8'hB2) begin
      fail($sformatf("BYPASS shifted %03h for %03h", data_out[8:0], 9'h0B2));
    end
    jtag_ir(4'h3, ir_captured);
    jtag_dr(9, 64'h155, data_out);
    if (data_out[0] !== 1'b0 || data_out[8:1] !== 8'h55) begin
      fail($sformatf("unused IR 3 is not BYPASS: %03h", data_out[8:0]));
    end
    jtag_ir(4'h1, ir_captured);
    jtag_dr(32, 64'h0, data_out);
    expect_word("IDCODE by IR", data_out[31:0], IDCODE);

    // packets
    host_select_packet();
    host_wait_ready();
    expect_register(1, R_ID, ID_VALUE);
    host_reg_write(R_ACMP + 12, 32'h1234_5678);
    expect_register(1, R_ACMP + 12, 32'h1234_5678);
    expect_register(1, R_ACMP + 21, 32'hFFFF_FFFF);
    host_reg_write(R_DCMP + 10, 32'hFFFF_FFFF);
    expect_register(1, R_DCMP + 10, 32'h0000_0FFF);
    host_reg_read(8'h30, value, ST_ERROR);
    host_reg_write(8'h02, 32'h1, ST_ERROR);
    request = packet_header(4'h7, 0, 8'h55, 16'h0);
    host_send(request, 1'b1);
    host_recv(response, header);
    check_response("opcode 7", request, response, ST_ERROR, 0);
    request = packet_header(OP_REG_WRITE, 0, 8'h56, 16'h0005);
    host_send(request, 1'b1);
    host_recv(response, header);
    check_response("REG_WRITE without data", request, response, ST_ERROR, 0);

    // configuration and readout through JTAG
    run_case("jtag_trace", 1);
    for (int i = 0; i < 3; i++) begin
      expected_words[i] = buffer_lines[0][32 * i +: 32];
      expected_words[3 + i] = i == 0 ? buffer_lines[0][96 +: 32] : buffer_lines[1][32 * (i - 1) +: 32];
    end

    // a host that stops in the middle of a readout does not block the CPU
    request = packet_header(OP_BUF_READ, 0, 8'h61, {2'd3, 1'b0, 13'd0});
    host_send(request, 1'b1);
    tck_idle(20);
    host_scan(32'h0, 1'b0, 1'b0);
    response = packet_header(OP_BUF_READ, 0, 8'h62, {2'd3, 1'b0, 13'd3});
    host_send(response, 1'b1);
    if (host_rx.size() != 2) fail($sformatf("host took %0d words of the first readout, expected 2",
                                            host_rx.size()));
    cpu_idle(20);
    expect_register(0, R_ID, ID_VALUE);
    begin
      logic [31:0] message;
      message = packet_header(OP_MESSAGE, 3, 8'h63, 16'h0);
      window_send(message, 1'b1);
      window_send(32'hABCD_0001, 1'b0);
      window_send(32'hABCD_0002, 1'b0);
      window_send(32'hABCD_0003, 1'b0);
      window_wait_inbox(1);
      window_take(value);
      check_response("CPU message to a host that is not reading", message, value, ST_REFUSED, 0);
    end
    for (int i = 0; i < 8; i++) begin
      logic [31:0] word;
      host_recv(word, header);
      if (i == 0) check_response("stalled BUF_READ 0", request, word, ST_OK, 3);
      else if (i == 4) check_response("stalled BUF_READ 3", response, word, ST_OK, 3);
      else if (i < 4) expect_word($sformatf("stalled readout location %0d", i - 1), word,
                                  expected_words[i - 1]);
      else expect_word($sformatf("stalled readout location %0d", i - 2), word,
                       expected_words[i - 2]);
    end
    repeat (3) host_scan(32'h0, 1'b0, 1'b0);
    if (host_rx.size() != 0) fail("a refused message reached the host");

    // four-word messages both ways at every FIFO position
    for (int round = 0; round < 4; round++) begin
      logic [31:0] message, inbox [4], word;
      expect_register(1, R_ID, ID_VALUE);
      expect_register(0, R_ID, ID_VALUE);
      message = packet_header(OP_MESSAGE, 3, 8'(8'h64 + round), 16'h0);
      host_send(message, 1'b1);
      for (int i = 1; i <= 3; i++) host_send(32'h6600_0000 + 32'(round << 8) + 32'(i), 1'b0);
      host_recv(response, header);
      check_response($sformatf("host message, round %0d", round), message, response, ST_OK, 0);
      window_wait_inbox(4);
      for (int i = 0; i < 4; i++) window_take(inbox[i]);
      expect_word($sformatf("host message header, round %0d", round), inbox[0], message);
      for (int i = 1; i <= 3; i++) begin
        expect_word($sformatf("host message word %0d, round %0d", i, round), inbox[i],
                    32'h6600_0000 + 32'(round << 8) + 32'(i));
      end

      message = packet_header(OP_MESSAGE, 3, 8'(8'h68 + round), 16'h0);
      window_send(message, 1'b1);
      for (int i = 1; i <= 3; i++) window_send(32'h7700_0000 + 32'(round << 8) + 32'(i), 1'b0);
      window_wait_inbox(1);
      window_take(response);
      check_response($sformatf("CPU message, round %0d", round), message, response, ST_OK, 0);
      for (int i = 0; i < 4; i++) begin
        host_recv(word, header);
        expect_word($sformatf("CPU message word %0d at the host, round %0d", i, round), word,
                    i == 0 ? message : 32'h7700_0000 + 32'(round << 8) + 32'(i));
        if (header !== (i == 0)) fail($sformatf("CPU message word %0d header flag %b", i, header));
      end
    end
    check_push_after_full_capture();
    check_host_packet_against_messages();
    check_cpu_packet_against_messages();
    check_message_after_waiting_packet();
    check_message_after_fitting_packet();
  endtask

  // A write and a read in consecutive cycles, the read's address phase in the write's data
  // phase.
  task automatic window_write_then_read(logic [31:0] write_address, logic [31:0] data,
                                        logic [31:0] read_address, output logic [31:0] value);
    int write_seq, read_seq;
    write_seq = cpu_push(make_transfer(write_address, 1, data));
    read_seq = cpu_push(make_transfer(read_address, 0, 32'h0));
    cpu_wait(read_seq);
    if (completion_cycle[read_seq] != completion_cycle[write_seq] + 1) begin
      fail($sformatf("window write in cycle %0d and read in cycle %0d are not back to back",
                     completion_cycle[write_seq], completion_cycle[read_seq]));
    end
    value = completion_data[read_seq];
  endtask

  task automatic check_status_behind_write();
    logic [31:0] value, request, words [12];

    // header of an incomplete packet
    cpu_drain();
    window_status(value);
    expect_word("MBOX_STATUS before the back-to-back accesses", value, 32'h0000_0040);
    request = packet_header(OP_REG_WRITE, 1, 8'h3A, {8'h0, R_CLEAR});
    window_write_then_read(WINDOW_BASE + 32'h4, request, WINDOW_BASE + 32'h8, value);
    expect_word("MBOX_STATUS right behind a header write", value, 32'h0000_0030);
    window_send(32'h0, 1'b0);
    window_wait_inbox(1);
    window_take(value);
    check_response("REG_WRITE behind a status read", request, value, ST_OK, 0);

    // inbox full, then four waiting REG_READs fill the window input
    for (int i = 0; i < 2; i++) begin
      window_send(packet_header(OP_REG_READ, 0, 8'(8'h3B + i), {8'h0, R_ID}), 1'b1);
    end
    window_wait_inbox(4);
    for (int i = 2; i < 5; i++) begin
      void'(cpu_push(make_transfer(WINDOW_BASE + 32'h4, 1,
                                   packet_header(OP_REG_READ, 0, 8'(8'h3B + i), {8'h0, R_ID}))));
    end
    window_write_then_read(WINDOW_BASE + 32'h4, packet_header(OP_REG_READ, 0, 8'h40, {8'h0, R_ID}),
                           WINDOW_BASE + 32'h8, value);
    expect_word("MBOX_STATUS right behind the write that fills the window input", value,
                32'h0000_000C);
    cpu_idle(4);

    // dropped write, then MBOX_CLEAR
    window_write_then_read(WINDOW_BASE + 32'h4, packet_header(OP_REG_READ, 0, 8'h41, {8'h0, R_ID}),
                           WINDOW_BASE + 32'h8, value);
    expect_word("MBOX_STATUS right behind a dropped write", value, 32'h0000_008C);
    window_write_then_read(WINDOW_BASE + 32'hC, 32'h80, WINDOW_BASE + 32'h8, value);
    expect_word("MBOX_STATUS right behind MBOX_CLEAR", value, 32'h0000_000C);

    // six responses, none for the dropped header
    for (int i = 0; i < 12; i++) begin
      window_wait_inbox(1);
      window_take(words[i]);
    end
    for (int i = 0; i < 6; i++) begin
      check_response($sformatf("REG_READ %0d behind a full window input", i),
                     packet_header(OP_REG_READ, 0, 8'(8'h3B + i), {8'h0, R_ID}), words[2 * i],
                     ST_OK, 1);
      expect_word($sformatf("ID %0d behind a full window input", i), words[2 * i + 1], ID_VALUE);
    end
    cpu_idle(20);
    window_status(value);
    expect_word("MBOX_STATUS after the responses", value, 32'h0000_0040);
  endtask

  task automatic test_window();
    logic [31:0] value, request, response, words [4];
    bit header;
    longint done_cycle;
    int seq;

    // from reset, debug disabled
    restart_unit();
    quiet_outputs = 1;
    window_status(value);
    expect_word("MBOX_STATUS after reset", value, 32'h0000_0040);
    window_take(value);
    expect_word("INBOX when empty", value, 32'h0);
    cpu_read(WINDOW_BASE + 32'h4, value);
    expect_word("PEEK when empty", value, 32'h0);
    expect_register(0, R_CTRL, 32'h0);
    expect_register(0, R_ID, ID_VALUE);
    window_reg_write(R_ACMP + 0, 32'h0000_5000);
    window_reg_write(R_ACMP + 2, 32'h5);
    window_reg_write(R_EVT + 0, 32'h1);
    window_reg_write(R_ROUTE + 0, 32'h1);
    expect_register(0, R_ACMP + 0, 32'h0000_5000);
    cpu_read(32'h0000_5000, value);
    void'(cpu_push(make_fetch(32'h0000_5000)));
    cpu_idle(20);
    quiet_outputs = 0;
    window_reg_write(R_CTRL, 32'h1);
    expect_register(0, R_CTRL, 32'h1);

    // halt by a window-configured comparator
    halt_rise_cycle = -1;
    seq = cpu_push(make_fetch(32'h0000_5000));
    void'(cpu_push(make_fetch(32'h0000_5004)));
    cpu_wait(seq);
    cpu_idle(8);
    check_latency("window-configured fetch", seq);
    host_wait_ready();

    // message to a halted CPU, then the release
    request = packet_header(OP_MESSAGE, 3, 8'h31, 16'h0);
    host_send(request, 1'b1);
    host_send(32'h1111_0001, 1'b0);
    host_send(32'h1111_0002, 1'b0);
    host_send(32'h1111_0003, 1'b0);
    host_recv(response, header);
    check_response("message to the halted CPU", request, response, ST_OK, 0);
    request = packet_header(OP_MESSAGE, 1, 8'h32, 16'h0);
    host_send(request, 1'b1);
    host_send(32'h2222_0001, 1'b0);
    host_recv(response, header);
    check_response("message to a full inbox", request, response, ST_REFUSED, 0);
    host_reg_write(R_CLEAR, 32'h80);
    cpu_idle(4);
    if (halt !== 1'b0) fail("halt still high after the release");
    queue.delete();
    cpu_drain();
    window_status(value);
    if (value[2:0] !== 3'd4 || !value[3]) fail($sformatf("inbox after message: MBOX_STATUS %08h", value));
    for (int i = 0; i < 4; i++) window_take(words[i]);
    expect_word("message header", words[0], packet_header(OP_MESSAGE, 3, 8'h31, 16'h0));
    expect_word("message word 1", words[1], 32'h1111_0001);
    expect_word("message word 3", words[3], 32'h1111_0003);

    // CPU header, then a halt before its data word
    request = packet_header(OP_REG_WRITE, 1, 8'h33, {8'h0, R_POST_COUNT});
    window_send(request, 1'b1);
    seq = cpu_push(make_fetch(32'h0000_5000));
    cpu_wait(seq);
    cpu_idle(8);
    if (halt !== 1'b1) fail("no halt after the CPU header");
    expect_register(1, R_ID, ID_VALUE);
    expect_register(1, R_POST_COUNT, 32'h0);
    host_reg_write(R_CLEAR, 32'h80);
    queue.delete();
    cpu_drain();
    window_send(32'h0000_1234, 1'b0);
    window_wait_inbox(1);
    window_take(response);
    check_response("CPU packet completed after the halt", request, response, ST_OK, 0);
    expect_register(1, R_POST_COUNT, 32'h0000_1234);

    // CPU message to the host
    request = packet_header(OP_MESSAGE, 2, 8'h34, 16'h0);
    window_send(request, 1'b1);
    window_send(32'h3333_0001, 1'b0);
    window_send(32'h3333_0002, 1'b0);
    window_wait_inbox(1);
    window_take(response);
    check_response("CPU message to the host", request, response, ST_OK, 0);
    host_recv(value, header);
    expect_word("host message header", value, request);
    if (!header) fail("message header without header flag at the host");
    host_recv(value, header);
    expect_word("host message word 1", value, 32'h3333_0001);
    host_recv(value, header);
    expect_word("host message word 2", value, 32'h3333_0002);

    // window overflow in the middle of a packet
    request = packet_header(OP_MESSAGE, 3, 8'h35, 16'h0);
    host_send(request, 1'b1);
    for (int i = 0; i < 3; i++) host_send(32'h4444_0000 + i, 1'b0);
    host_recv(response, header);
    check_response("message that fills the inbox", request, response, ST_OK, 0);
    void'(cpu_push(make_transfer(WINDOW_BASE + 4, 1,
                                 packet_header(OP_REG_WRITE, 1, 8'h36, {8'h0, R_POST_COUNT}))));
    void'(cpu_push(make_transfer(WINDOW_BASE, 1, 32'h55)));
    void'(cpu_push(make_transfer(WINDOW_BASE + 4, 1, packet_header(OP_MESSAGE, 3, 8'h37, 16'h0))));
    void'(cpu_push(make_transfer(WINDOW_BASE, 1, 32'h5555_0001)));
    void'(cpu_push(make_transfer(WINDOW_BASE, 1, 32'h5555_0002)));
    seq = cpu_push(make_transfer(WINDOW_BASE, 1, 32'h5555_0003));
    cpu_wait(seq);
    window_status(value);
    if (!value[7]) fail($sformatf("window overflow not flagged: MBOX_STATUS %08h", value));
    if (value[6:4] !== 3'd0) fail($sformatf("window input not full: MBOX_STATUS %08h", value));
    for (int i = 0; i < 4; i++) window_take(words[i]);
    expect_word("filling message header", words[0], request);
    window_send(32'h5555_0004, 1'b0);
    window_wait_inbox(1);
    window_take(response);
    check_response("packet ahead of the overflow", packet_header(OP_REG_WRITE, 1, 8'h36,
                   {8'h0, R_POST_COUNT}), response, ST_OK, 0);
    cpu_idle(20);
    window_status(value);
    if (value[2:0] !== 3'd0) fail($sformatf("aborted packet left words: MBOX_STATUS %08h", value));
    expect_register(0, R_POST_COUNT, 32'h55);
    expect_register(0, R_STATUS, 32'h0002_0000, 32'h0002_0000);
    repeat (3) host_scan(32'h0, 1'b0, 1'b0);
    if (host_rx.size() != 0) fail("an aborted message reached the host");
    cpu_write(WINDOW_BASE + 32'hC, 32'h80);
    window_status(value);
    if (value[7]) fail($sformatf("MBOX_CLEAR left the overflow flag: %08h", value));
    window_reg_write(R_CLEAR, 32'h0002_0000);
    expect_register(0, R_STATUS, 32'h0, 32'h0002_0000);

    // debug off again: the window keeps working
    window_reg_write(R_CTRL, 32'h0);
    expect_register(0, R_ID, ID_VALUE);

    // POST_COUNT and VECTOR_BASE across other packets
    window_reg_write(R_VECTOR_BASE, 32'hABCD_E5FF);
    window_reg_write(R_POST_COUNT, 32'h0001_1234);
    window_reg_write(R_ROUTE + 7, 32'h0);
    for (int i = 0; i < 3; i++) begin
      expect_register(0, R_POST_COUNT, 32'h0000_1234);
      expect_register(0, R_VECTOR_BASE, 32'hABCD_E400);
    end
    expect_register(1, R_POST_COUNT, 32'h0000_1234);
    check_status_behind_write();
  endtask

  // Halt latency from the completion cycle of a transfer, against the limit of five.
  task automatic check_latency(string what, int seq);
    longint done, latency;
    done = completion_cycle[seq];
    if (halt_rise_cycle < 0) begin
      fail($sformatf("%s: no halt", what));
      return;
    end
    latency = halt_rise_cycle - done;
    $display("%s: halt %0d cycles after the completion cycle", what, latency);
    if (latency > 5 || latency < 1) begin
      fail($sformatf("%s: halt latency %0d cycles, limit 5", what, latency));
    end
  endtask

  task automatic release_halt();
    host_reg_write(R_CLEAR, 32'h380);
    queue.delete();
    cpu_drain();
    cpu_idle(4);
    if (halt !== 1'b0) fail("halt did not clear");
    halt_rise_cycle = -1;
  endtask

  // Counter 0 counts event 0, which holds a single match line, so that each missed and
  // each false match shows in CNT_VALUE[0].
  task automatic expect_count(string what, int wanted);
    logic [31:0] value;
    cpu_drain();
    cpu_idle(8);
    window_reg_read(R_CNT_VALUE + 0, value);
    if (value !== 32'(wanted)) fail($sformatf("%s: CNT_VALUE[0] expected %0d, seen %0d", what, wanted, value));
  endtask

  task automatic check_address_comparators();
    logic [31:0] base;
    for (int k = 0; k < N_ADDR_CMP; k++) begin
      base = 32'h0000_8000 + 32'(k * 32'h0111_0110);
      window_reg_write(R_ACMP + 8'(4 * k), base);
      window_reg_write(R_ACMP + 8'(4 * k + 2), 32'h1D);
      window_reg_write(R_EVT + 0, 32'h1 << k);
      window_reg_write(R_CNT_CTRL + 0, 32'h10);
      void'(cpu_push(make_fetch(base)));
      for (int b = 0; b < 32; b++) begin
        void'(cpu_push(make_transfer(base ^ (32'h1 << b), 0, 32'h0, 3'd0, 4'b0010)));
      end
      void'(cpu_push(make_transfer(base, 0, 32'h1234_5678)));
      void'(cpu_push(make_transfer(base, 1, 32'h8765_4321)));
      expect_count($sformatf("address comparator %0d, one bit off in every position", k), 3);
      window_reg_write(R_ACMP + 8'(4 * k + 2), 32'h0);
    end
  endtask

  // Each pair gets a range across a carry boundary, the last pair across bit 31, so a signed
  // or truncated compare shows. MASK is cleared on the even comparator, where a RANGE bit that
  // was not applied would then match every address. The odd comparator gets the same setup and
  // must still match its own value alone.
  task automatic check_address_ranges();
    logic [31:0] boundary, lower, upper, value, previous;
    logic [31:0] probes [12];
    bit          wanted;
    string       outcome;
    for (int k = 0; k < N_ADDR_CMP; k++) begin
      boundary = 32'h8000_0000 >> (2 * (N_ADDR_CMP / 2 - 1 - k / 2));
      lower = boundary - 32'h0C;
      upper = boundary + 32'h13;
      probes = '{32'h0, lower - 32'h100, lower - 32'h1, lower, lower + 32'h1, boundary - 32'h1,
                 boundary, upper - 32'h1, upper, upper + 32'h1, upper + 32'h100, 32'hFFFF_FFFF};

      // bounds, mask, kind and count
      window_reg_write(R_ACMP + 8'(4 * k), lower);
      if (k + 1 < N_ADDR_CMP) window_reg_write(R_ACMP + 8'(4 * k + 4), upper);
      window_reg_write(R_ACMP + 8'(4 * k + 1), k % 2 == 0 ? 32'h0 : 32'hFFFF_FFFF);
      window_reg_write(R_ACMP + 8'(4 * k + 2), 32'h07);
      window_reg_write(R_EVT + 0, 32'h1 << k);
      window_reg_write(R_CNT_CTRL + 0, 32'h10);

      // one fetch per probe
      previous = 32'h0;
      foreach (probes[i]) begin
        wanted = k % 2 == 0 ? i >= 3 && i <= 8 : i == 3;
        void'(cpu_push(make_transfer(probes[i], 0, ~probes[i], 3'd0, 4'b0010)));
        cpu_drain();
        cpu_idle(8);
        window_reg_read(R_CNT_VALUE + 0, value);
        if (value - previous !== 32'(wanted)) begin
          outcome = wanted ? "missed" : "matched";
          fail($sformatf("address comparator %0d, RANGE set, bounds %08h and %08h: fetch at %08h %s",
                         k, lower, upper, probes[i], outcome));
        end
        previous = value;
      end

      window_reg_write(R_ACMP + 8'(4 * k + 2), 32'h0);
      window_reg_write(R_ACMP + 8'(4 * k + 1), 32'hFFFF_FFFF);
    end
  endtask

  task automatic check_data_comparators();
    logic [31:0] pattern;
    for (int j = 0; j < 4; j++) begin
      pattern = 32'hA5C3_9600 ^ (32'h0101_0101 * 32'(j + 1));
      window_reg_write(R_DCMP + 8'(4 * j), pattern);
      window_reg_write(R_DCMP + 8'(4 * j + 2), 32'h7F);
      window_reg_write(R_EVT + 0, 32'h1 << (12 + j));
      window_reg_write(R_CNT_CTRL + 0, 32'h10);
      void'(cpu_push(make_transfer(32'h2000_0400, 1, pattern)));
      for (int b = 0; b < 32; b++) begin
        void'(cpu_push(make_transfer(32'h2000_0404, 1, pattern ^ (32'h1 << b))));
      end
      void'(cpu_push(make_transfer(32'h2000_0408, 0, pattern, 3'd2, 4'b0001)));
      void'(cpu_push(make_transfer(32'h2000_040C, 0, ~pattern)));
      expect_count($sformatf("data comparator %0d, one bit off in every position", j), 2);
      window_reg_write(R_DCMP + 8'(4 * j + 2), 32'h0);
    end
  endtask

  // An event with both masks zero never fires, even while another event is armed.
  task automatic check_empty_events();
    window_reg_write(R_ACMP + 0, 32'h0000_8000);
    window_reg_write(R_ACMP + 2, 32'h1D);
    window_reg_write(R_EVT + 0, 32'h0);
    for (int e = 0; e < 4; e++) begin
      window_reg_write(R_EVT + 8'((e + 1) % 4), 32'h1);
      window_reg_write(R_CNT_CTRL + 0, 32'h10 | e);
      for (int i = 0; i < 8; i++) void'(cpu_push(make_fetch(32'h0000_8000 + 32'(4 * (i % 2)))));
      expect_count($sformatf("event %0d with both masks zero", e), 0);
      window_reg_write(R_EVT + 8'((e + 1) % 4), 32'h0);
    end
  endtask

  // A write of any SEQ register, and of no other register, returns the sequencer to S0.
  task automatic check_sequencer_writes();
    window_reg_write(R_EVT + 0, 32'h1);
    window_reg_write(R_SEQ + 0, 32'h0010);
    window_reg_write(R_SEQ + 1, 32'h0707);
    void'(cpu_push(make_fetch(32'h0000_8000)));
    cpu_drain();
    cpu_idle(8);
    expect_register(0, R_STATUS, 32'h0000_0020, 32'h0000_0060);
    window_reg_write(R_POST_COUNT, 32'h0);
    window_reg_write(R_CNT_CTRL + 1, 32'h0);
    expect_register(0, R_STATUS, 32'h0000_0020, 32'h0000_0060);
    window_reg_write(R_SEQ + 3, 32'h0707);
    expect_register(0, R_STATUS, 32'h0000_0000, 32'h0000_0060);
    window_reg_write(R_SEQ + 0, 32'h0);
    window_reg_write(R_EVT + 0, 32'h0);
  endtask

  // Comparator 0 matches every transaction, so event 0 fires in every cycle of the stream
  // that carries the write of EVT[0], whichever edge the decoder executes it at. The checks
  // after the write go through the host, because a false halt would stall the CPU bus.
  task automatic check_masks_cleared_after_event();
    logic [31:0] request, response, value, count_first, count_second;
    int first, next, reads;
    bit executed;
    restart_unit();
    host_wait_ready();
    window_reg_write(R_ACMP + 0, 32'h0);
    window_reg_write(R_ACMP + 1, 32'h0);
    window_reg_write(R_ACMP + 2, 32'h1D);
    window_reg_write(R_ROUTE + 1, 32'h01);
    window_reg_write(R_ROUTE + 2, 32'h01);
    window_reg_write(R_ROUTE + 7, 32'h01);
    window_reg_write(R_CNT_CTRL + 0, 32'h10);
    window_reg_write(R_SEQ + 0, 32'h0010);
    window_reg_write(R_SEQ + 1, 32'h0707);
    window_reg_write(R_CTRL, 32'h1);
    window_reg_write(R_EVT + 0, 32'h1);

    // EVT[0] cleared inside an unbroken stream of matching transactions
    request = packet_header(OP_REG_WRITE, 1, next_tag++, {8'h0, R_EVT});
    for (int i = 0; i < 4; i++) void'(cpu_push(make_fetch(32'h0000_9000 + 32'(4 * i))));
    void'(cpu_push(make_transfer(WINDOW_BASE + 32'h4, 1, request)));
    void'(cpu_push(make_transfer(WINDOW_BASE, 1, 32'h0)));
    first = cpu_push(make_transfer(WINDOW_BASE + 32'h8, 0, 32'h0));
    for (int i = 0; i < 5; i++) void'(cpu_push(make_transfer(WINDOW_BASE + 32'h8, 0, 32'h0)));
    next = first;
    reads = 6;
    executed = 0;
    while (!executed && reads < 200) begin
      cpu_wait(next);
      executed = completion_data[next][2:0] != 3'd0;
      if (!executed) begin
        void'(cpu_push(make_transfer(WINDOW_BASE + 32'h8, 0, 32'h0)));
        reads++;
        next++;
      end
    end
    cpu_drain();
    if (!executed) fail("EVT[0] write not executed within 200 MBOX_STATUS reads");
    window_take(response);
    check_response("EVT[0] cleared after an event", request, response, ST_OK, 0);

    // counter and sequencer hold
    host_reg_read(R_CNT_VALUE + 0, count_first);
    for (int i = 0; i < 16; i++) void'(cpu_push(make_fetch(32'h0000_9100 + 32'(4 * i))));
    cpu_drain();
    cpu_idle(8);
    host_reg_read(R_CNT_VALUE + 0, count_second);
    if (count_first == 0) fail("no event counted before EVT[0] was cleared");
    if (count_second !== count_first) begin
      fail($sformatf("CNT_VALUE[0] moved after EVT[0] was cleared: %0d then %0d", count_first, count_second));
    end
    host_reg_read(R_STATUS, value);
    if (value[6:5] !== 2'd1) fail($sformatf("sequencer in S%0d after EVT[0] was cleared, expected S1", value[6:5]));
    if (value[9:7] !== 3'b110 || !value[20]) begin
      fail($sformatf("STATUS %08h before the clear: dma_freeze, timer_freeze and FLAG expected set", value));
    end

    // sticky outputs and FLAG clear with no event left
    host_reg_write(R_CLEAR, 32'h0010_0300);
    cpu_idle(8);
    if ({timer_freeze, dma_freeze} !== 2'b00) begin
      fail($sformatf("freezes after CLEAR with EVT[0] cleared: {timer,dma} = %02b", {timer_freeze, dma_freeze}));
    end
    host_reg_read(R_STATUS, value);
    if (value[9:7] !== 3'b000 || value[20]) begin
      fail($sformatf("STATUS %08h after CLEAR: freezes and FLAG expected clear", value));
    end

    // a halt route armed afterwards must not fire
    host_reg_write(R_ROUTE + 0, 32'h01);
    cpu_idle(8);
    if (halt !== 1'b0) fail("halt from event 0 after EVT[0] was cleared");
    host_reg_write(R_ROUTE + 0, 32'h0);
    host_reg_write(R_CLEAR, 32'h380);
    cpu_idle(4);
    if ({timer_freeze, dma_freeze, halt} !== 3'b000) fail("outputs did not clear at the end of the case");
    halt_rise_cycle = -1;
  endtask

  // FLAG from a fetch with no packet in flight
  task automatic check_flag_without_packet();
    logic [31:0] value;
    int seq;
    restart_unit();
    host_wait_ready();
    window_reg_write(R_ACMP + 0, 32'h0000_5000);
    window_reg_write(R_ACMP + 2, 32'h05);
    window_reg_write(R_EVT + 0, 32'h1);
    window_reg_write(R_ROUTE + 7, 32'h01);
    window_reg_write(R_CTRL, 32'h1);
    expect_register(1, R_STATUS, 32'h0, 32'h0010_0000);

    for (int pass = 0; pass < 2; pass++) begin
      cpu_idle(16);
      seq = cpu_push(make_fetch(32'h0000_5000));
      cpu_wait(seq);
      cpu_idle(12);
      host_reg_read(R_STATUS, value);
      if (!value[20]) fail($sformatf("FLAG not set by matrix output 7 with no packet in flight (pass %0d, STATUS %08h)", pass, value));
      if (value[9:7] !== 3'b000) fail($sformatf("outputs set with only ROUTE[7] armed: STATUS %08h", value));
      expect_register(1, R_STATUS, 32'h0010_0000, 32'h0010_0000);
      host_reg_write(R_CLEAR, 32'h0010_0000);
      expect_register(1, R_STATUS, 32'h0, 32'h0010_0000);
    end
  endtask

  task automatic test_halt();
    int seq, first, count;
    logic [31:0] value, count_first, count_second;
    restart_unit();
    window_reg_write(R_CTRL, 32'h1);
    check_address_comparators();
    check_address_ranges();
    check_data_comparators();
    check_empty_events();
    check_sequencer_writes();

    restart_unit();
    host_wait_ready();
    window_reg_write(R_ACMP + 0, 32'h0000_2000);
    window_reg_write(R_ACMP + 2, 32'h05);
    window_reg_write(R_ACMP + 8, 32'h2000_1000);
    window_reg_write(R_ACMP + 12, 32'h2000_10FF);
    window_reg_write(R_ACMP + 10, 32'h0B);
    window_reg_write(R_DCMP + 0, 32'hCAFE_F00D);
    window_reg_write(R_DCMP + 2, 32'h0000_0075);
    window_reg_write(R_EVT + 0, 32'h0001);
    window_reg_write(R_EVT + 1, 32'h0004);
    window_reg_write(R_EVT + 2, 32'h1000);
    window_reg_write(R_CTRL, 32'h1);

    // address, range and data matches with 0 to 3 wait states
    for (int kind = 0; kind < 3; kind++) begin
      for (int waits = 0; waits < 4; waits++) begin
        transfer_t t;
        window_reg_write(R_ROUTE + 0, 32'h1 << kind);
        halt_rise_cycle = -1;
        void'(cpu_push(make_fetch(32'h0000_3000, waits)));
        void'(cpu_push(make_transfer(32'h2000_0000, 1, 32'hCAFE_F00C, 3'd2, 4'b0011, waits)));
        case (kind)
          0: t = make_fetch(32'h0000_2000, waits);
          1: t = make_transfer(32'h2000_1000 + 32'(waits * 8), 0, 32'h0, 3'd2, 4'b0011, waits);
          default: t = make_transfer(32'h2000_0200, 1, 32'hCAFE_F00D, 3'd2, 4'b0011, waits);
        endcase
        seq = cpu_push(t);
        for (int i = 0; i < 6; i++) void'(cpu_push(make_fetch(32'h0000_3004 + 32'(4 * i), waits)));
        cpu_wait(seq);
        cpu_idle(8);
        check_latency($sformatf("%s match, %0d wait states",
                                kind == 0 ? "address" : kind == 1 ? "range" : "data", waits), seq);
        release_halt();
      end
    end
    window_reg_write(R_ROUTE + 0, 32'h0);

    // back-to-back two-step sequence and counted events
    window_reg_write(R_ACMP + 16, 32'h2000_0100);
    window_reg_write(R_ACMP + 18, 32'h11);
    window_reg_write(R_ACMP + 20, 32'h0000_6000);
    window_reg_write(R_ACMP + 22, 32'h05);
    window_reg_write(R_EVT + 0, 32'h0010);
    window_reg_write(R_EVT + 1, 32'h0020);
    window_reg_write(R_EVT + 2, 32'h0030);
    window_reg_write(R_SEQ + 1, 32'h0031);
    window_reg_write(R_SEQ + 3, 32'h0707);
    window_reg_write(R_CNT_LIMIT + 0, 32'h2);
    for (int mode = 0; mode < 2; mode++) begin
      window_reg_write(R_ROUTE + 0, mode == 0 ? 32'h40 : 32'h10);
      for (int waits = 0; waits < 4; waits++) begin
        window_reg_write(R_SEQ + 0, 32'h0710);
        window_reg_write(R_CNT_CTRL + 0, 32'h12);
        halt_rise_cycle = -1;
        void'(cpu_push(make_transfer(32'h2000_0100, 1, 32'h1, 3'd2, 4'b0011, waits)));
        seq = cpu_push(make_fetch(32'h0000_6000, waits));
        for (int i = 0; i < 4; i++) void'(cpu_push(make_fetch(32'h0000_6004 + 32'(4 * i), waits)));
        cpu_wait(seq);
        cpu_idle(8);
        check_latency($sformatf("%s, write then fetch back to back, %0d wait states",
                                mode == 0 ? "two-step sequence" : "counted events", waits), seq);
        release_halt();
      end
      // one step alone must not halt
      window_reg_write(R_SEQ + 0, 32'h0710);
      window_reg_write(R_CNT_CTRL + 0, 32'h12);
      halt_rise_cycle = -1;
      seq = cpu_push(make_fetch(32'h0000_6000));
      cpu_wait(seq);
      cpu_idle(12);
      if (halt_rise_cycle >= 0) fail("halt after one step of two");
    end
    window_reg_write(R_ROUTE + 0, 32'h0);
    window_reg_write(R_CNT_CTRL + 0, 32'h0);

    // debug disabled mid-stream with a counter route armed, then enabled again
    window_reg_write(R_ACMP + 24, 32'h0000_7000);
    window_reg_write(R_ACMP + 28, 32'h0000_7FFF);
    window_reg_write(R_ACMP + 26, 32'h07);
    window_reg_write(R_EVT + 3, 32'h0040);
    window_reg_write(R_CNT_LIMIT + 1, 32'd2000);
    window_reg_write(R_CNT_CTRL + 1, 32'h13);
    window_reg_write(R_ROUTE + 0, 32'h20);
    halt_rise_cycle = -1;
    for (int i = 0; i < 4000; i++) void'(cpu_push(make_fetch(32'h0000_7000 + 32'(4 * (i % 1024)))));
    cpu_idle(200);
    host_reg_write(R_CTRL, 32'h0);
    host_reg_read(R_CNT_VALUE + 1, count_first);
    host_reg_read(R_CNT_VALUE + 1, count_second);
    if (count_first !== count_second) fail($sformatf("count moved with debug disabled: %0d then %0d", count_first, count_second));
    if (count_first == 0 || count_first >= 2000) fail($sformatf("count %0d at the disable", count_first));
    if (halt_rise_cycle >= 0) fail("halt while debug was disabled");
    queue.delete();
    cpu_drain();
    host_reg_read(R_CNT_VALUE + 1, count_first);
    if (count_first !== count_second) fail($sformatf("count moved with debug disabled: %0d then %0d", count_second, count_first));
    host_reg_write(R_CTRL, 32'h1);
    count = 2000 - int'(count_first) - 1;
    for (int i = 0; i < count; i++) void'(cpu_push(make_fetch(32'h0000_7000 + 32'(4 * (i % 1024)))));
    cpu_drain();
    cpu_idle(10);
    if (halt_rise_cycle >= 0) fail("halt before the count was reached after re-enable");
    seq = cpu_push(make_fetch(32'h0000_7100));
    cpu_wait(seq);
    cpu_idle(8);
    check_latency("count resumed after re-enable", seq);
    release_halt();
    window_reg_write(R_CNT_CTRL + 1, 32'h0);

    // debug enabled during the wait states of a transfer
    window_reg_write(R_EVT + 0, 32'h0001);
    window_reg_write(R_ROUTE + 0, 32'h1);
    window_reg_write(R_CTRL, 32'h0);
    halt_rise_cycle = -1;
    hold_release = 0;
    seq = cpu_push(make_fetch(32'h0000_2000, 255));
    while (!in_hold) @(posedge clk_sys);
    host_reg_write(R_CTRL, 32'h1);
    cpu_idle(4);
    hold_release = 1;
    cpu_wait(seq);
    hold_release = 0;
    cpu_idle(20);
    if (halt_rise_cycle >= 0) fail("false halt from an address phase taken with debug disabled");
    seq = cpu_push(make_fetch(32'h0000_2000));
    cpu_wait(seq);
    cpu_idle(8);
    check_latency("fetch after enable during wait states", seq);
    release_halt();

    check_masks_cleared_after_event();
    check_flag_without_packet();
  endtask

  // RESET TESTS
  task automatic pulse_sys_reset_at(int cycles_after);
    repeat (cycles_after) @(posedge clk_sys);
    sys_reset(2);
  endtask

  task automatic check_reset_values();
    logic [31:0] value;
    expect_register(0, R_CTRL, 32'h0);
    expect_register(0, R_STATUS, 32'h0, 32'hFFFE_FFFF);
    expect_register(0, R_TRACE_PTR, 32'h0);
    expect_register(0, R_POST_COUNT, 32'h0);
    expect_register(0, R_VECTOR_BASE, 32'h0);
    for (int o = 0; o < 8; o++) expect_register(0, R_ROUTE + 8'(o), 32'h0);
    for (int e = 0; e < 4; e++) expect_register(0, R_EVT + 8'(e), 32'h0);
    for (int c = 0; c < 2; c++) begin
      expect_register(0, R_CNT_CTRL + 8'(c), 32'h0);
      expect_register(0, R_CNT_LIMIT + 8'(c), 32'h0);
      expect_register(0, R_CNT_VALUE + 8'(c), 32'h0);
    end
    for (int s = 0; s < 4; s++) expect_register(0, R_SEQ + 8'(s), 32'h0);
    for (int k = 0; k < N_ADDR_CMP; k++) begin
      expect_register(0, R_ACMP + 8'(4 * k), 32'h0);
      expect_register(0, R_ACMP + 8'(4 * k + 1), 32'hFFFF_FFFF);
      expect_register(0, R_ACMP + 8'(4 * k + 2), 32'h0);
    end
    for (int j = 0; j < 4; j++) begin
      expect_register(0, R_DCMP + 8'(4 * j), 32'h0);
      expect_register(0, R_DCMP + 8'(4 * j + 1), 32'hFFFF_FFFF);
      expect_register(0, R_DCMP + 8'(4 * j + 2), 32'h0);
    end
    if ({timer_freeze, dma_freeze, halt} !== 3'b000) fail("outputs not low after reset");
  endtask

  task automatic background_traffic(int count);
    for (int i = 0; i < count; i++) begin
      if (i % 3 == 2) void'(cpu_push(make_transfer(32'h2000_0000 + 32'(4 * i), i % 2, 32'(i), 3'd2,
                                                     4'b0011, i % 4)));
      else void'(cpu_push(make_fetch(32'h0000_1000 + 32'(4 * i), i % 3)));
    end
  endtask

  // Collects host words until the response to `request` arrives; earlier words may only be
  // `allowed`, at most once.
  task automatic host_expect_after(string what, logic [31:0] request, logic [31:0] allowed,
                                   logic [31:0] data);
    logic [31:0] word;
    bit header;
    int stale;
    stale = 0;
    forever begin
      host_recv(word, header);
      if (word === 32'hDEAD_DEAD) return;
      if (header && word[31:28] == request[31:28] && word[23:0] == request[23:0]) break;
      stale++;
      if (word !== allowed || stale > 1) begin
        fail($sformatf("%s: stale host word %08h", what, word));
        if (stale > 4) return;
      end
    end
    check_response(what, request, word, ST_OK, 1);
    host_recv(word, header);
    expect_word({what, " data"}, word, data);
  endtask

  // A PACKET scan that captured bit 34 = 1 waits in Pause-DR across rst_sys_n, and goes on to
  // Update-DR after the handshake. The TAP is driven here cycle by cycle, with the engine idle.
  task automatic check_push_across_sys_reset();
    logic [31:0] request, value;
    logic [34:0] shifted, captured;
    bit          tdo;

    host_wait_ready();
    request = packet_header(OP_REG_READ, 0, 8'h40, {8'h0, R_ID});
    shifted = {1'b0, 1'b1, 1'b1, request};
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    for (int i = 0; i < 35; i++) begin
      tck_cycle(i == 34, shifted[i], tdo);
      captured[i] = tdo;
    end
    tck_cycle(1'b0, 1'b0, tdo);
    if (captured[34] !== 1'b1 || captured[33] !== 1'b0) begin
      fail($sformatf("push across rst_sys_n: scan captured bits 34:33 = %b", captured[34:33]));
    end

    // rst_sys_n in Pause-DR, then the handshake
    fork
      repeat (4) tck_cycle(1'b0, 1'b0, tdo);
      sys_reset(3);
    join
    repeat (40) tck_cycle(1'b0, 1'b0, tdo);
    window_status(value);
    if (value[8] !== 1'b0) fail($sformatf("reset handshake not over before Update-DR: MBOX_STATUS %08h",
                                          value));
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);

    // no response, and the next packet is executed without an abort
    repeat (3) host_scan(32'h0, 1'b0, 1'b0);
    foreach (host_rx[i]) begin
      fail($sformatf("push across rst_sys_n was taken: host received %08h", host_rx[i].word));
    end
    host_rx.delete();
    expect_register(1, R_STATUS, 32'h0, 32'h0001_0000);
    expect_register(1, R_ID, ID_VALUE);
  endtask

  task automatic test_resets();
    logic [31:0] value, request, response, words [4];
    bit header;
    int seq;
    longint release_cycle;

    restart_unit();
    host_wait_ready();

    // rst_sys_n alone, mid-traffic, with a host packet and a CPU packet half sent
    window_reg_write(R_ACMP + 0, 32'h0000_1234);
    window_reg_write(R_CTRL, 32'h1);
    host_send(packet_header(OP_REG_WRITE, 1, 8'h71, {8'h0, R_POST_COUNT}), 1'b1);
    window_send(packet_header(OP_REG_WRITE, 1, 8'h72, {8'h0, R_VECTOR_BASE}), 1'b1);
    background_traffic(60);
    cpu_idle(20);
    sys_reset(2);

    // a window write in the first cycle after the reset synchroniser releases
    queue.delete();
    cpu_drain();
    @(posedge clk_sys);
    #2;
    release_cycle = cycle;
    request = packet_header(OP_REG_READ, 0, 8'h73, {8'h0, R_ID});
    seq = cpu_push(make_transfer(WINDOW_BASE + 4, 1, request));
    cpu_wait(seq);
    if (completion_cycle[seq] != release_cycle + 2) begin
      fail($sformatf("window write after rst_sys_n not in the first cycle (%0d, %0d)",
                     completion_cycle[seq], release_cycle));
    end
    window_wait_inbox(2);
    window_take(response);
    check_response("window write in the first cycle after rst_sys_n", request, response, ST_OK, 1);
    window_take(value);
    expect_word("ID after rst_sys_n", value, ID_VALUE);
    window_send(32'h2000_0000, 1'b0);
    cpu_idle(20);
    window_status(value);
    expect_word("data word of a CPU packet cut by rst_sys_n", value & 32'hFFFF_FEFF, 32'h0000_0040);
    expect_register(0, R_ACMP + 0, 32'h0);
    expect_register(0, R_CTRL, 32'h0);
    expect_register(0, R_ACMP + 1, 32'hFFFF_FFFF);

    // the TAP keeps its IR, and the host packet cut by the reset is gone
    host_wait_ready();
    host_send(32'h2000_0000, 1'b0);
    request = packet_header(OP_REG_READ, 0, 8'h74, {8'h0, R_ID});
    host_send(request, 1'b1);
    host_expect_after("host after rst_sys_n", request, 32'hFFFF_FFFF, ID_VALUE);
    expect_register(1, R_POST_COUNT, 32'h0);

    // jtag_trst_n alone, mid-traffic, with a host packet half sent
    window_reg_write(R_CTRL, 32'h1);
    window_reg_write(R_POST_COUNT, 32'h0000_0042);
    host_send(packet_header(OP_REG_WRITE, 1, 8'h75, {8'h0, R_POST_COUNT}), 1'b1);
    background_traffic(40);
    fork
      jtag_reset(2);
      begin
        request = packet_header(OP_REG_READ, 0, 8'h76, {8'h0, R_ID});
        window_send(request, 1'b1);
      end
    join
    host_start();
    host_send(32'h0000_0099, 1'b0);
    cpu_drain();
    window_wait_inbox(2);
    window_take(response);
    check_response("CPU packet across jtag_trst_n", request, response, ST_OK, 1);
    window_take(value);
    expect_register(0, R_CTRL, 32'h1);
    expect_register(0, R_POST_COUNT, 32'h42);
    expect_register(0, R_STATUS, 32'h0001_0000, 32'h0001_0000);
    window_reg_write(R_CLEAR, 32'h0001_0000);
    request = packet_header(OP_REG_READ, 0, 8'h77, {8'h0, R_ID});
    host_send(request, 1'b1);
    host_expect_after("host after jtag_trst_n", request, 32'hFFFF_FFFF, ID_VALUE);

    // a jtag_trst_n while the host-to-core pointers are not zero must not replay a packet
    request = packet_header(OP_MESSAGE, 1, 8'h78, 16'h0);
    host_send(request, 1'b1);
    host_send(32'h7777_0001, 1'b0);
    host_recv(response, header);
    check_response("message before jtag_trst_n", request, response, ST_OK, 0);
    jtag_reset(2);
    host_start();
    request = packet_header(OP_REG_READ, 0, 8'h79, {8'h0, R_ID});
    host_send(request, 1'b1);
    host_expect_after("host after jtag_trst_n with pointers set", request, 32'hFFFF_FFFF, ID_VALUE);
    cpu_idle(40);
    window_status(value);
    if (value[2:0] !== 3'd2) fail($sformatf("inbox after jtag_trst_n holds %0d words, expected 2",
                                            value[2:0]));
    for (int i = 0; i < int'(value[2:0]); i++) window_take(words[i]);

    // both resets together at their minimum length, from a random state
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 12; i++) begin
        logic [7:0] address;
        address = (i % 3 == 0) ? R_ACMP + 8'($urandom_range(0, 31)) :
                  (i % 3 == 1) ? R_ROUTE + 8'($urandom_range(0, 19)) :
                  R_DCMP + 8'($urandom_range(0, 15));
        if (address[1:0] == 2'b11 && address >= R_ACMP) address = address - 1;
        window_reg_write(address, $urandom());
      end
      window_reg_write(R_CTRL, 32'h1F);
      background_traffic(30);
      host_send(packet_header(OP_REG_WRITE, 1, 8'h7A, {8'h0, R_CTRL}), 1'b1);
      window_send(packet_header(OP_MESSAGE, 2, 8'h7B, 16'h0), 1'b1);
      fork
        jtag_reset(2);
        begin
          #(period_ns * 3.3);
          rst_sys_n = 1'b0;
          #(period_ns * 2);
          rst_sys_n = 1'b1;
        end
      join
      queue.delete();
      cpu_drain();
      host_start();
      window_status(value);
      expect_word("MBOX_STATUS after both resets", value, 32'h0000_0040);
      check_reset_values();
      request = packet_header(OP_REG_READ, 0, 8'h7C, {8'h0, R_ID});
      host_send(request, 1'b1);
      host_expect_after("host after both resets", request, 32'hFFFF_FFFF, ID_VALUE);
    end

    // rst_sys_n in each clk_sys cycle of a host word crossing to the core
    for (int k = 0; k < 8; k++) begin
      logic [31:0] write_request;
      write_request = packet_header(OP_REG_WRITE, 1, 8'h80 + 8'(k), {8'h0, R_POST_COUNT});
      host_send(write_request, 1'b1);
      fork
        host_send(32'h100 + 32'(k), 1'b0);
        begin
          @(update_dr);
          #(TCK_HALF);
          pulse_sys_reset_at(k);
        end
      join
      cpu_idle(4);
      host_wait_ready();
      request = packet_header(OP_REG_READ, 0, 8'h90 + 8'(k), {8'h0, R_POST_COUNT});
      host_send(request, 1'b1);
      host_expect_after($sformatf("host after rst_sys_n %0d cycles into a crossing", k), request,
                        {write_request[31:28], 2'd0, ST_OK, write_request[23:0]}, 32'h0);
    end

    // jtag_trst_n in each TCK cycle of a response crossing to the host
    for (int k = 0; k < 6; k++) begin
      request = packet_header(OP_REG_READ, 0, 8'hA0 + 8'(k), {8'h0, R_ID});
      host_send(request, 1'b1);
      tck_idle(k);
      jtag_reset(2);
      host_rx.delete();
      host_start();
      if (host_rx.size() != 0) fail($sformatf("stale response after jtag_trst_n at TCK %0d", k));
      host_rx.delete();
      request = packet_header(OP_REG_READ, 0, 8'hB0 + 8'(k), {8'h0, R_ID});
      host_send(request, 1'b1);
      host_expect_after($sformatf("host after jtag_trst_n %0d TCK into a response", k), request,
                        32'hFFFF_FFFF, ID_VALUE);
    end

    // jtag_trst_n in each TCK cycle of a message crossing to the core: delivered at most once
    for (int k = 0; k < 4; k++) begin
      int inbox;
      request = packet_header(OP_MESSAGE, 1, 8'hC0 + 8'(k), 16'h0);
      host_send(request, 1'b1);
      host_send(32'h8888_0000 + 32'(k), 1'b0);
      tck_idle(k);
      jtag_reset(2);
      host_rx.delete();
      host_start();
      cpu_idle(40);
      window_status(value);
      inbox = int'(value[2:0]);
      if (inbox != 0 && inbox != 2) fail($sformatf("message across jtag_trst_n left %0d inbox words", inbox));
      for (int i = 0; i < inbox; i++) window_take(words[i]);
      if (inbox == 2) expect_word("message across jtag_trst_n", words[1], 32'h8888_0000 + 32'(k));
      window_reg_write(R_CLEAR, 32'h0001_0000);
    end

    // the access in the first TCK cycles after jtag_trst_n ends
    jtag_reset(2);
    host_start();
    expect_register(1, R_ID, ID_VALUE);
    check_push_across_sys_reset();
  endtask

  // SEQUENCE
  initial begin : main
    longint watchdog_cycles;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));
    $display("test %s, seed %0d, clk_sys period %0.3f ns", test_name, seed, period_ns);

    // power-on: both resets, then the TAP through Test-Logic-Reset
    rst_sys_n = 1'b0;
    jtag_trst_n = 1'b0;
    #(period_ns * 4.3);
    rst_sys_n = 1'b1;
    jtag_reset(2);
    host_start();
    sram_start();

    case (test_name)
      "workload": test_workload();
      "watch":    test_watch();
      "idle":     test_idle();
      "trace":    test_trace();
      "mbist":    test_mbist();
      "jtag":     test_jtag();
      "window":   test_window();
      "halt":     test_halt();
      "resets":   test_resets();
      "random":   test_random();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    finish();
  end

  task automatic finish();
    cpu_idle(4);
    sram_stop();
    if (errors == 0) begin
      $display("test %s done at cycle %0d", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  // WATCHDOG
  initial begin
    #(2_000_000.0 * 8.333);
    fail("watchdog expired");
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
