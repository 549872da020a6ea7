// ----------------------------------------------------------------------
// llc_shadow_sync.sv          Counter shadows and clear across clocks
// ----------------------------------------------------------------------

module llc_shadow_sync (
  // Mesh side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_pin_n,
  input  logic        mesh_ready,
  input  logic [31:0] ce_count,
  input  logic [31:0] ue_count,
  input  logic [31:0] err_log,
  output logic        clear,

  // AHB side
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        clear_request,
  output logic        mesh_reset,
  output logic [31:0] shadow_ce_count,
  output logic [31:0] shadow_ue_count,
  output logic [31:0] shadow_err_log
);

  // ------------------------------------------------------------------
  // Snapshot handshake, mesh side
  // ------------------------------------------------------------------

  // Two-phase: a new request is a change of snap_request. The hold
  // registers change only while snap_ack differs from the request, so
  // they are stable whenever the AHB side sees the two equal.
  logic        snap_request;
  logic        snap_request_sync;
  logic        snap_ack;
  logic        snap_capture;
  logic [95:0] hold;

  llc_sync_2ff u_snap_request_sync (
    .clk (clk),
    .d   (snap_request),
    .q   (snap_request_sync)
  );

  // Neither moves before the mesh domain is ready, so the hold registers
  // keep the counts from before a mesh reset until initialization ends
  assign snap_capture = mesh_ready & (snap_request_sync != snap_ack);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_ack <= 1'b0;
    end else if (mesh_ready) begin
      snap_ack <= snap_request_sync;
    end
  end

  // Not reset, so that a mesh reset never changes them under the AHB side
  always_ff @(posedge clk) begin
    if (snap_capture) begin
      hold <= {err_log, ue_count, ce_count};
    end
  end

  // ------------------------------------------------------------------
  // Snapshot handshake, AHB side
  // ------------------------------------------------------------------

  logic snap_ack_sync;
  logic snap_take;

  llc_sync_2ff_reset u_snap_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (snap_ack),
    .q     (snap_ack_sync)
  );

  // The request starts at 1 and the synchronizer at 0, so the first
  // shadow load waits for a snapshot of the ready mesh domain. No load
  // while MESH_RESET is 1, since clk may not yet run then and snap_ack
  // and the hold registers still hold their power-up values.
  assign snap_take = ~mesh_reset & (snap_ack_sync == snap_request);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      snap_request    <= 1'b1;
      shadow_ce_count <= '0;
      shadow_ue_count <= '0;
      shadow_err_log  <= '0;
    end else if (snap_take) begin
      snap_request    <= ~snap_request;
      shadow_ce_count <= hold[31:0];
      shadow_ue_count <= hold[63:32];
      shadow_err_log  <= hold[95:64];
    end
  end

  // ------------------------------------------------------------------
  // Clear handshake
  // ------------------------------------------------------------------

  // Four-phase, so that either reset alone can never fake a clear
  logic clear_pending;
  logic clear_req;
  logic clear_req_sync;
  logic clear_ack;
  logic clear_ack_sync;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      clear_pending <= 1'b0;
      clear_req     <= 1'b0;
    end else begin
      if (clear_req && clear_ack_sync) begin
        clear_req <= 1'b0;
      end else if (clear_pending && !clear_req && !clear_ack_sync) begin
        clear_req <= 1'b1;
      end
      if (clear_request) begin
        clear_pending <= 1'b1;
      end else if (!clear_req && !clear_ack_sync) begin
        clear_pending <= 1'b0;
      end
    end
  end

  llc_sync_2ff u_clear_req_sync (
    .clk (clk),
    .d   (clear_req),
    .q   (clear_req_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_ack <= 1'b0;
    end else begin
      clear_ack <= clear_req_sync;
    end
  end

  assign clear = rst_n & clear_req_sync & ~clear_ack;

  llc_sync_2ff u_clear_ack_sync (
    .clk (hclk),
    .d   (clear_ack),
    .q   (clear_ack_sync)
  );

  // ------------------------------------------------------------------
  // Mesh reset status
  // ------------------------------------------------------------------

  logic rst_pin_sync;
  logic ready_sync;

  llc_sync_2ff u_rst_pin_sync (
    .clk (hclk),
    .d   (rst_pin_n),
    .q   (rst_pin_sync)
  );

  llc_sync_2ff u_ready_sync (
    .clk (hclk),
    .d   (mesh_ready),
    .q   (ready_sync)
  );

  assign mesh_reset = ~rst_pin_sync | ~ready_sync;

endmodule
