// Bitonic half-merger for the winners of a merge node, ascending on {end, key}

module mtu_half_merger #(
  parameter int W = 4
) (
  input  logic [65*W-1:0] unsorted,
  output logic [65*W-1:0] sorted
);

  if (W == 1) begin : none
    assign sorted = unsorted;
  end else if (W == 2) begin : one_stage
    logic [64:0] low;
    logic [64:0] high;
    logic        low_first;

    assign low = unsorted[64:0];
    assign high = unsorted[129:65];
    assign low_first = low[64:32] <= high[64:32];
    assign sorted[64:0] = low_first ? low : high;
    assign sorted[129:65] = low_first ? high : low;
  end else begin : two_stages
    // Stage one exchanges (0,2) and (1,3), stage two (0,1) and (2,3). Every
    // pair that can meet in stage two is compared alongside stage one, so the
    // two stages only put their selects in series.
    logic [64:0] entry [4];
    logic        first_02;
    logic        first_13;
    logic        first_01;
    logic        first_03;
    logic        first_21;
    logic        first_23;
    logic        low_first;
    logic        high_first;
    logic [64:0] low_02;
    logic [64:0] high_02;
    logic [64:0] low_13;
    logic [64:0] high_13;

    for (genvar i = 0; i < 4; i++) begin : load
      assign entry[i] = unsorted[65*i +: 65];
    end

    // Compares
    assign first_02 = entry[0][64:32] <= entry[2][64:32];
    assign first_13 = entry[1][64:32] <= entry[3][64:32];
    assign first_01 = entry[0][64:32] <= entry[1][64:32];
    assign first_03 = entry[0][64:32] <= entry[3][64:32];
    assign first_21 = entry[2][64:32] <= entry[1][64:32];
    assign first_23 = entry[2][64:32] <= entry[3][64:32];

    // Stage one
    assign low_02 = first_02 ? entry[0] : entry[2];
    assign high_02 = first_02 ? entry[2] : entry[0];
    assign low_13 = first_13 ? entry[1] : entry[3];
    assign high_13 = first_13 ? entry[3] : entry[1];

    // Stage two
    assign low_first = first_02 ? (first_13 ? first_01 : first_03) : (first_13 ? first_21 : first_23);
    assign high_first = first_02 ? (first_13 ? first_23 : first_21) : (first_13 ? first_03 : first_01);
    assign sorted[64:0] = low_first ? low_02 : low_13;
    assign sorted[129:65] = low_first ? low_13 : low_02;
    assign sorted[194:130] = high_first ? high_02 : high_13;
    assign sorted[259:195] = high_first ? high_13 : high_02;
  end

endmodule
