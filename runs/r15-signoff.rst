r15: whole sign-off run on the layout of r14
==============================================

``make signoff SIGNOFF_FLAGS=--record`` ran on commit 6a77d14, with the layout of run r14 (the M8
and M9 mesh at 10.8 um). It rebuilt nothing of the layout, wrote the hand-off views, ran the bench,
the project's own checks (model, library set, floorplan, utilisation, clocks, release, the bad
inputs of each, reset X check, equivalence of the placed netlist, scan flush of the routed
netlist), and then the sign-off command in full, in both modes at SS, TT and FF. Every step passed.
The figures went into ``runs/signoff.csv``.

Verdict
-------

::

    SIGNOFF PASS dcmp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============  ==========================================================================
Group          Checks and items
=============  ==========================================================================
function       design 14, bench 13, gatesim 18, coverage 3 (lines 99.7%, branches 99.3%),
               mutants 2 (30 of 30 and 20 of 20 caught)
logic          size 2, equiv 6, rtl 6, structure 6, crossings 5 (77 crossings)
timing         corners 11, parasitics 3, slack 36, clocks 16, electrical 13, sdc 21,
               constrained 19, exceptions 3
layout         placement 4, macros 11, grid 7, routing 6 (0 router markers), power 4, ir 2
decks          drc 3 (0 violations; 29,389 markers in 14 rules that stock blocks also break
               are not judged), lvs 7
project        lock 2, goals 4
N/A            frozen (nothing frozen), antenna (ASAP7 has no antenna rules), rebuilt (no
               committed view), levels (no hardened block), faults (none listed), record
               (written, not compared)
=============  ==========================================================================

Notes that the command printed and that limit what was judged: paths through the SRAMs, their power
and the IR drop rest on the kit's typical-only SRAM views and the specification's macro powers, so
they are estimates; the SRAMs are black boxes in DRC and LVS; ASAP7 has no LVS deck, so the GDS's
metal and vias were traced to the cells' pins and no device was extracted; DRC ran on 39 of the
die's 192 windows; equivalence and the RTL comparison held ``scan_en`` at 0 and left the scan
outputs out, and the scan chains are covered by the project's flush test.

Worst paths
-----------

Setup, func, SS (ps):

::

    +56.8  lc_ready (input) -> u_rbuf.u_output_gate.u_cell
    +62.4  mc_last (input) -> mc_ready (output)
    +62.9  u_in.fill_low_q[23] -> u_hdr.lane_type_q[6]
    +65.6  u_in.fill_low_q[23] -> u_hdr.held_type_q[3]

Hold, func, FF (ps):

::

    +8.8   pt_in_data[60] (input) -> u_pt.g_byte[7].stage1_byte[4]
    +9.8   pt_in_data[196] (input) -> u_pt.g_byte[24].stage1_byte[4]
    +12.1  apb_pwdata[14] (input) -> u_apb.u_slave.hold_data[14]

Main figures
------------

=========================  ============  ============
Figure                     r13 (layout)  r15 (whole)
=========================  ============  ============
setup slack, SS            +32.3 ps      +56.8 ps
hold slack, FF             +6.2 ps       +8.8 ps
static drop, VSS           3.08%         1.61%
static drop, VDD           2.86%         1.60%
clock skew                 29.2 ps       49.9 ps
power, TT                  127.85 mW     127.78 mW
utilisation                61.7%         61.5%
=========================  ============  ============

The r13 column comes from the layout checks and a separate power and IR run on that layout. The
clock skew grew with the new placement of r14 (see its record), within every limit that sign-off
holds.
