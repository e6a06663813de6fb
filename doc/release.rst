dcmp releases
=============

A release is a commit of this repository whose release run, ``make signoff SIGNOFF_FLAGS=--release``
on a fresh clone of it beside the locked files with ``build/`` an empty link, gave SIGNOFF PASS. It
holds the design, its testbench and reference model, the flow that builds the block from the
checkout, and the views of the routed block, which the chip places twice, once per x8 host port.
Releases are named here by their commits; a fresh clone of the repository carries no release tags.

Release 1.6
-----------

==============  =================================================================================
Products        release 1.3's product, unchanged (base r45 with the metal ECO r46, 1.15 GHz and
                1.06 GHz, first outline 155.628 x 111.780 um); release 1.5's derivative in the
                chip's narrow slot, unchanged (r59, 139.968 x 111.780 um, both grades); and the
                derivative with a parity-protected dictionary, release 1.3's product with two
                parity bits on every dictionary word, laid out anew in the first outline, 1.15 GHz
                and 1.06 GHz from one layout (r64, ``make LAYOUT=parity``). A chip takes one of the
                three
Configurations  the six of release 1.5, ``signoff/dcmp_parity.toml`` (1.06 GHz) and
                ``signoff/dcmp_parity_fast.toml`` (1.15 GHz), on the locked
                ``signoff/dcmp_parity.limits.toml`` and ``signoff/dcmp_parity_fast.limits.toml``
