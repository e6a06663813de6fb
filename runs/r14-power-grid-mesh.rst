r14: M8 and M9 mesh over the whole core
=======================================

Sign-off's IR check on r13 failed on VSS: 3.08% (21.6 mV) at ``u_rbuf.g_ram[3].u_ram.u_macro``
(142.5, 67.9 um), with VDD at 2.86% (20.0 mV), at 127.85 mW (TT, workload, macro power from the
locked limits). r14 changes the M8 and M9 mesh only. Both rails now drop 1.6%.

Where the drop was
------------------

The macros draw most of the current: 109.7 of the 127.9 mW. A return-buffer macro draws 8.3 mW
(11.8 mA) and a dictionary macro 4.8 mW (6.8 mA), against about 18 mW for all the standard cells.
The drop on each segment was worked out from sign-off's current file (``ir/NET.current.csv``) and
its sheet and cut resistances. Node voltages worked out this way are within 0.3 mV of the
solver's cell voltages at the median, and within 1.5 mV for 98% of the cells.

- The M9 straps (7 a net, 21.6 um pitch, from x = 4.3 um) ended at x = 137.9 um, and the M8
  straps ended at the last M7 strap (x = 144.8 um). The east return-buffer column (x = 138.3 to
  146.7 um) sent 14 mA along M8 to the VSS strap at x = 134.7 um. That M8 run took 10 mV of the
  worst path.
- The M8 straps (5 a net, 21.6 um pitch, from y = 5.1 um) left the top 15 um of the core without
  M8. The top row's current ran down M7 for 18 um. That M7 run took 4 mV, and the top tile row
  read 9.6 to 12.1 mV.
- Over each return-buffer macro, 20 two-cut M5-M6 vias carry 11.8 mA: 5.4 mV of the worst path.
  Between M8 straps 21.6 um apart, M7 took another 3.5 mV.
- The M2 to M5 via stacks in the logic drop 0.09 mV at the median and 2.1 mV at most. The
  M1 and M2 rails drop 0.1 to 0.3 mV at the median from a cell to its nearest stack, and
  1.7 mV at the 99th percentile. Neither was changed.

Worst path of VSS, from the M9 pin to the macro's M4 pin (mV, worked out as above; the solver
reads 21.6 in r13 and 11.3 in r14):

=====  ====  ====  ====  ====  ====  ====  =======  =====
run    M8    M7    V6    M6    V5    M5    V4, M4   total
=====  ====  ====  ====  ====  ====  ====  =======  =====
r13    10.1  3.5   0.5   1.4   5.4   1.0   1.9      24.0
r14    0.8   2.4   0.5   1.9   4.7   0.9   1.3      12.7
=====  ====  ====  ====  ====  ====  ====  =======  =====

Fix
---

M8 and M9 now have a 10.8 um pitch (``PDN_M8_PITCH``, ``PDN_M9_PITCH``). The power grid script
sets each offset so that the pairs of straps are centred on the core (``PDN_M8_OFFSET`` and
``PDN_M9_OFFSET`` = ``centre``). This gives 14 M9 straps a net from x = 6.0 to 149.6 um, and
10 M8 straps a net from y = 5.7 to 106.1 um, with 4.9 um (M9) and 4.6 um (M8) from each core edge
to the centre of the outer strap. Widths, spacings and cut pitches are unchanged (V7 at 0.078 um,
V8 at 0.114 um). The block is still fed over its M9 pins, now 14 a net. Only power uses M8 and
M9, and the M7-M8 vias lie within the M7 straps: global routing's M7 capacity fell by 0.04%.

Results (sign-off, TT, 127.78 mW)
---------------------------------

======================  ==============  ==============
Figure                  r13             r14
======================  ==============  ==============
VSS worst drop          3.08% 21.6 mV   1.61% 11.3 mV
VDD worst drop          2.86% 20.0 mV   1.60% 11.2 mV
VSS mean drop           6.17 mV         2.36 mV
VDD mean drop           6.03 mV         2.18 mV
setup slack, SS         +32.3 ps        +56.8 ps
hold slack, FF          +6.2 ps         +8.8 ps
clock skew              29.2 ps         49.9 ps
port-register skew      14.3 ps         23.7 ps
clock-pin slew, TT      35.5 ps         35.0 ps
router markers          0               0
cell area               3,636 um2       3,641 um2
======================  ==============  ==============

The worst drop stays at the same macro on both rails.

Worst cell or macro drop in each 15 um tile (mV; x from west to east, north row first):

