dcmp plan: floorplan and clocking
=================================

dcmp is laid out flat as one level with 20 macros: 16 fakeram7_256x32 in two rows of eight for the
dictionary lanes, and 4 fakeregfile_64x64 for the return buffer. This sheet shows you how the
outline follows from the synthesised cell area and the targets of "dcmp: read-path dictionary word
decompressor", section "Targets", and how the macro rows, pins, power grid, clocks, resets, clock
gates and scan chains are planned. The function and the pipeline stages are those of the same
specification. The layout figures below come from the placement runs r05 to r09, which place one
netlist with the same macro positions (the trial r07 aside). Those slacks are placement figures with
ideal clocks. You find the routed results of runs r10 to r14 and the sign-off run r15 in section
Routed layout.

Outline
-------

The core area is the synthesised cell area plus the macro area, divided by the starting utilization
of 54%. The core is a 1.4:1 rectangle with north and south as the long edges (the specification,
section "Targets"), its height on the 0.27 um row pitch and its width on the 0.054 um site.

======================  ==================  ====================================
Figure                  Value               Source
======================  ==================  ====================================
cell area               2,531.0 um2         synthesis of r05
macro area              6,554.2 um2         LEF sizes, 16 x 8.36 x 42.0 and
                                            4 x 8.36 x 28.0 um
core area               16,823.2 um2        at 54.0%
core                    153.468 x 109.620   width x height, 1.4:1
die                     155.628 x 111.780   1.08 um margin on every side
placed utilization      57.8%               r09, 3,167.6 um2 of placed cells
======================  ==================  ====================================

The first synthesis (r01, 2,490.5 um2) gave a core of 153.2 x 109.4 um. The outline is fixed at RTL
freeze.

Vertical stack
--------------

From south to north the core holds a band for the second pass-through stage, the south dictionary
row, a centre band for the extractor, the north dictionary row and a band for the first pass-through
stage. The macros sit on a 2.16 um grid where rows and M4 tracks meet, which makes the bands
slightly wider than their 3 um minimum.

================  ===========  ===========  ==============================================
Band              Minimum      r09          Holds
================  ===========  ===========  ==============================================
north band        3.0 um       3.90 um      pass-through stage 1 (640 cells in a region)
north row         42.0 um      42.00 um     lanes 0-3, eight fakeram7_256x32
centre band       15.0 um      18.48 um     fill buffer and header (west), extractor
south row         42.0 um      42.00 um     lanes 4-7, eight fakeram7_256x32
south band        3.0 um       3.24 um      pass-through stage 2 (640 cells in a region)
total             105.0 um     109.62 um    core height
================  ===========  ===========  ==============================================

The plan as it stood before the first synthesis had a 24 um centre band, and that band did not
fit. With it the stack is 114 um against a core of 109.62 um, and the floorplan stops with an error
(review row DR-10, shown in r01). The centre band was therefore sized from the cells it holds. A
synthesis with the units kept apart (r01) gave the extractor 770 um2 and the header 323 um2, which
need 15 um at 70% density over the 107 um length of the dictionary rows. The minimum is therefore 15
um, and the utilization stays at 54%. If you give the floorplan script a core lower than the stack,
it fails.

Macro arrangement
-----------------

Each lane's two banks face each other across a 10 um channel that holds the lane's command
registers, bank multiplexer and merge (DR-9). Bank 0 is mirrored (MY) so that its pins face east,
and bank 1 (R0) has its pins west. Adjacent lanes stand back to back. The return buffer stands in
two columns of two that face each other across a 10 um channel holding its write and read registers
(DR-11). The free width is split 0.4 west, 0.2 between the rows and the return buffer, and 0.4 east
(r07 tried 0.3, 0.4, 0.3 and lost 47 ps on the lane path).

::

   y (um)
   110.7 +----------------------------------------------------------------------------+
         |           north band: pass-through stage 1 under the pt_in pins            |
   106.8 |     +------------------------------------------+                           |
         |     | L0b0 ch L0b1 | L1 | L2 | L3b0 ch L3b1    |                           |
    82.0 |     |                                          |   +-----+  ch  +-----+    |
         | mc_ |           north row, lanes 0-3           |   | RB1 |      | RB3 | lc_|
    64.8 |     +------------------------------------------+   |     |      |     |apb_|
    54.0 |       centre band: fill buffer, header,            +-----+      +-----+scan|
         |       extract register, extractor                  | RB0 |      | RB2 |    |
    46.3 |     +------------------------------------------+   |     |      |     |    |
    25.9 |     |           south row, lanes 4-7           |   +-----+      +-----+    |
         |     | L4b0 ch L4b1 | L5 | L6 | L7b0 ch L7b1    |                           |
     4.3 |     +------------------------------------------+                           |
         |           south band: pass-through stage 2 over the pt_out pins            |
     1.1 +----------------------------------------------------------------------------+

The drawing shows the floorplan of r09, not to scale. L0b0 is bank 0 of lane 0, ch a channel and RB
a return-buffer macro.

=====================  ============================  ============================================
Macros                 Lower-left corners (um)       Orientation
=====================  ============================  ============================================
lanes 0-3, bank 0      x 9.072, 35.802, 62.532,      MY, y 64.800
                       89.262
lanes 0-3, bank 1      x 27.432, 54.162, 80.892,     R0, y 64.800
                       107.622
lanes 4-7              as lanes 0-3                  y 4.320
return buffer 0, 1     x 119.934, y 25.920, 53.952   MY
return buffer 2, 3     x 138.294, y 25.920, 53.952   R0
=====================  ============================  ============================================

The placement regions hold the 576 flops and 64 clock gates of each pass-through stage in its band
(r08), so the centre band keeps its room for the extractor. The channels carry no density limit,
because a 60% limit emptied them and moved the lanes' registers away from their macros (r02, -97.5
ps, against +3.1 ps without it in r03).

