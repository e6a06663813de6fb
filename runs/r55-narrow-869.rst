r55 to r61: the derivative at 869 ps, in both grades
=====================================================

Release 1.5 lays the derivative (release 1.3's product in the chip's narrower slot) out again at the
1.15 GHz grade's 869 ps and signs the one layout off in both grades, with its hold repair on the
kit's hold cells. This record gives where r51 stood at 869 ps (r55), the control and the three
trials at 869 ps (r56 to r59), the rebuild of the taken trial in ``build/narrow`` (r60) and the
whole sign-off of the six configurations (r61). Every layout here ran with the derivative's 7
threads (``flow/narrow.mk``) from one synthesis of the patched RTL at 869 ps (the base's
constraints), on r51's floorplan (lane channels 8, 10.5, 7 and 6 um, return buffer channel 10 um,
bands 5.7 um), each in its own folder (``NARROW_DIR``).

r55: r51 at 869 ps
------------------

``signoff run signoff/dcmp_narrow_fast.toml --only timing -D layout=<r51>`` on r51's routed layout
(synthesised at 943 ps), both modes, SS, TT and FF, then ``python3 flow/scripts/failing_groups.py
TIMING 20`` (every check below +20 ps, by cause). ``FAIL slack``: setup -8.7 ps, 7 of 10,906
endpoints, all mc_data into the partial sums; hold +7.6 ps at FF::

    func SS: 22 of 23665 endpoint checks below +20.0 ps
      max setup      mc_ inputs into the partial sums        19   -8.7  u_in.line_sum4_q[75]/D (from mc_data[16])
      max output setup mc_last to mc_ready                   1    0.3  mc_ready (from mc_last)
      max setup      extractor into the lane registers        2   18.7  g_lane[3].u_lane.bank0_enable_q/D
                                                                       (from u_hdr.lane_offset_q[31]/QN)
    func FF (hold, below +20 ps; shift FF alike)
      min hold       macro read and merge                    34    7.6  g_lane[1].u_lane.u_bank0.u_ram/addr_in[4]
      min hold       scan stitching (SI pins)               458    9.1  u_rbuf.skid0_data[192]/SI
      min hold       APB                                     40   11.0  u_apb.u_slave.hold_data[6]/D (from apb_pwdata[6])
      min hold       pass-through                           288   12.7  u_pt.g_byte[50].stage1_byte[3]/D
      min hold       extractor, return buffer, header,        -   14.2 to 16.8
                     lane command, input stage

The plan's estimate held for the mc_data paths (-8.7 ps) and mc_ready (+0.3 ps). The lane command
registers kept +28.5 ps at SS (the estimate, about +18 ps, took 74 ps off the flow's +91.8 ps for
r51 after the tree; sign-off reads more there), the return buffer +39.0 ps and the event counters' upper increment
+149.4 ps, none under 20 ps.

The grouping needed three groups of its own (``flow/scripts/failing_groups.py``): scan stitching
(SI pins, first), the ``mc_`` inputs into the partial sums and the lane command registers; the spare
flops' SI pins of release 1.3 were in no group, which stopped the script (as it must).

Trials at 869 ps
----------------

=====  ==============================================  =================================================
Run    Settings (flow/narrow.mk, or on make's command  Result
       line with NARROW_DIR)
=====  ==============================================  =================================================
r56    control: 869 ps, the base's list for hold       global route: no overflow; busiest mouth lane 1,
       repair (HOLD_CELLS empty), hold margin 7 ps     83.8% mean (1.3: 88%). After the tree: mc_ready
                                                       +17.1 ps, input +36.6 ps, lane command +73.4 ps.
                                                       Sign-off at 869 ps: setup +17.8 ps (mc_ready),
                                                       hold +8.46 ps. 3,230 hold buffers (274.9 um2)
r57    the kit's hold cells for hold repair, then the  global route: no overflow; lane 1's mouth 85.1%.
       list (HOLD_CELLS = HB1xp67 to HB4xp67, RVT);    After the tree: mc_ready +17.1, input +36.4,
       hold margin 7 ps                                lane command +73.4 ps. Sign-off at 869 ps:
       hold margin 7 ps                                setup +17.7 ps (mc_ready), hold +8.46 ps; at
                                                       943 ps +91.7 ps. 2,967 hold buffers (207.0 um2).
                                                       Hold spread 1.03 ps (SRAM pins): margin 8 ps
