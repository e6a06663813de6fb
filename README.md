# dcmp: read-path dictionary word decompressor

dcmp expands compressed 64-byte lines on the read path of a CXL memory-expansion controller. Lines
arrive from the memory controller in one or two 256-bit beats, eight extraction lanes decode their
sixteen words against per-lane copies of a 512-word dictionary, and a return buffer releases the
lines in tag order to the link controller. Software loads the dictionary and the region table over
APB on its own clock, and a 576-bit pass-through bus crosses the block in two register stages. The
chip has two instances, one per x8 host port. The block is built on ASAP7 with the new SRAM release
(16 fakeram7_256x32, 4 fakeregfile_64x64).

Release 1.5 (commit 3231331) ships two products of one function; a chip takes one of them:

- release 1.3's product, unchanged: the base layout with 55 spare-cell clusters and, on it, the
  metal-only change of review row SP-8 (an APB access still presented when the APB domain leaves
  reset is not served again), in the first outline (155.628 x 111.780 um), sold at 1.15 GHz (core_clk
  869 ps) and 1.06 GHz (943 ps). Its files rebuild equal to release 1.3's build (GDS with their
  dates zeroed), held to checksums recorded from it.
- the derivative: that product laid out anew in the chip's next slot, 139.968 x 111.780 um (the slot
  is 140.0 um wide), closed at 869 ps and, like the first outline, sold at 1.15 GHz and 1.06 GHz from
  one layout. `make LAYOUT=narrow` builds it through the same scripts with its own settings
  (`flow/narrow.mk`: 7 threads, hold repair on the kit's hold cells first, an 8 ps hold margin) in
  `build/narrow/`.

The release run r62, `make signoff SIGNOFF_FLAGS=--release` on a fresh clone of the release commit
beside the locked files, gave SIGNOFF PASS for `dcmp`, `dcmp_fast`, `dcmp_eco`, `dcmp_eco_fast`,
`dcmp_narrow` and `dcmp_narrow_fast`, with release 1.3's files equal to their checksums and the
derivative's hold margin held to its spread (record `runs/r62-release.rst`). "dcmp releases" says
what each release holds and how to rebuild the last.

| release 1.3's product (base r45, ECO r46) | the derivative (r59) |
|---|---|
| ![Routed layout](doc/figures/layout.png) | ![Derivative](doc/figures/narrow_layout.png) |

Routed layouts with their clock nets (`make readme-picture`, `make LAYOUT=narrow readme-picture`).
The spare clusters are drawn in [doc/figures/spares.png](doc/figures/spares.png) (r45) and
[doc/figures/narrow_spares.png](doc/figures/narrow_spares.png) (r59).

## Targets and results

The targets are those of the specification ("dcmp: read-path dictionary word decompressor",
sections Targets, Grades, Derivative in the narrow outline and Spare cells). Figures of release 1.3's
product are from its release run r47, equal to the whole sign-off run r45 and repeated by r62
(records `runs/r45-base.rst`, `runs/r46-metal-eco.rst`, `runs/r47-release.rst`); the derivative's
from the whole sign-off run r61 of its layout r59 (record `runs/r55-narrow-869.rst`), which the
release run r62 repeated on the same layouts. Slack, power
and IR drop that touch the SRAMs rest on the kit's typical-only SRAM views and are estimates.

| target | limit | release 1.3's product, 869 / 943 ps | derivative, 869 / 943 ps | measured by |
|---|---|---|---|---|
| core_clk setup, SS, 5% OCV, 28 ps uncertainty | 0 ps | +18.3 / +92.3 ps (mc_last to mc_ready); +27.1 / +101.1 ps into a register | +17.8 / +91.8 ps (mc_last to mc_ready); +24.8 / +98.8 ps into a register | signoff slack |
| hold at SS, TT and FF, 8 ps uncertainty | 0 ps, and at least 6 ps kept for the chip | +7.3 ps (FF) | +8.2 ps (FF) | signoff slack, goals |
| hold margin of the layout | 6 ps kept and the flow-to-sign-off spread | 7 ps | 8 ps (spread 1.21 ps) | `make check-hold-margin` |
| apb_clk, asynchronous; modes | 10 ns; func and shift | met, crossings bounded, both modes at every corner | the same | signoff slack, crossings |
| throughput; latency; pass-through | at least 495 lines per 1000 cycles; at most 9 cycles; exactly 2 | 500; 8 in every run; 2 | the same | bench, signoff goals |
| power, TT workload | (reported) | 140.3 / 129.4 mW | 139.0 / 128.2 mW | signoff power |
| static IR drop at TT, VDD and VSS | at most 3% per rail | 1.73 and 1.75% / 1.60 and 1.62% | 1.82 and 1.86% / 1.68 and 1.72% | signoff ir |
| placed cells | 34,000 planned | 24,919 (594 spare), 16,598 synthesised | 24,579 (563 spare), 17,041 synthesised | signoff size, `make census` |
| outline | 1.3: at most 17,396.1 um2; derivative: width at most 140.0 um, height 111.78 um | 155.628 x 111.780 um | 139.968 x 111.780 um | signoff goals, `make check-floorplan` |
| spare cells | every cell within 15 um of a cluster | 55 clusters, 594 cells, farthest cell 14.5 um | 45 clusters, 563 cells, farthest 14.70 um | `make census`, placement log |
| metal-only change | no cell added, removed or moved; M8, M9 and unneeded layers held | 0 cells changed; M1 to M4, V1 to V3 changed | in the RTL | signoff frozen, goals |
| release 1.3's files | equal to those of release 1.3 | 9 of 9 equal (GDS with its dates zeroed) | - | `make check-base-sums` |
| SLVT share | at most 35% of cells | 0% | 0% | `make check-utilisation` |
| DRC, LVS | no class beyond a stock block's | pass | pass | signoff drc, lvs |
| coverage, mutants | 90% lines and branches; 85% and 70% | 98.4%, 97.6%; 30 of 30, 19 of 20 (one survivor in the counters) | the same (the patched bench) | signoff coverage, mutants |
| scan | full scan, chains within a domain, at most 500 flops | 16 chains, at most 346 flops, flushed | the same | `make test-scan` |
| hand-off views | GDS, netlist, LEF, Liberty, SPEF, SDC, pin order | from the ECO'd layout, read back (36 items); LEF and pin order equal to 1.2's | its own, both grades, read back (36 items); LEF and pin order equal to 1.4's | `make handoff`, signoff rebuilt |

## Build and test

You need the tools that `tools/README.rst` lists (gatesyn, laypnr, poppy, eqcheck), Verilator,
OpenROAD, KLayout, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and the sign-off command
`signoff`, which judges the design: only its SIGNOFF PASS is signed off. Make `build/` a link to a
scratch folder if you want the results outside the checkout.

| command | does |
|---|---|
| `make ci` | the test command: six side jobs; both layouts through placement side by side with their early sign-off runs and floorplan checks, the ECO's bench runs, then function sign-off of the 1.06 GHz configuration with the lock and design checks of the other five, the model's vectors, and the project's own checks, each seen failing on a bad input (logs in `build/ci-logs/`) |
| `make signoff` | both layouts to GDS, the metal ECO on the base, the hand-off views of both products, release 1.3's files against their checksums, the project's checks, then `signoff run` on `signoff/dcmp.toml`, `dcmp_fast.toml`, `dcmp_eco.toml`, `dcmp_eco_fast.toml`, `dcmp_narrow.toml` and `dcmp_narrow_fast.toml`, each whole, and the derivative's hold margin against its spread; it fails if any fails (`SIGNOFF_FLAGS=--release` for a release) |
| `make layout` / `make metal-eco` / `make LAYOUT=narrow layout` | the base layout in `build/flow/` / the metal ECO on it in `build/metal-eco/` / the derivative in `build/narrow/flow/` |
| `make handoff` / `make LAYOUT=narrow handoff` | the views of the ECO'd layout / of the derivative, read back against it |
| `make bench` / `make eco-bench` | the bench on the RTL / the patched bench on the patched RTL at both periods |
| `make census`, `make regions` | buffers and inverters by origin, hold buffers by class, spare cells; cells and routing demand by region (each with `LAYOUT=narrow` for the derivative) |

The test command of this repository is `make ci`: six side jobs, both layouts' synthesis and
placement side by side beside the Verilator bench builds, which took most of the old recipe's time.
Through `.ci/run` with an empty HOME it passed on a clean clone of the release commit 3231331 in 7.9
minutes, beside the release run r62 (94.6 minutes); release 1.4's recipe took 31.4.

## Closed and open

Closed in release 1.5: the six configurations with the release bars (r62), with the locked limits
and testbench compared; the derivative closed at 869 ps on release 1.4's floorplan and sold in both
grades from one layout (r59), its hold repair on the kit's hold cells (263 fewer hold buffers and a
quarter less of their area at one margin, r57 against r56), its margin set from the spread;
6 ps of hold kept for the chip as a goal of every configuration; release 1.3's product unchanged;
CI at about 8 minutes; the review rows R15-1 to R15-4 ("Design review"). No locked limit misstates
the specification, and no item is pending.

"dcmp releases", sections "Limits of release 1.5" and those before it, list what is open: SRAM
figures are estimates on typical-only views; DRC samples windows and ASAP7 has no device-level LVS
deck; no ATPG patterns; the ECO's added bench run is an extra bench, which a release does not count;
a mutant in the counters survives the locked bench; the spare cells are over the 2% planned; the
derivative's worst path, mc_last to mc_ready (+17.8 ps at 869 ps), keeps the two port buffers that
sign-off asks for; the hold cells cost setup on the paths they pad (far from the worst); the second
hold pass pads in hand (592 buffers), where it should pad only missed ends; the spread rule reads
one path a class; and release 1.3's GDS files equal their checksums only with record dates zeroed.
