// ============================================================================
// mbf_apb_slave.sv
// APB3 slave, pclk side of the register handshake
// ============================================================================

module mbf_apb_slave (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        core_rst_n,

  // APB3
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Handshake with the clk side
  output logic        req,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  output logic        req_write,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error
);

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic ack_seen;
  logic core_running;

  mbf_sync u_ack_sync (
    .clk      (pclk),
    .async_in (ack),
    .sync_out (ack_seen)
  );

  mbf_sync u_core_reset_sync (
    .clk      (pclk),
    .async_in (core_rst_n),
    .sync_out (core_running)
  );

  // ==========================================================================
  // Transfer capture
  // ==========================================================================

  // Start on apb_psel alone to serve an access phase whose setup phase fell
  // into presetn.
  logic busy_q;
  logic capture;
  logic access_phase;

  assign capture      = apb_psel & ~busy_q;
  assign access_phase = apb_psel & apb_penable;

  always_ff @(posedge pclk) begin
    if (capture) begin
      req_addr  <= apb_paddr;
      req_wdata <= apb_pwdata;
      req_write <= apb_pwrite;
    end
  end

  // ==========================================================================
  // Handshake
  // ==========================================================================

  // A new request waits for the previous acknowledge to fall. While the core
  // is in reset the request is dropped and the transfer ends with an error.
  logic        req_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      busy_q    <= 1'b0;
      req_q     <= 1'b0;
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= 32'd0;
    end else begin
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= 32'd0;

      if (capture) begin
        busy_q <= 1'b1;
        req_q  <= core_running & ~ack_seen;
      end else if (pready_q) begin
        busy_q <= 1'b0;
      end else if (busy_q) begin
        if (!core_running) begin
          req_q <= 1'b0;
          if (access_phase) begin
            pready_q  <= 1'b1;
            pslverr_q <= 1'b1;
          end
        end else if (req_q && ack_seen) begin
          if (access_phase) begin
            req_q     <= 1'b0;
            pready_q  <= 1'b1;
            pslverr_q <= ack_error;
            prdata_q  <= ack_rdata;
          end
        end else if (!req_q && !ack_seen) begin
          req_q <= 1'b1;
        end
      end
    end
  end

  assign req         = req_q;
  assign apb_pready  = pready_q;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata  = prdata_q;

endmodule
