// Routed netlist of the hand-off check's small layout: one flop between an input and an output

module dcmp (core_clk, scan_en, d_in, q_out);
  input core_clk;
  input scan_en;
  input d_in;
  output q_out;
  wire q_n;

  DFFHQNx1_ASAP7_75t_R flop (.CLK(core_clk), .D(d_in), .QN(q_n));
  INVx1_ASAP7_75t_R out_inv (.A(q_n), .Y(q_out));
endmodule
