// Unknown credit state in port 2 during the checked window of the four-state run.
`timescale 1ns/1ps

module four_state_forced_x;

  // The X must reach link2_hold through the state register, as a missing
  // reset would.
  initial begin
    #1500;
    force four_state_tb.dut.u_port2.u_credits.state = 2'bxx;
    #4;
    release four_state_tb.dut.u_port2.u_credits.state;
  end

endmodule
