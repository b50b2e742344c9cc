module pdr_hist_bank (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic         macro_clock;
  logic [127:0] macro_data;
  logic         read_done;
  logic         output_clock;

  // macro clock, open only in cycles that access the bank
  pdr_clock_gate u_macro_gate (
    .clk      (clk),
    .enable   (enable),
    .scan_en  (scan_en),
    .clk_gated(macro_clock)
  );

  fakeram_256x128 u_macro (
    .clk    (macro_clock),
    .ce_in  (enable),
    .we_in  (write),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (macro_data)
  );

  // output register, loaded in the cycle after each read
  always_ff @(posedge clk) begin
    read_done <= enable & !write;
  end

  pdr_clock_gate u_output_gate (
    .clk      (clk),
    .enable   (read_done),
    .scan_en  (scan_en),
    .clk_gated(output_clock)
  );

  always_ff @(posedge output_clock) begin
    read_data <= macro_data;
  end

endmodule
