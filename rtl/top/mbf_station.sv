// ============================================================================
// mbf_station.sv
// Tile station with command, delay and chain stage
// ============================================================================

module mbf_station
  import mbf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // From the sequencer and the profile reader
  input  logic                        cmd_sample,
  input  logic [1:0]                  cmd_firing,
  input  logic [ADDR_W-1:0]           cmd_addr,
  input  logic                        cmd_step,
  input  logic [2*TILE_ELEMENTS-1:0]  cmd_tx_code,
  input  logic [8*TILE_ELEMENTS-1:0]  code_word,
  input  logic                        code_load,

  // To the tile
  output logic                        seq_sample,
  output logic [1:0]                  seq_firing,
  output logic [ADDR_W-1:0]           seq_addr,
  output logic                        seq_step,
  output logic [2*TILE_ELEMENTS-1:0]  seq_tx_code,
  output logic [8*TILE_ELEMENTS-1:0]  dly_code,
  output logic                        dly_load,

  // Summing chain
  input  logic [CHANNELS*SUM_W-1:0]   tile_sum,
  input  logic                        tile_valid,
  input  logic [CHANNELS*BLOCK_W-1:0] chain_sum,
  input  logic                        chain_valid,
  output logic [CHANNELS*BLOCK_W-1:0] stage_sum,
  output logic                        stage_valid
);

  // ==========================================================================
  // Command and delay word
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_sample  <= 1'b0;
      seq_tx_code <= '0;
      dly_load    <= 1'b0;
    end else begin
      seq_sample  <= cmd_sample;
      seq_tx_code <= cmd_tx_code;
      dly_load    <= code_load;
    end
  end

  always_ff @(posedge clk) begin
    seq_firing <= cmd_firing;
    seq_addr   <= cmd_addr;
    seq_step   <= cmd_step;
  end

  always_ff @(posedge clk) begin
    if (code_load) begin
      dly_code <= code_word;
    end
  end

  // ==========================================================================
  // Chain stage
  // ==========================================================================

  for (genvar k = 0; k < CHANNELS; k++) begin : g_lane
    always_ff @(posedge clk) begin
      stage_sum[BLOCK_W*k +: BLOCK_W] <= chain_sum[BLOCK_W*k +: BLOCK_W]
                                       + BLOCK_W'(signed'(tile_sum[SUM_W*k +: SUM_W]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= chain_valid & tile_valid;
    end
  end

endmodule
