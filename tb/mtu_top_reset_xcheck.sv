// Four-state reset check of mtu_top: no control output unknown after reset
`timescale 1ns/1ps

module mtu_top_reset_xcheck;

  localparam realtime CORE_PERIOD = 1.25;
  localparam realtime FABRIC_PERIOD = 2.5;
  localparam realtime CORE_RESET_LENGTH = 32 * CORE_PERIOD;
  localparam realtime FABRIC_RESET_LENGTH = 16 * FABRIC_PERIOD;
  localparam int CYCLES_AFTER_RESET = 640;

  logic          core_clk = 1'b0;
  logic          fabric_clk = 1'b0;
  logic          core_rst_n = 1'b1;
  logic          fabric_rst_n = 1'b1;
  logic [3:0]    rd_req_valid;
  logic [159:0]  rd_req_addr;
  logic [27:0]   rd_req_tag;
  logic [3:0]    rd_ret_ready;
  logic [3:0]    wr_valid;
  logic [159:0]  wr_addr;
  logic [31:0]   wr_mask;
  logic [2047:0] wr_data;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [31:0]   ahb_hrdata;
  logic          ahb_irq;
  logic [31:0]   scan_out;

  // Idle inputs: no return, write sink ready, AHB-Lite bus idle
  mtu_top dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .scan_clk0     (1'b0),
    .scan_clk1     (1'b0),
    .scan_clk2     (1'b0),
    .scan_clk3     (1'b0),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .rd_req_valid  (rd_req_valid),
    .rd_req_ready  (4'hf),
    .rd_req_addr   (rd_req_addr),
    .rd_req_tag    (rd_req_tag),
    .rd_ret_valid  (4'h0),
    .rd_ret_ready  (rd_ret_ready),
    .rd_ret_tag    (28'd0),
    .rd_ret_data   (2048'd0),
    .wr_valid      (wr_valid),
    .wr_ready      (4'hf),
    .wr_addr       (wr_addr),
    .wr_mask       (wr_mask),
    .wr_data       (wr_data),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (32'd0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_irq       (ahb_irq),
    .scan_in       (32'd0),
    .scan_out      (scan_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0)
  );

  // Clocks, the fabric clock offset so that no edges line up
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #0.37;
    forever #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;
  end

  // Both resets at their minimum lengths, released apart from any clock edge.
  // XCHECK_SKIP_CORE_RESET or XCHECK_SKIP_FABRIC_RESET leaves one reset
  // unasserted, which must make the check fail.
  realtime core_release;
  realtime fabric_release;

  initial begin
    #0.2;
`ifndef XCHECK_SKIP_CORE_RESET
    core_rst_n = 1'b0;
`endif
`ifndef XCHECK_SKIP_FABRIC_RESET
    fabric_rst_n = 1'b0;
