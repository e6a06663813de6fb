r22 to r25: where the buffers are, and hold at its cause
=========================================================

Half the placed cells of release 1.0 (run r21, the layout of r19) are buffers and inverters, and
a third of those were put in by hold repair. This record counts them by origin and by the class of
path they sit on, finds why the flow read hold at FF better than sign-off on the pass-through
inputs, and takes the hold buffers back where their requirement has a cause that the flow can
change. Runs r22, r23 and r25 start from r19's placement (same netlist, placement and scan chains)
and re-run the clock tree and everything after it with 8 threads (r22: 4, clock tree only). Run r24
is a layout of the power-grid change (runs/r26-signoff.rst, section Static IR drop). The layout
that release 1.1 takes, r26, starts from the new RTL and is recorded with its whole sign-off run.

Where the buffers are (r19)
---------------------------

``make census CENSUS_FLOW=<layout of r19>`` (``flow/scripts/buffer_census.py``) tells each
buffer's origin by the first stage database that holds it and by the name that the stage gave,
and each hold buffer's class by the ends of the paths through it: into SRAM pins, from input
ports, scan stitching (an SI pin or a scan output), then register to register by the end's unit.
A buffer counts once, in the first class of that list that it reaches. The counts of each stage
equal those that its log gives. Excerpt:

::

    origin                                 stage    buffers inverters   total  area um2
    synthesis                              netlist        0     4,327   4,327     219.7
    placement: port buffers                place      1,807         0   1,807     139.5
    placement: slew, load, fanout, timing  place        899       355   1,254     111.6
    clock tree (builder, SRAM buffers)     cts          204         0     204      54.1
    setup and limit repair                 cts, groute  112        43     155      11.9
    hold repair                            cts        3,192         0   3,192     286.8
    hold repair                            groute       861         0     861      65.2
    hold repair, ECO                       eco          774         0     774      56.4
    total                                             7,849     4,725  12,574     945.4

    hold buffers by class                     cts  groute   eco  total
    into SRAM pins: fakeram7_256x32           216     144    34    394
    into SRAM pins: fakeregfile_64x64         448     158    20    626   (wdata_in 582)
    from input ports: mc_                     394     186   232    812
    from input ports: pt_in_                1,228      32   140  1,400
    from input ports: lc_, apb_, scan_in       16       8     9     33
    scan stitching (SI pins, scan_out)        859     176   237  1,272
    register to register, end in header         9     145    70    224   (all from the input unit)
    register to register, other ends           22      12    32     66
    total                                   3,192     861   774  4,827

The flow's name rule counts 12,573 (one synthesised inverter was resized to a CKINVDC cell, whose
name it does not match). Run r13's 3,805 hold buffers came from its log; its layout is not kept.

Hold on the pass-through inputs: flow against sign-off
------------------------------------------------------

``hold_compare.tcl`` has since been merged with ``path_detail.tcl`` into
``flow/scripts/path_report.tcl`` (``PR_PATHS=hold``), which ``make hold-compare`` runs.

``flow/scripts/hold_compare.tcl`` times r19's routed database at FF from ``pt_in_*`` in the
flow's session (SS and FF loaded, the flow's own extraction) and in one like sign-off's (FF alone,
sign-off's ``parasitics/FF.spef`` of run r20). Worst path ``pt_in_data[152]`` into
``u_pt.g_byte[19].stage1_byte[0]``, in ps:

==================================================  ======================================  =========  =====  =======  =====
Set-up                                              Register the port budget counts from    its early  data   capture  slack
==================================================  ======================================  =========  =====  =======  =====
flow as run: SS and FF, constraints read first      ``g_lane[7].u_lane.u_bank0.u_ram/clk``  107.49     36.66  117.90   16.82
flow: SS and FF, constraints after the wires        ``u_pt.g_byte[1].stage2_byte[4]``       101.40     36.67  117.90   10.74
flow's wires, FF alone                              ``u_pt.g_byte[56].stage1_byte[3]``      102.55     36.67  117.90   11.89
sign-off's parasitics, FF alone, the flow's timer   ``g_lane[2].u_lane.command_literal_q``  104.47     36.42  117.52   13.94
sign-off, run r20                                   ``u_hdr.extract_data_q[462]``           105.23     36.42  117.52   14.70
==================================================  ======================================  =========  =====  =======  =====

