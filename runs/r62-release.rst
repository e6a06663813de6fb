r62: release run of 1.5, six configurations
===========================================

A release run is ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of the release commit,
made beside the locked files with ``build/`` an empty link to a scratch folder. Release 1.5's run
built every stage of both layouts from the library set: the base and its metal ECO and the patched
synthesis at the base's 8 threads, the derivative at its 7 (``flow/narrow.mk``).

``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit 3231331, 94.6 minutes (5,675 s),
while ``make ci`` ran through ``.ci/run`` with an empty HOME on another clean clone of the same
commit and passed in 474 s (7.9 minutes). It built and checked release 1.3's base, metal ECO,
patched synthesis and hand-off views (36 items read back), release 1.3's nine files against their
checksums (``CHECK base-sums PASS``: all equal, the two GDS with their record dates zeroed), the
derivative's layout and views (both grades' constraints, 36 items read back), the project's own
checks and their bad inputs, equivalence, the reset X checks and the scan flush of the three routed
netlists, then ``signoff run ... --release`` on the six configurations, each whole, in turn, and the
derivative's hold margin against its spread on the 1.06 GHz run's parasitics::

    signoff: dcmp: SIGNOFF PASS dcmp: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: dcmp_fast: SIGNOFF PASS dcmp_fast: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: dcmp_eco: SIGNOFF PASS dcmp_eco: 31 passed; not applicable: antenna, levels, faults
    signoff: dcmp_eco_fast: SIGNOFF PASS dcmp_eco_fast: 31 passed; not applicable: antenna, levels, faults
    signoff: dcmp_narrow: SIGNOFF PASS dcmp_narrow: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: dcmp_narrow_fast: SIGNOFF PASS dcmp_narrow_fast: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: CHECK hold-margin PASS: HOLD_MARGIN 8 ps = 6 ps kept + 2 ps, the spread's flow part 2 ps

Every configuration compared the lock (3 of 3: limits and ``tb/``, the derivative's two limits files
among them), its committed views with the built ones (rebuilt 2 of 2), its goals (the new
hold_slack_ns at least 0.006 among them; the derivative's 8 of 8, die width and height included)
and its main figures with its rows in ``runs/signoff.csv`` (record 20 of 20 each, against r61).

The layouts are those of the records: release 1.3's files equal their checksums (r45/r46), and the
derivative's final DEF and netlist equal r59's and r60's byte for byte. The figures are therefore
those of ``runs/r55-narrow-869.rst`` (r61) for the derivative and ``runs/r45-base.rst`` and
``runs/r47-release.rst`` for release 1.3's product. The notes that limit what was judged are those
of r61 and r54: SRAM paths, power and IR drop are estimates on typical-only views, the SRAMs are
black boxes in DRC and LVS, ASAP7 has no device-level LVS deck, DRC ran on the command's sample of
windows, and at a release the ECO's and the derivative's added bench run (test=apbheld) is not
counted; ``make eco-bench`` ran it inside ``make signoff`` and it passed.
