dcmp releases
=============

A release is a commit of this repository whose release run, ``make signoff SIGNOFF_FLAGS=--release``
on a fresh clone of it beside the locked files with ``build/`` an empty link, gave SIGNOFF PASS. It
holds the design, its testbench and reference model, the flow that builds the block from the
checkout, and the views of the routed block, which the chip places twice, once per x8 host port.
Releases are named here by their commits; a fresh clone of the repository carries no release tags.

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
extractor, kept apart (``make synth-unit``)  545.9 um2           485.2 um2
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
constraints by mode        ``flow/constraints/``            read by every stage and by sign-off
flow settings and scripts  ``flow/``, ``tools/``            ``make flow`` (through placement),
                                                            ``make layout`` (through the routed GDS in
                                                            ``build/flow/``)
project checks             ``checks/``, ``tests/scan/``,    ``make checks``, ``make test-scan``,
                           ``tests/xprop/``                 ``make test-xprop``, ``make equiv``,
                                                            ``make test-checks``
sign-off configuration     ``signoff/``                     ``make signoff``
documents and run records  ``spec/``, ``doc/``, ``runs/``,
                           ``README.md``
=========================  ===============================  ==========================================

Hand-off views
--------------

``make handoff`` runs ``make layout`` and then writes the views of the routed block into
``build/handoff/``, from ``final.odb``, ``final.def``, ``final.v`` and ``final.gds`` in
``build/flow/``. To take them from a kept copy of a layout, give ``HANDOFF_SRC=FOLDER``. The target
runs on 4 threads and takes about 5 minutes after the layout, most of it in the read-back. The LEF
abstract and the pin order are also committed in ``views/`` (``make views`` copies them), and
sign-off's rebuilt check holds them equal to the views just built.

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
SDC, functional mode       ``dcmp_func.sdc``                  ``write_sdc`` of the functional mode, with
                                                              the port budgets as numbers
SDC, scan shift mode       ``dcmp_shift.sdc``                 ``write_sdc`` of the shift mode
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
the optimistic side and 19 ps (2% of the period) on the pessimistic side. On layout r19 it passed
34 items, and on layout r26 again 34. ``flow/scripts/handoff_figures.py`` then prints the models'
figures that the integration notes give into ``build/handoff/dcmp_model_figures.txt``. ``make test-checks`` shows it failing on five bad inputs: a moved pin with an M8
obstruction, a GDS with two top cells, a port missing from the FF model, the SS model in place of
the FF one, and a missing SPEF.

Limits of release 1.1
---------------------

- SRAM timing, power and IR drop are estimates on the kit's typical-only SRAM views ("dcmp
  integration notes", section "Estimates").
- DRC ran on the sign-off command's sample of 39 of the 192 windows. ASAP7 has no LVS deck, so LVS traced metal to
  pins without device extraction. The SRAMs are black boxes in both, and their cells are empty in
  the GDS.
- Sign-off times the scan shift mode and the project's own bench flushes every chain, but no ATPG
  patterns exist.
- An access that the APB master still presents through an APB reset is served again after it
  (review row SP-8), so the master must share ``apb_rst_n``.
- The Liberty models' clock-to-output and combinational arcs carry no OCV: the chip derates the
  block's cell ("dcmp integration notes", section "Hand-off views").
- The block's static IR drop is 1.59% (VDD) and 1.61% (VSS) of the 3% per rail, so the chip's grid
  has 1.40% and 1.38% left; the peak sits at the return buffer's macros.
- The pass-through inputs keep 1,668 hold buffers, the ``mc_`` inputs 618 (not analysed) and scan
  stitching 312; the flow bounds the register that sign-off's port budgets count from rather than
  reproducing it (README, section "Closed and open").
