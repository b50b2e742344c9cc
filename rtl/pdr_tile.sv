module pdr_tile
  import pdr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fwd_valid,
  input  logic         fwd_pass_start,
  input  logic         fwd_first_pass,
  input  logic [191:0] fwd_data,
  input  logic [63:0]  cfg_template,
  input  logic [3:0]   cfg_background,
  input  logic [7:0]   cfg_penalty,
  input  logic [7:0]   cfg_limit,
  input  logic [15:0]  cfg_init_refl,
  output logic         ret_valid,
  output logic [63:0]  ret_data,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  logic                    reset_n;
  logic                    in_valid;
  logic                    in_pass_start;
  logic                    in_first_pass;
  logic [63:0]             template;
  logic [3:0]              background;
  logic [7:0]              penalty_weight;
  logic [7:0]              limit;
  logic [7:0]              depth_bin;
  logic [15:0]             reflectivity;
  logic [15:0]             consensus;
  logic signed [15:0]      dual;
  logic [255:0]            histogram;
  logic [2:0]              phase;
  logic [TILE_LATENCY-1:0] pixel_cycle;
  logic                    hist_high_load;
  logic                    hist_buffer_load;
  logic                    weight_load;
  logic                    slot1_first_pass;
  logic                    slot3_first_pass;
  logic                    slot3_line_start;
  logic                    slot3_line_end;
  logic                    slot2_clock;
  logic                    slot3_clock;
  logic [6:0]              weight;
  logic [4:0]              candidate_base;
  logic [17:0]             penalty_even;
  logic [17:0]             penalty_odd;
  logic signed [18:0]      score [NUM_CANDIDATES];
  logic [10:0]             window_sum [NUM_CANDIDATES];
  logic [4:0]              new_position;
  logic [15:0]             new_reflectivity;
  logic                    state_load;
  logic [63:0]             state_word;

  // chains are stitched in layout
  assign scan_out = 2'b00;

  pdr_tile_input u_input (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .fwd_valid       (fwd_valid),
    .fwd_pass_start  (fwd_pass_start),
    .fwd_first_pass  (fwd_first_pass),
    .fwd_data        (fwd_data),
    .cfg_template    (cfg_template),
    .cfg_background  (cfg_background),
    .cfg_penalty     (cfg_penalty),
    .cfg_limit       (cfg_limit),
    .cfg_init_refl   (cfg_init_refl),
    .hist_high_load  (hist_high_load),
    .hist_buffer_load(hist_buffer_load),
    .reset_n         (reset_n),
    .in_valid        (in_valid),
    .in_pass_start   (in_pass_start),
    .in_first_pass   (in_first_pass),
    .template        (template),
    .background      (background),
    .penalty_weight  (penalty_weight),
    .limit           (limit),
    .depth_bin       (depth_bin),
    .reflectivity    (reflectivity),
    .consensus       (consensus),
    .dual            (dual),
    .histogram       (histogram)
  );

  pdr_tile_ctrl u_ctrl (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .in_valid        (in_valid),
    .in_pass_start   (in_pass_start),
    .in_first_pass   (in_first_pass),
    .phase           (phase),
    .pixel_cycle     (pixel_cycle),
    .hist_high_load  (hist_high_load),
    .hist_buffer_load(hist_buffer_load),
    .weight_load     (weight_load),
    .slot1_first_pass(slot1_first_pass),
    .slot3_first_pass(slot3_first_pass),
    .slot3_line_start(slot3_line_start),
    .slot3_line_end  (slot3_line_end),
    .slot2_clock     (slot2_clock),
    .slot3_clock     (slot3_clock)
  );

  pdr_weight_gen u_weight (
    .clk         (clk),
    .scan_en     (scan_en),
    .phase       (phase),
    .pixel_cycle (pixel_cycle[10:0]),
    .weight_load (weight_load),
    .template    (template),
    .background  (background),
    .reflectivity(reflectivity),
    .weight      (weight)
  );

  pdr_correlator u_correlator (
    .clk           (clk),
    .scan_en       (scan_en),
    .pixel_cycle   (pixel_cycle),
    .first_pass    (slot1_first_pass),
    .candidate_base(candidate_base),
    .histogram     (histogram),
    .weight        (weight),
    .penalty_even  (penalty_even),
    .penalty_odd   (penalty_odd),
    .score         (score),
    .window_sum    (window_sum)
  );

  pdr_depth_select u_select (
    .clk              (clk),
    .scan_en          (scan_en),
    .slot2_clock      (slot2_clock),
    .slot3_clock      (slot3_clock),
    .phase            (phase),
    .pixel_cycle      (pixel_cycle),
    .first_pass       (slot1_first_pass),
    .result_first_pass(slot3_first_pass),
    .depth_bin        (depth_bin),
    .reflectivity     (reflectivity),
    .consensus        (consensus),
    .dual             (dual),
    .penalty_weight   (penalty_weight),
    .score            (score),
    .window_sum       (window_sum),
    .candidate_base   (candidate_base),
    .penalty_even     (penalty_even),
    .penalty_odd      (penalty_odd),
    .new_position     (new_position),
    .new_reflectivity (new_reflectivity)
  );

  pdr_line_smoother u_smoother (
    .clk              (clk),
    .scan_en          (scan_en),
    .slot2_clock      (slot2_clock),
    .slot3_clock      (slot3_clock),
    .pixel_cycle      (pixel_cycle),
    .dual             (dual),
    .result_line_start(slot3_line_start),
    .result_line_end  (slot3_line_end),
    .new_position     (new_position),
    .new_reflectivity (new_reflectivity),
    .limit            (limit),
    .state_load       (state_load),
    .state_word       (state_word)
  );

  pdr_tile_output u_output (
    .clk        (clk),
    .rst_n      (rst_n),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .state_load (state_load),
    .state_word (state_word),
    .ret_valid  (ret_valid),
    .ret_data   (ret_data)
  );

endmodule