Pin plan
--------

Pins lie on the edge of their neighbour (the specification, section "Targets"). The
memory-controller pins (``mc_``) and ``core_clk`` and ``core_rst_n`` are on the west edge, with
``mc_last`` beside ``mc_ready`` at the middle. The link-controller pins (``lc_``), APB pins
(``apb_``) and scan pins are on the east edge, scan to the south, APB to the north. These pins are
on M4. The pass-through pins are on M5, ``pt_in_`` on the north edge and ``pt_out_`` on the south
edge, byte 0 at the west end. Each pair of input and output pins shares one x, on M5 tracks clear of
the power straps, so that the bus crosses the block straight over the macros, which block only M1 to
M4. You find the exact order in "dcmp integration notes", section "Pin order".

Power grid
----------

The grid carries VDD and VSS on M1, M2 and M5 to M9, and the block's supply pins are on M9. Signals
use M2 to M7, inside the M1 to M7 that the specification allows them (section "Targets").

===============  ===================  ==========  ==========  ========  ========
Layer            Use                  Width       Spacing     Pitch     Offset
===============  ===================  ==========  ==========  ========  ========
M1, M2           followpin rails      0.018 um                0.27 um
M5               straps               0.120 um    0.072 um    5.4 um    1.5 um
M5 over macros   straps on M4 pins    0.120 um    0.072 um    2.16 um   0.5 um
M6               straps               0.288 um    0.096 um    5.4 um    1.5 um
M7               straps               0.544 um    0.160 um    10.8 um   3.0 um
M8               mesh                 1.6 um      1.6 um      10.8 um   centred
M9               mesh and pins        1.6 um      1.6 um      10.8 um   centred
===============  ===================  ==========  ==========  ========  ========

The M5 straps over the macros cross each macro's M4 supply pins at least three times. Up to run r13
the M8 and M9 mesh had a 21.6 um pitch from a 4 um offset, which left the east 15 um of the core,
where the return buffer's east column stands, without an M9 strap: the static drop reached 3.08% on
VSS. From run r14 the mesh has a 10.8 um pitch centred on the core, and the drop is 1.61% on VSS and
1.60% on VDD (section Routed layout), against the 3% of the specification's section "Targets". At
the specification's full-activity figures the macros draw 1.8 mW each (fakeram7_256x32) and 2.4 mW
each (fakeregfile_64x64), 38.4 mW in all.

Clocking
--------

core_clk (869 ps in the 1.15 GHz grade, 943 ps in the 1.06 GHz grade) and apb_clk (10 ns) are asynchronous and have no clock groups. In scan shift both
run at 10 ns (the specification, section "Targets"). One register crossing joins them. The APB side
holds the access's write bit, address and data in registers and toggles a request, the core side
synchronises the request, applies the access and toggles an acknowledge back, and the APB side
synchronises the acknowledge. The request and acknowledge each pass a two-flop ``dcmp_sync``. The
held words and the core's read value are qualified by them and stay stable from before the toggle
until the answer returns. Every path between the clocks carries ``set_max_delay`` of one
functional core period (869 or 943 ps by grade) ``-ignore_clock_latency`` and ``set_false_path -hold``. One core period keeps a held word settled
before its toggle has passed two synchroniser flops, and each toggle holds for at least five apb_clk
cycles.

Two ``dcmp_sync`` instances in the top synchronise ``core_rst_n`` into core_clk and ``apb_rst_n``
into apb_clk. ``dcmp_reset_hold`` keeps the core reset low for 64 more core_clk cycles, from a flop.
Two more ``dcmp_sync`` take the held core reset into apb_clk and the synchronised APB reset into
core_clk, so a pulse reaches both domains or neither. Their outputs are synchronous resets. Both
ends of the request and acknowledge reset on either reset. The reset pins go only to their own
synchronisers and are bounded by one functional core period with no hold check; the two reset crossings are flop to
flop and take the bound of every path between the clocks. No flop has an asynchronous reset, since
ASAP7's scan flops have none.

Every clock gate is a ``dcmp_icg`` on ICGx1_ASAP7_75t_R with SE on ``scan_en``, so every gated clock
runs in scan shift. r01 and r09 both count 164:

=================  =====  ====================================================
Unit               Gates  Enabled by
=================  =====  ====================================================
pass-through       128    each stage's byte enable, one gate a byte a stage
lanes              24     per lane: command registers, read registers, word
input stage        3      beat 0, beat 1, dictionary write data (load start)
header             3      extract register, line fields, pass selects
extractor          3      command, read and half-line control registers
return buffer      3      output register and the two skid entries
=================  =====  ====================================================

The flow builds the clock trees with BUFx16f at the root and BUFx12f in the trees, with a slew aim
of 65 ps, a skew bound of 25 ps and clusters of 24 sinks; section Routed layout gives what they
came to.

Scan
----

After the floorplan each of the 4,708 flops becomes its SDFH twin (r09). After a first global
placement each domain's flops are ordered in a serpentine of 4.32 um bands and cut into chains of at
most 500 flops within one clock domain (the specification, section "Targets"). SDFH has only QN, so
every stage inverts, and all sixteen chains are of odd length.

=========  ========  ======  =====================
Chains     Clock     Flops   Run
=========  ========  ======  =====================
0 to 12    core_clk  331     r09
13         core_clk  323     r09
14, 15     apb_clk   41      r09
=========  ========  ======  =====================

No chain ends on the first flop of a synchroniser. ``scan_en`` gets a buffer tree, timed in the
layout flow with a whole core period because it changes only between shift and capture.

Timing by stage
---------------

