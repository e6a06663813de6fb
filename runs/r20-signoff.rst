r20: whole sign-off run on the layout of r19, revised limits
============================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on commit 1c5c03c: the counter RTL (commit 97e3e76),
the hold margin of 16 ps (commit eb9f835) and the hand-off read-back, under the revised locked
limits (cells planned at 34,000, and the goal ``die_area_um2`` at most 17,396.1 um2). It kept every
layout stage of run r19 (inputs unchanged, identical DEF), wrote the hand-off views and read them
back (34 items), ran the bench, the project's own checks with their bad inputs, the reset X check,
equivalence of the placed netlist and the scan flush of the routed netlist, and then the sign-off
command in full, in both modes at SS, TT and FF. Every step passed, and the figures went into
``runs/signoff.csv``.

Verdict
-------

::

    SIGNOFF PASS dcmp: 29 passed; not applicable: frozen, antenna, levels, faults, record

=============  ==========================================================================
Group          Checks and items
=============  ==========================================================================
function       design 14, bench 16 (12 runs), gatesim 24 (12 runs on the synthesised and
               the routed netlist), coverage 3 (lines 99.7%, branches 99.3%), mutants 2
               (30 of 30 and 20 of 20 caught)
logic          size 2 (16,758 cells, 34,000 planned), equiv 6, rtl 6, structure 6,
               crossings 6
timing         corners 11, parasitics 3, slack 36, clocks 16, electrical 13, sdc 21,
               constrained 19, exceptions 3
layout         placement 4, macros 11, grid 7, routing 6, power 4, ir 2
decks          drc 3 (0 violations; 29,749 markers in 14 rules that stock blocks also break
               are not judged), lvs 7
project        lock 2, rebuilt 2 (``views/dcmp.lef``, ``views/dcmp_pins.csv``), goals 5
               (throughput, latency, pass-through both ways, die area 17,396 um2 at most
               17,396)
N/A            frozen, antenna, levels, faults, record (written, not compared)
=============  ==========================================================================

The notes that limit what was judged are those of r17: SRAM paths, power and IR drop are
estimates on typical-only views, the SRAMs are black boxes in DRC and LVS, ASAP7 has no LVS deck,
DRC ran on 39 of the 192 windows, and equivalence held ``scan_en`` at 0.

Worst paths
-----------

Setup, func, SS (ps):

::

    +42.2  u_in.fill_low_q[7] -> u_hdr.held_offset_q[53]    (header prefix sum)
    +42.9  u_in.fill_low_q[7] -> u_hdr.held_offset_q[63]
    +44.7  u_in.fill_low_q[7] -> u_hdr.held_offset_q[61]
    +47.8  u_in.fill_low_q[7] -> u_hdr.lane_type_q[5]

Hold, func, FF (ps):

::

    +14.7  pt_in_data[152] (input) -> u_pt.g_byte[19].stage1_byte[0]
    +15.0  pt_in_data[153] (input) -> u_pt.g_byte[19].stage1_byte[1]
    +15.3  pt_in_data[59] (input)  -> u_pt.g_byte[7].stage1_byte[3]

The worst path of each stage is that of r19 ("runs/r19-counter-paths.rst"): the same layout gave
the same slacks. The counters' worst path is +107.1 ps.

Static IR drop
--------------

VDD 1.80% and VSS 1.95% of 0.70 V, against 1.60% and 1.61% in r17. The worst twelve points of VSS
lie in one row fragment at y = 106.9 um that starts at x = 116.9 um, beside lane 7's second
dictionary macro, where the clock leaf buffer ``clkbuf_leaf_16_core_clk`` sits; most of the worst
500 points lie at the return buffer's east column (x about 150 um, y 40 to 60 um). The
cause of the new peak was not analysed. The chip's share of the 3% per rail falls to 1.20% (VDD)
and 1.05% (VSS).

Before and after
----------------

==========================  =============  =============
Figure                      r17            r20
==========================  =============  =============
setup slack, SS             +31.3 ps       +42.2 ps
hold slack, FF              +12.5 ps       +14.7 ps
worst setup path            counters       header
IR drop VDD / VSS           1.60 / 1.61%   1.80 / 1.95%
power, TT workload          128.0 mW       128.0 mW
cells synthesised           16,871         16,775
cells placed                25,010         25,196
cell area                   3,700.8 um2    3,738.0 um2
wire length                 298,423 um     288,469 um
port skew, core_clk, SS     21.6 ps        15.4 ps
clock pin slew, TT          35 ps          35.5 ps
die area                    17,396.1 um2   17,396.1 um2
==========================  =============  =============
