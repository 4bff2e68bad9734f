// ============================================================================
// mbf_profile.sv
// Delay profile banks, swap and step reader
// ============================================================================

module mbf_profile
  import mbf_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // Bank swap
  input  logic                       swap_request,
  input  logic                       group_start,
  input  logic                       idle,
  output logic                       swap_pending,
  output logic                       active_bank,

  // Trims and reader
  input  logic [8*ELEMENTS-1:0]      trims,
  input  logic                       step_start,
  input  logic [5:0]                 step_index,
  output logic [8*TILE_ELEMENTS-1:0] code_word,
  output logic [TILES-1:0]           code_load,

  // Shadow bank access
  input  logic                       shadow_req,
  input  logic                       shadow_write,
  input  logic [7:0]                 shadow_addr,
  input  logic [31:0]                shadow_wdata,
  output logic [31:0]                shadow_rdata
);

  localparam int BANKS = 2;

  // ==========================================================================
  // Bank swap
  // ==========================================================================

  logic swap_pending_q;
  logic active_bank_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_pending_q <= 1'b0;
      active_bank_q  <= 1'b0;
    end else if (swap_pending_q) begin
      if (group_start) begin
        swap_pending_q <= 1'b0;
        active_bank_q  <= ~active_bank_q;
      end
    end else if (swap_request) begin
      if (idle) begin
        active_bank_q  <= ~active_bank_q;
      end else begin
        swap_pending_q <= 1'b1;
      end
    end
  end

  assign swap_pending = swap_pending_q;
  assign active_bank  = active_bank_q;

  // ==========================================================================
  // Working trims
  // ==========================================================================

  logic [8*ELEMENTS-1:0] work_trims_q;

  always_ff @(posedge clk) begin
    if (group_start) begin
      work_trims_q <= trims;
    end
  end

  // ==========================================================================
  // Step reader
  // ==========================================================================

  // Fetch of the next step, one word a cycle
  logic       fetching_q;
  logic [5:0] fetch_step_q;
  logic [1:0] fetch_word_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetching_q <= 1'b0;
    end else if (step_start) begin
      fetching_q <= 1'b1;
    end else if (fetch_word_q == 2'd3) begin
      fetching_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (step_start) begin
      fetch_step_q <= step_index + 6'd1;
      fetch_word_q <= 2'd0;
    end else if (fetching_q) begin
      fetch_word_q <= fetch_word_q + 2'd1;
    end
  end

  // ==========================================================================
  // Bank inputs
  // ==========================================================================

  // Active bank to the reader, shadow bank to the APB. Enables are cleared
  // by gating their D input with the reset. A shadow write already captured
  // from the APB bypasses that gate, because a captured write must be done
  // whole even when the reset arrives in its cycle.
  logic        bank_enable_q [BANKS];
  logic        bank_write_q  [BANKS];
  logic        bank_read_q   [BANKS];
  logic [7:0]  bank_addr_q   [BANKS];
  logic [31:0] bank_wdata_q  [BANKS];
  logic [31:0] bank_rdata    [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic reader_owns;
    logic reader_access;
    logic shadow_access;
    logic shadow_store;

    assign reader_owns   = (active_bank_q == 1'(b));
    assign reader_access = reader_owns & fetching_q & rst_n;
    assign shadow_access = ~reader_owns & shadow_req & ~shadow_write & rst_n;
    assign shadow_store  = ~reader_owns & shadow_req & shadow_write;

    always_ff @(posedge clk) begin
      bank_enable_q[b] <= reader_access | shadow_access | shadow_store;
      bank_write_q[b]  <= shadow_store;
      bank_read_q[b]   <= reader_access | shadow_access;
    end

    always_ff @(posedge clk) begin
      if (reader_owns && fetching_q) begin
        bank_addr_q[b] <= {fetch_step_q, fetch_word_q};
      end else if (!reader_owns && shadow_req) begin
        bank_addr_q[b] <= shadow_addr;
      end
    end

    always_ff @(posedge clk) begin
      if (shadow_store) begin
        bank_wdata_q[b] <= shadow_wdata;
      end
    end

    mbf_sram_256x32 u_sram (
      .clk        (clk),
      .enable     (bank_enable_q[b]),
      .write      (bank_write_q[b]),
      .read       (bank_read_q[b]),
      .address    (bank_addr_q[b]),
      .write_data (bank_wdata_q[b]),
      .read_data  (bank_rdata[b])
    );
  end

  // ==========================================================================
  // Shadow read data
  // ==========================================================================

  logic shadow_bank_q;

  always_ff @(posedge clk) begin
    if (shadow_req) begin
      shadow_bank_q <= ~active_bank_q;
    end
  end

  assign shadow_rdata = bank_rdata[shadow_bank_q];

  // ==========================================================================
  // Trim and saturation
  // ==========================================================================

  // Read pipeline
  logic        read_valid_q [3];
  logic [1:0]  read_word_q  [3];
  logic        read_bank_q  [2];
  logic [31:0] read_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q[0] <= 1'b0;
      read_valid_q[1] <= 1'b0;
      read_valid_q[2] <= 1'b0;
    end else begin
      read_valid_q[0] <= fetching_q;
      read_valid_q[1] <= read_valid_q[0];
      read_valid_q[2] <= read_valid_q[1];
    end
  end

  always_ff @(posedge clk) begin
    read_word_q[0] <= fetch_word_q;
    read_word_q[1] <= read_word_q[0];
    read_word_q[2] <= read_word_q[1];
    read_bank_q[0] <= active_bank_q;
    read_bank_q[1] <= read_bank_q[0];
  end

  always_ff @(posedge clk) begin
    if (read_valid_q[1]) begin
      read_data_q <= bank_rdata[read_bank_q[1]];
    end
  end

  // Saturated sum per byte
  logic [8*TILE_ELEMENTS-1:0] trim_word;
  logic [8*TILE_ELEMENTS-1:0] code_next;

  assign trim_word = work_trims_q[32*read_word_q[2] +: 32];

  for (genvar j = 0; j < TILE_ELEMENTS; j++) begin : g_byte
    logic [9:0] sum;

    assign sum = {2'b00, read_data_q[8*j +: 8]} + {{2{trim_word[8*j+7]}}, trim_word[8*j +: 8]};

    always_comb begin
      if (sum[9]) begin
        code_next[8*j +: 8] = 8'd0;
      end else if (sum[8]) begin
        code_next[8*j +: 8] = 8'd255;
      end else begin
        code_next[8*j +: 8] = sum[7:0];
      end
    end
  end

  logic [8*TILE_ELEMENTS-1:0] code_word_q;
  logic [TILES-1:0]           code_load_q;

  always_ff @(posedge clk) begin
    if (read_valid_q[2]) begin
      code_word_q <= code_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_load_q <= '0;
    end else begin
      code_load_q <= read_valid_q[2] ? (TILES'(1) << read_word_q[2]) : '0;
    end
  end

  assign code_word = code_word_q;
  assign code_load = code_load_q;

endmodule
