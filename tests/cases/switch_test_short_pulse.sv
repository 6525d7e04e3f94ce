// Short pulse at the port 3 clock mux during the switch test.
`timescale 1ns/1ps

module switch_test_short_pulse;

  // Cuts one clk_dbg high phase of the merged clock into 150 ps high, 200 ps
  // low and 150 ps high, as a gate that opens or closes mid-phase would.
  initial begin
    wait (trc_tb.powered && trc_tb.link_rate_low === 1'b0);
    #200;
    @(posedge trc_tb.dut.u_port3.u_clock_mux.merged_clk);
    #0.15;
    force trc_tb.dut.u_port3.u_clock_mux.merged_clk = 1'b0;
    #0.2;
    release trc_tb.dut.u_port3.u_clock_mux.merged_clk;
  end

endmodule

bind trc_tb switch_test_short_pulse u_short_pulse ();
