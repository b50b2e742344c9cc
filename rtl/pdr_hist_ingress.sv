module pdr_hist_ingress
  import pdr_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_port_n,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                hist_tvalid,
  input  logic                                hist_tlast,
  input  logic [2*HIST_HALF_BITS-1:0]         hist_tdata,
  output logic                                hist_tready,
  input  logic                                cfg_configured,
  input  logic                                load_enable,
  output logic [NUM_BANKS-1:0]                load_first,
  output logic [NUM_BANKS-1:0]                load_second,
  output logic [6:0]                          load_first_address,
  output logic [6:0]                          load_second_address,
  output logic [HIST_HALF_BITS-1:0]           load_first_data,
  output logic [HIST_HALF_BITS-1:0]           load_second_data,
  output logic                                patch_loaded,
  output logic                                stream_error_set
);

  logic                        input_clock;
  logic                        beat_valid_q;
  logic                        beat_last_q;
  logic [2*HIST_HALF_BITS-1:0] beat_data_q;
  logic                        ready_q;
  logic                        beat;
  logic [9:0]                  pixel_q;
  logic [9:0]                  pixel_next;
  logic                        last_pixel_q;
  logic                        before_last_pixel_q;
  logic [NUM_BANKS-1:0]        bank_q;
  logic [2:0]                  bank_next;
  logic                        discard_q;
  logic                        discard_next;
  logic                        complete;
  logic                        malformed;
  logic                        write_first;
  logic                        may_fill;
  logic                        ready_next;
  logic                        hold_clock;

  // input register, loaded in every cycle with hist_tready high
  pdr_clock_gate u_input_gate (
    .clk      (clk),
    .enable   (hist_tready),
    .scan_en  (scan_en),
    .clk_gated(input_clock)
  );

  always_ff @(posedge input_clock) begin
    beat_valid_q <= hist_tvalid;
    beat_last_q <= hist_tlast;
    beat_data_q <= hist_tdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= hist_tready;
    end
  end

  assign beat = beat_valid_q & ready_q;

  // stream rules, counted by the pixel number of the beat in the input register
  always_comb begin
    pixel_next = pixel_q;
    discard_next = discard_q;
    complete = 1'b0;
    malformed = 1'b0;
    if (beat) begin
      if (discard_q) begin
        discard_next = !beat_last_q;
      end else if (last_pixel_q) begin
        pixel_next = 10'd0;
        complete = beat_last_q;
        malformed = !beat_last_q;
        discard_next = !beat_last_q;
      end else if (beat_last_q) begin
        pixel_next = 10'd0;
        malformed = 1'b1;
      end else begin
        pixel_next = pixel_q + 10'd1;
      end
    end
  end

  assign bank_next = pixel_next[7:5] + pixel_next[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_q <= 10'd0;
      last_pixel_q <= 1'b0;
      before_last_pixel_q <= 1'b0;
      bank_q <= 8'd1;
      discard_q <= 1'b0;
      patch_loaded <= 1'b0;
      stream_error_set <= 1'b0;
    end else begin
      pixel_q <= pixel_next;
      last_pixel_q <= pixel_next == 10'd1023;
      before_last_pixel_q <= pixel_next == 10'd1022;
      bank_q <= 8'd1 << bank_next;
      discard_q <= discard_next;
      patch_loaded <= complete;
      stream_error_set <= malformed;
    end
  end

  // The pixel number of an accepted beat is known one cycle late, so
  // hist_tready falls as soon as pixel 1,023 may have been accepted.
  assign may_fill = (last_pixel_q & (beat | hist_tready)) | (before_last_pixel_q & beat & hist_tready);
  assign ready_next = rst_n & cfg_configured & load_enable & !patch_loaded & !may_fill;

  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      hist_tready <= 1'b0;
    end else begin
      hist_tready <= ready_next;
    end
  end

  // first half from the input register
  // A beat with an early hist_tlast is not written, so that the second half of
  // the pixel before it never meets the first half of the next pixel 0.
  assign write_first = beat & !discard_q & (last_pixel_q | !beat_last_q);
  assign load_first = write_first ? bank_q : '0;
  assign load_first_address = pixel_q[9:3];
  assign load_first_data = beat_data_q[HIST_HALF_BITS-1:0];

  // second half from the holding register, one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_second <= '0;
    end else begin
      load_second <= load_first;
    end
  end

  pdr_clock_gate u_hold_gate (
    .clk      (clk),
    .enable   (write_first),
    .scan_en  (scan_en),
    .clk_gated(hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    load_second_address <= pixel_q[9:3];
    load_second_data <= beat_data_q[2*HIST_HALF_BITS-1:HIST_HALF_BITS];
  end

endmodule
