r17: whole sign-off run on the layout of r16
============================================

``make signoff SIGNOFF_FLAGS=--record`` ran on commit 3e968f7, the RTL with the core reset hold
(commit a15db08) laid out on the outline fixed at RTL freeze. It kept every layout stage of run
r16 (inputs unchanged), wrote the hand-off views, ran the bench, the project's own checks (model,
library set, contract check on test=stale, floorplan, utilisation, clocks, release, the bad inputs
of each, reset X check, equivalence of the placed netlist, scan flush of the routed netlist), and
then the sign-off command in full, in both modes at SS, TT and FF. Every step passed. The figures
went into ``runs/signoff.csv``.

An earlier run of the same layout on commit 993327f failed one item, ``design`` bench/runs: the
bench had 13 runs and may have 12. The mid-line core reset was folded into test=reset, and this
run followed.

Verdict
-------

::

    SIGNOFF PASS dcmp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============  ==========================================================================
Group          Checks and items
=============  ==========================================================================
function       design 14, bench 17 (12 runs), gatesim 26, coverage 3 (lines 99.7%,
               branches 99.3%), mutants 2 (30 of 30 and 20 of 20 caught)
logic          size 2, equiv 6, rtl 6, structure 6, crossings 6
timing         corners 11, parasitics 3, slack 36, clocks 16, electrical 13, sdc 21,
               constrained 19, exceptions 3
layout         placement 4, macros 11, grid 7, routing 6, power 4, ir 2
decks          drc 3 (0 violations; 30,096 markers in 14 rules that stock blocks also break
               are not judged), lvs 7
project        lock 2, goals 4
N/A            frozen, antenna, rebuilt, levels, faults, record (as in r15)
=============  ==========================================================================

The notes that limit what was judged are those of r15: SRAM paths, power and IR drop are
estimates on typical-only views, the SRAMs are black boxes in DRC and LVS, ASAP7 has no LVS deck,
DRC ran on 39 of the 192 windows, and equivalence held ``scan_en`` at 0.

Worst paths
-----------

Setup, func, SS (ps):

::

    +31.3  u_apb.u_regs.raw_lines[0] -> u_apb.u_regs.raw_lines[30]
    +32.6  u_apb.u_regs.dropped[0] -> u_apb.u_regs.dropped[31]
    +34.7  u_apb.u_regs.lines[1] -> u_apb.u_regs.lines[31]
    +57.4  mc_last (input) -> mc_ready (output)

Hold, func, FF (ps):

::

    +12.5  u_pt.stage2_be[42] -> u_pt.g_byte[42].stage2_byte[5] (scan input)
    +12.9  apb_pwdata[31] (input) -> u_apb.u_slave.hold_data[31]

The 32-bit counters now lead. Their increment is a carry chain of about 20 gates (770 ps at SS),
and synthesis built them with the reset folded into the data logic; r15 led with the output gate at
+56.8 ps, and the counters had +81 ps at the flow's ECO stage of r14. The two new reset crossings
have 636 and 700 ps of their 943 ps bound.

Before and after
----------------

==========================  =============  =============
Figure                      r15            r17
==========================  =============  =============
setup slack, SS             +56.8 ps       +31.3 ps
hold slack, FF              +8.8 ps        +12.5 ps
IR drop VDD / VSS           1.60 / 1.61%   1.60 / 1.61%
power, TT workload          127.8 mW       128.0 mW
cells synthesised           16,690         16,871
cells placed                24,261         25,010
port skew, core_clk, SS     23.7 ps        21.6 ps
clock pin slew, TT          35 ps          35 ps
bench runs                  9              12
==========================  =============  =============