`endif
    fork
      begin
        #(CORE_RESET_LENGTH + 0.1);
        core_rst_n = 1'b1;
        core_release = $realtime;
      end
      begin
        #(FABRIC_RESET_LENGTH + 0.9);
        fabric_rst_n = 1'b1;
        fabric_release = $realtime;
      end
    join
  end

  // An edge samples the outputs that the edge before it left. Core outputs
  // are checked from the third core edge after the resets fall (the values
  // of the second), ahb_irq from the second fabric edge, and ahb_hreadyout
  // and ahb_hresp from the fifth, because the slave's error response flops
  // have no reset and take the first four edges of the reset to settle.
  int core_edges = 0;
  int fabric_edges = 0;
  int core_after = 0;
  int unknown_samples = 0;
  int reset_value_errors = 0;

  task automatic known(input string name, input logic unknown);
    if (unknown) begin
      unknown_samples++;
      if (unknown_samples <= 20)
        $display("XCHECK unknown %s at %0t", name, $realtime);
    end
  endtask

  always @(posedge core_clk) begin
    core_edges++;
    if (core_rst_n && core_release > 0)
      core_after++;
    if (core_edges >= 3) begin
      known("rd_req_valid", $isunknown(rd_req_valid));
      known("rd_ret_ready", $isunknown(rd_ret_ready));
      known("wr_valid", $isunknown(wr_valid));
      for (int c = 0; c < 4; c++) begin
        if (rd_req_valid[c] === 1'b1)
          known("rd_req_addr or rd_req_tag under rd_req_valid",
                $isunknown(rd_req_addr[40 * c +: 40]) || $isunknown(rd_req_tag[7 * c +: 7]));
        if (wr_valid[c] === 1'b1)
          known("wr_addr, wr_mask or wr_data under wr_valid",
                $isunknown(wr_addr[40 * c +: 40]) || $isunknown(wr_mask[8 * c +: 8])
                || $isunknown(wr_data[512 * c +: 512]));
      end
    end

    // Low from the second edge after core_rst_n falls to the third after it rises
    if (core_edges >= 3 && (!core_rst_n || core_after <= 3)
        && (rd_req_valid !== 4'h0 || rd_ret_ready !== 4'h0 || wr_valid !== 4'h0)) begin
      reset_value_errors++;
      if (reset_value_errors <= 20)
        $display("XCHECK in core reset: rd_req_valid %b rd_ret_ready %b wr_valid %b at %0t",
                 rd_req_valid, rd_ret_ready, wr_valid, $realtime);
    end
  end

  int fabric_after = 0;

  always @(posedge fabric_clk) begin
    fabric_edges++;
    if (fabric_rst_n && fabric_release > 0)
      fabric_after++;
    if (fabric_edges >= 2)
      known("ahb_irq", $isunknown(ahb_irq));
    if (fabric_edges >= 5) begin
      known("ahb_hreadyout", $isunknown(ahb_hreadyout));
      known("ahb_hresp", $isunknown(ahb_hresp));
    end

    // No access, so no data phase to hold and no error response, in reset and after it
    if (fabric_edges >= 5 && ahb_hreadyout !== 1'b1) begin
      reset_value_errors++;
      if (reset_value_errors <= 20)
        $display("XCHECK ahb_hreadyout %b at fabric edge %0d, %0t", ahb_hreadyout, fabric_edges, $realtime);
    end
    if (fabric_edges >= 5 && ahb_hresp !== 1'b0) begin
      reset_value_errors++;
      if (reset_value_errors <= 20)
        $display("XCHECK ahb_hresp %b at %0t", ahb_hresp, $realtime);
    end
  end

  // Data outputs may stay unknown while their valid is low; counted, not judged
  function automatic int unknown_bits(input logic [2047:0] value, input int width);
    int count = 0;
    for (int i = 0; i < width; i++)
      if ($isunknown(value[i]))
        count++;
    return count;
  endfunction

  initial begin
    wait (core_after == CYCLES_AFTER_RESET);
    $display("XCHECK data rd_req_addr %0d of 160 bits unknown, rd_req_tag %0d of 28",
             unknown_bits(2048'(rd_req_addr), 160), unknown_bits(2048'(rd_req_tag), 28));
    $display("XCHECK data wr_addr %0d of 160 bits unknown, wr_mask %0d of 32, wr_data %0d of 2048",
             unknown_bits(2048'(wr_addr), 160), unknown_bits(2048'(wr_mask), 32), unknown_bits(wr_data, 2048));
    $display("XCHECK data ahb_hrdata %0d of 32 bits unknown, scan_out %0d of 32",
             unknown_bits(2048'(ahb_hrdata), 32), unknown_bits(2048'(scan_out), 32));
    $display("XCHECK control rd_req_valid %b rd_ret_ready %b wr_valid %b ahb_hreadyout %b ahb_hresp %b ahb_irq %b",
             rd_req_valid, rd_ret_ready, wr_valid, ahb_hreadyout, ahb_hresp, ahb_irq);
    // Idle values once both domains are out of reset
    if (rd_req_valid !== 4'h0 || rd_ret_ready !== 4'hf || wr_valid !== 4'h0
        || ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_irq !== 1'b0) begin
      reset_value_errors++;
      $display("XCHECK idle values differ from rd_req_valid 0, rd_ret_ready f, wr_valid 0, hreadyout 1, hresp 0, irq 0");
    end
    $display("XCHECK core edges %0d, fabric edges %0d, %0d unknown control samples, %0d reset value errors",
             core_edges, fabric_edges, unknown_samples, reset_value_errors);
    if (unknown_samples == 0 && reset_value_errors == 0 && fabric_after > 3)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
