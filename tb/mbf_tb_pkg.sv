// ============================================================================
// mbf_tb_pkg.sv
// Script codes and the sample generator of the testbench
// ============================================================================

package mbf_tb_pkg;

  // ==========================================================================
  // Script operations
  // ==========================================================================

  localparam logic [7:0] OP_END            = 8'h00;
  localparam logic [7:0] OP_HEADER         = 8'h01;
  localparam logic [7:0] OP_WRITE          = 8'h10;
  localparam logic [7:0] OP_READ           = 8'h11;
  localparam logic [7:0] OP_WAIT           = 8'h20;
  localparam logic [7:0] OP_AT             = 8'h21;
  localparam logic [7:0] OP_IDLE           = 8'h22;
  localparam logic [7:0] OP_SETTLE         = 8'h23;
  localparam logic [7:0] OP_FIRE           = 8'h30;
  localparam logic [7:0] OP_TRIGGER        = 8'h31;
  localparam logic [7:0] OP_RESET          = 8'h40;
  localparam logic [7:0] OP_XFER           = 8'h41;
  localparam logic [7:0] OP_FIRST          = 8'h42;
  localparam logic [7:0] OP_SETUP_IN_RESET = 8'h43;
  localparam logic [7:0] OP_STROBE_SHIFT   = 8'h50;

  localparam int RESET_CORE = 1;
  localparam int RESET_APB  = 2;

  localparam int FAULT_NONE    = 0;
  localparam int FAULT_MISSING = 1;
  localparam int FAULT_EARLY   = 2;
  localparam int FAULT_LATE    = 3;

  // ==========================================================================
  // Sample generator, mirrored by the reference model
  // ==========================================================================

  localparam int MODE_UNIFORM   = 0;
  localparam int MODE_ECHO      = 1;
  localparam int MODE_FULLSCALE = 2;

  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb_352d;
    x = x ^ (x >> 15);
    x = x * 32'h846c_a68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [31:0] sample_key(input int group, input int firing, input int element,
                                             input int t);
    return {8'd0, group[7:0], firing[1:0], element[3:0], t[9:0]};
  endfunction

  // Sylvester H4: the sign is negative when f & k has odd weight
  function automatic int h4(input int firing, input int channel);
    logic [1:0] common;
    common = firing[1:0] & channel[1:0];
    return (common[0] ^ common[1]) ? -1 : 1;
  endfunction

  function automatic logic [11:0] sample(input logic [31:0] seed, input int mode, input int group,
                                         input int firing, input int element, input int t);
    logic [31:0] hash;
    logic [2:0]  pattern;
    int          sign;
    if (mode == MODE_FULLSCALE) begin
      if (t < 512) begin
        pattern = t[6:4];
      end else begin
        hash = mix(mix(seed) ^ sample_key(group, 0, element, t));
        pattern = hash[2:0];
      end
      sign = pattern[0] ? 1 : -1;
      return (sign * h4(firing, int'(pattern[2:1])) > 0) ? 12'sd2047 : -12'sd2048;
    end
    hash = mix(mix(seed) ^ sample_key(group, firing, element, t));
    if (mode == MODE_ECHO) begin
      return $signed(hash[11:0]) >>> t[9:8];
    end
    return hash[11:0];
  endfunction

  // ==========================================================================
  // Element bank pins, posted by the bank model at every edge
  // ==========================================================================

  localparam int BANKS = 4;

  typedef struct packed {
    logic       enable;
    logic       write;
    logic       read;
    logic [9:0] address;
  } bank_pins_t;

  bank_pins_t bank_pins  [BANKS];
  bit         bank_fresh [BANKS];
  string      bank_stray = "";

endpackage
