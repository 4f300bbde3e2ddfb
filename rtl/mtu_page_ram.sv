// Page buffer of one leaf pair: wrapper of the 128 x 64 two-port register file

module mtu_page_ram (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  // The write mask is tied high, so the 64 mask pins need no hold fixing.
  fakeregfile_128x64 ram (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
