r29: where release 1.1 stands at 869 ps
========================================

Before any change for the 1.15 GHz grade, sign-off's timing of the 1.1 layout (r26, the layout of
release 1.1) was run under both grades, and the flow was run through placement at 869 ps on the
1.1 RTL. The two grades' constraints come from one source (``flow/constraints/dcmp.sdc``) with the
grade's period as its one variable; the 1.06 GHz entry files give the same constraints as 1.1's.

What was run
------------

- ``signoff run signoff/dcmp_fast.toml --only timing --out build/base/fast -D layout=<r26 layout>``
  and the same with ``signoff/dcmp.toml`` (``--out build/base/slow``): the 1.1 netlist and routed
  DEF, sign-off's own extraction, both modes, SS, TT and FF.
- ``python3 flow/scripts/failing_groups.py build/base/fast/timing`` (every check below 0 at 869 ps)
  and ``... build/base/slow/timing 74 max`` (every setup check below +74 ps at 943 ps).
- ``flow/scripts/path_detail.tcl`` on r26's database with sign-off's SS parasitics and the 869 ps
  constraints: the worst path of each group, gate by gate, with each cell's place.
- ``make place SYN_DIR=build/syn-b869 FLOW_DIR=build/flow-b869`` on the 1.1 RTL with the flow's
  constraints at 869 ps (8 threads).

``path_detail.tcl`` has since been merged with ``hold_compare.tcl`` into
``flow/scripts/path_report.tcl`` (``PR_PATHS=setup``).

The 1.06 GHz grade under the new constraint source
---------------------------------------------------

``SIGNOFF PARTIAL``, slack 36 of 36 items passed: setup at SS +28.1 ps (counter upper increment)
and hold at FF +6.4 ps, as r27 gave on the same layout. The restructured source changes nothing in
this grade.

The 1.15 GHz grade on the 1.1 layout
------------------------------------

``FAIL slack 34 of 36 items passed``: setup at SS -45.9 ps, 54 of 10,590 register endpoints miss
by 1.33 ns in all, and one output (mc_ready, -19.3 ps). Hold, shift mode and the other corners
pass. Every check below 0 at 869 ps, by cause (``failing_groups.py``, excerpt)::

    func SS: 55 of 23033 endpoint checks below +0.0 ps
      check          group                                      count  worst ps  total ps  worst endpoint (from)
      max setup      event counters' upper increment                5     -45.9    -138.7  u_apb.u_regs.u_poisoned.high[23]/D (from u_apb.u_regs.u_poisoned.high[0]/QN)
      max setup      header types (line length check to poison     33     -43.1    -900.9  u_hdr.held_type_q[3]/D (from u_in.fill_low_q[13]/QN)
                     and types)
      max setup      header offsets (prefix sum)                   12     -29.5    -250.1  u_hdr.held_offset_q[62]/D (from u_in.fill_low_q[13]/QN)
      max setup      extractor into the lane registers              4     -24.0     -40.1  g_lane[1].u_lane.bank0_enable_q/D (from u_hdr.lane_offset_q[14]/QN)
      max output setup mc_last to mc_ready                          1     -19.3     -19.3  mc_ready (from mc_last)
    func FF, func TT, shift SS, TT and FF: 0 below +0.0 ps

The set of setup checks below +74 ps at 943 ps is the same 55, in the same five groups with the same
counts (worst +28.1, +30.9, +44.5, +50.0 and +54.7 ps). Clock-gating checks are among the setup
rows (a gate's enable pin is an endpoint); none is below +74 ps. The return buffer's worst setup
stays above +74 ps at 943 ps, so it does not fail at 869 ps.

The worst path of each group, gate by gate
------------------------------------------

Sign-off's parasitics at SS, 869 ps (``path_detail.tcl``; its own timer agrees with sign-off's
slack within 0.8 ps on the register paths, and reads mc_ready differently, below). "Gates" counts the cells after the launching register
or port; "cells" is their delay with the register's clock to output.

===================================  ======  =====  ========  =====  =======  ==========================================
group (worst endpoint)               slack   gates  cells ps  wire   fan-out  what the path is
===================================  ======  =====  ========  =====  =======  ==========================================
counters (poisoned.high[23])         -46.0   19     859       3.6    5        the 24-bit upper increment as a ripple of
                                                                              OR3, NOR2 and AND gates from high[0]
header types (held_type_q[3])        -43.6   24     814       8.0    17       decode of the 2-bit types, four levels of
                                                                              9-bit sums, the length compare, poison, and
                                                                              a 17-load buffer to every type bit; a hold
                                                                              buffer (BUFx2, 25 ps) sits at the end
header offsets (held_offset_q[62])   -30.1   21     801       3.6    5        the same decode and four levels of sums
header poison (ev_poison_q)          -23.6   20     780       6.3    7        the same sums into the length compare
lane enable (g_lane[1] bank0)        -24.3   15     798       4.6    54       offset bit 6 through a 54-load inverter,
                                                                              select decode (AND2, AND3, fan-out 12-16)
                                                                              and an AO/OA tree of the shifter to code
                                                                              bit 5
lane row (g_lane[3] row[3])          -3.5    15     786       11.2   22       the same shifter to a row bit
mc_last to mc_ready                  -55.1   4      100       0.8    2        input buffer 18.7, AOI21 10.9, a hold
                                                                              buffer (BUFx4) 43.6, output buffer 23.6 ps
===================================  ======  =====  ========  =====  =======  ==========================================

No path of these groups touches a macro pin. The wires are short, at most 11.2 ps on a path: each
group's logic sits within about 15 um, and the mc_ready path's four cells sit at the west pins (x 1.2 um, y 58.3
to 59.4 um, the pins at y 58.6 and 59.0 um). The launch clocks are late against the captures: the
fill buffer's registers (behind the gate ``u_in.u_gate_fill_low``, placed at x 24 um, 55 um west
of them) are clocked 243 ps after the edge and the header's registers 204 ps; the lane offset
registers (behind ``u_hdr.u_gate_select``) 226 ps and the lane enable registers 182 ps.

For mc_last to mc_ready this timer reads -55.1 ps where sign-off reads -19.3 ps: sign-off takes the
reference register's common clock path off a path from port to port (36 ps here), and this timer,
the flow's, does not. The path has 869 - 380 - 380 - 28 = 81 ps; its cells take 100 ps, of which
43.6 ps are a hold buffer. Sign-off read +35.8 ps of hold at FF on it with that buffer in.

The flow at 869 ps on the 1.1 RTL, through placement
-----------------------------------------------------

Synthesis (``build/syn-b869``): 16,409 cells, 2,491.0 um2; its estimate misses 869 ps by 30 ps on
mc_last to mc_ready. Placement (``build/flow-b869``, ideal clocks): worst +13.4 ps (mc_last to
mc_ready), header +42.4, lane +29.9, counters +91.9 ps (the increment that synthesis built at 869 ps
was shorter than 1.1's), utilisation 57.5%. The clock tree's late gated branches above are not in
this view.

Groups and what each fix aims at
--------------------------------

1. Event counters' upper increment: a structure whose depth the RTL fixes (each byte steps from
   registered all-ones flags).
2. and 3. Header types and offsets: the first two of the four levels of the prefix sum move ahead
   of the fill register, as beat 0 comes in (the header's types all ride on beat 0).
4. Extractor into the lane registers: no RTL change first; the flow at 869 ps, with the launch
   clocks of the gated registers read on the new tree, decides whether it needs one.
5. mc_last to mc_ready: stays combinational; its cells at the pins stay, and hold repair leaves its
   nets alone in the flow, whose timer reads it without the common clock credit.
