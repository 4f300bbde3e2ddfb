// Two-flop synchronizer for a level that crosses into the clk domain

module mtu_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // No reset: both stages keep following d while the domain is in reset, so
  // q is a true copy of the far side when the reset ends.
  logic [WIDTH-1:0] meta;

  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
