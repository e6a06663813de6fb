dcmp integration notes
======================

dcmp is the read-path dictionary word decompressor of the CXL memory-expansion controller. It sits
between the memory controller on its west edge and the link controller on its east edge, and the
576-bit write-data bus from the link controller to the memory controller crosses it from north to
south. This sheet gives you what the chip top needs to place, connect, time, power and test the
block. What the ports do is in "dcmp interface", and the floorplan and clocking in "dcmp plan:
floorplan and clocking".

Instances
---------

The chip has two instances of the same block, one per x8 host port. Each has its own clocks, resets,
APB slave and scan chains, and nothing connects the two. The register block decodes only the low 256
bytes of its 12-bit address (bits 11:8 must be 0), and the ID register reads the same value in both,
so software tells them apart by the address window that the top's APB decoder gives each.

The pins are on the edges of the block's neighbours (see Pin order). Place each instance so that the
memory controller is to its west, the link controller and the APB bus to its east and the write-data
bus enters from the north. A mirrored instance reverses the byte order that its neighbours see on
the pass-through bus.

Clocks and resets
-----------------

core_clk runs at 943 ps (1.06 GHz) and apb_clk at 10 ns, and the two are asynchronous. In scan shift
both run at 10 ns. Neither is divided at the boundary.

``core_rst_n`` and ``apb_rst_n`` are active low and asynchronous at the pins. Each is synchronised
inside the block in its own clock domain, the core reset is held for 64 more core_clk cycles, and
each domain takes the other's reset from these registers, so both domains see every reset and no
minimum pulse width applies ("dcmp interface", section "Resets"). Both clocks must run during either
reset. Inside the block each reset pin goes only to its synchroniser, which it must reach within
943 ps.

You can reset either domain alone. The core reset is the reset of the whole read path: give the
memory controller's read return and the link controller's tag issuer the same reset, so that the
memory controller drops any partial line and every outstanding read, and the tags restart at 0
("dcmp interface", section "Resets"). The block cannot tell a beat left from before the reset. A core
reset also stops the pass-through bus, whose byte enables leave as 0 while the core is in reset and
its hold, so keep that bus idle then. Give the APB master the APB reset too, or an access that it
still presents when the reset ends is served again.

The memory-controller handshake
-------------------------------

``mc_ready`` has one combinational term, from ``mc_last``. The memory controller must not derive
``mc_last`` from ``mc_ready``, or the two form a loop through both blocks. Both pins have 380 ps
outside the block, which leaves 183 ps of the period for the path inside, or 155 ps after the 28 ps
setup uncertainty. r09 placed it with +79.2 ps of slack at ideal clocks. Every other output comes
from a register, and ``lc_ready``, ``mc_valid`` and the APB inputs reach registers only.

Port budgets, drivers and loads
-------------------------------

Every input, the clocks included, is modelled as driven by a BUFx4_ASAP7_75t_R, and every output
drives 4 fF. A budget is the part of the period outside the block, counted from the mean clock
arrival at the block's registers, with a minimum of 0. An input must therefore arrive by its budget
after that clock arrival, and an output is valid at the period less its budget.

=====================================  ==========  ========  ==========  ===========
Ports                                  Edge        Clock     In (func)   Out (func)
=====================================  ==========  ========  ==========  ===========
``mc_`` inputs                         west        core_clk  380 ps
``mc_ready``                           west        core_clk              380 ps
``lc_ready``                           east        core_clk  425 ps
``lc_`` outputs                        east        core_clk              425 ps
``pt_in_data``, ``pt_in_be``           north       core_clk  470 ps
``pt_out_data``, ``pt_out_be``         south       core_clk              470 ps
``apb_`` inputs and outputs            east        apb_clk   4.0 ns      4.0 ns
``scan_in``, ``scan_out`` 0 to 13      east        core_clk  377 ps      377 ps
``scan_in``, ``scan_out`` 14 and 15    east        apb_clk   4.0 ns      4.0 ns
=====================================  ==========  ========  ==========  ===========

``scan_en`` is held at 0 by case analysis in functional mode and at 1 in scan shift, so it has no
budget. The reset pins are asynchronous and have no budget at the boundary.

The scan ports have 40% of their clock's period in functional mode, because an SDFH checks its scan
input's setup whatever ``scan_en`` is. In scan shift every data port has 4.0 ns in and 4.0 ns out on
its own clock.

