// ----------------------------------------------------------------------
// llc_write_buffer.sv         Write-data port and line buffer
// ----------------------------------------------------------------------

module llc_write_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         accept,

  // Write-data port
  input  logic         wdat_valid,
  input  logic [575:0] wdat_data,

  // Arrival, to the ingress queue
  output logic         arrive,
  output logic [3:0]   arrive_slot,

  // Read for the down data register
  input  logic [3:0]   read_slot,
  output logic [575:0] read_data,

  // Slot release by an install and by a write hit
  input  logic         release_install,
  input  logic [3:0]   release_install_slot,
  input  logic         release_hit,
  input  logic [3:0]   release_hit_slot
);

  import llc_pkg::*;

  // ------------------------------------------------------------------
  // Write-data port register
  // ------------------------------------------------------------------

  logic         port_valid;
  logic         port_clk;
  logic [575:0] port_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= wdat_valid & accept;
    end
  end

  llc_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (wdat_valid),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= wdat_data;
  end

  // ------------------------------------------------------------------
  // Slots
  // ------------------------------------------------------------------

  logic [WDAT_SLOTS-1:0] used;
  logic [WDAT_SLOTS-1:0] alloc;
  logic [WDAT_SLOTS-1:0] release_mask;

  logic [WDAT_SLOTS-1:0] used_next;
  logic [WDAT_SLOTS-1:0] free_next;
  logic [WDAT_SLOTS-1:0] first_free;

  // The lowest free slot takes the transfer in the port register.
  always_comb begin
    arrive_slot = '0;
    for (int s = WDAT_SLOTS - 1; s >= 0; s--) begin
      if (!used[s]) begin
        arrive_slot = 4'(s);
      end
    end
  end

  assign arrive       = port_valid;
  assign release_mask = ({WDAT_SLOTS{release_install}} & (WDAT_SLOTS'(1) << release_install_slot))
                      | ({WDAT_SLOTS{release_hit}} & (WDAT_SLOTS'(1) << release_hit_slot));
  assign used_next    = (used & ~release_mask) | alloc;

  // Slot write enables
  // Each slot's clock gate is split into leaf gates along the spine, so
  // the lowest free slot is chosen a cycle ahead, from the slots in use
  // after this edge, and registered. Only the port register's valid is
  // added after the edge. Decoded after the port register, the enable
  // missed its gating check by 303.3 ps at global route (run r24), and with
  // the port's valid ahead of the register the input path missed setup by
  // 112.5 ps at the tree stage.
  always_comb begin
    free_next = '0;
    for (int s = WDAT_SLOTS - 1; s >= 0; s--) begin
      if (!used_next[s]) begin
        free_next = WDAT_SLOTS'(1) << s;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used       <= '0;
      first_free <= WDAT_SLOTS'(1);
    end else begin
      used       <= used_next;
      first_free <= free_next;
    end
  end

  assign alloc = first_free & {WDAT_SLOTS{port_valid}};

  logic [WDAT_SLOTS-1:0]        slot_clk;
  logic [WDAT_SLOTS-1:0][575:0] slot_data;

  for (genvar s = 0; s < WDAT_SLOTS; s++) begin : g_slot
    llc_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (alloc[s]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk[s])
    );

    logic [575:0] data;

    always_ff @(posedge slot_clk[s]) begin
      data <= port_data;
    end

    assign slot_data[s] = data;
  end

  // ------------------------------------------------------------------
  // Read
  // ------------------------------------------------------------------

  logic [WDAT_SLOTS-1:0] read_select;

  assign read_select = WDAT_SLOTS'(1) << read_slot;

  always_comb begin
    read_data = '0;
    for (int s = 0; s < WDAT_SLOTS; s++) begin
      read_data = read_data | ({576{read_select[s]}} & slot_data[s]);
    end
  end

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  // Credits keep a slot free for every transfer
  assert property (@(posedge clk) disable iff (!rst_n) !(port_valid && (&used)));

  // The registered enable picks the lowest free slot of its cycle
  assert property (@(posedge clk) disable iff (!rst_n)
    alloc == (port_valid ? WDAT_SLOTS'(WDAT_SLOTS'(1) << arrive_slot) : WDAT_SLOTS'(0)));

  // Only a slot in use is released
  assert property (@(posedge clk) disable iff (!rst_n) !(|(release_mask & ~used)));

endmodule