Release commit  cf410a4
Release run     r66: ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of cf410a4 beside the
                locked files, ``build/`` an empty link: ``SIGNOFF PASS`` for the eight
                configurations (30 checks each, the ECO's two 31), release 1.3's and release 1.5's
                files equal to their checksums, both derivatives' hold margins held to their spread
                (8 and 12 ps), 173.7 minutes (record ``runs/r66-release.rst``)
Run again       r67: the same on a fresh clone of commit 372299c (records, documents and
                three check mends after cf410a4, none of them a layout stage's input), on a machine
                set up anew: ``SIGNOFF PASS`` for the eight configurations, the checksums and hold
                margins as in r66, the parity derivative's figures equal r65's, 93.7 minutes
                (record ``runs/r66-release.rst``)
Goal of 500     r68: the same on a fresh clone of commit c98c338, which holds the locked limits
                and bench as they are now (throughput goal at least 500 lines per 1000
                cycles): ``SIGNOFF PASS`` for the eight configurations, 500 measured in
                each, the checksums and hold margins as in r66, every figure in
                ``runs/signoff.csv`` unchanged, 70.9 minutes (record
                ``runs/r68-throughput-goal.rst``). The products are unchanged
Run before it   r65: ``signoff run signoff/dcmp_parity_fast.toml --record``, then
                ``signoff run signoff/dcmp_parity.toml --record``, on r64's layout:
                ``SIGNOFF PASS dcmp_parity_fast: 29 passed`` and ``SIGNOFF PASS dcmp_parity: 29
                passed``, each ``not applicable: frozen, antenna, levels, faults, record``; the two
                configurations' figures recorded in ``runs/signoff.csv`` (record
                ``runs/r63-parity.rst``)
==============  =================================================================================

Release 1.6 adds a third product for the chip's next revision, which asks for the dictionary to be
protected: a dictionary word with a flipped bit silently corrupts every word of every line that
matches it until software reloads it. The kit's fakeram7_256x34 has the pins, pitch and timing of
fakeram7_256x32 with 34 data bits, so each word gains two parity bits. Release 1.3's product and
release 1.5's derivative stay as they shipped, byte for byte. rtl/, tb/ and eco/ are unchanged; two
lock files were added, the derivative's limits.

- The derivative with a parity-protected dictionary ("dcmp: read-path dictionary word
  decompressor", section "Derivative with a parity-protected dictionary"): release 1.3's RTL with
  the SP-8 change, then ``parity/rtl.patch`` (``make parity-src``), synthesised at 869 ps (17,976
  cells). Each word is stored with even parity over each 16-bit half. Every dictionary read that a
  full or partial match makes is checked on both halves, beside the lane's merge, and a line with a
  failing read leaves with ``lc_poison`` and all-zero data, at the same latency of 8 cycles. The
  ports, protocols, pin places and pin order are release 1.3's, and its LEF abstract and pin order
  equal release 1.3's byte for byte: it is a drop-in at the boundary. Its timing models and clock
  arrival are its own ("dcmp integration notes", section "Derivative with a parity-protected
  dictionary").
- Registers: every register of release 1.3's product keeps its address, fields, reset and access
  (review row R16-1). STATUS bit 3 (dict_parity, RW1C), PARITY_LINES (0x028), DICT_ERROR (0x02C)
  and PARITY_CONTROL (0x090, parity_flip for injection and a parity-present bit) are added at
  addresses that release 1.3 leaves unmapped ("dcmp interface", section "Derivative with a
  parity-protected dictionary"). POISONED counts each line once at E5 for any cause (R16-4), and
  DICT_ERROR records the lowest lane's failing read when dict_parity is 0 or is cleared in that
  cycle (R16-5).
- Bench: ``parity/bench.patch`` on the ECO's bench keeps the twelve runs, the most that sign-off
  takes, and runs the parity cases inside test=apb, test=edge, test=reset and test=loadpause after
  their locked checks, so that they count at a release (R16-2). The reference model takes the
  parity as an option (``selftest --parity`` in ``make model-check``).
- Layout: the first outline with 16 fakeram7_256x34, 0.57 um wider each, starting at 57.4% (the
  first outline's 54% was set with the narrower macros). The 4.56 um of each macro row come from
  the quiet lane columns and the bands, sized from release 1.3's measured mouths: lane channels
  10, 10.5, 9 and 8 um. Lane 1's mouth is at 81.7% at global route against release 1.3's 88.2%.
  ``make LAYOUT=parity`` builds it from ``flow/parity.mk`` through the same scripts, in
  ``build/parity``. Where a shared script named fakeram7_256x32, the derivative's master comes from
  ``DICT_MACRO`` in its settings and the old name stays the default.
- Hold repair with ``-hold_missed_only`` on the list's pass after the hold cells, left open in
  release 1.5: on the derivative that pass found no end that missed the margin and padded none, in
  the tree and global-route stages alike. Release 1.5's derivative keeps its in-hand pads, byte for
  byte.
- The hold margin from the spread over the 20 worst sign-off hold ends of each class, not one
  (``HS_ENDS``): the largest, 5.97 ps, is on a return buffer write-data pin far from the worst
  hold, so the derivative's margin is 12 ps (6 ps kept for the chip + 6). r63, built with 8 ps,
  fails that rule and was not taken. ``make signoff`` holds both derivatives' margins to their
  spread.
- What stays byte for byte: release 1.3's nine files against ``checks/release-1.3.sums`` (``make
  check-base-sums``) and release 1.5's fifteen (final DEF and netlist, GDS with its dates zeroed,
  and the twelve hand-off files) against ``checks/release-1.5.sums``, recorded from a fresh build
  of its release commit 3231331 (``make check-narrow-sums``, PASS on three builds from two clones;
  ``make test-narrow-sums`` shows it failing on a changed Liberty byte, a date in the SPEF and a
  missing pin order). The base keeps its 8 threads, and both derivatives 7, each in its own
  settings.
- ``make signoff`` builds the three layouts and runs the eight configurations, each whole, and
  fails if any fails. ``make ci`` places the third layout too (synthesis, placement, early sign-off
  run and floorplan checks) and runs its function sign-off; 17.8 and 18.3 minutes on clean clones
  of 18b5e54 and 31ba6f7 beside the release run r66, 12.0 minutes on 372299c beside r67.
- Tools check: ``make tools-check`` in ``tools/``, the first step of ``make ci``, checks the tools
  that ``make ci`` and the flow call, named by their settings, where ``.ci/run`` checked for yosys,
  which nothing calls, and not for the four tools that ``make ci`` runs. Usage comments outside ``tools/`` no longer name the
  layout tool.
- Style: source files begin with a short title, and most comments are short labels. Comments that
  summarised a file's steps and results (``tools/ci.mk``, ``flow/narrow.mk``,
  ``flow/scripts/hold_repair.tcl``) keep only the hazards and unusual values, and the rest is in
  the plan and the run records. Release 1.5's derivative builds the same from ``flow/narrow.mk``
  with and without the edit.

==========================================  ================  ================  ================  ================
Figure (runs r45, r61 and r65)              1.3, 869 ps       derivative 1.5,   parity            parity
                                            (r45)             869 ps (r61)      derivative,       derivative,
                                                                                943 ps (r65)      869 ps (r65)
==========================================  ================  ================  ================  ================
die                                         155.628 x         139.968 x         155.628 x         the same
                                            111.780           111.780           111.780
dictionary macros (16)                      fakeram7_256x32   the same          fakeram7_256x34   the same
cells synthesised                           16,598            17,041            17,976            the same
cells placed (fill and taps aside)          24,919, 594       24,579, 563       25,652, 665       the same
                                            spare             spare             spare
buffers and inverters, spares aside         12,007            11,493            11,453            the same
hold buffers (``make census``)              3,731             3,026             2,806             the same
hold buffers' area                          310.6 um2         210.7 um2         192.5 um2         the same
cell area                                   3,746.0 um2       3,649.9 um2       3,866.3 um2       the same
utilisation (cells and macros)              61.2%             67.5%             64.2%             the same
power, TT workload                          140.3 mW          139.0 mW          131.3 mW          142.2 mW
static IR drop, VDD / VSS                   1.73% / 1.75%     1.82% / 1.86%     1.58% / 1.58%     1.72% / 1.71%
worst setup slack, SS                       +18.3 ps          +17.8 ps          +92.4 ps          +18.4 ps
worst setup slack into a register, SS       +27.1 ps          +24.8 ps          +108.8 ps         +34.8 ps
mc_last to mc_ready, setup at SS            +18.3 ps          +17.8 ps          +92.4 ps          +18.4 ps
worst hold slack, FF                        +7.3 ps           +8.2 ps           +11.9 ps          +11.9 ps
hold margin of the flow                     7 ps              8 ps              12 ps             the same
wire length (1.3: the ECO'd layout r46)     323,638 um        316,755 um        331,836 um        the same
spare clusters, farthest cell               55, 14.46 um      45, 14.70 um      56, 14.51 um      the same
==========================================  ================  ================  ================  ================

The parity derivative's power and IR drop rest on 2.08 mW per fakeram7_256x34 at 1.15 GHz and
1.92 mW at 1.06 GHz, scaled from the specification's 1.8 mW by width and frequency, since the kit's
Liberty gives both dictionary macros the same energy: they are estimates. Against release 1.3's
product it draws 1.9 mW more in each grade, and its IR drop peaks at the same return buffer macro,
``u_rbuf.g_ram[3]``. Its worst setup path is the same ``mc_last`` to ``mc_ready`` (+18.4 ps at
869 ps), and the read path into the merge register and its parity check keep over 120 ps
(``runs/r63-parity.rst``). Its hold buffers are 925 fewer than release 1.3's, since the hold cells
pad an end in one cell.

To rebuild release 1.5, clone the repository, ``git checkout 3231331``, make ``build/`` a link to
an empty folder, and run ``make LAYOUT=narrow layout handoff``. At that commit the derivative's
settings are release 1.5's, so its stages build r59 in ``build/narrow`` with both grades' views.
``checks/release-1.5.sums`` holds the checksums of its fifteen files from such a build, and
``python3 checks/release_sums.py compare --check narrow-sums BUILD checks/release-1.5.sums``, run
from this release's checkout with BUILD the rebuilt ``build/narrow``, compares them (``make
check-narrow-sums`` does the same in ``make signoff``). ``signoff run signoff/dcmp_narrow.toml`` and
``signoff/dcmp_narrow_fast.toml`` at that commit judge it in both grades; beside today's locked
files, which now hold the parity derivative's two limits files as well, their lock check is
expected to fail on the files that 3231331 lacks. The checksums were recorded from such a build,
and the sign-off runs at that commit were not run.

Release 1.5
-----------

==============  =================================================================================
Products        release 1.3's product, unchanged (base r45 with the metal ECO r46, 1.15 GHz and
                1.06 GHz, first outline 155.628 x 111.780 um), and the derivative in the chip's
                slot, 139.968 x 111.780 um, now 1.15 GHz and 1.06 GHz from one layout (r59,
                ``make LAYOUT=narrow``), in place of release 1.4's derivative (r51, 1.06 GHz).
                A chip takes one of the two
Configurations  release 1.3's four, ``signoff/dcmp_narrow.toml`` (1.06 GHz) and
                ``signoff/dcmp_narrow_fast.toml`` (1.15 GHz; limits
                ``signoff/dcmp_narrow_fast.limits.toml``, locked), which replaces the timing-only
                configuration at 869 ps
Release commit  3231331
Release run     r62: ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of that commit
                beside the locked files, with ``build/`` an empty link, the six configurations in
                it, 94.6 minutes; record ``runs/r62-release.rst``. ``make ci`` passed through
                ``.ci/run`` on a clean clone of the same commit in 7.9 minutes beside it
Verdicts        ``SIGNOFF PASS dcmp: 30 passed; not applicable: frozen, antenna, levels, faults``
                ``SIGNOFF PASS dcmp_fast: 30 passed; not applicable: frozen, antenna, levels, faults``
                ``SIGNOFF PASS dcmp_eco: 31 passed; not applicable: antenna, levels, faults``
                ``SIGNOFF PASS dcmp_eco_fast: 31 passed; not applicable: antenna, levels, faults``
                ``SIGNOFF PASS dcmp_narrow: 30 passed; not applicable: frozen, antenna, levels, faults``
                ``SIGNOFF PASS dcmp_narrow_fast: 30 passed; not applicable: frozen, antenna, levels,
                faults``; ``CHECK hold-margin PASS``, 8 ps; release 1.3's files equal to their
                checksums; the derivative equal to r59 byte for byte
Run before it   r61: ``make signoff SIGNOFF_FLAGS=--record``, ``SIGNOFF PASS`` for dcmp, dcmp_fast,
                dcmp_narrow and dcmp_narrow_fast (29 each) and dcmp_eco and dcmp_eco_fast (30
                each), release 1.3's nine files equal to their checksums, ``CHECK hold-margin
                PASS`` (record ``runs/r55-narrow-869.rst``)
==============  =================================================================================

Release 1.5 sells the derivative in both grades. Release 1.4's derivative was laid out and closed at
943 ps, and at 869 ps it misses setup by 8.7 ps (r55: 7 of 10,906 endpoints, all ``mc_data`` into
the partial sums), so a chip built on the narrow slot could not run its port at 1.15 GHz. The
derivative is now laid out again at 869 ps and signed off, like the first outline, at 869 and 943 ps
from one layout. The RTL, the locked testbench and release 1.3's product are unchanged; one lock
file was added, the derivative's 1.15 GHz limits.

- The derivative at 869 ps ("dcmp plan: floorplan and clocking", section "Release 1.5: the
  derivative in both grades"): the patched RTL synthesised at 869 ps (17,041 cells), on r51's
  floorplan, pins and grid. The synthesis alone closed the ``mc_data`` paths into the partial sums
  (+40.8 ps at 869 ps on the control r56, against -8.7 ps). The worst path is ``mc_last`` to
  ``mc_ready`` through the block (+17.8 ps), as in the first outline (+18.3 ps). The LEF abstract
  and the pin order equal release 1.4's byte for byte: no interface change at the pins. One set of
  views serves both grades, with an SDC view of each mode per grade.
- Hold repair on the kit's hold cells (review row R15-2). The layout's dont-use list bars HB1xp67 to
  HB4xp67 with every other "xp" cell, so hold repair padded with BUFx2. The derivative's settings
  free the hold cells for hold repair alone, and each hold repair of the clock-tree and
  global-route stages runs twice (``flow/scripts/hold_repair.tcl``): with the hold cells, then with
  the list for the ends that the hold cells left, since a hold cell fits only where setup has room
  for its delay. r59 carries 3,026 hold buffers (210.7 um2), against 3,230 (274.9 um2) with the list
  alone on the same netlist (r56) and 3,470 (301.2 um2) on r51. The base keeps its list.
- The hold margin from the spread by end class (R15-4). ``make hold-spread`` compares the flow's
  hold slack with sign-off's on sign-off's worst hold path of each end class, and ``make
  check-hold-margin``, run by ``make signoff``, holds the layout's margin to the 6 ps kept for the
  chip plus the largest spread rounded up. r51's margin (7 ps) was 2 ps short of the rule on the
  SRAM pin that set its hold (2.36 ps); the derivative is laid out with 8 ps, and r59 measures 1.21
  ps.
- A hold goal in every configuration (R15-1): ``hold_slack_ns`` at least 0.006 in all six, so that a
  layout which keeps less than the 6 ps for the chip fails sign-off in both grades. Release 1.3's
  configurations pass it at +7.3 ps, the derivative's at +8.2 ps.
- Threads (R15-3): every stage key holds the thread counts. The base keeps its 8 threads
  (``tools/tools.mk``) and its files equal release 1.3's checksums in r61, whose base stages from the
  clock tree on ran again with the new hold-repair script. The derivative's 7 threads are set in
  ``flow/narrow.mk``, so that ``make ci`` and ``make signoff`` build the same layout.
- CI: ``make ci`` (``tools/ci.mk``) runs its checks as six jobs of one ``make -j``, the two layouts
  through placement side by side, then the function sign-off and the project's checks beside each
  other, no check dropped. It took 10.7 minutes on a clean clone of commit 41c7b5d with the recipe
  committed in 543650b, against 31.4 minutes with the same checks one after another (release 1.4: 23.1 to 29.9 minutes), where CI
  aims at 20.
- One trial was dropped: r58 took the port buffers off ``mc_last`` and ``mc_ready`` and gained 18 ps
  on that path, but sign-off's electrical check wants a buffer at every port.

=========================================  ================  ================  ================  ================  ================
Figure (runs r45, r52, r55 and r61)        1.3, 869 ps       derivative 1.4,   derivative 1.4,   derivative 1.5,   derivative 1.5,
                                           (r45)             943 ps (r52)      869 ps (r55)      943 ps (r61)      869 ps (r61)
=========================================  ================  ================  ================  ================  ================
die                                        155.628 x         139.968 x         the same          the same          the same
                                           111.780           111.780
cells synthesised                          16,598            16,761            the same          17,041            the same
cells placed (fill and taps aside)         24,919, 594       24,488, 556       the same          24,579, 563       the same
                                           spare             spare                               spare
buffers and inverters, spares aside        12,007            11,651            the same          11,493            the same
hold buffers (``make census``)             3,731             3,470             the same          3,026             the same
hold buffers' area                         -                 301.2 um2         the same          210.7 um2         the same
cell area                                  3,746.0 um2       3,697.7 um2       the same          3,649.9 um2       the same
utilisation (cells and macros)             61.2%             67.9%             the same          67.5%             the same
power, TT workload                         140.3 mW          128.5 mW          -                 128.2 mW          139.0 mW
static IR drop, VDD / VSS                  1.73% / 1.75%     1.68% / 1.72%     -                 1.68% / 1.72%     1.82% / 1.86%
worst setup slack, SS                      +18.3 ps          +65.3 ps          -8.7 ps           +91.8 ps          +17.8 ps
worst setup slack into a register, SS      +27.1 ps          +65.3 ps          -8.7 ps           +98.8 ps          +24.8 ps
mc_last to mc_ready, setup at SS           +18.3 ps          +74.3 ps          +0.3 ps           +91.8 ps          +17.8 ps
worst hold slack, FF                       +7.3 ps           +7.6 ps           +7.6 ps           +8.2 ps           +8.2 ps
hold margin of the flow                    7 ps              7 ps              the same          8 ps              the same
wire length                                323,638 um        299,623 um        the same          316,755 um        the same
spare clusters, farthest cell              55, 14.46 um      45, 14.45 um      the same          45, 14.70 um      the same
=========================================  ================  ================  ================  ================  ================

r55 timed r51's routed layout at 869 ps (sign-off's timing only), so it has no power or IR drop
figure. The hold cells cost setup on the paths that they pad (the pass-through's stage-1 registers
+126.7 ps on r56 against +78.1 ps on r59, the ``mc_data`` ends into the partial sums +40.8 against
+24.8 ps), since an HB cell is slower at SS than the BUFx2 that it replaces; every padded class keeps
more than 20 ps, and the worst path, which holds no pad, did not move. At 943 ps the derivative's
power fell by 0.3 mW and its IR drop reads as release 1.4's; at 869 ps the drop peaks at 1.86% of the
3% on VSS, at the return buffer's macro ``u_rbuf.g_ram[3]``.

To rebuild release 1.4's derivative, clone the repository, ``git checkout 7770ca8``, make ``build/``
a link to an empty folder, and run ``make LAYOUT=narrow layout handoff``. At that commit the
derivative's settings are release 1.4's (synthesis at 943 ps, 8 threads from ``tools/tools.mk``, the
list for hold repair, a 7 ps margin), so its stages build r51 in ``build/narrow``, as the release run
r54 rebuilt it byte for byte from a fresh clone of the same commit; ``signoff run
signoff/dcmp_narrow.toml`` then judges it at 1.06 GHz. Beside today's locked files, which now hold
``signoff/dcmp_narrow_fast.limits.toml`` as well, that run's lock check is expected to fail on the
file that 7770ca8 lacks. This is reasoned from the stage keys and was not run. Release 1.3's product
is rebuilt and compared with its checksums by release 1.5's own ``make signoff``, as in r61.

Release 1.4
-----------

==============  =================================================================================
Products        release 1.3's product, unchanged (base r45 with the metal ECO r46, 1.15 GHz and
                1.06 GHz, first outline 155.628 x 111.780 um), and the derivative: the same
                product laid out anew in the chip's slot, 139.968 x 111.780 um, 1.06 GHz (layout
                r51, ``make LAYOUT=narrow``). A chip takes one of the two