The stage map is that of "dcmp: read-path dictionary word decompressor", section "Pipeline". Each
row gives the worst placed path of r09 at SS with 5% OCV, 28 ps setup uncertainty and ideal clocks.
Figures that end at or start from a macro rest on the SRAMs' typical-only Liberty (derated by 10%)
and are estimates.

===============================  ==========================================  ===============
Stage                            Worst path                                  Slack (r09)
===============================  ==========================================  ===============
pins to input stage              ``mc_last`` to ``ready_q``                  +156.9 ps
pin to pin                       ``mc_last`` to ``mc_ready``                 +79.2 ps
E0 to E1                         fill buffer to header registers             +76.5 ps
E1 to E2                         offset register, extractor, lane command    +83.7 ps
E3 to E4, E4 to E5               dictionary macro to half-line register      +325.2 ps (est.)
E4 to E5, E5 to E6               half-line tag to return-buffer write pins   +140.3 ps (est.)
E6 to E7                         return-buffer macro to output register      +545.7 ps (est.)
APB registers, core side         32-bit counter                              +92.7 ps
pass-through                     reset synchroniser to stage 2 enables       +219.2 ps
hold, ideal clocks                                                           +19.8 ps
===============================  ==========================================  ===============

The placement varies by about 30 ps between runs with small changes, so the header and lane stages
are the ones you should watch after the clock trees are built. The clock trees, hold buffers and
routing will take part of these margins.

Cell count
----------

Before the first synthesis the specification planned about 48,000 placed cells. LANES is fixed at 8
(review row DR-8, and "dcmp: read-path dictionary word decompressor", section "Lane count"), so the
first synthesis settled the count, and the planned size follows the count. Nothing was padded or
cut.

===================================  ========  ==========  ====================================
Figure                               Count     Of 48,000   Run
===================================  ========  ==========  ====================================
synthesised cells                    16,690    35%         r05 (4,708 flops, 164 clock gates)
placed cells, taps included          20,113    42%         r09 (5,157 taps, 7,519 buffers and
                                                           inverters)
SLVT cells                           0                     r09
===================================  ========  ==========  ====================================

The planned size is now 34,000 cells, twice the 16,871 synthesised from the frozen RTL (the
specification, section "Targets"), and the locked limits hold that figure. Sign-off lets a
synthesised netlist hold up to 1.5 times the planned size, buffers and ties aside.

Routed layout
-------------

Runs r10 to r14 take the placed design through clock trees, routing, an ECO stage for hold, fill and
GDS, and you find their records in the ``runs`` folder. Layout r19 is the one signed off last: the
counter RTL and a hold margin of 16 ps. Sign-off run r20 judged it in full and passed. Its figures,
in the mode and corner that bind:

==============================  ==============================  =============
Figure                          Value                           Limit
==============================  ==============================  =============
setup slack, func, SS           +42.2 ps                        0
hold slack, func, FF            +14.7 ps                        0
core_clk insertion, SS          195 ps (mean at the registers)
clock skew                      31.3 ps
registers at ports from mean    15.4 ps                         47.2 ps
clock-pin slew, TT              35.5 ps                         60 ps
utilisation                     62.1%                           54% at start
placed cells                    25,196 (fill aside)
wire length                     288,469 um, M2 to M7
static drop, VDD and VSS        1.80%, 1.95%                    3%
power, TT, workload             128.0 mW (estimate)
==============================  ==============================  =============

The worst setup paths at SS run through the header's prefix sum, from the fill buffer to
``u_hdr.held_offset_q`` (+42.2 ps), then from ``mc_last`` to ``mc_ready`` (+61.3 ps) and from the
header's offsets to the lanes' command registers (+63.6 ps). The worst hold paths at FF are inputs of
the pass-through bus into stage 1 (+14.7 ps). Paths through the SRAMs are estimates, because the kit
gives the macros a typical view only.


Narrow outline
--------------

The derivative of "dcmp: read-path dictionary word decompressor", section "Derivative in the narrow
outline", lays release 1.3's product out in the chip's slot of 140.0 x 111.780 um: the core keeps its
height and loses 15.66 um of width (153.468 to 137.808 um). The vertical stack, the macro rows, the
pass-through bands, the power grid, the clock trees and the scan chains are planned as above; only
the widths between and beside the macros change. ``flow/narrow.mk`` holds the derivative's settings,
and ``make LAYOUT=narrow`` builds it through the same scripts in ``build/narrow``.

======================  ==================  ====================================
Figure                  Value               Source
======================  ==================  ====================================
cell area               2,537.6 um2         synthesis of the patched RTL at 943 ps
macro area              6,554.2 um2         as above
core                    137.808 x 109.620   2,552 sites by 406 rows, 1.257:1
die                     139.968 x 111.780   1.08 um margin, inside the slot
starting utilization    60.2%               fixed with the outline
======================  ==================  ====================================

These are release 1.4's figures, from the synthesis at 943 ps. Release 1.5 synthesises the same RTL
at 869 ps: 2,550.1 um2 of cells, and so a start of 60.3%, within the point that the outline fixes.

The width of release 1.3, region by region
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros take 83.6 um of the width (ten columns of 8.36 um); the rest, 69.9 um in release 1.3, is
bands and channels. ``flow/scripts/regions.tcl`` measured release 1.3's global-routed layout (r45)
region by region: functional cells by their centre, their area over the region's, and the routing
demand as the global route's guides over the tracks of each 0.57 um gcell on M2 to M7, as the mean of
the region's gcells and its worst gcell. A lane column holds lane n in the north row and lane n + 4
in the south row; a mouth is the channel's width, 5 um each side of the row's edge that faces the
centre band.

===================  ========  ==============  ========  =====================  ==========  =========
Region               1.3       Cells (r45)     Cell      Demand, mean / worst   Derivative  Change
                     width                     density   gcell                  width
