dcmp release 1.0
================

Release 1.0 is the first hand-off of dcmp to chip integration. It holds the design, its testbench
and reference model, the flow that builds the block from this checkout, and the views of the routed
block, which the chip places twice, once per x8 host port.

==============  =================================================================================
Release commit  032851b, tagged ``v1.0``
Release run     r21: ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of that commit, with
                ``build/`` an empty link, 30.6 minutes; record ``runs/r21-release.rst``, with the
                figures against r20 and the release-compliance report
Verdict         ``SIGNOFF PASS dcmp: 30 passed; not applicable: frozen, antenna, levels, faults``
Run before it   r20: ``make signoff SIGNOFF_FLAGS=--record`` on commit 1c5c03c, SIGNOFF PASS, the
                same layout and figures
==============  =================================================================================

The release run builds every stage from synthesis to GDS, writes the hand-off views and reads them
back, runs the bench and the project's own checks, and then ``signoff run signoff/dcmp.toml
--release``, which adds the release bars and lets no item stay open. "dcmp integration notes",
section "Measured figures", gives the figures of the layout that the release run rebuilt.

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
34 items; the worst difference was the hold of ``apb_penable`` at SS, where the model is 15.5 ps
pessimistic. ``make test-checks`` shows it failing on five bad inputs: a moved pin with an M8
obstruction, a GDS with two top cells, a port missing from the FF model, the SS model in place of
the FF one, and a missing SPEF.

Limits of this release
----------------------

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
- The block's static IR drop is 1.80% (VDD) and 1.95% (VSS) of the 3% per rail, so the chip's grid
  has 1.19% and 1.04% left; the peak sits at a clock leaf buffer beside lane 7's second macro, and
  its cause was not analysed.
