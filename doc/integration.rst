dcmp integration notes
======================

dcmp is the read-path dictionary word decompressor of the CXL memory-expansion controller. It takes
compressed lines from the memory controller on its west edge and returns them in tag order to the
link controller on its east edge. The 576-bit write-data bus from the link controller to the memory
controller crosses it from north to south through two register stages. This sheet gives you what
the chip needs to place, connect, time, power and test the block. You find what the ports do in
"dcmp interface", the targets in "dcmp: read-path dictionary word decompressor", section "Targets",
and the floorplan and clocking in "dcmp plan: floorplan and clocking".

Instances
---------

The chip has two instances of the same block, one per x8 host port. Both use the same hand-off
views, those of one product: release 1.3's, the derivative's in the narrow outline (section
Derivative in the narrow outline) or the derivative's with a parity-protected dictionary (section
Derivative with a parity-protected dictionary), never two of them. Everything in this sheet applies
to each instance. Every figure is for one instance, so the chip carries twice the power and supply
current. Each instance has its own clock, reset, APB and scan pins, and no signal runs between the
two.

The register block decodes only the low 256 bytes of its 12-bit address (bits 11:8 must be 0), and
the ID register reads the same value in both instances. Software tells them apart by the address
window that the chip's APB decoder gives each.

Place both instances unmirrored (R0): the memory controller to the west, the link controller and the
APB bus to the east, and the write-data bus coming in from the link controller on the north and
going out to the memory controller on the south. A copy mirrored about the y axis has its ``mc_``
pins on the east edge and the byte order of the pass-through bus reversed. A copy mirrored about
the x axis takes the bus in on the south edge.

Measured figures
----------------

The block is sold in two grades of one layout: 1.15 GHz (core_clk 869 ps) and 1.06 GHz (943 ps),
which differ only in the period ("dcmp: read-path dictionary word decompressor", section Grades).
The figures here are those of release 1.3's product; the derivatives' are in sections Derivative in
the narrow outline and Derivative with a parity-protected dictionary.
Release 1.3's layout is the metal ECO r46 on the base layout r45. The whole sign-off run r45
(commit 3f44704) judged the base under ``signoff/dcmp_fast.toml`` and ``signoff/dcmp.toml`` and the
ECO'd layout under ``signoff/dcmp_eco_fast.toml`` and ``signoff/dcmp_eco.toml``, SIGNOFF PASS in
each, and the ECO left every figure below unchanged but the wire length (``runs/r46-metal-eco.rst``).
This table holds every measured figure that the sheet uses, each with the run that made it;
``flow/scripts/signoff_figures.py`` prints the sign-off rows from each configuration's report
(``build/signoff/dcmp_eco_fast`` and ``build/signoff/dcmp_eco``), and ``make handoff`` prints the
model rows (``flow/scripts/handoff_figures.py``) from the Liberty models of the ECO'd layout into
``build/handoff/dcmp_model_figures.txt``. Power and IR drop are at TT on the workload run
(test=workload: two-beat lines back to back, ``lc_ready`` high, no dictionary loads), at each grade's
period and with each grade's SRAM power. The model rows are arcs of the Liberty models that ``make
handoff`` writes, one set for both grades, read at the first point of each table (no input slew,
least load), the larger of the rise and fall tables. The minimum period counts the 28 ps setup
uncertainty, and the setup and hold arcs count none. Three values are for SS, TT and FF in that
order, and times are in ps. Section Estimates says why the rows marked as estimates are estimates.

============================================  =======================  =======================  ===  ==========
Figure                                        1.15 GHz (869 ps)        1.06 GHz (943 ps)        Run  Estimate
============================================  =======================  =======================  ===  ==========
power of one instance, TT                     140.3 mW                 129.4 mW                 r46  yes
power of the 20 SRAM macros in it, TT         119.0 mW                 109.7 mW                 r46  yes
supply current of one instance, TT            200 mA at 0.70 V         185 mA at 0.70 V         r46  yes
static IR drop in the block, VDD, TT          1.73% (12.1 mV)          1.60% (11.2 mV)          r46  yes
static IR drop in the block, VSS, TT          1.75% (12.3 mV)          1.62% (11.3 mV)          r46  yes
share of 3% left to the chip, VDD             1.27% (8.8 mV)           1.40% (9.8 mV)           r46  yes
share of 3% left to the chip, VSS             1.24% (8.7 mV)           1.38% (9.6 mV)           r46  yes
core_clk mean arrival at the registers        221.6 / 161.6 / 130.2    the same                 r46  no
apb_clk mean arrival at the registers         58.1 / 42.5 / 34.3       the same                 r46  no
core_clk port registers, spread from mean     21.2 / 18.7 / 17.9       the same                 r46  no
worst setup slack into a register             +27.1 / +160.2 / +232.1  +101.1 / +234.2 /        r46  SRAM paths
                                                                       +306.1
worst hold slack, functional mode             +18.7 / +11.1 / +7.3     the same                 r46  SRAM paths
setup slack, ``mc_last`` to ``mc_ready``, SS  +18.3                    +92.3                    r46  no
hold slack, ``mc_last`` to ``mc_ready``, FF   +18.7                    the same                 r46  no
model: ``mc_data[0]`` setup                   194.9 / 123.9 / 85.8     the same                 r46  no
model: ``mc_data[0]`` hold                    101.7 / 85.7 / 78.4      the same                 r46  no
model: ``mc_last`` to ``mc_ready``, late      48.4 / 33.9 / 25.9       the same                 r46  no
model: ``core_clk`` to ``lc_valid``, late     403.0 / 287.6 / 222.2    the same                 r46  no
model: ``core_clk`` insertion, late           219.2 / 170.6 / 145.3    the same                 r46  no
model: ``core_clk`` minimum period            786.6 / 561.2 / 441.3    the same                 r46  SRAM paths
scan chains on core_clk                       14, at most 346 flops    the same                 r46  no
scan chains on apb_clk                        2 of 42 flops            the same                 r46  no
============================================  =======================  =======================  ===  ==========

The shares left to the chip are rounded down. The worst setup slack at SS in the 1.15 GHz grade is
that of ``mc_last`` to ``mc_ready`` (+18.3 ps). The worst hold slack at FF, +7.3 ps, is the block's
own: the layout keeps at least 6 ps of hold for the chip, whose flat timing reads hold inside a
block 4 to 6 ps worse than the block alone (``flow/flow.mk``, the hold margin). The pin positions in
section Pin order and the grid in section Power are unchanged from release 1.0 (layout r19): the LEF
abstract and the pin order of 1.3 equal those of 1.2, 1.1 and 1.0. The scan chains hold the spare
flops (77) among their registers.

Every model figure moved a little with the new layout (the clock insertion at SS from 221.8 to
219.2 ps); ``mc_data[0]``'s arcs stay those of the partial sums that release 1.2 moved into the
input stage (setup 194.9 ps at SS, within the 380 ps budget), and ``mc_last`` to ``mc_ready`` is a
little faster (48.4 ps late at SS, against 52.1 ps).

