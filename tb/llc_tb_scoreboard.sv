// ----------------------------------------------------------------------
// llc_tb_scoreboard.sv        Transaction scoreboard and channel rules
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

package llc_tb_scoreboard;

  import llc_tb_pkg::*;

  typedef struct {
    bit          write;
    line_t       line;
    logic [11:0] id;
    logic [10:0] sig;
    int          accept_cycle;
    int          data_cycle;
    int          response_cycle;
    int          line_order;
    bit          done;
    bit          dropped;
    bit          has_code;
    code_t       code;
    int          source;
    bit          source_in_memory;
    int          misses;
    bit          written_back;
    logic [1:0]  status;
    data_t       data;
  } transaction_t;

  typedef struct {
    int    cycle;
    line_t line;
    int    id;
    data_t data;
    bit    poison;
  } event_t;

  class scoreboard;

    // Transactions by ticket, and the tickets still waiting for rdat_
    transaction_t transactions [int];
    int           waiting [int];

    // Line state: the last accepted and the last acknowledged write, the
    // write whose data memory holds, and memory's poison flag
    int accepted_write [line_t];
    int acked_write    [line_t];
    int memory_write   [line_t];
    bit dirty          [line_t];
    bit memory_poison  [line_t];
    int accepted_count [line_t];
    int answered_count [line_t];

    // Write tickets in request order, waiting for their wdat_ transfer
    int data_order [$];

    // Outstanding misses by miss ID
    line_t miss_lines [int];
    int    misses_of_line [line_t];

    // Output channel credits held by the slice
    int credits [3];
    bit credit_seen [3];

    // Logs and counts for the tests
    event_t miss_log [$];
    event_t wb_log [$];
    event_t fill_log [$];
    int     corrected_cycles [$];
    int     accepted = 0;
    int     answered = 0;
    int     read_lines = 0;
    int     status_count [4] = '{0, 0, 0, 0};
    string  channel_name [3];

    function new();
      channel_name[0] = "rdat_";
      channel_name[1] = "miss_";
      channel_name[2] = "wb_";
      clear();
    endfunction

    function void clear();
      for (int c = 0; c < 3; c++) begin
        credits[c] = 0;
        credit_seen[c] = 0;
      end
    endfunction

    // ------------------------------------------------------------------
    // Mesh reset
    // ------------------------------------------------------------------

    // Outstanding work is lost, and so is every line not written back.
    function void mesh_reset();
      line_t line;
      foreach (waiting[id]) begin
        transactions[waiting[id]].dropped = 1;
      end
      waiting.delete();
      foreach (data_order[i]) begin
        transactions[data_order[i]].dropped = 1;
      end
      data_order.delete();
      miss_lines.delete();
      misses_of_line.delete();
      acked_write.delete();
      dirty.delete();
      accepted_count.delete();
      answered_count.delete();
      if (accepted_write.first(line) != 0) begin
        do begin
          if (memory_write.exists(line)) begin
            accepted_write[line] = memory_write[line];
          end else begin
            accepted_write[line] = -1;
          end
        end while (accepted_write.next(line) != 0);
      end
      clear();
    endfunction

    // ------------------------------------------------------------------
    // Requests and write data
    // ------------------------------------------------------------------

    function void request(int ticket, bit write, line_t line, logic [11:0] id, logic [10:0] sig, int cycle);
      transaction_t entry;
      entry = '{default: '0};
      entry.write = write;
      entry.line = line;
      entry.id = id;
      entry.sig = sig;
      entry.accept_cycle = cycle;
      entry.source = -1;
      if (!accepted_count.exists(line)) begin
        accepted_count[line] = 0;
        answered_count[line] = 0;
      end
      entry.line_order = accepted_count[line];
      accepted_count[line]++;
      if (waiting.exists(int'(id))) begin
        fail($sformatf("bench: ID %0d sent twice", id));
      end
      if (write) begin
        data_order.push_back(ticket);
      end else if (accepted_write.exists(line)) begin
        entry.source = accepted_write[line];
        if (entry.source >= 0) begin
          entry.source_in_memory = transactions[entry.source].written_back;
        end
      end
      transactions[ticket] = entry;
      if (write) begin
        accepted_write[line] = ticket;
      end
      waiting[int'(id)] = ticket;
      accepted++;
    endfunction

    function void write_data(code_t code, int cycle);
      int ticket;
      if (data_order.size() == 0) begin
        fail("bench: write data without a write request");
      end
      ticket = data_order.pop_front();
      transactions[ticket].code = code;
      transactions[ticket].has_code = 1;
      transactions[ticket].data_cycle = cycle;
    endfunction

    // ------------------------------------------------------------------
    // What a read must return
    // ------------------------------------------------------------------

    function data_t memory_content(line_t line, output bit poison);
      data_t data;
      if (memory_write.exists(line)) begin
        void'(decode_line(transactions[memory_write[line]].code, data));
      end else begin
        data = memory_data(line);
      end
      poison = memory_poison.exists(line) && memory_poison[line];
      return data;
    endfunction

    // ------------------------------------------------------------------
    // rdat_: responses
    // ------------------------------------------------------------------

    function void response(logic [11:0] id, logic [1:0] status, data_t data, int cycle);
      int ticket;
      transaction_t entry;
      data_t expected;
      logic [1:0] cache_status;
      logic [1:0] memory_status;
      bit poison;
      string name;

      if (!waiting.exists(int'(id))) begin
        fail($sformatf("rdat_ response with ID %0d, which has no outstanding request", id));
      end
      ticket = waiting[int'(id)];
      waiting.delete(int'(id));
      entry = transactions[ticket];
      name = $sformatf("%s of line %h (ID %0d, accepted at cycle %0d)",
                       entry.write ? "write" : "read", entry.line, id, entry.accept_cycle);

      if (entry.line_order != answered_count[entry.line]) begin
        fail($sformatf("%s answered out of order: %0d earlier requests to the line are unanswered",
                       name, entry.line_order - answered_count[entry.line]));
      end
      answered_count[entry.line]++;

      if (entry.write) begin
        if (!entry.has_code) begin
          fail($sformatf("%s acknowledged before its write data was sent", name));
        end
        if (status != WRITE_ACK) begin
          fail($sformatf("%s answered with status %0d, expected WRITE_ACK", name, status));
        end
        if (data != '0) begin
          fail($sformatf("%s acknowledged with nonzero rdat_data", name));
        end
        acked_write[entry.line] = ticket;
        dirty[entry.line] = 1;
      end else begin
        if (entry.source < 0) begin
          expected = memory_content(entry.line, poison);
          cache_status = poison ? UNCORRECTED : OKAY;
          memory_status = cache_status;
        end else begin
          if (!transactions[entry.source].has_code) begin
            fail($sformatf("%s answered before the data of the write it must return was sent", name));
          end
          cache_status = decode_line(transactions[entry.source].code, expected);
          memory_status = (cache_status == UNCORRECTED) ? UNCORRECTED : OKAY;
          if (entry.source_in_memory) begin
            cache_status = memory_status;
          end else if (!transactions[entry.source].written_back) begin
            memory_status = cache_status;
          end
        end
        if (status != cache_status && status != memory_status) begin
          fail($sformatf("%s answered with status %0d, expected %0d", name, status, cache_status));
        end
        if (data != expected) begin
          fail($sformatf("%s returned wrong data: got value %h word0 %h, expected value %h word0 %h",
                         name, data[63:32], data[63:0], expected[63:32], expected[63:0]));
        end
        read_lines++;
        if (status == CORRECTED) begin
          corrected_cycles.push_back(cycle);
        end
      end

      entry.done = 1;
      entry.response_cycle = cycle;
      entry.status = status;
      entry.data = data;
      transactions[ticket] = entry;
      status_count[status]++;
      answered++;
    endfunction

    // ------------------------------------------------------------------
    // miss_, fill_, wb_
    // ------------------------------------------------------------------

    function void miss(line_t line, logic [2:0] id, int cycle);
      event_t record;
      if (miss_lines.exists(int'(id))) begin
        fail($sformatf("miss_ for line %h reuses miss ID %0d before its fill", line, id));
      end
      if (misses_of_line.exists(line) && misses_of_line[line] > 0) begin
        fail($sformatf("second miss_ for line %h while its first miss is unanswered", line));
      end
      if (dirty.exists(line) && dirty[line]) begin
        fail($sformatf("miss_ for line %h before the wb_ of its written data", line));
      end
      miss_lines[int'(id)] = line;
      misses_of_line[line] = 1;
      foreach (waiting[i]) begin
        if (transactions[waiting[i]].line == line) begin
          transactions[waiting[i]].misses++;
        end
      end
      record.cycle = cycle;
      record.line = line;
      record.id = int'(id);
      record.data = '0;
      record.poison = 0;
      miss_log.push_back(record);
    endfunction

    function void fill(logic [2:0] id, data_t data, bit poison, int cycle);
      event_t record;
      if (!miss_lines.exists(int'(id))) begin
        fail($sformatf("bench: fill for miss ID %0d, which is not outstanding", id));
      end
      record.cycle = cycle;
      record.line = miss_lines[int'(id)];
      record.id = int'(id);
      record.data = data;
      record.poison = poison;
      fill_log.push_back(record);
      misses_of_line[miss_lines[int'(id)]] = 0;
      miss_lines.delete(int'(id));
    endfunction

    function void writeback(line_t line, data_t data, bit poison, int cycle);
      event_t record;
      transaction_t source;
      data_t expected;
      logic [1:0] status;
      if (!dirty.exists(line) || !dirty[line]) begin
        fail($sformatf("wb_ of line %h, which holds no acknowledged write", line));
      end
      source = transactions[acked_write[line]];
      status = decode_line(source.code, expected);
      if (data != expected) begin
        fail($sformatf("wb_ of line %h carries wrong data: value %h word0 %h, expected value %h word0 %h",
                       line, data[63:32], data[63:0], expected[63:32], expected[63:0]));
      end
      if (poison != (status == UNCORRECTED)) begin
        fail($sformatf("wb_ of line %h has wb_poison %0d, expected %0d", line, poison, status == UNCORRECTED));
      end
      transactions[acked_write[line]].written_back = 1;
      memory_write[line] = acked_write[line];
      memory_poison[line] = poison;
      dirty[line] = 0;
      record.cycle = cycle;
      record.line = line;
      record.id = 0;
      record.data = data;
      record.poison = poison;
      wb_log.push_back(record);
    endfunction

    // A line whose tag failed its parity leaves the cache without a wb_,
    // so later reads return what memory holds. Call before the next
    // request to the line.
    function void lose_line(line_t line);
      dirty[line] = 0;
      if (memory_write.exists(line)) begin
        accepted_write[line] = memory_write[line];
      end else begin
        accepted_write[line] = -1;
      end
    endfunction

    // ------------------------------------------------------------------
    // Output channel credits
    // ------------------------------------------------------------------

    // A credit pulse sampled at one edge can serve a transfer launched at
    // the next edge at the earliest, so it is counted one edge late.
    function void output_credit(int channel, bit transfer, bit pulse);
      if (transfer) begin
        credits[channel]--;
        if (credits[channel] < 0) begin
          fail($sformatf("%s transfer without a credit", channel_name[channel]));
        end
      end
      if (credit_seen[channel]) begin
        credits[channel]++;
      end
      credit_seen[channel] = pulse;
    endfunction

    // ------------------------------------------------------------------
    // Queries
    // ------------------------------------------------------------------

    function bit idle();
      return waiting.size() == 0 && data_order.size() == 0 && miss_lines.size() == 0;
    endfunction

    function bit finished(int ticket);
      if (!transactions.exists(ticket)) begin
        return 0;
      end
      return transactions[ticket].done || transactions[ticket].dropped;
    endfunction

    function int latency(int ticket);
      return transactions[ticket].response_cycle - transactions[ticket].accept_cycle;
    endfunction

  endclass

endpackage
