// ============================================================================
// mbf_sram_1024x64.sv
// Element bank SRAM with test ports tied off
// ============================================================================

module mbf_sram_1024x64
  import mbf_pkg::*;
(
  input  logic              clk,
  input  logic              enable,
  input  logic              write,
  input  logic              read,
  input  logic [ADDR_W-1:0] address,
  input  logic [WORD_W-1:0] write_data,
  output logic [WORD_W-1:0] read_data
);

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({WORD_W{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ({ADDR_W{1'b0}}),
    .A_BIST_DIN  ({WORD_W{1'b0}}),
    .A_BIST_BM   ({WORD_W{1'b0}})
  );

endmodule
