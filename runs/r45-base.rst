r35 to r45: the base layout of release 1.3, with spare cells
=============================================================

Release 1.3 lays out the frozen RTL of release 1.2 again with spare cells designed in, and takes
the review findings of 1.2 at their cause. This record gives the layouts r35 to r44 that judged each
change, and the base layout r45 with its whole sign-off run in both grades. Layouts ran with 8
threads from the synthesis of the RTL of release 1.2 (16,598 cells, unchanged). Figures against
release 1.2 come from r32 and its release run r34 (``runs/r32-signoff.rst``,
``runs/r34-release.rst``). Sign-off figures are at 869 ps unless named; hold is at FF.

Changes and what each gained
----------------------------

=====================================  ==============================================================
Change                                 Finding, and the figure before and after
=====================================  ==============================================================
spare cells                            55 clusters (22 full, 33 small), 594 cells, placed FIXED after
(flow/scripts/spares.tcl)              the first global placement; the farthest functional cell is
                                       14.46 um from a cluster after legalisation, none beyond 15 um
                                       (specification, section Spare cells)
mc_last to mc_ready timed with the     the flow's timer gives no common clock credit on a path from
common clock credit (flow/constraints  port to port; it now times that path on a virtual clock with
/dcmp.sdc, last section)               no latency, the same check term by term. Flow: -28.6 ps setup
                                       and -3.6 ps hold on r32, +18.1 ps and met on r45; sign-off
                                       reads the same path (below). The hold-repair exclusion
                                       PORT_PATHS_KEPT is gone: hold repair treats the path as any
                                       other and puts nothing on it
