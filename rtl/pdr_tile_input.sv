module pdr_tile_input
  import pdr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               fwd_valid,
  input  logic               fwd_pass_start,
  input  logic               fwd_first_pass,
  input  logic [191:0]       fwd_data,
  input  logic [63:0]        cfg_template,
  input  logic [3:0]         cfg_background,
  input  logic [7:0]         cfg_penalty,
  input  logic [7:0]         cfg_limit,
  input  logic [15:0]        cfg_init_refl,
  input  logic               hist_high_load,
  input  logic               hist_buffer_load,
  output logic               reset_n,
  output logic               in_valid,
  output logic               in_pass_start,
  output logic               in_first_pass,
  output logic [63:0]        template,
  output logic [3:0]         background,
  output logic [7:0]         penalty_weight,
  output logic [7:0]         limit,
  output logic [7:0]         depth_bin,
  output logic [15:0]        reflectivity,
  output logic [15:0]        consensus,
  output logic signed [15:0] dual,
  output logic [255:0]       histogram
);

  // pin registers
  logic [191:0] in_data;
  logic [15:0]  init_reflectivity;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // the valid register takes the pin reset, so that it keeps a pixel in the first cycle after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= fwd_valid;
    end
  end

  always_ff @(posedge clk) begin
    template <= cfg_template;
    background <= cfg_background;
    penalty_weight <= cfg_penalty;
    limit <= cfg_limit;
    init_reflectivity <= cfg_init_refl;
  end

  // a pixel's words load only in its first two cycles, the state and the
  // pass flags only in the first
  logic word_clock;
  logic state_clock;
  logic word_load;

  assign word_load = fwd_valid | in_valid;

  pdr_clock_gate u_word_gate (
    .clk      (clk),
    .enable   (word_load),
    .scan_en  (scan_en),
    .clk_gated(word_clock)
  );

  pdr_clock_gate u_state_gate (
    .clk      (clk),
    .enable   (fwd_valid),
    .scan_en  (scan_en),
    .clk_gated(state_clock)
  );

  always_ff @(posedge word_clock) begin
    in_data[127:0] <= fwd_data[127:0];
  end

  always_ff @(posedge state_clock) begin
    in_pass_start <= fwd_pass_start;
    in_first_pass <= fwd_first_pass;
    in_data[191:128] <= fwd_data[191:128];
  end

  // start values, pass 0 takes the configured ones
  logic low_clock;

  pdr_clock_gate u_low_gate (
    .clk      (clk),
    .enable   (in_valid),
    .scan_en  (scan_en),
    .clk_gated(low_clock)
  );

  always_ff @(posedge low_clock) begin
    depth_bin <= in_data[143:136];
    if (in_first_pass) begin
      reflectivity <= init_reflectivity;
      consensus <= 16'd0;
      dual <= 16'sd0;
    end else begin
      reflectivity <= in_data[159:144];
      consensus <= in_data[175:160];
      dual <= in_data[191:176];
    end
  end

  // histogram halves, then the whole histogram for the correlator
  logic         high_clock;
  logic         buffer_clock;
  logic [127:0] hist_low;
  logic [127:0] hist_high;

  pdr_clock_gate u_high_gate (
    .clk      (clk),
    .enable   (hist_high_load),
    .scan_en  (scan_en),
    .clk_gated(high_clock)
  );

  pdr_clock_gate u_buffer_gate (
    .clk      (clk),
    .enable   (hist_buffer_load),
    .scan_en  (scan_en),
    .clk_gated(buffer_clock)
  );

  always_ff @(posedge low_clock) begin
    hist_low <= in_data[127:0];
  end

  always_ff @(posedge high_clock) begin
    hist_high <= in_data[127:0];
  end

  always_ff @(posedge buffer_clock) begin
    histogram <= {hist_high, hist_low};
  end

endmodule
