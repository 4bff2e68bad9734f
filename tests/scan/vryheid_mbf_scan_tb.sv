// ============================================================================
// vryheid_mbf_scan_tb.sv
// Scan shift through every die chain
// ============================================================================

`timescale 1ns/1ps

module vryheid_mbf_scan_tb;

  localparam int  CHAINS     = 12;
  localparam int  MARGIN     = 256;
  localparam int  MAX_CYCLES = 4096;
  localparam real PERIOD     = 40.0;

  // ==========================================================================
  // Die
  // ==========================================================================

  logic                clk           = 1'b0;
  logic                pclk;
  logic                rst_n         = 1'b1;
  logic                presetn       = 1'b1;
  logic                trigger       = 1'b0;
  logic [191:0]        adc_data      = '0;
  logic                adc_strobe    = 1'b0;
  logic [31:0]         tx_code;
  logic                tx_fire;
  logic [63:0]         pt_in_data    = '0;
  logic [3:0]          pt_in_tile    = '0;
  logic                pt_in_valid   = 1'b0;
  logic                pt_in_parity  = 1'b0;
  logic [63:0]         pt_out_data;
  logic [3:0]          pt_out_tile;
  logic                pt_out_valid;
  logic                pt_out_parity;
  logic [63:0]         beam_data;
  logic [3:0]          beam_tile;
  logic                beam_valid;
  logic                beam_parity;
  logic [11:0]         apb_paddr     = '0;
  logic                apb_psel      = 1'b0;
  logic                apb_penable   = 1'b0;
  logic                apb_pwrite    = 1'b0;
  logic [31:0]         apb_pwdata    = '0;
  logic [31:0]         apb_prdata;
  logic                apb_pready;
  logic                apb_pslverr;
  logic                scan_en       = 1'b1;
  logic                scan_mode     = 1'b1;
  logic [CHAINS-1:0]   scan_in       = '0;
  logic [CHAINS-1:0]   scan_out;

  vryheid_mbf dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .trigger       (trigger),
    .adc_data      (adc_data),
    .adc_strobe    (adc_strobe),
    .tx_code       (tx_code),
    .tx_fire       (tx_fire),
    .pt_in_data    (pt_in_data),
    .pt_in_tile    (pt_in_tile),
    .pt_in_valid   (pt_in_valid),
    .pt_in_parity  (pt_in_parity),
    .pt_out_data   (pt_out_data),
    .pt_out_tile   (pt_out_tile),
    .pt_out_valid  (pt_out_valid),
    .pt_out_parity (pt_out_parity),
    .beam_data     (beam_data),
    .beam_tile     (beam_tile),
    .beam_valid    (beam_valid),
    .beam_parity   (beam_parity),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Both domains shift on one 25 MHz clock
  always #(PERIOD / 2) clk = ~clk;

  assign pclk = clk;

  // ==========================================================================
  // Pulser outputs
  // ==========================================================================

  // A cycle counts once, whether the output left 0 at its sample or only
  // between two samples.
  logic shifting      = 1'b0;
  logic pulser_moved  = 1'b0;
  int   pulser_cycles = 0;

  always @(tx_code or tx_fire) begin
    if (shifting && (tx_code !== '0 || tx_fire !== 1'b0)) begin
      pulser_moved = 1'b1;
    end
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  logic [MAX_CYCLES-1:0] sent     [CHAINS];
  logic [MAX_CYCLES-1:0] received [CHAINS];
  int                    expected [CHAINS];
  int                    measured [CHAINS];
  logic [31:0]           pattern  [CHAINS];

  int    cycles;
  int    failures;
  string chains_file;
  string length;

  initial begin
    int file;
    int chain;
    int flops;

    $timeformat(-9, 3, " ns", 12);

    // Traced chain lengths
    if (!$value$plusargs("chains=%s", chains_file)) begin
      $fatal(1, "no +chains file");
    end
    file = $fopen(chains_file, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", chains_file);
    end
    for (int i = 0; i < CHAINS; i++) begin
      expected[i] = -1;
    end
    while ($fscanf(file, "%d %d", chain, flops) == 2) begin
      expected[chain] = flops;
    end
    $fclose(file);

    cycles = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (expected[i] < 1) begin
        $fatal(1, "no length for chain %0d in %s", i, chains_file);
      end
      cycles = (expected[i] > cycles) ? expected[i] : cycles;
    end
    cycles = cycles + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "%0d shift cycles exceed the record of %0d", cycles, MAX_CYCLES);
    end

    // One xorshift sequence a chain, so that crossed chains show
    for (int i = 0; i < CHAINS; i++) begin
      pattern[i] = 32'h9e3779b9 * (i + 1);
    end

    // Sample each output before the next bit goes in
    @(posedge clk);
    shifting = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (pulser_moved || tx_code !== '0 || tx_fire !== 1'b0) begin
        pulser_cycles++;
        if (pulser_cycles <= 5) begin
          $display("%t  tx_code %h, tx_fire %b during shift", $realtime, tx_code, tx_fire);
        end
      end
      pulser_moved = 1'b0;

      for (int i = 0; i < CHAINS; i++) begin
        received[i][cycle] = scan_out[i];
        pattern[i]         = pattern[i] ^ (pattern[i] << 13);
        pattern[i]         = pattern[i] ^ (pattern[i] >> 17);
        pattern[i]         = pattern[i] ^ (pattern[i] << 5);
        sent[i][cycle]     = pattern[i][0];
        scan_in[i]         = pattern[i][0];
      end
    end
    shifting = 1'b0;

    // The length is the one delay at which the output repeats the input
    // over every remaining cycle.
    failures = 0;
    $display("");
    $display("chain  flip-flops  measured  result");
    for (int i = 0; i < CHAINS; i++) begin
      measured[i] = -1;
      for (int delay = 1; delay <= cycles - MARGIN && measured[i] < 0; delay++) begin
        bit match;
        match = 1'b1;
        for (int cycle = delay; cycle < cycles && match; cycle++) begin
          match = (received[i][cycle] === sent[i][cycle-delay]);
        end
        if (match) begin
          measured[i] = delay;
        end
      end
      if (measured[i] != expected[i]) begin
        failures++;
      end
      length = "none";
      if (measured[i] >= 0) begin
        length = $sformatf("%0d", measured[i]);
      end
      $display("%5d  %10d  %8s  %s", i, expected[i], length,
               measured[i] == expected[i] ? "pass" : "FAIL");
    end

    $display("");
    if (pulser_cycles == 0) begin
      $display("tx_code and tx_fire at 0 in all %0d shift cycles: pass", cycles);
    end else begin
      $display("tx_code and tx_fire away from 0 in %0d of %0d shift cycles: FAIL", pulser_cycles, cycles);
      failures++;
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
      $finish;
    end
    $display("SCAN SHIFT FAIL");
    $fatal(1, "%0d failures", failures);
  end

endmodule
