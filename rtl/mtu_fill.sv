// Fill unit of one channel: read returns into the page buffers.
//
// A return is registered, checked against the oldest outstanding tag and
// handed to the staging buffer of its SRAM, which writes one record per cycle
// for eight cycles and then sets the beat's valid bit. If that buffer is
// still busy, the beat moves to the wait register and rd_ret_ready is low as
// long as the wait register is taken, so the input register is always free
// for the one beat that can arrive in the cycle before ready falls.

module mtu_fill (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  // Read returns
  input  logic         rd_ret_valid,
  output logic         rd_ret_ready,
  input  logic [6:0]   rd_ret_tag,
  input  logic [511:0] rd_ret_data,

  // Oldest outstanding tag
  input  logic         head_valid,
  input  logic [6:0]   head_tag,
  output logic         head_pop,

  // Status
  output logic         flushing,
  output logic         tag_error,

  // SRAM write ports
  output logic [7:0]   ram_write_enable,
  output logic [55:0]  ram_write_address,
  output logic [511:0] ram_write_data,

  // Beat slots, bit {leaf, page, beat} of each SRAM
  output logic [127:0] beat_valid,
  input  logic [7:0]   free_valid,
  input  logic [7:0]   free_leaf,
  input  logic [7:0]   free_page
);

  // Drop window after reset
  // The count starts at 513 because rd_ret_ready still shows its reset value
  // in the first cycle after reset. Returns arriving in the 512 cycles after
  // that are flagged and dropped.
  logic [9:0] flush_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_count <= 10'd513;
    end else if (flushing) begin
      flush_count <= flush_count - 10'd1;
    end
  end

  assign flushing = flush_count != 10'd0;

  // Input register
  logic         arrive;
  logic         ret_valid;
  logic         ret_flush;
  logic [6:0]   ret_tag;
  logic [511:0] ret_data;
  logic         ret_clk;
  logic         ret_turn;

  assign arrive = rd_ret_valid & rd_ret_ready;

  mtu_clock_gate ret_gate (
    .clk         (clk),
    .enable      (arrive),
    .test_enable (scan_en),
    .gated_clk   (ret_clk)
  );

  always_ff @(posedge ret_clk) begin
    ret_data <= rd_ret_data;
  end

  always_ff @(posedge clk) begin
    if (arrive) begin
      ret_flush <= flushing;
      ret_tag <= rd_ret_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
    end else if (arrive) begin
      ret_valid <= 1'b1;
    end else if (ret_turn) begin
      ret_valid <= 1'b0;
    end
  end

  // Tag check and routing
  logic         wait_valid;
  logic [6:0]   wait_tag;
  logic [511:0] wait_data;
  logic [7:0]   stage_free;
  logic         wait_go;
  logic         match;
  logic         keep;
  logic         direct;
  logic         to_wait;
  logic         wait_next;

  assign wait_go = wait_valid & stage_free[wait_tag[6:4]];
  assign ret_turn = ret_valid & (~wait_valid | wait_go);
  assign match = head_valid & (ret_tag == head_tag);
  assign keep = ret_turn & ~ret_flush & match;
  assign direct = keep & ~wait_valid & stage_free[ret_tag[6:4]];
  assign to_wait = keep & ~direct;
  assign wait_next = (wait_valid & ~wait_go) | to_wait;
  assign head_pop = keep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_error <= 1'b0;
    end else if (ret_turn & ~ret_flush & ~match) begin
      tag_error <= 1'b1;
    end
  end

  // Wait register
  logic wait_clk;

  mtu_clock_gate wait_gate (
    .clk         (clk),
    .enable      (to_wait),
    .test_enable (scan_en),
    .gated_clk   (wait_clk)
  );

  always_ff @(posedge wait_clk) begin
    wait_data <= ret_data;
  end

  always_ff @(posedge clk) begin
    if (to_wait) begin
      wait_tag <= ret_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
    end else begin
      wait_valid <= wait_next;
    end
  end

  // The port flop is also cleared asynchronously when core_rst_n falls, so
  // that no return is taken at an edge while the fill is in reset
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      rd_ret_ready <= 1'b0;
    end else if (!rst_n) begin
      rd_ret_ready <= 1'b0;
    end else begin
      rd_ret_ready <= ~wait_next;
    end
  end

  // Staging source
  logic         stage_load;
  logic [2:0]   stage_sram;
  logic [3:0]   stage_beat_slot;
  logic [511:0] stage_beat;

  assign stage_load = wait_go | direct;
  assign stage_sram = wait_valid ? wait_tag[6:4] : ret_tag[6:4];
  assign stage_beat_slot = wait_valid ? wait_tag[3:0] : ret_tag[3:0];
  assign stage_beat = ({512{wait_valid}} & wait_data) | ({512{~wait_valid}} & ret_data);

  // Staging buffers
  // The one-hot step names the record written this cycle, which keeps the
  // record select to an AND-OR.
  for (genvar s = 0; s < 8; s++) begin : stage
    logic         load;
    logic [7:0]   step;
    logic [2:0]   record;
    logic [3:0]   beat_slot;
    logic [511:0] beat;
    logic         beat_clk;
    logic [63:0]  data;

    assign load = stage_load & (stage_sram == 3'(s));
    assign stage_free[s] = ~(|step[6:0]);

    mtu_clock_gate gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat <= stage_beat;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        step <= '0;
      end else begin
        step <= {step[6:0], load};
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        beat_slot <= stage_beat_slot;
      end
    end

    always_comb begin
      data = '0;
      record = '0;
      for (int k = 0; k < 8; k++) begin
        data = data | ({64{step[k]}} & beat[64*k +: 64]);
        record = record | ({3{step[k]}} & 3'(k));
      end
    end

    assign ram_write_enable[s] = |step;
    assign ram_write_address[7*s +: 7] = {beat_slot, record};
    assign ram_write_data[64*s +: 64] = data;

    // Beat valid bits
    for (genvar b = 0; b < 16; b++) begin : slot_valid
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          beat_valid[16*s + b] <= 1'b0;
        end else if (step[7] & (beat_slot == 4'(b))) begin
          beat_valid[16*s + b] <= 1'b1;
        end else if (free_valid[s] & ({free_leaf[s], free_page[s]} == 2'(b / 4))) begin
          beat_valid[16*s + b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(arrive && ret_valid && !ret_turn));
    end
  end

endmodule
