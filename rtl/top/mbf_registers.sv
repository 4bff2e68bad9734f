// ============================================================================
// mbf_registers.sv
// APB target on the core clock, registers and status
// ============================================================================

module mbf_registers
  import mbf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Handshake with the pclk side
  input  logic                  apb_req,
  input  logic [11:0]           apb_addr,
  input  logic [31:0]           apb_wdata,
  input  logic                  apb_write,
  output logic                  apb_ack,
  output logic [31:0]           apb_rdata,
  output logic                  apb_error,

  // Configuration
  output logic [7:0]            pulse_cycles,
  output logic [7:0]            zone_delay,
  output logic [2*ELEMENTS-1:0] groups,
  output logic [ELEMENTS-1:0]   mask,
  output logic [3:0]            tile_number,
  output logic [8*ELEMENTS-1:0] trims,
  output logic                  swap_request,

  // Status
  input  logic                  busy,
  input  logic [1:0]            firing,
  input  logic                  swap_pending,
  input  logic                  active_bank,
  input  logic                  silent,
  input  logic                  overrun_set,
  input  logic                  strobe_error_set,

  // Shadow bank
  output logic                  shadow_req,
  output logic                  shadow_write,
  output logic [7:0]            shadow_addr,
  output logic [31:0]           shadow_wdata,
  input  logic [31:0]           shadow_rdata
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [3:0] INDEX_CONTROL = 4'h0;
  localparam logic [3:0] INDEX_STATUS  = 4'h1;
  localparam logic [3:0] INDEX_TIMING  = 4'h2;
  localparam logic [3:0] INDEX_GROUPS  = 4'h3;
  localparam logic [3:0] INDEX_MASK    = 4'h4;
  localparam logic [3:0] INDEX_TILE    = 4'h5;
  localparam logic [3:0] INDEX_TRIM0   = 4'h8;

  localparam int STATUS_OVERRUN      = 8;
  localparam int STATUS_STROBE_ERROR = 9;

  // ==========================================================================
  // Handshake
  // ==========================================================================

  typedef enum logic [2:0] {
    ARMING,
    WAITING,
    DECODE,
    SRAM_ACCESS,
    SRAM_DATA,
    ANSWERED
  } state_t;

  state_t      state_q;
  logic        req_seen;
  logic        capture;
  logic [11:0] access_addr_q;
  logic [31:0] access_wdata_q;
  logic        access_write_q;

  mbf_sync u_req_sync (
    .clk      (clk),
    .async_in (apb_req),
    .sync_out (req_seen)
  );

  // The request is taken only on a rise seen after this side's own reset
  assign capture = (state_q == WAITING) & req_seen;

  always_ff @(posedge clk) begin
    if (capture) begin
      access_addr_q  <= apb_addr;
      access_wdata_q <= apb_wdata;
      access_write_q <= apb_write;
    end
  end

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic [3:0] index;
  logic       aligned;
  logic       profile_hit;
  logic       register_hit;
  logic       access_error;
  logic       decode;
  logic       register_write;
  logic       register_read;

  assign index       = access_addr_q[5:2];
  assign aligned     = (access_addr_q[1:0] == 2'b00);
  assign profile_hit = (access_addr_q[11:10] == 2'b01);

  always_comb begin
    register_hit = 1'b0;
    if (access_addr_q[11:6] == 6'd0) begin
      case (index)
        INDEX_CONTROL,
        INDEX_STATUS,
        INDEX_TIMING,
        INDEX_GROUPS,
        INDEX_MASK,
        INDEX_TILE,
        INDEX_TRIM0,
        INDEX_TRIM0 + 4'd1,
        INDEX_TRIM0 + 4'd2,
        INDEX_TRIM0 + 4'd3: register_hit = 1'b1;
        default:            register_hit = 1'b0;
      endcase
    end
  end

  assign access_error   = ~aligned | ~(profile_hit | register_hit) | (profile_hit & swap_pending);
  assign decode         = (state_q == DECODE);
  assign register_write = decode & ~access_error & register_hit & access_write_q;
  assign register_read  = decode & ~access_error & register_hit & ~access_write_q;

  assign shadow_req   = decode & ~access_error & profile_hit;
  assign shadow_write = access_write_q;
  assign shadow_addr  = access_addr_q[9:2];
  assign shadow_wdata = access_wdata_q;

  // ==========================================================================
  // Handshake state
  // ==========================================================================

  logic [31:0] read_value;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= ARMING;
      ack_q   <= 1'b0;
    end else begin
      case (state_q)
        ARMING: begin
          if (!req_seen) begin
            state_q <= WAITING;
          end
        end
        WAITING: begin
          if (req_seen) begin
            state_q <= DECODE;
          end
        end
        DECODE: begin
          if (shadow_req) begin
            state_q <= SRAM_ACCESS;
          end else begin
            state_q <= ANSWERED;
            ack_q   <= 1'b1;
          end
        end
        SRAM_ACCESS: begin
          state_q <= SRAM_DATA;
        end
        SRAM_DATA: begin
          state_q <= ANSWERED;
          ack_q   <= 1'b1;
        end
        ANSWERED: begin
          if (!req_seen) begin
            state_q <= WAITING;
            ack_q   <= 1'b0;
          end
        end
        default: begin
          state_q <= ARMING;
          ack_q   <= 1'b0;
        end
      endcase
    end
  end

  // Read data and error are held from the answer until the next access
  always_ff @(posedge clk) begin
    if (decode) begin
      error_q <= access_error;
      rdata_q <= register_read ? read_value : 32'd0;
    end else if (state_q == SRAM_DATA) begin
      rdata_q <= access_write_q ? 32'd0 : shadow_rdata;
    end
  end

  assign apb_ack   = ack_q;
  assign apb_rdata = rdata_q;
  assign apb_error = error_q;

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  logic [7:0]            pulse_cycles_q;
  logic [7:0]            zone_delay_q;
  logic [2*ELEMENTS-1:0] groups_q;
  logic [ELEMENTS-1:0]   mask_q;
  logic [3:0]            tile_number_q;
  logic [31:0]           trim_q [TILES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pulse_cycles_q <= 8'd0;
      zone_delay_q   <= 8'd1;
      groups_q       <= 32'hE4E4_E4E4;
      mask_q         <= '0;
      tile_number_q  <= 4'd0;
      for (int n = 0; n < TILES; n++) begin
        trim_q[n] <= 32'd0;
      end
    end else if (register_write) begin
      case (index)
        INDEX_TIMING: begin
          pulse_cycles_q <= access_wdata_q[7:0];
          zone_delay_q   <= (access_wdata_q[15:8] == 8'd0) ? 8'd1 : access_wdata_q[15:8];
        end
        INDEX_GROUPS: begin
          groups_q <= access_wdata_q;
        end
        INDEX_MASK: begin
          mask_q <= access_wdata_q[ELEMENTS-1:0];
        end
        INDEX_TILE: begin
          tile_number_q <= access_wdata_q[3:0];
        end
        INDEX_TRIM0,
        INDEX_TRIM0 + 4'd1,
        INDEX_TRIM0 + 4'd2,
        INDEX_TRIM0 + 4'd3: begin
          trim_q[index[1:0]] <= access_wdata_q;
        end
        default: begin
        end
      endcase
    end
  end

  assign swap_request = register_write & (index == INDEX_CONTROL) & access_wdata_q[0];

  assign pulse_cycles = pulse_cycles_q;
  assign zone_delay   = zone_delay_q;
  assign groups       = groups_q;
  assign mask         = mask_q;
  assign tile_number  = tile_number_q;
  assign trims        = {trim_q[3], trim_q[2], trim_q[1], trim_q[0]};

  // ==========================================================================
  // Sticky flags
  // ==========================================================================

  // A flag set in the cycle of its clear stays set
  logic overrun_q;
  logic strobe_error_q;
  logic status_write;

  assign status_write = register_write & (index == INDEX_STATUS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun_q      <= 1'b0;
      strobe_error_q <= 1'b0;
    end else begin
      overrun_q      <= overrun_set
                      | (overrun_q & ~(status_write & access_wdata_q[STATUS_OVERRUN]));
      strobe_error_q <= strobe_error_set
                      | (strobe_error_q & ~(status_write & access_wdata_q[STATUS_STROBE_ERROR]));
    end
  end

  // ==========================================================================
  // Read multiplexer
  // ==========================================================================

  always_comb begin
    read_value = 32'd0;
    case (index)
      INDEX_CONTROL: begin
        read_value[0] = swap_pending;
      end
      INDEX_STATUS: begin
        read_value[0]                   = busy;
        read_value[2:1]                 = firing;
        read_value[3]                   = swap_pending;
        read_value[4]                   = active_bank;
        read_value[5]                   = silent;
        read_value[STATUS_OVERRUN]      = overrun_q;
        read_value[STATUS_STROBE_ERROR] = strobe_error_q;
      end
      INDEX_TIMING: begin
        read_value[15:0] = {zone_delay_q, pulse_cycles_q};
      end
      INDEX_GROUPS: begin
        read_value = groups_q;
      end
      INDEX_MASK: begin
        read_value[ELEMENTS-1:0] = mask_q;
      end
      INDEX_TILE: begin
        read_value[3:0] = tile_number_q;
      end
      INDEX_TRIM0,
      INDEX_TRIM0 + 4'd1,
      INDEX_TRIM0 + 4'd2,
      INDEX_TRIM0 + 4'd3: begin
        read_value = trim_q[index[1:0]];
      end
      default: begin
        read_value = 32'd0;
      end
    endcase
  end

endmodule
