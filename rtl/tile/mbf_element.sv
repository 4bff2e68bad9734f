// ============================================================================
// mbf_element.sv
// Element bank, partial-sum update and delayed read
// ============================================================================

module mbf_element
  import mbf_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,

  // Command from the north register
  input  logic                       command_valid,
  input  logic [1:0]                 command_firing,
  input  logic [ADDR_W-1:0]          command_addr,
  input  logic                       command_step,
  input  logic [2:0]                 pending_coarse,
  input  logic [FINE_BITS-1:0]       pending_fine,

  // Sample timing
  input  logic [3:0]                 phase,
  input  logic                       difference_load,
  input  logic                       value_load,

  input  logic [SAMPLE_W-1:0]        sample,
  output logic [CHANNELS*ELEM_W-1:0] value
);

  // ==========================================================================
  // Delay code and sample context
  // ==========================================================================

  logic [2:0]           coarse_q;
  logic [FINE_BITS-1:0] fine_q;
  logic [1:0]           firing_q;
  logic [ADDR_W-1:0]    addr_q;
  logic                 step_q;

  always_ff @(posedge clk) begin
    if (command_valid && command_step) begin
      coarse_q <= pending_coarse;
      fine_q   <= pending_fine;
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid) begin
      firing_q <= command_firing;
      addr_q   <= command_addr;
      step_q   <= command_step;
    end
  end

  logic            decoding;
  logic [ADDR_W:0] near_addr;
  logic [ADDR_W:0] partner_addr;

  assign decoding     = firing_q == 2'd3;
  assign near_addr    = {1'b0, addr_q} - (ADDR_W + 1)'(coarse_q);
  assign partner_addr = near_addr - 1'b1;

  // ==========================================================================
  // Bank schedule
  // ==========================================================================

  // The macro samples slot n at edge n+1, so its inputs are set up in cycle
  // n. Slot 0 comes straight from the command register in cycle -1, which is
  // cycle 3 of the previous sample and free. Reads below address zero are
  // skipped, and the interpolator zeroes their words.
  logic [ADDR_W-1:0] bank_addr_next;
  logic              bank_read_next;
  logic              bank_write_next;
  logic [ADDR_W-1:0] bank_addr_q;
  logic              bank_enable_q;
  logic              bank_read_q;
  logic              bank_write_q;

  always_comb begin
    bank_addr_next  = bank_addr_q;
    bank_read_next  = 1'b0;
    bank_write_next = 1'b0;

    if (command_valid) begin
      bank_addr_next = command_addr;
      bank_read_next = command_firing != 2'd0;
    end else if (phase[0]) begin
      bank_addr_next = partner_addr[ADDR_W-1:0];
      bank_read_next = decoding && step_q && !partner_addr[ADDR_W];
    end else if (phase[1]) begin
      bank_addr_next  = addr_q;
      bank_write_next = 1'b1;
    end else if (phase[2]) begin
      bank_addr_next = near_addr[ADDR_W-1:0];
      bank_read_next = decoding && !near_addr[ADDR_W];
    end
  end

  always_ff @(posedge clk) begin
    bank_addr_q <= bank_addr_next;
  end

  // Enables are cleared through their D input, never by an asynchronous
  // clear, because a clear just after an edge breaks the macro hold time.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_enable_q <= 1'b0;
      bank_read_q   <= 1'b0;
      bank_write_q  <= 1'b0;
    end else begin
      bank_enable_q <= bank_read_next || bank_write_next;
      bank_read_q   <= bank_read_next;
      bank_write_q  <= bank_write_next;
    end
  end

  // ==========================================================================
  // Bank and read register
  // ==========================================================================

  logic [WORD_W-1:0] write_word;
  logic [WORD_W-1:0] read_data;
  logic [WORD_W-1:0] read_q;

  mbf_sram_1024x64 u_bank (
    .clk        (clk),
    .enable     (bank_enable_q),
    .write      (bank_write_q),
    .read       (bank_read_q),
    .address    (bank_addr_q),
    .write_data (write_word),
    .read_data  (read_data)
  );

  // Read data arrives late in the cycle, so it goes straight into a register
  // at the macro pins and nothing else loads the net.
  always_ff @(posedge clk) begin
    read_q <= read_data;
  end

  // ==========================================================================
  // Partial-sum update
  // ==========================================================================

  logic signed [PSUM_W-1:0] sample_wide;

  assign sample_wide = PSUM_W'(signed'(sample));

  for (genvar k = 0; k < CHANNELS; k++) begin : g_update
    logic                     minus;
    logic signed [PSUM_W-1:0] base;

    // H4[f][k] is negative when f & k has odd parity
    assign minus = ^(firing_q & 2'(k));
    assign base  = (firing_q == 2'd0) ? '0 : read_q[PSUM_W*k +: PSUM_W];

    assign write_word[PSUM_W*k +: PSUM_W] = minus ? base - sample_wide : base + sample_wide;
  end

  // ==========================================================================
  // Interpolation
  // ==========================================================================

  mbf_interpolator u_interpolator (
    .clk             (clk),
    .read_word       (read_q),
    .partner_load    (phase[3] && decoding && step_q),
    .partner_below   (partner_addr[ADDR_W]),
    .capture         (phase[3] && decoding),
    .near_below      (near_addr[ADDR_W]),
    .fine            (fine_q),
    .difference_load (difference_load),
    .value_load      (value_load),
    .value           (value)
  );

endmodule
