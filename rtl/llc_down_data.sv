// ----------------------------------------------------------------------
// llc_down_data.sv            Clock-gated down-data register
// ----------------------------------------------------------------------

module llc_down_data (
  input  logic         clk,
  input  logic         scan_en,

  // Load at the next edge
  input  logic         load,
  input  logic [575:0] data,

  // Registered line with its check bits
  output logic [575:0] wr_data
);

  logic data_clk;

  llc_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    wr_data <= data;
  end

endmodule
