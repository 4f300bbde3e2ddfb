// Leaf feed of one SRAM: sends the records of its two leaves to the tile.
//
// Each cycle we read one record for a leaf that holds a credit and whose
// next beat is valid, or send a leaf's end token. With both leaves ready the
// one with more credits goes, leaf 0 on a tie. The record leaves the SRAM in
// the next cycle beside the registered valid, select and end flags. A page is
// freed once read to its end or to the run's last record, which the tracker
// marks when it requests the run's last beat.

module mtu_leaf_feed #(
  parameter int CHANNEL = 0,
  parameter int SRAM    = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  // Job
  input  logic        job_start,
  input  logic [6:0]  job_run_count,

  // Page state
  input  logic [15:0] beat_valid,
  input  logic        end_valid,
  input  logic [3:0]  end_leaf,
  input  logic        end_page,
  input  logic [1:0]  end_beat,
  output logic        free_valid,
  output logic        free_leaf,
  output logic        free_page,

  // SRAM read port
  output logic        read_enable,
  output logic [6:0]  read_address,

  // Tile leaf pair
  output logic        leaf_valid,
  output logic        leaf_sel,
  output logic        leaf_eor,
  input  logic [1:0]  leaf_credit
);

  typedef enum logic [1:0] {
    IDLE,
    RECORDS,
    TOKEN
  } phase_t;

  phase_t     phase [2];
  logic [3:0] credit [2];
  logic       read_page [2];
  logic [4:0] read_record [2];
  logic       end_known [2];
  logic       last_page [2];
  logic [1:0] last_beat [2];
  logic [1:0] record_ready;
  logic [1:0] token_ready;
  logic [1:0] ready;
  logic [1:0] run_end;
  logic [1:0] page_done;
  logic [1:0] read;
  logic       pick;
  logic       send;
  logic       send_record;

  // Leaf choice
  for (genvar j = 0; j < 2; j++) begin : choice
    logic has_credit;

    assign has_credit = credit[j] != 4'd0;
    assign record_ready[j] = (phase[j] == RECORDS) & has_credit & beat_valid[{1'(j), read_page[j], read_record[j][4:3]}];
    assign token_ready[j] = (phase[j] == TOKEN) & has_credit;
    assign ready[j] = record_ready[j] | token_ready[j];

    // End of page and of run, formed ahead of the choice
    assign run_end[j] = end_known[j] & (last_page[j] == read_page[j]) & (read_record[j] == {last_beat[j], 3'd7});
    assign page_done[j] = (read_record[j] == 5'd31) | run_end[j];
  end

  assign pick = ready[1] & (~ready[0] | (credit[1] > credit[0]));
  assign send = |ready;
  assign send_record = record_ready[pick];

  // SRAM read
  assign read_enable = send_record;
  assign read_address = {pick, read_page[pick], read_record[pick]};

  // Leaf port flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaf_valid <= 1'b0;
    end else begin
      leaf_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    leaf_sel <= pick;
    leaf_eor <= ~send_record;
  end

  // Page release, in the cycle of the page's last read
  assign free_valid = |(read & page_done);
  assign free_leaf = pick;
  assign free_page = read_page[pick];

  // Leaf state
  for (genvar j = 0; j < 2; j++) begin : leaf
    localparam logic [6:0] RUN = 7'(16 * CHANNEL + 2 * SRAM + j);

    logic sent;

    assign sent = send & (pick == 1'(j));
    assign read[j] = sent & send_record;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[j] <= 4'd8;
      end else begin
        credit[j] <= credit[j] - 4'(sent) + 4'(leaf_credit[j]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        phase[j] <= IDLE;
      end else if (job_start & (job_run_count > RUN)) begin
        phase[j] <= RECORDS;
      end else if (job_start) begin
        phase[j] <= TOKEN;
      end else if (read[j] & run_end[j]) begin
        phase[j] <= TOKEN;
      end else if (sent & ~send_record) begin
        phase[j] <= IDLE;
      end
    end

    always_ff @(posedge clk) begin
      if (job_start) begin
        read_page[j] <= 1'b0;
        read_record[j] <= '0;
      end else if (read[j]) begin
        read_page[j] <= read_page[j] ^ page_done[j];
        read_record[j] <= read_record[j] + 5'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (job_start) begin
        end_known[j] <= 1'b0;
      end else if (end_valid & (end_leaf == 4'(2 * SRAM + j))) begin
        end_known[j] <= 1'b1;
        last_page[j] <= end_page;
        last_beat[j] <= end_beat;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(credit[0] > 4'd8 || credit[1] > 4'd8));
    end
  end

endmodule
