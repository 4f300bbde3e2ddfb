// Self-checking top-level testbench of mtu_top
`timescale 1ns/1ps

module mtu_top_tb;

  localparam int CHANNELS = 4;
  localparam int TILES = 8;
  localparam int LEAVES = 8;
  localparam int MAX_RUNS = 64;
  localparam int LATENCY = 48;
  localparam int DRAIN_WINDOW = 512;
  localparam int MAX_OUTSTANDING = 64;

  // After a long hold a channel has its port beat, two queued beats and, in each tile's half register
  // and output stage, five tile beats that make two more write beats, so seven leave back to back.
  localparam int RELEASE_BEATS = 7;
  localparam longint unsigned ADDRESS_MASK = 64'hFF_FFFF_FFFF;

  localparam logic [7:0] REG_SRC_LO = 8'h00;
  localparam logic [7:0] REG_SRC_HI = 8'h04;
  localparam logic [7:0] REG_DST_LO = 8'h08;
  localparam logic [7:0] REG_DST_HI = 8'h0C;
  localparam logic [7:0] REG_RUN_LENGTH = 8'h10;
  localparam logic [7:0] REG_RUN_COUNT = 8'h14;
  localparam logic [7:0] REG_SUBMIT = 8'h18;
  localparam logic [7:0] REG_STATUS = 8'h1C;
  localparam logic [7:0] REG_EVENTS = 8'h20;
  localparam logic [7:0] REG_IRQ_ENABLE = 8'h24;
  localparam logic [7:0] REG_DONE_COUNT = 8'h28;
  localparam logic [7:0] REG_ID = 8'h2C;
  localparam logic [31:0] ID_VALUE = 32'h4D54_5501;

  localparam logic [4:0] EV_DONE = 5'b00001;
  localparam logic [4:0] EV_REFUSED = 5'b00010;
  localparam logic [4:0] EV_ABORTED = 5'b00100;
  localparam logic [4:0] EV_TAG_ERROR = 5'b01000;
  localparam logic [4:0] EV_DROPPED = 5'b10000;

  localparam int KEYS_RANDOM = 0;
  localparam int KEYS_INTERLEAVED = 1;
  localparam int KEYS_DUPLICATES = 2;
  localparam int KEYS_BANDED = 3;
  localparam int KEYS_LOADED = 4;

  localparam int RESET_CORE = 0;
  localparam int RESET_FABRIC = 1;
  localparam int RESET_BOTH = 2;

  // ports
  logic          core_clk = 1'b0;
  logic          fabric_clk = 1'b0;
  logic          scan_clk0 = 1'b0;
  logic          scan_clk1 = 1'b0;
  logic          scan_clk2 = 1'b0;
  logic          scan_clk3 = 1'b0;
  logic          core_rst_n = 1'b1;
  logic          fabric_rst_n = 1'b1;
  logic [3:0]    rd_req_valid;
  logic [3:0]    rd_req_ready = '0;
  logic [159:0]  rd_req_addr;
  logic [27:0]   rd_req_tag;
  logic [3:0]    rd_ret_valid = '0;
  logic [3:0]    rd_ret_ready;
  logic [27:0]   rd_ret_tag = '0;
  logic [2047:0] rd_ret_data = '0;
  logic [3:0]    wr_valid;
  logic [3:0]    wr_ready = '0;
  logic [159:0]  wr_addr;
  logic [31:0]   wr_mask;
  logic [2047:0] wr_data;
  logic          ahb_hsel = 1'b0;
  logic [31:0]   ahb_haddr = '0;
  logic [1:0]    ahb_htrans = 2'b00;
  logic          ahb_hwrite = 1'b0;
  logic [2:0]    ahb_hsize = 3'd2;
  logic [2:0]    ahb_hburst = 3'd0;
  logic [3:0]    ahb_hprot = 4'b0011;
  logic [31:0]   ahb_hwdata = '0;
  logic          ahb_hready = 1'b1;
  logic          ahb_hreadyout;

  // A single-slave bus returns ahb_hreadyout to the slave's ahb_hready. With bus_mux set, a multiplexor
  // returns it only while this slave holds the data phase, and 1 otherwise. By default the multiplexor
  // gives the slave the data phase only for a transfer. With standard_mux it registers ahb_hsel alone, as
  // the usual one does, so an IDLE or BUSY addressed to the slave also gives it the data phase.
  logic          bus_mux = 1'b0;
  logic          standard_mux = 1'b0;
  logic          slave_owns = 1'b0;
  wire           ahb_hready_bus = ahb_hready & (ahb_hreadyout | (bus_mux & !slave_owns));
  logic          ahb_hresp;
  logic [31:0]   ahb_hrdata;
  logic          ahb_irq;
  logic [31:0]   scan_in = '0;
  logic [31:0]   scan_out;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;

  mtu_top dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .scan_clk0     (scan_clk0),
    .scan_clk1     (scan_clk1),
    .scan_clk2     (scan_clk2),
    .scan_clk3     (scan_clk3),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .rd_req_valid  (rd_req_valid),
    .rd_req_ready  (rd_req_ready),
    .rd_req_addr   (rd_req_addr),
    .rd_req_tag    (rd_req_tag),
    .rd_ret_valid  (rd_ret_valid),
    .rd_ret_ready  (rd_ret_ready),
    .rd_ret_tag    (rd_ret_tag),
    .rd_ret_data   (rd_ret_data),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_addr       (wr_addr),
    .wr_mask       (wr_mask),
    .wr_data       (wr_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready_bus),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_irq       (ahb_irq),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  // run settings
  string  test_name = "workload";
  int     seed = 1;
  real    core_period = 1.25;
  real    fabric_period = 2.5;
  real    fabric_phase = 0.45;
  real    fabric_stretch = 0.0;
  longint watchdog_cycles = 200000;

  // errors
  int     error_count = 0;
  longint first_error_cycle = 0;

  // clocks and cycle counts
  longint core_cycle = 0;
  longint fabric_cycle = 0;

  // Own xorshift generator, so that every simulator draws the same numbers from a seed.
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic longint unsigned rand64();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state;
  endfunction

  function automatic int rand_below(int limit);
    return int'(rand64() % 64'(limit));
  endfunction

  function automatic void error(string message);
    error_count++;
    if (error_count == 1)
      first_error_cycle = core_cycle;
    if (error_count <= 20)
      $display("ERROR at %0.2f ns, core cycle %0d, fabric cycle %0d: %s", $realtime, core_cycle, fabric_cycle, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // memory image by record address
  longint unsigned memory[longint unsigned];

  function automatic longint unsigned record_index(longint unsigned address);
    return (address & ADDRESS_MASK) >> 3;
  endfunction

  function automatic logic [511:0] memory_beat(logic [39:0] address);
    logic [511:0] beat;
    for (int j = 0; j < 8; j++) begin
      longint unsigned index = record_index(longint'(address) + 64'(8 * j));
      beat[64*j +: 64] = memory.exists(index) ? memory[index] : 64'hDEAD_BEEF_DEAD_BEEF;
    end
    return beat;
  endfunction

  // expected output of one tile
  class tile_stream;
    longint unsigned expect_q[$];
    longint unsigned group_q[$];
    int     position;
    int     beats;
    longint last_cycle;

    function void restart();
      position = 0;
      beats = 0;
      last_cycle = 0;
      group_q.delete();
    endfunction

    function bit finished();
      return position == expect_q.size();
    endfunction
  endclass

  // descriptor and progress of one job
  class job_entry;
    int              id;
    string           name;
    longint unsigned src;
    longint unsigned dst;
    int              run_length;
    int              run_count;
    bit              refused;
    tile_stream      tiles[TILES];
    int              next_beat[MAX_RUNS];
    bit              page[MAX_RUNS];
    int              starts;
    int              completions;
    longint          start_cycle;
    longint          complete_cycle;
    longint          complete_fabric_cycle;
    longint          last_return_cycle;
    longint          first_write_cycle;

    function new();
      for (int t = 0; t < TILES; t++)
        tiles[t] = new();
    endfunction

    function void restart();
      last_return_cycle = 0;
      first_write_cycle = 0;
      for (int r = 0; r < MAX_RUNS; r++) begin
        next_beat[r] = 0;
        page[r] = 1'b0;
      end
      for (int t = 0; t < TILES; t++)
        tiles[t].restart();
    endfunction

    function longint unsigned run_address(int run);
      return (src + longint'(run_length) * 8 * run) & ADDRESS_MASK;
    endfunction

    function longint unsigned tile_address(int tile);
      return (dst + longint'(run_length) * 64 * tile) & ADDRESS_MASK;
    endfunction

    function int tile_records(int tile);
      return tiles[tile].expect_q.size();
    endfunction
  endclass

  job_entry jobs[$];
  job_entry pending[$];
  job_entry current;
  job_entry last_completed;
  int       completed_jobs = 0;
  bit       strict_order = 1'b1;

  function automatic bit descriptor_refused(longint unsigned src, longint unsigned dst, int run_length, int run_count);
    return (src[5:0] != 0) || (dst[5:0] != 0) || (run_length == 0) || (run_length % 8 != 0) ||
           (run_count == 0) || (run_count > MAX_RUNS);
  endfunction

  function automatic void fill_runs(job_entry job, int mode);
    int unsigned keys[$];
    for (int r = 0; r < job.run_count; r++) begin
      keys.delete();
      for (int i = 0; i < job.run_length; i++) begin
        case (mode)
          KEYS_INTERLEAVED: keys.push_back(32'h100 + 32'(8 * i + r % 8));
          KEYS_DUPLICATES: begin
            int unsigned choices[8] = '{32'd0, 32'd1, 32'd2, 32'd3, 32'd5, 32'd8, 32'hFFFF_FFFE, 32'hFFFF_FFFF};
            keys.push_back(choices[rand_below(8)]);
          end
          KEYS_BANDED: keys.push_back({3'(r % 8), 29'(rand64())});
          default: keys.push_back(32'(rand64()));
        endcase
      end
      keys.sort();
      for (int i = 0; i < job.run_length; i++)
        memory[record_index(job.run_address(r) + 64'(8 * i))] = {keys[i], 8'(job.id), 8'(r), 16'(i)};
    end
  endfunction

  function automatic void build_expect(job_entry job);
    for (int t = 0; t < TILES; t++) begin
      job.tiles[t].expect_q.delete();
      for (int r = LEAVES * t; r < LEAVES * (t + 1) && r < job.run_count; r++)
        for (int i = 0; i < job.run_length; i++)
          job.tiles[t].expect_q.push_back(memory[record_index(job.run_address(r) + 64'(8 * i))]);
      job.tiles[t].expect_q.sort();
    end
  endfunction

  function automatic job_entry make_job(string name, longint unsigned src, longint unsigned dst,
                                        int run_length, int run_count, int mode);
    job_entry job = new();
    job.id = jobs.size();
    job.name = name;
    job.src = src & ADDRESS_MASK;
    job.dst = dst & ADDRESS_MASK;
    job.run_length = run_length;
    job.run_count = run_count;
    job.refused = descriptor_refused(src, dst, run_length, run_count);
    job.restart();
    jobs.push_back(job);
    if (!job.refused) begin
      if (mode != KEYS_LOADED)
        fill_runs(job, mode);
      build_expect(job);
    end
    return job;
  endfunction

  // separate source and destination per job
  longint unsigned next_free = 64'h10_0000_0000;

  function automatic longint unsigned allocate(longint unsigned bytes);
    longint unsigned base = next_free;
    next_free = (next_free + bytes + 64'h1000 + 64'(64 * rand_below(64))) & ~64'h3F;
    return base;
  endfunction

  function automatic job_entry new_job(string name, int run_length, int run_count, int mode);
    longint unsigned src = allocate(longint'(run_length) * 8 * run_count);
    longint unsigned dst = allocate(longint'(run_length) * 64 * TILES);
    return make_job(name, src, dst, run_length, run_count, mode);
  endfunction

  // memory model and port check state
  typedef struct packed {
    logic [6:0]  tag;
    logic [39:0] address;
    logic [63:0] due;
  } read_entry_t;

  read_entry_t  return_q[CHANNELS][$];
  bit [127:0]   outstanding[CHANNELS];
  int           outstanding_count[CHANNELS];
  bit           return_shown[CHANNELS];
  int           return_count[CHANNELS];
  int           swap_at[CHANNELS];
  bit           req_valid_prev[CHANNELS];
  bit           req_taken_prev[CHANNELS];
  logic [39:0]  req_addr_prev[CHANNELS];
  logic [6:0]   req_tag_prev[CHANNELS];
  bit           wr_valid_prev[CHANNELS];
  bit           wr_taken_prev[CHANNELS];
  logic [39:0]  wr_addr_prev[CHANNELS];
  logic [7:0]   wr_mask_prev[CHANNELS];
  logic [511:0] wr_data_prev[CHANNELS];

  int     req_stall_percent = 0;
  int     wr_stall_percent = 0;
  int     wr_hold_permille = 0;
  int     wr_hold_left[CHANNELS];
  int     wr_period = 0;
  int     wr_high = 0;
  bit     wr_hold_all = 1'b0;
  int     release_left[CHANNELS];
  int     wr_beats[CHANNELS];
  longint wr_first_cycle[CHANNELS];
  longint wr_last_cycle[CHANNELS];
  bit     variable_latency = 1'b0;
  bit     ret_ready_strict = 1'b1;
  bit     ready_in_reset = 1'b0;
  int     slot_phase = -1;
  longint request_total = 0;
  longint write_total = 0;
  int     ret_ready_low_cycles = 0;
  int     bunched_returns = 0;
  int     last_return_sram[CHANNELS];
  longint last_return_cycle[CHANNELS];

  // reset tracking of the core domain
  int     core_low_edges = 0;
  bit     core_reset_acted = 1'b0;
  longint core_release_cycle = 0;

  function automatic int total_outstanding();
    int sum = 0;
    for (int c = 0; c < CHANNELS; c++)
      sum += outstanding_count[c];
    return sum;
  endfunction

  // read requests
  function automatic void on_request(int channel, logic [39:0] address, logic [6:0] tag, longint cycle);
    int run = 16 * channel + int'(tag[6:3]);
    int found = -1;
    int beat;
    job_entry job;
    longint unsigned expected;

    if (outstanding[channel][tag])
      error($sformatf("channel %0d: tag %02x requested while outstanding", channel, tag));
    if (outstanding_count[channel] >= MAX_OUTSTANDING)
      error($sformatf("channel %0d: more than %0d requests outstanding", channel, MAX_OUTSTANDING));
    outstanding[channel][tag] = 1'b1;
    outstanding_count[channel]++;
    request_total++;
    return_q[channel].push_back('{tag: tag, address: address,
                                  due: 64'(cycle + (variable_latency ? pick_latency() : LATENCY))});

    if (current == null) begin
      for (int i = 0; i < pending.size() && found < 0; i++)
        if (run < pending[i].run_count && 64'(address) == pending[i].run_address(run))
          found = i;
      if (found < 0) begin
        error($sformatf("channel %0d: read request %010x tag %02x with no job to serve", channel, address, tag));
        return;
      end
      if (found > 0 && strict_order)
        error($sformatf("job %s started ahead of job %s", pending[found].name, pending[0].name));
      current = pending[found];
      for (int i = 0; i <= found; i++)
        void'(pending.pop_front());
      current.restart();
      current.starts++;
      current.start_cycle = cycle;
    end

    job = current;
    if (run >= job.run_count) begin
      error($sformatf("channel %0d: request for leaf %0d of job %s, which has no run", channel, tag[6:3], job.name));
      return;
    end
    beat = job.next_beat[run];
    if (beat >= job.run_length / 8) begin
      error($sformatf("channel %0d: request %010x past the end of run %0d", channel, address, run));
      return;
    end
    expected = (job.run_address(run) + 64'(64 * beat)) & ADDRESS_MASK;
    if (64'(address) != expected)
      error($sformatf("channel %0d: run %0d beat %0d requested at %010x, expected %010x", channel, run, beat, address, expected));
    if (int'(tag[1:0]) != beat % 4)
      error($sformatf("channel %0d: run %0d beat %0d has tag beat %0d", channel, run, beat, tag[1:0]));
    if (beat % 4 == 0) begin
      if (beat > 0 && tag[2] == job.page[run])
        error($sformatf("channel %0d: run %0d beat %0d reuses the page of the previous beats", channel, run, beat));
      job.page[run] = tag[2];
    end else if (tag[2] != job.page[run]) begin
      error($sformatf("channel %0d: run %0d beat %0d changes page inside a page", channel, run, beat));
    end
    job.next_beat[run]++;
  endfunction

  function automatic longint pick_latency();
    int draw = rand_below(100);
    if (draw < 8)
      return longint'(LATENCY + 60 + rand_below(120));
    if (draw < 40)
      return longint'(LATENCY + rand_below(24));
    return longint'(LATENCY);
  endfunction

  // output records, compared order-free among equal keys
  function automatic void check_record(job_entry job, int tile, longint unsigned value);
    tile_stream stream = job.tiles[tile];
    int position = stream.position;
    int size = stream.expect_q.size();
    if (position >= size) begin
      error($sformatf("job %s tile %0d: record %016x beyond the %0d expected", job.name, tile, value, size));
      return;
    end
    if (value[63:32] != stream.expect_q[position][63:32])
      error($sformatf("job %s tile %0d record %0d: key %08x, expected %08x", job.name, tile, position,
                      value[63:32], stream.expect_q[position][63:32]));
    stream.group_q.push_back(value);
    if (position + 1 == size || stream.expect_q[position + 1][63:32] != stream.expect_q[position][63:32]) begin
      int first = position + 1 - stream.group_q.size();
      stream.group_q.sort();
      for (int i = 0; i < stream.group_q.size(); i++)
        if (stream.group_q[i] != stream.expect_q[first + i]) begin
          error($sformatf("job %s tile %0d records %0d to %0d: row IDs of key %08x differ (%016x, expected %016x)",
                          job.name, tile, first, position, stream.expect_q[position][63:32],
                          stream.group_q[i], stream.expect_q[first + i]));
          break;
        end
      stream.group_q.delete();
    end
    stream.position++;
  endfunction

  // write beats
  function automatic void on_write(int channel, logic [39:0] address, logic [7:0] mask, logic [511:0] data, longint cycle);
    int tile = -1;
    int remaining;
    logic [7:0] expected_mask;
    job_entry job = current;
    write_total++;
    if (job == null) begin
      error($sformatf("channel %0d: write %010x with no job running", channel, address));
      return;
    end
    for (int t = 2 * channel; t <= 2 * channel + 1; t++)
      if (!job.tiles[t].finished() &&
          64'(address) == ((job.tile_address(t) + 64'(64 * job.tiles[t].beats)) & ADDRESS_MASK))
        tile = t;
    if (tile < 0) begin
      error($sformatf("channel %0d: write %010x mask %02x is not the next beat of job %s tile %0d or %0d",
                      channel, address, mask, job.name, 2 * channel, 2 * channel + 1));
      return;
    end
    remaining = job.tiles[tile].expect_q.size() - job.tiles[tile].position;
    expected_mask = remaining >= 8 ? 8'hFF : 8'((1 << remaining) - 1);
    if (mask != expected_mask)
      error($sformatf("job %s tile %0d beat %0d: mask %02x, expected %02x", job.name, tile, job.tiles[tile].beats,
                      mask, expected_mask));
    for (int j = 0; j < 8; j++)
      if (mask[j])
        check_record(job, tile, data[64*j +: 64]);
    job.tiles[tile].beats++;
    if (job.first_write_cycle == 0)
      job.first_write_cycle = cycle;
    if (job.tiles[tile].finished())
      job.tiles[tile].last_cycle = cycle;

    for (int t = 0; t < TILES; t++)
      if (!job.tiles[t].finished())
        return;
    for (int r = 0; r < job.run_count; r++)
      if (job.next_beat[r] != job.run_length / 8)
        error($sformatf("job %s run %0d: %0d beats requested, expected %0d", job.name, r, job.next_beat[r],
                        job.run_length / 8));
    job.completions++;
    if (job.completions > 1)
      error($sformatf("job %s completed twice", job.name));
    job.complete_cycle = cycle;
    job.complete_fabric_cycle = fabric_cycle;
    completed_jobs++;
    last_completed = job;
    current = null;
  endfunction

  function automatic void on_core_reset();
    if (current != null)
      pending.push_front(current);
    current = null;
    slot_phase = -1;
    for (int c = 0; c < CHANNELS; c++) begin
      req_valid_prev[c] = 1'b0;
      wr_valid_prev[c] = 1'b0;
    end
  endfunction

  // core domain tick
  task automatic core_tick();
    bit checks;
    longint since_release;
    core_cycle++;

    // In test mode the channel ports run on the scan clocks, so core_clk judges nothing.
    if (test_mode)
      return;

    if (!core_rst_n) begin
      core_low_edges++;
      if (core_low_edges == 1)
        on_core_reset();
      if (core_low_edges >= 2)
        core_reset_acted = 1'b1;
      if (core_low_edges >= 2 && (rd_req_valid !== 4'b0 || wr_valid !== 4'b0 || rd_ret_ready !== 4'b0))
        error($sformatf("in core reset: rd_req_valid %b wr_valid %b rd_ret_ready %b", rd_req_valid, wr_valid, rd_ret_ready));
    end else if (core_low_edges > 0) begin
      core_low_edges = 0;
      core_release_cycle = core_cycle;
      if (core_reset_acted)
        $asserton;
    end

    checks = core_reset_acted && core_rst_n;
    since_release = core_cycle - core_release_cycle;
    if (checks) begin
      if (rd_req_valid != 4'b0 && since_release < DRAIN_WINDOW - 2)
        error($sformatf("read request %0d cycles after core reset, inside the drain window", since_release));
      if (rd_ret_ready != 4'hF && since_release >= 4 && (since_release < DRAIN_WINDOW || ret_ready_strict))
        error($sformatf("rd_ret_ready %b %0d cycles after core reset", rd_ret_ready, since_release));
      if (rd_ret_ready != 4'hF && since_release >= 4)
        ret_ready_low_cycles++;
    end

    for (int c = 0; c < CHANNELS; c++) begin
      logic        valid = rd_req_valid[c];
      logic [39:0] address = rd_req_addr[40*c +: 40];
      logic [6:0]  tag = rd_req_tag[7*c +: 7];
      logic        wvalid = wr_valid[c];
      logic [39:0] waddress = wr_addr[40*c +: 40];
      logic [7:0]  wmask = wr_mask[8*c +: 8];
      logic [511:0] wdata = wr_data[512*c +: 512];
      bit          fresh;
      bit          show;

      // read request: stability, slot, acceptance
      if (checks && req_valid_prev[c] && !req_taken_prev[c]) begin
        if (!valid)
          error($sformatf("channel %0d: rd_req_valid fell before the request was accepted", c));
        else if (address != req_addr_prev[c] || tag != req_tag_prev[c])
          error($sformatf("channel %0d: request changed from %010x/%02x to %010x/%02x while waiting", c,
                          req_addr_prev[c], req_tag_prev[c], address, tag));
      end
      fresh = valid && (!req_valid_prev[c] || req_taken_prev[c]);
      if (checks && fresh) begin
        int sram = int'(tag[6:4]);
        if (slot_phase < 0)
          slot_phase = int'((core_cycle - longint'(sram)) & 7);
        else if (int'((core_cycle - longint'(slot_phase)) & 7) != sram)
          error($sformatf("channel %0d: SRAM %0d presented a request outside its slot", c, sram));
      end
      rd_req_ready[c] = (checks || ready_in_reset) && !(req_stall_percent > 0 && rand_below(100) < req_stall_percent);
      req_taken_prev[c] = checks && valid && rd_req_ready[c];
      if (req_taken_prev[c])
        on_request(c, address, tag, core_cycle + 1);
      req_valid_prev[c] = checks && valid;
      req_addr_prev[c] = address;
      req_tag_prev[c] = tag;

      // read return: in request order, held until taken
      show = 1'b0;
      if (core_reset_acted && return_q[c].size() > 0) begin
        if (!return_shown[c] && swap_at[c] == return_count[c] && return_q[c].size() > 1 &&
            64'(core_cycle + 1) >= return_q[c][0].due) begin
          read_entry_t first = return_q[c][0];
          return_q[c][0] = return_q[c][1];
          return_q[c][1] = first;
          swap_at[c] = -1;
          $display("channel %0d: return of tag %02x sent ahead of tag %02x", c, return_q[c][0].tag, first.tag);
        end
        show = return_shown[c] || 64'(core_cycle + 1) >= return_q[c][0].due;
      end
      rd_ret_valid[c] = show;
      if (show && !return_shown[c]) begin
        rd_ret_tag[7*c +: 7] = return_q[c][0].tag;
        rd_ret_data[512*c +: 512] = memory_beat(return_q[c][0].address);
      end
      if (show && rd_ret_ready[c] === 1'b1) begin
        read_entry_t head = return_q[c].pop_front();
        if (current != null)
          current.last_return_cycle = core_cycle + 1;
        if (last_return_sram[c] == int'(head.tag[6:4]) && last_return_cycle[c] == core_cycle)
          bunched_returns++;
        last_return_sram[c] = int'(head.tag[6:4]);
        last_return_cycle[c] = core_cycle + 1;
        outstanding[c][head.tag] = 1'b0;
        outstanding_count[c]--;
        return_count[c]++;
        return_shown[c] = 1'b0;
      end else begin
        return_shown[c] = show;
      end

      // write: stability, acceptance, scoreboard
      if (checks && wr_valid_prev[c] && !wr_taken_prev[c]) begin
        if (!wvalid)
          error($sformatf("channel %0d: wr_valid fell before the write was accepted", c));
        else if (waddress != wr_addr_prev[c] || wmask != wr_mask_prev[c] || wdata != wr_data_prev[c])
          error($sformatf("channel %0d: write beat changed while waiting (address %010x to %010x)", c,
                          wr_addr_prev[c], waddress));
      end
      if (release_left[c] > 0) begin
        if (checks && !wvalid)
          error($sformatf("channel %0d: no write beat in cycle %0d after the release of a long hold", c,
                          RELEASE_BEATS - release_left[c]));
        release_left[c]--;
      end
      if (wr_hold_left[c] > 0)
        wr_hold_left[c]--;
      else if (wr_hold_permille > 0 && rand_below(1000) < wr_hold_permille)
        wr_hold_left[c] = 100 + rand_below(200);
      if (wr_period > 0)
        wr_ready[c] = checks && !wr_hold_all && int'((core_cycle + longint'(c)) % longint'(wr_period)) < wr_high;
      else
        wr_ready[c] = (checks || ready_in_reset) && !wr_hold_all && wr_hold_left[c] == 0 &&
                      !(wr_stall_percent > 0 && rand_below(100) < wr_stall_percent);
      wr_taken_prev[c] = checks && wvalid && wr_ready[c];
      if (wr_taken_prev[c]) begin
        on_write(c, waddress, wmask, wdata, core_cycle + 1);
        if (wr_beats[c] == 0)
          wr_first_cycle[c] = core_cycle + 1;
        wr_last_cycle[c] = core_cycle + 1;
        wr_beats[c]++;
      end
      wr_valid_prev[c] = checks && wvalid;
      wr_addr_prev[c] = waddress;
      wr_mask_prev[c] = wmask;
      wr_data_prev[c] = wdata;
    end

    if (error_count > 0 && core_cycle > first_error_cycle + 200)
      finish_run();
    if (core_cycle > watchdog_cycles) begin
      error($sformatf("watchdog: run %s still going after %0d core cycles", test_name, watchdog_cycles));
      finish_run();
    end
  endtask

  // fabric domain tick
  localparam int HISTORY = 8192;
  bit     irq_history[HISTORY];

  task automatic fabric_tick();
    fabric_cycle++;
    irq_history[fabric_cycle % HISTORY] = ahb_irq;
  endtask

  // AHB-Lite response
  // Judged at each fabric edge from the values of the cycle that the edge closes. An edge is in reset
  // while the synchronized reset is low, from the fall of fabric_rst_n to the second edge after its rise.
  // A transfer's data phase that is open at an edge in reset ends with ERROR: hresp high for two cycles,
  // hreadyout low in the first and high in the second. One that the fall meets first waits, with both
  // low, at the first edge after the fall. Every other cycle has hreadyout high and hresp low, in reset
  // too, and that includes an IDLE or BUSY data phase.
  localparam int RESPONSE_FIRST = 1;
  localparam int RESPONSE_SECOND = 2;
  longint     fabric_edge = 0;
  logic [3:0] pin_low_edges = 4'b0;
  int         powerup_edges = 0;
  bit         response_judged = 1'b0;
  int         response_phase = 0;
  bit         data_open = 1'b0;
  bit         data_answered = 1'b0;
  int         error_responses = 0;
  logic [3:0] bus_trace[HISTORY];

  always @(posedge fabric_clk)
    if (ahb_hready_bus)
      slave_owns <= ahb_hsel && (standard_mux || ahb_htrans[1]);

  function automatic void response_check();
    bit taken = ahb_hsel === 1'b1 && ahb_hready_bus === 1'b1 && ahb_htrans[1] === 1'b1;
    bit in_reset;
    bit ended;
    logic ready_expected;
    logic resp_expected;
    string state;

    pin_low_edges = {pin_low_edges[2:0], !fabric_rst_n};
    in_reset = |pin_low_edges[2:0];
    bus_trace[fabric_edge % HISTORY] = {taken, ahb_hready_bus, ahb_hreadyout, ahb_hresp};

    // The response flops have no reset of their own, so after power-up the two outputs are judged only
    // from the fifth edge of the first reset.
    if (!response_judged) begin
      if (pin_low_edges[0])
        powerup_edges++;
      if (powerup_edges < 5) begin
        data_open = taken;
        response_phase = 0;
        return;
      end
      response_judged = 1'b1;
    end

    ended = data_open && ahb_hreadyout === 1'b1;
    case (response_phase)
      RESPONSE_FIRST: begin
        ready_expected = 1'b0;
        resp_expected = 1'b1;
        state = "the first ERROR cycle";
      end
      RESPONSE_SECOND: begin
        ready_expected = 1'b1;
        resp_expected = 1'b1;
        state = "the second ERROR cycle";
      end
      default: begin
        ready_expected = !(in_reset && data_open && !data_answered);
        resp_expected = 1'b0;
        state = !ready_expected ? "the wait state of a data phase that the reset met"
              : data_open ? "a data phase" : in_reset ? "fabric reset, no transfer's data phase"
              : "a cycle with no transfer's data phase";
      end
    endcase
    if (ahb_hreadyout !== ready_expected || ahb_hresp !== resp_expected)
      error($sformatf("ahb_hreadyout %b ahb_hresp %b before fabric edge %0d, expected %b %b in %s", ahb_hreadyout,
                      ahb_hresp, fabric_edge, ready_expected, resp_expected, state));
    if (response_phase == RESPONSE_SECOND && ended)
      error_responses++;

    // A data phase is owed one ERROR, so a missing one is flagged once and not expected again.
    if (response_phase == RESPONSE_FIRST)
      response_phase = RESPONSE_SECOND;
    else if (in_reset && (taken || (data_open && !ended && !data_answered)))
      response_phase = RESPONSE_FIRST;
    else
      response_phase = 0;
    data_open = taken || (data_open && !ended);
    data_answered = (data_answered && data_open && !taken) || response_phase == RESPONSE_FIRST;
  endfunction

  function automatic bit irq_at(longint cycle);
    return irq_history[cycle % HISTORY];
  endfunction

  function automatic longint irq_first_high(longint from, longint to);
    for (longint k = from; k <= to; k++)
      if (irq_history[k % HISTORY])
        return k;
    return -1;
  endfunction

  // AHB-Lite master: a sequence of back-to-back transfers
  localparam int SEQ_MAX = 256;
  int          seq_length = 0;
  bit          seq_write[SEQ_MAX];
  bit          seq_select[SEQ_MAX];
  bit          seq_ready_in[SEQ_MAX];
  logic [1:0]  seq_trans[SEQ_MAX];
  logic [2:0]  seq_size[SEQ_MAX];
  logic [31:0] seq_address[SEQ_MAX];
  logic [31:0] seq_wdata[SEQ_MAX];
  logic [31:0] seq_rdata[SEQ_MAX];
  bit          seq_error[SEQ_MAX];
  longint      seq_taken[SEQ_MAX];
  longint      seq_end[SEQ_MAX];

  function automatic void seq_clear();
    seq_length = 0;
  endfunction

  function automatic void seq_add(bit write, logic [31:0] address, logic [31:0] data);
    seq_write[seq_length] = write;
    seq_select[seq_length] = 1'b1;
    seq_ready_in[seq_length] = 1'b1;
    seq_trans[seq_length] = 2'b10;
    seq_size[seq_length] = 3'd2;
    seq_address[seq_length] = address;
    seq_wdata[seq_length] = data;
    seq_length++;
  endfunction

  task automatic ahb_align();
    @(posedge fabric_clk);
    #0.25;
  endtask

  // Called at a fabric edge plus 0.25 ns; returns at the same point of the cycle after the last data phase.
  // A phase is repeated while the slave holds the bus with ahb_hreadyout low, as a single-slave bus does,
  // or under the multiplexor while ahb_hready is low. The response is sampled at the edge itself, so that
  // a reset pin falling late in the cycle is seen as the slave sees it.
  task automatic ahb_run();
    int i = 0;
    bit advance;
    while (i <= seq_length) begin
      if (i < seq_length) begin
        ahb_hsel = seq_select[i];
        ahb_hready = seq_ready_in[i];
        ahb_htrans = seq_trans[i];
        ahb_hwrite = seq_write[i];
        ahb_hsize = seq_size[i];
        ahb_haddr = seq_address[i];
        ahb_hburst = 3'(rand_below(8));
        ahb_hprot = 4'(rand_below(16));
      end else begin
        ahb_hsel = 1'b0;
        ahb_hready = 1'b1;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
      end
      if (i > 0) begin
        if (seq_write[i-1])
          ahb_hwdata = seq_wdata[i-1];
        seq_end[i-1] = fabric_edge + 1;
      end
      if (i < seq_length)
        seq_taken[i] = fabric_edge + 1;
      @(posedge fabric_clk);
      advance = (bus_mux ? ahb_hready_bus : ahb_hreadyout) === 1'b1;
      if (advance && i > 0) begin
        seq_error[i-1] = ahb_hresp !== 1'b0;
        if (!seq_write[i-1])
          seq_rdata[i-1] = ahb_hrdata;
      end
      #0.25;
      if (advance)
        i++;
    end
  endtask

  task automatic ahb_write(logic [7:0] offset, logic [31:0] data);
    seq_clear();
    seq_add(1'b1, {24'h0, offset}, data);
    ahb_align();
    ahb_run();
  endtask

  task automatic ahb_read(logic [7:0] offset, output logic [31:0] data);
    seq_clear();
    seq_add(1'b0, {24'h0, offset}, 32'h0);
    ahb_align();
    ahb_run();
    data = seq_rdata[0];
  endtask

  task automatic expect_reg(logic [7:0] offset, logic [31:0] expected, string what);
    logic [31:0] value;
    ahb_read(offset, value);
    if (value !== expected)
      error($sformatf("%s: register %02x reads %08x, expected %08x", what, offset, value, expected));
  endtask

  // waits
  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
    #0.3;
  endtask

  task automatic fabric_cycles(int count);
    repeat (count) @(posedge fabric_clk);
    #0.25;
  endtask

  // resets, at their minimum lengths: 32 core and 16 fabric cycles
  task automatic hold_reset_now(bit core, bit fabric);
    longint core_start = core_cycle;
    longint fabric_start = fabric_cycle;
    if (core)
      core_rst_n = 1'b0;
    if (fabric)
      fabric_rst_n = 1'b0;
    while (core_cycle - core_start < 32 || fabric_cycle - fabric_start < 16)
      core_cycles(1);
    if (core)
      core_rst_n = 1'b1;
    if (fabric)
      fabric_rst_n = 1'b1;
  endtask

  task automatic hold_reset(bit core, bit fabric);
    @(posedge core_clk);
    #0.3;
    hold_reset_now(core, fabric);
  endtask

  task automatic core_reset();
    hold_reset(1'b1, 1'b0);
  endtask

  // Fabric reset held from a fabric edge plus 0.25 ns; the caller releases it, so that a transfer can start
  // in the first cycle after it.
  task automatic fabric_reset_hold();
    longint core_start;
    longint fabric_start;
    ahb_align();
    fabric_rst_n = 1'b0;
    core_start = core_cycle;
    fabric_start = fabric_cycle;
    while (fabric_cycle - fabric_start < 16 || core_cycle - core_start < 32)
      ahb_align();
  endtask

  // The core tick records the release at the first edge after it, so wait for that edge first.
  task automatic wait_drain_window();
    core_cycles(1);
    while (!core_rst_n || core_cycle - core_release_cycle < DRAIN_WINDOW + 8)
      core_cycles(1);
  endtask

  // jobs over AHB-Lite
  function automatic void seq_add_descriptor(longint unsigned src, longint unsigned dst, int run_length, int run_count);
    seq_add(1'b1, {24'h0, REG_SRC_LO}, src[31:0]);
    seq_add(1'b1, {24'h0, REG_SRC_HI}, {24'h0, src[39:32]});
    seq_add(1'b1, {24'h0, REG_DST_LO}, dst[31:0]);
    seq_add(1'b1, {24'h0, REG_DST_HI}, {24'h0, dst[39:32]});
    seq_add(1'b1, {24'h0, REG_RUN_LENGTH}, 32'(run_length));
    seq_add(1'b1, {24'h0, REG_RUN_COUNT}, 32'(run_count));
  endfunction

  longint submit_core_cycle;
  longint submit_end_fabric = -1;

  task automatic submit(job_entry job, bit dropped = 1'b0);
    seq_clear();
    seq_add_descriptor(job.src, job.dst, job.run_length, job.run_count);
    seq_add(1'b1, {24'h0, REG_SUBMIT}, 32'h1);
    ahb_align();
    submit_end_fabric = fabric_cycle + 8;
    ahb_run();
    submit_core_cycle = core_cycle;
    if (!job.refused && !dropped)
      pending.push_back(job);
  endtask

  task automatic wait_job(job_entry job, longint limit);
    longint start = core_cycle;
    while (job.completions == 0) begin
      if (core_cycle - start > limit) begin
        error($sformatf("job %s not complete after %0d cycles", job.name, limit));
        finish_run();
      end
      core_cycles(1);
    end
  endtask

  // outcome check and clear
  task automatic wait_events(logic [4:0] expected, int done_count, string what, int limit = 400);
    logic [31:0] value;
    int polls = 0;
    do begin
      ahb_read(REG_EVENTS, value);
      polls++;
    end while (value == 0 && polls < limit);
    if (value !== {27'h0, expected})
      error($sformatf("%s: EVENTS %08x, expected %08x", what, value, {27'h0, expected}));
    if (value[0] && (last_completed == null || last_completed.complete_fabric_cycle > fabric_cycle))
      error($sformatf("%s: DONE before the last write beat was accepted", what));
    expect_reg(REG_DONE_COUNT, 32'(done_count), what);
    ahb_write(REG_EVENTS, value);
    expect_reg(REG_EVENTS, 32'h0, what);
  endtask

  task automatic expect_idle(string what);
    logic [31:0] value;
    int polls = 0;
    do begin
      ahb_read(REG_STATUS, value);
      polls++;
    end while (value != 0 && polls < 200);
    if (value != 0)
      error($sformatf("%s: STATUS %08x, expected idle", what, value));
  endtask

  // interrupt around a job's last write
  task automatic check_done_irq(job_entry job, longint from, string what);
    longint high = irq_first_high(from, job.complete_fabric_cycle);
    if (high >= 0)
      error($sformatf("%s: ahb_irq high in fabric cycle %0d, before the last write (cycle %0d)", what, high,
                      job.complete_fabric_cycle));
    while (fabric_cycle < job.complete_fabric_cycle + 24)
      fabric_cycles(1);
    if (irq_first_high(job.complete_fabric_cycle, job.complete_fabric_cycle + 24) < 0)
      error($sformatf("%s: ahb_irq not raised within 24 fabric cycles of the last write", what));
  endtask

  // one job, submission to cleared outcome
  int done_expected = 0;

  task automatic run_one(job_entry job, longint limit = 20000);
    longint from;
    ahb_write(REG_IRQ_ENABLE, {27'h0, EV_DONE | EV_REFUSED});
    from = fabric_cycle + 2;
    submit(job);
    if (job.refused) begin
      wait_events(EV_REFUSED, done_expected, {"refused ", job.name});
      if (irq_first_high(from, fabric_cycle) < 0)
        error($sformatf("%s: no interrupt for REFUSED", job.name));
    end else begin
      wait_job(job, limit);
      check_done_irq(job, from, job.name);
      done_expected++;
      wait_events(EV_DONE, done_expected, job.name);
    end
    fabric_cycles(1);
    if (ahb_irq !== 1'b0)
      error($sformatf("%s: ahb_irq still high after EVENTS was cleared", job.name));
    expect_idle(job.name);
  endtask

  // rates
  function automatic real tile_rate(job_entry job, int tile);
    return real'(job.tile_records(tile)) / real'(job.tiles[tile].last_cycle - job.start_cycle);
  endfunction

  function automatic real lowest_rate(job_entry job);
    real lowest = 1.0e9;
    for (int t = 0; t < TILES; t++)
      if (job.tile_records(t) > 0 && tile_rate(job, t) < lowest)
        lowest = tile_rate(job, t);
    return lowest;
  endfunction

  function automatic void print_rates(job_entry job);
    for (int t = 0; t < TILES; t++)
      $display("  tile %0d: %0d records in %0d cycles, %0.3f records per cycle", t, job.tile_records(t),
               job.tiles[t].last_cycle - job.start_cycle, tile_rate(job, t));
    for (int c = 0; c < CHANNELS; c++)
      $display("  channel %0d: %0d write beats in %0d cycles from the first, %0.3f beats per cycle", c, wr_beats[c],
               wr_last_cycle[c] - wr_first_cycle[c] + 1,
               real'(wr_beats[c]) / real'(wr_last_cycle[c] - wr_first_cycle[c] + 1));
  endfunction

  // tests

  task automatic test_workload();
    job_entry job = new_job("workload", 1024, 64, KEYS_INTERLEAVED);
    real mean = 0.0;
    run_one(job, 40000);
    print_rates(job);
    for (int t = 0; t < TILES; t++)
      mean += tile_rate(job, t) / TILES;
    $display("workload: lowest %0.3f, mean %0.3f records per cycle per tile", lowest_rate(job), mean);
    $display("FIGURE workload_rate %0.3f", lowest_rate(job));
    $display("FIGURE cycles %0d", job.complete_cycle - job.start_cycle);
    $display("FIGURE workload_start_ns %0d", longint'(real'(job.start_cycle) * core_period));
    $display("FIGURE workload_end_ns %0d", longint'(real'(job.complete_cycle) * core_period));
  endtask

  task automatic test_random_rate();
    job_entry job = new_job("random_rate", 512, 64, KEYS_RANDOM);
    run_one(job, 40000);
    print_rates(job);
    $display("FIGURE sustained_rate %0.3f", lowest_rate(job));

    // Counted from the job's first request to the tile's last write, which is stricter than the tile's own rate
    if (lowest_rate(job) < 3.0)
      error($sformatf("sustained rate %0.3f records per cycle, 3.0 required", lowest_rate(job)));
    if (ret_ready_low_cycles != 0)
      error($sformatf("rd_ret_ready fell in %0d cycles", ret_ready_low_cycles));
  endtask

  task automatic test_run_counts();
    job_entry list[$];
    logic [31:0] value;
    longint from;
    list.push_back(new_job("runs1", 8, 1, KEYS_DUPLICATES));
    list.push_back(make_job("runs8_wrap", allocate(1024), ADDRESS_MASK + 1 - 512, 16, 8, KEYS_BANDED));
    list.push_back(new_job("runs63", 40, 63, KEYS_RANDOM));
    list.push_back(new_job("runs64", 8, 64, KEYS_DUPLICATES));
    list.push_back(make_job("runs9_wrap", ADDRESS_MASK + 1 - 320, allocate(8192), 16, 9, KEYS_RANDOM));
    list.push_back(new_job("runs17", 8, 17, KEYS_BANDED));

    // back to back: the next descriptor waits in the queue while a job runs
    ahb_write(REG_IRQ_ENABLE, {27'h0, EV_DONE});
    from = fabric_cycle + 2;
    submit(list[0]);
    submit(list[1]);
    for (int i = 0; i < list.size(); i++) begin
      wait_job(list[i], 30000);
      if (i == 0)
        $display("%s: its one write beat accepted %0d cycles after its one read return", list[i].name,
                 list[i].first_write_cycle - list[i].last_return_cycle);
      check_done_irq(list[i], from, list[i].name);
      done_expected++;
      do
        ahb_read(REG_DONE_COUNT, value);
      while (value < 32'(done_expected) && fabric_cycle < list[i].complete_fabric_cycle + 40);
      if (value != 32'(done_expected))
        error($sformatf("%s: DONE_COUNT %0d, expected %0d", list[i].name, value, done_expected));
      expect_reg(REG_EVENTS, {27'h0, EV_DONE}, list[i].name);
      ahb_write(REG_EVENTS, {27'h0, EV_DONE});
      from = fabric_cycle + 2;
      if (i + 2 < list.size())
        submit(list[i + 2]);
    end
    expect_idle("run_counts");
    expect_reg(REG_EVENTS, 32'h0, "run_counts");
  endtask

  task automatic test_many_jobs();
    job_entry list[$];
    job_entry extra;
    logic [31:0] value;
    int counts[12] = '{64, 17, 1, 40, 64, 8, 33, 2, 64, 15, 48, 64};
    int lengths[12] = '{64, 8, 24, 8, 8, 32, 8, 16, 8, 16, 8, 24};
    int submitted = 0;
    int polls = 0;
    for (int i = 0; i < 12; i++)
      list.push_back(new_job($sformatf("job%0d", i), lengths[i], counts[i], i % 3 == 0 ? KEYS_DUPLICATES : KEYS_RANDOM));
    extra = new_job("dropped", 8, 8, KEYS_RANDOM);

    // the first job starts, two more fill the queue, a fourth is dropped
    submit(list[submitted++]);
    do begin
      ahb_read(REG_STATUS, value);
      polls++;
    end while (value != 32'h8 && polls < 100);
    submit(list[submitted++]);
    submit(list[submitted++]);
    expect_reg(REG_STATUS, 32'hD, "queue full");
    submit(extra, 1'b1);
    expect_reg(REG_EVENTS, {27'h0, EV_DROPPED}, "submit while full");
    expect_reg(REG_STATUS, 32'hD, "queue full after the drop");
    ahb_write(REG_EVENTS, {27'h0, EV_DROPPED});
    if (list[0].completions != 0)
      error("the first job ended before the queue was checked full");

    // refill the queue whenever a descriptor leaves it
    for (int i = 0; i < list.size(); i++) begin
      wait_job(list[i], 20000);
      if (submitted < list.size()) begin
        do
          ahb_read(REG_STATUS, value);
        while (value[2:1] == 2'd2);
        submit(list[submitted++]);
      end
    end
    done_expected = list.size();
    expect_idle("many_jobs");
    expect_reg(REG_EVENTS, {27'h0, EV_DONE}, "many_jobs");
  endtask

  task automatic test_refusals();
    job_entry list[$];
    longint writes_before;
    longint requests_before;
    list.push_back(new_job("length8", 8, 9, KEYS_RANDOM));
    list.push_back(new_job("length40", 40, 16, KEYS_DUPLICATES));
    list.push_back(make_job("length12", 64'h20_0000_0000, 64'h21_0000_0000, 12, 8, KEYS_RANDOM));
    list.push_back(make_job("length0", 64'h20_0000_0000, 64'h21_0000_0000, 0, 8, KEYS_RANDOM));
    list.push_back(make_job("count0", 64'h20_0000_0000, 64'h21_0000_0000, 8, 0, KEYS_RANDOM));
    list.push_back(make_job("count65", 64'h20_0000_0000, 64'h21_0000_0000, 8, 65, KEYS_RANDOM));
    list.push_back(make_job("src_bit3", 64'h20_0000_0008, 64'h21_0000_0000, 8, 8, KEYS_RANDOM));
    list.push_back(make_job("src_bit0", 64'h20_0000_0001, 64'h21_0000_0000, 8, 8, KEYS_RANDOM));
    list.push_back(make_job("dst_bit5", 64'h20_0000_0000, 64'h21_0000_0020, 8, 8, KEYS_RANDOM));
    list.push_back(make_job("length9", 64'h20_0000_0000, 64'h21_0000_0000, 9, 8, KEYS_RANDOM));
    list.push_back(new_job("after", 16, 24, KEYS_RANDOM));
    foreach (list[i]) begin
      writes_before = write_total;
      requests_before = request_total;
      run_one(list[i]);
      if (list[i].refused && (write_total != writes_before || request_total != requests_before))
        error($sformatf("refused descriptor %s caused memory traffic", list[i].name));
    end
  endtask

  // The interrupt after a write to IRQ_ENABLE or EVENTS: the old value in the cycle after the data phase,
  // the new value one cycle later.
  function automatic void check_irq_edge(longint cycle, bit old_value, bit new_value, string what);
    if (irq_at(cycle) !== old_value || irq_at(cycle + 1) !== new_value)
      error($sformatf("%s: ahb_irq %b then %b after the write, expected %b then %b", what, irq_at(cycle),
                      irq_at(cycle + 1), old_value, new_value));
  endfunction

  task automatic irq_write(logic [7:0] offset, logic [31:0] data, bit old_value, bit new_value, string what);
    ahb_write(offset, data);
    fabric_cycles(2);
    check_irq_edge(seq_end[0], old_value, new_value, what);
  endtask

  task automatic test_ahb();
    logic [31:0] masks[6] = '{32'hFFFF_FFFF, 32'h0000_00FF, 32'hFFFF_FFFF, 32'h0000_00FF, 32'h00FF_FFFF, 32'h0000_00FF};
    logic [31:0] pattern;
    job_entry first;
    job_entry second;
    job_entry third;
    job_entry refused;
    job_entry tiny;
    longint reset_start;
    longint from;
    longint stream_end;
    longint release_edge;

    // reset value of every offset, mapped or not
    seq_clear();
    for (int offset = 0; offset < 256; offset += 4)
      seq_add(1'b0, 32'(offset), 32'h0);
    ahb_align();
    ahb_run();
    for (int i = 0; i < 64; i++) begin
      logic [31:0] expected = (i == 11) ? ID_VALUE : 32'h0;
      if (seq_rdata[i] !== expected)
        error($sformatf("reset value of offset %02x: %08x, expected %08x", 4 * i, seq_rdata[i], expected));
    end

    // read/write registers, each read back in the cycle after its write
    for (int round = 0; round < 4; round++) begin
      seq_clear();
      for (int i = 0; i < 6; i++) begin
        pattern = round == 0 ? 32'hFFFF_FFFF : round == 1 ? 32'h0 : 32'(rand64());
        seq_add(1'b1, 32'(4 * i), pattern);
        seq_add(1'b0, 32'(4 * i), 32'h0);
      end
      seq_add(1'b1, {24'h0, REG_IRQ_ENABLE}, round == 1 ? 32'h0 : 32'hFFFF_FFE0);
      seq_add(1'b0, {24'h0, REG_IRQ_ENABLE}, 32'h0);
      ahb_align();
      ahb_run();
      for (int i = 0; i < 6; i++)
        if (seq_rdata[2*i+1] !== (seq_wdata[2*i] & masks[i]))
          error($sformatf("register %02x: wrote %08x, read %08x", 4 * i, seq_wdata[2*i], seq_rdata[2*i+1]));
      if (seq_rdata[13] !== 32'h0)
        error($sformatf("IRQ_ENABLE reads %08x after writing %08x", seq_rdata[13], seq_wdata[12]));
      if (ahb_irq !== 1'b0)
        error("ahb_irq high with no event");
    end

    // decode: address bits 31:8 and 1:0 ignored, any size is a word, only NONSEQ and SEQ taken
    seq_clear();
    seq_add(1'b1, 32'hABCD_E102, 32'h1234_5678);
    seq_add(1'b0, 32'h0000_0000, 32'h0);
    seq_add(1'b1, 32'h0000_0009, 32'h8765_4321);
    seq_size[2] = 3'd0;
    seq_add(1'b0, 32'h7700_0008, 32'h0);
    seq_add(1'b1, 32'h0000_0004, 32'h0000_00AA);
    seq_trans[4] = 2'b11;
    seq_size[4] = 3'd1;
    seq_add(1'b0, 32'h0000_0004, 32'h0);
    seq_add(1'b1, 32'h0000_0000, 32'hDEAD_0001);
    seq_trans[6] = 2'b00;
    seq_add(1'b1, 32'h0000_0000, 32'hDEAD_0002);
    seq_trans[7] = 2'b01;
    seq_add(1'b1, 32'h0000_0000, 32'hDEAD_0003);
    seq_select[8] = 1'b0;
    seq_add(1'b1, 32'h0000_0000, 32'hDEAD_0004);
    seq_ready_in[9] = 1'b0;
    seq_add(1'b0, 32'h0000_0000, 32'h0);
    seq_add(1'b1, {24'h0, REG_STATUS}, 32'hFFFF_FFFF);
    seq_add(1'b1, {24'h0, REG_DONE_COUNT}, 32'hFFFF_FFFF);
    seq_add(1'b1, {24'h0, REG_ID}, 32'h0);
    seq_add(1'b1, 32'h0000_0030, 32'hFFFF_FFFF);
    seq_add(1'b1, 32'h0000_00FC, 32'hFFFF_FFFF);
    seq_add(1'b1, {24'h0, REG_SUBMIT}, 32'hFFFF_FFFE);
    seq_add(1'b0, {24'h0, REG_STATUS}, 32'h0);
    seq_add(1'b0, {24'h0, REG_DONE_COUNT}, 32'h0);
    seq_add(1'b0, {24'h0, REG_ID}, 32'h0);
    seq_add(1'b0, 32'h0000_0030, 32'h0);
    seq_add(1'b0, 32'h0000_00FC, 32'h0);
    seq_add(1'b0, {24'h0, REG_SUBMIT}, 32'h0);
    seq_add(1'b0, {24'h0, REG_EVENTS}, 32'h0);
    ahb_align();
    ahb_run();
    if (seq_rdata[1] !== 32'h1234_5678)
      error($sformatf("write at ABCDE102 did not reach SRC_LO: %08x", seq_rdata[1]));
    if (seq_rdata[3] !== 32'h8765_4321)
      error($sformatf("byte-size write at 09 not taken as a word write of DST_LO: %08x", seq_rdata[3]));
    if (seq_rdata[5] !== 32'h0000_00AA)
      error($sformatf("SEQ write of SRC_HI: %08x", seq_rdata[5]));
    if (seq_rdata[10] !== 32'h1234_5678)
      error($sformatf("a transfer that was not taken changed SRC_LO to %08x", seq_rdata[10]));
    for (int i = 17; i <= 23; i++) begin
      logic [31:0] expected = (i == 19) ? ID_VALUE : 32'h0;
      if (seq_rdata[i] !== expected)
        error($sformatf("offset %02x after writes to read-only and unmapped offsets: %08x, expected %08x",
                        seq_address[i][7:0], seq_rdata[i], expected));
    end

    // two descriptors wait while the core is held in reset, a third is dropped
    first = new_job("first", 8, 64, KEYS_RANDOM);
    second = new_job("second", 64, 64, KEYS_RANDOM);
    third = new_job("third", 8, 4, KEYS_RANDOM);
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b0;
    reset_start = core_cycle;
    submit(first);
    submit(second);
    expect_reg(REG_STATUS, 32'h5, "two queued during core reset");
    irq_write(REG_IRQ_ENABLE, {27'h0, EV_DROPPED}, 1'b0, 1'b0, "enable DROPPED with no event");
    submit(third, 1'b1);
    fabric_cycles(1);
    check_irq_edge(seq_end[6], 1'b0, 1'b1, "DROPPED after the SUBMIT data phase");
    expect_reg(REG_EVENTS, {27'h0, EV_DROPPED}, "SUBMIT while full");
    irq_write(REG_IRQ_ENABLE, 32'h0000_000F, 1'b1, 1'b0, "mask DROPPED");
    irq_write(REG_IRQ_ENABLE, {27'h0, EV_DROPPED}, 1'b0, 1'b1, "unmask DROPPED");
    irq_write(REG_EVENTS, 32'h0000_000F, 1'b1, 1'b1, "write of 1 to events that are not set");
    expect_reg(REG_EVENTS, {27'h0, EV_DROPPED}, "write of 1 to events that are not set");
    irq_write(REG_EVENTS, 32'h0, 1'b1, 1'b1, "write of 0 to EVENTS");
    expect_reg(REG_EVENTS, {27'h0, EV_DROPPED}, "write of 0 to EVENTS");

    // run the first, abort the second, then refuse a descriptor
    while (core_cycle - reset_start < 32)
      core_cycles(1);
    core_rst_n = 1'b1;
    wait_job(first, 20000);
    while (second.starts == 0 || total_outstanding() < 40)
      core_cycles(1);
    core_reset();
    void'(pending.pop_front());
    refused = make_job("refused", 64'h20_0000_0000, 64'h21_0000_0010, 8, 8, KEYS_RANDOM);
    submit(refused);
    wait_drain_window();
    fabric_cycles(40);
    expect_reg(REG_EVENTS, {27'h0, EV_DONE | EV_REFUSED | EV_ABORTED | EV_DROPPED}, "four events");
    expect_reg(REG_DONE_COUNT, 32'h1, "one job done");
    expect_reg(REG_STATUS, 32'h0, "idle");

    // each event alone on the interrupt, then the events cleared a few at a time
    irq_write(REG_IRQ_ENABLE, 32'h0, 1'b1, 1'b0, "all masked");
    for (int b = 0; b < 5; b++) begin
      bit set = b != 3;
      irq_write(REG_IRQ_ENABLE, 32'(1 << b), 1'b0, set, $sformatf("enable event %0d", b));
      irq_write(REG_IRQ_ENABLE, 32'h0, set, 1'b0, $sformatf("disable event %0d", b));
    end
    irq_write(REG_IRQ_ENABLE, 32'h1F, 1'b0, 1'b1, "enable all");
    irq_write(REG_EVENTS, {27'h0, EV_DONE}, 1'b1, 1'b1, "clear DONE");
    expect_reg(REG_EVENTS, {27'h0, EV_REFUSED | EV_ABORTED | EV_DROPPED}, "DONE cleared");
    irq_write(REG_EVENTS, {27'h0, EV_ABORTED | EV_DROPPED}, 1'b1, 1'b1, "clear ABORTED and DROPPED");
    expect_reg(REG_EVENTS, {27'h0, EV_REFUSED}, "ABORTED and DROPPED cleared");
    irq_write(REG_EVENTS, {27'h0, EV_REFUSED}, 1'b1, 1'b0, "clear REFUSED");
    expect_reg(REG_EVENTS, 32'h0, "all cleared");

    // an event set in the same cycle as a write of 1 stays set: clear DONE every cycle while a job ends
    tiny = new_job("tiny", 8, 1, KEYS_RANDOM);
    irq_write(REG_IRQ_ENABLE, {27'h0, EV_DONE}, 1'b0, 1'b0, "enable DONE");
    submit(tiny);
    while (current != tiny)
      core_cycles(1);
    seq_clear();
    for (int i = 0; i < 120; i++)
      seq_add(1'b1, {24'h0, REG_EVENTS}, {27'h0, EV_DONE});
    ahb_align();
    from = fabric_cycle;
    ahb_run();
    stream_end = seq_end[119];
    if (tiny.completions == 0 || tiny.complete_fabric_cycle + 20 > stream_end)
      error("the job did not end inside the stream of EVENTS writes");
    if (irq_first_high(from, stream_end + 1) < 0)
      error("DONE set in the cycle of a clearing write was lost");
    fabric_cycles(2);
    expect_reg(REG_EVENTS, 32'h0, "after the clearing stream");
    expect_reg(REG_DONE_COUNT, 32'h2, "after the clearing stream");

    // fabric reset: a write presented in the first cycle after the release is taken at the first edge,
    // still in reset, and dropped with ERROR. The reads behind it run back to back from the third edge.
    seq_clear();
    seq_add_descriptor(64'h55_4433_2211, 64'h66_7788_99C0, 32'h00AB_CDEF, 7);
    seq_add(1'b1, {24'h0, REG_IRQ_ENABLE}, 32'h1F);
    ahb_align();
    ahb_run();
    fabric_reset_hold();
    fabric_rst_n = 1'b1;
    release_edge = fabric_edge + 1;
    seq_clear();
    seq_add(1'b1, {24'h0, REG_SRC_LO}, 32'h0BAD_F00D);
    seq_add(1'b0, {24'h0, REG_SRC_LO}, 32'h0);
    for (int offset = 4; offset < 64; offset += 4)
      seq_add(1'b0, 32'(offset), 32'h0);
    ahb_run();
    if (seq_taken[0] != release_edge)
      error($sformatf("first transfer after fabric reset taken at edge %0d from the release, expected edge 1",
                      seq_taken[0] - release_edge + 1));
    check_error(0, 0, "write in the first cycle after fabric reset");
    for (int i = 1; i < seq_length; i++)
      if (seq_error[i] || seq_taken[i] != release_edge + 1 + i || seq_end[i] != seq_taken[i] + 1)
        error($sformatf("transfer %0d after fabric reset: ERROR %b, taken at fabric edge %0d and ended at %0d, expected %0d and %0d",
                        i, seq_error[i], seq_taken[i], seq_end[i], release_edge + 1 + i, release_edge + 2 + i));
    if (seq_rdata[1] !== 32'h0)
      error($sformatf("write dropped in the first cycle after fabric reset: SRC_LO reads %08x", seq_rdata[1]));
    for (int i = 2; i < 17; i++) begin
      logic [31:0] expected = (seq_address[i][7:0] == REG_ID) ? ID_VALUE : 32'h0;
      if (seq_rdata[i] !== expected)
        error($sformatf("offset %02x after fabric reset: %08x, expected %08x", seq_address[i][7:0], seq_rdata[i], expected));
    end
    if (ahb_irq !== 1'b0)
      error("ahb_irq high after fabric reset");
    done_expected = 0;
  endtask

  task automatic test_stalls();
    job_entry list[$];
    req_stall_percent = 30;
    wr_stall_percent = 30;
    variable_latency = 1'b1;
    ret_ready_strict = 1'b0;
    list.push_back(new_job("stall_single", 64, 1, KEYS_RANDOM));
    list.push_back(new_job("stall_pair", 48, 2, KEYS_DUPLICATES));
    list.push_back(new_job("stall_wide", 16, 64, KEYS_RANDOM));
    list.push_back(new_job("stall_banded", 24, 20, KEYS_BANDED));
    foreach (list[i])
      run_one(list[i], 40000);
    $display("stalls: rd_ret_ready low in %0d cycles, %0d returns right behind one for the same SRAM",
             ret_ready_low_cycles, bunched_returns);
    if (bunched_returns == 0)
      error("no two returns for one SRAM arrived back to back");

    // Writes held off for 100 to 300 cycles fill every FIFO of the tiles and the drains, so each
    // room count in the trees reaches zero with a chunk waiting.
    list.delete();
    wr_hold_permille = 6;
    list.push_back(new_job("stall_long_random", 32, 64, KEYS_RANDOM));
    list.push_back(new_job("stall_long_duplicates", 32, 64, KEYS_DUPLICATES));
    foreach (list[i])
      run_one(list[i], 40000);

    // wr_ready in fixed patterns, with the read side at full speed so that beats pile up behind the port
    wr_hold_permille = 0;
    wr_stall_percent = 0;
    req_stall_percent = 0;
    variable_latency = 1'b0;
    for (int k = 0; k < 3; k++) begin
      int periods[3] = '{2, 3, 3};
      int highs[3] = '{1, 2, 1};
      wr_period = periods[k];
      wr_high = highs[k];
      run_one(new_job($sformatf("stall_pattern_%0d_of_%0d", wr_high, wr_period), 40, 60 - 7 * k, KEYS_RANDOM), 40000);
    end

    // One beat per 32 cycles, so that the last beats of a channel's two tiles wait in the drain together and
    // DONE raised before the very last one is accepted shows on the interrupt. That needs the two tiles to
    // end in turn, and the tile that starts first can be up to three beats ahead, so tile 7 takes 5 to 8 runs.
    wr_period = 32;
    wr_high = 1;
    for (int runs = 61; runs <= 64; runs++)
      run_one(new_job($sformatf("stall_trickle_%0d", runs), 8, runs, KEYS_RANDOM), 40000);
    wr_period = 0;
    release_check();
  endtask

  // Every port held from the job's start until the tiles are full, then released for good
  task automatic release_check();
    job_entry job = new_job("stall_release", 64, 64, KEYS_RANDOM);
    wr_hold_all = 1'b1;
    fork
      run_one(job, 40000);
      begin
        while (current != job)
          core_cycles(1);
        core_cycles(400);
        if (job.first_write_cycle != 0)
          error("a write beat was accepted during the hold");
        for (int c = 0; c < CHANNELS; c++) begin
          wr_beats[c] = 0;
          release_left[c] = RELEASE_BEATS;
        end
        wr_hold_all = 1'b0;
      end
    join
    print_rates(job);
  endtask

  task automatic test_tag_error();
    job_entry job = new_job("swapped", 64, 16, KEYS_RANDOM);
    job_entry next = new_job("after_error", 16, 12, KEYS_RANDOM);
    longint start;
    ret_ready_strict = 1'b0;
    swap_at[0] = 12;
    ahb_write(REG_IRQ_ENABLE, {27'h0, EV_TAG_ERROR});
    submit(job);
    start = fabric_cycle;
    while (!ahb_irq && fabric_cycle < start + 2000)
      fabric_cycles(1);
    if (!ahb_irq)
      error("no interrupt after a return with the wrong tag");
    expect_reg(REG_EVENTS, {27'h0, EV_TAG_ERROR}, "wrong tag");

    // every request has been answered; the job must stay stuck
    while (return_q[0].size() > 0 || core_cycle < submit_core_cycle + 600)
      core_cycles(1);
    core_cycles(100);
    if (job.completions != 0)
      error("the job completed after a tag error");
    expect_reg(REG_STATUS, 32'h8, "stuck after a tag error");
    expect_reg(REG_EVENTS, {27'h0, EV_TAG_ERROR}, "stuck after a tag error");

    core_reset();
    void'(pending.pop_front());
    fabric_cycles(20);
    expect_reg(REG_EVENTS, {27'h0, EV_TAG_ERROR | EV_ABORTED}, "core reset after a tag error");
    ahb_write(REG_EVENTS, 32'h1F);
    expect_reg(REG_STATUS, 32'h0, "core reset after a tag error");
    fabric_cycles(1);
    if (ahb_irq)
      error("ahb_irq high after the events were cleared");
    run_one(next);
    expect_reg(REG_EVENTS, 32'h0, "after the job that followed the tag error");
  endtask

  task automatic test_core_reset();
    job_entry first = new_job("interrupted", 64, 64, KEYS_RANDOM);
    job_entry second = new_job("queued", 16, 32, KEYS_BANDED);
    logic [31:0] value;
    longint reset_start;
    longint fabric_start;
    longint from;
    int polls = 0;
    ahb_write(REG_IRQ_ENABLE, {27'h0, EV_DONE | EV_ABORTED});
    submit(first);
    submit(second);
    while (current != first || total_outstanding() < 100)
      core_cycles(1);
    $display("core reset with %0d beats outstanding and %0d write beats taken", total_outstanding(), write_total);

    // the queued descriptor stays while the core is in reset
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b0;
    reset_start = core_cycle;
    fabric_start = fabric_cycle;
    do begin
      ahb_read(REG_STATUS, value);
      polls++;
    end while (value != 32'h2 && polls < 8);
    if (value != 32'h2)
      error($sformatf("STATUS %08x during core reset, expected one queued descriptor", value));

    // released at a fabric edge, with an AHB transfer in the first fabric cycle after it
    while (core_cycle - reset_start < 32 || fabric_cycle - fabric_start < 16)
      ahb_align();
    core_rst_n = 1'b1;
    seq_clear();
    seq_add(1'b1, {24'h0, REG_SRC_LO}, 32'h1357_9BDF);
    seq_add(1'b0, {24'h0, REG_SRC_LO}, 32'h0);
    ahb_run();
    if (seq_rdata[1] !== 32'h1357_9BDF)
      error($sformatf("AHB write in the first cycle after core reset: SRC_LO reads %08x", seq_rdata[1]));
    if (return_q[0].size() + return_q[1].size() + return_q[2].size() + return_q[3].size() == 0)
      error("no returns left in flight after the core reset");
    void'(pending.pop_front());
    expect_reg(REG_EVENTS, {27'h0, EV_ABORTED}, "core reset while running");
    if (ahb_irq !== 1'b1)
      error("no interrupt for ABORTED");
    ahb_write(REG_EVENTS, {27'h0, EV_ABORTED});
    from = fabric_cycle + 2;
    wait_job(second, 20000);
    if (second.start_cycle - core_release_cycle > DRAIN_WINDOW + 40)
      error($sformatf("the queued job started %0d cycles after the core reset, not right after the drain window",
                      second.start_cycle - core_release_cycle));
    check_done_irq(second, from, "queued job after core reset");
    done_expected = 1;
    wait_events(EV_DONE, 1, "queued job after core reset");
    expect_idle("core_reset");
    if (first.completions != 0)
      error("the interrupted job completed");

    check_test_mode();
  endtask

  // test mode
  task automatic scan_pulse(int group);
    case (group)
      0: scan_clk0 = 1'b1;
      1: scan_clk1 = 1'b1;
      2: scan_clk2 = 1'b1;
      default: scan_clk3 = 1'b1;
    endcase
    #2.5;
    {scan_clk3, scan_clk2, scan_clk1, scan_clk0} = 4'b0;
    #2.5;
  endtask

  // The select changes only while core_clk, fabric_clk and the scan clocks are low, so that no
  // group clock sees a false edge.
  task automatic set_test_mode(bit value);
    do begin
      @(negedge core_clk);
      #0.1;
    end while (fabric_clk);
    test_mode = value;
  endtask

  // Each group runs on its own scan clock and the core reset bypasses the synchronizers. Group 3
  // goes first, so its reset release cannot lean on group 0's clock.
  task automatic check_test_mode();
    int         order[4] = '{3, 1, 0, 2};
    logic [3:0] clocked = 4'b0;

    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b0;
    core_cycles(32);
    set_test_mode(1'b1);
    core_rst_n = 1'b1;

    // core_clk and fabric_clk keep running and must move no group
    #10;
    foreach (order[k]) begin
      if (rd_ret_ready !== clocked || rd_req_valid !== 4'b0 || wr_valid !== 4'b0)
        error($sformatf("test mode, scan clocks of groups %b pulsed: rd_ret_ready %b rd_req_valid %b wr_valid %b",
                        clocked, rd_ret_ready, rd_req_valid, wr_valid));
      repeat (4)
        scan_pulse(order[k]);
      clocked[order[k]] = 1'b1;
      #10;
    end
    if (rd_ret_ready !== 4'hF)
      error($sformatf("test mode: rd_ret_ready %b after every group was clocked out of reset", rd_ret_ready));

    // direct reset, then back to functional mode through a full core reset
    core_rst_n = 1'b0;
    foreach (order[k])
      repeat (2)
        scan_pulse(order[k]);
    if (rd_ret_ready !== 4'b0 || rd_req_valid !== 4'b0 || wr_valid !== 4'b0)
      error($sformatf("test mode, in core reset: rd_ret_ready %b rd_req_valid %b wr_valid %b",
                      rd_ret_ready, rd_req_valid, wr_valid));
    set_test_mode(1'b0);
    core_cycles(32);
    core_rst_n = 1'b1;
    wait_drain_window();
    expect_reg(REG_EVENTS, 32'h0, "after test mode");
    expect_idle("after test mode");
    run_one(new_job("after_test_mode", 16, 16, KEYS_RANDOM));
  endtask

  task automatic test_fabric_reset();
    job_entry running = new_job("running", 128, 64, KEYS_RANDOM);
    job_entry lost = new_job("lost", 8, 8, KEYS_RANDOM);
    job_entry after = new_job("after_fabric_reset", 16, 40, KEYS_DUPLICATES);
    longint release_edge;
    ahb_write(REG_IRQ_ENABLE, 32'h1F);
    submit(running);
    submit(lost);
    while (current != running || write_total < 8)
      core_cycles(1);
    fabric_reset_hold();
    fabric_rst_n = 1'b1;
    release_edge = fabric_edge + 1;
    pending.delete();
    seq_clear();
    seq_add(1'b1, {24'h0, REG_RUN_LENGTH}, 32'h0000_0040);
    for (int offset = 0; offset < 64; offset += 4)
      seq_add(1'b0, 32'(offset), 32'h0);
    ahb_run();
    if (seq_taken[0] != release_edge)
      error($sformatf("first transfer after fabric reset taken at edge %0d from the release, expected edge 1",
                      seq_taken[0] - release_edge + 1));
    check_error(0, 0, "write of RUN_LENGTH in the first cycle after fabric reset");
    for (int i = 1; i < seq_length; i++)
      if (seq_error[i] || seq_taken[i] != release_edge + 1 + i || seq_end[i] != seq_taken[i] + 1)
        error($sformatf("transfer %0d after fabric reset: ERROR %b, taken at fabric edge %0d and ended at %0d, expected %0d and %0d",
                        i, seq_error[i], seq_taken[i], seq_end[i], release_edge + 1 + i, release_edge + 2 + i));
    for (int i = 1; i < 17; i++) begin
      logic [7:0] offset = seq_address[i][7:0];
      logic [31:0] expected = offset == REG_ID ? ID_VALUE : 32'h0;
      if (seq_rdata[i] !== expected)
        error($sformatf("offset %02x after fabric reset: %08x, expected %08x", offset, seq_rdata[i], expected));
    end
    if (running.completions != 0)
      error("the running job ended before the fabric reset was checked");
    wait_job(running, 20000);
    fabric_cycles(100);
    expect_reg(REG_EVENTS, 32'h0, "outcome after fabric reset");
    expect_reg(REG_DONE_COUNT, 32'h0, "outcome after fabric reset");
    expect_reg(REG_STATUS, 32'h0, "outcome after fabric reset");
    if (ahb_irq)
      error("ahb_irq raised by a job whose outcome is not reported");
    done_expected = 0;
    run_one(after);
    if (lost.starts != 0)
      error("a descriptor queued before the fabric reset ran");
  endtask

  // reset sweep
  int sweep_outcomes[3][2][3];

  task automatic sweep_case(int kind, int phase, int offset, bit check_after);
    string what = $sformatf("%s reset at cycle %0d of the %s transfer",
                            kind == RESET_CORE ? "core" : kind == RESET_FABRIC ? "fabric" : "both",
                            offset, phase == 0 ? "descriptor" : "outcome");
    job_entry job = new_job({what, ", job"}, 8, 1 + rand_below(2), KEYS_RANDOM);
    job_entry queued = new_job({what, ", queued job"}, 8, 1, KEYS_RANDOM);
    bit with_queued = kind == RESET_CORE && phase == 0;
    logic [31:0] done_before;
    logic [31:0] events;
    logic [31:0] done_count;
    logic [31:0] status;
    longint reset_end;
    int aborted;
    int ran;

    // random clock phase and idle time
    fabric_stretch = 0.05 * real'(rand_below(50));
    core_cycles(1 + rand_below(8));
    ahb_read(REG_DONE_COUNT, done_before);
    submit_end_fabric = -1;

    fork
      begin
        submit(job);
        if (with_queued)
          submit(queued);
      end
      begin
        if (phase == 0) begin
          while (submit_end_fabric < 0 || fabric_cycle < submit_end_fabric)
            core_cycles(1);
          core_cycles(offset);
        end else begin
          while (job.completions == 0)
            core_cycles(1);
          while (core_cycle < job.complete_cycle + offset)
            core_cycles(1);
        end
        hold_reset_now(kind != RESET_FABRIC, kind != RESET_CORE);
      end
    join
    submit_end_fabric = -1;
    reset_end = core_cycle;
    if (kind == RESET_BOTH)
      pending.delete();

    // settle
    if (kind != RESET_FABRIC)
      wait_drain_window();
    do
      ahb_read(REG_STATUS, status);
    while ((status != 0 || current != null || core_cycle < reset_end + 40) && core_cycle < reset_end + 4000);
    fabric_cycles(2);
    seq_clear();
    seq_add(1'b0, {24'h0, REG_EVENTS}, 32'h0);
    seq_add(1'b0, {24'h0, REG_DONE_COUNT}, 32'h0);
    seq_add(1'b1, {24'h0, REG_EVENTS}, 32'h1F);
    ahb_align();
    ahb_run();
    events = seq_rdata[0];
    done_count = seq_rdata[1];
    if (seq_error[0] || seq_error[1] || seq_error[2])
      error($sformatf("%s: ERROR response after the reset", what));
    if (status != 0 || current != null)
      error($sformatf("%s: not idle, STATUS %08x", what, status));
    if (job.completions > 1 || queued.completions > 1)
      error($sformatf("%s: a job completed twice", what));
    aborted = int'(events[2]);
    ran = job.completions + queued.completions;
    sweep_outcomes[kind][phase][aborted ? 2 : job.completions]++;
    $display("%s: job ran %0d times, queued job %0d times, EVENTS %02x, DONE_COUNT %0d", what, job.completions,
             queued.completions, events, done_count - (kind == RESET_CORE ? done_before : 0));
    if (kind == RESET_CORE) begin
      int descriptors = with_queued ? 2 : 1;
      done_count = done_count - done_before;
      if ((events & ~32'(EV_DONE | EV_ABORTED)) != 0 || events[0] != (done_count != 0))
        error($sformatf("%s: EVENTS %08x", what, events));
      if (int'(done_count) + aborted != descriptors)
        error($sformatf("%s: DONE_COUNT up by %0d and ABORTED %0d for %0d descriptors", what, done_count, aborted,
                        descriptors));
      if (int'(done_count) > ran || (aborted == 0 && ran != descriptors))
        error($sformatf("%s: DONE_COUNT up by %0d, but %0d jobs wrote their output", what, done_count, ran));
      if (with_queued && (queued.completions != 1 || job.completions != 1 - aborted))
        error($sformatf("%s: jobs ran %0d and %0d times with ABORTED %0d", what, job.completions,
                        queued.completions, aborted));
    end else begin
      if (events != 0 || done_count != 0)
        error($sformatf("%s: EVENTS %08x DONE_COUNT %0d, expected nothing reported", what, events, done_count));
      if (kind == RESET_BOTH && job.completions != phase)
        error($sformatf("%s: the job ran %0d times", what, job.completions));
    end
    pending.delete();

    // next descriptor after a fabric reset
    if (check_after) begin
      job_entry next = new_job({what, ", next job"}, 8, 1, KEYS_RANDOM);
      submit(next);
      wait_job(next, 4000);
      do
        ahb_read(REG_STATUS, status);
      while (status != 0);
      ahb_write(REG_EVENTS, 32'h1F);
    end
  endtask

  task automatic test_reset_sweep();
    job_entry probe;
    logic [31:0] value;
    longint status_cycle;
    longint done_cycle;
    int descriptor_window;
    int outcome_window;

    strict_order = 1'b0;
    for (int kind = 0; kind < 3; kind++)
      for (int phase = 0; phase < 2; phase++)
        for (int outcome = 0; outcome < 3; outcome++)
          sweep_outcomes[kind][phase][outcome] = 0;

    // Time both transfers once. The polls see each transfer's first half a few cycles late, and the
    // margin covers the return to idle of the four-phase handshake.
    probe = new_job("probe", 8, 1, KEYS_RANDOM);
    submit_end_fabric = -1;
    fork
      submit(probe);
      begin
        while (submit_end_fabric < 0 || fabric_cycle < submit_end_fabric)
          core_cycles(1);
        status_cycle = core_cycle;
      end
    join
    do
      ahb_read(REG_STATUS, value);
    while (value[3] == 1'b0 && core_cycle < status_cycle + 400);
    status_cycle = core_cycle - status_cycle;
    wait_job(probe, 4000);
    do
      ahb_read(REG_EVENTS, value);
    while (value == 0 && core_cycle < probe.complete_cycle + 400);
    done_cycle = core_cycle - probe.complete_cycle;
    ahb_write(REG_EVENTS, 32'h1F);
    submit_end_fabric = -1;
    descriptor_window = int'(status_cycle) + 6;
    outcome_window = int'(done_cycle) + 6;
    $display("reset sweep: descriptor transfer swept over %0d cycles, outcome transfer over %0d cycles",
             descriptor_window, outcome_window);

    // an outcome case follows each descriptor case where it can, and its job must run
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < descriptor_window || offset < outcome_window; offset++) begin
        if (offset < descriptor_window)
          sweep_case(kind, 0, offset, kind == RESET_FABRIC && offset >= outcome_window);
        if (offset < outcome_window)
          sweep_case(kind, 1, offset, 1'b0);
      end
    for (int kind = 0; kind < 3; kind++)
      for (int phase = 0; phase < 2; phase++)
        $display("%s reset in the %s transfer: job not run %0d, run once %0d, aborted %0d",
                 kind == RESET_CORE ? "core" : kind == RESET_FABRIC ? "fabric" : "both",
                 phase == 0 ? "descriptor" : "outcome", sweep_outcomes[kind][phase][0],
                 sweep_outcomes[kind][phase][1], sweep_outcomes[kind][phase][2]);

    // both outcomes of a core reset reached
    if (sweep_outcomes[RESET_CORE][0][1] == 0 || sweep_outcomes[RESET_CORE][0][2] == 0 ||
        sweep_outcomes[RESET_CORE][1][1] == 0 || sweep_outcomes[RESET_CORE][1][2] == 0)
      error("the sweep did not reach both outcomes of a core reset in each transfer");
  endtask

  // model case
  localparam int CASE_JOBS = 8;
  localparam int CASE_BEATS = 1024;
  logic [127:0] case_jobs[CASE_JOBS];
  logic [559:0] case_memory[CASE_BEATS];
  logic [575:0] case_writes[CASE_BEATS];

  task automatic test_model_case();
    job_entry list[$];
    for (int i = 0; i < CASE_JOBS; i++)
      case_jobs[i] = '0;
    for (int i = 0; i < CASE_BEATS; i++) begin
      case_memory[i] = '0;
      case_writes[i] = '0;
    end
    $readmemh("tests/cases/model_case_jobs.hex", case_jobs);
    $readmemh("tests/cases/model_case_memory.hex", case_memory);
    $readmemh("tests/cases/model_case_writes.hex", case_writes);

    for (int i = 0; i < CASE_BEATS && case_memory[i][559:552] == 8'h01; i++)
      for (int j = 0; j < 8; j++)
        memory[record_index(longint'(case_memory[i][551:512]) + 64'(8 * j))] = case_memory[i][64*j +: 64];

    for (int i = 0; i < CASE_JOBS && case_jobs[i][127:120] == 8'h01; i++) begin
      job_entry job = make_job($sformatf("case%0d", i), case_jobs[i][119:80], case_jobs[i][79:40],
                               int'(case_jobs[i][39:16]), int'(case_jobs[i][15:8]), KEYS_LOADED);
      if ((case_jobs[i][4:0] == EV_REFUSED) != job.refused || (case_jobs[i][4:0] == EV_DONE) == job.refused)
        error($sformatf("case job %0d: the model's outcome %02x disagrees with the descriptor check", i, case_jobs[i][7:0]));
      list.push_back(job);
    end
    if (list.size() == 0)
      error("no jobs in tests/cases/model_case_jobs.hex");

    // the model's beats become the expected streams, and the bench's own sort must give the same records
    foreach (list[k]) begin
      job_entry job = list[k];
      if (job.refused)
        continue;
      for (int t = 0; t < TILES; t++) begin
        longint unsigned model_q[$];
        int beats = 0;
        for (int i = 0; i < CASE_BEATS && case_writes[i][575:568] == 8'h01; i++) begin
          longint unsigned address = longint'(case_writes[i][551:512]);
          logic [7:0] mask = case_writes[i][559:552];
          int remaining = job.tile_records(t) - model_q.size();
          logic [7:0] expected_mask = remaining >= 8 ? 8'hFF : 8'((1 << remaining) - 1);
          if (int'(case_writes[i][567:560]) != k || ((address - job.tile_address(t)) & ADDRESS_MASK) >= 64 * longint'(job.run_length))
            continue;
          if (address != ((job.tile_address(t) + 64'(64 * beats)) & ADDRESS_MASK) || mask != expected_mask)
            error($sformatf("case job %0d tile %0d: model beat %010x mask %02x, expected %010x mask %02x", k, t, address,
                            mask, (job.tile_address(t) + 64'(64 * beats)) & ADDRESS_MASK, expected_mask));
          for (int j = 0; j < 8; j++)
            if (mask[j])
              model_q.push_back(case_writes[i][64*j +: 64]);
          beats++;
        end
        if (model_q.size() != job.tile_records(t))
          error($sformatf("case job %0d tile %0d: the model writes %0d records, the bench expects %0d", k, t,
                          model_q.size(), job.tile_records(t)));
        else
          for (int i = 0; i < model_q.size(); i++)
            if (model_q[i] != job.tiles[t].expect_q[i]) begin
              error($sformatf("case job %0d tile %0d record %0d: model %016x, bench %016x", k, t, i, model_q[i],
                              job.tiles[t].expect_q[i]));
              break;
            end
        job.tiles[t].expect_q = model_q;
      end
    end

    foreach (list[k])
      run_one(list[k]);
  endtask

  // reset entry
  // The edge checks run at the clock edge itself, so they read the values that the flops sample there,
  // including a port flop cleared as the reset pin falls between two edges.
  bit entry_watch = 1'b0;
  int entry_core_edges = 0;
  int entry_offer_edges = 0;
  int entry_fabric_edges = 0;

  function automatic void core_edge_check();
    logic [3:0] requests = rd_req_valid & rd_req_ready;
    logic [3:0] returns = rd_ret_valid & rd_ret_ready;
    logic [3:0] writes = wr_valid & wr_ready;
    if (!entry_watch || core_rst_n)
      return;
    entry_core_edges++;
    if (rd_ret_valid != 4'b0)
      entry_offer_edges++;
    if (requests != 4'b0 || returns != 4'b0 || writes != 4'b0)
      error($sformatf("core_clk edge in core reset: read requests %b, read returns %b, writes %b taken",
                      requests, returns, writes));
  endfunction

  // In reset the slave holds the bus only in the first ERROR cycle and in the wait state of a transfer's
  // data phase that the fall meets.
  function automatic void fabric_edge_check();
    bit holding;
    bit responding;
    if (!entry_watch || fabric_rst_n)
      return;
    entry_fabric_edges++;
    holding = response_phase == RESPONSE_FIRST || (response_phase == 0 && data_open && !data_answered);
    responding = response_phase != 0;
    if (ahb_hreadyout !== !holding || ahb_hresp !== responding)
      error($sformatf("fabric_clk edge in fabric reset: ahb_hreadyout %b ahb_hresp %b, expected %b %b", ahb_hreadyout,
                      ahb_hresp, !holding, responding));
  endfunction

  // A pin change is placed 1 ps past a 10 ps step from a clock edge, so that it never meets an edge of
  // either clock (core edges lie on 5 ps and fabric edges on 0 ps of every 10 ps).
  function automatic real pin_delay(int steps);
    return 0.001 + 0.01 * real'(rand_below(steps));
  endfunction

  // Fabric reset from a point of the cycle, held at its minimum length and released at a random point
  bit     reset_released = 1'b0;
  longint fall_edge;
  longint rise_edge;

  task automatic fabric_pulse(real delay);
    longint core_start;
    longint fabric_start;
    #(delay);
    fabric_rst_n = 1'b0;
    fall_edge = fabric_edge + 1;
    core_start = core_cycle;
    fabric_start = fabric_cycle;
    while (fabric_cycle - fabric_start < 16 || core_cycle - core_start < 32)
      core_cycles(1);
    @(posedge fabric_clk);
    #(pin_delay(248));
    fabric_rst_n = 1'b1;
    rise_edge = fabric_edge + 1;
    reset_released = 1'b1;
  endtask

  // One AHB transfer on the single-slave bus, its address phase driven after a fabric edge and
  // fabric_rst_n falling before the next edge. The slave takes it at that edge, in reset, and drops it
  // with ERROR. After the release the offset is read at the third edge, the first out of reset, and the
  // transfer is repeated right behind the read.
  task automatic entry_transfer(bit write, logic [7:0] offset, logic [31:0] data, string what);
    logic [1:0]  at_edge;
    logic [1:0]  past_edge;
    logic [31:0] expected = offset == REG_ID ? ID_VALUE : 32'h0;

    // random phase of fabric_clk against core_clk, taken up before the transfer starts
    fabric_stretch = 0.05 * real'(rand_below(50));
    fabric_cycles(2);
    ahb_align();
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      error($sformatf("%s: ahb_hreadyout %b ahb_hresp %b before the transfer", what, ahb_hreadyout, ahb_hresp));
    seq_clear();
    seq_add(write, {24'h0, offset}, data);
    reset_released = 1'b0;

    fork
      begin
        ahb_run();
        if (seq_taken[0] != fall_edge)
          error($sformatf("%s: address phase taken at fabric edge %0d, expected %0d, the first after the fall",
                          what, seq_taken[0], fall_edge));
        check_error(0, 0, what);

        wait (reset_released);
        repeat (2)
          @(posedge fabric_clk);
        #0.25;
        seq_clear();
        seq_add(1'b0, {24'h0, offset}, 32'h0);
        seq_add(write, {24'h0, offset}, data);
        ahb_run();
        for (int i = 0; i < 2; i++)
          if (seq_error[i] || seq_taken[i] != rise_edge + 2 + i || seq_end[i] != seq_taken[i] + 1)
            error($sformatf("%s: transfer %0d after the release taken at fabric edge %0d and ended at %0d with %s, expected %0d, %0d and OKAY",
                            what, i, seq_taken[i], seq_end[i], response_name(seq_error[i]), rise_edge + 2 + i,
                            rise_edge + 3 + i));
        if (seq_rdata[0] !== expected)
          error($sformatf("%s: register %02x reads %08x after the reset, expected %08x", what, offset, seq_rdata[0],
                          expected));
        if (!write && seq_rdata[1] !== ID_VALUE)
          error($sformatf("%s: the repeated read of ID returns %08x", what, seq_rdata[1]));
      end
      begin
        fabric_pulse(pin_delay(224));

        // no transfer's data phase is open, so the slave is ready with OKAY on both sides of each edge
        for (int edge_count = 1; edge_count <= 3; edge_count++) begin
          @(posedge fabric_clk);
          at_edge = {ahb_hreadyout, ahb_hresp};
          #0.05;
          past_edge = {ahb_hreadyout, ahb_hresp};
          if (at_edge !== 2'b10 || past_edge !== 2'b10)
            error($sformatf("%s: ahb_hreadyout and ahb_hresp %b before and %b after fabric edge %0d from the release, expected 10",
                            what, at_edge, past_edge, edge_count));
        end
      end
    join
  endtask

  // Core reset from a random point of a core_clk cycle, held 33 cycles and released at a random point
  task automatic entry_core_reset(string what);
    logic [3:0] at_edge;
    logic [3:0] past_edge;

    @(posedge core_clk);
    #(pin_delay(124));
    core_rst_n = 1'b0;
    repeat (32)
      @(posedge core_clk);
    @(posedge core_clk);
    #(pin_delay(124));
    core_rst_n = 1'b1;

    // rd_ret_ready rises at the fourth edge
    for (int edge_count = 1; edge_count <= 4; edge_count++) begin
      @(posedge core_clk);
      at_edge = rd_ret_ready;
      #0.05;
      past_edge = rd_ret_ready;
      if (at_edge !== 4'b0 || past_edge !== (edge_count == 4 ? 4'hF : 4'h0))
        error($sformatf("%s: rd_ret_ready %b before and %b after core edge %0d from the release, expected to rise at edge 4",
                        what, at_edge, past_edge, edge_count));
    end
    core_cycles(1);
  endtask

  task automatic entry_job(int index);
    string what = $sformatf("core reset %0d", index);
    job_entry job = new_job($sformatf("entry%0d", index), 64, 64, KEYS_RANDOM);
    int writes_wanted = 1 + rand_below(48);
    longint writes_before = write_total;

    // full rate on even jobs, random stalls on odd ones
    req_stall_percent = index % 2 == 0 ? 0 : 30;
    wr_stall_percent = index % 2 == 0 ? 0 : 30;

    submit(job);
    while (current != job || write_total < writes_before + writes_wanted)
      core_cycles(1);
    $display("%s: %0d beats outstanding, %0d write beats of the job taken", what, total_outstanding(),
             write_total - writes_before);
    entry_core_reset(what);
    req_stall_percent = 0;
    wr_stall_percent = 0;

    wait_drain_window();
    if (job.completions != 0)
      error($sformatf("%s: the job completed", what));
    if (pending.size() == 0 || pending[0] != job)
      error($sformatf("%s: the interrupted job is not first in line", what));
    else
      void'(pending.pop_front());
    expect_reg(REG_EVENTS, {27'h0, EV_ABORTED}, what);
    ahb_write(REG_EVENTS, {27'h0, EV_ABORTED});
    expect_idle(what);
  endtask

  task automatic test_reset_entry();
    logic [7:0] offsets[8] = '{REG_SRC_LO, REG_SRC_HI, REG_DST_LO, REG_DST_HI, REG_RUN_LENGTH, REG_RUN_COUNT,
                               REG_IRQ_ENABLE, REG_RUN_LENGTH};
    logic [31:0] masks[8] = '{32'hFFFF_FFFF, 32'h0000_00FF, 32'hFFFF_FFFF, 32'h0000_00FF, 32'h00FF_FFFF,
                              32'h0000_00FF, 32'h0000_001F, 32'h00FF_FFFF};
    logic [31:0] data;
    int transfers = 0;
    int core_resets = 0;
    int errors_before = error_responses;

    entry_watch = 1'b1;

    // AHB transfers across the fall of fabric_rst_n, a write and a read of ID in turn, each dropped with
    // ERROR and repeated after the release
    for (int i = 0; i < 8; i++) begin
      string what = $sformatf("write of %02x across fabric reset", offsets[i]);
      data = 32'h000F_DE7C ^ (32'(i) << 12);
      entry_transfer(1'b1, offsets[i], data, what);
      expect_reg(offsets[i], data & masks[i], what);
      what = $sformatf("read %0d of ID across fabric reset", i);
      entry_transfer(1'b0, REG_ID, 32'h0, what);
      transfers += 2;
    end
    $display("reset entry: %0d AHB transfers across a fabric reset, %0d fabric edges in reset", transfers,
             entry_fabric_edges);
    count_errors(errors_before, transfers, "reset entry");

    // core resets in the middle of jobs, with the memory ready throughout
    ready_in_reset = 1'b1;
    ret_ready_strict = 1'b0;
    for (int i = 0; i < 14; i++) begin
      entry_job(i);
      core_resets++;
    end
    ready_in_reset = 1'b0;
    $display("reset entry: %0d core resets, %0d core edges in reset, %0d with a read return offered", core_resets,
             entry_core_edges, entry_offer_edges);
    if (entry_offer_edges == 0)
      error("no read return was offered during a core reset");
    entry_watch = 1'b0;

    run_one(new_job("after_reset_entry", 16, 16, KEYS_RANDOM));
  endtask

  // AHB transfers that a fabric reset meets
  // nonzero staging registers and IRQ_ENABLE, so that the reset has something to clear
  task automatic load_registers();
    seq_clear();
    for (int i = 0; i < 6; i++)
      seq_add(1'b1, 32'(4 * i), 32'(rand64()) | 32'h1);
    seq_add(1'b1, {24'h0, REG_IRQ_ENABLE}, 32'h1B);
    ahb_align();
    ahb_run();
  endtask

  task automatic check_reset_values(logic [31:0] irq_enable, string what);
    seq_clear();
    for (int i = 0; i < 6; i++)
      seq_add(1'b0, 32'(4 * i), 32'h0);
    seq_add(1'b0, {24'h0, REG_IRQ_ENABLE}, 32'h0);
    seq_add(1'b0, {24'h0, REG_ID}, 32'h0);
    ahb_align();
    ahb_run();
    for (int i = 0; i < 8; i++) begin
      logic [31:0] expected = i == 6 ? irq_enable : i == 7 ? ID_VALUE : 32'h0;
      if (seq_rdata[i] !== expected || seq_error[i])
        error($sformatf("%s: register %02x reads %08x with ERROR %b after the reset, expected %08x", what,
                        seq_address[i][7:0], seq_rdata[i], seq_error[i], expected));
    end
  endtask

  function automatic string response_name(bit error_seen);
    return error_seen ? "ERROR" : "OKAY";
  endfunction

  // Transfer i of the last sequence ends with the two-cycle ERROR response, which starts after
  // wait_cycles cycles of its data phase with hresp low.
  function automatic void check_error(int i, int wait_cycles, string what);
    longint first = seq_taken[i] + 1 + longint'(wait_cycles);
    logic [3:0] sample;
    if (!seq_error[i] || seq_end[i] != first + 1)
      error($sformatf("%s: data phase from fabric edge %0d ended at edge %0d with %s, expected ERROR at edge %0d",
                      what, seq_taken[i], seq_end[i], response_name(seq_error[i]), first + 1));
    for (longint e = seq_taken[i] + 1; e < first; e++) begin
      sample = bus_trace[e % HISTORY];
      if (sample[1:0] !== 2'b00)
        error($sformatf("%s: hreadyout %b hresp %b before edge %0d, expected a wait state ahead of the ERROR",
                        what, sample[1], sample[0], e));
    end
    sample = bus_trace[first % HISTORY];
    if (sample[2:0] !== 3'b001)
      error($sformatf("%s: ahb_hready %b hreadyout %b hresp %b in the first ERROR cycle, expected 0 0 1", what,
                      sample[2], sample[1], sample[0]));
    sample = bus_trace[(first + 1) % HISTORY];
    if (sample[2:0] !== 3'b111)
      error($sformatf("%s: ahb_hready %b hreadyout %b hresp %b in the second ERROR cycle, expected 1 1 1", what,
                      sample[2], sample[1], sample[0]));
  endfunction

  // Under the multiplexor: a write of IRQ_ENABLE or a read of ID, its address phase taken at edge
  // count from the fall of fabric_rst_n, or from its rise. A pair adds a read of ID right behind it.
  task automatic mux_case(bit write, bit from_rise, int count, bit pair, string what);
    longint expected_edge;
    bit normal = from_rise && count >= 3;

    fabric_stretch = 0.05 * real'(rand_below(50));
    fabric_cycles(2);
    load_registers();
    seq_clear();
    for (int k = 1; k < count; k++) begin
      seq_add(1'b0, 32'h0, 32'h0);
      seq_select[k-1] = 1'b0;
      seq_trans[k-1] = 2'b00;
    end
    seq_add(write, {24'h0, write ? REG_IRQ_ENABLE : REG_ID}, 32'h0000_0004);
    if (pair)
      seq_add(1'b0, {24'h0, REG_ID}, 32'h0);
    reset_released = 1'b0;
    ahb_align();
    fork
      fabric_pulse(pin_delay(224));
      begin
        if (from_rise)
          wait (reset_released);
        ahb_run();
      end
    join
    fabric_cycles(4);

    expected_edge = (from_rise ? rise_edge : fall_edge) + longint'(count - 1);
    if (seq_taken[count-1] != expected_edge)
      error($sformatf("%s: address phase taken at fabric edge %0d, expected %0d", what, seq_taken[count-1],
                      expected_edge));
    if (!normal) begin
      check_error(count - 1, 0, what);
      if (pair)
        check_error(count, 0, {what, ", the read behind it"});
    end else if (seq_error[count-1] || seq_end[count-1] != seq_taken[count-1] + 1) begin
      error($sformatf("%s: data phase from fabric edge %0d ended at edge %0d with %s, expected OKAY at once", what,
                      seq_taken[count-1], seq_end[count-1], response_name(seq_error[count-1])));
    end else if (!write && seq_rdata[count-1] !== ID_VALUE) begin
      error($sformatf("%s: ID reads %08x", what, seq_rdata[count-1]));
    end
    check_reset_values(normal && write ? 32'h0000_0004 : 32'h0, what);
  endtask

  // Single-slave bus: the address phase is taken at an edge with fabric_rst_n high, and the pin falls
  // before the next edge. A pair adds a read of ID right behind it, taken as the first ERROR ends.
  task automatic single_case(bit write, bit pair, string what);
    fabric_stretch = 0.05 * real'(rand_below(50));
    fabric_cycles(2);
    load_registers();
    seq_clear();
    seq_add(write, {24'h0, write ? REG_IRQ_ENABLE : REG_ID}, 32'h0000_0004);
    if (pair)
      seq_add(1'b0, {24'h0, REG_ID}, 32'h0);
    reset_released = 1'b0;
    ahb_align();
    fork
      begin
        @(posedge fabric_clk);
        fabric_pulse(pin_delay(248));
      end
      ahb_run();
    join
    fabric_cycles(4);

    if (seq_taken[0] + 1 != fall_edge)
      error($sformatf("%s: address phase taken at fabric edge %0d, the reset fell before edge %0d", what,
                      seq_taken[0], fall_edge));
    check_error(0, 1, what);
    if (pair) begin
      if (seq_taken[1] != seq_taken[0] + 3)
        error($sformatf("%s: the read behind it taken at fabric edge %0d, expected %0d", what, seq_taken[1],
                        seq_taken[0] + 3));
      check_error(1, 0, {what, ", the read behind it"});
    end
    check_reset_values(32'h0, what);
  endtask

  function automatic void count_errors(int errors_before, int expected, string name);
    $display("%s: %0d ERROR responses, %0d expected", name, error_responses - errors_before, expected);
    if (error_responses - errors_before != expected)
      error($sformatf("%0d ERROR responses, expected %0d", error_responses - errors_before, expected));
  endfunction

  task automatic test_reset_error_mux();
    int errors_before;
    int expected = 0;

    // nothing written and no ERROR since power-up
    check_reset_values(32'h0, "after power-up");
    errors_before = error_responses;

    // multiplexor: edges 1 to 12 after the fall, 1 and 2 after the rise, then the third after the rise
    bus_mux = 1'b1;
    for (int k = 0; k < 14; k++) begin
      bit from_rise = k >= 12;
      int count = from_rise ? k - 11 : k + 1;
      string place = $sformatf("edge %0d after the %s of fabric_rst_n", count, from_rise ? "rise" : "fall");
      mux_case(1'b1, from_rise, count, 1'b0, {"multiplexor, write of IRQ_ENABLE at ", place});
      mux_case(1'b0, from_rise, count, 1'b0, {"multiplexor, read of ID at ", place});
      expected += 2;
    end
    for (int k = 0; k < 4; k++) begin
      int count = 1 + rand_below(12);
      mux_case(1'b1, 1'b0, count, 1'b1,
               $sformatf("multiplexor, write of IRQ_ENABLE and read of ID at edge %0d after the fall", count));
      expected += 2;
    end
    mux_case(1'b1, 1'b1, 3, 1'b0, "multiplexor, write of IRQ_ENABLE at edge 3 after the rise");
    mux_case(1'b0, 1'b1, 3, 1'b0, "multiplexor, read of ID at edge 3 after the rise");
    bus_mux = 1'b0;
    count_errors(errors_before, expected, "reset_error_mux");
  endtask

  task automatic test_reset_error_single();
    int errors_before = error_responses;
    int expected = 0;

    check_reset_values(32'h0, "before the first reset");

    // fabric_rst_n falls in the data phase
    for (int k = 0; k < 16; k++) begin
      string access = k % 2 == 0 ? "write of IRQ_ENABLE" : "read of ID";
      single_case(k % 2 == 0, 1'b0, $sformatf("single slave, %s %0d with the reset falling in its data phase", access,
                                           k / 2));
      expected++;
    end
    for (int k = 0; k < 4; k++) begin
      single_case(1'b1, 1'b1, $sformatf("single slave, write of IRQ_ENABLE and read of ID %0d", k));
      expected += 2;
    end
    count_errors(errors_before, expected, "reset_error_single");
  endtask

  // IDLE or BUSY addressed to the slave, with a random direction and offset that the slave must ignore
  function automatic void seq_add_idle();
    seq_add(rand_below(2) == 1, 32'(4 * rand_below(12)), 32'(rand64()));
    seq_trans[seq_length-1] = rand_below(2) == 1 ? 2'b01 : 2'b00;
  endfunction

  function automatic string phase_name(int i);
    if (seq_trans[i][1] && seq_write[i])
      return $sformatf("write of %02x", seq_address[i][7:0]);
    if (seq_trans[i][1])
      return $sformatf("read of %02x", seq_address[i][7:0]);
    if (seq_trans[i][0])
      return $sformatf("BUSY %0d", i);
    return $sformatf("IDLE %0d", i);
  endfunction

  int idle_at_fall = 0;
  int idle_after_error = 0;
  int busy_phases = 0;

  // A read of STATUS, IDLE or BUSY phases addressed to the slave, a write of IRQ_ENABLE that is taken in
  // reset, and more IDLE or BUSY phases right behind its ERROR. fabric_rst_n falls at a random point of
  // cycle fall_cycle, counted from the read's address phase. Every phase is checked against its expected
  // edges, so the bus must go on through the reset. Returns the number of transfers dropped with ERROR.
  task automatic idle_case(int fall_cycle, string what, output int dropped_count);
    int     fillers = 3 + rand_below(3);
    longint taken_at;
    longint end_at;
    bit     transfer;
    bit     dropped = 1'b0;
    bit     after_error;
    int     wait_cycles;
    logic [3:0] sample;

    fabric_stretch = 0.05 * real'(rand_below(50));
    fabric_cycles(2);
    seq_clear();
    seq_add(1'b0, {24'h0, REG_STATUS}, 32'h0);
    repeat (fillers)
      seq_add_idle();
    seq_add(1'b1, {24'h0, REG_IRQ_ENABLE}, 32'h0000_0004);
    repeat (3)
      seq_add_idle();
    reset_released = 1'b0;
    ahb_align();
    taken_at = fabric_edge + 1;
    fork
      fabric_pulse(2.5 * real'(fall_cycle) + pin_delay(224));
      ahb_run();
    join

    // A transfer taken in reset ends with ERROR after two cycles, one that the fall meets after three;
    // everything else ends at the next edge with OKAY.
    dropped_count = 0;
    for (int i = 0; i < seq_length; i++) begin
      after_error = dropped;
      transfer = seq_select[i] && seq_trans[i][1];
      wait_cycles = taken_at + 1 == fall_edge ? 1 : 0;
      dropped = transfer && taken_at + 1 >= fall_edge && taken_at <= rise_edge + 1;
      end_at = taken_at + 1 + (dropped ? 1 + wait_cycles : 0);
      if (seq_taken[i] != taken_at) begin
        error($sformatf("%s: %s taken at fabric edge %0d, expected %0d (fall before edge %0d)", what, phase_name(i),
                        seq_taken[i], taken_at, fall_edge));
        break;
      end
      if (dropped) begin
        check_error(i, wait_cycles, {what, ", ", phase_name(i)});
        dropped_count++;
      end else begin
        if (!transfer && taken_at + 1 == fall_edge)
          idle_at_fall++;
        if (!transfer && after_error)
          idle_after_error++;
        if (!transfer && seq_trans[i][0])
          busy_phases++;
        sample = bus_trace[end_at % HISTORY];
        if (seq_end[i] != end_at || seq_error[i] || sample[1:0] !== 2'b10)
          error($sformatf("%s: %s from fabric edge %0d ended at edge %0d with %s, hreadyout %b hresp %b before edge %0d, expected OKAY at once",
                          what, phase_name(i), seq_taken[i], seq_end[i], response_name(seq_error[i]), sample[1],
                          sample[0], end_at));
      end
      if (seq_end[i] != end_at)
        break;
      taken_at = end_at;
    end
    if (taken_at >= rise_edge)
      error($sformatf("%s: the sequence ran to fabric edge %0d, past the release at %0d", what, taken_at, rise_edge));
    if (!seq_error[0] && seq_rdata[0] !== 32'h0)
      error($sformatf("%s: STATUS reads %08x", what, seq_rdata[0]));
    fabric_cycles(4);
    check_reset_values(32'h0, what);
  endtask

  function automatic void idle_counts(string name);
    $display("%s: %0d IDLE or BUSY data phases met by the fall, %0d right after an ERROR, %0d BUSY in all", name,
             idle_at_fall, idle_after_error, busy_phases);
    if (idle_at_fall == 0 || idle_after_error == 0 || busy_phases == 0)
      error("no IDLE or BUSY data phase met by the fall or right after an ERROR, or no BUSY");
  endfunction

  // 24 IDLE and BUSY sequences, under the standard multiplexor or on a bus with this slave alone
  task automatic reset_idle(bit mux, string name);
    int errors_before = error_responses;
    int expected = 0;
    int dropped;

    idle_at_fall = 0;
    idle_after_error = 0;
    busy_phases = 0;
    bus_mux = mux;
    standard_mux = mux;
    for (int k = 0; k < 24; k++) begin
      idle_case(k % 4, $sformatf("%s, case %0d, reset falling in cycle %0d",
                                 mux ? "standard multiplexor" : "single slave", k, k % 4), dropped);
      expected += dropped;
    end
    bus_mux = 1'b0;
    standard_mux = 1'b0;
    idle_counts(name);
    count_errors(errors_before, expected, name);
  endtask

  // several tests in one run
  string tests[$];

  function automatic void split_tests(string list);
    int start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        tests.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  // Settings and counts that a test judges go back to their start values before the next test.
  function automatic void restore_settings();
    req_stall_percent = 0;
    wr_stall_percent = 0;
    wr_hold_permille = 0;
    wr_period = 0;
    wr_high = 0;
    variable_latency = 1'b0;
    ret_ready_strict = 1'b1;
    strict_order = 1'b1;
    bus_mux = 1'b0;
    standard_mux = 1'b0;
    done_expected = 0;
    completed_jobs = 0;
    request_total = 0;
    write_total = 0;
    ret_ready_low_cycles = 0;
    bunched_returns = 0;
    entry_core_edges = 0;
    entry_offer_edges = 0;
    entry_fabric_edges = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      swap_at[c] = -1;
      wr_beats[c] = 0;
    end
  endfunction

  // both resets held past their minimum, the fabric released first
  task automatic reset_both();
    longint core_start = core_cycle;
    longint fabric_start = fabric_cycle;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    while (core_cycle - core_start < 40 || fabric_cycle - fabric_start < 20)
      core_cycles(1);
    fabric_rst_n = 1'b1;
    core_cycles(3);
    core_rst_n = 1'b1;
    wait_drain_window();
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "random_rate": test_random_rate();
      "run_counts": test_run_counts();
      "many_jobs": test_many_jobs();
      "refusals": test_refusals();
      "ahb": test_ahb();
      "stalls": test_stalls();
      "tag_error": test_tag_error();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "reset_sweep": test_reset_sweep();
      "model_case": test_model_case();
      "reset_entry": test_reset_entry();
      "reset_error_mux": test_reset_error_mux();
      "reset_error_single": test_reset_error_single();
      "reset_idle_mux": reset_idle(1'b1, "reset_idle_mux");
      "reset_idle_single": reset_idle(1'b0, "reset_idle_single");
      default: error($sformatf("unknown test %s", name));
    endcase
  endtask

  task automatic closing_checks(string name);
    core_cycles(64);
    if (current != null || pending.size() != 0)
      error($sformatf("%0d jobs still expected at the end", pending.size() + (current != null ? 1 : 0)));
    for (int c = 0; c < CHANNELS; c++)
      if (outstanding_count[c] != 0 || return_q[c].size() != 0)
        error($sformatf("channel %0d: %0d requests still outstanding at the end", c, outstanding_count[c]));
    if (rd_req_valid != 0 || wr_valid != 0)
      error("channel traffic at the end of the run");
    if (name != "reset_sweep")
      expect_reg(REG_DONE_COUNT, 32'(done_expected), {"end of ", name});
    $display("run %s: %0d jobs completed, %0d read requests, %0d write beats, %0d core cycles",
             name, completed_jobs, request_total, write_total, core_cycle);
  endtask

  // run control
  // The tiles' own assertions read their state from the first clock edge. A gate-level run
  // starts every register at random, so the assertions wait for the first core reset.
  initial begin
    real period_ns;
    $assertoff;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("period_ns=%f", period_ns))
      core_period = period_ns;
    rng_state = rng_state ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    void'(rand64());
    fabric_phase = 0.2 + 0.05 * real'(seed % 15);
    for (int c = 0; c < CHANNELS; c++) begin
      swap_at[c] = -1;
      wr_hold_left[c] = 0;
      release_left[c] = 0;
      wr_beats[c] = 0;
      wr_first_cycle[c] = 0;
      wr_last_cycle[c] = 0;
      return_shown[c] = 1'b0;
      outstanding[c] = '0;
      outstanding_count[c] = 0;
      return_count[c] = 0;
      last_return_sram[c] = -1;
      last_return_cycle[c] = 0;
    end
    $display("run %s, seed %0d, core period %0.3f ns, fabric period %0.3f ns, fabric phase %0.3f ns",
             test_name, seed, core_period, fabric_period, fabric_phase);

    fork
      forever begin
        #(core_period / 2.0);
        core_clk = ~core_clk;
      end
      begin
        #(fabric_phase);
        forever begin
          fabric_clk = 1'b1;
          #(fabric_period / 2.0);
          fabric_clk = 1'b0;
          #(fabric_period / 2.0 + fabric_stretch);
          fabric_stretch = 0.0;
        end
      end
      forever begin
        @(posedge core_clk);
        #0.1;
        core_tick();
      end
      forever begin
        @(posedge fabric_clk);
        #0.15;
        fabric_tick();
      end
      forever begin
        @(posedge core_clk);
        core_edge_check();
      end
      forever begin
        @(posedge fabric_clk);
        fabric_edge++;
        fabric_edge_check();
        response_check();
      end
    join_none

    split_tests(test_name);
    watchdog_cycles = 0;
    foreach (tests[k])
      case (tests[k])
        "reset_sweep": watchdog_cycles += 600000;
        "workload", "random_rate", "model_case": watchdog_cycles += 12000;
        default: watchdog_cycles += 60000;
      endcase

    // both resets asserted after time zero, so that they fall
    #0.2;
    foreach (tests[k]) begin
      if (k > 0)
        restore_settings();
      reset_both();
      run_test(tests[k]);
      closing_checks(tests[k]);
    end
    finish_run();
  end

endmodule
