r53 and r54: release runs of 1.4, five configurations
=====================================================

A release run is ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of the release commit,
made beside the locked files with ``build/`` an empty link to a scratch folder. Release 1.4's runs
built every stage of both layouts from the library set and the synthesis with 8 threads: the base,
the metal ECO on it, the patched RTL's synthesis, and the derivative in the narrow outline.

r53: commit a37f6eb, failed
---------------------------

``make signoff`` stopped after 19 minutes, at ``make test-checks``: its derivative cases
(``test-checks-narrow``) read the derivative's placed DEF, which the recipe built only after the
project's checks. The record run r52 had run in a folder where the derivative was already built, so
it did not show. No sign-off configuration ran. Before it stopped, r53 had rebuilt release 1.3's
files from nothing and found all nine equal to ``checks/release-1.3.sums`` (``CHECK base-sums
PASS``), and passed the base's own checks. Commit 7770ca8 builds the derivative's layout and views
before the project's checks.

r54: commit 7770ca8, the release run
------------------------------------

``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of 7770ca8, 72.4 minutes, while ``make ci``
ran through ``.ci/run`` with an empty HOME on another clean clone of the same commit and passed in
26.4 minutes. It built and checked, in order: release 1.3's base layout, metal ECO, patched
synthesis and hand-off views (36 items read back), then release 1.3's nine files against their
checksums (all equal, the two GDS with their record dates zeroed), the derivative's layout and views
(34 items read back), the model's check, the library-set test, the bench contract, the floorplan,
utilisation, clock and release-compliance checks of the base and the ECO'd product, every own
check's bad inputs (the derivative's three bad floorplans among them) and the checksum comparison's
bad inputs, the reset X checks, equivalence of both layouts' placed and final netlists, the scan
flush of the base's, the ECO's and the derivative's routed netlists, the derivative's own
floorplan, utilisation, clock and release-compliance checks, and then ``signoff run ... --release``
on the five configurations, each whole, in turn.

::

    SIGNOFF PASS dcmp: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS dcmp_fast: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS dcmp_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS dcmp_eco_fast: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS dcmp_narrow: 30 passed; not applicable: frozen, antenna, levels, faults

Every configuration compared the lock (limits and ``tb/``; the derivative's own limits file among
them), its committed views with the built ones (rebuilt 2 of 2 each), and its main figures with its
rows in ``runs/signoff.csv`` (record 20 of 20 each: release 1.3's against r45, the derivative's
against r52). The derivative's goals passed 7 of 7, die_width_um 139.97 and die_height_um 111.78
among them.

The layouts are those of the records: release 1.3's files equal their checksums (r45/r46); the
derivative's synthesis, placed DEF, final DEF and final netlist equal r52's (r51) byte for byte, and
its GDS with the record dates zeroed. The figures are therefore those of ``runs/r45-base.rst``,
``runs/r47-release.rst`` and ``runs/r48-narrow.rst``; for the derivative, on this run's reports
(``flow/scripts/signoff_figures.py``): setup at SS +65.3 ps, hold at FF +7.6 ps, IR drop 1.68% (VDD)
and 1.72% (VSS), power 128.5 mW at TT, 24,488 placed cells, wire 299,623 um.

The notes that limit what was judged are those of r52 and r47: SRAM paths, power and IR drop are
estimates on typical-only views, the SRAMs are black boxes in DRC and LVS, ASAP7 has no device-level
LVS deck, DRC ran on the command's sample of windows (39 of 192 for the first outline, 36 of 168 for
the derivative), equivalence held ``scan_en`` at 0, and at a release the ECO's and the derivative's
extra bench run (test=apbheld) is not counted; ``make eco-bench`` ran it inside this run.
