module pdr_weight_gen
  import pdr_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic [2:0]  phase,
  input  logic [10:0] pixel_cycle,
  input  logic        weight_load,
  input  logic [63:0] template,
  input  logic [3:0]  background,
  input  logic [15:0] reflectivity,
  output logic [6:0]  weight
);

  localparam logic [6:0] LOG_TABLE [64] = '{
    7'd0, 7'd5, 7'd10, 7'd15, 7'd19, 7'd22, 7'd26, 7'd29, 7'd32, 7'd35, 7'd37, 7'd40, 7'd42, 7'd45, 7'd47, 7'd49,
    7'd51, 7'd53, 7'd54, 7'd56, 7'd58, 7'd59, 7'd61, 7'd63, 7'd64, 7'd65, 7'd67, 7'd68, 7'd69, 7'd71, 7'd72, 7'd73,
    7'd74, 7'd75, 7'd77, 7'd78, 7'd79, 7'd80, 7'd81, 7'd82, 7'd83, 7'd84, 7'd85, 7'd86, 7'd86, 7'd87, 7'd88, 7'd89,
    7'd90, 7'd91, 7'd91, 7'd92, 7'd93, 7'd94, 7'd95, 7'd95, 7'd96, 7'd97, 7'd97, 7'd98, 7'd99, 7'd99, 7'd100, 7'd101
  };

  // the tap, product and ratio stages run in cycles 0 to 10 of a pixel
  logic stage_load;
  logic stage_clock;

  assign stage_load = |pixel_cycle;

  pdr_clock_gate u_stage_gate (
    .clk      (clk),
    .enable   (stage_load),
    .scan_en  (scan_en),
    .clk_gated(stage_clock)
  );

  // template tap j in phase j, ahead of the product
  logic [7:0] template_tap;

  always_ff @(posedge stage_clock) begin
    template_tap <= template[8 * phase +: 8];
  end

  // product in two halves of the tap, bits below 8 dropped
  logic [19:0] low_partial;
  logic [15:0] product_low;
  logic [19:0] product_high;
  logic [19:0] product_sum;
  logic [15:0] product_shifted;

  assign low_partial = reflectivity * template_tap[3:0];

  always_ff @(posedge stage_clock) begin
    product_low <= low_partial[19:4];
    product_high <= reflectivity * template_tap[7:4];
  end

  assign product_sum = product_high + 20'(product_low);

  always_ff @(posedge stage_clock) begin
    product_shifted <= product_sum[19:4];
  end

  // ratio to the background, saturated at 63
  logic [15:0] ratio;
  logic [5:0]  table_index;

  assign ratio = product_shifted >> background;

  always_ff @(posedge stage_clock) begin
    if (ratio > 16'd63) begin
      table_index <= 6'd63;
    end else begin
      table_index <= ratio[5:0];
    end
  end

  // log weight
  logic weight_clock;

  pdr_clock_gate u_weight_gate (
    .clk      (clk),
    .enable   (weight_load),
    .scan_en  (scan_en),
    .clk_gated(weight_clock)
  );

  always_ff @(posedge weight_clock) begin
    weight <= LOG_TABLE[table_index];
  end

endmodule
