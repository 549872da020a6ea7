// ----------------------------------------------------------------------
// llc_bank_way_state.sv       Way state update and victim choice
// ----------------------------------------------------------------------

module llc_bank_way_state
  import llc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Array initialization
  input  logic             init_active,
  input  logic [SET_W-1:0] init_set,

  // Pass at edge 3
  input  logic             s3_valid,
  input  logic [1:0]       s3_kind,
  input  logic [SET_W-1:0] s3_set,

  // Pass at edge 4
  input  logic             s4_valid,
  input  logic [1:0]       s4_kind,
  input  logic             s4_write,
  input  logic [SET_W-1:0] s4_set,
  input  logic [WAY_W-1:0] s4_way,
  input  logic             s4_allocate,

  // Tag, pending table and predictor results
  input  logic [WAYS-1:0]  tag_equal,
  input  logic [WAYS-1:0]  tag_parity_error,
  input  logic             line_pending,
  input  logic             table_full,
  input  logic [4:0]       predicted_estimate,
  input  logic [TAG_W-1:0] victim_tag,
  output logic [WAYS-1:0]  farthest_way,
  output logic             reserve,
  output logic [WAY_W-1:0] reserve_way,
  output logic             reserve_dirty,

  // Results at edge 5
  output logic             s5_hit,
  output logic             s5_pending,
  output logic [WAY_W-1:0] s5_way,
  output logic             s5_victim_dirty,
  output logic [TAG_W-1:0] s5_victim_tag,
  output logic             s5_tag_error,
  output logic             s5_demand,
  output logic             s5_data_read,
  output logic             s5_data_write,
  output logic [WAY_W-1:0] s5_data_way
);

  localparam int EST_W = 5;
  localparam logic [EST_W-1:0] EST_MIN = 5'b10000;

  typedef struct packed {
    logic [11:0]           spare;
    logic [3:0]            age;
    logic [WAYS-1:0]       dirty;
    logic [WAYS-1:0]       valid;
    logic [EST_W*WAYS-1:0] estimate;
  } way_state_t;

  // ------------------------------------------------------------------
  // Helpers
  // ------------------------------------------------------------------

  // One-hot of the largest of four magnitudes, lowest index on a tie
  function automatic logic [3:0] farthest_of_four(input logic [3:0]         present,
                                                  input logic [4*EST_W-1:0] magnitude);
    logic [3:0] at_least [4];
    logic [3:0] win;
    for (int i = 0; i < 4; i++) begin
      at_least[i] = '0;
      for (int j = i + 1; j < 4; j++) begin
        at_least[i][j] = magnitude[EST_W*i +: EST_W] >= magnitude[EST_W*j +: EST_W];
      end
    end
    for (int i = 0; i < 4; i++) begin
      win[i] = present[i];
      for (int j = 0; j < 4; j++) begin
        if (j > i) begin
          win[i] = win[i] & (~present[j] | at_least[i][j]);
        end else if (j < i) begin
          win[i] = win[i] & (~present[j] | ~at_least[j][i]);
        end
      end
    end
    return win;
  endfunction

  function automatic logic [WAYS-1:0] lowest_way(input logic [WAYS-1:0] vector);
    logic [WAYS-1:0] lowest;
    for (int w = 0; w < WAYS; w++) begin
      lowest[w] = vector[w] & ~|(vector & ((WAYS'(1) << w) - WAYS'(1)));
    end
    return lowest;
  endfunction

  function automatic logic [WAY_W-1:0] way_index(input logic [WAYS-1:0] onehot);
    logic [WAY_W-1:0] index;
    index = '0;
    for (int w = 0; w < WAYS; w++) begin
      index = index | (onehot[w] ? WAY_W'(w) : '0);
    end
    return index;
  endfunction

  // ------------------------------------------------------------------
  // Pass decode
  // ------------------------------------------------------------------

  logic s3_state;
  logic s4_state;
  logic lookup;
  logic evict;
  logic place;
  logic install;

  assign s3_state = s3_valid & (s3_kind != PASS_EVICT);
  assign s4_state = s4_valid & (s4_kind != PASS_EVICT);
  assign lookup   = s4_valid & (s4_kind == PASS_LOOKUP);
  assign evict    = s4_valid & (s4_kind == PASS_EVICT);
  assign place    = s4_valid & ((s4_kind == PASS_FILL) | (s4_kind == PASS_INSTALL));
  assign install  = s4_valid & (s4_kind == PASS_INSTALL);

  // ------------------------------------------------------------------
  // Register files
  // ------------------------------------------------------------------

  way_state_t       read_word;
  way_state_t       write_word;
  way_state_t       state_q;
  way_state_t       state_older_q;
  logic             state_valid_q;
  logic [SET_W-1:0] state_set_q;
  logic             read_enable;
  logic             write_enable;
  logic [SET_W-1:0] write_address;

  assign read_enable   = s3_state & ~scan_en;
  assign write_enable  = (init_active | state_valid_q) & ~scan_en;
  assign write_address = init_active ? init_set : state_set_q;
  assign write_word    = init_active ? '0 : state_q;

  llc_regfile_64x64 u_state_low (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (s3_set),
    .read_data     (read_word[63:0]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_word[63:0]),
    .write_mask    ({64{1'b1}})
  );

  llc_regfile_64x64 u_state_high (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (s3_set),
    .read_data     (read_word[127:64]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_word[127:64]),
    .write_mask    ({64{1'b1}})
  );

  // ------------------------------------------------------------------
  // Bypass
  // ------------------------------------------------------------------

  // The pass one ahead has not written its word yet, and the pass two
  // ahead writes it at the same edge as this read, so both words are
  // taken from registers. The selects are decoded a cycle early.
  logic       near_match;
  logic       far_match;
  logic       select_near;
  logic       select_far;
  logic       select_read;
  way_state_t current;

  assign near_match = s4_state & (s3_set == s4_set);
  assign far_match  = state_valid_q & (s3_set == state_set_q);

  always_ff @(posedge clk) begin
    select_near <= near_match;
    select_far  <= far_match & ~near_match;
    select_read <= ~near_match & ~far_match;
  end

  assign current = ({$bits(way_state_t){select_near}} & state_q)
                 | ({$bits(way_state_t){select_far}}  & state_older_q)
                 | ({$bits(way_state_t){select_read}} & read_word);

  // ------------------------------------------------------------------
  // Farthest way, from the estimates before this access
  // ------------------------------------------------------------------

  logic [EST_W-1:0]      estimate [WAYS];
  logic [EST_W*WAYS-1:0] magnitude;
  logic [3:0]            local_win [WAYS/4];
  logic [4*EST_W-1:0]    group_magnitude;
  logic [3:0]            group_present;
  logic [3:0]            group_win;

  for (genvar w = 0; w < WAYS; w++) begin : g_magnitude
    logic negative;
    assign estimate[w] = current.estimate[EST_W*w +: EST_W];
    assign negative    = estimate[w][EST_W-1];
    assign magnitude[EST_W*w +: EST_W] = (estimate[w] ^ {EST_W{negative}}) + EST_W'(negative);
  end

  // Each four-way node compares all six pairs at once, so the tree is
  // only two comparators deep.
  for (genvar g = 0; g < WAYS / 4; g++) begin : g_group
    logic [4*EST_W-1:0] way_magnitude;
    assign way_magnitude    = magnitude[4*EST_W*g +: 4*EST_W];
    assign local_win[g]     = farthest_of_four(current.valid[4*g +: 4], way_magnitude);
    assign group_present[g] = |current.valid[4*g +: 4];
    assign group_magnitude[EST_W*g +: EST_W] =
        ({EST_W{local_win[g][0]}} & way_magnitude[0*EST_W +: EST_W])
      | ({EST_W{local_win[g][1]}} & way_magnitude[1*EST_W +: EST_W])
      | ({EST_W{local_win[g][2]}} & way_magnitude[2*EST_W +: EST_W])
      | ({EST_W{local_win[g][3]}} & way_magnitude[3*EST_W +: EST_W]);
  end

  assign group_win = farthest_of_four(group_present, group_magnitude);

  for (genvar w = 0; w < WAYS; w++) begin : g_farthest
    assign farthest_way[w] = group_win[w / 4] & local_win[w / 4][w % 4];
  end

  // ------------------------------------------------------------------
  // Hit, victim and reservation
  // ------------------------------------------------------------------

  logic [WAYS-1:0]  hit_vector;
  logic             hit;
  logic [WAY_W-1:0] hit_way;
  logic [WAYS-1:0]  candidate;
  logic             any_candidate;
  logic [WAYS-1:0]  victim;
  logic [WAYS-1:0]  reserve_vector;
  logic             all_reserved;
  logic             held;
  logic             pending;
  logic             demand;

  assign hit_vector = current.valid & tag_equal;
  assign hit        = |hit_vector;
  assign hit_way    = way_index(hit_vector);

  // A miss without leave to allocate changes nothing and answers pending,
  // so it neither ages the set nor reaches the sampler before its replay.
  // A full pending table holds back a miss alone, since a hit reserves
  // nothing.
  assign all_reserved = &(~current.valid & current.dirty);
  assign held         = line_pending | all_reserved;
  assign pending      = lookup & (held | ~(hit | (s4_allocate & ~table_full)));
  assign demand       = lookup & ~pending;

  // Free ways and ways with a failing tag come first
  assign candidate     = (~current.valid & ~current.dirty) | (current.valid & tag_parity_error);
  assign any_candidate = |candidate;
  assign victim        = any_candidate ? lowest_way(candidate) : farthest_way;

  // A dirty victim to report can only be the farthest way, so its tag is
  // selected by farthest_way without waiting for the tag parity.
  assign reserve        = demand & ~hit;
  assign reserve_vector = reserve ? victim : '0;
  assign reserve_way    = way_index(victim);
  assign reserve_dirty  = reserve & ~any_candidate & |(farthest_way & current.dirty);

  // ------------------------------------------------------------------
  // Aging and word update
  // ------------------------------------------------------------------

  logic                  age_wrap;
  logic [WAYS-1:0]       place_vector;
  logic [WAYS-1:0]       write_hit;
  logic [EST_W*WAYS-1:0] next_estimate;
  logic [WAYS-1:0]       next_valid;
  logic [WAYS-1:0]       next_dirty;
  logic [3:0]            next_age;
  way_state_t            next;

  assign age_wrap     = demand & (current.age == 4'd15);
  assign place_vector = place ? (WAYS'(1) << s4_way) : '0;
  assign write_hit    = (demand & s4_write) ? hit_vector : '0;

  for (genvar w = 0; w < WAYS; w++) begin : g_update
    logic             decrement;
    logic             take_prediction;
    logic [EST_W-1:0] aged;
    assign decrement       = age_wrap & current.valid[w] & (estimate[w] != EST_MIN);
    assign aged            = decrement ? estimate[w] - EST_W'(1) : estimate[w];
    assign take_prediction = (demand & hit_vector[w]) | place_vector[w];
    assign next_estimate[EST_W*w +: EST_W] = take_prediction ? predicted_estimate : aged;
  end

  assign next_valid = (current.valid & ~reserve_vector) | place_vector;
  assign next_dirty = (current.dirty & ~place_vector)
                    | (install ? place_vector : '0)
                    | reserve_vector
                    | write_hit;
  assign next_age   = current.age + 4'(demand);
  assign next       = {12'd0, next_age, next_dirty, next_valid, next_estimate};

  // ------------------------------------------------------------------
  // Edge 5 registers
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    state_q       <= next;
    state_set_q   <= s4_set;
    state_older_q <= state_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_valid_q   <= 1'b0;
      s5_hit          <= 1'b0;
      s5_pending      <= 1'b0;
      s5_victim_dirty <= 1'b0;
      s5_tag_error    <= 1'b0;
      s5_demand       <= 1'b0;
      s5_data_read    <= 1'b0;
      s5_data_write   <= 1'b0;
    end else begin
      state_valid_q   <= s4_state;
      s5_hit          <= demand & hit;
      s5_pending      <= pending;
      s5_victim_dirty <= reserve_dirty;
      s5_tag_error    <= lookup & |(current.valid & tag_parity_error);
      s5_demand       <= demand;
      s5_data_read    <= (demand & hit & ~s4_write) | evict;
      s5_data_write   <= (demand & hit & s4_write) | place;
    end
  end

  always_ff @(posedge clk) begin
    s5_way        <= demand ? (hit ? hit_way : reserve_way) : '0;
    s5_victim_tag <= reserve_dirty ? victim_tag : '0;
    s5_data_way   <= lookup ? hit_way : s4_way;
  end

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------

  a_single_hit : assert property (@(posedge clk) disable iff (!rst_n)
    !lookup || ((hit_vector & (hit_vector - 1'b1)) == '0));

  a_spare_zero : assert property (@(posedge clk) disable iff (!rst_n)
    !s4_state || (current.spare == '0));

  a_place_reserved : assert property (@(posedge clk) disable iff (!rst_n)
    !place || (~current.valid[s4_way] & current.dirty[s4_way]));

endmodule
