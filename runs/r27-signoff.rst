r26 and r27: the layout of release 1.1 and its whole sign-off run
==================================================================

Layout r26 ran the whole flow from synthesis to GDS with 8 threads on the RTL with the per-lane
shifters (review row SP-7, commit 4f2d330), the grid that feeds rail ends (commit 3ef1627) and the
port budgets, hold margin and SRAM clock buffers of runs r22 to r25 (commit 2e8d8a1; record
``runs/r22-hold-and-buffers.rst``). ``make handoff`` rebuilt the views, whose LEF abstract and pin
order came out equal to the committed ``views/`` (the pins and the M8 and M9 grid are those of
release 1.0). Then ``make signoff SIGNOFF_FLAGS=--record`` ran on commit dcd0373, run r27: it kept
every layout stage (inputs unchanged), wrote the views and read them back (34 items), ran the
bench, the project's own checks with their bad inputs, the reset X check, equivalence and the scan
flush of the routed netlist, and the sign-off command in full, in both modes at SS, TT and FF. Every
step passed, and its figures went into ``runs/signoff.csv``. The figures below are printed by
``flow/scripts/signoff_figures.py``, ``flow/scripts/stage_paths.py``, ``flow/scripts/ir_places.py``
and ``make census`` from r27's report and the layout of r26.

``stage_paths.py`` has since been merged into ``flow/scripts/failing_groups.py``, as its
``--stages`` mode.

Verdict
-------

::

    SIGNOFF PASS dcmp: 29 passed; not applicable: frozen, antenna, levels, faults, record

=============  ==========================================================================
Group          Checks and items
=============  ==========================================================================
function       design 14, bench 16 (12 runs), gatesim 24, coverage 3 (lines 99.7%,
               branches 99.2%: 371 of 372 and 121 of 122), mutants 2 (30 of 30 and 20 of 20
               caught, one more proved equivalent)
logic          size 2 (16,380 cells, buffers and ties aside; 34,000 planned), equiv 6, rtl 6,
               structure 6, crossings 6
timing         corners 11, parasitics 3, slack 36, clocks 16, electrical 13, sdc 21,
               constrained 19, exceptions 3
layout         placement 4, macros 11, grid 7, routing 6, power 4, ir 2
decks          drc 3, lvs 7
project        lock 3 (``tb/`` unchanged), rebuilt 2 (``views/dcmp.lef``,
               ``views/dcmp_pins.csv``), goals 5 (throughput 500, latency 8, pass-through 2,
               die area 17,396 um2 at most 17,396)
N/A            frozen, antenna, levels, faults, record (written, not compared)
=============  ==========================================================================

