// Trace encoder: delay line, trace control, packet groups and the timestamp counter.
module dbg_trace_encoder (
  input  logic         clk,
  input  logic         observe_clk,       // clk_sys behind the observe trunk gate
  input  logic         trace_clk,         // clk_sys behind the trace trunk gate
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         debug_en,

  // COMPLETED TRANSACTION, CYCLE 1
  input  logic         txn_valid,
  input  logic [31:0]  txn_addr,
  input  logic         txn_write,
  input  logic [2:0]   txn_size,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   txn_prot,          // only the data bit selects the kind
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  txn_wdata,
  input  logic [31:0]  txn_rdata,

  // MATRIX MARKS, CYCLE 4
  input  logic         start_mark,
  input  logic         stop_mark,

  // CONFIGURATION
  input  logic         cfg_trace_en,
  input  logic         cfg_prog_trace,
  input  logic         cfg_data_trace,
  input  logic         cfg_ts_en,
  input  logic [31:10] cfg_vector_base,
  input  logic [15:0]  cfg_post_count,
  input  logic         start_route_armed,
  input  logic         buffer_busy,

  // PACKER
  input  logic         ref_reset,
  input  logic         flush_done,
  output logic         group_valid,
  output logic [167:0] group_bytes,       // byte 0 in bits [7:0], zero above the length
  output logic [4:0]   group_length,
  output logic         group_self_contained,
  output logic [31:0]  group_reference,
  output logic         flush_request,

  // STATUS
  output logic [47:0]  timestamp,
  output logic [2:0]   trace_state,
  output logic         trace_active,
  output logic         start_dropped,

  // TRUNK GATE ENABLES
  output logic         observe_request,   // timestamp gate
  output logic         trace_request      // control, delay line and encode gates
);

  localparam logic [2:0] TRACE_OFF     = 3'd0;
  localparam logic [2:0] TRACE_ON      = 3'd1;
  localparam logic [2:0] TRACE_POST    = 3'd2;
  localparam logic [2:0] TRACE_FLUSH   = 3'd3;
  localparam logic [2:0] TRACE_STOPPED = 3'd4;

  typedef struct packed {
    logic [31:0] addr;
    logic        fetch;
    logic        read;
    logic        write;
    logic [1:0]  size;                     // 0 byte, 1 halfword, 2 word
    logic [31:0] value;                    // data from its byte lanes, zero-extended
  } trace_txn_t;

  // TIMESTAMP
  logic clk_time;

  assign observe_request = debug_en;

  dbg_clock_gate u_time_gate (
    .clk_in  (observe_clk),
    .enable  (observe_request),
    .test_en (scan_en),
    .clk_out (clk_time)
  );

  // The count is kept in three 16-bit sections with registered carries, so that no
  // carry ripples through more than 16 bits in a cycle.
  logic [15:0] time_low;
  logic [15:0] time_mid;
  logic [15:0] time_high;
  logic        low_last;                   // time_low is at its last value
  logic        mid_last;                   // time_mid is at its last value

  always_ff @(posedge clk_time or negedge rst_n) begin
    if (!rst_n) begin
      time_low <= '0;
      low_last <= 1'b0;
    end else if (debug_en) begin
      time_low <= time_low + 16'd1;
      low_last <= (time_low == 16'hFFFE);
    end
  end

  always_ff @(posedge clk_time or negedge rst_n) begin
    if (!rst_n) begin
      time_mid <= '0;
      mid_last <= 1'b0;
    end else if (debug_en && low_last) begin
      time_mid <= time_mid + 16'd1;
      mid_last <= (time_mid == 16'hFFFE);
    end
  end

  always_ff @(posedge clk_time or negedge rst_n) begin
    if (!rst_n) begin
      time_high <= '0;
    end else if (debug_en && low_last && mid_last) begin
      time_high <= time_high + 16'd1;
    end
  end

  assign timestamp = {time_high, time_mid, time_low};

  // TRACE CONTROL
  logic [2:0]  state;
  logic [2:0]  next_state;
  logic [15:0] post_remaining;
  logic        load_post;
  logic        start_request;
  logic        start_now;
  logic        stop_now;
  logic        traced_next;
  logic        control_enable;
  logic        control_enable_q;
  logic        clk_control;

  assign start_request = (state == TRACE_OFF) & cfg_trace_en & (start_mark | !start_route_armed);
  assign start_now = start_request & !buffer_busy;
  assign stop_now = stop_mark & (start_now | ((state == TRACE_ON) & cfg_trace_en));

  always_comb begin
    next_state = state;
    load_post = 1'b0;
    case (state)
      TRACE_OFF: begin
        if (start_now) begin
          next_state = stop_mark ? TRACE_POST : TRACE_ON;
          load_post = stop_mark;
        end
      end
      TRACE_ON: begin
        if (!cfg_trace_en) begin
          next_state = TRACE_FLUSH;
        end else if (stop_mark) begin
          next_state = TRACE_POST;
          load_post = 1'b1;
        end
      end
      TRACE_POST: begin
        if (!cfg_trace_en || post_remaining == 16'd0) begin
          next_state = TRACE_FLUSH;
        end
      end
      TRACE_FLUSH: begin
        if (flush_done) begin
          next_state = TRACE_STOPPED;
        end
      end
      TRACE_STOPPED: begin
        if (!cfg_trace_en) begin
          next_state = TRACE_OFF;
        end
      end
      default: begin
        next_state = TRACE_OFF;
      end
    endcase
  end

  assign traced_next = (next_state == TRACE_ON) | (next_state == TRACE_POST);
  assign control_enable = cfg_trace_en | (state != TRACE_OFF);

  // The gate stays open one cycle after its enable falls, so start_dropped loads zero
  // instead of holding STATUS.START_DROPPED set while the clock is stopped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_enable_q <= 1'b0;
    end else begin
      control_enable_q <= control_enable;
    end
  end

  dbg_clock_gate u_control_gate (
    .clk_in  (trace_clk),
    .enable  (control_enable | control_enable_q),
    .test_en (scan_en),
    .clk_out (clk_control)
  );

  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      state <= TRACE_OFF;
      trace_active <= 1'b0;
      start_dropped <= 1'b0;
    end else begin
      state <= next_state;
      trace_active <= traced_next | (next_state == TRACE_FLUSH);
      start_dropped <= start_request & buffer_busy;
    end
  end

  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      post_remaining <= '0;
    end else if (load_post) begin
      post_remaining <= cfg_post_count;
    end else if (state == TRACE_POST && post_remaining != 16'd0) begin
      post_remaining <= post_remaining - 16'd1;
    end
  end

  assign trace_state = state;

  // DELAY LINE, CYCLES 2 TO 4
  // Every stage valid loads zero in the cycle after the enable falls, so no stale
  // transaction is left in the line when its clock stops.
  trace_txn_t       captured;
  trace_txn_t [2:0] delay_txn;
  logic       [2:0] delay_valid;
  logic      [31:0] lane_data;
  logic             delay_enable;
  logic             delay_enable_q;
  logic             clk_delay;

  assign lane_data = txn_write ? txn_wdata : txn_rdata;

  always_comb begin
    captured.addr = txn_addr;
    captured.fetch = !txn_prot[0];
    captured.read = txn_prot[0] & !txn_write;
    captured.write = txn_prot[0] & txn_write;
    captured.size = (txn_size[2] | (txn_size[1:0] == 2'd3)) ? 2'd2 : txn_size[1:0];
    case (captured.size)
      2'd0: captured.value = {24'd0, lane_data[8*txn_addr[1:0] +: 8]};
      2'd1: captured.value = {16'd0, lane_data[16*txn_addr[1] +: 16]};
      default: captured.value = lane_data;
    endcase
  end

  assign delay_enable = start_route_armed | trace_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_enable_q <= 1'b0;
    end else begin
      delay_enable_q <= delay_enable;
    end
  end

  dbg_clock_gate u_delay_gate (
    .clk_in  (trace_clk),
    .enable  (delay_enable | delay_enable_q),
    .test_en (scan_en),
    .clk_out (clk_delay)
  );

  always_ff @(posedge clk_delay or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else if (!delay_enable) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[1:0], txn_valid};
    end
  end

  always_ff @(posedge clk_delay or negedge rst_n) begin
    if (!rst_n) begin
      delay_txn[0] <= '0;
    end else if (txn_valid) begin
      delay_txn[0] <= captured;
    end
  end

  always_ff @(posedge clk_delay or negedge rst_n) begin
    if (!rst_n) begin
      delay_txn[1] <= '0;
    end else if (delay_valid[0]) begin
      delay_txn[1] <= delay_txn[0];
    end
  end

  always_ff @(posedge clk_delay or negedge rst_n) begin
    if (!rst_n) begin
      delay_txn[2] <= '0;
    end else if (delay_valid[1]) begin
      delay_txn[2] <= delay_txn[1];
    end
  end

  // ENCODER CLOCK
  logic encode_enable;
  logic encode_enable_q;
  logic clk_encode;

  assign encode_enable = start_now | trace_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      encode_enable_q <= 1'b0;
    end else begin
      encode_enable_q <= encode_enable;
    end
  end

  dbg_clock_gate u_encode_gate (
    .clk_in  (trace_clk),
    .enable  (encode_enable | encode_enable_q),
    .test_en (scan_en),
    .clk_out (clk_encode)
  );

  // E1, CYCLE 5
  trace_txn_t e1_txn;
  logic       e1_valid;
  logic       e1_start_mark;
  logic       e1_stop;

  always_ff @(posedge clk_encode or negedge rst_n) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
      e1_start_mark <= 1'b0;
      e1_stop <= 1'b0;
    end else begin
      e1_valid <= delay_valid[2] & traced_next;
      e1_start_mark <= delay_valid[2] & start_now & start_mark;
      e1_stop <= stop_now;
    end
  end

  always_ff @(posedge clk_encode or negedge rst_n) begin
    if (!rst_n) begin
      e1_txn <= '0;
    end else if (delay_valid[2] & traced_next) begin
      e1_txn <= delay_txn[2];
    end
  end

  // PACKET DECISION AND COMPRESSION
  logic [31:0] reference;
  logic        reference_valid;
  logic        reference_usable;
  logic [31:0] next_fetch;
  logic        next_fetch_valid;
  logic        start_pending;
  logic        fetch_traced;
  logic        sequential;
  logic        branch;
  logic        exception;
  logic        data_packet;
  logic        has_body;
  logic        group_forms;
  logic [1:0]  branch_extra;               // branch address bytes less one
  logic [2:0]  fetch_bytes;

  assign fetch_traced = e1_valid & e1_txn.fetch;
  assign sequential = next_fetch_valid & (e1_txn.addr == next_fetch);
  assign branch = cfg_prog_trace & fetch_traced & !sequential;
  assign exception = cfg_prog_trace & e1_valid & e1_txn.read & (e1_txn.addr[31:10] == cfg_vector_base);
  assign data_packet = cfg_data_trace & e1_valid & (e1_txn.read | e1_txn.write);
  assign has_body = branch | exception | data_packet;
  assign group_forms = has_body | e1_start_mark | e1_stop;

  // A drop decided by the packer in the previous cycle already counts here, so the
  // groups compressed from this cycle on never lean on a dropped group.
  assign reference_usable = reference_valid & !ref_reset;

  always_comb begin
    if (!reference_usable) begin
      branch_extra = 2'd3;
    end else if (e1_txn.addr[31:8] == reference[31:8]) begin
      branch_extra = 2'd0;
    end else if (e1_txn.addr[31:16] == reference[31:16]) begin
      branch_extra = 2'd1;
    end else if (e1_txn.addr[31:24] == reference[31:24]) begin
      branch_extra = 2'd2;
    end else begin
      branch_extra = 2'd3;
    end
  end

  assign fetch_bytes = 3'd1 << e1_txn.size;

  always_ff @(posedge clk_encode or negedge rst_n) begin
    if (!rst_n) begin
      reference <= '0;
      reference_valid <= 1'b0;
    end else if (start_now) begin
      reference_valid <= 1'b0;
    end else if (branch) begin
      reference <= e1_txn.addr;
      reference_valid <= 1'b1;
    end else if (ref_reset) begin
      reference_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_encode or negedge rst_n) begin
    if (!rst_n) begin
      next_fetch <= '0;
      next_fetch_valid <= 1'b0;
    end else if (start_now) begin
      next_fetch_valid <= 1'b0;
    end else if (fetch_traced) begin
      next_fetch <= e1_txn.addr + {29'd0, fetch_bytes};
      next_fetch_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk_encode or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
    end else if (start_now) begin
      start_pending <= 1'b1;
    end else if (group_forms) begin
      start_pending <= 1'b0;
    end
  end

  // E2, CYCLE 6
  logic        e2_valid;
  logic        e2_start;
  logic        e2_timed;
  logic        e2_branch;
  logic [1:0]  e2_branch_extra;
  logic        e2_exception;
  logic        e2_data;
  logic        e2_write;
  logic [1:0]  e2_size;
  logic [31:0] e2_addr;
  logic [31:0] e2_value;
  logic        e2_stop;
  logic [47:0] e2_timestamp;
  logic [31:0] e2_reference;
  logic        e2_self_contained;

  always_ff @(posedge clk_encode or negedge rst_n) begin
    if (!rst_n) begin
      e2_valid <= 1'b0;
    end else begin
      e2_valid <= group_forms;
    end
  end

  always_ff @(posedge clk_encode or negedge rst_n) begin
    if (!rst_n) begin
      e2_start <= 1'b0;
      e2_timed <= 1'b0;
      e2_branch <= 1'b0;
      e2_branch_extra <= '0;
      e2_exception <= 1'b0;
      e2_data <= 1'b0;
      e2_write <= 1'b0;
      e2_size <= '0;
      e2_addr <= '0;
      e2_value <= '0;
      e2_stop <= 1'b0;
      e2_timestamp <= '0;
      e2_reference <= '0;
      e2_self_contained <= 1'b0;
    end else if (group_forms) begin
      e2_start <= start_pending;
      e2_timed <= cfg_ts_en & has_body;
      e2_branch <= branch;
      e2_branch_extra <= branch_extra;
      e2_exception <= exception;
      e2_data <= data_packet;
      e2_write <= e1_txn.write;
      e2_size <= e1_txn.size;
      e2_addr <= e1_txn.addr;
      e2_value <= e1_txn.value;
      e2_stop <= e1_stop;
      e2_timestamp <= timestamp;
      e2_reference <= reference;
      e2_self_contained <= !branch | (branch_extra == 2'd3);
    end
  end

  // GROUP ASSEMBLY
  logic [4:0][7:0]  branch_packet;
  logic [8:0][7:0]  data_bytes;
  logic [3:0]       data_length;
  logic [87:0]      body;
  logic [3:0]       body_length;
  logic [167:0]     timed_bytes;
  logic [167:0]     started_bytes;
  logic [4:0]       stop_position;
  logic [167:0]     assembled;
  logic [4:0]       assembled_length;

  always_comb begin
    branch_packet[0] = {6'b000100, e2_branch_extra} + 8'd1;
    for (int k = 1; k < 5; k++) begin
      branch_packet[k] = (k <= int'(e2_branch_extra) + 1) ? e2_addr[8*(k-1) +: 8] : 8'h00;
    end
  end

  always_comb begin
    data_bytes[0] = {1'b1, e2_write, e2_size, 4'h0};
    data_bytes[4:1] = e2_addr;
    data_bytes[8:5] = e2_value;
    case (e2_size)
      2'd0: data_length = 4'd6;
      2'd1: data_length = 4'd7;
      default: data_length = 4'd9;
    endcase
  end

  always_comb begin
    if (e2_branch) begin
      body = {48'd0, branch_packet};
      body_length = {2'b00, e2_branch_extra} + 4'd2;
    end else if (e2_exception) begin
      body = {e2_data ? data_bytes : 72'd0, e2_addr[9:2], 8'h20};
      body_length = e2_data ? data_length + 4'd2 : 4'd2;
    end else if (e2_data) begin
      body = {16'd0, data_bytes};
      body_length = data_length;
    end else begin
      body = '0;
      body_length = 4'd0;
    end
  end

  assign timed_bytes = e2_timed ? {24'd0, body, e2_timestamp, 8'h46} : {80'd0, body};
  assign started_bytes = e2_start ? {timed_bytes[159:0], 8'h60} : timed_bytes;
  assign stop_position = {4'd0, e2_start} + (e2_timed ? 5'd7 : 5'd0) + {1'b0, body_length};
  assign assembled = started_bytes | (e2_stop ? {160'd0, 8'h61} << {stop_position, 3'b000} : 168'd0);
  assign assembled_length = stop_position + {4'd0, e2_stop};

  // E3, CYCLE 7, TO THE PACKER
  logic [31:0] e3_reference;

  always_ff @(posedge clk_encode or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= e2_valid;
    end
  end

  always_ff @(posedge clk_encode or negedge rst_n) begin
    if (!rst_n) begin
      group_bytes <= '0;
      group_length <= '0;
      group_self_contained <= 1'b0;
      e3_reference <= '0;
    end else if (e2_valid) begin
      group_bytes <= assembled;
      group_length <= assembled_length;
      group_self_contained <= e2_self_contained;
      e3_reference <= e2_reference;
    end
  end

  // Between groups the reference is the one that the next group to arrive was, or will
  // be, compressed against, because the packer's sync packet may go out in such a cycle.
  always_comb begin
    if (group_valid) begin
      group_reference = e3_reference;
    end else if (e2_valid) begin
      group_reference = e2_reference;
    end else begin
      group_reference = reference;
    end
  end

  assign flush_request = (state == TRACE_FLUSH) & !e2_valid & !group_valid;

  // TRUNK GATE ENABLE
  assign trace_request = control_enable | control_enable_q | delay_enable | delay_enable_q | encode_enable | encode_enable_q;

endmodule
