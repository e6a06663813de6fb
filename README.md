# dcmp: read-path dictionary word decompressor

dcmp expands compressed 64-byte lines on the read path of a CXL memory-expansion controller. Lines
arrive from the memory controller in one or two 256-bit beats, eight extraction lanes decode their
sixteen words against per-lane copies of a 512-word dictionary, and a return buffer releases the
lines in tag order to the link controller. Software loads the dictionary and the region table over
APB on its own clock, and a 576-bit pass-through bus crosses the block in two register stages. The
block is built on ASAP7 with the new SRAM release (16 fakeram7_256x32, 4 fakeregfile_64x64) at
core_clk 1.06 GHz (943 ps). It is signed off: `signoff` gave SIGNOFF PASS on run r17.

![Routed layout](doc/figures/layout.png)

Routed layout of run r16 with its clock nets (`make readme-picture`): dictionary rows north and
south, return buffer in two facing columns at the east.

## Targets and results

Figures from the whole sign-off run r17 (`make signoff`, commit 3e968f7, layout of run r16), whose
main figures are in `runs/signoff.csv` and its record in `runs/r17-signoff.rst`. Slack, power and
IR drop that touch the SRAMs rest on the kit's typical-only SRAM views and are estimates.

| target | limit | result | measured by |
|---|---|---|---|
| core_clk, SS 0.63 V 100 C, 5% OCV, 28 ps setup uncertainty | 943 ps | +31.3 ps setup slack | signoff slack |
| hold at SS, TT and FF, 8 ps uncertainty | 0 ps | +12.5 ps (FF) | signoff slack |
| apb_clk, asynchronous | 10 ns | met; crossings bounded at 943 ps | signoff slack, crossings |
| modes | func and shift | both met at every corner | signoff slack |
| throughput, two-beat lines back to back | at least 495 lines per 1000 cycles | 500 | bench test=workload |
| latency, last input beat to first output beat | at most 9 cycles | 8 in every run | bench, every run |
| pass-through latency | exactly 2 cycles | 2 in every run | bench, every run |
| placed cells | about 48,000 planned | 16,871 synthesised, 25,010 placed (fill aside); the plan follows the count | signoff size, placement |
| macros | 16 x 256x32 + 4 x 64x64 | 16 + 4, no fakeram_256x64 | `make check-release` |
| starting utilisation | 54%, 1.4:1, north and south long | 54.0%, core 153.468 x 109.620 um | `make check-floorplan` |
| SLVT share | at most 35% of cells | 0% | `make check-utilisation` |
| static IR drop at TT | at most 3% per rail | VDD 1.60%, VSS 1.61% | signoff ir |
| signal layers | M1 to M7; M8, M9 power | signals on M2 to M7 | signoff routing |
| DRC, LVS | no class beyond a stock block's | pass | signoff drc, lvs |
| coverage, mutants | 90% lines and branches; 85% and 70% | 99.7%, 99.3%; 30 of 30, 20 of 20 | signoff coverage, mutants |
| scan | full scan, chains within a domain, about 500 flops | 16 chains (14 x 331 or less on core_clk, 2 x 41 on apb_clk), flushed | `make test-scan` |

## RTL freeze

The RTL was frozen at commit aa3885f and changed once since, at commit a15db08, for review case
RV-2 (a short core reset let a cut APB write end without `pslverr`; see the design review table).
`rtl/` has not changed after a15db08. The outline is fixed from the freeze on: die 155.628 x
111.780 um, core 153.468 x 109.620 um, set in `flow/flow.mk`. A later RTL change needs a reason
from a report, a review or a failing test, named in its commit.

## Build

You need the installed tools that `tools/README.rst` lists (synthesis, layout, simulator,
equivalence), Verilator, OpenROAD, KLayout, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`,
and the sign-off command `signoff`, which judges the design. Make `build/` a link to a scratch folder
first if you want the results outside the checkout.

| command | does |
|---|---|
| `make ci` | the test command: function sign-off (design, bench, coverage, mutants), the model's check of its vectors, the library-set test, the contract check on its bad input, the flow through placement, the early sign-off run on the placed DEF, the floorplan check, the reset X check, the scan flush, equivalence of the placed netlist with the RTL, and each own check on its bad input |
| `make signoff` | every stage to GDS, the hand-off views, the bench, the project's own checks, then `signoff run signoff/dcmp.toml` in full |
| `make bench` | all bench runs on the RTL in Verilator |
| `make bench-contract` | test=stale, which breaks the read-path reset contract and must fail on the bench's contract check alone |
| `make flow` / `make layout` | through placement / through the routed GDS |
| `make handoff` | GDS, netlist, LEF, Liberty at SS, TT and FF, SPEF, SDC and pin order in `build/handoff/` |
| `make checks` | floorplan, utilisation, clock and release-compliance checks |

The test command of this repository is `make ci`. A clean clone of commit 1d151f3 ran it in about 14 minutes.

## Layout of the repository

| folder | holds |
|---|---|
| `spec/` | the specification, which includes the review table |
| `doc/` | interface, plan (floorplan and clocking), integration notes, design review |
| `model/` | the reference model, compressor and vector generator |
| `rtl/` | the RTL, one module per file |
| `tb/` | the testbench, its make include and the SRAM models |
| `tests/` | vectors and bad inputs that the project writes, scan flush and reset X benches |
| `checks/` | the project's own floorplan, utilisation, clock and release checks |
| `flow/` | constraints by mode, settings by stage, the layout and hand-off scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the sign-off configuration and the locked limits |
| `runs/` | the table of runs, the sign-off figures and the records of the runs that decided something |

## Closed and open

Closed: every check of `signoff` on run r17 (SIGNOFF PASS, no pending row), and the project's own
checks in the same run. The four cases of the second plan review are settled (review rows RV-1 to
RV-4, record `runs/r16-review-cases.rst`): RV-1 and RV-3 were already handled and have bench runs
(test=oneafter, test=loadpause), RV-2 was fixed in the RTL (test=shortreset failed before the
change and passes after it), and RV-4 is settled in the interface contract, with a bench check that
test=stale is seen to fail. Open or not done:

- The planned size of about 48,000 placed cells was not reached: the design at full size, eight
  lanes and every macro, synthesises to 16,871 cells and places 25,010. The design was neither
  padded nor cut; the planned size follows the count.
- SRAM timing, power and IR drop are estimates on typical-only views; DRC ran on a sample of 39 of
  192 windows, and ASAP7 has no LVS deck, so LVS traced metal to pins without device extraction.
- The shift mode is timed by `signoff`, and scan chains are flushed by the project's own bench; no
  ATPG patterns exist.
- An access that the APB master still presents through an APB reset is served again after it
  (review row SP-8): the integration notes ask that the master take the same reset. The block
  cannot tell a beat held by the memory controller through a core reset from a new one (RV-4):
  the core reset is the reset of the whole read path, by contract.
- test=shortreset sweeps pulses of 1 to 8.3 ns at a few phases; the argument for every width and
  phase is written in the interface sheet, not simulated.
- The worst setup path moved to the 32-bit counters (+31.3 ps, against +56.8 ps in r15), whose
  increment synthesis builds as a carry chain.
- Lanes 0 to 6 keep shifter positions they never reach (review row SP-7); no area was taken back.
