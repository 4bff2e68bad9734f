// ============================================================================
// mbf_strobe_tracker.sv
// Strobe phase tracking and supervision
// ============================================================================

module mbf_strobe_tracker (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       strobe,
  input  logic       busy,
  input  logic       active,

  output logic [1:0] phase,
  output logic [1:0] phase_next,
  output logic       known,
  output logic       mismatch
);

  // phase is 0 in each expected strobe cycle at the pin. strobe comes from
  // the die register one cycle after the pin, so a strobe on time is seen
  // at phase 1, and a free strobe sets phase 2 for the following cycle.
  logic [1:0] phase_q;
  logic       watch_q;
  logic       seen_q;
  logic       locked;

  // No phase is known after a reset until a strobe has been seen, so until
  // then a strobe sets the phase even while a trigger is pending.
  assign locked = (busy | watch_q) & seen_q;

  assign phase_next = (strobe && !locked) ? 2'd2 : phase_q + 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= 2'd0;
      watch_q <= 1'b0;
      seen_q  <= 1'b0;
    end else begin
      phase_q <= phase_next;
      watch_q <= active;
      seen_q  <= seen_q | strobe;
    end
  end

  assign phase    = phase_q;
  assign known    = seen_q;
  assign mismatch = watch_q & (strobe ^ (phase_q == 2'd1));

endmodule