r58    r57 with hold margin 8 ps, and mc_last and      global route: no overflow; lane 1's mouth 84.9%.
       mc_ready without port buffers                   Sign-off at 869 ps: setup +35.9 ps (mc_ready),
       (PORT_UNBUFFERED, commit 9d980b3)               hold +8.73 ps, but ``FAIL electrical``: mc_last
                                                       meets logic with no buffer (every port needs one);
                                                       setup repair had put a buffer back on mc_ready.
                                                       Dropped
r59    r57 with hold margin 8 ps: taken                global route: no overflow; lane 1's mouth 84.7%
                                                       (the others 41.6 to 57.8%). After the tree:
                                                       mc_ready +17.1 ps, input +36.4, lane command
                                                       +73.4, return buffer +92.5. Sign-off at 869 ps:
                                                       setup +17.8 ps (mc_ready), hold +8.17 ps. Hold
                                                       spread 1.21 ps (SRAM pins): margin 8 ps holds
=====  ==============================================  =================================================

At 869 ps the synthesis alone closed the mc_data paths into the partial sums: +40.8 ps at sign-off
on r56 against -8.7 ps on r51, from a netlist made for 869 ps (the first outline closed them the same
way with the same RTL). The worst path of every trial is mc_last to mc_ready through the block, one
AOI21 between the west pins' input and output buffers (21.2 and 24.1 ps of the 63.4 ps it takes on
r57), as on the first outline (+18.3 ps in release 1.3). r58 tried it without those two buffers and
gained 18 ps, but sign-off asks for a buffer at every port (``electrical``), so the buffers stay and
the path keeps +17.8 ps: its two port buffers and one AOI21. No other change at its cause was tried.

Hold repair on the kit's hold cells (R15-2)
-------------------------------------------

``flow/scripts/hold_repair.tcl``: each hold repair of the clock-tree and global-route stages runs
first with HB1xp67 to HB4xp67 (RVT) freed from the dont-use list, then again with the list, and each
pass prints what it added by master (``hold_repair:`` lines of ``cts.log`` and ``route.log``). On r59:

=========================  ==========================================================  ===========
Pass                       Cells added (net, by master)                                Worst hold
=========================  ==========================================================  ===========
tree, hold cells           HB1 +291, HB2 +541, HB3 +341, HB4 +121; BUFx2 -124, BUFx4    8.16 ps
                           -7 (resized into hold cells): 1,163
tree, the list             none                                                        8.16 ps
global route, hold cells   HB1 +1,389, HB2 +250; BUFx2 -496, BUFx3 -8, BUFx4 -29 and    8.16 ps
                           others (resized): 1,104
global route, the list     BUFx2 +469, BUFx4 +125 and others: 592                      8.16 ps
=========================  ==========================================================  ===========

The repair takes all four hold cells, not one: it picks the size for each end. The negative counts
are resized cells: each pass's net count equals the buffers that its log inserted (RSZ-0032), next
to its resized instances (RSZ-0132). The list's pass never found an end that missed the margin, on
r57 or r59, after the tree or on the global routes (``RSZ-0033 No hold violations found``): after
the tree it added nothing, but on the global routes it padded ends that met the margin narrowly, in
hand (``RSZ-9495``: 824 such ends and 592 buffers on r59, 914 and 614 on r57). Those buffers are
not the ends that the hold cells left, which the plan meant the pass for; they are the in-hand
padding that release 1.3 found in the routed repair (``runs/r45-base.rst``), where
``-hold_missed_only`` stopped it. The right fix is that option on the second pass; it was found
after the release run and is not in release 1.5, since it changes the layout. The routed repair on
extracted wires keeps the list (it padded none).

Against r56 (the same netlist and settings with the list alone) and r51 (943 ps), from ``make
census`` and sign-off's timing at 869 ps:

==========================================  =========  =========  =========  =========
Figure                                      r51        r56        r57        r59
==========================================  =========  =========  =========  =========
hold buffers                                3,470      3,230      2,967      3,026
hold buffers' area                          301.2 um2  274.9 um2  207.0 um2  210.7 um2
  from ``pt_in_``                           1,504      1,225      960        956
  from ``mc_``                              984        845        756        754
  into SRAM pins                            740        875        770        797
  scan stitching                            137        147        290        308
  register to register                      88         61         154        147
