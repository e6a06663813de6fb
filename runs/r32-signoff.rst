r30 to r33: one layout at 869 ps, signed off in both grades
============================================================

The baseline (``runs/r29-baseline-869.rst``) found 55 checks that fail at 869 ps on the 1.1 layout,
in five causes. This record gives the fixes, the layouts r30 to r33 that judged them, and the whole
sign-off run r32 of both grades on the layout of r32: ``make signoff SIGNOFF_FLAGS=--record`` on
commit f1b09a4, which ran ``signoff run signoff/dcmp.toml`` and ``signoff run signoff/dcmp_fast.toml``
whole, one after the other, on the same databases and views, and wrote both names into
``runs/signoff.csv``. The working folder held uncommitted edits of the README and the design
review then, which no stage or check reads; the release run r34 repeated the run from a clean
clone. Layouts ran with 8 threads from the synthesis of commit 8047628's RTL.

Verdicts (r32)::

    SIGNOFF PASS dcmp: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS dcmp_fast: 29 passed; not applicable: frozen, antenna, levels, faults, record

Fixes by baseline group
-----------------------

=======================================  ===================================================  ========
Group (r29: count, worst at 869 ps)      Fix                                                  Commit
=======================================  ===================================================  ========
event counters' upper increment          four bytes, each stepping from the event and the     1295d89
(5, -45.9 ps)                            registered all-ones flags below it: the depth is
                                         fixed by the RTL (``make test-counter``)
header types, header offsets             the first two of the prefix sum's four levels summed  8047628
(33, -43.1 ps; 12, -29.5 ps)             from beat 0 as it comes in, registered with it
extractor into the lane registers        no RTL change: at 869 ps the flow's repair closed it   -
(4, -24.0 ps)                            (+46.7 ps in r32)
mc_last to mc_ready (1, -19.3 ps)        hold repair keeps off its nets (113d4f6); its three  113d4f6,
                                         cells placed between its pins (b41675e)              b41675e
=======================================  ===================================================  ========

The grade is one variable of the constraint source (commit 9918f08); nothing in the constraints
became kinder: no exception was added (8 exceptions over 308 endpoints, as in 1.1), budgets,
uncertainty, OCV and derates are 1.1's. SLVT was decided against before layout (review row R12-3):
the flow bars it, the share is 0%, and the LEF abstract and pin order equal 1.1's byte for byte.

Layouts
-------

Sign-off's figures are ``signoff run ... --only timing`` (r30, r31, r33) or the whole run (r32), at
869 ps; hold is at FF. The flow's own view reads mc_last to mc_ready 36 to 43 ps worse than
sign-off, since it takes no common clock path off a path from port to port.

=====  ============================================  =======  ===========  ===========  ==========
Run    Change                                        Hold     Sign-off     Sign-off     mc_ready
                                                     bufs.    setup SS     hold FF      setup / hold
=====  ============================================  =======  ===========  ===========  ==========
r30    new RTL at 869 ps; hold repair off            -        +6.8         +7.9         +6.8 / +23.8
       mc_last to mc_ready's nets
r31    r30, and the path's cells placed between      -        +14.2        +10.2        +14.2 / +20.3
       its pins (in reverse order)
r32    r31 with the cells in path order              4,256    +14.3        +8.9         +14.5 / +20.2
r33    r32, each SRAM clock buffer one tree level    3,917    +4.0         +10.4        +17.9 / +18.8
       higher (``CTS_MACRO_LEVELS = 2``)
=====  ============================================  =======  ===========  ===========  ==========

In r30 the placer had put the mc_ready path's cells 15 um east of the pins (x 15.3 to 16.7 um); in
r31 they sit at x 1.2 um and the path lost 15 ps of wire. r33 took the SRAM-pin hold buffers from
1,027 to 295 but moved the worst setup to +4.0 ps, on mc_data[24] into the partial-sum registers:
the hold buffers that the fill register's input needs (two, 64 ps) sit on the shared part of the
path, ahead of the sums. It was not taken, and r32 is the layout of release 1.2.

The 1.06 GHz and 1.15 GHz grades on r32
---------------------------------------

