// ----------------------------------------------------------------------------
// llc_slice_tb.sv  Self-checking testbench of the slice
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

package llc_bench_pkg;
  timeunit 1ns;
  timeprecision 1ps;
  import llc_codes_pkg::*;
  import llc_ref_pkg::*;
  import llc_mesh_pkg::*;
  import llc_axi_pkg::*;

  typedef struct {
    bit [39:0] addr;
    longint    done;
    int        writes;
    int        latency;
    int        retry_latency;
    bit        held;
  } fill_read_t;

  class llc_bench;

    // ------------------------------------------------------------------------
    // Bench state
    // ------------------------------------------------------------------------
    virtual llc_bench_if vif;

    // Values for the slice inputs, copied by the bench top every cycle
    logic         drive_req_valid;
    logic [2:0]   drive_req_op;
    logic [39:0]  drive_req_addr;
    logic [7:0]   drive_req_id;
    logic         drive_rst_n;
    logic         drive_rst_axi_n;
    bit           started;
    bit           verbose;

    llc_ref_model model;
    llc_mesh_stop mesh;
    llc_axi_master axi;
    longint       cycle;
    real          period_ns;
    string        test_name;
    int           seed;
    longint       max_cycles;
    int           errors;
    bit           finishing;

    request_t     request_queue     [$];
    expect_t      expected          [$];
    victim_t      expected_victims  [$];
    fill_read_t   fill_reads        [$];
    bit [255:0]   id_busy;
    int           next_id;
    longint       next_seq;
    int           set_pending       [512];
    int           set_victims       [512];
    int           set_fill_reads    [512];
    int           bank_pending      [8];
    int           bank_victims      [8];
    bit [7:0]     bank_hold;

    bit           hit_open;
    expect_t      hit_beat;
    bit           hold_requests;
    int           request_gap;
    int           gap_percent;
    int           gap_max;

    // Progress and figures
    longint       last_progress;
    logic         seen_rst_n;
    logic         seen_rst_axi_n;
    longint       core_fall;
    longint       core_rise;
    longint       axi_fall;
    realtime      axi_fall_time;
    longint       first_ready_edge;
    longint       first_accept_edge;
    longint       burst_edges       [$];
    longint       probe_accept_edge;
    longint       probe_beat_edge;
    longint       probe_seq;
    bit           probe_armed;
    int           responses;
    int           victims_matched;
    int           stale_discards;
    int           stale_holds;
    int           accepted;
    bit           ready_since_reset;

    // Last response seen for each line, for directed checks
    bit [1:0]     line_status [bit [33:0]];
    bit [511:0]   line_data   [bit [33:0]];
    bit [3:0]     line_poison [bit [33:0]];
    int           victim_seen [bit [39:0]];
    longint       response_cycle [longint];
    bit [1:0]     response_status [longint];
    longint       accept_edge [longint];
    bit           credit_leak_seen;
    bit [511:0]   victim_last [bit [39:0]];

    // Random traffic
    bit [63:0]    random_state;
    bit           stop_traffic;
    int           traffic_running;
    bit           stop_events;
    int           events_running;
    int           queue_limit;
    bit [5:0]     pool_sets [8][3];
    bit [24:0]    pool_tags [12];
    bit [5:0]     slice_number;
    int           op_weights [7];

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------
    function void fail(string message);
      errors++;
      $display("BENCH FAIL %0.2f ns cycle %0d: %s", $realtime, cycle, message);
    endfunction

    function int total_errors();
      return errors + mesh.errors + axi.errors;
    endfunction

    function void finish_bench();
      finishing = 1'b1;
      $display("summary: test %s, %0d cycles, %0d requests, %0d responses, %0d victims, %0d fills held, %0d discarded",
               test_name, cycle, accepted, responses, victims_matched, stale_holds, stale_discards);
      $display("FIGURE cycles %0d", cycle);
      if (total_errors() == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d errors", total_errors());
      end
      $finish;
    endfunction

    // ------------------------------------------------------------------------
    // Random numbers, independent of the simulator's own generator
    // ------------------------------------------------------------------------
    function bit [63:0] random64();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state;
    endfunction

    function int random_below(int limit);
      bit [63:0] value;
      value = random64();
      if (limit <= 1) begin
        return 0;
      end
      return int'(value[62:32] % limit);
    endfunction

    function bit [511:0] random_line();
      bit [511:0] line;
      for (int i = 0; i < 8; i++) begin
        line[64 * i +: 64] = random64();
      end
      return line;
    endfunction

    function bit [63:0] random_mask();
      bit [63:0] mask;
      int        kind;
      int        start;
      kind = random_below(10);
      mask = '0;
      case (kind)
        0, 1: begin
          mask = '1;
        end
        2, 3: begin
          mask[16 * random_below(4) +: 16] = 16'hFFFF;
          if (random_below(2) == 1) begin
            mask[16 * random_below(4) +: 16] = 16'hFFFF;
          end
        end
        4, 5, 6: begin
          mask = random64();
        end
        7, 8: begin
          start = random_below(60);
          for (int i = 0; i <= random_below(4); i++) begin
            mask[start + i] = 1'b1;
          end
        end
        default: begin
          mask = '0;
        end
      endcase
      return mask;
    endfunction

    function bit [3:0] random_poison();
      if (random_below(8) == 0) begin
        return 4'd1 << random_below(4);
      end
      return 4'd0;
    endfunction

    function bit [39:0] line_addr(int bank, int set, int tag, int slice);
      bit [39:0] addr;
      addr[5:0]   = slice[5:0];
      addr[8:6]   = bank[2:0];
      addr[14:9]  = set[5:0];
      addr[39:15] = tag[24:0];
      return addr;
    endfunction

    function int set_index_of(bit [39:0] addr);
      return {addr[8:6], addr[14:9]};
    endfunction

    function bit [511:0] merge_bytes(bit [511:0] old_data, bit [511:0] new_data, bit [63:0] mask);
      bit [511:0] data;
      for (int i = 0; i < 64; i++) begin
        data[8 * i +: 8] = mask[i] ? new_data[8 * i +: 8] : old_data[8 * i +: 8];
      end
      return data;
    endfunction

    // ------------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------------
    function void enqueue_full(bit [2:0] op, bit [39:0] addr, bit [511:0] data, bit [63:0] mask,
                               bit [3:0] poison, bit from_memory, bit burst);
      request_t request;
      int       index;
      request.op          = op;
      request.addr        = addr;
      request.id          = 8'd0;
      request.has_id      = 1'b0;
      request.data        = data;
      request.mask        = mask;
      request.poison      = poison;
      request.from_memory = from_memory;
      request.burst       = burst;
      request.seq         = next_seq;
      request.spacing     = 0;
      next_seq++;
      request_queue.push_back(request);
      index = set_index_of(addr);
      set_pending[index]++;
      bank_pending[addr[8:6]]++;
      if (op == OP_WRITE || op == OP_SNOOP) begin
        mesh.push_write(data, mask, poison);
      end
      if (op == OP_FILL) begin
        mesh.push_fill(data, poison);
      end
    endfunction

    function void enqueue(bit [2:0] op, bit [39:0] addr, bit [511:0] data, bit [63:0] mask,
                          bit [3:0] poison);
      enqueue_full(op, addr, data, mask, poison, 1'b0, 1'b0);
    endfunction

    function void issue_read(bit [39:0] addr);
      enqueue(OP_READ, addr, '0, '0, 4'd0);
    endfunction

    function void issue_write(bit [39:0] addr, bit [511:0] data, bit [63:0] mask, bit [3:0] poison);
      enqueue(OP_WRITE, addr, data, mask, poison);
    endfunction

    function void issue_snoop(bit [39:0] addr, bit [511:0] data, bit [63:0] mask, bit [3:0] poison);
      enqueue(OP_SNOOP, addr, data, mask, poison);
    endfunction

    function void issue_fill(bit [39:0] addr, bit [511:0] data, bit [3:0] poison);
      enqueue(OP_FILL, addr, data, '1, poison);
    endfunction

    function void issue_evict(bit [39:0] addr);
      enqueue(OP_EVICT, addr, '0, '0, 4'd0);
    endfunction

    // The last queued request is presented this many cycles after the
    // request before it is accepted
    function void space_last(int cycles);
      request_queue[request_queue.size() - 1].spacing = cycles;
    endfunction

    // Memory read for a fill; the line is released to the slice later
    function void mesh_fill(bit [39:0] addr, int latency, int retry_latency = -1);
      fill_read_t read;
      read.addr          = addr;
      read.done          = cycle + latency;
      read.writes        = mesh.memory.writes(addr[39:6]);
      read.latency       = latency;
      read.retry_latency = retry_latency < 0 ? latency : retry_latency;
      read.held          = 1'b0;
      fill_reads.push_back(read);
      set_fill_reads[set_index_of(addr)]++;
    endfunction

    // Requests that can put a line of the set of X on the victim channel:
    // EVICT X, and every FILL or full-mask SNOOP to the set, a full-mask
    // SNOOP of X included. Each FILL is sent with its line, so only
    // requests ahead of it are pending here, queued ones among them.
    function bit fill_blocked(bit [39:0] addr);
      int index;
      index = set_index_of(addr);
      if (mesh.victim_arriving(addr[39:6])) begin
        return 1'b1;
      end
      if (set_pending[index] == 0) begin
        return 1'b0;
      end
      foreach (request_queue[i]) begin
        if (request_queue[i].op == OP_EVICT && request_queue[i].addr[39:6] == addr[39:6]) begin
          return 1'b1;
        end
        if (set_index_of(request_queue[i].addr) == index &&
            (request_queue[i].op == OP_FILL || (request_queue[i].op == OP_SNOOP && request_queue[i].mask == '1))) begin
          return 1'b1;
        end
      end
      foreach (expected[i]) begin
        if (expected[i].op == OP_EVICT && expected[i].line == addr[39:6]) begin
          return 1'b1;
        end
        if (expected[i].set_index == index &&
            (expected[i].op == OP_FILL || (expected[i].op == OP_SNOOP && expected[i].full))) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Stale-fill rule. While a request of fill_blocked is unanswered, or a
    // victim of X is half taken, the fill is held. Once nothing blocks it, a
    // victim of X taken since the read began makes the data stale, and
    // memory is read again, which now returns the victim's data.
    function void service_fill_reads();
      fill_read_t read;
      bit [511:0] data;
      bit [3:0]   poison;
      int         index;
      int         i;
      i = 0;
      while (i < fill_reads.size()) begin
        read  = fill_reads[i];
        index = set_index_of(read.addr);
        if (cycle < read.done) begin
          i++;
        end else if (fill_blocked(read.addr)) begin
          if (!read.held) begin
            stale_holds++;
            read.held     = 1'b1;
            fill_reads[i] = read;
          end
          i++;
        end else if (mesh.memory.writes(read.addr[39:6]) != read.writes) begin
          stale_discards++;
          read.done     = cycle + read.retry_latency;
          read.writes   = mesh.memory.writes(read.addr[39:6]);
          fill_reads[i] = read;
          i++;
        end else begin
          mesh.memory.read(read.addr[39:6], data, poison);
          enqueue_full(OP_FILL, read.addr, data, '1, poison, 1'b1, 1'b0);
          set_fill_reads[index]--;
          fill_reads.delete(i);
        end
      end
    endfunction

    function bit fill_read_pending(bit [39:0] addr);
      foreach (fill_reads[i]) begin
        if (fill_reads[i].addr[39:6] == addr[39:6]) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function bit allocate_id(output bit [7:0] id);
      for (int i = 0; i < 256; i++) begin
        if (!id_busy[(next_id + i) % 256]) begin
          id          = (next_id + i) % 256;
          next_id     = (next_id + i + 1) % 256;
          id_busy[id] = 1'b1;
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Acceptance: the model runs in arrival order
    // ------------------------------------------------------------------------
    function void accept(request_t request);
      result_t    result;
      expect_t    entry;
      victim_t    victim;
      bit [511:0] data;
      bit [3:0]   poison;
      int         index;
      int         tag_before;

      if (request.from_memory) begin
        mesh.memory.read(request.addr[39:6], data, poison);
        if (data != request.data || poison != request.poison) begin
          fail($sformatf("stale fill of line 0x%010h reached the slice", request.addr));
        end
      end

      tag_before = model.tag_count;
      result     = model.process(request);
      index      = set_index_of(request.addr);
      if (verbose) begin
        $display("cycle %0d accept id %0d op %0d addr 0x%010h bank %0d set %0d: status %0d victim %0d tag errors %0d",
                 cycle + 1, request.id, request.op, request.addr, request.addr[8:6], request.addr[14:9],
                 result.status, result.victim, model.tag_count - tag_before);
      end
      entry.id           = request.id;
      entry.seq          = request.seq;
      entry.line         = request.addr[39:6];
      entry.set_index    = index;
      entry.op           = request.op;
      entry.status       = result.status;
      entry.data         = result.data;
      entry.poison       = result.poison;
      entry.accept_cycle = cycle + 1;
      entry.burst        = request.burst;
      entry.full         = (request.mask == '1);
      expected.push_back(entry);
      accept_edge[request.seq] = cycle + 1;

      if (result.victim) begin
        victim.addr      = result.victim_addr;
        victim.data      = result.victim_data;
        victim.poison    = result.victim_poison;
        victim.check     = '0;
        victim.seq       = request.seq;
        victim.set_index = index;
        expected_victims.push_back(victim);
        set_victims[index]++;
        bank_victims[request.addr[8:6]]++;
      end

      accepted++;
      last_progress = cycle;
      if (first_accept_edge < 0) begin
        first_accept_edge = cycle + 1;
      end
      if (probe_armed && request.seq == probe_seq) begin
        probe_accept_edge = cycle + 1;
      end
    endfunction

    function void release_entry(expect_t entry);
      id_busy[entry.id] = 1'b0;
      set_pending[entry.set_index]--;
      bank_pending[entry.set_index / 64]--;
      responses++;
      last_progress = cycle;
    endfunction

    // ------------------------------------------------------------------------
    // Response channel scoreboard
    // ------------------------------------------------------------------------
    function void monitor_read();
      int      found;
      expect_t entry;

      if (hit_open) begin
        entry    = hit_beat;
        hit_open = 1'b0;
        if (vif.rd_valid !== 1'b1) begin
          fail($sformatf("id %0d: second beat of the HIT not in the cycle after the first", entry.id));
          release_entry(entry);
          return;
        end
        if (vif.rd_id !== entry.id || vif.rd_status !== ST_HIT || vif.rd_last !== 1'b1) begin
          fail($sformatf("id %0d: second beat has id %0d status %0d last %0d", entry.id, vif.rd_id, vif.rd_status,
                         vif.rd_last));
        end
        if (vif.rd_data !== entry.data[511:256]) begin
          fail($sformatf("id %0d line 0x%09h: beat 1 data\n  seen     %h\n  expected %h", entry.id, entry.line,
                         vif.rd_data, entry.data[511:256]));
        end
        if (vif.rd_poison !== entry.poison[3:2]) begin
          fail($sformatf("id %0d line 0x%09h: beat 1 poison %b, expected %b", entry.id, entry.line,
                         vif.rd_poison, entry.poison[3:2]));
        end
        line_data[entry.line][511:256] = vif.rd_data;
        line_poison[entry.line][3:2]   = vif.rd_poison;
        release_entry(entry);
        return;
      end

      if (vif.rd_valid !== 1'b1) begin
        return;
      end

      found = -1;
      for (int i = 0; i < expected.size(); i++) begin
        if (found < 0 && expected[i].id == vif.rd_id) begin
          found = i;
        end
      end
      if (found < 0) begin
        fail($sformatf("response with id %0d status %0d that no request expects", vif.rd_id, vif.rd_status));
        return;
      end
      entry = expected[found];
      expected.delete(found);
      if (entry.op == OP_FILL) begin
        mesh.line_answered(1'b1, cycle);
      end else if (entry.op == OP_WRITE || entry.op == OP_SNOOP) begin
        mesh.line_answered(1'b0, cycle);
      end

      for (int i = 0; i < expected.size(); i++) begin
        if (expected[i].line == entry.line && expected[i].seq < entry.seq) begin
          fail($sformatf("line 0x%09h: id %0d answered before the older id %0d", entry.line, entry.id,
                         expected[i].id));
        end
      end

      line_status[entry.line]    = vif.rd_status;
      response_cycle[entry.seq]  = cycle;
      response_status[entry.seq] = vif.rd_status;
      if (vif.rd_status !== entry.status) begin
        fail($sformatf("id %0d op %0d line 0x%09h: status %0d, expected %0d", entry.id, entry.op, entry.line,
                       vif.rd_status, entry.status));
      end

      if (probe_armed && entry.seq == probe_seq) begin
        probe_beat_edge = cycle + 1;
        probe_armed     = 1'b0;
      end
      if (entry.burst) begin
        burst_edges.push_back(cycle + 1);
      end

      if (entry.status == ST_HIT) begin
        if (vif.rd_last !== 1'b0) begin
          fail($sformatf("id %0d: first beat of a HIT has rd_last set", entry.id));
        end
        if (vif.rd_data !== entry.data[255:0]) begin
          fail($sformatf("id %0d line 0x%09h: beat 0 data\n  seen     %h\n  expected %h", entry.id, entry.line,
                         vif.rd_data, entry.data[255:0]));
        end
        if (vif.rd_poison !== entry.poison[1:0]) begin
          fail($sformatf("id %0d line 0x%09h: beat 0 poison %b, expected %b", entry.id, entry.line,
                         vif.rd_poison, entry.poison[1:0]));
        end
        line_data[entry.line]        = '0;
        line_data[entry.line][255:0] = vif.rd_data;
        line_poison[entry.line]      = 4'd0;
        line_poison[entry.line][1:0] = vif.rd_poison;
        hit_open                     = 1'b1;
        hit_beat                     = entry;
        return;
      end

      if (vif.rd_last !== 1'b1) begin
        fail($sformatf("id %0d: one-beat response without rd_last", entry.id));
      end
      if (vif.rd_data !== '0 || vif.rd_poison !== 2'd0) begin
        fail($sformatf("id %0d: one-beat response with nonzero rd_data or rd_poison", entry.id));
      end
      release_entry(entry);
    endfunction

    // ------------------------------------------------------------------------
    // Victim scoreboard: matched on all 40 address bits
    // ------------------------------------------------------------------------
    function void match_victims();
      victim_t seen;
      int      found;
      while (mesh.victims.size() > 0) begin
        seen  = mesh.victims.pop_front();
        found = -1;
        for (int i = 0; i < expected_victims.size(); i++) begin
          if (found < 0 && expected_victims[i].addr == seen.addr) begin
            found = i;
          end
        end
        if (victim_seen.exists(seen.addr)) begin
          victim_seen[seen.addr] = victim_seen[seen.addr] + 1;
        end else begin
          victim_seen[seen.addr] = 1;
        end
        victim_last[seen.addr] = seen.data;
        if (found < 0) begin
          fail($sformatf("victim 0x%010h that no request expects", seen.addr));
        end else begin
          if (!response_cycle.exists(expected_victims[found].seq) ||
              response_cycle[expected_victims[found].seq] != seen.beat_cycle) begin
            fail($sformatf("victim 0x%010h: first beat not in the cycle of its operation's response", seen.addr));
          end
          if (seen.data !== expected_victims[found].data) begin
            fail($sformatf("victim 0x%010h data\n  seen     %h\n  expected %h", seen.addr, seen.data,
                           expected_victims[found].data));
          end
          if (seen.poison !== expected_victims[found].poison) begin
            fail($sformatf("victim 0x%010h poison %b, expected %b", seen.addr, seen.poison,
                           expected_victims[found].poison));
          end
          set_victims[expected_victims[found].set_index]--;
          bank_victims[expected_victims[found].set_index / 64]--;
          expected_victims.delete(found);
          victims_matched++;
          last_progress = cycle;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Request port driver
    // ------------------------------------------------------------------------
    // Inputs change mid-cycle. vif.req_ready is a register output, so a request
    // driven while it is high is taken at the next rising edge.
    function void drive_request();
      request_t request;
      bit [7:0] id;
      if (request_gap > 0 || request_queue.size() == 0 || hold_requests) begin
        if (request_gap > 0) begin
          request_gap--;
        end
        drive_req_valid = 1'b0;
        return;
      end
      request = request_queue[0];
      if (!request.has_id) begin
        if (!allocate_id(id)) begin
          drive_req_valid = 1'b0;
          return;
        end
        request.id       = id;
        request.has_id   = 1'b1;
        request_queue[0] = request;
      end
      drive_req_valid = 1'b1;
      drive_req_op    = request.op;
      drive_req_addr  = request.addr;
      drive_req_id    = request.id;
      if (vif.req_ready === 1'b1) begin
        void'(request_queue.pop_front());
        accept(request);
        if (gap_percent > 0 && random_below(100) < gap_percent) begin
          request_gap = 1 + random_below(gap_max);
        end
        if (request_queue.size() > 0 && request_queue[0].spacing > 0) begin
          request_gap = request_queue[0].spacing - 1;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Reset windows: nothing may be accepted or granted
    // ------------------------------------------------------------------------
    // Reset edges as the slice sees them. In the cycle counted d the first
    // edge after a change of a reset input has just passed, so the outputs
    // of edge n are seen at cycle d + n - 1.
    function void track_resets();
      if (vif.rst_n !== seen_rst_n) begin
        if (vif.rst_n === 1'b1) begin
          core_rise = cycle;
        end else begin
          core_fall = cycle;
        end
        seen_rst_n = vif.rst_n;
      end
      if (vif.rst_axi_n !== seen_rst_axi_n) begin
        if (vif.rst_axi_n !== 1'b1) begin
          axi_fall      = cycle;
          axi_fall_time = $realtime - period_ns;
        end
        seen_rst_axi_n = vif.rst_axi_n;
      end
    endfunction

    // Nothing is accepted or granted while a domain is in reset. The top is
    // reset by edge 4 after rst_n falls (one edge of that for a metastable
    // synchronizer), the AXI4-Lite readies follow within two clk_axi edges,
    // and the AXI4-Lite domain is reset by edge 5. The banks leave reset at
    // edge 8 after rst_n rises and sweep for 64 cycles, so req_ready stays
    // low through edge 71 and is high by edge 81. A reset of four cycles
    // ends before the AXI4-Lite readies have fallen, so each window opens
    // where the reset has reached its logic, not where rst_n rises.
    function void check_reset_windows();
      bit core_reset;
      bit core_closed;
      bit axi_closed;
      bit sweeping;
      int sweep_end;
      sweep_end   = BANK_LEAVE_EDGE + SWEEP_CYCLES - 1;
      sweeping    = vif.rst_n === 1'b1 && cycle - core_rise < sweep_end;
      core_reset  = vif.rst_n !== 1'b1 && cycle - core_fall >= TOP_RESET_EDGE;
      core_closed = core_reset || (sweeping && cycle - core_fall >= TOP_RESET_EDGE);
      axi_closed  = ((vif.rst_n !== 1'b1 || sweeping) && cycle - core_fall >= 6) ||
                    (vif.rst_axi_n !== 1'b1 && cycle - axi_fall >= 4);
      if (core_closed) begin
        if (vif.req_ready === 1'b1) begin
          fail("req_ready high during core reset or tag sweep");
        end
        if (vif.fill_credit === 1'b1 || vif.wr_credit === 1'b1) begin
          fail("fill or write credit granted during core reset or tag sweep");
        end
      end
      if (core_reset && (vif.rd_valid === 1'b1 || vif.vic_valid === 1'b1)) begin
        fail("read or victim beat during core reset");
      end
      if (axi_closed && (vif.axi_awready === 1'b1 || vif.axi_wready === 1'b1 || vif.axi_arready === 1'b1)) begin
        fail("AXI4-Lite ready high while a domain is in reset");
      end
      if (vif.rst_axi_n !== 1'b1 && cycle - axi_fall >= 4) begin
        if (vif.axi_bvalid === 1'b1 || vif.axi_rvalid === 1'b1 || vif.axi_irq === 1'b1) begin
          fail("AXI4-Lite bvalid, rvalid or irq high during the AXI4-Lite reset");
        end
      end
      if (vif.rst_n === 1'b1 && first_ready_edge < 0 && cycle - core_rise > READY_LAST_CYCLE + 1) begin
        fail($sformatf("req_ready still low %0d cycles after the core reset ended", cycle - core_rise));
        first_ready_edge = cycle;
      end
    endfunction

    // The mesh stop's own rule: no read or victim credit before it has seen
    // req_ready after reset. The early mode breaks it on purpose.
    function void check_first_grants(bit in_reset);
      if (in_reset) begin
        ready_since_reset = 1'b0;
        return;
      end
      if (!ready_since_reset && !mesh.early_read_grant && (vif.rd_credit === 1'b1 || vif.vic_credit === 1'b1)) begin
        fail("read or victim credit granted before req_ready rose after reset");
      end
      if (vif.req_ready === 1'b1) begin
        ready_since_reset = 1'b1;
      end
    endfunction

    // Exactly four pulses on each, checked before any buffer has been freed
    function void check_initial_credits(string where);
      if (mesh.fill_pulses != 4 || mesh.write_pulses != 4) begin
        fail($sformatf("%s: %0d fill and %0d write credit pulses after the reset, expected 4 and 4", where,
                       mesh.fill_pulses, mesh.write_pulses));
      end
    endfunction

    // ------------------------------------------------------------------------
    // Cycle process
    // ------------------------------------------------------------------------
    // Called by the bench top at every falling clock edge, in this order:
    // mesh stop, responses, victims, fills, requests
    function void step();
      bit in_reset;
      cycle++;
      if (finishing) begin
        return;
      end
      in_reset = (vif.rst_n !== 1'b1) || (drive_rst_n !== 1'b1);
      track_resets();
      check_reset_windows();
      check_first_grants(in_reset);
      axi.monitor();
      mesh.step(cycle, in_reset);
      if (!in_reset) begin
        if (first_ready_edge < 0 && vif.req_ready === 1'b1) begin
          first_ready_edge = cycle + 1;
        end
        monitor_read();
        match_victims();
        service_fill_reads();
        drive_request();
      end else begin
        drive_req_valid = 1'b0;
      end
      if (cycle > max_cycles) begin
        fail($sformatf("watchdog: %0d cycles", cycle));
        finish_bench();
      end
      if (all_idle()) begin
        last_progress = cycle;
      end
      if (cycle - last_progress > 3000) begin
        fail("watchdog: no progress for 3000 cycles");
        report_outstanding();
        finish_bench();
      end
      if (total_errors() > 30) begin
        fail("too many failures");
        finish_bench();
      end
    endfunction

    function void report_outstanding();
      $display("  queued %0d, expected responses %0d, expected victims %0d, fill reads %0d, mesh idle %0d",
               request_queue.size(), expected.size(), expected_victims.size(), fill_reads.size(),
               mesh.channels_idle());
      $display("  mesh stop: fill lines %0d, write lines %0d, fill credits %0d, write credits %0d",
               mesh.fill_lines.size(), mesh.write_lines.size(), mesh.fill_credits, mesh.write_credits);
      $display("  mesh stop: read credits at the slice %0d, victim credits at the slice %0d, pending %0d and %0d",
               mesh.read_credits, mesh.victim_credits, mesh.read_pending, mesh.victim_pending);
      for (int i = 0; i < expected.size() && i < 8; i++) begin
        $display("  waiting: id %0d op %0d line 0x%09h accepted at edge %0d", expected[i].id, expected[i].op,
                 expected[i].line, expected[i].accept_cycle);
      end
      for (int i = 0; i < expected_victims.size() && i < 8; i++) begin
        $display("  waiting: victim 0x%010h", expected_victims[i].addr);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Waiting
    // ------------------------------------------------------------------------
    task wait_cycles(int count);
      repeat (count) begin
        @(negedge vif.clk);
      end
    endtask

    function bit all_idle();
      return request_queue.size() == 0 && expected.size() == 0 && expected_victims.size() == 0 &&
             fill_reads.size() == 0 && mesh.channels_idle() && !hit_open;
    endfunction

    task drain(string where);
      int waited;
      waited = 0;
      while (!all_idle()) begin
        @(negedge vif.clk);
        waited++;
        if (waited > 4000) begin
          fail($sformatf("%s: traffic did not drain", where));
          report_outstanding();
          finish_bench();
        end
      end
      wait_cycles(4);
      if (expected_victims.size() != 0) begin
        fail($sformatf("%s: victims missing", where));
        report_outstanding();
      end
      if (vif.rst_n === 1'b1 && !credit_leak_seen && (mesh.fill_credits != 4 || mesh.write_credits != 4)) begin
        credit_leak_seen = 1'b1;
        fail($sformatf("%s: idle, but the slice has returned %0d of 4 fill and %0d of 4 write credits", where,
                       mesh.fill_credits, mesh.write_credits));
      end
    endtask

    function bit bank_idle(int bank);
      bit idle;
      idle = bank_pending[bank] == 0 && bank_victims[bank] == 0;
      for (int i = 0; i < fill_reads.size(); i++) begin
        if (fill_reads[i].addr[8:6] == bank[2:0]) begin
          idle = 1'b0;
        end
      end
      return idle;
    endfunction

    task wait_bank_idle(int bank);
      int waited;
      waited = 0;
      while (!bank_idle(bank)) begin
        @(negedge vif.clk);
        waited++;
        if (waited > 4000) begin
          fail($sformatf("bank %0d did not go idle", bank));
          report_outstanding();
          finish_bench();
        end
      end
    endtask

    task wait_ready(string where);
      int waited;
      waited = 0;
      while (first_ready_edge < 0) begin
        @(negedge vif.clk);
        waited++;
        if (waited > 400) begin
          fail($sformatf("%s: req_ready never rose after reset", where));
          finish_bench();
        end
      end
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    function void clear_bench_state();
      request_queue.delete();
      expected.delete();
      expected_victims.delete();
      fill_reads.delete();
      id_busy       = '0;
      hit_open      = 1'b0;
      request_gap   = 0;
      hold_requests = 1'b0;
      probe_armed   = 1'b0;
      bank_hold     = 8'd0;
      for (int i = 0; i < 512; i++) begin
        set_pending[i]    = 0;
        set_victims[i]    = 0;
        set_fill_reads[i] = 0;
      end
      for (int b = 0; b < 8; b++) begin
        bank_pending[b] = 0;
        bank_victims[b] = 0;
      end
      model.reset();
    endfunction

    // Core reset alone; the mesh stop is reset with it
    task core_reset(int low_cycles);
      assert_core_reset();
      wait_cycles(low_cycles);
      release_core_reset();
    endtask

    task assert_core_reset();
      @(negedge vif.clk);
      drive_rst_n = 1'b0;
      clear_bench_state();
    endtask

    task release_core_reset();
      drive_rst_n       = 1'b1;
      first_ready_edge  = -1;
      first_accept_edge = -1;
      last_progress     = cycle;
    endtask

    task power_up();
      drive_rst_n     = 1'b0;
      drive_rst_axi_n = 1'b0;
      wait_cycles(12);
      drive_rst_axi_n   = 1'b1;
      drive_rst_n       = 1'b1;
      first_ready_edge  = -1;
      first_accept_edge = -1;
      last_progress     = cycle;
    endtask

    // ------------------------------------------------------------------------
    // Control registers
    // ------------------------------------------------------------------------
    task csr_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strobe);
      bit [1:0] resp;
      bit       ok;
      axi.write(addr, data, strobe, resp, ok);
      if (!ok) begin
        fail($sformatf("write of register 0x%03h did not complete", addr));
      end else if (resp != 2'b00) begin
        fail($sformatf("write of register 0x%03h answered %0d, expected OKAY", addr, resp));
      end
    endtask

    task csr_read(bit [11:0] addr, output bit [31:0] data);
      bit [1:0] resp;
      bit       ok;
      axi.read(addr, data, resp, ok);
      if (!ok) begin
        fail($sformatf("read of register 0x%03h did not complete", addr));
      end else if (resp != 2'b00) begin
        fail($sformatf("read of register 0x%03h answered %0d, expected OKAY", addr, resp));
      end
    endtask

    task csr_expect(bit [11:0] addr, bit [31:0] expected_value, bit [31:0] mask, string what);
      bit [31:0] data;
      csr_read(addr, data);
      if ((data & mask) !== (expected_value & mask)) begin
        fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, addr, data,
                       expected_value, mask));
      end
    endtask

    // Counters read [15:0] and zero above
    task check_count(input bit [11:0] addr, input int count, input string what, output bit [31:0] data);
      csr_read(addr, data);
      if (data !== 32'(count)) begin
        fail($sformatf("%s: register 0x%03h reads 0x%08h, expected %0d", what, addr, data, count));
      end
    endtask

    // After a mismatch the model takes the slice's value, so that one fault
    // is reported once
    task check_counters(string where);
      bit [31:0] data;
      check_count(REG_CE_COUNT, model.ce_count, {where, " CE_COUNT"}, data);
      model.ce_count = int'(data[15:0]);
      check_count(REG_UE_COUNT, model.ue_count, {where, " UE_COUNT"}, data);
      model.ue_count = int'(data[15:0]);
      check_count(REG_TAG_COUNT, model.tag_count, {where, " TAG_COUNT"}, data);
      model.tag_count = int'(data[15:0]);
      check_count(REG_REQ_ERR_COUNT, model.req_err_count, {where, " REQ_ERR_COUNT"}, data);
      model.req_err_count = int'(data[15:0]);
      csr_expect(REG_IRQ_STATUS, 32'(model.irq_status), 32'hFFFF_FFFF, {where, " IRQ_STATUS"});
    endtask

    // Counters clear on any write, whatever the strobes
    task clear_counters();
      csr_write(REG_CE_COUNT, 32'd0, 4'h0);
      csr_write(REG_UE_COUNT, 32'hFFFF_FFFF, 4'h1);
      csr_write(REG_TAG_COUNT, 32'd0, 4'h8);
      csr_write(REG_REQ_ERR_COUNT, 32'd5, 4'hF);
      csr_write(REG_IRQ_STATUS, 32'hF, 4'h1);
      model.clear_counters();
      model.irq_status = 4'd0;
    endtask

    task clear_log();
      csr_write(REG_ERR_LOG0, 32'd0, 4'hF);
      model.clear_log();
    endtask

    task check_log(string where);
      bit [31:0] log0;
      bit [31:0] log1;
      bit [31:0] want;
      csr_read(REG_ERR_LOG0, log0);
      csr_read(REG_ERR_LOG1, log1);
      want = 32'd0;
      if (model.log_events > 0) begin
        want[0]     = 1'b1;
        want[1]     = model.log_events > 1;
        want[3:2]   = model.log_type[1:0];
        want[6:4]   = model.log_bank[2:0];
        want[12:7]  = model.log_set[5:0];
        want[15:13] = model.log_way[2:0];
        want[18:16] = model.log_word[2:0];
      end
      if (log0 !== want) begin
        fail($sformatf("%s: ERR_LOG0 0x%08h, expected 0x%08h (%0d errors since the clear)", where, log0, want,
                       model.log_events));
      end
      if (log1 !== 32'(model.log_syndrome)) begin
        fail($sformatf("%s: ERR_LOG1 0x%08h, expected syndrome 0x%02h", where, log1, model.log_syndrome));
      end
    endtask

    // Injection: the next line (or tag entry) written in the bank
    task inject(bit tag, bit double_bit, int bank, int word, int bit0, int bit1);
      bit [31:0] value;
      bit [31:0] pending;
      int        polls;

      // The model applies an injection when the write is accepted, the bank
      // some cycles later at the write itself. A new arming in between would
      // replace the pending one, so wait for arm to read 0 first.
      if (!model.inject_armed) begin
        polls = 0;
        csr_read(REG_INJECT, pending);
        while (pending[0]) begin
          polls++;
          if (polls > 100) begin
            fail("INJECT arm stayed set after the model applied the injection");
            break;
          end
          wait_cycles(8);
          csr_read(REG_INJECT, pending);
        end
      end

      value        = 32'd0;
      value[0]     = 1'b1;
      value[1]     = tag;
      value[2]     = double_bit;
      value[6:4]   = bank[2:0];
      value[10:8]  = word[2:0];
      value[22:16] = bit0[6:0];
      value[30:24] = bit1[6:0];
      csr_write(REG_INJECT, value, 4'hF);
      model.arm_injection(tag, double_bit, bank, word, bit0, bit1);
      if (verbose) begin
        $display("cycle %0d injection armed: tag %0d double %0d bank %0d word %0d bits %0d %0d", cycle, tag,
                 double_bit, bank, word, bit0, bit1);
      end
    endtask

    task expect_injection_applied(string where);
      if (model.inject_armed) begin
        fail($sformatf("%s: the model did not apply the injection", where));
      end
      csr_expect(REG_INJECT, 32'd0, 32'd1, {where, " INJECT arm cleared"});
    endtask

    // Way disables of one bank, with its traffic held meanwhile. A request
    // accepted after the B response must see the new value, so the bank's
    // traffic resumes at once.
    task set_way_disable(int bank, bit [7:0] value);
      bit [31:0] data;
      bank_hold[bank] = 1'b1;
      wait_bank_idle(bank);
      data = {4{value}};
      csr_write(bank < 4 ? REG_WAY_DISABLE0 : REG_WAY_DISABLE1, data, 4'b0001 << (bank % 4));
      model.way_disable[bank] = value;
      bank_hold[bank]         = 1'b0;
    endtask

    task check_way_disables(string where);
      bit [31:0] low_banks;
      bit [31:0] high_banks;
      low_banks  = {model.way_disable[3], model.way_disable[2], model.way_disable[1], model.way_disable[0]};
      high_banks = {model.way_disable[7], model.way_disable[6], model.way_disable[5], model.way_disable[4]};
      csr_expect(REG_WAY_DISABLE0, low_banks, 32'hFFFF_FFFF, {where, " WAY_DISABLE0"});
      csr_expect(REG_WAY_DISABLE1, high_banks, 32'hFFFF_FFFF, {where, " WAY_DISABLE1"});
    endtask

    // ------------------------------------------------------------------------
    // Directed checks on the last response of a line
    // ------------------------------------------------------------------------
    function void expect_line(bit [39:0] addr, bit [1:0] status, bit [511:0] data, bit [3:0] poison,
                              string what);
      bit [33:0] line;
      line = addr[39:6];
      if (!line_status.exists(line)) begin
        fail($sformatf("%s: no response seen for line 0x%09h", what, line));
        return;
      end
      if (line_status[line] !== status) begin
        fail($sformatf("%s: line 0x%09h answered status %0d, expected %0d", what, line, line_status[line], status));
        return;
      end
      if (status == ST_HIT && line_data[line] !== data) begin
        fail($sformatf("%s: line 0x%09h data\n  seen     %h\n  expected %h", what, line, line_data[line], data));
      end
      if (status == ST_HIT && line_poison[line] !== poison) begin
        fail($sformatf("%s: line 0x%09h poison %b, expected %b", what, line, line_poison[line], poison));
      end
    endfunction

    function void expect_victim(bit [39:0] addr, int count, bit [511:0] data, string what);
      int seen_count;
      seen_count = victim_seen.exists(addr) ? victim_seen[addr] : 0;
      if (seen_count != count) begin
        fail($sformatf("%s: %0d victims at 0x%010h, expected %0d", what, seen_count, addr, count));
        return;
      end
      if (count > 0 && victim_last[addr] !== data) begin
        fail($sformatf("%s: victim 0x%010h data\n  seen     %h\n  expected %h", what, addr, victim_last[addr], data));
      end
    endfunction

    // ------------------------------------------------------------------------
    // Random traffic against the model
    // ------------------------------------------------------------------------
    function void choose_pools();
      for (int b = 0; b < 8; b++) begin
        for (int i = 0; i < 3; i++) begin
          pool_sets[b][i] = random_below(64);
          for (int j = 0; j < i; j++) begin
            if (pool_sets[b][j] == pool_sets[b][i]) begin
              pool_sets[b][i] = pool_sets[b][i] + 6'd1 + j[5:0];
            end
          end
        end
      end
      for (int i = 0; i < 12; i++) begin
        pool_tags[i] = random64();
      end
    endfunction

    function bit [39:0] random_addr(int bank);
      return line_addr(bank, pool_sets[bank][random_below(3)], pool_tags[random_below(11)],
                       random_below(4) == 0 ? random_below(64) : slice_number);
    endfunction

    task random_traffic(int count, bit [7:0] banks);
      int        bank;
      bit [39:0] addr;
      int        pick;
      int        op_choice;
      int        total;
      int        attempts;

      traffic_running++;
      total = 0;
      for (int i = 0; i < 7; i++) begin
        total += op_weights[i];
      end
      for (int n = 0; n < count && !stop_traffic; n++) begin
        while (request_queue.size() >= queue_limit && !stop_traffic) begin
          @(negedge vif.clk);
        end

        addr     = '0;
        bank     = -1;
        attempts = 0;
        while (bank < 0 && !stop_traffic) begin
          bank = random_below(8);
          addr = random_addr(bank);
          if (!banks[bank] || bank_hold[bank] || set_fill_reads[set_index_of(addr)] != 0) begin
            bank = -1;
            attempts++;
            if (attempts % 16 == 0) begin
              @(negedge vif.clk);
            end
          end
        end
        if (stop_traffic) begin
          break;
        end

        pick      = random_below(total);
        op_choice = 0;
        while (pick >= op_weights[op_choice]) begin
          pick -= op_weights[op_choice];
          op_choice++;
        end
        case (op_choice)
          0: begin
            issue_read(addr);
          end
          1: begin
            issue_write(addr, random_line(), random_mask(), random_poison());
          end
          2: begin
            if (random_below(2) == 0) begin
              issue_snoop(addr, random_line(), '1, random_poison());
            end else begin
              issue_snoop(addr, random_line(), random_mask(), random_poison());
            end
          end
          3: begin
            mesh_fill(addr, 6 + random_below(30));
          end
          4: begin
            issue_evict(addr);
          end
          5: begin
            enqueue(3'd5 + random_below(3), addr, '0, '0, 4'd0);
          end
          default: begin
            issue_fill(addr, random_line(), random_poison());
          end
        endcase
        if (random_below(4) == 0) begin
          wait_cycles(1 + random_below(3));
        end
      end
      traffic_running--;
    endtask

    task stop_random_traffic();
      stop_traffic = 1'b1;
      while (traffic_running > 0) begin
        @(negedge vif.clk);
      end
      stop_traffic = 1'b0;
    endtask

    // Injections and way-disable changes among the traffic
    task random_events(int count, bit allow_tag);
      int bank;
      int kind;
      int bit0;
      int bit1;
      int pause;
      events_running++;
      for (int n = 0; n < count && !stop_events; n++) begin
        pause = 150 + random_below(150);
        for (int i = 0; i < pause && !stop_events; i++) begin
          @(negedge vif.clk);
        end
        if (stop_events) begin
          break;
        end
        bank = random_below(8);
        kind = random_below(10);
        if (kind < 4) begin
          set_way_disable(bank, random_below(3) == 0 ? 8'hFF : (8'd1 << random_below(8)) | (8'd1 << random_below(8)));
        end else if (kind < 5) begin
          set_way_disable(bank, 8'd0);
        end else begin
          bank_hold[bank] = 1'b1;
          wait_bank_idle(bank);
          bit0 = random_below(72);
          bit1 = (bit0 + 1 + random_below(71)) % 72;
          if (kind == 9 && allow_tag) begin
            inject(1'b1, 1'b0, bank, 0, 0, 0);
          end else begin
            inject(1'b0, kind >= 8, bank, random_below(8), bit0, bit1);
          end
          bank_hold[bank] = 1'b0;
        end
      end
      events_running--;
    endtask

    // ------------------------------------------------------------------------
    // Test: workload, latency and sustained read rate
    // ------------------------------------------------------------------------
    task test_workload();
      bit [39:0] lines [8][8];
      bit [39:0] probe;
      real       interval;
      int        latency;

      // Eight lines in every bank through the memory path
      for (int b = 0; b < 8; b++) begin
        for (int i = 0; i < 8; i++) begin
          lines[b][i] = line_addr(b, 8 * i + b, 25'h0A000 + 16 * i + b, slice_number);
          mesh_fill(lines[b][i], 12 + random_below(12));
        end
      end
      drain("workload fill");

      // One READ hit in each idle bank. The stage is uniform in latency, so
      // every bank answers as the farthest one does, and bank 7 (row 3)
      // gives the figure.
      for (int b = 0; b < 8; b++) begin
        wait_cycles(30);
        probe       = lines[b][3];
        probe_seq   = next_seq;
        probe_armed = 1'b1;
        issue_read(probe);
        drain("latency probe");
        latency = int'(probe_beat_edge - probe_accept_edge);
        if (b == 7) begin
          $display("FIGURE read_hit_latency_cycles %0d", latency);
        end else begin
          $display("read hit latency of bank %0d: %0d cycles", b, latency);
        end
        if (latency > 12) begin
          fail($sformatf("read hit latency %0d cycles in bank %0d, the bound is 12", latency, b));
        end else if (latency != READ_HIT_LATENCY) begin
          fail($sformatf("read hit latency %0d cycles in bank %0d, the template gives %0d", latency, b,
                         READ_HIT_LATENCY));
        end
      end

      // Steady burst of 512 READ hits over all banks
      $display("FIGURE activity_start_ns %0.1f", $realtime);
      burst_edges.delete();
      for (int n = 0; n < 512; n++) begin
        enqueue_full(OP_READ, lines[n % 8][(n / 8) % 8], '0, '0, 4'd0, 1'b0, 1'b1);
      end
      drain("read burst");
      if (burst_edges.size() != 512) begin
        fail($sformatf("read burst: %0d of 512 responses timed", burst_edges.size()));
      end else begin
        interval = real'(burst_edges[511] - burst_edges[0]) / 511.0;
        $display("FIGURE read_line_interval_cycles %0.2f", interval);
        if (interval > 2.0) begin
          fail($sformatf("read line interval %0.3f cycles, the bound is 2.0", interval));
        end
      end

      // Mixed traffic over all banks
      gap_percent = 20;
      gap_max     = 3;
      random_traffic(500, 8'hFF);
      drain("mixed traffic");
      $display("FIGURE activity_end_ns %0.1f", $realtime);
      check_counters("workload");
    endtask

    // ------------------------------------------------------------------------
    // Test: ordering and hazards
    // ------------------------------------------------------------------------
    task test_ordering();
      bit [39:0]  addr;
      bit [39:0]  other;
      bit [39:0]  lines [8];
      bit [511:0] base  [8];
      bit [511:0] data;
      bit [511:0] second;
      bit [511:0] merged;
      bit [63:0]  mask;
      bit [63:0]  mask2;
      bit [39:0]  set_lines [8];
      bit [511:0] set_data  [8];
      bit [39:0]  snoop_line;
      int         victim_way;
      int         way;
      bit [3:0]   poison;
      int         answered_before;

      // Partial WRITE then READ of the same line, back to back, every bank
      for (int b = 0; b < 8; b++) begin
        lines[b] = line_addr(b, 5 + b, 25'h1000 + b, slice_number);
        base[b]  = random_line();
        issue_fill(lines[b], base[b], 4'd0);
      end
      drain("partial write setup");
      for (int b = 0; b < 8; b++) begin
        data = random_line();
        mask = random64() & random64();
        issue_write(lines[b], data, mask, 4'd0);
        issue_read(lines[b]);
        base[b] = merge_bytes(base[b], data, mask);
      end
      drain("partial write then read");
      for (int b = 0; b < 8; b++) begin
        expect_line(lines[b], ST_HIT, base[b], 4'd0, $sformatf("write then read, bank %0d", b));
      end

      // Two partial writes and a partial snoop, then READ, back to back
      for (int b = 0; b < 8; b++) begin
        data   = random_line();
        second = random_line();
        mask   = random64();
        mask2  = random64() & random64();
        issue_write(lines[b], data, mask, 4'd0);
        issue_snoop(lines[b], second, mask2, 4'd0);
        issue_read(lines[b]);
        base[b] = merge_bytes(merge_bytes(base[b], data, mask), second, mask2);
      end
      drain("write, snoop, read chains");
      for (int b = 0; b < 8; b++) begin
        expect_line(lines[b], ST_HIT, base[b], 4'd0, $sformatf("write, snoop, read, bank %0d", b));
      end

      // SNOOP then FILL of the same line: the fill must not replace the newer data
      addr   = line_addr(2, 40, 25'h0BEEF, slice_number);
      data   = random_line();
      second = random_line();
      issue_snoop(addr, data, '1, 4'd0);
      issue_fill(addr, second, 4'd0);
      issue_read(addr);
      drain("snoop then fill");
      expect_line(addr, ST_HIT, data, 4'd0, "snoop then fill, read");
      other      = addr;
      other[5:0] = slice_number ^ 6'h15;
      issue_evict(other);
      drain("snoop then fill, evict");
      expect_victim(other, 1, data, "snoop then fill, evict");

      // The same with the line already cached clean
      addr = line_addr(6, 41, 25'h0CAFE, slice_number);
      issue_fill(addr, random_line(), 4'd0);
      data = random_line();
      issue_snoop(addr, data, '1, 4'd0);
      issue_fill(addr, random_line(), 4'd0);
      issue_read(addr);
      drain("fill, snoop hit, fill");
      expect_line(addr, ST_HIT, data, 4'd0, "fill, snoop hit, fill, read");

      // Full-mask SNOOP miss into a full set whose PLRU way holds a dirty line
      for (int w = 0; w < 8; w++) begin
        set_lines[w] = line_addr(3, 17, 25'h2000 + w, slice_number);
        set_data[w]  = random_line();
        issue_fill(set_lines[w], set_data[w], 4'd0);
      end
      drain("full set");
      data = random_line();
      mask = 64'h0000_00FF_0000_FF00;
      issue_write(set_lines[5], data, mask, 4'd0);
      set_data[5] = merge_bytes(set_data[5], data, mask);
      issue_read(set_lines[4]);
      issue_read(set_lines[6]);
      issue_read(set_lines[7]);
      issue_read(set_lines[0]);
      drain("plru order");
      way        = model.find_way(set_lines[5]);
      victim_way = model.plru_victim(model.plru[3][17], 8'hFF);
      if (way != 5 || victim_way != 5) begin
        fail($sformatf("full set: model places the dirty line in way %0d and points PLRU at way %0d, expected 5", way,
                       victim_way));
      end
      snoop_line = line_addr(3, 17, 25'h2100, slice_number ^ 6'h2A);
      data       = random_line();
      issue_snoop(snoop_line, data, '1, 4'd0);
      issue_read(snoop_line);
      drain("snoop miss into full set");
      addr      = set_lines[5];
      addr[5:0] = snoop_line[5:0];
      expect_victim(addr, 1, set_data[5], "snoop miss into full set, dirty PLRU way");
      expect_line(snoop_line, ST_HIT, data, 4'd0, "snoop miss into full set, read");
      issue_read(set_lines[5]);
      drain("evicted line");
      expect_line(set_lines[5], ST_MISS, '0, 4'd0, "evicted dirty line");

      // Set blocking: different lines of one set, back to back
      for (int w = 0; w < 6; w++) begin
        set_lines[w] = line_addr(4, 33, 25'h3000 + w, slice_number);
      end
      issue_fill(set_lines[0], random_line(), 4'd0);
      issue_read(set_lines[1]);
      issue_fill(set_lines[1], random_line(), 4'd0);
      issue_write(set_lines[0], random_line(), random_mask(), 4'd0);
      issue_read(set_lines[0]);
      issue_evict(set_lines[1]);
      issue_read(set_lines[1]);
      issue_snoop(set_lines[2], random_line(), '1, 4'd0);
      issue_read(set_lines[2]);
      issue_fill(set_lines[3], random_line(), 4'd0);
      issue_evict(set_lines[2]);
      issue_read(set_lines[3]);
      issue_read(set_lines[0]);
      drain("set blocking");

      // A request whose line is late holds up the requests behind it, even
      // those whose lines are buffered on the other channel
      drain("before the late fill line");
      mesh.hold_fill  = 1'b1;
      answered_before = responses;
      for (int w = 0; w < 8; w++) begin
        set_lines[w] = line_addr(0, 27, 25'h3100 + w, slice_number);
      end
      issue_fill(set_lines[0], random_line(), 4'd0);
      issue_snoop(set_lines[1], random_line(), '1, 4'd0);
      issue_fill(set_lines[2], random_line(), 4'd0);
      issue_write(set_lines[1], random_line(), random_mask(), 4'd0);
      issue_read(set_lines[0]);
      wait_cycles(60);
      if (responses != answered_before) begin
        fail("requests behind a FILL whose line is not buffered were answered");
      end
      mesh.hold_fill = 1'b0;
      for (int w = 0; w < 3; w++) begin
        issue_read(set_lines[w]);
      end
      drain("line not yet buffered");

      // Dense writers over every bank, then same-line chains
      for (int n = 0; n < 48; n++) begin
        addr = line_addr(n % 8, 50 + (n / 8) % 4, 25'h4000 + n / 32, slice_number);
        case (n % 4)
          0: begin
            issue_fill(addr, random_line(), random_poison());
          end
          1: begin
            issue_write(addr, random_line(), random_mask(), random_poison());
          end
          2: begin
            issue_snoop(addr, random_line(), '1, random_poison());
          end
          default: begin
            issue_write(addr, random_line(), '1, 4'd0);
          end
        endcase
      end
      for (int n = 0; n < 64; n++) begin
        addr = line_addr(n % 8, 50 + (n / 8) % 4, 25'h4000 + n / 32, slice_number);
        issue_read(addr);
      end
      drain("dense writers");

      addr = line_addr(1, 60, 25'h5000, slice_number);
      for (int n = 0; n < 40; n++) begin
        case (random_below(6))
          0: begin
            issue_read(addr);
          end
          1: begin
            issue_write(addr, random_line(), random_mask(), random_poison());
          end
          2: begin
            issue_snoop(addr, random_line(), random_below(2) == 0 ? '1 : random_mask(), random_poison());
          end
          3: begin
            issue_fill(addr, random_line(), random_poison());
          end
          4: begin
            issue_evict(addr);
          end
          default: begin
            issue_read(addr);
          end
        endcase
      end
      drain("same-line chain");

      // Late fill after the newer line was evicted: the stale data is discarded
      addr = line_addr(5, 22, 25'h6000, slice_number);
      mesh_fill(addr, 10);
      drain("stale fill setup");
      data = random_line();
      mask = 64'h00FF_0000_F0F0_000F;
      issue_write(addr, data, mask, 4'd0);
      drain("stale fill, write");
      mesh.memory.read(addr[39:6], second, poison);
      merged = merge_bytes(second, data, mask);
      begin
        int discards_before;
        discards_before = stale_discards;
        mesh_fill(addr, 30);
        issue_evict(addr);
        drain("stale fill, evict during the memory read");
        issue_read(addr);
        drain("stale fill, read");
        if (stale_discards != discards_before + 1) begin
          fail($sformatf("stale fill: %0d fills discarded, expected 1", stale_discards - discards_before));
        end
      end
      expect_victim(addr, 1, merged, "stale fill, victim");
      expect_line(addr, ST_HIT, merged, 4'd0, "stale fill, read returns the current data");
      if (second == merged) begin
        fail("stale fill: the test data does not tell old from new");
      end

      stale_fill_cases();
      port_wait_cases();
      same_line_read_cases();
      set_wait_case();
      read_rate_cases();
      check_counters("ordering");
    endtask

    // ------------------------------------------------------------------------
    // Counterexamples of the Irvine-LLC protocol models, section 4.3
    // ------------------------------------------------------------------------
    function bit outstanding(longint seq);
      foreach (request_queue[i]) begin
        if (request_queue[i].seq == seq) begin
          return 1'b1;
        end
      end
      foreach (expected[i]) begin
        if (expected[i].seq == seq) begin
          return 1'b1;
        end
      end
      return hit_open && hit_beat.seq == seq;
    endfunction

    task wait_answered(longint seq, string where);
      int waited;
      waited = 0;
      while (outstanding(seq)) begin
        @(negedge vif.clk);
        waited++;
        if (waited > 2000) begin
          fail($sformatf("%s: no response", where));
          report_outstanding();
          finish_bench();
        end
      end
    endtask

    function void expect_status(longint seq, bit [1:0] status, string what);
      if (!response_status.exists(seq)) begin
        fail($sformatf("%s: no response", what));
      end else if (response_status[seq] !== status) begin
        fail($sformatf("%s: status %0d, expected %0d", what, response_status[seq], status));
      end
    endfunction

    function void expect_fill_rule(int holds, int discards, string what);
      if (stale_holds != holds || stale_discards != discards) begin
        fail($sformatf("%s: mesh stop held %0d and discarded %0d fills, expected %0d and %0d", what, stale_holds,
                       stale_discards, holds, discards));
      end
    endfunction

    // C1 to C3. D0 is the memory data of X when its read begins, D1 the data
    // of a later full-mask SNOOP of X. A fill of D0 that reached the slice
    // would fail at acceptance and leave READ X returning D0.
    task stale_fill_cases();
      bit [39:0]  addr;
      bit [511:0] old_data;
      bit [511:0] new_data;
      bit [3:0]   poison;
      longint     first;
      int         holds;
      int         discards;

      // C1: SNOOP X and EVICT X answered before the read ends
      drain("C1 setup");
      addr     = line_addr(5, 23, 25'h6100, slice_number);
      new_data = random_line();
      holds    = stale_holds;
      discards = stale_discards;
      first    = next_seq;
      mesh.memory.read(addr[39:6], old_data, poison);
      mesh_fill(addr, 100);
      issue_snoop(addr, new_data, '1, 4'd0);
      issue_evict(addr);
      drain("C1");
      issue_read(addr);
      drain("C1, read");
      expect_status(first, ST_DONE, "C1 SNOOP X allocates");
      expect_status(first + 1, ST_DONE, "C1 EVICT X");
      expect_victim(addr, 1, new_data, "C1 EVICT X sends D1");
      expect_fill_rule(holds, discards + 1, "C1");
      expect_line(addr, ST_HIT, new_data, 4'd0, "C1 READ X after the fill returns D1");
      if (old_data == new_data) begin
        fail("C1: the test data does not tell D0 from D1");
      end

      // C2: the read ends while SNOOP X and EVICT X are still in the slice
      addr     = line_addr(4, 24, 25'h6200, slice_number);
      new_data = random_line();
      holds    = stale_holds;
      discards = stale_discards;
      mesh_fill(addr, 3);
      issue_snoop(addr, new_data, '1, 4'd0);
      issue_evict(addr);
      drain("C2");
      issue_read(addr);
      drain("C2, read");
      expect_victim(addr, 1, new_data, "C2 EVICT X sends D1");
      expect_fill_rule(holds + 1, discards + 1, "C2");
      expect_line(addr, ST_HIT, new_data, 4'd0, "C2 READ X after the fill returns D1");

      // C2 with the rule broken: the slice takes the late fill as a fresh one
      addr     = line_addr(4, 25, 25'h6201, slice_number);
      new_data = random_line();
      first    = next_seq;
      mesh.memory.read(addr[39:6], old_data, poison);
      issue_snoop(addr, new_data, '1, 4'd0);
      issue_evict(addr);
      issue_fill(addr, old_data, 4'd0);
      issue_read(addr);
      drain("C2 without the rule");
      expect_status(first, ST_DONE, "C2 without the rule, SNOOP X");
      expect_status(first + 1, ST_DONE, "C2 without the rule, EVICT X");
      expect_status(first + 2, ST_DONE, "C2 without the rule, FILL X");
      expect_victim(addr, 1, new_data, "C2 without the rule, EVICT X sends D1");
      expect_line(addr, ST_HIT, old_data, 4'd0, "C2 without the rule, READ X returns D0");

      // C3: with every way disabled SNOOP X sends its own line to memory.
      // The ways are enabled again after its response and before the
      // fill's lookup, so only the hold keeps D0 out.
      addr     = line_addr(6, 26, 25'h6300, slice_number);
      new_data = random_line();
      set_way_disable(6, 8'hFF);
      holds    = stale_holds;
      discards = stale_discards;
      first    = next_seq;
      mesh_fill(addr, 3, 80);
      issue_snoop(addr, new_data, '1, 4'd0);
      wait_answered(first, "C3 SNOOP X");
      csr_write(REG_WAY_DISABLE1, 32'd0, 4'b0100);
      model.way_disable[6] = 8'd0;
      if (!fill_read_pending(addr)) begin
        fail("C3: the fill was released before the ways were enabled again");
      end
      drain("C3");
      issue_read(addr);
      drain("C3, read");
      expect_status(first, ST_DONE, "C3 SNOOP X with no enabled way");
      expect_victim(addr, 1, new_data, "C3 SNOOP X sends its own line");
      expect_fill_rule(holds + 1, discards + 1, "C3");
      expect_line(addr, ST_HIT, new_data, 4'd0, "C3 READ X after the fill returns D1");
      check_way_disables("C3");
    endtask

    // C8: a tag writer to set s, then a READ or WRITE to another set of the
    // bank, accepted 9, 10 or 11 cycles later, when the writer's re-read and
    // write meet the later lookup on the bank's ports, and one cycle either
    // side of that window
    task port_wait_cases();
      bit [39:0]  writer_line;
      bit [39:0]  later_line;
      bit [511:0] writer_data;
      bit [511:0] later_data;
      bit [511:0] data;
      bit [63:0]  mask;
      longint     first;
      int         index;
      int         bank;
      int         wait_gap;

      index = 0;
      for (int writer = 0; writer < 2; writer++) begin
        for (int later = 0; later < 2; later++) begin
          for (int spacing = PORT_WAIT_FIRST - 1; spacing <= PORT_WAIT_LAST + 1; spacing++) begin
            bank        = index % 8;
            writer_line = line_addr(bank, 30 + index, 25'h6400 + index, slice_number);
            later_line  = line_addr(bank, 46 + index, 25'h6480 + index, slice_number);
            writer_data = random_line();
            later_data  = random_line();
            issue_fill(later_line, later_data, 4'd0);
            if (writer == 0) begin
              issue_fill(writer_line, writer_data, 4'd0);
            end
            drain("port wait setup");

            // Both lines are buffered before the writer is presented, so
            // that each request is dispatched at the edge after it is
            // accepted and the two are dispatched spacing cycles apart
            first         = next_seq;
            hold_requests = 1'b1;
            if (writer == 0) begin
              data        = random_line();
              mask        = random64() & random64();
              writer_data = merge_bytes(writer_data, data, mask);
              issue_write(writer_line, data, mask, 4'd0);
            end else begin
              issue_fill(writer_line, writer_data, 4'd0);
            end
            if (later == 0) begin
              issue_read(later_line);
            end else begin
              data       = random_line();
              mask       = random64() | random64();
              later_data = merge_bytes(later_data, data, mask);
              issue_write(later_line, data, mask, 4'd0);
            end
            space_last(spacing);
            wait_cycles(12);
            hold_requests = 1'b0;
            drain("port wait");
            if (accept_edge[first + 1] - accept_edge[first] != spacing) begin
              fail($sformatf("port wait: second request accepted %0d cycles after the writer, presented at %0d",
                             accept_edge[first + 1] - accept_edge[first], spacing));
            end

            // Responses leave at t10, so they are as far apart as the
            // dispatches. Inside the window the later request waits until
            // the writer's write has passed.
            wait_gap = spacing;
            if (spacing >= PORT_WAIT_FIRST && spacing <= PORT_WAIT_LAST) begin
              wait_gap = PORT_WAIT_LAST + 1;
            end
            if (response_cycle[first] - accept_edge[first] != SLOT_RESPONSE + 1) begin
              fail($sformatf("port wait: writer with its line buffered answered in cycle %0d after its acceptance",
                             response_cycle[first] - accept_edge[first]));
            end
            if (response_cycle[first + 1] - response_cycle[first] != wait_gap) begin
              fail($sformatf("port wait: request accepted %0d cycles after the writer answered %0d after it, not %0d",
                             spacing, response_cycle[first + 1] - response_cycle[first], wait_gap));
            end

            issue_read(writer_line);
            issue_read(later_line);
            drain("port wait, reads");
            expect_line(writer_line, ST_HIT, writer_data, 4'd0,
                        $sformatf("port wait, %s in bank %0d, line of the writer", writer == 0 ? "WRITE" : "FILL",
                                  bank));
            expect_line(later_line, ST_HIT, later_data, 4'd0,
                        $sformatf("port wait, %s %0d cycles after the writer", later == 0 ? "READ" : "WRITE",
                                  spacing));
            index++;
          end
        end
      end
    endtask

    // C9: partial WRITE X, then READ X presented 1 to 16 cycles later, up to
    // two cycles past the writer's entry
    task same_line_read_cases();
      bit [39:0]  addr;
      bit [511:0] base;
      bit [511:0] data;
      bit [63:0]  mask;
      longint     first;

      for (int spacing = 1; spacing <= SLOT_WRITE + 2; spacing++) begin
        addr = line_addr(spacing % 8, 20 + spacing, 25'h6500 + spacing, slice_number);
        base = random_line();
        issue_fill(addr, base, 4'd0);
        drain("same-line read setup");
        data  = random_line();
        mask  = random64() & random64();
        first = next_seq;
        issue_write(addr, data, mask, 4'd0);
        issue_read(addr);
        space_last(spacing);
        drain("same-line read");
        expect_line(addr, ST_HIT, merge_bytes(base, data, mask), 4'd0,
                    $sformatf("READ presented %0d cycles after a partial WRITE of the line", spacing));

        // The WRITE's entry is held through its write at t14
        if (response_cycle[first + 1] - response_cycle[first] <= SLOT_WRITE) begin
          fail($sformatf("READ presented %0d cycles after a partial WRITE of the line answered %0d cycles after it",
                         spacing, response_cycle[first + 1] - response_cycle[first]));
        end
      end
    endtask

    // C10: FILL X and FILL Y back to back into a set whose only invalid way
    // is k. X takes way k, and Y the PLRU way once X has touched k. Every
    // way holds a dirty line, so Y's choice shows on the victim channel.
    task set_wait_case();
      bit [39:0]  lines  [8];
      bit [511:0] values [8];
      bit [39:0]  line_x;
      bit [39:0]  line_y;
      bit [511:0] data_x;
      bit [511:0] data_y;
      bit [6:0]   saved;
      int         invalid_way;
      int         plru_way;

      for (int w = 0; w < 8; w++) begin
        lines[w]  = line_addr(7, 52, 25'h6600 + w, slice_number);
        values[w] = random_line();
        issue_snoop(lines[w], values[w], '1, 4'd0);
      end
      issue_read(lines[2]);
      issue_read(lines[6]);
      drain("set wait setup");
      invalid_way = 5;
      issue_evict(lines[invalid_way]);
      drain("set wait, one way invalid");
      for (int w = 0; w < 8; w++) begin
        if (w != invalid_way && model.find_way(lines[w]) != w) begin
          fail($sformatf("set wait: model holds line %0d in way %0d", w, model.find_way(lines[w])));
        end
      end
      saved = model.plru[7][52];
      model.plru_touch(7, 52, invalid_way);
      plru_way = model.plru_victim(model.plru[7][52], 8'hFF);
      model.plru[7][52] = saved;

      line_x = line_addr(7, 52, 25'h6610, slice_number);
      line_y = line_addr(7, 52, 25'h6611, slice_number);
      data_x = random_line();
      data_y = random_line();
      issue_fill(line_x, data_x, 4'd0);
      issue_fill(line_y, data_y, 4'd0);
      drain("set wait, two fills");
      if (model.find_way(line_x) != invalid_way || model.find_way(line_y) != plru_way) begin
        fail($sformatf("set wait: model placed X in way %0d and Y in way %0d, expected %0d and %0d",
                       model.find_way(line_x), model.find_way(line_y), invalid_way, plru_way));
      end
      expect_victim(lines[plru_way], 1, values[plru_way], "set wait, FILL Y evicts the PLRU way");
      issue_read(line_x);
      issue_read(line_y);
      for (int w = 0; w < 8; w++) begin
        issue_read(lines[w]);
      end
      drain("set wait, reads");
      expect_line(line_x, ST_HIT, data_x, 4'd0, "set wait, FILL X in the invalid way");
      expect_line(line_y, ST_HIT, data_y, 4'd0, "set wait, FILL Y in the PLRU way");
      for (int w = 0; w < 8; w++) begin
        if (w == invalid_way || w == plru_way) begin
          expect_line(lines[w], ST_MISS, '0, 4'd0, $sformatf("set wait, line %0d gone", w));
        end else begin
          expect_line(lines[w], ST_HIT, values[w], 4'd0, $sformatf("set wait, line %0d kept", w));
        end
      end
    endtask

    // C11: READ hits back to back to one bank, then alternating between two.
    // Each line's first beat must follow the previous one's by two cycles.
    task read_rate_cases();
      bit [39:0] lines [2][16];

      for (int b = 0; b < 2; b++) begin
        for (int i = 0; i < 16; i++) begin
          lines[b][i] = line_addr(3 + b, 48 + i, 25'h6700 + 16 * b + i, slice_number);
          issue_fill(lines[b][i], random_line(), 4'd0);
        end
      end
      drain("read rate setup");

      for (int banks = 1; banks <= 2; banks++) begin
        burst_edges.delete();
        for (int n = 0; n < 32; n++) begin
          enqueue_full(OP_READ, lines[n % banks][(n / banks) % 16], '0, '0, 4'd0, 1'b0, 1'b1);
        end
        drain("read rate");
        if (burst_edges.size() != 32) begin
          fail($sformatf("READ hits to %0d banks: %0d of 32 responses seen", banks, burst_edges.size()));
        end
        for (int n = 1; n < burst_edges.size(); n++) begin
          if (burst_edges[n] - burst_edges[n - 1] != 2) begin
            fail($sformatf("READ hits to %0d banks: line %0d follows the previous one by %0d cycles, expected 2",
                           banks, n, burst_edges[n] - burst_edges[n - 1]));
          end
        end
      end
    endtask

    // ------------------------------------------------------------------------
    // Test: error correction, poison and injection
    // ------------------------------------------------------------------------
    task test_errors();
      bit [39:0]  addr;
      bit [511:0] data;
      bit [511:0] raw;
      bit [511:0] expect_data;
      bit [63:0]  mask;
      int         bank;
      int         word;
      int         set;
      int         way;
      bit [39:0]  set_lines [4];
      bit [511:0] line_values [4];
      bit [39:0]  other;

      clear_log();

      // Every one of the 72 stored bits, corrected and logged
      for (int position = 0; position < 72; position++) begin
        bank = position % 8;
        word = (position / 8 + position) % 8;
        set  = position % 64;
        addr = line_addr(bank, set, 25'h7000 + position, slice_number);
        data = random_line();
        inject(1'b0, 1'b0, bank, word, position, 0);
        issue_fill(addr, data, 4'd0);
        drain("single-bit injection, fill");
        if (position % 9 == 0) begin
          expect_injection_applied($sformatf("bit %0d", position));
        end
        issue_read(addr);
        drain("single-bit injection, read");
        expect_line(addr, ST_HIT, data, 4'd0, $sformatf("single-bit error at stored bit %0d", position));
        check_log($sformatf("single-bit error at stored bit %0d", position));
        clear_log();
      end
      check_counters("single-bit errors");

      // Bit numbers of 72 or more flip nothing, two equal bits flip once
      addr = line_addr(5, 63, 25'h7080, slice_number);
      data = random_line();
      inject(1'b0, 1'b1, 5, 2, 100, 72);
      issue_fill(addr, data, 4'd0);
      issue_read(addr);
      drain("injection beyond bit 71");
      expect_line(addr, ST_HIT, data, 4'd0, "injection beyond bit 71");
      expect_injection_applied("injection beyond bit 71");
      addr = line_addr(5, 62, 25'h7081, slice_number);
      inject(1'b0, 1'b1, 5, 5, 33, 33);
      issue_fill(addr, data, 4'd0);
      issue_read(addr);
      drain("double injection of one bit");
      expect_line(addr, ST_HIT, data, 4'd0, "double injection of one bit");
      check_log("double injection of one bit");
      clear_log();
      check_counters("injections that flip one bit or none");

      // Double-bit errors: poison, counted, logged, never scrubbed
      for (int k = 0; k < 3; k++) begin
        int bit0;
        int bit1;
        bank = 2 + k;
        word = 1 + 3 * k;
        bit0 = k == 0 ? 3 : (k == 1 ? 10 : 64);
        bit1 = k == 0 ? 40 : (k == 1 ? 66 : 71);
        addr = line_addr(bank, 30 + k, 25'h7100 + k, slice_number);
        data = random_line();
        inject(1'b0, 1'b1, bank, word, bit0, bit1);
        issue_fill(addr, data, 4'd0);
        drain("double-bit injection, fill");
        issue_read(addr);
        drain("double-bit injection, read");
        raw = data;
        if (bit0 < 64) begin
          raw[64 * word + bit0] = ~raw[64 * word + bit0];
        end
        if (bit1 < 64) begin
          raw[64 * word + bit1] = ~raw[64 * word + bit1];
        end
        expect_line(addr, ST_HIT, raw, 4'd1 << (word / 2), $sformatf("double-bit error %0d", k));
        check_log($sformatf("double-bit error %0d", k));
        clear_log();
        issue_read(addr);
        drain("double-bit injection, second read");
        expect_line(addr, ST_HIT, raw, 4'd1 << (word / 2), $sformatf("double-bit error %0d, read again", k));
      end
      check_counters("double-bit errors");

      // Partial write into the damaged chunk: poison kept
      addr = line_addr(1, 12, 25'h7200, slice_number);
      data = random_line();
      inject(1'b0, 1'b1, 1, 2, 5, 17);
      issue_fill(addr, data, 4'd0);
      raw              = data;
      raw[64 * 2 + 5]  = ~raw[64 * 2 + 5];
      raw[64 * 2 + 17] = ~raw[64 * 2 + 17];
      mask             = 64'h0000_0000_000F_0000;
      expect_data      = random_line();
      issue_write(addr, expect_data, mask, 4'd0);
      issue_read(addr);
      drain("partial write into a damaged chunk");
      expect_line(addr, ST_HIT, merge_bytes(raw, expect_data, mask), 4'b0010, "partial write into the damaged chunk");

      // Partial write into another chunk: the damaged chunk stays poisoned
      addr = line_addr(1, 13, 25'h7201, slice_number);
      data = random_line();
      inject(1'b0, 1'b1, 1, 6, 0, 63);
      issue_fill(addr, data, 4'd0);
      raw              = data;
      raw[64 * 6 + 0]  = ~raw[64 * 6 + 0];
      raw[64 * 6 + 63] = ~raw[64 * 6 + 63];
      mask             = 64'h0000_0000_0000_00F0;
      expect_data      = random_line();
      issue_write(addr, expect_data, mask, 4'd0);
      issue_read(addr);
      drain("partial write into another chunk");
      expect_line(addr, ST_HIT, merge_bytes(raw, expect_data, mask), 4'b1000,
                  "partial write beside the damaged chunk");

      // Whole-chunk write over the damaged chunk: poison cleared
      addr = line_addr(1, 14, 25'h7202, slice_number);
      data = random_line();
      inject(1'b0, 1'b1, 1, 4, 20, 30);
      issue_fill(addr, data, 4'd0);
      mask        = 64'h0000_FFFF_0000_0000;
      expect_data = random_line();
      issue_write(addr, expect_data, mask, 4'd0);
      issue_read(addr);
      drain("whole-chunk write over the damaged chunk");
      expect_line(addr, ST_HIT, merge_bytes(data, expect_data, mask), 4'b0000, "whole-chunk write clears poison");

      // Incoming poison only where the write has mask bits
      addr = line_addr(6, 15, 25'h7300, slice_number);
      data = random_line();
      issue_fill(addr, data, 4'd0);
      mask        = 64'h0000_0000_0000_000F;
      expect_data = random_line();
      issue_write(addr, expect_data, mask, 4'b0100);
      issue_read(addr);
      drain("poison bit of a chunk with no mask bits");
      data = merge_bytes(data, expect_data, mask);
      expect_line(addr, ST_HIT, data, 4'b0000, "poison bit of a chunk with no mask bits");
      mask        = 64'h0000_0000_00F0_0000;
      expect_data = random_line();
      issue_write(addr, expect_data, mask, 4'b0010);
      issue_read(addr);
      drain("poison bit of a partly written chunk");
      data = merge_bytes(data, expect_data, mask);
      expect_line(addr, ST_HIT, data, 4'b0010, "poison bit of a partly written chunk");
      mask        = 64'hFFFF_0000_0000_0000;
      expect_data = random_line();
      issue_write(addr, expect_data, mask, 4'b1000);
      issue_read(addr);
      drain("poison bit of a whole chunk");
      data = merge_bytes(data, expect_data, mask);
      expect_line(addr, ST_HIT, data, 4'b1010, "poison bit of a whole chunk");

      // Poisoned victims decode as uncorrectable in memory, and fill back poisoned
      other      = addr;
      other[5:0] = 6'h3F;
      issue_evict(other);
      drain("poisoned victim");
      expect_victim(other, 1, data, "poisoned victim");
      mesh_fill(addr, 15);
      drain("poisoned line from memory");
      issue_read(addr);
      drain("poisoned line from memory, read");
      expect_line(addr, ST_HIT, data, 4'b1010, "poisoned line filled from memory");

      addr = line_addr(0, 16, 25'h7400, slice_number);
      data = random_line();
      inject(1'b0, 1'b1, 0, 3, 8, 9);
      issue_fill(addr, data, 4'd0);
      issue_write(addr, random_line(), 64'h0000_0000_0000_0001, 4'd0);
      issue_evict(addr);
      drain("double-bit error leaves as poison");
      if (mesh.poisoned_words_checked == 0) begin
        fail("no poisoned victim word reached the memory decoder");
      end
      check_counters("poison");

      // Tag parity: READ never repairs, the next tag write does
      bank = 3;
      set  = 9;
      for (int w = 0; w < 4; w++) begin
        set_lines[w]   = line_addr(bank, set, 25'h7500 + w, slice_number);
        line_values[w] = random_line();
        if (w == 3) begin
          drain("tag parity setup");
          inject(1'b1, 1'b0, bank, 0, 0, 0);
        end
        issue_fill(set_lines[w], line_values[w], 4'd0);
      end
      drain("tag parity injection");
      expect_injection_applied("tag parity");
      clear_log();
      issue_read(set_lines[3]);
      issue_read(line_addr(bank, 20, 25'h7600, slice_number));
      drain("tag parity, read");
      expect_line(set_lines[3], ST_MISS, '0, 4'd0, "line with bad tag parity");
      check_log("tag parity, read");
      issue_read(set_lines[3]);
      drain("tag parity, second read");
      expect_line(set_lines[3], ST_MISS, '0, 4'd0, "line with bad tag parity, read again");
      check_counters("tag parity, two reads");

      // Operations that write no tag word leave the failed way to be counted again
      issue_write(line_addr(bank, set, 25'h7700, slice_number), random_line(), '1, 4'd0);
      issue_snoop(line_addr(bank, set, 25'h7701, slice_number), random_line(), 64'hFF, 4'd0);
      issue_fill(set_lines[0], random_line(), 4'd0);
      issue_evict(line_addr(bank, set, 25'h7702, slice_number));
      drain("tag parity, operations without a tag write");
      check_counters("tag parity, WRITE miss, partial SNOOP miss, FILL hit and EVICT miss");
      data = random_line();
      issue_fill(set_lines[3], data, 4'd0);
      drain("tag parity, fill");
      way = model.find_way(set_lines[3]);
      if (way != 3) begin
        fail($sformatf("tag parity: model refilled into way %0d, expected the failed way 3", way));
      end
      for (int w = 0; w < 4; w++) begin
        issue_read(set_lines[w]);
      end
      drain("tag parity, reads after fill");
      for (int w = 0; w < 3; w++) begin
        expect_line(set_lines[w], ST_HIT, line_values[w], 4'd0, $sformatf("tag parity, way %0d kept", w));
      end
      expect_line(set_lines[3], ST_HIT, data, 4'd0, "tag parity, refilled line");
      check_counters("tag parity");

      // Interrupt line
      csr_write(REG_IRQ_ENABLE, 32'h7, 4'hF);
      wait_cycles(8);
      if (vif.axi_irq !== 1'b1) begin
        fail("axi_irq low with CE, UE and TAG status enabled");
      end
      csr_write(REG_IRQ_STATUS, 32'h7, 4'hF);
      model.irq_status = model.irq_status & 4'b1000;
      wait_cycles(8);
      if (vif.axi_irq !== 1'b0) begin
        fail("axi_irq high after IRQ_STATUS was cleared");
      end
      csr_expect(REG_IRQ_STATUS, 32'd0, 32'h7, "IRQ_STATUS after clear");

      // Counters clear on any write
      clear_counters();
      check_counters("counters cleared");

      // Tag error and bad word in one operation
      tag_and_word_case(1, 19, 1'b0, 1'b0, 2, 5, 0);
      tag_and_word_case(4, 19, 1'b0, 1'b1, 3, 5, 40);
      tag_and_word_case(6, 19, 1'b1, 1'b0, 0, 66, 0);
      tag_and_word_case(2, 19, 1'b1, 1'b1, 1, 3, 64);
      tag_and_word_case(1, 20, 1'b0, 1'b0, 5, 5, 0);
      tag_and_word_case(7, 19, 1'b1, 1'b1, 7, 10, 70);

      // Every check bit of every word in every bank, one injection each. The
      // set is scrambled per bank, so each bank logs all 64 sets from both
      // beats.
      clear_log();
      for (int n = 0; n < 512; n++) begin
        int check_bit;
        bank      = n % 8;
        word      = (n / 8) % 8;
        check_bit = n / 64;
        set       = ((8 * word + check_bit) * 37 + 11 * bank) % 64;
        addr      = line_addr(bank, set, 25'h7800 + n, slice_number);
        data      = random_line();
        inject(1'b0, 1'b0, bank, word, 64 + check_bit, 0);
        issue_fill(addr, data, 4'd0);
        issue_read(addr);
        drain("check-bit injection");
        expect_injection_applied($sformatf("check bit %0d, bank %0d word %0d", check_bit, bank, word));
        expect_line(addr, ST_HIT, data, 4'd0,
                    $sformatf("check bit %0d error, bank %0d set %0d word %0d", check_bit, bank, set, word));
        check_log($sformatf("check bit %0d error, bank %0d set %0d word %0d", check_bit, bank, set, word));
        clear_log();
      end
      check_counters("check-bit errors");
    endtask

    // ------------------------------------------------------------------------
    // Errors of one operation, Irvine-LLC ports and registers, section 5.1
    // ------------------------------------------------------------------------
    // Line X takes way 0 and line Y way 1 of an empty set. X gets a bad word
    // from a partial WRITE and Y a bad tag entry from a WRITE. The lookup of a
    // READ or EVICT of X then fails on way 1 and its read decodes the bad
    // word, so the tag error is logged and the word sets overflow, whichever
    // beat carries it.
    task tag_and_word_case(int bank, int set, bit evict, bit double_bit, int word, int bit0, int bit1);
      bit [39:0]  line_x;
      bit [39:0]  line_y;
      bit [511:0] data;
      bit [511:0] write_data;
      bit [63:0]  mask;
      bit [3:0]   poison;
      string      operation;
      string      error;
      string      what;

      operation = evict ? "EVICT" : "READ";
      error     = double_bit ? "double-bit" : "single-bit";
      what      = $sformatf("%s X with a bad tag entry in way 1 and a %s error in word %0d, bank %0d set %0d",
                            operation, error, word, bank, set);
      line_x    = line_addr(bank, set, 25'h123, slice_number);
      line_y    = line_addr(bank, set, 25'h457, slice_number);

      // Both lines allocated
      data = random_line();
      issue_fill(line_x, data, 4'd0);
      issue_fill(line_y, random_line(), 4'd0);
      drain({what, ", fills"});
      expect_line(line_x, ST_DONE, '0, 4'd0, {what, ", FILL X"});
      expect_line(line_y, ST_DONE, '0, 4'd0, {what, ", FILL Y"});
      if (model.find_way(line_x) != 0 || model.find_way(line_y) != 1) begin
        fail($sformatf("%s: model placed X in way %0d and Y in way %0d, expected 0 and 1", what,
                       model.find_way(line_x), model.find_way(line_y)));
      end

      // Bad word in X
      inject(1'b0, double_bit, bank, word, bit0, bit1);
      mask       = 64'h0000_00F0_0000_0F00;
      write_data = random_line();
      issue_write(line_x, write_data, mask, 4'd0);
      drain({what, ", WRITE X"});
      expect_injection_applied({what, ", WRITE X"});
      expect_line(line_x, ST_DONE, '0, 4'd0, {what, ", WRITE X"});
      data = merge_bytes(data, write_data, mask);

      // Bad tag entry of Y
      inject(1'b1, 1'b0, bank, 0, 0, 0);
      issue_write(line_y, random_line(), '1, 4'd0);
      drain({what, ", WRITE Y"});
      expect_injection_applied({what, ", WRITE Y"});
      expect_line(line_y, ST_DONE, '0, 4'd0, {what, ", WRITE Y"});

      clear_counters();
      clear_log();
      if (evict) begin
        issue_evict(line_x);
      end else begin
        issue_read(line_x);
      end
      drain(what);

      poison = 4'd0;
      if (double_bit) begin
        if (bit0 < 64) begin
          data[64 * word + bit0] = ~data[64 * word + bit0];
        end
        if (bit1 < 64) begin
          data[64 * word + bit1] = ~data[64 * word + bit1];
        end
        poison = 4'd1 << (word / 2);
      end
      if (evict) begin
        expect_victim(line_x, 1, data, what);
      end else begin
        expect_line(line_x, ST_HIT, data, poison, what);
      end

      // The model must hold two errors, the tag error logged
      if (model.log_events != 2 || model.log_type != LOG_TAG || model.log_way != 1) begin
        fail($sformatf("%s: model logged %0d errors, type %0d way %0d, expected 2, TAG, way 1", what,
                       model.log_events, model.log_type, model.log_way));
      end
      check_log(what);
      check_counters(what);

      // A READ leaves the bad tag entry, which would count in later tests, so
      // X is evicted and its tag-word write clears way 1
      if (!evict) begin
        issue_evict(line_x);
        drain({what, ", EVICT X"});
      end
    endtask

    // ------------------------------------------------------------------------
    // Test: core reset alone
    // ------------------------------------------------------------------------
    // Every line that random traffic can use, read once. After a core reset
    // the model expects each to miss, so no operation that was in flight at
    // the reset may have left a line behind.
    task read_pool_lines(string where);
      for (int b = 0; b < 8; b++) begin
        for (int i = 0; i < 3; i++) begin
          for (int t = 0; t < 11; t++) begin
            wait_queue(8);
            issue_read(line_addr(b, pool_sets[b][i], pool_tags[t], slice_number));
          end
        end
      end
      drain(where);
    endtask

    // Three rounds of a core reset in mid-traffic, each with a request held
    // from the reset and accepted in the first ready cycle: a READ, then a
    // full-mask SNOOP and a FILL in a bank of the top row. The SNOOP and the
    // FILL are the first lines those banks write after the reset, while
    // their write-bus registers still hold nothing of their own.
    task test_core_reset();
      bit [39:0]  addr;
      bit [31:0]  status;
      bit [1:0]   resp;
      bit         ok;
      bit [39:0]  first_line;
      bit [511:0] first_data;
      bit [3:0]   first_poison;
      bit [39:0]  other_line;
      bit [511:0] data;
      bit [63:0]  mask;
      int         answered;

      // Every set of every bank reads invalid after the sweep
      for (int b = 0; b < 8; b++) begin
        for (int s = 0; s < 64; s++) begin
          issue_read(line_addr(b, s, random_below(1 << 25), slice_number));
        end
      end
      drain("reads after the sweep");
      for (int b = 0; b < 8; b++) begin
        for (int s = 0; s < 64; s += 9) begin
          issue_fill(line_addr(b, s, 25'h8000 + s, slice_number), random_line(), 4'd0);
        end
      end
      drain("fills after the sweep");
      check_counters("after the sweep");

      // Control state that the reset must clear
      enqueue(3'd6, line_addr(0, 0, 0, slice_number), '0, '0, 4'd0);
      drain("reserved opcode");
      set_way_disable(3, 8'h0F);
      csr_write(REG_IRQ_ENABLE, 32'h8, 4'hF);
      check_counters("before the core reset");

      for (int round = 0; round < 3; round++) begin

        // The last round keeps the traffic in rows 2 and 3, whose lines pass
        // the mid-spine stage
        fork
          random_traffic(100000, round == 2 ? 8'hF0 : 8'hFF);
        join_none
        wait_cycles(round == 0 ? 250 : (round == 1 ? 333 : 301));
        stop_random_traffic();
        $display("core reset %0d with %0d requests queued, %0d answers and %0d victims open", round,
                 request_queue.size(), expected.size(), expected_victims.size());
        if (expected.size() == 0) begin
          fail("core reset test: no traffic in flight at the reset");
        end

        // The STATUS read waits, with its ready low, until the sweep ends.
        // The last round holds rst_n low for four cycles, the shortest reset
        // allowed, and starts the read in the cycle after the reset ends.
        assert_core_reset();
        if (round < 2) begin
          wait_cycles(8);
          fork
            begin
              axi.read(REG_STATUS, status, resp, ok);
            end
          join_none
          wait_cycles(4 + 5 * round);
        end else begin
          wait_cycles(4);
        end

        // The first request is accepted in the first ready cycle, and the
        // mesh stop grants its read and victim credits a few cycles after
        // that handshake. A line can be queued only once the mesh stop is
        // out of reset.
        mesh.first_grant_delay = 3 + 4 * round;
        first_line             = line_addr(round == 1 ? 6 : 7, 63, 25'h1234, slice_number);
        first_data             = random_line();
        first_poison           = round == 1 ? 4'b0010 : 4'b1001;
        release_core_reset();
        if (round == 2) begin
          fork
            begin
              axi.read(REG_STATUS, status, resp, ok);
            end
          join_none
        end
        if (round == 0) begin
          issue_read(first_line);
        end else begin
          wait_cycles(2);
          if (round == 1) begin
            issue_snoop(first_line, first_data, '1, first_poison);
          end else begin
            issue_fill(first_line, first_data, first_poison);
          end
        end
        wait_ready("core reset");
        $display("core reset %0d: rst_n low for %0d cycles, req_ready first high at edge %0d after it rose", round,
                 core_rise - core_fall, first_ready_edge - core_rise);
        wait_cycles(2);
        if (first_accept_edge != first_ready_edge) begin
          fail($sformatf("request held from reset accepted at edge %0d, req_ready first high at edge %0d",
                         first_accept_edge, first_ready_edge));
        end
        wait_cycles(6);
        check_initial_credits("core reset");
        while (axi.busy) begin
          @(negedge vif.clk);
        end
        if (!ok || status[0] !== 1'b1) begin
          fail($sformatf("STATUS read across the core reset: ok %0d, value 0x%08h", ok, status));
        end
        drain("first request after the core reset");
        if (mesh.ready_cycles_before_grant != 1) begin
          fail($sformatf("%0d cycles with req_ready high before the first read credit, expected only the handshake",
                         mesh.ready_cycles_before_grant));
        end
        mesh.first_grant_delay = 0;
        if (round == 0) begin
          expect_line(first_line, ST_MISS, '0, 4'd0, "first request after the core reset");
        end else begin
          expect_line(first_line, ST_DONE, '0, 4'd0, "first request after the core reset");
          issue_read(first_line);
          drain("first request after the core reset, read");
          expect_line(first_line, ST_HIT, first_data, first_poison,
                      $sformatf("%s in the first ready cycle, read", round == 1 ? "SNOOP" : "FILL"));
        end

        // WRITE hits in the same bank right behind other writers: each must
        // write its own merged beats, not those of the writer before it
        if (round == 2) begin
          other_line = line_addr(7, 62, 25'h1235, slice_number);
          data       = random_line();
          issue_fill(other_line, data, 4'd0);
          data = random_line();
          mask = 64'h00FF_F0F0_0000_FFFF;
          issue_write(first_line, data, mask, 4'd0);
          first_data   = merge_bytes(first_data, data, mask);
          first_poison = 4'b1000;
          data       = random_line();
          issue_write(other_line, data, '1, 4'b0100);
          issue_read(first_line);
          drain("write hits behind other writers");
          expect_line(first_line, ST_HIT, first_data, first_poison, "partial WRITE hit behind a FILL, read");
          issue_read(other_line);
          drain("write hits behind other writers, read");
          expect_line(other_line, ST_HIT, data, 4'b0100, "whole-line WRITE hit behind a WRITE, read");
        end

        // No read credit survives the reset on either side
        count_read_credits(24, answered);
        if (answered != 20) begin
          fail($sformatf("after a core reset in mid-traffic the slice used %0d read credits, granted 20", answered));
        end
        check_counters("after the core reset");
        check_way_disables("after the core reset");
        csr_expect(REG_IRQ_ENABLE, 32'd0, 32'hFFFF_FFFF, "IRQ_ENABLE after the core reset");
        if (vif.axi_irq !== 1'b0) begin
          fail("axi_irq high after the core reset cleared IRQ_ENABLE");
        end
        csr_expect(REG_STATUS, 32'd1, 32'd1, "STATUS after the core reset");
        read_pool_lines("lines of the traffic before the core reset");

        gap_percent = 10;
        gap_max     = 4;
        random_traffic(250, 8'hFF);
        drain("traffic after the core reset");
        check_counters("traffic after the core reset");
      end
    endtask

    // ------------------------------------------------------------------------
    // Test: AXI4-Lite reset alone
    // ------------------------------------------------------------------------
    task test_axi_reset();
      bit [31:0] old_value;
      bit [31:0] new_value;
      bit [31:0] seen;
      bit [1:0]  resp;
      bit        ok;
      bit        write_ok;
      bit [1:0]  write_resp;
      bit        landed;

      // Counters and registers that the AXI reset must keep
      enqueue(3'd5, line_addr(0, 1, 0, slice_number), '0, '0, 4'd0);
      enqueue(3'd7, line_addr(1, 1, 0, slice_number), '0, '0, 4'd0);
      drain("reserved opcodes");
      csr_write(REG_IRQ_ENABLE, 32'h9, 4'hF);
      set_way_disable(4, 8'h81);
      set_way_disable(6, 8'h3C);

      // Banks 4 to 7 are held while their register may change
      bank_hold   = 8'hF0;
      gap_percent = 10;
      gap_max     = 3;
      fork
        random_traffic(100000, 8'h0F);
      join_none

      old_value = {model.way_disable[7], model.way_disable[6], model.way_disable[5], model.way_disable[4]};
      for (int k = 0; k < 8; k++) begin
        new_value       = random64();
        new_value       = new_value & 32'h7F7F_7F7F;
        axi.data_delay  = (k % 2 == 1) ? 3 : 0;
        axi.ready_delay = (k % 4 == 2) ? 4 : 0;
        fork
          begin
            axi.write(REG_WAY_DISABLE1, new_value, 4'hF, write_resp, write_ok);
          end
        join_none
        wait_cycles(1 + 2 * k);
        @(negedge vif.clk);
        drive_rst_axi_n = 1'b0;
        wait_cycles(16 + k);
        while (axi.busy) begin
          @(negedge vif.clk);
        end
        drive_rst_axi_n = 1'b1;

        // The write takes effect only when both AW and W were taken before
        // the reset fell; the first access comes in the first clk_axi cycle
        // after the reset
        landed = axi.address_taken >= 0.0 && axi.address_taken < axi_fall_time &&
                 axi.data_taken >= 0.0 && axi.data_taken < axi_fall_time;
        axi.read(REG_WAY_DISABLE1, seen, resp, ok);
        if (!ok || resp != 2'b00) begin
          fail($sformatf("AXI reset %0d: first read after it did not complete (ok %0d, resp %0d)", k, ok, resp));
        end else if (seen !== (landed ? new_value : old_value)) begin
          fail($sformatf("AXI reset %0d: WAY_DISABLE1 reads 0x%08h, expected the %s value 0x%08h", k, seen,
                         landed ? "new" : "old", landed ? new_value : old_value));
        end else if (landed) begin
          $display("AXI reset %0d: AW and W taken before the reset, the write took effect", k);
        end else begin
          $display("AXI reset %0d: AW %0d, W %0d taken before the reset, the write had no effect", k,
                   axi.address_taken >= 0.0 && axi.address_taken < axi_fall_time,
                   axi.data_taken >= 0.0 && axi.data_taken < axi_fall_time);
        end
        model.way_disable[4] = seen[7:0];
        model.way_disable[5] = seen[15:8];
        model.way_disable[6] = seen[23:16];
        model.way_disable[7] = seen[31:24];
        old_value            = seen;
      end

      axi.data_delay  = 0;
      axi.ready_delay = 0;

      // An AXI reset during a read
      fork
        begin
          axi.read(REG_REQ_ERR_COUNT, seen, resp, ok);
        end
      join_none
      wait_cycles(3);
      @(negedge vif.clk);
      drive_rst_axi_n = 1'b0;
      wait_cycles(14);
      while (axi.busy) begin
        @(negedge vif.clk);
      end
      drive_rst_axi_n = 1'b1;
      csr_expect(REG_IRQ_ENABLE, 32'h9, 32'hF, "IRQ_ENABLE kept over the AXI reset");
      stop_random_traffic();
      drain("traffic across the AXI resets");
      bank_hold = 8'd0;
      check_way_disables("after the AXI resets");
      check_counters("after the AXI resets");

      random_traffic(200, 8'hFF);
      drain("traffic on every bank");
      check_counters("end of the AXI reset test");
    endtask

    // ------------------------------------------------------------------------
    // Test: way disables
    // ------------------------------------------------------------------------
    task test_way_disable();
      bit [39:0]  addr;
      bit [39:0]  lines [6];
      bit [511:0] values [6];
      bit [511:0] data;
      bit [31:0]  read_value;
      bit [1:0]   resp;
      bit         ok;

      // Identification registers, reserved bits and address bits [1:0]
      csr_expect(REG_CONFIG, CONFIG_VALUE, 32'hFFFF_FFFF, "CONFIG");
      csr_expect(REG_CONFIG + 12'd3, CONFIG_VALUE, 32'hFFFF_FFFF, "CONFIG with address bits [1:0] set");
      csr_write(REG_CONFIG, 32'h1234_5678, 4'hF);
      csr_expect(REG_CONFIG, CONFIG_VALUE, 32'hFFFF_FFFF, "CONFIG after a write");
      csr_expect(REG_STATUS, 32'd1, 32'hFFFF_FFFF, "STATUS");
      csr_write(REG_IRQ_ENABLE, 32'hFFFF_FFF0, 4'hF);
      csr_expect(REG_IRQ_ENABLE, 32'd0, 32'hFFFF_FFFF, "IRQ_ENABLE reserved bits");
      csr_write(REG_INJECT, 32'hFFFF_FFFE, 4'hF);
      csr_expect(REG_INJECT, 32'h7F7F_0776, 32'hFFFF_FFFF, "INJECT fields");
      csr_write(REG_INJECT, 32'hFFFF_0000, 4'h3);
      csr_expect(REG_INJECT, 32'h7F7F_0000, 32'hFFFF_FFFF, "INJECT with two bytes strobed");
      csr_write(REG_INJECT, 32'd0, 4'hF);
      csr_write(REG_ERR_LOG1, 32'hFFFF_FFFF, 4'hF);
      csr_expect(REG_ERR_LOG1, 32'd0, 32'hFFFF_FFFF, "ERR_LOG1 after a write");
      axi.read(12'h018, read_value, resp, ok);
      if (!ok || resp != 2'b10 || read_value != 32'd0) begin
        fail($sformatf("read of the unmapped 0x018: ok %0d resp %0d data 0x%08h, expected SLVERR and 0", ok, resp,
                       read_value));
      end
      axi.read(12'h0FC, read_value, resp, ok);
      if (!ok || resp != 2'b10 || read_value != 32'd0) begin
        fail($sformatf("unmapped read: ok %0d resp %0d data 0x%08h, expected SLVERR and 0", ok, resp, read_value));
      end
      axi.write(12'h0F8, 32'hFFFF_FFFF, 4'hF, resp, ok);
      if (!ok || resp != 2'b10) begin
        fail($sformatf("unmapped write: ok %0d resp %0d, expected SLVERR", ok, resp));
      end

      // Lines cached before bank 5 loses all its ways
      for (int i = 0; i < 4; i++) begin
        lines[i]  = line_addr(5, 7, 25'h9000 + i, slice_number);
        values[i] = random_line();
        issue_fill(lines[i], values[i], 4'd0);
      end
      drain("bank 5 lines");
      gap_percent = 10;
      gap_max     = 3;
      fork
        random_traffic(100000, 8'hDF);
      join_none
      set_way_disable(5, 8'hFF);

      // Disabled ways still hit
      bank_hold[5] = 1'b1;
      issue_read(lines[0]);
      data = random_line();
      issue_write(lines[1], data, 64'h0000_0000_FFFF_0000, 4'd0);
      values[1] = merge_bytes(values[1], data, 64'h0000_0000_FFFF_0000);
      issue_read(lines[1]);
      wait_bank_idle(5);
      expect_line(lines[0], ST_HIT, values[0], 4'd0, "line in a disabled way");
      expect_line(lines[1], ST_HIT, values[1], 4'd0, "write into a disabled way");

      // No way to allocate: FILL answers ERR, a full SNOOP goes to memory
      addr = line_addr(5, 7, 25'h9100, slice_number ^ 6'h0C);
      issue_fill(addr, random_line(), 4'd0);
      wait_bank_idle(5);
      expect_line(addr, ST_ERR, '0, 4'd0, "fill with every way disabled");
      data = random_line();
      issue_snoop(addr, data, '1, 4'b0100);
      wait_bank_idle(5);
      expect_line(addr, ST_DONE, '0, 4'd0, "snoop miss with every way disabled");
      expect_victim(addr, 1, data, "snoop miss with every way disabled");
      issue_snoop(addr, random_line(), 64'h0000_0000_0000_FFFF, 4'd0);
      issue_read(addr);
      wait_bank_idle(5);
      expect_line(addr, ST_MISS, '0, 4'd0, "no line allocated with every way disabled");
      issue_evict(lines[1]);
      issue_read(lines[1]);
      wait_bank_idle(5);
      expect_victim(lines[1], 1, values[1], "evict from a disabled way");
      expect_line(lines[1], ST_MISS, '0, 4'd0, "evicted from a disabled way");
      bank_hold[5] = 1'b0;
      set_way_disable(5, 8'h00);

      // Half the ways of bank 2 disabled: allocation and PLRU use the rest
      set_way_disable(2, 8'h0F);
      bank_hold[2] = 1'b1;
      for (int i = 0; i < 6; i++) begin
        lines[i]  = line_addr(2, 44, 25'h9200 + i, slice_number);
        values[i] = random_line();
        issue_snoop(lines[i], values[i], '1, 4'd0);
      end
      for (int i = 0; i < 6; i++) begin
        issue_read(lines[i]);
      end
      wait_bank_idle(2);
      for (int i = 0; i < 6; i++) begin
        if (model.find_way(lines[i]) >= 0 && model.find_way(lines[i]) < 4) begin
          fail($sformatf("model allocated a disabled way for line %0d", i));
        end
      end
      bank_hold[2] = 1'b0;
      set_way_disable(2, 8'b1010_0101);
      set_way_disable(2, 8'b0111_1111);
      set_way_disable(7, 8'b1111_1110);
      set_way_disable(0, 8'b0101_0101);

      // Reserved opcodes answer ERR and take no data
      stop_random_traffic();
      drain("way disable changes");
      enqueue(3'd5, line_addr(1, 2, 3, slice_number), '0, '0, 4'd0);
      data = random_line();
      addr = line_addr(1, 2, 25'h9300, slice_number);
      issue_fill(addr, data, 4'd0);
      enqueue(3'd6, line_addr(1, 2, 3, slice_number), '0, '0, 4'd0);
      enqueue(3'd7, line_addr(1, 2, 3, slice_number), '0, '0, 4'd0);
      issue_read(addr);
      drain("reserved opcodes");
      expect_line(addr, ST_HIT, data, 4'd0, "data after reserved opcodes");

      csr_write(REG_IRQ_ENABLE, 32'h8, 4'hF);
      wait_cycles(8);
      if (vif.axi_irq !== 1'b1) begin
        fail("axi_irq low with REQ_ERR status enabled");
      end

      // IRQ_STATUS bits clear only where their byte is strobed
      csr_write(REG_IRQ_STATUS, 32'hF, 4'h0);
      csr_expect(REG_IRQ_STATUS, 32'(model.irq_status), 32'hFFFF_FFFF, "IRQ_STATUS after an unstrobed clear");
      csr_write(REG_IRQ_STATUS, 32'h8, 4'h1);
      model.irq_status[IRQ_REQ_ERR] = 1'b0;
      csr_expect(REG_IRQ_STATUS, 32'(model.irq_status), 32'hFFFF_FFFF, "IRQ_STATUS after a strobed clear");
      wait_cycles(8);
      if (vif.axi_irq !== 1'b0) begin
        fail("axi_irq high after its enabled status bit was cleared");
      end
      check_way_disables("way disable test");
      check_counters("way disable test");

      random_traffic(300, 8'hFF);
      drain("traffic with ways disabled");
      check_counters("end of the way disable test");

      plru_walk();
      plru_rows();
      check_way_disables("PLRU tests");
      check_counters("PLRU tests");
    endtask

    // ------------------------------------------------------------------------
    // PLRU victim choice
    // ------------------------------------------------------------------------
    function bit [39:0] way_line(int bank, int set, int way);
      bit [31:0] entry;
      entry = model.tag_entry[bank][set][way];
      return line_addr(bank, set, entry[24:0], slice_number);
    endfunction

    // Long directed sequences are queued a few requests ahead
    task wait_queue(int limit);
      while (request_queue.size() > limit) begin
        @(negedge vif.clk);
      end
    endtask

    // Evicts what the model holds in the set; the model must be up to date
    function void empty_set(int bank, int set);
      for (int w = 0; w < 8; w++) begin
        if (model.tag_entry[bank][set][w][25] && model.parity_good(model.tag_entry[bank][set][w])) begin
          issue_evict(way_line(bank, set, w));
        end
      end
    endfunction

    // Both way-disable registers at once, with every bank idle
    task write_way_disables(bit [7:0] values [8]);
      drain("before a way-disable write");
      csr_write(REG_WAY_DISABLE0, {values[3], values[2], values[1], values[0]}, 4'hF);
      csr_write(REG_WAY_DISABLE1, {values[7], values[6], values[5], values[4]}, 4'hF);
      for (int b = 0; b < 8; b++) begin
        model.way_disable[b] = values[b];
      end
    endtask

    // Every bank walks to a target way: its sibling, the other pair of its
    // half and the other half are read, so every node on the path points
    // at it. The target is then left enabled, or its way, pair or half is
    // disabled, which takes each node both ways with and without the
    // override. Every way holds a dirty line, so each choice shows on the
    // victim channel.
    task plru_walk();
      bit [7:0]  disables [8];
      bit [39:0] placed   [8];
      int        target;
      int        serial;
      int        set;
      int        way;
      bit        aimed;

      set    = 61;
      serial = 0;
      for (int b = 0; b < 8; b++) begin
        disables[b] = 8'd0;
      end
      write_way_disables(disables);
      for (int b = 0; b < 8; b++) begin
        empty_set(b, set);
      end
      drain("PLRU walk, set emptied");
      for (int b = 0; b < 8; b++) begin
        for (int w = 0; w < 8; w++) begin
          issue_snoop(line_addr(b, set, 25'h0C000 + serial, slice_number), random_line(), '1, 4'd0);
          serial++;
        end
      end
      drain("PLRU walk, set filled");

      for (int step = 0; step < 32; step++) begin
        for (int b = 0; b < 8; b++) begin
          target = (step / 4 + 3 * b) % 8;
          case (step % 4)
            0:       disables[b] = 8'd0;
            1:       disables[b] = 8'd1 << target;
            2:       disables[b] = 8'h03 << (target & 6);
            default: disables[b] = 8'h0F << (target & 4);
          endcase
        end
        write_way_disables(disables);
        for (int b = 0; b < 8; b++) begin
          target = (step / 4 + 3 * b) % 8;
          issue_read(way_line(b, set, target ^ 1));
          issue_read(way_line(b, set, target ^ 2));
          issue_read(way_line(b, set, target ^ 4));
          placed[b] = line_addr(b, set, 25'h0C000 + serial, slice_number);
          issue_snoop(placed[b], random_line(), '1, 4'd0);
          serial++;
        end
        drain("PLRU walk");

        // The model must have taken the way, pair or half that the step aims at
        for (int b = 0; b < 8; b++) begin
          target = (step / 4 + 3 * b) % 8;
          way    = model.find_way(placed[b]);
          case (step % 4)
            0:       aimed = way == target;
            1:       aimed = way == (target ^ 1);
            2:       aimed = way >= 0 && (way / 2) == ((target / 2) ^ 1);
            default: aimed = way >= 0 && (way / 4) != (target / 4);
          endcase
          if (!aimed) begin
            fail($sformatf("PLRU walk step %0d: model placed bank %0d's line in way %0d, aimed at way %0d", step, b,
                           way, target));
          end
        end
      end
    endtask

    // Every set of every bank keeps its own PLRU row. Only the pair of ways
    // 2k and 2k+1 (k = bank mod 4) is enabled, so one node picks each
    // victim. The lower way holds a clean line and the upper a dirty one, so
    // either choice shows. Just before each allocation, a READ in another
    // set of the bank touches the way that the allocation must take, in a
    // set whose own victim is that way too. A row that also takes the other
    // set's update, or the result of its lookup, then picks the wrong way.
    task plru_rows();
      bit [7:0]  disables [8];
      bit [24:0] tags     [8][64][2];
      bit        upper    [8][64];
      int        serial;
      int        other;
      int        way;

      for (int s = 0; s < 64; s++) begin
        wait_queue(16);
        for (int b = 0; b < 8; b++) begin
          empty_set(b, s);
        end
      end
      for (int b = 0; b < 8; b++) begin
        disables[b] = 8'd0;
      end
      write_way_disables(disables);
      for (int b = 0; b < 8; b++) begin
        disables[b] = ~(8'h03 << (2 * (b % 4)));
      end
      write_way_disables(disables);

      // Lower way clean, upper way dirty; the upper way was touched last.
      // The upper line trails by one set, so that it does not wait for the
      // tag write of the lower one.
      serial = 0;
      for (int s = 0; s <= 64; s++) begin
        wait_queue(16);
        for (int b = 0; b < 8; b++) begin
          if (s < 64) begin
            tags[b][s][0] = 25'h0D000 + serial;
            tags[b][s][1] = 25'h0D001 + serial;
            serial += 2;
            issue_fill(line_addr(b, s, tags[b][s][0], slice_number), random_line(), 4'd0);
            upper[b][s] = 1'b0;
          end
          if (s > 0) begin
            issue_snoop(line_addr(b, s - 1, tags[b][s - 1][1], slice_number), random_line(), '1, 4'd0);
          end
        end
      end

      // Some sets read their lower line, which points them at the upper way
      for (int s = 0; s < 64; s++) begin
        wait_queue(16);
        for (int b = 0; b < 8; b++) begin
          if (random_below(2) == 1) begin
            issue_read(line_addr(b, s, tags[b][s][0], slice_number));
            upper[b][s] = 1'b1;
          end
        end
      end
      drain("PLRU rows, sets filled");

      for (int s = 0; s < 64; s++) begin
        wait_queue(16);
        for (int b = 0; b < 8; b++) begin
          way   = upper[b][s];
          other = (s + 63) % 64;
          for (int d = 63; d > 0; d--) begin
            if (upper[b][(s + d) % 64] == way) begin
              other = (s + d) % 64;
              break;
            end
          end
          issue_read(line_addr(b, other, tags[b][other][way], slice_number));
          upper[b][other] = (way == 0);
          if (s % 2 == 0) begin
            issue_snoop(line_addr(b, s, 25'h0D000 + serial, slice_number), random_line(), '1, 4'd0);
          end else begin
            issue_fill(line_addr(b, s, 25'h0D000 + serial, slice_number), random_line(), 4'd0);
          end
          tags[b][s][way] = 25'h0D000 + serial;
          upper[b][s]     = (way == 0);
          serial++;
        end
      end
      drain("PLRU rows");

      // The bench's own view of each choice must agree with the model's
      for (int b = 0; b < 8; b++) begin
        for (int s = 0; s < 64; s++) begin
          for (int w = 0; w < 2; w++) begin
            if (model.find_way(line_addr(b, s, tags[b][s][w], slice_number)) != 2 * (b % 4) + w) begin
              fail($sformatf("PLRU rows: bank %0d set %0d, the model does not hold tag 0x%07h in way %0d", b, s,
                             tags[b][s][w], 2 * (b % 4) + w));
            end
          end
        end
      end
      for (int b = 0; b < 8; b++) begin
        disables[b] = 8'd0;
      end
      write_way_disables(disables);
    endtask

    // ------------------------------------------------------------------------
    // Test: credits
    // ------------------------------------------------------------------------
    // Counts the read credits that the slice holds: one-beat EVICT misses with
    // the mesh stop's returns held stall once the credits run out.
    task count_read_credits(int requests, output int answered);
      int answered_before;
      mesh.hold_read_returns = 1'b1;
      answered_before        = responses;
      for (int n = 0; n < requests; n++) begin
        issue_evict(line_addr(n % 8, (n / 8) + 1, 25'h0A_0000 + n, slice_number));
      end
      wait_cycles(400);
      answered               = responses - answered_before;
      mesh.hold_read_returns = 1'b0;
      mesh.release_read_returns();
      drain("credit count");
    endtask

    // A steady burst of READ hits over all banks, with some of the 20 read
    // credits held back by the mesh stop and the rest returned a given
    // number of cycles after their beats. Lines credits / 2 apart in the
    // burst then start exactly one credit loop apart when the credits run
    // short, and one line every two cycles apart when they suffice, which
    // pins the loop to the cycle.
    task credit_loop_case(bit [39:0] lines [16], int credits, int return_cycles);
      int span;
      int expected_span;
      int apart;
      int wrong;

      mesh.read_return_delay = return_cycles;
      mesh.read_withhold     = mesh.read_grant - credits;
      for (int n = 0; n < mesh.read_grant - credits; n++) begin
        issue_evict(line_addr(n % 8, 62, 25'h0E100 + n, slice_number));
      end
      drain("credit loop, credits held back");
      wait_cycles(2 * return_cycles);

      burst_edges.delete();
      for (int n = 0; n < 48; n++) begin
        enqueue_full(OP_READ, lines[n % 16], '0, '0, 4'd0, 1'b0, 1'b1);
      end
      drain("credit loop burst");
      apart         = credits / 2;
      expected_span = burst_span(credits, return_cycles);
      wrong         = 0;
      for (int n = 0; n + apart < burst_edges.size(); n++) begin
        span = int'(burst_edges[n + apart] - burst_edges[n]);
        if (span != expected_span) begin
          if (wrong == 0) begin
            fail($sformatf("%0d read credits returned after %0d cycles: lines %0d and %0d %0d cycles apart, not %0d",
                           credits, return_cycles, n, n + apart, span, expected_span));
          end
          wrong++;
        end
      end
      $display("credit loop: %0d read credits returned after %0d cycles, lines %0d apart %0d cycles apart (%0d of %0d)",
               credits, return_cycles, apart, expected_span, burst_edges.size() - apart - wrong,
               burst_edges.size() - apart);
      if (burst_edges.size() != 48) begin
        fail($sformatf("credit loop burst: %0d of 48 responses timed", burst_edges.size()));
      end

      mesh.read_withhold = 0;
      mesh.release_read_returns();
      mesh.read_return_delay = 3;
      drain("credit loop, credits given back");
    endtask

    // A credit return of three cycles needs 18 credits, and 20 credits cover
    // returns of up to six cycles at a line every two cycles
    task credit_loop_cases();
      bit [39:0] lines [16];

      for (int i = 0; i < 16; i++) begin
        lines[i] = line_addr(i % 8, 56 + i / 8, 25'h0E000 + i, slice_number);
        issue_fill(lines[i], random_line(), 4'd0);
      end
      drain("credit loop lines");
      credit_loop_case(lines, credits_needed(3), 3);
      credit_loop_case(lines, credits_needed(3) - 2, 3);
      credit_loop_case(lines, mesh.read_grant, longest_return(mesh.read_grant));
      credit_loop_case(lines, mesh.read_grant, longest_return(mesh.read_grant) + 1);
    endtask

    task test_credits();
      int         answered;
      bit [39:0]  addr;
      bit [39:0]  lines [8];

      credit_loop_cases();

      // With the grant rule every credit counts
      count_read_credits(24, answered);
      if (answered != 20) begin
        fail($sformatf("slice used %0d read credits, the mesh stop granted 20", answered));
      end

      // No read credits at all
      mesh.read_grant = 0;
      core_reset(8);
      wait_ready("zero read credits");
      mesh.hold_read_returns = 1'b1;
      issue_evict(line_addr(0, 3, 25'h0B_0000, slice_number));
      wait_cycles(100);
      check_initial_credits("zero read credits");
      if (expected.size() != 1) begin
        fail("EVICT answered with no read credit");
      end
      mesh.grant_read(1);
      wait_cycles(40);
      if (expected.size() != 0) begin
        fail("EVICT not answered after one read credit");
      end
      issue_read(line_addr(1, 3, 25'h0B_0001, slice_number));
      wait_cycles(60);
      mesh.grant_read(1);
      wait_cycles(80);
      if (expected.size() != 1) begin
        fail("READ issued with one read credit");
      end
      mesh.grant_read(1);
      wait_cycles(40);
      if (expected.size() != 0) begin
        fail("READ not answered with two read credits");
      end
      issue_read(line_addr(2, 3, 25'h0B_0002, slice_number));
      wait_cycles(80);
      if (expected.size() != 1) begin
        fail("READ issued with the one credit that its miss gave back");
      end
      mesh.grant_read(1);
      wait_cycles(40);
      if (expected.size() != 0) begin
        fail("READ not answered after the credit was topped up");
      end
      mesh.hold_read_returns = 1'b0;
      mesh.release_read_returns();
      mesh.grant_read(16);
      drain("zero read credits");

      // No victim credits at all
      mesh.read_grant   = 20;
      mesh.victim_grant = 0;
      core_reset(8);
      wait_ready("zero victim credits");
      issue_fill(line_addr(3, 4, 25'h0B_0100, slice_number), random_line(), 4'd0);
      wait_cycles(100);
      check_initial_credits("zero victim credits");
      if (expected.size() != 1) begin
        fail("FILL issued with no victim credit");
      end
      mesh.grant_victim(1);
      wait_cycles(80);
      if (expected.size() != 1) begin
        fail("FILL issued with one victim credit");
      end
      mesh.grant_victim(1);
      wait_cycles(40);
      if (expected.size() != 0) begin
        fail("FILL not answered with two victim credits");
      end
      mesh.grant_victim(2);
      drain("zero victim credits");

      // Dirty victims with slow victim credit returns
      mesh.victim_grant      = 4;
      mesh.victim_return_min = 30;
      mesh.victim_return_max = 60;
      mesh.read_return_delay = 9;
      for (int w = 0; w < 8; w++) begin
        lines[w] = line_addr(6, 20, 25'h0B_0200 + w, slice_number);
        issue_snoop(lines[w], random_line(), '1, 4'd0);
      end
      for (int w = 0; w < 8; w++) begin
        issue_snoop(line_addr(6, 20, 25'h0B_0300 + w, slice_number), random_line(), '1, 4'd0);
        issue_read(lines[w]);
      end
      drain("slow victim credits");
      random_traffic(200, 8'hFF);
      drain("traffic with slow credit returns");
      mesh.victim_return_min = 4;
      mesh.victim_return_max = 10;
      mesh.read_return_delay = 3;

      // Read credit counter saturates at 31
      mesh.read_grant = 40;
      core_reset(8);
      wait_ready("read credit saturation");
      wait_cycles(60);
      check_initial_credits("read credit saturation");
      count_read_credits(36, answered);
      if (answered != 31) begin
        fail($sformatf("slice used %0d read credits after 40 were granted, expected 31", answered));
      end

      // Grants right at the end of reset are lost without the rule
      mesh.read_grant       = 20;
      mesh.early_read_grant = 1'b1;
      core_reset(8);
      wait_ready("early grants");
      wait_cycles(40);
      check_initial_credits("early grants");
      mesh.early_read_grant = 1'b0;
      count_read_credits(24, answered);
      // Grants start at edge 2 after rst_n rises and the top counts from edge 5
      // (6 with a metastable synchronizer), so three or four are lost
      $display("grants from the end of reset without the rule: %0d of 20 read credits usable", answered);
      if (answered < 16 || answered > 17) begin
        fail($sformatf("grants from edge 2 after the core reset: %0d usable, expected 16 or 17", answered));
      end
      mesh.grant_read(20 - answered);
      wait_cycles(30);

      // With the rule again after a fresh reset: no read or victim credit
      // before req_ready, and a READ held from reset in the first ready cycle
      assert_core_reset();
      wait_cycles(8);
      release_core_reset();
      addr = line_addr(5, 9, 25'h0B_0400, slice_number);
      issue_read(addr);
      wait_ready("grant rule");
      wait_cycles(2);
      if (first_accept_edge != first_ready_edge) begin
        fail($sformatf("READ held from reset accepted at edge %0d, req_ready first high at edge %0d",
                       first_accept_edge, first_ready_edge));
      end
      drain("READ in the first ready cycle");
      expect_line(addr, ST_MISS, '0, 4'd0, "READ in the first ready cycle");
      check_initial_credits("grant rule");
      count_read_credits(24, answered);
      if (answered != 20) begin
        fail($sformatf("with the grant rule the slice used %0d read credits, expected 20", answered));
      end
      random_traffic(200, 8'hFF);
      drain("traffic after the credit tests");
      check_counters("credits");
    endtask

    // ------------------------------------------------------------------------
    // Test: random mixed traffic
    // ------------------------------------------------------------------------
    task test_random();
      mesh.gap_percent       = 10 + random_below(20);
      mesh.victim_return_min = 2 + random_below(6);
      mesh.victim_return_max = mesh.victim_return_min + random_below(30);
      gap_percent            = random_below(30);
      gap_max                = 4;
      axi.ready_delay        = random_below(3);
      axi.vary_order         = 1'b1;
      fork
        random_events(8, 1'b1);
      join_none
      random_traffic(1200, 8'hFF);
      stop_events = 1'b1;
      while (events_running > 0) begin
        @(negedge vif.clk);
      end
      stop_events = 1'b0;
      drain("random traffic");
      while (axi.busy) begin
        @(negedge vif.clk);
      end
      wait_cycles(300);
      drain("random traffic end");
      check_counters("random traffic");
      check_log("random traffic");
    endtask

    // ------------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------------
    task run();
      bit [39:0]  first_line;
      bit [511:0] first_data;
      bit [3:0]   first_poison;

      if (!$value$plusargs("test=%s", test_name)) begin
        test_name = "workload";
      end
      verbose = $test$plusargs("verbose");
      if (!$value$plusargs("seed=%d", seed)) begin
        seed = 1;
      end
      if (!$value$plusargs("period_ns=%f", period_ns)) begin
        period_ns = 0.94;
      end
      random_state = 64'h5DEECE66D ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
      void'(random64());
      if (!$value$plusargs("max_cycles=%d", max_cycles)) begin
        max_cycles = (test_name == "errors" || test_name == "way_disable") ? 60000 :
                     (test_name == "core_reset" ? 20000 : 12000);
      end
      model             = new();
      mesh              = new(vif);
      axi               = new(vif);
      axi.random_state  = random_state ^ 64'hC2B2_AE3D_27D4_EB4F;
      cycle             = 0;
      errors            = 0;
      finishing         = 1'b0;
      next_id           = 0;
      next_seq          = 0;
      accepted          = 0;
      responses         = 0;
      victims_matched   = 0;
      stale_discards    = 0;
      stale_holds       = 0;
      ready_since_reset = 1'b0;
      credit_leak_seen  = 1'b0;
      stop_traffic      = 1'b0;
      traffic_running   = 0;
      stop_events       = 1'b0;
      events_running    = 0;
      probe_seq         = -1;
      queue_limit       = 4;
      gap_percent       = 0;
      gap_max           = 1;
      slice_number      = 6'd0 + random_below(64);
      op_weights[0]     = 30;
      op_weights[1]     = 15;
      op_weights[2]     = 12;
      op_weights[3]     = 22;
      op_weights[4]     = 12;
      op_weights[5]     = 2;
      op_weights[6]     = 7;
      seen_rst_n        = 1'b0;
      seen_rst_axi_n    = 1'b0;
      core_fall         = 0;
      core_rise         = 0;
      axi_fall          = 0;
      axi_fall_time     = 0.0;
      probe_accept_edge = 0;
      probe_beat_edge   = 0;
      first_ready_edge  = -1;
      first_accept_edge = -1;
      last_progress     = 0;
      mesh.random_state = random64();
      clear_bench_state();
      choose_pools();
      drive_req_valid = 1'b0;
      drive_req_op    = 3'd0;
      drive_req_addr  = '0;
      drive_req_id    = 8'd0;
      started         = 1'b1;
      $display("test %s, seed %0d, clock %0.3f ns, slice number %0d", test_name, seed, period_ns, slice_number);

      // A request held from power-up, accepted in the first ready cycle. The
      // FILL and the SNOOP write a top-row bank from its first write-bus
      // capture after power-up. Their lines wait until the mesh stop is out
      // of reset.
      power_up();
      first_line   = line_addr(test_name == "errors" ? 6 : 7, 61, 25'h0ABC, slice_number);
      first_data   = random_line();
      first_poison = test_name == "errors" ? 4'b0100 : 4'b0011;
      if (test_name == "core_reset") begin
        first_line = line_addr(4, 0, 25'h0ABC, slice_number);
        issue_read(first_line);
      end else if (test_name == "ordering") begin
        wait_cycles(2);
        issue_fill(first_line, first_data, first_poison);
      end else if (test_name == "errors") begin
        wait_cycles(2);
        issue_snoop(first_line, first_data, '1, first_poison);
      end
      wait_ready("power-up");
      wait_cycles(2);
      if ((test_name == "core_reset" || test_name == "ordering" || test_name == "errors") &&
          first_accept_edge != first_ready_edge) begin
        fail($sformatf("request held from power-up accepted at edge %0d, req_ready first high at edge %0d",
                       first_accept_edge, first_ready_edge));
      end
      wait_cycles(6);
      check_initial_credits("power-up");
      check_counters("after power-up");
      if (test_name == "ordering" || test_name == "errors") begin
        drain("first request after power-up");
        issue_read(first_line);
        drain("first request after power-up, read");
        expect_line(first_line, ST_HIT, first_data, first_poison, "line written first after power-up, read");
      end

      case (test_name)
        "workload": begin
          test_workload();
        end
        "ordering": begin
          test_ordering();
        end
        "errors": begin
          test_errors();
        end
        "core_reset": begin
          test_core_reset();
        end
        "axi_reset": begin
          test_axi_reset();
        end
        "way_disable": begin
          test_way_disable();
        end
        "credits": begin
          test_credits();
        end
        "random": begin
          test_random();
        end
        default: begin
          fail($sformatf("unknown test %s", test_name));
        end
      endcase
      drain("end of test");
      finish_bench();
    endtask

  endclass

endpackage

// ----------------------------------------------------------------------------
// Bench top
// ----------------------------------------------------------------------------
module llc_slice_tb;
  import llc_bench_pkg::*;

  localparam int SCAN_CHAINS = 16 * 8 + 28;

  llc_bench_if bus ();
  wire  [SCAN_CHAINS-1:0] scan_out;
  llc_bench     bench;
  real          period_ns;

  // Clock from the period plusarg
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.94;
    end
    bus.clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      bus.clk = ~bus.clk;
    end
  end

  // --------------------------------------------------------------------------
  // Slice inputs from the bench classes
  // --------------------------------------------------------------------------
  // The classes compute input values and this module drives them, so every
  // change is an ordinary write that the simulator schedules logic from.
  initial begin
    bus.rst_n       = 1'b0;
    bus.rst_axi_n   = 1'b0;
    bus.req_valid   = 1'b0;
    bus.fill_valid  = 1'b0;
    bus.wr_valid    = 1'b0;
    bus.rd_credit   = 1'b0;
    bus.vic_credit  = 1'b0;
    bus.axi_awvalid = 1'b0;
    bus.axi_wvalid  = 1'b0;
    bus.axi_bready  = 1'b0;
    bus.axi_arvalid = 1'b0;
    bus.axi_rready  = 1'b0;
  end

  // Core side: sampled and driven mid-cycle
  always @(negedge bus.clk) begin
    if (bench != null && bench.started) begin
      bench.step();
      bus.rst_n       = bench.drive_rst_n;
      bus.rst_axi_n   = bench.drive_rst_axi_n;
      bus.req_valid   = bench.drive_req_valid;
      bus.req_op      = bench.drive_req_op;
      bus.req_addr    = bench.drive_req_addr;
      bus.req_id      = bench.drive_req_id;
      bus.fill_valid  = bench.mesh.drive_fill_valid;
      bus.fill_data   = bench.mesh.drive_fill_data;
      bus.fill_poison = bench.mesh.drive_fill_poison;
      bus.fill_last   = bench.mesh.drive_fill_last;
      bus.wr_valid    = bench.mesh.drive_wr_valid;
      bus.wr_data     = bench.mesh.drive_wr_data;
      bus.wr_mask     = bench.mesh.drive_wr_mask;
      bus.wr_poison   = bench.mesh.drive_wr_poison;
      bus.wr_last     = bench.mesh.drive_wr_last;
      bus.rd_credit   = bench.mesh.drive_rd_credit;
      bus.vic_credit  = bench.mesh.drive_vic_credit;
    end
  end

  // AXI4-Lite: driven 50 ps after each rising edge; the master changes its
  // values only before a clk_axi edge
  always @(posedge bus.clk) begin
    #0.05;
    if (bench != null && bench.started) begin
      bus.axi_awvalid = bench.axi.drive_awvalid;
      bus.axi_awaddr  = bench.axi.drive_awaddr;
      bus.axi_wvalid  = bench.axi.drive_wvalid;
      bus.axi_wdata   = bench.axi.drive_wdata;
      bus.axi_wstrb   = bench.axi.drive_wstrb;
      bus.axi_bready  = bench.axi.drive_bready;
      bus.axi_arvalid = bench.axi.drive_arvalid;
      bus.axi_araddr  = bench.axi.drive_araddr;
      bus.axi_rready  = bench.axi.drive_rready;
    end
  end

  // The master's handshake outputs follow its own reset at once
  wire axi_awvalid = bus.axi_awvalid & bus.rst_axi_n;
  wire axi_wvalid  = bus.axi_wvalid & bus.rst_axi_n;
  wire axi_bready  = bus.axi_bready & bus.rst_axi_n;
  wire axi_arvalid = bus.axi_arvalid & bus.rst_axi_n;
  wire axi_rready  = bus.axi_rready & bus.rst_axi_n;

  llc_slice dut (
    .clk           (bus.clk),
    .rst_n         (bus.rst_n),
    .rst_axi_n     (bus.rst_axi_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ({SCAN_CHAINS{1'b0}}),
    .scan_out      (scan_out),
    .clk_axi_phase (bus.clk_axi_phase),
    .req_valid     (bus.req_valid),
    .req_ready     (bus.req_ready),
    .req_op        (bus.req_op),
    .req_addr      (bus.req_addr),
    .req_id        (bus.req_id),
    .fill_valid    (bus.fill_valid),
    .fill_last     (bus.fill_last),
    .fill_data     (bus.fill_data),
    .fill_poison   (bus.fill_poison),
    .fill_credit   (bus.fill_credit),
    .wr_valid      (bus.wr_valid),
    .wr_last       (bus.wr_last),
    .wr_data       (bus.wr_data),
    .wr_mask       (bus.wr_mask),
    .wr_poison     (bus.wr_poison),
    .wr_credit     (bus.wr_credit),
    .rd_valid      (bus.rd_valid),
    .rd_last       (bus.rd_last),
    .rd_data       (bus.rd_data),
    .rd_poison     (bus.rd_poison),
    .rd_id         (bus.rd_id),
    .rd_status     (bus.rd_status),
    .rd_credit     (bus.rd_credit),
    .vic_valid     (bus.vic_valid),
    .vic_last      (bus.vic_last),
    .vic_data      (bus.vic_data),
    .vic_check     (bus.vic_check),
    .vic_poison    (bus.vic_poison),
    .vic_addr      (bus.vic_addr),
    .vic_credit    (bus.vic_credit),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (bus.axi_awready),
    .axi_awaddr    (bus.axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (bus.axi_wready),
    .axi_wdata     (bus.axi_wdata),
    .axi_wstrb     (bus.axi_wstrb),
    .axi_bvalid    (bus.axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (bus.axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (bus.axi_arready),
    .axi_araddr    (bus.axi_araddr),
    .axi_rvalid    (bus.axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (bus.axi_rdata),
    .axi_rresp     (bus.axi_rresp),
    .axi_irq       (bus.axi_irq)
  );

  // --------------------------------------------------------------------------
  // Test sequence
  // --------------------------------------------------------------------------
  initial begin
    bench     = new();
    bench.vif = bus;
    bench.run();
  end

endmodule