buffers and inverters (spares apart)        11,651     11,689     11,380     11,493
placed cells                                24,488     24,783     24,472     24,579
cell area                                   3,697.7    3,710.2    3,630.7    3,649.9 um2
wire length                                 299,623    318,629    316,988    316,754 um
setup at SS, ``mc_`` into the partial sums  -8.7       +40.8      +31.1      +24.8 ps
setup at SS, pass-through stage 1           +120.2     +126.7     +72.8      +78.1 ps
setup at SS, worst (mc_ready)               +0.3       +17.8      +17.7      +17.8 ps
hold at FF, worst                           +7.6       +8.46      +8.46      +8.17 ps
==========================================  =========  =========  =========  =========

r51's setup is at 869 ps on its 943 ps netlist (r55). Power is measured by the whole sign-off alone
(r61 below: r59's layout; r52 for r51).

Against the control r56, the hold cells took 263 hold buffers and 67.9 um2 (25% of the hold
buffers' area) off, 309 buffers and inverters, 79.5 um2 of cell area and 1,641 um of wire. They
cost setup on the paths they pad, as the plan said: the mc_data ends into the partial sums lost 9.7
ps (+40.8 to +31.1 ps) and the pass-through's stage-1 registers 53.9 ps (+126.7 to +72.8 ps), since
an HB cell is slower at SS than the BUFx2 that it replaces; the layout's worst setup did not move
(+17.7 against +17.8 ps, mc_ready, which holds no hold pad), and every padded class keeps more than
the 20 ps that each setup repair aims at. The change is kept on that ground. The global routes of
r57 hold more pads than r56's (1,731 against 881), 614 of them from the list's in-hand pass above;
in scan stitching (290 against 147) and on register paths into the header (114 against 48) the
pads were not analysed by class, so how much of each comes from that pass is not known.

Hold margin (R15-1, R15-4)
--------------------------

``make hold-spread`` times sign-off's worst hold path at FF of each end class (SRAM pins,
``pt_in_``, ``mc_``, scan stitching in the shift mode, register to register, and ``lc_`` and
``apb_`` beside them) in the flow's own session (SS and FF loaded, its own extraction and port references, as its repairs see
them) and compares it with sign-off's slack; the flow's timer on sign-off's parasitics is printed
beside, to tell wires from timers. ``make check-hold-margin`` fails where the layout's HOLD_MARGIN
is under the 6 ps kept plus the largest spread rounded up to the next ps.

==================  ======================  ======================  ======================
Class               r51 (margin 7 ps)       r57 (margin 7 ps)       r59 (margin 8 ps)
==================  ======================  ======================  ======================
SRAM pins           +2.36 (addr_in, +7.60)  +1.03 (we_in, +8.86)    +1.21 (we_in, +8.17)
``pt_in_``          -1.76 (+12.68)          -1.88 (+18.48)          -2.28 (+17.81)
``mc_``             -3.05 (+16.76)          +0.44 (+18.15)          +0.03 (mc_ready, +19.00)
scan                -0.34 (+9.06)           +0.17 (+8.46)           +0.30 (+9.67)
register to reg.    +1.43 (+14.18)          -0.11 (+14.79)          +0.54 (+13.40)
margin flow part    3 ps                    2 ps                    2 ps
==================  ======================  ======================  ======================

Spread in ps (the flow's slack less sign-off's) with sign-off's slack in brackets. On r51 the
SRAM pin that set sign-off's hold read 2.36 ps more in the flow, not the pass-through's 1.68 ps that
release 1.4 measured, so r51's own margin (7 ps) was 2 ps short of the rule. r57, built with 7 ps,
measured 1.03 ps (flow part 2 ps): ``make check-hold-margin HOLD_MARGIN=7`` on it fails
(``CHECK hold-margin FAIL: HOLD_MARGIN 7 ps leaves 1 ps beside the 6 ps kept, under the spread's
flow part 2 ps``). r59 was laid out with 8 ps and measured 1.21 ps: ``CHECK hold-margin PASS``.

Every configuration takes a goal of hold_slack_ns at least 0.006, so that a layout which keeps
less than 6 ps fails sign-off in both grades.

The rule looks at one path a class. On r51, among the 300 worst sign-off ends of each class, the
spread reached +5.86 ps on a return buffer write-data pin (sign-off +15.37 ps), +3.54 ps on a
register path and +2.63 ps in scan stitching, all far from the worst hold; an end repaired down to
the margin whose spread is that large would keep less than 6 ps. The goal above catches such a
layout. For the port-to-port path mc_last to mc_ready, the flow's timer on sign-off's wires keeps
the constraints' budgets (its check is on a virtual clock there), so that column (+0.03 ps on r59)
is not comparable; the spread itself compares the flow's own session with sign-off (+19.02 against
+19.00 ps).

