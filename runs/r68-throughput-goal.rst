r68: the eight configurations under the throughput goal of 500
==============================================================

The locked limits and the locked bench set the workload's throughput goal to at least 500 lines per
1000 cycles, one line every 2 cycles at eight lanes ("dcmp: read-path dictionary word
decompressor", section Targets), where they had set 495. Commit c98c338 copied them in (the six
limits files and ``tb/dcmp_tb.sv``'s THROUGHPUT_GOAL) and states the target as 500 in the
documents. No RTL, constraint, flow or layout input changed.

``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit c98c338, beside the locked files
with ``build/`` an empty link, with the thread counts that the layouts' settings pin (base 8, both
derivatives 7): 70.9 minutes (4,254 s), exit 0, while ``make ci`` ran through ``.ci/run`` with an
empty HOME on a clean clone of dfda1a3 (c98c338 with document changes only) and passed in 452 s::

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

with ``CHECK base-sums PASS: 9 files of build equal to checks/release-1.3.sums``, ``CHECK
narrow-sums PASS: 15 files of build/narrow equal to checks/release-1.5.sums`` and the hand-off
views of the three layouts read back (36 items each). In every configuration the lock check passed
on its 2 or 3 items (``0 of 11 locked files are missing or changed``), and the goal reads
``bench_lines_per_kcycle 500 (at least 500)``. Every log of the run that measures a rate (the
workload run and the back-to-back runs of test=raw and test=onebeat, on the RTL, the synthesised and
routed netlists and the mutant and coverage builds) gives 500 lines per 1000 cycles.

The figures did not move. Each of the 144 figures that ``runs/signoff.csv`` holds for the eight
configurations equals the one measured in r68 to the digits kept there (read from each
configuration's ``report.json``), and the record check passed on 20 of 20 items in each. The
tables of README and "dcmp integration notes" therefore stand as they are, from r45/r46, r61 and
r65. The notes that limit what was judged are those of r66 (``runs/r66-release.rst``).
