r66 and r67: release runs of 1.6, eight configurations
======================================================

A release run is ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of the release commit,
made beside the locked files with ``build/`` an empty link to a scratch folder. Release 1.6's run
built every stage of the three layouts from the library set: the base, its metal ECO and the
patched synthesis at the base's 8 threads, release 1.5's derivative at its 7 (``flow/narrow.mk``)
and the parity derivative at its 7 (``flow/parity.mk``).

``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit cf410a4, 173.7 minutes
(10,420 s), while ``make ci`` ran through ``.ci/run`` with an empty HOME on clean clones of commits
18b5e54 and 31ba6f7 (the release commit with CI and document changes only) and passed in 1,068 s
and 1,097 s. It built and checked release 1.3's base, metal ECO, patched synthesis and hand-off
views, release 1.3's nine files against their checksums (``CHECK base-sums PASS``), release 1.5's
derivative and its views against its fifteen checksums (``CHECK narrow-sums PASS``), the parity
derivative's layout and views (36 items read back), its bench (24 runs), the project's own checks
and their bad inputs, equivalence, the reset X checks and the scan flush of the four routed
netlists, then ``signoff run ... --release`` on the eight configurations, each whole, in turn, and
both derivatives' hold margins against their spread on their 1.06 GHz runs' parasitics::

    signoff: dcmp: SIGNOFF PASS dcmp: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: dcmp_fast: SIGNOFF PASS dcmp_fast: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: dcmp_eco: SIGNOFF PASS dcmp_eco: 31 passed; not applicable: antenna, levels, faults
    signoff: dcmp_eco_fast: SIGNOFF PASS dcmp_eco_fast: 31 passed; not applicable: antenna, levels, faults
    signoff: dcmp_narrow: SIGNOFF PASS dcmp_narrow: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: dcmp_narrow_fast: SIGNOFF PASS dcmp_narrow_fast: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: dcmp_parity: SIGNOFF PASS dcmp_parity: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: dcmp_parity_fast: SIGNOFF PASS dcmp_parity_fast: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: narrow: CHECK hold-margin PASS: HOLD_MARGIN 8 ps = 6 ps kept + 2 ps, the spread's flow part 2 ps
    signoff: parity: CHECK hold-margin PASS: HOLD_MARGIN 12 ps = 6 ps kept + 6 ps, the spread's flow part 6 ps

Every configuration compared the lock (2 or 3 items: the limits files and ``tb/``), its committed views with the built ones, its goals
and its main figures with its rows in ``runs/signoff.csv`` (record 20 of 20 in each of the eight: the parity derivative's against r65, the others against r61).

The layouts are those of the records: release 1.3's files equal their checksums (r45/r46),
release 1.5's derivative's equal theirs (r59), and the parity derivative is r64's layout, whose
figures r65 recorded (``runs/r63-parity.rst``). The notes that limit what was judged are those of
r65 and r61: SRAM paths, power and IR drop are estimates on typical-only views (the 256x34's power
scaled by width), the SRAMs are black boxes in DRC and LVS, ASAP7 has no device-level LVS deck,
DRC ran on the command's sample of windows, and the ECO's and release 1.5's derivative's added
bench run (test=apbheld) is not counted at a release.

r67: the release run again, on commit 372299c
---------------------------------------------

``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit 372299c, beside the locked files
with ``build/`` an empty link, on a machine set up anew since r66 with the tool versions that the
tools sheet lists (signoff 1.6d). 372299c is the release commit with the records, documents and CI
timing after it and three check mends that touch no layout stage: the parity floorplan's bad input
(``make test-checks-parity``), the parity pair in the grades check and ``make
parity-bench-contract``, each of which ran in r67 and passed. 93.7 minutes (5,619 s), while ``make
ci`` ran through ``.ci/run`` with an empty HOME on a clean clone of 372299c and passed in 721 s::

    signoff: dcmp: SIGNOFF PASS dcmp: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: dcmp_fast: SIGNOFF PASS dcmp_fast: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: dcmp_eco: SIGNOFF PASS dcmp_eco: 31 passed; not applicable: antenna, levels, faults
    signoff: dcmp_eco_fast: SIGNOFF PASS dcmp_eco_fast: 31 passed; not applicable: antenna, levels, faults
    signoff: dcmp_narrow: SIGNOFF PASS dcmp_narrow: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: dcmp_narrow_fast: SIGNOFF PASS dcmp_narrow_fast: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: dcmp_parity: SIGNOFF PASS dcmp_parity: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: dcmp_parity_fast: SIGNOFF PASS dcmp_parity_fast: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: narrow: CHECK hold-margin PASS: HOLD_MARGIN 8 ps = 6 ps kept + 2 ps, the spread's flow part 2 ps
    signoff: parity: CHECK hold-margin PASS: HOLD_MARGIN 12 ps = 6 ps kept + 6 ps, the spread's flow part 6 ps

with ``CHECK base-sums PASS: 9 files of build equal to checks/release-1.3.sums`` and ``CHECK
narrow-sums PASS: 15 files of build/narrow equal to checks/release-1.5.sums``; in each configuration
lock and rebuilt passed on their 2 or 3 items and record on 20 of 20. The parity derivative has no
checksums; its figures equal r65's rows in ``runs/signoff.csv`` to the digits kept there (setup
+18.384 and +92.384 ps, hold +11.866 ps, 142.19 and 131.288 mW, 17,976 synthesised, 331,836 um of
wire, cell area 3,866.32 um2), and it places 25,652 cells, as r65's record gives.

The parity derivative by pipeline stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``failing_groups.py --stages`` had stopped on the spare flops' scan inputs (``spare_*/SI``), which
no stage took; from commit 6547f36 they are a group of their own. On r67's 869 ps tables
(``build/signoff/dcmp_parity_fast/timing``), worst setup at SS and worst hold at FF per stage::

    stage                 setup SS   hold FF  worst setup path (endpoint <- startpoint)
    macro to merge         +122.6     none  g_lane[0].u_lane.hl_error_q/D <- g_lane[0].u_lane.u_bank1.u_ram/rd_out[7]
    extractor to macro      +75.1    +13.5  g_lane[0].u_lane.command_row_q[1]/D <- u_hdr.lane_offset_q[6]/QN
    fill buffer             +18.4    +12.8  mc_ready <- mc_last
    header                  +90.6    +12.3  u_hdr.lane_type_q[2]/D <- u_in.line_sum4_q[22]/QN
    return buffer           +66.4    +11.9  u_rbuf.u_skid1_gate.u_cell/ENA <- lc_ready
    pass-through            +81.0    +12.1  u_pt.g_byte[39].stage1_byte[6]/D <- pt_in_data[318]
    APB                    +164.0    +12.8  u_apb.u_regs.u_dict_words.byte3[6]/D <- u_apb.u_regs.capture_write/QN
    resets                 +358.3    +20.1  u_core_rst_hold.count[6]/D <- u_core_rst_hold.count[1]/QN
    scan outputs           +217.0    +73.3  scan_out[12] <- spare_27_dff0/QN
    spare cells            +419.3    +12.9  spare_8_dff0/SI <- u_in.fill_low_q[4]/QN

On the same run's tables of release 1.3's base at 869 ps (``dcmp_fast``) the macro-to-merge stage
reads +392.1 ps (into ``hl_word_q``): the parity check's register ``hl_error_q`` sets the
derivative's stage at +122.6 ps, and its worst setup stays ``mc_last`` to ``mc_ready`` (+18.4 ps
against the base's +18.3 ps).