Pin order
---------

The full table, one line per signal pin with its name, edge, layer and the x and y of the pin
shape's centre in um, is the hand-off view ``views/dcmp_pins.csv``. It is written by
``flow/scripts/handoff_pins.tcl`` from the routed DEF. The ranges below come from it (layout of
r32, the same as r26's, r19's and r16's), in um from the die's lower-left corner with the block unmirrored. The die is 155.628 x
111.780 um, with 1,809 signal pins: 273 west, 384 east, 576 north and 576 south. The derivative
keeps this order and the west and east pins' y, but not the pass-through pins' x (section
Derivative in the narrow outline).

The west and east pins are on M4, spread evenly between points 3 um from the die's corners, and are
listed from south to north. The west pins are 0.384 um apart (0.432 um in places), and the east pins
0.24 to 0.29 um.

=====  =========================================================================  ================
Edge   Pins, from south to north                                                  y (um)
=====  =========================================================================  ================
west   ``mc_data[0]`` to ``mc_data[127]``                                         3.180 to 52.380
west   ``mc_valid``, ``mc_raw``, ``mc_region[0]`` to ``[2]``, ``mc_tag[0]`` to    52.812 to 57.420
       ``[7]``
west   ``core_rst_n``, ``core_clk``                                               57.804, 58.236
west   ``mc_last``, ``mc_ready``                                                  58.620, 59.004
west   ``mc_data[128]`` to ``mc_data[255]``                                       59.388 to 108.588
east   ``scan_en``                                                                3.132
east   ``scan_in[k]``, ``scan_out[k]`` for k from 0 to 15                         3.420 to 11.964
east   ``lc_ready``, ``lc_valid``, ``lc_last``, ``lc_poison``                     12.252 to 13.068
east   ``lc_tag[0]`` to ``lc_tag[7]``                                             13.308 to 15.276
east   ``lc_data[0]`` to ``lc_data[255]``                                         15.516 to 85.788
east   ``apb_clk``, ``apb_rst_n``                                                 86.076, 86.316
east   ``apb_psel``, ``apb_penable``, ``apb_pwrite``                              86.604 to 87.180
east   ``apb_paddr[0]`` to ``[11]``                                               87.420 to 90.444
east   ``apb_pwdata[0]`` to ``[31]``                                              90.732 to 99.276
east   ``apb_prdata[0]`` to ``[31]``                                              99.564 to 108.108
east   ``apb_pready``, ``apb_pslverr``                                            108.348, 108.636
=====  =========================================================================  ================

The pass-through pins are on M5, 576 on the north edge (``pt_in_``) and 576 on the south edge
(``pt_out_``), listed from west to east. Byte b comes as ``be[b]``, then ``data[8b+7]`` down to
``data[8b]``, for b from 0 to 63. They run from ``be[0]`` at x = 3.132 to ``data[504]`` at x =
152.508, 0.19 to 0.24 um apart, with gaps of 0.8 to 0.9 um where the block's M5 power straps run
(every 5.4 um). Each ``pt_out_`` pin has exactly the x of its ``pt_in_`` pin.

To match the neighbours, give the memory controller's read-return outputs the west order, with
``mc_last`` and ``mc_ready`` at the middle of the edge, and the link controller's read-data inputs
the east order. Give the link controller's write-data outputs, north of the block, and the memory
controller's write-data inputs, south of it, the pass-through order at the same x. The bus then runs
straight from the link controller through both register stages to the memory controller, with no
crossing at either edge. The first stage sits in a band under the north pins and the second in a
band over the south pins.

Derivative in the narrow outline
--------------------------------

Release 1.4 adds a derivative for the chip's next revision, which gives each instance a slot 140.0
um wide and 111.780 um high. The derivative is release 1.3's product, with the change of review row
SP-8 in its RTL (``eco/rtl.patch``), laid out anew in that slot ("dcmp: read-path dictionary word
decompressor", section "Derivative in the narrow outline"; "dcmp plan: floorplan and clocking",
section "Narrow outline"). Since release 1.5 the derivative is laid out at 869 ps and sold, like the
first outline, in two grades from one layout ("dcmp plan: floorplan and clocking", section "Release
1.5: the derivative in both grades"). Release 1.3's product ships beside it unchanged, and the other
sections of this sheet give its figures. This section gives what differs for the derivative.

A chip takes one of the two layouts. Both have the top cell ``dcmp``, the same ports, function and
protocols ("dcmp interface"), and timing models with the same pins, so the chip's netlist is the
same for either. Because the cell name is the same, one chip cannot hold both: its two instances are
of one layout and use that layout's views. What this sheet says of ports, budgets, drivers and
loads, the neighbours, clocks, resets, scan, spare cells and the abstract holds for both, except
where this section gives the derivative's own figure.

=========================  =====================================  =====================================
Figure                     First outline                          Derivative
=========================  =====================================  =====================================
die                        155.628 x 111.780 um                   139.968 x 111.780 um
core                       153.468 x 109.620 um, 1.08 um inside   137.808 x 109.620 um (2,552 sites by
                           the die                                406 rows), 1.08 um inside the die
starting utilisation       54%                                    60.3%
aspect                     1.4:1                                  1.257:1
utilisation when placed    61.2% (r45)                            67.5% (r59)
grades                     1.15 GHz (869 ps) and 1.06 GHz         1.15 GHz (869 ps) and 1.06 GHz
                           (943 ps)                               (943 ps)
layout                     base r45 with the metal ECO r46        r59
sign-off configurations    ``dcmp``, ``dcmp_fast``, ``dcmp_eco``  ``dcmp_narrow`` (1.06 GHz) and
                           and ``dcmp_eco_fast``                  ``dcmp_narrow_fast`` (1.15 GHz)
hand-off views             ``make handoff``, ``build/handoff/``   ``make LAYOUT=narrow handoff``,
                                                                  ``build/narrow/handoff/``
committed LEF, pin order   ``views/dcmp.lef``,                    ``views/narrow/dcmp.lef``,
                           ``views/dcmp_pins.csv``                ``views/narrow/dcmp_pins.csv``
=========================  =====================================  =====================================

Utilisation is the area of the cells and macros over the core's. North and south stay the long
edges. ``make LAYOUT=narrow handoff`` writes the same views as section Hand-off views describes
(``dcmp.gds``, ``dcmp.v``, ``dcmp.lef``, ``dcmp_SS.lib``, ``dcmp_TT.lib``, ``dcmp_FF.lib``,
``dcmp.spef``, the four constraint views ``dcmp_func.sdc``, ``dcmp_shift.sdc``, ``dcmp_func_fast.sdc``
and ``dcmp_shift_fast.sdc``, and ``dcmp_pins.csv``) from the derivative's layout, one set for both
grades, and reads them back against it (36 items in r61). The abstract has the derivative's size,
and the abstract and pin order are those of release 1.4 byte for byte. The same target
prints the derivative's model rows (those of section Measured figures) into
``build/narrow/handoff/dcmp_model_figures.txt``.

Pins
~~~~

Every edge holds the same pins in the same order as the first outline's (section Pin order). The
west and east pins keep their layer (M4) and their y, so the table of section Pin order holds for
them, with the east pins on the derivative's east edge. The pass-through pins stay on M5 in the same
order, but spread over the shorter north and south edges between the block's M5 straps: from
``be[0]`` at x = 3.132 to ``data[504]`` at x = 136.860, 0.19 to 0.24 um apart, with gaps of 0.8 to
0.9 um at the straps. Each ``pt_out_`` pin has exactly the x of its ``pt_in_`` pin, so the bus still
runs straight through the block, but every pass-through x differs from the first outline's. The
exact positions are the derivative's own pin-order view, ``views/narrow/dcmp_pins.csv``: place the
link controller's write-data outputs and the memory controller's write-data inputs by it. The
project's floorplan check holds each edge's order, the west and east pins' y, and each pass-through
pair's x.

Grade
~~~~~

The derivative is closed at 869 ps and sold in two grades from the one layout r59, as the first
outline is: 1.15 GHz (core_clk 869 ps), signed off under ``signoff/dcmp_narrow_fast.toml`` (limits
``signoff/dcmp_narrow_fast.limits.toml``), and 1.06 GHz (943 ps) under ``signoff/dcmp_narrow.toml``
(limits ``signoff/dcmp_narrow.limits.toml``). The two grades share the databases and the views but
for the constraints: take ``dcmp_func_fast.sdc`` and ``dcmp_shift_fast.sdc`` for the 1.15 GHz grade
and ``dcmp_func.sdc`` and ``dcmp_shift.sdc`` for the 1.06 GHz grade. As in the first outline, the
grades differ in the period, in the scan ports' functional budgets (348 and 377 ps) and in the SRAM
power that the IR drop counts (1.96 and 2.61 mW per macro at 1.15 GHz).

Release 1.4's derivative (layout r51) was sold in the 1.06 GHz grade alone. Timed at 869 ps, it
misses by 8.7 ps (``mc_data`` into the partial sums, run r55), so do not clock a chip built on
release 1.4's views at 869 ps. "dcmp releases" says how to rebuild it.

Figures of r61
~~~~~~~~~~~~~~

The whole sign-off run r61 judged the derivative's layout r59 (built again as r60 in
``build/narrow``, equal byte for byte) under ``signoff/dcmp_narrow_fast.toml`` and
``signoff/dcmp_narrow.toml``, SIGNOFF PASS in each. Every figure is for one instance, in the
functional mode, measured as in section Measured figures: power and IR drop at TT on the workload
run at each grade's period, three values for SS, TT and FF in that order, times in ps. The cell,
buffer and spare rows count the layout that r61 judged (``make census`` on r59, the placement log).
The rows marked as estimates are estimates for the reasons of section Estimates.

============================================  =======================  =======================  ===  ==========
Figure                                        1.15 GHz (869 ps)        1.06 GHz (943 ps)        Run  Estimate
============================================  =======================  =======================  ===  ==========
power of one instance, TT                     139.0 mW                 128.2 mW                 r61  yes
power of the 20 SRAM macros in it, TT         118.9 mW                 109.7 mW                 r61  yes
supply current of one instance, TT            199 mA at 0.70 V         183 mA at 0.70 V         r61  yes
static IR drop in the block, VDD, TT          1.82% (12.8 mV)          1.68% (11.8 mV)          r61  yes
static IR drop in the block, VSS, TT          1.86% (13.0 mV)          1.72% (12.0 mV)          r61  yes
share of 3% left to the chip, VDD             1.17% (8.2 mV)           1.31% (9.2 mV)           r61  yes
share of 3% left to the chip, VSS             1.14% (7.9 mV)           1.28% (8.9 mV)           r61  yes
core_clk mean arrival at the registers        224.4 / 163.5 / 131.4    the same                 r61  no
apb_clk mean arrival at the registers         58.9 / 43.1 / 34.6       the same                 r61  no
core_clk port registers, spread from mean     24.5 / 18.1 / 14.8       the same                 r61  no
clock-pin slew, TT                            37.1 (limit 60)          the same                 r61  no
worst setup slack into a register             +24.8 / +156.0 / +226.8  +98.8 / +230.0 /         r61  SRAM paths
                                                                       +300.8
worst hold slack, functional mode             +28.7 / +14.0 / +8.2     the same                 r61  SRAM paths
setup slack, ``mc_last`` to ``mc_ready``      +17.8 / +37.2 / +48.0    +91.8 / +111.2 / +122.0  r61  no
hold slack, ``mc_last`` to ``mc_ready``       +40.8 / +26.7 / +19.0    the same                 r61  no
scan chains                                   16: 14 on core_clk, 2    the same                 r61  no
                                              on apb_clk, at most 346
                                              flops
cells synthesised                             17,041                   the same                 r61  no
cells placed (fill, taps, macros aside)       24,579, 563 of them      the same                 r61  no
                                              spare
cell area                                     3,649.9 um2              the same                 r61  no
utilisation when placed                       67.5%                    the same                 r61  no
hold buffers                                  3,026                    the same                 r61  no
buffers and inverters                         11,493, and 148 spare    the same                 r61  no
spare clusters                                45: 29 full, 16 small    the same                 r61  no
farthest functional cell from a cluster       14.70 um                 the same                 r61  no
============================================  =======================  =======================  ===  ==========

The shares left to the chip are rounded down. The worst setup path at SS in the 1.15 GHz grade is
``mc_last`` to ``mc_ready`` (+17.8 ps), one gate between the west pins' input and output buffers, as
in the first outline (+18.3 ps); the worst into a register is an input path, ``mc_data[30]`` into the
partial sums (``u_in.line_sum4_q[111]``, +24.8 ps). Neither touches a macro. The worst hold slack at
FF, +8.2 ps, is on an SRAM pin (``g_lane[1].u_lane.u_bank1.u_ram/we_in``), so it is an estimate. It
is the block's own: the layout keeps at least 6 ps of hold for the chip, and both configurations
hold ``hold_slack_ns`` to at least 0.006 ns. Utilisation is that of the cells and macros (68.5% with
the tap cells, ``make check-utilisation``). The static IR drop peaks at the return buffer's macro
``u_rbuf.g_ram[3]`` (x 129.0, y 67.9 um) in both grades.

core_clk reaches the derivative's registers at 224.4 ps at SS, against 221.6 ps in the first
outline and 241.6 ps in release 1.4's derivative, and the port budgets count from that arrival
(section Clocks): balance the chip's tree to the figures of the layout that the chip takes.

Power grid
~~~~~~~~~~

The mesh is the first outline's (section Power): a pair of 1.6 um straps every 10.8 um, 1.6 um
apart and centred on the core. The narrower core holds 13 M9 straps of each net, not 14, at new x,
and the M8 straps keep their y but are shorter. In die coordinates, from ``views/narrow/dcmp.lef``:

======  ====  ==========  =====  =====  ======================================  =================
Layer   Net   Direction   Width  Pitch  Centres (um), k from 0                  Extent (um)
======  ====  ==========  =====  =====  ======================================  =================
M9 pin  VSS   vertical    1.6    10.8   x = 3.584 + 10.8 k, to k = 12           y 1.071 to 110.709
M9 pin  VDD   vertical    1.6    10.8   x = 6.784 + 10.8 k, to k = 12           y 1.071 to 110.709
M8      VSS   horizontal  1.6    10.8   y = 5.690 + 10.8 k, to k = 9            x 2.784 to 133.984
M8      VDD   horizontal  1.6    10.8   y = 8.890 + 10.8 k, to k = 9            x 4.512 to 137.184
======  ====  ==========  =====  =====  ======================================  =================

The rules of section Power for the chip's straps over the block hold with these positions.

Spare clusters
~~~~~~~~~~~~~~

The derivative's spare clusters follow the rule and the mix of section Spare cells: 45 clusters, 29
full and 16 small, 563 cells, with every functional cell within 15 um of one (the farthest at 14.70
um, layout r59). Where a band or channel is too narrow for a full cluster in one row, the cluster
takes two rows. The change of review row SP-8 is in the derivative's RTL, so every spare cell is free. The
clusters' places are the derivative's own: ``make LAYOUT=narrow spare-table`` prints their table
once ``make LAYOUT=narrow flow`` has placed the derivative.

Derivative with a parity-protected dictionary
---------------------------------------------

Release 1.6 adds a third product: release 1.3's product with two parity bits on every dictionary
word, on 16 fakeram7_256x34 in place of the 16 fakeram7_256x32, laid out anew in the first outline
and sold in both grades from one layout ("dcmp: read-path dictionary word decompressor", section
"Derivative with a parity-protected dictionary"; "dcmp plan: floorplan and clocking", section
"Release 1.6: a derivative with a parity-protected dictionary"). A read that finds a word with bad
parity poisons the line that used it, and software finds and repairs the word through three added
registers. The layout is r64, and the whole sign-off run r65 judged it under
``signoff/dcmp_parity_fast.toml`` (1.15 GHz, limits ``signoff/dcmp_parity_fast.limits.toml``) and
``signoff/dcmp_parity.toml`` (1.06 GHz, limits ``signoff/dcmp_parity.limits.toml``), SIGNOFF PASS in
each (``runs/r63-parity.rst``). The two grades share the databases and the views but for the
constraints, as in the first outline.

A drop-in for release 1.3's product
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative is built to replace release 1.3's product in the same slot without a change at the
chip's boundary:

- the die is the first outline's, 155.628 x 111.780 um, and the core 153.468 x 109.620 um;
- the ports, protocols, pin places and pin order are release 1.3's. Its pin-order view
  ``views/parity/dcmp_pins.csv`` equals ``views/dcmp_pins.csv`` byte for byte, so section Pin order
  holds unchanged;
- its LEF abstract ``views/parity/dcmp.lef`` equals ``views/dcmp.lef`` byte for byte: the same size,
  pins, M8 and M9 supply straps and obstruction over M1 to M7, so section Power holds too (14 M9
  straps of each net at the x of its table);
- the timing models have the same pins, so the chip's netlist is the same for any of the three
  products. Their arcs differ, and so does the clock arrival (table below): balance the chip's tree
  to the figures of the layout that the chip takes;
- every register of release 1.3's product keeps its address, fields, reset value and access, so
  release 1.3's driver runs unchanged.

What changes for the chip:

- the macros. The block holds 16 fakeram7_256x34 (8.93 x 42.0 um) and 4 fakeregfile_64x64, and no
  fakeram7_256x32. Build the chip's library set with the fakeram7_256x34 views (section Withdrawn
  memory); the release-compliance report of the derivative, ``build/parity/release/compliance.rpt``,
  lists its 20 macro instances and finds no fakeram7_256x32 and no fakeram_256x64 in its netlists
  or GDS.
