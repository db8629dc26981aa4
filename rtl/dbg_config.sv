// Packet decoder with the configuration and status registers of the debug unit.
module dbg_config #(
  parameter int N_ADDR_CMP = 12
) (
  input  logic                    clk,
  input  logic [3:0]              revision,       // version from the TAP's tie pairs
  input  logic                    sticky_clk,     // clk_sys, outside the observe trunk gate
  input  logic                    rst_n,
  input  logic                    scan_en,
  // MAILBOX
  input  logic [2:0]              host_words,
  input  logic [135:0]            host_entries,
  input  logic [2:0]              cpu_words,
  input  logic [135:0]            cpu_entries,
  input  logic [2:0]              host_return_free,
  input  logic [2:0]              cpu_return_free,
  input  logic                    host_side_reset,
  output logic [2:0]              host_take,
  output logic                    host_hold,
  output logic [2:0]              cpu_take,
  output logic                    host_return_push,
  output logic [31:0]             host_return_word,
  output logic                    host_return_header,
  output logic                    cpu_return_push,
  output logic [31:0]             cpu_return_word,
  output logic                    cpu_return_header,
  // UNIT STATUS
  input  logic [1:0]              owner,
  input  logic [2:0]              trace_state,
  input  logic [10:0]             write_pointer,
  input  logic                    wrapped,
  input  logic [1:0]              seq_state,
  input  logic                    halt,
  input  logic                    dma_freeze,
  input  logic                    timer_freeze,
  input  logic [63:0]             cnt_value,
  input  logic [47:0]             timestamp,
  input  logic                    mbist_done,
  input  logic [11:0]             mbist_fail,
  input  logic [107:0]            mbist_fail_row,
  input  logic [13:0]             mbist_cycles,
  input  logic                    mbist_active,
  input  logic                    start_dropped,
  input  logic                    trace_overflow,
  input  logic                    flag,
  // BUFFER READS
  input  logic                    read_valid,
  input  logic [31:0]             read_data,
  output logic                    read_request,
  output logic [12:0]             read_location,
  output logic                    mbist_start,
  output logic                    buffer_claim,         // a buffer read or MBIST packet in progress
  // CONFIGURATION
  output logic                    debug_en,
  output logic                    cfg_trace_en,
  output logic                    cfg_prog_trace,
  output logic                    cfg_data_trace,
  output logic                    cfg_ts_en,
  output logic [15:0]             cfg_post_count,
  output logic [31:10]            cfg_vector_base,
  output logic [63:0]             cfg_route,
  output logic [127:0]            cfg_evt,
  output logic [9:0]              cfg_cnt_ctrl,
  output logic [63:0]             cfg_cnt_limit,
  output logic [55:0]             cfg_seq,
  output logic [N_ADDR_CMP*32-1:0] cfg_acmp_value,
  output logic [N_ADDR_CMP*32-1:0] cfg_acmp_mask,
  output logic [N_ADDR_CMP*5-1:0]  cfg_acmp_ctrl,
  output logic [127:0]            cfg_dcmp_value,
  output logic [127:0]            cfg_dcmp_mask,
  output logic [47:0]             cfg_dcmp_ctrl,
  // PULSES
  output logic                    trace_arm,
  output logic                    seq_write,
  output logic [1:0]              cnt_write,
  output logic [2:0]              clear_out,
  output logic                    sw_trigger_q,
  output logic                    clock_request         // root and sticky gate enables
);

  localparam logic [3:0] OP_REG_WRITE = 4'd1;
  localparam logic [3:0] OP_REG_READ  = 4'd2;
  localparam logic [3:0] OP_BUF_READ  = 4'd3;
  localparam logic [3:0] OP_MBIST     = 4'd4;
  localparam logic [3:0] OP_MESSAGE   = 4'd5;
  localparam logic [3:0] OP_ABORT     = 4'd6;

  localparam logic [1:0] STATUS_OK      = 2'd0;
  localparam logic [1:0] STATUS_ERROR   = 2'd1;
  localparam logic [1:0] STATUS_REFUSED = 2'd2;

  localparam logic [13:0] BUFFER_LOCATIONS = 14'd6144;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    RESPOND,
    PUSH_DATA,
    BUF_WAIT,
    COPY
  } state_t;

  typedef struct packed {
    logic       ready;      // complete, and its response fits
    logic       waiting;    // complete, and its response does not fit
    logic       aborted;
    logic [2:0] drop;       // words discarded now
    logic [2:0] length;     // packet words, header included
    logic       message;
  } source_view_t;

  logic         clk_config;
  logic         clk_sticky;
  logic         active;
  logic         was_active_q;
  logic         root_enable;

  source_view_t host_view;
  source_view_t cpu_view;
  logic         idle;
  logic         start_host;
  logic         start_cpu;
  logic         last_was_host_q;
  logic         host_waiting_q;
  logic         cpu_waiting_q;
  logic         cpu_hold;
  logic         host_open_q;

  state_t       state_q;
  logic         source_is_host_q;
  logic [31:0]  header_q;
  logic [31:0]  data_q;
  logic [1:0]   status_q;
  logic [1:0]   data_count_q;
  logic [1:0]   remaining_q;
  logic [12:0]  location_q;
  logic [1:0]   copy_index_q;
  logic [31:0]  read_data_q;
  logic         read_request_q;
  logic         mbist_start_q;

  logic [3:0]   opcode;
  logic [1:0]   length;
  logic [7:0]   reg_address;
  logic [3:0]   compare_index;
  logic [1:0]   compare_field;
  logic [1:0]   buffer_count;
  logic         readable;
  logic         writable;
  logic         location_ok;
  logic         error;
  logic         refused;
  logic [2:0]   destination_free;
  logic         destination_waiting;
  logic [1:0]   status_next;
  logic [1:0]   claim_status;
  logic         message_ok;
  logic         finish_message;
  logic [31:0]  read_value;
  logic [2:0]   selected_cnt_ctrl;
  logic [9:0]   selected_seq;
  logic [31:0]  response_word;
  logic [135:0] packet_entries;
  logic [32:0]  forward_entry;
  logic         reply_push;
  logic [31:0]  reply_word;
  logic         reply_header;
  logic         forward_push;
  logic [2:0]   finish_take;

  logic         write_now;
  logic         write_ctrl;
  logic         write_clear;

  logic [4:0]             ctrl_q;
  logic [15:0]            post_count_q;
  logic [21:0]            vector_base_q;
  logic [7:0][7:0]        route_q;
  logic [3:0][31:0]       evt_q;
  logic [1:0][2:0]        cnt_ctrl_q;     // {ENABLE, SOURCE}
  logic [1:0][31:0]       cnt_limit_q;
  logic [3:0][9:0]        seq_q;          // {next B, source B, next A, source A}
  logic [N_ADDR_CMP-1:0][31:0] acmp_value_q;
  logic [N_ADDR_CMP-1:0][31:0] acmp_mask_q;
  logic [N_ADDR_CMP-1:0][4:0]  acmp_ctrl_q;
  logic [3:0][31:0]       dcmp_value_q;
  logic [3:0][31:0]       dcmp_mask_q;
  logic [3:0][11:0]       dcmp_ctrl_q;

  logic         trace_arm_q;
  logic         seq_write_q;
  logic [1:0]   cnt_write_q;
  logic [2:0]   clear_out_q;
  logic         sw_trigger_pulse_q;

  logic [5:0]   sticky_q;
  logic [5:0]   sticky_set;
  logic [5:0]   sticky_clear;
  logic         done_seen_q;
  logic         host_abort_set;
  logic         cpu_abort_set;
  logic         sticky_enable;

  // SOURCE VIEW
  // A word without header flag at the head is dropped. A header or a gap flag
  // inside the packet's length aborts it up to that word. A complete packet
  // is ready when its whole response fits in the return path.
  function automatic source_view_t view_source(input logic [2:0] words, input logic [135:0] entries, input logic [2:0] free);
    source_view_t view;
    logic [3:0]   head_opcode;
    logic [1:0]   head_length;
    logic [2:0]   needed;
    logic [2:0]   abort_at;
    view        = '0;
    head_opcode = entries[31:28];
    head_length = entries[27:26];
    needed      = 3'd1;
    abort_at    = 3'd0;
    if (head_opcode == OP_REG_READ) begin
      needed = 3'd2;
    end
    if (head_opcode == OP_BUF_READ) begin
      needed = 3'd1 + {1'b0, entries[15:14]};
    end
    for (int j = 3; j >= 1; j--) begin
      if (j <= int'(head_length) && j < int'(words) && (entries[j*34+32] || entries[j*34+33])) begin
        abort_at = 3'(j);
      end
    end
    view.length  = {1'b0, head_length} + 3'd1;
    view.message = head_opcode == OP_MESSAGE;
    if (words != 3'd0) begin
      if (!entries[32]) begin
        view.drop = 3'd1;
      end else if (abort_at != 3'd0) begin
        view.aborted = 1'b1;
        view.drop  = abort_at;
      end else if (words > {1'b0, head_length}) begin
        view.ready   = free >= needed;
        view.waiting = free < needed;
      end
    end
    return view;
  endfunction

  assign host_view = view_source(host_words, host_entries, host_return_free);
  assign cpu_view  = view_source(cpu_words, cpu_entries, cpu_return_free);

  // ROOT GATES
  // The sticky bits have their own branch, opened by any pulse that sets one,
  // so that no pulse is lost while the decoder branch is stopped.
  assign active = (host_words != 3'd0) | (cpu_words != 3'd0) | (state_q != IDLE);
  assign root_enable = active | was_active_q;

  dbg_clock_gate u_root_gate (
    .clk_in  (clk),
    .enable  (root_enable),
    .test_en (scan_en),
    .clk_out (clk_config)
  );

  always_ff @(posedge clk_config or negedge rst_n) begin
    if (!rst_n) begin
      was_active_q <= 1'b0;
    end else begin
      was_active_q <= active;
    end
  end

  // ARBITRATION
  assign idle       = state_q == IDLE;
  assign start_host = idle & host_view.ready & (~cpu_view.ready | ~last_was_host_q);
  assign start_cpu  = idle & cpu_view.ready & ~start_host;

  always_ff @(posedge clk_config or negedge rst_n) begin
    if (!rst_n) begin
      last_was_host_q <= 1'b0;
    end else if (start_host || start_cpu) begin
      last_was_host_q <= start_host;
    end
  end

  // WAITING PACKETS
  // Messages to a source are refused from the cycle in which its complete packet has no room
  // until that packet starts, so the other side cannot keep taking the room. The flag stays
  // set while the packet waits for its turn, and is held low while the source's own message
  // runs, since that message is still at the head. It is registered to keep the views out
  // of DECODE.
  assign cpu_hold = ~idle & ~source_is_host_q & (opcode == OP_MESSAGE);

  always_ff @(posedge clk_config or negedge rst_n) begin
    if (!rst_n) begin
      host_waiting_q <= 1'b0;
      cpu_waiting_q  <= 1'b0;
    end else begin
      host_waiting_q <= ~host_hold & (host_view.waiting | (host_waiting_q & host_view.ready & ~start_host));
      cpu_waiting_q  <= ~cpu_hold & (cpu_view.waiting | (cpu_waiting_q & cpu_view.ready & ~start_cpu));
    end
  end

  // SOURCE TAKES
  // A message stays at its source until it has been copied, every other
  // packet is taken when it starts.
  assign finish_message = (state_q == RESPOND && opcode == OP_MESSAGE && status_q != STATUS_OK)
                        | (state_q == COPY && copy_index_q == length);
  assign finish_take    = finish_message ? {1'b0, length} + 3'd1 : 3'd0;

  always_comb begin
    host_take = '0;
    cpu_take  = '0;
    if (idle) begin
      host_take = host_view.drop;
      cpu_take  = cpu_view.drop;
      if (start_host && !host_view.message) begin
        host_take = host_view.length;
      end
      if (start_cpu && !cpu_view.message) begin
        cpu_take = cpu_view.length;
      end
    end else if (source_is_host_q) begin
      host_take = finish_take;
    end else begin
      cpu_take = finish_take;
    end
  end

  assign host_hold = ~idle & source_is_host_q & (opcode == OP_MESSAGE);

  // PACKET REGISTERS
  always_ff @(posedge clk_config or negedge rst_n) begin
    if (!rst_n) begin
      source_is_host_q <= 1'b0;
      header_q         <= '0;
      data_q           <= '0;
    end else if (start_host) begin
      source_is_host_q <= 1'b1;
      header_q         <= host_entries[31:0];
      data_q           <= host_entries[65:34];
    end else if (start_cpu) begin
      source_is_host_q <= 1'b0;
      header_q         <= cpu_entries[31:0];
      data_q           <= cpu_entries[65:34];
    end
  end

  assign opcode       = header_q[31:28];
  assign length       = header_q[27:26];
  assign reg_address  = header_q[7:0];
  assign buffer_count = header_q[15:14];
  assign compare_index = reg_address[5:2];
  assign compare_field = reg_address[1:0];

  // REGISTER MAP
  always_comb begin
    readable = 1'b0;
    writable = 1'b0;
    if (header_q[15:8] == 8'h00) begin
      if (reg_address[7:6] == 2'b00) begin
        case (reg_address[5:0])
          6'h00, 6'h02, 6'h04, 6'h08: readable = 1'b1;
          6'h01, 6'h05, 6'h06: begin
            readable = 1'b1;
            writable = 1'b1;
          end
          6'h03, 6'h07: writable = 1'b1;
          6'h09, 6'h0A, 6'h0B, 6'h0C, 6'h0D, 6'h0E: readable = 1'b1;
          6'h24, 6'h25, 6'h26, 6'h27: readable = 1'b1;
          default: begin
            readable = reg_address[5:0] >= 6'h10 && reg_address[5:0] <= 6'h23;
            writable = reg_address[5:0] >= 6'h10 && reg_address[5:0] <= 6'h23;
          end
        endcase
      end else if (reg_address[7:6] == 2'b01 && compare_field != 2'd3) begin
        readable = int'(compare_index) < N_ADDR_CMP || compare_index >= 4'd12;
        writable = int'(compare_index) < N_ADDR_CMP || compare_index >= 4'd12;
      end
    end
  end

  // STATUS OF THE RESPONSE
  assign location_ok      = buffer_count != 2'd0 && ({1'b0, header_q[12:0]} + {12'b0, buffer_count}) <= BUFFER_LOCATIONS;
  assign destination_free    = source_is_host_q ? cpu_return_free : host_return_free;
  assign destination_waiting = source_is_host_q ? cpu_waiting_q : host_waiting_q;

  always_comb begin
    case (opcode)
      OP_REG_WRITE: error = length != 2'd1 || !writable;
      OP_REG_READ:  error = length != 2'd0 || !readable;
      OP_BUF_READ:  error = length != 2'd0 || !location_ok;
      OP_MBIST:     error = length != 2'd0;
      OP_MESSAGE:   error = length == 2'd0;
      OP_ABORT:     error = length != 2'd0;
      default:      error = 1'b1;
    endcase
  end

  assign refused     = ((opcode == OP_BUF_READ || opcode == OP_MBIST) && owner != 2'd0)
                     | (opcode == OP_MESSAGE && (destination_free <= {1'b0, length} || destination_waiting));
  assign status_next = error ? STATUS_ERROR : refused ? STATUS_REFUSED : STATUS_OK;
  assign message_ok  = opcode == OP_MESSAGE && status_q == STATUS_OK;

  // READ MUX
  assign selected_cnt_ctrl = cnt_ctrl_q[reg_address[0]];
  assign selected_seq      = seq_q[reg_address[1:0]];

  always_comb begin
    read_value = '0;
    if (reg_address[7:6] == 2'b01) begin
      for (int k = 0; k < N_ADDR_CMP; k++) begin
        if (int'(compare_index) == k) begin
          case (compare_field)
            2'd0:    read_value = acmp_value_q[k];
            2'd1:    read_value = acmp_mask_q[k];
            default: read_value = {27'b0, acmp_ctrl_q[k]};
          endcase
        end
      end
      for (int j = 0; j < 4; j++) begin
        if (int'(compare_index) == 12 + j) begin
          case (compare_field)
            2'd0:    read_value = dcmp_value_q[j];
            2'd1:    read_value = dcmp_mask_q[j];
            default: read_value = {20'b0, dcmp_ctrl_q[j]};
          endcase
        end
      end
    end else begin
      case (reg_address[5:0])
        6'h00: read_value = {12'b0, revision, 8'd4, 8'(N_ADDR_CMP)};
        6'h01: read_value = {27'b0, ctrl_q};
        6'h02: read_value = {10'b0, sticky_q, 6'b0, timer_freeze, dma_freeze, halt, seq_state, trace_state, owner};
        6'h04: read_value = {15'b0, wrapped, 5'b0, write_pointer};
        6'h05: read_value = {16'b0, post_count_q};
        6'h06: read_value = {vector_base_q, 10'b0};
        6'h08: read_value = {2'b0, mbist_cycles, 2'b0, mbist_active, mbist_done, mbist_fail};
        6'h26: read_value = timestamp[31:0];
        6'h27: read_value = {16'b0, timestamp[47:32]};
        default: read_value = '0;
      endcase
      for (int j = 0; j < 6; j++) begin
        if (reg_address[5:0] == 6'(9 + j)) begin
          read_value = {7'b0, mbist_fail_row[(2*j+1)*9 +: 9], 7'b0, mbist_fail_row[2*j*9 +: 9]};
        end
      end
      if (reg_address[5:3] == 3'b010) begin
        read_value = {24'b0, route_q[reg_address[2:0]]};
      end
      if (reg_address[5:2] == 4'b0110) begin
        read_value = evt_q[reg_address[1:0]];
      end
      if (reg_address[5:1] == 5'b01110) begin
        read_value = {27'b0, selected_cnt_ctrl[2], 2'b0, selected_cnt_ctrl[1:0]};
      end
      if (reg_address[5:1] == 5'b01111) begin
        read_value = cnt_limit_q[reg_address[0]];
      end
      if (reg_address[5:2] == 4'b1000) begin
        read_value = {18'b0, selected_seq[9:8], 1'b0, selected_seq[7:5], 2'b0, selected_seq[4:3], 1'b0, selected_seq[2:0]};
      end
      if (reg_address[5:1] == 5'b10010) begin
        read_value = cnt_value[reg_address[0]*32 +: 32];
      end
    end
  end

  // SEQUENCE
  always_ff @(posedge clk_config or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (start_host || start_cpu) begin
            state_q <= DECODE;
          end
        end
        DECODE: state_q <= RESPOND;
        RESPOND: begin
          if (status_q != STATUS_OK) begin
            state_q <= IDLE;
          end else if (opcode == OP_REG_READ) begin
            state_q <= PUSH_DATA;
          end else if (opcode == OP_BUF_READ) begin
            state_q <= BUF_WAIT;
          end else if (opcode == OP_MESSAGE) begin
            state_q <= COPY;
          end else begin
            state_q <= IDLE;
          end
        end
        PUSH_DATA: begin
          if (remaining_q != 2'd0) begin
            state_q <= BUF_WAIT;
          end else begin
            state_q <= IDLE;
          end
        end
        BUF_WAIT: begin
          if (read_valid) begin
            state_q <= PUSH_DATA;
          end
        end
        COPY: begin
          if (copy_index_q == length) begin
            state_q <= IDLE;
          end
        end
        default: state_q <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk_config or negedge rst_n) begin
    if (!rst_n) begin
      status_q     <= STATUS_OK;
      data_count_q <= '0;
    end else if (state_q == DECODE) begin
      status_q     <= status_next;
      data_count_q <= '0;
      if (status_next == STATUS_OK && opcode == OP_REG_READ) begin
        data_count_q <= 2'd1;
      end
      if (status_next == STATUS_OK && opcode == OP_BUF_READ) begin
        data_count_q <= buffer_count;
      end
    end
  end

  // BUFFER READS
  always_ff @(posedge clk_config or negedge rst_n) begin
    if (!rst_n) begin
      remaining_q <= '0;
      location_q  <= '0;
    end else if (state_q == DECODE) begin
      remaining_q <= opcode == OP_BUF_READ ? buffer_count : 2'd0;
      location_q  <= header_q[12:0];
    end else if (state_q == BUF_WAIT && read_valid) begin
      remaining_q <= remaining_q - 2'd1;
      location_q  <= location_q + 13'd1;
    end
  end

  always_ff @(posedge clk_config or negedge rst_n) begin
    if (!rst_n) begin
      read_data_q <= '0;
    end else if (state_q == DECODE) begin
      read_data_q <= read_value;
    end else if (state_q == BUF_WAIT && read_valid) begin
      read_data_q <= read_data;
    end
  end

  always_ff @(posedge clk_config or negedge rst_n) begin
    if (!rst_n) begin
      read_request_q <= 1'b0;
    end else begin
      read_request_q <= (state_q == RESPOND && status_q == STATUS_OK && opcode == OP_BUF_READ)
                      | (state_q == PUSH_DATA && remaining_q != 2'd0);
    end
  end

  assign read_request  = read_request_q;
  assign read_location = location_q;

  // MESSAGE COPY
  always_ff @(posedge clk_config or negedge rst_n) begin
    if (!rst_n) begin
      copy_index_q <= '0;
    end else if (start_host || start_cpu) begin
      copy_index_q <= '0;
    end else if (forward_push) begin
      copy_index_q <= copy_index_q + 2'd1;
    end
  end

  assign packet_entries = source_is_host_q ? host_entries : cpu_entries;
  assign forward_entry  = packet_entries[copy_index_q*34 +: 33];

  // RETURN PATHS
  // The response goes back to the source, a message goes on to the other side.
  assign response_word = {opcode, data_count_q, status_q, header_q[23:0]};
  assign reply_push    = state_q == RESPOND || state_q == PUSH_DATA;
  assign reply_word    = state_q == RESPOND ? response_word : read_data_q;
  assign reply_header  = state_q == RESPOND;
  assign forward_push  = message_ok && (state_q == RESPOND || state_q == COPY);

  always_comb begin
    if (source_is_host_q) begin
      host_return_push   = reply_push;
      host_return_word   = reply_word;
      host_return_header = reply_header;
      cpu_return_push    = forward_push;
      cpu_return_word    = forward_entry[31:0];
      cpu_return_header  = forward_entry[32];
    end else begin
      host_return_push   = forward_push;
      host_return_word   = forward_entry[31:0];
      host_return_header = forward_entry[32];
      cpu_return_push    = reply_push;
      cpu_return_word    = reply_word;
      cpu_return_header  = reply_header;
    end
  end

  // REGISTER WRITES
  // Writes take effect at the end of RESPOND, from the registered status, so that the
  // register-select decode into the clock-gate enables starts at flops.
  assign write_now   = state_q == RESPOND && opcode == OP_REG_WRITE && status_q == STATUS_OK;
  assign write_ctrl  = write_now && reg_address == 8'h01;
  assign write_clear = write_now && reg_address == 8'h03;

  always_ff @(posedge clk_config or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_q <= '0;
    end else if (write_ctrl) begin
      ctrl_q <= data_q[4:0];
    end
  end

  always_ff @(posedge clk_config or negedge rst_n) begin
    if (!rst_n) begin
      post_count_q <= '0;
    end else if (write_now && reg_address == 8'h05) begin
      post_count_q <= data_q[15:0];
    end
  end

  always_ff @(posedge clk_config or negedge rst_n) begin
    if (!rst_n) begin
      vector_base_q <= '0;
    end else if (write_now && reg_address == 8'h06) begin
      vector_base_q <= data_q[31:10];
    end
  end

  always_ff @(posedge clk_config or negedge rst_n) begin
    if (!rst_n) begin
      route_q <= '0;
    end else begin
      for (int o = 0; o < 8; o++) begin
        if (write_now && reg_address == 8'(8'h10 + o)) begin
          route_q[o] <= data_q[7:0];
        end
      end
    end
  end

  always_ff @(posedge clk_config or negedge rst_n) begin
    if (!rst_n) begin
      evt_q <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (write_now && reg_address == 8'(8'h18 + e)) begin
          evt_q[e] <= data_q;
        end
      end
    end
  end

  always_ff @(posedge clk_config or negedge rst_n) begin
    if (!rst_n) begin
      cnt_ctrl_q  <= '0;
      cnt_limit_q <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (write_now && reg_address == 8'(8'h1C + c)) begin
          cnt_ctrl_q[c] <= {data_q[4], data_q[1:0]};
        end
        if (write_now && reg_address == 8'(8'h1E + c)) begin
          cnt_limit_q[c] <= data_q;
        end
      end
    end
  end

  always_ff @(posedge clk_config or negedge rst_n) begin
    if (!rst_n) begin
      seq_q <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (write_now && reg_address == 8'(8'h20 + s)) begin
          seq_q[s] <= {data_q[13:12], data_q[10:8], data_q[5:4], data_q[2:0]};
        end
      end
    end
  end

  always_ff @(posedge clk_config or negedge rst_n) begin
    if (!rst_n) begin
      acmp_value_q <= '0;
      acmp_mask_q  <= '1;
      acmp_ctrl_q  <= '0;
    end else begin
      for (int k = 0; k < N_ADDR_CMP; k++) begin
        if (write_now && reg_address == 8'(8'h40 + 4 * k)) begin
          acmp_value_q[k] <= data_q;
        end
        if (write_now && reg_address == 8'(8'h41 + 4 * k)) begin
          acmp_mask_q[k] <= data_q;
        end
        if (write_now && reg_address == 8'(8'h42 + 4 * k)) begin
          acmp_ctrl_q[k] <= data_q[4:0];
        end
      end
    end
  end

  always_ff @(posedge clk_config or negedge rst_n) begin
    if (!rst_n) begin
      dcmp_value_q <= '0;
      dcmp_mask_q  <= '1;
      dcmp_ctrl_q  <= '0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        if (write_now && reg_address == 8'(8'h70 + 4 * j)) begin
          dcmp_value_q[j] <= data_q;
        end
        if (write_now && reg_address == 8'(8'h71 + 4 * j)) begin
          dcmp_mask_q[j] <= data_q;
        end
        if (write_now && reg_address == 8'(8'h72 + 4 * j)) begin
          dcmp_ctrl_q[j] <= data_q[11:0];
        end
      end
    end
  end

  // PULSES
  // A write pulse is set at the end of RESPOND and cleared one cycle later, while
  // was_active_q still holds the root gate open.
  always_ff @(posedge clk_config or negedge rst_n) begin
    if (!rst_n) begin
      trace_arm_q        <= 1'b0;
      seq_write_q        <= 1'b0;
      cnt_write_q        <= '0;
      clear_out_q        <= '0;
      sw_trigger_pulse_q <= 1'b0;
      mbist_start_q      <= 1'b0;
    end else begin
      trace_arm_q        <= write_ctrl & data_q[1] & ~ctrl_q[1];
      seq_write_q        <= write_now & (reg_address[7:2] == 6'b001000);
      cnt_write_q[0]     <= write_now & (reg_address == 8'h1C || reg_address == 8'h1E);
      cnt_write_q[1]     <= write_now & (reg_address == 8'h1D || reg_address == 8'h1F);
      clear_out_q        <= write_clear ? data_q[9:7] : 3'b000;
      sw_trigger_pulse_q <= write_now & (reg_address == 8'h07) & data_q[0];
      mbist_start_q      <= state_q == DECODE && opcode == OP_MBIST && status_next == STATUS_OK;
    end
  end

  // STICKY STATUS
  // A reset of the host side aborts a host packet that is open at the source
  // or executing, since its response can no longer be returned.
  always_ff @(posedge clk_config or negedge rst_n) begin
    if (!rst_n) begin
      host_open_q <= 1'b0;
    end else begin
      host_open_q <= (host_words != 3'd0) & host_entries[32];
    end
  end

  assign host_abort_set = (idle & host_view.aborted) | (host_side_reset & (host_open_q | (~idle & source_is_host_q)));
  assign cpu_abort_set  = idle & cpu_view.aborted;
  assign sticky_set     = {mbist_done & ~done_seen_q, flag, trace_overflow, start_dropped, cpu_abort_set, host_abort_set};
  assign sticky_clear   = write_clear ? data_q[21:16] : 6'b0;
  assign sticky_enable  = (sticky_set != 6'b0) | (sticky_clear != 6'b0) | (mbist_done ^ done_seen_q);

  dbg_clock_gate u_sticky_gate (
    .clk_in  (sticky_clk),
    .enable  (sticky_enable),
    .test_en (scan_en),
    .clk_out (clk_sticky)
  );

  always_ff @(posedge clk_sticky or negedge rst_n) begin
    if (!rst_n) begin
      sticky_q    <= '0;
      done_seen_q <= 1'b0;
    end else begin
      sticky_q    <= sticky_set | (sticky_q & ~sticky_clear);
      done_seen_q <= mbist_done;
    end
  end

  // OUTPUTS
  assign debug_en        = ctrl_q[0];
  assign cfg_trace_en    = ctrl_q[1];
  assign cfg_prog_trace  = ctrl_q[2];
  assign cfg_data_trace  = ctrl_q[3];
  assign cfg_ts_en       = ctrl_q[4];
  assign cfg_post_count  = post_count_q;
  assign cfg_vector_base = vector_base_q;
  assign cfg_route       = route_q;
  assign cfg_evt         = evt_q;
  assign cfg_cnt_limit   = cnt_limit_q;
  assign cfg_acmp_value  = acmp_value_q;
  assign cfg_acmp_mask   = acmp_mask_q;
  assign cfg_acmp_ctrl   = acmp_ctrl_q;
  assign cfg_dcmp_value  = dcmp_value_q;
  assign cfg_dcmp_mask   = dcmp_mask_q;
  assign cfg_dcmp_ctrl   = dcmp_ctrl_q;

  for (genvar c = 0; c < 2; c++) begin : g_cnt_ctrl
    assign cfg_cnt_ctrl[c*5 +: 5] = {cnt_ctrl_q[c][2], 2'b0, cnt_ctrl_q[c][1:0]};
  end

  for (genvar s = 0; s < 4; s++) begin : g_seq
    assign cfg_seq[s*14 +: 14] = {seq_q[s][9:8], 1'b0, seq_q[s][7:5], 2'b0, seq_q[s][4:3], 1'b0, seq_q[s][2:0]};
  end

  assign trace_arm    = trace_arm_q;
  assign seq_write    = seq_write_q;
  assign cnt_write    = cnt_write_q;
  assign clear_out    = clear_out_q;
  assign sw_trigger_q = sw_trigger_pulse_q;
  assign mbist_start  = mbist_start_q;

  // The trace may not start between the decision on a buffer read or MBIST packet and the
  // moment the buffer owner changes, or between the words of one buffer read. A packet that
  // is answered ERROR or REFUSED never takes the buffer, so it claims nothing.
  assign claim_status = (state_q == DECODE) ? status_next : status_q;
  assign buffer_claim = (state_q != IDLE) && (opcode == OP_BUF_READ || opcode == OP_MBIST) && claim_status == STATUS_OK;

  assign clock_request = root_enable;

endmodule
