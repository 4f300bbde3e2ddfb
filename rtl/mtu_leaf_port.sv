// Leaf pair input: registers the pair's transfer, steers it to its leaf and returns credits

module mtu_leaf_port #(
  parameter  int LANES      = 1,
  localparam int FREED_BITS = $clog2(LANES + 1)
) (
  input  logic                       clk,
  input  logic                       reset,

  // Leaf pair port
  input  logic                       leaf_valid,
  input  logic                       leaf_sel,
  input  logic                       leaf_eor,
  input  logic [63:0]                leaf_data,
  output logic [1:0]                 leaf_credit,

  // Leaf FIFO writes and frees
  output logic [1:0]                 push_valid,
  output logic                       push_eor,
  output logic [63:0]                push_data,
  input  logic [1:0][FREED_BITS-1:0] freed
);

  logic valid_q;
  logic sel_q;

  // Input register
  always_ff @(posedge clk) begin
    valid_q <= leaf_valid;
    sel_q <= leaf_sel;
    push_eor <= leaf_eor;
    push_data <= leaf_data;
  end

  assign push_valid[0] = valid_q & ~sel_q & ~reset;
  assign push_valid[1] = valid_q & sel_q & ~reset;

  // Credits
  for (genvar l = 0; l < 2; l++) begin : leaf
    if (LANES == 1) begin : direct
      always_ff @(posedge clk) begin
        if (reset) begin
          leaf_credit[l] <= 1'b0;
        end else begin
          leaf_credit[l] <= freed[l];
        end
      end
    end else begin : serial
      // A wide leaf node can free several entries of one leaf in a cycle,
      // but the port returns one credit per cycle.
      logic [3:0] pending;
      logic [3:0] total;

      assign total = pending + 4'(freed[l]);

      always_ff @(posedge clk) begin
        if (reset) begin
          pending <= '0;
          leaf_credit[l] <= 1'b0;
        end else begin
          pending <= total - 4'(total != '0);
          leaf_credit[l] <= total != '0;
        end
      end
    end
  end

endmodule
