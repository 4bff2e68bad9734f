// ============================================================================
// mbf_passthrough_monitor.sv
// Pass-through latency check in every cycle
// ============================================================================

module mbf_passthrough_monitor (
  input  logic        clk,
  input  logic        enable,
  input  logic [69:0] bus_in,
  input  logic [69:0] bus_out,
  output int          errors,
  output int          latency_min,
  output int          latency_max
);

  localparam int DEPTH   = 8;
  localparam int LATENCY = 4;

  logic [69:0] history [DEPTH];
  int          filled;

  initial begin
    errors      = 0;
    latency_min = 1000;
    latency_max = -1;
    filled      = 0;
  end

  // history[age - 1] holds the word that entered age cycles before this edge
  always @(posedge clk) begin
    int found;
    if (enable && filled >= DEPTH) begin
      found = -1;
      for (int age = 1; age < DEPTH; age++) begin
        if (found < 0 && bus_out == history[age - 1]) begin
          found = age;
        end
      end
      if (found < 0) begin
        found = 1000;
      end
      if (found < latency_min) begin
        latency_min = found;
      end
      if (found > latency_max) begin
        latency_max = found;
      end
      if (found != LATENCY) begin
        errors++;
        if (errors <= 5) begin
          $display("ERROR pass-through word %h left after %0d cycles, expected %0d",
                   bus_out, found, LATENCY);
        end
      end
    end
    for (int age = DEPTH - 1; age > 0; age--) begin
      history[age] = history[age - 1];
    end
    history[0] = bus_in;
    if (filled < DEPTH) begin
      filled++;
    end
  end

endmodule
