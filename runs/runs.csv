run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,core_um,record,change
r01,synthesis,+4 (estimate),0,-,-,-,2490.5,-,r01-first-synthesis.rst,first synthesis of the RTL at 943 ps
r02,placement,-97.5,-1163.9,17.0,crowded (11740 first-route faults foreseen),-,3112,153.2 x 109.4,r02-channel-blockages.rst,60% density blockages in the lane and return-buffer channels
r03,placement,+3.1,0,19.1,3% of die over capacity,-,3112,153.2 x 109.4,r02-channel-blockages.rst,no channel blockages
r04,placement,+33.2,0,20.8,2% of die over capacity,-,3126.0,153.4 x 109.4,r04-adder-cells.rst,FAx1 barred in synthesis and layout
r05,placement,+48.3,0,21.2,4% of die over capacity,-,3155.6,153.5 x 109.6,r06-pass-through-bands.rst,newer RTL (16690 cells); clean build from make clean
r06,placement,+66.6,0,20.7,3% of die over capacity,-,3155.5,153.5 x 109.6,r06-pass-through-bands.rst,scan_en timed from the clock edge in the flow
r07,placement,+19.7,0,20.3,2% of die over capacity,-,3160,153.5 x 109.6,r06-pass-through-bands.rst,west and east columns at 0.3 of the free width (kept at 0.4)
r08,placement,+27.1,0,20.4,3% of die over capacity,-,3213.4,153.5 x 109.6,r06-pass-through-bands.rst,pass-through stages held in the north and south bands
r09,placement,+76.5,0,19.8,3% of die over capacity,-,3167.6,153.5 x 109.6,r06-pass-through-bands.rst,scan chains in true serpentine order (r05 to r08 cut the chains by x alone)
r10,detailed route,+7.3,0,5.7,0 (global route),26,3714.3,153.5 x 109.6,r10-clock-tree-and-route.rst,first clock tree (SS and FF repair) and route; adjacent macros 0.01 um apart
r11,GDS,+29.4 (sign-off),0,7.5 (sign-off),0 (global route),0,3683.6,153.5 x 109.6,r10-clock-tree-and-route.rst,macros 0.08 um apart; sign-off clocks fail: SRAM clock pins on leaf nets
r12,GDS,+45.6 (sign-off),0,2.5 (sign-off),0 (global route),0,3550.0,153.5 x 109.6,r10-clock-tree-and-route.rst,one clock buffer per SRAM beside its pins; layout checks pass
r13,GDS,+32.3 (sign-off),0,6.2 (sign-off),0 (global route),0,3636.4,153.5 x 109.6,r10-clock-tree-and-route.rst,hold margin 10 ps and ECO stage on extracted wires
r14,GDS,+56.8 (sign-off),0,8.8 (sign-off),0 (global route),0,3640.9,153.5 x 109.6,r14-power-grid-mesh.rst,M8 and M9 mesh at 10.8 um centred on the core; IR drop VSS 3.08% to 1.61% and VDD 2.86% to 1.60%
r15,sign-off (whole),+56.8,0,8.8,0,0,3640.9,153.5 x 109.6,r15-signoff.rst,"whole sign-off run on the layout of r14: SIGNOFF PASS, 28 checks passed"
r16,GDS,+31.3 (sign-off),0,12.5 (sign-off),0 (global route),0,3700.8,153.5 x 109.6,r16-review-cases.rst,core reset held 64 cycles and synchronised resets crossed (RV-2); outline fixed at RTL freeze
r17,sign-off (whole),+31.3,0,12.5,0,0,3700.8,153.5 x 109.6,r17-signoff.rst,"whole sign-off run on the layout of r16: SIGNOFF PASS, 28 checks passed"
r18,GDS,+38.3 (sign-off),0,5.6 (sign-off),0 (global route),0,-,153.5 x 109.6,r19-counter-paths.rst,event counters carry their upper 24 bits from a register; counters +31.3 to +106.5 ps; header leads
r19,GDS,+42.2 (sign-off),0,14.7 (sign-off),0 (global route),0,-,153.5 x 109.6,r19-counter-paths.rst,hold margin 10 to 16 ps: sign-off hold at FF +5.6 to +14.7 ps
r20,sign-off (whole),+42.2,0,14.7,0,0,3738.0,153.5 x 109.6,r20-signoff.rst,"whole sign-off run on the layout of r19 under the revised limits: SIGNOFF PASS, 29 checks passed, die-area goal met"
r21,sign-off (release),+42.2,0,14.7,0,0,3738.0,153.5 x 109.6,r21-release.rst,"release run of 1.0 on a fresh clone of commit 032851b with the release bars: SIGNOFF PASS, 30 checks passed; same layout and figures as r20"
r22,clock tree,+24.9 (flow),0,-1.0 (flow; bounded port budgets),-,-,-,153.5 x 109.6,r22-hold-and-buffers.rst,on r19's placement: port budgets read on each stage's wires and bounded per corner with the SRAMs out of the pick; hold margin 16 to 7 ps; 2619 hold buffers at the clock tree against 3192
r23,GDS,+41.4 (sign-off),0,8.8 (sign-off),0 (global route),0,-,153.5 x 109.6,r22-hold-and-buffers.rst,r22 with each SRAM clock buffer two tree levels above its register's leaf: 3107 hold buffers against 4827; SRAM classes 1020 to 337
r24,GDS,+35.8 (sign-off),0,12.9 (sign-off),0 (global route),0,3699.7,153.5 x 109.6,r27-signoff.rst,on r19's netlist and flow: the grid feeds rail ends with short M5 straps; IR drop 1.80 / 1.95% to 1.60 / 1.62%
r25,GDS,+25.8 (flow),0,-1.8 (flow; bounded port budgets),0 (global route),0,-,153.5 x 109.6,r22-hold-and-buffers.rst,r23 with the pass-through's stage-1 clock gates on five clock buffers of their own: 3890 hold buffers; dropped
r26,GDS,+11.1 (flow),0,7.3 (flow),0 (global route),0,3551.8,153.5 x 109.6,r27-signoff.rst,release 1.1 from synthesis: per-lane shifters (SP-7); rail ends fed; the flow of r23; 3219 hold buffers
r27,sign-off (whole),+28.1,0,6.4,0,0,3551.8,153.5 x 109.6,r27-signoff.rst,"whole sign-off run on the layout of r26 with --record: SIGNOFF PASS, 29 checks passed, tb/ locked"
r28,sign-off (release),+28.1,0,6.4,0,0,3551.8,153.5 x 109.6,r28-release.rst,"release run of 1.1 on a fresh clone of commit 6ce98df beside the locked files with the release bars: SIGNOFF PASS, 30 checks passed; same layout and figures as r27"
r29,sign-off (timing),-45.9 at 869 ps,-1349.3,6.4,-,-,3551.8,153.5 x 109.6,r29-baseline-869.rst,sign-off timing of the 1.1 layout (r26) at 869 ps and 943 ps (+28.1 there); flow through placement at 869 ps on the 1.1 RTL: 55 failing checks in five causes
r30,GDS,+6.8 (sign-off at 869 ps),0,7.9,0 (global route),0,3635.7,153.5 x 109.6,r32-signoff.rst,counters in four bytes; header prefix sum started on beat 0; hold repair off mc_last to mc_ready; flow at 869 ps
r31,GDS,+14.2 (sign-off at 869 ps),0,10.2,0 (global route),0,3698.4,153.5 x 109.6,r32-signoff.rst,r30 and mc_last to mc_ready's cells placed between its pins
r32,sign-off (whole both grades),+14.3 at 869 ps / +88.3 at 943 ps,0,8.9,0 (global route),0,3701.2,153.5 x 109.6,r32-signoff.rst,r31 with the path's cells in path order; make signoff --record on commit f1b09a4: SIGNOFF PASS dcmp and dcmp_fast (29 checks each); 4256 hold buffers
r33,GDS,+4.0 (sign-off at 869 ps),0,10.4,0 (global route),0,3678.0,153.5 x 109.6,r32-signoff.rst,r32 with each SRAM clock buffer one tree level higher: 3917 hold buffers but mc_data into the partial sums at +4.0 ps; not taken
r34,sign-off (release both grades),+14.3 at 869 ps / +88.3 at 943 ps,0,8.9,0,0,3701.2,153.5 x 109.6,r34-release.rst,release run of 1.2 on a fresh clone of commit 306090a beside the locked files with the release bars: SIGNOFF PASS dcmp and dcmp_fast (30 checks each); same layout and figures as r32
r35,GDS,+16.5 (flow at 869 ps),0,7.6,0 (global route),0,-,153.5 x 109.6,r45-base.rst,spare clusters placed after the first global placement; mc_last to mc_ready timed on a virtual clock (common clock credit); register branches on mc_data; the routed repair padded 763 hold buffers for two ends at 6.89 ps
r36,GDS,+10.3 (sign-off at 869 ps),0,7.3,0 (global route),0,-,153.5 x 109.6,r45-base.rst,r35 with branches by buffer tree and the routed repair on ends that miss the margin alone (-hold_missed_only): 1 hold buffer there; sign-off parasitics failed on the spare tie nets
r37,GDS,+16.9 (flow at 869 ps),0,7.0,0 (global route),0,-,153.5 x 109.6,r45-base.rst,r36 with the setup repair's hold buffers taken off the trunks before hold repair
r38,GDS,+14.6 (sign-off at 869 ps),0,8.8,0 (global route),0,-,153.5 x 109.6,r45-base.rst,r37 with scan chains taken again by clock arrival after the tree (the final netlist later found not equivalent: repeaters shared with logic moved)
r39,GDS,+9.5 (sign-off at 869 ps),0,4.6,0 (global route),0,-,153.5 x 109.6,r45-base.rst,r38 with -hold_missed_only in every hold repair: 2862 hold buffers but sign-off hold at FF +4.6 ps below the 6 ps kept for the chip; dropped
r40,GDS,+14.4 (flow at 869 ps),0,-3.9,0 (global route),0,-,153.5 x 109.6,r45-base.rst,r38 with a tie cell for each spare flop: a fill register's trunk left without a branch at global route missed hold; tie nets still without parasitics in sign-off
r41,GDS,+14.4 (flow at 869 ps),0,7.1,0 (global route),0,-,153.5 x 109.6,r45-base.rst,r38 with the spare tie nets named apart from any instance (sign-off parasitics pass) and branches also at global route; equivalence of the final netlist failed (scan order)
r42,GDS,+10.8 (sign-off at 869 ps),0,8.8,0 (global route),0,-,153.5 x 109.6,r45-base.rst,r41 with the scan order moving no repeater shared with logic: final netlist equivalent
r43,clock tree,+0.7 (flow at 869 ps),-,7.1,-,-,-,153.5 x 109.6,r45-base.rst,r42 with the partial-sum registers one clock buffer later (BUFx4 per leaf): +38 ps of clock at SS and hold pads on their short paths; dropped
r44,GDS,+18.3 (sign-off at 869 ps),0,7.3,0 (global route),0,-,153.5 x 109.6,r45-base.rst,r42 with every setup repair aiming at 20 ps (10/5/5 ps before)
r45,sign-off (whole four configurations),+18.3 at 869 ps / +92.3 at 943 ps,0,7.3,0 (global route),0,3746.0,153.5 x 109.6,r45-base.rst,r44's layout rebuilt (equal byte for byte); make signoff --record on commit 3f44704: SIGNOFF PASS dcmp and dcmp_fast (29 checks each) and dcmp_eco and dcmp_eco_fast (30 each); 3731 hold buffers; 594 spare cells
r46,metal ECO,+18.3 at 869 ps / +92.3 at 943 ps,0,7.3,-,0,3746.0,153.5 x 109.6,r46-metal-eco.rst,make metal-eco on r45: review row SP-8 from spare_0 (one flop and four gates); 14 pins reconnected; 10 nets rerouted on M2 to M4 with every other net held; M1 to M4 and V1 to V3 changed; signed off under dcmp_eco and dcmp_eco_fast in r45's run
r47,sign-off (release four configurations),+18.3 at 869 ps / +92.3 at 943 ps,0,7.3,0,0,3746.0,153.5 x 109.6,r47-release.rst,release run of 1.3 on a fresh clone of commit 9dee6b8 beside the locked files with the release bars: SIGNOFF PASS dcmp and dcmp_fast (30 checks each) and dcmp_eco and dcmp_eco_fast (31 each); same layouts and figures as r45 and r46
r48,GDS (derivative),+68.2 at 943 ps (sign-off),0,7.8,0 (global route),0,3722.8,137.8 x 109.6,r48-narrow.rst,derivative in the narrow slot: lane channels 8.5/10/7/6 um from release 1.3's region measurement; gap 0.87 um; bands 5.7 um; spares counting ports and split in narrow bands; lane 1 mouth 89% (1.3: 88%)
r49,GDS (derivative),+50.4 at 943 ps (sign-off),0,9.7,0 (global route),0,3689.6,137.8 x 109.6,r48-narrow.rst,r48 with every lane channel 7.875 um; lanes 2 and 6 mouths busier (61/60%); not taken
r50,GDS (derivative),+41.3 at 943 ps (sign-off),0,6.5,0 (global route),0,3708.4,137.8 x 109.6,r48-narrow.rst,r48 with lane channels 8.5/10.5/7/5.5 um; 88 cells beyond the spares' 15 um; not taken
r51,GDS (derivative),+65.3 at 943 ps (sign-off),0,7.6,0 (global route),0,3697.7,137.8 x 109.6,r48-narrow.rst,r48 with lane channels 8/10.5/7/6 um: every mouth at or under 1.3's busiest (lane 1 81%); lane command +91.8 ps after the tree; taken
r52,sign-off (whole five configurations),+18.3 at 869 ps / +92.3 at 943 ps (1.3); +65.3 at 943 ps (derivative),0,7.3 (1.3); 7.6 (derivative),0 (global route),0,3746.0 / 3697.7,153.5 x 109.6 / 137.8 x 109.6,r48-narrow.rst,make signoff NARROW_SIGNOFF_FLAGS=--record on commit 8053bbe: SIGNOFF PASS dcmp and dcmp_fast (30 each) and dcmp_eco and dcmp_eco_fast (31 each) against r45's record; dcmp_narrow (29) recorded; release 1.3's nine files equal to their checksums
r53,sign-off (release five configurations),-,-,-,-,-,-,-,r54-release.rst,release run on a fresh clone of commit a37f6eb: FAILED after 19 minutes at make test-checks (the derivative's bad floorplans read its placed DEF before make signoff built it); release 1.3's nine files equal to their checksums before it stopped
r54,sign-off (release five configurations),+18.3 at 869 ps / +92.3 at 943 ps (1.3); +65.3 at 943 ps (derivative),0,7.3 (1.3); 7.6 (derivative),0,0,3746.0 / 3697.7,153.5 x 109.6 / 137.8 x 109.6,r54-release.rst,release run of 1.4 on a fresh clone of commit 7770ca8 beside the locked files: SIGNOFF PASS dcmp and dcmp_fast (30 each); dcmp_eco and dcmp_eco_fast (31 each); dcmp_narrow (30); release 1.3's files equal to their checksums; the derivative equal to r51 byte for byte
r55,sign-off timing (derivative at 869 ps),-8.7 at 869 ps (sign-off),-26.6,7.6,-,-,3697.7,137.8 x 109.6,r55-narrow-869.rst,"r51's routed layout timed at 869 ps (signoff/dcmp_narrow_fast.toml --only timing): 7 endpoints miss, all mc_data into the partial sums; mc_last to mc_ready +0.3 ps; the baseline of release 1.5"
r56,GDS (derivative),+17.8 at 869 ps (sign-off timing),0,8.46,0 (global route),0,3710.2,137.8 x 109.6,r55-narrow-869.rst,control: the patched RTL synthesised at 869 ps on r51's floorplan with the list alone for hold repair and a 7 ps margin; 3230 hold buffers (274.9 um2)
r57,GDS (derivative),+17.7 at 869 ps / +91.7 at 943 ps (sign-off timing),0,8.46,0 (global route),0,3630.7,137.8 x 109.6,r55-narrow-869.rst,r56 with hold repair on the kit's hold cells (HB1xp67 to HB4xp67) then the list; 2967 hold buffers (207.0 um2); hold spread 1.03 ps on an SRAM pin: margin 8 ps
r58,GDS (derivative),+35.9 at 869 ps (sign-off timing),0,8.73,0 (global route),0,-,137.8 x 109.6,r55-narrow-869.rst,r57 with an 8 ps margin and mc_last and mc_ready without port buffers: sign-off electrical FAIL (mc_last meets logic with no buffer); dropped
r59,GDS (derivative),+17.8 at 869 ps (sign-off timing),0,8.17,0 (global route),0,3649.9,137.8 x 109.6,r55-narrow-869.rst,r57 with an 8 ps hold margin; hold spread 1.21 ps (margin holds); lane 1's mouth 84.7% (1.3: 88%); taken
r60,GDS (derivative),+17.8 at 869 ps,0,8.17,0 (global route),0,3649.9,137.8 x 109.6,r55-narrow-869.rst,r59's settings committed and built in build/narrow: equal to r59 byte for byte (final DEF and netlist); hand-off views read back (36 items) with LEF and pin order equal to release 1.4's
r61,sign-off (whole six configurations),+18.3 at 869 ps / +92.3 at 943 ps (1.3); +17.8 at 869 ps / +91.8 at 943 ps (derivative),0,7.3 (1.3); 8.2 (derivative),0 (global route),0,3746.0 / 3649.9,153.5 x 109.6 / 137.8 x 109.6,r55-narrow-869.rst,"make signoff SIGNOFF_FLAGS=--record on 543650b with the hold-margin step: SIGNOFF PASS for the six configurations; the derivative's two recorded anew; release 1.3's nine files equal to their checksums; CHECK hold-margin PASS (8 ps)"
r62,sign-off (release six configurations),+18.3 at 869 ps / +92.3 at 943 ps (1.3); +17.8 at 869 ps / +91.8 at 943 ps (derivative),0,7.3 (1.3); 8.2 (derivative),0,0,3746.0 / 3649.9,153.5 x 109.6 / 137.8 x 109.6,r62-release.rst,"release run of 1.5 on a fresh clone of commit 3231331 beside the locked files: SIGNOFF PASS dcmp, dcmp_fast, dcmp_narrow and dcmp_narrow_fast (30 each), dcmp_eco and dcmp_eco_fast (31 each); release 1.3's files equal to their checksums; the derivative equal to r59 byte for byte; CHECK hold-margin PASS; 94.6 minutes"
r63,GDS (parity derivative),+18.2 at 869 ps (sign-off timing),0,8.54,0 (global route),0,3854.5,153.5 x 109.6,r63-parity.rst,"derivative with a parity-protected dictionary (16 fakeram7_256x34) in the first outline at 869 ps: starting utilisation 57.4%; lane channels 10/10.5/9/8 um from release 1.3's mouths; spare cover 14 um; hold cells then the list on missed ends only; hold margin 8 ps, under the rule over 20 ends a class (spread 5.99 ps: 12 ps); not taken"
r64,GDS (parity derivative),+18.4 at 869 ps (sign-off timing),0,11.87,0 (global route),0,3866.3,153.5 x 109.6,r63-parity.rst,"r63 with hold margin 12 ps (6 ps kept + 6 ps spread over the 20 worst ends of each class): CHECK hold-margin PASS; 2806 hold buffers (192.5 um2); lane 1's mouth 81.7% (1.3: 88.2%); hand-off views read back (36 items), LEF and pin order equal to release 1.3's; taken"
r65,sign-off (whole both grades of the parity derivative),+18.4 at 869 ps / +92.4 at 943 ps,0,11.9,0 (global route),0,3866.3,153.5 x 109.6,r63-parity.rst,signoff run --record of dcmp_parity_fast then dcmp_parity on r64's layout: SIGNOFF PASS (29 checks each); power 142.2 / 131.3 mW; IR drop 1.72 / 1.71% at 1.15 GHz; mutants 30 of 30 and 19 of 20; figures recorded in runs/signoff.csv
r66,sign-off (release eight configurations),+18.3 at 869 ps / +92.3 at 943 ps (1.3); +17.8 / +91.8 (derivative 1.5); +18.4 / +92.4 (parity derivative),0,7.3 (1.3); 8.2 (derivative 1.5); 11.9 (parity derivative),0,0,3746.0 / 3649.9 / 3866.3,153.5 x 109.6 / 137.8 x 109.6 / 153.5 x 109.6,r66-release.rst,"release run of 1.6 on a fresh clone of commit cf410a4 beside the locked files: SIGNOFF PASS for the eight configurations (30 each, the ECO's two 31); release 1.3's and release 1.5's files equal to their checksums; both derivatives' hold margins held to their spread; 173.7 minutes"
r67,sign-off (release eight configurations again),+18.3 at 869 ps / +92.3 at 943 ps (1.3); +17.8 / +91.8 (derivative 1.5); +18.4 / +92.4 (parity derivative),0,7.3 (1.3); 8.2 (derivative 1.5); 11.9 (parity derivative),0,0,3746.0 / 3649.9 / 3866.3,153.5 x 109.6 / 137.8 x 109.6 / 153.5 x 109.6,r66-release.rst,"release run of 1.6 again, on a fresh clone of commit 372299c (the release commit with records, documents and three check mends) on a machine set up anew: SIGNOFF PASS for the eight configurations; release 1.3's and release 1.5's files equal to their checksums; both derivatives' hold margins held to their spread; the parity derivative's figures equal r65's; 93.7 minutes"
r68,"sign-off (eight configurations, throughput goal 500)",+18.3 at 869 ps / +92.3 at 943 ps (1.3); +17.8 / +91.8 (derivative 1.5); +18.4 / +92.4 (parity derivative),0,7.3 (1.3); 8.2 (derivative 1.5); 11.9 (parity derivative),0,0,3746.0 / 3649.9 / 3866.3,153.5 x 109.6 / 137.8 x 109.6 / 153.5 x 109.6,r68-throughput-goal.rst,"the eight configurations under the locked throughput goal of at least 500 lines per 1000 cycles (was 495), on a fresh clone of commit c98c338 with --release: SIGNOFF PASS for each (30, the ECO's two 31); bench_lines_per_kcycle 500 in each; release 1.3's and release 1.5's files equal to their checksums; both hold margins held to their spread; every figure equal to its row in runs/signoff.csv; 70.9 minutes"
r69,"probe (APB wait states, bench runs on the RTL)",-,-,-,-,-,-,-,r69-apb-waits.rst,"runs/apb_waits_probe.sh on release 1.3's product and the parity derivative at 943 and 869 ps: every mapped access served with 4 wait states, a DICT_DATA write with 4 or 5, except the access started in the first apb_clk cycle after an APB reset (5 or 6, the slave's reset counted); no verdict"
