r63 to r65: the derivative with a parity-protected dictionary
=============================================================

Release 1.6 adds a third product: release 1.3's product with two parity bits on every dictionary
word, on 16 fakeram7_256x34, laid out anew in the first outline (die 155.628 x 111.780 um) at
869 ps and sold in both grades from one layout. This record gives the floorplan's sizing from
release 1.3's measurements, the two routed trials r63 (t01) and r64 (t02), each judged by sign-off's
timing at 869 ps, and the whole sign-off r65 of both grades on the taken layout r64. Both trials
ran with ``make LAYOUT=parity layout`` at the derivative's 7 threads (``flow/parity.mk``) from one
synthesis of the derivative's RTL (``make parity-src``, ``parity/rtl.patch`` of commit fb78b84) at
869 ps: 17,976 cells, 2,727.2 um2 of cells and 6,937.3 um2 of macros. The reference throughout is
r45, release 1.3's base at 869 ps (``runs/r45-base.rst``).

Starting utilisation
--------------------

The first outline's core (153.468 x 109.620 um, 16,823.2 um2) was sized for 54% with
fakeram7_256x32. With the wider macros the floorplan stage reports::

    cell area 2727.2 um2, macro area 6937.3 um2
    core 153.468 x 109.620 um, 16823.2 um2, utilisation 57.4%

The outline is fixed, so 54% cannot hold. ``FP_UTILIZATION`` is 0.574 in ``flow/parity.mk``, and
the floorplan check holds the derivative to 57.4% within a point (outline ``parity`` in
``checks/floorplan.tcl``).

Floorplan: where the 4.56 um comes from
---------------------------------------

Each fakeram7_256x34 is 0.57 um wider, so each row of eight dictionary macros needs 4.56 um more.
``make regions`` on r45 rebuilt from the edited scripts (``CHECK base-sums PASS``: the rebuilt base
equals release 1.3's nine files) gave, at global route:

====================  ========  ==================  ==============================
Region (r45)          Width um  Cell density,       Mean mouth demand, lanes i /
                                lanes i / i + 4     i + 4 (worst gcell)
====================  ========  ==================  ==============================
lane 0 / 4 column     10        31.5 / 31.9%        65.6 / 72.9% (135 / 128%)
lane 1 / 5 column     10        33.4 / 39.7%        88.2 / 80.2% (141 / 134%)
lane 2 / 6 column     10        20.6 / 30.1%        52.8 / 57.0%
lane 3 / 7 column     10        12.8 / 7.4%         40.6 / 33.2%
west band             7.99      38.0%               25.6%
gap                   3.62      20.0%               24.6%
east band             7.90      39.1%               28.8%
====================  ========  ==================  ==============================

The columns of lanes 2 and 3, the quietest mouths with the emptiest channels, give 1 and 2 um. Lane
1's column, the busiest mouth, takes 0.5 um, as release 1.4 did. The edge bands give 0.86 and
0.81 um (west, east) and the gap 0.40 um (measured on the floorplans), with the base's shares of the
rest (``FP_WEST_SHARE`` and ``FP_EAST_SHARE`` 0.4). The lane channels become 10, 10.5, 9 and 8 um, the return buffer's channel stays 10 um, and
the floorplan of both trials has bands of 7.13 um (west) and 7.09 um (east) and a gap of 3.22 um.
Pins equal ``views/dcmp_pins.csv``, and the floorplan check passes on the placed design.

Spare cells took the narrow outline's rule (ports counted, clusters split over two rows where the
nearest whole row piece is over 2 um away). With a 15 um cover, legalisation left 23 cells of lane
2's channel beyond 15 um (17.37 um at worst). A 14 um cover keeps 1 um for those moves: 56 clusters
(31 full, 25 small), 665 cells, farthest functional cell 14.51 um.

r63 and r64: two routed trials at 869 ps
----------------------------------------

Each trial was judged by ``signoff run signoff/dcmp_parity_fast.toml --only timing`` on its routed
layout (both modes, SS, TT and FF), mouths by ``make LAYOUT=parity regions`` at global route, the
lane command and read paths after the clock tree, and the hold spread by ``make LAYOUT=parity
hold-spread`` on sign-off's parasitics.

