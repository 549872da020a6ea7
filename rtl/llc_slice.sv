// ----------------------------------------------------------------------
// llc_slice.sv                Last-level cache slice top
// ----------------------------------------------------------------------

module llc_slice (
  // Clocks, resets and test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // Request channel
  input  logic         req_valid,
  input  logic         req_op,
  input  logic [43:0]  req_addr,
  input  logic [11:0]  req_id,
  input  logic [10:0]  req_sig,
  output logic         req_credit,

  // Write-data channel
  input  logic         wdat_valid,
  input  logic [575:0] wdat_data,
  output logic         wdat_credit,

  // Response channel
  output logic         rdat_valid,
  output logic [11:0]  rdat_id,
  output logic [1:0]   rdat_status,
  output logic [511:0] rdat_data,
  input  logic         rdat_credit,

  // Miss channel
  output logic         miss_valid,
  output logic [37:0]  miss_addr,
  output logic [2:0]   miss_id,
  input  logic         miss_credit,

  // Fill channel
  input  logic         fill_valid,
  input  logic [2:0]   fill_id,
  input  logic [511:0] fill_data,
  input  logic         fill_poison,
  output logic         fill_credit,

  // Writeback channel
  output logic         wb_valid,
  output logic [37:0]  wb_addr,
  output logic [511:0] wb_data,
  output logic         wb_poison,
  input  logic         wb_credit,

  // AHB-Lite configuration port
  input  logic         ahb_hsel,
  input  logic [7:0]   ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata
);

  import llc_pkg::*;

  // ------------------------------------------------------------------
  // Reset and initialization
  // ------------------------------------------------------------------

  logic       top_rst_n;
  logic [7:0] bank_rst_n;
  logic [7:0] bank_init_done;
  logic       mesh_ready;

  llc_reset_ctrl u_reset_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .bank_init_done (bank_init_done),
    .top_rst_n      (top_rst_n),
    .bank_rst_n     (bank_rst_n),
    .mesh_ready     (mesh_ready)
  );

  // ------------------------------------------------------------------
  // Nets between the units
  // ------------------------------------------------------------------

  // Credits
  logic rdat_ok;
  logic miss_ok;
  logic wb_ok;
  logic rdat_spend;
  logic wb_spend;
  logic miss_spend;

  // Ingress queue head
  logic        head_valid;
  logic        head_bare;
  logic        head_write;
  logic [37:0] head_line;
  logic [11:0] head_id;
  logic [10:0] head_sig;
  logic [3:0]  head_slot;
  logic        take;

  // Write data
  logic         data_arrive;
  logic [3:0]   data_arrive_slot;
  logic [575:0] slot_data;

  // Fills
  logic         fill_arrive;
  logic [2:0]   fill_arrive_id;
  logic [1:0]   fill_arrive_entry;
  logic [575:0] fill_down_code;
  logic [511:0] fill_return_data;
  logic         fill_return_poison;

  // Miss table
  logic              free_any;
  logic [3:0]        alloc_index;
  logic              id_any;
  logic              alloc_allowed;
  logic              lookup_allocate;
  logic [15:0]       issue_replay;
  logic [15:0]       issue_evict;
  logic [15:0]       issue_done;
  logic [15:0]       fill_ready;
  logic [15:0]       evict_ready;
  logic [15:0]       install_ready;
  logic [15:0]       replay_ready;
  logic [15:0]       fill_ready_next;
  logic [15:0]       evict_ready_next;
  logic [15:0]       install_ready_next;
  logic [15:0]       replay_ready_next;
  logic [15:0][15:0] miss_older;
  logic [15:0][37:0] miss_line;
  logic [15:0]       miss_write;
  logic [15:0][10:0] miss_sig;
  logic [15:0][3:0]  miss_slot;
  logic [15:0][3:0]  miss_way;
  logic [15:0][1:0]  miss_fill_entry;
  logic [15:0][28:0] miss_victim_tag;
  logic [15:0]       miss_line_hazard;
  logic [15:0]       miss_victim_hazard;
  logic [15:0]       miss_clear;
  logic [15:0]       miss_lookup_bare;
  logic [15:0]       miss_lookup_end;
  logic [15:0]       miss_bare_alloc;
  logic              resp_line_dep;
  logic              resp_victim_dep;
  logic [37:0]       resp_line;
  logic [11:0]       resp_id;
  logic [37:0]       resp_victim_line;
  logic [3:0]        resp_entry_way;

  // Issue and pass context
  logic [7:0]  pass_valid;
  logic [1:0]  pass_kind;
  logic        pass_write;
  logic [5:0]  pass_set;
  logic [28:0] pass_tag;
  logic [3:0]  pass_way;
  logic [10:0] pass_sig;
  logic        pass_allocate;
  logic        read_valid;
  logic [1:0]  read_kind;
  logic        read_write;
  logic [3:0]  read_slot;
  logic [1:0]  read_fill_entry;
  logic        data_valid;
  logic [1:0]  data_kind;
  logic        data_write;
  logic        data_east;
  logic [3:0]  data_slot;
  logic [1:0]  data_fill_entry;
  logic        next_resp_valid;
  logic [1:0]  next_resp_kind;
  logic        next_resp_write;
  logic [3:0]  next_resp_index;
  logic        resp_valid;
  logic [1:0]  resp_kind;
  logic        resp_write;
  logic [3:0]  resp_index;
  logic [1:0]  resp_fill_entry;
  logic [3:0]  resp_slot;

  // Down data, a central register and one for each half of the banks
  logic [575:0] wr_data_centre;
  logic [575:0] wr_data_west;
  logic [575:0] wr_data_east;

  // Bank responses
  logic [7:0]        rsp_valid;
  logic [7:0]        rsp_hit;
  logic [7:0]        rsp_pending;
  logic [7:0][3:0]   rsp_way;
  logic [7:0]        rsp_victim_dirty;
  logic [7:0][28:0]  rsp_victim_tag;
  logic [7:0]        rsp_corrected;
  logic [7:0]        rsp_uncorrected;
  logic [7:0]        rsp_tag_error;
  logic [7:0][511:0] rsp_data;

  // Return register
  logic        ret_hit;
  logic        ret_pending;
  logic [3:0]  ret_way;
  logic        ret_victim_dirty;
  logic [28:0] ret_victim_tag;
  logic        ret_corrected;
  logic        ret_uncorrected;
  logic        ret_tag_error;

  // ------------------------------------------------------------------
  // Ingress queue
  // ------------------------------------------------------------------

  llc_ingress_queue u_ingress_queue (
    .clk                (clk),
    .rst_n              (top_rst_n),
    .accept             (mesh_ready),
    .req_valid          (req_valid),
    .req_op             (req_op),
    .req_addr           (req_addr),
    .req_id             (req_id),
    .req_sig            (req_sig),
    .data_valid         (data_arrive),
    .data_slot          (data_arrive_slot),
    .miss_line          (miss_line),
    .miss_victim_tag    (miss_victim_tag),
    .miss_line_hazard   (miss_line_hazard),
    .miss_victim_hazard (miss_victim_hazard),
    .miss_clear         (miss_clear),
    .miss_lookup_bare   (miss_lookup_bare),
    .miss_lookup_end    (miss_lookup_end),
    .miss_bare_alloc    (miss_bare_alloc),
    .resp_line_dep      (resp_line_dep),
    .resp_victim_dep    (resp_victim_dep),
    .resp_index         (resp_index),
    .resp_line          (resp_line),
    .resp_victim_tag    (ret_victim_tag),
    .issue_done         (issue_done),
    .head_valid         (head_valid),
    .head_bare          (head_bare),
    .head_write         (head_write),
    .head_line          (head_line),
    .head_id            (head_id),
    .head_sig           (head_sig),
    .head_slot          (head_slot),
    .take               (take)
  );

  // ------------------------------------------------------------------
  // Write-data buffer
  // ------------------------------------------------------------------

  logic release_install;
  logic release_hit;

  assign release_install = data_valid & (data_kind == PASS_INSTALL);
  assign release_hit     = resp_valid & (resp_kind == PASS_LOOKUP) & resp_write & ret_hit;

  llc_write_buffer u_write_buffer (
    .clk                  (clk),
    .rst_n                (top_rst_n),
    .scan_en              (scan_en),
    .accept               (mesh_ready),
    .wdat_valid           (wdat_valid),
    .wdat_data            (wdat_data),
    .arrive               (data_arrive),
    .arrive_slot          (data_arrive_slot),
    .read_slot            (read_slot),
    .read_data            (slot_data),
    .release_install      (release_install),
    .release_install_slot (data_slot),
    .release_hit          (release_hit),
    .release_hit_slot     (resp_slot)
  );

  // ------------------------------------------------------------------
  // Fill buffer
  // ------------------------------------------------------------------

  logic release_fill;

  assign release_fill = resp_valid & (resp_kind == PASS_FILL);

  llc_fill_buffer u_fill_buffer (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .scan_en       (scan_en),
    .accept        (mesh_ready),
    .fill_valid    (fill_valid),
    .fill_id       (fill_id),
    .fill_data     (fill_data),
    .fill_poison   (fill_poison),
    .arrive        (fill_arrive),
    .arrive_id     (fill_arrive_id),
    .arrive_entry  (fill_arrive_entry),
    .down_entry    (read_fill_entry),
    .down_code     (fill_down_code),
    .return_entry  (resp_fill_entry),
    .return_data   (fill_return_data),
    .return_poison (fill_return_poison),
    .release_valid (release_fill),
    .release_entry (resp_fill_entry)
  );

  // ------------------------------------------------------------------
  // Miss table
  // ------------------------------------------------------------------

  llc_miss_table u_miss_table (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .alloc             (take),
    .alloc_write       (head_write),
    .alloc_line        (head_line),
    .alloc_id          (head_id),
    .alloc_sig         (head_sig),
    .alloc_slot        (head_slot),
    .free_any          (free_any),
    .alloc_index       (alloc_index),
    .alloc_line_bare   (head_bare),
    .id_any            (id_any),
    .alloc_allowed     (alloc_allowed),
    .lookup_allocate   (lookup_allocate),
    .issue_replay      (issue_replay),
    .issue_evict       (issue_evict),
    .issue_done        (issue_done),
    .next_resp_index   (next_resp_index),
    .resp_valid        (resp_valid),
    .resp_kind         (resp_kind),
    .resp_index        (resp_index),
    .resp_hit          (ret_hit),
    .resp_pending      (ret_pending),
    .resp_way          (ret_way),
    .resp_victim_dirty (ret_victim_dirty),
    .resp_victim_tag   (ret_victim_tag),
    .fill_arrive       (fill_arrive),
    .fill_id           (fill_arrive_id),
    .fill_index        (fill_arrive_entry),
    .miss_valid        (miss_valid),
    .miss_addr         (miss_addr),
    .miss_id           (miss_id),
    .miss_ok           (miss_ok),
    .miss_spend        (miss_spend),
    .fill_ready        (fill_ready),
    .evict_ready       (evict_ready),
    .install_ready     (install_ready),
    .replay_ready      (replay_ready),
    .fill_ready_next   (fill_ready_next),
    .evict_ready_next  (evict_ready_next),
    .install_ready_next(install_ready_next),
    .replay_ready_next (replay_ready_next),
    .older             (miss_older),
    .line              (miss_line),
    .write             (miss_write),
    .sig               (miss_sig),
    .slot              (miss_slot),
    .way               (miss_way),
    .fill_entry        (miss_fill_entry),
    .victim_tag        (miss_victim_tag),
    .line_hazard       (miss_line_hazard),
    .victim_hazard     (miss_victim_hazard),
    .clear             (miss_clear),
    .resp_line_dep     (resp_line_dep),
    .resp_victim_dep   (resp_victim_dep),
    .resp_line         (resp_line),
    .lookup_bare       (miss_lookup_bare),
    .lookup_end        (miss_lookup_end),
    .bare_alloc        (miss_bare_alloc),
    .resp_id           (resp_id),
    .resp_victim_line  (resp_victim_line),
    .resp_entry_way    (resp_entry_way)
  );

  // ------------------------------------------------------------------
  // Issue
  // ------------------------------------------------------------------

  llc_issue u_issue (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .rdat_ok         (rdat_ok),
    .wb_ok           (wb_ok),
    .rdat_spend      (rdat_spend),
    .wb_spend        (wb_spend),
    .head_valid      (head_valid),
    .head_write      (head_write),
    .head_line       (head_line),
    .head_sig        (head_sig),
    .head_slot       (head_slot),
    .take            (take),
    .fill_ready      (fill_ready),
    .evict_ready     (evict_ready),
    .install_ready   (install_ready),
    .replay_ready    (replay_ready),
    .fill_ready_next (fill_ready_next),
    .evict_ready_next(evict_ready_next),
    .install_ready_next(install_ready_next),
    .replay_ready_next(replay_ready_next),
    .miss_older      (miss_older),
    .miss_line       (miss_line),
    .miss_write      (miss_write),
    .miss_sig        (miss_sig),
    .miss_slot       (miss_slot),
    .miss_way        (miss_way),
    .miss_fill_entry (miss_fill_entry),
    .free_any        (free_any),
    .alloc_index     (alloc_index),
    .id_any          (id_any),
    .alloc_allowed   (alloc_allowed),
    .lookup_allocate (lookup_allocate),
    .issue_replay    (issue_replay),
    .issue_evict     (issue_evict),
    .issue_done      (issue_done),
    .pass_valid      (pass_valid),
    .pass_kind       (pass_kind),
    .pass_write      (pass_write),
    .pass_set        (pass_set),
    .pass_tag        (pass_tag),
    .pass_way        (pass_way),
    .pass_sig        (pass_sig),
    .pass_allocate   (pass_allocate),
    .read_valid      (read_valid),
    .read_kind       (read_kind),
    .read_write      (read_write),
    .read_slot       (read_slot),
    .read_fill_entry (read_fill_entry),
    .data_valid      (data_valid),
    .data_kind       (data_kind),
    .data_write      (data_write),
    .data_east       (data_east),
    .data_slot       (data_slot),
    .data_fill_entry (data_fill_entry),
    .next_resp_valid (next_resp_valid),
    .next_resp_kind  (next_resp_kind),
    .next_resp_write (next_resp_write),
    .next_resp_index (next_resp_index),
    .resp_valid      (resp_valid),
    .resp_kind       (resp_kind),
    .resp_write      (resp_write),
    .resp_index      (resp_index),
    .resp_fill_entry (resp_fill_entry),
    .resp_slot       (resp_slot)
  );

  // ------------------------------------------------------------------
  // Down data read, edge 3
  // ------------------------------------------------------------------

  // The slot and fill entry muxes stand at their storage and the half
  // registers beside their banks, and read at edge 4 the mux and that wire
  // missed setup by up to 161.6 ps at global route (run r25). The source is read one
  // edge early into a central register instead. A slot or fill entry that
  // a pass reads is written before the pass issues and not again before
  // edge 5, so both reads return the same line.
  logic         read_load;
  logic         read_from_fill;
  logic [575:0] read_data;

  assign read_from_fill = (read_kind == PASS_FILL);
  assign read_load      = read_valid & (read_from_fill | (read_kind == PASS_INSTALL) | ((read_kind == PASS_LOOKUP) & read_write));
  assign read_data      = read_from_fill ? fill_down_code : slot_data;

  llc_down_data u_down_data_centre (
    .clk         (clk),
    .scan_en     (scan_en),
    .load        (read_load),
    .data        (read_data),
    .wr_data     (wr_data_centre)
  );

  // ------------------------------------------------------------------
  // Down data registers, edge 4
  // ------------------------------------------------------------------

  logic down_load;

  assign down_load = data_valid & ((data_kind == PASS_FILL) | (data_kind == PASS_INSTALL) | ((data_kind == PASS_LOOKUP) & data_write));

  // One 576-bit register could not reach the banks at both ends of the
  // spine within their input budget (run r24, global route: 721 bank
  // wr_data inputs missing setup by up to 283.6 ps). Each half of the banks
  // has its own register, which loads only for a pass to a bank of its
  // half; the bank reads wr_data only for its own passes.
  llc_down_data u_down_data_west (
    .clk         (clk),
    .scan_en     (scan_en),
    .load        (down_load & ~data_east),
    .data        (wr_data_centre),
    .wr_data     (wr_data_west)
  );

  llc_down_data u_down_data_east (
    .clk         (clk),
    .scan_en     (scan_en),
    .load        (down_load & data_east),
    .data        (wr_data_centre),
    .wr_data     (wr_data_east)
  );

  // The central register holds what a read with the edge-3 context gives
  always @(posedge clk) begin
    if (top_rst_n && down_load) begin
      a_down_read : assert (wr_data_centre == ((data_kind == PASS_FILL) ? u_fill_buffer.entry_code[data_fill_entry]
                                                                        : u_write_buffer.slot_data[data_slot]));
    end
  end

  // ------------------------------------------------------------------
  // Banks
  // ------------------------------------------------------------------

  logic [8:0][7:0] scan_chain;

  assign scan_chain[0] = scan_in;
  assign scan_out      = scan_chain[8];

  llc_bank u_bank_0 (
    .clk              (clk),
    .rst_n            (bank_rst_n[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_chain[0]),
    .scan_out         (scan_chain[1]),
    .init_done        (bank_init_done[0]),
    .pass_valid       (pass_valid[0]),
    .pass_kind        (pass_kind),
    .pass_write       (pass_write),
    .pass_set         (pass_set),
    .pass_tag         (pass_tag),
    .pass_way         (pass_way),
    .pass_sig         (pass_sig),
    .pass_allocate    (pass_allocate),
    .wr_data          (wr_data_west),
    .rsp_valid        (rsp_valid[0]),
    .rsp_hit          (rsp_hit[0]),
    .rsp_pending      (rsp_pending[0]),
    .rsp_way          (rsp_way[0]),
    .rsp_victim_dirty (rsp_victim_dirty[0]),
    .rsp_victim_tag   (rsp_victim_tag[0]),
    .rsp_corrected    (rsp_corrected[0]),
    .rsp_uncorrected  (rsp_uncorrected[0]),
    .rsp_tag_error    (rsp_tag_error[0]),
    .rsp_data         (rsp_data[0])
  );

  llc_bank u_bank_1 (
    .clk              (clk),
    .rst_n            (bank_rst_n[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_chain[1]),
    .scan_out         (scan_chain[2]),
    .init_done        (bank_init_done[1]),
    .pass_valid       (pass_valid[1]),
    .pass_kind        (pass_kind),
    .pass_write       (pass_write),
    .pass_set         (pass_set),
    .pass_tag         (pass_tag),
    .pass_way         (pass_way),
    .pass_sig         (pass_sig),
    .pass_allocate    (pass_allocate),
    .wr_data          (wr_data_west),
    .rsp_valid        (rsp_valid[1]),
    .rsp_hit          (rsp_hit[1]),
    .rsp_pending      (rsp_pending[1]),
    .rsp_way          (rsp_way[1]),
    .rsp_victim_dirty (rsp_victim_dirty[1]),
    .rsp_victim_tag   (rsp_victim_tag[1]),
    .rsp_corrected    (rsp_corrected[1]),
    .rsp_uncorrected  (rsp_uncorrected[1]),
    .rsp_tag_error    (rsp_tag_error[1]),
    .rsp_data         (rsp_data[1])
  );

  llc_bank u_bank_2 (
    .clk              (clk),
    .rst_n            (bank_rst_n[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_chain[2]),
    .scan_out         (scan_chain[3]),
    .init_done        (bank_init_done[2]),
    .pass_valid       (pass_valid[2]),
    .pass_kind        (pass_kind),
    .pass_write       (pass_write),
    .pass_set         (pass_set),
    .pass_tag         (pass_tag),
    .pass_way         (pass_way),
    .pass_sig         (pass_sig),
    .pass_allocate    (pass_allocate),
    .wr_data          (wr_data_east),
    .rsp_valid        (rsp_valid[2]),
    .rsp_hit          (rsp_hit[2]),
    .rsp_pending      (rsp_pending[2]),
    .rsp_way          (rsp_way[2]),
    .rsp_victim_dirty (rsp_victim_dirty[2]),
    .rsp_victim_tag   (rsp_victim_tag[2]),
    .rsp_corrected    (rsp_corrected[2]),
    .rsp_uncorrected  (rsp_uncorrected[2]),
    .rsp_tag_error    (rsp_tag_error[2]),
    .rsp_data         (rsp_data[2])
  );

  llc_bank u_bank_3 (
    .clk              (clk),
    .rst_n            (bank_rst_n[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_chain[3]),
    .scan_out         (scan_chain[4]),
    .init_done        (bank_init_done[3]),
    .pass_valid       (pass_valid[3]),
    .pass_kind        (pass_kind),
    .pass_write       (pass_write),
    .pass_set         (pass_set),
    .pass_tag         (pass_tag),
    .pass_way         (pass_way),
    .pass_sig         (pass_sig),
    .pass_allocate    (pass_allocate),
    .wr_data          (wr_data_east),
    .rsp_valid        (rsp_valid[3]),
    .rsp_hit          (rsp_hit[3]),
    .rsp_pending      (rsp_pending[3]),
    .rsp_way          (rsp_way[3]),
    .rsp_victim_dirty (rsp_victim_dirty[3]),
    .rsp_victim_tag   (rsp_victim_tag[3]),
    .rsp_corrected    (rsp_corrected[3]),
    .rsp_uncorrected  (rsp_uncorrected[3]),
    .rsp_tag_error    (rsp_tag_error[3]),
    .rsp_data         (rsp_data[3])
  );

  llc_bank u_bank_4 (
    .clk              (clk),
    .rst_n            (bank_rst_n[4]),
    .scan_en          (scan_en),
    .scan_in          (scan_chain[4]),
    .scan_out         (scan_chain[5]),
    .init_done        (bank_init_done[4]),
    .pass_valid       (pass_valid[4]),
    .pass_kind        (pass_kind),
    .pass_write       (pass_write),
    .pass_set         (pass_set),
    .pass_tag         (pass_tag),
    .pass_way         (pass_way),
    .pass_sig         (pass_sig),
    .pass_allocate    (pass_allocate),
    .wr_data          (wr_data_east),
    .rsp_valid        (rsp_valid[4]),
    .rsp_hit          (rsp_hit[4]),
    .rsp_pending      (rsp_pending[4]),
    .rsp_way          (rsp_way[4]),
    .rsp_victim_dirty (rsp_victim_dirty[4]),
    .rsp_victim_tag   (rsp_victim_tag[4]),
    .rsp_corrected    (rsp_corrected[4]),
    .rsp_uncorrected  (rsp_uncorrected[4]),
    .rsp_tag_error    (rsp_tag_error[4]),
    .rsp_data         (rsp_data[4])
  );

  llc_bank u_bank_5 (
    .clk              (clk),
    .rst_n            (bank_rst_n[5]),
    .scan_en          (scan_en),
    .scan_in          (scan_chain[5]),
    .scan_out         (scan_chain[6]),
    .init_done        (bank_init_done[5]),
    .pass_valid       (pass_valid[5]),
    .pass_kind        (pass_kind),
    .pass_write       (pass_write),
    .pass_set         (pass_set),
    .pass_tag         (pass_tag),
    .pass_way         (pass_way),
    .pass_sig         (pass_sig),
    .pass_allocate    (pass_allocate),
    .wr_data          (wr_data_east),
    .rsp_valid        (rsp_valid[5]),
    .rsp_hit          (rsp_hit[5]),
    .rsp_pending      (rsp_pending[5]),
    .rsp_way          (rsp_way[5]),
    .rsp_victim_dirty (rsp_victim_dirty[5]),
    .rsp_victim_tag   (rsp_victim_tag[5]),
    .rsp_corrected    (rsp_corrected[5]),
    .rsp_uncorrected  (rsp_uncorrected[5]),
    .rsp_tag_error    (rsp_tag_error[5]),
    .rsp_data         (rsp_data[5])
  );

  llc_bank u_bank_6 (
    .clk              (clk),
    .rst_n            (bank_rst_n[6]),
    .scan_en          (scan_en),
    .scan_in          (scan_chain[6]),
    .scan_out         (scan_chain[7]),
    .init_done        (bank_init_done[6]),
    .pass_valid       (pass_valid[6]),
    .pass_kind        (pass_kind),
    .pass_write       (pass_write),
    .pass_set         (pass_set),
    .pass_tag         (pass_tag),
    .pass_way         (pass_way),
    .pass_sig         (pass_sig),
    .pass_allocate    (pass_allocate),
    .wr_data          (wr_data_west),
    .rsp_valid        (rsp_valid[6]),
    .rsp_hit          (rsp_hit[6]),
    .rsp_pending      (rsp_pending[6]),
    .rsp_way          (rsp_way[6]),
    .rsp_victim_dirty (rsp_victim_dirty[6]),
    .rsp_victim_tag   (rsp_victim_tag[6]),
    .rsp_corrected    (rsp_corrected[6]),
    .rsp_uncorrected  (rsp_uncorrected[6]),
    .rsp_tag_error    (rsp_tag_error[6]),
    .rsp_data         (rsp_data[6])
  );

  llc_bank u_bank_7 (
    .clk              (clk),
    .rst_n            (bank_rst_n[7]),
    .scan_en          (scan_en),
    .scan_in          (scan_chain[7]),
    .scan_out         (scan_chain[8]),
    .init_done        (bank_init_done[7]),
    .pass_valid       (pass_valid[7]),
    .pass_kind        (pass_kind),
    .pass_write       (pass_write),
    .pass_set         (pass_set),
    .pass_tag         (pass_tag),
    .pass_way         (pass_way),
    .pass_sig         (pass_sig),
    .pass_allocate    (pass_allocate),
    .wr_data          (wr_data_west),
    .rsp_valid        (rsp_valid[7]),
    .rsp_hit          (rsp_hit[7]),
    .rsp_pending      (rsp_pending[7]),
    .rsp_way          (rsp_way[7]),
    .rsp_victim_dirty (rsp_victim_dirty[7]),
    .rsp_victim_tag   (rsp_victim_tag[7]),
    .rsp_corrected    (rsp_corrected[7]),
    .rsp_uncorrected  (rsp_uncorrected[7]),
    .rsp_tag_error    (rsp_tag_error[7]),
    .rsp_data         (rsp_data[7])
  );

  // ------------------------------------------------------------------
  // Read return and response outputs
  // ------------------------------------------------------------------

  llc_return u_return (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .scan_en          (scan_en),
    .rsp_valid        (rsp_valid),
    .rsp_hit          (rsp_hit),
    .rsp_pending      (rsp_pending),
    .rsp_way          (rsp_way),
    .rsp_victim_dirty (rsp_victim_dirty),
    .rsp_victim_tag   (rsp_victim_tag),
    .rsp_corrected    (rsp_corrected),
    .rsp_uncorrected  (rsp_uncorrected),
    .rsp_tag_error    (rsp_tag_error),
    .rsp_data         (rsp_data),
    .next_resp_valid  (next_resp_valid),
    .next_resp_kind   (next_resp_kind),
    .next_resp_write  (next_resp_write),
    .resp_valid       (resp_valid),
    .resp_kind        (resp_kind),
    .resp_write       (resp_write),
    .resp_id          (resp_id),
    .resp_victim_line (resp_victim_line),
    .fill_data        (fill_return_data),
    .fill_poison      (fill_return_poison),
    .ret_hit          (ret_hit),
    .ret_pending      (ret_pending),
    .ret_way          (ret_way),
    .ret_victim_dirty (ret_victim_dirty),
    .ret_victim_tag   (ret_victim_tag),
    .ret_corrected    (ret_corrected),
    .ret_uncorrected  (ret_uncorrected),
    .ret_tag_error    (ret_tag_error),
    .rdat_valid       (rdat_valid),
    .rdat_id          (rdat_id),
    .rdat_status      (rdat_status),
    .rdat_data        (rdat_data),
    .wb_valid         (wb_valid),
    .wb_addr          (wb_addr),
    .wb_data          (wb_data),
    .wb_poison        (wb_poison)
  );

  // ------------------------------------------------------------------
  // Credits
  // ------------------------------------------------------------------

  logic       rdat_refund;
  logic [1:0] wdat_free;

  assign rdat_refund = resp_valid & (resp_kind == PASS_LOOKUP) & ~ret_hit;
  assign wdat_free   = 2'(release_install) + 2'(release_hit);

  llc_credits u_credits (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .mesh_ready  (mesh_ready),
    .rdat_credit (rdat_credit),
    .miss_credit (miss_credit),
    .wb_credit   (wb_credit),
    .rdat_spend  (rdat_spend),
    .rdat_refund (rdat_refund),
    .miss_spend  (miss_spend),
    .wb_spend    (wb_spend),
    .rdat_ok     (rdat_ok),
    .miss_ok     (miss_ok),
    .wb_ok       (wb_ok),
    .req_free    (take),
    .wdat_free   (wdat_free),
    .fill_free   (release_fill),
    .req_credit  (req_credit),
    .wdat_credit (wdat_credit),
    .fill_credit (fill_credit)
  );

  // ------------------------------------------------------------------
  // ECC counters and log
  // ------------------------------------------------------------------

  logic [3:0]  event_way;
  logic        ecc_clear;
  logic [31:0] ce_count;
  logic [31:0] ue_count;
  logic [31:0] err_log;

  // A tag parity error names the set only
  assign event_way = ret_tag_error              ? 4'd0
                   : (resp_kind == PASS_LOOKUP) ? ret_way
                   :                              resp_entry_way;

  llc_ecc_log u_ecc_log (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .event_corrected   (resp_valid & ret_corrected),
    .event_uncorrected (resp_valid & (ret_uncorrected | (release_fill & fill_return_poison))),
    .event_tag_error   (resp_valid & ret_tag_error),
    .event_bank        (resp_line[2:0]),
    .event_set         (resp_line[8:3]),
    .event_way         (event_way),
    .clear             (ecc_clear),
    .ce_count          (ce_count),
    .ue_count          (ue_count),
    .err_log           (err_log)
  );

  // ------------------------------------------------------------------
  // AHB-Lite registers and clock crossing
  // ------------------------------------------------------------------

  logic        mesh_reset;
  logic        clear_request;
  logic [31:0] shadow_ce_count;
  logic [31:0] shadow_ue_count;
  logic [31:0] shadow_err_log;

  llc_shadow_sync u_shadow_sync (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .rst_pin_n       (rst_n),
    .mesh_ready      (mesh_ready),
    .ce_count        (ce_count),
    .ue_count        (ue_count),
    .err_log         (err_log),
    .clear           (ecc_clear),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .clear_request   (clear_request),
    .mesh_reset      (mesh_reset),
    .shadow_ce_count (shadow_ce_count),
    .shadow_ue_count (shadow_ue_count),
    .shadow_err_log  (shadow_err_log)
  );

  llc_ahb_regs u_ahb_regs (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .mesh_reset      (mesh_reset),
    .shadow_ce_count (shadow_ce_count),
    .shadow_ue_count (shadow_ue_count),
    .shadow_err_log  (shadow_err_log),
    .clear_request   (clear_request)
  );

endmodule
