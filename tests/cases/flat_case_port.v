module trc_port (clk_dbg, clk_aon, data_in, data_out);
  input clk_dbg;
  input clk_aon;
  input data_in;
  output data_out;

  wire \u_clock_mux.dbg_n ;
  wire \u_clock_mux.aon_n ;
  wire clk_core;
  wire q_first;
  wire d_second;

  INVx2_ASAP7_75t_R \u_clock_mux.u_dbg_inv  (.A(clk_dbg), .Y(\u_clock_mux.dbg_n ));
  INVx2_ASAP7_75t_R \u_clock_mux.u_aon_inv  (.A(clk_aon), .Y(\u_clock_mux.aon_n ));
  NAND2x1_ASAP7_75t_R \u_clock_mux.u_merge_nand  (.A(\u_clock_mux.dbg_n ), .B(\u_clock_mux.aon_n ), .Y(clk_core));
  DFFHQNx1_ASAP7_75t_L first (.CLK(clk_core), .D(data_in), .QN(q_first));
  INVx1_ASAP7_75t_R invert (.A(q_first), .Y(d_second));
  DFFHQNx1_ASAP7_75t_L second (.CLK(clk_core), .D(d_second), .QN(data_out));
endmodule