===================  ========  ==============  ========  =====================  ==========  =========
west band            7.99 um   2,408           38%       26% / 94%              5.72 um     -2.27 um
lane column 0        10.00     853 / 948       32 / 32%  mouths 66 / 73%,       8.00        -2.00
                                                         135 / 128%
lane column 1        10.00     1,022 / 1,238   33 / 40%  mouths 88 / 80%,       10.54       +0.54
                                                         141 / 134%
lane column 2        10.00     597 / 779       21 / 30%  mouths 53 / 57%,       7.03        -2.97
                                                         113 / 123%
lane column 3        10.00     384 / 307       13 / 7%   mouths 41 / 33%,       6.00        -4.00
                                                         93 / 77%
gap to the return    3.62      562             20%       25% / 87%              0.87        -2.75
buffer
return-buffer        10.00     1,797           41%       38% / 104%             10.00       0
channel
east band            7.89      2,126           39%       29% / 83%              5.68        -2.21
centre band          (height)  6,124           47%       61% / 146%             (height)
===================  ========  ==============  ========  =====================  ==========  =========

Widths are from pin edge to pin edge; the three back-to-back gaps between lanes (0.118 um each) stay.
The width came first from the gap and the edge bands, as far as the measurement allows:

- the gap: both its sides are macro backs without pins, and it held 80 um2 of cells at 20% and a
  quarter of its tracks. It keeps 0.87 um, a routing gap without rows (the rows' halo is 0.5 um on
  each side): only where it crosses the bands above, between and below the macro rows does it hold
  cells (r51: 127 cells, 13.6 um2, against 562 and 80 um2). 2.75 um.
- the edge bands: their cells fill 38 and 39% of them; at 5.7 um the same cells would fill about
  53%, and their demand, at a quarter of their tracks, stays under the mouths'. 4.48 um. (r51
  placed fewer cells in them: 1,661 and 1,675 against 2,408 and 2,126, at 37 and 41%; demand 25 and
  28%.)
- the lane channels give the other 8.43 um, each sized from its column's mouths: with the same wires
  through a narrower mouth, the demand grows as the width falls, and a column keeps its mouths' mean
  at or under release 1.3's busiest (lane 1's, 88%). Lanes 3 and 7 (41 and 33%) can go to 4.6 um
  and lanes 2 and 6 (57%) to 6.5 um; lanes 0 and 4 (73%) need 8.3 um, lanes 1 and 5 10 um.
  A full spare cluster (about 7 um) may take two rows in the narrow columns.
- the return buffer's channel keeps 10 um: it held 41% in cells, the densest channel of 1.3.

Trials
~~~~~~

