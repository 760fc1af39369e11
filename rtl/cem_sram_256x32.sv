// Descriptor, map and loop-state SRAM wrapper
module cem_sram_256x32 (
  input  logic        clk,
  input  logic        rst_mem_n,
  input  logic        rst_n,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [31:0] din,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [1:0]  bist_pattern,
  output logic [31:0] dout
);

  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic [7:0]  addr_q;
  logic [31:0] din_q;
  logic        bist_en_q;
  logic        bist_men_q;
  logic        bist_wen_q;
  logic        bist_ren_q;
  logic [7:0]  bist_addr_q;
  logic [1:0]  bist_pattern_q;
  logic [31:0] sram_dout;

  // enables, cleared first on reset
  always_ff @(posedge clk or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      men_q      <= 1'b0;
      wen_q      <= 1'b0;
      ren_q      <= 1'b0;
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
    end else begin
      men_q      <= men;
      wen_q      <= wen;
      ren_q      <= ren;
      bist_men_q <= bist_men;
      bist_wen_q <= bist_wen;
      bist_ren_q <= bist_ren;
    end
  end

  // Take A_BIST_EN down with the late reset, two cycles after the enables
  // above, so that a core reset during a run keeps the SRAM's idle rule.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q <= 1'b0;
    end else begin
      bist_en_q <= bist_en;
    end
  end

  // address and data registers
  always_ff @(posedge clk) begin
    addr_q         <= addr;
    din_q          <= din;
    bist_addr_q    <= bist_addr;
    bist_pattern_q <= bist_pattern;
  end

  RM_IHPSG13_1P_256x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (men_q),
    .A_WEN       (wen_q),
    .A_REN       (ren_q),
    .A_ADDR      (addr_q),
    .A_DIN       (din_q),
    .A_DLY       (1'b1),
    .A_DOUT      (sram_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_q),
    .A_BIST_MEN  (bist_men_q),
    .A_BIST_WEN  (bist_wen_q),
    .A_BIST_REN  (bist_ren_q),
    .A_BIST_ADDR (bist_addr_q),
    .A_BIST_DIN  ({16{bist_pattern_q}}),
    .A_BIST_BM   ({32{1'b1}})
  );

  // read-data register beside the pins
  always_ff @(posedge clk) begin
    dout <= sram_dout;
  end

endmodule
