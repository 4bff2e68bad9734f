// ============================================================================
// mbf_pulse_monitor.sv
// Pulser code and fire strobe edge assertions
// ============================================================================

module mbf_pulse_monitor (
  input  logic        clk,
  input  logic [31:0] tx_code,
  input  logic        tx_fire
);

  logic [31:0] last_code = '0;
  logic        last_fire = 1'b0;

  always @(negedge clk) begin
    for (int e = 0; e < 16; e++) begin
      logic [1:0] code;
      logic [1:0] previous;
      code     = tx_code[2 * e +: 2];
      previous = last_code[2 * e +: 2];
      assert (code != 2'b11)
        else $error("element %0d drives code 11", e);
      assert (code == 2'b00 || tx_fire)
        else $error("element %0d drives code %b without tx_fire", e, code);
      assert ((code != 2'b00) == (previous != 2'b00) || tx_fire != last_fire)
        else $error("element %0d code %b -> %b while tx_fire stays %b", e, previous, code, tx_fire);
      assert (code == previous || code == 2'b00 || previous == 2'b00)
        else $error("element %0d code %b -> %b inside one pulse", e, previous, code);
    end
    last_code <= tx_code;
    last_fire <= tx_fire;
  end

endmodule
