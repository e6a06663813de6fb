# dcmp: read-path dictionary word decompressor

dcmp expands compressed 64-byte lines on the read path of a CXL memory-expansion controller. Lines
arrive from the memory controller in one or two 256-bit beats, eight extraction lanes decode their
sixteen words against per-lane copies of a 512-word dictionary, and a return buffer releases the
lines in tag order to the link controller. Software loads the dictionary and the region table over
APB on its own clock, and a 576-bit pass-through bus crosses the block in two register stages. The
chip has two instances, one per x8 host port. The block is built on ASAP7 with the new SRAM release
(16 fakeram7_256x32, 4 fakeregfile_64x64). Release 1.2 closes one layout at core_clk 869 ps and
sells it in two grades from the same databases and views: 1.15 GHz (869 ps, `signoff/dcmp_fast.toml`)
and 1.06 GHz (943 ps, `signoff/dcmp.toml`), a slower bin with 74 ps more of the period. The whole
sign-off run r32 (`make signoff SIGNOFF_FLAGS=--record` on commit f1b09a4) gave `SIGNOFF PASS` in both
grades, and the release run r34, `make signoff` with the sign-off command's release bars on a fresh
clone of the release commit 306090a beside the locked files, gave `SIGNOFF PASS dcmp: 30 passed` and
`SIGNOFF PASS dcmp_fast: 30 passed` on the same layout, byte for byte. "dcmp releases" lists what
each release holds and how to rebuild 1.1 (commit 6ce98df, 1.06 GHz alone) and 1.0 (032851b).

![Routed layout](doc/figures/layout.png)

Routed layout of release 1.2 (run r32, rebuilt identically by the release run r34), with its clock nets (`make readme-picture`): dictionary
rows north and south, return buffer in two facing columns at the east.

## Targets and results

The targets are those of the specification ("dcmp: read-path dictionary word decompressor",
sections Targets and Grades); the two grades differ only in the period. Figures are from the release
run r34 (commit 306090a, record `runs/r34-release.rst`), which rebuilt the layout of r32 from a fresh
clone and gave the same figures as the whole sign-off run r32 of both grades (commit f1b09a4, record
`runs/r32-signoff.rst`), whose main figures are in `runs/signoff.csv` under the names dcmp and
dcmp_fast. Slack, power and IR drop that touch the SRAMs rest on the kit's typical-only SRAM views
and are estimates.

