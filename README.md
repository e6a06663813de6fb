# dcmp: read-path dictionary word decompressor

dcmp expands compressed 64-byte lines on the read path of a CXL memory-expansion controller. Lines
arrive from the memory controller in one or two 256-bit beats, eight extraction lanes decode their
sixteen words against per-lane copies of a 512-word dictionary, and a return buffer releases the
lines in tag order to the link controller. Software loads the dictionary and the region table over
APB on its own clock, and a 576-bit pass-through bus crosses the block in two register stages. The
chip has two instances, one per x8 host port. The block is built on ASAP7 with the new SRAM release
(16 fakeram7_256x32 or, in the parity derivative, 16 fakeram7_256x34; 4 fakeregfile_64x64).

Release 1.6 (commit cf410a4) ships three products of one function; a chip takes one of them. Each
is sold at 1.15 GHz (core_clk 869 ps) and 1.06 GHz (943 ps) from one layout closed at 869 ps:

- release 1.3's product, unchanged: the base layout with 55 spare-cell clusters and, on it, the
  metal-only change of review row SP-8, in the first outline (155.628 x 111.780 um). Its nine files
  equal release 1.3's build (GDS with their dates zeroed), held to recorded checksums.
- release 1.5's derivative, unchanged: that product in the chip's next slot, 139.968 x 111.780 um
  (`make LAYOUT=narrow`, `flow/narrow.mk`). Its final DEF, netlist, GDS and twelve hand-off files
  equal a fresh build of release 1.5 (3231331), held to recorded checksums.
- the parity derivative: release 1.3's product with two parity bits on every dictionary word (even
  parity per 16-bit half, checked on every read that a match uses; a failing line is poisoned,
  counted and its word recorded for repair), laid out anew in the first outline as a drop-in for
  release 1.3's product: same ports, pins, LEF and register map, three registers and a STATUS bit
  added (`make LAYOUT=parity`, `flow/parity.mk`, its RTL and bench as patches in `parity/`).

The release run r66, `make signoff SIGNOFF_FLAGS=--release` on a fresh clone of the release
commit beside the locked files, gave SIGNOFF PASS for the eight configurations (`dcmp`,
`dcmp_eco`, `dcmp_narrow`, `dcmp_parity`, each also `_fast`), with both earlier releases' files
equal to their checksums and both derivatives' hold margins held to their spread, in 173.7 minutes.
r67 repeated it on a fresh clone of 372299c (the release commit with later records and check
mends), on a machine set up anew: the same verdicts and figures, in 93.7 minutes (record
`runs/r66-release.rst`). r68, the same run on a fresh clone of c98c338, which holds the locked
limits and bench as they are now (throughput goal 500), gave SIGNOFF PASS for the eight
configurations with 500 measured in each, both earlier releases' files equal to their checksums and
every recorded figure unchanged, in 70.9 minutes (record `runs/r68-throughput-goal.rst`); the
commits after c98c338 change documents and records only. "dcmp releases" says what each release
holds and how to rebuild the last.

| release 1.3's product (r45, ECO r46) | release 1.5's derivative (r59) | parity derivative (r64) |
|---|---|---|
| ![Routed layout](doc/figures/layout.png) | ![Derivative](doc/figures/narrow_layout.png) | ![Parity](doc/figures/parity_layout.png) |

Routed layouts with their clock nets (`make readme-picture`, with `LAYOUT=narrow` or `LAYOUT=parity`).

## Targets and results

The targets are those of the specification ("dcmp: read-path dictionary word decompressor",
sections Targets, Grades, Derivative in the narrow outline, Derivative with a parity-protected
dictionary, Spare cells). Figures: release 1.3's product from r45 (records `runs/r45-base.rst`,
`runs/r46-metal-eco.rst`), release 1.5's derivative from r61 (`runs/r55-narrow-869.rst`), the parity
derivative from r65, the whole sign-off of its layout r64 (`runs/r63-parity.rst`); the release run
repeated all three on the same layouts. Figures that touch the SRAMs rest on typical-only views.