Pin order
---------

The west and east pins are on M4, spread evenly between points 3 um from the die's corners, and
listed here from south to north.

- West: ``mc_data[0]`` to ``mc_data[127]``, ``mc_valid``, ``mc_raw``, ``mc_region[0]`` to
  ``mc_region[2]``, ``mc_tag[0]`` to ``mc_tag[7]``, ``core_rst_n``, ``core_clk``, ``mc_last``,
  ``mc_ready``, ``mc_data[128]`` to ``mc_data[255]`` (273 pins).
- East: ``scan_en``, then ``scan_in[k]`` and ``scan_out[k]`` for k from 0 to 15, ``lc_ready``,
  ``lc_valid``, ``lc_last``, ``lc_poison``, ``lc_tag[0]`` to ``lc_tag[7]``, ``lc_data[0]`` to
  ``lc_data[255]``, ``apb_clk``, ``apb_rst_n``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
  ``apb_paddr[0]`` to ``apb_paddr[11]``, ``apb_pwdata[0]`` to ``apb_pwdata[31]``,
  ``apb_prdata[0]`` to ``apb_prdata[31]``, ``apb_pready``, ``apb_pslverr`` (384 pins).

The pass-through pins are on M5, 576 on the north edge (``pt_in_``) and 576 on the south edge
(``pt_out_``), listed from west to east. Byte b comes as ``be[b]``, then ``data[8b+7]`` down to
``data[8b]``, for b from 0 to 63. Each ``pt_out_`` pin has the same x as its ``pt_in_`` pin, so that
the link controller on the north and the memory controller on the south see one order and the bus
crosses straight. The pins sit on M5 tracks clear of the block's M5 power straps.

Power
-----

The block's VDD and VSS pins are on M9, on a mesh of 1.6 um stripes at a 10.8 um pitch, centred on
the core, that M8 repeats (run r14). M8 and M9 carry only power, and signals inside the block use M1 to M7. The 20 macros draw
38.4 mW at full activity, from the requirements' figures of 1.8 mW per fakeram7_256x32 and 2.4 mW
per fakeregfile_64x64.

Static IR drop adds up across the levels of the hierarchy, so the limit is divided between them. The
block's share is the locked limit of 3% per rail, and the top must budget the drop of its own grid
on top of it. Fed over its 14 M9 pin shapes per net, the block drops 1.60% on VDD and 1.61% on VSS
at TT on the workload (sign-off run r15 on the layout of r14), worst at the east return-buffer macro.
The figure is an estimate, because the SRAMs' power comes from their typical views and the
requirements' figures.

Scan
----

Each instance has 16 scan chains. Chains 0 to 13 run on core_clk and chains 14 and 15 on apb_clk.
Their lengths in r09 are in "dcmp plan: floorplan and clocking", section "Scan". Every stage inverts
and every chain has an odd length, so each chain delivers its input inverted. Drive ``scan_en`` to 1
for shift, with both clocks at 10 ns. It also opens every clock gate. Hold ``scan_en`` at 0 in
functional mode.

Hand-off views
--------------

``make handoff`` runs ``make layout`` and then writes the views of the routed block into
``build/handoff/``, from ``final.odb``, ``final.def``, ``final.v`` and ``final.gds`` in
``build/flow/``. To take them from a kept copy of a layout, give ``HANDOFF_SRC=FOLDER``. The target
runs on 4 threads and takes about a minute after the layout. It reads every view back before it
ends, and it fails on the first view that does not read or whose pins differ from the ports of the
routed netlist (1,809).

=====================  =========================  ==================================================
View                   File                       Made by
=====================  =========================  ==================================================
GDS                    ``dcmp.gds``               a copy of the routed GDS (``make gds``)
netlist                ``dcmp.v``                 a copy of the routed netlist, with scan chains,
                                                  clock trees, fill and tap cells
LEF abstract           ``dcmp.lef``               ``write_abstract_lef -bloat_occupied_layers``
SPEF                   ``dcmp.spef``              ``extract_parasitics`` with the platform's
                                                  ``rcx_patterns.rules``, then ``write_spef``
SDC                    ``dcmp.sdc``               ``write_sdc`` of the functional mode at SS
Liberty timing model   ``dcmp_SS.lib``,           ``write_timing_model``, one session per corner
                       ``dcmp_TT.lib``,
                       ``dcmp_FF.lib``
