module pdr_tile_ctrl
  import pdr_pkg::*;
(
  input  logic       clk,
  input  logic       reset_n,
  input  logic       in_valid,
  input  logic       in_pass_start,
  input  logic       in_first_pass,
  output logic [2:0] phase,
  output logic       slot_start,
  output logic [7:0] phase_strobe,
  output logic       hist_high_load,
  output logic       hist_buffer_load,
  output logic       weight_load,
  output logic       slot1_first_pass,
  output logic       slot3_valid,
  output logic       slot3_first_pass,
  output logic       slot3_line_start,
  output logic       slot3_line_end
);

  // slot counter, aligned by every first word so that it also runs on after a pass
  logic [2:0] phase_count;

  assign phase = in_valid ? 3'd0 : phase_count;
  assign slot_start = (phase == 3'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase_count <= 3'd0;
    end else begin
      phase_count <= phase + 3'd1;
    end
  end

  // decoded phase, registered for its fanout
  // it lags a realignment by one cycle, so it serves only steps from cycle 1 of a pixel on
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase_strobe <= 8'd0;
    end else begin
      phase_strobe <= 8'd1 << (phase + 3'd1);
    end
  end

  // position along the line
  logic [4:0] position_count;
  logic [4:0] position;

  assign position = in_pass_start ? 5'd0 : position_count;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      position_count <= position + 5'd1;
    end
  end

  // pixel flags, one slot per stage
  logic slot1_valid;
  logic slot2_valid;
  logic slot1_line_start;
  logic slot1_line_end;
  logic slot2_first_pass;
  logic slot2_line_start;
  logic slot2_line_end;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot1_valid <= 1'b0;
      slot2_valid <= 1'b0;
      slot3_valid <= 1'b0;
    end else if (slot_start) begin
      slot1_valid <= in_valid;
      slot2_valid <= slot1_valid;
      slot3_valid <= slot2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_start) begin
      slot1_first_pass <= in_first_pass;
      slot1_line_start <= (position == 5'd0);
      slot1_line_end <= (position == 5'd31);
      slot2_first_pass <= slot1_first_pass;
      slot2_line_start <= slot1_line_start;
      slot2_line_end <= slot1_line_end;
      slot3_first_pass <= slot2_first_pass;
      slot3_line_start <= slot2_line_start;
      slot3_line_end <= slot2_line_end;
    end
  end

  // clock-gate enables, registered a cycle ahead
  // second histogram word in cycle 1 of a pixel, buffer in cycle 3, weights in cycles 4 to 11
  logic weight_window;

  assign weight_window = (slot1_valid && (phase >= 3'd3 || phase == 3'd0)) || (slot2_valid && (phase == 3'd1 || phase == 3'd2));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hist_high_load <= 1'b0;
      hist_buffer_load <= 1'b0;
      weight_load <= 1'b0;
    end else begin
      hist_high_load <= in_valid;
      hist_buffer_load <= slot1_valid && (phase == 3'd2);
      weight_load <= weight_window;
    end
  end

endmodule