Configurations  ``signoff/dcmp.toml``, ``dcmp_fast.toml``, ``dcmp_eco.toml``, ``dcmp_eco_fast.toml``
                (release 1.3's) and ``signoff/dcmp_narrow.toml`` (limits
                ``signoff/dcmp_narrow.limits.toml``, locked)
Release commit  7770ca8
Release run     r54: ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of that commit
                beside the locked files, with ``build/`` an empty link, the five configurations in
                it, 72.4 minutes; record ``runs/r54-release.rst``. The run before it, r53 on
                a37f6eb, stopped at the project's checks (the derivative was built after them)
Verdicts        ``SIGNOFF PASS dcmp: 30 passed; not applicable: frozen, antenna, levels, faults``
                ``SIGNOFF PASS dcmp_fast: 30 passed; not applicable: frozen, antenna, levels, faults``
                ``SIGNOFF PASS dcmp_eco: 31 passed; not applicable: antenna, levels, faults``
                ``SIGNOFF PASS dcmp_eco_fast: 31 passed; not applicable: antenna, levels, faults``
                ``SIGNOFF PASS dcmp_narrow: 30 passed; not applicable: frozen, antenna, levels, faults``
Run before it   r52: ``make signoff NARROW_SIGNOFF_FLAGS=--record`` on commit 8053bbe, the four
                configurations of 1.3 against their records and the derivative's recorded
                (record ``runs/r48-narrow.rst``)
==============  =================================================================================

Release 1.4 adds a derivative for the chip's next revision, which gives each instance a slot 140.0 um
wide and 111.780 um high, and keeps release 1.3's product as it shipped. The RTL and the locked
testbench are unchanged; one lock file was added, the derivative's limits.

