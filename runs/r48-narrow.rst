r48 to r52: the derivative in the chip's narrower slot
======================================================

Release 1.4 lays release 1.3's product (the patched RTL of ``eco/``, with review row SP-8's change)
out anew in a slot 140.0 um wide and 111.780 um high, at the 1.06 GHz grade. This record gives the
measurement of release 1.3's layout by region, the four floorplan trials r48 to r51 that each went
to a routed layout, and the whole sign-off run r52 of all five configurations. Every layout ran with
8 threads from one synthesis of the patched RTL at 943 ps (16,761 cells, 2,537.6 um2; ``make
LAYOUT=narrow synth``), in its own folder (``NARROW_DIR``); r51 is the layout of ``build/narrow``
and was built there again from the committed settings equal byte for byte (final DEF and netlist) to
its trial folder. Figures against release 1.3 come from r45 (``runs/r45-base.rst``), at 943 ps where
named.

Release 1.3 by region
---------------------

``flow/scripts/regions.tcl`` on r45's global-routed database: functional cells by their centre, and
the global route's guides over the tracks of each 0.57 um gcell on M2 to M7 (73 tracks a gcell),
as the mean of the region's gcells, the worst gcell and the gcells over 100%. The table and the
width that each region gives are in "dcmp plan: floorplan and clocking", section "Narrow outline".
In short: the gap to the return buffer (3.62 um, both sides pinless macro backs, 20% cells, 25%
demand) and the edge bands (7.99 and 7.89 um, 38 and 39% cells, 26 and 29% demand) gave 7.23 um;
the lane channels the other 8.43 um, sized by their mouths, whose mean demand was 88% (lane 1), 80
(lane 5), 73 (lane 4), 66 (lane 0), 57 and 53 (lanes 6 and 2), 41 and 33% (lanes 3 and 7). The router's
tightest gcells on r45 ask for 121% of easy capacity at global route.

