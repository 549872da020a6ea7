// ----------------------------------------------------------------------
// llc_miss_table.sv           Outstanding lookups, misses and replays
// ----------------------------------------------------------------------

module llc_miss_table (
  input  logic              clk,
  input  logic              rst_n,

  // Allocation by a new lookup
  input  logic              alloc,
  input  logic              alloc_write,
  input  logic [37:0]       alloc_line,
  input  logic [11:0]       alloc_id,
  input  logic [10:0]       alloc_sig,
  input  logic [3:0]        alloc_slot,
  output logic              free_any,
  output logic [3:0]        alloc_index,

  // Miss IDs for lookups that may allocate
  input  logic              alloc_line_bare,
  output logic              id_any,
  output logic              alloc_allowed,
  input  logic              lookup_allocate,

  // Passes issued from the table
  input  logic [15:0]       issue_replay,
  input  logic [15:0]       issue_evict,
  input  logic [15:0]       issue_done,

  // Bank response, with its pass context
  input  logic [3:0]        next_resp_index,
  input  logic              resp_valid,
  input  logic [1:0]        resp_kind,
  input  logic [3:0]        resp_index,
  input  logic              resp_hit,
  input  logic              resp_pending,
  input  logic [3:0]        resp_way,
  input  logic              resp_victim_dirty,
  input  logic [28:0]       resp_victim_tag,

  // Fill arrival
  input  logic              fill_arrive,
  input  logic [2:0]        fill_id,
  input  logic [1:0]        fill_index,

  // Miss channel
  output logic              miss_valid,
  output logic [37:0]       miss_addr,
  output logic [2:0]        miss_id,
  input  logic              miss_ok,
  output logic              miss_spend,

  // Entry state for the issue: readiness in this cycle, and in the
  // next cycle as this cycle's issue and events leave it
  output logic [15:0]       fill_ready,
  output logic [15:0]       evict_ready,
  output logic [15:0]       install_ready,
  output logic [15:0]       replay_ready,
  output logic [15:0]       fill_ready_next,
  output logic [15:0]       evict_ready_next,
  output logic [15:0]       install_ready_next,
  output logic [15:0]       replay_ready_next,
  output logic [15:0][15:0] older,
  output logic [15:0][37:0] line,
  output logic [15:0]       write,
  output logic [15:0][10:0] sig,
  output logic [15:0][3:0]  slot,
  output logic [15:0][3:0]  way,
  output logic [15:0][1:0]  fill_entry,

  // Hazards for the ingress queue
  output logic [15:0][28:0] victim_tag,
  output logic [15:0]       line_hazard,
  output logic [15:0]       victim_hazard,
  output logic [15:0]       clear,
  output logic              resp_line_dep,
  output logic              resp_victim_dep,
  output logic [37:0]       resp_line,
  output logic [15:0]       lookup_bare,
  output logic [15:0]       lookup_end,
  output logic [15:0]       bare_alloc,

  // Fields of the responding entry
  output logic [11:0]       resp_id,
  output logic [37:0]       resp_victim_line,
  output logic [3:0]        resp_entry_way
);

  import llc_pkg::*;

  localparam int ENTRIES = 16;
  localparam int IDS     = 8;

  // One-hot states, so that every state class is read from a flop
  localparam logic [4:0] FREE       = 5'b00001;
  localparam logic [4:0] LOOKUP     = 5'b00010;
  localparam logic [4:0] WAIT       = 5'b00100;
  localparam logic [4:0] READ_MISS  = 5'b01000;
  localparam logic [4:0] WRITE_MISS = 5'b10000;

  logic [ENTRIES-1:0][4:0]         state;
  logic [ENTRIES-1:0][11:0]        id;
  logic [ENTRIES-1:0]              allocate;
  logic [ENTRIES-1:0][2:0]         entry_miss_id;
  logic [ENTRIES-1:0]              victim_dirty;
  logic [ENTRIES-1:0]              evict_issued;
  logic [ENTRIES-1:0]              wb_left;
  logic [ENTRIES-1:0]              miss_sent;
  logic [ENTRIES-1:0]              fill_arrived;
  logic [ENTRIES-1:0]              done_issued;
  logic [ENTRIES-1:0][ENTRIES-1:0] wait_on;
  logic [ENTRIES-1:0][ENTRIES-1:0] line_peers;
  logic [IDS-1:0]                  id_busy;

  // ------------------------------------------------------------------
  // State classes
  // ------------------------------------------------------------------

  logic [ENTRIES-1:0] is_free;
  logic [ENTRIES-1:0] is_lookup;
  logic [ENTRIES-1:0] is_wait;
  logic [ENTRIES-1:0] is_active;
  logic [ENTRIES-1:0] is_read_miss;
  logic [ENTRIES-1:0] is_write_miss;

  always_comb begin
    for (int m = 0; m < ENTRIES; m++) begin
      is_free[m]       = |(state[m] & FREE);
      is_lookup[m]     = |(state[m] & LOOKUP);
      is_wait[m]       = |(state[m] & WAIT);
      is_read_miss[m]  = |(state[m] & READ_MISS);
      is_write_miss[m] = |(state[m] & WRITE_MISS);
      is_active[m]     = is_read_miss[m] | is_write_miss[m];
    end
  end

  // ------------------------------------------------------------------
  // Response decode
  // ------------------------------------------------------------------

  logic [ENTRIES-1:0] resp_onehot;
  logic               resp_lookup;
  logic               resp_hit_free;
  logic               resp_wait;
  logic               resp_miss;
  logic               resp_done;
  logic               resp_evict;
  logic               resp_frees;
  logic [ENTRIES-1:0] free_now;
  logic [ENTRIES-1:0] evict_now;

  assign resp_onehot   = (ENTRIES'(1) << resp_index) & {ENTRIES{resp_valid}};
  assign resp_lookup   = resp_valid & (resp_kind == PASS_LOOKUP);
  assign resp_hit_free = resp_lookup & resp_hit;
  assign resp_wait     = resp_lookup & ~resp_hit & resp_pending;
  assign resp_miss     = resp_lookup & ~resp_hit & ~resp_pending;
  assign resp_done     = resp_valid & ((resp_kind == PASS_FILL) | (resp_kind == PASS_INSTALL));
  assign resp_evict    = resp_valid & (resp_kind == PASS_EVICT);
  assign resp_frees    = resp_hit_free | resp_done;
  assign free_now      = resp_onehot & {ENTRIES{resp_frees}};
  assign evict_now     = resp_onehot & {ENTRIES{resp_evict}};

  // An entry retires at the response of its fill or install, not at its
  // issue, so every lookup issued ahead of that pass has reported pending
  // before a younger request to the line may pass the hazard check.
  assign clear = is_free | free_now;

  // Responding line, read one cycle ahead from the staged pass index
  always_ff @(posedge clk) begin
    resp_line <= line[next_resp_index];
  end

  assign resp_line_dep   = resp_lookup & ~resp_hit;
  assign resp_victim_dep = resp_miss & resp_victim_dirty;

  // ------------------------------------------------------------------
  // Hazards seen by the ingress queue
  // ------------------------------------------------------------------

  assign line_hazard   = is_wait | is_active;
  assign victim_hazard = is_active & victim_dirty & ~wb_left;

  // ------------------------------------------------------------------
  // Waits made at a response
  // ------------------------------------------------------------------

  // A pending lookup waits for every active entry of its bank and set,
  // and notes the other entries of its line
  logic [ENTRIES-1:0] new_wait_on;
  logic [ENTRIES-1:0] new_line_peers;

  for (genvar j = 0; j < ENTRIES; j++) begin : g_new_wait
    logic same_set;

    assign same_set          = (line[j][8:0] == resp_line[8:0]);
    assign new_wait_on[j]    = is_active[j] & same_set & ~resp_onehot[j];
    assign new_line_peers[j] = same_set & (line[j][37:9] == resp_line[37:9]) & ~resp_onehot[j];
  end

  // ------------------------------------------------------------------
  // Allocation
  // ------------------------------------------------------------------

  // A new lookup takes the entry that the response in flight frees, if
  // any, so the search over the table stays off the path from the return
  // register. This keeps one lookup a cycle with eight entries in flight.
  logic [ENTRIES-1:0] first_free;
  logic [3:0]         first_free_index;
  logic [ENTRIES-1:0] alloc_onehot;

  always_comb begin
    first_free       = '0;
    first_free_index = '0;
    for (int m = ENTRIES - 1; m >= 0; m--) begin
      if (is_free[m]) begin
        first_free       = ENTRIES'(1) << m;
        first_free_index = 4'(m);
      end
    end
  end

  assign alloc_onehot = resp_frees ? resp_onehot : first_free;
  assign alloc_index  = resp_frees ? resp_index : first_free_index;
  assign free_any     = resp_frees | (|is_free);

  // ------------------------------------------------------------------
  // Miss IDs
  // ------------------------------------------------------------------

  // An allocating lookup holds a miss ID from its issue. A hit or pending
  // answer hands it back, a miss keeps it until its entry retires, so the
  // bank never reserves more than eight ways.
  //
  // The lowest free ID and whether any is free are registered from the
  // next state of id_busy, so the issue decision only gates the update.
  logic           resp_allocate;
  logic [2:0]     freed_id;
  logic           id_frees;
  logic [IDS-1:0] freed_onehot;
  logic [IDS-1:0] id_first;
  logic [2:0]     id_first_index;
  logic           id_some;
  logic [IDS-1:0] take_onehot;
  logic [2:0]     take_id;

  always_ff @(posedge clk) begin
    resp_allocate <= allocate[next_resp_index];
    freed_id      <= entry_miss_id[next_resp_index];
  end

  assign id_frees     = (resp_lookup & resp_allocate & ~resp_miss) | resp_done;
  assign freed_onehot = {IDS{id_frees}} & (IDS'(1) << freed_id);
  assign id_any       = id_frees | id_some;
  assign take_onehot  = id_frees ? freed_onehot : id_first;
  assign take_id      = id_frees ? freed_id : id_first_index;

  // Next free ID for either outcome of the issue
  logic [IDS-1:0] busy_kept;
  logic [IDS-1:0] busy_taken;
  logic [IDS-1:0] first_kept;
  logic [IDS-1:0] first_taken;
  logic [2:0]     first_kept_index;
  logic [2:0]     first_taken_index;

  assign busy_kept  = id_busy & ~freed_onehot;
  assign busy_taken = busy_kept | take_onehot;

  always_comb begin
    first_kept        = '0;
    first_taken       = '0;
    first_kept_index  = '0;
    first_taken_index = '0;
    for (int n = IDS - 1; n >= 0; n--) begin
      if (!busy_kept[n]) begin
        first_kept       = IDS'(1) << n;
        first_kept_index = 3'(n);
      end
      if (!busy_taken[n]) begin
        first_taken       = IDS'(1) << n;
        first_taken_index = 3'(n);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      id_busy        <= '0;
      id_first       <= IDS'(1);
      id_first_index <= '0;
      id_some        <= 1'b1;
    end else if (lookup_allocate) begin
      id_busy        <= busy_taken;
      id_first       <= first_taken;
      id_first_index <= first_taken_index;
      id_some        <= ~&busy_taken;
    end else begin
      id_busy        <= busy_kept;
      id_first       <= first_kept;
      id_first_index <= first_kept_index;
      id_some        <= ~&busy_kept;
    end
  end

  // A lookup that missed without an ID left nothing in its bank, so a
  // younger lookup of its line issued before that answer must not
  // allocate either, or it would be answered first. The ingress queue
  // keeps that match per entry from the vectors below.
  assign lookup_bare   = is_lookup & ~allocate;
  assign lookup_end    = resp_onehot & {ENTRIES{resp_lookup}};
  assign bare_alloc    = alloc_onehot & {ENTRIES{alloc & ~lookup_allocate}};
  assign alloc_allowed = id_any & ~alloc_line_bare;

  // ------------------------------------------------------------------
  // Miss sender
  // ------------------------------------------------------------------

  logic [ENTRIES-1:0] send_ready;
  logic [ENTRIES-1:0] send_pick;
  logic [ENTRIES-1:0] send;
  logic [37:0]        send_line;
  logic [2:0]         send_id;

  always_comb begin
    for (int m = 0; m < ENTRIES; m++) begin
      send_ready[m] = is_read_miss[m] & ~miss_sent[m];
    end
  end

  // Oldest first, so that a miss waiting for a credit is not overtaken
  // for ever by younger misses in the entries freed at the low indices
  for (genvar m = 0; m < ENTRIES; m++) begin : g_send_pick
    logic [ENTRIES-1:0] older_column;

    for (genvar k = 0; k < ENTRIES; k++) begin : g_column
      assign older_column[k] = older[k][m];
    end

    assign send_pick[m] = send_ready[m] & ~|(send_ready & older_column);
  end

  // Entry fields read out by the one-hot pick, not by an encoded index
  always_comb begin
    send_line = '0;
    send_id   = '0;
    for (int m = 0; m < ENTRIES; m++) begin
      send_line = send_line | ({38{send_pick[m]}} & line[m]);
      send_id   = send_id | ({3{send_pick[m]}} & entry_miss_id[m]);
    end
  end

  assign send       = send_pick & {ENTRIES{miss_ok}};
  assign miss_spend = |send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
      miss_addr  <= '0;
      miss_id    <= '0;
    end else begin
      miss_valid <= miss_spend;
      if (miss_spend) begin
        miss_addr <= send_line;
        miss_id   <= send_id;
      end
    end
  end

  // ------------------------------------------------------------------
  // Pass readiness
  // ------------------------------------------------------------------

  // Replays of one line go one at a time, oldest first. Two replays in
  // flight together could straddle an EVICT of the line as another miss's
  // victim, so the older one is answered pending again while the younger
  // one misses and is answered first.
  logic [ENTRIES-1:0] line_blocked;

  for (genvar m = 0; m < ENTRIES; m++) begin : g_line_blocked
    logic [ENTRIES-1:0] older_column;

    for (genvar k = 0; k < ENTRIES; k++) begin : g_column
      assign older_column[k] = older[k][m];
    end

    assign line_blocked[m] = |(line_peers[m] & (is_lookup | (is_wait & older_column)));
  end

  always_comb begin
    for (int m = 0; m < ENTRIES; m++) begin
      fill_ready[m]    = is_read_miss[m] & fill_arrived[m] & ~done_issued[m] & (~victim_dirty[m] | evict_issued[m]);
      evict_ready[m]   = is_active[m] & victim_dirty[m] & ~evict_issued[m];
      install_ready[m] = is_write_miss[m] & ~done_issued[m] & (~victim_dirty[m] | evict_issued[m]);
    end
  end

  // The replay release is registered, so a replay issues one cycle after
  // its entry is released at the earliest. A released entry can only
  // leave WAIT by its own replay, and nothing blocks it again meanwhile.
  logic [ENTRIES-1:0] replay_release;

  always_comb begin
    for (int m = 0; m < ENTRIES; m++) begin
      replay_release[m] = is_wait[m] & ~|wait_on[m] & ~line_blocked[m];
    end
  end

  assign replay_ready_next = replay_release & ~issue_replay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_ready <= '0;
    end else begin
      replay_ready <= replay_ready_next;
    end
  end

  // Readiness in the next cycle, from the next state of each entry, so
  // that the issue can register its oldest-first picks a cycle ahead.
  // Allocation is left out: it takes an entry that is free or freed by
  // this cycle's response, and such an entry is ready for no pass in the
  // next cycle either way.
  logic [ENTRIES-1:0] read_miss_next;
  logic [ENTRIES-1:0] write_miss_next;
  logic [ENTRIES-1:0] victim_dirty_next;
  logic [ENTRIES-1:0] evict_issued_next;
  logic [ENTRIES-1:0] fill_arrived_next;
  logic [ENTRIES-1:0] done_issued_next;
  logic [ENTRIES-1:0] fill_owned;
  logic [ENTRIES-1:0] miss_now;
  logic [ENTRIES-1:0] leave_now;

  always_comb begin
    for (int m = 0; m < ENTRIES; m++) begin
      miss_now[m]          = resp_onehot[m] & resp_miss;
      leave_now[m]         = free_now[m] | (resp_onehot[m] & resp_wait) | issue_replay[m];
      read_miss_next[m]    = (miss_now[m] & ~write[m]) | (is_read_miss[m] & ~leave_now[m] & ~miss_now[m]);
      write_miss_next[m]   = (miss_now[m] & write[m]) | (is_write_miss[m] & ~leave_now[m] & ~miss_now[m]);
      fill_owned[m]        = fill_arrive & is_read_miss[m] & (entry_miss_id[m] == fill_id);
      victim_dirty_next[m] = miss_now[m] ? resp_victim_dirty : victim_dirty[m];
      evict_issued_next[m] = ~miss_now[m] & (evict_issued[m] | issue_evict[m]);
      fill_arrived_next[m] = ~miss_now[m] & (fill_arrived[m] | fill_owned[m]);
      done_issued_next[m]  = ~miss_now[m] & (done_issued[m] | issue_done[m]);

      fill_ready_next[m]    = read_miss_next[m] & fill_arrived_next[m] & ~done_issued_next[m]
                            & (~victim_dirty_next[m] | evict_issued_next[m]);
      evict_ready_next[m]   = (read_miss_next[m] | write_miss_next[m]) & victim_dirty_next[m]
                            & ~evict_issued_next[m];
      install_ready_next[m] = write_miss_next[m] & ~done_issued_next[m]
                            & (~victim_dirty_next[m] | evict_issued_next[m]);
    end
  end

  // ------------------------------------------------------------------
  // Entry update
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int m = 0; m < ENTRIES; m++) begin
      if (!rst_n) begin
        state[m] <= FREE;
      end else if (alloc && alloc_onehot[m]) begin
        state[m] <= LOOKUP;
      end else if (free_now[m]) begin
        state[m] <= FREE;
      end else if (resp_onehot[m] && resp_wait) begin
        state[m] <= WAIT;
      end else if (resp_onehot[m] && resp_miss) begin
        state[m] <= write[m] ? WRITE_MISS : READ_MISS;
      end else if (issue_replay[m]) begin
        state[m] <= LOOKUP;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < ENTRIES; m++) begin
      if (alloc_onehot[m]) begin
        write[m] <= alloc_write;
        line[m]  <= alloc_line;
        id[m]    <= alloc_id;
        sig[m]   <= alloc_sig;
        slot[m]  <= alloc_slot;
      end
      if (alloc_onehot[m] || issue_replay[m]) begin
        allocate[m]      <= lookup_allocate;
        entry_miss_id[m] <= take_id;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < ENTRIES; m++) begin
      victim_dirty[m] <= victim_dirty_next[m];
      evict_issued[m] <= evict_issued_next[m];
      fill_arrived[m] <= fill_arrived_next[m];
      done_issued[m]  <= done_issued_next[m];
      if (miss_now[m]) begin
        way[m]        <= resp_way;
        victim_tag[m] <= resp_victim_tag;
        wb_left[m]    <= 1'b0;
        miss_sent[m]  <= 1'b0;
      end else begin
        if (evict_now[m]) begin
          wb_left[m] <= 1'b1;
        end
        if (send[m]) begin
          miss_sent[m] <= 1'b1;
        end
        if (fill_owned[m]) begin
          fill_entry[m] <= fill_index;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < ENTRIES; m++) begin
      if (resp_onehot[m] && resp_wait) begin
        wait_on[m]    <= new_wait_on & ~clear;
        line_peers[m] <= new_line_peers & ~clear;
      end else begin
        wait_on[m]    <= wait_on[m] & ~clear;
        line_peers[m] <= line_peers[m] & ~clear;
      end
    end
  end

  // Age matrix, older[k][m] set when k was allocated before m
  logic [ENTRIES-1:0][ENTRIES-1:0] older_next;

  for (genvar k = 0; k < ENTRIES; k++) begin : g_older_row
    for (genvar m = 0; m < ENTRIES; m++) begin : g_older_bit
      if (k == m) begin : g_diagonal
        assign older_next[k][m] = 1'b0;
      end else begin : g_pair
        assign older_next[k][m] = alloc_onehot[m] | (older[k][m] & ~alloc_onehot[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    older <= older_next;
  end

  // ------------------------------------------------------------------
  // Fields of the responding entry
  // ------------------------------------------------------------------

  assign resp_id          = id[resp_index];
  assign resp_victim_line = {victim_tag[resp_index], resp_line[8:0]};
  assign resp_entry_way   = way[resp_index];

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  // Responses come only for entries with a pass in flight
  assert property (@(posedge clk) disable iff (!rst_n) !(resp_lookup && !is_lookup[resp_index]));
  assert property (@(posedge clk) disable iff (!rst_n) !(resp_done && !is_active[resp_index]));

  // A new lookup is given a free entry, and an allocating one a free ID
  assert property (@(posedge clk) disable iff (!rst_n) !(alloc && !free_any));
  assert property (@(posedge clk) disable iff (!rst_n) !(lookup_allocate && !id_any));

  // Only a lookup that holds a miss ID can miss
  assert property (@(posedge clk) disable iff (!rst_n) !(resp_miss && !allocate[resp_index]));

  // Every fill answers a miss that was sent and has no fill yet
  logic [ENTRIES-1:0] fill_owner;

  for (genvar j = 0; j < ENTRIES; j++) begin : g_fill_owner
    assign fill_owner[j] = is_read_miss[j] & (entry_miss_id[j] == fill_id) & miss_sent[j] & ~fill_arrived[j];
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(fill_arrive && ($countones(fill_owner) != 1)));

  // A fill or install never retires while its victim is still to be written back
  assert property (@(posedge clk) disable iff (!rst_n) !(resp_done && victim_dirty[resp_index] && !wb_left[resp_index]));

  // Memory must see a line's wb_ before any miss_ for it. Requests to a
  // victim line are held in the ingress queue, and a lookup can only miss
  // on that line after its EVICT, whose wb_ leaves before the response.
  logic [ENTRIES-1:0] send_names_victim;

  for (genvar j = 0; j < ENTRIES; j++) begin : g_send_victim
    assign send_names_victim[j] = victim_hazard[j] & ({victim_tag[j], line[j][8:0]} == send_line);
  end

  a_miss_after_writeback : assert property (@(posedge clk) disable iff (!rst_n)
    !(miss_spend && |send_names_victim));

endmodule
