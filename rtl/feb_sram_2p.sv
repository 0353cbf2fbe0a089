module feb_sram_2p (
  input  logic        clk,
  input  logic        scan_en,
  // port a writes
  input  logic        wr_men,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  // port b reads
  input  logic        rd_men,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data,
  // bist, writes on a and reads on b
  input  logic        bist_en,
  input  logic        bist_wr_men,
  input  logic [8:0]  bist_wr_addr,
  input  logic [31:0] bist_wr_data,
  input  logic        bist_rd_men,
  input  logic [8:0]  bist_rd_addr
);

  logic wr_men_safe;
  logic rd_men_safe;
  logic bist_wr_men_safe;
  logic bist_rd_men_safe;
  logic [31:0] unused_a_dout;

  assign wr_men_safe = wr_men & ~scan_en;
  assign rd_men_safe = rd_men & ~scan_en;
  assign bist_wr_men_safe = bist_wr_men & ~scan_en;
  assign bist_rd_men_safe = bist_rd_men & ~scan_en;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (wr_men_safe),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (wr_addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (unused_a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_wr_men_safe),
    .A_BIST_WEN  (1'b1),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_wr_addr),
    .A_BIST_DIN  (bist_wr_data),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (rd_men_safe),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (rd_addr),
    .B_DIN       ({32{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (rd_data),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_rd_men_safe),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b1),
    .B_BIST_ADDR (bist_rd_addr),
    .B_BIST_DIN  ({32{1'b0}}),
    .B_BIST_BM   ({32{1'b1}})
  );

endmodule
