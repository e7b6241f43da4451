// Two-port 256 x 16 SRAM: port A writes, port B reads.
module sram_2p_256x16 (
  input  logic        clk,
  input  logic        write,
  input  logic [7:0]  write_addr,
  input  logic [15:0] wdata,
  input  logic        read,
  input  logic [7:0]  read_addr,
  output logic [15:0] rdata
);

  logic [15:0] unused_a_dout;

  RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write),
    .A_WEN       (write),
    .A_REN       (1'b0),
    .A_ADDR      (write_addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (unused_a_dout),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ({8{1'b0}}),
    .A_BIST_DIN  ({16{1'b0}}),
    .A_BIST_BM   ({16{1'b0}}),
    .B_CLK       (clk),
    .B_MEN       (read),
    .B_WEN       (1'b0),
    .B_REN       (read),
    .B_ADDR      (read_addr),
    .B_DIN       ({16{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (rdata),
    .B_BM        ({16{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ({8{1'b0}}),
    .B_BIST_DIN  ({16{1'b0}}),
    .B_BIST_BM   ({16{1'b0}})
  );

endmodule
