// Trace buffer bank model: the kit's behavioural SRAM core, with its enables reported to the testbench.
module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM
);

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (9)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  // ENABLES TO THE TESTBENCH
  // The bench may not name anything inside the design, so each bank takes its number from
  // its own instance name and writes its enable pins into the bench's package.
  int bank = -1;

  initial begin
    bank = saffron_dbg_tb_banks::enroll($sformatf("%m"));
  end

  always @(bank or A_MEN or A_WEN or A_REN or A_BIST_EN or A_BIST_MEN or A_BIST_WEN or A_BIST_REN) begin
    if (bank >= 0) begin
      saffron_dbg_tb_banks::memory_enable[bank] = A_MEN;
      saffron_dbg_tb_banks::bist_enable[bank] = A_BIST_MEN;
      saffron_dbg_tb_banks::bist_mode[bank] = A_BIST_EN;
      saffron_dbg_tb_banks::access_enable[bank] = A_WEN | A_REN | A_BIST_WEN | A_BIST_REN;
    end
  end

endmodule
