# dcmp: read-path dictionary word decompressor

dcmp expands compressed 64-byte lines on the read path of a CXL memory-expansion controller. Lines
arrive from the memory controller in one or two 256-bit beats, eight extraction lanes decode their
sixteen words against per-lane copies of a 512-word dictionary, and a return buffer releases the
lines in tag order to the link controller. Software loads the dictionary and the region table over
APB on its own clock, and a 576-bit pass-through bus crosses the block in two register stages. The
chip has two instances, one per x8 host port. The block is built on ASAP7 with the new SRAM release
(16 fakeram7_256x32, 4 fakeregfile_64x64) at core_clk 1.06 GHz (943 ps). It is released as 1.1,
which takes back buffers, shifter area and IR drop that 1.0 carried: the release run r28, `make
signoff` with the sign-off command's release bars on a fresh clone of commit 6ce98df beside the
locked files, gave `SIGNOFF PASS dcmp: 30 passed`. "dcmp releases" lists what each release holds,
what changed and how to rebuild 1.0 from its commit, 032851b.

![Routed layout](doc/figures/layout.png)

Routed layout of release 1.1 (run r26, rebuilt identically by the release run r28), with its clock
nets (`make readme-picture`): dictionary rows north and south, return buffer in two facing columns
at the east.

## Targets and results

The targets are those of the specification ("dcmp: read-path dictionary word decompressor",
section Targets). Figures are from the release run r28 (commit 6ce98df, record
`runs/r28-release.rst`), which rebuilt the layout of r26 from a fresh clone and gave the same
figures as the whole sign-off run r27 (commit dcd0373, record `runs/r27-signoff.rst`), whose main
figures are in `runs/signoff.csv`. Slack, power and IR drop that touch the SRAMs rest on the kit's
typical-only SRAM views and are estimates.

| target | limit | result | measured by |
|---|---|---|---|
| core_clk, SS 0.63 V 100 C, 5% OCV, 28 ps setup uncertainty | 943 ps | +28.1 ps setup slack (event counter, upper 24 bits) | signoff slack |
| hold at SS, TT and FF, 8 ps uncertainty | 0 ps | +6.4 ps (FF, a shift path into an SI pin), at least the 6 ps kept for the chip | signoff slack |
| apb_clk, asynchronous | 10 ns | met; crossings bounded at 943 ps | signoff slack, crossings |
| modes | func and shift | both met at every corner | signoff slack |
| throughput, two-beat lines back to back | at least 495 lines per 1000 cycles | 500 | bench test=workload, signoff goals |
| latency, last input beat to first output beat | at most 9 cycles | 8 in every run | bench, every run; signoff goals |
| pass-through latency | exactly 2 cycles | 2 in every run | bench, every run; signoff goals |
| placed cells | about 48,000 planned before synthesis, corrected to the count at the first synthesis: 34,000 planned now (twice the 16,871 synthesised from the frozen RTL); the lane count was not raised, since 8 lanes already fill the 256-bit link port | 16,397 synthesised (16,380 buffers and ties aside), 23,302 placed (fill aside) | signoff size, placement |
| die area | at most 17,396.1 um2, the outline fixed at RTL freeze | 17,396.1 um2 (155.628 x 111.780 um) | signoff goals |
| macros | 16 x 256x32 + 4 x 64x64, no fakeram_256x64 | 16 + 4 in every netlist and the GDS, no fakeram_256x64 | `make check-release` |
| starting utilisation | 54%, 1.4:1, north and south long | 53.8%, core 153.468 x 109.620 um | `make check-floorplan` |
| SLVT share | at most 35% of cells | 0% | `make check-utilisation` |
| static IR drop at TT | at most 3% per rail | VDD 1.59%, VSS 1.61% | signoff ir |
| signal layers | M1 to M7; M8, M9 power | signals on M2 to M7 | signoff routing |
| DRC, LVS | no class beyond a stock block's | pass | signoff drc, lvs |
| coverage, mutants | 90% lines and branches; 85% and 70% | 99.7%, 99.2%; 30 of 30, 20 of 20 | signoff coverage, mutants |
| scan | full scan, chains within a domain, at most 500 flops | 16 chains (14 on core_clk, 2 of 41 flops on apb_clk), flushed | `make test-scan` |
| hand-off views | GDS, netlist, LEF, Liberty, SPEF, SDC, pin order | all built and read back (34 items) | `make handoff`, signoff rebuilt |