Each trial went to a routed layout from the same synthesis (runs r48 to r51, record
``runs/r48-narrow.rst``), judged at global route on the mouths and after the clock trees on the
paths that narrow channels threaten (at SS with OCV, 943 ps, the flow's estimate), then by sign-off's
timing of the routed layout. Mouth figures are those of the region measurement above.

=====  ================  ========  =============  =========  =======  ========  =========  ========  ========
Run    Lane channels     Tightest  Busiest mouth  Mouth      Centre   Lane      Read into  Setup SS  Hold FF
       (um, columns      gcells    (lane 1):      gcells     band     command   merge      sign-off  sign-off
       0 to 3)           (router)  mean / worst   over 100%  mean     (cts)     (cts)
=====  ================  ========  =============  =========  =======  ========  =========  ========  ========
r45    10, 10, 10, 10    121%      88 / 141%      193        61%      -         -          +92.3     +7.3
r48    8.5, 10, 7, 6     118%      89 / 142%      152        62%      +46.9     +391.1     +68.2     +7.8
r49    7.875 each        119%      88 / 138%      123        64%      +44.0     +375.3     +50.4     +9.7
r50    8.5, 10.5, 7,     118%      86 / 133%      107        63%      +44.9     +386.5     +41.3     +6.5
       5.5
r51    8, 10.5, 7, 6     118%      81 / 142%      97         62%      +91.8     +410.7     +65.3     +7.6
=====  ================  ========  =============  =========  =======  ========  =========  ========  ========

Slacks in ps; r45 is release 1.3's base at 943 ps (its flow closes at 869 ps, so its clock-tree
figures at 943 ps are not comparable). r48 took the widths of the measurement; its lane 1 mouth stayed
at 1.3's level (89 against 88%). r49 shared the same 31.5 um equally: lane 1's mouth eased, lanes 2
and 6 grew busier (61 and 60% against 53 and 57%), and setup fell to +50.4 ps. r50 gave lane 1
0.5 um of lane 3's: its mouth eased to 86%, lane 2's rose to 71%, and 88 cells in lane 2's channel
(x 65 to 75 um, y 70 to 90 um) were left beyond the spares' 15 um (farthest 18.05 um), which breaks
the rule. r51 took lane 1's 0.5 um from
lane 0's column instead, whose mouths had room (66 and 73%): every mouth mean is at or under 1.3's
busiest (lane 1 81%), the mouths' gcells over 100% halve against 1.3, the lane command registers
keep +91.8 ps after the tree, and the farthest cell is 14.45 um from a spare cluster. r51 was the
derivative's layout of release 1.4, closed at 943 ps and sold at 1.06 GHz. Release 1.5 keeps its
floorplan and lays the derivative out again at 869 ps for both grades (section "Release 1.5: the
derivative in both grades").

=====================  ============================  ============================================
Macros (r51)           Lower-left corners (um)       Orientation
=====================  ============================  ============================================
lanes 0-3, bank 0      x 6.804, 31.644, 59.022,      MY, y 64.800
                       82.890
lanes 0-3, bank 1      x 23.166, 50.544, 74.412,     R0, y 64.800
                       97.254
lanes 4-7              as lanes 0-3                  y 4.320
return buffer 0, 1     x 106.488, y 25.920, 54.000   MY
return buffer 2, 3     x 124.848, y 25.920, 54.000   R0
=====================  ============================  ============================================

Pins: the floorplan script places each edge's pins as for the first outline. West and east pins
spread over the same height, so each keeps its y; the pass-through pins take the free M5 tracks of
the shorter north and south edges, each pair at one x. The project's floorplan check holds each edge's
order and the west and east pins' y to the base's pin-order view, and the derivative's own pin order
is ``views/narrow/dcmp_pins.csv``.

Spare cells: at the first global placement the cover also counts each port as a cell at its pin,
since the port buffers come after the spares: without them 122 cells, most of them port buffers at
the middle of the west and east edges, ended beyond 15 um (r48's floorplan, placement only). A
cluster whose nearest whole row piece lies more than 2 um from its place takes two rows where that
puts it nearer. r51 has 45 clusters and 556 cells; the farthest functional cell is 14.45 um from
one. Release 1.5's layout r59 has 45 clusters (29 full, 16 small) and 563 cells, with the farthest
functional cell 14.70 um from one (placement log of r60, its rebuild).

.. figure:: figures/narrow_spares.png

   The derivative's layout r59 with its 45 spare clusters (``make LAYOUT=narrow spare-picture``).

Release 1.5: the derivative in both grades
------------------------------------------

Release 1.4 laid the derivative out at 943 ps and sold it at 1.06 GHz alone. Timed at 869 ps, its
layout r51 misses setup by 8.7 ps, so a chip built on the narrow slot could not run its port at
1.15 GHz. Release 1.5 lays the derivative out again at 869 ps and sells the one layout in both
grades, as the first outline has been sold since release 1.2: 1.06 GHz under
``signoff/dcmp_narrow.toml`` and 1.15 GHz under ``signoff/dcmp_narrow_fast.toml``, whose locked limits
are those of the first outline's 1.15 GHz grade with the slot's die goals. The targets are in "dcmp:
read-path dictionary word decompressor", section "Derivative in the narrow outline", and the runs
r55 to r61 are recorded in ``runs/r55-narrow-869.rst``.

The derivative closes by synthesis, placement and flow settings alone. These stay as in release 1.4:
the patched RTL (``eco/rtl.patch``, no other change), the ports, the pin order and pin places, the
slot and die (139.968 x 111.780 um), the power grid, the macros and their places (section Narrow
outline), the lane channels (8, 10.5, 7 and 6 um), the return buffer's channel (10 um), the bands
(5.7 um), the spare rule, the modes, corners, uncertainty, OCV and port budgets. Release 1.3's
product stays byte for byte: the base keeps its 8 threads and its dont-use list, and ``make
signoff`` compares its nine files with ``checks/release-1.3.sums``. The settings that change are the
derivative's own, in ``flow/narrow.mk``:

===========================  ==============================  ======================================
Setting                      Release 1.4 (r51)               Release 1.5 (r59)
===========================  ==============================  ======================================
synthesis period             943 ps: 16,761 cells,           869 ps: 17,041 cells, 2,550.1 um2
                             2,537.6 um2
starting utilisation         60.2%                           60.3%
threads of every stage       8 (``tools/tools.mk``)          7 (``PNR_THREADS``, ``SYNTH_THREADS``)
hold repair                  the layout's list (pads of      the kit's hold cells HB1xp67 to
                             BUFx2)                          HB4xp67 first, then the list
                                                             (``HOLD_CELLS``)
hold margin                  7 ps                            8 ps (``HOLD_MARGIN``)
===========================  ==============================  ======================================

r51 at 869 ps
~~~~~~~~~~~~~

Sign-off's timing of r51 at 869 ps (run r55, ``signoff/dcmp_narrow_fast.toml --only timing``),
grouped by cause with ``flow/scripts/failing_groups.py``, gave the starting point. Every check
under +20 ps is in the table, in ps at SS for setup and at FF for hold.

=================================  ======  ==========================================================
Path class                         Worst   Note
=================================  ======  ==========================================================
``mc_`` inputs into the partial    -8.7    7 of 10,906 endpoints fail, 26.6 ps in all, 19 checks
sums                                       under +20 ps; ``mc_data[16]`` to ``u_in.line_sum4_q[75]``
``mc_last`` to ``mc_ready``        +0.3    one AOI21 between the west pins' input and output buffers
extractor into the lane            +18.7   ``u_hdr.lane_offset_q[31]`` to
registers                                  ``g_lane[3].u_lane.bank0_enable_q``
hold, SRAM pins                    +7.6    ``g_lane[1].u_lane.u_bank0.u_ram/addr_in[4]``
hold, scan stitching               +9.1    458 checks under +20 ps
hold, APB and pass-through         +11.0,  ``apb_pwdata[6]``, ``u_pt.g_byte[50].stage1_byte[3]``
                                   +12.7
=================================  ======  ==========================================================

The plan's estimate held for the ``mc_data`` paths and for ``mc_ready``. The lane command registers
kept +28.5 ps, the return buffer +39.0 ps and the event counters' upper increment +149.4 ps.

Synthesis at 869 ps closed the ``mc_data`` paths into the partial sums without an RTL change: the
control r56, which changed only the period and the threads, read +40.8 ps on them at sign-off, as
the first outline closed them with the same RTL. The worst path of every layout at 869 ps is then
``mc_last`` to ``mc_ready``, as in the first outline (+18.3 ps in release 1.3).

Hold repair on the kit's hold cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout's dont-use list bars every "xp" cell of the kit, and with the weak gates it bars the
hold cells HB1xp67 to HB4xp67. Hold repair therefore padded with BUFx2, about 14 ps at FF for 0.073
um2, where HB4xp67 gives about 35 ps for 0.102 um2. r51 carried 3,470 hold buffers in 24,488 placed
cells. The derivative now admits the hold cells (RVT) to hold repair alone, and setup repair and
buffering keep the list.

A hold repair pass pads an end only where setup at SS has room for the delay of the cell that it
adds, and a hold cell is slow at SS (HB4xp67 about 95 ps, BUFx2 about 30 ps). The tightest ends,
the ``mc_data`` trunks and fill registers, would then reach sign-off unpadded (review row R15-2).
``flow/scripts/hold_repair.tcl`` therefore runs each hold repair of the clock-tree and global-route
stages twice, first with the hold cells free, then with the list for the ends that the first pass
left, and prints what each pass added by master (``hold_repair:`` lines of ``cts.log`` and
``route.log``). The routed repair on extracted wires keeps the list. Without ``HOLD_CELLS`` (the
base) the stage makes its one repair as before. On r59:

=========================  ===================================================  ============
Pass                       Cells added, net, by master                          Worst hold
=========================  ===================================================  ============
tree, hold cells           HB1 291, HB2 541, HB3 341, HB4 121, less 131         +8.16 ps
                           buffers resized into hold cells: 1,163
tree, the list             none                                                 +8.16 ps
global route, hold cells   HB1 1,389, HB2 250, less the buffers resized into    +8.16 ps
                           hold cells: 1,104
global route, the list     BUFx2 469, BUFx4 125 and others: 592                 +8.16 ps
=========================  ===================================================  ============

The repair takes all four hold cells and picks the size for each end. The list's pass never found an
end that missed the margin (``RSZ-0033``): on the global routes its 592 buffers are in-hand padding of
824 ends that met the margin narrowly (``RSZ-9495``), not ends that the hold cells left. That pass
wants ``-hold_missed_only``, as the routed repair has; the finding came after the release run, and
release 1.5 ships without it ("dcmp releases", section "Limits of release 1.5"). Against the control r56, the
same netlist and settings with the list alone, and against r51 (``make census``, sign-off timing at
869 ps):

==========================================  =========  =========  =========
Figure                                      r51        r56        r59
==========================================  =========  =========  =========
hold buffers                                3,470      3,230      3,026
hold buffers' area                          301.2 um2  274.9 um2  210.7 um2
from ``pt_in_``                             1,504      1,225      956
from ``mc_``                                984        845        754
into SRAM pins                              740        875        797
scan stitching                              137        147        308
register to register                        88         61         147
cell area                                   3,697.7    3,710.2    3,649.9 um2
setup at SS, ``mc_`` into the partial sums  -8.7       +40.8      +24.8 ps
setup at SS, pass-through stage 1           +120.2     +126.7     +78.1 ps
setup at SS, worst (``mc_ready``)           +0.3       +17.8      +17.8 ps
hold at FF, worst                           +7.6       +8.46      +8.17 ps
==========================================  =========  =========  =========

The hold cells cost setup on the paths that they pad, since an HB cell is slower at SS than the
BUFx2 that it replaces, but every padded class keeps more than the 20 ps that each setup repair aims
at, and the worst setup path, which holds no pad, did not move. They brought more small pads on the
global routes, in scan stitching and on register paths into the header, which have not been
analysed ("dcmp releases", section "Limits of release 1.5").

Hold margin
~~~~~~~~~~~

The hold margin of every repair is the 6 ps that the block keeps for the chip plus the flow part:
the flow-to-sign-off spread, taken on sign-off's worst hold path of each end class (SRAM pins,
``pt_in_``, ``mc_``, scan stitching in the shift mode, register to register), the largest rounded
up to the next ps (review row R15-4). ``make hold-spread`` times each class's path in the flow's
own session, as its repairs see it, and compares it with sign-off's slack. ``make
check-hold-margin`` fails where ``HOLD_MARGIN`` is under the 6 ps plus that flow part. Spreads in ps
(the flow's slack less sign-off's), with sign-off's slack in brackets:

