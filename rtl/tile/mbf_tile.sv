// ============================================================================
// mbf_tile.sv
// Element tile with four banks and the tile sum
// ============================================================================

module mbf_tile
  import mbf_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // Scan
  input  logic                              scan_en,
  input  logic                              scan_mode,
  input  logic [TILE_CHAINS-1:0]            scan_in,
  output logic [TILE_CHAINS-1:0]            scan_out,

  // North edge
  input  logic                              seq_sample,
  input  logic [1:0]                        seq_firing,
  input  logic [ADDR_W-1:0]                 seq_addr,
  input  logic                              seq_step,
  input  logic [2*TILE_ELEMENTS-1:0]        seq_tx_code,
  input  logic [8*TILE_ELEMENTS-1:0]        dly_code,
  input  logic                              dly_load,
  output logic [CHANNELS*SUM_W-1:0]         sum_data,
  output logic                              sum_valid,

  // South edge
  input  logic [SAMPLE_W*TILE_ELEMENTS-1:0] adc_data,
  output logic [2*TILE_ELEMENTS-1:0]        tx_code,

  // Pass-through bus
  input  logic [WORD_W-1:0]                 pt_in_data,
  input  logic [3:0]                        pt_in_tile,
  input  logic                              pt_in_valid,
  input  logic                              pt_in_parity,
  output logic [WORD_W-1:0]                 pt_out_data,
  output logic [3:0]                        pt_out_tile,
  output logic                              pt_out_valid,
  output logic                              pt_out_parity
);

  // ==========================================================================
  // Reset
  // ==========================================================================

  // The port reset is already synchronous. Scan mode takes it from the port
  // directly so that the reset stays controllable while the register is on
  // a chain.
  logic reset_q;
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  assign reset_n = scan_mode ? rst_n : reset_q;

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched in the flow, so the scan inputs are not read here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic scan_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_unused = scan_en ^ (^scan_in);

  assign scan_out = '0;

  // ==========================================================================
  // North registers
  // ==========================================================================

  logic                       command_valid_q;
  logic [1:0]                 command_firing_q;
  logic [ADDR_W-1:0]          command_addr_q;
  logic                       command_step_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_valid_q <= 1'b0;
    end else begin
      command_valid_q <= seq_sample;
    end
  end

  always_ff @(posedge clk) begin
    command_firing_q <= seq_firing;
    command_addr_q   <= seq_addr;
    command_step_q   <= seq_step;
  end

  // Pending delay codes keep only the coarse delay and the upper FINE_BITS
  // of code[4:0]. The low code bits are not read.
  logic [2:0]           pending_coarse_q [TILE_ELEMENTS];
  logic [FINE_BITS-1:0] pending_fine_q   [TILE_ELEMENTS];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TILE_ELEMENTS*(5-FINE_BITS)-1:0] code_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar j = 0; j < TILE_ELEMENTS; j++) begin : g_pending
    always_ff @(posedge clk) begin
      if (dly_load) begin
        pending_coarse_q[j] <= dly_code[8*j+5 +: 3];
        pending_fine_q[j]   <= dly_code[8*j+5-FINE_BITS +: FINE_BITS];
      end
    end

    assign code_unused[(5-FINE_BITS)*j +: 5-FINE_BITS] = dly_code[8*j +: 5-FINE_BITS];
  end

  // ==========================================================================
  // Sample phase
  // ==========================================================================

  // Bit n of the sample phase is set in cycle n of every sample, and bit n
  // of the decode phase in cycle n of a firing 3 sample.
  localparam int DECODE_CYCLES = 11;

  logic [3:0]               sample_phase_q;
  logic [DECODE_CYCLES-1:0] decode_phase_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sample_phase_q <= '0;
      decode_phase_q <= '0;
    end else begin
      sample_phase_q <= {sample_phase_q[2:0], command_valid_q};
      decode_phase_q <= {decode_phase_q[DECODE_CYCLES-2:0], command_valid_q && command_firing_q == 2'd3};
    end
  end

  // ==========================================================================
  // South registers
  // ==========================================================================

  logic [SAMPLE_W*TILE_ELEMENTS-1:0] adc_q;
  logic [2*TILE_ELEMENTS-1:0]        tx_code_q;

  always_ff @(posedge clk) begin
    adc_q <= adc_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tx_code_q <= '0;
    end else begin
      tx_code_q <= seq_tx_code;
    end
  end

  // Scan shift would drive chain data into the pulsers, so the codes are
  // forced to 00 after the register while scan_mode is set.
  assign tx_code = scan_mode ? '0 : tx_code_q;

  // ==========================================================================
  // Elements
  // ==========================================================================

  logic [CHANNELS*ELEM_W-1:0] element_value [TILE_ELEMENTS];

  for (genvar j = 0; j < TILE_ELEMENTS; j++) begin : g_element
    mbf_element u_element (
      .clk             (clk),
      .reset_n         (reset_n),
      .command_valid   (command_valid_q),
      .command_firing  (command_firing_q),
      .command_addr    (command_addr_q),
      .command_step    (command_step_q),
      .pending_coarse  (pending_coarse_q[j]),
      .pending_fine    (pending_fine_q[j]),
      .phase           (sample_phase_q),
      .difference_load (decode_phase_q[5]),
      .value_load      (decode_phase_q[6]),
      .sample          (adc_q[SAMPLE_W*j +: SAMPLE_W]),
      .value           (element_value[j])
    );
  end

  // ==========================================================================
  // Tile sum
  // ==========================================================================

  logic [CHANNELS*SUM_W-1:0] sum_q;
  logic                      sum_valid_q;

  for (genvar k = 0; k < CHANNELS; k++) begin : g_sum
    logic signed [SUM_W-1:0] lane;

    always_comb begin
      lane = '0;
      for (int j = 0; j < TILE_ELEMENTS; j++) begin
        lane = lane + SUM_W'(signed'(element_value[j][ELEM_W*k +: ELEM_W]));
      end
    end

    always_ff @(posedge clk) begin
      if (decode_phase_q[7]) begin
        sum_q[SUM_W*k +: SUM_W] <= lane;
      end
    end
  end

  // Valid through cycles 8 to 11
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sum_valid_q <= 1'b0;
    end else begin
      sum_valid_q <= |decode_phase_q[DECODE_CYCLES-1:7];
    end
  end

  assign sum_data  = sum_q;
  assign sum_valid = sum_valid_q;

  // ==========================================================================
  // Pass-through
  // ==========================================================================

  logic [PT_W-1:0] through_q;

  always_ff @(posedge clk) begin
    through_q <= {pt_in_parity, pt_in_valid, pt_in_tile, pt_in_data};
  end

  assign {pt_out_parity, pt_out_valid, pt_out_tile, pt_out_data} = through_q;

endmodule