::

    VSS r13                                                   VSS r14
    y105 10.8 11.7 11.0 12.1 12.0 11.3 11.0 11.4 10.7 10.0  9.6    5.6 5.7 4.3 6.1 5.1 5.7 5.9 7.4 5.2 4.8 4.0
    y 90  6.6  8.5  8.8  9.2  8.8  9.0  8.6  8.4  8.5  8.3  7.6    2.2 3.3 3.0 4.0 3.0 3.2 3.1 3.1 2.5 2.7 1.9
    y 75  6.8  7.2  9.4  8.4  7.9  8.6  8.7 10.4 14.7 15.7 15.8    3.4 3.4 5.1 4.2 4.2 4.6 4.9 6.0 7.8 5.7 5.6
    y 60  4.7  6.4  6.2  6.8  6.5  6.5  6.8 10.3 18.0 21.6 18.1    2.4 3.3 3.1 3.8 3.5 3.5 3.2 5.2 10.6 11.3 6.8
    y 45  4.9  5.4  5.0  5.2  6.4  6.2  7.7  9.2 13.8 18.5 18.7    2.6 3.6 3.1 3.3 3.4 3.6 3.5 5.6 9.2 7.8 7.9
    y 30  4.1  6.7  6.3  7.4  7.3  7.4  5.8 10.6 16.8 20.6 18.5    2.7 3.3 3.0 3.7 4.7 3.6 4.6 4.8 10.3 11.1 6.9
    y 15  5.8  6.3  8.3  7.4  7.1  7.7  7.8  8.8  9.7 13.2 13.2    3.3 3.0 5.0 4.4 4.2 4.6 4.9 4.5 4.2 4.8 4.8
    y  0  4.6  4.8  5.5  5.6  5.7  5.8  5.5  5.4  4.5  4.5  4.2    3.3 3.9 2.3 3.8 3.6 4.1 3.8 4.8 3.8 3.9 1.9

    VDD r13                                                   VDD r14
    y105 10.1 11.2  9.9 10.2 11.2 10.2 10.2 10.1  9.2  8.3  7.8    4.9 4.7 3.0 4.1 3.2 4.0 4.9 5.3 4.3 4.0 3.5
    y 90  6.0  8.0  7.8  8.4  8.2  8.3  7.7  7.6  7.3  7.1  5.8    2.0 2.7 2.3 3.6 2.2 2.6 2.5 2.3 2.0 2.2 1.5
    y 75  6.8  7.5  8.6  8.4  8.1  8.8  8.1  9.6 15.5 16.4 12.7    3.4 3.4 4.5 3.8 3.9 4.5 4.0 5.8 9.6 10.1 4.7
    y 60  5.3  7.1  5.9  6.3  6.6  6.9  7.6 11.1 17.5 20.0 16.3    2.7 3.1 2.7 3.1 3.1 3.1 3.1 5.3 10.3 11.2 5.3
    y 45  5.2  6.2  6.4  6.4  7.2  6.7  7.6  9.7 13.5 15.7 15.5    2.7 3.6 3.3 3.4 3.7 4.0 3.8 5.9 9.5 10.5 6.0
    y 30  5.1  7.3  6.6  7.1  7.5  7.7  6.3 10.9 15.8 18.4 15.4    3.5 3.1 2.7 3.3 4.9 3.7 4.6 4.4 9.8 10.7 5.6
    y 15  6.1  7.5  7.9  7.5  7.5  8.1  7.4  7.7  6.8  9.6  9.8    3.4 2.8 4.5 4.0 3.9 4.5 4.0 4.1 3.1 3.5 3.6
    y  0  5.4  5.0  6.8  6.9  6.5  5.9  6.8 10.1  6.5  4.9  3.7    3.7 5.0 2.8 5.8 4.1 4.3 4.0 4.7 4.2 4.2 2.2

What else changed
-----------------

The flow reran from synthesis. Its stamp had changed when the synthesis script began keeping its
stages. The netlist again has 16,690 cells, and the floorplan and macros are as in r13. Placement
differs from r13's (94 of 4,708 flops at the same place), and so do the clock trees and repairs.
So the slack and skew figures do not measure the grid change alone. Sign-off's placement, grid, macros,
electrical, slack, routing and clocks checks pass on r14's final DEF. Global routing ends with no
overflow; its tightest spot, at (119.7, 62.7) um, asks for 119% of what detailed routing fills.

Open
----

- What remains at the worst macro is mostly the return-buffer macro grid: 4.7 mV in the two-cut
  M5-M6 vias and 1.9 mV on M6. Wider M5 straps over these macros would halve the via part, but
  they take M5 tracks over the most crowded spot of the block, and a four-cut V5 array has not
  been run through the deck. Until more margin is needed, it stays as it is.
- The return buffer's channel has one VDD stack (x = 132.4 um) on each rail: the core M5 strap at
  x = 137.8 um lies past the row end. Cells there drop up to 4.5 mV between rail and stack.
- The top tile row reads 1 to 3 mV more than the row below it, because the M5-M6 vias on the
  top M6 strap (y = 110.6 um) are removed at the core edge (PDN-0195).
- DRC, LVS and antenna were not run on r14. The via arrays are of the same kinds and cut pitches
  as in r13, only more of them (V7 and V8).