Spare cells on the narrow floorplan (r48's floorplan, placement only)
---------------------------------------------------------------------

=================================================  ========  =========  ==============================
Spare settings                                     Clusters  Cells      Farthest cell after placement
=================================================  ========  =========  ==============================
base rule as in release 1.3                        48        559        18.83 um, 122 beyond 15 um
cover at 13 um                                     59        -          16.11 um, 40 beyond
cover at 12 um                                     64        701        16.72 um, 33 beyond
ports counted at their pins, cover at 13 um        62        706        17.32 um, 62 beyond
the same, clusters split over two rows where the   62        706        12.09 um, 0 beyond
nearest whole row piece is over 2 um away
ports at their pins, split, cover at 15 um         46        557        14.72 um, 0 beyond
=================================================  ========  =========  ==============================

The cells beyond reach were port buffers at the middle of the west and east edges (the placement
stage buffers the ports after the spares, so the cover never saw them) and, once the ports were
counted, cells whose cluster had been moved: a full cluster is about 7 um long, and in the 5.7 um
bands its nearest whole row piece lay up to 13 um from its place (a cluster for the east band went
into the return buffer's channel). Both are settings of the derivative (``SPARE_COVER_PORTS``,
``SPARE_SPLIT_AT``); the cover's radius (``SPARE_COVER``, unset) stays the rule's 15 um.

Floorplan trials
----------------

=====  ==============================================  =================================================
Run    Settings (flow/narrow.mk, or on make's command  Result
       line with NARROW_DIR)
=====  ==============================================  =================================================
r48    lane channels 8.5, 10, 7, 6 um; return buffer   global route: tightest 118%, no overflow; lane 1's
       10 um; bands 0.45 of the rest each, gap 0.87    mouth 89% mean (1.3: 88%); mouths' gcells over
       um: the measurement's widths                    100% 152 (1.3: 193). After the tree: lane command
                                                       +46.9 ps, read into the merge register +391.1 ps.
                                                       Sign-off: setup +68.2 ps (SS), hold +7.8 ps (FF)
r49    every lane channel 7.875 um (the same 31.5 um   tightest 119%; lane 1's mouth 88%, lanes 2 and 6
       shared equally)                                 61 and 60% (1.3: 53 and 57%); centre band 64%
                                                       (1.3: 61%). Lane command +44.0 ps, read +375.3 ps.
                                                       Sign-off setup +50.4 ps, hold +9.7 ps
r50    8.5, 10.5, 7, 5.5 um: lane 1's column takes     tightest 118%; lane 1's mouth 86%, lane 2's 71%;
       0.5 um of lane 3's                              88 cells beyond the spares' 15 um (farthest
                                                       18.05 um), all in lane 2's channel at x 65 to
                                                       75 um, y 70 to 90 um: breaks the rule. Lane
                                                       command +44.9
                                                       ps, read +386.5 ps. Sign-off setup +41.3 ps,
                                                       hold +6.5 ps
r51    8, 10.5, 7, 6 um: lane 1's column takes 0.5 um  tightest 118%; every mouth's mean at or under
       of lane 0's, whose mouths had room              1.3's busiest: lane 1 81% (worst gcell 142%, 1.3:
                                                       141%), lane 5 65%, lanes 4 and 0 57 and 50%,
                                                       lanes 2 and 6 69 and 67%, lanes 7 and 3 49 and
                                                       45%; mouths' gcells over 100%: 97. Centre band
                                                       62%. Lane command +91.8 ps, read +410.7 ps. Spares
                                                       45 clusters, 556 cells, farthest 14.45 um.
                                                       Sign-off setup +65.3 ps, hold +7.6 ps. Taken
=====  ==============================================  =================================================

"Lane command" is the worst path into the lanes' command registers (``lane_command`` of the
derivative's UNIT_GROUPS; every one starts at the header's lane offsets), "read" the worst path from
a dictionary macro into the merge register ``hl_word_q``; both at SS with 5% OCV (10% on the macros)
and 943 ps, on the flow's estimate after the clock tree (``cts_summary.txt``). Sign-off figures are
``signoff run signoff/dcmp_narrow.toml --only slack`` (``-D layout=`` the trial's folder) on the
routed layout; r48's came from ``make LAYOUT=narrow so-layout``. Every trial routed with no DRC
marker, and its worst setup path at SS was the same input path, ``mc_data`` into the partial sums
(``u_in.line_sum4_q``), which the narrow channels don't touch.

The derivative's layout (r51)
-----------------------------

=========================================  ======================  ======================
Figure                                     r51                     1.3 (r45, at 943 ps)
=========================================  ======================  ======================
die                                        139.968 x 111.780 um    155.628 x 111.780 um
setup at SS, 943 ps (sign-off)             +65.3 ps                +92.3 ps
hold at FF (sign-off)                      +7.6 ps                 +7.3 ps
setup at 869 ps (timing only, a figure)    -8.7 ps, 7 of 10,906    +18.3 ps
                                           endpoints
placed cells (fill, taps, macros aside)    24,488                  24,919
cell area                                  3,697.7 um2             3,746.0 um2
utilisation (cells and macros / core)      67.9%                   61.2%
wire length                                299,623 um              323,638 um
buffers and inverters (make census)        11,651 + 146 spare      12,007 + 154 spare
hold buffers                               3,470                   3,731
spare clusters, cells                      45, 556                 55, 594
farthest functional cell from a cluster    14.45 um                14.46 um
global route, tightest gcells              118%                    121%
scan chains (flushed, final netlist)       14 on core_clk (334 to  14 on core_clk, 2 on
                                           346 flops), 2 on        apb_clk, at most 346
                                           apb_clk (43, 42)        flops
=========================================  ======================  ======================

Hold buffers by class (``make LAYOUT=narrow census``; r45 in brackets): into the dictionary SRAMs
204 (160), into the return buffer 536 (488), from ``mc_`` 984 (1,087), from ``pt_in_`` 1,504
(1,515), from ``scan_in`` 15 (8), scan stitching 137 (288), register to register into the header 56
(183), into the lanes 26, into the extractor 6, routed repair 0 (0). Why the header's and the scan
stitching's pads fell was not analysed; the derivative is synthesised and laid out at 943 ps, the
base at 869 ps, so their netlists, placements and repairs differ throughout.

The setup slack at 869 ps is ``make narrow-869``: the slack check alone of
``signoff/dcmp_narrow_869.toml``, on the 1.15 GHz grade's limits, constraints and design file. The
derivative is laid out and signed off at 943 ps; its worst path at 869 ps is ``mc_data[16]`` into
``u_in.line_sum4_q[75]``, -8.7 ps, 26.6 ps in all over 7 endpoints.

Pictures of the trials, routed, with their clock nets (``flow/scripts/picture.tcl`` with
``PICTURE_SMALL=1`` on each trial's ``final.def``): ``runs/figures/r48.png``, ``r49.png`` and
``r50.png``; r51's is ``doc/figures/narrow_layout.png`` (``make LAYOUT=narrow readme-picture``). r48
was built again from its settings in a folder of its own for its picture, equal byte for byte (final
DEF) to the first build. Every trial's global route ended with no overflow (router's final report:
0 on every layer).

Whole sign-off (r52)
--------------------

``make signoff NARROW_SIGNOFF_FLAGS=--record`` on commit 8053bbe (the working folder held edits to
documents, the ``regions`` and ``clean`` targets of the Makefile and ``regions.tcl``'s output format,
none of them read by a stage or a check of the run), with the layouts already built in
``build/``: release 1.3's nine files equal to ``checks/release-1.3.sums`` (``CHECK base-sums PASS``),
every project check and its bad inputs, both products' hand-off views read back (36 and 34 items),
equivalence of the derivative's placed and final netlists with the patched RTL, the scan flush of its
final netlist, then the five configurations whole, the derivative's with ``--record``, which wrote its
18 figures into ``runs/signoff.csv``; the four of release 1.3 compared theirs with r45's rows within
2%. It took 53 minutes.

::

    SIGNOFF PASS dcmp: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS dcmp_fast: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS dcmp_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS dcmp_eco_fast: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS dcmp_narrow: 29 passed; not applicable: frozen, antenna, levels, faults, record

The derivative's run: setup at SS +65.3 ps (``mc_data[16]`` to ``u_in.line_sum4_q[75]``), hold at FF
+7.6 ps (``g_lane[1].u_lane.command_row_q[4]`` into its bank's ``addr_in[4]``), mc_last to mc_ready
+74.3 ps setup and +24.2 ps hold (FF); power 128.5 mW at TT (109.7 mW in the macros); static IR drop
1.68% (VDD) and 1.72% (VSS) at the return buffer's macro ``u_rbuf.g_ram[3]``; coverage 98.4% of lines
and 97.6% of branches, mutants 30 of 30 and 19 of 20 (the counter's survivor), with test=apbheld as
its extra bench; DRC on 36 of the die's 168 windows; goals die_width_um 139.97 (at most 140) and
die_height_um 111.78. ``make test-checks`` (with ``test-checks-narrow``) showed the floorplan check
failing on the derivative's three bad floorplans.

Hold margin's spread on the derivative
--------------------------------------

The hold margin (7 ps) is the flow-to-sign-off spread, 1 ps as measured on release 1.1's layout,
plus 6 ps kept for the chip. ``make LAYOUT=narrow hold-compare HC_SIGNOFF=build/signoff/dcmp_narrow``
on r51 after r52 (the worst hold path from the pass-through inputs at FF): the flow 10.92 ps, the flow
with sign-off's reference register 14.29 ps, sign-off's parasitics 12.61 ps. The wires differ by
1.68 ps on that path, more than the 1 ps part of the margin (release 1.2's r32: 1.2 ps). Sign-off's
hold at FF is +7.6 ps over the whole derivative, so the 6 ps kept for the chip holds; the margin was
not raised, and the spread is listed among the limits of release 1.4.
