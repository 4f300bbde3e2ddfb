// Tile output stage: output register with a skid buffer behind it.
//
// The root fires only while it holds a credit for one beat of this stage, and
// a credit comes back when a beat leaves on the port. A credit is out for four
// cycles (root decision, winner register, root output register, output
// register), so four beats of storage keep the root at one beat per cycle.

module mtu_tile_out #(
  parameter int SKID = 3
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  // Root chunk
  input  logic         in_fire,
  input  logic         in_valid,
  input  logic [2:0]   in_count,
  input  logic         in_eor,
  input  logic [255:0] in_data,
  output logic         room,

  // Tile output
  output logic         out_valid,
  input  logic         out_ready,
  output logic [2:0]   out_count,
  output logic         out_eor,
  output logic [255:0] out_data
);

  localparam int BEAT       = 260;
  localparam int COUNT_BITS = $clog2(SKID + 1);
  localparam int FREE_BITS  = $clog2(SKID + 2);

  logic [BEAT-1:0]       skid [SKID];
  logic [SKID-1:0]       skid_read;
  logic [SKID-1:0]       skid_write;
  logic [COUNT_BITS-1:0] skid_count;
  logic [BEAT-1:0]       skid_out;
  logic [BEAT-1:0]       arriving;
  logic [BEAT-1:0]       next_beat;
  logic                  skid_busy;
  logic                  take;
  logic                  pop;
  logic                  bypass;
  logic                  push;
  logic                  pull;
  logic [FREE_BITS-1:0]  free;
  logic [FREE_BITS-1:0]  free_next;
  logic                  head_clk;

  assign arriving = {in_count, in_eor, in_data};

  always_comb begin
    skid_out = '0;
    for (int e = 0; e < SKID; e++) begin
      skid_out = skid_out | ({BEAT{skid_read[e]}} & skid[e]);
    end
  end

  // Head and skid control
  assign skid_busy = skid_count != '0;
  assign take = ~out_valid | out_ready;
  assign pop = out_valid & out_ready;
  assign bypass = in_valid & ~skid_busy & take;
  assign push = in_valid & ~bypass;
  assign pull = pop & skid_busy;
  assign next_beat = skid_busy ? skid_out : arriving;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_count <= '0;
      out_eor <= 1'b0;
      skid_count <= '0;
      skid_read <= SKID'(1);
      skid_write <= SKID'(1);
    end else begin
      if (take) begin
        out_valid <= skid_busy | in_valid;
        out_count <= next_beat[259:257];
        out_eor <= next_beat[256];
      end
      skid_count <= skid_count + COUNT_BITS'(push) - COUNT_BITS'(pull);
      if (pull) begin
        skid_read <= (skid_read << 1) | (skid_read >> (SKID - 1));
      end
      if (push) begin
        skid_write <= (skid_write << 1) | (skid_write >> (SKID - 1));
      end
    end
  end

  // The output data register loads through its own clock gate, so out_ready
  // drives one enable instead of 256 data selects.
  mtu_clock_gate head_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    out_data <= next_beat[255:0];
  end

  // Skid banks
  for (genvar e = 0; e < SKID; e++) begin : bank
    logic            write;
    logic            bank_clk;
    logic [BEAT-1:0] stored;

    assign write = in_valid & skid_write[e];
    assign skid[e] = stored;

    mtu_clock_gate gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (test_enable),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      stored <= arriving;
    end
  end

  // Beat credits of the root
  assign free_next = free - FREE_BITS'(in_fire) + FREE_BITS'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      free <= FREE_BITS'(SKID + 1);
      room <= 1'b1;
    end else begin
      free <= free_next;
      room <= free_next != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(push && !pull && skid_count == COUNT_BITS'(SKID)));
    end
  end

endmodule
