r66: release run of 1.6, eight configurations
=============================================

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