=====  ======================================  ===================================================
Run    Settings (``flow/parity.mk``)           Result
=====  ======================================  ===================================================
r63    t01: the floorplan above, hold cells    global route: no overflow; lane 1's mouth 82.1%
       then the list on missed ends only       (r45 88.2%). After the tree: lane command +26.8 ps,
       (``-hold_missed_only``), hold margin    read into ``hl_word_q`` +367.3 ps, into the parity
       8 ps                                    check ``hl_error_q`` +109.9 ps. Sign-off at 869 ps:
                                               8 of 8 checks passed, setup +18.2 ps (mc_ready),
                                               hold +8.54 ps. Hold spread over 20 ends a class
                                               5.99 ps: 8 ps misses the rule (12 ps). Not taken
r64    t02: r63 with hold margin 12 ps (6 ps   global route: no overflow; lane 1's mouth 81.7%.
       kept and the 6 ps flow part of r63's    After the tree as r63 (the same placement).
       spread)                                 Sign-off at 869 ps: 8 of 8 passed, setup +18.4 ps
                                               (mc_ready), hold +11.87 ps. Spread 5.97 ps:
                                               ``CHECK hold-margin PASS`` (12 ps). Taken
=====  ======================================  ===================================================

r64's sign-off timing at 869 ps (``build/parity/so-t02``), below +20 ps by
``flow/scripts/failing_groups.py``::

    func SS: 1 of 24509 endpoint checks below +20.0 ps
      max output setup mc_last to mc_ready                   1   18.4  mc_ready (from mc_last)
    func FF: 833 of 24509 endpoint checks below +20.0 ps
      min hold       scan stitching (SI pins)              646   11.9  u_rbuf.skid1_data[8]/SI
      min hold       APB                                    39   12.8  u_apb.u_slave.hold_write/D
      min hold       macro read and merge                    7   13.6  g_lane[7].u_lane.u_bank1.u_ram/addr_in[6]
      min hold       header offsets (prefix sum)             8   13.9  u_hdr.lane_offset_q[56]/D
      min hold       extractor                               8   15.4  u_extract.command_tag_q[0]/D
      min hold       header, other                          73   15.4  u_hdr.extract_data_q[190]/D
      min hold       pass-through                           43   15.7  u_pt.g_byte[27].stage1_byte[5]/D
      min hold       input stage                             8   16.8  u_in.fill_low_q[200]/D
      min output hold mc_last to mc_ready                    1   18.6  mc_ready (from mc_last)

The three watched paths held. The read into the merge register keeps +367.3 ps in the flow after the
tree (r45 rebuilt: +364.6 ps) and +345.5 ps at sign-off. The read into the parity check's register
``hl_error_q`` keeps +109.9 ps after the tree (from bank 0 ``rd_out[21]`` of lane 1, through five
XOR levels, AO21, AO32 and INV) and +122.6 ps at sign-off. The worst setup into a register is
``mc_data[22]`` into ``u_in.line_sum4_q[88]`` (+34.8 ps), with 56 ``mc_`` ends under 80 ps. The
return buffer keeps +66.4 ps (``lc_ready`` into ``u_rbuf.u_skid1_gate``), the lane command registers
+75.1 ps and the pass-through +81.0 ps. ``mc_last`` to ``mc_ready`` sets the worst setup, as in
every layout at 869 ps: +18.4 ps against r45's +18.3 ps.

Against release 1.3
~~~~~~~~~~~~~~~~~~~

From sign-off's timing at 869 ps, ``make LAYOUT=parity census`` and the stage summaries. r45's
column is its record, and for the hold buffers by class and the mouths its rebuild, equal to it byte
for byte (``build/parity/census-base``, ``build/flow/regions_groute.tsv``). Power and IR drop were
not run for the trials; r65 gives them for r64.

=====================================  =====================  =====================  =====================
Figure                                 r45 (1.3)              r63 (margin 8 ps)      r64 (margin 12 ps)
=====================================  =====================  =====================  =====================
setup at SS, 869 ps, worst             +18.3 (mc_ready)       +18.2 (mc_ready)       +18.4 (mc_ready)
setup at SS into a register            +27.1                  +36.3 (mc_data)        +34.8 (mc_data)
hold at FF, worst                      +7.3 (pt_in_data)      +8.54 (scan)           +11.87 (scan)
placed cells (spare)                   24,919 (594)           25,542 (665)           25,652 (665)
cell area                              3,746.0 um2            3,854.5 um2            3,866.3 um2
utilisation, cells and macros          61.2%                  64.1%                  64.2%
wire length                            323,567 um             331,809 um (flow)      331,836 um
buffers and inverters (+ spare)        12,007 (+154)          11,350 (+174)          11,453 (+174)
hold buffers (area)                    3,731 (310.6 um2)      2,711 (183.2 um2)      2,806 (192.5 um2)
  into dictionary SRAM pins            160                    327                    326
  into the return buffer               488                    476                    498
  from ``mc_``                         1,087                  672                    637
  from ``pt_in_``                      1,515                  965                    905
  scan stitching and ``scan_in``       296                    176                    255
  register to register                 185                    93                     181
