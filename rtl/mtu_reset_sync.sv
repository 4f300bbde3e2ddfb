// Reset synchronizer: asynchronous assertion, release on the second clock edge

module mtu_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // In test mode the port drives the reset directly, so the tester controls it
  // without the two flops, which are not on a scan chain.
  assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