- the registers. STATUS bit 3 (dict_parity, RW1C) is added, with PARITY_LINES (0x028, RO),
  DICT_ERROR (0x02C, RO) and PARITY_CONTROL (0x090, RW), at addresses that release 1.3 leaves
  unmapped ("dcmp interface", section "Derivative with a parity-protected dictionary"). Software can
  tell the products apart by reading 0x090: the derivative returns bit 8 set, and the other two end
  the access with ``pslverr`` and read data 0. The ID register reads the same in all three.
- ``lc_poison`` also marks a line with a failing dictionary read, which leaves with all-zero data,
  as a line with a decode error does. The link controller needs no change for it.
- the block has no interrupt output. Software finds a failing read by reading STATUS.dict_parity or
  PARITY_LINES, and repairs the word by the steps of "dcmp interface", section "Repairing a word".
- scan shift writes the dictionary macros, parity bits included. Load every dictionary word again
  after a scan test, as after power-up, or lines that use an unloaded word can be poisoned.

``make LAYOUT=parity handoff`` writes the views of section Hand-off views into
``build/parity/handoff/`` from the derivative's layout, one set for both grades with an SDC of each
mode per grade, and reads them back (36 items on r64). The same target prints the model rows below
into ``build/parity/handoff/dcmp_model_figures.txt``.