Data is the path from the port to the D pin and capture the late clock arrival at the flop. The
clock uncertainty (8 ps), the library hold (1.43 ps), the derates (5% on cells and nets) and the
port's driver (BUFx4, 0.80 to 0.83 ps at the port) are the same in every row, and loading SS beside
FF changes no delay (rows 2 and 3). The parasitics differ by 0.25 ps on the data path and 0.38 ps
on the capture clock. Everything else is the register that the budgets count from:

- The flow read its constraints right after the clock tree and at the start of each later stage,
  before any wire was estimated or extracted, so the register nearest the mean arrival was chosen
  on unloaded wires.
- In the layout tool, ``at_mean_arrival``, which picks that register, counts the SRAMs among the
  registers (their ``is_macro`` property reads 0 there), so the 20 SRAM clock pins entered the
  mean and one of them won. Sign-off's timing leaves macros out.
- The pick is a tie. On r19's layout 1,212 registers have a mid arrival (halfway between early and
  late) within 1 ps of the mean at FF, the nearest dozen within 0.01 ps, and their early arrivals,
  which the hold budgets count from, span 100.5 to 107.5 ps: gated registers on long leaf wires
  have an early-to-late spread of 24 ps, others 18 ps. Sign-off breaks the tie on hundredths of a
  ps of its own extraction and timer. Even on sign-off's parasitics the flow's timer picks another
  register (row 4), 0.76 ps from sign-off's, and the flow's own wires move the mean by 0.40 ps.

So the flow's view is fixed at that term (commit 2e8d8a1), within what the tie allows:

- Each stage reads the constraints after its wires are estimated or extracted, and the reports
  read them again on theirs.
- ``flow/scripts/port_reference.tcl`` leaves macros out and, with SS and FF loaded, counts the late
  budgets from the tied register (mid within ``PORT_REFERENCE_TIE`` = 1.0 ps of the mean) with
  the latest late arrival at SS, and the early budgets from the one with the earliest early arrival
  at FF. A port's input and output take the same register, so that a path from port to port sees
  one register at a corner, as in sign-off. Sign-off reads ``at_mean_arrival`` alone, as before.
- With the same register, the two agree within 0.45 ps on these paths (``make hold-compare`` on
  r23: 12.32 ps on the flow's wires, 11.87 ps on sign-off's parasitics in the flow's timer, 11.91
  ps in sign-off). The flow's own pick reads 9.21 ps there: the bound costs 2.7 ps on the inputs,
  on the safe side. An output takes the register that bounds the inputs, not its own bound, so an
  output's hold at FF can read up to the tie's spread better in the flow than in sign-off.

The hold margin is then 7 ps (``flow/flow.mk``): 1 ps for the delay terms (0.45 ps seen here) and
6 ps that the block keeps for the chip, whose flat timing reads hold inside a block 4 to 6 ps worse
than the block alone; the upper end serves both instances. The margin bought nothing for the tie,
which the bound covers on the inputs. On the layout of release 1.1 (r26) the delay terms differed by
3.1 ps on one pass-through enable path, more than the 1 ps, and the flow's worst hold over all
paths was 7.3 ps where sign-off's is 6.4 ps (``runs/r27-signoff.rst``, section Worst paths).

Each change was judged after the clock tree and hold repair in the flow (setup at SS and hold at FF,
both corners in one session, with ``scan_en`` free so that shift paths are repaired and timed too),
by the census at GDS, and for r23 by sign-off's timing checks in both modes at SS, TT and FF: setup
+41.4 ps and hold +8.8 ps, the same hold in shift mode; port registers 28.8 / 21.7 / 17.9 ps from the
mean (r19: 15.4 / 12.3 / 11.1, limit 47.1 ps); clock-pin slew at TT 38.2 ps (r19: 35.5, limit 60).

Runs
----

Figures of the flow are its own (bounded port budgets); sign-off's are from ``signoff run
signoff/dcmp.toml --only timing`` on the layout. Hold buffers are the census's.

=====  ==================================================  ======  ======  =======  =========  ===========
Run    Change from r19                                     Hold    Bufs.   Cells    Flow SS /  Sign-off
                                                           bufs.   + invs.          FF (ps)    SS / FF (ps)
=====  ==================================================  ======  ======  =======  =========  ===========
r19    (released layout, hold margin 16 ps)                 4,827  12,573   25,196  +21.5 /    +42.2 /
                                                                                    +14.2 cts  +14.7
