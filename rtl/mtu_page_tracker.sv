// Page tracker of one channel: run position and page state of its 16 leaves,
// the read requests and the queue of outstanding tags.
//
// A free-running slot count walks the eight SRAMs. Two cycles before an
// SRAM's slot we compute the next beat address of both its leaves, and in the
// cycle before the slot we pick the leaf with the emptier pages and load the
// request register. The leaf's state advances one cycle later from the
// loaded request, so rd_req_ready only enables the request register and two
// capture flops.

module mtu_page_tracker #(
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

  // Job
  input  logic        job_start,
  // Bits 5:0 of the base and 2:0 of the length are zero in a checked job.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [39:0] job_src_base,
  input  logic [23:0] job_run_length,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [6:0]  job_run_count,
  input  logic        flushing,

  // Read requests
  output logic        rd_req_valid,
  input  logic        rd_req_ready,
  output logic [39:0] rd_req_addr,
  output logic [6:0]  rd_req_tag,

  // Oldest outstanding tag
  output logic        head_valid,
  output logic [6:0]  head_tag,
  input  logic        head_pop,

  // Pages freed by the leaf feeds, one port per SRAM
  input  logic [7:0]  free_valid,
  input  logic [7:0]  free_leaf,
  input  logic [7:0]  free_page,

  // Last beat of a run, to the leaf feeds
  output logic        end_valid,
  output logic [3:0]  end_leaf,
  output logic        end_page,
  output logic [1:0]  end_beat
);

  // Local copies of the job fields
  // The fields come from the job control's registers, which may sit far
  // away, so every add starts from these copies. They lag the fields by one
  // cycle, which the wait for the first base restart covers.
  logic [20:0] run_beats;
  logic [33:0] source_beat;
  logic [20:0] last_index;
  logic [27:0] run_beats_wide;

  always_ff @(posedge clk) begin
    run_beats <= job_run_length[23:3];
    source_beat <= job_src_base[39:6];
  end

  assign last_index = run_beats - 21'd1;
  assign run_beats_wide = 28'(run_beats);

  // Slot count
  logic [2:0] slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= '0;
    end else begin
      slot <= slot + 3'd1;
    end
  end

  // Leaf state
  logic [20:0] beat_index [16];
  logic [15:0] fetching;
  logic [15:0] fill_page;
  logic [1:0]  fill_beat [16];
  logic [1:0]  page_used [16];

  // Run bases of an SRAM's two leaves
  // The even base walks the SRAMs one slot ahead of the odd one, stepping by
  // two runs a cycle and restarting at SRAM 0, which keeps every add to two
  // operands. After a job start the bases are right only from the first
  // restart that sees the new local copies, so the job's first requests wait
  // up to eight cycles for it.
  logic [27:0] channel_offset;
  logic        restart;
  logic [33:0] even_base_next;
  logic [33:0] even_base;
  logic [33:0] odd_base;
  logic        aligned;
  logic        base_aligned;
  logic        start_delay;

  assign restart = slot == 3'd4;

  always_ff @(posedge clk) begin
    channel_offset <= run_beats_wide * 28'(16 * CHANNEL);
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      even_base_next <= source_beat + 34'(channel_offset);
    end else begin
      even_base_next <= even_base_next + 34'(run_beats_wide << 1);
    end
  end

  always_ff @(posedge clk) begin
    even_base <= even_base_next;
    odd_base <= even_base_next + 34'(run_beats);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      base_aligned <= 1'b0;
    end else begin
      if (job_start) begin
        aligned <= 1'b0;
      end else if (restart & ~start_delay) begin
        aligned <= 1'b1;
      end
      base_aligned <= aligned & ~job_start;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_delay <= 1'b0;
    end else begin
      start_delay <= job_start;
    end
  end

  // Next beat address of both leaves
  // The beat indexes are picked three cycles before the slot and added to
  // the bases in the next cycle. An index changes only in its own SRAM's
  // slot, so both copies agree with the leaf state.
  logic [2:0]  index_sram;
  logic [20:0] slot_index [2];
  logic [33:0] candidate_address [2];
  logic [20:0] candidate_index [2];
  logic [1:0]  candidate_last;
  logic        candidate_aligned;

  assign index_sram = slot + 3'd3;

  for (genvar j = 0; j < 2; j++) begin : candidate
    always_ff @(posedge clk) begin
      slot_index[j] <= beat_index[{index_sram, 1'(j)}];
    end

    always_ff @(posedge clk) begin
      candidate_address[j] <= (j == 1 ? odd_base : even_base) + 34'(slot_index[j]);
      candidate_index[j] <= slot_index[j];
      candidate_last[j] <= slot_index[j] == last_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_aligned <= 1'b0;
    end else begin
      candidate_aligned <= base_aligned & ~job_start;
    end
  end

  // Leaf choice in the cycle before the slot
  logic [2:0] choice_sram;
  logic [1:0] open;
  logic [2:0] held [2];
  logic [1:0] leaf_page;
  logic [1:0] leaf_beat [2];
  logic       pick;
  logic [3:0] pick_leaf;

  assign choice_sram = slot + 3'd1;

  for (genvar j = 0; j < 2; j++) begin : choice
    logic [3:0] leaf;

    assign leaf = {choice_sram, 1'(j)};
    assign leaf_page[j] = fill_page[leaf];
    assign leaf_beat[j] = fill_beat[leaf];
    assign open[j] = fetching[leaf] & ((leaf_beat[j] != 2'd0) | ~page_used[leaf][leaf_page[j]]);
    assign held[j] = {page_used[leaf][~leaf_page[j]], leaf_beat[j]};
  end

  assign pick = open[1] & (~open[0] | (held[1] < held[0]));
  assign pick_leaf = {choice_sram, pick};

  // Outstanding count
  logic [6:0] occupancy;
  logic       accepted;
  logic       room;

  assign room = occupancy + 7'(accepted) + 7'(rd_req_valid) < 7'd64;

  // Request register, loaded in the cycle before the slot
  logic        request;
  logic        load;
  logic [33:0] request_address;
  logic [20:0] request_index;
  logic        request_last;
  logic        issued;

  assign request = (|open) & candidate_aligned & room & ~flushing;
  assign load = ~rd_req_valid | rd_req_ready;

  // The port flop is also cleared asynchronously when core_rst_n falls, so
  // that no request is taken at an edge while the tracker is in reset
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      rd_req_valid <= 1'b0;
    end else if (!rst_n) begin
      rd_req_valid <= 1'b0;
    end else if (load) begin
      rd_req_valid <= request;
    end
  end

  always_ff @(posedge clk) begin
    if (load & request) begin
      request_address <= candidate_address[pick];
      rd_req_tag <= {pick_leaf, leaf_page[pick], leaf_beat[pick]};
      request_index <= candidate_index[pick];
      request_last <= candidate_last[pick];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= 1'b0;
    end else begin
      issued <= load & request;
    end
  end

  assign rd_req_addr = {request_address, 6'd0};

  // Leaf update from the request issued last cycle
  // The updated leaf's new state is formed once and loaded through the
  // leaf's clock gate, which also clears the state at a job start.
  logic [3:0]  issued_leaf;
  logic        issued_page;
  logic [1:0]  issued_beat;
  logic        page_done;
  logic [20:0] index_next;
  logic        page_next;
  logic [1:0]  beat_next;

  assign issued_leaf = rd_req_tag[6:3];
  assign issued_page = rd_req_tag[2];
  assign issued_beat = rd_req_tag[1:0];
  assign page_done = (issued_beat == 2'd3) | request_last;
  assign index_next = {21{~job_start}} & (request_index + 21'd1);
  assign page_next = ~job_start & (issued_page ^ page_done);
  assign beat_next = {2{~job_start & ~page_done}} & (issued_beat + 2'd1);

  for (genvar l = 0; l < 16; l++) begin : leaf
    localparam logic [6:0] RUN = 7'(16 * CHANNEL + l);

    logic        update;
    logic        freed;
    logic        state_clk;
    logic [20:0] index;
    logic        page;
    logic [1:0]  beat;

    assign update = issued & (issued_leaf == 4'(l));
    assign freed = free_valid[l / 2] & (free_leaf[l / 2] == 1'(l));

    mtu_clock_gate state_gate (
      .clk         (clk),
      .enable      (job_start | update),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    always_ff @(posedge state_clk) begin
      index <= index_next;
      page <= page_next;
      beat <= beat_next;
    end

    assign beat_index[l] = index;
    assign fill_page[l] = page;
    assign fill_beat[l] = beat;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fetching[l] <= 1'b0;
      end else if (job_start) begin
        fetching[l] <= job_run_count > RUN;
      end else if (update & request_last) begin
        fetching[l] <= 1'b0;
      end
    end

    for (genvar p = 0; p < 2; p++) begin : used
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          page_used[l][p] <= 1'b0;
        end else if (update & (issued_page == 1'(p)) & (issued_beat == 2'd0)) begin
          page_used[l][p] <= 1'b1;
        end else if (freed & (free_page[l / 2] == 1'(p))) begin
          page_used[l][p] <= 1'b0;
        end
      end
    end
  end

  // Run ends
  assign end_valid = issued & request_last;
  assign end_leaf = issued_leaf;
  assign end_page = issued_page;
  assign end_beat = issued_beat;

  // Outstanding tags
  // Accepted tags are pushed one cycle late from a capture register, which
  // is still before their return can reach the tag check. The queue shifts
  // on a push, so the newest tag is in entry 0, and a one-hot select follows
  // the oldest. The select keeps the read to one AND-OR level, because the
  // tag check, the pop and the select update share one cycle.
  logic [6:0]  accepted_tag;
  logic [6:0]  queue [64];
  logic [63:0] head_select;
  logic        queue_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= 1'b0;
    end else begin
      accepted <= rd_req_valid & rd_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_req_ready) begin
      accepted_tag <= rd_req_tag;
    end
  end

  mtu_clock_gate queue_gate (
    .clk         (clk),
    .enable      (accepted),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue[0] <= accepted_tag;
    for (int k = 1; k < 64; k++) begin
      queue[k] <= queue[k - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
      head_select <= '0;
    end else begin
      occupancy <= occupancy + 7'(accepted) - 7'(head_pop);
      if (accepted & ~head_pop) begin
        head_select <= {head_select[62:0], ~head_valid};
      end else if (head_pop & ~accepted) begin
        head_select <= {1'b0, head_select[63:1]};
      end
    end
  end

  assign head_valid = |head_select;

  always_comb begin
    head_tag = '0;
    for (int k = 0; k < 64; k++) begin
      head_tag = head_tag | ({7{head_select[k]}} & queue[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(head_pop && !head_valid));
      assert (!(accepted && occupancy == 7'd64));
    end
  end

endmodule
