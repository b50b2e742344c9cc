module pdr_line_smoother
  import pdr_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    slot2_clock,
  input  logic                    slot3_clock,
  input  logic [TILE_LATENCY-1:0] pixel_cycle,
  input  logic signed [15:0]      dual,
  input  logic                    result_line_start,
  input  logic                    result_line_end,
  input  logic [4:0]              new_position,
  input  logic [15:0]             new_reflectivity,
  input  logic [7:0]              limit,
  output logic                    state_load,
  output logic [63:0]             state_word
);

  // dual kept until the depth step ends
  logic signed [15:0] dual_slot2;
  logic signed [15:0] dual_slot3;

  always_ff @(posedge slot2_clock) begin
    dual_slot2 <= dual;
  end

  always_ff @(posedge slot3_clock) begin
    dual_slot3 <= dual_slot2;
  end

  // line value x = clamp(d' + u)
  logic signed [16:0] depth_plus_dual;
  logic signed [15:0] line_value_new;

  assign depth_plus_dual = signed'({4'b0000, new_position, 8'h00}) + 17'(dual_slot3);

  always_comb begin
    if (depth_plus_dual > 17'sd32767) begin
      line_value_new = 16'sd32767;
    end else if (depth_plus_dual < -17'sd32768) begin
      line_value_new = -16'sd32768;
    end else begin
      line_value_new = depth_plus_dual[15:0];
    end
  end

  // the pixel waits one slot for the line value of its successor
  // it enters in its cycle 19 and moves on in its cycle 27, which is cycle 19 of its successor on the line
  logic               pending_load;
  logic               current_load;
  logic signed [15:0] line_value_next;
  logic signed [15:0] line_value;
  logic signed [15:0] line_value_previous;
  logic               pending_line_start;
  logic               pending_line_end;
  logic [4:0]         pending_position;
  logic [15:0]        pending_reflectivity;
  logic signed [15:0] pending_dual;
  logic               current_line_start;
  logic               current_line_end;
  logic [4:0]         current_position;
  logic [15:0]        current_reflectivity;
  logic signed [15:0] current_dual;

  logic               pending_clock;
  logic               current_clock;

  assign pending_load = pixel_cycle[19];
  assign current_load = pixel_cycle[27];

  pdr_clock_gate u_pending_gate (
    .clk      (clk),
    .enable   (pending_load),
    .scan_en  (scan_en),
    .clk_gated(pending_clock)
  );

  pdr_clock_gate u_current_gate (
    .clk      (clk),
    .enable   (current_load),
    .scan_en  (scan_en),
    .clk_gated(current_clock)
  );

  always_ff @(posedge pending_clock) begin
    line_value_next <= line_value_new;
    pending_line_start <= result_line_start;
    pending_line_end <= result_line_end;
    pending_position <= new_position;
    pending_reflectivity <= new_reflectivity;
    pending_dual <= dual_slot3;
  end

  always_ff @(posedge current_clock) begin
    line_value <= line_value_next;
    line_value_previous <= line_value;
    current_line_start <= pending_line_start;
    current_line_end <= pending_line_end;
    current_position <= pending_position;
    current_reflectivity <= pending_reflectivity;
    current_dual <= pending_dual;
  end

  // the smoothing stages run in cycles 28 to 30 of the pixel
  logic stage_load;
  logic stage_clock;

  assign stage_load = |pixel_cycle[30:28];

  pdr_clock_gate u_stage_gate (
    .clk      (clk),
    .enable   (stage_load),
    .scan_en  (scan_en),
    .clk_gated(stage_clock)
  );

  // neighbours, mirrored at the line ends
  logic signed [15:0] left;
  logic signed [15:0] right;
  logic signed [17:0] neighbour_difference;
  logic signed [16:0] half_difference;

  assign left = current_line_start ? line_value_next : line_value_previous;
  assign right = current_line_end ? line_value_previous : line_value_next;

  // m - x computed as (left + right - 2x) >> 1, which is exact
  assign neighbour_difference = 18'(left) + 18'(right) - signed'({line_value[15], line_value, 1'b0});

  always_ff @(posedge stage_clock) begin
    half_difference <= neighbour_difference[17:1];
  end

  // clipped correction
  logic signed [12:0] correction_limit;
  logic signed [12:0] correction;

  assign correction_limit = signed'({1'b0, limit, 4'b0000});

  always_ff @(posedge stage_clock) begin
    if (half_difference > 17'(correction_limit)) begin
      correction <= correction_limit;
    end else if (half_difference < -17'(correction_limit)) begin
      correction <= -correction_limit;
    end else begin
      correction <= half_difference[12:0];
    end
  end

  // new consensus
  logic signed [16:0] corrected_value;
  logic [12:0]        new_consensus;

  assign corrected_value = 17'(line_value) + 17'(correction);

  always_ff @(posedge stage_clock) begin
    if (corrected_value < 0) begin
      new_consensus <= 13'd0;
    end else if (corrected_value > 17'sd6144) begin
      new_consensus <= 13'd6144;
    end else begin
      new_consensus <= corrected_value[12:0];
    end
  end

  // new dual
  logic signed [17:0] dual_sum;
  logic signed [15:0] new_dual;

  assign dual_sum = 18'(current_dual) + signed'({5'b00000, current_position, 8'h00}) - signed'({5'b00000, new_consensus});

  always_comb begin
    if (dual_sum > 18'sd32767) begin
      new_dual = 16'sd32767;
    end else if (dual_sum < -18'sd32768) begin
      new_dual = -16'sd32768;
    end else begin
      new_dual = dual_sum[15:0];
    end
  end

  assign state_load = pixel_cycle[31];
  assign state_word = {new_dual, 3'b000, new_consensus, current_reflectivity, 3'b000, current_position, 8'h00};

endmodule
