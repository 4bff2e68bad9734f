// ============================================================================
// mbf_output.sv
// Rounding and output register of the beam stream
// ============================================================================

module mbf_output
  import mbf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [CHANNELS*BLOCK_W-1:0] block_sum,
  input  logic                        block_valid,
  input  logic [3:0]                  word_tile,

  output logic [WORD_W-1:0]           beam_data,
  output logic [3:0]                  beam_tile,
  output logic                        beam_valid,
  output logic                        beam_parity
);

  // ==========================================================================
  // Rounding
  // ==========================================================================

  // (S + 2^(L+1)) >>> (L+2) is the upper 16 bits of the rounded sum
  localparam logic [BLOCK_W-1:0] HALF = BLOCK_W'(1) << (FINE_BITS + 1);

  logic [WORD_W-1:0] word;

  for (genvar k = 0; k < CHANNELS; k++) begin : g_round
    /* verilator lint_off UNUSEDSIGNAL */
    logic [BLOCK_W-1:0] rounded;
    /* verilator lint_on UNUSEDSIGNAL */

    assign rounded                  = block_sum[BLOCK_W*k +: BLOCK_W] + HALF;
    assign word[PSUM_W*k +: PSUM_W] = rounded[BLOCK_W-1 -: PSUM_W];
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beam_data   <= '0;
      beam_tile   <= 4'd0;
      beam_parity <= 1'b0;
      beam_valid  <= 1'b0;
    end else begin
      beam_valid <= block_valid;
      if (block_valid) begin
        beam_data   <= word;
        beam_tile   <= word_tile;
        beam_parity <= ^{word, word_tile};
      end
    end
  end

endmodule
