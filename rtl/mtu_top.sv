// Hexham-MTU engine top: eight merge tiles, four channels and the host side.
//
// Channel c, tiles 2c and 2c+1 and their page buffers form clock group c,
// which runs on core_clk, or on scan_clk<c> in test mode. The AHB-Lite
// registers run on fabric_clk and hand descriptors to the job control on
// group 0's clock. Every clock group gets its own registered copy of the
// synchronized core reset. The flops that drive the channels' handshake
// ports are also cleared asynchronously by the synchronized core reset
// itself, so that no channel takes a transfer at an edge while its logic is
// in reset. The AHB-Lite slave ends a transfer whose data phase is open at
// an edge in fabric reset with the ERROR response, and IDLE or BUSY at once
// with OKAY.

module mtu_top (
  // Clocks and resets
  input  logic           core_clk,
  input  logic           fabric_clk,
  input  logic           scan_clk0,
  input  logic           scan_clk1,
  input  logic           scan_clk2,
  input  logic           scan_clk3,
  input  logic           core_rst_n,
  input  logic           fabric_rst_n,

  // Read request
  output logic [3:0]     rd_req_valid,
  input  logic [3:0]     rd_req_ready,
  output logic [159:0]   rd_req_addr,
  output logic [27:0]    rd_req_tag,

  // Read return
  input  logic [3:0]     rd_ret_valid,
  output logic [3:0]     rd_ret_ready,
  input  logic [27:0]    rd_ret_tag,
  input  logic [2047:0]  rd_ret_data,

  // Write
  output logic [3:0]     wr_valid,
  input  logic [3:0]     wr_ready,
  output logic [159:0]   wr_addr,
  output logic [31:0]    wr_mask,
  output logic [2047:0]  wr_data,

  // AHB-Lite slave
  input  logic           ahb_hsel,
  input  logic [31:0]    ahb_haddr,
  input  logic [1:0]     ahb_htrans,
  input  logic           ahb_hwrite,
  input  logic [2:0]     ahb_hsize,
  input  logic [2:0]     ahb_hburst,
  input  logic [3:0]     ahb_hprot,
  input  logic [31:0]    ahb_hwdata,
  input  logic           ahb_hready,
  output logic           ahb_hreadyout,
  output logic           ahb_hresp,
  output logic [31:0]    ahb_hrdata,
  output logic           ahb_irq,

  // Test
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]    scan_out,
  input  logic           scan_en,
  input  logic           test_mode
);

  logic [3:0]    scan_clk;
  logic [3:0]    group_clk;
  logic          fabric_group_clk;
  logic          core_rst_sync_n;
  logic          fabric_rst_sync_n;
  logic [3:0]    group_rst_n;

  logic          desc_req;
  logic [39:0]   desc_src_base;
  logic [39:0]   desc_dst_base;
  logic [23:0]   desc_run_length;
  logic [7:0]    desc_run_count;
  logic          desc_ack;
  logic          result_req;
  logic [1:0]    result_code;
  logic          result_ack;
  logic          core_alive;
  logic          core_tag_error;

  logic          job_start;
  logic [39:0]   job_src_base;
  logic [39:0]   job_dst_base;
  logic [23:0]   job_run_length;
  logic [6:0]    job_run_count;
  logic [3:0]    channel_ready;
  logic [7:0]    tile_done;
  logic [3:0]    channel_tag_error;

  logic [31:0]   leaf_valid;
  logic [31:0]   leaf_sel;
  logic [31:0]   leaf_eor;
  logic [2047:0] leaf_data;
  logic [63:0]   leaf_credit;
  logic [7:0]    out_valid;
  logic [7:0]    out_ready;
  logic [23:0]   out_count;
  logic [7:0]    out_eor;
  logic [2047:0] out_data;

  // Scan chains are stitched after synthesis
  assign scan_out = 32'd0;

  // Clock selection
  assign scan_clk = {scan_clk3, scan_clk2, scan_clk1, scan_clk0};

  for (genvar g = 0; g < 4; g++) begin : group_clock
    mtu_clock_mux mux (
      .func_clk  (core_clk),
      .test_clk  (scan_clk[g]),
      .test_mode (test_mode),
      .clk       (group_clk[g])
    );
  end

  mtu_clock_mux fabric_clock_mux (
    .func_clk  (fabric_clk),
    .test_clk  (scan_clk0),
    .test_mode (test_mode),
    .clk       (fabric_group_clk)
  );

  // Reset synchronizers
  mtu_reset_sync core_reset_sync (
    .clk       (group_clk[0]),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  mtu_reset_sync fabric_reset_sync (
    .clk       (fabric_group_clk),
    .rst_in_n  (fabric_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fabric_rst_sync_n)
  );

  // Group reset copies
  // Each group takes the core reset through a flop of its own clock, which
  // keeps the reset tree inside the group and retimes the reset between
  // the staggered shift clocks.
  for (genvar g = 0; g < 4; g++) begin : group_reset
    logic rst_n;

    always_ff @(posedge group_clk[g]) begin
      rst_n <= core_rst_sync_n;
    end

    assign group_rst_n[g] = rst_n;
  end

  // Host registers
  mtu_ahb_regs ahb_regs (
    .clk             (fabric_group_clk),
    .rst_n           (fabric_rst_sync_n),
    .scan_en         (scan_en),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_irq         (ahb_irq),
    .desc_req        (desc_req),
    .desc_src_base   (desc_src_base),
    .desc_dst_base   (desc_dst_base),
    .desc_run_length (desc_run_length),
    .desc_run_count  (desc_run_count),
    .desc_ack        (desc_ack),
    .result_req      (result_req),
    .result_code     (result_code),
    .result_ack      (result_ack),
    .core_alive      (core_alive),
    .core_tag_error  (core_tag_error)
  );

  // Job control
  mtu_job_ctrl job_ctrl (
    .clk               (group_clk[0]),
    .rst_n             (group_rst_n[0]),
    .scan_en           (scan_en),
    .desc_req          (desc_req),
    .desc_src_base     (desc_src_base),
    .desc_dst_base     (desc_dst_base),
    .desc_run_length   (desc_run_length),
    .desc_run_count    (desc_run_count),
    .desc_ack          (desc_ack),
    .result_req        (result_req),
    .result_code       (result_code),
    .result_ack        (result_ack),
    .core_alive        (core_alive),
    .tag_error         (core_tag_error),
    .channel_ready     (channel_ready),
    .tile_done         (tile_done),
    .channel_tag_error (channel_tag_error),
    .job_start         (job_start),
    .job_src_base      (job_src_base),
    .job_dst_base      (job_dst_base),
    .job_run_length    (job_run_length),
    .job_run_count     (job_run_count)
  );

  // Channels
  for (genvar c = 0; c < 4; c++) begin : channel
    mtu_channel #(
      .CHANNEL (c)
    ) unit (
      .clk              (group_clk[c]),
      .rst_n            (group_rst_n[c]),
      .port_rst_n       (core_rst_sync_n),
      .scan_en          (scan_en),
      .test_mode        (test_mode),
      .job_start        (job_start),
      .job_src_base     (job_src_base),
      .job_dst_base     (job_dst_base),
      .job_run_length   (job_run_length),
      .job_run_count    (job_run_count),
      .ready            (channel_ready[c]),
      .tile_done        (tile_done[2*c +: 2]),
      .tag_error        (channel_tag_error[c]),
      .rd_req_valid     (rd_req_valid[c]),
      .rd_req_ready     (rd_req_ready[c]),
      .rd_req_addr      (rd_req_addr[40*c +: 40]),
      .rd_req_tag       (rd_req_tag[7*c +: 7]),
      .rd_ret_valid     (rd_ret_valid[c]),
      .rd_ret_ready     (rd_ret_ready[c]),
      .rd_ret_tag       (rd_ret_tag[7*c +: 7]),
      .rd_ret_data      (rd_ret_data[512*c +: 512]),
      .wr_valid         (wr_valid[c]),
      .wr_ready         (wr_ready[c]),
      .wr_addr          (wr_addr[40*c +: 40]),
      .wr_mask          (wr_mask[8*c +: 8]),
      .wr_data          (wr_data[512*c +: 512]),
      .tile_leaf_valid  (leaf_valid[8*c +: 8]),
      .tile_leaf_sel    (leaf_sel[8*c +: 8]),
      .tile_leaf_eor    (leaf_eor[8*c +: 8]),
      .tile_leaf_data   (leaf_data[512*c +: 512]),
      .tile_leaf_credit (leaf_credit[16*c +: 16]),
      .tile_out_valid   (out_valid[2*c +: 2]),
      .tile_out_ready   (out_ready[2*c +: 2]),
      .tile_out_count   (out_count[6*c +: 6]),
      .tile_out_eor     (out_eor[2*c +: 2]),
      .tile_out_data    (out_data[512*c +: 512])
    );
  end

  // Tiles
  for (genvar t = 0; t < 8; t++) begin : tile
    mtu_tile unit (
      .clk         (group_clk[t / 2]),
      .rst_n       (group_rst_n[t / 2]),
      .scan_in     (4'd0),
      /* verilator lint_off PINCONNECTEMPTY */
      .scan_out    (),
      /* verilator lint_on PINCONNECTEMPTY */
      .scan_en     (scan_en),
      .test_mode   (test_mode),
      .leaf_valid  (leaf_valid[4*t +: 4]),
      .leaf_sel    (leaf_sel[4*t +: 4]),
      .leaf_eor    (leaf_eor[4*t +: 4]),
      .leaf_data   (leaf_data[256*t +: 256]),
      .leaf_credit (leaf_credit[8*t +: 8]),
      .out_valid   (out_valid[t]),
      .out_ready   (out_ready[t]),
      .out_count   (out_count[3*t +: 3]),
      .out_eor     (out_eor[t]),
      .out_data    (out_data[256*t +: 256])
    );
  end

endmodule
