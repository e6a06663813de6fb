Metal-only ECO of release 1.3: the layout method
================================================

The functional change of review row SP-8 ("Functional change of release 1.3" in this folder) is
made on the signed-off base layout in metal only: spare cells of the APB corner's cluster are
reconnected, the changed nets alone are routed, and every other wire of the base stays where it
is. This sheet gives the method of ``make metal-eco`` (eco/layout.mk) and what it checks. The name
``eco`` is the flow's routed repair stage; everything here is named ``metal-eco`` or
``METAL_ECO_*``.

The change in gates
-------------------

The slave gets one flop, ``setup_seen``, without reset, and its decode refuses a late access by
making the address unaligned. All five cells come from one spare cluster::

                 S/QN = ~setup_seen
   penable ----+------------.
               |   AND2     |        NOR2
               '--[A   Y]---+-- bad --[B
   S/QN -----------[B   ]   |         [    Y]-- seen_d --> S/D  (S: spare SDFHx1 on apb_clk)
                            |    nt --[A
   psel -----------[A      ]|    |
                   [ NAND2 Y]----'
   busy_n ---------[B      ]|
   (QN of busy)             |   OR2
   paddr0 ------------------+--[A    Y]-- paddr0' --> every logic load of apb_paddr[0]
                            '--[B

``bad = penable & ~setup_seen`` is the RTL patch's ``late``, ``seen_d = psel & ~busy & (~penable |
setup_seen)`` is the flop's next state, and ``paddr0' = paddr0 | bad`` makes ``aligned``, and so
``mapped``, false for a late access: it is then refused with ``pslverr`` at once, as the patched RTL
does. The flop's scan pins (SI, SE, CLK and its QN to the next SI) stay as they are.

Steps
-----

