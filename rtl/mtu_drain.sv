// Drain of one channel: packs the output beats of its two tiles into write
// beats.
//
// Each tile's first beat of a pair waits in the tile's half register, and the
// second completes the write beat on arrival. One tile per cycle may complete
// a beat, alternating when both want to, and only while the two-slot beat
// queue has a free slot. The write register loads only from the queue's head,
// so wr_ready acts on nothing wide but the write register's hold select, and
// the tiles' ready never depends on it.

module mtu_drain #(
  parameter int CHANNEL = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  // Job
  input  logic         job_start,
  // Bits 5:0 of the base are zero in a checked job.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [39:0]  job_dst_base,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [23:0]  job_run_length,
  output logic         idle,
  output logic [1:0]   tile_done,

  // Write channel
  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [39:0]  wr_addr,
  output logic [7:0]   wr_mask,
  output logic [511:0] wr_data,

  // Tile outputs
  input  logic [1:0]   tile_out_valid,
  output logic [1:0]   tile_out_ready,
  input  logic [5:0]   tile_out_count,
  input  logic [1:0]   tile_out_eor,
  input  logic [511:0] tile_out_data
);

  logic [1:0]   want;
  logic [1:0]   grant;
  logic [511:0] write_beat [2];
  logic [7:0]   write_mask [2];
  logic [33:0]  write_address [2];
  logic [1:0]   held;
  logic [1:0]   complete;

  // Start offsets are added one bit of the tile number at a time, in the
  // three cycles after job_start, from a local copy of the run length.
  logic [2:0]  start_step;
  logic [23:0] run_length;

  always_ff @(posedge clk) begin
    run_length <= job_run_length;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_step <= '0;
    end else begin
      start_step <= {start_step[1:0], job_start};
    end
  end

  // Grant of one completed beat per cycle
  logic [1:0] queue_valid;
  logic       room;
  logic       turn;

  assign room = ~&queue_valid;
  assign grant[0] = room & want[0] & (~want[1] | ~turn);
  assign grant[1] = room & want[1] & (~want[0] | turn);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 1'b0;
    end else if (grant[0]) begin
      turn <= 1'b1;
    end else if (grant[1]) begin
      turn <= 1'b0;
    end
  end

  // Tiles
  for (genvar i = 0; i < 2; i++) begin : tile
    localparam logic [2:0] TILE = 3'(2 * CHANNEL + i);

    logic         valid;
    logic         eor;
    logic [2:0]   count;
    logic [255:0] data;
    logic         take;
    logic         half_valid;
    logic         half_alone;
    logic [2:0]   half_count;
    logic [255:0] half_data;
    logic         half_load;
    logic         half_clk;
    logic         end_seen;
    logic [33:0]  address;
    logic [33:0]  step;
    logic         starting;
    logic [3:0]   last_mask;
    logic [3:0]   alone_mask;

    assign valid = tile_out_valid[i];
    assign eor = tile_out_eor[i];
    assign count = tile_out_count[3*i +: 3];
    assign data = tile_out_data[256*i +: 256];

    // A lone end beat waits in the half register and is written alone in
    // the next cycle; the tile sends nothing behind it.
    assign want[i] = half_valid & (half_alone | valid);

    // Ready follows both tiles' valid within the cycle, so a path runs from
    // one tile's output register through the grant into the other tile.
    assign tile_out_ready[i] = ~half_valid | grant[i];
    assign take = valid & tile_out_ready[i];
    assign half_load = take & ~half_valid & (~eor | (count != 3'd0));

    mtu_clock_gate half_gate (
      .clk         (clk),
      .enable      (half_load),
      .test_enable (scan_en),
      .gated_clk   (half_clk)
    );

    always_ff @(posedge half_clk) begin
      half_data <= data;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        half_valid <= 1'b0;
        half_alone <= 1'b0;
      end else if (half_load) begin
        half_valid <= 1'b1;
        half_alone <= eor;
      end else if (grant[i]) begin
        half_valid <= 1'b0;
        half_alone <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (half_load) begin
        half_count <= count;
      end
    end

    // Write beat of this tile
    always_comb begin
      for (int k = 0; k < 4; k++) begin
        last_mask[k] = count > 3'(k);
        alone_mask[k] = half_count > 3'(k);
      end
    end

    assign write_beat[i] = {data, half_data};
    assign write_address[i] = address;

    always_comb begin
      if (half_alone) begin
        write_mask[i] = {4'h0, alone_mask};
      end else if (eor) begin
        write_mask[i] = {last_mask, 4'hF};
      end else begin
        write_mask[i] = 8'hFF;
      end
    end

    // Write address
    // The grant selects a sum formed in advance, so that the tile's valid
    // does not ripple through the carry chain.
    assign starting = |(start_step & TILE);

    always_comb begin
      case (start_step & TILE)
        3'b001: step = 34'(run_length);
        3'b010: step = 34'(run_length) << 1;
        3'b100: step = 34'(run_length) << 2;
        default: step = 34'd1;
      endcase
    end

    always_ff @(posedge clk) begin
      if (job_start) begin
        address <= job_dst_base[39:6];
      end else if (starting | grant[i]) begin
        address <= address + step;
      end
    end

    // Completion
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        end_seen <= 1'b0;
      end else if (take & eor) begin
        end_seen <= 1'b1;
      end else if (tile_done[i]) begin
        end_seen <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tile_done[i] <= 1'b0;
      end else begin
        tile_done[i] <= end_seen & ~tile_done[i] & ~half_valid & ~held[i];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        complete[i] <= 1'b1;
      end else if (job_start) begin
        complete[i] <= 1'b0;
      end else if (tile_done[i]) begin
        complete[i] <= 1'b1;
      end
    end
  end

  assign idle = &complete;

  // Granted beat
  // The selects are one-hot, so each data bit is a single AND-OR.
  logic         granted;
  logic [511:0] new_data;
  logic [7:0]   new_mask;
  logic [33:0]  new_address;

  assign granted = |grant;
  assign new_data = ({512{grant[0]}} & write_beat[0]) | ({512{grant[1]}} & write_beat[1]);
  assign new_mask = ({8{grant[0]}} & write_mask[0]) | ({8{grant[1]}} & write_mask[1]);
  assign new_address = ({34{grant[0]}} & write_address[0]) | ({34{grant[1]}} & write_address[1]);

  // Beat queue
  // A grant writes the slot at push_slot, which room keeps free, and the
  // write register reads the slot at pop_slot. Only the valid bits and
  // pop_slot see wr_ready.
  logic push_slot;
  logic pop_slot;
  logic queue_filled;
  logic take_write;
  logic pop;
  logic [1:0] queue_tile;

  assign queue_filled = |queue_valid;
  assign take_write = ~wr_valid | wr_ready;
  assign pop = take_write & queue_filled;

  for (genvar k = 0; k < 2; k++) begin : slot
    logic         push;
    logic [511:0] data;
    logic [7:0]   mask;
    logic [33:0]  address;
    logic         data_clk;

    assign push = granted & (push_slot == 1'(k));

    mtu_clock_gate data_gate (
      .clk         (clk),
      .enable      (push),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= new_data;
    end

    always_ff @(posedge clk) begin
      if (push) begin
        mask <= new_mask;
        address <= new_address;
        queue_tile[k] <= grant[1];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_valid[k] <= 1'b0;
      end else if (push) begin
        queue_valid[k] <= 1'b1;
      end else if (pop & (pop_slot == 1'(k))) begin
        queue_valid[k] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_slot <= 1'b0;
      pop_slot <= 1'b0;
    end else begin
      push_slot <= push_slot ^ granted;
      pop_slot <= pop_slot ^ pop;
    end
  end

  // Write register
  // The data's gate opens while the queue holds a beat, and take_write
  // selects between holding and loading the head. The gate's enable and
  // the head select are registered, because wr_ready arrives late and a
  // gate's clock is early.
  logic [33:0] write_address_q;
  logic        write_tile;
  logic        write_clk;

  mtu_clock_gate write_gate (
    .clk         (clk),
    .enable      (queue_filled),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (take_write) begin
      wr_data <= pop_slot ? slot[1].data : slot[0].data;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      wr_mask <= pop_slot ? slot[1].mask : slot[0].mask;
      write_address_q <= pop_slot ? slot[1].address : slot[0].address;
      write_tile <= queue_tile[pop_slot];
    end
  end

  // The port flop is also cleared asynchronously when core_rst_n falls, so
  // that no write is taken at an edge while the drain is in reset
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      wr_valid <= 1'b0;
    end else if (!rst_n) begin
      wr_valid <= 1'b0;
    end else if (take_write) begin
      wr_valid <= queue_filled;
    end
  end

  assign wr_addr = {write_address_q, 6'd0};

  // Beats of each tile still in the write register or the queue
  for (genvar i = 0; i < 2; i++) begin : pending
    assign held[i] = (wr_valid & (write_tile == 1'(i)))
                   | (queue_valid[0] & (queue_tile[0] == 1'(i)))
                   | (queue_valid[1] & (queue_tile[1] == 1'(i)));
  end

  // The write register's flop clears as core_rst_n falls, one edge ahead of
  // the rest of the drain, so the checks hold only with both resets high.
  always_ff @(posedge clk) begin
    if (rst_n && port_rst_n) begin
      assert (!(grant[0] && grant[1]));
      assert (!(granted && queue_valid[push_slot]));
      assert (!(&queue_valid && !wr_valid));
      assert (queue_valid[pop_slot] == queue_filled);
      assert ((push_slot != pop_slot) == (queue_valid[0] ^ queue_valid[1]));
    end
  end

endmodule
