`timescale 1ns / 1ps

module pdr_xprop_monitor;

  localparam int OUTPUTS = 13;
  localparam int CORE_CYCLES = 64;
  localparam int FABRIC_CYCLES = 16;

  string names [OUTPUTS] = '{
    "hist_tready", "res_tvalid", "res_tlast", "ahb_hreadyout", "ahb_hresp",
    "u_tile0.ret_valid", "u_tile1.ret_valid", "u_tile2.ret_valid", "u_tile3.ret_valid",
    "u_tile4.ret_valid", "u_tile5.ret_valid", "u_tile6.ret_valid", "u_tile7.ret_valid"
  };
  wire [OUTPUTS-1:0] outputs = {
    pdr_tb.dut.u_tile7.ret_valid, pdr_tb.dut.u_tile6.ret_valid, pdr_tb.dut.u_tile5.ret_valid,
    pdr_tb.dut.u_tile4.ret_valid, pdr_tb.dut.u_tile3.ret_valid, pdr_tb.dut.u_tile2.ret_valid,
    pdr_tb.dut.u_tile1.ret_valid, pdr_tb.dut.u_tile0.ret_valid,
    pdr_tb.dut.ahb_hresp, pdr_tb.dut.ahb_hreadyout, pdr_tb.dut.res_tlast, pdr_tb.dut.res_tvalid,
    pdr_tb.dut.hist_tready
  };
  int unknown [OUTPUTS];
  real first_unknown [OUTPUTS];
  int samples = 0;

  task automatic sample();
    samples = samples + 1;
    for (int index = 0; index < OUTPUTS; index++) begin
      if ($isunknown(outputs[index])) begin
        if (unknown[index] == 0) begin
          first_unknown[index] = $realtime;
        end
        unknown[index] = unknown[index] + 1;
      end
    end
  endtask

  // the bench's own reset sequence runs; sampling starts at the first
  // falling edge of each clock once both resets have ended
  initial begin
    wait (pdr_tb.rst_n === 1'b0);
    wait (pdr_tb.rst_n === 1'b1 && pdr_tb.ahb_hresetn === 1'b1);
    $display("xprop: both resets ended at %0.3f ns", $realtime);
    fork
      repeat (CORE_CYCLES) begin
        @(negedge pdr_tb.clk);
        sample();
      end
      repeat (FABRIC_CYCLES) begin
        @(negedge pdr_tb.ahb_hclk);
        sample();
      end
    join
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] == 0) begin
        $display("PASS pdr_top xprop %s known in all %0d samples after reset", names[index], samples);
      end else begin
        $display("FAIL pdr_top xprop %s unknown in %0d of %0d samples after reset, first at %0.3f ns",
                 names[index], unknown[index], samples, first_unknown[index]);
      end
    end
    $display("xprop: done");
    $finish;
  end

endmodule
