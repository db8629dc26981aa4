// Mailbox window on the CPU bus, its two clk_sys FIFOs and the two FIFOs to and from TCK.
module dbg_mailbox #(
  parameter logic [31:0] WINDOW_BASE = 32'hE004_0000
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         jtag_tck,
  input  logic         tck_rst_n,
  // CPU BUS
  input  logic [31:0]  bus_haddr,
  input  logic [1:0]   bus_htrans,
  input  logic         bus_hwrite,
  input  logic         bus_hready,
  input  logic [31:0]  bus_hwdata,
  output logic [31:0]  mbox_hrdata,
  // TAP, TCK DOMAIN
  input  logic         push,
  input  logic [31:0]  push_word,
  input  logic         push_header,
  input  logic         push_gap,
  input  logic         pop,
  output logic         response_valid,
  output logic [31:0]  response_word,
  output logic         response_header,
  output logic         host_can_accept,
  // DECODER, CLK_SYS DOMAIN
  input  logic [2:0]   host_take,
  input  logic         host_hold,
  input  logic [2:0]   cpu_take,
  input  logic         host_return_push,
  input  logic [31:0]  host_return_word,
  input  logic         host_return_header,
  input  logic         cpu_return_push,
  input  logic [31:0]  cpu_return_word,
  input  logic         cpu_return_header,
  output logic [2:0]   host_words,
  output logic [135:0] host_entries,        // {gap, header, word} each, oldest first
  output logic [2:0]   cpu_words,
  output logic [135:0] cpu_entries,
  output logic [2:0]   host_return_free,
  output logic [2:0]   cpu_return_free,
  output logic         host_side_reset,
  output logic         window_overflow
);

  logic        window_select;
  logic        read_q;
  logic        write_q;
  logic [1:0]  offset_q;
  logic        write_done;
  logic        window_push;
  logic        window_clear;

  logic [3:0][33:0] window_entry;
  logic [1:0]  window_read_q;
  logic [2:0]  window_count_q;
  logic [2:0]  window_count_next;
  logic        window_accept;
  logic        window_drop;
  logic        window_gap_q;
  logic        overflow_q;
  logic        overflow_next;

  logic [3:0][32:0] inbox_entry;
  logic [4:0][32:0] inbox_above;
  logic [3:0][32:0] inbox_next;
  logic [3:0]  inbox_load;
  logic [2:0]  inbox_count_q;
  logic [2:0]  inbox_count_next;
  logic        inbox_pop;
  logic        inbox_push;

  logic [8:0]  status_q;
  logic [8:0]  status_next;

  logic        host_full;
  logic        host_read_blocked;
  logic        core_write_blocked;
  logic [2:0]  response_words;
  logic [131:0] response_entries;

  // ADDRESS PHASE
  assign window_select = bus_htrans[1] && bus_haddr[31:4] == WINDOW_BASE[31:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q   <= 1'b0;
      write_q  <= 1'b0;
      offset_q <= '0;
    end else if (bus_hready) begin
      read_q   <= window_select & ~bus_hwrite;
      write_q  <= window_select & bus_hwrite;
      offset_q <= bus_haddr[3:2];
    end
  end

  // DATA PHASE
  assign write_done   = write_q & bus_hready;
  assign window_push  = write_done & ~offset_q[1];
  assign window_clear = write_done & (offset_q == 2'd3) & bus_hwdata[7];

  // WINDOW INPUT
  // A write is judged against the count at the start of its data phase and
  // stored from bus_hwdata at its end, so a status read whose address phase is
  // that data phase already sees the word, the drop or the clear. A dropped
  // word makes the next stored word carry the gap flag.
  assign window_accept     = window_push & ~window_count_q[2];
  assign window_drop       = window_push & window_count_q[2];
  assign window_count_next = window_count_q - cpu_take + {2'b0, window_accept};
  assign overflow_next     = window_drop | (overflow_q & ~window_clear);
  assign window_overflow   = window_drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_entry <= '0;
    end else if (window_accept) begin
      window_entry[2'(window_read_q + window_count_q[1:0])] <= {window_gap_q, offset_q[0], bus_hwdata};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_read_q  <= '0;
      window_count_q <= '0;
    end else begin
      window_read_q  <= window_read_q + cpu_take[1:0];
      window_count_q <= window_count_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_gap_q <= 1'b0;
    end else if (window_push) begin
      window_gap_q <= window_drop;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_q <= 1'b0;
    end else begin
      overflow_q <= overflow_next;
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      cpu_entries[i*34 +: 34] = window_entry[2'(window_read_q + 2'(i))];
    end
  end

  assign cpu_words = window_count_q;

  // INBOX
  // The inbox shifts towards entry 0, so the oldest word is always a register
  // and entries above the count are kept at zero.
  assign inbox_pop   = read_q & bus_hready & (offset_q == 2'd0) & (inbox_count_q != 3'd0);
  assign inbox_push  = cpu_return_push & (~inbox_count_q[2] | inbox_pop);
  assign inbox_above = {33'b0, inbox_entry};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      inbox_next[i] = inbox_entry[i];
      inbox_load[i] = 1'b0;
      if (inbox_pop) begin
        inbox_load[i] = 1'b1;
        inbox_next[i] = inbox_above[i+1];
        if (inbox_push && inbox_count_q == 3'(i + 1)) begin
          inbox_next[i] = {cpu_return_header, cpu_return_word};
        end
      end else if (inbox_push && inbox_count_q == 3'(i)) begin
        inbox_load[i] = 1'b1;
        inbox_next[i] = {cpu_return_header, cpu_return_word};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inbox_entry <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (inbox_load[i]) begin
          inbox_entry[i] <= inbox_next[i];
        end
      end
    end
  end

  assign inbox_count_next = inbox_count_q - {2'b0, inbox_pop} + {2'b0, inbox_push};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inbox_count_q <= '0;
    end else begin
      inbox_count_q <= inbox_count_next;
    end
  end

  assign cpu_return_free = 3'd4 - inbox_count_q;

  // STATUS
  // Loaded from next-state values at the address phase of a window read, so
  // the data phase sees the state after any access that completes with it.
  assign status_next = {host_side_reset, overflow_next, 3'd4 - window_count_next, inbox_next[0][32], inbox_count_next};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_q <= '0;
    end else if (bus_hready && window_select && !bus_hwrite) begin
      status_q <= status_next;
    end
  end

  // READ DATA
  always_comb begin
    mbox_hrdata = '0;
    if (read_q) begin
      case (offset_q)
        2'd0:    mbox_hrdata = inbox_entry[0][31:0];
        2'd1:    mbox_hrdata = inbox_entry[0][31:0];
        2'd2:    mbox_hrdata = {23'b0, status_q};
        default: mbox_hrdata = '0;
      endcase
    end
  end

  // HOST TO CORE
  dbg_async_fifo #(.WIDTH(34)) u_host_to_core (
    .wr_clk     (jtag_tck),
    .wr_rst_n   (tck_rst_n),
    .wr_push    (push),
    .wr_data    ({push_gap, push_header, push_word}),
    .wr_full    (host_full),
    .wr_free    (),
    .wr_blocked (),
    .rd_clk     (clk),
    .rd_rst_n   (rst_n),
    .rd_take    (host_take),
    .rd_hold    (host_hold),
    .rd_words   (host_words),
    .rd_entries (host_entries),
    .rd_blocked (host_read_blocked)
  );

  assign host_can_accept = ~host_full;

  // CORE TO HOST
  dbg_async_fifo #(.WIDTH(33)) u_core_to_host (
    .wr_clk     (clk),
    .wr_rst_n   (rst_n),
    .wr_push    (host_return_push),
    .wr_data    ({host_return_header, host_return_word}),
    .wr_full    (),
    .wr_free    (host_return_free),
    .wr_blocked (core_write_blocked),
    .rd_clk     (jtag_tck),
    .rd_rst_n   (tck_rst_n),
    .rd_take    ({2'b0, pop}),
    .rd_hold    (1'b0),
    .rd_words   (response_words),
    .rd_entries (response_entries),
    .rd_blocked ()
  );

  assign response_valid  = response_words != 3'd0;
  assign response_header = response_valid & response_entries[32];
  assign response_word   = response_valid ? response_entries[31:0] : 32'h0;

  assign host_side_reset = host_read_blocked | core_write_blocked;

endmodule
