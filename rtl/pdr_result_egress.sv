module pdr_result_egress
  import pdr_pkg::*;
#(
  parameter int POINTER_BITS = 3
)
(
  input  logic                               clk,
  input  logic                               rst_port_n,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic [NUM_BANKS-1:0][STATE_BITS-1:0] state_words,
  input  logic                               readout_valid,
  input  logic [2:0]                         readout_bank,
  input  logic                               readout_last,
  output logic                               readout_credit,
  output logic                               patch_done,
  output logic                               res_tvalid,
  output logic                               res_tlast,
  output logic [STATE_BITS-1:0]              res_tdata,
  input  logic                               res_tready
);

  localparam int BUFFER_DEPTH = 2 ** POINTER_BITS;

  logic [2:0]                                  valid_delay_q;
  logic [2:0]                                  last_delay_q;
  logic [2:0]                                  bank_d1;
  logic [2:0]                                  bank_d2;
  logic [2:0]                                  bank_d3;
  logic                                        select_clock;
  logic                                        select_valid_q;
  logic                                        select_last_q;
  logic [STATE_BITS-1:0]                       select_data_q;
  logic [BUFFER_DEPTH-1:0][STATE_BITS:0]       entry_q;
  logic [POINTER_BITS-1:0]                     write_pointer_q;
  logic [POINTER_BITS-1:0]                     read_pointer_q;
  logic [POINTER_BITS:0]                       count_q;
  logic                                        advance;
  logic                                        filled;
  logic                                        pop;
  logic [POINTER_BITS:0]                       count_kept;
  logic [POINTER_BITS:0]                       count_popped;
  logic [POINTER_BITS-1:0]                     read_pointer_popped;
  logic [STATE_BITS:0]                         head;

  // read-out tags, from the address register to the macro output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_delay_q <= 3'd0;
    end else begin
      valid_delay_q <= {valid_delay_q[1:0], readout_valid};
    end
  end

  always_ff @(posedge clk) begin
    last_delay_q <= {last_delay_q[1:0], readout_last};
    bank_d1 <= readout_bank;
    bank_d2 <= bank_d1;
    bank_d3 <= bank_d2;
  end

  // bank select at the centre
  pdr_clock_gate u_select_gate (
    .clk      (clk),
    .enable   (valid_delay_q[2]),
    .scan_en  (scan_en),
    .clk_gated(select_clock)
  );

  always_ff @(posedge select_clock) begin
    select_data_q <= state_words[bank_d3];
    select_last_q <= last_delay_q[2];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid_q <= 1'b0;
    end else begin
      select_valid_q <= valid_delay_q[2];
    end
  end

  // skid buffer
  // The sequencer issues a read only against a free entry, so every read in
  // flight when res_tready falls has room.
  for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : gen_entry
    logic                entry_load;
    logic                entry_clock;
    logic [STATE_BITS:0] entry_word;

    assign entry_load = select_valid_q & (write_pointer_q == POINTER_BITS'(entry));

    pdr_clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (entry_load),
      .scan_en  (scan_en),
      .clk_gated(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_word <= {select_last_q, select_data_q};
    end

    assign entry_q[entry] = entry_word;
  end

  assign head = entry_q[read_pointer_q];

  // res_tready only selects between next values prepared from registers, to
  // keep the path from its pin short
  assign advance = !res_tvalid | res_tready;
  assign filled = count_q != '0;
  assign pop = advance & filled;
  assign count_kept = count_q + (POINTER_BITS + 1)'(select_valid_q);
  assign count_popped = count_kept - (POINTER_BITS + 1)'(1);
  assign read_pointer_popped = read_pointer_q + POINTER_BITS'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
      readout_credit <= 1'b0;
      patch_done <= 1'b0;
    end else begin
      write_pointer_q <= write_pointer_q + POINTER_BITS'(select_valid_q);
      read_pointer_q <= pop ? read_pointer_popped : read_pointer_q;
      count_q <= pop ? count_popped : count_kept;
      readout_credit <= pop;
      patch_done <= res_tvalid & res_tready & res_tlast;
    end
  end

  // output register beside the east pins
  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      res_tvalid <= 1'b0;
    end else if (advance) begin
      res_tvalid <= filled;
    end
  end

  // res_tlast is known from reset on, also while no beat is held
  always_ff @(posedge clk) begin
    if (advance) begin
      res_tlast <= filled & head[STATE_BITS];
      res_tdata <= head[STATE_BITS-1:0];
    end
  end

endmodule