| target | limit | 1.3's product, 869 / 943 ps | 1.5's derivative, 869 / 943 ps | parity derivative, 869 / 943 ps |
|---|---|---|---|---|
| core_clk setup, SS, 5% OCV, 28 ps uncertainty (signoff slack) | 0 ps | +18.3 / +92.3 ps (mc_last to mc_ready); +27.1 / +101.1 into a register | +17.8 / +91.8; +24.8 / +98.8 | +18.4 / +92.4; +34.8 / +108.8 |
| hold at SS, TT, FF, 8 ps uncertainty | 0 ps; 6 ps kept for the chip (goal) | +7.3 ps (FF) | +8.2 ps | +11.9 ps |
| hold margin of the layout (`make check-hold-margin`) | 6 ps kept and the flow-to-sign-off spread | 7 ps | 8 ps (spread 1.21 ps, worst end a class) | 12 ps (spread 5.97 ps, 20 worst ends a class) |
| apb_clk, asynchronous; modes | 10 ns; func and shift | met, crossings bounded | the same | the same |
| throughput; latency; pass-through | at least 500 lines per 1000 cycles (one line every 2 cycles); at most 9 cycles; exactly 2 | 500; 8; 2 | the same | the same |
| power, TT workload | (reported) | 140.3 / 129.4 mW | 139.0 / 128.2 mW | 142.2 / 131.3 mW |
| static IR drop at TT, VDD and VSS | at most 3% per rail | 1.73, 1.75% / 1.60, 1.62% | 1.82, 1.86% / 1.68, 1.72% | 1.72, 1.71% / 1.58, 1.58% |
| placed cells (`make census`) | 34,000 planned (parity: 35,000) | 24,919 (594 spare), 16,598 synthesised | 24,579 (563 spare), 17,041 | 25,652 (665 spare), 17,976 |
| outline | first outline; narrow slot 140.0 x 111.78 um | 155.628 x 111.780 um | 139.968 x 111.780 um | 155.628 x 111.780 um |
| spare cells | every cell within 15 um of a cluster | 55 clusters, farthest 14.5 um | 45, farthest 14.70 um | 56, farthest 14.51 um |
| files of earlier releases | equal (`make check-base-sums`, `check-narrow-sums`) | 9 of 9 (GDS dates zeroed) | 15 of 15 | - |
| SLVT share; DRC, LVS | at most 35%; no class beyond a stock block's | 0%; pass | 0%; pass | 0%; pass |
| coverage; mutants | 90% lines and branches; 85% and 70% | 98.4%, 97.6%; 30 of 30, 19 of 20 | the same | 98.6%, 97.9%; 30 of 30, 19 of 20 |
| scan (`make test-scan`) | full scan, at most 500 flops a chain | 16 chains, at most 346 flops, flushed | the same | 16 chains, at most 360, flushed |
| hand-off views (`make handoff`) | GDS, netlist, LEF, Liberty, SPEF, SDC, pin order | read back (36 items) | read back; LEF, pins as 1.4's | read back; LEF, pins as 1.3's |

## Build and test

You need the tools that `tools/README.rst` lists (gatesyn, laypnr, poppy, eqcheck), Verilator,
OpenROAD, KLayout, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and the sign-off command
`signoff`, which judges the design: only its SIGNOFF PASS is signed off. Make `build/` a link to a
scratch folder if you want the results outside the checkout.

| command | does |
|---|---|
| `make ci` | the test command: `make tools-check`, then seven side jobs; the three layouts through placement with their early sign-off runs and floorplan checks, the ECO's bench runs, function sign-off of `dcmp` and `dcmp_parity` with the lock and design checks of the other six, the model, the checksum tests and the project's own checks, each seen failing on a bad input (logs in `build/ci-logs/`) |
| `make signoff` | the three layouts to GDS, the metal ECO on the base, the hand-off views, release 1.3's and release 1.5's files against their checksums, the project's checks, then `signoff run` on the eight configurations in `signoff/` (`dcmp`, `dcmp_eco`, `dcmp_narrow`, `dcmp_parity`, each also `_fast`), each whole, and both derivatives' hold margins against their spread; it fails if any fails (`SIGNOFF_FLAGS=--release` for a release) |
| `make layout` / `make metal-eco` / `make LAYOUT=narrow layout` / `make LAYOUT=parity layout` | the base layout in `build/flow/` / the metal ECO on it in `build/metal-eco/` / the derivatives in `build/narrow/flow/`, `build/parity/flow/` |
| `make handoff` (with `LAYOUT=`) | the views of the ECO'd layout or of a derivative, read back against it |
| `make bench` / `make eco-bench` / `make parity-bench` | the bench on the RTL / the ECO's bench and RTL / the parity derivative's, at both periods |
| `make census`, `make regions`, `make hold-spread` | hold buffers by class, spare cells; cells and routing demand by region; the flow-to-sign-off hold spread by end class (each with `LAYOUT=`) |

The test command of this repository is `make ci`. Through `.ci/run` with an empty HOME it passed on
clean clones of 18b5e54 and 31ba6f7 (release 1.6 with CI and document changes) in 17.8 and 18.3
minutes beside the release run r66, of c8c83d5 in 14.5 minutes on an otherwise idle machine, of
372299c in 12.0 minutes beside r67, of dadb8f1 in 8.7 minutes on the new machine, idle, and of
dfda1a3 in 7.5 minutes beside r68.

## Closed and open

Closed in release 1.6: the eight configurations with the release bars (r66, r67; r68 with the locked
limits and testbench as they are now), the locked limits and testbench compared; the parity
derivative closed at 869 ps in the first outline and sold in both grades from one layout (r64), its
twelve bench runs carrying the parity cases (review rows R16-1 to R16-5, "Design review"), its
second hold pass only on missed ends (none padded, where 1.5's padded 592), its margin from the 20
worst ends of each class; release 1.3's product and release 1.5's derivative unchanged, byte for
byte (GDS with record dates zeroed). No locked limit misstates the specification (a comment in the
parity limits gives a wrong synthesised count, 17,041 for 17,976), and no item is pending.

"dcmp releases", sections "Limits of release 1.6" and those before it, list what is open: SRAM
figures are estimates on typical-only views; DRC samples windows and ASAP7 has no device-level LVS
deck; no ATPG patterns; the write-data register's stability around a macro write is a design rule
that no check holds (its hold is timed in full); the APB table's exact wait states were counted by a
probe of the bench runs (r69), while the bench checks at most 8; the ECO's added bench run is an
extra bench; a mutant in the counters survives; the spare cells are over the 2% planned; the worst
path of every layout is mc_last to mc_ready, through the port buffers that sign-off asks for; the
parity derivative's margin of 12 ps is set by a 6 ps spread on return-buffer write-data pins that
hold +25.3 ps at sign-off; release 1.5's derivative, kept byte for byte, is still held to one end a
class (over 20 it would ask for 10 ps against its 8, read by hand on the release run); and GDS files
equal their checksums only with record dates zeroed.