==================  ======================  ======================  ======================
Class               r51 (margin 7 ps)       r57 (margin 7 ps)       r59 (margin 8 ps)
==================  ======================  ======================  ======================
SRAM pins           +2.36 (+7.60)           +1.03 (+8.86)           +1.21 (+8.17)
``pt_in_``          -1.76 (+12.68)          -1.88 (+18.48)          -2.28 (+17.81)
``mc_``             -3.05 (+16.76)          +0.44 (+18.15)          +0.03 (+19.00)
scan                -0.34 (+9.06)           +0.17 (+8.46)           +0.30 (+9.67)
register to reg.    +1.43 (+14.18)          -0.11 (+14.79)          +0.54 (+13.40)
flow part           3 ps                    2 ps                    2 ps
==================  ======================  ======================  ======================

On r51 the end that set sign-off's hold, an SRAM address pin, read 2.36 ps more in the flow, so its
7 ps margin was 2 ps short of the rule. On r57, built with 7 ps, the check fails; r59, built with 8
ps, passes. The 6 ps kept for the chip is also a goal of every sign-off configuration
(``hold_slack_ns`` at least 0.006), so that a layout which keeps less fails sign-off in both grades
(review row R15-1).

Trials
~~~~~~

Each layout went from the synthesis at 869 ps on r51's floorplan to a routed database judged by
sign-off's timing at 869 ps, in its own folder.

=====  ==========================================  ===============================================
Run    Settings                                    Result at 869 ps
=====  ==========================================  ===============================================
r56    control: the list for hold repair, margin   lane 1's mouth 83.8% at global route (1.3:
       7 ps                                        88%); setup +17.8 ps, hold +8.46 ps; 3,230 hold
                                                   buffers
r57    hold cells, then the list; margin 7 ps      lane 1's mouth 85.1%; setup +17.7 ps, hold +8.46
                                                   ps; 2,967 hold buffers; spread 1.03 ps, so the
                                                   margin must be 8 ps
