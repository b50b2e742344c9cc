module pdr_depth_select
  import pdr_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    slot2_clock,
  input  logic                    slot3_clock,
  input  logic [2:0]              phase,
  input  logic [TILE_LATENCY-1:0] pixel_cycle,
  input  logic                    first_pass,
  input  logic                    result_first_pass,
  input  logic [7:0]              depth_bin,
  input  logic [15:0]             reflectivity,
  input  logic [15:0]             consensus,
  input  logic signed [15:0]      dual,
  input  logic [7:0]              penalty_weight,
  input  logic signed [18:0]      score [NUM_CANDIDATES],
  input  logic [10:0]             window_sum [NUM_CANDIDATES],
  output logic [4:0]              candidate_base,
  output logic [17:0]             penalty_even,
  output logic [17:0]             penalty_odd,
  output logic [4:0]              new_position,
  output logic [15:0]             new_reflectivity
);

  localparam int HALF_SPAN = NUM_CANDIDATES / 2;
  localparam int LAST_BASE = MAX_START_BIN + 1 - NUM_CANDIDATES;
  localparam int LEVELS = 4;

  function automatic int level_size(int level);
    int size;
    size = NUM_CANDIDATES;
    for (int step = 0; step < level; step++) begin
      size = (size + 1) / 2;
    end
    return size;
  endfunction

  // candidate base
  logic signed [8:0] centred_base;
  logic [4:0]        clamped_base;

  assign centred_base = signed'({1'b0, depth_bin}) - 9'(HALF_SPAN);

  always_comb begin
    if (centred_base < 0) begin
      clamped_base = 5'd0;
    end else if (centred_base > 9'(LAST_BASE)) begin
      clamped_base = 5'(LAST_BASE);
    end else begin
      clamped_base = centred_base[4:0];
    end
  end

  // penalty offset, (u - z) >> 4
  logic signed [17:0] dual_less_consensus;
  logic signed [13:0] penalty_offset;

  assign dual_less_consensus = 18'(dual) - signed'({2'b00, consensus});

  logic base_clock;

  pdr_clock_gate u_base_gate (
    .clk      (clk),
    .enable   (pixel_cycle[1]),
    .scan_en  (scan_en),
    .clk_gated(base_clock)
  );

  always_ff @(posedge base_clock) begin
    candidate_base <= clamped_base;
    penalty_offset <= dual_less_consensus[17:4];
  end

  // penalty units, even and odd candidates, one candidate per cycle each,
  // from the distance in cycle 2 to the last penalty in cycle 12
  logic [2:0]  penalty_step;
  logic [17:0] penalty [2];
  logic        penalty_load;
  logic        penalty_clock;

  assign penalty_step = phase - 3'd2;
  assign penalty_load = |pixel_cycle[12:2];

  pdr_clock_gate u_penalty_gate (
    .clk      (clk),
    .enable   (penalty_load),
    .scan_en  (scan_en),
    .clk_gated(penalty_clock)
  );

  for (genvar unit = 0; unit < 2; unit++) begin : g_penalty

    logic [3:0]         candidate;
    logic [5:0]         position;
    logic signed [15:0] distance;
    logic signed [10:0] clamped_distance;
    logic signed [10:0] distance_reg;
    logic [9:0]         magnitude;
    logic [9:0]         magnitude_delayed;
    logic [17:0]        scaled;
    logic [22:0]        partial_low;
    logic [22:0]        partial_high;
    logic [27:0]        weighted_square;

    assign candidate = {penalty_step, 1'(unit)};
    assign position = 6'(candidate_base) + 6'(candidate);
    assign distance = 16'(signed'({1'b0, position, 4'b0000})) + 16'(penalty_offset);

    always_comb begin
      if (distance > 16'sd1023) begin
        clamped_distance = 11'sd1023;
      end else if (distance < -16'sd1023) begin
        clamped_distance = -11'sd1023;
      end else begin
        clamped_distance = distance[10:0];
      end
    end

    always_ff @(posedge penalty_clock) begin
      if (first_pass) begin
        distance_reg <= 11'sd0;
      end else begin
        distance_reg <= clamped_distance;
      end
    end

    always_ff @(posedge penalty_clock) begin
      if (distance_reg < 0) begin
        magnitude <= 10'(-distance_reg);
      end else begin
        magnitude <= 10'(distance_reg);
      end
    end

    always_ff @(posedge penalty_clock) begin
      scaled <= penalty_weight * magnitude;
      magnitude_delayed <= magnitude;
    end

    always_ff @(posedge penalty_clock) begin
      partial_low <= scaled * magnitude_delayed[4:0];
      partial_high <= scaled * magnitude_delayed[9:5];
    end

    assign weighted_square = 28'(partial_low) + {partial_high, 5'b00000};

    always_ff @(posedge penalty_clock) begin
      penalty[unit] <= weighted_square[27:10];
    end

  end

  assign penalty_even = penalty[0];
  assign penalty_odd = penalty[1];

  // best candidate, one tree level per cycle from cycle 14, lower index wins a tie
  logic signed [18:0] best_score [LEVELS + 1][NUM_CANDIDATES];
  logic [10:0]        best_window [LEVELS + 1][NUM_CANDIDATES];
  logic [3:0]         best_index [LEVELS + 1][NUM_CANDIDATES];

  for (genvar entry = 0; entry < NUM_CANDIDATES; entry++) begin : g_leaf
    assign best_score[0][entry] = score[entry];
    assign best_window[0][entry] = window_sum[entry];
    assign best_index[0][entry] = 4'(entry);
  end

  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    logic level_clock;

    pdr_clock_gate u_level_gate (
      .clk      (clk),
      .enable   (pixel_cycle[13 + level]),
      .scan_en  (scan_en),
      .clk_gated(level_clock)
    );

    for (genvar entry = 0; entry < level_size(level); entry++) begin : g_entry
      if (2 * entry + 1 < level_size(level - 1)) begin : g_pair
        logic upper_wins;

        assign upper_wins = best_score[level - 1][2 * entry + 1] > best_score[level - 1][2 * entry];

        always_ff @(posedge level_clock) begin
          if (upper_wins) begin
            best_window[level][entry] <= best_window[level - 1][2 * entry + 1];
            best_index[level][entry] <= best_index[level - 1][2 * entry + 1];
          end else begin
            best_window[level][entry] <= best_window[level - 1][2 * entry];
            best_index[level][entry] <= best_index[level - 1][2 * entry];
          end
        end

        // the last level needs no score
        if (level < LEVELS) begin : g_score
          always_ff @(posedge level_clock) begin
            if (upper_wins) begin
              best_score[level][entry] <= best_score[level - 1][2 * entry + 1];
            end else begin
              best_score[level][entry] <= best_score[level - 1][2 * entry];
            end
          end
        end
      end else begin : g_single
        always_ff @(posedge level_clock) begin
          best_window[level][entry] <= best_window[level - 1][2 * entry];
          best_index[level][entry] <= best_index[level - 1][2 * entry];
        end

        if (level < LEVELS) begin : g_score
          always_ff @(posedge level_clock) begin
            best_score[level][entry] <= best_score[level - 1][2 * entry];
          end
        end
      end
    end
  end

  // pixel values kept for the result, handed on in cycles 8 and 16 of their pixel
  logic [15:0] reflectivity_slot2;
  logic [15:0] reflectivity_slot3;
  logic [4:0]  base_slot2;
  logic [4:0]  base_slot3;

  always_ff @(posedge slot2_clock) begin
    reflectivity_slot2 <= reflectivity;
    base_slot2 <= candidate_base;
  end

  always_ff @(posedge slot3_clock) begin
    reflectivity_slot3 <= reflectivity_slot2;
    base_slot3 <= base_slot2;
  end

  // new depth and reflectivity
  logic [4:0]  spread_position [16];
  logic [3:0]  chosen_index;
  logic [10:0] chosen_window;
  logic [4:0]  chosen_position;
  logic [17:0] reflectivity_sum;

  for (genvar entry = 0; entry < 16; entry++) begin : g_spread
    if (entry < NUM_CANDIDATES) begin : g_used
      assign spread_position[entry] = 5'((entry * MAX_START_BIN) / (NUM_CANDIDATES - 1));
    end else begin : g_unused
      assign spread_position[entry] = 5'd0;
    end
  end

  assign chosen_index = best_index[LEVELS][0];
  assign chosen_window = best_window[LEVELS][0];

  always_comb begin
    if (result_first_pass) begin
      chosen_position = spread_position[chosen_index];
    end else begin
      chosen_position = base_slot3 + 5'(chosen_index);
    end
  end

  assign reflectivity_sum = 18'(reflectivity_slot3) + {1'b0, reflectivity_slot3, 1'b0} + {2'b00, chosen_window, 5'b00000};

  logic result_clock;

  pdr_clock_gate u_result_gate (
    .clk      (clk),
    .enable   (pixel_cycle[18]),
    .scan_en  (scan_en),
    .clk_gated(result_clock)
  );

  always_ff @(posedge result_clock) begin
    new_position <= chosen_position;
    new_reflectivity <= reflectivity_sum[17:2];
  end

endmodule
