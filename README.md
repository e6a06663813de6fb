# dcmp: read-path dictionary word decompressor

dcmp expands compressed 64-byte lines on the read path of a CXL memory-expansion controller. Lines
arrive from the memory controller in one or two 256-bit beats, eight extraction lanes decode their
sixteen words against per-lane copies of a 512-word dictionary, and a return buffer releases the
lines in tag order to the link controller. Software loads the dictionary and the region table over
APB on its own clock, and a 576-bit pass-through bus crosses the block in two register stages. The
chip has two instances, one per x8 host port. The block is built on ASAP7 with the new SRAM release
(16 fakeram7_256x32, 4 fakeregfile_64x64).

Release 1.4 (commit 7770ca8) ships two products of the same function, and a chip takes one of them:

- release 1.3's product, unchanged: the base layout with 55 spare-cell clusters and, on it, the
  metal-only change of review row SP-8 (an APB access still presented when the APB domain leaves
  reset is not served again), in the first outline (155.628 x 111.780 um), sold at 1.15 GHz (core_clk
  869 ps) and 1.06 GHz (943 ps). Its files rebuild equal to release 1.3's build (GDS with their
  dates zeroed), held to checksums recorded from it.
- the derivative: that product laid out anew in the chip's next slot, 139.968 x 111.780 um (the slot
  is 140.0 um wide), at 1.06 GHz. `make LAYOUT=narrow` builds it through the same scripts with its own
  settings (`flow/narrow.mk`) in `build/narrow/`.

The release run r54, `make signoff SIGNOFF_FLAGS=--release` on a fresh clone of the release commit
beside the locked files, gave SIGNOFF PASS for `dcmp`, `dcmp_fast`, `dcmp_eco`, `dcmp_eco_fast` and
`dcmp_narrow`, with release 1.3's files equal to their checksums (record `runs/r54-release.rst`; the
run before it, r53, stopped at the project's checks, which read the derivative before `make signoff`
had built it). "dcmp releases" says what each release holds and how to rebuild the last.

| release 1.3's product (base r45, ECO r46) | the derivative (r51) |
|---|---|
| ![Routed layout](doc/figures/layout.png) | ![Derivative](doc/figures/narrow_layout.png) |

Routed layouts with their clock nets (`make readme-picture`, `make LAYOUT=narrow readme-picture`).
The spare clusters are drawn in [doc/figures/spares.png](doc/figures/spares.png) (r45) and
[doc/figures/narrow_spares.png](doc/figures/narrow_spares.png) (r51).

## Targets and results

The targets are those of the specification ("dcmp: read-path dictionary word decompressor",
sections Targets, Grades, Derivative in the narrow outline and Spare cells). Figures of release 1.3's
product are from its release run r47, equal to the whole sign-off run r45 (records
`runs/r45-base.rst`, `runs/r46-metal-eco.rst`, `runs/r47-release.rst`); the derivative's from the
whole sign-off run r52 of its layout r51 (record `runs/r48-narrow.rst`), which the release run r54
repeated on the same layouts. Slack, power and IR drop that touch the SRAMs rest on the kit's
typical-only SRAM views and are estimates.

| target | limit | 1.3 at 1.15 GHz (869 ps) | 1.3 at 1.06 GHz (943 ps) | derivative, 1.06 GHz (943 ps) | measured by |
|---|---|---|---|---|---|
| core_clk setup, SS, 5% OCV, 28 ps uncertainty | 0 ps | +18.3 ps (mc_last to mc_ready); +27.1 ps into a register | +92.3 ps; +101.1 ps | +65.3 ps (mc_data into the partial sums) | signoff slack |
| hold at SS, TT and FF, 8 ps uncertainty | 0 ps, 6 ps kept for the chip | +7.3 ps (FF) | the same | +7.6 ps (FF) | signoff slack |
| setup at 869 ps | a figure for the derivative | - | - | -8.7 ps (7 endpoints), not a grade | `make narrow-869` |
| apb_clk, asynchronous | 10 ns | met; crossings bounded at 869 ps | met; bounded at 943 ps | met; bounded at 943 ps | signoff slack, crossings |
| modes | func and shift | both met at every corner | the same | the same | signoff slack |
| throughput, two-beat lines back to back | at least 495 lines per 1000 cycles | 500 | 500 | 500 | bench, signoff goals |
| latency, last input beat to first output beat | at most 9 cycles | 8 in every run | 8 | 8 | bench, signoff goals |
| pass-through latency | exactly 2 cycles | 2 | 2 | 2 | bench, signoff goals |
| power, TT workload | (reported) | 140.3 mW | 129.4 mW | 128.5 mW | signoff power |
| static IR drop at TT | at most 3% per rail | VDD 1.73%, VSS 1.75% | VDD 1.60%, VSS 1.62% | VDD 1.68%, VSS 1.72% | signoff ir |
| placed cells | 34,000 planned | 24,919 (594 spare), 16,598 synthesised | the same layout | 24,488 (556 spare), 16,761 synthesised | signoff size, `make census` |
| outline | 1.3: at most 17,396.1 um2; derivative: width at most 140.0 um, height 111.78 um | 155.628 x 111.780 um | the same | 139.968 x 111.780 um | signoff goals, `make check-floorplan` |
| spare cells | every cell within 15 um of a cluster | 55 clusters, 594 cells, farthest cell 14.5 um | the same | 45 clusters, 556 cells, farthest 14.45 um | `make census`, placement log |
| metal-only change | no cell added, removed or moved; M8, M9 and unneeded layers held | 0 cells changed; M1 to M4, V1 to V3 changed | the same | in the RTL | signoff frozen, goals |
| release 1.3's files | equal to those of release 1.3 | 9 of 9 equal (GDS with its dates zeroed) | the same | - | `make check-base-sums` |
| SLVT share | at most 35% of cells | 0% | the same | 0% | `make check-utilisation` |
| DRC, LVS | no class beyond a stock block's | pass | pass | pass | signoff drc, lvs |
| coverage, mutants | 90% lines and branches; 85% and 70% | 98.4%, 97.6%; 30 of 30, 19 of 20 (one survivor in the counters) | the same | 98.4%, 97.6%; 30 of 30, 19 of 20 (the patched bench) | signoff coverage, mutants |
| scan | full scan, chains within a domain, at most 500 flops | 16 chains, at most 346 flops, flushed | the same | 16 chains, at most 346 flops, flushed | `make test-scan` |
| hand-off views | GDS, netlist, LEF, Liberty, SPEF, SDC, pin order | from the ECO'd layout, read back (36 items); LEF and pin order equal to 1.2's | the same views | its own, read back (34 items); same pin order on every edge | `make handoff`, signoff rebuilt |

