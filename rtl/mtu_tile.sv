// Hexham-MTU merge tile.
//
// The tile merges LEAVES sorted runs with a binary tree of merge nodes. Node k
// of the tree has children 2k and 2k+1, node 1 is the root, and the leaf nodes
// LEAVES/2 to LEAVES-1 take their two leaves from one leaf port each. Node
// widths are 4 at the root, 2 below it and 1 further down, so the tile emits
// up to four records per cycle at any leaf count.

module mtu_tile #(
  parameter  int LEAVES = 8,
  localparam int PAIRS  = LEAVES / 2
) (
  input  logic                clk,
  input  logic                rst_n,

  // Test
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]          scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]          scan_out,
  input  logic                scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                test_mode,
  // verilator lint_on UNUSEDSIGNAL

  // Leaf ports
  input  logic [PAIRS-1:0]    leaf_valid,
  input  logic [PAIRS-1:0]    leaf_sel,
  input  logic [PAIRS-1:0]    leaf_eor,
  input  logic [64*PAIRS-1:0] leaf_data,
  output logic [LEAVES-1:0]   leaf_credit,

  // Output
  output logic                out_valid,
  input  logic                out_ready,
  output logic [2:0]          out_count,
  output logic                out_eor,
  output logic [255:0]        out_data
);

  localparam int LEVELS     = $clog2(LEAVES);
  localparam int LEAF_WIDTH = (LEVELS - 1 >= 2) ? 1 : 4 >> (LEVELS - 1);
  localparam int LEAF_FREED = $clog2(LEAF_WIDTH + 1);

  function automatic int node_width(input int distance);
    return (distance >= 2) ? 1 : 4 >> distance;
  endfunction

  // Lane entries of the inputs of a node that is not a leaf node. The root
  // takes zero to four records from either input in a cycle while each child
  // delivers at most its own width, so the root and middle inputs carry deep
  // lanes to ride out runs of takes from one side.
  function automatic int lane_depth(input int distance);
    return (distance == 0) ? 5 : (distance == 1) ? 9 : 4;
  endfunction

  // Scan chains are stitched by the flow.
  assign scan_out = '0;

  // Reset register
  logic reset;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // Leaf ports
  logic [LEAVES-1:0]              push_valid;
  logic [PAIRS-1:0]               push_eor;
  logic [63:0]                    push_data [PAIRS];
  logic [1:0][LEAF_FREED-1:0]     leaf_freed [PAIRS];

  for (genvar q = 0; q < PAIRS; q++) begin : pair
    mtu_leaf_port #(
      .LANES (LEAF_WIDTH)
    ) port (
      .clk         (clk),
      .reset       (reset),
      .leaf_valid  (leaf_valid[q]),
      .leaf_sel    (leaf_sel[q]),
      .leaf_eor    (leaf_eor[q]),
      .leaf_data   (leaf_data[64*q +: 64]),
      .leaf_credit (leaf_credit[2*q +: 2]),
      .push_valid  (push_valid[2*q +: 2]),
      .push_eor    (push_eor[q]),
      .push_data   (push_data[q]),
      .freed       (leaf_freed[q])
    );
  end

  // Node outputs, indexed by heap position
  logic         node_valid    [1:LEAVES-1];
  logic [2:0]   node_count    [1:LEAVES-1];
  logic         node_eor      [1:LEAVES-1];
  logic [255:0] node_data     [1:LEAVES-1];
  logic         node_fire     [1:LEAVES-1];
  logic [2:0]   node_entries  [1:LEAVES-1];
  logic [1:0]   node_room     [1:LEAVES-1];
  logic [1:0]   node_end_room [1:LEAVES-1];
  logic [1:0][2:0] node_freed [1:LEAVES-1];
  logic         root_room;

  for (genvar k = 1; k < LEAVES; k++) begin : node
    localparam int  DISTANCE      = $clog2(k + 1) - 1;
    localparam bit  LEAF          = k >= PAIRS;
    localparam int  W             = node_width(DISTANCE);
    localparam int  CHILD_WIDTH   = LEAF ? 1 : node_width(DISTANCE + 1);
    localparam int  DEPTH         = LEAF ? 8 / W : lane_depth(DISTANCE);
    localparam int  IN_COUNT_BITS = $clog2(CHILD_WIDTH + 1);
    localparam int  IN_ENTRY_BITS = $clog2(CHILD_WIDTH + 2);
    localparam int  COUNT_BITS    = $clog2(W + 1);
    localparam int  ENTRY_BITS    = $clog2(W + 2);

    logic [1:0]                     in_valid;
    logic [1:0][IN_COUNT_BITS-1:0]  in_count;
    logic [1:0]                     in_eor;
    logic [1:0][64*CHILD_WIDTH-1:0] in_data;
    logic [1:0]                     in_fire;
    logic [1:0][IN_ENTRY_BITS-1:0]  in_entries;
    logic [1:0][COUNT_BITS-1:0]     in_freed;
    logic                           out_room;
    logic                           out_end_room;
    logic [ENTRY_BITS-1:0]          fire_entries;
    logic [COUNT_BITS-1:0]          count;
    logic [64*W-1:0]                data;

    if (LEAF) begin : from_leaves
      localparam int Q = k - PAIRS;

      assign in_valid = push_valid[2*Q +: 2];
      assign in_count = {2{~push_eor[Q]}};
      assign in_eor = {2{push_eor[Q]}};
      assign in_data = {2{push_data[Q]}};
      assign in_fire = '0;
      assign in_entries = '0;
      assign leaf_freed[Q][0] = node_freed[k][0][LEAF_FREED-1:0];
      assign leaf_freed[Q][1] = node_freed[k][1][LEAF_FREED-1:0];
    end else begin : from_nodes
      for (genvar c = 0; c < 2; c++) begin : child
        assign in_valid[c] = node_valid[2*k+c];
        assign in_count[c] = node_count[2*k+c][IN_COUNT_BITS-1:0];
        assign in_eor[c] = node_eor[2*k+c];
        assign in_data[c] = node_data[2*k+c][64*CHILD_WIDTH-1:0];
        assign in_fire[c] = node_fire[2*k+c];
        assign in_entries[c] = node_entries[2*k+c][IN_ENTRY_BITS-1:0];
      end
    end

    if (k == 1) begin : root
      assign out_room = root_room;
      assign out_end_room = root_room;
    end else begin : inner
      assign out_room = node_room[k/2][k%2];
      assign out_end_room = node_end_room[k/2][k%2];
    end

    mtu_merge_node #(
      .W           (W),
      .CHILD_WIDTH (CHILD_WIDTH),
      .DEPTH       (DEPTH),
      .LEAF        (LEAF)
    ) merge (
      .clk          (clk),
      .reset        (reset),
      .test_enable  (scan_en),
      .in_valid     (in_valid),
      .in_count     (in_count),
      .in_eor       (in_eor),
      .in_data      (in_data),
      .in_fire      (in_fire),
      .in_entries   (in_entries),
      .in_room      (node_room[k]),
      .in_end_room  (node_end_room[k]),
      .in_freed     (in_freed),
      .out_room     (out_room),
      .out_end_room (out_end_room),
      .fire         (node_fire[k]),
      .fire_entries (fire_entries),
      .out_valid    (node_valid[k]),
      .out_count    (count),
      .out_eor      (node_eor[k]),
      .out_data     (data)
    );

    assign node_freed[k][0] = 3'(in_freed[0]);
    assign node_freed[k][1] = 3'(in_freed[1]);
    assign node_count[k] = 3'(count);
    assign node_entries[k] = 3'(fire_entries);
    assign node_data[k] = 256'(data);
  end

  // Output stage
  mtu_tile_out #(
    .SKID (3)
  ) tile_out (
    .clk         (clk),
    .reset       (reset),
    .test_enable (scan_en),
    .in_fire     (node_fire[1]),
    .in_valid    (node_valid[1]),
    .in_count    (node_count[1]),
    .in_eor      (node_eor[1]),
    .in_data     (node_data[1]),
    .room        (root_room),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_count   (out_count),
    .out_eor     (out_eor),
    .out_data    (out_data)
  );

endmodule
