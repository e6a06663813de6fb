// Synthesised netlist of dcmp cut after its first cells: a bad input of the buffer census
module dcmp(core_clk, scan_en, mc_valid, mc_ready);
  input core_clk;
  input scan_en;
  input mc_valid;
  output mc_ready;
  wire _00001_;
  wire _00002_;
  INVx1_ASAP7_75t_R _10001_ (
    .A(mc_valid),
    .Y(_00001_)
  );
  ICGx1_ASAP7_75t_R \u_in.u_gate_fill_low.u_cell  (
    .GCLK(_00002_),
    .CLK(core_clk),
    .ENA(_00001_),