The notes that limit what was judged are those of r20: SRAM paths, power and IR drop are estimates
on typical-only views, the SRAMs are black boxes in DRC and LVS, ASAP7 has no LVS deck, DRC ran on
39 of the 192 windows, and equivalence held ``scan_en`` at 0. The mutants check drew one mutant in
the new shifter (lane 4's bit-7 select inverted), and test=raw caught it.

Against release 1.0
-------------------

Release 1.0 is the layout of r19, judged by r20 and rebuilt by its release run r21.

=====================================  ==================  ==================
Figure                                 1.0 (r19, r20)      1.1 (r26, r27)
=====================================  ==================  ==================
cells synthesised                      16,775              16,397
extractor, kept apart (make synth-unit) 4,341 cells,       3,710 cells,
                                       545.9 um2           485.2 um2
cells placed (fill and taps aside)     25,196              23,302
buffers and inverters                  12,574              11,237
hold buffers                           4,827 (408.5 um2)   3,219 (276.7 um2)
cell area                              3,738.0 um2         3,551.8 um2
power, TT workload                     128.0 mW            128.1 mW
static IR drop, VDD / VSS              1.80% / 1.95%       1.59% / 1.61%
worst setup slack, SS                  +42.2 ps (header)   +28.1 ps (counter)
worst hold slack, FF                   +14.7 ps            +6.4 ps
core_clk mean arrival, SS / TT / FF    194.8 / 142.3 /     215.9 / 158.8 /
                                       114.3 ps            128.2 ps
port registers from the mean, SS       15.4 ps             22.3 ps (at most 47.1)
clock-pin slew, TT                     35.5 ps             32.9 ps
wire length                            288,469 um          292,858 um
die area                               17,396.1 um2        17,396.1 um2
=====================================  ==================  ==================

Hold buffers by class (census):

=========================================  =====  =====
Class                                       r19    r26
=========================================  =====  =====
into SRAM pins: fakeram7_256x32              394    140
into SRAM pins: fakeregfile_64x64            626    420
from input ports: mc_                        812    618
from input ports: pt_in_                   1,400  1,668
from input ports: lc_, apb_, scan_in, etc.    33     20
scan stitching                             1,272    312
register to register                         290     41
total                                      4,827  3,219
=========================================  =====  =====

Buffers and inverters by origin in r26: 4,491 inverters from synthesis (4,327 in r19), 1,806 port
buffers, 1,316 from placement repair, 261 clock buffers (204 in r19), 144 from setup and limit
repair, and the 3,219 hold buffers; the routed repair added none.

What the figures say:

- The hold margin fell from 16 to 7 ps, and sign-off's hold at FF fell with it, from +14.7 to
  +6.4 ps, above the 6 ps that the block keeps for the chip. The worst paths are shift paths into
  SI pins in functional mode (+6.4 to +7.0 ps), then the pass-through's byte enables into their
  first-stage clock gates (+9.6 ps).
- The pass-through inputs gained 268 hold buffers: the bound on the reference register
  (``flow/scripts/port_reference.tcl``) reads their hold 2.7 to 3.3 ps worse than sign-off's own
  register in r23 and r26 and costs them a buffer where the margin is thin.
- The SRAM clock buffers hang two levels up the tree, on trunk nets: the clock's mean arrival at SS
  rose by 21 ps and the port registers' spread from it by 7 ps, within the 47.1 ps limit.
- The worst setup path is now the upper 24 bits of a 32-bit event counter (+28.1 ps for POISONED
  and RAW_LINES), a chain of 20 gates from ``high[0]`` to ``high[23]``; synthesis, whose estimate
  met the clock by 3 ps on another path (``u_hdr.lane_offset_q`` to a lane), built this increment
  as a chain, where in r19 the same increment had +107.1 ps. The
  header's prefix sum follows at +30.9 ps (r19: +42.2 ps). The counters are exact as before; only
  their slack changed.

Worst paths
-----------

Worst setup at SS and hold at FF of each stage, functional mode (ps):

==================  =======  =======  =======  =======
Stage               setup    setup    hold     hold
                    r20      r27      r20      r27
==================  =======  =======  =======  =======
fill buffer         +61.3    +54.7    +17.6    +7.6
header              +42.2    +30.9    +18.0    +6.6
extractor to macro  +63.6    +50.0    +16.4    +6.5
macro to merge      +459.2   +434.1   none     none
return buffer       +130.0   +117.7   +17.5    +9.2
pass-through        +186.8   +178.5   +14.7    +6.4
APB                 +107.1   +28.1    +17.4    +8.2
resets              +501.6   +495.3   +21.4    +10.8
==================  =======  =======  =======  =======

::

    setup, SS   +28.1  u_apb.u_regs.u_poisoned.high[0] -> u_poisoned.high[23]
                +28.3  u_apb.u_regs.u_raw_lines.high[0] -> u_raw_lines.high[23]
                +30.9  u_in.fill_low_q[13] -> u_hdr.held_type_q[3]      (header)
    hold, FF     +6.4  u_pt.g_byte[52].stage2_byte[0] -> u_pt.stage2_be[53]/SI
                 +6.5  u_hdr.lane_type_q[12] -> g_lane[6].u_lane.command_literal_q[11]/SI
                 +6.6  u_in.fill_high_q[154] -> u_hdr.extract_data_q[271]/SI

Flow against sign-off on the pass-through inputs (``make hold-compare`` on r26): the worst is
``pt_in_be[58]`` into its stage-1 clock gate, +9.31 ps in the flow's view, +9.55 ps in sign-off.
Timed from sign-off's own reference register, the flow's wires give +12.60 ps and sign-off's
parasitics +9.50 ps: here the delay terms differ by 3.1 ps, most of it (2.3 ps) on the wire of the
clock's root net to ``clkbuf_leaf_3_core_clk``, which sign-off's extraction reads slower than the
flow's (both about 37.5 fF and 4.0 kohm in total). The bound on the reference register outweighs
it on this path. On the register paths the flow read at least +7.3 ps where sign-off reads +6.4 ps.

Static IR drop
--------------

Three worst places of each rail at TT, ``python3 flow/scripts/ir_places.py`` on r20's layout (run
again on it as ``--only timing,power,ir``) and on r27:

::

    1.0 (layout r19)                                        1.1 (r27)
    VDD 12.62 mV (117.45, 107.19) clkbuf_leaf_16_core_clk   11.15 mV (142.47, 67.92) u_rbuf.g_ram[3] macro
        11.82 mV (137.21,  79.65) filler, return buffer         10.70 mV (142.47, 39.84) u_rbuf.g_ram[2] macro
              channel's east end                                10.27 mV (124.11, 67.92) u_rbuf.g_ram[1] macro
        11.23 mV (142.47,  67.92) u_rbuf.g_ram[3] macro
    VSS 13.66 mV (117.45, 106.92) clkbuf_leaf_16_core_clk   11.30 mV (142.47, 67.92) u_rbuf.g_ram[3] macro
        11.33 mV (142.47,  67.92) u_rbuf.g_ram[3] macro         11.16 mV (142.47, 39.84) u_rbuf.g_ram[2] macro
        11.14 mV (142.47,  39.84) u_rbuf.g_ram[2] macro         10.49 mV (124.11, 67.92) u_rbuf.g_ram[1] macro

The peak of 1.0 sat at a clock leaf buffer that drives the pass-through's stage-1 clock gates of
bytes 37 to 51 (15 gates, about 97 fF, 81 uA, 87% of the current on that stretch of rail). Its row
piece starts east of lane 3's second dictionary macro (not lane 7's, as the r20 record said),
where the macro grid's halo cuts the regular M5 strap pair, so the nearest M2-to-M5 stacks stood
4.5 um (VSS) and 4.7 um (VDD) along the rails: the rails alone dropped 8.4 mV of the 13.7 mV. The
grid now adds short M5 straps where a rail runs past its last strap by more than half a pitch
(``tools/hooks/power_grid.tcl``, the layout tool's ``pdngen -feed_rail_ends``), at x of about 117,
119, 129 and 137 um, with one more M6 VSS strap at y = 107.92 um; M7 and the M8 and M9 grid, and
the block's power pins, are those of 1.0. In r24 (the same change on r19's netlist, with sign-off's
``--only power,ir,grid,routing,placement``) that buffer's place read 3.8 mV (VDD) and 4.4 mV (VSS);
the other row end, near ``clkbuf_macro_20``, went from 11.8 to 5.6 mV. What remains at the top is
the return buffer's macros, the floor that the M8 and M9 mesh left in r14.
