module pdr_top
  import pdr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hist_tvalid,
  input  logic         hist_tlast,
  input  logic [255:0] hist_tdata,
  output logic         hist_tready,
  output logic         res_tvalid,
  output logic         res_tlast,
  output logic [63:0]  res_tdata,
  input  logic         res_tready,
  input  logic         ahb_hclk,
  input  logic         ahb_hresetn,
  input  logic         ahb_hsel,
  input  logic         ahb_hwrite,
  input  logic         ahb_hready,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  localparam int RESULT_POINTER_BITS = 3;

  logic                                     reset_sync_n;
  logic                                     port_rst_n;
  logic                                     core_rst_n;
  logic [NUM_TILES-1:0]                     tile_rst_n;

  logic                                     apply_set;
  logic                                     apply_pending;
  logic                                     patch_counted;
  logic                                     fabric_configured;
  logic                                     fabric_busy;
  logic                                     fabric_stream_error;
  logic [5:0]                               staged_passes;
  logic [3:0]                               staged_background;
  logic [7:0]                               staged_penalty;
  logic [7:0]                               staged_limit;
  logic [15:0]                              staged_init_refl;
  logic [63:0]                              staged_template;

  logic                                     cfg_configured;
  logic [5:0]                               cfg_passes;
  logic [63:0]                              cfg_template;
  logic [3:0]                               cfg_background;
  logic [7:0]                               cfg_penalty;
  logic [7:0]                               cfg_limit;
  logic [15:0]                              cfg_init_refl;
  logic                                     apply_wait;
  logic                                     copy_point;
  logic                                     status_busy;
  logic                                     patch_done;

  logic                                     load_enable;
  logic [NUM_BANKS-1:0]                     load_first;
  logic [NUM_BANKS-1:0]                     load_second;
  logic [6:0]                               load_first_address;
  logic [6:0]                               load_second_address;
  logic [HIST_HALF_BITS-1:0]                load_first_data;
  logic [HIST_HALF_BITS-1:0]                load_second_data;
  logic                                     patch_loaded;
  logic                                     stream_error_set;

  logic [NUM_BANKS-1:0]                     hist_read;
  logic [NUM_BANKS-1:0][7:0]                hist_read_address;
  logic [NUM_BANKS-1:0]                     state_read;
  logic [NUM_BANKS-1:0]                     state_write;
  logic [NUM_BANKS-1:0][6:0]                state_address;
  logic                                     forward_load;
  logic                                     forward_first;
  logic                                     forward_pass_start;
  logic                                     forward_first_pass;
  logic [2:0]                               forward_rotation;
  logic [2:0]                               return_rotation;
  logic                                     readout_valid;
  logic [2:0]                               readout_bank;
  logic                                     readout_last;
  logic                                     readout_credit;

  logic [NUM_BANKS-1:0]                     hist_enable;
  logic [NUM_BANKS-1:0]                     hist_write;
  logic [NUM_BANKS-1:0][7:0]                hist_address;
  logic [NUM_BANKS-1:0][HIST_HALF_BITS-1:0] hist_data;
  logic [NUM_BANKS-1:0][HIST_HALF_BITS-1:0] hist_words;
  logic [NUM_BANKS-1:0]                     state_enable;
  logic [NUM_BANKS-1:0]                     state_write_strobe;
  logic [NUM_BANKS-1:0][6:0]                state_word_address;
  logic [NUM_BANKS-1:0][STATE_BITS-1:0]     state_data;
  logic [NUM_BANKS-1:0][STATE_BITS-1:0]     state_words;
  logic [NUM_BANKS-1:0][STATE_BITS-1:0]     bank_write_data;

  logic [NUM_TILES-1:0]                     fwd_valid;
  logic [NUM_TILES-1:0]                     fwd_pass_start;
  logic [NUM_TILES-1:0]                     fwd_first_pass;
  logic [NUM_TILES-1:0][FWD_BITS-1:0]       fwd_data;
  logic [NUM_TILES-1:0]                     ret_valid;
  logic [NUM_TILES-1:0][STATE_BITS-1:0]     ret_data;

  // scan chains are stitched in layout
  assign scan_out = '0;

  // core reset stages
  // The stream port registers take the first stage, and the logic behind them
  // and the tiles the second. The streams then stop one cycle before that
  // logic enters reset and restart only after it has left.
  pdr_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_async_n(rst_n),
    .rst_sync_n (reset_sync_n)
  );

  always_ff @(posedge clk) begin
    port_rst_n <= reset_sync_n;
    core_rst_n <= port_rst_n;
    tile_rst_n <= {NUM_TILES{port_rst_n}};
  end

  // configuration
  pdr_ahb_regs u_ahb_regs (
    .ahb_hclk           (ahb_hclk),
    .ahb_hresetn        (ahb_hresetn),
    .ahb_hsel           (ahb_hsel),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hready         (ahb_hready),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hburst         (ahb_hburst),
    .ahb_hprot          (ahb_hprot),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .apply_pending      (apply_pending),
    .patch_counted      (patch_counted),
    .fabric_configured  (fabric_configured),
    .fabric_busy        (fabric_busy),
    .fabric_stream_error(fabric_stream_error),
    .apply_set          (apply_set),
    .staged_passes      (staged_passes),
    .staged_background  (staged_background),
    .staged_penalty     (staged_penalty),
    .staged_limit       (staged_limit),
    .staged_init_refl   (staged_init_refl),
    .staged_template    (staged_template)
  );

  pdr_cfg_sync u_cfg_sync (
    .ahb_hclk           (ahb_hclk),
    .ahb_hresetn        (ahb_hresetn),
    .apply_set          (apply_set),
    .staged_passes      (staged_passes),
    .staged_background  (staged_background),
    .staged_penalty     (staged_penalty),
    .staged_limit       (staged_limit),
    .staged_init_refl   (staged_init_refl),
    .staged_template    (staged_template),
    .apply_pending      (apply_pending),
    .patch_counted      (patch_counted),
    .fabric_configured  (fabric_configured),
    .fabric_busy        (fabric_busy),
    .fabric_stream_error(fabric_stream_error),
    .clk                (clk),
    .rst_n              (core_rst_n),
    .copy_point         (copy_point),
    .patch_done         (patch_done),
    .status_busy        (status_busy),
    .stream_error_set   (stream_error_set),
    .apply_wait         (apply_wait),
    .cfg_configured     (cfg_configured),
    .cfg_passes         (cfg_passes),
    .cfg_template       (cfg_template),
    .cfg_background     (cfg_background),
    .cfg_penalty        (cfg_penalty),
    .cfg_limit          (cfg_limit),
    .cfg_init_refl      (cfg_init_refl)
  );

  // histogram input
  pdr_hist_ingress u_hist_ingress (
    .clk                (clk),
    .rst_port_n         (port_rst_n),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .hist_tvalid        (hist_tvalid),
    .hist_tlast         (hist_tlast),
    .hist_tdata         (hist_tdata),
    .hist_tready        (hist_tready),
    .cfg_configured     (cfg_configured),
    .load_enable        (load_enable),
    .load_first         (load_first),
    .load_second        (load_second),
    .load_first_address (load_first_address),
    .load_second_address(load_second_address),
    .load_first_data    (load_first_data),
    .load_second_data   (load_second_data),
    .patch_loaded       (patch_loaded),
    .stream_error_set   (stream_error_set)
  );

  // patch phases, addresses and tile control
  pdr_sequencer #(
    .READOUT_CREDITS(2 ** RESULT_POINTER_BITS)
  ) u_sequencer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .cfg_configured    (cfg_configured),
    .cfg_passes        (cfg_passes),
    .apply_wait        (apply_wait),
    .copy_point        (copy_point),
    .status_busy       (status_busy),
    .patch_loaded      (patch_loaded),
    .load_enable       (load_enable),
    .hist_read         (hist_read),
    .hist_read_address (hist_read_address),
    .state_read        (state_read),
    .state_write       (state_write),
    .state_address     (state_address),
    .forward_load      (forward_load),
    .forward_first     (forward_first),
    .forward_pass_start(forward_pass_start),
    .forward_first_pass(forward_first_pass),
    .forward_rotation  (forward_rotation),
    .return_rotation   (return_rotation),
    .readout_valid     (readout_valid),
    .readout_bank      (readout_bank),
    .readout_last      (readout_last),
    .readout_credit    (readout_credit),
    .patch_done        (patch_done)
  );

  // bank feeders, one per bank pair
  pdr_bank_feeder u_feeder0 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .hist_read          (hist_read[0]),
    .hist_read_address  (hist_read_address[0]),
    .load_first         (load_first[0]),
    .load_second        (load_second[0]),
    .load_first_address (load_first_address),
    .load_second_address(load_second_address),
    .load_first_data    (load_first_data),
    .load_second_data   (load_second_data),
    .state_read         (state_read[0]),
    .state_write        (state_write[0]),
    .state_address      (state_address[0]),
    .state_write_data   (bank_write_data[0]),
    .hist_enable_q      (hist_enable[0]),
    .hist_write_q       (hist_write[0]),
    .hist_address_q     (hist_address[0]),
    .hist_data_q        (hist_data[0]),
    .state_enable_q     (state_enable[0]),
    .state_write_q      (state_write_strobe[0]),
    .state_address_q    (state_word_address[0]),
    .state_data_q       (state_data[0])
  );

  pdr_bank_feeder u_feeder1 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .hist_read          (hist_read[1]),
    .hist_read_address  (hist_read_address[1]),
    .load_first         (load_first[1]),
    .load_second        (load_second[1]),
    .load_first_address (load_first_address),
    .load_second_address(load_second_address),
    .load_first_data    (load_first_data),
    .load_second_data   (load_second_data),
    .state_read         (state_read[1]),
    .state_write        (state_write[1]),
    .state_address      (state_address[1]),
    .state_write_data   (bank_write_data[1]),
    .hist_enable_q      (hist_enable[1]),
    .hist_write_q       (hist_write[1]),
    .hist_address_q     (hist_address[1]),
    .hist_data_q        (hist_data[1]),
    .state_enable_q     (state_enable[1]),
    .state_write_q      (state_write_strobe[1]),
    .state_address_q    (state_word_address[1]),
    .state_data_q       (state_data[1])
  );

  pdr_bank_feeder u_feeder2 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .hist_read          (hist_read[2]),
    .hist_read_address  (hist_read_address[2]),
    .load_first         (load_first[2]),
    .load_second        (load_second[2]),
    .load_first_address (load_first_address),
    .load_second_address(load_second_address),
    .load_first_data    (load_first_data),
    .load_second_data   (load_second_data),
    .state_read         (state_read[2]),
    .state_write        (state_write[2]),
    .state_address      (state_address[2]),
    .state_write_data   (bank_write_data[2]),
    .hist_enable_q      (hist_enable[2]),
    .hist_write_q       (hist_write[2]),
    .hist_address_q     (hist_address[2]),
    .hist_data_q        (hist_data[2]),
    .state_enable_q     (state_enable[2]),
    .state_write_q      (state_write_strobe[2]),
    .state_address_q    (state_word_address[2]),
    .state_data_q       (state_data[2])
  );

  pdr_bank_feeder u_feeder3 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .hist_read          (hist_read[3]),
    .hist_read_address  (hist_read_address[3]),
    .load_first         (load_first[3]),
    .load_second        (load_second[3]),
    .load_first_address (load_first_address),
    .load_second_address(load_second_address),
    .load_first_data    (load_first_data),
    .load_second_data   (load_second_data),
    .state_read         (state_read[3]),
    .state_write        (state_write[3]),
    .state_address      (state_address[3]),
    .state_write_data   (bank_write_data[3]),
    .hist_enable_q      (hist_enable[3]),
    .hist_write_q       (hist_write[3]),
    .hist_address_q     (hist_address[3]),
    .hist_data_q        (hist_data[3]),
    .state_enable_q     (state_enable[3]),
    .state_write_q      (state_write_strobe[3]),
    .state_address_q    (state_word_address[3]),
    .state_data_q       (state_data[3])
  );

  pdr_bank_feeder u_feeder4 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .hist_read          (hist_read[4]),
    .hist_read_address  (hist_read_address[4]),
    .load_first         (load_first[4]),
    .load_second        (load_second[4]),
    .load_first_address (load_first_address),
    .load_second_address(load_second_address),
    .load_first_data    (load_first_data),
    .load_second_data   (load_second_data),
    .state_read         (state_read[4]),
    .state_write        (state_write[4]),
    .state_address      (state_address[4]),
    .state_write_data   (bank_write_data[4]),
    .hist_enable_q      (hist_enable[4]),
    .hist_write_q       (hist_write[4]),
    .hist_address_q     (hist_address[4]),
    .hist_data_q        (hist_data[4]),
    .state_enable_q     (state_enable[4]),
    .state_write_q      (state_write_strobe[4]),
    .state_address_q    (state_word_address[4]),
    .state_data_q       (state_data[4])
  );

  pdr_bank_feeder u_feeder5 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .hist_read          (hist_read[5]),
    .hist_read_address  (hist_read_address[5]),
    .load_first         (load_first[5]),
    .load_second        (load_second[5]),
    .load_first_address (load_first_address),
    .load_second_address(load_second_address),
    .load_first_data    (load_first_data),
    .load_second_data   (load_second_data),
    .state_read         (state_read[5]),
    .state_write        (state_write[5]),
    .state_address      (state_address[5]),
    .state_write_data   (bank_write_data[5]),
    .hist_enable_q      (hist_enable[5]),
    .hist_write_q       (hist_write[5]),
    .hist_address_q     (hist_address[5]),
    .hist_data_q        (hist_data[5]),
    .state_enable_q     (state_enable[5]),
    .state_write_q      (state_write_strobe[5]),
    .state_address_q    (state_word_address[5]),
    .state_data_q       (state_data[5])
  );

  pdr_bank_feeder u_feeder6 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .hist_read          (hist_read[6]),
    .hist_read_address  (hist_read_address[6]),
    .load_first         (load_first[6]),
    .load_second        (load_second[6]),
    .load_first_address (load_first_address),
    .load_second_address(load_second_address),
    .load_first_data    (load_first_data),
    .load_second_data   (load_second_data),
    .state_read         (state_read[6]),
    .state_write        (state_write[6]),
    .state_address      (state_address[6]),
    .state_write_data   (bank_write_data[6]),
    .hist_enable_q      (hist_enable[6]),
    .hist_write_q       (hist_write[6]),
    .hist_address_q     (hist_address[6]),
    .hist_data_q        (hist_data[6]),
    .state_enable_q     (state_enable[6]),
    .state_write_q      (state_write_strobe[6]),
    .state_address_q    (state_word_address[6]),
    .state_data_q       (state_data[6])
  );

  pdr_bank_feeder u_feeder7 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .hist_read          (hist_read[7]),
    .hist_read_address  (hist_read_address[7]),
    .load_first         (load_first[7]),
    .load_second        (load_second[7]),
    .load_first_address (load_first_address),
    .load_second_address(load_second_address),
    .load_first_data    (load_first_data),
    .load_second_data   (load_second_data),
    .state_read         (state_read[7]),
    .state_write        (state_write[7]),
    .state_address      (state_address[7]),
    .state_write_data   (bank_write_data[7]),
    .hist_enable_q      (hist_enable[7]),
    .hist_write_q       (hist_write[7]),
    .hist_address_q     (hist_address[7]),
    .hist_data_q        (hist_data[7]),
    .state_enable_q     (state_enable[7]),
    .state_write_q      (state_write_strobe[7]),
    .state_address_q    (state_word_address[7]),
    .state_data_q       (state_data[7])
  );

  // histogram banks
  pdr_hist_bank u_hist_bank0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (hist_enable[0]),
    .write     (hist_write[0]),
    .address   (hist_address[0]),
    .write_data(hist_data[0]),
    .read_data (hist_words[0])
  );

  pdr_hist_bank u_hist_bank1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (hist_enable[1]),
    .write     (hist_write[1]),
    .address   (hist_address[1]),
    .write_data(hist_data[1]),
    .read_data (hist_words[1])
  );

  pdr_hist_bank u_hist_bank2 (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (hist_enable[2]),
    .write     (hist_write[2]),
    .address   (hist_address[2]),
    .write_data(hist_data[2]),
    .read_data (hist_words[2])
  );

  pdr_hist_bank u_hist_bank3 (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (hist_enable[3]),
    .write     (hist_write[3]),
    .address   (hist_address[3]),
    .write_data(hist_data[3]),
    .read_data (hist_words[3])
  );

  pdr_hist_bank u_hist_bank4 (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (hist_enable[4]),
    .write     (hist_write[4]),
    .address   (hist_address[4]),
    .write_data(hist_data[4]),
    .read_data (hist_words[4])
  );

  pdr_hist_bank u_hist_bank5 (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (hist_enable[5]),
    .write     (hist_write[5]),
    .address   (hist_address[5]),
    .write_data(hist_data[5]),
    .read_data (hist_words[5])
  );

  pdr_hist_bank u_hist_bank6 (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (hist_enable[6]),
    .write     (hist_write[6]),
    .address   (hist_address[6]),
    .write_data(hist_data[6]),
    .read_data (hist_words[6])
  );

  pdr_hist_bank u_hist_bank7 (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (hist_enable[7]),
    .write     (hist_write[7]),
    .address   (hist_address[7]),
    .write_data(hist_data[7]),
    .read_data (hist_words[7])
  );

  // state banks
  pdr_state_bank u_state_bank0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (state_enable[0]),
    .write     (state_write_strobe[0]),
    .address   (state_word_address[0]),
    .write_data(state_data[0]),
    .read_data (state_words[0])
  );

  pdr_state_bank u_state_bank1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (state_enable[1]),
    .write     (state_write_strobe[1]),
    .address   (state_word_address[1]),
    .write_data(state_data[1]),
    .read_data (state_words[1])
  );

  pdr_state_bank u_state_bank2 (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (state_enable[2]),
    .write     (state_write_strobe[2]),
    .address   (state_word_address[2]),
    .write_data(state_data[2]),
    .read_data (state_words[2])
  );

  pdr_state_bank u_state_bank3 (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (state_enable[3]),
    .write     (state_write_strobe[3]),
    .address   (state_word_address[3]),
    .write_data(state_data[3]),
    .read_data (state_words[3])
  );

  pdr_state_bank u_state_bank4 (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (state_enable[4]),
    .write     (state_write_strobe[4]),
    .address   (state_word_address[4]),
    .write_data(state_data[4]),
    .read_data (state_words[4])
  );

  pdr_state_bank u_state_bank5 (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (state_enable[5]),
    .write     (state_write_strobe[5]),
    .address   (state_word_address[5]),
    .write_data(state_data[5]),
    .read_data (state_words[5])
  );

  pdr_state_bank u_state_bank6 (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (state_enable[6]),
    .write     (state_write_strobe[6]),
    .address   (state_word_address[6]),
    .write_data(state_data[6]),
    .read_data (state_words[6])
  );

  pdr_state_bank u_state_bank7 (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (state_enable[7]),
    .write     (state_write_strobe[7]),
    .address   (state_word_address[7]),
    .write_data(state_data[7]),
    .read_data (state_words[7])
  );

  // rotation network at the centre
  pdr_rotator u_rotator (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .hist_words        (hist_words),
    .state_words       (state_words),
    .forward_load      (forward_load),
    .forward_first     (forward_first),
    .forward_pass_start(forward_pass_start),
    .forward_first_pass(forward_first_pass),
    .forward_rotation  (forward_rotation),
    .fwd_valid         (fwd_valid),
    .fwd_pass_start    (fwd_pass_start),
    .fwd_first_pass    (fwd_first_pass),
    .fwd_data          (fwd_data),
    .ret_valid         (ret_valid),
    .ret_data          (ret_data),
    .return_rotation   (return_rotation),
    .bank_write_data   (bank_write_data)
  );

  // tiles
  pdr_tile u_tile0 (
    .clk           (clk),
    .rst_n         (tile_rst_n[0]),
    .fwd_valid     (fwd_valid[0]),
    .fwd_pass_start(fwd_pass_start[0]),
    .fwd_first_pass(fwd_first_pass[0]),
    .fwd_data      (fwd_data[0]),
    .cfg_template  (cfg_template),
    .cfg_background(cfg_background),
    .cfg_penalty   (cfg_penalty),
    .cfg_limit     (cfg_limit),
    .cfg_init_refl (cfg_init_refl),
    .ret_valid     (ret_valid[0]),
    .ret_data      (ret_data[0]),
    .scan_en       (scan_en),
    .scan_in       (2'b00),
    .scan_out      ()
  );

  pdr_tile u_tile1 (
    .clk           (clk),
    .rst_n         (tile_rst_n[1]),
    .fwd_valid     (fwd_valid[1]),
    .fwd_pass_start(fwd_pass_start[1]),
    .fwd_first_pass(fwd_first_pass[1]),
    .fwd_data      (fwd_data[1]),
    .cfg_template  (cfg_template),
    .cfg_background(cfg_background),
    .cfg_penalty   (cfg_penalty),
    .cfg_limit     (cfg_limit),
    .cfg_init_refl (cfg_init_refl),
    .ret_valid     (ret_valid[1]),
    .ret_data      (ret_data[1]),
    .scan_en       (scan_en),
    .scan_in       (2'b00),
    .scan_out      ()
  );

  pdr_tile u_tile2 (
    .clk           (clk),
    .rst_n         (tile_rst_n[2]),
    .fwd_valid     (fwd_valid[2]),
    .fwd_pass_start(fwd_pass_start[2]),
    .fwd_first_pass(fwd_first_pass[2]),
    .fwd_data      (fwd_data[2]),
    .cfg_template  (cfg_template),
    .cfg_background(cfg_background),
    .cfg_penalty   (cfg_penalty),
    .cfg_limit     (cfg_limit),
    .cfg_init_refl (cfg_init_refl),
    .ret_valid     (ret_valid[2]),
    .ret_data      (ret_data[2]),
    .scan_en       (scan_en),
    .scan_in       (2'b00),
    .scan_out      ()
  );

  pdr_tile u_tile3 (
    .clk           (clk),
    .rst_n         (tile_rst_n[3]),
    .fwd_valid     (fwd_valid[3]),
    .fwd_pass_start(fwd_pass_start[3]),
    .fwd_first_pass(fwd_first_pass[3]),
    .fwd_data      (fwd_data[3]),
    .cfg_template  (cfg_template),
    .cfg_background(cfg_background),
    .cfg_penalty   (cfg_penalty),
    .cfg_limit     (cfg_limit),
    .cfg_init_refl (cfg_init_refl),
    .ret_valid     (ret_valid[3]),
    .ret_data      (ret_data[3]),
    .scan_en       (scan_en),
    .scan_in       (2'b00),
    .scan_out      ()
  );

  pdr_tile u_tile4 (
    .clk           (clk),
    .rst_n         (tile_rst_n[4]),
    .fwd_valid     (fwd_valid[4]),
    .fwd_pass_start(fwd_pass_start[4]),
    .fwd_first_pass(fwd_first_pass[4]),
    .fwd_data      (fwd_data[4]),
    .cfg_template  (cfg_template),
    .cfg_background(cfg_background),
    .cfg_penalty   (cfg_penalty),
    .cfg_limit     (cfg_limit),
    .cfg_init_refl (cfg_init_refl),
    .ret_valid     (ret_valid[4]),
    .ret_data      (ret_data[4]),
    .scan_en       (scan_en),
    .scan_in       (2'b00),
    .scan_out      ()
  );

  pdr_tile u_tile5 (
    .clk           (clk),
    .rst_n         (tile_rst_n[5]),
    .fwd_valid     (fwd_valid[5]),
    .fwd_pass_start(fwd_pass_start[5]),
    .fwd_first_pass(fwd_first_pass[5]),
    .fwd_data      (fwd_data[5]),
    .cfg_template  (cfg_template),
    .cfg_background(cfg_background),
    .cfg_penalty   (cfg_penalty),
    .cfg_limit     (cfg_limit),
    .cfg_init_refl (cfg_init_refl),
    .ret_valid     (ret_valid[5]),
    .ret_data      (ret_data[5]),
    .scan_en       (scan_en),
    .scan_in       (2'b00),
    .scan_out      ()
  );

  pdr_tile u_tile6 (
    .clk           (clk),
    .rst_n         (tile_rst_n[6]),
    .fwd_valid     (fwd_valid[6]),
    .fwd_pass_start(fwd_pass_start[6]),
    .fwd_first_pass(fwd_first_pass[6]),
    .fwd_data      (fwd_data[6]),
    .cfg_template  (cfg_template),
    .cfg_background(cfg_background),
    .cfg_penalty   (cfg_penalty),
    .cfg_limit     (cfg_limit),
    .cfg_init_refl (cfg_init_refl),
    .ret_valid     (ret_valid[6]),
    .ret_data      (ret_data[6]),
    .scan_en       (scan_en),
    .scan_in       (2'b00),
    .scan_out      ()
  );

  pdr_tile u_tile7 (
    .clk           (clk),
    .rst_n         (tile_rst_n[7]),
    .fwd_valid     (fwd_valid[7]),
    .fwd_pass_start(fwd_pass_start[7]),
    .fwd_first_pass(fwd_first_pass[7]),
    .fwd_data      (fwd_data[7]),
    .cfg_template  (cfg_template),
    .cfg_background(cfg_background),
    .cfg_penalty   (cfg_penalty),
    .cfg_limit     (cfg_limit),
    .cfg_init_refl (cfg_init_refl),
    .ret_valid     (ret_valid[7]),
    .ret_data      (ret_data[7]),
    .scan_en       (scan_en),
    .scan_in       (2'b00),
    .scan_out      ()
  );

  // result output
  pdr_result_egress #(
    .POINTER_BITS(RESULT_POINTER_BITS)
  ) u_result_egress (
    .clk           (clk),
    .rst_port_n    (port_rst_n),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .state_words   (state_words),
    .readout_valid (readout_valid),
    .readout_bank  (readout_bank),
    .readout_last  (readout_last),
    .readout_credit(readout_credit),
    .patch_done    (patch_done),
    .res_tvalid    (res_tvalid),
    .res_tlast     (res_tlast),
    .res_tdata     (res_tdata),
    .res_tready    (res_tready)
  );

endmodule
