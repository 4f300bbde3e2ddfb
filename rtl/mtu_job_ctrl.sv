// Job control, core side of the descriptor and outcome handshakes.
//
// When idle and every channel is ready, we take the descriptor that the
// fabric domain offers, acknowledge it and check it. A bad descriptor is
// answered "refused" at once. A good one starts all four channels together
// and holds its fields until the eight tiles have reported completion, after
// which "done" goes back to the fabric domain by a four-phase handshake.

module mtu_job_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Descriptor from the fabric domain
  input  logic        desc_req,
  input  logic [39:0] desc_src_base,
  input  logic [39:0] desc_dst_base,
  input  logic [23:0] desc_run_length,
  input  logic [7:0]  desc_run_count,
  output logic        desc_ack,

  // Outcome and status to the fabric domain
  output logic        result_req,
  output logic [1:0]  result_code,
  input  logic        result_ack,
  output logic        core_alive,
  output logic        tag_error,

  // Channels
  input  logic [3:0]  channel_ready,
  input  logic [7:0]  tile_done,
  input  logic [3:0]  channel_tag_error,
  output logic        job_start,
  output logic [39:0] job_src_base,
  output logic [39:0] job_dst_base,
  output logic [23:0] job_run_length,
  output logic [6:0]  job_run_count
);

  localparam logic [1:0] RESULT_DONE    = 2'b01;
  localparam logic [1:0] RESULT_REFUSED = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    RUN,
    REPORT,
    RESULT_WAIT,
    RESULT_RELEASE
  } state_t;

  state_t      state;
  logic        desc_req_sync;
  logic        result_ack_sync;
  logic        take;
  logic        capture_clk;
  logic [7:0]  run_count;
  logic        refuse;
  logic [7:0]  tiles_complete;
  logic [7:0]  tiles_complete_next;

  // Handshake synchronizers
  mtu_sync desc_req_synchronizer (
    .clk (clk),
    .d   (desc_req),
    .q   (desc_req_sync)
  );

  mtu_sync result_ack_synchronizer (
    .clk (clk),
    .d   (result_ack),
    .q   (result_ack_sync)
  );

  // Descriptor capture
  assign take = (state == IDLE) & desc_req_sync & (&channel_ready);

  mtu_clock_gate capture_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // No reset here: a reset in mid-transfer must never leave a cleared or
  // mixed descriptor behind for the channels.
  always_ff @(posedge capture_clk) begin
    job_src_base <= desc_src_base;
    job_dst_base <= desc_dst_base;
    job_run_length <= desc_run_length;
    run_count <= desc_run_count;
  end

  assign job_run_count = run_count[6:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_ack <= 1'b0;
    end else if (take) begin
      desc_ack <= 1'b1;
    end else if (!desc_req_sync) begin
      desc_ack <= 1'b0;
    end
  end

  // Descriptor check
  assign refuse = (|job_src_base[5:0])
                | (|job_dst_base[5:0])
                | (job_run_length == 24'd0)
                | (|job_run_length[2:0])
                | (run_count == 8'd0)
                | (run_count > 8'd64);

  // Tile completion
  assign tiles_complete_next = tiles_complete | tile_done;

  // Job sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      job_start <= 1'b0;
      result_req <= 1'b0;
      tiles_complete <= 8'd0;
    end else begin
      job_start <= 1'b0;
      case (state)
        IDLE: begin
          if (take) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          tiles_complete <= 8'd0;
          if (refuse) begin
            state <= REPORT;
          end else if (&channel_ready) begin
            job_start <= 1'b1;
            state <= RUN;
          end
        end
        RUN: begin
          tiles_complete <= tiles_complete_next;
          if (&tiles_complete_next) begin
            state <= REPORT;
          end
        end
        REPORT: begin
          // The outcome waits for the descriptor handshake to close, so the
          // fabric side has always seen the acknowledgement first.
          if (!desc_ack & !result_ack_sync) begin
            result_req <= 1'b1;
            state <= RESULT_WAIT;
          end
        end
        RESULT_WAIT: begin
          if (result_ack_sync) begin
            result_req <= 1'b0;
            state <= RESULT_RELEASE;
          end
        end
        RESULT_RELEASE: begin
          if (!result_ack_sync) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The code has no reset, so that a core reset in the cycle in which the
  // fabric samples it cannot turn a finished job into no outcome at all.
  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      result_code <= RESULT_REFUSED;
    end else if (state == RUN) begin
      result_code <= RESULT_DONE;
    end
  end

  // Status to the fabric domain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_alive <= 1'b0;
      tag_error <= 1'b0;
    end else begin
      core_alive <= 1'b1;
      tag_error <= |channel_tag_error;
    end
  end

endmodule
