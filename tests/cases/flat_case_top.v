module trc_top (clk_dbg, clk_aon, data_in, data_out);
  input clk_dbg;
  input clk_aon;
  input data_in;
  output [3:0] data_out;

  wire \u_clocks.u_clock_mux.dbg_n ;
  wire \u_clocks.u_clock_mux.aon_n ;
  wire clk_core;
  wire q_launch;

  INVx2_ASAP7_75t_R \u_clocks.u_clock_mux.u_dbg_inv  (.A(clk_dbg), .Y(\u_clocks.u_clock_mux.dbg_n ));
  INVx2_ASAP7_75t_R \u_clocks.u_clock_mux.u_aon_inv  (.A(clk_aon), .Y(\u_clocks.u_clock_mux.aon_n ));
  NAND2x1_ASAP7_75t_R \u_clocks.u_clock_mux.u_merge_nand  (.A(\u_clocks.u_clock_mux.dbg_n ), .B(\u_clocks.u_clock_mux.aon_n ), .Y(clk_core));
  DFFHQNx1_ASAP7_75t_L launch (.CLK(clk_core), .D(data_in), .QN(q_launch));
  trc_port u_port0 (.clk_dbg(clk_dbg), .clk_aon(clk_aon), .data_in(q_launch), .data_out(data_out[0]));
  trc_port u_port1 (.clk_dbg(clk_dbg), .clk_aon(clk_aon), .data_in(q_launch), .data_out(data_out[1]));
  trc_port u_port2 (.clk_dbg(clk_dbg), .clk_aon(clk_aon), .data_in(q_launch), .data_out(data_out[2]));
  trc_port u_port3 (.clk_dbg(clk_dbg), .clk_aon(clk_aon), .data_in(q_launch), .data_out(data_out[3]));
endmodule
