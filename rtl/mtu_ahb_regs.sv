// AHB-Lite registers and the fabric side of the job handshakes.
//
// Writes land in the data phase and reads are answered in the data phase
// from a register loaded at the end of the address phase, with no wait
// states. A data phase that a fabric reset meets, and one whose address
// phase the bus hands over while the domain is in reset, is not performed
// and ends with the two-cycle ERROR response; an IDLE or BUSY data phase
// ends at once with OKAY, in reset too. SUBMIT copies the staging registers into a two-entry queue whose
// head (entry 0) is offered to the core by a four-phase request; the head
// leaves when the acknowledgement arrives, and the job's outcome comes back
// by a second handshake and is recorded in EVENTS.

module mtu_ahb_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // AHB-Lite slave
  // Size, burst, protection and the address bits outside 7:2 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        ahb_hsel,
  input  logic [31:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_irq,

  // Descriptor to the core domain
  output logic        desc_req,
  output logic [39:0] desc_src_base,
  output logic [39:0] desc_dst_base,
  output logic [23:0] desc_run_length,
  output logic [7:0]  desc_run_count,
  input  logic        desc_ack,

  // Outcome and status from the core domain
  input  logic        result_req,
  input  logic [1:0]  result_code,
  output logic        result_ack,
  input  logic        core_alive,
  input  logic        core_tag_error
);

  localparam logic [5:0] SRC_LO     = 6'h00;
  localparam logic [5:0] SRC_HI     = 6'h01;
  localparam logic [5:0] DST_LO     = 6'h02;
  localparam logic [5:0] DST_HI     = 6'h03;
  localparam logic [5:0] RUN_LENGTH = 6'h04;
  localparam logic [5:0] RUN_COUNT  = 6'h05;
  localparam logic [5:0] SUBMIT     = 6'h06;
  localparam logic [5:0] STATUS     = 6'h07;
  localparam logic [5:0] EVENTS     = 6'h08;
  localparam logic [5:0] IRQ_ENABLE = 6'h09;
  localparam logic [5:0] DONE_COUNT = 6'h0A;
  localparam logic [5:0] ID         = 6'h0B;

  localparam logic [31:0] ID_VALUE = 32'h4D54_5501;

  localparam int DONE      = 0;
  localparam int REFUSED   = 1;
  localparam int ABORTED   = 2;
  localparam int TAG_ERROR = 3;
  localparam int DROPPED   = 4;

  localparam int DESC_BITS = 112;

  logic                 transfer;
  logic                 rst_seen_n;
  logic                 data_phase;
  logic                 error_first;
  logic                 error_second;
  logic                 ready_q;
  logic                 write_valid;
  logic [5:0]           write_offset;
  logic                 write_src_lo;
  logic                 write_src_hi;
  logic                 write_dst_lo;
  logic                 write_dst_hi;
  logic                 write_run_length;
  logic                 write_run_count;
  logic                 write_events;
  logic                 write_irq_enable;
  logic                 submit;

  logic [31:0]          src_lo;
  logic [7:0]           src_hi;
  logic [31:0]          dst_lo;
  logic [7:0]           dst_hi;
  logic [23:0]          run_length;
  logic [7:0]           run_count;
  logic [4:0]           events;
  logic [4:0]           irq_enable;
  logic [15:0]          done_count;
  logic [31:0]          src_lo_next;
  logic [7:0]           src_hi_next;
  logic [31:0]          dst_lo_next;
  logic [7:0]           dst_hi_next;
  logic [23:0]          run_length_next;
  logic [7:0]           run_count_next;
  logic [4:0]           events_next;
  logic [4:0]           event_set;
  logic [4:0]           event_clear;
  logic [4:0]           irq_enable_next;
  logic [15:0]          done_count_next;
  logic [31:0]          status_next;
  logic [31:0]          read_data;

  logic [DESC_BITS-1:0] staging;
  logic [DESC_BITS-1:0] entry0;
  logic [DESC_BITS-1:0] entry1;
  logic                 entry0_load;
  logic                 entry1_load;
  logic                 entry0_clk;
  logic                 entry1_clk;
  logic [1:0]           queued;
  logic [1:0]           queued_next;
  logic                 queue_full;
  logic                 push;
  logic                 pop;

  logic                 desc_ack_sync;
  logic                 result_req_sync;
  logic                 core_alive_sync;
  logic                 tag_error_sync;
  logic                 tag_error_seen;
  logic                 running;
  logic                 running_next;
  logic                 result_new;
  logic                 result_taken;
  logic                 abort;

  // Address phase
  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= transfer & ahb_hwrite;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      write_offset <= ahb_haddr[7:2];
    end
  end

  // Data phase write decode
  assign write_src_lo = write_valid & (write_offset == SRC_LO);
  assign write_src_hi = write_valid & (write_offset == SRC_HI);
  assign write_dst_lo = write_valid & (write_offset == DST_LO);
  assign write_dst_hi = write_valid & (write_offset == DST_HI);
  assign write_run_length = write_valid & (write_offset == RUN_LENGTH);
  assign write_run_count = write_valid & (write_offset == RUN_COUNT);
  assign write_events = write_valid & (write_offset == EVENTS);
  assign write_irq_enable = write_valid & (write_offset == IRQ_ENABLE);
  assign submit = write_valid & (write_offset == SUBMIT) & ahb_hwdata[0];

  // Staging registers
  assign src_lo_next = write_src_lo ? ahb_hwdata : src_lo;
  assign src_hi_next = write_src_hi ? ahb_hwdata[7:0] : src_hi;
  assign dst_lo_next = write_dst_lo ? ahb_hwdata : dst_lo;
  assign dst_hi_next = write_dst_hi ? ahb_hwdata[7:0] : dst_hi;
  assign run_length_next = write_run_length ? ahb_hwdata[23:0] : run_length;
  assign run_count_next = write_run_count ? ahb_hwdata[7:0] : run_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      src_lo <= 32'd0;
      src_hi <= 8'd0;
      dst_lo <= 32'd0;
      dst_hi <= 8'd0;
      run_length <= 24'd0;
      run_count <= 8'd0;
    end else begin
      src_lo <= src_lo_next;
      src_hi <= src_hi_next;
      dst_lo <= dst_lo_next;
      dst_hi <= dst_hi_next;
      run_length <= run_length_next;
      run_count <= run_count_next;
    end
  end

  // Descriptor queue
  // Entry 0 is always the head, so the data offered to the core comes
  // straight from flops that change only when the head leaves. The entries
  // have no reset, so a fabric reset in mid-transfer cannot change what the
  // core is capturing.
  assign staging = {src_hi, src_lo, dst_hi, dst_lo, run_length, run_count};
  assign queue_full = queued == 2'd2;
  assign push = submit & !queue_full;
  assign pop = desc_req & desc_ack_sync & core_alive_sync;
  assign queued_next = queued + {1'b0, push} - {1'b0, pop};
  assign entry0_load = pop | (push & (queued == 2'd0));
  assign entry1_load = push & (queued == 2'd1) & !pop;

  mtu_clock_gate entry0_gate (
    .clk         (clk),
    .enable      (entry0_load),
    .test_enable (scan_en),
    .gated_clk   (entry0_clk)
  );

  mtu_clock_gate entry1_gate (
    .clk         (clk),
    .enable      (entry1_load),
    .test_enable (scan_en),
    .gated_clk   (entry1_clk)
  );

  // Entry 0 takes entry 1 only when both are queued, and the staging
  // registers otherwise. The select is registered, so ahb_hwdata[0] reaches
  // the entries only through their gates' enables.
  always_ff @(posedge entry0_clk) begin
    entry0 <= queue_full ? entry1 : staging;
  end

  always_ff @(posedge entry1_clk) begin
    entry1 <= staging;
  end

  assign {desc_src_base, desc_dst_base, desc_run_length, desc_run_count} = entry0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= 2'd0;
    end else begin
      queued <= queued_next;
    end
  end

  // Handshake synchronizers
  mtu_sync desc_ack_synchronizer (
    .clk (clk),
    .d   (desc_ack),
    .q   (desc_ack_sync)
  );

  mtu_sync result_req_synchronizer (
    .clk (clk),
    .d   (result_req),
    .q   (result_req_sync)
  );

  mtu_sync core_alive_synchronizer (
    .clk (clk),
    .d   (core_alive),
    .q   (core_alive_sync)
  );

  mtu_sync tag_error_synchronizer (
    .clk (clk),
    .d   (core_tag_error),
    .q   (tag_error_sync)
  );

  // Descriptor request
  // A new request waits for the previous acknowledgement to fall. When the
  // core goes into reset the request is withdrawn and the head stays.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_req <= 1'b0;
    end else if (!core_alive_sync | pop) begin
      desc_req <= 1'b0;
    end else if (!desc_ack_sync & (queued != 2'd0)) begin
      desc_req <= 1'b1;
    end
  end

  // Outcome
  // Every outcome is acknowledged, but only recorded while a job that this
  // domain handed over is running. After a fabric reset the core's outcome
  // of an older job is acknowledged and dropped.
  assign result_new = result_req_sync & !result_ack;
  assign result_taken = result_new & running;
  assign abort = running & !core_alive_sync & !result_new;
  assign running_next = pop | (running & !result_taken & !abort);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_ack <= 1'b0;
      running <= 1'b0;
      tag_error_seen <= 1'b0;
    end else begin
      result_ack <= result_req_sync;
      running <= running_next;
      tag_error_seen <= tag_error_sync;
    end
  end

  // Events
  assign event_set[DONE] = result_taken & result_code[0];
  assign event_set[REFUSED] = result_taken & result_code[1];
  assign event_set[ABORTED] = abort;
  assign event_set[TAG_ERROR] = tag_error_sync & !tag_error_seen;
  assign event_set[DROPPED] = submit & queue_full;
  assign event_clear = write_events ? ahb_hwdata[4:0] : 5'd0;
  assign events_next = (events & ~event_clear) | event_set;
  assign irq_enable_next = write_irq_enable ? ahb_hwdata[4:0] : irq_enable;
  assign done_count_next = done_count + {15'd0, event_set[DONE]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= 5'd0;
      irq_enable <= 5'd0;
      done_count <= 16'd0;
      ahb_irq <= 1'b0;
    end else begin
      events <= events_next;
      irq_enable <= irq_enable_next;
      done_count <= done_count_next;
      ahb_irq <= |(events & irq_enable);
    end
  end

  // Read data
  // A read returns the value that the register holds in the read's data
  // phase, so a write or an event in the cycle before is already visible.
  assign status_next = {28'd0, running_next, queued_next, queued_next == 2'd2};

  always_comb begin
    read_data = 32'd0;
    case (ahb_haddr[7:2])
      SRC_LO: read_data = src_lo_next;
      SRC_HI: read_data = {24'd0, src_hi_next};
      DST_LO: read_data = dst_lo_next;
      DST_HI: read_data = {24'd0, dst_hi_next};
      RUN_LENGTH: read_data = {8'd0, run_length_next};
      RUN_COUNT: read_data = {24'd0, run_count_next};
      STATUS: read_data = status_next;
      EVENTS: read_data = {27'd0, events_next};
      IRQ_ENABLE: read_data = {27'd0, irq_enable_next};
      DONE_COUNT: read_data = {16'd0, done_count_next};
      ID: read_data = ID_VALUE;
      default: read_data = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_hrdata <= 32'd0;
    end else if (transfer & !ahb_hwrite) begin
      ahb_hrdata <= read_data;
    end
  end

  // Low while the synchronized reset is low. The flop is cleared
  // asynchronously, so that a transfer's data phase open as fabric_rst_n
  // falls is held at the first edge after the fall, the edge at which the
  // rest of the registers take their reset, and then ends with ERROR.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
    end
  end

  // Error response
  // The registers drop a transfer in reset, so a data phase of this slave
  // that is open at an edge in reset ends with ERROR: ahb_hresp high for two
  // cycles, ahb_hreadyout low in the first and high in the second. That
  // covers the data phase that the reset meets (its address phase was taken
  // before the reset) and any address phase that the bus hands over while
  // the domain is in reset. The four flops have no reset of their own:
  // data_phase follows the bus, and is cleared from the second edge of a
  // reset, after error_first has seen it; rst_seen_n is rst_n at the edge
  // before, so that a reset that asserts close to an edge cannot clear
  // data_phase before error_first has taken it.
  always_ff @(posedge clk) begin
    rst_seen_n <= rst_n;
    if (!rst_n && !rst_seen_n) begin
      data_phase <= 1'b0;
    end else if (ahb_hready) begin
      data_phase <= transfer;
    end
    error_first <= !rst_n && (transfer || data_phase) && !error_first;
    error_second <= error_first;
  end

  // Only a transfer's data phase waits: an IDLE or BUSY data phase, or
  // none, ends at once with OKAY, in reset too.
  assign ahb_hreadyout = error_second | (!error_first & (ready_q | !data_phase));
  assign ahb_hresp = error_first | error_second;

  // Entry 0 takes the staging registers without a push only as its last
  // descriptor leaves
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(entry0_load && !queue_full && !push && queued != 2'd1));
    end
  end

endmodule
