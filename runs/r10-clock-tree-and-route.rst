r10 to r13: clock trees, routing and the first GDS
==================================================

The flow now runs from the placed design to a routed, filled GDS (``make layout``): clock trees,
repair at SS and FF on estimated and global-route wires, detailed route on 8 threads, an ECO stage on
extracted wires, fillers, final DEF and netlist, the GDS streamed by KLayout, and the routed picture.
Each run below was judged by sign-off's layout checks (slack, clocks, electrical, placement,
routing, macros, grid) on the final DEF.

Clock trees
-----------

Both trees are built from BUFx12f cells with a BUFx16f root, with clock wires estimated on M5. The
SRAM clock pins are taken off their nets before the tree is built and put back after it. The
clock gates stay in the tree and their branches are balanced with the rest. core_clk reaches 4,626
sinks through 259 buffers at 218 to 243 ps (SS), apb_clk 82 sinks at 63 ps. Port budgets are read
again from the built tree before repair.

Macro spacing (r10)
-------------------

Global routing ended with no overflow; the tightest spot (68 um, 6 um, at the mouth of a south lane
channel) asks for 117% of what detailed routing fills with ease, over 1.9% of the die. Detailed
routing left 26 markers, all ``Metal Spacing`` on M1 to M4 between macros that stand back to back:
lane n bank 1 and lane n+1 bank 0 were 0.010 um apart, since each macro was snapped to the site
grid, and the upper return-buffer macros stood 0.032 um over the lower ones. Their obstructions
are wide metal, which needs 0.072 um on M4. From r11 the floorplan keeps 0.08 um (``FP_MACRO_GAP``)
between them, and the route is clean.

SRAM clocks (r11, r12)
----------------------

In r11 each SRAM clock pin was hung on the leaf net of the nearest register that had shared its
clock. Those registers are the pass-through stage flops in the bands beside the macro rows, so five
leaf nets took two to four macro pins each, with wires along the macro edges. Sign-off's clock
checks failed:

- clock-pin slew at TT 126.7 ps (limit 60) on ``u_pt.stage1_be[40]``, 92 of 4,708 pins over, all on
  those five leaf nets;
- port-register skew at SS 57.1 ps (limit 47.2) on ``u_pt.stage1_be[9]``, 18 of 1,972 port registers
  over, the same registers arriving late.

From r12 each SRAM gets a clock buffer of its own (the leaf cell, BUFx12f) beside its clock pins,
fed from the tree net one level above that leaf net, so it sits at the level of the leaf buffers.
Hold buffers fell from 4,409 to 2,642. In r10 a return-buffer macro's write clock arrived at
299 ps (SS, late) against 193 ps at a register that feeds it, and every SRAM input paid for that
difference on top of the macro's 50 ps hold.

Hold margin and ECO stage (r13)
-------------------------------

With a hold margin of 5 ps in the flow, sign-off read 2.5 ps at FF on input-port paths
(``scan_in[10]`` to ``u_rbuf.skid0_data[232]``). Sign-off reads hold about 4 ps worse than the flow's
own extraction. r13 repairs to 10 ps, and adds the ECO stage, which repairs on extracted wires and
routes its changes again (751 hold buffers in three rounds, no router marker left).

========================  ==========  ==========  ==========  ==========
Figure                    r10         r11         r12         r13
========================  ==========  ==========  ==========  ==========
setup slack, SS           +7.3 (1)    +29.4       +45.6       +32.3
hold slack, FF            +5.7 (1)    +7.5        +2.5        +6.2
clock skew                                        31.4 ps     29.2 ps
clock-pin slew, TT                    126.7 ps    35.1 ps     35.5 ps
port-register skew                    57.1 ps     15.0 ps     14.3 ps
router markers            26          0           0           0
hold buffers (2)          4,808       4,409       2,642       3,805
cell area                 3,714 um2   3,684 um2   3,550 um2   3,636 um2
========================  ==========  ==========  ==========  ==========

(1) The flow's own figures on global-route estimates; r10 was not judged by sign-off, and the other
columns are sign-off's. (2) Inserted by the repairs after the tree: on estimates, on global routes
and, in r13, on extracted wires.

Worst paths of r13 (sign-off)
-----------------------------

Setup at SS, functional mode:

- ``u_apb.u_regs.poisoned[9]`` to ``poisoned[31]``: +32.3 ps. A 32-bit counter in the core domain: a
  carry chain of eleven OR3 and OR5 gates (720 ps) after the register's 121 ps clock-to-QN.
- ``u_apb.u_regs.dropped[0]`` to ``dropped[31]``: +33.2 ps, the same structure.
- ``u_in.fill_low_q[3]`` to ``u_hdr.held_offset_q[63]``: +36.8 ps, the header's prefix sum.
- ``u_hdr.lane_offset_q[46]`` to ``g_lane[5].u_lane.command_row_q[1]``: +43.0 ps, the extractor into
  the lane channel.

Hold at FF: ``pt_in_data[261]`` to ``u_pt.g_byte[32].stage1_byte[5]``: +6.2 ps, and other input-port
paths within 2 ps of it. Port inputs have a minimum delay of 0 from the mean clock arrival, so
every one needs about 35 ps of delay at FF against the clock spread and the derates.

What was not checked
--------------------

The runs were judged by the layout checks listed above only. DRC, LVS, power, IR drop, antenna and
the equivalence of the routed netlist were not run. The SRAM timing views are typical only, so paths
through them are estimates at SS and FF.
