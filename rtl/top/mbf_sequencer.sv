// ============================================================================
// mbf_sequencer.sv
// Firing sequencer, sample commands and pulse
// ============================================================================

module mbf_sequencer
  import mbf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  trigger,
  input  logic                  strobe,

  // Configuration registers
  input  logic [7:0]            pulse_cycles,
  input  logic [7:0]            zone_delay,
  input  logic [2*ELEMENTS-1:0] groups,
  input  logic [ELEMENTS-1:0]   mask,
  input  logic [3:0]            tile_number,

  // Sample command and pulse, to the stations
  output logic                  cmd_sample,
  output logic [1:0]            cmd_firing,
  output logic [ADDR_W-1:0]     cmd_addr,
  output logic                  cmd_step,
  output logic [2*ELEMENTS-1:0] cmd_tx_code,
  output logic                  fire,

  // Output stream
  output logic                  word_capture,
  output logic [3:0]            word_tile,

  // Group control and status
  output logic                  group_start,
  output logic                  idle,
  output logic                  busy,
  output logic [1:0]            firing,
  output logic                  silent,
  output logic                  overrun_set,
  output logic                  strobe_error_set
);

  // ==========================================================================
  // Trigger
  // ==========================================================================

  logic       trigger_sync;
  logic       trigger_prev_q;
  logic       trigger_rise;
  logic       trigger_ignored;
  logic       trigger_accept;
  logic [1:0] busy_history_q;

  mbf_sync u_trigger_sync (
    .clk      (clk),
    .async_in (trigger),
    .sync_out (trigger_sync)
  );

  // A trigger held high through the reset is not a rise
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trigger_prev_q <= 1'b1;
    end else begin
      trigger_prev_q <= trigger_sync;
    end
  end

  // Keep the busy state for the two synchronizer cycles, because a trigger
  // that rises at the pin in the last cycles of a firing is an overrun.
  assign trigger_rise    = trigger_sync & ~trigger_prev_q;
  assign trigger_ignored = busy | busy_history_q[1];
  assign trigger_accept  = trigger_rise & ~trigger_ignored;
  assign overrun_set     = trigger_rise & trigger_ignored;

  // ==========================================================================
  // Working registers
  // ==========================================================================

  logic [7:0]            work_pulse_q;
  logic [7:0]            work_zone_q;
  logic [2*ELEMENTS-1:0] work_groups_q;
  logic [ELEMENTS-1:0]   work_mask_q;
  logic [3:0]            work_tile_q;

  always_ff @(posedge clk) begin
    if (group_start) begin
      work_pulse_q  <= pulse_cycles;
      work_zone_q   <= zone_delay;
      work_groups_q <= groups;
      work_mask_q   <= mask;
      work_tile_q   <= tile_number;
    end
  end

  // ==========================================================================
  // Firing state
  // ==========================================================================

  logic [1:0]          phase;
  logic [1:0]          phase_next;
  logic                strobe_mismatch;
  logic                phase_known;
  logic                pending_q;
  logic                active_q;
  logic                first_cycle_q;
  logic [1:0]          firing_q;
  logic                abandon_q;
  logic signed [11:0]  next_sample_q;
  logic                start_next_q;
  logic                group_start_q;
  logic                start_soon;
  logic                zone_end;
  logic [7:0]          zone_for_firing;

  mbf_strobe_tracker u_tracker (
    .clk        (clk),
    .rst_n      (rst_n),
    .strobe     (strobe),
    .busy       (busy),
    .active     (active_q),
    .phase      (phase),
    .phase_next (phase_next),
    .known      (phase_known),
    .mismatch   (strobe_mismatch)
  );

  assign strobe_error_set = strobe_mismatch;

  // The start is decided one cycle ahead from the next phase, because the
  // group start loads about 250 working bits and must leave a register.
  assign start_soon  = (pending_q | trigger_accept) & phase_known & (phase_next == 2'd3);
  assign group_start = group_start_q;
  assign zone_end    = active_q & (phase == 2'd3) & (next_sample_q == 12'sd1024);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q      <= 1'b0;
      active_q       <= 1'b0;
      first_cycle_q  <= 1'b0;
      start_next_q   <= 1'b0;
      group_start_q  <= 1'b0;
      firing_q       <= 2'd0;
      abandon_q      <= 1'b0;
      busy_history_q <= 2'b00;
    end else begin
      start_next_q   <= start_soon;
      group_start_q  <= start_soon & (firing_q == 2'd0);
      first_cycle_q  <= start_next_q;
      busy_history_q <= {busy_history_q[0], busy | trigger_accept};

      if (trigger_accept) begin
        pending_q <= 1'b1;
      end else if (start_next_q) begin
        pending_q <= 1'b0;
      end

      if (start_next_q) begin
        active_q <= 1'b1;
      end else if (zone_end) begin
        active_q <= 1'b0;
      end

      if (zone_end) begin
        firing_q <= firing_q + 2'd1;
      end

      if (strobe_mismatch) begin
        abandon_q <= 1'b1;
      end else if (group_start) begin
        abandon_q <= 1'b0;
      end
    end
  end

  // Zone address of the next command, from 1 - Z up to 1024 at the end
  assign zone_for_firing = group_start ? zone_delay : work_zone_q;

  always_ff @(posedge clk) begin
    if (start_next_q) begin
      next_sample_q <= 12'sd1 - $signed({4'd0, zone_for_firing});
    end else if (active_q && phase == 2'd3) begin
      next_sample_q <= next_sample_q + 12'sd1;
    end
  end

  assign busy   = pending_q | active_q;
  assign idle   = ~busy & (firing_q == 2'd0);
  assign firing = firing_q;
  assign silent = abandon_q;

  // ==========================================================================
  // Pulse
  // ==========================================================================

  logic [2*ELEMENTS-1:0] element_code;
  logic [7:0]            pulse_left_q;
  logic                  fire_q;
  logic                  fire_next;
  logic [2*ELEMENTS-1:0] tx_code_q;

  // Polarity of H4[f][k] is the parity of f & k
  always_comb begin
    for (int e = 0; e < ELEMENTS; e++) begin
      if (work_mask_q[e]) begin
        element_code[2*e +: 2] = 2'b00;
      end else if (^(firing_q & work_groups_q[2*e +: 2])) begin
        element_code[2*e +: 2] = 2'b10;
      end else begin
        element_code[2*e +: 2] = 2'b01;
      end
    end
  end

  always_comb begin
    if (first_cycle_q) begin
      fire_next = (work_pulse_q != 8'd0) & ~abandon_q & ~strobe_mismatch;
    end else begin
      fire_next = fire_q & (pulse_left_q != 8'd0) & ~strobe_mismatch;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fire_q    <= 1'b0;
      tx_code_q <= '0;
    end else begin
      fire_q    <= fire_next;
      tx_code_q <= fire_next ? element_code : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (first_cycle_q) begin
      pulse_left_q <= work_pulse_q - 8'd1;
    end else if (fire_q) begin
      pulse_left_q <= pulse_left_q - 8'd1;
    end
  end

  assign fire        = fire_q;
  assign cmd_tx_code = tx_code_q;

  // ==========================================================================
  // Sample commands
  // ==========================================================================

  logic              issue;
  logic              cmd_sample_q;
  logic [1:0]        cmd_firing_q;
  logic [ADDR_W-1:0] cmd_addr_q;
  logic              cmd_step_q;

  assign issue = active_q & (phase == 2'd0) & (next_sample_q[11:10] == 2'b00)
               & ~abandon_q & ~strobe_mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_sample_q <= 1'b0;
    end else begin
      cmd_sample_q <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      cmd_firing_q <= firing_q;
      cmd_addr_q   <= next_sample_q[ADDR_W-1:0];
      cmd_step_q   <= (next_sample_q[3:0] == 4'd0);
    end
  end

  assign cmd_sample = cmd_sample_q;
  assign cmd_firing = cmd_firing_q;
  assign cmd_addr   = cmd_addr_q;
  assign cmd_step   = cmd_step_q;

  // ==========================================================================
  // Word capture
  // ==========================================================================

  // Bit i is set in cycle S - 2 + i for the firing 3 sample of strobe cycle
  // S, and the last bit makes station 0 take the tile sum in cycle S + 8.
  // The word is dropped in cycle S + 5, the only cycle in which abandon_q is
  // set exactly when the first bad strobe came in cycle S + 3 or earlier.
  localparam int CAPTURE_STAGES = 11;
  localparam int DROP_STAGE     = 7;

  logic [CAPTURE_STAGES-1:0] capture_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_q <= '0;
    end else begin
      for (int i = CAPTURE_STAGES - 1; i > 0; i--) begin
        capture_q[i] <= capture_q[i-1];
      end
      capture_q[DROP_STAGE+1] <= capture_q[DROP_STAGE] & ~abandon_q;
      capture_q[0]            <= cmd_sample_q & (cmd_firing_q == 2'd3);
    end
  end

  assign word_capture = capture_q[CAPTURE_STAGES-1];

  // Take the tile number over when firing 3 begins, because the last words
  // of a group can leave after the next group has started.
  logic [3:0] word_tile_q;

  always_ff @(posedge clk) begin
    if (first_cycle_q && firing_q == 2'd3) begin
      word_tile_q <= work_tile_q;
    end
  end

  assign word_tile = word_tile_q;

endmodule