busiest mouth at global route          88.2% (lane 1)         82.1% (lane 1)         81.7% (lane 1)
gcells over 100%, centre band          426                    429                    412
global route overflow                  0                      0                      0
spare clusters, farthest cell          55, 14.46 um           56, 14.51 um           the same
scan chains                            16, at most 346 flops  16, 354 to 360 flops   the same
=====================================  =====================  =====================  =====================

The derivative synthesises to 935 cells more than the same RTL without the parity at 869 ps (17,976
against release 1.5's 17,041): the checks, the error, bank and idx registers beside each lane's
half-line register, the failing read and poison events, the zeroing gates and the three registers.
It places 733 more cells with 925 fewer hold buffers, because the hold cells pad an end in one cell
(release 1.5's method), and it carries twice the hold buffers into the dictionary SRAM pins. r64
carries 95 more hold buffers than r63 for its 4 ps more margin, 89 more of them on register paths
into the header.

Hold repair
~~~~~~~~~~~

``flow/scripts/hold_repair.tcl`` prints each pass (``hold_repair:`` lines of ``cts.log`` and
``route.log``):

=========================  =================================================  ===========  ===========
Pass                       Cells added, net, by master (r64)                  r63          r64
=========================  =================================================  ===========  ===========
tree, hold cells           HB1 +384, HB2 +380, HB3 +404, HB4 +169; BUFx2      1,116,       1,213,
                           -122 and others (resized): 1,213                   8.01 ps      12.01 ps
tree, the list, missed     none                                               none         none
ends only
global route, hold cells   HB1 +1,531, HB2 +342; BUFx2 -442, BUFx4 -58 and    1,245,       1,368,
                           others (resized): 1,368                            9.46 ps      12.01 ps
global route, the list,    none                                               none         none
missed ends only
routed repair (extracted   6 hold buffers for 8 ends (scan stitching)         1 for 2      6 for 8
wires, the list)                                                              ends         ends
=========================  =================================================  ===========  ===========

With ``-hold_missed_only`` the list's second pass found no end that missed the margin in either
stage (``RSZ-0033 No hold violations found``) and padded none. Release 1.5's r59 padded 592 in-hand
ends on its global routes in that pass.

Hold margin
~~~~~~~~~~~

``make LAYOUT=parity hold-spread`` now reads sign-off's 20 worst hold ends of each class
(``HS_ENDS = 20``), not one, and ``make check-hold-margin`` holds ``HOLD_MARGIN`` to the 6 ps kept
for the chip plus the largest spread rounded up. Spread in ps (the flow's slack less sign-off's),
with the end and sign-off's slack:

====================  ===============================  ===============================
Class (20 ends)       r63 (margin 8 ps)                r64 (margin 12 ps)
====================  ===============================  ===============================
SRAM pins             +5.99 (return buffer             +5.97 (the same pin, +25.34)
                      ``wdata_in[48]``, +26.38)
scan                  +1.84                            +1.44
register to register  +1.79                            +1.76
``mc_``               +0.02                            +0.03 (mc_ready)
``pt_in_``            -1.78                            -1.14
flow part             6 ps                             6 ps
====================  ===============================  ===============================

The largest spread sits on a return buffer write-data pin far above the worst hold. The flow's timer
on sign-off's wires reads +27.20 ps there on r63 against sign-off's +26.38 ps, so most of the spread
is in the wires (the cause is below). On the worst end of each class alone the largest spread of r63 is +1.18 ps (scan),
which would have allowed 8 ps. Over 20 ends a class the rule asks for 6 + 6 = 12 ps: on r64 the
spread on ``build/parity/so-t02`` gave a flow part of 6 ps, and ``make LAYOUT=parity
check-hold-margin`` on r65's 1.06 GHz run (``build/signoff/dcmp_parity``, the same layout) gave
``CHECK hold-margin PASS: HOLD_MARGIN 12 ps = 6 ps kept + 6 ps`` (largest spread 5.97 ps); the
verdict line of the run on ``so-t02`` was not kept. Hold does not depend on the period, so the spread was read on
the 869 ps run's parasitics.

Where the wires differ was read later, on the hold-spread reports of the release run r67 (the same
layout: its figures equal r65's), path by path in ``build/parity/flow/hold-spread/flow.rpt`` (the
flow's timer and extraction) and ``wires_func.rpt`` (the flow's timer on sign-off's FF parasitics).
On ``wdata_in[48]`` of the return buffer's macro 2, the flow reads +31.31 ps and its timer on
sign-off's wires +26.17 ps: 5.14 ps of the 5.97 ps spread are wires. The path leaves lane 5's
``hl_word_q[16]`` through an HB1xp67 (``rebuffer3317``) placed beside the register, which drives
about 50 um (Manhattan distance between the cells) to an INVx2 18 um west of the macro. The flow's
extraction gives the HB1xp67's net 7.64 fF against sign-off's 7.03 fF and the INVx2's net 11.95 fF
against 11.42 fF, and with those loads the HB1xp67's delay is 2.47 ps longer and the inverter's
2.05 ps (the slew into the HB1xp67 differs by 0.7 ps; the slew into the inverter by 4.3 ps, from
the HB1xp67's load): 4.52 ps of the 5.14. The capture clock differs by 0.56 ps. The next end,
``wdata_in[44]`` (+5.24 ps), has the same shape (``rebuffer3316``, an HB1xp67 beside the register,
and an INVx2 near the macro). The flow's extraction reads these two long nets 5 to 9% above
sign-off's, and a weak driver on a long net makes that a few picoseconds of hold; no change to the extraction or
to where such cells go was tried.

Among the 20 worst SRAM-pin ends of r64 is ``u_in.dict_write_data_q[18]`` into lane 4's
``wd_in[18]`` (sign-off +24.67 ps at FF): the write-data register's hold to the macros is timed in
full, with no multicycle path.

Why r64 is taken
~~~~~~~~~~~~~~~~

Both trials meet 869 ps and keep more than the 6 ps of hold. r63 was laid out with 8 ps, which the
rule over 20 ends a class does not allow. r64, with 12 ps, meets it, reads +11.87 ps of hold at FF
against +8.54 ps, and keeps setup (+18.4 ps against +18.2 ps) and congestion (lane 1's mouth 81.7%).
It costs 95 hold buffers (9.3 um2 of hold buffers; 11.8 um2 of cell area in all). One floorplan was tried. Both trials met 869 ps and the 6 ps
of hold, so the fallback did not arise. r64's flow folder is ``build/parity/flow``, whose final DEF
and netlist equal ``build/parity/t02/flow`` byte for byte. Its hand-off views (``make LAYOUT=parity
handoff``) read back 36 items, and its LEF and pin order equal release 1.3's byte for byte.

.. figure:: figures/r63-parity.png
   :width: 60%

   r63 (t01), clock nets drawn.

.. figure:: figures/r64-parity.png
   :width: 60%

   r64 (t02), the taken layout, clock nets drawn.

r65: whole sign-off of both grades
----------------------------------

``signoff run signoff/dcmp_parity_fast.toml --record``, then ``signoff run signoff/dcmp_parity.toml
--record``, on r64's layout in ``build/parity/flow``, started at 16:10 into
``build/signoff/dcmp_parity_fast`` and ``build/signoff/dcmp_parity`` (logs
``build/signoff_dcmp_parity_fast.log`` and ``build/signoff_dcmp_parity.log``), 739 s and 912 s::

    SIGNOFF PASS dcmp_parity_fast: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS dcmp_parity: 29 passed; not applicable: frozen, antenna, levels, faults, record

Each run passed lock 3 of 3, rebuilt 3 of 3 (the LEF and pin order in ``views/parity`` and release
1.3's pin order), design 14 of 14 (12 runs, no reach inside the design), bench 16 of 16 (the twelve
runs), gatesim 24 of 24 (the twelve runs on the synthesised and final netlists from three random
starts and all ones), equiv 6 of 6, rtl 6 of 6, coverage 3 of 3, mutants 2 of 2, slack 36 of 36,
corners 11 of 11, clocks 16 of 16, electrical 13 of 13, macros 11 of 11, grid 7 of 7, routing 6 of
6, drc 3 of 3, lvs 7 of 7, power 4 of 4, ir 2 of 2 and goals 10 of 10 (hold_slack_ns at least 0.006,
die width and height equal to the first outline's). ``record`` wrote 18 figures of each into
``runs/signoff.csv``.

From ``python3 flow/scripts/signoff_figures.py`` on each run, ``make LAYOUT=parity census`` and the
placement log:

============================================  ========================  ========================  =====================
Figure                                        1.15 GHz (869 ps)         1.06 GHz (943 ps)         r45 at 869 / 943 ps
============================================  ========================  ========================  =====================
setup at SS, worst                            +18.4 (mc_last to         +92.4 (mc_ready)          +18.3 / +92.3
                                              mc_ready)
setup at SS into a register                   +34.8 (``mc_data[22]``    +108.8                    +27.1 / +101.1
                                              to ``line_sum4_q[88]``)
hold at FF, worst                             +11.9 (``u_rbuf.          the same                  +7.3
                                              skid1_data[8]/SI``)
power, TT workload                            142.2 mW                  131.3 mW                  140.3 / 129.4 mW
power of the 20 macros                        120.8 mW                  111.6 mW                  119.0 / 109.7 mW
static IR drop, VDD / VSS                     1.72 / 1.71%              1.58 / 1.58%              1.73 / 1.75%,
                                                                                                  1.60 / 1.62%
core_clk mean arrival, SS / TT / FF           203.2 / 148.6 / 118.9     the same                  221.6 / 161.6 / 130.2
cells synthesised                             17,976                    the same                  16,598
cells placed                                  25,652 (665 spare)        the same                  24,919 (594)
cell area                                     3,866.3 um2               the same                  3,746.0 um2
wire length                                   331,836 um                the same                  323,567 um
============================================  ========================  ========================  =====================

The IR drop peaks at the return buffer's macro ``u_rbuf.g_ram[3]`` (x 143.3, y 67.9 um) in both
grades. The IR analysis takes 2.08 mW per dictionary macro at 1.15 GHz and 1.92 mW at 1.06 GHz,
scaled from 1.8 mW by width and frequency: the power and IR drop are estimates, since the kit's
Liberty gives fakeram7_256x34 the same energy as fakeram7_256x32. The worst setup and hold paths
touch no macro.

The bench's parity cases ran inside the twelve runs in both grades. In test=loadpause the sweep of
a STATUS clear against eight failing reads on consecutive cycles met failure 7 at delay 7 at 869 ps
and at delay 6 at 943 ps::

    R16-5: delay 7: the clear applied in the cycle of failure 7: DICT_ERROR names lane 7, dict_parity stays 1

Coverage: 98.6% of lines (425 of 431) and 97.9% of branches (142 of 145). The lines not covered
are the default arm of the register read decode (``dcmp_apb_regs.v``, unreachable, because the APB
slave refuses an unmapped address before it reaches the core) and the event counters' carries into
bytes 2 and 3. Mutants: 30 of 30 over all modules (1 more proved equivalent), 19 of 20 in control
logic. The survivor is release 1.3's: ``u_apb.u_regs.u_dict_words.full[2]`` inverted in the carry
into byte 3 of DICT_WORDS, which no bench run counts into (``make test-counter`` catches it).

What was not run or stays weak:

- ``make check-hold-margin`` ran on r65's 1.06 GHz parasitics (PASS, 12 ps = 6 + 6) and in the
  release run; on the trial's (``build/parity/so-t02``) its verdict line was not kept.
- ``python3 flow/scripts/failing_groups.py --stages`` stops on the spare flops' scan inputs
  (``no stage takes endpoint spare_0_dff1/SI``), as it must, so the read paths of the trials were
  timed by a script kept outside the repository after the tree, and at sign-off only through the
  worst paths of its groups, not by stage. From commit 6547f36 the script puts those ends in a
  group of their own; the report by stage of the release run r67 is in that run's record.
- DRC ran on the command's sample of 39 of the die's 192 windows, with 30,259 markers in 15 rules
  that stock blocks break too. LVS traced metal to pins without device extraction. The SRAMs are
  black boxes in both.
- The nine RTL faults that the bench's parity cases were seen to catch were planted in a scratch
  copy and are not kept; the copy held ten switchable variants, one of them the unmodified RTL (all
  runs pass on it). The faults and the runs that caught them: no "being cleared" term in the
  DICT_ERROR load (loadpause); the highest lane recorded (edge); decode poison counted at E1 beside
  parity at E5 (edge, POISONED one short); partial matches not checked (edge, loadpause); the flip
  cleared by an APB reset (reset); the unread bank's stale word checked (edge, loadpause); only the
  low half checked (apb, edge, reset, loadpause); DICT_ERROR not reset by a core reset (reset); pass
  B's poison not carried to beat 0 (apb, edge, loadpause).
- Power and IR drop of r63 were not measured.