r58    r57 with margin 8 ps and ``mc_last`` and    setup +35.9 ps, hold +8.73 ps, but sign-off's
       ``mc_ready`` without port buffers           electrical check wants a buffer at every port;
                                                   dropped
r59    r57 with margin 8 ps                        lane 1's mouth 84.7%; after the tree lane
                                                   command +73.4 ps, return buffer +92.5 ps;
                                                   setup +17.8 ps, hold +8.17 ps; spread 1.21 ps,
                                                   margin holds. Taken
=====  ==========================================  ===============================================

r59 is taken: it meets 869 ps, keeps more than 6 ps of hold with a margin that the rule holds, and
carries fewer hold buffers than the control. The worst path, ``mc_last`` to ``mc_ready``, keeps
+17.8 ps: the path is its two port buffers, which stay, and one AOI21; no other change at its cause
was tried.
r60 rebuilt r59 from the committed settings in ``build/narrow``, equal byte for byte (final DEF and
netlist), and its hand-off views, with the SDC of both grades, read back 36 items.

Threads and CI
~~~~~~~~~~~~~~

Results may depend on the thread count, and every stage key now holds it. The base keeps 8 threads
(``tools/tools.mk``) in every run, since its files must equal release 1.3's. The derivative's 7 are
set in ``flow/narrow.mk``, so that ``make ci`` and ``make signoff`` build the same layout (review
row R15-3), and the two layouts' synthesis and placement run side by side on 15 cores. ``make ci``
(``tools/ci.mk``) runs its checks as six jobs of one ``make -j``: the two layouts through placement
with their early sign-off runs and floorplan checks beside the ECO's two benches, then the function
sign-off, the model, library-set, contract and checksum checks, and the checks of the placed
layouts. It took 10.7 minutes on a clean clone of commit 41c7b5d with the recipe committed in
543650b, against 31.4 minutes for the same checks one after another, and 23.1 to 29.9 minutes in
release 1.4, where CI aims at 20. The four Verilator bench builds, about 5 minutes each on one core, take
most of that time, not the layouts.

Release 1.6: a derivative with a parity-protected dictionary
------------------------------------------------------------

A dictionary word with a flipped bit silently corrupts every word of every line that matches it,
until software reloads the word. The chip's next revision asks for the dictionary to be protected,
in the first outline's slot, as a drop-in for release 1.3's product. The kit holds
fakeram7_256x34, with the pins, pitch, timing and hold tables of fakeram7_256x32, 34 data bits and
no write mask, so each dictionary word gains two parity bits. Release 1.6 adds a third product:
release 1.3's product with the parity, laid out anew in the first outline, closed at 869 ps and
sold in both grades from one layout, 1.06 GHz under ``signoff/dcmp_parity.toml`` and 1.15 GHz under
``signoff/dcmp_parity_fast.toml``. The targets, the stored word, the check and its outcome are in
"dcmp: read-path dictionary word decompressor", section "Derivative with a parity-protected
dictionary", and the registers in "dcmp interface", section of the same name.

What stays
~~~~~~~~~~

Release 1.3's product and release 1.5's derivative stay byte for byte. ``make signoff`` compares
release 1.3's nine files with ``checks/release-1.3.sums``, and release 1.5's derivative (final DEF
and netlist, GDS with its dates zeroed, and its views) with checksums recorded from a fresh build of
release 1.5's commit. The base keeps its 8 threads, and release 1.5's derivative keeps its 7 and
``flow/narrow.mk``. rtl/, tb/ and eco/ stay as they are, and no parameter or define is added to
rtl/. Where a shared script names fakeram7_256x32 (floorplan, power grid, release checks, simulation
model lists), the new derivative takes its master from its own settings, and the old name stays the
default, so that both older layouts rebuild equal.

The new derivative keeps the first outline (die 155.628 x 111.780 um), the ports, every pin at
release 1.3's place and in its order, the M8 and M9 grid and power pins, the macro arrangement,
LANES = 8, the return buffer's four fakeregfile_64x64, the modes, corners, uncertainty, OCV, port
budgets, the hold margin's rule and the spare rule. Its function is release 1.3's with the parity
added, at the same latency of 8 cycles (test=oneafter), throughput and pass-through.

Source
~~~~~~

The derivative's RTL is a patch, ``parity/rtl.patch``, on the ECO'd sources. ``make parity-src``
copies rtl/ and tb/ with ``eco/rtl.patch`` and ``eco/bench.patch`` applied, then applies
``parity/rtl.patch`` and ``parity/bench.patch`` into ``build/parity/src``. It fails on any offset,
fuzz or rejected hunk. The change touches nine modules by a few lines each: the dictionary wrapper
and its 34-bit macro, parity generation in the input stage's write-data register, the check in
each lane, the failing read and the poison event in the extractor, forwarding and zeroing in the
return buffer, the registers and the address decode, and the wiring in the top and the APB block.
A patch on the ECO's patch shows exactly what differs from release 1.3's product, and it fails at
once if the ECO's sources move, where whole copies of the modules would drift from them unseen.
The project's model of fakeram7_256x34 is a file of its own in ``parity/``, since tb/ is locked.

The derivative's bench is the ECO's bench with ``parity/bench.patch``. It keeps the twelve runs,
the most that sign-off takes, so that its parity cases count at a release, and it runs them inside
runs that it already has, after their locked checks, which stay as they are (review row R16-2).
``make parity-bench`` runs the twelve at 943 and 869 ps. The reference model takes the parity as an
option, and the first outline's vectors stay as they are.

Layout
~~~~~~

The derivative builds with ``make LAYOUT=parity`` from its own settings (``flow/parity.mk``) through
the same scripts as the other two layouts, in ``build/parity``, at a thread count fixed in those
settings. It is synthesised and laid out at 869 ps as release 1.5's derivative is: hold repair on
the kit's hold cells first, then the list's pass only on the ends that missed the
margin (``-hold_missed_only``, left open in release 1.5), the hold margin from its own spread over the
worst 20 hold ends of each class, and spare clusters by the same rule.