## Build and test

You need the tools that `tools/README.rst` lists (gatesyn, laypnr, poppy, eqcheck), Verilator,
OpenROAD, KLayout, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and the sign-off command
`signoff`, which judges the design: only its SIGNOFF PASS is signed off. Make `build/` a link to a
scratch folder if you want the results outside the checkout.

| command | does |
|---|---|
| `make ci` | the test command: function sign-off of the 1.06 GHz configuration, lock and design checks of the other four, the ECO's bench runs, the model's vectors, both layouts through placement with their early sign-off runs, and the project's own checks, each seen failing on a bad input |
| `make signoff` | both layouts to GDS, the metal ECO on the base, the hand-off views of both products, release 1.3's files against their checksums, the project's checks, then `signoff run` on `signoff/dcmp.toml`, `dcmp_fast.toml`, `dcmp_eco.toml`, `dcmp_eco_fast.toml` and `dcmp_narrow.toml`, each whole; it fails if any fails (`SIGNOFF_FLAGS=--release` for a release) |
| `make layout` / `make metal-eco` / `make LAYOUT=narrow layout` | the base layout in `build/flow/` / the metal ECO on it in `build/metal-eco/` / the derivative in `build/narrow/flow/` |
| `make handoff` / `make LAYOUT=narrow handoff` | the views of the ECO'd layout / of the derivative, read back against it |
| `make bench` / `make eco-bench` | the bench on the RTL / the patched bench on the patched RTL at both periods |
| `make census`, `make regions` | buffers and inverters by origin, hold buffers by class, spare cells; cells and routing demand by region (each with `LAYOUT=narrow` for the derivative) |

The test command of this repository is `make ci`. Through `.ci/run` with an empty HOME it passed on
a clean clone of the release commit 7770ca8 in 26.4 minutes, beside the release run r54 (72.4
minutes); on a clean clone of 8053bbe, the first commit whose `make ci` placed the derivative, in
23.1 minutes; and on a clean clone of 45d0cc9, whose later commits change documents alone, in 29.9
minutes.

## Closed and open

Closed in release 1.4: the five configurations with the release bars (r54), with the locked limits
and testbench compared; the derivative in the chip's slot at 1.06 GHz, sized from release 1.3's
layout region by region and taken from four routed floorplan trials (r51); release 1.3's product
unchanged, its files equal to their recorded checksums; the review rows R14-1 to R14-5, each with
its test or run ("Design review"). No locked limit misstates the specification, and no item is
pending.

"dcmp releases", sections "Limits of release 1.4" and "Limits of release 1.3", list what is open and
why: the SRAM figures are estimates on typical-only views; DRC samples windows of the die and ASAP7
has no device-level LVS deck; no ATPG patterns exist; the ECO's added bench run is an extra bench,
which a release does not count; a mutant in the counters survives the locked bench; the spare cells
are more than the 2% planned; the derivative misses 869 ps (-8.7 ps), which it is not sold at; on
the derivative's worst pass-through hold path the flow's wires read 1.68 ps more slack than
sign-off's, over the 1 ps part of the hold margin (sign-off's hold, +7.6 ps, still keeps the 6 ps
for the chip); and the GDS files of release 1.3 equal their checksums only with the dates of their
records zeroed, since a GDS carries the time it was written.
