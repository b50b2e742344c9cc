`timescale 1ns / 1ps

module pdr_tile_xprop_bench;

  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 32;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         fwd_valid;
  logic         fwd_pass_start;
  logic         fwd_first_pass;
  logic [191:0] fwd_data;
  logic [63:0]  cfg_template;
  logic [3:0]   cfg_background;
  logic [7:0]   cfg_penalty;
  logic [7:0]   cfg_limit;
  logic [15:0]  cfg_init_refl;
  wire          ret_valid;
  wire  [63:0]  ret_data;
  wire  [1:0]   scan_out;

  pdr_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .fwd_valid     (fwd_valid),
    .fwd_pass_start(fwd_pass_start),
    .fwd_first_pass(fwd_first_pass),
    .fwd_data      (fwd_data),
    .cfg_template  (cfg_template),
    .cfg_background(cfg_background),
    .cfg_penalty   (cfg_penalty),
    .cfg_limit     (cfg_limit),
    .cfg_init_refl (cfg_init_refl),
    .ret_valid     (ret_valid),
    .ret_data      (ret_data),
    .scan_en       (1'b0),
    .scan_in       (2'b00),
    .scan_out      (scan_out)
  );

  always #0.5 clk = ~clk;

  int  edges = 0;
  int  wrong_in_reset = 0;
  int  unknown_after = 0;
  int  first_edge = 0;
  real first_time;
  logic first_value;

  // the value that each rising edge left, read at the falling edge after it
  task automatic sample(input logic expect_zero);
    edges = edges + 1;
    $display("xprop: edge %0d rst_n %b ret_valid %b", edges, rst_n, ret_valid);
    if (expect_zero ? ret_valid !== 1'b0 : $isunknown(ret_valid)) begin
      wrong_in_reset = wrong_in_reset + expect_zero;
      unknown_after = unknown_after + !expect_zero;
      if (first_edge == 0) begin
        first_edge = edges;
        first_time = $realtime;
        first_value = ret_valid;
      end
    end
  endtask

  // The top's valid and configuration registers clear at its first edge in
  // reset, so they are driven 0 from the falling edge after it. Its network
  // register has no reset, so the pass flags and words stay unknown.
  initial begin
    repeat (RESET_CYCLES) begin
      @(negedge clk);
      sample(1'b1);
      fwd_valid = 1'b0;
      cfg_template = '0;
      cfg_background = '0;
      cfg_penalty = '0;
      cfg_limit = '0;
      cfg_init_refl = '0;
    end
    rst_n = 1'b1;

    repeat (IDLE_CYCLES) begin
      @(negedge clk);
      sample(1'b0);
    end

    if (first_edge == 0) begin
      $display("PASS pdr_tile xprop ret_valid 0 after all %0d edges in reset and known after all %0d edges after it",
               RESET_CYCLES, IDLE_CYCLES);
    end else begin
      $display("FAIL pdr_tile xprop ret_valid not 0 after %0d of %0d edges in reset and unknown after %0d of %0d after it, first %b after edge %0d, read at %0.3f ns",
               wrong_in_reset, RESET_CYCLES, unknown_after, IDLE_CYCLES, first_value, first_edge, first_time);
    end
    $display("xprop: done");
    $finish;
  end

endmodule
