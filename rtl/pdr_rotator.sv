module pdr_rotator
  import pdr_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       scan_en,
  input  logic [NUM_BANKS-1:0][HIST_HALF_BITS-1:0]   hist_words,
  input  logic [NUM_BANKS-1:0][STATE_BITS-1:0]       state_words,
  input  logic                                       forward_load,
  input  logic                                       forward_first,
  input  logic                                       forward_pass_start,
  input  logic                                       forward_first_pass,
  input  logic [2:0]                                 forward_rotation,
  output logic [NUM_TILES-1:0]                       fwd_valid,
  output logic [NUM_TILES-1:0]                       fwd_pass_start,
  output logic [NUM_TILES-1:0]                       fwd_first_pass,
  output logic [NUM_TILES-1:0][FWD_BITS-1:0]         fwd_data,
  input  logic [NUM_TILES-1:0]                       ret_valid,
  input  logic [NUM_TILES-1:0][STATE_BITS-1:0]       ret_data,
  input  logic [2:0]                                 return_rotation,
  output logic [NUM_BANKS-1:0][STATE_BITS-1:0]       bank_write_data
);

  logic [NUM_BANKS-1:0][FWD_BITS-1:0]   forward_source;
  logic [NUM_TILES-1:0][FWD_BITS-1:0]   forward_by_one;
  logic [NUM_TILES-1:0][FWD_BITS-1:0]   forward_by_two;
  logic [NUM_TILES-1:0][FWD_BITS-1:0]   forward_by_four;
  logic [NUM_TILES-1:0][STATE_BITS-1:0] return_word;
  logic [NUM_BANKS-1:0][STATE_BITS-1:0] return_by_one;
  logic [NUM_BANKS-1:0][STATE_BITS-1:0] return_by_two;

  // forward: tile t takes bank (t + rotation) mod 8
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      forward_source[bank] = {state_words[bank], hist_words[bank]};
    end
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      forward_by_one[tile] = forward_rotation[0] ? forward_source[(tile + 1) % NUM_BANKS] : forward_source[tile];
    end
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      forward_by_two[tile] = forward_rotation[1] ? forward_by_one[(tile + 2) % NUM_BANKS] : forward_by_one[tile];
    end
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      forward_by_four[tile] = forward_rotation[2] ? forward_by_two[(tile + 4) % NUM_BANKS] : forward_by_two[tile];
    end
  end

  // network register, one per tile port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fwd_valid <= '0;
    end else begin
      fwd_valid <= {NUM_TILES{forward_first}};
    end
  end

  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : gen_network
    logic                network_clock;
    logic [FWD_BITS-1:0] network_word;
    logic                network_pass_start;
    logic                network_first_pass;

    pdr_clock_gate u_network_gate (
      .clk      (clk),
      .enable   (forward_load),
      .scan_en  (scan_en),
      .clk_gated(network_clock)
    );

    always_ff @(posedge network_clock) begin
      network_word <= forward_by_four[tile];
      network_pass_start <= forward_pass_start;
      network_first_pass <= forward_first_pass;
    end

    assign fwd_data[tile] = network_word;
    assign fwd_pass_start[tile] = network_pass_start;
    assign fwd_first_pass[tile] = network_first_pass;
  end

  // return centre register, loaded by each tile's own result strobe
  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : gen_return
    logic                  return_clock;
    logic [STATE_BITS-1:0] centre_word;

    pdr_clock_gate u_return_gate (
      .clk      (clk),
      .enable   (ret_valid[tile]),
      .scan_en  (scan_en),
      .clk_gated(return_clock)
    );

    always_ff @(posedge return_clock) begin
      centre_word <= ret_data[tile];
    end

    assign return_word[tile] = centre_word;
  end

  // return: bank b takes tile (b - rotation) mod 8
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      return_by_one[bank] = return_rotation[0] ? return_word[(bank + 7) % NUM_TILES] : return_word[bank];
    end
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      return_by_two[bank] = return_rotation[1] ? return_by_one[(bank + 6) % NUM_TILES] : return_by_one[bank];
    end
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      bank_write_data[bank] = return_rotation[2] ? return_by_two[(bank + 4) % NUM_TILES] : return_by_two[bank];
    end
  end

endmodule
