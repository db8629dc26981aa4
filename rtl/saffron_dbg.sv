// Debug and trace unit of the lockstep CPU pair, built flat as one level.
module saffron_dbg #(
  parameter int          N_ADDR_CMP  = 12,             // even, 6 to 12
  parameter logic [31:0] WINDOW_BASE = 32'hE004_0000,  // 16-byte mailbox window
  parameter logic [31:0] IDCODE      = 32'h2000_0001
) (
  // CLOCKS AND RESETS
  input  logic        clk_sys,
  input  logic        rst_sys_n,
  // CPU BUS, OBSERVED
  input  logic [31:0] bus_haddr,
  input  logic [1:0]  bus_htrans,
  input  logic        bus_hwrite,
  input  logic [2:0]  bus_hsize,
  input  logic [2:0]  bus_hburst,
  input  logic [3:0]  bus_hprot,
  input  logic        bus_hmastlock,
  input  logic [31:0] bus_hwdata,
  input  logic [31:0] bus_hrdata,
  input  logic        bus_hready,
  input  logic        bus_hresp,
  // MAILBOX READ DATA
  output logic [31:0] mbox_hrdata,
  // CROSS-TRIGGER OUTPUTS
  output logic        halt,
  output logic        dma_freeze,
  output logic        timer_freeze,
  // JTAG
  input  logic        jtag_tck,
  input  logic        jtag_trst_n,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,
  output logic        jtag_tdo_oe,
  // DFT
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESET
  logic rst_n;

  dbg_reset_sync u_reset_sync (
    .clk       (clk_sys),
    .rst_in_n  (rst_sys_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  // CLOCK TRUNK
  // Unit root gates sit below one of two trunk gates. The observe gate feeds the units that
  // can run while trace is off, and the trace gate those that run only for trace, readout and
  // MBIST. Each trunk enable is the OR of the enables of the gates below it, so a trunk gate
  // passes every edge that a gate below it passes and no register sees a change.
  // The trigger root gate and the sticky status gate stay on clk_sys, because their enables
  // are decoded from register writes late in the cycle and would miss the gating check at a
  // trunk gate, which is clocked about 2 ns ahead of the registers.
  logic                  clk_observe;
  logic                  clk_trace;
  logic                  observe_enable;
  logic                  trace_enable;
  logic                  capture_request;
  logic [N_ADDR_CMP-1:0] addr_request;
  logic [3:0]            data_request;
  logic                  cross_request;
  logic                  config_request;
  logic                  timestamp_request;
  logic                  encoder_request;
  logic                  packer_request;
  logic                  buffer_request;
  logic                  mbist_request;

  assign observe_enable = capture_request | (|addr_request) | (|data_request) | cross_request
                        | config_request | timestamp_request;
  assign trace_enable = encoder_request | packer_request | buffer_request | mbist_request;

  dbg_clock_gate u_observe_gate (
    .clk_in  (clk_sys),
    .enable  (observe_enable),
    .test_en (scan_en),
    .clk_out (clk_observe)
  );

  dbg_clock_gate u_trace_gate (
    .clk_in  (clk_sys),
    .enable  (trace_enable),
    .test_en (scan_en),
    .clk_out (clk_trace)
  );

  // CONFIGURATION OUTPUTS
  logic                     debug_en;
  logic [N_ADDR_CMP*32-1:0] cfg_acmp_value;
  logic [N_ADDR_CMP*32-1:0] cfg_acmp_mask;
  logic [N_ADDR_CMP*5-1:0]  cfg_acmp_ctrl;
  logic [127:0]             cfg_dcmp_value;
  logic [127:0]             cfg_dcmp_mask;
  logic [47:0]              cfg_dcmp_ctrl;
  logic [127:0]             cfg_evt;
  logic [9:0]               cfg_cnt_ctrl;
  logic [63:0]              cfg_cnt_limit;
  logic [55:0]              cfg_seq;
  logic [63:0]              cfg_route;
  logic                     cfg_trace_en;
  logic                     cfg_prog_trace;
  logic                     cfg_data_trace;
  logic                     cfg_ts_en;
  logic [15:0]              cfg_post_count;
  logic [31:10]             cfg_vector_base;
  logic                     trace_arm;
  logic                     seq_write;
  logic [1:0]               cnt_write;
  logic [2:0]               clear_out;
  logic                     sw_trigger_q;
  logic                     read_request;
  logic [12:0]              read_location;
  logic                     mbist_start;
  logic                     buffer_claim;

  // BUS CAPTURE
  logic        txn_valid;
  logic [31:0] txn_addr;
  logic [N_ADDR_CMP/2-1:0][31:0] compare_addr;
  logic        txn_write;
  logic [2:0]  txn_size;
  logic [3:0]  txn_prot;
  logic [31:0] txn_wdata;
  logic [31:0] txn_rdata;

  dbg_bus_capture #(
    .COMPARE_COPIES (N_ADDR_CMP / 2)
  ) u_capture (
    .clk           (clk_sys),
    .observe_clk   (clk_observe),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .debug_en      (debug_en),
    .bus_haddr     (bus_haddr),
    .bus_htrans    (bus_htrans),
    .bus_hwrite    (bus_hwrite),
    .bus_hsize     (bus_hsize),
    .bus_hprot     (bus_hprot),
    .bus_hwdata    (bus_hwdata),
    .bus_hrdata    (bus_hrdata),
    .bus_hready    (bus_hready),
    .txn_valid     (txn_valid),
    .txn_addr      (txn_addr),
    .compare_addr  (compare_addr),
    .txn_write     (txn_write),
    .txn_size      (txn_size),
    .txn_prot      (txn_prot),
    .txn_wdata     (txn_wdata),
    .txn_rdata     (txn_rdata),
    .clock_request (capture_request)
  );

  // ADDRESS COMPARATORS
  logic [11:0] addr_match;

  for (genvar k = 0; k < N_ADDR_CMP; k++) begin : g_addr_cmp
    logic [31:0] upper;

    if (k % 2 == 0) begin : g_range
      assign upper = cfg_acmp_value[32*(k+1) +: 32];
    end else begin : g_equal
      assign upper = 32'd0;
    end

    dbg_addr_comparator #(
      .INDEX (k)
    ) u_comparator (
      .clk           (clk_observe),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .debug_en      (debug_en),
      .txn_valid     (txn_valid),
      .txn_addr      (compare_addr[k/2]),
      .txn_write     (txn_write),
      .txn_prot      (txn_prot),
      .cfg_value     (cfg_acmp_value[32*k +: 32]),
      .cfg_mask      (cfg_acmp_mask[32*k +: 32]),
      .cfg_ctrl      (cfg_acmp_ctrl[5*k +: 5]),
      .cfg_upper     (upper),
      .match         (addr_match[k]),
      .clock_request (addr_request[k])
    );
  end

  if (N_ADDR_CMP < 12) begin : g_addr_unused
    assign addr_match[11:N_ADDR_CMP] = '0;
  end

  // DATA COMPARATORS
  logic [3:0] data_match;

  for (genvar j = 0; j < 4; j++) begin : g_data_cmp
    dbg_data_comparator u_comparator (
      .clk           (clk_observe),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .debug_en      (debug_en),
      .txn_valid     (txn_valid),
      .txn_addr      (txn_addr[1:0]),
      .txn_size      (txn_size),
      .txn_write     (txn_write),
      .txn_prot      (txn_prot),
      .txn_wdata     (txn_wdata),
      .txn_rdata     (txn_rdata),
      .cfg_value     (cfg_dcmp_value[32*j +: 32]),
      .cfg_mask      (cfg_dcmp_mask[32*j +: 32]),
      .cfg_ctrl      (cfg_dcmp_ctrl[12*j +: 12]),
      .addr_match    (addr_match),
      .match         (data_match[j]),
      .clock_request (data_request[j])
    );
  end

  // TRIGGER
  logic [3:0]  event_q;
  logic [1:0]  terminal_q;
  logic        seq_final_q;
  logic [1:0]  seq_state;
  logic [63:0] cnt_value;
  logic        seq_reset;
  logic        cnt_clear;

  dbg_trigger u_trigger (
    .clk           (clk_sys),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .debug_en      (debug_en),
    .match         ({data_match, addr_match}),
    .cfg_evt       (cfg_evt),
    .cfg_cnt_ctrl  (cfg_cnt_ctrl),
    .cfg_cnt_limit (cfg_cnt_limit),
    .cfg_seq       (cfg_seq),
    .seq_write     (seq_write),
    .cnt_write     (cnt_write),
    .seq_reset     (seq_reset),
    .cnt_clear     (cnt_clear),
    .event_q       (event_q),
    .terminal_q    (terminal_q),
    .seq_final_q   (seq_final_q),
    .seq_state     (seq_state),
    .cnt_value     (cnt_value)
  );

  // CROSS-TRIGGER MATRIX
  logic start_mark;
  logic stop_mark;
  logic flag;

  dbg_cross_trigger u_cross_trigger (
    .clk           (clk_observe),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .debug_en      (debug_en),
    .trig_in       ({sw_trigger_q, seq_final_q, terminal_q, event_q}),
    .cfg_route     (cfg_route),
    .clear_out     (clear_out),
    .halt          (halt),
    .dma_freeze    (dma_freeze),
    .timer_freeze  (timer_freeze),
    .start_mark    (start_mark),
    .stop_mark     (stop_mark),
    .seq_reset     (seq_reset),
    .cnt_clear     (cnt_clear),
    .flag          (flag),
    .clock_request (cross_request)
  );

  // TRACE ENCODER
  logic [1:0]   owner;
  logic         ref_reset;
  logic         flush_done;
  logic         group_valid;
  logic [167:0] group_bytes;
  logic [4:0]   group_length;
  logic         group_self_contained;
  logic [31:0]  group_reference;
  logic [47:0]  timestamp;
  logic [2:0]   trace_state;
  logic         trace_active;
  logic         flush_request;
  logic         start_dropped;

  dbg_trace_encoder u_encoder (
    .clk                  (clk_sys),
    .observe_clk          (clk_observe),
    .trace_clk            (clk_trace),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .debug_en             (debug_en),
    .txn_valid            (txn_valid),
    .txn_addr             (txn_addr),
    .txn_write            (txn_write),
    .txn_size             (txn_size),
    .txn_prot             (txn_prot),
    .txn_wdata            (txn_wdata),
    .txn_rdata            (txn_rdata),
    .start_mark           (start_mark),
    .stop_mark            (stop_mark),
    .cfg_trace_en         (cfg_trace_en),
    .cfg_prog_trace       (cfg_prog_trace),
    .cfg_data_trace       (cfg_data_trace),
    .cfg_ts_en            (cfg_ts_en),
    .cfg_vector_base      (cfg_vector_base),
    .cfg_post_count       (cfg_post_count),
    .start_route_armed    (|cfg_route[24 +: 8]),
    .buffer_busy          (owner[1] | buffer_claim),
    .ref_reset            (ref_reset),
    .flush_done           (flush_done),
    .group_valid          (group_valid),
    .group_bytes          (group_bytes),
    .group_length         (group_length),
    .group_self_contained (group_self_contained),
    .group_reference      (group_reference),
    .timestamp            (timestamp),
    .trace_state          (trace_state),
    .trace_active         (trace_active),
    .flush_request        (flush_request),
    .start_dropped        (start_dropped),
    .observe_request      (timestamp_request),
    .trace_request        (encoder_request)
  );

  // TRACE PACKER
  logic         word_valid;
  logic [127:0] word;
  logic         overflow;

  dbg_trace_packer u_packer (
    .clk                  (clk_sys),
    .trace_clk            (clk_trace),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .trace_active         (trace_active),
    .trace_state          (trace_state),
    .trace_arm            (trace_arm),
    .group_valid          (group_valid),
    .group_bytes          (group_bytes),
    .group_length         (group_length),
    .group_self_contained (group_self_contained),
    .group_reference      (group_reference),
    .timestamp            (timestamp),
    .flush_request        (flush_request),
    .word_valid           (word_valid),
    .word                 (word),
    .ref_reset            (ref_reset),
    .overflow             (overflow),
    .flush_done           (flush_done),
    .clock_request        (packer_request)
  );

  // TRACE BUFFER
  logic         mbist_active;
  logic         mbist_bist_en;
  logic         mbist_men;
  logic         mbist_wen;
  logic         mbist_ren;
  logic [8:0]   mbist_addr;
  logic [31:0]  mbist_din;
  logic [10:0]  write_pointer;
  logic         wrapped;
  logic         read_valid;
  logic [31:0]  read_data;
  logic [383:0] bank_dout;

  dbg_trace_buffer u_buffer (
    .clk           (clk_sys),
    .trace_clk     (clk_trace),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .trace_active  (trace_active),
    .trace_arm     (trace_arm),
    .word_valid    (word_valid),
    .word          (word),
    .read_request  (read_request),
    .read_location (read_location),
    .mbist_active  (mbist_active),
    .mbist_bist_en (mbist_bist_en),
    .mbist_men     (mbist_men),
    .mbist_wen     (mbist_wen),
    .mbist_ren     (mbist_ren),
    .mbist_addr    (mbist_addr),
    .mbist_din     (mbist_din),
    .owner         (owner),
    .write_pointer (write_pointer),
    .wrapped       (wrapped),
    .read_valid    (read_valid),
    .read_data     (read_data),
    .bank_dout     (bank_dout),
    .clock_request (buffer_request)
  );

  // MBIST
  logic         mbist_done;
  logic [11:0]  mbist_fail;
  logic [107:0] mbist_fail_row;
  logic [13:0]  mbist_cycles;

  dbg_mbist u_mbist (
    .clk           (clk_trace),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (mbist_start),
    .bank_dout     (bank_dout),
    .mbist_active  (mbist_active),
    .mbist_bist_en (mbist_bist_en),
    .mbist_men     (mbist_men),
    .mbist_wen     (mbist_wen),
    .mbist_ren     (mbist_ren),
    .mbist_addr    (mbist_addr),
    .mbist_din     (mbist_din),
    .done          (mbist_done),
    .fail          (mbist_fail),
    .fail_row      (mbist_fail_row),
    .cycles        (mbist_cycles),
    .clock_request (mbist_request)
  );

  // TAP
  logic        response_valid;
  logic [31:0] response_word;
  logic        response_header;
  logic        host_can_accept;
  logic        tap_reset_n;
  logic        push;
  logic [31:0] push_word;
  logic        push_header;
  logic        push_gap;
  logic        pop;
  logic [3:0]  revision;

  dbg_tap #(
    .IDCODE (IDCODE)
  ) u_tap (
    .jtag_tck        (jtag_tck),
    .jtag_trst_n     (jtag_trst_n),
    .jtag_tms        (jtag_tms),
    .jtag_tdi        (jtag_tdi),
    .test_mode       (test_mode),
    .response_valid  (response_valid),
    .response_word   (response_word),
    .response_header (response_header),
    .host_can_accept (host_can_accept),
    .jtag_tdo        (jtag_tdo),
    .jtag_tdo_oe     (jtag_tdo_oe),
    .tap_reset_n     (tap_reset_n),
    .push            (push),
    .push_word       (push_word),
    .push_header     (push_header),
    .push_gap        (push_gap),
    .pop             (pop),
    .revision        (revision)
  );

  // MAILBOX
  logic [2:0]   host_take;
  logic         host_hold;
  logic [2:0]   cpu_take;
  logic         host_return_push;
  logic [31:0]  host_return_word;
  logic         host_return_header;
  logic         cpu_return_push;
  logic [31:0]  cpu_return_word;
  logic         cpu_return_header;
  logic [2:0]   host_words;
  logic [135:0] host_entries;
  logic [2:0]   cpu_words;
  logic [135:0] cpu_entries;
  logic [2:0]   host_return_free;
  logic [2:0]   cpu_return_free;
  logic         host_side_reset;

  dbg_mailbox #(
    .WINDOW_BASE (WINDOW_BASE)
  ) u_mailbox (
    .clk                (clk_sys),
    .rst_n              (rst_n),
    .jtag_tck           (jtag_tck),
    .tck_rst_n          (tap_reset_n),
    .bus_haddr          (bus_haddr),
    .bus_htrans         (bus_htrans),
    .bus_hwrite         (bus_hwrite),
    .bus_hready         (bus_hready),
    .bus_hwdata         (bus_hwdata),
    .push               (push),
    .push_word          (push_word),
    .push_header        (push_header),
    .push_gap           (push_gap),
    .pop                (pop),
    .host_take          (host_take),
    .host_hold          (host_hold),
    .cpu_take           (cpu_take),
    .host_return_push   (host_return_push),
    .host_return_word   (host_return_word),
    .host_return_header (host_return_header),
    .cpu_return_push    (cpu_return_push),
    .cpu_return_word    (cpu_return_word),
    .cpu_return_header  (cpu_return_header),
    .mbox_hrdata        (mbox_hrdata),
    .response_valid     (response_valid),
    .response_word      (response_word),
    .response_header    (response_header),
    .host_can_accept    (host_can_accept),
    .host_words         (host_words),
    .host_entries       (host_entries),
    .cpu_words          (cpu_words),
    .cpu_entries        (cpu_entries),
    .host_return_free   (host_return_free),
    .cpu_return_free    (cpu_return_free),
    .host_side_reset    (host_side_reset),
    .window_overflow    ()
  );

  // CONFIGURATION
  dbg_config #(
    .N_ADDR_CMP (N_ADDR_CMP)
  ) u_config (
    .clk                (clk_observe),
    .revision           (revision),
    .sticky_clk         (clk_sys),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .host_words         (host_words),
    .host_entries       (host_entries),
    .cpu_words          (cpu_words),
    .cpu_entries        (cpu_entries),
    .host_return_free   (host_return_free),
    .cpu_return_free    (cpu_return_free),
    .host_side_reset    (host_side_reset),
    .owner              (owner),
    .trace_state        (trace_state),
    .write_pointer      (write_pointer),
    .wrapped            (wrapped),
    .seq_state          (seq_state),
    .halt               (halt),
    .dma_freeze         (dma_freeze),
    .timer_freeze       (timer_freeze),
    .cnt_value          (cnt_value),
    .timestamp          (timestamp),
    .mbist_active       (mbist_active),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail),
    .mbist_fail_row     (mbist_fail_row),
    .mbist_cycles       (mbist_cycles),
    .read_valid         (read_valid),
    .read_data          (read_data),
    .start_dropped      (start_dropped),
    .trace_overflow     (overflow),
    .flag               (flag),
    .debug_en           (debug_en),
    .cfg_acmp_value     (cfg_acmp_value),
    .cfg_acmp_mask      (cfg_acmp_mask),
    .cfg_acmp_ctrl      (cfg_acmp_ctrl),
    .cfg_dcmp_value     (cfg_dcmp_value),
    .cfg_dcmp_mask      (cfg_dcmp_mask),
    .cfg_dcmp_ctrl      (cfg_dcmp_ctrl),
    .cfg_evt            (cfg_evt),
    .cfg_cnt_ctrl       (cfg_cnt_ctrl),
    .cfg_cnt_limit      (cfg_cnt_limit),
    .cfg_seq            (cfg_seq),
    .cfg_route          (cfg_route),
    .cfg_trace_en       (cfg_trace_en),
    .cfg_prog_trace     (cfg_prog_trace),
    .cfg_data_trace     (cfg_data_trace),
    .cfg_ts_en          (cfg_ts_en),
    .cfg_post_count     (cfg_post_count),
    .cfg_vector_base    (cfg_vector_base),
    .trace_arm          (trace_arm),
    .seq_write          (seq_write),
    .cnt_write          (cnt_write),
    .clear_out          (clear_out),
    .sw_trigger_q       (sw_trigger_q),
    .read_request       (read_request),
    .read_location      (read_location),
    .mbist_start        (mbist_start),
    .buffer_claim       (buffer_claim),
    .host_take          (host_take),
    .host_hold          (host_hold),
    .cpu_take           (cpu_take),
    .host_return_push   (host_return_push),
    .host_return_word   (host_return_word),
    .host_return_header (host_return_header),
    .cpu_return_push    (cpu_return_push),
    .cpu_return_word    (cpu_return_word),
    .cpu_return_header  (cpu_return_header),
    .clock_request      (config_request)
  );

  // SCAN
  // The chains are stitched by the flow after synthesis.
  assign scan_out = 8'd0;

endmodule
