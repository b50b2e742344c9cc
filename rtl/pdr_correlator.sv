module pdr_correlator
  import pdr_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic [TILE_LATENCY-1:0] pixel_cycle,
  input  logic                    first_pass,
  input  logic [4:0]              candidate_base,
  input  logic [255:0]            histogram,
  input  logic [6:0]              weight,
  input  logic [17:0]             penalty_even,
  input  logic [17:0]             penalty_odd,
  output logic signed [18:0]      score [NUM_CANDIDATES],
  output logic [10:0]             window_sum [NUM_CANDIDATES]
);

  // lane schedule by pixel cycle: index 3, bin select 4, product 5, sums 6 to 13
  logic index_load;
  logic sum_start;

  assign index_load = pixel_cycle[3];
  assign sum_start = pixel_cycle[6];

  // the lanes run from the index to the last sum of a pixel and hold between pixels
  logic lane_load;
  logic lane_clock;

  assign lane_load = |pixel_cycle[13:3];

  pdr_clock_gate u_lane_gate (
    .clk      (clk),
    .enable   (lane_load),
    .scan_en  (scan_en),
    .clk_gated(lane_clock)
  );

  for (genvar lane = 0; lane < NUM_CANDIDATES; lane++) begin : g_lane

    localparam logic [4:0] SPREAD_POSITION = 5'((lane * MAX_START_BIN) / (NUM_CANDIDATES - 1));
    localparam int PENALTY_CYCLE = 7 + lane / 2;

    logic [4:0]         start_position;
    logic [4:0]         bin_index;
    logic [7:0]         bin_count;
    logic [7:0]         bin_count_delayed;
    logic [14:0]        product;
    logic [17:0]        penalty;
    logic [17:0]        penalty_term;
    logic signed [18:0] score_base;
    logic [10:0]        window_base;

    // candidate position
    always_comb begin
      if (first_pass) begin
        start_position = SPREAD_POSITION;
      end else begin
        start_position = candidate_base + 5'(lane);
      end
    end

    always_ff @(posedge lane_clock) begin
      if (index_load) begin
        bin_index <= start_position;
      end else begin
        bin_index <= bin_index + 5'd1;
      end
    end

    // bin select
    always_ff @(posedge lane_clock) begin
      bin_count <= histogram[8 * bin_index +: 8];
    end

    // tap product
    always_ff @(posedge lane_clock) begin
      product <= weight * bin_count;
      bin_count_delayed <= bin_count;
    end

    // score and window sums
    // the penalty units deliver one candidate pair per cycle, so each lane subtracts its penalty at its own step
    if (lane % 2 == 0) begin : g_even
      assign penalty = penalty_even;
    end else begin : g_odd
      assign penalty = penalty_odd;
    end

    assign penalty_term = pixel_cycle[PENALTY_CYCLE] ? penalty : 18'd0;
    assign score_base = sum_start ? 19'sd0 : score[lane];
    assign window_base = sum_start ? 11'd0 : window_sum[lane];

    always_ff @(posedge lane_clock) begin
      score[lane] <= score_base + signed'(19'(product)) - signed'(19'(penalty_term));
      window_sum[lane] <= window_base + 11'(bin_count_delayed);
    end

  end

endmodule