pin order              ``dcmp_pins.csv``          the signal pins of the routed DEF
release-compliance     ``compliance.rpt`` in      ``make check-release``: the withdrawn shape in
report                 ``build/release/``         every netlist and the GDS, macro shapes, latency
=====================  =========================  ==================================================

The abstract has the size of the die (155.628 x 111.780 um), the signal pins on M4 (west and east)
and M5 (north and south), VDD and VSS on M9, and an obstruction over the whole block on every layer
from M1 to M9. The top therefore routes around the block and joins its supplies on M9. In the GDS
the 20 SRAM cells are empty, because the kit has only abstracts of them. The netlist holds fill and
tap cells, which have no Liberty view: OpenROAD links them from the kit's LEF, and OpenSTA makes
them black boxes with a warning.

The kit's extraction rules hold one model, so the one SPEF serves every corner. ``dcmp.sdc`` is the
functional mode (``scan_en`` held at 0) as sign-off reads it, written after the clock tree and on the
extracted wires. Its port delays are plain numbers against the register clock pin nearest the mean
clock arrival, so you can read it without the sign-off command's ``at_mean_arrival`` procedure. It
names pins inside the block, so it serves timing of the block's own netlist, not of its Liberty
model. The committed ``flow/constraints/func.sdc`` and ``shift.sdc`` stay the source.

Each timing model is written in a session that loads only its own corner's Liberty, because with
several corners loaded every model gets the slow corner's clock-to-output, which hides hold misses
at the top. The session reads the SPEF and a copy of the functional constraints without the
``set_driving_cell`` lines, since ``write_timing_model`` can count the clock port's driver into
every arc. The models keep the constraints' 5% OCV and the SRAMs' 10% derate. Each output has two
arc groups from its clock: the one with ``sdf_cond`` holds the early times and the other the late
ones. ``scan_en`` has no arcs, and there is no model of scan shift.

The check at the end of ``make handoff`` prints the main arcs. On the layout of run r14 they were as
follows, in ps, at the first point of each table (no input slew, least
load). The minimum period counts the 28 ps setup uncertainty, and the setup and hold arcs count
none.

=====================================  =======  =======  =======
Arc                                    SS       TT       FF
=====================================  =======  =======  =======
``mc_data[0]`` setup to ``core_clk``   -26.0    -27.6    -26.0
``mc_data[0]`` hold to ``core_clk``    87.6     67.7     57.9
``core_clk`` to ``lc_valid`` (late)    377.9    267.4    205.6
``mc_last`` to ``mc_ready`` (late)     72.7     50.1     37.7
``core_clk`` insertion (late)          215.8    160.5    129.9
``core_clk`` minimum period            889.8    620.3    476.1
=====================================  =======  =======  =======

The pin order has one line per signal pin: name, side, layer, and the x and y of the pin shape's
centre in um. West and east pins are listed from south to north, north and south pins from west to
east, as in section Pin order.

The read-back checks are these. The GDS has one top cell, ``dcmp``, of the abstract's size. The
netlist links on the kit at SS. The SPEF annotates every driver of that netlist, and ``dcmp.sdc``
reads on it alone and defines both clocks. OpenROAD reads the abstract back with the die's size, a
pin for each port, VDD and VSS, and an obstruction on M1 to M9. Each model has a pin for each port
and setup, hold, clock-to-output and combinational arcs, and ``lc_valid``'s clock-to-output and the
clock insertion grow from FF to TT to SS. The pin order has a line for each port. On a copy of the
views with one pin taken out of the abstract, one line out of the pin order and the SS model renamed
as the FF one, 3 of the 12 checks failed and the check exited with 1, and the GDS check failed on a
wrong size.

Withdrawn memory
----------------

The new SRAM release withdraws fakeram_256x64. The block uses only fakeram7_256x32 and
fakeregfile_64x64. A build-time script writes the flow's library set without any view of the
withdrawn shape and fails if one remains, and ``make test-libset`` shows it failing on a stale LEF
view. The release-compliance report will list every macro's shape and the measured latency and show
zero instances of the withdrawn shape in every netlist and in the GDS. Build the top's library set
the same way, so that no level brings the withdrawn shape back.