Release 1.1 against 1.0 (layout r19, runs r20 and r21), from the record of r27:

| figure | 1.0 | 1.1 |
|---|---|---|
| cells synthesised | 16,775 | 16,397 |
| extractor, kept apart in synthesis (`make synth-unit`) | 545.9 um2 | 485.2 um2 |
| cells placed | 25,196 | 23,302 |
| buffers and inverters | 12,574 | 11,237 |
| hold buffers (`make census`) | 4,827 | 3,219 |
| cell area | 3,738.0 um2 | 3,551.8 um2 |
| static IR drop, VDD / VSS | 1.80% / 1.95% | 1.59% / 1.61% |
| worst setup, SS / hold, FF | +42.2 / +14.7 ps | +28.1 / +6.4 ps |
| power, TT workload | 128.0 mW | 128.1 mW |

The planned size of about 48,000 placed cells was set before synthesis and was corrected to the
count at the first synthesis (16,423 cells in r01, 16,871 from the frozen RTL), so the locked limits
now plan 34,000. The lane count was not raised to fill the gap: 8 lanes already give one line every
2 cycles, the most that the 256-bit link port carries, while 10 lanes would add 4 dictionary macros
and about 1,600 cells (an estimate from r01's figures, no synthesis run) for no throughput
(specification, section Lane count).

## RTL freeze

The RTL was frozen at commit aa3885f and changed three times since, each time for a reason named in
its commit: at a15db08 for review case RV-2 (a short core reset let a cut APB write end without
`pslverr`; see the design review table); at 97e3e76, where the event counters carry their upper
24 bits from a register, because the whole sign-off run r17 found the 32-bit counters to be the
block's worst setup paths (+31.3 ps; record `runs/r19-counter-paths.rst`); and at 4f2d330 for
review row SP-7, where each lane's shifter covers only the offsets that the lane can be given
(specification, section Extractor), with a simulation-only assertion that fails a run in which a
lane is asked for more. The outline is fixed from the freeze on: die 155.628 x 111.780 um, core
153.468 x 109.620 um, set in `flow/flow.mk`.

## Build

You need the installed tools that `tools/README.rst` lists (synthesis, layout, simulator,
equivalence), Verilator, OpenROAD, KLayout, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`,
and the sign-off command `signoff`, which judges the design. Make `build/` a link to a scratch folder
first if you want the results outside the checkout.

| command | does |
|---|---|
| `make ci` | the test command: function sign-off (design, bench, coverage, mutants), the model's check of its vectors, the library-set test, the contract check on its bad input, the flow through placement, the early sign-off run on the placed DEF, the floorplan check, the reset X check, the scan flush, equivalence of the placed netlist with the RTL, and each own check on its bad input |
| `make signoff` | every stage to GDS, the hand-off views, the bench, the project's own checks, then `signoff run signoff/dcmp.toml` in full |
| `make signoff SIGNOFF_FLAGS=--release` | the release run: as `make signoff`, with the sign-off command's release bars, under which no item may stay open |
| `make bench` | all bench runs on the RTL in Verilator |
| `make bench-contract` | test=stale, which breaks the read-path reset contract and must fail on the bench's contract check alone |
| `make flow` / `make layout` | through placement / through the routed GDS |
| `make handoff` | the hand-off views below, then their read-back against the layout |
| `make views` | copies the LEF abstract and the pin order of the last hand-off into `views/` |
| `make checks` | floorplan, utilisation, clock and release-compliance checks |
| `make census` | buffers and inverters of a routed layout by origin, and hold buffers by the class of path they sit on (`CENSUS_FLOW=FOLDER` for another layout) |
| `make hold-compare` | hold from the pass-through inputs at FF in the flow's view and on a sign-off run's parasitics, from the flow's reference register and from sign-off's |
| `make run-stage STAGE=cts FLOW_DIR=FOLDER` | one layout stage by hand on a copy of the databases, for experiments, without its stage key |
| `make synth-unit` | a synthesis with one module kept apart (`SYNTH_UNIT`, default `dcmp_extract`), for its area |
| `make test-range` | the lane shifters' range assertion, on a copy of the RTL with lane 7 cut one offset short: the run must fail on it |
| `python3 flow/scripts/signoff_figures.py [RUN]` | the slack, clock, power and IR figures of a sign-off run, as the integration notes give them |

The test command of this repository is `make ci`. A clean clone of commit 6ce98df ran it in about
15 minutes.

## Hand-off views

`make handoff` writes every view from the routed database into `build/handoff/`, each Liberty
model in a session with its corner alone, from constraints without the port driving cell, and then
reads each view back against the layout (`checks/handoff.py`): the LEF's size, pins, layers and
positions against the routed DEF, its obstructions on M1 to M7 with M8 and M9 left to the chip's
grid, the GDS's one top cell, every netlist port in each Liberty, and at each corner the Liberty's
setup, hold and clock-to-output arcs within 3 ps (optimistic) and 19 ps (pessimistic) of the routed
block's own timing at its ports. The check fails on five bad inputs in `make test-checks`. A
script of the hand-off (`flow/scripts/handoff_figures.py`) then prints the models' figures that the
integration notes give, into `build/handoff/dcmp_model_figures.txt`, and stops on a missing arc or
an unreadable table (four bad inputs in `make test-checks`). How the chip uses each view is in
"dcmp integration notes".

| view | make target | written to |
|---|---|---|
| routed GDS | `make handoff` | `build/handoff/dcmp.gds` |
| signed-off netlist | `make handoff` | `build/handoff/dcmp.v` |
| LEF abstract | `make handoff`; `make views` copies it | `build/handoff/dcmp.lef`; committed as `views/dcmp.lef` |
| Liberty models at SS, TT, FF | `make handoff` | `build/handoff/dcmp_SS.lib`, `dcmp_TT.lib`, `dcmp_FF.lib` |
| SPEF | `make handoff` | `build/handoff/dcmp.spef` |
| SDC, functional mode | `make handoff` | `build/handoff/dcmp_func.sdc` |
| SDC, scan shift mode | `make handoff` | `build/handoff/dcmp_shift.sdc` |
| pin order | `make handoff`; `make views` copies it | `build/handoff/dcmp_pins.csv`; committed as `views/dcmp_pins.csv` |
| read-back of the views | `make handoff` (alone: `make check-handoff`) | `build/handoff-run/check.log` |
| figures of the timing models | `make handoff` | `build/handoff/dcmp_model_figures.txt` |
| release-compliance report | `make check-release` | `build/release/compliance.rpt` |

The committed LEF and pin order are generated files (their first line names the generator), held
equal to the views just built by sign-off's rebuilt check.

## Layout of the repository

| folder | holds |
|---|---|
| `spec/` | the specification, which includes the review table |
| `doc/` | interface, plan (floorplan and clocking), integration notes, design review |
| `model/` | the reference model, compressor and vector generator |
| `rtl/` | the RTL, one module per file |
| `tb/` | the testbench, its make include and the SRAM models, locked as of commit 43c9d53 (`signoff lock` compares them) |
| `tests/` | vectors and bad inputs that the project writes, scan flush and reset X benches |
| `checks/` | the project's own floorplan, utilisation, clock and release checks |
| `flow/` | constraints by mode, settings by stage, the layout and hand-off scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the sign-off configuration and the locked limits |
| `runs/` | the table of runs, the sign-off figures and the records of the runs that decided something |
| `views/` | the LEF abstract and pin order of the signed-off layout, generated by `make handoff` |

## Closed and open

Closed: every check of `signoff` on the release run r28 with the release bars (SIGNOFF PASS, 30
checks, no pending row), with the locked limits and the locked testbench compared (`tb/` as of
commit 43c9d53), the die-area goal and the committed views judged, the figures held to r27's
record, and the project's own checks in the same run. The release-compliance report of r28 is in
its record. No locked limit
misstates the specification. Release 1.1 takes back, at their causes, three weaknesses of 1.0
(records `runs/r22-hold-and-buffers.rst` and `runs/r27-signoff.rst`):

- Hold. The flow's hold at FF on the pass-through inputs had read 2.1 to 5.7 ps better than
  sign-off's, because the flow chose the register that port budgets count from on unloaded wires,
  with the SRAM clock pins among the candidates. The flow now reads its constraints on each stage's
  wires and bounds sign-off's pick (`flow/scripts/port_reference.tcl`), the hold margin fell from 16
  to 7 ps (1 ps for the flow's wires, 6 ps kept for the chip), and the SRAM clock buffers hang two
  levels up the tree. Hold buffers fell from 4,827 to 3,219: SRAM pins 1,020 to 560, scan stitching
  1,272 to 312, register to register 290 to 41. Review rows PD-5 and PD-6.
- Shifter area (review row SP-7). Each lane's shifter covers only its reachable offsets, from one
  module with a parameter; the extractor fell from 545.9 to 485.2 um2 and the block from 16,775 to
  16,397 synthesised cells. An assertion in the RTL fails any bench run that asks a lane for more,
  and `make test-range` shows it failing on lane 7 cut one offset short. Mutants caught 30 of 30
  and 20 of 20, one of them in the new shifter.
- IR peak (review row PD-7). A clock leaf buffer at a row piece beside a macro's grid halo stood
  3.9 um along its rails from the nearest via stack; the grid now feeds rail ends with short M5
  straps, below M8, and the drop fell from 1.80% / 1.95% to 1.59% / 1.61%. The block's power pins
  (M8 and M9) and signal pins are those of 1.0.

Open or not done:

- SRAM timing, power and IR drop are estimates on the kit's typical-only SRAM views.
- DRC ran on the sign-off command's sample of 39 of the die's 192 windows; ASAP7 has no
  device-level LVS deck, so LVS traced metal to pins without device extraction; the SRAMs are
  black boxes in both.
- The shift mode is timed by `signoff`, and scan chains are flushed by the project's own bench; no
  ATPG patterns exist.
- An access that the APB master still presents through an APB reset is served again after it
  (review row SP-8): the integration notes ask that the master take the same reset. The block
  cannot tell a beat held by the memory controller through a core reset from a new one (RV-4):
  the core reset is the reset of the whole read path, by contract.
- test=shortreset sweeps pulses of 1 to 8.3 ns at a few phases; the argument for every width and
  phase is written in the interface sheet, not simulated.
- The Liberty models' clock-to-output arcs carry no OCV: the chip must derate the block's cell.
- The pass-through inputs keep 1,668 hold buffers, more than 1.0's 1,400: their stage-1 registers
  take the clock late, behind their gates on heavily loaded leaves, and the bound on the reference
  register reads their hold 2.7 to 3.3 ps worse than sign-off does. Moving the gates to clock
  buffers of their own (run r25) added buffers and was dropped; lighter leaves were not tried. The
  `mc_` inputs' 618 were not analysed; the 312 on scan stitching would need chains stitched by clock
  leaf after the tree, which was not done; the return buffer's 420 meet the macros' 50 ps hold.
- The flow cannot reproduce the register that sign-off's port budgets count from: about a thousand
  registers tie within 1 ps of the mean arrival, and their early arrivals span 7 ps. The flow takes
  a bound, which no input reads better than sign-off; an output may read up to that spread better in
  the flow. On r26 the flow's wires and sign-off's parasitics differed by up to 3.1 ps on a
  pass-through enable path (the clock root's wire), more than the 1 ps of the margin; the bound
  covered it there, and the cause of the wire difference was not analysed.
- In the layout tool, `at_mean_arrival`, which picks the register that the port budgets count
  from, counts the SRAMs among the registers (their `is_macro` property reads 0 there); the flow's
  own procedure leaves them out, and sign-off's timing leaves them out too.
- Margins narrowed: setup at SS from +42.2 to +28.1 ps, where synthesis built the event counters'
  upper increment as a 20-gate chain (+107.1 ps in 1.0), and hold at FF from +14.7 to +6.4 ps. With
  the SRAM clock buffers on trunk nets, the clock's mean arrival at SS rose by 21 ps and the port
  registers' spread from it from 15.4 to 22.3 ps (limit 47.1 ps).
- The return buffer's macros now set the IR peak (1.61% on VSS), the floor that the grid left in r14.
- No bench run sends more than 3,192 lines, so the counters' bits 12 and up never toggle in
  simulation; the carry into the upper 24 bits is checked at a wrap (test=apb reads DICT_WORDS at
  0x200), the rest rests on the structure (specification, section Event counters).
