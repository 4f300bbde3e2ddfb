// One channel: page tracker, fill, eight page buffers with their leaf feeds, and the drain

module mtu_channel #(
  parameter int CHANNEL = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  // The synchronized core reset ahead of the group's copy: it falls with
  // core_rst_n and clears the handshake port flops at once
  input  logic         port_rst_n,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         test_mode,
  // verilator lint_on UNUSEDSIGNAL

  // Job
  input  logic         job_start,
  input  logic [39:0]  job_src_base,
  input  logic [39:0]  job_dst_base,
  input  logic [23:0]  job_run_length,
  input  logic [6:0]   job_run_count,
  output logic         ready,
  output logic [1:0]   tile_done,
  output logic         tag_error,

  // Read requests
  output logic         rd_req_valid,
  input  logic         rd_req_ready,
  output logic [39:0]  rd_req_addr,
  output logic [6:0]   rd_req_tag,

  // Read returns
  input  logic         rd_ret_valid,
  output logic         rd_ret_ready,
  input  logic [6:0]   rd_ret_tag,
  input  logic [511:0] rd_ret_data,

  // Writes
  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [39:0]  wr_addr,
  output logic [7:0]   wr_mask,
  output logic [511:0] wr_data,

  // Tile leaf ports
  output logic [7:0]   tile_leaf_valid,
  output logic [7:0]   tile_leaf_sel,
  output logic [7:0]   tile_leaf_eor,
  output logic [511:0] tile_leaf_data,
  input  logic [15:0]  tile_leaf_credit,

  // Tile outputs
  input  logic [1:0]   tile_out_valid,
  output logic [1:0]   tile_out_ready,
  input  logic [5:0]   tile_out_count,
  input  logic [1:0]   tile_out_eor,
  input  logic [511:0] tile_out_data
);

  logic         flushing;
  logic         idle;
  logic         head_valid;
  logic [6:0]   head_tag;
  logic         head_pop;
  logic [7:0]   free_valid;
  logic [7:0]   free_leaf;
  logic [7:0]   free_page;
  logic         end_valid;
  logic [3:0]   end_leaf;
  logic         end_page;
  logic [1:0]   end_beat;
  logic [127:0] beat_valid;
  logic [7:0]   ram_write_enable;
  logic [55:0]  ram_write_address;
  logic [511:0] ram_write_data;
  logic [7:0]   ram_read_enable;
  logic [55:0]  ram_read_address;

  assign ready = idle & ~flushing;

  // Requests
  mtu_page_tracker #(
    .CHANNEL (CHANNEL)
  ) tracker (
    .clk            (clk),
    .rst_n          (rst_n),
    .port_rst_n     (port_rst_n),
    .scan_en        (scan_en),
    .job_start      (job_start),
    .job_src_base   (job_src_base),
    .job_run_length (job_run_length),
    .job_run_count  (job_run_count),
    .flushing       (flushing),
    .rd_req_valid   (rd_req_valid),
    .rd_req_ready   (rd_req_ready),
    .rd_req_addr    (rd_req_addr),
    .rd_req_tag     (rd_req_tag),
    .head_valid     (head_valid),
    .head_tag       (head_tag),
    .head_pop       (head_pop),
    .free_valid     (free_valid),
    .free_leaf      (free_leaf),
    .free_page      (free_page),
    .end_valid      (end_valid),
    .end_leaf       (end_leaf),
    .end_page       (end_page),
    .end_beat       (end_beat)
  );

  // Returns
  mtu_fill fill (
    .clk               (clk),
    .rst_n             (rst_n),
    .port_rst_n        (port_rst_n),
    .scan_en           (scan_en),
    .rd_ret_valid      (rd_ret_valid),
    .rd_ret_ready      (rd_ret_ready),
    .rd_ret_tag        (rd_ret_tag),
    .rd_ret_data       (rd_ret_data),
    .head_valid        (head_valid),
    .head_tag          (head_tag),
    .head_pop          (head_pop),
    .flushing          (flushing),
    .tag_error         (tag_error),
    .ram_write_enable  (ram_write_enable),
    .ram_write_address (ram_write_address),
    .ram_write_data    (ram_write_data),
    .beat_valid        (beat_valid),
    .free_valid        (free_valid),
    .free_leaf         (free_leaf),
    .free_page         (free_page)
  );

  // Page buffers and leaf feeds
  for (genvar s = 0; s < 8; s++) begin : sram
    mtu_page_ram ram (
      .clk           (clk),
      .write_enable  (ram_write_enable[s]),
      .write_address (ram_write_address[7*s +: 7]),
      .write_data    (ram_write_data[64*s +: 64]),
      .read_enable   (ram_read_enable[s]),
      .read_address  (ram_read_address[7*s +: 7]),
      .read_data     (tile_leaf_data[64*s +: 64])
    );

    mtu_leaf_feed #(
      .CHANNEL (CHANNEL),
      .SRAM    (s)
    ) feed (
      .clk           (clk),
      .rst_n         (rst_n),
      .job_start     (job_start),
      .job_run_count (job_run_count),
      .beat_valid    (beat_valid[16*s +: 16]),
      .end_valid     (end_valid),
      .end_leaf      (end_leaf),
      .end_page      (end_page),
      .end_beat      (end_beat),
      .free_valid    (free_valid[s]),
      .free_leaf     (free_leaf[s]),
      .free_page     (free_page[s]),
      .read_enable   (ram_read_enable[s]),
      .read_address  (ram_read_address[7*s +: 7]),
      .leaf_valid    (tile_leaf_valid[s]),
      .leaf_sel      (tile_leaf_sel[s]),
      .leaf_eor      (tile_leaf_eor[s]),
      .leaf_credit   (tile_leaf_credit[2*s +: 2])
    );
  end

  // Writes
  mtu_drain #(
    .CHANNEL (CHANNEL)
  ) drain (
    .clk            (clk),
    .rst_n          (rst_n),
    .port_rst_n     (port_rst_n),
    .scan_en        (scan_en),
    .job_start      (job_start),
    .job_dst_base   (job_dst_base),
    .job_run_length (job_run_length),
    .idle           (idle),
    .tile_done      (tile_done),
    .wr_valid       (wr_valid),
    .wr_ready       (wr_ready),
    .wr_addr        (wr_addr),
    .wr_mask        (wr_mask),
    .wr_data        (wr_data),
    .tile_out_valid (tile_out_valid),
    .tile_out_ready (tile_out_ready),
    .tile_out_count (tile_out_count),
    .tile_out_eor   (tile_out_eor),
    .tile_out_data  (tile_out_data)
  );

endmodule
