// ----------------------------------------------------------------------
// activity_window.sv          Top activity dump over the workload window
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module activity_window;

  int    cycles = 1000;
  string file = "activity.vcd";
  int    first_line;
  int    lines;
  real   start_ns;

  // The window follows the bench's own throughput window: it opens 40
  // cycles after the first line of the 1,300-read stream returns.
  initial begin
    void'($value$plusargs("activity_cycles=%d", cycles));
    void'($value$plusargs("activity_vcd=%s", file));

    // Sustained stream queued
    while (llc_slice_tb.mesh.request_queue.size() < 1000) begin
      @(llc_slice_tb.mesh.edge_done);
    end
    first_line = llc_slice_tb.mesh.board.read_lines;
    while (llc_slice_tb.mesh.board.read_lines == first_line) begin
      @(llc_slice_tb.mesh.edge_done);
    end
    repeat (40) @(llc_slice_tb.mesh.edge_done);

    // Dump
    first_line = llc_slice_tb.mesh.board.read_lines;
    start_ns = $realtime;
    $dumpfile(file);
    $dumpvars;
    repeat (cycles) @(llc_slice_tb.mesh.edge_done);
    lines = llc_slice_tb.mesh.board.read_lines - first_line;

    // The run ends with the window, for lack of $dumpoff in Verilator
    $display("ACTIVITY WINDOW %0d cycles from %0.3f ns to %0.3f ns, %0d lines returned",
             cycles, start_ns, $realtime, lines);
    $finish;
  end

endmodule

bind llc_slice_tb activity_window window ();
