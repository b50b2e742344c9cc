module pdr_cfg_sync (
  input  logic        ahb_hclk,
  input  logic        ahb_hresetn,
  input  logic        apply_set,
  input  logic [5:0]  staged_passes,
  input  logic [3:0]  staged_background,
  input  logic [7:0]  staged_penalty,
  input  logic [7:0]  staged_limit,
  input  logic [15:0] staged_init_refl,
  input  logic [63:0] staged_template,
  output logic        apply_pending,
  output logic        patch_counted,
  output logic        fabric_configured,
  output logic        fabric_busy,
  output logic        fabric_stream_error,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        copy_point,
  input  logic        patch_done,
  input  logic        status_busy,
  input  logic        stream_error_set,
  output logic        apply_wait,
  output logic        cfg_configured,
  output logic [5:0]  cfg_passes,
  output logic [63:0] cfg_template,
  output logic [3:0]  cfg_background,
  output logic [7:0]  cfg_penalty,
  output logic [7:0]  cfg_limit,
  output logic [15:0] cfg_init_refl
);

  logic apply_wanted;
  logic apply_raise;
  logic apply_request;
  logic apply_active;
  logic apply_acknowledge;
  logic apply_request_core;
  logic apply_acknowledge_fabric;
  logic copy;
  logic stream_error;
  logic busy_core;
  logic done_held;
  logic done_raise;
  logic done_request;
  logic done_acknowledge;
  logic done_request_fabric;
  logic done_acknowledge_core;

  // apply request, fabric side
  pdr_sync2 u_apply_acknowledge_sync (
    .clk     (ahb_hclk),
    .rst_n   (ahb_hresetn),
    .data_in (apply_acknowledge),
    .data_out(apply_acknowledge_fabric)
  );

  // the request rises at the earliest one cycle after the APPLY write has
  // committed, so after a fabric reset it waits for a sampled acknowledge
  assign apply_raise = apply_wanted & !apply_acknowledge_fabric;

  always_ff @(posedge ahb_hclk) begin
    if (!ahb_hresetn) begin
      apply_wanted <= 1'b0;
    end else if (apply_set) begin
      apply_wanted <= 1'b1;
    end else if (apply_raise) begin
      apply_wanted <= 1'b0;
    end
  end

  always_ff @(posedge ahb_hclk) begin
    if (!ahb_hresetn) begin
      apply_request <= 1'b0;
    end else if (apply_raise) begin
      apply_request <= 1'b1;
    end else if (apply_acknowledge_fabric) begin
      apply_request <= 1'b0;
    end
  end

  // from the raised request until the acknowledge has fallen again
  always_ff @(posedge ahb_hclk) begin
    if (!ahb_hresetn) begin
      apply_active <= 1'b0;
    end else if (apply_raise) begin
      apply_active <= 1'b1;
    end else if (!apply_request & !apply_acknowledge_fabric) begin
      apply_active <= 1'b0;
    end
  end

  assign apply_pending = apply_wanted | apply_active;

  // apply acknowledge, core side
  pdr_sync2 u_apply_request_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .data_in (apply_request),
    .data_out(apply_request_core)
  );

  assign apply_wait = apply_request_core & !apply_acknowledge;
  assign copy = copy_point & apply_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_acknowledge <= 1'b0;
    end else if (copy) begin
      apply_acknowledge <= 1'b1;
    end else if (!apply_request_core) begin
      apply_acknowledge <= 1'b0;
    end
  end

  // shadow configuration, read from the staged registers only at a copy
  // while the synchronized request holds them stable
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_configured <= 1'b0;
      cfg_passes <= 6'd0;
      cfg_template <= 64'd0;
      cfg_background <= 4'd0;
      cfg_penalty <= 8'd0;
      cfg_limit <= 8'd0;
      cfg_init_refl <= 16'd0;
    end else if (copy) begin
      cfg_configured <= 1'b1;
      cfg_passes <= staged_passes;
      cfg_template <= staged_template;
      cfg_background <= staged_background;
      cfg_penalty <= staged_penalty;
      cfg_limit <= staged_limit;
      cfg_init_refl <= staged_init_refl;
    end
  end

  // sticky stream error, which a copy in the same cycle leaves set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_error <= 1'b0;
    end else if (stream_error_set) begin
      stream_error <= 1'b1;
    end else if (copy) begin
      stream_error <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_core <= 1'b0;
    end else begin
      busy_core <= status_busy;
    end
  end

  // patch done request, core side
  // this synchronizer has no reset, so right after a core reset the
  // request still waits for the acknowledge of the fabric to be low
  pdr_sync2 u_done_acknowledge_sync (
    .clk     (clk),
    .rst_n   (1'b1),
    .data_in (done_acknowledge),
    .data_out(done_acknowledge_core)
  );

  assign done_raise = done_held & !done_request & !done_acknowledge_core;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_held <= 1'b0;
    end else if (patch_done) begin
      done_held <= 1'b1;
    end else if (done_raise) begin
      done_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_request <= 1'b0;
    end else if (done_raise) begin
      done_request <= 1'b1;
    end else if (done_acknowledge_core) begin
      done_request <= 1'b0;
    end
  end

  // patch done acknowledge, fabric side
  pdr_sync2 u_done_request_sync (
    .clk     (ahb_hclk),
    .rst_n   (ahb_hresetn),
    .data_in (done_request),
    .data_out(done_request_fabric)
  );

  always_ff @(posedge ahb_hclk) begin
    if (!ahb_hresetn) begin
      done_acknowledge <= 1'b0;
    end else begin
      done_acknowledge <= done_request_fabric;
    end
  end

  assign patch_counted = done_request_fabric & !done_acknowledge;

  // status toward the fabric
  pdr_sync2 u_configured_sync (
    .clk     (ahb_hclk),
    .rst_n   (ahb_hresetn),
    .data_in (cfg_configured),
    .data_out(fabric_configured)
  );

  pdr_sync2 u_busy_sync (
    .clk     (ahb_hclk),
    .rst_n   (ahb_hresetn),
    .data_in (busy_core),
    .data_out(fabric_busy)
  );

  pdr_sync2 u_stream_error_sync (
    .clk     (ahb_hclk),
    .rst_n   (ahb_hresetn),
    .data_in (stream_error),
    .data_out(fabric_stream_error)
  );

endmodule