- The derivative (specification, section "Derivative in the narrow outline"; "dcmp plan:
  floorplan and clocking", section "Narrow outline"): release 1.3's patched RTL, synthesised at
  943 ps, in a core of 137.808 x 109.620 um, starting at 60.2% (the first outline: 54%), 1.257:1.
  Release 1.3's layout was measured region by region; the width came from the gap before the return
  buffer (2.75 um) and the edge bands (4.48 um), then from the lane channels by their mouths' routing
  demand (8 / 10.5 / 7 / 6 um, west to east). Four floorplans went to routed layouts; r51 has every
  channel mouth at or under release 1.3's busiest and the lane command registers at +91.8 ps after
  the tree. Same pins in the same order on every edge, west and east pins at the same y; its own
  LEF and pin order in ``views/narrow/``.
- The same scripts serve both layouts. ``flow/narrow.mk`` holds the derivative's settings and puts
  its stages in ``build/narrow``; ``floorplan.tcl`` takes a channel width for each lane column, and
  ``spares.tcl`` counts the ports at their pins and splits a cluster over two rows where a narrow
  band can't hold it whole, both only where a layout sets them.
- Release 1.3 byte for byte (review row R14-3): the base's synthesis, placed and final netlists,
  final DEF and GDS, the patched synthesis and the metal ECO's DEF, GDS and netlist are compared in
  ``make signoff`` with checksums recorded from release 1.3's build (``checks/release-1.3.sums``;
  a GDS with the dates of its records zeroed). All nine were equal in r52 and on the fresh clones of
  r53 and r54.
