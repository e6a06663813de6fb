r47: release run of 1.3, four configurations
============================================

The release run is ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit 9dee6b8, the
release commit of 1.3, made beside the locked files with ``build/`` an empty link to a scratch
folder. It built every stage from the library set and synthesis to GDS with 8 threads, made the
metal ECO on the base, synthesised the patched RTL, wrote the hand-off views from the ECO'd layout
and read them back (36 items passed), ran the bench (12 runs) and the patched bench (26 runs), the
added run on the unpatched RTL (it failed there, as it must), the model's check, the library-set
test, the contract check on test=stale, the floorplan, utilisation, clock and release-compliance
checks, the bad input of every own check, the reset X check of the RTL and of the patched RTL,
equivalence of the placed and final netlists, the per-layer comparison's and the GDS guard's bad
inputs, the scan flush of the base's and the ECO's routed netlists, and then ``signoff run ...
--release`` on ``signoff/dcmp.toml``, ``signoff/dcmp_fast.toml``, ``signoff/dcmp_eco.toml`` and
``signoff/dcmp_eco_fast.toml``, each whole, in turn. It took 59.8 minutes, while ``make ci`` ran through
``.ci/run`` on other clean clones with an empty HOME: on the release commit it failed at
``test-census`` (its case for the spare cells read a routed layout, which ``make ci`` does not
build; the case moved to ``make signoff`` in commit 0201f1c), and on 0201f1c it passed in 27.9
minutes.

The layouts are those of r45 and r46: the synthesised netlists (of the RTL and of the patched RTL),
the base's final netlist and routed DEF, and the ECO's routed DEF are equal, byte for byte, to those
built in the working folder for r45's run, and the committed views (LEF abstract, pin order)
matched the built ones in all four configurations.

Verdicts
--------

::

    SIGNOFF PASS dcmp: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS dcmp_fast: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS dcmp_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS dcmp_eco_fast: 31 passed; not applicable: antenna, levels, faults

=============  ==========================================================================
Group          Checks and items (the ECO configurations' where they differ)
=============  ==========================================================================
function       design 14, bench 16 (12 runs; the ECO's on the patched RTL), gatesim 24,
               coverage 3 (lines 98.4%, branches 97.6%), mutants 2 (30 of 30 and 19 of
               20 caught; at a release the design's own bench alone counts, so the ECO's
               extra bench test=apbheld is not counted)
logic          size 2, equiv 6, rtl 6 (the ECO's against the patched RTL and its
               synthesis), structure 6, crossings 6
timing         corners 11, parasitics 3, slack 36, clocks 16, electrical 13, sdc 21,
               constrained 19, exceptions 3
layout         placement 4, macros 11, grid 7, routing 6, power 4, ir 2
decks          drc 3, lvs 7
project        lock (the limits and ``tb/`` compared with the locked files), rebuilt 2,
               goals 5 (ECO: 9, its own goals of no cell added, removed, moved or resized
               among them), record 20 (every main figure within 2% of r45's in
               ``runs/signoff.csv``, under each configuration's name)
frozen         ECO only: 17 items (start the base's DEF; ports, pins, pin order, outline,
               clock tree, base layers; V4, M5 to M9 and V5 to V9 unchanged)
N/A            frozen in the base (nothing frozen), antenna (the kit has no antenna
               rules), levels (no hardened block), faults (no planted fault is listed)
=============  ==========================================================================

The mutant that survived in the control draw is the counter's (``full[2]`` inverted in the
DICT_WORDS counter's top-byte step), which no bench run reaches; ``make test-counter`` fails on it
in this run too. The notes that limit what was judged are those of r45: SRAM paths, power and IR
drop are estimates on typical-only views, the SRAMs are black boxes in DRC and LVS, ASAP7 has no
device-level LVS deck, DRC ran on the command's sample of 39 of the 192 windows, and equivalence
held ``scan_en`` at 0. The release-compliance report (``make check-release``) reads the base's
netlists, GDS and DEF; the ECO's differ from them in metal only (r46).

Figures
-------

``flow/scripts/signoff_figures.py`` on this run's reports gives r45's and r46's figures again:

================================  =====================  =====================
Figure (r45/r46 = r47)            1.15 GHz (869 ps)      1.06 GHz (943 ps)
================================  =====================  =====================
setup slack, SS                   +18.3 ps               +92.3 ps
setup slack into a register, SS   +27.1 ps               +101.1 ps
hold slack, FF                    +7.3 ps                +7.3 ps
mc_last to mc_ready, SS / FF      +18.3 / +18.7 ps       +92.3 / +18.7 ps
IR drop VDD / VSS                 1.73 / 1.75%           1.60 / 1.62%
power, TT workload                140.3 mW               129.4 mW
cells synthesised                 16,598                 the same
cells placed                      24,919 (594 spare)     the same
cell area                         3,746.0 um2            the same
wire length (ECO'd layout)        323,638 um             the same
die area                          17,396.1 um2           the same
throughput, lines/kcycle          500                    500
latency, worst of all runs        8 cycles               8 cycles
pass-through latency              2 cycles               2 cycles
================================  =====================  =====================