fill registers' hold delay on their    hold repair put the fill registers' delay on mc_data's port
own branch (flow/scripts/              nets, ahead of the partial sums (12 hold buffers on the way
port_branches.tcl)                     from mc_data[31:0] to the partial sums on r32, two of them on
                                       mc_data[23]'s worst path). Register pins on a trunk net get a
                                       branch buffer, and the trunks are dont_touch around every hold
                                       repair: r45 has 1, on the one trunk that global route left
                                       feeding a register directly (net195), against 12 on r32
routed hold repair on ends that miss   the routed repair, once any end missed the 7 ps margin, also
the margin alone (-hold_missed_only)   padded ends that met it: on r35 two ends at 6.89 ps brought
                                       763 hold buffers; with -hold_missed_only (the ECO stage run
                                       again on r35's routed database) two resized cells met the
                                       margin and no buffer was added. On r32 the end that
                                       set it off was the flow's false miss on mc_ready (747 buffers)
scan chains by clock arrival after     placed in a serpentine before the tree, a chain's hops cross
the tree (flow/scripts/                leaves; after the tree each chain takes its flops in falling
scan_order.tcl)                        order of arrival at FF, in 1 ps bins (hops whose capture is
                                       later than their launch: 2,407 of 4,904, by up to 21.7 ps,
                                       as placed; 2,371 after, all but one by less than 5 ps)
setup repairs aim at 20 ps             the flow's view of mc_data[31:0] into the partial sums moved
(CTS/ROUTE/ECO_SETUP_MARGIN)           between +6.5 and +21 ps from one layout to the next; at
                                       10/5/5 ps sign-off read +10.8 ps (r42), at 20/20/20 ps +18.3 ps
                                       (r44, byte for byte the layout of r45)
=====================================  ==============================================================

Layouts
-------

=====  =============================================================  ==========  ==========
Run    Change                                                         Setup at    Hold at FF
                                                                      869 ps      (ps)
=====  =============================================================  ==========  ==========
r35    spares; port-to-port virtual clock; branches (first form)      +16.5 flow  +7.6 flow
r36    branches by buffer tree; routed repair -hold_missed_only       +10.3       +7.3
r37    setup repair's hold buffers taken off the trunks               +16.9 flow  +7.0 flow
r38    scan chains by arrival after the tree                          +14.6       +8.8
r39    -hold_missed_only in every hold repair (dropped)               +9.5        +4.6
r40    a tie cell of its own for each spare flop                      +14.4 flow  -3.9 flow
r41    tie nets named apart from the tie cells; branches at groute    +14.4 flow  +7.1 flow
r42    scan order moves no repeater shared with logic                 +10.8       +8.8
r43    partial-sum registers one clock buffer later (dropped)         +0.7 flow   +7.1 flow
r44    setup repairs aim at 20 ps                                     +18.3       +7.3
r45    r44 rebuilt from a clean stage folder (equal byte for byte)    see below   see below
=====  =============================================================  ==========  ==========

"flow" marks the flow's own report at the end of the layout; the others are ``signoff run
signoff/dcmp_fast.toml --only timing`` on the layout. What each run found:

- r36 and r38: sign-off's parasitics check failed on the 55 spare tie nets ("no or partial
  parasitics"), though their wires were extracted whole. Sign-off's timer reads no parasitics on
  the loads of a net that has the name of an instance: the tie net took its tie cell's name. A net
  renamed on r40's database, extracted again, gave 0 partially annotated drivers; from r41 on the
  tie nets are ``spare_<k>_low``. r40's tie cell for each flop did not help and was taken back.
- r39: with -hold_missed_only in the clock-tree and global-route repairs as well, 2,862 hold buffers
  (575 fewer) and 993 fewer buffers and inverters in all, but sign-off's hold at FF fell to +4.6 ps,
  below the 6 ps kept for the chip: the padding kept in hand before routing is part of the margin.
- r40: a global-route setup repair had buffered a trunk anew and left a fill register on it without
  a branch; the hold-held trunk kept the repair off it (-3.9 ps in the flow). From r41 the branches
  are made again before the global-route hold repair, and a trunk that still feeds a register is
  left free and named in the log (r45: one, net195, at global route).
- r41: equivalence of the final netlist with the RTL failed (``make equiv`` on final.v): the scan
  order moved the input of a repeater that led to scan_out and fed logic too. Fixed in r42: the
  chain end moves only the port or the port's own output buffer, and a repeater left driving
  nothing is taken out; the final netlist is equivalent from r42 on (``make signoff`` now proves
  final.v as well as placed.v).
- r43: one BUFx4 after each leaf for the 112 partial-sum registers moved their clock 38 ps later at
  SS; the hold repair then padded their short paths from mc_data (a NAND2 and an AND2 at FF), and
  the pads sat on the long paths too: +0.7 ps. Dropped.

Hold buffers by class
---------------------

``make census`` on r45 (3,731 hold buffers) against r32 (4,256):

============================================  =======  =======  ==================================================
Class                                         r32      r45      Cause
============================================  =======  =======  ==================================================
into SRAM pins: dictionary                    328      160
into SRAM pins: return buffer                 699      488
from input ports: mc\_                        894      1,087    grows: each fill register's hold delay is on its
                                                                own branch, not shared on the port net; the
                                                                pre-route repairs over-pad them (mean slack at FF
                                                                of a padded fill register +43.7 ps on r45, +26.7 on
                                                                r32; unpadded they read -10.9 and -13.6 ps)
from input ports: pt_in\_                     1,373    1,515    grows: every one of the 576 stage-1 registers needs
                                                                about 34 ps in both (34.1 and 34.6 ps of pads a
                                                                path on average); r45's repair took smaller steps
                                                                (2.6 against 2.4 buffers a path). Not reduced.
from input ports: scan_in                     22       8
scan stitching                                810      288      the routed repair's in-hand padding gone (302 on
                                                                r32; r36, before the chains were ordered: 707)
                                                                and the chains ordered by arrival (707 -> 288)
register to register, into the header         100      183      grows: the partial-sum registers feed the header's
                                                                last two levels through about two gates. Padded
                                                                before routing on estimates; on the final wires only
                                                                2 of the 688 header ends would miss the margin
                                                                without their pads (r32: 2 as well)
register to register, other                   21       2
ECO (routed repair)                           747      0        see above
============================================  =======  =======  ==================================================

The 1.2 record left two growths unexplained: scan stitching outside the ECO (+196 from r26) and
the header's register paths (+86). Both were pre-route padding: on r32's final wires, 304 of 4,827
scan hops and 2 of 688 header ends would miss the margin without their pads, against 707 and 167
padded. On r45 the chain order brings the scan stitching to 288; the header's padding is not
reduced (pre-route repair with a margin kept in hand, r39).

The census notes that at global route it finds 1,618 hold buffers where the stage log reports
1,606: the setup repair's own hold passes log only part of theirs.

Whole sign-off (r45)
--------------------

``make signoff SIGNOFF_FLAGS=--record`` on commit 3f44704 (the working folder held uncommitted run
records and release notes, which no stage or check reads) rebuilt nothing of the layout (every
stage's inputs unchanged), made the metal ECO r46 on it, and ran the four configurations whole, one
after the other; it wrote the four names into ``runs/signoff.csv``. The base's configurations::

    SIGNOFF PASS dcmp: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS dcmp_fast: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's own checks passed in the same run: equivalence of the placed and the final netlists
with the RTL, the reset X check, the scan flush of the final netlist (16 chains: 14 on core_clk of
at most 346 flops, 2 of 42 on apb_clk, the spare flops among them), the census, the counter check
and each own check on its bad inputs.

==============================================  ==================  ==================  ==================  ==================
Figure (``flow/scripts/signoff_figures.py``,    1.2 at 943 ps       1.2 at 869 ps       r45 at 943 ps       r45 at 869 ps
``make census``)                                (r32)               (r32)
==============================================  ==================  ==================  ==================  ==================
cells synthesised                               16,598              the same            16,598              the same
cells placed (fill and taps aside)              24,771              the same            24,919 (594 spare)  the same
buffers and inverters, spares aside             12,484              the same            12,007 (+154        the same
                                                                                        spare)
hold buffers                                    4,256               the same            3,731               the same
cell area                                       3,701.2 um2         the same            3,746.0 um2         the same
utilisation, cells and macros over the core     61.0%               the same            61.2%               the same
worst setup slack, SS                           +88.3 ps            +14.3 ps            +92.3 ps            +18.3 ps
    its path                                    mc_data[23] into    the same            mc_last to          the same
                                                the partial sums                        mc_ready
worst setup slack into a register, SS           +88.3 ps            +14.3 ps            +101.1 ps           +27.1 ps
mc_last to mc_ready, setup at SS / hold at FF   +88.5 / +20.2 ps    +14.5 / +20.2 ps    +92.3 / +18.7 ps    +18.3 / +18.7 ps
worst hold slack, FF                            +8.9 ps             +8.9 ps             +7.3 ps             +7.3 ps
power, TT workload                              129.0 mW            139.9 mW            129.4 mW            140.3 mW
static IR drop, VDD / VSS                       1.60% / 1.62%       1.73% / 1.76%       1.60% / 1.62%       1.73% / 1.75%
wire length                                     298,682 um          the same            323,567 um          the same
==============================================  ==================  ==================  ==================  ==================

Setup at 869 ps is +18.3 ps, above release 1.2's +14.3 ps. The worst hold at FF is +7.3 ps (a
pass-through input, pt_in_data[461]), at least the 6 ps kept for the chip; 1.6 ps less than r32's,
since the routed repair no longer pads ends that meet the margin. The wire grew by 8%: the spare
cells' tie and scan nets, the fill registers' branches, and the chains taken by arrival. The
layout picture with the spare clusters marked is ``doc/figures/spares.png`` (``make
spare-picture``, from r45's DEF).