r60: the taken trial in build/narrow
------------------------------------

``make LAYOUT=narrow layout`` from the committed settings rebuilt r59 equal byte for byte (final DEF
and netlist) in ``build/narrow``. The hand-off views (``make LAYOUT=narrow handoff``, both grades'
constraints) read back 36 items; the LEF and pin order are equal to release 1.4's
(``views/narrow``).

r61: whole sign-off of the six configurations
---------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` in the working folder on commit 543650b with the
``Makefile`` change that adds the hold-margin check to ``make signoff`` (committed after the run,
unchanged): the base, its metal ECO and the derivative r60 to GDS, both products' hand-off views
(36 items read back each), release 1.3's nine files against their checksums (``CHECK base-sums
PASS``; the base's stages from the clock tree on ran again, since their scripts had changed, and
rebuilt the same files), the project's checks, then the six configurations whole, then ``make
check-hold-margin`` on the 1.06 GHz run's parasitics. 82 minutes (08:09 to 09:30, beside other
runs).

::

    signoff: dcmp: SIGNOFF PASS dcmp: 29 passed; not applicable: frozen, antenna, levels, faults, record
    signoff: dcmp_fast: SIGNOFF PASS dcmp_fast: 29 passed; not applicable: frozen, antenna, levels, faults, record
    signoff: dcmp_eco: SIGNOFF PASS dcmp_eco: 30 passed; not applicable: antenna, levels, faults, record
    signoff: dcmp_eco_fast: SIGNOFF PASS dcmp_eco_fast: 30 passed; not applicable: antenna, levels, faults, record
    signoff: dcmp_narrow: SIGNOFF PASS dcmp_narrow: 29 passed; not applicable: frozen, antenna, levels, faults, record
    signoff: dcmp_narrow_fast: SIGNOFF PASS dcmp_narrow_fast: 29 passed; not applicable: frozen, antenna, levels, faults, record
    signoff: CHECK hold-margin PASS: HOLD_MARGIN 8 ps = 6 ps kept + 2 ps, the spread's flow part 2 ps

The four configurations of release 1.3's product recorded the same figures as before (their rows of
``runs/signoff.csv`` unchanged); the derivative's two were recorded anew. The new goal
hold_slack_ns at least 0.006 passed in all six (+7.3 ps on the first outline, +8.2 ps on the
derivative).

The derivative (r59 = r60), from ``python3 flow/scripts/signoff_figures.py`` on each run:

============================================  ======================  ======================  ===================
Figure                                        1.15 GHz (869 ps)       1.06 GHz (943 ps)       r51 (943 ps, r52)
============================================  ======================  ======================  ===================
setup slack at SS                             +17.8 (mc_ready)        +91.8                   +65.3
setup slack at SS into a register             +24.8 (mc_data[30] to   +98.8                   +65.3
                                              line_sum4_q[111])
hold slack at FF                              +8.2 (SRAM we_in)       +8.2                    +7.6
power, TT workload                            139.0 mW                128.2 mW                128.5 mW
static IR drop at TT, VDD / VSS               1.82 / 1.86%            1.68 / 1.72%            1.68 / 1.72%
core_clk mean arrival, SS / TT / FF           224.4 / 163.5 / 131.4   the same                241.6 / 178.2 / 144.3
cells synthesised                             17,041                  the same                16,761
cells placed (563 spare)                      24,579                  the same                24,488 (556)
cell area                                     3,649.9 um2             the same                3,697.7 um2
wire length                                   316,755 um              the same                299,623 um
spare clusters, farthest cell                 45 (29 full, 16         the same                45, 14.45 um
                                              small), 14.70 um
scan chains                                   16, at most 346 flops   the same                the same
============================================  ======================  ======================  ===================

The setup at 943 ps into a register is the 869 ps path's +24.8 ps plus 74 ps. Against release 1.3's
product at 869 ps (r45): setup +18.3 ps (mc_ready), hold +7.3 ps, power 140.3 mW, IR drop 1.73 /
1.75%. The IR drop peaks at the return buffer's macro ``u_rbuf.g_ram[3]`` (x 129.0, y 67.9 um) in
both grades.
