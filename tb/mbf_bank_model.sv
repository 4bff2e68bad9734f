// ============================================================================
// mbf_bank_model.sv
// Element bank macro model that reports its accesses
// ============================================================================

module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        A_DLY,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  import mbf_tb_pkg::*;

  // ==========================================================================
  // Port selection
  // ==========================================================================

  logic        clock;
  logic        enable;
  logic        write;
  logic        read;
  logic [9:0]  address;
  logic [63:0] data;
  logic [63:0] mask;

  assign clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  assign enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  assign write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  assign read    = A_BIST_EN ? A_BIST_REN  : A_REN;
  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  assign mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

  // ==========================================================================
  // Array
  // ==========================================================================

  // A read with a write returns the word as written
  logic [63:0] memory [1024];
  logic [63:0] merged;

  assign merged = (memory[address] & ~mask) | (data & mask);

  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= merged;
    end
    if (enable && read) begin
      A_DOUT <= write ? merged : memory[address];
    end
  end

  // ==========================================================================
  // Access report
  // ==========================================================================

  // The bank is the element's generate index in the instance path, which the
  // RTL and both netlists keep (g_element[1] or \g_element[1]...).
  function automatic int element_index(input string path);
    int position;
    int value;
    position = -1;
    for (int i = 0; i + 9 <= path.len(); i++) begin
      if (path.substr(i, i + 8) == "g_element") begin
        position = i + 9;
      end
    end
    while (position >= 0 && position < path.len() && (path[position] == "[" || path[position] == "\\")) begin
      position++;
    end
    if (position < 0 || position >= path.len() || path[position] < "0" || path[position] > "9") begin
      return -1;
    end
    value = 0;
    while (position < path.len() && path[position] >= "0" && path[position] <= "9") begin
      value = 10 * value + int'(path[position] - "0");
      position++;
    end
    return value;
  endfunction

  string path;
  int    bank;

  initial begin
    path = $sformatf("%m");
    bank = element_index(path);
  end

  // The pins that this edge samples, for the testbench to judge after it
  always @(posedge clock) begin
    if (bank >= 0 && bank < BANKS) begin
      bank_pins[bank]  = '{enable: enable, write: write, read: read, address: address};
      bank_fresh[bank] = 1'b1;
    end else begin
      bank_stray = path;
    end
  end

endmodule