- The floorplan check reads each outline's own targets and channel widths (R14-2) and holds the die
  to the slot (R14-1); the release-compliance report reads the views that ship (the hand-off netlist
  and GDS, the DEF they came from, the product's bench), for each product; ``make ci`` places the
  derivative with its early sign-off run.

==========================================  ==================  ==================  ==================
Figure (records of r45 and r48)             1.3 at 943 ps       1.3 at 869 ps       derivative, 943 ps
==========================================  ==================  ==================  ==================
die                                         155.628 x 111.780   the same            139.968 x 111.780
cells synthesised                           16,598              the same            16,761
cells placed (fill and taps aside)          24,919, 594 spare   the same            24,488, 556 spare
buffers and inverters, spares aside         12,007              the same            11,651
hold buffers (``make census``)              3,731               the same            3,470
cell area                                   3,746.0 um2         the same            3,697.7 um2
utilisation (cells and macros)              61.2%               the same            67.9%
power, TT workload                          129.4 mW            140.3 mW            128.5 mW
static IR drop, VDD / VSS                   1.60% / 1.62%       1.73% / 1.75%       1.68% / 1.72%
worst setup slack, SS                       +92.3 ps            +18.3 ps            +65.3 ps
worst hold slack, FF                        +7.3 ps             +7.3 ps             +7.6 ps
wire length                                 323,638 um          the same            299,623 um
spare clusters, farthest cell               55, 14.46 um        the same            45, 14.45 um
==========================================  ==================  ==================  ==================

The derivative's synthesis is the patched RTL's at 943 ps (16,761 cells; release 1.3's patched
synthesis at 869 ps, for its equivalence, has 17,041). At 869 ps the derivative reads -8.7 ps
(``make narrow-869``), a figure and not a grade.

To rebuild 1.3, clone the repository, ``git checkout 9dee6b8``, make ``build/`` a link to an empty
folder, and run ``make signoff SIGNOFF_FLAGS=--release``; release 1.4's own ``make signoff`` rebuilds
1.3's files and compares them with their checksums, which is how r52, r53 and r54 rebuilt them. The
checkout of 9dee6b8 itself was not run again.

Release 1.3
-----------

==============  =================================================================================
Grades          1.15 GHz (core_clk 869 ps) and 1.06 GHz (943 ps), one layout and one set of views
Layout          the metal-only ECO r46 (``make metal-eco``) of review row SP-8 on the base layout
                r45, which carries 55 clusters of spare cells; the views come from the ECO'd layout
Configurations  base: ``signoff/dcmp.toml``, ``signoff/dcmp_fast.toml``; ECO:
                ``signoff/dcmp_eco.toml``, ``signoff/dcmp_eco_fast.toml`` (patched RTL and bench,
                a [frozen] table on the base)
Release commit  9dee6b8
Release run     r47: ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of that commit
                beside the locked files, with ``build/`` an empty link, the four configurations in
                it, 59.8 minutes; record ``runs/r47-release.rst``
Verdicts        ``SIGNOFF PASS dcmp: 30 passed; not applicable: frozen, antenna, levels, faults``
                ``SIGNOFF PASS dcmp_fast: 30 passed; not applicable: frozen, antenna, levels, faults``
                ``SIGNOFF PASS dcmp_eco: 31 passed; not applicable: antenna, levels, faults``
                ``SIGNOFF PASS dcmp_eco_fast: 31 passed; not applicable: antenna, levels, faults``
Run before it   r45: ``make signoff SIGNOFF_FLAGS=--record`` on commit 3f44704, base r45 and
                ECO r46, ``SIGNOFF PASS`` for dcmp (29), dcmp_fast (29), dcmp_eco (30) and
                dcmp_eco_fast (30) (records ``runs/r45-base.rst``, ``runs/r46-metal-eco.rst``)
==============  =================================================================================

Release 1.3 makes the block ready for a metal respin and makes one. The RTL of 1.2 is laid out
again with spare cells designed in (RTL unchanged, the freeze holds), and on that base one
functional change is made in metal only. The locked limits and the locked testbench are those of
1.2; no lock file was added.

- Spare cells (``flow/scripts/spares.tcl``): 55 clusters, 594 cells, where the logic is, every
  functional cell within 15 um of one (specification, section "Spare cells"; the clusters are listed
  in "dcmp integration notes", section "Spare cells"). Flops on their region's clock, scanned.
- The APB reset (review row SP-8): an access that the master still presents when the APB domain
  leaves reset is no longer served again; an access first seen in its access phase is served only
  when the slave saw its setup phase, and is otherwise refused at once with pslverr and no effect.
  The master need not share the APB reset any more. Made from the APB corner's cluster: one scan
  flop and four gates, 14 pins reconnected, 10 nets rerouted on M2 to M4 with every other net held;
  no cell added, removed, moved or resized; the masks that change are M1 to M4 and V1 to V3. The
  RTL change is ``eco/rtl.patch`` (rtl/ stays as in 1.2), its test ``eco/bench.patch``
  (test=apbheld, which fails on 1.2's RTL).
- The findings of the review of 1.2, each at its cause in the base (record ``runs/r45-base.rst``):
  the flow times mc_last to mc_ready with the common clock credit that sign-off takes, so the
  hold-repair exclusion on its nets is gone; the fill registers take their hold delay on their own
  branch, off the partial sums' path; the routed repair pads only the ends that miss the margin
  (747 hold buffers on r32, none on r45); the scan chains take their flops in order of clock
  arrival after the tree; every setup repair aims at 20 ps at 869 ps.
- Scripts merged: ``path_report.tcl`` serves both path reports, ``failing_groups.py --stages``
  replaces ``stage_paths.py``, ``clock_arrivals.tcl`` reads through ``port_reference.tcl``. The
  hand-off read-back bounds the models' pessimism at 17.4 ps (2% of 869 ps) for both grades, since
  the delays that it compares do not depend on the period.
- The LEF abstract and the pin order equal 1.2's byte for byte: no interface change at the pins.
  The interface changes in function only: the APB reset behaviour above ("dcmp interface", sections
  "APB access" and "Resets").

==========================================  ==================  ==================  ==================  ==================
Figure (records of r32 and r45)             1.2 at 943 ps       1.2 at 869 ps       1.3 at 943 ps       1.3 at 869 ps
==========================================  ==================  ==================  ==================  ==================
cells synthesised                           16,598              the same            16,598              the same
cells placed (fill and taps aside)          24,771              the same            24,919, 594 spare   the same
buffers and inverters, spares aside         12,484              the same            12,007              the same
hold buffers (``make census``)              4,256               the same            3,731               the same
cell area                                   3,701.2 um2         the same            3,746.0 um2         the same
power, TT workload                          129.0 mW            139.9 mW            129.4 mW            140.3 mW
static IR drop, VDD / VSS                   1.60% / 1.62%       1.73% / 1.76%       1.60% / 1.62%       1.73% / 1.75%
worst setup slack, SS                       +88.3 ps            +14.3 ps            +92.3 ps            +18.3 ps
worst setup slack into a register, SS       +88.3 ps            +14.3 ps            +101.1 ps           +27.1 ps
worst hold slack, FF                        +8.9 ps             +8.9 ps             +7.3 ps             +7.3 ps
mc_last to mc_ready, setup at SS            +88.5 ps            +14.5 ps            +92.3 ps            +18.3 ps
wire length                                 298,682 um          the same            323,638 um          the same
==========================================  ==================  ==================  ==================  ==================

The figures of 1.3 are those of the ECO'd layout r46, equal to the base r45's but for the wire
length (+71 um). Hold buffers fell by 525; ``runs/r45-base.rst`` gives each class and the cause of
each that grew (the fill registers' branches, the pass-through inputs, the header's register
paths).

To rebuild 1.2, clone the repository, ``git checkout 306090a``, make ``build/`` a link to an empty
folder, and run ``make signoff SIGNOFF_FLAGS=--release``. The locked files are those of 1.2, so its
lock check compares as it did in r34. This was not run.

Release 1.2
-----------

==============  =================================================================================
Grades          1.15 GHz (core_clk 869 ps, ``signoff/dcmp_fast.toml``) and 1.06 GHz (943 ps,
                ``signoff/dcmp.toml``), one layout and one set of views
Release commit  306090a
Release run     r34: ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of that commit
                beside the locked files, with ``build/`` an empty link, both configurations in it,
                28.6 minutes; record ``runs/r34-release.rst``, with the release-compliance report
Verdicts        ``SIGNOFF PASS dcmp: 30 passed; not applicable: frozen, antenna, levels, faults``
                ``SIGNOFF PASS dcmp_fast: 30 passed; not applicable: frozen, antenna, levels, faults``
Run before it   r32: ``make signoff SIGNOFF_FLAGS=--record`` on commit f1b09a4, layout r32,
                ``SIGNOFF PASS dcmp: 29 passed`` and ``SIGNOFF PASS dcmp_fast: 29 passed`` (record
                ``runs/r32-signoff.rst``)
==============  =================================================================================

Release 1.2 closes the block at 869 ps and signs the same layout off at 943 ps as a slower bin.
The release run rebuilt r32's netlist and routed DEF byte for byte and gave r32's figures in both
grades; ``make ci`` passed on another clean clone of the release commit in 14.7 minutes.
The function, the 8-cycle line latency, the ports and pin order, the outline, the power grid and
its pins, the budgets in ps, the uncertainty, OCV, corners and modes are those of 1.1; the locked
testbench (commit 43c9d53) judges it unchanged. What changed, each at a cause that the baseline run
r29 named (sign-off's timing of the 1.1 layout at 869 ps: 55 failing checks in five causes, record
``runs/r29-baseline-869.rst``):

- Event counters (RTL, commit 1295d89). The upper increment was a ripple of 19 gates after its
  launching register, as synthesis chose it (-45.9 ps at 869 ps). The counters now count in four
  bytes, each stepping from registered all-ones flags of the bytes below, so the depth is the
  RTL's. ``make test-counter`` counts
  through every carry and the 2^32 wrap against a reference.
- Header (RTL, commit 8047628). The type decode and the four levels of the prefix sum took the
  whole stage (-43.1 ps). The first two levels now run as beat 0 comes in, in the input stage,
  registered with the beat; the header adds the last two. The ``mc_data[31:0]`` inputs' setup arc
  rose from -50.7 to 196.8 ps at SS in the models, within their 380 ps budget.
- mc_last to mc_ready (flow, commits 113d4f6 and b41675e). It stays combinational, with 81 ps at
  869 ps. The flow's timer reads a path from port to port without the common clock credit that
  sign-off gives, and hold repair had put a 43.6 ps buffer on it; hold repair now keeps off its
  nets, and its three cells are placed between the west pins. -19.3 ps on 1.1's layout, +14.5 ps
  on 1.2's.
- The extractor into the lane registers closed in the flow at 869 ps, without an RTL change.
- The constraints come from one source with the grade's period as its one variable (commit
  9918f08); no exception was added. Each grade's power runs its workload at its own period, and
  its IR drop takes its SRAM power (1.96 and 2.61 mW per macro at 1.15 GHz).
- No SLVT, decided before layout: the LEF abstract and the pin order equal 1.1's byte for byte. One
  SDC view per grade: ``dcmp_func_fast.sdc`` and ``dcmp_shift_fast.sdc`` beside 1.1's names.

==========================================  ==================  ==================  ==================
Figure (record of r32)                      1.1 (r26, r27)      1.2 at 943 ps       1.2 at 869 ps
==========================================  ==================  ==================  ==================
cells synthesised                           16,397              16,598              the same
cells placed (fill and taps aside)          23,302              24,771              the same
buffers and inverters                       11,237              12,484              the same
hold buffers (``make census``)              3,219               4,256               the same
cell area                                   3,551.8 um2         3,701.2 um2         the same
power, TT workload                          128.1 mW            129.0 mW            139.9 mW
static IR drop, VDD / VSS                   1.59% / 1.61%       1.60% / 1.62%       1.73% / 1.76%
worst setup slack, SS                       +28.1 ps            +88.3 ps            +14.3 ps
worst hold slack, FF                        +6.4 ps             +8.9 ps             +8.9 ps
mc_last to mc_ready, setup at SS            +54.7 ps            +88.5 ps            +14.5 ps
wire length                                 292,858 um          298,682 um          the same
==========================================  ==================  ==================  ==================

Hold buffers rose by 1,037; ``runs/r32-signoff.rst`` gives each class's growth and its cause where
it was found. A mutant in the new counter survived the bench (no bench run counts into byte 2);
``make test-counter`` catches it.

To rebuild 1.1, clone the repository, ``git checkout 6ce98df``, make ``build/`` a link to an empty
folder, and run ``make signoff SIGNOFF_FLAGS=--release``. 1.1 has no 1.15 GHz configuration, and its
lock check compares the project with the locked files, which now hold
``signoff/dcmp_fast.limits.toml`` as well; 1.1's checkout has no such file, so beside today's locked
files that check is expected to fail on the missing file. This was not run.

Release 1.1
-----------

==============  =================================================================================
Release commit  6ce98df
Release run     r28: ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of that commit
                beside the locked files, with ``build/`` an empty link, 22.7 minutes; record
                ``runs/r28-release.rst``, with the release-compliance report
Verdict         ``SIGNOFF PASS dcmp: 30 passed; not applicable: frozen, antenna, levels, faults``
Run before it   r27: ``make signoff SIGNOFF_FLAGS=--record`` on commit dcd0373, layout r26,
                SIGNOFF PASS (record ``runs/r27-signoff.rst``)
==============  =================================================================================

Release 1.1 takes back three weaknesses of 1.0 at their causes, holding every target of the
specification. The testbench is locked as of commit 43c9d53, the bench that signed off 1.0 with
one later check (the DICT_WORDS read at a wrap), so the recovery is judged by it.

- Hold buffers. The flow's hold at FF on the pass-through inputs read 2.1 ps (layout r19) to 5.7 ps
  (r18) better than sign-off's. Term by term, the difference was the register that the port
  budgets count from: the flow chose it on unloaded wires, with the SRAM clock pins among the
  candidates, where sign-off takes the register nearest the mean arrival on extracted wires, one
  corner at a time. About a thousand registers tie with the mean, so the flow now takes the bound
  of that pick at each corner, on each stage's own wires (``flow/scripts/port_reference.tcl``), and
  the hold margin fell from 16 ps to 7 ps: 1 ps for the flow's wires against sign-off's and 6 ps
  that the block keeps for the chip. Each SRAM clock buffer now hangs two levels up the tree, so
  that the macros no longer take the clock 9 ps after the registers that feed them. Record
  ``runs/r22-hold-and-buffers.rst``.
- Shifter area (review row SP-7). Each lane's shifter covers only the offsets that the lane can be
  given, from one module with a parameter, and a simulation-only assertion in the RTL fails a run
  that asks for more (specification, section Extractor).
- IR peak. A clock leaf buffer stood 3.9 um along its rails from the nearest via stack, at a row
  piece beside a macro grid's halo; the grid now feeds such rail ends with short M5 straps. M8 and
  M9, the block's power pins, did not change, nor did the signal pins: the LEF abstract and the pin
  order are those of 1.0.

==========================================  ==================  ==================
Figure (record of r27)                      1.0 (r19, r20)      1.1 (r26, r27)
==========================================  ==================  ==================
cells synthesised                           16,775              16,397
extractor alone (``make synth-unit``)       545.9 um2           485.2 um2
cells placed (fill and taps aside)          25,196              23,302
buffers and inverters                       12,574              11,237
hold buffers (``make census``)              4,827               3,219
cell area                                   3,738.0 um2         3,551.8 um2
power, TT workload                          128.0 mW            128.1 mW
static IR drop, VDD / VSS                   1.80% / 1.95%       1.59% / 1.61%
worst setup slack, SS                       +42.2 ps            +28.1 ps
worst hold slack, FF                        +14.7 ps            +6.4 ps
wire length                                 288,469 um          292,858 um
==========================================  ==================  ==================

Two figures went the other way. Setup at SS fell to +28.1 ps, where synthesis built the event
counters' upper increment as a 20-gate chain (+107.1 ps in 1.0). Hold at FF fell to +6.4 ps with the
margin, which keeps the 6 ps for the chip. The pass-through inputs hold 1,668 hold buffers against
1,400, since the bound on the reference register reads them 2.7 to 3.3 ps worse than sign-off.

Release 1.0
-----------

==============  =================================================================================
Release commit  032851b
Release run     r21: ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of that commit, with
                ``build/`` an empty link, 30.6 minutes; record ``runs/r21-release.rst``, with the
                figures against r20 and the release-compliance report
Verdict         ``SIGNOFF PASS dcmp: 30 passed; not applicable: frozen, antenna, levels, faults``
Run before it   r20: ``make signoff SIGNOFF_FLAGS=--record`` on commit 1c5c03c, SIGNOFF PASS, the
                same layout and figures
==============  =================================================================================

To rebuild 1.0, clone the repository, ``git checkout 032851b``, make ``build/`` a link to an empty
folder, and run ``make signoff SIGNOFF_FLAGS=--release``. Its lock check compares ``tb/`` with the
locked testbench, which is that of commit 43c9d53 and has the DICT_WORDS read at a wrap that came
after 1.0, so beside today's locked files that check is expected to fail on ``tb/dcmp_tb.sv``; this
was not run.

The release run builds every stage from synthesis to GDS, writes the hand-off views and reads them
back, runs the bench and the project's own checks, and then ``signoff run signoff/dcmp.toml
--release``, which adds the release bars and lets no item stay open. "dcmp integration notes",
section "Measured figures", gives the figures of the latest release's layout.

Contents
--------

=========================  ===============================  ==========================================
Part                       Where                            Built or run by
=========================  ===============================  ==========================================
RTL, one module a file     ``rtl/``                         ``make synth`` (``build/syn/dcmp.v``)
testbench and SRAM models  ``tb/``, with vectors in         ``make bench``, ``make bench-contract``
                           ``tests/cases/``
reference model            ``model/dcmp_model.py``          ``make model-check``
constraints by mode and    ``flow/constraints/``            read by every stage (1.15 GHz) and by
grade                                                       sign-off (each grade its own)
flow settings and scripts  ``flow/``, ``tools/``            ``make flow`` (through placement),
                                                            ``make layout`` (through the routed GDS in
                                                            ``build/flow/``)
the derivative's settings  ``flow/narrow.mk``               ``make LAYOUT=narrow layout`` (the same
                                                            stages and scripts, in ``build/narrow/``)
