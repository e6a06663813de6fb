# dcmp: read-path dictionary word decompressor

dcmp expands compressed 64-byte lines on the read path of a CXL memory-expansion controller. Lines
arrive from the memory controller in one or two 256-bit beats, eight extraction lanes decode their
sixteen words against per-lane copies of a 512-word dictionary, and a return buffer releases the
lines in tag order to the link controller. Software loads the dictionary and the region table over
APB on its own clock, and a 576-bit pass-through bus crosses the block in two register stages. The
chip has two instances, one per x8 host port. The block is built on ASAP7 with the new SRAM release
(16 fakeram7_256x32, 4 fakeregfile_64x64) and sold in two grades of one layout: 1.15 GHz (core_clk
869 ps) and 1.06 GHz (943 ps).

Release 1.3 (commit 9dee6b8) lays the frozen RTL out again with 55 clusters of spare cells, and
makes on that base one functional change in metal only, from review row SP-8: an APB access that the
master still presents when the APB domain leaves reset is no longer served a second time. The
release is the ECO'd layout; the base and the ECO are each signed off in both grades. The release
run r47, `make signoff SIGNOFF_FLAGS=--release` on a fresh clone of the release commit beside the
locked files, gave SIGNOFF PASS for `dcmp`, `dcmp_fast`, `dcmp_eco` and `dcmp_eco_fast` (record
`runs/r47-release.rst`). "dcmp releases" says what each release holds and how to rebuild the last.

![Routed layout](doc/figures/layout.png)

Routed base layout of release 1.3 (run r45) with its clock nets (`make readme-picture`); the metal
ECO (run r46) changes ten nets in the APB corner, at the east edge near the top. The spare clusters
are drawn in [doc/figures/spares.png](doc/figures/spares.png) (`make spare-picture`, run r45).

## Targets and results

The targets are those of the specification ("dcmp: read-path dictionary word decompressor",
sections Targets, Grades and Spare cells). Figures are from the release run r47 on the ECO'd layout,
which gave the figures of the whole sign-off run r45 (records `runs/r45-base.rst`,
`runs/r46-metal-eco.rst`, `runs/r47-release.rst`). Slack, power and IR drop that touch the SRAMs
rest on the kit's typical-only SRAM views and are estimates.

| target | limit | 1.15 GHz grade (869 ps) | 1.06 GHz grade (943 ps) | measured by |
|---|---|---|---|---|
| core_clk setup, SS, 5% OCV, 28 ps uncertainty | 0 ps | +18.3 ps (mc_last to mc_ready); +27.1 ps into a register | +92.3 ps; +101.1 ps | signoff slack |
| hold at SS, TT and FF, 8 ps uncertainty | 0 ps, 6 ps kept for the chip | +7.3 ps (FF) | the same | signoff slack |
| apb_clk, asynchronous | 10 ns | met; crossings bounded at 869 ps | met; bounded at 943 ps | signoff slack, crossings |
| modes | func and shift | both met at every corner | the same | signoff slack |
| throughput, two-beat lines back to back | at least 495 lines per 1000 cycles | 500 | 500 | bench, signoff goals |
| latency, last input beat to first output beat | at most 9 cycles | 8 in every run | 8 | bench, signoff goals |
| pass-through latency | exactly 2 cycles | 2 | 2 | bench, signoff goals |
| power, TT workload | (reported) | 140.3 mW | 129.4 mW | signoff power |
| static IR drop at TT | at most 3% per rail | VDD 1.73%, VSS 1.75% | VDD 1.60%, VSS 1.62% | signoff ir |
| placed cells | 34,000 planned | 24,919 (594 spare), 16,598 synthesised | the same layout | signoff size |
| die area | at most 17,396.1 um2 | 17,396.1 um2 | the same | signoff goals |
| spare cells | every cell within 15 um of a cluster | 55 clusters, 594 cells, farthest cell 14.5 um | the same | `make census`, placement log |
| metal-only change | no cell added, removed or moved; M8, M9 and unneeded layers held | 0 cells changed; M1 to M4, V1 to V3 changed | the same | signoff frozen, goals |
| SLVT share | at most 35% of cells | 0% | the same | `make check-utilisation` |
| DRC, LVS | no class beyond a stock block's | pass | pass | signoff drc, lvs |
| coverage, mutants | 90% lines and branches; 85% and 70% | 98.4%, 97.6%; 30 of 30, 19 of 20 (one survivor in the counters) | the same; ECO: 98.4%, 97.6%; 30 of 30, 19 of 20 | signoff coverage, mutants |
| scan | full scan, chains within a domain, at most 500 flops | 16 chains, at most 346 flops, flushed | the same | `make test-scan` |
| hand-off views | GDS, netlist, LEF, Liberty, SPEF, SDC per grade, pin order | from the ECO'd layout, read back (36 items); LEF and pin order equal to 1.2's | the same views | `make handoff`, signoff rebuilt |

## Build and test

You need the tools that `tools/README.rst` lists (gatesyn, laypnr, poppy, eqcheck), Verilator,
OpenROAD, KLayout, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and the sign-off command
`signoff`, which judges the design: only its SIGNOFF PASS is signed off. Make `build/` a link to a
scratch folder if you want the results outside the checkout.

| command | does |
|---|---|
| `make ci` | the test command: function sign-off of the 1.06 GHz configuration, lock and design checks of the other three, the ECO's bench runs (its added run also failing on the unpatched RTL), the model's vectors, the flow through placement with the early sign-off run, and the project's own checks, each seen failing on a bad input |
| `make signoff` | every stage to GDS, the metal ECO on it, the hand-off views, the project's checks, then `signoff run` on `signoff/dcmp.toml`, `dcmp_fast.toml`, `dcmp_eco.toml` and `dcmp_eco_fast.toml`, each whole; it fails if any fails (`SIGNOFF_FLAGS=--release` for a release) |
| `make layout` / `make metal-eco` | the base layout to GDS in `build/flow/` / the metal ECO on it in `build/metal-eco/` |
| `make handoff` | the views of the ECO'd layout, read back against it |
| `make bench` / `make eco-bench` | the bench on the RTL / the patched bench on the patched RTL at both periods |
| `make census` | buffers and inverters by origin, hold buffers by class, spare cells |

The test command of this repository is `make ci`. Through `.ci/run` with an empty HOME it failed on a
clean clone of the release commit 9dee6b8 (its census test read a routed layout; moved to `make
signoff` in commit 0201f1c) and passed on a clean clone of 0201f1c in 27.9 minutes, beside the
release run r47 (59.8 minutes).

## Closed and open

Closed in release 1.3: the four configurations with the release bars (r47), with the locked limits
and testbench compared; review row SP-8, by the metal ECO; and the findings of the review of 1.2,
each fixed at its cause in the base or, for the header's register-path hold buffers, explained
(`runs/r45-base.rst`). No locked limit misstates the specification,
and no item is pending.

"dcmp releases", section "Limits of release 1.3", lists what is open and why: the SRAM figures are
estimates on typical-only views; DRC samples 39 of 192 windows and ASAP7 has no device-level LVS
deck; no ATPG patterns exist; the ECO's added bench run is an extra bench, which a release does not
count; a mutant in the counters survives the locked bench; the spare cells are 2.3% of the cells,
not 2%; and three hold-buffer classes grew against 1.2 with their causes found but not reduced.
