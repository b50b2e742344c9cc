module pdr_sequencer
  import pdr_pkg::*;
#(
  parameter int READOUT_CREDITS = 8
)
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          cfg_configured,
  input  logic [5:0]                    cfg_passes,
  input  logic                          apply_wait,
  output logic                          copy_point,
  output logic                          status_busy,
  input  logic                          patch_loaded,
  output logic                          load_enable,
  output logic [NUM_BANKS-1:0]          hist_read,
  output logic [NUM_BANKS-1:0][7:0]     hist_read_address,
  output logic [NUM_BANKS-1:0]          state_read,
  output logic [NUM_BANKS-1:0]          state_write,
  output logic [NUM_BANKS-1:0][6:0]     state_address,
  output logic                          forward_load,
  output logic                          forward_first,
  output logic                          forward_pass_start,
  output logic                          forward_first_pass,
  output logic [2:0]                    forward_rotation,
  output logic [2:0]                    return_rotation,
  output logic                          readout_valid,
  output logic [2:0]                    readout_bank,
  output logic                          readout_last,
  input  logic                          readout_credit,
  input  logic                          patch_done
);

  // A result reaches the return centre register 5 + TILE_LATENCY + 1 cycles
  // after its read address and stays there for the rest of the slot. Where its
  // write would meet the state read of the slot, it waits one more cycle.
  localparam int RETURN_CYCLES = 5 + TILE_LATENCY + 1;
  localparam int WRITE_DELAY = (RETURN_CYCLES % SLOT_CYCLES == 0) ? RETURN_CYCLES + 1 : RETURN_CYCLES;
  localparam logic [9:0] WRITE_BEGIN = 10'(WRITE_DELAY - 1);
  localparam logic [9:0] LAST_HIST_READ = 10'd1017;
  localparam logic [9:0] LAST_STATE_WRITE = 10'd1016;

  logic                      hist_full_q;
  logic                      hist_busy_q;
  logic                      read_active_q;
  logic [9:0]                read_cycle_q;
  logic [5:0]                read_pass_q;
  logic                      read_last_pass;
  logic                      write_active_q;
  logic [9:0]                write_cycle_q;
  logic [5:0]                write_pass_q;
  logic                      write_last_pass;
  logic                      readout_active_q;
  logic [9:0]                readout_pixel_q;
  logic [3:0]                credits_q;
  logic                      readout_issue;
  logic                      readout_end;
  logic                      unsent_q;
  logic                      idle;
  logic                      ready_to_start;
  logic                      start;
  logic                      write_begin;
  logic                      readout_begin;
  logic [1:0]                read_line;
  logic [4:0]                read_position;
  logic                      read_hist;
  logic                      read_state;
  logic [1:0]                write_line;
  logic [4:0]                write_position;
  logic                      write_state;
  logic [6:0]                readout_address;
  logic [2:0]                readout_target;
  logic [NUM_BANKS-1:0][6:0] read_word;
  logic [NUM_BANKS-1:0][6:0] write_word;
  logic [3:0]                forward_control_d0;
  logic [3:0]                forward_control_d1;
  logic [3:0]                forward_control_d2;
  logic [3:0]                forward_control_d3;
  logic [2:0]                forward_rotation_d0;
  logic [2:0]                forward_rotation_d1;
  logic [2:0]                forward_rotation_d2;

  // patch phases
  assign read_last_pass = read_pass_q == cfg_passes - 6'd1;
  assign write_last_pass = write_pass_q == cfg_passes - 6'd1;
  // a read-out ends when its last beat has left the port, not at its last
  // bank read: both the idle state and the next first pass wait for it
  assign idle = !hist_full_q & !read_active_q & !write_active_q & !readout_active_q & !unsent_q;
  assign ready_to_start = cfg_configured & hist_full_q & !read_active_q & !write_active_q & !readout_active_q & !unsent_q;
  assign copy_point = idle | ready_to_start;
  assign start = ready_to_start & !apply_wait;
  assign status_busy = !idle;
  assign load_enable = !hist_full_q & !hist_busy_q;

  assign write_begin = read_active_q & (read_pass_q == 6'd0) & (read_cycle_q == WRITE_BEGIN);
  assign readout_begin = write_active_q & write_last_pass & (write_cycle_q == LAST_STATE_WRITE);
  assign readout_issue = readout_active_q & (credits_q != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist_full_q <= 1'b0;
    end else if (patch_loaded) begin
      hist_full_q <= 1'b1;
    end else if (start) begin
      hist_full_q <= 1'b0;
    end
  end

  // the next patch may load once the last pass has read its last histogram word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist_busy_q <= 1'b0;
    end else if (start) begin
      hist_busy_q <= 1'b1;
    end else if (read_active_q & read_last_pass & (read_cycle_q == LAST_HIST_READ)) begin
      hist_busy_q <= 1'b0;
    end
  end

  // read side of the passes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active_q <= 1'b0;
    end else if (start) begin
      read_active_q <= 1'b1;
    end else if (read_active_q & (read_cycle_q == 10'd1023)) begin
      read_active_q <= !read_last_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_cycle_q <= 10'd0;
      read_pass_q <= 6'd0;
    end else if (read_active_q) begin
      read_cycle_q <= read_cycle_q + 10'd1;
      if (read_cycle_q == 10'd1023) begin
        read_pass_q <= read_pass_q + 6'd1;
      end
    end
  end

  // write side, WRITE_DELAY cycles behind the read side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_active_q <= 1'b0;
    end else if (write_begin) begin
      write_active_q <= 1'b1;
    end else if (write_active_q & (write_cycle_q == 10'd1023)) begin
      write_active_q <= !write_last_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (write_begin) begin
      write_cycle_q <= 10'd0;
      write_pass_q <= 6'd0;
    end else if (write_active_q) begin
      write_cycle_q <= write_cycle_q + 10'd1;
      if (write_cycle_q == 10'd1023) begin
        write_pass_q <= write_pass_q + 6'd1;
      end
    end
  end

  // read-out in raster order, one read per free skid buffer entry
  assign readout_end = readout_issue & (readout_pixel_q == 10'd1023);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_active_q <= 1'b0;
    end else if (readout_begin) begin
      readout_active_q <= 1'b1;
    end else if (readout_end) begin
      readout_active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (readout_begin) begin
      readout_pixel_q <= 10'd0;
    end else if (readout_issue) begin
      readout_pixel_q <= readout_pixel_q + 10'd1;
    end
  end

  // the last results may still wait in the egress after the last read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unsent_q <= 1'b0;
    end else if (readout_end) begin
      unsent_q <= 1'b1;
    end else if (patch_done) begin
      unsent_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= 4'(READOUT_CREDITS);
    end else begin
      credits_q <= credits_q - {3'd0, readout_issue} + {3'd0, readout_credit};
    end
  end

  // slot position: line index and position along the line
  assign read_line = read_cycle_q[9:8];
  assign read_position = read_cycle_q[7:3];
  assign read_hist = read_active_q & (read_cycle_q[2:1] == 2'd0);
  assign read_state = read_active_q & (read_cycle_q[2:0] == 3'd0);
  assign write_line = write_cycle_q[9:8];
  assign write_position = write_cycle_q[7:3];
  assign write_state = write_active_q & (write_cycle_q[2:0] == 3'd0);
  assign readout_address = readout_pixel_q[9:3];
  assign readout_target = readout_pixel_q[7:5] + readout_pixel_q[2:0];

  // word of bank b: row pass {k, (b - i) mod 8, i div 8}, column pass {i, k}
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      read_word[bank] = read_pass_q[0] ? {read_position, read_line} : {read_line, 3'(bank) - read_position[2:0], read_position[4:3]};
      write_word[bank] = write_pass_q[0] ? {write_position, write_line} : {write_line, 3'(bank) - write_position[2:0], write_position[4:3]};
    end
  end

  // address registers and strobes of every bank; the first pass ignores the
  // state that it would read, so its state reads are left out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist_read <= '0;
      state_read <= '0;
      state_write <= '0;
    end else begin
      hist_read <= {NUM_BANKS{read_hist}};
      state_read <= readout_issue ? (8'd1 << readout_target) : {NUM_BANKS{read_state & (read_pass_q != 6'd0)}};
      state_write <= {NUM_BANKS{write_state}};
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      hist_read_address[bank] <= {read_word[bank], read_cycle_q[0]};
      state_address[bank] <= write_state ? write_word[bank] : readout_active_q ? readout_address : read_word[bank];
    end
    return_rotation <= write_position[2:0];
  end

  // read-out tags, with the address registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_valid <= 1'b0;
    end else begin
      readout_valid <= readout_issue;
    end
  end

  always_ff @(posedge clk) begin
    readout_bank <= readout_target;
    readout_last <= readout_pixel_q == 10'd1023;
  end

  // tile control, delayed from the address registers to the network stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_control_d0 <= 4'd0;
      forward_control_d1 <= 4'd0;
      forward_control_d2 <= 4'd0;
      forward_control_d3 <= 4'd0;
    end else begin
      forward_control_d0 <= {read_hist, read_state, read_state & (read_cycle_q[9:3] == 7'd0), read_pass_q == 6'd0};
      forward_control_d1 <= forward_control_d0;
      forward_control_d2 <= forward_control_d1;
      forward_control_d3 <= forward_control_d2;
    end
  end

  always_ff @(posedge clk) begin
    forward_rotation_d0 <= read_position[2:0];
    forward_rotation_d1 <= forward_rotation_d0;
    forward_rotation_d2 <= forward_rotation_d1;
    forward_rotation <= forward_rotation_d2;
  end

  assign forward_load = forward_control_d3[3];
  assign forward_first = forward_control_d3[2];
  assign forward_pass_start = forward_control_d3[1];
  assign forward_first_pass = forward_control_d3[0];

endmodule