``flow/scripts/signoff_figures.py build/signoff/dcmp`` and ``.../dcmp_fast``; SS / TT / FF::

                                      1.06 GHz (943 ps)          1.15 GHz (869 ps)
    worst setup slack                 +88.3 / +227.0 / +301.0    +14.3 / +153.0 / +227.0
        SS: mc_data[23] to u_in.line_sum4_q[89]/D in both
    worst hold slack                  +32.4 / +18.0 / +8.9       the same
        FF: u_pt.g_byte[14].stage2_byte[0]/QN to u_pt.stage2_be[15]/SI
    mc_last to mc_ready, setup        +88.5 / +108.7 / +120.1    +14.5 / +34.7 / +46.1
    mc_last to mc_ready, hold         +43.0 / +28.4 / +20.2      the same
    core_clk mean arrival             230.1 / 167.7 / 134.4
    port registers' spread from mean  17.5 / 13.0 / 11.0 (at most 47.1 and 43.5)
    clock-pin slew at TT              26.4 ps (at most 60)
    power at TT (SRAMs)               129.0 mW (109.7)           139.9 mW (119.0)
    static IR drop, VDD / VSS         1.60% / 1.62%              1.73% / 1.76%
        both at u_rbuf.g_ram[3] (142.474, 67.92)

Each grade's workload ran at its own period (the power check's period item passed in both), and each
IR drop took its SRAM power (1.8 and 2.4 mW, 1.96 and 2.61 mW per macro). Every check at 869 ps is
met: ``failing_groups.py build/signoff/dcmp_fast/timing`` finds 0 endpoint checks below 0.

Worst setup at SS and hold at FF of each stage (``flow/scripts/stage_paths.py``), ps:

==================  ========  ========  ========  ========  ========
Stage               setup     setup     setup     hold      hold
                    1.1 r27   1.06 r32  1.15 r32  1.1 r27   r32
==================  ========  ========  ========  ========  ========
fill buffer         +54.7     +88.3     +14.3     +7.6      +14.6
header              +30.9     +126.6    +52.6     +6.6      +13.3
extractor to macro  +50.0     +120.7    +46.7     +6.5      +12.2
macro to merge      +434.1    +421.4    +347.4    none      none
return buffer       +117.7    +189.1    +115.1    +9.2      +13.0
pass-through        +178.5    +190.2    +116.2    +6.4      +8.9
APB                 +28.1     +175.2    +101.2    +8.2      +11.7
resets              +495.3    +505.9    +431.9    +10.8     +15.4
==================  ========  ========  ========  ========  ========

The fill buffer's worst setup is now mc_data[23] into the partial-sum registers (the header's first
two levels, moved there); in 1.1 it was mc_last to mc_ready. The counters are in the APB row:
+101.2 ps at 869 ps, where 1.1 had +28.1 ps at 943 ps.

``stage_paths.py`` has since been merged into ``flow/scripts/failing_groups.py``, as its
``--stages`` mode.

Against release 1.1
-------------------

=========================================  ==============  ================================
Figure                                     1.1 (r26, r27)  1.2 (r32)
=========================================  ==============  ================================
cells synthesised                          16,397          16,598
cells placed (fill and taps aside)         23,302          24,771
buffers and inverters (``make census``)    11,237          12,484
hold buffers (``make census``)             3,219           4,256
cell area                                  3,551.8 um2     3,701.2 um2
SLVT share (``make check-utilisation``)    0%              0%
utilisation at GDS, cells, taps, macros    61.0%           61.9%
power, TT workload                         128.1 mW        129.0 mW (943 ps), 139.9 mW (869 ps)
static IR drop, VDD / VSS                  1.59% / 1.61%   1.60% / 1.62% (943), 1.73% / 1.76% (869)
worst setup SS / hold FF                   +28.1 / +6.4    +88.3 / +8.9 (943), +14.3 / +8.9 (869)
wire length                                292,858 um      298,682 um
=========================================  ==============  ================================

Mutants and coverage (both runs): 30 of 30 and 19 of 20 caught, 98.4% of lines and 97.6% of
branches. The survivor is in new code: ``full[2]`` inverted in ``step3`` of the DICT_WORDS counter
(``rtl/dcmp_counter.v:29``). No bench run counts into byte 2 (the most is 3,192 events), so the
bench cannot see it, and the same lines (the steps of bytes 2 and 3) are the uncovered ones. The
locked testbench can't take a test; ``make test-counter`` counts through byte 2 and fails on this
mutant, planted as ``tests/cases/counter/survivor_full2.patch``. The design was not changed.

Hold buffers by class
---------------------

``make census`` on r26 and r32 (buffers of the hold repair of each stage; the ECO column is the
routed repair):

=========================================  =====  =====  =====  =====  =====  ======  =====
Class                                      r26    r32    r32    r32    r32    r32     r33
                                           total  cts    groute eco    total  change  total
=========================================  =====  =====  =====  =====  =====  ======  =====
into SRAM pins: fakeram7_256x32              140    270     40     18    328    +188    120
into SRAM pins: fakeregfile_64x64            420    563     46     90    699    +279    175
from input ports: mc_                        618    506    259    129    894    +276    984
from input ports: pt_in_                   1,668  1,141     69    163  1,373    -295  1,546
from input ports: scan_in and others          20     11      6      7     24      +4     23
scan stitching                               312    290    218    302    810    +498    868
register to register                          41      1     88     38    127     +86    201
total                                      3,219  2,782    727    747  4,256  +1,037  3,917
=========================================  =====  =====  =====  =====  =====  ======  =====

