// ----------------------------------------------------------------------
// llc_bank_pending.sv         Table of reserved ways
// ----------------------------------------------------------------------

module llc_bank_pending
  import llc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // Pass at edge 4
  input  logic             s4_valid,
  input  logic [1:0]       s4_kind,
  input  logic [SET_W-1:0] s4_set,
  input  logic [TAG_W-1:0] s4_tag,
  input  logic [WAY_W-1:0] s4_way,

  // Reservation made by a LOOKUP miss
  input  logic             reserve,
  input  logic [WAY_W-1:0] reserve_way,
  input  logic             reserve_dirty,
  input  logic [TAG_W-1:0] reserve_victim_tag,

  output logic             line_pending,
  output logic             table_full
);

  localparam int ENTRIES = 8;

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_victim;
  logic [SET_W-1:0]   entry_set        [ENTRIES];
  logic [WAY_W-1:0]   entry_way        [ENTRIES];
  logic [TAG_W-1:0]   entry_tag        [ENTRIES];
  logic [TAG_W-1:0]   entry_victim_tag [ENTRIES];

  // ------------------------------------------------------------------
  // Pass decode
  // ------------------------------------------------------------------

  logic lookup;
  logic evict;
  logic place;

  assign lookup = s4_valid & (s4_kind == PASS_LOOKUP);
  assign evict  = s4_valid & (s4_kind == PASS_EVICT);
  assign place  = s4_valid & ((s4_kind == PASS_FILL) | (s4_kind == PASS_INSTALL));

  // ------------------------------------------------------------------
  // Match
  // ------------------------------------------------------------------

  logic [ENTRIES-1:0] line_match;
  logic [ENTRIES-1:0] way_match;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_match
    logic set_match;
    assign set_match     = entry_valid[e] & (entry_set[e] == s4_set);
    assign line_match[e] = set_match & ((entry_tag[e] == s4_tag)
                                      | (entry_victim[e] & (entry_victim_tag[e] == s4_tag)));
    assign way_match[e]  = set_match & (entry_way[e] == s4_way);
  end

  // A full table leaves no way to reserve: it holds back a miss, never a
  // hit, so it goes out apart from the line match
  assign table_full   = &entry_valid;
  assign line_pending = lookup & |line_match;

  // ------------------------------------------------------------------
  // Update at edge 5
  // ------------------------------------------------------------------

  logic [ENTRIES-1:0] free_slot;

  always_comb begin
    free_slot = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        free_slot    = '0;
        free_slot[e] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid  <= '0;
      entry_victim <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (reserve && free_slot[e]) begin
          entry_valid[e]  <= 1'b1;
          entry_victim[e] <= reserve_dirty;
        end else if (place && way_match[e]) begin
          entry_valid[e]  <= 1'b0;
          entry_victim[e] <= 1'b0;
        end else if (evict && way_match[e]) begin
          entry_victim[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (reserve && free_slot[e]) begin
        entry_set[e]        <= s4_set;
        entry_way[e]        <= reserve_way;
        entry_tag[e]        <= s4_tag;
        entry_victim_tag[e] <= reserve_victim_tag;
      end
    end
  end

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------

  a_reserve_free : assert property (@(posedge clk) disable iff (!rst_n)
    !reserve || !table_full);

  logic [ENTRIES-1:0] victim_match;

  assign victim_match = way_match & entry_victim;

  a_place_found : assert property (@(posedge clk) disable iff (!rst_n)
    !place || ((way_match != '0) && ((way_match & (way_match - 1'b1)) == '0)));

  a_evict_found : assert property (@(posedge clk) disable iff (!rst_n)
    !evict || ((victim_match != '0) && ((victim_match & (victim_match - 1'b1)) == '0)));

endmodule
