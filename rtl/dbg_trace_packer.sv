// Trace packer: packet groups into 128-bit buffer words, with sync, overflow and flush.
module dbg_trace_packer (
  input  logic         clk,
  input  logic         trace_clk,             // clk_sys behind the trace trunk gate
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         trace_active,
  input  logic [2:0]   trace_state,
  input  logic         trace_arm,

  // ENCODER
  input  logic         group_valid,
  input  logic [167:0] group_bytes,
  input  logic [4:0]   group_length,
  input  logic         group_self_contained,
  input  logic [31:0]  group_reference,
  input  logic [47:0]  timestamp,
  input  logic         flush_request,
  output logic         ref_reset,
  output logic         flush_done,

  // BUFFER
  output logic         word_valid,
  output logic [127:0] word,

  // STATUS
  output logic         overflow,
  output logic         clock_request          // root gate enable, for the trunk gate
);

  localparam logic [7:0]   OVERFLOW_PACKET = 8'h50;
  localparam logic [47:0]  SYNC_PATTERN = 48'h00_5A_A5_5A_A5_7F;   // first byte in the low bits
  localparam int           STALE_CYCLES = 2;
  localparam logic [2:0]   TRACE_ON = 3'd1;
  localparam logic [2:0]   TRACE_POST = 3'd2;

  // ROOT GATE
  logic enable;
  logic enable_q;
  logic clk_packer;
  logic arm;

  assign enable = trace_active | trace_arm;
  assign arm = trace_arm & !trace_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= enable;
    end
  end

  assign clock_request = enable | enable_q;

  dbg_clock_gate u_packer_gate (
    .clk_in  (trace_clk),
    .enable  (clock_request),
    .test_en (scan_en),
    .clk_out (clk_packer)
  );

  // STAGING
  // Bytes at and above the fill level are always zero, so groups are merged by OR and a
  // flushed word is already padded.
  logic [255:0] staging;
  logic [5:0]   fill;                      // bytes held, 0 to 32
  logic         dropping;
  logic [1:0]   stale;                     // cycles left in which old-reference groups can arrive
  logic [6:0]   sync_words;                // words written since the arm or the last sync

  // STEP 1, WORD OUT
  logic         write_full;
  logic         write_tail;
  logic [255:0] kept;
  logic [5:0]   kept_fill;

  assign write_full = fill[5] | fill[4];
  assign write_tail = flush_request & (fill[3:0] != 4'd0) & !write_full;
  assign word_valid = write_full | write_tail;
  assign word = staging[127:0];

  always_comb begin
    if (write_full) begin
      kept = {128'd0, staging[255:128]};
      kept_fill = fill - 6'd16;
    end else if (write_tail) begin
      kept = '0;
      kept_fill = 6'd0;
    end else begin
      kept = staging;
      kept_fill = fill;
    end
  end

  // STEP 2, SYNC
  // At most 16 bytes are left after step 1, so a due sync goes in at once in ON and POST.
  // It is held back from the first FLUSH cycle, because the last groups are still on
  // their way from E1 then and must be appended ahead of the padded tail.
  logic         sync_open;
  logic         sync_now;
  logic [127:0] sync_packet;
  logic [255:0] synced;
  logic [5:0]   synced_fill;

  assign sync_open = (trace_state == TRACE_ON) | (trace_state == TRACE_POST);
  assign sync_now = sync_words[6] & sync_open;
  assign sync_packet = {timestamp, group_reference, SYNC_PATTERN};

  always_comb begin
    if (!sync_now) begin
      synced = kept;
      synced_fill = kept_fill;
    end else if (kept_fill == 6'd0) begin
      synced = {128'd0, sync_packet};
      synced_fill = 6'd16;
    end else begin
      synced = {sync_packet, kept[127:0]};
      synced_fill = 6'd32;
    end
  end

  // STEP 3, GROUP IN
  logic [175:0] marked_bytes;
  logic [4:0]   marked_length;
  logic [4:0]   shift;
  logic [255:0] placed;
  logic         kind_ok;
  logic         fits;
  logic         append;
  logic         nofit_drop;
  logic [255:0] next_staging;
  logic [5:0]   next_fill;

  assign marked_bytes = dropping ? {group_bytes, OVERFLOW_PACKET} : {8'd0, group_bytes};
  assign marked_length = group_length + {4'd0, dropping};

  // The shift is taken straight from the fill register, since the synced fill is 16 with
  // a sync, and 32 (no room) when the sync went behind a partial word.
  assign shift = sync_now ? 5'd16 : kept_fill[4:0];
  assign placed = {80'd0, marked_bytes} << {shift, 3'b000};

  // Groups that arrive within two cycles of a drop were compressed against a reference
  // that the reader may never see, so only self-contained ones are taken then.
  assign kind_ok = group_self_contained | (!dropping & (stale == 2'd0));
  assign fits = ({1'b0, synced_fill} + {2'b00, marked_length}) <= 7'd32;
  assign append = group_valid & kind_ok & fits;
  assign nofit_drop = group_valid & kind_ok & !fits;

  assign next_staging = append ? (synced | placed) : synced;
  assign next_fill = append ? synced_fill + {1'b0, marked_length} : synced_fill;

  // REGISTERS
  always_ff @(posedge clk_packer or negedge rst_n) begin
    if (!rst_n) begin
      staging <= '0;
      fill <= '0;
    end else if (arm) begin
      staging <= '0;
      fill <= '0;
    end else begin
      staging <= next_staging;
      fill <= next_fill;
    end
  end

  always_ff @(posedge clk_packer or negedge rst_n) begin
    if (!rst_n) begin
      dropping <= 1'b0;
      stale <= '0;
    end else if (arm) begin
      dropping <= 1'b0;
      stale <= '0;
    end else begin
      if (append) begin
        dropping <= 1'b0;
      end else if (group_valid) begin
        dropping <= 1'b1;
      end
      if (nofit_drop) begin
        stale <= 2'(STALE_CYCLES);
      end else if (stale != 2'd0) begin
        stale <= stale - 2'd1;
      end
    end
  end

  always_ff @(posedge clk_packer or negedge rst_n) begin
    if (!rst_n) begin
      sync_words <= '0;
    end else if (arm || sync_now) begin
      sync_words <= '0;
    end else if (word_valid && !sync_words[6]) begin
      sync_words <= sync_words + 7'd1;
    end
  end

  always_ff @(posedge clk_packer or negedge rst_n) begin
    if (!rst_n) begin
      ref_reset <= 1'b0;
      overflow <= 1'b0;
      flush_done <= 1'b0;
    end else begin
      ref_reset <= nofit_drop;
      overflow <= group_valid & !append;
      flush_done <= flush_request & (next_fill == 6'd0);
    end
  end

endmodule