What made the classes grow, from ``flow/scripts/clock_arrivals.tcl`` on each clock-tree database at
FF (the flow's wires) and from the stage logs:

- The ECO column (747, none in r26). On r26's extracted wires every end met the 7 ps margin (the
  ECO log's worst hold: +7.254 ps), and the routed repair added nothing. On r32's the worst end was
  mc_last to mc_ready (-3.55 ps in the flow's view; sign-off: +20.2 ps), which the repair may not
  touch; the log counts that one end as violating and then reports 747 buffers, on ends below the
  margin: 302 on scan stitching, 163 on pt_in_, 129 on mc_, 108 on SRAM pins. How many ends were
  below the margin before the repair, and whether the repair would have padded them without the one
  miss, was not measured or tried.
- SRAM pins (+467). The tree grew from five to six levels (4,761 sinks, latency 228 to 258 ps
  against 208 to 253, as the tree builder reports them). Each SRAM's clock buffer hangs one level above its register's leaf, and
  its clock now arrives after the registers: the dictionary macros' early arrival is 136.2 ps
  against the registers' 129.8 ps (r26: 117.4 against 121.8), the return buffer's 141.2 against
  129.8 (r26: 128.5 against 121.8). Hanging them a level higher (r33) took the classes to 295 and
  was not taken (above).
- mc_ (+276). The fill registers, behind ``u_in.u_gate_fill_low`` and ``u_gate_fill_high``, now take
  the clock 1.7 ps and 0.3 ps after the registers' mean early arrival, where r26 had them 3.9 and
  6.8 ps before it; the inputs' early budgets count from a register at the mean, so each of the 512
  inputs into them needs 5.6 ps (beat 0) and 7.1 ps (beat 1) more. 129 of the growth is the ECO's.
- Scan stitching (+498): 302 are the ECO's; the rest (+196 at the tree and global routing) was
  not analysed.
- Register to register (+86): the header's ends went from 14 to 100, 63 at global routing and 37
  in the ECO; its inputs now come from the new partial-sum registers. Not analysed further.

Hold margin, restated
---------------------

``make hold-compare`` on r32 (flow's databases, sign-off's FF parasitics of r32)::

    hold-compare: sign-off counts pt_in_ budgets from u_in.fill_low_q[0]$_DFF_P_/CLK
    flow       8.98 ps   (the flow's bounded reference)
    flow_pin  12.17 ps   (the flow's wires, sign-off's reference register)
    signoff   10.97 ps   (sign-off's parasitics and reference)
    sign-off  11.02 ps, u_pt.g_byte[0].stage1_byte[1]$_DFF_P_/D from pt_in_data[1]

The margin stays at 7 ps: 1 ps for the flow's wires against sign-off's and 6 ps kept for the chip.
On r32 the wires differ by 1.2 ps on this path (12.17 against 10.97), 0.2 ps more than the 1 ps
part (r23: 0.45 ps, r26: 3.1 ps); the bounded reference read 2.0 ps worse than sign-off, which
covers it on port paths. Sign-off's worst hold at FF is +8.9 ps, above the 6 ps kept for the chip.

mc_last to mc_ready
-------------------

Sign-off at 869 ps: +14.5 ps setup at SS, +20.2 ps hold at FF (r29 on the 1.1 layout: -19.3 ps and
+35.8 ps). The path is the input buffer (BUFx6f), the AOI21 and the output buffer (BUFx6f), placed at
the west pins, with no hold buffer. At 943 ps: +88.5 ps.

Open
----

- The flow's timer reads paths from port to port without the common clock credit, so it keeps a
  false hold miss on mc_last to mc_ready (-3.6 ps at FF) and a setup miss (-28.6 ps at SS) that
  sign-off does not see; the routed repair then works at an end that it may not touch (the ECO
  column above). In the
  flow's own report at GDS that is the one failing endpoint (total -28.6 ps); every other endpoint
  meets 869 ps there, the worst +9.2 ps (mc_data[23] into ``u_in.line_sum4_q[89]``).
- The mc_data[31:0] inputs carry the partial sums: the hold buffers that their fill registers need
  sit on the port nets, ahead of the input buffers (r32: two, 64 ps on mc_data[23]), and delay the
  sums too; that path is now the block's worst at 869 ps (+14.3 ps).
- The scan-stitching growth outside the ECO, and the header's register-to-register hold buffers,
  were not analysed.