Figures of r65
~~~~~~~~~~~~~~

Every figure is for one instance, in the functional mode, measured as in section Measured figures:
power and IR drop at TT on the workload run at each grade's period, with 2.08 mW per
fakeram7_256x34 at 1.15 GHz and 1.92 mW at 1.06 GHz, three values for SS, TT and FF in that order,
times in ps. The sign-off rows are printed by ``flow/scripts/signoff_figures.py`` from
``build/signoff/dcmp_parity_fast`` and ``build/signoff/dcmp_parity``, the model rows by
``flow/scripts/handoff_figures.py``, and the cell, buffer and spare rows by ``make LAYOUT=parity
census`` and the placement log on r64. The rows marked as estimates are estimates for the reasons of
section Estimates. The SRAM power is an estimate twice over, since the kit's Liberty gives
fakeram7_256x34 the same energy as fakeram7_256x32 and the 1.8 mW of the specification was scaled by
width to 34 bits.

============================================  =======================  =======================  ===  ==========
Figure                                        1.15 GHz (869 ps)        1.06 GHz (943 ps)        Run  Estimate
============================================  =======================  =======================  ===  ==========
power of one instance, TT                     142.2 mW                 131.3 mW                 r65  yes
power of the 20 SRAM macros in it, TT         120.8 mW                 111.6 mW                 r65  yes
supply current of one instance, TT            203 mA at 0.70 V         188 mA at 0.70 V         r65  yes
static IR drop in the block, VDD, TT          1.72% (12.0 mV)          1.58% (11.1 mV)          r65  yes
static IR drop in the block, VSS, TT          1.71% (12.0 mV)          1.58% (11.0 mV)          r65  yes
share of 3% left to the chip, VDD             1.28% (8.9 mV)           1.41% (9.9 mV)           r65  yes
share of 3% left to the chip, VSS             1.28% (9.0 mV)           1.42% (9.9 mV)           r65  yes
core_clk mean arrival at the registers        203.2 / 148.6 / 118.9    the same                 r65  no
apb_clk mean arrival at the registers         60.3 / 44.0 / 35.3       the same                 r65  no
core_clk port registers, spread from mean     16.7 / 12.6 / 11.5       the same                 r65  no
clock-pin slew, TT                            35.9 (limit 60)          the same                 r65  no
worst setup slack into a register             +34.8 / +168.8 / +229.2  +108.8 / +242.8 /        r65  SRAM paths
                                                                       +303.2