the parity derivative's    ``flow/parity.mk``, ``parity/``  ``make parity-src``,
settings, RTL and bench    (patches on the ECO's sources,   ``make parity-bench``,
patches                    its macro model)                 ``make LAYOUT=parity layout`` (in
                                                            ``build/parity/``)
project checks             ``checks/``, ``tests/scan/``,    ``make checks``, ``make test-scan``,
                           ``tests/xprop/``,                ``make test-xprop``, ``make equiv``,
                           ``tests/counter/``               ``make test-checks``, ``make test-counter``
sign-off configuration     ``signoff/``                     ``make signoff``
documents and run records  ``spec/``, ``doc/``, ``runs/``,
                           ``README.md``
=========================  ===============================  ==========================================

Hand-off views
--------------

``make handoff`` runs ``make layout`` and ``make metal-eco`` and then writes the views of the ECO'd
block into ``build/handoff/``, from ``final.odb``, ``final.def``, ``final.v`` and ``final.gds`` in
``build/metal-eco/`` (before release 1.3: ``build/flow/``). ``make LAYOUT=narrow handoff`` writes
the derivative's views into ``build/narrow/handoff/`` from ``build/narrow/flow/``, for both grades
since release 1.5 (the four SDC views of the table below; release 1.4's had ``dcmp_func.sdc`` and
``dcmp_shift.sdc`` alone), and its LEF and pin order are committed in ``views/narrow/``. ``make
LAYOUT=parity handoff`` writes the parity derivative's views into ``build/parity/handoff/`` from
``build/parity/flow/``, for both grades, and its LEF and pin order, equal to release 1.3's, are
committed in ``views/parity/``. To take them from a kept copy of a layout, give
``HANDOFF_SRC=FOLDER``. The target runs on 4 threads and takes about 5 minutes after the layout,
most of it in the read-back. The LEF abstract and the pin order are also committed in ``views/``
(``make views`` copies them), and sign-off's rebuilt check holds them equal to the views just built.

=========================  =================================  =============================================
View                       File in ``build/handoff/``         Written by
=========================  =================================  =============================================
GDS                        ``dcmp.gds``                       a copy of the routed GDS (``make gds``)
netlist                    ``dcmp.v``                         a copy of the routed netlist, with scan
                                                              chains, clock trees, fill and tap cells
LEF abstract               ``dcmp.lef``, committed as         ``flow/scripts/handoff_abstract.tcl``:
                           ``views/dcmp.lef``                 M1 to M7 obstructed, VDD and VSS as the
                                                              M8 and M9 grid
Liberty timing models      ``dcmp_SS.lib``, ``dcmp_TT.lib``,  ``write_timing_model``, one session a corner,
                           ``dcmp_FF.lib``                    constraints without the driving cell
SPEF                       ``dcmp.spef``                      ``extract_parasitics`` with the platform's
                                                              ``rcx_patterns.rules``, then ``write_spef``
SDC, functional mode       ``dcmp_func.sdc``                  ``write_sdc`` of the functional mode (1.06 GHz), with
                                                              the port budgets as numbers
SDC, scan shift mode       ``dcmp_shift.sdc``                 ``write_sdc`` of the shift mode (1.06 GHz)
SDC, 1.15 GHz grade        ``dcmp_func_fast.sdc``,            ``write_sdc`` of each mode at 869 ps
                           ``dcmp_shift_fast.sdc``
pin order                  ``dcmp_pins.csv``, committed as    ``flow/scripts/handoff_pins.tcl``, from the
                           ``views/dcmp_pins.csv``            routed DEF
=========================  =================================  =============================================

The release-compliance report, ``build/release/compliance.rpt``, is written by ``make
check-release`` (``checks/release.py``): every macro instance with its shape in the synthesised,
placed and routed netlists and in the GDS, no fakeram_256x64 in any of them, and the bench's worst
latency of each run and of all, the pass-through latency and the workload's throughput. The report
of the release run is kept in its record.

The read-back at the end of ``make handoff`` (``checks/handoff.py``, alone ``make check-handoff``)
compares each view with the routed layout: the netlist and GDS with the routed ones; the LEF's size,
pin names, layers and positions with the DEF, its supply shapes with the DEF's M8 and M9 grid, and
its obstructions (M1 to M7 blocked, M8 and M9 free); the GDS's one top cell and its size; the pin
order against the DEF; the SPEF's annotation; each mode's SDC read alone; each Liberty's pins
against the netlist's ports; and at each corner, in a session with that corner alone, the models'
setup, hold and clock-to-output arcs against STA of the routed block at its ports, within 3 ps on
the optimistic side and 17.4 ps (2% of 869 ps; 19 ps, 2% of 943 ps, until release 1.2) on the
pessimistic side; the SPEF's annotation counts the open outputs of spare gates apart. On layout r19
it passed 34 items, on layout r26 again 34, on layout r32 36 with the SDC views of both grades, on
the ECO'd layout r46 36, and on the derivative's layout r59 36 with both grades' SDC views (r60 and
r61; release 1.4's derivative r51 passed 34). ``flow/scripts/handoff_figures.py`` then prints the models' figures that
the integration notes give into ``build/handoff/dcmp_model_figures.txt``. ``make test-checks``
shows it failing on six bad inputs: a moved pin with an M8
obstruction, a GDS with two top cells, a port missing from the FF model, the SS model in place of
the FF one, a SPEF with one net cut, and a missing SPEF.

