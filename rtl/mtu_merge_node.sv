// Merge node of the tile's tree.
//
// Each input spreads its arriving entries over W lane FIFOs from a rotating
// write pointer, and its head window is the W lane heads read from a rotating
// read pointer. When both windows are complete and the parent has room, window
// position i of input A meets position W-1-i of input B, the W smaller entries
// are registered, and the half-merger sorts them into the output register. An
// end-of-run token reads as +infinity from its own window position on, and once
// both inputs have ended, the records still ahead of the two tokens leave as
// one end chunk and both tokens are dropped.

module mtu_merge_node #(
  parameter  int W             = 1,
  parameter  int CHILD_WIDTH   = 1,
  parameter  int DEPTH         = 4,
  parameter  bit LEAF          = 1'b0,
  localparam int IN_COUNT_BITS = $clog2(CHILD_WIDTH + 1),
  localparam int IN_ENTRY_BITS = $clog2(CHILD_WIDTH + 2),
  localparam int COUNT_BITS    = $clog2(W + 1),
  localparam int ENTRY_BITS    = $clog2(W + 2)
) (
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               test_enable,

  // Inputs, A on index 0 and B on index 1
  input  logic [1:0]                         in_valid,
  input  logic [1:0][IN_COUNT_BITS-1:0]      in_count,
  input  logic [1:0]                         in_eor,
  input  logic [1:0][64*CHILD_WIDTH-1:0]     in_data,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]                         in_fire,
  input  logic [1:0][IN_ENTRY_BITS-1:0]      in_entries,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]                         in_room,
  output logic [1:0]                         in_end_room,
  output logic [1:0][COUNT_BITS-1:0]         in_freed,

  // Output chunk
  input  logic                               out_room,
  input  logic                               out_end_room,
  output logic                               fire,
  output logic [ENTRY_BITS-1:0]              fire_entries,
  output logic                               out_valid,
  output logic [COUNT_BITS-1:0]              out_count,
  output logic                               out_eor,
  output logic [64*W-1:0]                    out_data
);

  // A chunk brings its records and, at the end of a run, one token entry.
  localparam int ARRIVALS  = (CHILD_WIDTH == 1) ? 1 : CHILD_WIDTH + 1;
  localparam int CAPACITY  = W * DEPTH;
  localparam int FREE_BITS = $clog2(CAPACITY + 1);
  localparam int TAIL      = DEPTH - 1;
  localparam int TAIL_BITS = $clog2(DEPTH);

  typedef logic [64:0] entry_t;

  function automatic logic [W-1:0] rotate(input logic [W-1:0] value, input int amount);
    logic [W-1:0] result;
    for (int j = 0; j < W; j++) begin
      result[j] = value[(j + W - amount % W) % W];
    end
    return result;
  endfunction

  // Per input, A on index 0 and B on index 1. Lane signals are indexed by
  // lane, window signals by window position.
  entry_t                head [2][W];
  logic [W-1:0]          read_pointer [2];
  logic [W-1:0]          covered [2];
  logic [W-1:0]          end_pop [2];
  logic [W-1:0]          take [2];
  logic [W:0]            freed [2];
  logic [1:0]            window_ready;
  logic [1:0]            ended;
  logic [COUNT_BITS-1:0] ahead [2];
  logic                  finish;
  logic                  fire_normal;
  logic                  fire_end;

  for (genvar s = 0; s < 2; s++) begin : side
    logic [W-1:0]             write_pointer;
    logic [W-1:0]             head_valid;
    logic [W-1:0]             arrive_valid;
    entry_t                   arrive_entry [W];
    logic [IN_ENTRY_BITS-1:0] arrivals;
    entry_t                   chunk_entry [ARRIVALS];
    logic [W-1:0]             position_valid;
    logic [W-1:0]             position_token;
    logic [W-1:0]             position_covered;
    logic [W-1:0]             position_end_pop;

    // Entries of the arriving chunk
    assign arrivals = IN_ENTRY_BITS'(in_count[s]) + IN_ENTRY_BITS'(in_eor[s]);

    for (genvar m = 0; m < ARRIVALS; m++) begin : chunk
      if (m < CHILD_WIDTH) begin : record
        assign chunk_entry[m][63:0] = in_data[s][64*m +: 64];
      end else begin : token
        assign chunk_entry[m][63:0] = '0;
      end

      assign chunk_entry[m][64] = in_count[s] <= IN_COUNT_BITS'(m);
    end

    // Lane pointers
    if (W == 1) begin : single
      assign read_pointer[s] = 1'b1;
      assign write_pointer = 1'b1;
    end else begin : rotating
      logic [W-1:0] read_q;
      logic [W-1:0] read_next;

      assign read_pointer[s] = read_q;

      always_comb begin
        read_next = '0;
        for (int x = 0; x <= W; x++) begin
          read_next = read_next | ({W{freed[s][x]}} & rotate(read_q, x));
        end
      end

      always_ff @(posedge clk) begin
        if (reset) begin
          read_q <= W'(1);
          write_pointer <= W'(1);
        end else begin
          read_q <= read_next;
          if (in_valid[s]) begin
            write_pointer <= rotate(write_pointer, int'(arrivals));
          end
        end
      end
    end

    // Lane FIFOs
    for (genvar j = 0; j < W; j++) begin : lane
      logic                 valid_q;
      entry_t               head_q;
      entry_t               tail [TAIL];
      logic [TAIL-1:0]      tail_read;
      logic [TAIL-1:0]      tail_write;
      logic [TAIL_BITS-1:0] tail_count;
      logic                 tail_busy;
      entry_t               tail_out;
      entry_t               refill;
      entry_t               hold;
      logic                 pop;
      logic                 bypass;
      logic                 push;
      logic                 pull;

      assign head_valid[j] = valid_q;
      assign head[s][j] = head_q;

      always_comb begin
        arrive_valid[j] = 1'b0;
        arrive_entry[j] = chunk_entry[0];
        for (int m = 0; m < ARRIVALS; m++) begin
          if (write_pointer[(j + W - m) % W]) begin
            arrive_valid[j] = in_valid[s] & (IN_ENTRY_BITS'(m) < arrivals);
            arrive_entry[j] = chunk_entry[m];
          end
        end
      end

      always_comb begin
        tail_out = '0;
        for (int e = 0; e < TAIL; e++) begin
          tail_out = tail_out | ({65{tail_read[e]}} & tail[e]);
        end
      end

      // The arriving entry goes straight to the head when the lane would
      // otherwise be empty, else to the tail.
      assign pop = (fire_normal & take[s][j]) | (fire_end & end_pop[s][j]);
      assign tail_busy = tail_count != '0;
      assign bypass = arrive_valid[j] & ~tail_busy & (pop | ~valid_q);
      assign push = arrive_valid[j] & ~bypass;
      assign pull = pop & tail_busy;

      // Next head
      assign refill = tail_busy ? tail_out : arrive_entry[j];
      assign hold = valid_q ? head_q : arrive_entry[j];

      always_ff @(posedge clk) begin
        head_q <= pop ? refill : hold;
      end

      always_ff @(posedge clk) begin
        if (reset) begin
          valid_q <= 1'b0;
          tail_count <= '0;
          tail_read <= TAIL'(1);
          tail_write <= TAIL'(1);
        end else begin
          if (pop | ~valid_q) begin
            valid_q <= tail_busy | arrive_valid[j];
          end
          tail_count <= tail_count + TAIL_BITS'(push) - TAIL_BITS'(pull);
          if (pull) begin
            tail_read <= (tail_read << 1) | (tail_read >> (TAIL - 1));
          end
          if (push) begin
            tail_write <= (tail_write << 1) | (tail_write >> (TAIL - 1));
          end
        end
      end

      // Every arriving entry is also written at the tail write pointer. The
      // slot is free whenever the entry bypasses to the head, and this keeps
      // the late pop decision off the bank clock enables.
      for (genvar e = 0; e < TAIL; e++) begin : bank
        logic   write;
        logic   bank_clk;
        entry_t stored;

        assign write = arrive_valid[j] & tail_write[e];
        assign tail[e] = stored;

        mtu_clock_gate gate (
          .clk         (clk),
          .enable      (write),
          .test_enable (test_enable),
          .gated_clk   (bank_clk)
        );

        always_ff @(posedge bank_clk) begin
          stored <= arrive_entry[j];
        end
      end

      always_ff @(posedge clk) begin
        if (!reset) begin
          assert (!(push && !pull && tail_count == TAIL_BITS'(TAIL)));
        end
      end
    end

    // Window state from the valid and end flags only
    always_comb begin
      for (int i = 0; i < W; i++) begin
        position_valid[i] = 1'b0;
        position_token[i] = 1'b0;
        for (int r = 0; r < W; r++) begin
          position_valid[i] = position_valid[i] | (read_pointer[s][r] & head_valid[(r + i) % W]);
          position_token[i] = position_token[i] | (read_pointer[s][r] & head_valid[(r + i) % W] & head[s][(r + i) % W][64]);
        end
      end
    end

    always_comb begin
      logic seen;
      seen = 1'b0;
      ahead[s] = '0;
      for (int i = 0; i < W; i++) begin
        position_end_pop[i] = ~seen;
        seen = seen | position_token[i];
        position_covered[i] = seen;
        ahead[s] = ahead[s] + COUNT_BITS'(!seen);
      end
    end

    assign window_ready[s] = &(position_valid | position_covered);
    assign ended[s] = position_covered[W-1];

    always_comb begin
      for (int j = 0; j < W; j++) begin
        covered[s][j] = 1'b0;
        end_pop[s][j] = 1'b0;
        for (int r = 0; r < W; r++) begin
          covered[s][j] = covered[s][j] | (read_pointer[s][r] & position_covered[(j + W - r) % W]);
          end_pop[s][j] = end_pop[s][j] | (read_pointer[s][r] & position_end_pop[(j + W - r) % W]);
        end
      end
    end

    // Room at this input for the child's chunks. A chunk of records needs
    // CHILD_WIDTH free entries and an end chunk one more for its token, so a
    // wide child gets two room flags and checks the second only when it ends.
    if (LEAF) begin : sender_credit
      assign in_room[s] = 1'b1;
      assign in_end_room[s] = 1'b1;
    end else begin : room_count
      logic [FREE_BITS-1:0] free;
      logic [FREE_BITS-1:0] base;
      logic [FREE_BITS-1:0] free_next;
      logic                 room_next;
      logic                 end_room_next;
      logic                 room_q;

      // Candidates for every freed count are formed before the count is known.
      always_comb begin
        base = free - (in_fire[s] ? FREE_BITS'(in_entries[s]) : '0);
        free_next = '0;
        room_next = 1'b0;
        end_room_next = 1'b0;
        for (int x = 0; x <= W; x++) begin
          free_next = free_next | ({FREE_BITS{freed[s][x]}} & (base + FREE_BITS'(x)));
          room_next = room_next | (freed[s][x] & (base + FREE_BITS'(x) >= FREE_BITS'(CHILD_WIDTH)));
          end_room_next = end_room_next | (freed[s][x] & (base + FREE_BITS'(x) >= FREE_BITS'(ARRIVALS)));
        end
      end

      assign in_room[s] = room_q;

      always_ff @(posedge clk) begin
        if (reset) begin
          free <= FREE_BITS'(CAPACITY);
          room_q <= 1'b1;
        end else begin
          free <= free_next;
          room_q <= room_next;
        end
      end

      if (ARRIVALS > CHILD_WIDTH) begin : end_room
        logic end_room_q;

        assign in_end_room[s] = end_room_q;

        always_ff @(posedge clk) begin
          if (reset) begin
            end_room_q <= 1'b1;
          end else begin
            end_room_q <= end_room_next;
          end
        end
      end else begin : same_room
        assign in_end_room[s] = room_q;
      end
    end

    always_comb begin
      in_freed[s] = '0;
      for (int x = 1; x <= W; x++) begin
        in_freed[s] = in_freed[s] | ({COUNT_BITS{freed[s][x]}} & COUNT_BITS'(x));
      end
    end
  end

  // Every A lane head is compared with every B lane head, and the sum of the
  // two read pointers then picks each lane's partner. This keeps the window
  // rotation out of the compare path. The winners come out in A lane order,
  // a rotation of the bitonic window order, which the half-merger sorts alike.
  logic [W-1:0] offset;
  logic [W-1:0] a_first [W];
  entry_t       partner [W];
  entry_t       winner [W];

  always_comb begin
    for (int x = 0; x < W; x++) begin
      offset[x] = 1'b0;
      for (int r = 0; r < W; r++) begin
        offset[x] = offset[x] | (read_pointer[0][r] & read_pointer[1][(x + W - r) % W]);
      end
    end
  end

  // Pair compares, ties to A
  always_comb begin
    for (int a = 0; a < W; a++) begin
      for (int b = 0; b < W; b++) begin
        a_first[a][b] = covered[1][b] | (~covered[0][a] & (head[0][a][63:32] <= head[1][b][63:32]));
      end
    end
  end

  always_comb begin
    for (int j = 0; j < W; j++) begin
      take[0][j] = 1'b0;
      take[1][j] = 1'b0;
      partner[j] = '0;
      for (int x = 0; x < W; x++) begin
        take[0][j] = take[0][j] | (offset[x] & a_first[j][(x + W - 1 - j) % W]);
        take[1][j] = take[1][j] | (offset[x] & ~a_first[(x + W - 1 - j) % W][j]);
        partner[j] = partner[j] | ({65{offset[x]}} & {covered[1][(x + W - 1 - j) % W], head[1][(x + W - 1 - j) % W][63:0]});
      end
      winner[j] = take[0][j] ? {covered[0][j], head[0][j][63:0]} : partner[j];
    end
  end

  // Dequeue decision
  logic [COUNT_BITS:0] ahead_total;

  assign ahead_total = (COUNT_BITS+1)'(ahead[0]) + (COUNT_BITS+1)'(ahead[1]);
  assign finish = ended[0] & ended[1] & (ahead_total <= (COUNT_BITS+1)'(W));
  // The reset stays out of the decision to keep its wide fanout off the pop
  // path. A fire during reset is harmless, because the reset overrides every
  // control flop that it moves and the windows are empty when the reset ends.
  assign fire = window_ready[0] & window_ready[1] & (finish ? out_end_room : out_room);
  assign fire_normal = fire & ~finish;
  assign fire_end = fire & finish;
  assign fire_entries = finish ? ENTRY_BITS'(ahead_total) + ENTRY_BITS'(1) : ENTRY_BITS'(W);

  // Entries freed at each input, one-hot. The A wins in window order form a
  // thermometer, so its edge gives the count without an adder.
  logic [W-1:0] a_wins;
  logic [W:0]   a_taken;

  always_comb begin
    for (int i = 0; i < W; i++) begin
      a_wins[i] = 1'b0;
      for (int r = 0; r < W; r++) begin
        a_wins[i] = a_wins[i] | (read_pointer[0][r] & take[0][(r + i) % W]);
      end
    end
    a_taken[0] = ~a_wins[0];
    a_taken[W] = a_wins[W-1];
    for (int x = 1; x < W; x++) begin
      a_taken[x] = a_wins[x-1] & ~a_wins[x];
    end
    for (int x = 0; x <= W; x++) begin
      freed[0][x] = (fire_normal & a_taken[x]) | (fire_end & (x > 0) & (ahead[0] == COUNT_BITS'(x - 1))) | (~fire & (x == 0));
      freed[1][x] = (fire_normal & a_taken[W-x]) | (fire_end & (x > 0) & (ahead[1] == COUNT_BITS'(x - 1))) | (~fire & (x == 0));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(fire_normal && ((W+1)'(a_wins) & ((W+1)'(a_wins) + (W+1)'(1))) != '0));
    end
  end

  // Winner register
  logic                  winner_valid;
  logic [COUNT_BITS-1:0] winner_count;
  logic                  winner_eor;
  logic [65*W-1:0]       winner_q;
  logic [65*W-1:0]       merged;

  always_ff @(posedge clk) begin
    if (reset) begin
      winner_valid <= 1'b0;
      winner_count <= '0;
      winner_eor <= 1'b0;
    end else begin
      winner_valid <= fire;
      winner_count <= finish ? COUNT_BITS'(ahead_total) : COUNT_BITS'(W);
      winner_eor <= finish;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < W; j++) begin
      winner_q[65*j +: 65] <= winner[j];
    end
  end

  mtu_half_merger #(
    .W (W)
  ) merger (
    .unsorted (winner_q),
    .sorted   (merged)
  );

  // Output register
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_count <= '0;
      out_eor <= 1'b0;
    end else begin
      out_valid <= winner_valid;
      out_count <= winner_count;
      out_eor <= winner_eor;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < W; i++) begin
      out_data[64*i +: 64] <= merged[65*i +: 64];
    end
  end

endmodule
