// ============================================================================
// mbf_interpolator.sv
// Fine-phase interpolation of one element
// ============================================================================

module mbf_interpolator
  import mbf_pkg::*;
(
  input  logic                       clk,

  // Delayed reads from the bank read register
  input  logic [WORD_W-1:0]          read_word,
  input  logic                       partner_load,
  input  logic                       partner_below,
  input  logic                       capture,
  input  logic                       near_below,
  input  logic [FINE_BITS-1:0]       fine,

  // Stage loads
  input  logic                       difference_load,
  input  logic                       value_load,

  output logic [CHANNELS*ELEM_W-1:0] value
);

  localparam int DIFF_W = (ELEM_W < PSUM_W + 1) ? ELEM_W : PSUM_W + 1;

  // ==========================================================================
  // Sample context
  // ==========================================================================

  logic [FINE_BITS-1:0] fine_q;
  logic                 near_below_q;

  always_ff @(posedge clk) begin
    if (capture) begin
      fine_q       <= fine;
      near_below_q <= near_below;
    end
  end

  // ==========================================================================
  // Difference to the partner
  // ==========================================================================

  // The tap holds the partner x[t-d-1] until stage 1 and x[t-d] after it.
  // Inside a depth step the previous sample's x[t-d] is the partner, so the
  // tap is only reloaded from the slot 1 read at the first sample of a step.
  logic signed [PSUM_W-1:0] tap_q        [CHANNELS];
  logic signed [DIFF_W-1:0] difference_q [CHANNELS];
  logic signed [PSUM_W-1:0] near_lane    [CHANNELS];
  logic signed [PSUM_W-1:0] read_lane    [CHANNELS];

  for (genvar k = 0; k < CHANNELS; k++) begin : g_stage1
    assign read_lane[k] = read_word[PSUM_W*k +: PSUM_W];
    assign near_lane[k] = near_below_q ? '0 : read_lane[k];

    always_ff @(posedge clk) begin
      if (partner_load) begin
        tap_q[k] <= partner_below ? '0 : read_lane[k];
      end else if (difference_load) begin
        tap_q[k] <= near_lane[k];
      end
    end

    always_ff @(posedge clk) begin
      if (difference_load) begin
        difference_q[k] <= DIFF_W'(tap_q[k]) - DIFF_W'(near_lane[k]);
      end
    end
  end

  // ==========================================================================
  // Scale and slope
  // ==========================================================================

  // Stage 2 is taken modulo 2^ELEM_W. Partial products may be wider, but
  // the value itself always fits, so the truncated sum is exact.
  logic signed [ELEM_W-1:0] value_q [CHANNELS];

  for (genvar k = 0; k < CHANNELS; k++) begin : g_stage2
    logic signed [ELEM_W-1:0] scaled;
    logic signed [ELEM_W-1:0] slope;

    assign scaled = ELEM_W'(tap_q[k]) <<< FINE_BITS;
    assign slope  = ELEM_W'(difference_q[k]) * signed'(ELEM_W'(fine_q));

    always_ff @(posedge clk) begin
      if (value_load) begin
        value_q[k] <= scaled + slope;
      end
    end

    assign value[ELEM_W*k +: ELEM_W] = value_q[k];
  end

endmodule
