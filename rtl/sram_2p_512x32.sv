module sram_2p_512x32 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [8:0]  read_addr,
  output logic [31:0] rdata,
  input  logic        write_enable,
  input  logic [8:0]  write_addr,
  input  logic [31:0] wdata,
  input  logic [31:0] mask
);

  logic [31:0] macro_rdata;

  // port A reads only, port B writes only
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_enable),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (read_addr),
    .A_DIN       ('0),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_rdata),
    .A_BM        ('0),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0),
    .B_CLK       (clk),
    .B_MEN       (write_enable),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (write_addr),
    .B_DIN       (wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        (mask),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ('0),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('0)
  );

  // read data registered at the macro, no logic in front
  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

endmodule
