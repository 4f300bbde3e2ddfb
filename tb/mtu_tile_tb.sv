// Self-checking testbench of the merge tile mtu_tile
`timescale 1ns/1ps

module mtu_tile_tb;

  localparam int LEAVES = 8;
  localparam int PAIRS = LEAVES / 2;
  localparam int CREDITS = 8;
  localparam int LATENCY = 11;
  localparam int LATENCY_MAX = 12;
  localparam int MAX_JOBS = 256;
  localparam int STALL_LIMIT = 2000;
  localparam int CYCLE_LIMIT = 40000;
  localparam int WORKLOAD_JOBS = 4;
  localparam int WORKLOAD_LENGTH = 96;

  typedef struct packed {
    logic        token;
    logic [15:0] job;
    logic [63:0] record;
  } transfer_t;

  // Sender, scoreboard and stimulus of the tile. Verilator compiles class methods once instead
  // of inlining them at every call, which keeps the build short.
  class TileBench;

    // Settings
    bit feed_random_choice;
    bit quiet_inputs;
    int feed_gap_pct;
    int feed_pause_pct;
    int feed_pause_max;
    bit ready_bursty;
    int ready_short_pct;
    int ready_long_pct;
    int ready_long_max;

    // Port drive for the next rising edge
    logic                rst_n;
    logic [3:0]          scan_in;
    logic [PAIRS-1:0]    leaf_valid;
    logic [PAIRS-1:0]    leaf_sel;
    logic [PAIRS-1:0]    leaf_eor;
    logic [64*PAIRS-1:0] leaf_data;
    logic                out_ready;

    // Cycle and reset state
    // "cycle" numbers the rising edge that samples what is driven now, so a latency is the
    // difference of two sampling edges.
    logic [63:0] rng;
    longint      cycle;
    int          errors;
    int          reset_left;
    int          low_edges;
    bit          judge;
    longint      last_progress;
    int          feed_pause_left;
    int          stall_left;

    // Sender side of each leaf
    transfer_t feed [LEAVES][$];
    int        credit [LEAVES];
    longint    sent [LEAVES];
    longint    credited [LEAVES];
    longint    enqueued [LEAVES];
    bit        rotate [PAIRS];

    // Jobs
    logic [63:0] draft [LEAVES][$];
    logic [63:0] job_expected [MAX_JOBS][$];
    int          job_records [MAX_JOBS];
    int          job_tokens_sent [MAX_JOBS];
    longint      job_first_cycle [MAX_JOBS];
    longint      job_last_token [MAX_JOBS];
    longint      job_eor_cycle [MAX_JOBS];
    longint      job_credit_target [MAX_JOBS][LEAVES];
    int          next_job;
    int          jobs_done;
    int          out_jobs [$];

    // Scoreboard of the job at the output
    int          head_job;
    int          out_index;
    logic [31:0] last_key;
    int          pending [logic [63:0]];
    longint      send_cycle [logic [63:0]];

    // Output hold check
    bit           held;
    longint       appear_cycle;
    logic [2:0]   held_count;
    logic         held_eor;
    logic [255:0] held_data;

    // Token lanes reached in the tails test
    bit middle_seen [2][2][2];
    bit root_seen [4][4];

    function new(int unsigned seed);
      rng = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
      if (rng == 0)
        rng = 64'h1;
      feed_random_choice = 1'b0;
      quiet_inputs = 1'b0;
      feed_gap_pct = 0;
      feed_pause_pct = 0;
      feed_pause_max = 1;
      ready_bursty = 1'b0;
      ready_short_pct = 0;
      ready_long_pct = 0;
      ready_long_max = 1;

      // rst_n is low for the first edge already
      rst_n = 1'b0;
      scan_in = '0;
      leaf_valid = '0;
      leaf_sel = '0;
      leaf_eor = '0;
      leaf_data = '0;
      out_ready = 1'b0;
      cycle = 0;
      errors = 0;
      reset_left = 4;
      low_edges = 0;
      judge = 1'b0;
      last_progress = 0;
      next_job = 0;
      jobs_done = 0;
      appear_cycle = 0;
      held_count = '0;
      held_eor = 1'b0;
      held_data = '0;
      clear_state();
      foreach (middle_seen[m, a, b])
        middle_seen[m][a][b] = 1'b0;
      foreach (root_seen[a, b])
        root_seen[a][b] = 1'b0;
    endfunction

    // Random numbers
    // A private xorshift generator keeps the stimulus of a seed identical in RTL and gate runs,
    // which reseed $urandom.
    function logic [31:0] random32();
      rng = rng ^ (rng << 13);
      rng = rng ^ (rng >> 7);
      rng = rng ^ (rng << 17);
      return rng[63:32];
    endfunction

    function int below(int n);
      return int'(random32() % n);
    endfunction

    function bit chance(int pct);
      return below(100) < pct;
    endfunction

    function logic [63:0] random64();
      return {random32(), random32()};
    endfunction

    function logic random_bit();
      logic [31:0] value;
      value = random32();
      return value[31];
    endfunction

    // Errors
    function void fail(string message);
      errors++;
      $display("error at cycle %0d: %s", cycle, message);
    endfunction

    function void finish_run();
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    endfunction

    // Bench state after a reset
    function void clear_state();
      for (int l = 0; l < LEAVES; l++) begin
        feed[l].delete();
        credit[l] = CREDITS;
        sent[l] = 0;
        credited[l] = 0;
        enqueued[l] = 0;
      end
      for (int p = 0; p < PAIRS; p++)
        rotate[p] = 1'b0;
      out_jobs.delete();
      pending.delete();
      send_cycle.delete();
      head_job = -1;
      out_index = 0;
      last_key = '0;
      held = 1'b0;
      feed_pause_left = 0;
      stall_left = 0;
    endfunction

    // Jobs
    function logic [63:0] make_record(logic [31:0] key);
      logic [7:0] tag;
      tag = 8'(next_job);
      return {key, tag, 24'(random32())};
    endfunction

    function void add_key(int leaf, logic [31:0] key);
      draft[leaf].push_back(make_record(key));
    endfunction

    function void fill_leaf(int leaf, int length, logic [31:0] key);
      for (int i = 0; i < length; i++)
        draft[leaf].push_back(make_record(key));
    endfunction

    function void fill_record(int leaf, int length, logic [63:0] record);
      for (int i = 0; i < length; i++)
        draft[leaf].push_back(record);
    endfunction

    function int commit_job(logic [LEAVES-1:0] with_token = '1);
      int          id;
      logic [63:0] all [$];
      id = next_job;
      if (id >= MAX_JOBS) begin
        fail("bench job table full");
        finish_run();
      end
      next_job++;
      job_tokens_sent[id] = 0;
      job_first_cycle[id] = -1;
      job_last_token[id] = -1;
      job_eor_cycle[id] = -1;
      for (int l = 0; l < LEAVES; l++) begin
        draft[l].sort();
        foreach (draft[l][i]) begin
          feed[l].push_back({1'b0, 16'(id), draft[l][i]});
          all.push_back(draft[l][i]);
        end
        if (with_token[l])
          feed[l].push_back({1'b1, 16'(id), random64()});
        enqueued[l] += longint'(draft[l].size()) + longint'(with_token[l]);
        job_credit_target[id][l] = enqueued[l];
        draft[l].delete();
      end
      all.sort();
      job_expected[id] = all;
      job_records[id] = all.size();
      out_jobs.push_back(id);
      return id;
    endfunction

    function bit busy();
      if (out_jobs.size() > 0)
        return 1'b1;
      for (int l = 0; l < LEAVES; l++)
        if (feed[l].size() > 0)
          return 1'b1;
      return 1'b0;
    endfunction

    function void check_idle_credits();
      for (int l = 0; l < LEAVES; l++)
        if (credited[l] != sent[l])
          fail($sformatf("leaf %0d: %0d credits back of %0d transfers when idle", l, credited[l], sent[l]));
    endfunction

    function real job_rate(int first, int last);
      longint records;
      records = 0;
      for (int id = first; id <= last; id++)
        records += longint'(job_records[id]);
      return real'(records) / real'(job_eor_cycle[last] - job_first_cycle[first] + 1);
    endfunction

    // Output beat
    function void open_head(int id);
      pending.delete();
      foreach (job_expected[id][i])
        pending[job_expected[id][i]]++;
      head_job = id;
      out_index = 0;
      last_key = '0;
    endfunction

    function void take_beat(logic [2:0] count, logic eor, logic [255:0] data);
      int          id;
      logic [63:0] record;
      logic [31:0] key;

      if (count > 3'd4)
        fail($sformatf("out_count %0d", count));
      if (!eor && count != 3'd4)
        fail($sformatf("beat without out_eor carries %0d records", count));
      if (out_jobs.size() == 0) begin
        fail($sformatf("beat with no job pending (count %0d, eor %0d)", count, eor));
        return;
      end
      id = out_jobs[0];
      if (head_job != id)
        open_head(id);
      if (job_first_cycle[id] < 0)
        fail($sformatf("beat of job %0d before any of its transfers", id));
      last_progress = cycle;

      for (int i = 0; i < 4 && i < int'(count); i++) begin
        record = data[64*i +: 64];
        key = record[63:32];
        if (key < last_key)
          fail($sformatf("job %0d record %0d: key %h after key %h", id, out_index, key, last_key));
        if (out_index >= job_records[id])
          fail($sformatf("job %0d: record %h beyond its %0d records", id, record, job_records[id]));
        else if (key != job_expected[id][out_index][63:32])
          fail($sformatf("job %0d record %0d: key %h, expected %h", id, out_index, key,
                         job_expected[id][out_index][63:32]));
        if (!pending.exists(record) || pending[record] == 0)
          fail($sformatf("job %0d: record %h is not one of its pending records", id, record));
        else
          pending[record]--;
        if (!send_cycle.exists(record))
          fail($sformatf("job %0d: record %h was never sent", id, record));
        else if (appear_cycle - send_cycle[record] < longint'(LATENCY))
          fail($sformatf("job %0d: record %h out %0d cycles after it was sampled", id, record,
                         appear_cycle - send_cycle[record]));
        last_key = key;
        out_index++;
      end

      if (eor) begin
        if (job_tokens_sent[id] != LEAVES)
          fail($sformatf("job %0d: out_eor after %0d of 8 tokens", id, job_tokens_sent[id]));
        else if (appear_cycle - job_last_token[id] < longint'(LATENCY))
          fail($sformatf("job %0d: out_eor %0d cycles after the last token", id,
                         appear_cycle - job_last_token[id]));
        if (out_index != job_records[id])
          fail($sformatf("job %0d: out_eor after %0d of %0d records", id, out_index, job_records[id]));
        for (int l = 0; l < LEAVES; l++)
          if (credited[l] < job_credit_target[id][l])
            fail($sformatf("job %0d: leaf %0d has %0d credits back of %0d transfers at out_eor", id, l,
                           credited[l], job_credit_target[id][l]));
        job_eor_cycle[id] = appear_cycle;
        void'(out_jobs.pop_front());
        head_job = -1;
        jobs_done++;
      end
    endfunction

    // Leaf feed
    // Within a pair the leaf with more credits goes first, then the older job, then the smaller
    // key, so each leaf node gets what it needs next.
    function bit first_before(int a, int b);
      transfer_t ta;
      transfer_t tb;
      ta = feed[a][0];
      tb = feed[b][0];
      if (credit[a] != credit[b])
        return credit[a] > credit[b];
      if (ta.job != tb.job)
        return ta.job < tb.job;
      if (ta.token || tb.token)
        return !ta.token && tb.token;
      return ta.record[63:32] < tb.record[63:32];
    endfunction

    function void drive_feed();
      bit        ready_a;
      bit        ready_b;
      int        leaf;
      transfer_t transfer;

      if (feed_pause_left > 0)
        feed_pause_left--;
      else if (feed_pause_pct > 0 && chance(feed_pause_pct))
        feed_pause_left = 1 + below(feed_pause_max);

      for (int p = 0; p < PAIRS; p++) begin
        leaf_valid[p] = 1'b0;
        if (!quiet_inputs) begin
          leaf_sel[p] = random_bit();
          leaf_eor[p] = random_bit();
          leaf_data[64*p +: 64] = random64();
        end
        if (feed_pause_left > 0 || (feed_gap_pct > 0 && chance(feed_gap_pct)))
          continue;

        ready_a = feed[2*p].size() > 0 && credit[2*p] > 0;
        ready_b = feed[2*p+1].size() > 0 && credit[2*p+1] > 0;
        if (!ready_a && !ready_b)
          continue;
        if (ready_a && ready_b) begin
          if (feed_random_choice)
            leaf = 2*p + int'(random_bit());
          else if (first_before(2*p, 2*p+1))
            leaf = 2*p;
          else if (first_before(2*p+1, 2*p))
            leaf = 2*p + 1;
          else begin
            leaf = 2*p + int'(rotate[p]);
            rotate[p] = ~rotate[p];
          end
        end else
          leaf = ready_a ? 2*p : 2*p + 1;

        transfer = feed[leaf].pop_front();
        credit[leaf]--;
        sent[leaf]++;
        last_progress = cycle;
        leaf_valid[p] = 1'b1;
        leaf_sel[p] = leaf[0];
        leaf_eor[p] = transfer.token;
        if (!transfer.token)
          leaf_data[64*p +: 64] = transfer.record;
        else if (!quiet_inputs)
          leaf_data[64*p +: 64] = random64();

        if (job_first_cycle[transfer.job] < 0)
          job_first_cycle[transfer.job] = cycle;
        if (transfer.token) begin
          job_tokens_sent[transfer.job]++;
          job_last_token[transfer.job] = cycle;
        end else if (!send_cycle.exists(transfer.record))
          send_cycle[transfer.record] = cycle;
      end
    endfunction

    // Output ready
    function bit next_ready();
      if (!ready_bursty)
        return 1'b1;
      if (stall_left > 0) begin
        stall_left--;
        return 1'b0;
      end
      if (chance(ready_long_pct)) begin
        stall_left = below(ready_long_max);
        return 1'b0;
      end
      if (chance(ready_short_pct)) begin
        stall_left = below(3);
        return 1'b0;
      end
      return 1'b1;
    endfunction

    // One cycle, at the falling edge: judge the outputs of the last rising edge, then choose the
    // inputs for the next one.
    function void clock(logic sampled_rst_n, logic out_valid, logic [2:0] out_count, logic out_eor,
                        logic [255:0] out_data, logic [LEAVES-1:0] leaf_credit);
      bit ready;
      cycle++;

      // outputs after the last edge
      if (!sampled_rst_n) begin
        low_edges++;
        if (low_edges >= 2 && out_valid)
          fail("out_valid high in reset");
      end else if (judge) begin
        for (int l = 0; l < LEAVES; l++)
          if (leaf_credit[l]) begin
            credited[l]++;
            credit[l]++;
            last_progress = cycle;
            if (credited[l] > sent[l])
              fail($sformatf("leaf %0d: credit %0d returned for %0d transfers", l, credited[l], sent[l]));
          end
        if (held) begin
          if (!out_valid)
            fail("out_valid fell before the beat was taken");
          else if (out_count != held_count || out_eor != held_eor || out_data != held_data)
            fail("out_count, out_eor or out_data changed while out_ready was low");
        end
      end

      // reset for the next edge
      scan_in = quiet_inputs ? 4'b0 : 4'(random32());
      if (reset_left > 0) begin
        if (rst_n)
          low_edges = 0;
        rst_n = 1'b0;
        reset_left--;
        judge = 1'b0;
        clear_state();

        // stray transfers, which the tile must not take in reset
        leaf_valid = quiet_inputs ? '0 : PAIRS'(random32());
        leaf_sel = PAIRS'(random32());
        leaf_eor = PAIRS'(random32());
        leaf_data = {random64(), random64(), random64(), random64()};
        out_ready = random_bit();
        return;
      end
      if (!sampled_rst_n) begin
        if (low_edges < 4)
          fail("bench held rst_n low for fewer than 4 cycles");
        judge = 1'b1;
        last_progress = cycle;
      end
      rst_n = 1'b1;

      // output side
      ready = next_ready();
      out_ready = ready;
      if (judge) begin
        if (out_valid && !held)
          appear_cycle = cycle;
        if (out_valid && ready)
          take_beat(out_count, out_eor, out_data);
        held = out_valid && !ready;
        held_count = out_count;
        held_eor = out_eor;
        held_data = out_data;
      end

      // leaf side
      drive_feed();

      // watchdog
      if (cycle > CYCLE_LIMIT) begin
        fail($sformatf("watchdog: cycle limit %0d reached", CYCLE_LIMIT));
        finish_run();
      end
      if (busy() && cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("watchdog: no progress for %0d cycles, %0d jobs open", STALL_LIMIT, out_jobs.size()));
        finish_run();
      end
    endfunction

    // Stimulus
    function logic [31:0] pick_key(int mode, int leaf);
      case (mode)
        0: return random32();
        1: return 32'(below(64));
        2: return 32'(below(4096));
        3: return {3'(leaf ^ next_job), 29'(below(1 << 20))};
        default: return (random_bit() ? 32'hFFFF_FFFF : 32'h0) ^ 32'(below(2));
      endcase
    endfunction

    function void random_job(int max_length, int empty_pct, int key_mode);
      int length;
      for (int l = 0; l < LEAVES; l++) begin
        length = chance(empty_pct) ? 0 : below(max_length + 1);
        for (int i = 0; i < length; i++)
          add_key(l, pick_key(key_mode, l));
      end
    endfunction

    // The token's lane at a node input is the record count ahead of it modulo the width.
    // Leaf node k merges leaves 2k and 2k+1, middle node m leaf nodes 2m and 2m+1.
    function void note_lanes();
      int length [LEAVES];
      int a;
      int b;
      for (int l = 0; l < LEAVES; l++)
        length[l] = draft[l].size();
      for (int m = 0; m < 2; m++) begin
        a = (length[4*m] + length[4*m+1]) % 2;
        b = (length[4*m+2] + length[4*m+3]) % 2;
        middle_seen[m][a][b] = 1'b1;
      end
      a = (length[0] + length[1] + length[2] + length[3]) % 4;
      b = (length[4] + length[5] + length[6] + length[7]) % 4;
      root_seen[a][b] = 1'b1;
    endfunction

    function int length_with_residue(int residue, int modulus, int empty_pct);
      int options [$];
      for (int n = 0; n <= 9; n++)
        if (n % modulus == residue)
          options.push_back(n);
      if (options[0] == 0 && chance(empty_pct))
        return 0;
      return options[below(options.size())];
    endfunction

    // Lengths 0 to 9 whose sums put the tokens into the root lanes given by target
    function void tails_job(int target, int round);
      int length [LEAVES];
      int root_lane;
      int parity;
      int key_mode;
      for (int m = 0; m < 2; m++) begin
        root_lane = m == 0 ? target % 4 : target / 4;
        parity = (round + target + m) % 2;
        length[4*m] = chance(30) ? 0 : below(10);
        length[4*m+1] = length_with_residue((parity + length[4*m]) % 2, 2, 30);
        length[4*m+2] = chance(30) ? 0 : below(10);
        length[4*m+3] = length_with_residue(
            (root_lane + 32 - length[4*m] - length[4*m+1] - length[4*m+2]) % 4, 4, 30);
      end
      key_mode = (target + round) % 4;
      for (int l = 0; l < LEAVES; l++)
        for (int i = 0; i < length[l]; i++)
          add_key(l, pick_key(key_mode, l));
      note_lanes();
      void'(commit_job());
    endfunction

    function void check_lanes();
      foreach (middle_seen[m, a, b])
        if (!middle_seen[m][a][b])
          fail($sformatf("tails: middle node %0d never had token lanes %0d and %0d", m, a, b));
      foreach (root_seen[a, b])
        if (!root_seen[a][b])
          fail($sformatf("tails: root never had token lanes %0d and %0d", a, b));
    endfunction

  endclass

  // Ports
  logic                 clk;
  logic                 rst_n;
  logic [3:0]           scan_in;
  logic [3:0]           scan_out;
  logic                 scan_en;
  logic                 test_mode;
  logic [PAIRS-1:0]     leaf_valid;
  logic [PAIRS-1:0]     leaf_sel;
  logic [PAIRS-1:0]     leaf_eor;
  logic [64*PAIRS-1:0]  leaf_data;
  logic [LEAVES-1:0]    leaf_credit;
  logic                 out_valid;
  logic                 out_ready;
  logic [2:0]           out_count;
  logic                 out_eor;
  logic [255:0]         out_data;

  mtu_tile dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .leaf_valid  (leaf_valid),
    .leaf_sel    (leaf_sel),
    .leaf_eor    (leaf_eor),
    .leaf_data   (leaf_data),
    .leaf_credit (leaf_credit),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_count   (out_count),
    .out_eor     (out_eor),
    .out_data    (out_data)
  );

  string       test_name;
  int unsigned seed;
  real         period_ns;
  TileBench    bench;
  event        cycle_done;

  // Clock, with inputs driven and outputs read after every falling edge
  // The bench acts in the clock process itself: a gate run may start with clk high, and the
  // setting to 0 at time 0 must not count as a cycle.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
      bench.clock(rst_n, out_valid, out_count, out_eor, out_data, leaf_credit);
      rst_n = bench.rst_n;
      scan_in = bench.scan_in;
      leaf_valid = bench.leaf_valid;
      leaf_sel = bench.leaf_sel;
      leaf_eor = bench.leaf_eor;
      leaf_data = bench.leaf_data;
      out_ready = bench.out_ready;
      ->cycle_done;
    end
  end

  task automatic step();
    @(cycle_done);
  endtask

  // Runs every open job to its out_eor, then checks a quiet tail with out_ready high
  task automatic run_until_idle();
    bit bursty;
    while (bench.busy())
      step();
    bursty = bench.ready_bursty;
    bench.ready_bursty = 1'b0;
    repeat (24)
      step();
    bench.ready_bursty = bursty;
    bench.check_idle_credits();
  endtask

  task automatic request_reset(int cycles);
    bench.reset_left = cycles;
    repeat (cycles)
      step();
  endtask

  // Tests

  // Interleaved keys make every node alternate between its inputs
  task automatic test_workload();
    int  first;
    int  last;
    real rate;
    bench.quiet_inputs = 1'b1;
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    first = bench.next_job;
    last = first;
    for (int j = 0; j < WORKLOAD_JOBS; j++) begin
      for (int l = 0; l < LEAVES; l++)
        for (int i = 0; i < WORKLOAD_LENGTH; i++)
          bench.add_key(l, 32'((j * WORKLOAD_LENGTH + i) * LEAVES + l));
      last = bench.commit_job();
    end
    run_until_idle();
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    rate = bench.job_rate(first, last);
    $display("workload: %0d jobs of 8 x %0d records in %0d cycles", WORKLOAD_JOBS, WORKLOAD_LENGTH,
             bench.job_eor_cycle[last] - bench.job_first_cycle[first] + 1);
    $display("FIGURE workload_rate %0.3f", rate);
  endtask

  task automatic test_random_rate();
    int  id;
    real rate;
    for (int l = 0; l < LEAVES; l++)
      for (int i = 0; i < 512; i++)
        bench.add_key(l, bench.random32());
    id = bench.commit_job();
    run_until_idle();
    rate = bench.job_rate(id, id);
    $display("random_rate: 4096 records in %0d cycles",
             bench.job_eor_cycle[id] - bench.job_first_cycle[id] + 1);
    $display("FIGURE sustained_rate %0.3f", rate);
    if (rate < 3.0)
      bench.fail($sformatf("sustained rate %0.3f records per cycle, 3.0 required", rate));
  endtask

  task automatic test_latency();
    int id;
    int latency;
    int empty_latency;

    // empty job on an idle tile
    repeat (8)
      step();
    id = bench.commit_job();
    run_until_idle();
    empty_latency = int'(bench.job_eor_cycle[id] - bench.job_last_token[id]);
    $display("latency: empty job, out_eor %0d cycles after the last token", empty_latency);
    $display("FIGURE latency %0d", empty_latency);
    if (empty_latency > LATENCY_MAX)
      bench.fail($sformatf("empty job latency %0d cycles, limit %0d", empty_latency, LATENCY_MAX));
    else if (empty_latency != LATENCY)
      $display("note: empty job latency %0d cycles, %0d expected", empty_latency, LATENCY);

    // one record per run
    // Eight records ahead of the tokens leave as two root beats, so the tokens do not find every
    // node ready and the figure is only reported.
    for (int l = 0; l < LEAVES; l++)
      bench.add_key(l, bench.random32());
    id = bench.commit_job();
    run_until_idle();
    latency = int'(bench.job_eor_cycle[id] - bench.job_last_token[id]);
    $display("latency: one record per run, out_eor %0d cycles after the last token", latency);

    // empty jobs back to back, then once more alone
    for (int j = 0; j < 3; j++)
      void'(bench.commit_job());
    run_until_idle();
    id = bench.commit_job();
    run_until_idle();
    latency = int'(bench.job_eor_cycle[id] - bench.job_last_token[id]);
    if (latency != empty_latency)
      bench.fail($sformatf("empty job latency %0d cycles, first one %0d", latency, empty_latency));
  endtask

  task automatic test_back_to_back();
    for (int j = 0; j < 16; j++) begin
      case (j)
        3, 9:
          ;
        7:
          bench.fill_leaf(bench.below(LEAVES), 1 + bench.below(48), bench.random32());
        11:
          for (int l = 0; l < LEAVES; l++)
            bench.add_key(l, bench.random32());
        default:
          bench.random_job(48, 20, j % 4);
      endcase
      void'(bench.commit_job());
    end
    run_until_idle();
    if (bench.jobs_done != 16)
      bench.fail($sformatf("%0d of 16 jobs done", bench.jobs_done));
  endtask

  task automatic test_tails();
    int a;
    int b;

    // every token lane at every node width
    for (int round = 0; round < 3; round++) begin
      bench.feed_random_choice = round > 0;
      bench.feed_gap_pct = round == 0 ? 0 : 25;
      bench.ready_bursty = round == 2;
      bench.ready_short_pct = 20;
      bench.ready_long_pct = 2;
      bench.ready_long_max = 20;
      for (int target = 0; target < 16; target++)
        bench.tails_job(target, round);
      run_until_idle();
    end
    bench.ready_bursty = 1'b0;

    // root: 10,20,21,22 against 11,12,13,30,31,32,33, each end in every lane
    for (int mirror = 0; mirror < 2; mirror++)
      for (int prefix_a = 0; prefix_a < 4; prefix_a++)
        for (int prefix_b = 0; prefix_b < 4; prefix_b++) begin
          a = mirror == 1 ? 4 : 0;
          b = mirror == 1 ? 0 : 4;
          for (int i = 0; i < prefix_a; i++)
            bench.add_key(a + prefix_b % 2, 32'(1 + i));
          for (int i = 0; i < prefix_b; i++)
            bench.add_key(b + 3 * (prefix_a % 2), 32'(4 + i));
          bench.add_key(a, 10);
          bench.add_key(a, 20);
          bench.add_key(a, 21);
          bench.add_key(a, 22);
          bench.add_key(b, 11);
          bench.add_key(b, 12);
          bench.add_key(b, 13);
          bench.add_key(b, 30);
          bench.add_key(b, 31);
          bench.add_key(b, 32);
          bench.add_key(b, 33);
          bench.note_lanes();
          void'(bench.commit_job());
        end
    run_until_idle();

    // middle node: 1,3 against 2,4,5,6, then the tie of two tokens at a leaf node
    for (int m = 0; m < 2; m++)
      for (int mirror = 0; mirror < 2; mirror++) begin
        a = 4*m + (mirror == 1 ? 2 : 0);
        b = 4*m + (mirror == 1 ? 0 : 2);
        bench.add_key(a, 1);
        bench.add_key(a, 3);
        bench.add_key(b, 2);
        bench.add_key(b, 4);
        bench.add_key(b, 5);
        bench.add_key(b, 6);
        void'(bench.commit_job());
      end
    for (int k = 0; k < 4; k++) begin
      bench.add_key(2*k, 5);
      bench.add_key(2*k+1, 5);
      void'(bench.commit_job());
    end
    run_until_idle();
    bench.check_lanes();
  endtask

  task automatic test_backpressure();
    bench.ready_bursty = 1'b1;
    bench.ready_short_pct = 20;
    bench.ready_long_pct = 2;
    bench.ready_long_max = 80;
    bench.feed_random_choice = 1'b1;
    bench.feed_gap_pct = 20;
    bench.feed_pause_pct = 2;
    bench.feed_pause_max = 30;
    for (int j = 0; j < 12; j++) begin
      bench.random_job(64, 15, j % 4);
      void'(bench.commit_job());
    end
    run_until_idle();
  endtask

  task automatic test_reset();
    int wait_cycles;

    for (int round = 0; round < 8; round++) begin
      case (round % 4)
        // in mid-traffic
        0: begin
          bench.random_job(64, 10, 0);
          void'(bench.commit_job());
          bench.random_job(64, 10, 2);
          void'(bench.commit_job());
          wait_cycles = 10 + bench.below(120);
        end
        // output held back, so the tree fills up
        1: begin
          bench.random_job(48, 0, 0);
          void'(bench.commit_job());
          bench.ready_bursty = 1'b1;
          bench.ready_long_pct = 100;
          bench.ready_long_max = 400;
          wait_cycles = 40 + bench.below(60);
        end
        // unfinished job: leaf 7 and some others never send their token
        2: begin
          bench.random_job(24, 20, 1);
          void'(bench.commit_job(8'(bench.random32() | 32'h1) & 8'h7F));
          wait_cycles = 60 + bench.below(40);
        end
        // just after a job has finished
        default: begin
          bench.random_job(16, 20, 0);
          void'(bench.commit_job());
          run_until_idle();
          wait_cycles = bench.below(3);
        end
      endcase
      repeat (wait_cycles)
        step();
      bench.ready_bursty = 1'b0;
      bench.ready_long_pct = 0;
      request_reset(4);

      // a new job in the first cycle after the reset
      bench.random_job(40, 10, round % 3);
      void'(bench.commit_job());
      if (round == 5) begin
        repeat (1 + bench.below(8))
          step();
        request_reset(4);
        bench.random_job(40, 10, 0);
        void'(bench.commit_job());
      end
      run_until_idle();
    end
  endtask

  task automatic test_equal_keys();
    logic [63:0] record;

    // all-equal runs
    for (int l = 0; l < LEAVES; l++)
      bench.fill_leaf(l, 20, 32'h0);
    void'(bench.commit_job());
    for (int l = 0; l < LEAVES; l++)
      bench.fill_leaf(l, 20, 32'hFFFF_FFFF);
    void'(bench.commit_job());
    for (int l = 0; l < LEAVES; l++)
      bench.fill_leaf(l, bench.below(31), 32'h5A5A_0001);
    void'(bench.commit_job());

    // extremes split between the root inputs
    for (int l = 0; l < LEAVES; l++)
      bench.fill_leaf(l, 12, l < 4 ? 32'hFFFF_FFFF : 32'h0);
    void'(bench.commit_job());
    for (int l = 0; l < LEAVES; l++)
      bench.fill_leaf(l, 12, l < 4 ? 32'h0 : 32'hFFFF_FFFF);
    void'(bench.commit_job());
    run_until_idle();

    // few distinct keys, half of the jobs with stalls
    bench.ready_short_pct = 25;
    bench.ready_long_pct = 2;
    bench.ready_long_max = 30;
    for (int j = 0; j < 8; j++) begin
      bench.ready_bursty = j >= 4;
      bench.feed_random_choice = j % 2 == 1;
      bench.random_job(40, 10, j % 2 == 1 ? 4 : 1);
      void'(bench.commit_job());
    end
    run_until_idle();

    // whole records repeated within and across runs
    for (int j = 0; j < 4; j++) begin
      record = bench.make_record(j == 0 ? 32'h0 : j == 1 ? 32'hFFFF_FFFF : bench.random32());
      for (int l = 0; l < LEAVES; l++)
        bench.fill_record(l, bench.below(9), record);
      void'(bench.commit_job());
    end
    run_until_idle();
  endtask

  // Main
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    bench = new(seed);
    rst_n = bench.rst_n;
    scan_in = bench.scan_in;
    scan_en = 1'b0;
    test_mode = 1'b0;
    leaf_valid = bench.leaf_valid;
    leaf_sel = bench.leaf_sel;
    leaf_eor = bench.leaf_eor;
    leaf_data = bench.leaf_data;
    out_ready = bench.out_ready;
    $display("test %s, seed %0d, clock %0.3f ns", test_name, seed, period_ns);

    // reset first, then two idle cycles
    repeat (6)
      step();

    case (test_name)
      "workload":     test_workload();
      "random_rate":  test_random_rate();
      "latency":      test_latency();
      "back_to_back": test_back_to_back();
      "tails":        test_tails();
      "backpressure": test_backpressure();
      "reset":        test_reset();
      "equal_keys":   test_equal_keys();
      default:        bench.fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%0d jobs done in %0d cycles", bench.jobs_done, bench.cycle);
    bench.finish_run();
  end

endmodule
