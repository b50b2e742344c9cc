module pdr_tile_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        state_load,
  input  logic [63:0] state_word,
  output logic        ret_valid,
  output logic [63:0] ret_data
);

  always_ff @(posedge clk) begin
    if (!reset_n || !rst_n) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= state_load;
    end
  end

  logic data_clock;

  pdr_clock_gate u_data_gate (
    .clk      (clk),
    .enable   (state_load),
    .scan_en  (scan_en),
    .clk_gated(data_clock)
  );

  always_ff @(posedge data_clock) begin
    ret_data <= state_word;
  end

endmodule
