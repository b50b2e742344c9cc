module pdr_tile_ctrl
  import pdr_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,
  input  logic                    in_valid,
  input  logic                    in_pass_start,
  input  logic                    in_first_pass,
  output logic [2:0]              phase,
  output logic [TILE_LATENCY-1:0] pixel_cycle,
  output logic                    hist_high_load,
  output logic                    hist_buffer_load,
  output logic                    weight_load,
  output logic                    slot1_first_pass,
  output logic                    slot3_first_pass,
  output logic                    slot3_line_start,
  output logic                    slot3_line_end,
  output logic                    slot2_clock,
  output logic                    slot3_clock
);

  // phase of the input slot, aligned by every first word
  // it serves only cycles 0 to 8 of the newest pixel, and reads 0 in cycle 8 whether or not the next pixel starts there
  logic [2:0] phase_count;

  assign phase = in_valid ? 3'd0 : phase_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase_count <= 3'd0;
    end else begin
      phase_count <= phase + 3'd1;
    end
  end

  // cycle strobes, bit k high in cycle k of every pixel
  // each pixel is timed from its own first word, so a pass may start off the slot grid of the one before
  logic [TILE_LATENCY-1:1] cycle_delay;

  assign pixel_cycle = {cycle_delay, in_valid};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cycle_delay <= '0;
    end else begin
      cycle_delay <= pixel_cycle[TILE_LATENCY-2:0];
    end
  end

  // slot clocks, in cycles 0, 8 and 16 of every pixel
  logic slot1_clock;

  pdr_clock_gate u_slot1_gate (
    .clk      (clk),
    .enable   (in_valid),
    .scan_en  (scan_en),
    .clk_gated(slot1_clock)
  );

  pdr_clock_gate u_slot2_gate (
    .clk      (clk),
    .enable   (pixel_cycle[8]),
    .scan_en  (scan_en),
    .clk_gated(slot2_clock)
  );

  pdr_clock_gate u_slot3_gate (
    .clk      (clk),
    .enable   (pixel_cycle[16]),
    .scan_en  (scan_en),
    .clk_gated(slot3_clock)
  );

  // position along the line
  logic [4:0] position_count;
  logic [4:0] position;

  assign position = in_pass_start ? 5'd0 : position_count;

  always_ff @(posedge slot1_clock) begin
    position_count <= position + 5'd1;
  end

  // pixel flags, handed on in cycles 8 and 16 of their pixel
  logic slot1_line_start;
  logic slot1_line_end;
  logic slot2_first_pass;
  logic slot2_line_start;
  logic slot2_line_end;

  always_ff @(posedge slot1_clock) begin
    slot1_first_pass <= in_first_pass;
    slot1_line_start <= (position == 5'd0);
    slot1_line_end <= (position == 5'd31);
  end

  always_ff @(posedge slot2_clock) begin
    slot2_first_pass <= slot1_first_pass;
    slot2_line_start <= slot1_line_start;
    slot2_line_end <= slot1_line_end;
  end

  always_ff @(posedge slot3_clock) begin
    slot3_first_pass <= slot2_first_pass;
    slot3_line_start <= slot2_line_start;
    slot3_line_end <= slot2_line_end;
  end

  // clock-gate enables
  // second histogram word in cycle 1 of a pixel, buffer in cycle 3, weights in cycles 4 to 11
  assign hist_high_load = pixel_cycle[1];
  assign hist_buffer_load = pixel_cycle[3];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      weight_load <= 1'b0;
    end else begin
      weight_load <= |pixel_cycle[10:3];
    end
  end

endmodule