=========  ==========================  ===================================================================
Step       Script                      What it does
=========  ==========================  ===================================================================
1 logic    metal_eco_logic.tcl         Reads the base's final.odb. Finds by query: the cluster whose spare
                                       flops are clocked from apb_clk's tree and that lies nearest the
                                       slave's registers; in it a free SDFH, AND2, NAND2, NOR2 and OR2
                                       (inputs on the cluster's tie net, output open); the register whose
                                       name starts with ``u_apb.u_slave.busy`` (an SDFH, QN alone); the
                                       nets of the buffer trees of apb_psel and apb_penable that feed the
                                       slave's logic, through buffers, hold buffers and inverters with
                                       their polarity; and every logic load of apb_paddr[0]'s tree, which
                                       must hang on one net of true polarity. No generated name is
                                       written in the script. Prints every pin reconnected, destroys the
                                       wires of every net whose pins changed, and writes logic.def,
                                       logic.v, changed_nets.txt, reconnect.txt and marks.txt.
2 route    metal_eco_route.tcl         A scratch run from logic.def. Every other net is made special
                                       and its wire shapes are copied into special wires (segments,
                                       patches and vias), which the routers take as fixed obstacles; the
                                       spacing of the clock trees' non-default rule is kept by
                                       obstructions around their shapes. The changed nets are routed
                                       (global_route, detailed_route) on METAL_ECO_LAYERS.
   splice  splice_def.py               Copies the changed nets' entries from the scratch DEF into
                                       logic.def, after checking that each net has the same pins in both
                                       and that every via it names is defined.
3 finish   metal_eco_finish.tcl        Reads the spliced DEF, sets again what a DEF cannot carry
                                       (dont_touch, FIRM placement), checks the whole die and writes
                                       final.odb, final.def and final.v.
4 views    gds.py, compare_layers.py   Streams final.gds as the gds target does (LEFs by full path), and
                                       compares the ECO with the base layer by layer (layers.txt).
=========  ==========================  ===================================================================

Why the other nets are held as special wiring: the router makes way for new wires by moving
neighbours and clock trunks, even where their wiring is FIXED or dont_touch ("Design review",
review of the plan for release 1.3, R13-3), and at 869 ps a moved trunk is a timing change that a
metal-only ECO cannot repair. Special wiring is never routed again. The scratch run reads the
DEF, not the database, and its own DEF is only a source for the splice: its held nets are special.

Checks
------

Each of these stops the target:

- step 1: no spare cluster on apb_clk, no free spare of a kind, no unique busy register or one that
  is not an SDFH with QN alone, no tree net feeding the slave, or logic loads of apb_paddr[0] on
  more than one net of its tree (the error names them) or on an inverted net;
- step 2: a changed net left without wire, or a rule violation that names a changed net (the
  scratch run's count also holds the held wires against the keep-out obstructions, which exist
  in that run only);
- splice: a changed net missing, with other pins, without wiring, or naming an unknown via;
- step 3: any rule violation beyond METAL_ECO_MAX_DRC (0) from drt::check_drc over the whole die,
  any short, any fault of check_wiring (opens, dead ends) and any antenna violation;
- step 4: a GDS warning about a via (the stream lost vias), or compare_layers.py failing: a cell
  added, removed, moved, resized or re-fixed, or a change on a layer outside
  METAL_ECO_ALLOWED_LAYERS. It reads components, nets, special nets, pins and fill from both DEFs;
  a wire segment, patch or via counts exactly, and a via counts on its cut and both metal layers,
  since it draws on all three masks.

``make test-metal-eco-compare`` shows the comparison failing: the base against itself passes, and
the base with one cell moved by a site, with one M7 wire moved by a track, and cut short each fail
(exit 1, 1 and 2). ``make test-metal-eco-gds`` streams the ECO DEF without the technology LEF and
shows the via guard failing.

Settings
--------

===========================  ===================  ==============================================
Setting                      Value                Meaning
===========================  ===================  ==============================================
METAL_ECO_BASE               build/flow           folder of the base's final.odb and final.def
METAL_ECO_OUT                build/metal-eco      outputs
METAL_ECO_THREADS            8                    laypnr threads
METAL_ECO_CLOCK              apb_clk              clock of the cluster's spare flops
METAL_ECO_SLAVE              u_apb.u_slave        instances of the slave
METAL_ECO_BUSY               u_apb.u_slave.busy   start of the busy register's name
METAL_ECO_PSEL, _PENABLE,    apb_psel,            input ports whose trees give psel, penable
_PADDR                       apb_paddr[0]         and paddr0
METAL_ECO_BUFFER_CELLS       BUF* HB*             cells a tree passes through, same polarity
METAL_ECO_INVERTER_CELLS     INV*                 cells a tree passes through, inverted
METAL_ECO_LAYERS             M2-M4                routing layers of the changed nets
METAL_ECO_MAX_DRC            0                    rule violations allowed in the ECO layout
METAL_ECO_ALLOWED_LAYERS     M1-M4, V1-V3         layers that may differ from the base
===========================  ===================  ==============================================

Outputs in METAL_ECO_OUT: final.odb, final.def, final.gds, final.v (and logic.v, the same netlist
written by step 1, for equivalence), changed_nets.txt, reconnect.txt, checks.txt and layers.txt.

Results
-------

The run record of the release's ECO (run r46, on the base layout r45) gives the pins reconnected,
the nets changed and rerouted, and the per-layer table. On that base the cluster spare_0 sat 2.8 um
from the slave's registers; 14 pins were reconnected and 10 nets changed: the four new ones
(seen_d, bad, nt, paddr0'), the cluster's tie net, psel's, penable's and paddr0's tree nets, busy's
QN net and the spare flop's QN. All ten were rerouted on M2 to M4 with no rule violation, no wiring
fault and no antenna violation over the whole die, and every other net's wiring equal to the
base's shape for shape; M1 to M4 and V1 to V3 changed, V4 to V9 and M5 to M9 did not.

M1 changes only by the landings of V1 on the cells' pins. Routed on M2 and M3 alone, the change
still touched M4 and V3, by removing the old wires of the tie net and of busy's QN net, so M2 to M4
cost no extra mask. The tree nets of apb_psel, apb_penable and apb_paddr[0] now reach the cluster,
about 10 um from their input buffers.

Limits
------

- A changed net is rerouted whole, also where it only gains a pin (busy's QN net, the tree nets),
  so the layers of its old wire change too. Keeping those wires would save no mask here.
- The method holds wires, not timing: the ECO's slack, the new flop's hold from the APB inputs
  among it, is sign-off's to judge, under the ECO configurations.
- The busy register's polarity (QN = ~busy) follows from synthesis keeping register polarity;
  the equivalence check of final.v against the patched RTL proves it.
