// Gehlenite-NRM top-level testbench
`timescale 1ns / 1ps

module nrm_tb;

  // Vector files written by tests/gen_cases.py
  localparam int InDepth = 8192;
  localparam int OutDepth = 8192;
  localparam int ChunkDepth = 128;

  // Chunk flags
  localparam int FlagRate = 1;
  localparam int FlagStrict = 2;

  // Ring registers
  localparam logic [31:0] IdBase = 32'h4E52_4D00;
  localparam logic [31:0] ModeReset = 32'h0000_0004;
  localparam int RegId = 0;
  localparam int RegStatus = 1;
  localparam int RegMode = 2;
  localparam int RegCount0 = 3;
  localparam int RegCount1 = 4;
  localparam int RegLatency = 5;

  // Egress ready patterns
  localparam int ReadyAlways = 0;
  localparam int ReadyRandom = 1;
  localparam int ReadyStalls = 2;

  localparam realtime Never = 1.0e15;

  // Ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [255:0] s_axis_tdata = '0;
  logic [31:0] s_axis_tkeep = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  wire [255:0] m_axis_tdata;
  wire [31:0] m_axis_tkeep;
  wire m_axis_tlast;
  wire [1:0] m_axis_tuser;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [41:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [41:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [63:0] scan_in = '0;
  wire [63:0] scan_out;

  nrm_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run options
  string test_name = "workload";
  int seed = 1;
  int step_stride = 1;
  string transfer = "both";
  realtime clk_period = 0.9375;
  realtime ring_period = 5.0;
  realtime watchdog_ns = 450000.0;
  string case_name = "";
  string verdict = "";
  longint cycle = 0;
  realtime clk_edge_time = 0.0;

  // Edges after the fall of a reset from which the outputs must be low. The power-up reset starts
  // from an unknown state and gets more, so that no output is judged before the reset has acted.
  int settle_edges = 10;

  // Vector memories
  logic [263:0] in_mem[InDepth];
  logic [291:0] out_mem[OutDepth];
  logic [255:0] chunk_mem[ChunkDepth];
  int chunk_count = 0;

  // MODE history
  //
  // Every MODE value that the core may hold is a generation. A generation counts as taken once
  // its commit time has passed. Headers taken between two commits may follow either value.
  int mode_values[$];
  realtime mode_commits[$];
  int core_reset_floor = 0;
  realtime core_reset_until = 0.0;

  // Sends and the scoreboard
  typedef struct {
    int chunk;
    int generation_low;
    longint header_cycle;
    longint index_first;
    longint index_last;
    longint input_done;
    longint first_out;
    longint last_out;
    int out_beats;
    int out_bytes;
    int candidates;
    int classes;
    bit done;
  } send_t;

  send_t sends[$];
  int pending[$];
  int match_seq = -1;
  int match_classes = 0;
  int match_pos = 0;
  bit strict_rate = 1'b0;
  int rate_total = 0;
  string rate_first = "";

  // Activity since the last core reset, for the counters
  int count_chunks = 0;
  int count_beats = 0;
  int count_rows[4] = '{0, 0, 0, 0};

  // Times of the output beats and of the data rows taken for each lane since the last core reset,
  // which bound what a counter snapshot can hold
  realtime beat_times[$];
  realtime row_times[4][$];

  // Ingress driver
  int send_queue[$];
  int driver_chunk = -1;
  int driver_send = -1;
  int driver_beat = 0;
  int driver_gap = 0;
  bit random_tlast = 1'b0;
  int beats_accepted = 0;

  // Header timing. The next header is presented so that it can move on cycle header_not_before
  // or later, and, with header_after_ready at 0 or more, that many cycles after the edge where
  // s_axis_tready was first seen high after a core reset.
  longint header_not_before = 0;
  int header_after_ready = -1;
  longint ingress_ready_cycle = -1;

  // Egress ready
  int ready_mode = ReadyAlways;
  int ready_percent = 70;
  int stall_left = 0;
  bit stalled = 1'b0;

  // Egress monitor
  bit core_in_reset = 1'b1;
  int rst_low_edges = 0;
  int rst_high_edges = 0;
  int tready_limit = 25;
  bit first_cycle_transfer = 1'b0;
  realtime core_ready_time = 0.0;
  bit ring_reset_overlap = 1'b0;
  int reset_epoch = 0;
  bit prev_waiting = 1'b0;
  logic [255:0] prev_data;
  logic [31:0] prev_keep;
  logic prev_last;
  logic [1:0] prev_user;

  // Workload figures
  bit stats_enable = 1'b0;
  real worst_runend = 1.0e9;
  real worst_list = 1.0e9;
  longint stream_first = -1;
  longint stream_last = -1;
  longint stream_bytes = 0;
  realtime stream_start_time = 0.0;
  realtime stream_end_time = 0.0;

  // Ring driver and monitor
  longint ring_edges = 0;
  bit ring_busy = 1'b0;
  bit ring_req = 1'b0;
  longint ring_req_at = 0;
  logic [41:0] ring_req_frame;
  bit ring_req_expect = 1'b1;
  bit ring_wait = 1'b0;
  bit ring_got = 1'b0;
  bit ring_lost = 1'b0;
  logic [41:0] ring_reply;
  longint ring_sent_edge = 0;
  realtime ring_sample_time = 0.0;
  realtime ring_edge_time = 0.0;
  longint ring_reply_edge = 0;
  realtime ring_reply_time = 0.0;
  int ring_low_edges = 0;
  int ring_high_edges = 1000;
  longint ring_rise_edge = 0;

  // Background ring traffic
  bit background_on = 1'b0;
  bit background_running = 1'b0;

  // Resets case: chunk 0 is the 1,537-beat list view, chunk 1 a long run-end output, chunk 2 a
  // list view for MODE checks, and the rest random chunks that emit in every list format.
  int pool_next = 3;

  // Ring agent, which runs one ring operation beside the test sequence
  localparam int AgentIdle = 0;
  localparam int AgentModeWrite = 1;
  localparam int AgentCounterRead = 2;
  localparam int AgentRingReset = 3;
  int agent_op = AgentIdle;
  logic [31:0] agent_value;
  int agent_node;
  int agent_address;
  longint agent_at_edge = 0;
  logic [41:0] step_reply;
  int step_cycles;
  bit step_returned;
  int step_slowest = 0;

  // Tasks live in a class so that Verilator compiles each one once. Module-level tasks are
  // inlined at every call, which made the bench take minutes to build.
  class Bench;

    // --------------------------------------------------------------------------------------------
    // Failure and pass

    // The verdict is printed by the final block, so that it is the last line even when other
    // processes print in the time step of $finish.
    static task automatic fail(input string reason);
      if (verdict == "") begin
        verdict = $sformatf("BENCH FAIL %s (test %s, case %s, cycle %0d, %0t)", reason, test_name, case_name, cycle,
                            $realtime);
        $display("ERROR %s", reason);
        $finish;
      end
    endtask

    // A missed rate is reported at the end of the run, so that every rate of the run is printed.
    static task automatic rate_miss(input string reason);
      $display("ERROR %s", reason);
      if (rate_total == 0) rate_first = reason;
      rate_total++;
    endtask

    static task automatic pass();
      if (verdict == "") begin
        verdict = "BENCH PASS";
        $display("INFO test %s finished at cycle %0d, %0t", test_name, cycle, $realtime);
        $finish;
      end
    endtask

    // --------------------------------------------------------------------------------------------
    // Vector files

    static task automatic load_case(input string name);
      string prefix;
      int handle;
      prefix = {"tests/cases/", name};
      handle = $fopen({prefix, ".chunks.hex"}, "r");
      if (handle == 0) fail({"missing vectors ", prefix, ".chunks.hex"});
      $fclose(handle);
      handle = $fopen({prefix, ".in.hex"}, "r");
      if (handle == 0) fail({"missing vectors ", prefix, ".in.hex"});
      $fclose(handle);
      handle = $fopen({prefix, ".out.hex"}, "r");
      if (handle == 0) fail({"missing vectors ", prefix, ".out.hex"});
      $fclose(handle);

      foreach (chunk_mem[k]) chunk_mem[k] = '0;
      $readmemh({prefix, ".chunks.hex"}, chunk_mem);
      $readmemh({prefix, ".in.hex"}, in_mem);
      $readmemh({prefix, ".out.hex"}, out_mem);
      chunk_count = int'(chunk_mem[0][31:0]);
      if (chunk_count == 0 || chunk_count >= ChunkDepth || chunk_mem[0][63:32] > InDepth ||
          chunk_mem[0][95:64] > OutDepth)
        fail({"bad vector summary in ", prefix, ".chunks.hex"});
      case_name = name;
      $display("INFO case %s: %0d chunks, %0d input beats, %0d output beats", name, chunk_count,
               chunk_mem[0][63:32], chunk_mem[0][95:64]);
    endtask

    static function automatic int field(input int chunk, input int k);
      return int'(chunk_mem[chunk + 1][32 * k +: 32]);
    endfunction

    static function automatic int in_start(input int chunk);
      return field(chunk, 0);
    endfunction

    static function automatic int in_count(input int chunk);
      return field(chunk, 1);
    endfunction

    static function automatic int out_start(input int chunk);
      return field(chunk, 2);
    endfunction

    static function automatic int out_count(input int chunk);
      return field(chunk, 3);
    endfunction

    static function automatic int offsets_count(input int chunk);
      return field(chunk, 4);
    endfunction

    static function automatic bit is_list(input int chunk);
      return field(chunk, 5) & 1;
    endfunction

    static function automatic int data_words(input int chunk);
      return field(chunk, 6);
    endfunction

    static function automatic int index_beats(input int chunk);
      return in_count(chunk) - 1 - data_words(chunk);
    endfunction

    static function automatic int flags(input int chunk);
      return field(chunk, 7);
    endfunction

    // --------------------------------------------------------------------------------------------
    // MODE history

    static function automatic int mode_floor();
      for (int g = mode_values.size() - 1; g >= 0; g--)
        if (mode_commits[g] <= $realtime) return g;
      return 0;
    endfunction

    static function automatic int mode_low_bound();
      int floor_now;
      floor_now = mode_floor();
      if ($realtime < core_reset_until && core_reset_floor < floor_now) return core_reset_floor;
      return floor_now;
    endfunction

    // Output classes: 0 both sections, 1 child data only, 2 offsets only
    static function automatic int format_class(input int value);
      case (value & 3)
        1: return 1;
        2: return 2;
        default: return 0;
      endcase
    endfunction

    // --------------------------------------------------------------------------------------------
    // Scoreboard

    static function automatic int class_start(input int chunk, input int output_class);
      return (output_class == 1) ? out_start(chunk) + offsets_count(chunk) : out_start(chunk);
    endfunction

    static function automatic int class_length(input int chunk, input int output_class);
      case (output_class)
        1: return out_count(chunk) - offsets_count(chunk);
        2: return offsets_count(chunk);
        default: return out_count(chunk);
      endcase
    endfunction

    static function automatic int candidate_classes(input int seq);
      int chunk;
      int classes;
      chunk = sends[seq].chunk;
      if (!is_list(chunk)) return 1;
      classes = 0;
      for (int g = sends[seq].generation_low; g < mode_values.size(); g++)
        classes |= 1 << format_class(mode_values[g]);
      return classes;
    endfunction

    static function automatic int nonempty_classes(input int seq, input int classes);
      int result;
      result = 0;
      for (int output_class = 0; output_class < 3; output_class++)
        if (classes[output_class] && class_length(sends[seq].chunk, output_class) > 0) result |= 1 << output_class;
      return result;
    endfunction

    // --------------------------------------------------------------------------------------------
    // Ingress driver

    static task automatic beat_taken();
      if (driver_beat == 0) begin
        send_t record;
        record.chunk = driver_chunk;
        record.generation_low = mode_low_bound();
        record.header_cycle = cycle;
        record.index_first = -1;
        record.index_last = -1;
        record.input_done = -1;
        record.first_out = -1;
        record.last_out = -1;
        record.out_beats = 0;
        record.out_bytes = 0;
        record.candidates = 0;
        record.classes = 0;
        record.done = 1'b0;
        sends.push_back(record);
        driver_send = sends.size() - 1;
        pending.push_back(driver_send);
      end else if (driver_beat <= index_beats(driver_chunk)) begin
        if (sends[driver_send].index_first < 0) sends[driver_send].index_first = cycle;
        sends[driver_send].index_last = cycle;
      end else begin
        row_times[(driver_beat - 1 - index_beats(driver_chunk)) % 4].push_back($realtime);
      end
      beats_accepted++;
      driver_beat++;
      if (driver_beat == in_count(driver_chunk)) begin
        sends[driver_send].input_done = cycle;
        count_chunks++;
        for (int d = 0; d < data_words(driver_chunk); d++) count_rows[d % 4]++;
        driver_chunk = -1;
      end else begin
        driver_gap = int'(in_mem[in_start(driver_chunk) + driver_beat][263:256]);
      end
    endtask

    static function automatic bit header_allowed();
      if (cycle + 1 < header_not_before) return 1'b0;
      if (header_after_ready <= 0) return 1'b1;
      return ingress_ready_cycle >= 0 && cycle + 1 >= ingress_ready_cycle + header_after_ready;
    endfunction

    // --------------------------------------------------------------------------------------------
    // Egress monitor

    static function automatic logic [255:0] byte_mask(input logic [31:0] keep);
      logic [255:0] mask;
      for (int k = 0; k < 32; k++) mask[8 * k +: 8] = {8{keep[k]}};
      return mask;
    endfunction

    static function automatic logic [291:0] expected_beat(input int chunk, input int output_class, input int position);
      logic [291:0] entry;
      entry = out_mem[class_start(chunk, output_class) + position];
      if (output_class == 2) entry[288] = (position == class_length(chunk, output_class) - 1);
      return entry;
    endfunction

    static function automatic bit beat_matches(input logic [291:0] entry);
      logic [255:0] mask;
      mask = byte_mask(entry[287:256]);
      return m_axis_tuser == entry[290:289] && m_axis_tlast == entry[288] && m_axis_tkeep == entry[287:256] &&
             ((m_axis_tdata ^ entry[255:0]) & mask) == '0;
    endfunction

    static task automatic report_mismatch(input int seq, input int output_class, input int position);
      logic [291:0] entry;
      int chunk;
      chunk = sends[seq].chunk;
      $display("ERROR case %s chunk %0d (send %0d, output class %0d) beat %0d at cycle %0d", case_name, chunk, seq,
               output_class, position, cycle);
      if (position < class_length(chunk, output_class)) begin
        entry = expected_beat(chunk, output_class, position);
        $display("  expected tuser %0d tlast %0d tkeep %08h tdata %064h", entry[290:289], entry[288], entry[287:256],
                 entry[255:0] & byte_mask(entry[287:256]));
      end else begin
        $display("  expected no beat: the chunk has %0d", class_length(chunk, output_class));
      end
      $display("  actual   tuser %0d tlast %0d tkeep %08h tdata %064h", m_axis_tuser, m_axis_tlast, m_axis_tkeep,
               m_axis_tdata & byte_mask(m_axis_tkeep));
    endtask

    static task automatic chunk_complete(input int seq);
      int chunk;
      longint span;
      real rate;
      chunk = sends[seq].chunk;
      sends[seq].done = 1'b1;
      if (sends[seq].out_beats == 0) return;
      span = sends[seq].last_out - sends[seq].first_out + 1;
      if (strict_rate && ready_mode == ReadyAlways && (flags(chunk) & FlagStrict)) begin
        $display("INFO chunk %0d: %0d beats in %0d cycles, %0.2f bytes a cycle", chunk, sends[seq].out_beats, span,
                 real'(sends[seq].out_bytes) / real'(span));
        if (span != sends[seq].out_beats)
          rate_miss($sformatf("chunk %0d took %0d cycles for %0d beats with the egress ready", chunk, span,
                              sends[seq].out_beats));
      end
      if (stats_enable && (flags(chunk) & FlagRate)) begin
        rate = real'(sends[seq].out_bytes) / real'(span);
        $display("INFO chunk %0d: %0d beats in %0d cycles, %0.3f bytes a cycle", chunk, sends[seq].out_beats, span,
                 rate);
        if (is_list(chunk)) begin
          if (rate < worst_list) worst_list = rate;
        end else begin
          if (rate < worst_runend) worst_runend = rate;
        end
        if (stream_first < 0) stream_first = sends[seq].first_out;
        stream_last = sends[seq].last_out;
        stream_end_time = $realtime;
        stream_bytes += sends[seq].out_bytes;
      end
    endtask

    // Retire the chunks at the head of the scoreboard that emit nothing.
    static task automatic retire_empty();
      while (pending.size() > 0) begin
        int seq;
        int classes;
        int nonempty;
        seq = pending[0];
        classes = candidate_classes(seq);
        nonempty = nonempty_classes(seq, classes);
        if (nonempty != 0) begin
          if (nonempty != classes)
            fail($sformatf("bench: chunk %0d may or may not emit output under the possible MODE values",
                           sends[seq].chunk));
          return;
        end
        sends[seq].candidates = classes;
        sends[seq].classes = classes;
        void'(pending.pop_front());
        chunk_complete(seq);
      end
    endtask

    static task automatic output_beat();
      int seq;
      int chunk;
      int survivors;
      int first_class;
      if (match_seq < 0) begin
        retire_empty();
        if (pending.size() == 0) begin
          $display("ERROR unexpected beat: tuser %0d tlast %0d tkeep %08h tdata %064h", m_axis_tuser, m_axis_tlast,
                   m_axis_tkeep, m_axis_tdata);
          fail("output beat while no chunk is expected");
        end
        match_seq = pending[0];
        match_classes = nonempty_classes(match_seq, candidate_classes(match_seq));
        sends[match_seq].candidates = match_classes;
        sends[match_seq].classes = match_classes;
        match_pos = 0;
        sends[match_seq].first_out = cycle;
      end

      seq = match_seq;
      chunk = sends[seq].chunk;
      survivors = 0;
      first_class = -1;
      for (int output_class = 0; output_class < 3; output_class++) begin
        if (match_classes[output_class]) begin
          if (first_class < 0) first_class = output_class;
          if (match_pos < class_length(chunk, output_class) &&
              beat_matches(expected_beat(chunk, output_class, match_pos)))
            survivors |= 1 << output_class;
        end
      end
      if (survivors == 0) begin
        report_mismatch(seq, first_class, match_pos);
        fail($sformatf("output mismatch in chunk %0d beat %0d", chunk, match_pos));
      end
      match_classes = survivors;

      match_pos++;
      count_beats++;
      beat_times.push_back($realtime);
      sends[seq].out_beats++;
      sends[seq].out_bytes += $countones(m_axis_tkeep);
      sends[seq].last_out = cycle;
      if (m_axis_tlast) begin
        sends[seq].classes = match_classes;
        void'(pending.pop_front());
        match_seq = -1;
        chunk_complete(seq);
      end
    endtask

    static task automatic core_reset_seen();
      core_in_reset = 1'b1;
      rst_low_edges = 0;
      rst_high_edges = 0;
      core_reset_floor = mode_floor();
      core_ready_time = Never;
      ring_reset_overlap = 1'b0;
      pending.delete();
      match_seq = -1;
      prev_waiting = 1'b0;
      count_chunks = 0;
      count_beats = 0;
      count_rows = '{0, 0, 0, 0};
      beat_times.delete();
      foreach (row_times[lane]) row_times[lane].delete();
    endtask

    // --------------------------------------------------------------------------------------------
    // Ring

    // One frame, waiting at most limit cycles for it to return. A frame that a ring reset clears
    // comes back as not returned.
    static task automatic ring_access(input bit write, input int node, input int address, input logic [31:0] data,
                                      input longint at_edge, input bit expect_reply, input int limit,
                                      output logic [41:0] reply, output int cycles, output bit returned);
      wait (!ring_busy);
      ring_busy = 1'b1;
      ring_req_frame = {2'b00, write, 3'(node), 4'(address), data};
      ring_got = 1'b0;
      ring_lost = 1'b0;
      ring_req_expect = expect_reply;
      ring_req_at = at_edge;
      ring_req = 1'b1;
      wait (!ring_req);
      if (!expect_reply) begin
        returned = 1'b0;
        reply = '0;
        cycles = 0;
        ring_busy = 1'b0;
        return;
      end
      @(posedge ring_clk);
      while (!ring_got && !ring_lost && ring_edges < ring_sent_edge + limit) @(posedge ring_clk);
      ring_wait = 1'b0;
      returned = ring_got;
      reply = ring_reply;
      cycles = int'(ring_reply_edge - ring_sent_edge);
      ring_busy = 1'b0;
    endtask

    static function automatic bit is_counter(input int address);
      return address >= RegCount0 && address <= RegLatency;
    endfunction

    static task automatic check_reply(input logic [41:0] reply, input bit write, input int node, input int address,
                                      input int cycles, input string what);
      int limit;
      limit = (is_counter(address) && !write && node <= 5) ? 22 : 16;
      if (reply[39:32] != {write, 3'(node), 4'(address)})
        fail($sformatf("%s: frame returned as %011h", what, reply));
      if (cycles > limit) fail($sformatf("%s: frame took %0d ring cycles, limit %0d", what, cycles, limit));
      if (node <= 5 && !reply[40]) fail($sformatf("%s: done not set", what));
      if (node > 5 && reply[40]) fail($sformatf("%s: done set for a node that does not exist", what));
      if (reply[41] && (!is_counter(address) || write || node > 5))
        fail($sformatf("%s: fault set on a frame that reads no counter", what));
      if (reply[41] && reply[31:0] != 0) fail($sformatf("%s: fault with data %08h", what, reply[31:0]));
    endtask

    static task automatic ring_read(input int node, input int address, output logic [31:0] value, output bit fault);
      logic [41:0] reply;
      int cycles;
      bit returned;
      string what;
      what = $sformatf("read of node %0d address %0d", node, address);
      ring_access(1'b0, node, address, 32'h0, 0, 1'b1, 64, reply, cycles, returned);
      if (!returned) fail({what, ": frame did not return"});
      check_reply(reply, 1'b0, node, address, cycles, what);
      value = reply[31:0];
      fault = reply[41];
    endtask

    static task automatic ring_expect(input int node, input int address, input logic [31:0] expected,
                                      input string what);
      logic [31:0] value;
      bit fault;
      ring_read(node, address, value, fault);
      if (fault) begin
        repeat (10) @(posedge ring_clk);
        ring_read(node, address, value, fault);
      end
      if (fault || value != expected)
        fail($sformatf("%s: node %0d address %0d read %08h (fault %0d), expected %08h", what, node, address, value,
                       fault, expected));
    endtask

    static task automatic ring_write(input int node, input int address, input logic [31:0] data, output bit returned);
      logic [41:0] reply;
      int cycles;
      string what;
      what = $sformatf("write of node %0d address %0d", node, address);
      ring_access(1'b1, node, address, data, 0, 1'b1, 64, reply, cycles, returned);
      if (returned) check_reply(reply, 1'b1, node, address, cycles, what);
    endtask

    static task automatic mode_write(input logic [31:0] value);
      bit returned;
      int generation;
      int epoch;
      epoch = reset_epoch;
      mode_values.push_back(int'(value));
      mode_commits.push_back(Never);
      generation = mode_values.size() - 1;
      ring_write(0, RegMode, value, returned);
      if (returned) mode_commits[generation] = $realtime + 4 * ring_period + 4 * clk_period;
      else if (epoch == reset_epoch) fail("MODE write did not return");
      else mode_write_lost();
    endtask

    // A ring reset cleared the write, which may or may not have reached node 0. Either way MODE
    // returns to its reset value once the ring is out of reset.
    static task automatic mode_write_lost();
      int generation;
      wait (ring_rst_n);
      mode_values.push_back(int'(ModeReset));
      mode_commits.push_back(Never);
      generation = mode_values.size() - 1;
      mode_commits[generation] = $realtime + 12 * ring_period + 8 * clk_period;
    endtask

    static task automatic wait_mode_settled();
      while (mode_floor() != mode_values.size() - 1) @(posedge clk);
      repeat (2) @(posedge clk);
    endtask

    static task automatic mode_write_settled(input logic [31:0] value);
      mode_write(value);
      wait_mode_settled();
    endtask

    // --------------------------------------------------------------------------------------------
    // Resets

    static task automatic random_phase();
      #($urandom_range(0, 4999) * 0.001);
    endtask

    static task automatic core_reset(input realtime low_time);
      reset_epoch++;
      rst_n = 1'b0;
      #(low_time);
      rst_n = 1'b1;
    endtask

    static task automatic ring_reset(input realtime low_time);
      int generation;
      reset_epoch++;
      mode_values.push_back(int'(ModeReset));
      mode_commits.push_back(Never);
      generation = mode_values.size() - 1;
      ring_rst_n = 1'b0;
      #(low_time);
      ring_rst_n = 1'b1;
      mode_commits[generation] = $realtime + 12 * ring_period + 8 * clk_period;
    endtask

    static task automatic both_reset(input realtime low_time);
      int generation;
      reset_epoch++;
      mode_values.push_back(int'(ModeReset));
      mode_commits.push_back(Never);
      generation = mode_values.size() - 1;
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      #(low_time);
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
      mode_commits[generation] = $realtime + 12 * ring_period + 8 * clk_period;
    endtask

    static function automatic realtime core_minimum();
      realtime by_clk;
      realtime by_ring;
      by_clk = 40 * clk_period;
      by_ring = 5 * ring_period;
      return by_clk > by_ring ? by_clk : by_ring;
    endfunction

    static function automatic realtime ring_minimum();
      return 5 * ring_period;
    endfunction

    // kind: 0 core alone, 1 ring alone, 2 both
    static task automatic reset_at_minimum(input int kind);
      tready_limit = (kind == 0) ? 25 : 25 + int'(12 * ring_period / clk_period);
      case (kind)
        0: core_reset(core_minimum());
        1: ring_reset(ring_minimum());
        default: both_reset(core_minimum());
      endcase
    endtask

    static task automatic wait_core_ready();
      longint start;
      start = cycle;
      @(posedge clk);
      while (core_in_reset || !rst_n) begin
        @(posedge clk);
        if (cycle - start > 5000) fail("core did not leave reset");
      end
    endtask

    static task automatic wait_ring_ready();
      while (!ring_rst_n || ring_high_edges < 4) @(posedge ring_clk);
    endtask

    // --------------------------------------------------------------------------------------------
    // Sequencing

    static function automatic int pending_output();
      int total;
      total = 0;
      foreach (pending[k]) if (nonempty_classes(pending[k], candidate_classes(pending[k])) != 0) total++;
      return total;
    endfunction

    static task automatic wait_idle(input int limit, input string what);
      longint start;
      start = cycle;
      forever begin
        @(posedge clk);
        if (send_queue.size() == 0 && driver_chunk < 0 && match_seq < 0 && pending_output() == 0) break;
        if (cycle - start > limit) begin
          if (pending.size() > 0)
            $display("ERROR chunk %0d (send %0d) has %0d output beats after %0d cycles", sends[pending[0]].chunk,
                     pending[0], sends[pending[0]].out_beats, limit);
          if (driver_chunk >= 0)
            $display("ERROR chunk %0d has %0d of %0d input beats accepted", driver_chunk, driver_beat,
                     in_count(driver_chunk));
          fail($sformatf("timeout in %s", what));
        end
      end
      retire_empty();
      repeat (40) @(posedge clk);
    endtask

    static task automatic queue_all();
      for (int c = 0; c < chunk_count; c++) send_queue.push_back(c);
    endtask

    static task automatic queue_shuffled();
      int order[$];
      for (int c = 0; c < chunk_count; c++) order.push_back(c);
      order.shuffle();
      foreach (order[k]) send_queue.push_back(order[k]);
    endtask

    static task automatic send_one(input int chunk, input string what);
      send_queue.push_back(chunk);
      wait_idle(100000, what);
    endtask

    // Index of the latest send of a chunk, or -1
    static function automatic int last_send(input int chunk);
      for (int k = sends.size() - 1; k >= 0; k--) if (sends[k].chunk == chunk) return k;
      return -1;
    endfunction

    // Every counter against what the bench has seen since the last core reset. The lanes' rows read
    // and pieces sent are one for each gather request, so both match the requests issued.
    static task automatic check_counters(input string what);
      logic [31:0] requests;
      logic [31:0] pieces;
      bit fault;
      ring_expect(0, RegCount0, count_chunks, {what, ", chunks completed"});
      ring_expect(0, RegCount1, count_beats, {what, ", output beats"});
      ring_expect(1, RegCount0, count_chunks, {what, ", chunks taken by the search engine"});
      ring_read(1, RegCount1, requests, fault);
      pieces = 0;
      for (int lane = 0; lane < 4; lane++) begin
        logic [31:0] rows_read;
        logic [31:0] sent;
        ring_read(lane + 2, RegCount0, rows_read, fault);
        ring_read(lane + 2, RegCount1, sent, fault);
        if (rows_read != sent)
          fail($sformatf("%s: lane %0d read %0d rows and sent %0d pieces", what, lane, rows_read, sent));
        ring_expect(lane + 2, RegLatency, count_rows[lane], $sformatf("%s, lane %0d rows written", what, lane));
        pieces += sent;
      end
      if (pieces != requests)
        fail($sformatf("%s: %0d requests issued and %0d pieces sent", what, requests, pieces));
      $display("INFO %s: %0d chunks, %0d beats, %0d gather requests", what, count_chunks, count_beats, requests);
    endtask

    // Latest time at which the core can have taken the snapshot of the counter read that returned
    // last. The core takes the snapshot when it sees the request, and its acknowledge then needs two
    // ring_clk edges of synchronizer before the node's reply register takes the snapshot, so we
    // allow more than two ring cycles before that register. After the node the reply passes the
    // input and node registers of every later partition and the top's output register.
    static function automatic realtime snapshot_latest(input int node);
      int registers;
      registers = (node == 0) ? 11 : 2 * (5 - node) + 1;
      return ring_reply_time - (registers + 3) * ring_period;
    endfunction

    // A counter read while the counter moves. Node 0's output beats are exact, and a lane cannot
    // have written more rows than the bench has sent it.
    static task automatic fresh_read(input int node, input int address, inout realtime closest);
      logic [41:0] reply;
      int cycles;
      bit returned;
      int value;
      realtime limit;
      realtime last_event;
      string what;
      what = $sformatf("read of node %0d address %0d while it counts", node, address);
      ring_access(1'b0, node, address, 32'h0, 0, 1'b1, 64, reply, cycles, returned);
      if (!returned) fail({what, ": frame did not return"});
      check_reply(reply, 1'b0, node, address, cycles, what);
      if (reply[41]) fail({what, ": fault with the core running"});
      limit = snapshot_latest(node);
      value = int'(reply[31:0]);
      if (node == 0) begin
        if (value > beat_times.size())
          fail($sformatf("%s: %0d output beats counted, %0d seen", what, value, beat_times.size()));
        last_event = (value == 0) ? 0.0 : beat_times[value - 1];
      end else begin
        if (value > row_times[node - 2].size())
          fail($sformatf("%s: %0d rows written, %0d sent", what, value, row_times[node - 2].size()));
        last_event = (value == 0) ? 0.0 : row_times[node - 2][value - 1];
      end
      if (last_event >= limit)
        fail($sformatf("%s: value %0d counts an event at %0t, after the latest snapshot time %0t", what, value,
                       last_event, limit));
      if (limit - last_event < closest) closest = limit - last_event;
    endtask

    // Output beats of node 0 and rows written of the lanes, read in turn while chunk 53 loads and
    // emits and chunk 52 loads
    static task automatic read_moving_counters();
      realtime closest;
      int node;
      int reads;
      int seq;
      closest = 1.0e9;
      reads = 0;
      seq = sends.size();
      send_queue.push_back(53);
      send_queue.push_back(52);
      while (!(sends.size() > seq + 1 && sends[seq + 1].input_done >= 0)) begin
        node = (reads % 5 == 0) ? 0 : reads % 5 + 1;
        fresh_read(node, (node == 0) ? RegCount1 : RegLatency, closest);
        reads++;
      end
      $display("INFO %0d counter reads while the counters moved, closest snapshot %0.1f ns inside its limit", reads,
               closest);
      wait_idle(50000, "counter reads while counting");
      check_counters("counters read while counting");
    endtask

    // With the core idle and out of reset every node holds a counter read for the same handshake, so
    // every counter read takes the same number of ring cycles.
    static task automatic check_counter_read_time();
      logic [41:0] reply;
      int cycles;
      int expected;
      bit returned;
      ring_access(1'b0, 0, RegCount0, 32'h0, 0, 1'b1, 64, reply, expected, returned);
      if (!returned) fail("counter read of an idle core did not return");
      $display("INFO counter reads of an idle core return in %0d ring cycles", expected);
      for (int node = 0; node < 6; node++) begin
        for (int address = RegCount0; address <= RegLatency; address++) begin
          for (int round = 0; round < 2; round++) begin
            ring_access(1'b0, node, address, 32'h0, 0, 1'b1, 64, reply, cycles, returned);
            if (!returned) fail("counter read of an idle core did not return");
            check_reply(reply, 1'b0, node, address, cycles, "counter read of an idle core");
            if (cycles != expected)
              fail($sformatf("counter read of node %0d address %0d took %0d ring cycles, others %0d", node, address,
                             cycles, expected));
          end
        end
      end
    endtask

    static task automatic check_counters_zero(input string what);
      for (int node = 0; node < 6; node++)
        for (int address = RegCount0; address <= RegLatency; address++)
          ring_expect(node, address, 0, what);
    endtask

    static task automatic initial_reset();
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      mode_values.push_back(int'(ModeReset));
      mode_commits.push_back(0.0);
      #(60.0);
      random_phase();
      ring_rst_n = 1'b1;
      rst_n = 1'b1;
      tready_limit = 25 + int'(12 * ring_period / clk_period);
      wait_core_ready();
      wait_ring_ready();
      tready_limit = 25;
      settle_edges = 4;
    endtask

    // --------------------------------------------------------------------------------------------
    // Background ring traffic for the random-state resets

    static task automatic ring_background();
      while (background_on) begin
        int epoch;
        int node;
        int address;
        logic [41:0] reply;
        int cycles;
        bit returned;
        bit write;
        logic [31:0] data;
        int generation;
        epoch = reset_epoch;
        node = $urandom_range(0, 5);
        address = $urandom_range(0, 5);
        write = 1'b0;
        data = 0;
        generation = -1;
        if ($urandom_range(99) < 15) begin
          node = 0;
          address = RegMode;
          write = 1'b1;
          data = 32'h4 | $urandom_range(0, 3);
        end
        if (ring_rst_n && ring_high_edges >= 4) begin
          if (write) begin
            mode_values.push_back(int'(data));
            mode_commits.push_back(Never);
            generation = mode_values.size() - 1;
          end
          ring_access(write, node, address, data, 0, 1'b1, 64, reply, cycles, returned);
          if (epoch == reset_epoch && rst_n && ring_rst_n) begin
            if (!returned) fail("background ring frame did not return");
            check_reply(reply, write, node, address, cycles, "background ring frame");
            if (!write && address == RegId && reply[31:0] != IdBase + node) fail("background ID read");
          end
          if (generation >= 0 && returned) mode_commits[generation] = $realtime + 4 * ring_period + 4 * clk_period;
          if (generation >= 0 && !returned) mode_write_lost();
        end
        repeat ($urandom_range(0, 25)) @(posedge ring_clk);
      end
    endtask

    static task automatic background_start();
      background_on = 1'b1;
      wait (background_running);
    endtask

    static task automatic background_stop();
      background_on = 1'b0;
      wait (!background_running);
    endtask

    // --------------------------------------------------------------------------------------------
    // Test: workload

    static task automatic test_workload();
      real stream_rate;
      load_case("workload");
      ready_mode = ReadyAlways;
      stats_enable = 1'b1;
      @(posedge clk);
      stream_start_time = $realtime;
      queue_all();
      wait_idle(200000, "workload");
      stats_enable = 1'b0;
      stream_rate = real'(stream_bytes) / real'(stream_last - stream_first + 1);
      $display("FIGURE runend_bytes_per_cycle %0.3f", worst_runend);
      $display("FIGURE list_bytes_per_cycle %0.3f", worst_list);
      $display("FIGURE backtoback_bytes_per_cycle %0.3f", stream_rate);
      $display("INFO stream of %0d cycles from the first header to the last beat",
               stream_last - sends[0].header_cycle + 1);

      // window for the power activity
      $display("FIGURE stream_start_ns %0.1f", stream_start_time);
      $display("FIGURE stream_end_ns %0.1f", stream_end_time);
      check_counters("workload");
    endtask

    // --------------------------------------------------------------------------------------------
    // Test: latency

    static task automatic test_latency();
      logic [31:0] value;
      bit fault;
      load_case("latency");
      ready_mode = ReadyAlways;

      for (int c = 0; c < 5; c++) begin
        send_one(c, $sformatf("latency chunk %0d", c));

        // lookup, 10 cycles
        ring_read(1, RegLatency, value, fault);
        if (fault || value != 10) fail($sformatf("search LATENCY %0d after chunk %0d, expected 10", value, c));
        $display("INFO chunk %0d: search LATENCY %0d", c, value);

        // gather, exactly 12 cycles
        ring_expect(0, RegLatency, 12, $sformatf("top LATENCY after chunk %0d", c));
      end

      // Run ends around 2^24, 2^25 and 2^31. Their words hold more than four runs and take more
      // than one step, so the top's LATENCY is not checked.
      for (int c = 6; c < 30; c++) begin
        send_one(c, $sformatf("latency chunk %0d", c));
        ring_read(1, RegLatency, value, fault);
        if (fault || value != 10) fail($sformatf("search LATENCY %0d after chunk %0d, expected 10", value, c));
      end

      // child gather of a list view with child data only, the second time right after the first
      // pass of another list view
      mode_write_settled(32'h5);
      send_one(5, "latency list view");
      ring_expect(0, RegLatency, 12, "top LATENCY after the list view");
      send_one(5, "latency list view after a list view");
      ring_expect(0, RegLatency, 12, "top LATENCY after a list view that follows a list view");
      mode_write_settled(ModeReset);

      // offsets and in-word sums of 16,384 and more
      send_one(30, "large child sizes");
      check_counters("latency");
    endtask

    // --------------------------------------------------------------------------------------------
    // Test: stalls

    static task automatic test_stalls();
      load_case("stalls");
      random_tlast = 1'b1;

      // long stalls, list format 0
      ready_mode = ReadyStalls;
      queue_all();
      wait_idle(400000, "stalls, long stalls");
      check_counters("stalls, long stalls");

      // list format 3 behaves as 0
      mode_write_settled(32'h7);
      ready_mode = ReadyRandom;
      ready_percent = 60;
      queue_shuffled();
      wait_idle(400000, "stalls, list format 3");

      // child data only
      mode_write_settled(32'h5);
      ready_percent = 85;
      queue_shuffled();
      wait_idle(400000, "stalls, list format 1");

      // offsets only
      mode_write_settled(32'h6);
      ready_mode = ReadyStalls;
      queue_shuffled();
      wait_idle(400000, "stalls, list format 2");
      check_counters("stalls");
    endtask

    // --------------------------------------------------------------------------------------------
    // Test: resets

    static function automatic int pool_chunk();
      int chunk;
      chunk = pool_next;
      pool_next = (pool_next + 1 < chunk_count) ? pool_next + 1 : 3;
      return chunk;
    endfunction

    static task automatic queue_pool(input int count);
      repeat (count) send_queue.push_back(pool_chunk());
    endtask

    static task automatic expect_first_transfer(input string what);
      wait_core_ready();
      if (!first_cycle_transfer) fail({what, ": no header in the first cycle of s_axis_tready"});
    endtask

    static task automatic test_resets();
      int seq;
      load_case("resets");
      ready_mode = ReadyAlways;

      // M1: core reset at beat 700 of a 1,537-beat chunk, the next header in the first ready cycle
      send_queue.push_back(0);
      send_queue.push_back(pool_chunk());
      while (!(driver_chunk == 0 && driver_beat >= 700)) @(posedge clk);
      random_phase();
      reset_at_minimum(0);
      expect_first_transfer("M1 core reset while loading");
      wait_idle(50000, "M1 core reset while loading");
      check_counters("M1 core reset while loading");

      // M1: core reset while a chunk leaves, with long stalls
      ready_mode = ReadyStalls;
      send_queue.push_back(1);
      send_queue.push_back(pool_chunk());
      send_queue.push_back(pool_chunk());
      seq = sends.size();
      while (!(sends.size() > seq && sends[seq].out_beats >= 100)) @(posedge clk);
      random_phase();
      send_queue.push_front(pool_chunk());
      reset_at_minimum(0);
      expect_first_transfer("M1 core reset while emitting");
      wait_idle(50000, "M1 core reset while emitting");
      check_counters("M1 core reset while emitting");

      // M4: counters clear in a reset of an idle core
      ready_mode = ReadyRandom;
      queue_pool(4);
      wait_idle(50000, "M4 traffic");
      random_phase();
      reset_at_minimum(0);
      wait_core_ready();
      check_counters_zero("M4 counter after a core reset");

      // (b): a core reset alone keeps a MODE that was written
      mode_write_settled(32'h6);
      random_phase();
      reset_at_minimum(0);
      wait_core_ready();
      ring_expect(0, RegMode, 32'h6, "(b) MODE after a core reset");
      send_one(2, "(b) offsets only after a core reset");
      seq = last_send(2);
      if (sends[seq].candidates != 4) fail("(b) list view after a core reset did not follow MODE");

      // ring reset alone in mid-traffic: chunks complete, MODE returns to its reset value, and a
      // frame in the first cycle after the reset is served
      mode_write_settled(32'h5);
      ready_mode = ReadyStalls;
      queue_pool(12);
      repeat (800) @(posedge clk);
      random_phase();
      reset_at_minimum(1);
      ring_first_frame("ring reset alone");
      wait_idle(100000, "ring reset alone");
      ring_expect(0, RegMode, ModeReset, "MODE after a ring reset");
      check_mode_follows(0, "ring reset alone");

      // a frame inside the ring reset, and one a cycle before the reset ends, are ignored
      ring_ignored_frames();

      // both resets in mid-traffic
      mode_write_settled(32'h6);
      ready_mode = ReadyRandom;
      queue_pool(12);
      repeat (700) @(posedge clk);
      random_phase();
      send_queue.push_front(pool_chunk());
      reset_at_minimum(2);
      ring_first_frame("both resets");
      expect_first_transfer("both resets");
      wait_idle(100000, "both resets");
      check_mode_follows(0, "both resets");
      check_counters("both resets");

      // minimum resets from random states, with ring traffic
      for (int round = 0; round < 12; round++) begin
        int kind;
        kind = round % 3;
        $display("INFO random state %0d: reset kind %0d", round, kind);
        ready_mode = (round % 2) ? ReadyStalls : ReadyRandom;
        background_start();
        queue_pool(10);
        repeat ($urandom_range(100, 1500)) @(posedge clk);
        random_phase();
        send_queue.push_front(pool_chunk());
        reset_at_minimum(kind);
        if (kind != 0) ring_first_frame($sformatf("random state %0d", round));
        if (kind != 1) expect_first_transfer($sformatf("random state %0d", round));
        repeat ($urandom_range(100, 800)) @(posedge clk);
        background_stop();
        wait_idle(100000, $sformatf("random state %0d", round));
        wait_mode_settled();
        check_counters($sformatf("random state %0d", round));
      end
    endtask

    // The first frame that the interface allows after a ring reset: sent in the cycle that starts
    // four ring_clk cycles after ring_rst_n rose.
    static task automatic ring_first_frame(input string what);
      logic [41:0] reply;
      int cycles;
      bit returned;
      while (!ring_rst_n || ring_high_edges < 1) @(posedge ring_clk);
      ring_access(1'b0, 0, RegMode, 32'h0, ring_rise_edge + 3, 1'b1, 64, reply, cycles, returned);
      if (!returned) fail({what, ": first frame after the ring reset was not served"});
      check_reply(reply, 1'b0, 0, RegMode, cycles, {what, ", first frame"});
      if (reply[31:0] != ModeReset) fail($sformatf("%s: MODE read %08h after the ring reset", what, reply[31:0]));
    endtask

    static task automatic ring_ignored_frames();
      logic [41:0] reply;
      int cycles;
      bit returned;
      ring_reset_quiet();
      ring_access(1'b0, 5, RegId, 32'h0, 0, 1'b0, 0, reply, cycles, returned);
      while (!ring_rst_n || ring_high_edges < 1) @(posedge ring_clk);
      ring_access(1'b0, 5, RegId, 32'h0, ring_rise_edge + 2, 1'b0, 0, reply, cycles, returned);
      repeat (40) @(posedge ring_clk);
      ring_expect(5, RegId, IdBase + 5, "ID after ignored frames");
    endtask

    // A ring reset of minimum length, run by the agent, so that the caller can send frames while
    // it is low
    static task automatic ring_reset_quiet();
      agent_op = AgentRingReset;
      while (ring_rst_n) @(posedge ring_clk);
    endtask

    // Send a list view once MODE has settled and require the given list format
    static task automatic check_mode_follows(input int value, input string what);
      int seq;
      wait_mode_settled();
      repeat (int'(8 * ring_period / clk_period) + 8) @(posedge clk);
      send_one(2, {what, ", MODE check"});
      seq = last_send(2);
      if (sends[seq].candidates != (1 << format_class(value)))
        fail($sformatf("%s: list view followed classes %0b, MODE %0h", what, sends[seq].classes, value));
    endtask

    // --------------------------------------------------------------------------------------------
    // Test: resets stepped across ring-to-core transfers

    // M3: counter reads during a 10 us core reset answer with a fault, and a MODE write made
    // then reaches the core before it leaves reset
    static task automatic long_core_reset();
      logic [31:0] value;
      bit fault;
      send_one(1, "M3 traffic");
      reset_epoch++;
      rst_n = 1'b0;
      repeat (20) @(posedge ring_clk);
      for (int node = 0; node < 6; node++) begin
        ring_expect(node, RegId, IdBase + node, "ID during a core reset");
        ring_read(node, RegStatus, value, fault);
        if (value[0] != 1'b1 || value[31:2] != 0 || (node != 0 && value[1]))
          fail($sformatf("STATUS %08h of node %0d during a core reset", value, node));
        for (int address = RegCount0; address <= RegLatency; address++) begin
          ring_read(node, address, value, fault);
          if (!fault) fail($sformatf("counter read of node %0d address %0d during a core reset", node, address));
        end
      end
      mode_write(32'h5);
      #(10000.0 - 20 * ring_period);
      rst_n = 1'b1;

      // The core leaves reset only once it holds the value written during the reset, which is
      // transferred after rst_n rises and can take 12 more ring_clk cycles.
      tready_limit = 25 + int'(12 * ring_period / clk_period);
      wait_core_ready();
      tready_limit = 25;
      ring_expect(0, RegMode, 32'h5, "MODE after the long core reset");
      check_steps_mode(32'h5, "M3 long core reset");
    endtask

    // Steps case: chunk 0 is a short list view for MODE checks, chunk 1 a short run-end chunk.
    static task automatic test_steps();
      load_case("steps");
      ready_mode = ReadyAlways;
      if (transfer != "mode") long_core_reset();

      // resets stepped across a MODE transfer or a counter read
      for (int kind = 0; kind < 3; kind++) begin
        if (transfer != "counter") step_mode_transfer(kind);
        if (transfer != "mode") step_counter_read(kind);
      end
    endtask

    static task automatic check_steps_mode(input logic [31:0] value, input string what);
      int seq;
      wait_mode_settled();
      repeat (int'(8 * ring_period / clk_period) + 8) @(posedge clk);
      send_one(0, {what, ", MODE check"});
      seq = last_send(0);
      if (sends[seq].candidates != (1 << format_class(value)))
        fail($sformatf("%s: list view followed classes %0b, MODE %0h", what, sends[seq].classes, value));
    endtask

    // Offsets in clk cycles from the frame's send. Ring resets step by ring cycles because the
    // ring synchronizes its reset and samples nothing in between.
    static task automatic step_mode_transfer(input int kind);
      int window;
      int stride;
      window = int'(24 * ring_period / clk_period);
      stride = (kind == 1) ? int'(ring_period / clk_period) : step_stride;
      for (int offset = 0; offset <= window; offset += stride) begin
        logic [31:0] value;
        logic [31:0] expected;
        string what;
        value = (offset % 2) ? 32'h5 : 32'h6;
        what = $sformatf("reset kind %0d at %0d cycles into a MODE write", kind, offset);
        agent_value = value;
        agent_op = AgentModeWrite;
        wait (ring_busy);
        while (ring_req) @(posedge ring_clk);
        repeat (offset) @(posedge clk);
        random_phase_small();
        reset_at_minimum(kind);
        wait (agent_op == AgentIdle);
        if (kind != 1) wait_core_ready();
        wait_ring_ready();
        expected = (kind == 0) ? value : ModeReset;
        ring_expect(0, RegMode, expected, what);
        check_steps_mode(expected, what);
      end
    endtask

    static task automatic step_counter_read(input int kind);
      int window;
      int stride;
      window = int'(24 * ring_period / clk_period);
      stride = (kind == 1) ? int'(ring_period / clk_period) : step_stride;
      for (int offset = 0; offset <= window; offset += stride) begin
        int snapshot;
        string what;

        // the top's output beats and lane 3's rows written, alternately
        if (count_beats == 0) send_one(1, "counter traffic");
        agent_node = (offset % 2) ? 5 : 0;
        agent_address = (offset % 2) ? RegLatency : RegCount1;
        snapshot = (offset % 2) ? count_rows[3] : count_beats;
        what = $sformatf("reset kind %0d at %0d cycles into a counter read of node %0d", kind, offset, agent_node);
        agent_op = AgentCounterRead;
        wait (ring_busy);
        while (ring_req) @(posedge ring_clk);
        repeat (offset) @(posedge clk);
        random_phase_small();
        reset_at_minimum(kind);
        wait (agent_op == AgentIdle);

        // A held snapshot, or a fault with data 0. A read that meets the reset gets one of the two,
        // so a 0 without a fault passes only as the cleared counter, taken once the core had left
        // reset.
        if (step_returned) begin
          if (step_reply[39:32] != {1'b0, 3'(agent_node), 4'(agent_address)} || !step_reply[40])
            fail($sformatf("%s: frame returned as %011h", what, step_reply));
          if (step_cycles > 22) fail($sformatf("%s: read took %0d ring cycles, limit 22", what, step_cycles));
          if (step_cycles > step_slowest) step_slowest = step_cycles;
          if (step_reply[41] && step_reply[31:0] != 0)
            fail($sformatf("%s: fault with data %08h", what, step_reply[31:0]));
          if (!step_reply[41] && step_reply[31:0] != snapshot &&
              (step_reply[31:0] != 0 || core_ready_time >= snapshot_latest(agent_node)))
            fail($sformatf("%s: read %08h without a fault, expected %08h", what, step_reply[31:0], snapshot));
          if (kind == 1 && (step_reply[41] || step_reply[31:0] != snapshot))
            fail($sformatf("%s: read %08h fault %0d with the core running", what, step_reply[31:0], step_reply[41]));
        end else if (kind == 0) begin
          fail({what, ": read did not return"});
        end
        if (kind != 1) wait_core_ready();
        wait_ring_ready();
        ring_expect(agent_node, agent_address, (offset % 2) ? count_rows[3] : count_beats, {what, ", next read"});
      end
      $display("INFO reset kind %0d across counter reads: slowest reply %0d ring cycles", kind, step_slowest);
    endtask

    static task automatic random_phase_small();
      #($urandom_range(0, 900) * 0.001);
    endtask

    // --------------------------------------------------------------------------------------------
    // Test: ring

    static task automatic test_ring();
      logic [31:0] value;
      bit fault;
      bit returned;
      logic [41:0] reply;
      int cycles;
      int certain;
      int changes;
      int seq;
      load_case("ring");
      ready_mode = ReadyAlways;

      // every node's registers
      for (int node = 0; node < 6; node++) begin
        ring_expect(node, RegId, IdBase + node, "ID");
        ring_expect(node, RegStatus, 0, "STATUS of an idle core");
        ring_expect(node, RegMode, (node == 0) ? ModeReset : 0, "MODE");
        for (int address = 6; address < 16; address++) ring_expect(node, address, 0, "reserved address");
        for (int address = RegCount0; address <= RegLatency; address++)
          ring_expect(node, address, 0, "counter after reset");
      end

      // writes to read-only and reserved registers are ignored
      for (int node = 0; node < 6; node++) begin
        ring_write(node, RegId, 32'hFFFF_FFFF, returned);
        if (!returned) fail("write of ID did not return");
        ring_write(node, RegStatus, 32'hFFFF_FFFF, returned);
        if (!returned) fail("write of STATUS did not return");
        if (node != 0) begin
          ring_write(node, RegMode, 32'hFFFF_FFFF, returned);
          if (!returned) fail("write of MODE did not return");
        end
        for (int address = 6; address < 16; address++) begin
          ring_write(node, address, 32'hFFFF_FFFF, returned);
          if (!returned) fail("write of a reserved address did not return");
        end
      end
      for (int node = 0; node < 6; node++) begin
        ring_expect(node, RegId, IdBase + node, "ID after a write");
        ring_expect(node, RegStatus, 0, "STATUS after a write");
        ring_expect(node, RegMode, (node == 0) ? ModeReset : 0, "MODE after writes");
        for (int address = 6; address < 16; address++) ring_expect(node, address, 0, "reserved address after a write");
      end

      // nodes 6 and 7 do not exist
      for (int node = 6; node < 8; node++) begin
        for (int write = 0; write < 2; write++) begin
          ring_access(1'(write), node, RegMode, 32'h1234_5670 + node, 0, 1'b1, 64, reply, cycles, returned);
          if (!returned) fail($sformatf("frame for node %0d did not return", node));
          check_reply(reply, 1'(write), node, RegMode, cycles, $sformatf("frame for node %0d", node));
          if (reply[31:0] != 32'h1234_5670 + node) fail($sformatf("frame for node %0d changed its data", node));
        end
      end
      ring_expect(0, RegMode, ModeReset, "MODE after frames for unknown nodes");

      // MODE reserved bits read as written and do not change the format
      mode_write_settled(32'hA5A5_A5A5);
      ring_expect(0, RegMode, 32'hA5A5_A5A5, "MODE reserved bits");
      send_one(0, "list format 1 with reserved MODE bits");
      seq = last_send(0);
      if (sends[seq].candidates != 2) fail("list view did not follow MODE with reserved bits set");
      mode_write_settled(ModeReset);

      check_counter_read_time();

      // counters after traffic
      for (int c = 0; c < 6; c++) send_queue.push_back(c);
      wait_idle(50000, "counter traffic");
      check_counters("ring counters");

      read_moving_counters();

      // M2: MODE changes while chunks stream, every chunk follows exactly one value
      ready_mode = ReadyStalls;
      seq = sends.size();
      for (int c = 0; c < 48; c++) send_queue.push_back(c);
      changes = 0;
      while (send_queue.size() > 0 || driver_chunk >= 0) begin
        repeat ($urandom_range(20, 250)) @(posedge clk);
        mode_write(32'h4 | ((changes + 1) % 4));
        changes++;
      end
      wait_idle(200000, "M2 MODE changes while streaming");
      certain = 0;
      for (int k = seq; k < sends.size(); k++) if ($countones(sends[k].candidates) == 1) certain++;
      $display("INFO M2: %0d MODE writes, %0d of %0d chunks had one possible MODE value", changes, certain,
               sends.size() - seq);
      if (certain < 4 || sends.size() - seq - certain < 4)
        fail("M2: the MODE writes did not overlap the stream as planned");
      mode_write_settled(ModeReset);

      // ingress_enable = 0 holds a header of an idle ingress. The ingress register slice may take
      // the header and one more beat before s_axis_tready falls, but no output may appear.
      ready_mode = ReadyAlways;
      mode_write_settled(32'h0);
      seq = beats_accepted;
      send_queue.push_back(3);
      repeat (600) @(posedge clk);
      if (beats_accepted - seq > 2 || match_seq >= 0)
        fail($sformatf("%0d beats taken while ingress_enable was 0", beats_accepted - seq));
      $display("INFO ingress_enable 0: %0d beats of the held chunk taken", beats_accepted - seq);
      mode_write(ModeReset);
      wait_idle(20000, "ingress enabled again");

      // ingress_enable = 0 while a chunk loads: it completes, and the next header waits
      send_queue.push_back(52);
      send_queue.push_back(4);
      while (!(driver_chunk == 52 && driver_beat >= 10)) @(posedge clk);
      mode_write_settled(32'h0);
      if (driver_chunk != 52) fail("bench: chunk 52 finished loading before ingress_enable fell");
      while (driver_chunk == 52) @(posedge clk);
      seq = beats_accepted;
      repeat (800) @(posedge clk);
      if (beats_accepted - seq > 2)
        fail($sformatf("%0d beats of the next chunk taken while ingress_enable was 0", beats_accepted - seq));
      if (!sends[last_send(52)].done) fail("chunk 52 did not complete while ingress_enable was 0");
      if (match_seq >= 0 && sends[match_seq].chunk == 4) fail("output of a header held by ingress_enable");
      mode_write(ModeReset);
      wait_idle(20000, "ingress enabled after a held header");
      check_counters("ring end");
    endtask

    // --------------------------------------------------------------------------------------------
    // Test: load and emit overlap

    static task automatic test_overlap();
      real rate_a;
      real rate_b;
      int first;
      int seq;
      real stream_rate;
      longint bytes;
      load_case("overlap");
      ready_mode = ReadyAlways;

      // O2: bank A loads run ends at half rate, bank B at full rate while bank A is busy
      send_queue.push_back(0);
      send_queue.push_back(1);
      wait_idle(50000, "O2 bank loading");
      first = sends.size() - 2;
      rate_a = real'(index_beats(0) - 1) / real'(sends[first].index_last - sends[first].index_first);
      rate_b = real'(index_beats(1) - 1) / real'(sends[first + 1].index_last - sends[first + 1].index_first);
      $display("INFO O2: index beats a cycle, bank A %0.3f, bank B %0.3f", rate_a, rate_b);
      if (sends[first + 1].index_last >= sends[first].last_out)
        fail("O2: second chunk's index did not load while the first emitted");
      if (rate_a < 0.45) rate_miss($sformatf("O2: bank A loads %0.3f index beats a cycle", rate_a));
      if (rate_b < 0.9) rate_miss($sformatf("O2: bank B loads %0.3f index beats a cycle", rate_b));

      // O1: the next chunk loads while the current one emits
      first = sends.size();
      for (int c = 2; c < 8; c++) send_queue.push_back(c);
      wait_idle(50000, "O1 stream");
      for (int k = first + 1; k < sends.size(); k++)
        if (sends[k].header_cycle >= sends[k - 1].last_out)
          fail($sformatf("O1: header of send %0d waited for the end of the previous output", k));
      bytes = 0;
      for (int k = first; k < sends.size(); k++) bytes += sends[k].out_bytes;
      stream_rate = real'(bytes) / real'(sends[sends.size() - 1].last_out - sends[first].first_out + 1);
      $display("INFO O1: stream of six chunks at %0.2f bytes a cycle", stream_rate);
      if (stream_rate < 20.0) rate_miss($sformatf("O1: stream at %0.2f bytes a cycle", stream_rate));

      // (a) the only data word of a chunk waits in lane 0's write buffer while the previous chunk
      // reads lane 0 every cycle, and rows of older chunks in both halves must not be read
      send_queue.push_back(8);
      send_queue.push_back(9);
      wait_idle(20000, "(a) older data");
      send_queue.push_back(10);
      while (!(sends.size() > 0 && sends[sends.size() - 1].chunk == 10 && sends[sends.size() - 1].first_out >= 0))
        @(posedge clk);
      seq = sends.size() - 1;
      send_queue.push_back(11);
      wait_idle(20000, "(a) stale rows");
      if (sends[seq + 1].input_done >= sends[seq].last_out)
        fail("(a): the chunk did not load while the previous one read lane 0");
      check_counters("overlap");
    endtask

    // --------------------------------------------------------------------------------------------
    // Test: gather patterns at full rate

    static task automatic test_gather();
      load_case("gather");
      ready_mode = ReadyAlways;
      strict_rate = 1'b1;

      // O3, O4, O5 and (c), each without an idle cycle
      for (int c = 0; c < 4; c++) send_one(c, $sformatf("gather chunk %0d", c));
      strict_rate = 1'b0;

      // the same with stalls, back to back
      ready_mode = ReadyStalls;
      queue_all();
      wait_idle(200000, "gather with stalls");
      check_counters("gather");
    endtask

    // --------------------------------------------------------------------------------------------
    // Test: list views that end in empty lists

    static task automatic wait_complete(input int seq, input int limit, input string what);
      longint start;
      start = cycle;
      while (!(sends.size() > seq && sends[seq].done)) begin
        @(posedge clk);
        if (cycle - start > limit) begin
          if (sends.size() > seq)
            $display("ERROR chunk %0d (send %0d) has %0d output beats after %0d cycles", sends[seq].chunk, seq,
                     sends[seq].out_beats, limit);
          fail($sformatf("timeout in %s", what));
        end
      end
    endtask

    // Tails case: chunks 0 to 2 go back to back. Chunks 3 and 4 share 2,048 pairs and differ in
    // slice length, and chunk 5 follows either of them.
    static task automatic test_tails();
      int seq;
      load_case("tails");
      ready_mode = ReadyAlways;

      // Chunk 0 ends in 32 empty lists, so its last beat can leave while its second pass still
      // reads them, and chunk 2 then waits for the index bank that chunk 0 holds.
      for (int c = 0; c < 3; c++) send_queue.push_back(c);
      wait_idle(5000, "three chunks back to back");
      check_counters("three chunks back to back");

      // the next list view's header a few cycles after the last beat of a long run of empty lists
      for (int chunk = 3; chunk < 5; chunk++) begin
        for (int delay = 4; delay <= 8; delay++) begin
          string what;
          what = $sformatf("chunk 5 sent %0d cycles after the last beat of chunk %0d", delay, chunk);
          seq = sends.size();
          send_queue.push_back(chunk);
          wait_complete(seq, 10000, what);
          header_not_before = sends[seq].last_out + delay;
          send_queue.push_back(5);
          wait_idle(10000, what);
          if (sends[seq + 1].header_cycle != sends[seq].last_out + delay)
            fail($sformatf("bench: %s, header moved %0d cycles after it", what,
                           sends[seq + 1].header_cycle - sends[seq].last_out));
          check_counters(what);
        end
      end
    endtask

    // --------------------------------------------------------------------------------------------
    // Test: MODE after a core reset

    // Output classes that a list view's output matched, as a bit mask
    static task automatic expect_classes(input int seq, input int classes, input string what);
      if (sends[seq].classes != classes)
        fail($sformatf("%s: list view matched output classes %03b, expected %03b", what, sends[seq].classes, classes));
    endtask

    static task automatic test_reset_mode();
      int seq;
      load_case("reset_mode");
      ready_mode = ReadyAlways;

      // Core resets alone at the minimum length, with no write, the header at 0 to 5 cycles after
      // s_axis_tready rises. MODE is kept, so the list view must come out as offsets only.
      mode_write_settled(32'h6);
      for (int delay = 0; delay <= 5; delay++) begin
        string what;
        what = $sformatf("MODE 6 kept over a core reset, header %0d cycles after s_axis_tready", delay);
        random_phase_small();
        reset_epoch++;
        rst_n = 1'b0;
        header_after_ready = delay;
        seq = sends.size();
        send_queue.push_back(0);
        #(core_minimum());
        rst_n = 1'b1;
        wait_core_ready();
        wait_idle(2000, what);
        header_after_ready = -1;
        if (sends.size() != seq + 1) fail({what, ": list view not sent"});
        if (sends[seq].header_cycle != ingress_ready_cycle + delay)
          fail($sformatf("bench: %s, header moved %0d cycles after it", what,
                         sends[seq].header_cycle - ingress_ready_cycle));
        expect_classes(seq, 3'b100, what);
      end

      // MODE written during a core reset alone, the header at 0 to 38 cycles after s_axis_tready
      // rises. The core must leave reset holding the new value.
      for (int delay = 0; delay <= 38; delay += 2) begin
        string what;
        what = $sformatf("MODE 5 written during a core reset, header %0d cycles after s_axis_tready", delay);
        mode_write_settled(32'h6);
        reset_epoch++;
        rst_n = 1'b0;
        repeat (12) @(posedge ring_clk);
        mode_write(32'h5);
        repeat (8) @(posedge ring_clk);
        tready_limit = 25 + int'(12 * ring_period / clk_period);
        header_after_ready = delay;
        seq = sends.size();
        send_queue.push_back(0);
        rst_n = 1'b1;
        wait_core_ready();
        wait_idle(2000, what);
        header_after_ready = -1;
        tready_limit = 25;
        if (sends.size() != seq + 1) fail({what, ": list view not sent"});
        if (sends[seq].header_cycle != ingress_ready_cycle + delay)
          fail($sformatf("bench: %s, header moved %0d cycles after it", what,
                         sends[seq].header_cycle - ingress_ready_cycle));
        expect_classes(seq, 3'b010, what);
      end

      // Both resets, the ring's falling 15 to 26 ns after the core's and rising after it. A list
      // view waits at the ingress and must follow the reset value of MODE.
      for (int longer = 0; longer < 2; longer++) begin
        for (int step = 0; step < 16; step++) begin
          realtime lag;
          realtime ring_low;
          realtime core_low;
          int generation;
          string what;
          lag = 15.0 + 0.7 * step;
          ring_low = longer ? 60.0 : 27.0;
          core_low = 40 * clk_period;
          what = $sformatf("ring_rst_n low from %0.1f to %0.1f ns into a core reset of %0.1f ns", lag,
                           lag + ring_low, core_low);
          wait_ring_ready();
          mode_write_settled(32'h6);
          @(posedge clk);
          random_phase_small();
          reset_epoch++;
          mode_values.push_back(int'(ModeReset));
          mode_commits.push_back(Never);
          generation = mode_values.size() - 1;
          tready_limit = int'((lag + ring_low - core_low) / clk_period) + 2 + 25 + int'(12 * ring_period / clk_period);
          seq = sends.size();
          rst_n = 1'b0;
          send_queue.push_back(0);
          #(lag);
          ring_rst_n = 1'b0;
          #(core_low - lag);
          rst_n = 1'b1;
          #(lag + ring_low - core_low);
          ring_rst_n = 1'b1;
          mode_commits[generation] = $realtime + 12 * ring_period + 8 * clk_period;
          wait_core_ready();
          wait_idle(2000, what);
          tready_limit = 25;
          if (sends.size() != seq + 1) fail({what, ": list view not sent"});
          if (!first_cycle_transfer) fail({what, ": header not taken in the first cycle of s_axis_tready"});
          expect_classes(seq, 3'b001, what);
        end
      end
      wait_ring_ready();
      check_counters("MODE after core resets");
    endtask

    // --------------------------------------------------------------------------------------------
    // Test: counter read that meets a core reset

    // The ring_clk edge, at least two ahead, on which to drive a frame so that the edge that samples
    // it falls in the given third of a clk cycle
    static task automatic pick_sample_edge(input int third, output longint sample_edge);
      realtime sample;
      real phase;
      @(negedge ring_clk);
      sample_edge = ring_edges + 2;
      forever begin
        sample = ring_edge_time + (sample_edge + 1 - ring_edges) * ring_period;
        phase = (sample - clk_edge_time) / clk_period;
        phase = phase - $floor(phase);
        if (int'($floor(phase * 3.0)) == third) break;
        sample_edge++;
      end
    endtask

    static task automatic test_reset_read();
      int snapshots;
      int faults;
      load_case("reset_read");
      ready_mode = ReadyAlways;
      snapshots = 0;
      faults = 0;

      // rst_n falls 40 to 69.75 clk cycles after the edge that samples a read of lane 3's rows
      // written, in quarter cycles, with the sampling edge in each third of a clk cycle
      for (int step = 0; step < 120; step++) begin
        for (int third = 0; third < 3; third++) begin
          int expected;
          realtime delay;
          string what;
          if (count_rows[3] == 0) send_one(0, "rows for lane 3");
          expected = count_rows[3];
          delay = (160 + step) * clk_period / 4.0;
          what = $sformatf("core reset %0.2f clk cycles after a read of node 5 LATENCY is sampled, phase %0d",
                           delay / clk_period, third);
          pick_sample_edge(third, agent_at_edge);
          agent_node = 5;
          agent_address = RegLatency;
          agent_op = AgentCounterRead;
          wait (ring_busy);
          wait (!ring_req);
          agent_at_edge = 0;
          #(ring_sample_time + delay - $realtime);
          core_reset(core_minimum());
          wait (agent_op == AgentIdle);
          if (!step_returned) fail({what, ": read did not return"});
          check_reply(step_reply, 1'b0, 5, RegLatency, step_cycles, what);
          if (!step_reply[41] && step_reply[31:0] != expected)
            fail($sformatf("%s: read %08h without a fault, expected the snapshot %08h", what, step_reply[31:0],
                           expected));
          if (step_reply[41]) faults++;
          else snapshots++;
          wait_core_ready();
          ring_expect(5, RegLatency, 0, {what, ", read after the reset"});
        end
      end
      $display("INFO %0d reads returned the snapshot and %0d a fault", snapshots, faults);
      if (snapshots == 0 || faults == 0) fail("bench: the resets did not cover both replies");
    endtask

    // --------------------------------------------------------------------------------------------
    // Test: lookups next to a row's last run end

    // Lookup case: chunk 0 holds bank A, and each later chunk has its slice offset 0 to 7 above the
    // last run end of a row. Each goes once alone, into bank A, and once behind chunk 0, into bank B.
    static task automatic test_lookup();
      int seq;
      load_case("lookup");
      ready_mode = ReadyAlways;
      for (int c = 1; c < chunk_count; c++) begin
        send_one(c, $sformatf("lookup chunk %0d in bank A", c));
        seq = sends.size();
        send_queue.push_back(0);
        send_queue.push_back(c);
        wait_idle(20000, $sformatf("lookup chunk %0d in bank B", c));
        if (sends[seq + 1].index_last >= sends[seq].last_out)
          fail($sformatf("bench: lookup chunk %0d loaded after chunk 0 had freed bank A", c));
      end
      check_counters("lookup");
    endtask

  endclass

  // Clocks
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) clk_period = period;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // The ring clock starts at an odd phase and drifts against clk because 937.5 ps rounds to 938 ps.
  initial begin
    int phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    #(1.237 + 0.311 * (phase_seed % 7));
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  // Watchdog
  initial begin
    #1;
    #(watchdog_ns);
    $display("INFO at the watchdog: %0d chunks queued, chunk %0d at input beat %0d, %0d chunks pending output,",
             send_queue.size(), driver_chunk, driver_beat, pending.size());
    $display("INFO   ring busy %0d, MODE generation %0d taken of %0d, core in reset %0d", ring_busy,
             Bench::mode_floor(), mode_values.size(), core_in_reset);
    Bench::fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
  end

  // The design's assertions judge nothing before the first reset has acted. From a random start the
  // top's reset pipeline (two synchronizer stages and the partitions' reset registers) and every
  // register behind it hold random values for the first cycles, and the search partition's lookup
  // assertion fired at 1 ns on the top's tree-stage netlist. Both resets are held for 60 ns at the
  // start, so the assertions are turned on once both are released.
  initial begin
    $assertoff;
    wait (rst_n && ring_rst_n);
    $asserton;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    clk_edge_time = $realtime;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      s_axis_tvalid <= 1'b0;
      driver_chunk = -1;
      ingress_ready_cycle = -1;
    end else begin
      if (ingress_ready_cycle < 0 && s_axis_tready) ingress_ready_cycle = cycle;
      if (s_axis_tvalid && s_axis_tready) Bench::beat_taken();
      if (!s_axis_tvalid || s_axis_tready) begin
        if (driver_chunk < 0 && send_queue.size() > 0 && Bench::header_allowed()) begin
          driver_chunk = send_queue.pop_front();
          driver_beat = 0;
          driver_gap = int'(in_mem[Bench::in_start(driver_chunk)][263:256]);
        end
        if (driver_chunk >= 0 && driver_gap == 0) begin
          s_axis_tvalid <= 1'b1;
          s_axis_tdata <= in_mem[Bench::in_start(driver_chunk) + driver_beat][255:0];
          s_axis_tkeep <= $urandom;
          s_axis_tlast <= random_tlast ? 1'($urandom) : (driver_beat == Bench::in_count(driver_chunk) - 1);
        end else begin
          s_axis_tvalid <= 1'b0;
          if (driver_gap > 0) driver_gap--;
        end
      end
    end
  end

  always @(posedge clk) begin
    case (ready_mode)
      ReadyAlways: m_axis_tready <= 1'b1;
      ReadyRandom: m_axis_tready <= ($urandom_range(99) < ready_percent);
      default: begin
        if (stall_left == 0) begin
          stalled = ($urandom_range(99) < 35);
          stall_left = stalled ? $urandom_range(1, 400) : $urandom_range(1, 150);
        end
        stall_left--;
        m_axis_tready <= !stalled && ($urandom_range(99) < 90);
      end
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      if (!core_in_reset || rst_high_edges != 0) Bench::core_reset_seen();
      if (!ring_rst_n) ring_reset_overlap = 1'b1;
      rst_low_edges++;
      if (rst_low_edges >= settle_edges && s_axis_tready)
        Bench::fail("s_axis_tready high more than 3 cycles into a core reset");
      if (rst_low_edges >= settle_edges && m_axis_tvalid)
        Bench::fail("m_axis_tvalid high more than 3 cycles into a core reset");
    end else if (core_in_reset) begin
      rst_high_edges++;
      if (m_axis_tvalid) Bench::fail("m_axis_tvalid high before the core left reset");
      if (s_axis_tready) begin
        core_in_reset = 1'b0;
        first_cycle_transfer = s_axis_tvalid;
        core_ready_time = $realtime;
        if (ring_reset_overlap && !ring_rst_n)
          Bench::fail($sformatf("s_axis_tready rose %0d cycles after rst_n with ring_rst_n still low",
                                rst_high_edges));
        core_reset_until = $realtime + 8 * ring_period + 8 * clk_period;
        if (rst_high_edges > tready_limit)
          Bench::fail($sformatf("s_axis_tready rose %0d cycles after rst_n, limit %0d", rst_high_edges, tready_limit));
      end else if (rst_high_edges > tready_limit) begin
        Bench::fail($sformatf("s_axis_tready still low %0d cycles after rst_n rose", rst_high_edges));
      end
    end else begin
      if (prev_waiting) begin
        if (!m_axis_tvalid) Bench::fail("m_axis_tvalid fell while the beat waited for m_axis_tready");
        if (m_axis_tdata != prev_data || m_axis_tkeep != prev_keep || m_axis_tlast != prev_last ||
            m_axis_tuser != prev_user)
          Bench::fail("m_axis beat changed while it waited for m_axis_tready");
      end
      if (m_axis_tvalid && m_axis_tready) Bench::output_beat();
      prev_waiting = m_axis_tvalid && !m_axis_tready;
      prev_data = m_axis_tdata;
      prev_keep = m_axis_tkeep;
      prev_last = m_axis_tlast;
      prev_user = m_axis_tuser;
    end
  end

  always @(posedge ring_clk) begin
    ring_edges = ring_edges + 1;
    ring_edge_time = $realtime;
    if (!ring_rst_n) begin
      ring_low_edges++;
      ring_high_edges = 0;
      if (ring_out_valid) begin
        if (ring_low_edges >= settle_edges + 2) Bench::fail("ring_out_valid high while the ring is in reset");
        else if (ring_wait) begin
          ring_reply = ring_out_data;
          ring_reply_edge = ring_edges;
          ring_reply_time = $realtime;
          ring_wait = 1'b0;
          ring_got = 1'b1;
        end
      end
      if (ring_low_edges >= 6 && ring_wait) begin
        ring_wait = 1'b0;
        ring_lost = 1'b1;
      end
    end else begin
      if (ring_low_edges != 0) begin
        ring_rise_edge = ring_edges;
        ring_low_edges = 0;
        if (ring_wait) begin
          ring_wait = 1'b0;
          ring_lost = 1'b1;
        end
      end
      if (ring_high_edges < 1000) ring_high_edges++;
      if (ring_out_valid) begin
        if (ring_high_edges <= 5) Bench::fail("ring_out_valid high while the ring is in reset");
        else if (ring_wait) begin
          ring_reply = ring_out_data;
          ring_reply_edge = ring_edges;
          ring_reply_time = $realtime;
          ring_wait = 1'b0;
          ring_got = 1'b1;
        end else begin
          Bench::fail($sformatf("ring frame %011h returned with none outstanding", ring_out_data));
        end
      end
    end

    ring_in_valid <= 1'b0;
    if (ring_req && ring_edges >= ring_req_at) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= ring_req_frame;
      ring_sample_time = $realtime + ring_period;
      ring_req = 1'b0;
      ring_sent_edge = ring_edges + 1;
      ring_wait = ring_req_expect;

      // The design samples the frame at the next edge. Before the fifth edge after the rise of
      // ring_rst_n it ignores the frame, so none is awaited and any return is an error.
      if (!ring_rst_n || ring_high_edges < 4) begin
        ring_lost = ring_wait;
        ring_wait = 1'b0;
      end
    end
  end

  // Background ring traffic and the ring agent. Verilator does not let a process forked inside a
  // class task see later changes of module variables, so these run as processes of their own.

  initial forever begin
    wait (background_on);
    background_running = 1'b1;
    Bench::ring_background();
    background_running = 1'b0;
  end

  initial forever begin
    wait (agent_op != AgentIdle);
    case (agent_op)
      AgentModeWrite: Bench::mode_write(agent_value);
      AgentCounterRead:
        Bench::ring_access(1'b0, agent_node, agent_address, 32'h0, agent_at_edge, 1'b1, 64, step_reply, step_cycles,
                           step_returned);
      default: Bench::ring_reset(Bench::ring_minimum());
    endcase
    agent_op = AgentIdle;
  end

  // Main
  initial begin
    real limit;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("step_stride=%d", step_stride));
    void'($value$plusargs("transfer=%s", transfer));

    // about four times each run's length
    case (test_name)
      "workload": watchdog_ns = 30000.0;
      "reset_mode": watchdog_ns = 80000.0;
      "tails", "overlap": watchdog_ns = 100000.0;
      "latency": watchdog_ns = 60000.0;
      "gather": watchdog_ns = 80000.0;
      "ring": watchdog_ns = 150000.0;
      "resets": watchdog_ns = 220000.0;
      "stalls": watchdog_ns = 300000.0;
      default: watchdog_ns = 450000.0;
    endcase
    if ($value$plusargs("watchdog_ns=%f", limit)) watchdog_ns = limit;
    void'($urandom(seed));
    Bench::initial_reset();
    case (test_name)
      "workload": Bench::test_workload();
      "latency": Bench::test_latency();
      "stalls": Bench::test_stalls();
      "resets": Bench::test_resets();
      "steps": Bench::test_steps();
      "ring": Bench::test_ring();
      "overlap": begin
        // The lookup's chunks follow in the same run, since sign-off takes at most 12 runs.
        Bench::test_overlap();
        Bench::test_lookup();
      end
      "gather": Bench::test_gather();
      "tails": Bench::test_tails();
      "reset_mode": Bench::test_reset_mode();
      "reset_read": Bench::test_reset_read();
      default: Bench::fail({"unknown test ", test_name});
    endcase
    repeat (20) @(posedge clk);
    $display("FIGURE cycles %0d", cycle);
    if (rate_total > 0) Bench::fail($sformatf("%0d rates missed, first: %s", rate_total, rate_first));
    Bench::pass();
  end

  final begin
    if (verdict == "") $display("BENCH FAIL simulation ended without a verdict");
    else $display("%s", verdict);
  end

endmodule
