// ============================================================================
// mbf_tile_tb.sv
// Self-checking testbench of the element tile
// ============================================================================

`timescale 1ns / 1ps

module mbf_tile_tb;

  import mbf_pkg::*;
  import mbf_tb_pkg::*;

  // ==========================================================================
  // Script records
  // ==========================================================================

  localparam logic [31:0] TILE_END    = 8'h00;
  localparam logic [31:0] TILE_HEADER = 8'h01;
  localparam logic [31:0] TILE_FIRING = 8'h10;
  localparam logic [31:0] TILE_LOAD   = 8'h20;
  localparam logic [31:0] TILE_RESET  = 8'h30;
  localparam logic [31:0] TILE_SCAN   = 8'h31;
  localparam logic [31:0] TILE_PULSE  = 8'h40;
  localparam logic [31:0] TILE_PASS   = 8'h50;

  localparam int PULSE_RANDOM      = 1;
  localparam int PASS_EVERY_SAMPLE = 1;

  localparam int SCRIPT_DEPTH = 2048;
  localparam int SUM_DEPTH    = 4096;
  localparam int ERROR_LIMIT  = 20;
  localparam int SUM_BITS     = CHANNELS * SUM_W;

  // ==========================================================================
  // Clock
  // ==========================================================================

  real    clk_ns    = 9.708;
  longint cycle     = 0;
  string  test_name = "workload";
  int     errors    = 0;

  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_ns));
    forever #(clk_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                              rst_n         = 1'b0;
  logic                              scan_en       = 1'b0;
  logic                              scan_mode     = 1'b0;
  logic [TILE_CHAINS-1:0]            scan_in       = '0;
  logic [TILE_CHAINS-1:0]            scan_out;
  logic                              seq_sample    = 1'b0;
  logic [1:0]                        seq_firing    = '0;
  logic [ADDR_W-1:0]                 seq_addr      = '0;
  logic                              seq_step      = 1'b0;
  logic [2*TILE_ELEMENTS-1:0]        seq_tx_code   = '0;
  logic [8*TILE_ELEMENTS-1:0]        dly_code      = '0;
  logic                              dly_load      = 1'b0;
  logic [SUM_BITS-1:0]               sum_data;
  logic                              sum_valid;
  logic [SAMPLE_W*TILE_ELEMENTS-1:0] adc_data      = '0;
  logic [2*TILE_ELEMENTS-1:0]        tx_code;
  logic [WORD_W-1:0]                 pt_in_data    = '0;
  logic [3:0]                        pt_in_tile    = '0;
  logic                              pt_in_valid   = 1'b0;
  logic                              pt_in_parity  = 1'b0;
  logic [WORD_W-1:0]                 pt_out_data;
  logic [3:0]                        pt_out_tile;
  logic                              pt_out_valid;
  logic                              pt_out_parity;

  mbf_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .seq_sample    (seq_sample),
    .seq_firing    (seq_firing),
    .seq_addr      (seq_addr),
    .seq_step      (seq_step),
    .seq_tx_code   (seq_tx_code),
    .dly_code      (dly_code),
    .dly_load      (dly_load),
    .sum_data      (sum_data),
    .sum_valid     (sum_valid),
    .adc_data      (adc_data),
    .tx_code       (tx_code),
    .pt_in_data    (pt_in_data),
    .pt_in_tile    (pt_in_tile),
    .pt_in_valid   (pt_in_valid),
    .pt_in_parity  (pt_in_parity),
    .pt_out_data   (pt_out_data),
    .pt_out_tile   (pt_out_tile),
    .pt_out_valid  (pt_out_valid),
    .pt_out_parity (pt_out_parity)
  );

  // ==========================================================================
  // Script and expected sums
  // ==========================================================================

  logic [255:0] script [SCRIPT_DEPTH];
  logic [159:0] sums [SUM_DEPTH];

  logic [31:0] seed          = '0;
  longint      watchdog      = 0;
  int          script_length = 0;
  int          sum_count     = 0;
  int          tile          = 0;
  longint      check_start   = 0;
  bit          running       = 1'b0;

  function automatic logic [31:0] field(input logic [255:0] entry, input int index);
    return entry[255 - 32 * index -: 32];
  endfunction

  function automatic logic [31:0] noise(input longint now, input logic [31:0] salt);
    return mix(mix(seed ^ salt) ^ now[31:0]);
  endfunction

  // ==========================================================================
  // Verdict
  // ==========================================================================

  int latency_max = -1;

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void finish_run();
    if (latency_max >= 0) begin
      $display("FIGURE sum_latency_cycles %0d", latency_max);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    end
    $finish;
  endfunction

  // ==========================================================================
  // Stimulus state
  // ==========================================================================

  // Two firing slots, because the last commands of a firing that a reset cuts
  // short may still be listed when the next firing starts
  longint firing_command [2] = '{default: -1};
  int     firing_index   [2] = '{default: 0};
  int     firing_count   [2] = '{default: 0};
  int     firing_group   [2] = '{default: 0};
  int     firing_mode    [2] = '{default: 0};
  int     newest             = 0;

  longint      reset_from     = 0;
  longint      reset_until    = 0;
  longint      scan_from      = 0;
  longint      scan_until     = 0;
  longint      pulse_until    = 0;
  int          pulse_kind     = 0;
  logic [7:0]  pulse_code     = '0;
  int          pass_mode      = 0;
  bit          load_now       = 1'b0;
  logic [31:0] load_word      = '0;
  int          pc             = 1;
  int          sum_pointer    = 0;
  longint      latency_strobe = -1;

  // rst_n two cycles back: the tile follows its port reset one cycle later
  logic rst_n_before = 1'b0;

  // Commands, rst_n and coarse delays of the last cycles, for the bank
  // schedule. Delays are unknown from a reset until a load and a step.
  localparam int HISTORY = 8;

  typedef struct packed {
    logic                       given;
    logic [1:0]                 firing;
    logic [ADDR_W-1:0]          address;
    logic                       step;
    logic                       known;
    logic [3*TILE_ELEMENTS-1:0] coarse;
  } command_entry;

  command_entry               commands       [HISTORY] = '{default: '0};
  bit                         reset_low      [HISTORY] = '{default: 1'b0};
  logic [3*TILE_ELEMENTS-1:0] pending_coarse           = '0;
  logic [3*TILE_ELEMENTS-1:0] active_coarse            = '0;
  bit                         pending_known            = 1'b0;
  bit                         active_known             = 1'b0;

  // Bank pins are judged once a reset has held them idle. The netlists start
  // from random or all-ones flops, whose bank enables mean nothing until the
  // tile's own reset stage has acted.
  int                         reset_cycles             = 0;
  bit                         banks_settled            = 1'b0;

  // ==========================================================================
  // Checks
  // ==========================================================================

  function automatic void check_outputs(input longint now);
    logic [WORD_W+5:0]    bus_in;
    logic [WORD_W+5:0]    bus_out;
    logic [7:0]           tx_expected;
    logic [SUM_BITS-1:0]  sum_expected;
    longint               sum_cycle;
    bit                   valid_expected;

    // pass-through, one register in every cycle and reset state
    bus_in  = {pt_in_data, pt_in_tile, pt_in_valid, pt_in_parity};
    bus_out = {pt_out_data, pt_out_tile, pt_out_valid, pt_out_parity};
    if (bus_out !== bus_in) begin
      fail($sformatf("pt_out %h, expected %h from the cycle before", bus_out, bus_in));
    end

    // Pulser codes are forced to 00 in scan mode. The tile's code register has
    // no specified reset value, so 00 is also accepted while the tile is in reset.
    tx_expected = scan_mode ? 8'h00 : seq_tx_code;
    if (tx_code !== tx_expected && !(tx_code == 8'h00 && !rst_n_before && !scan_mode)) begin
      fail($sformatf("tx_code %h, expected %h (scan_mode %0d)", tx_code, tx_expected, scan_mode));
    end

    // tile sum, held four cycles, valid only for firing 3 commands
    while (sum_pointer < sum_count
           && longint'(sums[sum_pointer][159:128]) + longint'(sums[sum_pointer][127:96]) <= now) begin
      sum_pointer++;
    end
    valid_expected = 1'b0;
    sum_expected   = '0;
    if (sum_pointer < sum_count) begin
      sum_cycle      = longint'(sums[sum_pointer][159:128]);
      valid_expected = sum_cycle <= now;
      sum_expected   = sums[sum_pointer][SUM_BITS-1:0];
    end
    if (sum_valid !== valid_expected) begin
      fail($sformatf("sum_valid %0d, expected %0d", sum_valid, valid_expected));
    end else if (valid_expected && sum_data !== sum_expected) begin
      fail($sformatf("sum_data %h, expected %h (sum %0d)", sum_data, sum_expected, sum_pointer));
    end

    // strobe of a firing's first firing 3 sample to its sum
    if (sum_valid && latency_strobe >= 0) begin
      if (now - latency_strobe > latency_max) begin
        latency_max = int'(now - latency_strobe);
      end
      latency_strobe = -1;
    end
  endfunction

  // Fail once: a copy of the RTL with bank_read_next stuck at 1 in element 1
  // must fail every run, workload first with "bank 1 outside any sample:
  // read 1 write 0 address 0, expected idle".
  //   mkdir -p build/tb_bank && cp -r rtl build/tb_bank/
  //   sed -i -e '0,/^($/s//#(parameter int ELEMENT = 0) (/' \
  //     -e '/bank_read_next = decoding && !near_addr/{n;a\    if (ELEMENT == 1) bank_read_next = 1;' \
  //     -e '}' build/tb_bank/rtl/tile/mbf_element.sv
  //   sed -i 's/mbf_element u_element (/mbf_element #(.ELEMENT(j)) u_element (/' build/tb_bank/rtl/tile/mbf_tile.sv
  //   rtl=build/tb_bank/rtl; verilator --binary --timing -Wno-fatal --top-module mbf_tile_tb \
  //     --Mdir build/tb_bank/obj $rtl/{mbf_pkg,lib/mbf_sram_1024x64,tile/mbf_element,tile/mbf_interpolator}.sv \
  //     $rtl/tile/mbf_tile.sv tb/{mbf_tb_pkg,mbf_bank_model,mbf_tile_tb}.sv
  //   build/tb_bank/obj/Vmbf_tile_tb +test=workload
  //
  // Slot n of a command given in cycle C is sampled at edge C+3+n. The bank
  // model posts the pins that edge E samples, and they are judged in cycle E.
  // A reset low from cycle C to E-3 may cut an access short, so it may be
  // missing but never different.
  function automatic void check_banks(input longint sampled);
    command_entry entry;
    bank_pins_t   pins;
    int           slot;
    int           target;
    int           delay;
    bit           cut;
    bit           decode;
    bit           free;
    bit           read;
    bit           write;
    bit           expect_read;
    bit           expect_write;

    if (bank_stray != "") begin
      fail($sformatf("bank model without an element index at %s", bank_stray));
      bank_stray = "";
    end

    if (!banks_settled) begin
      bank_fresh = '{default: 1'b0};
      return;
    end

    slot  = -1;
    entry = '0;
    for (int s = 0; s < 4; s++) begin
      if (sampled >= 3 + s && commands[(sampled - 3 - s) % HISTORY].given) begin
        if (slot >= 0) begin
          fail($sformatf("two commands share bank edge %0d", sampled));
        end
        slot  = s;
        entry = commands[(sampled - 3 - s) % HISTORY];
      end
    end
    cut = 1'b0;
    for (int c = 3 + slot; c >= 3 && slot >= 0; c--) begin
      cut |= reset_low[(sampled - c) % HISTORY];
    end
    decode = entry.firing == 2'd3;

    for (int bank = 0; bank < TILE_ELEMENTS; bank++) begin
      if (!bank_fresh[bank]) begin
        fail($sformatf("bank %0d reported no pins at edge %0d", bank, sampled));
        continue;
      end
      bank_fresh[bank] = 1'b0;
      pins  = bank_pins[bank];
      read  = pins.enable && pins.read;
      write = pins.enable && pins.write;

      // slot 0 reads t after firing 0, slot 2 writes t, and in firing 3 slot
      // 3 reads t-d and slot 1 reads t-d-1 at the first sample of a step
      delay        = int'(entry.coarse[3 * bank +: 3]);
      target       = int'(entry.address);
      expect_read  = 1'b0;
      expect_write = 1'b0;
      free         = 1'b0;
      case (slot)
        0: expect_read = entry.firing != 2'd0;
        1: begin
          target      = target - delay - 1;
          expect_read = decode && entry.step && target >= 0;
          free        = decode && entry.step && !entry.known;
        end
        2: expect_write = 1'b1;
        3: begin
          target      = target - delay;
          expect_read = decode && target >= 0;
          free        = decode && !entry.known;
        end
        default: ;
      endcase

      // A delayed read after a reset may go to any address, as the cases
      // decode nothing with it.
      if (read == expect_read && write == expect_write && (!(read || write) || int'(pins.address) == target)) begin
        continue;
      end
      if ((!(read || write) && cut) || (free && !write)) begin
        continue;
      end
      fail($sformatf("bank %0d %s: read %0d write %0d address %0d, expected %s", bank,
                     (slot < 0) ? "outside any sample" : $sformatf("slot %0d firing %0d sample %0d", slot,
                                                                   entry.firing, entry.address),
                     read, write, pins.address,
                     (expect_read || expect_write) ? $sformatf("read %0d write %0d address %0d", expect_read,
                                                               expect_write, target) : "idle"));
    end
  endfunction

  // ==========================================================================
  // Records
  // ==========================================================================

  function automatic void execute(input logic [255:0] entry);
    int slot;
    case (field(entry, 0))
      TILE_FIRING: begin
        slot                 = 1 - newest;
        newest               = slot;
        firing_command[slot] = longint'(field(entry, 1));
        firing_index[slot]   = int'(field(entry, 2));
        firing_count[slot]   = int'(field(entry, 3));
        firing_group[slot]   = int'(field(entry, 4));
        firing_mode[slot]    = int'(field(entry, 5));
        if (firing_index[slot] == 3) begin
          latency_strobe = firing_command[slot] + 2;
        end
      end
      TILE_LOAD: begin
        if (load_now) begin
          fail("two loads in one cycle");
        end
        load_now  = 1'b1;
        load_word = field(entry, 2);
      end
      TILE_RESET: begin
        reset_from  = longint'(field(entry, 1));
        reset_until = reset_from + longint'(field(entry, 2));
      end
      TILE_SCAN: begin
        scan_from  = longint'(field(entry, 1));
        scan_until = scan_from + longint'(field(entry, 2));
      end
      TILE_PULSE: begin
        pulse_kind  = int'(field(entry, 2));
        pulse_code  = field(entry, 3);
        pulse_until = longint'(field(entry, 1)) + longint'(field(entry, 4));
      end
      TILE_PASS: pass_mode = int'(field(entry, 2));
      TILE_END: begin
        if (sum_pointer != sum_count) begin
          fail($sformatf("%0d of %0d sums were due", sum_pointer, sum_count));
        end
        running = 1'b0;
        finish_run();
      end
      default: fail($sformatf("unknown script record %h", field(entry, 0)));
    endcase
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  function automatic logic [1:0] legal_code(input logic [1:0] bits);
    return (bits == 2'b11) ? 2'b00 : bits;
  endfunction

  function automatic void drive_inputs(input longint now);
    logic [31:0]  hash;
    longint       offset;
    int           sample_slot;
    int           t;
    bit           command;
    command_entry entry;

    rst_n_before = rst_n;
    rst_n        = !(now >= reset_from && now < reset_until);
    scan_mode    = now >= scan_from && now < scan_until;

    // sample command, with random fields while no command is given
    command = 1'b0;
    for (int slot = 0; slot < 2; slot++) begin
      offset = now - firing_command[slot];
      if (firing_command[slot] >= 0 && offset >= 0 && offset % 4 == 0 && offset / 4 < firing_count[slot]) begin
        t          = int'(offset / 4);
        command    = 1'b1;
        seq_firing = firing_index[slot][1:0];
        seq_addr   = t[ADDR_W-1:0];
        seq_step   = t % STEP_SAMPLES == 0;
      end
    end
    seq_sample = command;
    if (!command) begin
      hash       = noise(now, 32'h0000_0c0d);
      seq_firing = hash[1:0];
      seq_addr   = hash[ADDR_W+1:2];
      seq_step   = hash[ADDR_W+2];
    end

    // samples, held from the strobe cycle for four cycles
    sample_slot = -1;
    for (int age = 0; age < 2; age++) begin
      int slot;
      slot   = (age == 0) ? newest : 1 - newest;
      offset = now - firing_command[slot] - 2;
      if (sample_slot < 0 && firing_command[slot] >= 0 && offset >= 0 && offset / 4 < firing_count[slot]) begin
        sample_slot = slot;
      end
    end
    for (int element = 0; element < TILE_ELEMENTS; element++) begin
      if (sample_slot >= 0) begin
        offset = now - firing_command[sample_slot] - 2;
        t      = int'(offset / 4);
        adc_data[SAMPLE_W * element +: SAMPLE_W] = sample(seed, firing_mode[sample_slot], firing_group[sample_slot],
                                                          firing_index[sample_slot], 4 * tile + element, t);
      end else begin
        hash = noise(now, 32'h0000_0adc + element);
        adc_data[SAMPLE_W * element +: SAMPLE_W] = hash[SAMPLE_W-1:0];
      end
    end

    // delay codes
    dly_load = load_now;
    dly_code = load_now ? load_word : noise(now, 32'h0000_0d1c);
    load_now = 1'b0;

    // bank schedule context
    entry = '0;
    if (!rst_n_before) begin
      pending_known = 1'b0;
      active_known  = 1'b0;
    end else begin
      if (dly_load) begin
        for (int element = 0; element < TILE_ELEMENTS; element++) begin
          pending_coarse[3 * element +: 3] = dly_code[8 * element + 5 +: 3];
        end
        pending_known = 1'b1;
      end
      if (command && seq_step) begin
        active_coarse = pending_coarse;
        active_known  = pending_known;
      end
      entry = '{given: command, firing: seq_firing, address: seq_addr, step: seq_step, known: active_known,
                coarse: active_coarse};
    end
    commands[now % HISTORY]  = entry;
    reset_low[now % HISTORY] = !rst_n;
    reset_cycles             = rst_n ? 0 : reset_cycles + 1;
    banks_settled           |= reset_cycles >= 4;

    // pulser codes
    seq_tx_code = '0;
    if (now < pulse_until) begin
      hash = noise(now, 32'h0000_0c0e);
      for (int element = 0; element < TILE_ELEMENTS; element++) begin
        seq_tx_code[2 * element +: 2] = (pulse_kind == PULSE_RANDOM) ? legal_code(hash[2 * element +: 2])
                                                                     : pulse_code[2 * element +: 2];
      end
    end

    // pass-through words, every cycle or once a sample
    if (pass_mode != PASS_EVERY_SAMPLE || now % 4 == 0) begin
      pt_in_data = {noise(now, 32'h0000_0b01), noise(now, 32'h0000_0b02)};
      hash = noise(now, 32'h0000_0b03);
      {pt_in_tile, pt_in_valid, pt_in_parity} = hash[5:0];
    end
  endfunction

  // Outputs are checked and inputs moved at the falling edge, half a period
  // clear of the rising edge that samples them
  always @(negedge clk) begin
    longint now;
    now = cycle;
    if (running) begin
      if (now >= check_start) begin
        check_outputs(now);
        check_banks(now);
      end
      while (running && pc < script_length && longint'(field(script[pc], 1)) <= now) begin
        execute(script[pc]);
        pc++;
      end
      drive_inputs(now);
      if (now > watchdog) begin
        fail("watchdog expired");
        finish_run();
      end
      if (errors > ERROR_LIMIT) begin
        finish_run();
      end
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : run
    logic [255:0] header;
    void'($value$plusargs("test=%s", test_name));
    script[0] = '0;
    $readmemh({"tests/cases/tile/", test_name, ".script.hex"}, script);
    $readmemh({"tests/cases/tile/", test_name, ".sums.hex"}, sums);
    header = script[0];
    if (field(header, 0) != TILE_HEADER) begin
      fail($sformatf("no script for run '%s'", test_name));
    end else if (field(header, 1) != FINE_PHASES) begin
      fail($sformatf("cases were generated for FINE_PHASES %0d, the RTL has %0d", field(header, 1), FINE_PHASES));
    end else if (field(header, 4) > SCRIPT_DEPTH || field(header, 5) > SUM_DEPTH) begin
      fail("script or sums longer than the testbench holds");
    end
    if (errors != 0) begin
      finish_run();
      disable run;
    end
    seed          = field(header, 2);
    watchdog      = longint'(field(header, 3));
    script_length = int'(field(header, 4));
    sum_count     = int'(field(header, 5));
    tile          = int'(field(header, 6));
    check_start   = longint'(field(header, 7));
    running       = 1'b1;
  end

endmodule
