// ============================================================================
// vryheid_mbf.sv
// Micro-beamformer top with four element tiles
// ============================================================================

module vryheid_mbf
  import mbf_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           pclk,
  input  logic                           presetn,
  input  logic                           trigger,

  // Front end
  input  logic [SAMPLE_W*ELEMENTS-1:0]   adc_data,
  input  logic                           adc_strobe,
  output logic [2*ELEMENTS-1:0]          tx_code,
  output logic                           tx_fire,

  // Pass-through bus
  input  logic [WORD_W-1:0]              pt_in_data,
  input  logic [3:0]                     pt_in_tile,
  input  logic                           pt_in_valid,
  input  logic                           pt_in_parity,
  output logic [WORD_W-1:0]              pt_out_data,
  output logic [3:0]                     pt_out_tile,
  output logic                           pt_out_valid,
  output logic                           pt_out_parity,

  // Output stream
  output logic [WORD_W-1:0]              beam_data,
  output logic [3:0]                     beam_tile,
  output logic                           beam_valid,
  output logic                           beam_parity,

  // APB3
  input  logic [11:0]                    apb_paddr,
  input  logic                           apb_psel,
  input  logic                           apb_penable,
  input  logic                           apb_pwrite,
  input  logic [31:0]                    apb_pwdata,
  output logic [31:0]                    apb_prdata,
  output logic                           apb_pready,
  output logic                           apb_pslverr,

  // Scan
  input  logic                           scan_en,
  input  logic                           scan_mode,
  input  logic [TOP_CHAINS-1:0]          scan_in,
  output logic [TOP_CHAINS-1:0]          scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic apb_rst_n;

  mbf_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_core_reset (
    .clk          (clk),
    .scan_mode    (scan_mode),
    .reset_pin_n  (rst_n),
    .reset_n      (core_rst_n)
  );

  mbf_reset_sync #(
    .ASYNC_ASSERT (1'b1)
  ) u_apb_reset (
    .clk          (pclk),
    .scan_mode    (scan_mode),
    .reset_pin_n  (presetn),
    .reset_n      (apb_rst_n)
  );

  // ==========================================================================
  // APB
  // ==========================================================================

  logic        apb_req;
  logic [11:0] apb_req_addr;
  logic [31:0] apb_req_wdata;
  logic        apb_req_write;
  logic        apb_ack;
  logic [31:0] apb_ack_rdata;
  logic        apb_ack_error;

  mbf_apb_slave u_apb_slave (
    .pclk         (pclk),
    .presetn      (apb_rst_n),
    .core_rst_n   (rst_n),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .req          (apb_req),
    .req_addr     (apb_req_addr),
    .req_wdata    (apb_req_wdata),
    .req_write    (apb_req_write),
    .ack          (apb_ack),
    .ack_rdata    (apb_ack_rdata),
    .ack_error    (apb_ack_error)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [7:0]            pulse_cycles;
  logic [7:0]            zone_delay;
  logic [2*ELEMENTS-1:0] groups;
  logic [ELEMENTS-1:0]   mask;
  logic [3:0]            tile_number;
  logic [8*ELEMENTS-1:0] trims;
  logic                  swap_request;
  logic                  busy;
  logic [1:0]            firing;
  logic                  swap_pending;
  logic                  active_bank;
  logic                  silent;
  logic                  overrun_set;
  logic                  strobe_error_set;
  logic                  shadow_req;
  logic                  shadow_write;
  logic [7:0]            shadow_addr;
  logic [31:0]           shadow_wdata;
  logic [31:0]           shadow_rdata;

  mbf_registers u_registers (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .apb_req          (apb_req),
    .apb_addr         (apb_req_addr),
    .apb_wdata        (apb_req_wdata),
    .apb_write        (apb_req_write),
    .apb_ack          (apb_ack),
    .apb_rdata        (apb_ack_rdata),
    .apb_error        (apb_ack_error),
    .pulse_cycles     (pulse_cycles),
    .zone_delay       (zone_delay),
    .groups           (groups),
    .mask             (mask),
    .tile_number      (tile_number),
    .trims            (trims),
    .swap_request     (swap_request),
    .busy             (busy),
    .firing           (firing),
    .swap_pending     (swap_pending),
    .active_bank      (active_bank),
    .silent           (silent),
    .overrun_set      (overrun_set),
    .strobe_error_set (strobe_error_set),
    .shadow_req       (shadow_req),
    .shadow_write     (shadow_write),
    .shadow_addr      (shadow_addr),
    .shadow_wdata     (shadow_wdata),
    .shadow_rdata     (shadow_rdata)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  // The strobe register sits in the south margin row beside the pin
  logic strobe_q;

  always_ff @(posedge clk) begin
    strobe_q <= adc_strobe;
  end

  logic                  cmd_sample;
  logic [1:0]            cmd_firing;
  logic [ADDR_W-1:0]     cmd_addr;
  logic                  cmd_step;
  logic [2*ELEMENTS-1:0] cmd_tx_code;
  logic                  fire;
  logic                  word_capture;
  logic [3:0]            word_tile;
  logic                  group_start;
  logic                  idle;

  mbf_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .trigger          (trigger),
    .strobe           (strobe_q),
    .pulse_cycles     (pulse_cycles),
    .zone_delay       (zone_delay),
    .groups           (groups),
    .mask             (mask),
    .tile_number      (tile_number),
    .cmd_sample       (cmd_sample),
    .cmd_firing       (cmd_firing),
    .cmd_addr         (cmd_addr),
    .cmd_step         (cmd_step),
    .cmd_tx_code      (cmd_tx_code),
    .fire             (fire),
    .word_capture     (word_capture),
    .word_tile        (word_tile),
    .group_start      (group_start),
    .idle             (idle),
    .busy             (busy),
    .firing           (firing),
    .silent           (silent),
    .overrun_set      (overrun_set),
    .strobe_error_set (strobe_error_set)
  );

  // ==========================================================================
  // Delay profile
  // ==========================================================================

  logic [8*TILE_ELEMENTS-1:0] code_word;
  logic [TILES-1:0]           code_load;

  mbf_profile u_profile (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .swap_request (swap_request),
    .group_start  (group_start),
    .idle         (idle),
    .swap_pending (swap_pending),
    .active_bank  (active_bank),
    .trims        (trims),
    .step_start   (cmd_sample & cmd_step),
    .step_index   (cmd_addr[ADDR_W-1:4]),
    .code_word    (code_word),
    .code_load    (code_load),
    .shadow_req   (shadow_req),
    .shadow_write (shadow_write),
    .shadow_addr  (shadow_addr),
    .shadow_wdata (shadow_wdata),
    .shadow_rdata (shadow_rdata)
  );

  // ==========================================================================
  // Stations and tiles
  // ==========================================================================

  logic                              seq_sample  [TILES];
  logic [1:0]                        seq_firing  [TILES];
  logic [ADDR_W-1:0]                 seq_addr    [TILES];
  logic                              seq_step    [TILES];
  logic [2*TILE_ELEMENTS-1:0]        seq_tx_code [TILES];
  logic [8*TILE_ELEMENTS-1:0]        dly_code    [TILES];
  logic                              dly_load    [TILES];
  logic [CHANNELS*SUM_W-1:0]         sum_data    [TILES];
  logic                              sum_valid   [TILES];
  logic [CHANNELS*BLOCK_W-1:0]       chain_sum   [TILES+1];
  logic                              chain_valid [TILES+1];
  logic [2*ELEMENTS-1:0]             tile_tx_code;
  logic [WORD_W-1:0]                 pt_data     [TILES+1];
  logic [3:0]                        pt_tile     [TILES+1];
  logic                              pt_valid    [TILES+1];
  logic                              pt_parity   [TILES+1];

  assign chain_sum[0]   = '0;
  assign chain_valid[0] = word_capture;

  mbf_station u_station0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .cmd_sample  (cmd_sample),
    .cmd_firing  (cmd_firing),
    .cmd_addr    (cmd_addr),
    .cmd_step    (cmd_step),
    .cmd_tx_code (cmd_tx_code[7:0]),
    .code_word   (code_word),
    .code_load   (code_load[0]),
    .seq_sample  (seq_sample[0]),
    .seq_firing  (seq_firing[0]),
    .seq_addr    (seq_addr[0]),
    .seq_step    (seq_step[0]),
    .seq_tx_code (seq_tx_code[0]),
    .dly_code    (dly_code[0]),
    .dly_load    (dly_load[0]),
    .tile_sum    (sum_data[0]),
    .tile_valid  (sum_valid[0]),
    .chain_sum   (chain_sum[0]),
    .chain_valid (chain_valid[0]),
    .stage_sum   (chain_sum[1]),
    .stage_valid (chain_valid[1])
  );

  mbf_station u_station1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .cmd_sample  (cmd_sample),
    .cmd_firing  (cmd_firing),
    .cmd_addr    (cmd_addr),
    .cmd_step    (cmd_step),
    .cmd_tx_code (cmd_tx_code[15:8]),
    .code_word   (code_word),
    .code_load   (code_load[1]),
    .seq_sample  (seq_sample[1]),
    .seq_firing  (seq_firing[1]),
    .seq_addr    (seq_addr[1]),
    .seq_step    (seq_step[1]),
    .seq_tx_code (seq_tx_code[1]),
    .dly_code    (dly_code[1]),
    .dly_load    (dly_load[1]),
    .tile_sum    (sum_data[1]),
    .tile_valid  (sum_valid[1]),
    .chain_sum   (chain_sum[1]),
    .chain_valid (chain_valid[1]),
    .stage_sum   (chain_sum[2]),
    .stage_valid (chain_valid[2])
  );

  mbf_station u_station2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .cmd_sample  (cmd_sample),
    .cmd_firing  (cmd_firing),
    .cmd_addr    (cmd_addr),
    .cmd_step    (cmd_step),
    .cmd_tx_code (cmd_tx_code[23:16]),
    .code_word   (code_word),
    .code_load   (code_load[2]),
    .seq_sample  (seq_sample[2]),
    .seq_firing  (seq_firing[2]),
    .seq_addr    (seq_addr[2]),
    .seq_step    (seq_step[2]),
    .seq_tx_code (seq_tx_code[2]),
    .dly_code    (dly_code[2]),
    .dly_load    (dly_load[2]),
    .tile_sum    (sum_data[2]),
    .tile_valid  (sum_valid[2]),
    .chain_sum   (chain_sum[2]),
    .chain_valid (chain_valid[2]),
    .stage_sum   (chain_sum[3]),
    .stage_valid (chain_valid[3])
  );

  mbf_station u_station3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .cmd_sample  (cmd_sample),
    .cmd_firing  (cmd_firing),
    .cmd_addr    (cmd_addr),
    .cmd_step    (cmd_step),
    .cmd_tx_code (cmd_tx_code[31:24]),
    .code_word   (code_word),
    .code_load   (code_load[3]),
    .seq_sample  (seq_sample[3]),
    .seq_firing  (seq_firing[3]),
    .seq_addr    (seq_addr[3]),
    .seq_step    (seq_step[3]),
    .seq_tx_code (seq_tx_code[3]),
    .dly_code    (dly_code[3]),
    .dly_load    (dly_load[3]),
    .tile_sum    (sum_data[3]),
    .tile_valid  (sum_valid[3]),
    .chain_sum   (chain_sum[3]),
    .chain_valid (chain_valid[3]),
    .stage_sum   (chain_sum[4]),
    .stage_valid (chain_valid[4])
  );

  assign pt_data[0]   = pt_in_data;
  assign pt_tile[0]   = pt_in_tile;
  assign pt_valid[0]  = pt_in_valid;
  assign pt_parity[0] = pt_in_parity;

  mbf_tile u_tile0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[1:0]),
    .scan_out      (scan_out[1:0]),
    .seq_sample    (seq_sample[0]),
    .seq_firing    (seq_firing[0]),
    .seq_addr      (seq_addr[0]),
    .seq_step      (seq_step[0]),
    .seq_tx_code   (seq_tx_code[0]),
    .dly_code      (dly_code[0]),
    .dly_load      (dly_load[0]),
    .sum_data      (sum_data[0]),
    .sum_valid     (sum_valid[0]),
    .adc_data      (adc_data[47:0]),
    .tx_code       (tile_tx_code[7:0]),
    .pt_in_data    (pt_data[0]),
    .pt_in_tile    (pt_tile[0]),
    .pt_in_valid   (pt_valid[0]),
    .pt_in_parity  (pt_parity[0]),
    .pt_out_data   (pt_data[1]),
    .pt_out_tile   (pt_tile[1]),
    .pt_out_valid  (pt_valid[1]),
    .pt_out_parity (pt_parity[1])
  );

  mbf_tile u_tile1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[3:2]),
    .scan_out      (scan_out[3:2]),
    .seq_sample    (seq_sample[1]),
    .seq_firing    (seq_firing[1]),
    .seq_addr      (seq_addr[1]),
    .seq_step      (seq_step[1]),
    .seq_tx_code   (seq_tx_code[1]),
    .dly_code      (dly_code[1]),
    .dly_load      (dly_load[1]),
    .sum_data      (sum_data[1]),
    .sum_valid     (sum_valid[1]),
    .adc_data      (adc_data[95:48]),
    .tx_code       (tile_tx_code[15:8]),
    .pt_in_data    (pt_data[1]),
    .pt_in_tile    (pt_tile[1]),
    .pt_in_valid   (pt_valid[1]),
    .pt_in_parity  (pt_parity[1]),
    .pt_out_data   (pt_data[2]),
    .pt_out_tile   (pt_tile[2]),
    .pt_out_valid  (pt_valid[2]),
    .pt_out_parity (pt_parity[2])
  );

  mbf_tile u_tile2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[5:4]),
    .scan_out      (scan_out[5:4]),
    .seq_sample    (seq_sample[2]),
    .seq_firing    (seq_firing[2]),
    .seq_addr      (seq_addr[2]),
    .seq_step      (seq_step[2]),
    .seq_tx_code   (seq_tx_code[2]),
    .dly_code      (dly_code[2]),
    .dly_load      (dly_load[2]),
    .sum_data      (sum_data[2]),
    .sum_valid     (sum_valid[2]),
    .adc_data      (adc_data[143:96]),
    .tx_code       (tile_tx_code[23:16]),
    .pt_in_data    (pt_data[2]),
    .pt_in_tile    (pt_tile[2]),
    .pt_in_valid   (pt_valid[2]),
    .pt_in_parity  (pt_parity[2]),
    .pt_out_data   (pt_data[3]),
    .pt_out_tile   (pt_tile[3]),
    .pt_out_valid  (pt_valid[3]),
    .pt_out_parity (pt_parity[3])
  );

  mbf_tile u_tile3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[7:6]),
    .scan_out      (scan_out[7:6]),
    .seq_sample    (seq_sample[3]),
    .seq_firing    (seq_firing[3]),
    .seq_addr      (seq_addr[3]),
    .seq_step      (seq_step[3]),
    .seq_tx_code   (seq_tx_code[3]),
    .dly_code      (dly_code[3]),
    .dly_load      (dly_load[3]),
    .sum_data      (sum_data[3]),
    .sum_valid     (sum_valid[3]),
    .adc_data      (adc_data[191:144]),
    .tx_code       (tile_tx_code[31:24]),
    .pt_in_data    (pt_data[3]),
    .pt_in_tile    (pt_tile[3]),
    .pt_in_valid   (pt_valid[3]),
    .pt_in_parity  (pt_parity[3]),
    .pt_out_data   (pt_data[4]),
    .pt_out_tile   (pt_tile[4]),
    .pt_out_valid  (pt_valid[4]),
    .pt_out_parity (pt_parity[4])
  );

  assign pt_out_data   = pt_data[4];
  assign pt_out_tile   = pt_tile[4];
  assign pt_out_valid  = pt_valid[4];
  assign pt_out_parity = pt_parity[4];

  // ==========================================================================
  // Output stream
  // ==========================================================================

  mbf_output u_output (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .block_sum   (chain_sum[TILES]),
    .block_valid (chain_valid[TILES]),
    .word_tile   (word_tile),
    .beam_data   (beam_data),
    .beam_tile   (beam_tile),
    .beam_valid  (beam_valid),
    .beam_parity (beam_parity)
  );

  // ==========================================================================
  // Pulser outputs
  // ==========================================================================

  // North strip and south margin registers
  logic fire_north_q;
  logic fire_south_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fire_north_q <= 1'b0;
      fire_south_q <= 1'b0;
    end else begin
      fire_north_q <= fire;
      fire_south_q <= fire_north_q;
    end
  end

  // Gate the pulser outputs with the rst_n pin after the last register to
  // stop the pulsers at once without an asynchronous clear.
  assign tx_code = tile_tx_code & {2*ELEMENTS{rst_n}};
  assign tx_fire = fire_south_q & rst_n & ~scan_mode;

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The top chains are stitched in the flow
  /* verilator lint_off UNUSEDSIGNAL */
  logic scan_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_unused                             = ^scan_in[TOP_CHAINS-1:TILES*TILE_CHAINS];
  assign scan_out[TOP_CHAINS-1:TILES*TILE_CHAINS] = '0;

endmodule
