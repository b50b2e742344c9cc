module pdr_bank_feeder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         hist_read,
  input  logic [7:0]   hist_read_address,
  input  logic         load_first,
  input  logic         load_second,
  input  logic [6:0]   load_first_address,
  input  logic [6:0]   load_second_address,
  input  logic [127:0] load_first_data,
  input  logic [127:0] load_second_data,
  input  logic         state_read,
  input  logic         state_write,
  input  logic [6:0]   state_address,
  input  logic [63:0]  state_write_data,
  output logic         hist_enable_q,
  output logic         hist_write_q,
  output logic [7:0]   hist_address_q,
  output logic [127:0] hist_data_q,
  output logic         state_enable_q,
  output logic         state_write_q,
  output logic [6:0]   state_address_q,
  output logic [63:0]  state_data_q
);

  logic         hist_load;
  logic         hist_access;
  logic [7:0]   hist_address;
  logic [127:0] hist_data;
  logic         state_access;
  logic         hist_address_clock;
  logic         hist_data_clock;
  logic         state_address_clock;
  logic         state_data_clock;

  // histogram bank: load writes or pass reads
  assign hist_load = load_first | load_second;
  assign hist_access = hist_read | hist_load;
  assign hist_address = load_second ? {load_second_address, 1'b1} : load_first ? {load_first_address, 1'b0} : hist_read_address;
  assign hist_data = load_second ? load_second_data : load_first_data;

  // state bank: pass reads, pass writes or read-out reads
  assign state_access = state_read | state_write;

  // access strobes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist_enable_q <= 1'b0;
      hist_write_q <= 1'b0;
      state_enable_q <= 1'b0;
      state_write_q <= 1'b0;
    end else begin
      hist_enable_q <= hist_access;
      hist_write_q <= hist_load;
      state_enable_q <= state_access;
      state_write_q <= state_write;
    end
  end

  // address and write data, loaded only with an access
  pdr_clock_gate u_hist_address_gate (
    .clk      (clk),
    .enable   (hist_access),
    .scan_en  (scan_en),
    .clk_gated(hist_address_clock)
  );

  pdr_clock_gate u_hist_data_gate (
    .clk      (clk),
    .enable   (hist_load),
    .scan_en  (scan_en),
    .clk_gated(hist_data_clock)
  );

  pdr_clock_gate u_state_address_gate (
    .clk      (clk),
    .enable   (state_access),
    .scan_en  (scan_en),
    .clk_gated(state_address_clock)
  );

  pdr_clock_gate u_state_data_gate (
    .clk      (clk),
    .enable   (state_write),
    .scan_en  (scan_en),
    .clk_gated(state_data_clock)
  );

  always_ff @(posedge hist_address_clock) begin
    hist_address_q <= hist_address;
  end

  always_ff @(posedge hist_data_clock) begin
    hist_data_q <= hist_data;
  end

  always_ff @(posedge state_address_clock) begin
    state_address_q <= state_address;
  end

  always_ff @(posedge state_data_clock) begin
    state_data_q <= state_write_data;
  end

endmodule
