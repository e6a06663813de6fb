r04: full-adder cells barred
============================

In r03 the worst path ran from ``u_in.fill_low_q[2]`` to ``u_hdr.held_offset_q[63]``, the header's
prefix sum. Four FAx1 cells on it took 108, 131, 62 and 40 ps, and the path met by 3.1 ps with ideal
clocks. FAx1 is the only full-adder size, so neither synthesis nor repair could speed it up. FAx1 was
barred in synthesis (tools/synth.tcl) and in layout (LAYOUT_DONT_USE).

=====================  =============  =============
Figure                 r03            r04
=====================  =============  =============
synthesised cells      16,423         16,490
synthesised area       2,490.5 um2    2,505.7 um2
worst setup slack      +3.1 ps        +33.2 ps
header path            +3.1 ps        +33.4 ps
lane path              +93.2 ps       +33.2 ps
routability            3% over        2% over
=====================  =============  =============

Placed worst paths of r04, at SS with 5% OCV, 28 ps uncertainty and ideal clocks:

- header: ``u_in.fill_low_q[18]`` to ``u_hdr.ev_poison_q``, +33.4 ps, 19 cells of the length check.
- lane: ``u_hdr.lane_offset_q[7]`` to ``g_lane[0].u_lane.command_literal_q[11]``, +33.2 ps. The offset
  bit fans out to 46 and 25 loads through two buffers (165 ps), six levels of the shifter follow,
  and the last AO32x1 drives the wire into the lane channel (121 ps).
- APB: a 32-bit counter in the core domain, +40.6 ps.
- mc_last to mc_ready: +56.7 ps.
- dictionary read (macro to half-line register): +465.4 ps.
- return-buffer read: +519.1 ps.

Hold at ideal clocks is +20.8 ps. The clock tree is not built yet, so its skew and the hold buffers
will take some of this margin.
