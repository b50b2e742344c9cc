module pdr_ahb_regs (
  input  logic        ahb_hclk,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic        ahb_hwrite,
  input  logic        ahb_hready,
  input  logic [11:0] ahb_haddr,
  // burst type, protection and SEQ against NONSEQ do not change a transfer
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  input  logic        apply_pending,
  input  logic        patch_counted,
  input  logic        fabric_configured,
  input  logic        fabric_busy,
  input  logic        fabric_stream_error,
  output logic        apply_set,
  output logic [5:0]  staged_passes,
  output logic [3:0]  staged_background,
  output logic [7:0]  staged_penalty,
  output logic [7:0]  staged_limit,
  output logic [15:0] staged_init_refl,
  output logic [63:0] staged_template
);

  localparam logic [31:0] BLOCK_ID = 32'h5044_5201;

  // word index of each register, offset / 4
  localparam logic [3:0] INDEX_ID = 4'd0;
  localparam logic [3:0] INDEX_CONTROL = 4'd1;
  localparam logic [3:0] INDEX_STATUS = 4'd2;
  localparam logic [3:0] INDEX_PATCH_COUNT = 4'd3;
  localparam logic [3:0] INDEX_PASSES = 4'd4;
  localparam logic [3:0] INDEX_BACKGROUND = 4'd5;
  localparam logic [3:0] INDEX_PENALTY = 4'd6;
  localparam logic [3:0] INDEX_LIMIT = 4'd7;
  localparam logic [3:0] INDEX_INIT_REFL = 4'd8;
  localparam logic [3:0] INDEX_TEMPLATE_LO = 4'd9;
  localparam logic [3:0] INDEX_TEMPLATE_HI = 4'd10;

  logic        transfer;
  logic        read_transfer;
  logic        write_transfer;
  logic [3:0]  address_index;
  logic        address_known;
  logic        size_word;
  logic        read_allowed;
  logic        write_allowed;
  logic [31:0] read_data;
  logic [31:0] patch_count;
  logic [3:0]  write_index;
  logic        write_refused;
  logic        write_data_phase;
  logic        error_first_cycle;
  logic        write_to_control;
  logic        write_to_passes;
  logic        write_to_staged;
  logic        apply_written;
  logic        passes_zero;
  logic        write_error;
  logic        write_commit;

  // address phase
  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1] & ahb_hreadyout;
  assign read_transfer = transfer & !ahb_hwrite;
  assign write_transfer = transfer & ahb_hwrite;

  assign address_index = ahb_haddr[5:2];
  assign address_known = (ahb_haddr[11:6] == 6'd0) & (ahb_haddr[1:0] == 2'd0) & (address_index <= INDEX_TEMPLATE_HI);
  assign size_word = ahb_hsize == 3'd2;
  assign read_allowed = address_known & size_word;
  assign write_allowed = read_allowed & (address_index != INDEX_ID) & (address_index != INDEX_STATUS) & (address_index != INDEX_PATCH_COUNT);

  // read data, decoded in the address phase
  always_comb begin
    case (address_index)
      INDEX_ID: read_data = BLOCK_ID;
      INDEX_STATUS: read_data = {28'd0, fabric_stream_error, apply_pending, fabric_busy, fabric_configured};
      INDEX_PATCH_COUNT: read_data = patch_count;
      INDEX_PASSES: read_data = {26'd0, staged_passes};
      INDEX_BACKGROUND: read_data = {28'd0, staged_background};
      INDEX_PENALTY: read_data = {24'd0, staged_penalty};
      INDEX_LIMIT: read_data = {24'd0, staged_limit};
      INDEX_INIT_REFL: read_data = {16'd0, staged_init_refl};
      INDEX_TEMPLATE_LO: read_data = staged_template[31:0];
      INDEX_TEMPLATE_HI: read_data = staged_template[63:32];
      default: read_data = 32'd0;
    endcase
  end

  always_ff @(posedge ahb_hclk) begin
    if (!ahb_hresetn) begin
      ahb_hrdata <= 32'd0;
    end else if (read_transfer & read_allowed) begin
      ahb_hrdata <= read_data;
    end
  end

  // write address, held for the data phase
  always_ff @(posedge ahb_hclk) begin
    if (!ahb_hresetn) begin
      write_index <= 4'd0;
      write_refused <= 1'b0;
    end else if (write_transfer) begin
      write_index <= address_index;
      write_refused <= !write_allowed;
    end
  end

  // check and commit in the first data-phase cycle
  assign write_data_phase = !ahb_hreadyout & !ahb_hresp;
  assign error_first_cycle = !ahb_hreadyout & ahb_hresp;

  assign write_to_control = write_index == INDEX_CONTROL;
  assign write_to_passes = write_index == INDEX_PASSES;
  assign write_to_staged = write_index >= INDEX_PASSES;
  assign apply_written = write_to_control & ahb_hwdata[0];
  assign passes_zero = write_to_passes & (ahb_hwdata[5:0] == 6'd0);
  assign write_error = write_refused | passes_zero | ((write_to_staged | apply_written) & apply_pending);

  // a fabric reset cuts a write in its data phase, and the write then changes nothing
  assign write_commit = ahb_hresetn & write_data_phase & !write_error;
  assign apply_set = write_commit & apply_written;

  // response
  always_ff @(posedge ahb_hclk) begin
    if (!ahb_hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else if (write_data_phase) begin
      ahb_hreadyout <= !write_error;
      ahb_hresp <= write_error;
    end else if (error_first_cycle) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b1;
    end else if (write_transfer) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b0;
    end else if (read_transfer & !read_allowed) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b1;
    end else begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end
  end

  // staged configuration, kept through a fabric reset
  always_ff @(posedge ahb_hclk) begin
    if (write_commit & write_to_passes) begin
      staged_passes <= ahb_hwdata[5:0];
    end
  end

  always_ff @(posedge ahb_hclk) begin
    if (write_commit & (write_index == INDEX_BACKGROUND)) begin
      staged_background <= ahb_hwdata[3:0];
    end
  end

  always_ff @(posedge ahb_hclk) begin
    if (write_commit & (write_index == INDEX_PENALTY)) begin
      staged_penalty <= ahb_hwdata[7:0];
    end
  end

  always_ff @(posedge ahb_hclk) begin
    if (write_commit & (write_index == INDEX_LIMIT)) begin
      staged_limit <= ahb_hwdata[7:0];
    end
  end

  always_ff @(posedge ahb_hclk) begin
    if (write_commit & (write_index == INDEX_INIT_REFL)) begin
      staged_init_refl <= ahb_hwdata[15:0];
    end
  end

  always_ff @(posedge ahb_hclk) begin
    if (write_commit & (write_index == INDEX_TEMPLATE_LO)) begin
      staged_template[31:0] <= ahb_hwdata;
    end
  end

  always_ff @(posedge ahb_hclk) begin
    if (write_commit & (write_index == INDEX_TEMPLATE_HI)) begin
      staged_template[63:32] <= ahb_hwdata;
    end
  end

  // completed patches
  always_ff @(posedge ahb_hclk) begin
    if (!ahb_hresetn) begin
      patch_count <= 32'd0;
    end else if (patch_counted) begin
      patch_count <= patch_count + 32'd1;
    end
  end

endmodule