r22    port budgets after the wires, bounded pick,          2,619  10,371   22,991  +24.9 /    not run
       margin 7 ps; clock tree stage only                   (cts)  (cts)    (cts)   -1.0 cts
r23    r22, and each SRAM clock buffer two tree levels      3,107  10,861   23,483  +25.8 /    +41.4 /
       above its register's leaf (``CTS_MACRO_LEVELS``)                             -0.2       +8.8
r25    r23, and the pass-through's stage-1 clock gates      3,890  11,648   24,270  +25.8 /    not run
       moved to five clock buffers of their own                                     -1.8
=====  ==================================================  ======  ======  =======  =========  ===========

The flow's negative hold in r22, r23 and r25 is ``mc_last`` into ``u_in.ready_q`` on the bounded
budget; repair stops there (RSZ-0064) because the buffer would sit on ``mc_last``'s path to
``mc_ready``. Sign-off reads ``mc_last``'s hold paths at +24.9 ps or more in r23, and its worst hold
there is a scan path in lane 2 (+8.8 ps). r22 put 2,619 hold buffers at the clock-tree stage against r19's 3,192;
r23's SRAM change took that to 2,209. r25 added 783 buffers and was dropped (below).

Hold buffers by class, r19 against r23:

=========================================  =====  =====
Class                                       r19    r23
=========================================  =====  =====
into SRAM pins: fakeram7_256x32              394     96
into SRAM pins: fakeregfile_64x64            626    241
from input ports: mc_                        812    654
from input ports: pt_in_                   1,400  1,484
from input ports: lc_, apb_, scan_in, etc.    33     27
scan stitching                             1,272    541
register to register                         290     64
total                                      4,827  3,107
=========================================  =====  =====

Each class of more than about 200, and what sets its requirement:

- SRAM pins. Each macro's clock buffer hung one level above its register's leaf, and its clock pin
  arrived 9 ps after the registers' mean at FF (115.5 to 129.6 ps against 114.7 ps), on top of the
  macros' own 50 ps hold at every input. Hung two levels above (r23), the pins arrive 5 ps before
  the mean (83.8 to 125.7 ps against 116.3 ps), and the classes fell from 1,020 to 337 buffers. The
  worst setup into a macro pin at SS in sign-off went from +130.0 ps (r19) to +109.6 ps (r23) and
  +125.6 ps (r26), all on the return buffer's ``wen_in``. What is left meets the macros' 50 ps hold; the return buffer's 241 sit mostly on
  ``wdata_in``.
- ``pt_in_`` (1,484 in r23). The stage-1 registers take the clock through their byte's gate
  (14.7 ps at FF) on leaf nets of up to 107 fF with 15 ps of wire to the gate: 119.8 ps, 14.7 ps
  after the early arrival of sign-off's reference register. With the 8 ps uncertainty and the
  1.4 ps library hold, a path needs 24 ps; the port's input buffer gives 12.9 ps, so each input
  takes two hold buffers. r25 moved the 64 gates of the first stage to five clock buffers of their
  own, fed from the net above each leaf: the gates then spread over five long nets, the census
  rose by 150 on this class and by 311 on scan stitching, and the change was dropped. The class
  stays: its buffers meet the late clock of gated registers on heavily loaded leaves. A clock
  latency of -15 ps on the 64 gates' clock pins, for the tree builder to build as skew
  (``-latency_as_skew``), was tried on r26's placement at the clock-tree stage only: the builder
  reported no skew on purpose (CTS-0922) and made 391 clock buffers instead of 241, and the run was
  stopped there. Lighter leaves for these gates (a smaller cluster diameter) were not tried.
- ``mc_`` (654). The fill-buffer registers that these inputs reach sit behind two clock gates, as
  the pass-through's do; their arrivals were not analysed and nothing was tried on the class. It
  stays, meeting the port budget's hold with the 8 ps uncertainty.
- Scan stitching (541, from 1,272 with the margin). Chains are stitched by place after global
  placement, before the tree, so neighbours in a chain can sit on different leaves; a shift path
  from a register on an early leaf to one on a late leaf needs the difference, and register-to-
  register paths get no credit for the part of the tree that they do not share. Stitching each
  chain by leaf after the tree would take these buffers back; it was not done, and the class stays.

The header's 224 register-to-register buffers (from the fill buffer) fell to 45 with the margin.
