// ----------------------------------------------------------------------
// llc_bank.sv                 Bank partition
// ----------------------------------------------------------------------

module llc_bank
  import llc_pkg::*;
#(
  parameter int SAMPLER_ENTRIES = 20    // 16 to 48, a multiple of 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [7:0]        scan_in,
  output logic [7:0]        scan_out,
  output logic              init_done,

  // Pass
  input  logic              pass_valid,
  input  logic [1:0]        pass_kind,
  input  logic              pass_write,
  input  logic [SET_W-1:0]  pass_set,
  input  logic [TAG_W-1:0]  pass_tag,
  input  logic [WAY_W-1:0]  pass_way,
  input  logic [SIG_W-1:0]  pass_sig,
  input  logic              pass_allocate,
  input  logic [CODE_W-1:0] wr_data,

  // Response
  output logic              rsp_valid,
  output logic              rsp_hit,
  output logic              rsp_pending,
  output logic [WAY_W-1:0]  rsp_way,
  output logic              rsp_victim_dirty,
  output logic [TAG_W-1:0]  rsp_victim_tag,
  output logic              rsp_corrected,
  output logic              rsp_uncorrected,
  output logic              rsp_tag_error,
  output logic [LINE_W-1:0] rsp_data
);

  // Chains are stitched after synthesis
  assign scan_out = scan_in;

  // ------------------------------------------------------------------
  // Control and staging
  // ------------------------------------------------------------------

  logic             init_active;
  logic [SET_W-1:0] init_set;
  logic             s3_valid;
  logic [1:0]       s3_kind;
  logic [SET_W-1:0] s3_set;
  logic [WAY_W-1:0] s3_way;
  logic [SIG_W-1:0] s3_sig;
  logic             s4_valid;
  logic [1:0]       s4_kind;
  logic             s4_write;
  logic [SET_W-1:0] s4_set;
  logic [TAG_W-1:0] s4_tag;
  logic [WAY_W-1:0] s4_way;
  logic             s4_allocate;
  logic             write_data_capture;
  logic [SET_W-1:0] s5_set;
  logic [11:0]      s5_partial_tag;
  logic [SIG_W-1:0] s5_sig;
  logic             s5_hit;
  logic             s5_pending;
  logic [WAY_W-1:0] s5_way;
  logic             s5_victim_dirty;
  logic [TAG_W-1:0] s5_victim_tag;
  logic             s5_tag_error;

  llc_bank_ctrl u_ctrl (
    .clk                (clk),
    .rst_n              (rst_n),
    .pass_valid         (pass_valid),
    .pass_kind          (pass_kind),
    .pass_write         (pass_write),
    .pass_set           (pass_set),
    .pass_tag           (pass_tag),
    .pass_way           (pass_way),
    .pass_sig           (pass_sig),
    .pass_allocate      (pass_allocate),
    .init_active        (init_active),
    .init_set           (init_set),
    .init_done          (init_done),
    .s3_valid           (s3_valid),
    .s3_kind            (s3_kind),
    .s3_set             (s3_set),
    .s3_way             (s3_way),
    .s3_sig             (s3_sig),
    .s4_valid           (s4_valid),
    .s4_kind            (s4_kind),
    .s4_write           (s4_write),
    .s4_set             (s4_set),
    .s4_tag             (s4_tag),
    .s4_way             (s4_way),
    .s4_allocate        (s4_allocate),
    .write_data_capture (write_data_capture),
    .s5_set             (s5_set),
    .s5_partial_tag     (s5_partial_tag),
    .s5_sig             (s5_sig),
    .s5_hit             (s5_hit),
    .s5_pending         (s5_pending),
    .s5_way             (s5_way),
    .s5_victim_dirty    (s5_victim_dirty),
    .s5_victim_tag      (s5_victim_tag),
    .s5_tag_error       (s5_tag_error),
    .rsp_valid          (rsp_valid),
    .rsp_hit            (rsp_hit),
    .rsp_pending        (rsp_pending),
    .rsp_way            (rsp_way),
    .rsp_victim_dirty   (rsp_victim_dirty),
    .rsp_victim_tag     (rsp_victim_tag),
    .rsp_tag_error      (rsp_tag_error)
  );

  // ------------------------------------------------------------------
  // Tags
  // ------------------------------------------------------------------

  logic [WAYS-1:0]  farthest_way;
  logic [WAYS-1:0]  tag_equal;
  logic [WAYS-1:0]  tag_parity_error;
  logic [TAG_W-1:0] victim_tag;

  llc_bank_tag u_tag (
    .clk              (clk),
    .scan_en          (scan_en),
    .s3_valid         (s3_valid),
    .s3_kind          (s3_kind),
    .s3_set           (s3_set),
    .s3_way           (s3_way),
    .s4_valid         (s4_valid),
    .s4_kind          (s4_kind),
    .s4_set           (s4_set),
    .s4_tag           (s4_tag),
    .s4_way           (s4_way),
    .farthest_way     (farthest_way),
    .tag_equal        (tag_equal),
    .tag_parity_error (tag_parity_error),
    .victim_tag       (victim_tag)
  );

  // ------------------------------------------------------------------
  // Pending table
  // ------------------------------------------------------------------

  logic             line_pending;
  logic             table_full;
  logic             reserve;
  logic [WAY_W-1:0] reserve_way;
  logic             reserve_dirty;

  llc_bank_pending u_pending (
    .clk                (clk),
    .rst_n              (rst_n),
    .s4_valid           (s4_valid),
    .s4_kind            (s4_kind),
    .s4_set             (s4_set),
    .s4_tag             (s4_tag),
    .s4_way             (s4_way),
    .reserve            (reserve),
    .reserve_way        (reserve_way),
    .reserve_dirty      (reserve_dirty),
    .reserve_victim_tag (victim_tag),
    .line_pending       (line_pending),
    .table_full         (table_full)
  );

  // ------------------------------------------------------------------
  // Predictor and sampler
  // ------------------------------------------------------------------

  logic [4:0]       predicted_estimate;
  logic             s5_demand;
  logic             train_valid;
  logic [SIG_W-1:0] train_sig;
  logic [7:0]       train_distance;

  llc_bank_predictor u_predictor (
    .clk                (clk),
    .scan_en            (scan_en),
    .init_active        (init_active),
    .init_set           (init_set),
    .s3_valid           (s3_valid),
    .s3_kind            (s3_kind),
    .s3_sig             (s3_sig),
    .train_valid        (train_valid),
    .train_sig          (train_sig),
    .train_distance     (train_distance),
    .predicted_estimate (predicted_estimate)
  );

  llc_bank_sampler #(
    .SAMPLER_ENTRIES (SAMPLER_ENTRIES)
  ) u_sampler (
    .clk            (clk),
    .rst_n          (rst_n),
    .s5_demand      (s5_demand),
    .s5_set         (s5_set),
    .s5_partial_tag (s5_partial_tag),
    .s5_sig         (s5_sig),
    .train_valid    (train_valid),
    .train_sig      (train_sig),
    .train_distance (train_distance)
  );

  // ------------------------------------------------------------------
  // Way state
  // ------------------------------------------------------------------

  logic             s5_data_read;
  logic             s5_data_write;
  logic [WAY_W-1:0] s5_data_way;

  llc_bank_way_state u_way_state (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .init_active        (init_active),
    .init_set           (init_set),
    .s3_valid           (s3_valid),
    .s3_kind            (s3_kind),
    .s3_set             (s3_set),
    .s4_valid           (s4_valid),
    .s4_kind            (s4_kind),
    .s4_write           (s4_write),
    .s4_set             (s4_set),
    .s4_way             (s4_way),
    .s4_allocate        (s4_allocate),
    .tag_equal          (tag_equal),
    .tag_parity_error   (tag_parity_error),
    .line_pending       (line_pending),
    .table_full         (table_full),
    .predicted_estimate (predicted_estimate),
    .victim_tag         (victim_tag),
    .farthest_way       (farthest_way),
    .reserve            (reserve),
    .reserve_way        (reserve_way),
    .reserve_dirty      (reserve_dirty),
    .s5_hit             (s5_hit),
    .s5_pending         (s5_pending),
    .s5_way             (s5_way),
    .s5_victim_dirty    (s5_victim_dirty),
    .s5_victim_tag      (s5_victim_tag),
    .s5_tag_error       (s5_tag_error),
    .s5_demand          (s5_demand),
    .s5_data_read       (s5_data_read),
    .s5_data_write      (s5_data_write),
    .s5_data_way        (s5_data_way)
  );

  // ------------------------------------------------------------------
  // Data arrays and correction
  // ------------------------------------------------------------------

  logic              line_valid;
  logic [CODE_W-1:0] line;

  llc_bank_data u_data (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .write_data_capture (write_data_capture),
    .wr_data            (wr_data),
    .s5_data_read       (s5_data_read),
    .s5_data_write      (s5_data_write),
    .s5_set             (s5_set),
    .s5_data_way        (s5_data_way),
    .line_valid         (line_valid),
    .line               (line)
  );

  llc_bank_ecc u_ecc (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .line_valid      (line_valid),
    .line            (line),
    .rsp_data        (rsp_data),
    .rsp_corrected   (rsp_corrected),
    .rsp_uncorrected (rsp_uncorrected)
  );

  // The top merges the eight banks' responses with an OR tree
  a_rsp_zero_when_idle : assert property (@(posedge clk) disable iff (!rst_n)
    rsp_valid || ({rsp_hit, rsp_pending, rsp_way, rsp_victim_dirty, rsp_victim_tag,
                   rsp_corrected, rsp_uncorrected, rsp_tag_error, rsp_data} == '0));

endmodule