| target | limit | 1.15 GHz grade | 1.06 GHz grade | measured by |
|---|---|---|---|---|
| core_clk, SS 0.63 V 100 C, 5% OCV, 28 ps setup uncertainty | 869 ps / 943 ps | +14.3 ps setup slack (mc_data[23] into the header's partial sums) | +88.3 ps (the same path) | signoff slack |
| mc_last to mc_ready, through the block (81 ps at 869 ps) | 0 ps | +14.5 ps setup, +20.2 ps hold at FF | +88.5 ps setup | signoff slack |
| hold at SS, TT and FF, 8 ps uncertainty | 0 ps | +8.9 ps (FF, a pass-through scan path), at least the 6 ps kept for the chip | the same | signoff slack |
| apb_clk, asynchronous | 10 ns | met; crossings bounded at 869 ps | met; bounded at 943 ps | signoff slack, crossings |
| modes | func and shift | both met at every corner | the same | signoff slack |
| throughput, two-beat lines back to back | at least 495 lines per 1000 cycles | 500 | 500 | bench test=workload, signoff goals |
| latency, last input beat to first output beat | at most 9 cycles | 8 in every run | 8 | bench, every run; signoff goals |
| pass-through latency | exactly 2 cycles | 2 in every run | 2 | bench, every run; signoff goals |
| power, TT workload at the grade's period | (reported) | 139.9 mW | 129.0 mW | signoff power |
| static IR drop at TT, with the grade's SRAM power | at most 3% per rail | VDD 1.73%, VSS 1.76% | VDD 1.60%, VSS 1.62% | signoff ir |
| placed cells | about 48,000 planned before synthesis, corrected to the count at the first synthesis: 34,000 planned now (twice the 16,871 synthesised from the frozen RTL); the lane count was not raised, since 8 lanes already fill the 256-bit link port | 16,598 synthesised (16,580 buffers and ties aside), 24,771 placed (fill aside) | the same layout | signoff size, placement |
| die area | at most 17,396.1 um2, the outline fixed at RTL freeze | 17,396.1 um2 (155.628 x 111.780 um) | the same | signoff goals |
| macros | 16 x 256x32 + 4 x 64x64, no fakeram_256x64 | 16 + 4 in every netlist and the GDS, no fakeram_256x64 | the same | `make check-release` |
| starting utilisation | 54%, 1.4:1, north and south long | 54.0%, core 153.468 x 109.620 um | the same | `make check-floorplan` |
| SLVT share | at most 35% of cells | 0% (decided before layout, so the LEF keeps 1.1's implants) | the same | `make check-utilisation` |
| signal layers | M1 to M7; M8, M9 power | signals on M2 to M7 | the same | signoff routing |
| DRC, LVS | no class beyond a stock block's | pass | pass | signoff drc, lvs |
| coverage, mutants | 90% lines and branches; 85% and 70% | 98.4%, 97.6%; 30 of 30, 19 of 20 (one survivor in the counters, below) | the same | signoff coverage, mutants |
| scan | full scan, chains within a domain, at most 500 flops | 16 chains (14 on core_clk of at most 341 flops, 2 of 41 on apb_clk), flushed | the same | `make test-scan` |
| hand-off views | GDS, netlist, LEF, Liberty, SPEF, SDC per grade, pin order | all built and read back (36 items); LEF and pin order equal to 1.1's | the same views | `make handoff`, signoff rebuilt |

Release 1.2 against 1.1 (layout r26, run r27), from the record of r32:

| figure | 1.1 (943 ps) | 1.2 at 943 ps | 1.2 at 869 ps |
|---|---|---|---|
| cells synthesised | 16,397 | 16,598 | the same |
| cells placed | 23,302 | 24,771 | the same |
| buffers and inverters | 11,237 | 12,484 | the same |
| hold buffers (`make census`) | 3,219 | 4,256 | the same |
| cell area | 3,551.8 um2 | 3,701.2 um2 | the same |
| utilisation at GDS | 61.0% | 61.9% | the same |
| worst setup, SS / hold, FF | +28.1 / +6.4 ps | +88.3 / +8.9 ps | +14.3 / +8.9 ps |
| mc_last to mc_ready, setup at SS | +54.7 ps | +88.5 ps | +14.5 ps (-19.3 on 1.1's layout) |
| power, TT workload | 128.1 mW | 129.0 mW | 139.9 mW |
| static IR drop, VDD / VSS | 1.59% / 1.61% | 1.60% / 1.62% | 1.73% / 1.76% |
| wire length | 292,858 um | 298,682 um | the same |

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
lane is asked for more. For release 1.2 it changed twice more, each change naming the group of the
baseline at 869 ps (record `runs/r29-baseline-869.rst`) that it closes: at 1295d89 the event
counters count in four bytes, each stepping from registered all-ones flags, so that their carry
depth is the RTL's (group "event counters' upper increment"); at 8047628 the input stage sums the
first two levels of the header's prefix sum as beat 0 comes in (groups "header types" and "header
offsets"). Function and cycle latency are unchanged; every bench run passes with the locked
testbench. The outline is fixed from the freeze on: die 155.628 x 111.780 um, core
153.468 x 109.620 um, set in `flow/flow.mk`.

## Build

You need the installed tools that `tools/README.rst` lists (synthesis, layout, simulator,
equivalence), Verilator, OpenROAD, KLayout, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`,
and the sign-off command `signoff`, which judges the design. Make `build/` a link to a scratch folder
first if you want the results outside the checkout.

| command | does |
|---|---|
| `make ci` | the test command: function sign-off of the 1.06 GHz configuration (lock, design, bench, coverage, mutants) and the lock and design checks of the 1.15 GHz one, the model's check of its vectors, the library-set test, the contract check on its bad input, the flow through placement, the early sign-off run on the placed DEF, the floorplan check, the grades check, the reset X check, the scan flush, equivalence of the placed netlist with the RTL, the counter check, and each own check on its bad input |
| `make signoff` | every stage to GDS, the hand-off views, the bench, the project's own checks, then `signoff run signoff/dcmp.toml` and `signoff run signoff/dcmp_fast.toml`, each in full, on the same databases; it fails if either fails |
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
| `make check-grades` | the two grades' design files, sign-off configurations and constraint entry files differ only in the period (`checks/grades.py`; `make test-check-grades` shows it failing on a design file with one bench run more) |
| `make test-counter` | the event counter against a reference in every cycle, through every carry and the 2^32 wrap, then on two bad copies (a broken carry, and the mutant that survived the bench), each of which must fail |
| `python3 flow/scripts/failing_groups.py TIMING [BELOW] [max]` | every endpoint of a sign-off run's timing below a slack, by cause, with count, worst and total (`make test-failing-groups` shows it stopping on bad tables) |
| `flow/scripts/path_detail.tcl` | the worst setup path into named endpoints, gate by gate with each cell's place, on sign-off's parasitics (variables in its header) |
| `flow/scripts/clock_arrivals.tcl` | the clock arrivals at the registers and at each SRAM kind of a stage database, at one corner (variables in its header) |
| `python3 flow/scripts/signoff_figures.py [RUN]` | the slack, clock, power and IR figures of a sign-off run, as the integration notes give them |

The test command of this repository is `make ci`. Through `.ci/run` with an empty HOME, a clean
clone of the release commit 306090a ran it in 14.7 minutes, beside the release run.

## Hand-off views

`make handoff` writes every view from the routed database into `build/handoff/`, each Liberty
model in a session with its corner alone, from constraints without the port driving cell, and then
reads each view back against the layout (`checks/handoff.py`): the LEF's size, pins, layers and
positions against the routed DEF, its obstructions on M1 to M7 with M8 and M9 left to the chip's
grid, the GDS's one top cell, every netlist port in each Liberty, and at each corner the Liberty's
setup, hold and clock-to-output arcs within 3 ps (optimistic) and 19 ps (pessimistic) of the routed
block's own timing at its ports, and each constraint view of each grade read alone against its
source. The 19 ps bound is 2% of 943 ps; at 869 ps 2% is 17.4 ps, and the largest pessimism on r32
is 12.0 ps (setup of an APB input at SS). The check fails on five bad inputs in `make test-checks`. A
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
| SDC, functional mode, 1.06 GHz grade | `make handoff` | `build/handoff/dcmp_func.sdc` |
| SDC, scan shift mode, 1.06 GHz grade | `make handoff` | `build/handoff/dcmp_shift.sdc` |
| SDC, functional and scan shift modes, 1.15 GHz grade | `make handoff` | `build/handoff/dcmp_func_fast.sdc`, `dcmp_shift_fast.sdc` |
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

Closed: every check of `signoff` in both grades on the release run r34 with the release bars
(SIGNOFF PASS for dcmp and dcmp_fast, 30 checks each, no pending row), with the locked limits of
both grades and the locked testbench compared (`tb/` as of commit 43c9d53), the die-area goal and
the committed views judged, the figures held to r32's record, and the project's own checks in the
same run. The release-compliance report of r34 is in its record. No locked limit misstates the specification. Release
1.2 closes the 1.15 GHz grade on one layout (records `runs/r29-baseline-869.rst` and
`runs/r32-signoff.rst`):

- The baseline: sign-off's timing of the 1.1 layout at 869 ps failed 55 checks in five causes, the
  same 55 that were below +74 ps at 943 ps; each fix names its cause (review rows R12-1 to R12-5).
- Event counters: four bytes with registered carries; `make test-counter` counts through every
  carry and the 2^32 wrap against a reference, which closes the open item of 1.1 that the upper
  bits were exact by structure only.
- Header: the first two levels of the prefix sum run as beat 0 comes in; the header stage went from
  +30.9 ps at 943 ps to +52.6 ps at 869 ps.
- mc_last to mc_ready stays combinational: hold repair keeps off its nets and its three cells sit
  at the west pins (+14.5 ps at 869 ps, +20.2 ps hold at FF).
- The extractor into the lane registers closed in the flow at 869 ps without an RTL change
  (+46.7 ps).
- No SLVT (decided before layout): the LEF abstract and pin order equal 1.1's, byte for byte.
- One constraint source with the grade's period as its one variable; no new exception.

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
- A mutant survived the bench in new code: `full[2]` inverted in the DICT_WORDS counter's top-byte
  step (mutants 19 of 20 in the control draw, bar 14). No bench run counts into byte 2, and the
  locked testbench takes no new test; `make test-counter` fails on this very mutant. The design was
  not changed. Coverage misses the same lines (steps of bytes 2 and 3).
- Margins at 869 ps are thin: setup +14.3 ps (mc_data[23] into the partial-sum registers: the two
  hold buffers that the fill register needs sit on the port net and delay the sums too) and
  +14.5 ps on mc_last to mc_ready.
- Hold buffers rose from 3,219 to 4,256. The routed repair added 747 (none on r26, whose extracted
  wires met the 7 ps margin everywhere); on r32 it worked beside the flow's false hold miss on
  mc_last to mc_ready (its timer takes no common clock credit on a path from port to port: -3.6 ps
  in the flow, +20.2 ps in sign-off), and how many ends were below the margin before it was not
  measured. The deeper clock tree (six levels) clocks the SRAMs after the registers (+467 on SRAM
  pins) and the fill registers later against the mean (+276 on mc_). Hanging the SRAM clock buffers
  a level higher (r33) cut 339 hold buffers but cost 10 ps of setup and was not taken. The scan
  stitching growth outside the ECO (+196) and the header's register-to-register hold buffers were
  not analysed.
- The hold margin stays 7 ps (1 ps for the flow's wires, 6 ps kept for the chip); on r32 the wires
  differ by 1.2 ps on the pass-through path that `make hold-compare` reads, 0.2 ps more than that
  part. Sign-off's worst hold at FF is +8.9 ps.
- The flow cannot reproduce the register that sign-off's port budgets count from (a tie of about
  500 registers within 1 ps of the mean); it takes a bound, which no input reads better than
  sign-off, and an output may read up to the tie's spread better in the flow.
- In the layout tool, `at_mean_arrival` counts the SRAMs among the registers (their `is_macro` reads
  0 there); the flow's own procedure leaves them out, and sign-off's timing leaves them out too.
- The return buffer's macros set the IR peak in both grades (1.76% on VSS at 869 ps).
- The pass-through inputs keep 1,373 hold buffers (1,668 in 1.1); the scan stitching 810.
