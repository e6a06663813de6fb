// Bad input of the release check: a netlist that still holds the withdrawn memory

module dcmp (core_clk);
  input core_clk;

  fakeram7_256x32 \g_lane[0].u_lane.u_bank0.u_ram  (.clk(core_clk));
  fakeram7_256x32 \g_lane[0].u_lane.u_bank1.u_ram  (.clk(core_clk));
  fakeram_256x64 \g_lane[1].u_lane.u_ram  (.clk(core_clk));
endmodule
