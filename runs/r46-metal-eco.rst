r46: the metal-only ECO of review row SP-8 on the base layout r45
==================================================================

``make metal-eco`` (eco/layout.mk; method in eco/layout.rst) on the base layout r45, the database
and DEF that ``signoff/dcmp.toml`` judges (``build/flow/final.odb`` and ``final.def``, after the
routed hold repair and the fill), wrote the ECO'd layout into ``build/metal-eco/`` in 47 to 53 s on 8
threads. Its configurations ``signoff/dcmp_eco.toml`` (943 ps) and ``signoff/dcmp_eco_fast.toml``
(869 ps) judge it against the patched RTL and bench (``make eco-src``) and the patched RTL's
synthesis (``make eco-synth``, 17,041 cells), with a [frozen] table on the base's DEF.

The change
----------

From the APB corner's cluster ``spare_0`` (2.8 um from the APB slave's registers), found by query:

==================  =====================================================================
Spare cell          Function in the change
==================  =====================================================================
spare_0_dff0        ``setup_seen``: D from ``seen_d`` (was the tie net); QN = ~setup_seen
spare_0_g6_AND2x2   ``bad = apb_penable & ~setup_seen``
spare_0_g4_NAND2x1  ``nt = ~(apb_psel & ~busy)``, busy's QN net ``_04670_``
spare_0_g5_NOR2x1   ``seen_d = ~(nt | bad)`` = psel & ~busy & (~penable | setup_seen)
spare_0_g7_OR2x2    the decode's apb_paddr[0] input becomes ``paddr0 | bad``: the address reads
                    unaligned, so ``mapped`` is false, exactly when the access is late
==================  =====================================================================

Pins reconnected (14; ``build/metal-eco/reconnect.txt``)::

    spare_0_dff0 D            spare_0_low -> seen_d
    spare_0_g6_AND2x2 A, B    spare_0_low -> net13 (apb_penable), spare_0_dff0_scan (QN)
    spare_0_g6_AND2x2 Y       (open) -> bad
    spare_0_g4_NAND2x1 A, B   spare_0_low -> net14 (apb_psel), _04670_ (busy's QN)
    spare_0_g4_NAND2x1 Y      (open) -> nt
    spare_0_g5_NOR2x1 A, B    spare_0_low -> nt, bad
    spare_0_g5_NOR2x1 Y       (open) -> seen_d
    spare_0_g7_OR2x2 A, B     spare_0_low -> net1 (apb_paddr[0]), bad
    spare_0_g7_OR2x2 Y        (open) -> paddr0_q
    _17889_ A                 net1 -> paddr0_q (the decode's one load of apb_paddr[0])

Nets changed and rerouted (10): the new ``seen_d``, ``bad``, ``nt``, ``paddr0_q``; the cluster's
tie net ``spare_0_low``; ``net13``, ``net14``, ``net1`` (the tree nets of apb_penable, apb_psel and
apb_paddr[0]); ``_04670_`` (busy's QN); ``spare_0_dff0_scan`` (the spare flop's QN). They were
routed on M2 to M4 with every other net held as special wiring; the finish found 0 rule violations,
0 shorts, 0 wiring faults and 0 antenna violations over the whole die. No cell was added, removed,
moved or resized.

Layers against the base
-----------------------

``eco/compare_layers.py`` on the two DEFs (``build/metal-eco/layers.txt``): components 224,931 in
both, none added, removed, moved or resized, no special net, pin or fill changed.

=====  =========  =========  =====  =======  ====  =========
Layer  Base       ECO        Added  Removed  Nets  State
=====  =========  =========  =====  =======  ====  =========
M1     85,170     85,175     30     25       10    changed
M2     299,002    299,047    126    81       10    changed
M3     251,413    251,485    112    40       10    changed
M4     128,100    128,131    39     8        8     changed
M5-M9                        0      0        0     same
V1     82,751     82,756     30     25       10    changed
V2     110,973    111,000    46     19       10    changed
V3     47,742     47,763     26     5        8     changed
V4-V9                        0      0        0     same
=====  =========  =========  =====  =======  ====  =========

The masks that a respin of this change needs: M1 (the V1 landings on the cells' pins), M2, M3, M4,
V1, V2 and V3; V4 to V9 and M5 to M9 are unchanged, as the [frozen] table of both ECO
configurations holds them.

Clock arrivals at the sinks
---------------------------

``eco/clock_sinks.tcl`` on each layout with its own sign-off parasitics (the runs of
``signoff/dcmp.toml`` and ``signoff/dcmp_eco.toml`` below), every sink of both clocks: the 4,856
core_clk sinks arrive exactly as on the base at SS and FF; the 84 apb_clk sinks arrive up to
0.16 ps later at FF and 0.29 ps at SS (spare_0_dff0 and the slave's read-data registers beside the
new wires), no sink moved or added.

Sign-off
--------

In the whole run r45 (``runs/r45-base.rst``), after the base's two configurations::

    SIGNOFF PASS dcmp_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS dcmp_eco_fast: 30 passed; not applicable: antenna, levels, faults, record

The frozen check passed its 17 items in both (start the base's DEF; ports, pins, pin order,
outline, clock tree and base layers kept; V4, M5 to M9 and V5 to V9 unchanged), and the own goals
(no cell added, removed, moved or resized) held. Equivalence of the ECO's netlist with the patched
RTL's synthesis (17,041 cells) and with the patched RTL passed (6 of 6 items each); the bench ran
the twelve locked runs on the patched RTL, and coverage and mutants counted the extra bench
test=apbheld. ``make eco-bench`` passed 26 of 26 runs (13 at each period), and ``make
eco-bench-base`` saw test=apbheld fail on the unpatched RTL (two words written, no pslverr).

===============================================  =================  =================
Figure (``flow/scripts/signoff_figures.py``)     base r45           ECO r46
===============================================  =================  =================
worst setup slack at SS, 869 ps / 943 ps         +18.3 / +92.3 ps   +18.3 / +92.3 ps
worst setup slack into a register, 869 / 943 ps  +27.1 / +101.1 ps  +27.1 / +101.1 ps
worst hold slack at FF                           +7.3 ps            +7.3 ps
mc_last to mc_ready, setup 869 ps / hold FF      +18.3 / +18.7 ps   +18.3 / +18.7 ps
power, TT, 869 ps / 943 ps                       140.3 / 129.4 mW   140.3 / 129.4 mW
wire length                                      323,567 um         323,638 um
===============================================  =================  =================
