// ============================================================================
// vryheid_mbf_fourstate_tb.sv
// Known control outputs after reset from an unknown state
// ============================================================================

`timescale 1ns/1ps

module vryheid_mbf_fourstate_tb;

  localparam real CLK_PERIOD   = 9.708;
  localparam real PCLK_PERIOD  = 20.0;
  localparam real PCLK_OFFSET  = 3.1;
  localparam int  RESET_CYCLES = 16;
  localparam int  RUN_CYCLES   = 120;
  localparam int  PT_CYCLES    = 4;
  localparam int  REPORT_LIMIT = 10;

  // The core leaves reset two or three edges after rst_n rises and the
  // tiles one edge later. The APB side sees presetn rise within three edges.
  localparam int  CORE_EDGES   = 4;
  localparam int  APB_EDGES    = 3;

  // ==========================================================================
  // Die
  // ==========================================================================

  logic          clk          = 1'b0;
  logic          pclk         = 1'b0;
  logic          rst_n;
  logic          presetn;
  logic          trigger      = 1'b0;
  logic [191:0]  adc_data     = '0;
  logic          adc_strobe   = 1'b0;
  logic [31:0]   tx_code;
  logic          tx_fire;
  logic [63:0]   pt_in_data   = '0;
  logic [3:0]    pt_in_tile   = '0;
  logic          pt_in_valid  = 1'b0;
  logic          pt_in_parity = 1'b0;
  logic [63:0]   pt_out_data;
  logic [3:0]    pt_out_tile;
  logic          pt_out_valid;
  logic          pt_out_parity;
  logic [63:0]   beam_data;
  logic [3:0]    beam_tile;
  logic          beam_valid;
  logic          beam_parity;
  logic [11:0]   apb_paddr    = '0;
  logic          apb_psel     = 1'b0;
  logic          apb_penable  = 1'b0;
  logic          apb_pwrite   = 1'b0;
  logic [31:0]   apb_pwdata   = '0;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          scan_en      = 1'b0;
  logic          scan_mode    = 1'b0;
  logic [11:0]   scan_in      = '0;
  logic [11:0]   scan_out;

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

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(PCLK_OFFSET);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // ==========================================================================
  // Front end and pass-through bus
  // ==========================================================================

  // Inputs change at the falling edge, clear of the sampling edge
  int clk_cycle = 0;

  always @(negedge clk) begin
    clk_cycle    <= clk_cycle + 1;
    adc_strobe   <= (clk_cycle % 4) == 3;
    if ((clk_cycle % 4) == 3) begin
      for (int e = 0; e < 16; e++) begin
        adc_data[12*e +: 12] <= 12'($urandom);
      end
    end
    pt_in_data   <= {$urandom, $urandom};
    pt_in_tile   <= 4'($urandom);
    pt_in_valid  <= 1'($urandom);
    pt_in_parity <= 1'($urandom);
  end

  // ==========================================================================
  // Reset edge counts
  // ==========================================================================

  int core_low_edges  = 0;
  int core_high_edges = 0;
  int apb_high_edges  = 0;
  int clk_edges       = 0;

  always @(posedge clk) begin
    clk_edges       <= clk_edges + 1;
    core_low_edges  <= rst_n ? 0 : core_low_edges + 1;
    core_high_edges <= rst_n ? core_high_edges + 1 : 0;
  end

  always @(posedge pclk) begin
    apb_high_edges <= presetn ? apb_high_edges + 1 : 0;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  localparam int CHECKS       = 6;
  localparam int PT_KNOWN     = 0;
  localparam int PULSER_RESET = 1;
  localparam int BEAM_RESET   = 2;
  localparam int CORE_KNOWN   = 3;
  localparam int APB_RESET    = 4;
  localparam int APB_KNOWN    = 5;

  string check_name [CHECKS] = '{
    "pt_out_* known from edge 4",
    "tx_code, tx_fire 0 while rst_n is low",
    "beam_valid 0 from edge 4 of rst_n",
    "tx_code, tx_fire, beam_valid known",
    "apb_pready 0 while presetn is low",
    "apb_pready, apb_pslverr known"
  };

  int failures [CHECKS];
  int samples  [CHECKS];
  int reported = 0;

  task automatic judge(input int check, input bit good, input string values);
    samples[check]++;
    if (!good) begin
      failures[check]++;
      reported++;
      if (reported <= REPORT_LIMIT) begin
        $display("%t  %s: %s", $realtime, check_name[check], values);
      end
    end
  endtask

  // Unknown bits are found by reduction XOR. Icarus 13 can report a known
  // value as unknown from $isunknown inside a longer condition.

  // clk outputs, sampled mid-cycle
  always @(negedge clk) begin
    // The pass-through register has no reset and is known once the bus
    // has passed all four tiles.
    if (clk_edges >= PT_CYCLES) begin
      judge(PT_KNOWN, (^{pt_out_data, pt_out_tile, pt_out_valid, pt_out_parity}) !== 1'bx,
            $sformatf("%h %h %b %b", pt_out_data, pt_out_tile, pt_out_valid, pt_out_parity));
    end

    if (!rst_n) begin
      judge(PULSER_RESET, tx_code === '0 && tx_fire === 1'b0,
            $sformatf("tx_code %h, tx_fire %b", tx_code, tx_fire));
    end

    // Cleared from the third edge after the fall, or the fourth if the fall
    // misses setup
    if (!rst_n && core_low_edges >= 4) begin
      judge(BEAM_RESET, beam_valid === 1'b0, $sformatf("beam_valid %b", beam_valid));
    end

    if (rst_n && core_high_edges >= CORE_EDGES) begin
      judge(CORE_KNOWN, (^{tx_code, tx_fire, beam_valid}) !== 1'bx,
            $sformatf("tx_code %h, tx_fire %b, beam_valid %b", tx_code, tx_fire, beam_valid));
    end
  end

  // pclk outputs
  always @(negedge pclk) begin
    if (!presetn) begin
      judge(APB_RESET, apb_pready === 1'b0 && (^apb_pslverr) !== 1'bx,
            $sformatf("apb_pready %b, apb_pslverr %b", apb_pready, apb_pslverr));
    end

    if (presetn && apb_high_edges >= APB_EDGES) begin
      judge(APB_KNOWN, (^{apb_pready, apb_pslverr}) !== 1'bx,
            $sformatf("apb_pready %b, apb_pslverr %b", apb_pready, apb_pslverr));
    end
  end

  // ==========================================================================
  // Reset sequence
  // ==========================================================================

  // Both resets last the longer of 16 clk and 4 pclk cycles
  localparam real RESET_LENGTH = RESET_CYCLES * CLK_PERIOD;

  int total;

  initial begin
    $timeformat(-9, 3, " ns", 12);

    // Both together, from every register unknown
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(RESET_LENGTH);
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);

    // rst_n alone, away from the clock edges
    #(CLK_PERIOD / 3);
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);

    // presetn alone
    #(PCLK_PERIOD / 7);
    presetn = 1'b0;
    #(RESET_LENGTH);
    presetn = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);

    // Results
    total = 0;
    $display("");
    $display("check                                  samples  failures");
    for (int i = 0; i < CHECKS; i++) begin
      $display("%-37s  %7d  %8d", check_name[i], samples[i], failures[i]);
      total += failures[i];
      if (samples[i] == 0) begin
        total++;
      end
    end
    $display("");

    if (total == 0) begin
      $display("FOURSTATE PASS");
      $finish;
    end
    $display("FOURSTATE FAIL");
    $fatal(1, "%0d failures", total);
  end

endmodule
