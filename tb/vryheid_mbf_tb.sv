// ============================================================================
// vryheid_mbf_tb.sv
// Self-checking top-level testbench of vryheid_mbf
// ============================================================================

`timescale 1ns / 1ps

module vryheid_mbf_tb;

  import mbf_tb_pkg::*;

  // ==========================================================================
  // Clocks and run state
  // ==========================================================================

  localparam int  SCRIPT_DEPTH = 4096;
  localparam int  WORD_DEPTH   = 8192;
  localparam int  ERROR_LIMIT  = 25;
  localparam real PCLK_NS      = 20.0;
  localparam real PCLK_START   = 3.1;

  real    clk_ns    = 9.708;
  real    reset_ns  = 160.0;
  longint cycle     = 0;
  longint pcycle    = 0;
  longint watchdog  = 2000000;
  string  test_name = "workload";
  int     errors    = 0;
  bit     checks_on = 1'b0;

  logic clk  = 1'b0;
  logic pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_ns));
    forever #(clk_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(PCLK_START);
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge pclk) pcycle <= pcycle + 1;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         rst_n        = 1'b0;
  logic         presetn      = 1'b0;
  logic         trigger      = 1'b0;
  logic [191:0] adc_data     = '0;
  logic         adc_strobe   = 1'b0;
  logic [31:0]  tx_code;
  logic         tx_fire;
  logic [63:0]  pt_in_data   = '0;
  logic [3:0]   pt_in_tile   = '0;
  logic         pt_in_valid  = 1'b0;
  logic         pt_in_parity = 1'b0;
  logic [63:0]  pt_out_data;
  logic [3:0]   pt_out_tile;
  logic         pt_out_valid;
  logic         pt_out_parity;
  logic [63:0]  beam_data;
  logic [3:0]   beam_tile;
  logic         beam_valid;
  logic         beam_parity;
  logic [11:0]  apb_paddr    = '0;
  logic         apb_psel     = 1'b0;
  logic         apb_penable  = 1'b0;
  logic         apb_pwrite   = 1'b0;
  logic [31:0]  apb_pwdata   = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en      = 1'b0;
  logic         scan_mode    = 1'b0;
  logic [11:0]  scan_in      = '0;
  logic [11:0]  scan_out;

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

  // ==========================================================================
  // Monitors
  // ==========================================================================

  int passthrough_errors;
  int passthrough_min;
  int passthrough_max;

  mbf_passthrough_monitor u_passthrough (
    .clk         (clk),
    .enable      (cycle >= 8),
    .bus_in      ({pt_in_data, pt_in_tile, pt_in_valid, pt_in_parity}),
    .bus_out     ({pt_out_data, pt_out_tile, pt_out_valid, pt_out_parity}),
    .errors      (passthrough_errors),
    .latency_min (passthrough_min),
    .latency_max (passthrough_max)
  );

  mbf_pulse_monitor u_pulse (
    .clk     (clk),
    .tx_code (tx_code),
    .tx_fire (tx_fire)
  );

  // ==========================================================================
  // Verdict
  // ==========================================================================

  bit figures_required   = 1'b0;
  int word_interval_max  = -1;
  int decode_latency_max = -1;
  int crossings_done     = 0;
  int crossings_dropped  = 0;
  int crossings_cut      = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  task automatic finish_run();
    errors += passthrough_errors;
    if (passthrough_max >= 0) begin
      $display("FIGURE passthrough_cycles_max %0d", passthrough_max);
      $display("FIGURE passthrough_cycles_min %0d", passthrough_min);
    end
    if (word_interval_max >= 0) begin
      $display("FIGURE word_interval_cycles %0d", word_interval_max);
    end
    if (decode_latency_max >= 0) begin
      $display("FIGURE decode_latency_cycles %0d", decode_latency_max);
    end
    if (crossings_done + crossings_dropped > 0) begin
      $display("crossed writes: %0d done, %0d dropped, %0d cut off on the bus", crossings_done,
               crossings_dropped, crossings_cut);
    end
    if (figures_required && (word_interval_max < 0 || decode_latency_max < 0 || passthrough_max < 0)) begin
      fail("the run measured fewer than its four figures");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    end
    $finish;
  endtask

  // ==========================================================================
  // Script and expected words
  // ==========================================================================

  logic [255:0] script [SCRIPT_DEPTH];
  logic [71:0]  expected_words [WORD_DEPTH];
  logic [31:0]  seed;
  int           script_length;
  int           word_count;

  function automatic logic [31:0] field(input logic [255:0] entry, input int index);
    return entry[255 - 32 * index -: 32];
  endfunction

  function automatic longint signed16(input logic [15:0] value);
    return longint'($signed(value));
  endfunction

  // ==========================================================================
  // Firing state
  // ==========================================================================

  bit          firing_live     = 1'b0;
  longint      firing_c0       = 0;
  longint      firing_last     = 0;
  int          firing_zone     = 1;
  int          firing_pulse    = 0;
  int          firing_index    = 0;
  int          firing_group    = 0;
  int          firing_mode     = 0;
  bit          firing_silent   = 1'b0;
  logic [31:0] firing_code     = '0;
  int          fault_kind      = FAULT_NONE;
  bit          fault_rephase   = 1'b0;
  longint      fault_at        = 0;
  bit          have_firing     = 1'b0;
  longint      latest_c0       = 0;
  longint      latest_last     = 0;
  longint      trigger_fall    = -10;
  int          strobe_phase    = 0;
  longint      strobes_from    = 0;
  int          shift_request   = 0;

  function automatic int modulo4(input longint value);
    return int'(((value % 4) + 4) % 4);
  endfunction

  // ==========================================================================
  // Expected words
  // ==========================================================================

  typedef struct packed {
    logic [63:0] due;
    logic [63:0] strobe;
    logic [63:0] data;
    logic [3:0]  tile;
    logic        zero_delay;
    logic        optional;
    logic [15:0] group;
    logic [15:0] t;
  } word_t;

  word_t       pending_words [$];
  bit          beam_hold       = 1'b0;
  logic [63:0] last_beam_data  = '0;
  logic [3:0]  last_beam_tile  = '0;
  logic        last_beam_parity = 1'b0;
  int          last_word_group = -1;
  int          last_word_t     = -1;
  longint      last_word_cycle = 0;

  function automatic void check_word(input longint now);
    word_t expected;
    while (pending_words.size() > 0 && longint'(pending_words[0].due) < now) begin
      if (!pending_words[0].optional) begin
        fail($sformatf("missing word t=%0d of group %0d, due in cycle %0d",
                       pending_words[0].t, pending_words[0].group, pending_words[0].due));
      end
      void'(pending_words.pop_front());
    end

    if (beam_valid !== 1'b1) begin
      if (beam_valid !== 1'b0) begin
        fail("beam_valid is unknown");
      end
      if (pending_words.size() > 0 && longint'(pending_words[0].due) == now) begin
        if (!pending_words[0].optional) begin
          fail($sformatf("missing word t=%0d of group %0d", pending_words[0].t, pending_words[0].group));
        end
        void'(pending_words.pop_front());
      end
      if (beam_hold && {beam_data, beam_tile, beam_parity} !== {last_beam_data, last_beam_tile, last_beam_parity}) begin
        fail("beam_data, beam_tile or beam_parity changed without beam_valid");
        beam_hold = 1'b0;
      end
      return;
    end

    if (beam_parity !== ^{beam_data, beam_tile}) begin
      fail($sformatf("beam_parity %b is not the even parity of %h %h", beam_parity, beam_data, beam_tile));
    end
    last_beam_data   = beam_data;
    last_beam_tile   = beam_tile;
    last_beam_parity = beam_parity;
    beam_hold        = 1'b1;
    if (pending_words.size() == 0 || longint'(pending_words[0].due) != now) begin
      fail($sformatf("unexpected word %h tile %h", beam_data, beam_tile));
      return;
    end

    expected = pending_words.pop_front();
    if (beam_data !== expected.data || beam_tile !== expected.tile) begin
      fail($sformatf("word t=%0d of group %0d is %h tile %h, expected %h tile %h", expected.t,
                     expected.group, beam_data, beam_tile, expected.data, expected.tile));
    end
    if (int'(expected.group) == last_word_group && int'(expected.t) == last_word_t + 1) begin
      if (int'(now - last_word_cycle) > word_interval_max) begin
        word_interval_max = int'(now - last_word_cycle);
      end
    end
    if (expected.zero_delay && int'(now - longint'(expected.strobe)) > decode_latency_max) begin
      decode_latency_max = int'(now - longint'(expected.strobe));
    end
    last_word_group = int'(expected.group);
    last_word_t     = int'(expected.t);
    last_word_cycle = now;
  endfunction

  // ==========================================================================
  // Pulser check
  // ==========================================================================

  function automatic void check_pulser(input longint now);
    logic [31:0] code;
    logic        fire;
    code = '0;
    fire = 1'b0;
    if (rst_n && firing_live && !firing_silent && firing_pulse >= 3
        && now >= firing_c0 + 3 && now <= firing_c0 + firing_pulse) begin
      code = firing_code;
      fire = 1'b1;
    end
    if (tx_fire !== fire || tx_code !== code) begin
      fail($sformatf("tx_fire %b tx_code %h, expected %b %h (firing %0d, cycle %0d of it)",
                     tx_fire, tx_code, fire, code, firing_index, now - firing_c0));
    end
  endfunction

  // ==========================================================================
  // Strobes, samples and pass-through traffic
  // ==========================================================================

  function automatic void drive_inputs(input longint now);
    bit          strobe;
    longint      offset;
    int          t;
    logic [31:0] junk;
    strobe = modulo4(now - strobe_phase) == 0 && now >= strobes_from;

    if (strobe && shift_request != 0 && !firing_live) begin
      strobe_phase  = modulo4(now + shift_request);
      shift_request = 0;
      strobe        = 1'b0;
    end

    if (firing_live && fault_kind != FAULT_NONE) begin
      case (fault_kind)
        FAULT_MISSING: begin
          if (now == fault_at) strobe = 1'b0;
        end
        FAULT_EARLY: begin
          if (now == fault_at) begin
            strobe = 1'b1;
            if (fault_rephase) strobe_phase = modulo4(now);
          end else if (now == fault_at + 1 && !fault_rephase) begin
            strobe = 1'b0;
          end
        end
        FAULT_LATE: begin
          if (now == fault_at) begin
            strobe = 1'b0;
          end else if (now == fault_at + 1) begin
            strobe = 1'b1;
            if (fault_rephase) strobe_phase = modulo4(now);
          end
        end
        default: ;
      endcase
    end

    adc_strobe <= strobe;
    if (strobe) begin
      t = -1;
      offset = now - firing_c0 - 4 * firing_zone;
      if (firing_live && offset >= 0 && modulo4(offset) == 0 && offset / 4 < 1024) begin
        t = int'(offset / 4);
      end
      for (int e = 0; e < 16; e++) begin
        junk = mix(seed ^ 32'h5bd1_e995 ^ {now[27:0], e[3:0]});
        adc_data[12 * e +: 12] <= (t >= 0) ? sample(seed, firing_mode, firing_group, firing_index, e, t)
                                           : junk[11:0];
      end
    end

    {pt_in_data, pt_in_tile, pt_in_valid, pt_in_parity} <= {$urandom, $urandom, $urandom};
  endfunction

  // Inputs move and outputs are sampled at the falling edge, half a period clear
  // of the rising edge that samples them
  always @(negedge clk) begin
    longint now;
    now = cycle;
    if (firing_live && now > firing_last) begin
      firing_live = 1'b0;
    end
    if (checks_on) begin
      check_pulser(now);
      check_word(now);
    end
    drive_inputs(now);
    if (now > watchdog || errors > ERROR_LIMIT) begin
      if (now > watchdog) fail("watchdog expired");
      finish_run();
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  event   reset_go;
  int     reset_which        = 0;
  real    reset_delay        = 0.0;
  real    reset_length       = 0.0;
  bit     reset_hold_bus     = 1'b0;
  int     reset_first_strobe = 0;
  bit     reset_quiet        = 1'b0;
  int     resets_active      = 0;
  int     reset_count        = 0;
  bit     apb_abort          = 1'b0;
  longint core_release       = 0;

  // Keep asynchronous edges 50 ps clear of every clock edge to avoid races
  function automatic real clear_of_edges(input real at);
    real result;
    real half_clk;
    real half_pclk;
    real clk_phase;
    real pclk_phase;
    result    = at;
    half_clk  = clk_ns / 2.0;
    half_pclk = PCLK_NS / 2.0;
    for (int i = 0; i < 8; i++) begin
      clk_phase  = result - half_clk * $floor(result / half_clk);
      pclk_phase = (result - PCLK_START) - half_pclk * $floor((result - PCLK_START) / half_pclk);
      if (clk_phase < 0.05 || clk_phase > half_clk - 0.05 || pclk_phase < 0.05 || pclk_phase > half_pclk - 0.05) begin
        result += 0.11;
      end
    end
    return result;
  endfunction

  always @(negedge rst_n) begin
    firing_live = 1'b0;
    beam_hold   = 1'b0;
    if (latest_last > cycle) begin
      latest_last = cycle;
    end
    while (pending_words.size() > 0 && longint'(pending_words[$].due) >= cycle + 3) begin
      void'(pending_words.pop_back());
    end
    if (pending_words.size() > 0 && longint'(pending_words[$].due) == cycle + 2) begin
      pending_words[pending_words.size() - 1].optional = 1'b1;
    end
    #0.001;
    if (rst_n === 1'b0 && (tx_fire !== 1'b0 || tx_code !== '0)) begin
      fail("tx_fire and tx_code not cleared at once by rst_n");
    end
  end

  always @(reset_go) begin
    real release_at;
    #(reset_delay);
    reset_count++;
    if (reset_which & RESET_CORE) begin
      rst_n = 1'b0;
      if (reset_quiet) begin
        strobes_from = 64'h7fff_ffff_ffff_ffff;
      end
    end
    if (reset_which & RESET_APB) begin
      presetn = 1'b0;
      if (!reset_hold_bus) begin
        apb_abort   = 1'b1;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
      end
    end
    release_at = clear_of_edges($realtime + reset_length);
    #(release_at - $realtime);
    if (reset_which & RESET_CORE) begin
      rst_n        = 1'b1;
      core_release = cycle;
      if (reset_first_strobe != 0) begin
        strobe_phase = modulo4(cycle + reset_first_strobe);
        strobes_from = cycle + reset_first_strobe;
      end
    end
    if (reset_which & RESET_APB) begin
      presetn = 1'b1;
    end
    resets_active--;
  end

  // With first_strobe the strobes restart that many cycles after rst_n rises,
  // and with quiet none come while it is low.
  task automatic request_reset(input int which, input real delay, input real length, input bit hold_bus,
                               input int first_strobe = 0, input bit quiet = 1'b0);
    wait (resets_active == 0);
    resets_active++;
    reset_which        = which;
    reset_delay        = clear_of_edges($realtime + delay) - $realtime;
    reset_length       = (length > 0.0) ? length : reset_ns;
    reset_hold_bus     = hold_bus;
    reset_first_strobe = first_strobe;
    reset_quiet        = quiet;
    ->reset_go;
    #0;
  endtask

  task automatic settle();
    wait (resets_active == 0);
    repeat (8) @(negedge pclk);
    repeat (4) @(negedge clk);
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================

  longint last_completion     = -100;
  int     completion_resets   = -1;

  always @(posedge pclk) begin
    if (pcycle > 4 && presetn === 1'b0 && apb_pready !== 1'b0) begin
      fail("apb_pready is not 0 while presetn is low");
    end
    if (pcycle > 4 && apb_pready === 1'b1 && !(apb_psel === 1'b1 && apb_penable === 1'b1)) begin
      fail("apb_pready is 1 outside an access phase");
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input bit aligned, input bit through_reset,
                              output logic [31:0] read_data, output bit error, output bit aborted);
    longint setup;
    int     resets_before;
    int     allowance;
    read_data = '0;
    error     = 1'b0;
    aborted   = 1'b0;
    if (!aligned) begin
      @(negedge pclk);
    end
    if (!through_reset && presetn !== 1'b1) begin
      wait (presetn === 1'b1);
      @(negedge pclk);
    end
    apb_abort     = 1'b0;
    resets_before = reset_count;
    apb_psel      = 1'b1;
    apb_penable   = 1'b0;
    apb_pwrite    = write;
    apb_paddr     = address;
    apb_pwdata    = data;
    setup         = pcycle;

    @(negedge pclk);
    aborted = apb_abort;
    if (!aborted) begin
      apb_penable = 1'b1;
    end
    while (!aborted) begin
      @(posedge pclk);
      if (apb_abort) begin
        aborted = 1'b1;
      end else if (apb_pready === 1'b1) begin
        read_data = apb_prdata;
        error     = apb_pslverr;
        break;
      end else if (pcycle - setup > 40) begin
        fail($sformatf("APB transfer to %h did not complete", address));
        aborted = 1'b1;
      end
    end

    if (!aborted) begin
      if ((write || error) && read_data !== '0) begin
        fail($sformatf("apb_prdata %h is not 0 for a write or an error", read_data));
      end
      allowance = 10 + ((setup - last_completion - 1 < 6) ? int'(6 - (setup - last_completion - 1)) : 0);
      if (!through_reset && resets_before == reset_count && completion_resets == reset_count
          && resets_active == 0 && pcycle - setup > allowance) begin
        fail($sformatf("APB transfer to %h took %0d pclk cycles after its setup phase", address,
                       pcycle - setup));
      end
      last_completion   = pcycle;
      completion_resets = (resets_before == reset_count) ? reset_count : -1;
    end
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error);
    logic [31:0] read_data;
    bit          error;
    bit          aborted;
    apb_transfer(1'b1, address, data, 1'b0, 1'b0, read_data, error, aborted);
    if (aborted) begin
      fail($sformatf("write to %h was cut off", address));
    end else if (error !== expect_error) begin
      fail($sformatf("write %h to %h: PSLVERR %b, expected %b", data, address, error, expect_error));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                          input bit expect_error);
    logic [31:0] read_data;
    bit          error;
    bit          aborted;
    apb_transfer(1'b0, address, '0, 1'b0, 1'b0, read_data, error, aborted);
    if (aborted) begin
      fail($sformatf("read of %h was cut off", address));
    end else if (error !== expect_error) begin
      fail($sformatf("read of %h: PSLVERR %b, expected %b", address, error, expect_error));
    end else if ((read_data & mask) !== (expected & mask)) begin
      fail($sformatf("read of %h gave %h, expected %h under mask %h", address, read_data, expected, mask));
    end
  endtask

  // A read after a reset, which must succeed and return one of two values
  task automatic read_either(input logic [11:0] address, input logic [31:0] first, input logic [31:0] second,
                             output logic [31:0] read_data);
    bit error;
    bit aborted;
    apb_transfer(1'b0, address, '0, 1'b0, 1'b0, read_data, error, aborted);
    if (aborted || error) begin
      fail($sformatf("read back of %h failed after the reset", address));
    end else if (read_data !== first && read_data !== second) begin
      fail($sformatf("%h holds %h after the reset, expected %h or %h", address, read_data, first, second));
    end
  endtask

  // ==========================================================================
  // Script operations
  // ==========================================================================

  task automatic wait_cycle(input longint target);
    while (cycle < target) begin
      @(negedge clk);
    end
  endtask

  task automatic op_fire(input logic [255:0] entry);
    logic [31:0] flags;
    logic [31:0] timing;
    logic [31:0] fault;
    logic [31:0] place;
    int          hold;
    int          zone;
    int          base;
    int          count;
    real         rise;
    longint      r;
    longint      c0;
    word_t       expected;
    logic [71:0] word;
    flags  = field(entry, 1);
    timing = field(entry, 3);
    fault  = field(entry, 4);
    place  = field(entry, 7);
    hold   = int'(flags[7:4]);
    zone   = int'(timing[15:8]);
    base   = int'(field(entry, 5));
    count  = int'(field(entry, 6));
    rise   = real'(place[15:0]) / 1000.0;

    // rise cycle
    if (flags[11] || flags[28]) begin
      r = (flags[28] ? core_release : latest_c0) + signed16(place[31:16]);
      if (r < cycle + 1) begin
        fail($sformatf("script late for the trigger of cycle %0d", r));
      end
    end else begin
      r = cycle + 1;
      while (modulo4(r - strobe_phase) != int'(flags[1:0]) || r < trigger_fall + 3) begin
        r++;
      end
    end
    if (r < trigger_fall + 3) begin
      fail("trigger low for fewer than three cycles");
    end

    if (place[15:0] == 0) begin
      wait_cycle(r);
    end else begin
      wait_cycle(r - 1);
      @(posedge clk);
      #(rise);
    end
    trigger = 1'b1;

    // the firing that this rise starts
    if (flags[8]) begin
      // The model places the first strobe, counted from the rise, in bits 15:8
      // of the fault word.
      c0 = r + longint'(fault[15:8]);
      if (modulo4(c0 - strobe_phase) != 0 || c0 < strobes_from) begin
        fail($sformatf("script starts a firing in cycle %0d, which has no strobe", c0));
      end
      firing_c0     = c0;
      firing_last   = c0 + 4 * (zone + 1023) + 3;
      firing_zone   = zone;
      firing_pulse  = int'(timing[31:16]);
      firing_index  = int'(flags[13:12]);
      firing_group  = int'(flags[23:16]);
      firing_mode   = int'(flags[27:24]);
      firing_silent = flags[9];
      firing_code   = field(entry, 2);
      fault_kind    = int'(fault[3:0]);
      fault_rephase = fault[4];
      fault_at      = c0 + longint'(fault[31:16]);
      firing_live   = 1'b1;
      have_firing   = 1'b1;
      latest_c0     = c0;
      latest_last   = firing_last;
      if (base + count > word_count) begin
        fail("script asks for more words than the case holds");
        count = 0;
      end
      for (int t = 0; t < count; t++) begin
        word                = expected_words[base + t];
        expected.due        = 64'(c0 + 4 * (zone + t) + 13);
        expected.strobe     = 64'(c0 + 4 * (zone + t));
        expected.data       = word[63:0];
        expected.tile       = word[67:64];
        expected.zero_delay = word[68];
        expected.optional   = 1'b0;
        expected.group      = flags[23:16];
        expected.t          = 16'(t);
        pending_words.push_back(expected);
      end
    end

    if (place[15:0] == 0) begin
      repeat (hold) @(negedge clk);
    end else begin
      repeat (hold) @(posedge clk);
      #(rise);
    end
    trigger      = 1'b0;
    trigger_fall = r + hold;
  endtask

  task automatic op_reset(input logic [255:0] entry);
    logic [31:0] flags;
    real         delay;
    longint      target;
    flags = field(entry, 1);
    delay = real'(field(entry, 3)) / 1000.0;
    if (flags[4]) begin
      target = latest_c0 + longint'($signed(field(entry, 2)));
      if (cycle >= target) begin
        fail($sformatf("script late for the reset in cycle %0d", target));
      end
      wait_cycle(target - 1);
      @(posedge clk);
    end
    request_reset(int'(flags[1:0]), delay, real'(field(entry, 4)) / 1000.0, flags[3],
                  flags[5] ? int'(field(entry, 5)) : 0, flags[6]);
    if (!flags[2]) begin
      wait (resets_active == 0);
    end
  endtask

  task automatic op_xfer(input logic [255:0] entry);
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] old;
    logic [31:0] read_data;
    bit          error;
    bit          aborted;
    address = field(entry, 1);
    value   = field(entry, 2);
    old     = field(entry, 3);
    @(negedge pclk);
    request_reset(int'(field(entry, 4)), real'(field(entry, 5)) / 1000.0, 0.0, 1'b0);
    apb_transfer(1'b1, address, value, 1'b1, 1'b0, read_data, error, aborted);
    settle();
    if (!aborted && error && field(entry, 4) == RESET_APB) begin
      fail($sformatf("write to %h answered PSLVERR across presetn alone", address));
    end
    read_either(address, old, value, read_data);
    if (!aborted && !error && read_data !== value) begin
      fail($sformatf("write to %h answered OKAY but %h holds %h", address, address, read_data));
    end
    crossings_done    += (read_data === value) ? 1 : 0;
    crossings_dropped += (read_data === old) ? 1 : 0;
    crossings_cut     += aborted ? 1 : 0;
  endtask

  task automatic op_first(input logic [255:0] entry);
    int          which;
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] read_data;
    bit          error;
    bit          aborted;
    which   = int'(field(entry, 1));
    address = field(entry, 2);
    value   = field(entry, 3);
    request_reset(which, real'(field(entry, 5)) / 1000.0, 0.0, 1'b0);
    wait (resets_active == 0);
    apb_transfer(1'b1, address, value, 1'b0, 1'b0, read_data, error, aborted);
    if (aborted) begin
      fail($sformatf("first access after the reset, to %h, was cut off", address));
    end
    if (which == RESET_APB && error) begin
      fail($sformatf("first access after presetn, to %h, answered PSLVERR", address));
    end
    settle();
    read_either(address, field(entry, 4), value, read_data);
    if (!aborted && read_data !== (error ? field(entry, 4) : value)) begin
      fail($sformatf("first access after the reset: PSLVERR %b but %h holds %h", error, address, read_data));
    end
  endtask

  task automatic op_setup_in_reset(input logic [255:0] entry);
    logic [31:0] read_data;
    bit          error;
    bit          aborted;
    request_reset(RESET_APB, 0.0, 0.0, 1'b1);
    apb_transfer(1'b1, field(entry, 1), field(entry, 2), 1'b0, 1'b1, read_data, error, aborted);
    if (aborted || error) begin
      fail("a transfer whose setup phase fell into presetn did not complete normally");
    end
    wait (resets_active == 0);
  endtask

  task automatic execute(input logic [255:0] entry);
    logic [7:0] op;
    op = entry[231:224];
    case (op)
      OP_WRITE:  apb_write(field(entry, 1), field(entry, 2), field(entry, 3) != 0);
      OP_READ:   apb_read(field(entry, 1), field(entry, 2), field(entry, 3), field(entry, 4) != 0);
      OP_WAIT:   wait_cycle(cycle + longint'(field(entry, 1)));
      OP_AT: begin
        if (cycle > latest_c0 + longint'($signed(field(entry, 1)))) begin
          fail($sformatf("script late for cycle %0d of the firing", $signed(field(entry, 1))));
        end
        wait_cycle(latest_c0 + longint'($signed(field(entry, 1))));
      end
      OP_IDLE: begin
        if (have_firing) begin
          wait_cycle(latest_last + longint'(field(entry, 1)));
        end
      end
      OP_SETTLE: settle();
      OP_FIRE:   op_fire(entry);
      OP_TRIGGER: begin
        @(negedge clk);
        trigger = field(entry, 1) != 0;
        if (!trigger) begin
          trigger_fall = cycle;
        end
      end
      OP_RESET:          op_reset(entry);
      OP_XFER:           op_xfer(entry);
      OP_FIRST:          op_first(entry);
      OP_SETUP_IN_RESET: op_setup_in_reset(entry);
      OP_STROBE_SHIFT: begin
        shift_request = int'(field(entry, 1));
        wait (shift_request == 0);
      end
      default: fail($sformatf("unknown script operation %h", op));
    endcase
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : run
    logic [255:0] header;
    void'($value$plusargs("test=%s", test_name));
    reset_ns = (16.0 * clk_ns > 4.0 * PCLK_NS) ? 16.0 * clk_ns : 4.0 * PCLK_NS;
    header = '0;
    script[0] = '0;
    $readmemh({"tests/cases/", test_name, ".script.hex"}, script);
    $readmemh({"tests/cases/", test_name, ".words.hex"}, expected_words);
    header = script[0];
    if (header[231:224] != OP_HEADER) begin
      fail($sformatf("no script for run '%s'", test_name));
    end else if (field(header, 1) != mbf_pkg::FINE_PHASES) begin
      fail($sformatf("cases were generated for FINE_PHASES %0d, the RTL has %0d", field(header, 1),
                     mbf_pkg::FINE_PHASES));
    end
    if (errors != 0) begin
      finish_run();
      disable run;
    end
    seed             = field(header, 2);
    watchdog         = longint'(field(header, 3));
    script_length    = int'(field(header, 4));
    word_count       = int'(field(header, 5));
    figures_required = field(header, 6) != 0;
    strobe_phase     = int'(field(header, 7));

    // both resets from time 0
    repeat (10) @(negedge clk);
    checks_on = 1'b1;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    #(clear_of_edges($realtime + 7.3) - $realtime);
    presetn = 1'b1;
    settle();

    for (int pc = 1; pc < script_length; pc++) begin
      if (script[pc][231:224] == OP_END) begin
        break;
      end
      execute(script[pc]);
    end

    // drain
    if (have_firing) begin
      wait_cycle(latest_last + 20);
    end
    while (pending_words.size() > 0 && cycle <= longint'(pending_words[$].due) + 2) begin
      @(negedge clk);
    end
    finish_run();
  end

endmodule