worst hold slack, functional mode             +34.6 / +19.2 / +11.9    the same                 r65  SRAM paths
setup slack, ``mc_last`` to ``mc_ready``      +18.4 / +37.6 / +48.3    +92.4 / +111.6 / +122.3  r65  no
hold slack, ``mc_last`` to ``mc_ready``       +39.6 / +26.1 / +18.6    the same                 r65  no
model: ``mc_data[0]`` setup                   217.0 / 140.6 / 99.4     the same                 r64  no
model: ``mc_data[0]`` hold                    70.1 / 61.5 / 62.6       the same                 r64  no
model: ``mc_last`` to ``mc_ready``, late      48.1 / 33.6 / 25.6       the same                 r64  no
model: ``core_clk`` to ``lc_valid``, late     359.1 / 253.6 / 195.2    the same                 r64  no
model: ``core_clk`` insertion, late           202.5 / 153.8 / 126.8    the same                 r64  no
model: ``core_clk`` minimum period            809.3 / 596.2 / 517.9    the same                 r64  SRAM paths
scan chains                                   16: 14 on core_clk of    the same                 r64  no
                                              354 to 360 flops, 2 on
                                              apb_clk of 43 and 42
cells synthesised                             17,976                   the same                 r65  no
cells placed (fill, taps, macros aside)       25,652, 665 of them      the same                 r64  no
                                              spare
cell area                                     3,866.3 um2              the same                 r65  no
utilisation when placed                       64.2%                    the same                 r64  no
hold buffers                                  2,806                    the same                 r64  no
buffers and inverters                         11,453, and 174 spare    the same                 r64  no
spare clusters                                56: 31 full, 25 small    the same                 r64  no
farthest functional cell from a cluster       14.51 um                 the same                 r64  no
============================================  =======================  =======================  ===  ==========

The shares left to the chip are rounded down. The worst setup path at SS in the 1.15 GHz grade is
``mc_last`` to ``mc_ready`` (+18.4 ps), one gate between the west pins' input and output buffers, as
in release 1.3's product (+18.3 ps); the worst into a register is an input path, ``mc_data[22]``
into the partial sums (``u_in.line_sum4_q[88]``, +34.8 ps). The worst hold slack at FF, +11.9 ps, is
a scan input in the return buffer (``u_rbuf.skid1_data[8]/SI``). None of these touches a macro. The
layout keeps at least 6 ps of hold for the chip, and both configurations hold ``hold_slack_ns`` to
at least 0.006 ns. Utilisation is that of the cells and macros over the core (65.1% with the tap
cells). The static IR drop peaks at the return buffer's macro ``u_rbuf.g_ram[3]`` (x 143.3, y 67.9
um) in both grades.

Against release 1.3's product (section Measured figures) the derivative draws 1.9 mW more in each
grade (about 3 mA), of which 1.8 to 1.9 mW are the macros' estimate. core_clk reaches its registers
18.4 ps earlier at SS (203.2 against 221.6 ps), and its model's clock insertion is 202.5 ps against
219.2 ps: the port budgets count from that arrival (section Clocks), so re-balance the chip's tree
when you change products. ``mc_data[0]``'s setup arc at SS is 217.0 ps, within its 380 ps budget.

Spare clusters
~~~~~~~~~~~~~~

The derivative's spare clusters follow the rule and the mix of section Spare cells, with a cover of
14 um that keeps 1 um of the 15 um reach for legalisation: 56 clusters, 31 full and 25 small, 665
cells, every functional cell within 15 um of one (the farthest at 14.51 um). The change of review
row SP-8 is in the derivative's RTL, so every spare cell is free. The clusters' places are the
derivative's own: ``make LAYOUT=parity spare-table`` prints their table once ``make LAYOUT=parity
flow`` has placed the derivative.

Port budgets, drivers and loads
-------------------------------

Every input, the clocks included, is modelled as driven by a BUFx4_ASAP7_75t_R, and every output
drives 4 fF. A budget is the part of the period outside the block, counted from the mean clock
arrival at the block's registers (section Measured figures, and for the derivative section
Derivative in the narrow outline), with a minimum of 0. An input must
therefore arrive at its pin by its budget after that arrival, and an output leaves its pin by the
period less its budget. The block counts the 28 ps setup uncertainty and 5% OCV inside its own
part. The minimum of 0 means that the block's hold checks take an input to change no earlier than
that arrival, and hold each output at least until it. A budget holds for these drivers and loads only. With
a weaker driver or a larger load, time the boundary with the Liberty models, whose arcs are tables of
input slew and output load.

=====================================  =====  ========  ==========  ==========  ==============
Ports                                  Edge   Clock     In, func    Out, func   In/out, shift
=====================================  =====  ========  ==========  ==========  ==============
``mc_`` inputs                         west   core_clk  380 ps                  4.0 ns
``mc_ready``                           west   core_clk              380 ps      4.0 ns
``lc_ready``                           east   core_clk  425 ps                  4.0 ns
``lc_`` outputs                        east   core_clk              425 ps      4.0 ns
``pt_in_data``, ``pt_in_be``           north  core_clk  470 ps                  4.0 ns
``pt_out_data``, ``pt_out_be``         south  core_clk              470 ps      4.0 ns
``apb_`` inputs and outputs            east   apb_clk   4.0 ns      4.0 ns      4.0 ns
``scan_in``, ``scan_out`` 0 to 13      east   core_clk  348 / 377   348 / 377   4.0 ns
``scan_in``, ``scan_out`` 14 and 15    east   apb_clk   4.0 ns      4.0 ns      4.0 ns
=====================================  =====  ========  ==========  ==========  ==============

The functional budgets of the ``mc_``, ``lc_``, ``pt_`` and ``apb_`` ports are the specification's
(section "Targets"). The scan ports have 40% of their clock's period in functional mode, because an
SDFH checks its scan input's setup whatever ``scan_en`` is. In scan shift every data port has 40% of
the 10 ns period on its own clock. The scan budgets on core_clk are 348 ps in the 1.15 GHz grade
and 377 ps in the 1.06 GHz grade; every other budget is the same in both.
``signoff/dcmp_fast.toml``, ``signoff/dcmp.toml`` and ``flow/constraints/dcmp.sdc`` hold these
figures.

``scan_en`` is held at 0 by case analysis in functional mode and at 1 in scan shift, so it has no
budget. The reset pins are asynchronous and have no budget at the boundary.