Limits of release 1.6
---------------------

The limits of releases 1.3 and 1.5 below hold for their products, which are unchanged. For all three
products, the exact wait states of the APB table in "dcmp interface" (4, and 4 or 5 for a DICT_DATA
write) were counted by a probe of the bench runs at 943 and 869 ps (r69,
``runs/r69-apb-waits.rst``), not by the bench, which holds each access to at most 8 and is the only
check in ``make signoff``; the probe covers the phases that those runs reach, on the RTL, not every
phase. For the derivative with a parity-protected dictionary:

- SRAM power is an estimate twice over: the kit's Liberty gives fakeram7_256x34 the same energy and
  leakage as fakeram7_256x32, and the 1.92 and 2.08 mW per macro are the specification's 1.8 mW
  scaled by width and frequency. Power, IR drop and every path through a macro rest on typical-only
  SRAM views, as in the other products.
- DRC ran on the sign-off command's sample of 39 of the die's 192 windows (30,259 markers in 15
  rules that stock blocks break too, not judged). ASAP7 has no LVS deck, so LVS traced metal to
  pins without device extraction. The SRAMs are black boxes in both, and their cells are empty in
  the GDS.
- No ATPG patterns exist; the scan flush passes on the routed netlist (16 chains). Scan shift
  writes the dictionary macros, so software must load every word again after a scan test.
- The write-data register that drives the macros' ``wd_in`` is stable around every write by design
  only: no check holds that rule. No multicycle path rests on it (its hold to the macros is timed
  in full, +24.67 ps at FF on lane 4's ``wd_in[18]``), but nothing would catch a change that broke
  it, and no exception may take it as a reason until a check exists.
- Parity finds an odd number of flipped bits in a 16-bit half. Two flipped bits in one half pass
  unseen, and nothing is corrected: a failing word poisons lines until software reloads it.
- The rule that a line with a decode error and a failing read counts once in POISONED cannot be
  exercised: a line with a decode error reads no dictionary word. The bench shows that it reads
  nothing, not the rule.
- Where a load's refused cycle cannot be seen at the ports, the bench accepts either outcome for
  the lines around it (20 lines at 869 ps and 17 at 943 ps of the run with gaps in test=loadpause),
  as long as the lines change
  from the old word to the new once.
- Mutants: 30 of 30 over all modules and 19 of 20 in control logic. The survivor is release 1.3's
  counter mutant (``u_apb.u_regs.u_dict_words.full[2]`` inverted in the carry into byte 3), which no
  bench run counts into; ``make test-counter`` catches it. Coverage: 98.6% of lines and 97.9% of
  branches; not covered are the default arm of the register read decode (unreachable, since the
  APB slave refuses an unmapped address) and the counters' carries into bytes 2 and 3.
- The nine RTL faults that the parity cases were seen to catch were planted in a scratch copy. They
  are not kept, and the configurations list no ``[[fault]]``, so sign-off does not plant them again.
- ``python3 flow/scripts/failing_groups.py --stages`` stopped on the spare flops' scan inputs (``no
  stage takes endpoint spare_0_dff1/SI``), so the trials have no report by pipeline stage; their
  read paths into the merge register and the parity check were timed by a script kept outside the
  repository after the clock tree. From commit 6547f36 the spare flops are a group of their own,
  and the release run r67 gives the derivative by stage at sign-off: the parity check's register
  ``hl_error_q`` sets the macro-to-merge stage at +122.6 ps at 869 ps (release 1.3's base, into
  ``hl_word_q``: +392.1 ps).
- The hold margin's rule over 20 ends a class asks for 12 ps, where the worst end of each class
  alone would have given 8 ps. The largest spread, 5.97 ps, is on a return buffer write-data pin
  whose sign-off hold is +25.3 ps, and 5.14 ps of it is in the wires, not the timers: an HB1xp67
  beside lane 5's register drives about 50 um to an inverter near the macro, and the flow's
  extraction reads that net and the next 5 to 9% above sign-off's (read on r67; no change tried). The margin costs
  95 hold buffers against r63's 8 ps. ``make check-hold-margin`` passed on r65's 1.06 GHz run and
  in the release run; on the trial's parasitics the spread gave the same 6 ps, its verdict line not
  kept.
- Release 1.5's derivative keeps its check on one end a class, so that it stays byte for byte. Read
  over 20 ends a class on the release run's 1.06 GHz parasitics (``make LAYOUT=narrow hold-spread
  HS_ENDS=20``, by hand), its largest spread is 3.20 ps, on lane 1's bank 1 ``addr_in[4]``, whose
  sign-off hold is +23.3 ps: the 20-end rule would ask for 10 ps, against its 8 ps. Its worst hold
  at sign-off, +8.2 ps, keeps the 6 ps goal in both grades.
- Its timing models and clock arrival differ from release 1.3's (core_clk at the registers 203.2 ps
  at SS against 221.6 ps): it is a drop-in at the pins and in the abstract, not in timing, and the
  chip's tree is balanced to the layout that the chip takes.
- Spare cells: 665 (56 clusters), about 2.6% of the placed cells, not the planned 2%. The cover is
  14 um so that legalisation keeps every cell within 15 um; the reach (farthest cell 14.51 um) is
  reported by the placement stage, not checked.
- One floorplan was tried. It met every target at the first attempt, so the fallback's three
  attempts were not needed, and no other arrangement was measured.
- The derivative's locked limits give 17,041 synthesised cells in a comment, the count without the
  parity; it synthesises 17,976, under the 35,000 planned.
- Release 1.5's fifteen files are compared with their GDS dates zeroed, as release 1.3's. The
  rebuild of release 1.5 was run to record its checksums; its sign-off at that commit was not.

Limits of release 1.5
---------------------

The limits of release 1.3 below hold for its product, which is unchanged. For the derivative:

- As for 1.3 and 1.4: SRAM figures are estimates on typical-only views; DRC ran on the sign-off
  command's sample of 36 of the derivative's 168 windows, and LVS traces metal to pins without
  device extraction; no ATPG patterns; the ECO's added bench run (test=apbheld) is an extra bench
  that a release does not count; the counter mutant survives the locked bench; the Liberty models
  carry no OCV.
- Margins at 869 ps: +17.8 ps on ``mc_last`` to ``mc_ready`` and +24.8 ps into a register (the
  ``mc_data`` ends into the partial sums, 16 ps under the control r56, which had the list alone and
  a 7 ps margin; r57, with the hold cells and r56's margin, read 9.7 ps under it). Trial r58 took
  the port buffers off ``mc_last`` and ``mc_ready`` and read +35.9 ps, but sign-off's electrical
  check wants a buffer at every port, so it was dropped and the path keeps its two buffers and one
  AOI21; no other change at its cause was tried.
- The second hold pass (the list, after the hold cells) never found an end that missed the margin;
  on the global routes it padded ends that met it narrowly, in hand (``RSZ-9495``: 592 buffers for
  824 ends on r59, 614 on r57). The pass wants ``-hold_missed_only``, as the routed repair has; the
  finding came after the release run, and the option would change the layout, so release 1.5 ships
  with those pads (their setup and hold are in its sign-off). On the global routes r57 carries 1,731
  hold buffers against r56's 881, 614 of them from that pass; in scan stitching (308 on r59 against
  147 on r56) and on register paths into the header (123 against 48) the pads were not analysed by
  class.
- The hold margin's rule looks at one path a class, sign-off's worst. On r51, among the 300 worst
  ends of each class, the spread reached +5.86 ps on a return buffer write-data pin (sign-off +15.37
  ps), +3.54 ps on a register path and +2.63 ps in scan stitching; an end repaired down to the
  margin with such a spread would keep less than 6 ps. The ``hold_slack_ns`` goal of every
  configuration catches such a layout at sign-off, not in the flow.
