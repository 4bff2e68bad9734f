// ============================================================================
// mbf_sync.sv
// Two-flop synchronizer
// ============================================================================

module mbf_sync #(
  parameter int WIDTH         = 1,
  parameter bit RESET_RELEASE = 1'b0
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    logic stage1_q;
    logic stage2_q;

    if (RESET_RELEASE) begin : g_release
      // The input clears both stages at once, and its release passes through
      // them as a constant 1.
      always_ff @(posedge clk or negedge async_in[i]) begin
        if (!async_in[i]) begin
          stage1_q <= 1'b0;
          stage2_q <= 1'b0;
        end else begin
          stage1_q <= 1'b1;
          stage2_q <= stage1_q;
        end
      end
    end else begin : g_level
      always_ff @(posedge clk) begin
        stage1_q <= async_in[i];
        stage2_q <= stage1_q;
      end
    end

    assign sync_out[i] = stage2_q;
  end

endmodule