The memory controller
---------------------

The memory controller drives the ``mc_`` inputs on the west edge and takes ``mc_ready``. On the
south edge it receives the write-data bus from ``pt_out_``.

``mc_ready`` comes from two flops and has one combinational term, from ``mc_last`` ("dcmp
interface", section "Memory-controller input"). The memory controller must not derive ``mc_last``
from ``mc_ready``, or the two form a loop through both blocks (review row SP-1). With 380 ps outside
the block at each end, the path from ``mc_last`` to ``mc_ready`` has 109 ps of the period inside the
block at 869 ps, or 81 ps after the setup uncertainty (183 and 155 ps at 943 ps); its cells sit at
the west pins and take 52.1 ps at SS in the model. ``mc_ready`` does not depend on ``mc_valid`` or
``lc_ready``. No other ``mc_`` input may pass through logic that ``mc_ready`` feeds in the same cycle
either, since its budget counts from the clock edge.

``mc_ready`` is low while the core is in reset and during its 64-cycle hold. Section Resets gives
the memory controller's part in a core reset.

``pt_out_be`` and ``pt_out_data`` come from the second register stage. A data byte whose enable is
0 holds an older, undefined value, so the memory controller must use a byte only with its enable
("dcmp interface", section "Pass-through bus").

The link controller
-------------------

The link controller takes the ``lc_`` outputs and drives ``lc_ready`` on the east edge, and it
drives the write-data bus into ``pt_in_`` on the north edge.

Every ``lc_`` output comes from a register and holds while ``lc_valid`` is high and ``lc_ready`` is
low. ``lc_ready`` reaches only registers and clock-gate enables, and it stops only the release from
the return buffer, so no output depends on it in the same cycle. Its budget counts from the clock
edge, like every input's, so it must not depend on ``lc_valid`` in the same cycle.

The link controller issues tags in order and keeps at most 32 lines in flight, counted until it has
received a line's second beat. Lines leave in tag order, and a line outside the window of 32 tags or
for a slot that is still taken is dropped and counted ("dcmp interface", section "Link-controller
output").

The write-data bus has no handshake. ``pt_out_`` repeats ``pt_in_`` exactly two core_clk edges
later.

The APB master
--------------

The APB master on the east edge has 4.0 ns of each apb_clk period outside the block, in and out.
Every mapped access crosses into core_clk and back, so ``apb_pready`` rises after wait states, and
an access while the core is in reset ends at once with ``apb_pslverr`` ("dcmp interface", section
"APB access"). The master need not share ``apb_rst_n``: an access that it still presents when the
APB domain leaves reset is served only if the block saw its setup phase, and otherwise ends at once
with ``apb_pslverr`` and no effect (section Resets).

Clocks
------

``core_clk`` enters on the west edge and ``apb_clk`` on the east edge. core_clk runs at 869 ps
in the 1.15 GHz grade and at 943 ps in the 1.06 GHz grade, apb_clk at 10 ns, and the two are
asynchronous. In scan shift both run at 10 ns.
Neither is divided, gated or sent out at the boundary. Every path between the two clocks lies inside
the block and is bounded there, so the chip needs no constraint between them for this block.

Every port budget counts from the mean arrival of its clock at the block's registers, given by
corner in section Measured figures (the derivative's, which differ, in section Derivative in the
narrow outline). Balance the chip's clock tree so that the neighbours' registers
are clocked at that mean arrival, because any difference comes out of the neighbour's budget. The
block's port registers are clocked within the spread given in the same table, against sign-off's
limit of 5% of the period (43.5 ps at 869 ps, 47.1 ps at 943 ps). The Liberty models carry the insertion as their clock arcs.

Resets
------

``core_rst_n`` (west) and ``apb_rst_n`` (east) are active low and asynchronous at the pins. Each pin
goes only to a two-flop synchroniser in its own clock domain, which it must reach inside the block
within one functional core period (869 ps or 943 ps by grade), with no hold check. The core reset is
then held for 64 more core_clk cycles, and each domain takes the other's reset from these flops.
Both domains therefore see every reset, and no minimum pulse width applies to the block's two
domains ("dcmp interface", section "Resets"); the read path asks for two core_clk cycles (table
below). Both clocks must run during either reset. apb_clk may stop between accesses, outside both
resets. ``mc_ready`` rises at the 68th rising core_clk edge after ``core_rst_n`` rises, or the 69th
if the synchroniser resolves late.

You can reset either domain alone. The neighbours must then do the following (review rows RV-4 and
SP-8 in "Design review"):

=====================  ========================================================================
Reset                  What the neighbours must do
=====================  ========================================================================
``core_rst_n``, RV-4   The memory controller's read return and the link controller's tag
                       issuer take the same reset, or one that covers it. Hold ``core_rst_n``
                       low for at least two core_clk cycles, so that the block sees every
                       reset that the read path takes. While ``core_rst_n`` is low the memory
                       controller drops ``mc_valid`` within two core_clk edges, discards any
                       partial line and every read still outstanding, and offers nothing until
                       ``mc_ready`` rises. Its first beat after the reset is beat 0 of a read
                       issued after it. The link controller restarts its tags at 0.
``core_rst_n``, bus    Keep the write-data bus idle from the fall of ``core_rst_n`` until
                       ``mc_ready`` rises. A transfer with either of its two edges in the core
                       reset or its hold leaves with ``pt_out_be`` = 0.
``apb_rst_n``, SP-8    Nothing: the APB master need not share the reset. An access that it
                       still presents when the APB domain leaves reset is served only if the
                       block saw its setup phase (one whose setup phase fell in the last cycles
                       of the reset is served). Otherwise it ends at once with ``apb_pslverr``,
                       read data 0 and no effect, so no write is applied twice: a DICT_DATA
                       write with dict_autoinc held through the reset writes at most one word.
                       ``apb_pslverr`` does not say whether the core applied the access before
                       the reset; DICT_WORDS and DICT_ADDR, which the APB reset leaves as they
                       are, do ("dcmp interface", section "Resets").
=====================  ========================================================================

The core reset is the reset of the whole read path because the block cannot tell a beat or a read
left from before it. A beat held through the reset would be taken as beat 0 of a new line, and a
stale line could then be released in place of a reissued one. ``make bench-contract`` runs
test=stale, which breaks the contract and must fail on the bench's contract check.

Scan
----

Each instance has 16 scan chains, each within one clock domain. Chains 0 to 13 run on core_clk and
chains 14 and 15 on apb_clk, and chain k runs from ``scan_in[k]`` to ``scan_out[k]``. Their lengths
are in section Measured figures (the derivatives' in their own sections).
Stitch chains 0 to 13 into the chip's core_clk test chains and 14 and 15 into its apb_clk chains,
or put a lockup latch where a chip chain passes from one clock to the other.

SDFH has only QN, so every stage inverts, and every chain has an odd length, so each chain delivers
its input inverted. Drive ``scan_en`` to 1 for shift, with both clocks at 10 ns. It also opens every
clock gate. Change it only between shift and capture, because its buffer tree inside the block is
timed with one core_clk period from the pin. Hold it at 0 in functional mode. The chains of the
routed netlist were flushed by ``make test-scan`` in r32. No ATPG patterns exist.

Spare cells
-----------

The block carries 55 clusters of spare cells for later metal-only changes, placed so that every
functional cell is within 15 um of one: 22 full clusters (2 INVx2, 2 BUFx2, NAND2, NOR2, AND2, OR2,
AOI21, OAI21, XOR2, AO22, 2 SDFHx1 and a TIELOx1, 15 cells) and 33 small ones (INVx2, BUFx2, NAND2,
NOR2, AOI21, OAI21, 1 SDFHx1 and a TIELOx1, 8 cells), 594 cells in all ("dcmp: read-path dictionary
word decompressor", section "Spare cells", gives the plan and its derivation). This section gives
release 1.3's clusters; each derivative has its own (sections Derivative in the narrow outline and
Derivative with a parity-protected dictionary).

In a cluster ``spare_<k>``, every gate input and flop D pin is tied to the cluster's tie cell
``spare_<k>_tie`` (net ``spare_<k>_low``), and every gate output is open. The gates, the tie cell
and the tie net are dont_touch. The flops ``spare_<k>_dff<i>`` are clocked by the tree of the
cluster's clock, have SE on ``scan_en`` and sit in that clock's scan chains. A change that uses one
rewires its D pin and adds loads to its QN (an SDFH has QN only, which also feeds the next flop's
scan input), and keeps its clock and scan connections. Gates are named
``spare_<k>_g<i>_<cell>``. Release 1.3's change (review row SP-8) took ``spare_0_dff0``,
``spare_0_g4_NAND2x1``, ``spare_0_g5_NOR2x1``, ``spare_0_g6_AND2x2`` and ``spare_0_g7_OR2x2``;
every other spare cell is free. The change moved no cell, so the places below are those of the
released layout.

x and y are the cluster's point in um from the die's lower-left corner, block unmirrored; its cells
abut in one row on the free sites nearest that point. "Placed for" says which step of the plan
placed it: the APB corner, reach, or density. The table below is generated by
``flow/scripts/spare_table.py`` from the placement stage's ``spares.rpt`` of run r45 (``python3
flow/scripts/spare_table.py build/flow/spares.rpt`` after ``make flow``).

========  ==========  =========  ======  ======  ========
Cluster   Placed for  Mix        x (um)  y (um)  Clock
========  ==========  =========  ======  ======  ========
spare_0   APB corner  full (15)  152.28   96.12  apb_clk
spare_1   reach       full (15)   44.28   55.08  core_clk
spare_2   reach       full (15)   16.20   55.08  core_clk
spare_3   reach       full (15)   72.36   55.08  core_clk
spare_4   reach       full (15)  106.92   57.24  core_clk
spare_5   reach       full (15)  135.00   96.12  core_clk
spare_6   reach       full (15)  137.16   37.80  core_clk
spare_7   reach       full (15)  147.96   59.40  core_clk
spare_8   reach       full (15)   18.36   72.36  core_clk
spare_9   reach       full (15)   50.76   81.00  core_clk
spare_10  reach       full (15)   46.44   29.16  core_clk
spare_11  reach       full (15)   20.52    7.56  core_clk
spare_12  reach       full (15)  113.40    3.24  core_clk
spare_13  reach       full (15)   65.88    3.24  core_clk
spare_14  reach       full (15)  141.48   11.88  core_clk
spare_15  reach       full (15)   18.36   35.64  core_clk
spare_16  reach       full (15)   24.84  102.60  core_clk
spare_17  reach       full (15)  130.68   65.88  core_clk
spare_18  reach       small (8)   52.92  102.60  core_clk
spare_19  reach       small (8)   46.44    9.72  core_clk
spare_20  reach       small (8)  147.96   31.32  core_clk
spare_21  reach       small (8)   89.64    3.24  core_clk
spare_22  reach       small (8)  100.44  102.60  core_clk
spare_23  reach       small (8)  100.44   31.32  core_clk
spare_24  reach       small (8)   76.68   98.28  core_clk
spare_25  reach       small (8)    3.24   57.24  core_clk
spare_26  reach       small (8)   72.36   27.00  core_clk
spare_27  reach       small (8)   93.96   63.72  core_clk
spare_28  reach       small (8)  143.64   83.16  core_clk
spare_29  reach       small (8)    3.24   98.28  core_clk
spare_30  reach       small (8)  119.88   96.12  core_clk
spare_31  reach       small (8)   72.36   70.20  core_clk
spare_32  reach       small (8)  122.04   11.88  core_clk
spare_33  reach       small (8)    3.24    5.40  core_clk
spare_34  reach       small (8)    3.24   29.16  core_clk
spare_35  reach       small (8)    7.56   81.00  core_clk
spare_36  reach       small (8)   44.28   59.40  core_clk
spare_37  reach       small (8)  104.76   74.52  core_clk
spare_38  reach       small (8)   24.84   85.32  core_clk
spare_39  reach       small (8)  137.16  104.76  core_clk
spare_40  reach       small (8)   24.84   33.48  core_clk
spare_41  reach       small (8)  115.56   46.44  core_clk
spare_42  reach       small (8)  141.48    1.08  core_clk
spare_43  reach       small (8)   46.44   39.96  core_clk
spare_44  reach       small (8)   83.16   46.44  core_clk
spare_45  reach       small (8)   20.52   14.04  core_clk
spare_46  reach       small (8)   52.92   87.48  core_clk
spare_47  reach       small (8)  117.72   72.36  core_clk
spare_48  reach       small (8)   98.28    3.24  core_clk
spare_49  reach       small (8)  109.08  106.92  core_clk
spare_50  reach       small (8)  139.32  104.76  core_clk
spare_51  density     full (15)   29.16   55.08  core_clk
spare_52  density     full (15)   59.40   55.08  core_clk
spare_53  density     full (15)   50.76   65.88  core_clk
spare_54  density     full (15)  132.84   50.76  core_clk
========  ==========  =========  ======  ======  ========

Power
-----

The block's supply pins are VDD and VSS on M9. Inside the block M8 and M9 carry only power, and
signals use M2 to M7.

Section Measured figures gives the power of one instance on the workload at TT and its supply
current at 0.70 V. The SRAM macros take most of it. Their part counts the specification's 1.8 mW
per fakeram7_256x32 and 2.4 mW per fakeregfile_64x64 at full activity ("dcmp: read-path dictionary
word decompressor", section "Targets"), 38.4 mW for the 20 macros, on top of what their typical
Liberty gives for the workload.

Static IR drop adds up across the levels of the hierarchy, so the specification's limit of 3% per
rail at TT (21 mV at 0.70 V) is shared between the block and the chip. The block's own drop is
measured with every M9 pin shape of the net held at the supply over its whole length. In r32 it is
worst at the return buffer's macros (x 142, y 68 um) in both grades. Release 1.0 peaked at a clock leaf
buffer at the west end of a row piece beside a dictionary macro's grid halo; the grid now feeds such
rail ends below M8, and its M8 and M9 shapes did not change. The rest of the 3% is the chip's share: the drop of
the chip's grid from its supply to the block's pin shapes and along them, while it carries both
instances' current, must stay within it. Both the block's drop and the share are in section Measured
figures.

The block's M8 and M9 mesh is a pair of 1.6 um straps every 10.8 um, 1.6 um apart and centred on the
core (``flow/scripts/pdn.tcl``, settings in ``flow/flow.mk``). The core starts 1.08 um inside the die,
and the offsets of 4.934 um (M9) and 4.610 um (M8) follow from the outline fixed at RTL freeze. In
die coordinates, layout of r32 (the same as r26's, r19's and r16's):

======  ====  ==========  =====  =====  ======================================  =================
Layer   Net   Direction   Width  Pitch  Centres (um), k from 0                  Extent (um)
======  ====  ==========  =====  =====  ======================================  =================
M9 pin  VSS   vertical    1.6    10.8   x = 6.014 + 10.8 k, to k = 13           y 1.071 to 110.709
M9 pin  VDD   vertical    1.6    10.8   x = 9.214 + 10.8 k, to k = 13           y 1.071 to 110.709
M8      VSS   horizontal  1.6    10.8   y = 5.690 + 10.8 k, to k = 9            x 3.808 to 147.214
M8      VDD   horizontal  1.6    10.8   y = 8.890 + 10.8 k, to k = 9            x 4.512 to 150.414
======  ====  ==========  =====  =====  ======================================  =================

The abstract gives VDD and VSS as pins made of the whole M8 and M9 mesh of the block, the 14 M9
and 10 M8 straps of each net, and obstructs only M1 to M7. M8 and M9 over the block are therefore
free for the chip's grid, with the block's own straps on them as pin shapes. A chip strap on M8 or
M9 that crosses the block must either lie exactly on a block strap of the same net (same centre and
width, as in the table) or keep the spacing rules from every block strap; at any other place it
shorts to the mesh or breaks spacing. The simplest grid continues the block's M9 straps at the same
x, from the chip's M9 north and south of the block (the shapes stop 1.071 um inside the die's north
and south edges), or feeds each M9 shape from the Pad layer through V9. The block's drop is measured
with every M9 shape fed over its whole length: a shape left unfed raises it above the measured
figure.

The grid, drop and share above are release 1.3's. The narrow derivative's mesh has 13 M9 straps of
each net at other x, and its drop and share are its own (section Derivative in the narrow outline).
The derivative with a parity-protected dictionary has this grid, and its own drop and share
(section Derivative with a parity-protected dictionary).

Estimates
---------

The kit gives the 20 SRAM macros a typical Liberty view only. These figures rest on it and are
estimates:

- the power of an instance, the macros' part of it and the supply current. The workload's activity
  comes from a simulation without cell delays, so glitch power is not counted either.
- the static IR drop per rail and the share left to the chip, which follow from that power.
- the timing of every path that starts or ends at a macro pin, in sign-off's slacks and inside the
  Liberty models, including the models' minimum period. The SS and FF views use the typical view
  derated by 10%.

The port budgets, the models' port arcs, the clock arrival and the pin order do not pass through a
macro, so they are not estimates on this account. The worst setup and hold paths of r32 do not touch
a macro either.

Hand-off views
--------------

"dcmp releases" lists the views, the make targets that write them and the checks that read them
back. ``make handoff`` writes them into ``build/handoff/``. From release 1.3 they come from the
layout with the metal-only change of review row SP-8 (``make metal-eco``, run r46, on the base
layout r45), on which ``make handoff`` depends. The LEF abstract and the pin order are
also committed as ``views/dcmp.lef`` and ``views/dcmp_pins.csv``. ``make LAYOUT=narrow handoff``
writes the derivative's views into ``build/narrow/handoff/``, and its abstract and pin order are
committed in ``views/narrow/`` (section Derivative in the narrow outline). ``make LAYOUT=parity
handoff`` writes the views of the derivative with a parity-protected dictionary into
``build/parity/handoff/``, and its abstract and pin order, equal to release 1.3's, are committed in
``views/parity/`` (section Derivative with a parity-protected dictionary).

The abstract has the size of the die, the signal pins on M4 (west and east) and M5 (north and
south), VDD and VSS as the block's M8 and M9 straps, and an obstruction over the whole block on
every layer from M1 to M7. The chip's signals therefore route around the block, and only its power
grid crosses it, on M8 and M9 (section Power). In the GDS the 20 SRAM cells are empty, because the kit
has only abstracts of them. The netlist holds fill and tap cells, which have no Liberty view.
OpenROAD links them from the kit's LEF, and OpenSTA makes them black boxes with a warning.

The kit's extraction rules hold one model, so the one SPEF serves every corner. ``dcmp_func.sdc``
is the functional mode (``scan_en`` held at 0) and ``dcmp_shift.sdc`` the scan shift mode
(``scan_en`` held at 1, both clocks at 10 ns), each as sign-off reads it, written after the clock
tree on the extracted wires. Its port delays are plain numbers against the register clock pin nearest the mean
clock arrival, so you can read it without the sign-off command's ``at_mean_arrival`` procedure. It
names pins inside the block, so it serves timing of the block's own netlist, not of its Liberty
model. The committed ``flow/constraints/func.sdc`` and ``shift.sdc`` stay the source.

Each timing model is written in a session that loads only its own corner's Liberty, because with
several corners loaded every model gets the slow corner's clock-to-output, which hides hold misses
at the chip. The session reads the SPEF and a copy of the functional constraints without the
``set_driving_cell`` lines, since ``write_timing_model`` can count the clock port's driver into
every arc. The models' setup and hold arcs keep the constraints' 5% OCV and the SRAMs' 10% derate,
but their clock-to-output and combinational arcs carry no OCV: derate the block's cell at the chip
(``set_timing_derate`` on it) as you derate other cells, or its outputs read 5% early. Each output has two
arc groups from its clock. The one with ``sdf_cond`` holds the early times and the other the late
ones. The only combinational arcs run from ``mc_last`` to ``mc_ready``. ``scan_en`` has no arcs,
and there is no model of scan shift, so time shift on the block's netlist.

Withdrawn memory
----------------

The new SRAM release withdraws fakeram_256x64. The block uses only fakeram7_256x32 and
fakeregfile_64x64, and the derivative with a parity-protected dictionary fakeram7_256x34 and
fakeregfile_64x64. A build-time script writes the flow's library set without any view of the
withdrawn shape and fails if one remains, and ``make test-libset`` shows it failing on a stale LEF
view. The release-compliance report (``make check-release``) lists every macro's shape and the
measured latency, and in r32 it found no instance of the withdrawn shape in the three netlists or
in the GDS. Build the chip's library set the same way, so that no level brings the withdrawn shape
back.