- The port-to-port path ``mc_last`` to ``mc_ready`` has no comparable figure in the column of
  ``make hold-spread`` that times the flow on sign-off's wires (+0.03 ps on r59): the flow's timer
  keeps the constraints' budgets there, on a virtual clock. Its spread compares the flow's own
  session with sign-off (+19.02 against +19.00 ps).
- The derivative's thread count is fixed at 7 in ``flow/narrow.mk``, and the base's at 8: each
  layout was built and compared at its own count only. The synthesis gave the same netlist at 7 and
  8 threads (the derivative's and the ECO's patched synthesis of the same RTL at 869 ps); the layout
  stages were not compared across counts.
- Spare cells: 563 (45 clusters), about 2.3% of the placed cells, not the planned 2%; the reach
  (farthest cell 14.70 um) is reported by the placement stage, not checked.
- GDS files of release 1.3 are held equal with the dates of their BGNLIB and BGNSTR records zeroed,
  and the region measurement (``make regions``) has no demand figure for the 0.87 um gap, as in 1.4.
- ``make ci`` was timed twice: 10.7 minutes on a clean clone of 41c7b5d with the recipe of 543650b,
  and 7.9 minutes through ``.ci/run`` on the release commit beside the release run. The ECO's bench
  builds run under nice beside the layouts, so on a machine loaded by other work they wait, and the
  time grows.
- Rebuilding release 1.4's derivative from its release commit was reasoned, not run.

Limits of release 1.4
---------------------

The limits of release 1.3 below hold for its product, which is unchanged. For the derivative:

- As for 1.3: SRAM figures are estimates on typical-only views; DRC ran on the sign-off command's
  sample of 36 of the derivative's 168 windows, and LVS traces metal to pins without device
  extraction; no ATPG patterns; the ECO's added bench run
  (test=apbheld) is an extra bench that a release does not count; the counter mutant survives the
  locked bench; the Liberty models carry no OCV.
- The derivative is sold at 1.06 GHz alone. At 869 ps its worst setup slack is -8.7 ps (7 of 10,906
  endpoints, all ``mc_data`` into the partial sums): the layout was made and closed at 943 ps.
- Hold at FF +7.6 ps, of which 6 ps are kept for the chip, as in the first outline. On the worst
  pass-through hold path the flow's wires read 1.68 ps more slack than sign-off's (``make LAYOUT=narrow
  hold-compare``), over the 1 ps part of the 7 ps margin; the margin was not raised.
- Spare cells: 556 (45 clusters), about 2.3% of the placed cells, not the planned 2%. The cover
  counts the ports at their pins and splits clusters over two rows in narrow bands; the reach
  (farthest cell 14.45 um) is reported by the placement stage, not checked.
- GDS files of release 1.3 are held equal with the dates of their BGNLIB and BGNSTR records zeroed:
  a GDS carries the time it was written, so no rebuild equals release 1.3's byte for byte there.
- The region measurement (``make regions``) counts guide demand on whole 0.57 um gcells: the
  derivative's 0.87 um gap has no whole gcell and no demand figure, and the measurement is the
  project's own, not the router's easy-capacity figure, whose tightest gcells it reports beside.

Limits of release 1.3
---------------------

- SRAM timing, power and IR drop are estimates on the kit's typical-only SRAM views ("dcmp
  integration notes", section "Estimates").
- DRC ran on the sign-off command's sample of 39 of the 192 windows. ASAP7 has no LVS deck, so LVS
  traced metal to pins without device extraction. The SRAMs are black boxes in both, and their
  cells are empty in the GDS.
- Sign-off times the scan shift mode and the project's own bench flushes every chain, but no ATPG
  patterns exist.
- The block cannot tell a beat held by the memory controller through a core reset from a new one
  (review row RV-4): the core reset is the reset of the whole read path, by contract. test=shortreset
  sweeps pulses of 1 to 8.3 ns at a few phases; the argument for every width and phase is written
  in "dcmp interface", not simulated.
- The Liberty models' clock-to-output and combinational arcs carry no OCV: the chip derates the
  block's cell ("dcmp integration notes", section "Hand-off views"). One pessimism bound of the
  models' read-back, 17.4 ps (2% of 869 ps), serves both grades.
- The run that the ECO's bench patch adds (test=apbheld) is an extra bench of the ECO's
  configurations: a design file's bench holds twelve runs at most, and the locked bench has twelve.
  It counts for coverage and mutants outside a release, and at a release only ``make eco-bench``
  (inside ``make signoff``) runs it.
- A mutant in the event counter's top bytes survives the bench (no bench run counts into byte 2,
  and the locked testbench takes no new test); ``make test-counter`` catches it.
- Margins at 869 ps: +18.3 ps on ``mc_last`` to ``mc_ready`` (one gate between two buffers, 81 ps
  of budget), +27.1 ps into a register; hold at FF +7.3 ps, of which 6 ps are kept for the chip.
- The spare cells are 2.3% of the placed cells (594), not the planned 2%: the reach of 15 um takes
  51 clusters where the macros cut the rows (specification, section "Spare cells"). The table of
  clusters in the integration notes is printed by ``make spare-table`` and copied in; nothing holds
  it equal to the layout.
- Hold buffers that grew against 1.2 and were not reduced: the fill registers' branches (mc\_,
  1,087, over-padded before routing), the pass-through inputs (1,515, the same delay in smaller
  steps) and the header's register paths (183, padded on pre-route estimates); one trunk of
  ``mc_data`` (of 113) kept a hold buffer, left free at global route because a setup repair had
  put a register on it (``runs/r45-base.rst``). The census finds 12 hold buffers more at global
  route than the stage log reports (the setup repair's own hold passes) and notes them.
- The flow bounds the register that sign-off's port budgets count from rather than reproducing it
  (a tie of hundreds of registers within 1 ps of the mean), and the layout tool's ``at_mean_arrival``
  counts the SRAMs among the registers; the flow's own procedure leaves them out.
- The metal ECO reroutes each changed net whole (the tree nets of ``apb_psel``, ``apb_penable``
  and ``apb_paddr[0]``, busy's QN net), not only its new branch; keeping their old wires would save
  no mask here. Its database is read back from a DEF, so the marks that a DEF cannot carry
  (dont_touch, FIRM) are set again by script.
- The static IR drop peaks at the return buffer's macros: 1.73% (VDD) and 1.75% (VSS) of the 3%
  per rail at 1.15 GHz.
- Rebuilding 1.2 from its release commit was reasoned, not run.

Limits of release 1.2
---------------------

- SRAM timing, power and IR drop are estimates on the kit's typical-only SRAM views ("dcmp
  integration notes", section "Estimates").
- DRC ran on the sign-off command's sample of 39 of the 192 windows. ASAP7 has no LVS deck, so LVS
  traced metal to pins without device extraction. The SRAMs are black boxes in both, and their
  cells are empty in the GDS.
- Sign-off times the scan shift mode and the project's own bench flushes every chain, but no ATPG
  patterns exist.
- An access that the APB master still presents through an APB reset is served again after it
  (review row SP-8), so the master must share ``apb_rst_n``.
- The Liberty models' clock-to-output and combinational arcs carry no OCV: the chip derates the
  block's cell ("dcmp integration notes", section "Hand-off views").
- The block's static IR drop is 1.73% (VDD) and 1.76% (VSS) of the 3% per rail at 1.15 GHz, 1.60%
  and 1.62% at 1.06 GHz; the peak sits at the return buffer's macros.
- Setup at 869 ps is thin: +14.3 ps on ``mc_data[23]`` into the partial-sum registers and +14.5 ps
  on ``mc_last`` to ``mc_ready``.
- A mutant in the new counter survived the bench: no bench run counts into byte 2, and the locked
  testbench takes no new test; ``make test-counter`` catches it.
- Hold buffers rose to 4,256; part of the growth was not analysed (``runs/r32-signoff.rst``). The
  flow bounds the register that sign-off's port budgets count from rather than reproducing it, and
  its timer keeps a false hold miss on ``mc_last`` to ``mc_ready`` (README, section "Closed and
  open").
