// ----------------------------------------------------------------------
// llc_tb_mesh.sv              Mesh stop and memory model
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module llc_tb_mesh
  import llc_tb_pkg::*;
  import llc_tb_scoreboard::*;
(
  input  logic         clk,
  input  logic         rst_n,

  output logic         req_valid,
  output logic         req_op,
  output logic [43:0]  req_addr,
  output logic [11:0]  req_id,
  output logic [10:0]  req_sig,
  input  logic         req_credit,

  output logic         wdat_valid,
  output logic [575:0] wdat_data,
  input  logic         wdat_credit,

  input  logic         rdat_valid,
  input  logic [11:0]  rdat_id,
  input  logic [1:0]   rdat_status,
  input  logic [511:0] rdat_data,
  output logic         rdat_credit,

  input  logic         miss_valid,
  input  logic [37:0]  miss_addr,
  input  logic [2:0]   miss_id,
  output logic         miss_credit,

  output logic         fill_valid,
  output logic [2:0]   fill_id,
  output logic [511:0] fill_data,
  output logic         fill_poison,
  input  logic         fill_credit,

  input  logic         wb_valid,
  input  logic [37:0]  wb_addr,
  input  logic [511:0] wb_data,
  input  logic         wb_poison,
  output logic         wb_credit
);

  localparam int RDAT = 0;
  localparam int MISS = 1;
  localparam int WB   = 2;

  // Edges of reset before the slice outputs are judged. The slice clears
  // them within four cycles of rst_n falling, and a shorter pulse leaves
  // them stale after its release, so they are disregarded until then.
  // Power-on gets more, since rst_n is low from the start.
  localparam int RESET_CLEAR = 4;
  localparam int RESET_GRACE = 16;

  scoreboard board = new();

  int      cycle = 0;
  realtime drive_delay = 0.25;
  event    edge_done;
  bit      trace = 0;

  initial begin
    trace = $test$plusargs("trace");
  end

  // ------------------------------------------------------------------
  // Requests and write data
  // ------------------------------------------------------------------

  typedef struct {
    int          ticket;
    bit          write;
    line_t       line;
    logic [10:0] sig;
    logic [5:0]  offset;
    code_t       code;
    int          data_gap;
    int          gap;
  } request_t;

  typedef struct {
    code_t code;
    int    ready;
  } data_entry_t;

  request_t    request_queue [$];
  data_entry_t data_queue [$];
  bit          dropped [int];
  int          next_ticket = 0;
  int          request_percent = 100;
  int          last_send = 0;
  int          data_gap_min = 0;
  int          data_gap_max = 0;
  bit          random_offset = 1;

  bit          id_busy [4096];
  int          next_id = 0;

  // Credits the slice has given for its input channels
  int req_credits = 0;
  int wdat_credits = 0;
  int fill_credits = 0;
  bit slice_ready = 0;
  bit powered = 0;
  int ready_cycle = 0;

  // ------------------------------------------------------------------
  // Credits given to the slice for its output channels
  // ------------------------------------------------------------------

  int credit_initial [3] = '{16, 4, 4};
  int credit_min [3] = '{1, 1, 1};
  int credit_max [3] = '{1, 8, 1};
  bit credit_hold [3] = '{0, 0, 0};
  int credit_to_give [3] = '{0, 0, 0};

  // Cycles at which returned credits fall due. Three queues, not an
  // array of queues, which Verilator pops twice through a loop index.
  int rdat_due [$];
  int miss_due [$];
  int wb_due [$];

  // ------------------------------------------------------------------
  // Memory
  // ------------------------------------------------------------------

  typedef struct {
    line_t line;
    data_t data;
    bit    poison;
    int    arrival;
    int    due;
  } wb_entry_t;

  typedef struct {
    int    id;
    line_t line;
    int    arrival;
    int    due;
    bit    released;
  } miss_entry_t;

  data_t       memory [line_t];
  bit          memory_poison [line_t];
  wb_entry_t   wb_queue [$];
  miss_entry_t miss_queue [$];
  int          fill_min = 4;
  int          fill_max = 40;
  bit          fill_hold = 0;
  int          wb_min = 1;
  int          wb_max = 30;

  // ------------------------------------------------------------------
  // Test interface
  // ------------------------------------------------------------------

  function automatic int push(bit write, line_t line, logic [10:0] sig, code_t code, int gap = 0);
    request_t entry;
    entry.ticket = next_ticket;
    entry.write = write;
    entry.line = line;
    entry.sig = sig;
    entry.offset = random_offset ? 6'(random32()) : 6'd0;
    entry.code = code;
    entry.data_gap = random_range(data_gap_min, data_gap_max);
    entry.gap = gap;
    request_queue.push_back(entry);
    next_ticket++;
    return entry.ticket;
  endfunction

  function automatic bit finished(int ticket);
    return dropped.exists(ticket) || board.finished(ticket);
  endfunction

  function automatic bit idle();
    return request_queue.size() == 0 && data_queue.size() == 0 && board.idle();
  endfunction

  // Reads test exists() first: Verilator creates a missing key on read.
  function automatic data_t memory_read(line_t line);
    if (memory.exists(line)) begin
      return memory[line];
    end
    return memory_data(line);
  endfunction

  function automatic void poison_line(line_t line);
    memory_poison[line] = 1;
    board.memory_poison[line] = 1;
  endfunction

  // Memory back to its initial content, for a fresh start under reset
  function automatic void forget();
    memory.delete();
    memory_poison.delete();
    board = new();
  endfunction

  function automatic void release_fill(line_t line);
    foreach (miss_queue[i]) begin
      if (miss_queue[i].line == line) begin
        miss_queue[i].released = 1;
      end
    end
  endfunction

  function automatic int held_fills();
    int count;
    count = 0;
    foreach (miss_queue[i]) begin
      if (!miss_queue[i].released) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void set_credits(int channel, int initial_count, int min_delay, int max_delay);
    credit_initial[channel] = initial_count;
    credit_min[channel] = min_delay;
    credit_max[channel] = max_delay;
  endfunction

  // ------------------------------------------------------------------
  // Memory service
  // ------------------------------------------------------------------

  function automatic void apply_writeback(int index);
    memory[wb_queue[index].line] = wb_queue[index].data;
    memory_poison[wb_queue[index].line] = wb_queue[index].poison;
    wb_due.push_back(cycle + random_range(credit_min[WB], credit_max[WB]) - 1);
    wb_queue.delete(index);
  endfunction

  // Writebacks apply in arrival order per line, each after its own delay.
  function automatic void serve_writebacks();
    int i;
    bit blocked;
    i = 0;
    while (i < wb_queue.size()) begin
      blocked = 0;
      for (int j = 0; j < i; j++) begin
        if (wb_queue[j].line == wb_queue[i].line) begin
          blocked = 1;
        end
      end
      if (!blocked && wb_queue[i].due <= cycle) begin
        apply_writeback(i);
      end else begin
        i++;
      end
    end
  endfunction

  // Memory serves a miss only after every earlier writeback of its line.
  function automatic void flush_writebacks(line_t line, int arrival);
    int i;
    i = 0;
    while (i < wb_queue.size()) begin
      if (wb_queue[i].line == line && wb_queue[i].arrival <= arrival) begin
        apply_writeback(i);
      end else begin
        i++;
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // One clock edge
  // ------------------------------------------------------------------

  bit          in_reset = 1;
  int          reset_edges = 0;
  int          reset_cycle = 0;
  bit          next_req_valid;
  bit          next_req_op;
  logic [43:0] next_req_addr;
  logic [11:0] next_req_id;
  logic [10:0] next_req_sig;
  bit          next_wdat_valid;
  code_t       next_wdat_data;
  bit          next_fill_valid;
  logic [2:0]  next_fill_id;
  data_t       next_fill_data;
  bit          next_fill_poison;
  bit          next_credit [3];

  initial begin
    req_valid = 0;
    req_op = 0;
    req_addr = '0;
    req_id = '0;
    req_sig = '0;
    wdat_valid = 0;
    wdat_data = '0;
    rdat_credit = 0;
    miss_credit = 0;
    fill_valid = 0;
    fill_id = '0;
    fill_data = '0;
    fill_poison = 0;
    wb_credit = 0;
  end

  task automatic enter_reset();
    foreach (request_queue[i]) begin
      dropped[request_queue[i].ticket] = 1;
    end
    request_queue.delete();
    data_queue.delete();
    while (wb_queue.size() > 0) begin
      apply_writeback(0);
    end
    miss_queue.delete();
    rdat_due.delete();
    miss_due.delete();
    wb_due.delete();
    for (int c = 0; c < 3; c++) begin
      credit_to_give[c] = 0;
    end
    for (int i = 0; i < 4096; i++) begin
      id_busy[i] = 0;
    end
    req_credits = 0;
    wdat_credits = 0;
    fill_credits = 0;
    slice_ready = 0;
    board.mesh_reset();
  endtask

  // Port trace for +trace, one line a transfer, by clk edge
  function automatic void show_transfers();
    if (rdat_valid) begin
      $display("%0d rdat id %0d status %0d value %h", cycle - 1, rdat_id, rdat_status, rdat_data[63:32]);
    end
    if (miss_valid) begin
      $display("%0d miss id %0d line %h", cycle - 1, miss_id, miss_addr);
    end
    if (wb_valid) begin
      $display("%0d wb line %h value %h poison %0d", cycle - 1, wb_addr, wb_data[63:32], wb_poison);
    end
    if (req_valid) begin
      $display("%0d req op %0d line %h id %0d", cycle, req_op, req_addr[43:6], req_id);
    end
    if (wdat_valid) begin
      $display("%0d wdat value %h", cycle, wdat_data[63:32]);
    end
    if (fill_valid) begin
      $display("%0d fill id %0d value %h poison %0d", cycle, fill_id, fill_data[63:32], fill_poison);
    end
    if (rdat_credit || miss_credit || wb_credit) begin
      $display("%0d credit rdat %0d miss %0d wb %0d", cycle, rdat_credit, miss_credit, wb_credit);
    end
  endfunction

  task automatic observe();
    bit slice_pulse;

    if (trace) begin
      show_transfers();
    end

    // Responses, then misses, then writebacks: a miss_ in the cycle of
    // the wb_ of its line breaks the ordering rule.
    if (rdat_valid) begin
      board.response(rdat_id, rdat_status, rdat_data, cycle - 1);
      id_busy[rdat_id] = 0;
      rdat_due.push_back(cycle + random_range(credit_min[RDAT], credit_max[RDAT]) - 1);
    end
    if (miss_valid) begin
      miss_entry_t entry;
      board.miss(miss_addr, miss_id, cycle - 1);
      entry.id = int'(miss_id);
      entry.line = miss_addr;
      entry.arrival = cycle;
      entry.due = cycle + random_range(fill_min, fill_max);
      entry.released = !fill_hold;
      miss_queue.push_back(entry);
      miss_due.push_back(cycle + random_range(credit_min[MISS], credit_max[MISS]) - 1);
    end
    if (wb_valid) begin
      wb_entry_t entry;
      board.writeback(wb_addr, wb_data, wb_poison, cycle - 1);
      entry.line = wb_addr;
      entry.data = wb_data;
      entry.poison = wb_poison;
      entry.arrival = cycle;
      entry.due = cycle + random_range(wb_min, wb_max);
      wb_queue.push_back(entry);
    end

    board.output_credit(RDAT, rdat_valid, rdat_credit);
    board.output_credit(MISS, miss_valid, miss_credit);
    board.output_credit(WB, wb_valid, wb_credit);

    // Credits for the slice's own buffers
    slice_pulse = req_credit || wdat_credit || fill_credit;
    if (slice_pulse && !slice_ready) begin
      slice_ready = 1;
      powered = 1;
      ready_cycle = cycle;
      for (int c = 0; c < 3; c++) begin
        credit_to_give[c] = credit_initial[c];
      end
    end
    req_credits += int'(req_credit);
    wdat_credits += int'(wdat_credit);
    fill_credits += int'(fill_credit);
    if (req_credits > REQ_CREDITS) begin
      fail($sformatf("the slice gave more than %0d req_ credits", REQ_CREDITS));
    end
    if (wdat_credits > WDAT_CREDITS) begin
      fail($sformatf("the slice gave more than %0d wdat_ credits", WDAT_CREDITS));
    end
    if (fill_credits > FILL_CREDITS) begin
      fail($sformatf("the slice gave more than %0d fill_ credits", FILL_CREDITS));
    end
  endtask

  function automatic bit take_due(int channel);
    case (channel)
      RDAT: begin
        if (rdat_due.size() > 0 && rdat_due[0] <= cycle) begin
          void'(rdat_due.pop_front());
          return 1;
        end
      end
      MISS: begin
        if (miss_due.size() > 0 && miss_due[0] <= cycle) begin
          void'(miss_due.pop_front());
          return 1;
        end
      end
      default: begin
        if (wb_due.size() > 0 && wb_due[0] <= cycle) begin
          void'(wb_due.pop_front());
          return 1;
        end
      end
    endcase
    return 0;
  endfunction

  task automatic plan();
    next_req_valid = 0;
    next_wdat_valid = 0;
    next_fill_valid = 0;

    // Fills: a random ready miss, after its line's earlier writebacks
    serve_writebacks();
    if (fill_credits > 0) begin
      int ready [$];
      foreach (miss_queue[i]) begin
        if (miss_queue[i].released && miss_queue[i].due <= cycle) begin
          ready.push_back(i);
        end
      end
      if (ready.size() > 0) begin
        int pick;
        miss_entry_t entry;
        pick = ready[random_range(0, ready.size() - 1)];
        entry = miss_queue[pick];
        miss_queue.delete(pick);
        flush_writebacks(entry.line, entry.arrival);
        next_fill_valid = 1;
        next_fill_id = 3'(entry.id);
        next_fill_data = memory_read(entry.line);
        next_fill_poison = memory_poison.exists(entry.line) && memory_poison[entry.line];
        fill_credits--;
        board.fill(next_fill_id, next_fill_data, next_fill_poison, cycle + 1);
      end
    end

    // Credit pulses for the output channels
    for (int c = 0; c < 3; c++) begin
      next_credit[c] = 0;
      if (!credit_hold[c]) begin
        if (credit_to_give[c] > 0) begin
          credit_to_give[c]--;
          next_credit[c] = 1;
        end else begin
          next_credit[c] = take_due(c);
        end
      end
    end

    // Requests, and write data in request order
    if (request_queue.size() > 0 && req_credits > 0 &&
        cycle - last_send > request_queue[0].gap && random_percent(request_percent)) begin
      request_t entry;
      entry = request_queue.pop_front();
      while (id_busy[next_id]) begin
        next_id = (next_id + 1) % 4096;
      end
      id_busy[next_id] = 1;
      next_req_valid = 1;
      next_req_op = entry.write;
      next_req_addr = {entry.line, entry.offset};
      next_req_id = 12'(next_id);
      next_req_sig = entry.sig;
      next_id = (next_id + 1) % 4096;
      req_credits--;
      last_send = cycle;
      board.request(entry.ticket, entry.write, entry.line, next_req_id, entry.sig, cycle + 1);
      if (entry.write) begin
        data_entry_t data_entry;
        data_entry.code = entry.code;
        data_entry.ready = cycle + entry.data_gap;
        data_queue.push_back(data_entry);
      end
    end
    if (data_queue.size() > 0 && data_queue[0].ready <= cycle && wdat_credits > 0) begin
      data_entry_t data_entry;
      data_entry = data_queue.pop_front();
      next_wdat_valid = 1;
      next_wdat_data = data_entry.code;
      wdat_credits--;
      board.write_data(data_entry.code, cycle + 1);
    end
  endtask

  task automatic drive();
    req_valid = next_req_valid;
    if (next_req_valid) begin
      req_op = next_req_op;
      req_addr = next_req_addr;
      req_id = next_req_id;
      req_sig = next_req_sig;
    end
    wdat_valid = next_wdat_valid;
    if (next_wdat_valid) begin
      wdat_data = next_wdat_data;
    end
    fill_valid = next_fill_valid;
    if (next_fill_valid) begin
      fill_id = next_fill_id;
      fill_data = next_fill_data;
      fill_poison = next_fill_poison;
    end else begin
      fill_poison = 0;
    end
    rdat_credit = next_credit[RDAT];
    miss_credit = next_credit[MISS];
    wb_credit = next_credit[WB];
  endtask

  task automatic drive_idle();
    req_valid = 0;
    wdat_valid = 0;
    fill_valid = 0;
    fill_poison = 0;
    rdat_credit = 0;
    miss_credit = 0;
    wb_credit = 0;
  endtask

  always begin
    @(posedge clk);
    cycle++;
    if (!rst_n || (in_reset && cycle - reset_cycle < RESET_CLEAR)) begin
      if (!in_reset || reset_edges == 0) begin
        enter_reset();
        reset_edges = 0;
        reset_cycle = cycle;
      end
      in_reset = 1;
      reset_edges++;

      // The mesh stop is in reset too, so slice outputs go nowhere, but
      // once reset has acted the slice must keep them low.
      if (reset_edges > (powered ? RESET_CLEAR : RESET_GRACE) &&
          (rdat_valid || miss_valid || wb_valid || req_credit || wdat_credit || fill_credit)) begin
        fail("the slice sends a transfer or credit while rst_n is low");
      end
      -> edge_done;
      #(drive_delay);
      drive_idle();
    end else begin
      in_reset = 0;
      if (!slice_ready && (rdat_valid || miss_valid || wb_valid)) begin
        fail("the slice sends a transfer before its initial credits");
      end
      observe();
      plan();
      -> edge_done;
      #(drive_delay);
      drive();
    end
  end

endmodule