Each fakeram7_256x34 is 0.57 um wider than a fakeram7_256x32, so each row of eight dictionary
macros needs 4.56 um more in the same outline. The lane columns, the gap before the return buffer
and the edge bands give it, each sized from release 1.3's measurements by region (``make
regions``) and judged as the narrow outline was: mouth congestion at global route no worse than
release 1.3's busiest, then the lane command and read paths after the clock tree. Three paths are
watched in every trial. The read path into the merge register now carries the parity check, and
the return buffer's read into the output and skid registers carries the zeroing of a poisoned beat.
``mc_last`` to ``mc_ready`` sets the worst setup of every layout at 869 ps.

The IR analysis takes 1.92 mW per fakeram7_256x34 at 1.06 GHz and 2.08 mW at 1.15 GHz, scaled from
1.8 mW by width and frequency. These are estimates, since the kit's Liberty gives both dictionary
macros the same energy and leakage. Each trial is recorded against r45, release 1.3 at 869 ps:
setup in both grades with the worst paths, hold at FF, power and IR drop per rail, placed cells,
utilisation, cell area, wire, buffers and hold buffers by class, congestion, spares, scan chains
and the layout picture. A trial counts toward the fallback once it is routed and judged by sign-off.

Trials
~~~~~~

The wider macros raise the starting utilisation in the fixed core from 54% to 57.4% (2,727.2 um2 of
cells and 6,937.3 um2 of macros over 16,823.2 um2), which ``flow/parity.mk`` sets and the floorplan
check holds within a point. The 4.56 um of each macro row come from release 1.3's quiet regions,
measured by ``make regions`` on r45: the columns of lanes 2 and 6 (mean mouth demand 53 and 57%)
and of lanes 3 and 7 (41 and 33%) give 1 and 2 um, the column of lanes 1 and 5 (88 and 80%, the
busiest) gains 0.5 um, the bands give 0.86 and 0.81 um (west, east) and the gap 0.40 um.

=====  ==========================================  ===============================================
Run    Settings                                    Result at 869 ps
=====  ==========================================  ===============================================
r63    lane channels 10, 10.5, 9 and 8 um, return  global route: no overflow; lane 1's mouth 82.1%.
       buffer channel 10 um, bands 7.13 and        Sign-off: setup +18.2 ps (``mc_last`` to
       7.09 um, gap 3.22 um, spare cover 14 um,    ``mc_ready``), hold +8.54 ps. Hold spread over
       hold margin 8 ps                            20 ends a class 5.99 ps: 8 ps is under the
                                                   rule's 12 ps. Not taken
r64    r63 with hold margin 12 ps                  global route: no overflow; lane 1's mouth 81.7%.
                                                   Sign-off: setup +18.4 ps, hold +11.87 ps;
                                                   spread 5.97 ps, the margin holds. Taken
=====  ==========================================  ===============================================

r64 meets 869 ps at the first floorplan, keeps the lane command registers at +75.1 ps, the read
into the merge register at +345.5 ps and into the parity check's register at +122.6 ps at sign-off,
and carries 2,806 hold buffers against release 1.3's 3,731. The whole sign-off r65 passed both
grades on it (``runs/r63-parity.rst``).

Sign-off and CI
~~~~~~~~~~~~~~~

``signoff/dcmp_parity.toml`` and ``signoff/dcmp_parity_fast.toml`` judge one layout and one set of
views on the locked ``signoff/dcmp_parity.limits.toml`` and ``signoff/dcmp_parity_fast.limits.toml``:
release 1.3's limits with the 256x34 macro power, a cell ceiling of 35,000, the hold goal of 6 ps
and die width and height equal to the first outline's. ``make signoff`` runs the eight
configurations, each whole, and fails if any fails, and ``make check-hold-margin`` holds both
derivatives' margins to their spread. The release-compliance report on the views that ship finds
no fakeram_256x64, and no fakeram7_256x32 in the derivative. If 869 ps, or hold with the 6 ps kept,
is missed after three different, well-founded routed attempts, the 1.15 GHz grade stays open in
pending rows with its best figure and cause, and the derivative ships at 1.06 GHz. A derivative
whose bench fails does not ship.

CI places the third layout too (synthesis, placement, early sign-off run and floorplan checks) and
runs the derivative's function sign-off with the lock and design checks, and it aims to stay near
20 minutes. ``make ci`` first checks its tools (``make tools-check``), then runs seven jobs of one
``make -j``, each logging to ``build/ci-logs/JOB.log`` and printing one line when it ends (with the
last 40 lines of its log if it failed); after a failure no job starts, those running are waited
for, and ``make ci`` fails. The three layouts through placement start together (8, 7 and 7
threads: the stages through placement keep their threads busy only in parts, about 1.5 cores each
on average), beside the ECO's two benches, whose builds run under nice and take the cores that the
layouts leave. Once the base and the narrow derivative are placed, the function sign-off (-j 4)
of ``dcmp`` and ``dcmp_parity`` with the lock and design checks of the other six, the model,
library-set, contract and checksum checks, and the checks of the placed layouts run side by side.
On commit dd322dd, with the parity layout waiting for the base, the base, the parity layout and the
function job made the critical path (1,452 s beside two sign-off runs); with the three layouts
together, 1,068 s on commit 18b5e54 and 1,097 s on 31ba6f7, each beside the release run, and
868 s on c8c83d5 with the machine otherwise idle; 721 s on 372299c beside the release run r67, on
a machine set up anew, 519 s on dadb8f1 with that machine otherwise idle, and 452 s on dfda1a3
beside the run r68.
