Design review
=============

The plan was reviewed twice, by reading, against the targets. DR-1 to DR-11 are the findings of the
review of the plan before any design work, and each was fixed in the plan before the RTL was
written. RV-1 to RV-4 are the cases of the second review of the plan. SP-1 to SP-9 were found while
the specification, its model and the interface sheet were written, and PD-1 to PD-7 while the block
was laid out. R12-1 to R12-5 are the findings of the review of the plan for release 1.2, the
1.15 GHz grade, each fixed in the plan and the locked limits before the work began. R13-1 to R13-4
are the findings of the review of the plan for release 1.3 (spare cells in the base layout, and a
metal-only ECO on it for row SP-8), each fixed in the plan before the work began. R14-1 to R14-5
are the findings of the review of the plan for release 1.4 (the derivative in the chip's narrower
slot), each fixed in the plan and the locked limits before the work began. R15-1 to R15-4 are the
findings of the review of the plan for release 1.5 (the derivative laid out again at 869 ps and sold
in both grades, its hold repair on the kit's hold cells, CI brought back toward 20 minutes), each
fixed in the plan before the work began. R16-1 to R16-5 are the findings of the review of the plan
for release 1.6 (a derivative of release 1.3's product with two parity bits on every dictionary word,
on fakeram7_256x34, laid out anew in the first outline and sold in both grades), each fixed in the
plan before the work began. Each row gives
the failing case, its severity, the fix, and the test or run that shows the fix with its result.
Bench runs are named by their plusargs (``test=NAME``); every one of them passed in the function
sign-off run of the commit that this table belongs to, except test=apbheld, which the ECO's bench
patch adds: ``make eco-bench`` runs it with the locked runs on the patched RTL. The derivative with a
parity-protected dictionary keeps the twelve runs' names. Its parity cases run inside them, after
their locked checks, on its own RTL (``make parity-bench``, and the function sign-off of
``signoff/dcmp_parity.toml`` and ``signoff/dcmp_parity_fast.toml``), and rows R16-1 to R16-5 name
those runs.

=====  ====  ======================================================  =========================================
ID     Sev.  Failing case; fix                                       Shown by; state
=====  ====  ======================================================  =========================================
DR-1   high  two-beat lines back to back ran at 2 lines per 5        closed: test=workload gives 500 lines per
             cycles; the line leaves the fill buffer at E1           1000 cycles (goal 500); test=raw asserts 500
DR-2   high  a code at bit 494 was past the shifters; shifters       closed: test=edge line 0; the model's
             cover 0 to 494, bits above 511 read 0                   enumeration gives 494 as the largest start
DR-3   high  bank = dregion[2] let region 4 overwrite region 0;      closed: test=reload reads every (dregion,
             bank = idx[5], row = {dregion, idx[4:0]}                idx) of both banks through full matches
DR-4   high  the kit's SRAM model ORs writes; own models with        closed: test=reload reloads every region
             writes that replace the word                            during traffic and checks later lines
DR-5   med.  one-beat lines queued to 9 cycles; a line end is        closed: test=onebeat and test=random,
             refused in the cycle after another, so none queues      latency 8 cycles in every run (bound 9)
DR-6   high  a line ahead of the window was dropped and release      closed: test=window, every tag of the
             hung; 32-tag issuer rule, breach counted and sticky     window out of order, wrap past 255, breach
                                                                     and duplicate read back over APB
DR-7   high  a reset of one domain hung the handshake; resets        closed: test=reset, each reset alone in
             cross domains, ready flops reset low, pslverr           mid-traffic and mid-access; the four-state
                                                                     reset check (make test-xprop)
DR-8   med.  the lane rule picked 10 or 6 lanes; LANES fixed at 8    closed: the first synthesis counts 16,690
                                                                     cells against 48,000 planned; the planned
                                                                     size follows the count (run r01, r05)
DR-9   high  extract to macro pins left 10 ps; registers beside      closed: placed worst path per stage, run
             the macros, merge after the read                        r09 (+83.7 ps extractor to lane at ideal
                                                                     clocks); routed sign-off setup slack
                                                                     +56.8 ps (run r15)
DR-10  med.  outline lower than the macro stack; the centre band     closed with a change: the 24 um centre
             is sized from the extractor and header area             band did not fit 109.6 um; 18.5 um from
                                                                     1,090 um2 at 70% (run r05, make
                                                                     check-floorplan)
DR-11  med.  return-buffer pins faced blocked macros; two columns    closed: global route without overflow,
             facing across a channel                                 router markers 0 (runs r10 to r14)
RV-1   high  a one-beat line offered in the cycle after a line end   already handled: the ``mc_last`` term of
             would reach the extract register while the earlier      ``mc_ready`` refuses it for one edge
             line's pass B is due, since a registered ready cannot   (DR-5). test=oneafter: 400 pairs of each
             refuse it                                               kind accepted exactly 2 edges apart,
                                                                     latency 8; it also passed on the design
                                                                     before the RV-2 change (run r16)
RV-2   high  a core reset pulse that no apb_clk edge samples lets    fixed: the core reset is held 64 core
             the APB side end a cut write without ``pslverr``,       cycles and each domain takes the other's
             although the core never applied it                      reset from these flops
                                                                     (``dcmp_reset_hold``). test=shortreset:
                                                                     16 core pulses of 1 to 8.3 ns cut a
                                                                     DICT_DATA write; the design before the
                                                                     change ended 13 of them without
                                                                     ``pslverr``, 12 of those with the word
                                                                     unwritten; now each ends with ``pslverr``
                                                                     and the rewritten word reads back (run
                                                                     r16)
RV-3   high  a load pause lets the next line's first beat overwrite  already handled: the pause refuses line
             a line that waits in the fill buffer                    ends only, so the waiting line's beat 1
                                                                     is refused and no later beat enters.
                                                                     test=loadpause: 39 loads during 3,000
                                                                     back-to-back lines, 38 pauses with a beat
                                                                     0 held, every line right, latency 8
RV-4   med.  after a core reset alone, a beat held by the memory     fixed in the contract: the core reset is
             controller is taken as a new one-beat line, and a       the read path's reset, and the memory and
             stale line can be released for a reissued tag           link controllers drop partial lines and
                                                                     outstanding reads and restart at tag 0.
                                                                     test=reset ends with a reset that keeps
                                                                     the contract, and passes; test=stale
                                                                     breaks it and fails on the bench's
                                                                     contract check (make bench-contract); the
                                                                     model's ``assemble`` gives the same one-
                                                                     beat line
SP-1   med.  ``mc_last`` to ``mc_ready`` has 155 ps and loops if     closed: the path meets at SS after routing
             the memory controller derives one from the other;       (sign-off slack, run r15); the rule is in
             rule in the interface sheet                             the integration notes
SP-2   med.  a second beat without ``mc_last`` escapes the           closed: test=edge sends such a beat during
             ``mc_last`` term during a load; ``ready_q`` applies     a load
             the line-end rule while a beat 0 is held
SP-3   low   DR-5 exempts lines that meet a load pause, but a        closed: test=reload and test=edge assert
             load only delays acceptance; assert across loads        the bound across loads
SP-4   med.  a reset pulse shorter than an apb_clk cycle reaches     closed by the RV-2 change: no pulse
             one domain only and replays the last APB access         reaches one domain alone. test=shortreset:
                                                                     12 APB pulses at rest after a DICT_DATA
                                                                     write; the design before the change
                                                                     served the write again after 6 of them,
                                                                     now after none (run r16)
SP-5   med.  the kit leaves ``rd_out`` undefined after an edge       closed: the lane masks each bank with the
             without a read                                          read it issued; the own model holds
SP-6   low   the disabled-region error did not say whether raw       closed: test=edge (malformed set, region 6
             lines count; they are poisoned too                      disabled)
SP-7   low   lanes 0 to 6 never reach the upper shifter              closed with a change: one shifter module,
             positions (lane j needs up to 32j + 288); each lane's   with lane j's last offset 144 + 16j (247
             shifter stops at its last offset, asserted on every     in lane 7); ``make test-range`` fails on
             pass                                                    lane 7 cut to 246; extractor kept apart
                                                                     in synthesis 545.9 to 485.2 um2, block
                                                                     16,775 to 16,397 cells (``make synth``)
SP-8   low   an APB access still presented through an APB reset is   closed by the metal ECO (run r46):
             served again after it; a flop without reset records a   test=apbheld passes under make eco-bench
             setup phase seen, and an access first seen in its       with the twelve locked runs at 943 and
             access phase without it is refused with pslverr and no  869 ps, and fails on the unpatched RTL
             effect (release 1.3, metal ECO from the spare cluster   under make eco-bench-base; it is the
             spare_0)                                                extra bench of signoff/dcmp_eco.toml and
                                                                     dcmp_eco_fast.toml; the ECO netlist is
                                                                     checked against the patched RTL by their
                                                                     equiv and rtl checks
SP-9   low   a region write applies at once, not at the next         closed: the lookup is made once per line
             line boundary as planned                                at E1, so the outcome is the same
PD-1   high  a variable part-select on the left side of the          closed: each table entry has its own
             region-table write read differently in the sign-off     write enable; mutants run with no mutant
             tool's parser, and test=reload failed there             on passes, 30 of 30 and 20 of 20 caught
PD-2   med.  SRAM clock pins on the pass-through leaf nets broke     closed: one clock buffer per SRAM beside
             clock-pin slew and port skew (run r11)                  its pins (run r12)
PD-3   med.  no M8 or M9 strap over the east 15 um of the core:      closed: run r14, 1.60% and 1.61% (r15)
             static drop 3.08% on VSS at the return buffer (r13)
PD-4   low   the 32-bit event counters, built for area as a 20-gate  closed: dcmp_counter, low byte alone and
             carry chain, were the worst setup paths (+31.3 ps,      upper 24 bits from a register; +107.1 ps
             r17) ahead of every data path                           (r20), header leads at +42.2 ps
PD-5   low   sign-off met hold at FF by 5.6 ps on pass-through       closed: the flow reads its constraints
             inputs, the flow 11.3 ps at worst (r18): the flow's     after the wires, leaves macros out and
             port budgets counted from a register picked on          bounds the pick per corner; with one
             unloaded wires, among SRAM clock pins, in a tie of      register the wires differ by 0.45 ps (r23)
             about a thousand registers                              to 3.1 ps (r26); margin 16 to 7 ps
PD-6   med.  half the 25,196 placed cells were buffers, 4,827 of     closed in part: 3,219 hold buffers (r26);
             them hold buffers (census of r19); SRAM clock pins      SRAM classes 1,020 to 560, scan 1,272 to
             arrived 9 ps after the registers' mean                  312; the pass-through inputs keep theirs
                                                                     (``runs/r22-hold-and-buffers.rst``)
PD-7   med.  static drop peaked at 1.95% on VSS at a clock leaf      closed: the grid adds short M5 straps
             buffer 3.9 um along its rails from the nearest via      where a rail runs past its last strap by
             stack, at a row piece beside a macro grid's halo        over half a pitch; M8 and M9 unchanged
R12-1  high  port budgets scaled with the period would have been     closed: both grades keep 380, 425, 470 ps
             kinder than the neighbours' delays in ps; mc_last to    and 4.0 ns (one SDC source); mc_last to
             mc_ready then has 869 - 760 - 28 = 81 ps                mc_ready has its own line in r29 (-19.3
                                                                     ps on 1.1) and in r32's record
R12-2  med.  one design file cannot run the power workload at        closed: signoff/dcmp_fast.toml takes
             both periods                                            design_fast.json (869 ps); the power
                                                                     check's period item passes in both
                                                                     grades (r32)
R12-3  med.  any SLVT cell adds the SLVT implants to the LEF         closed: decided before layout to close
             abstract                                                without SLVT (0 cells, barred in the
                                                                     flow); the LEF and pin order equal 1.1's
R12-4  high  fixing one path per stage would leave the rest of the   closed: r29 groups all 55 checks below 0
             checks that fail at 869 ps                              at 869 ps (the same 55 below +74 at 943
                                                                     ps, both modes, clock gates included)
                                                                     into five causes; each fix names its group
R12-5  low   870 ps is 1.149 GHz                                     closed: 869 ps in the limits and the
                                                                     constraints
R13-1  high  refusing every access first seen in its access phase    closed: test=reset passes on the patched
             refuses test=reset's first read after the APB reset,    RTL (make eco-bench, 943 and 869 ps), and
             whose setup phase falls in the slave's reset; one flop  so does test=apbheld
             without reset records a seen setup phase, and only an
             access-phase start without it is refused
R13-2  high  a [frozen].layers list of the layers that the ECO       closed: [frozen].layers of the ECO
             changes fails the frozen check on every rewired net;    configurations lists V4, M5 to M9 and V5
             it lists the layers that must not change                to V9; the per-layer comparison
                                                                     (eco/compare_layers.py, make metal-eco's
                                                                     layers.txt) counts those that changed: M1
                                                                     to M4, V1 to V3
R13-3  high  an incremental reroute moves neighbours and clock       closed: the 10 changed nets are routed on
             trunks, a timing change that a metal-only ECO cannot    M2 to M4 with every other net held as
             repair at 869 ps; only the changed nets are routed,     special wiring; compare_layers shows no
             with every other net's wiring held                      other net's wiring changed; [frozen]
                                                                     keeps clock_tree and base_layers in the
                                                                     ECO configurations
R13-4  high  the router's output lacks the routed hold repair and    closed: [frozen].start is the DEF that
             the fill, and the name eco is the routed repair         signoff/dcmp.toml judges (after the
             stage's; the ECO starts from the layout that            routed repair and the fill); make
             signoff/dcmp.toml judges, with its own target and       metal-eco is its own target with
             settings                                                METAL_ECO_* settings; the routed repair
                                                                     stage keeps the name eco
R14-1  high  a die-area goal does not keep the block in its slot: a  closed: the derivative's limits hold
             core of 2,553 sites (die 140.022 um) or a die of 139 x  die_width_um at most 140.0 and
             112.6 um passes it; width at most 140.0 um and height   die_height_um 111.78 (goals pass in r52,
             111.78 um, a core of 2,552 sites                        and in r61 in both grades); the floorplan
                                                                     check's die size and slot items fail on a
                                                                     2,553-site derivative (make
                                                                     test-checks-narrow, floorplan-die)
R14-2  med.  the floorplan check held every layout to 54%, 1.4:1     closed: checks/floorplan.tcl takes the
             and one channel width; each outline's own targets       targets of OUTLINE (base 54%, 1.4:1; the
             (the derivative's 60% and 1.257:1 fixed with its        derivative 60%, 1.257:1, die in its slot)
             outline) and each lane column's channel                 and each column's width; passes on both
                                                                     layouts, fails on a narrowed channel and
                                                                     a moved pin (floorplan-channel,
                                                                     floorplan-pin)
R14-3  high  generalising the scripts could lay release 1.3 out      closed: make check-base-sums compares 9
             again; the base's files rebuild byte for byte,          files with checks/release-1.3.sums (GDS
             compared by checksum, the derivative reads its own      with their dates zeroed) in make signoff:
             settings in its own folder, CI places it too            PASS in r52, on the release run's fresh
                                                                     clone and in r61; make test-base-sums
                                                                     fails on a changed byte, a moved shape
                                                                     and a missing file; make ci places the
                                                                     derivative with its early run
R14-4  high  the fallback had no passing run, and hold was judged    closed, not needed: the derivative closed
             before the clock tree; the release run takes --release  (r51, sign-off at SS +65.3 ps, hold at FF
             on 1.3's four configurations with the derivative open,  +7.6 ps, both on the routed layout); make
             and an attempt counts once routed and signed off        signoff gave the derivative its own flags
                                                                     for that case. Release 1.5 closed it at
                                                                     869 ps too (r59, +17.8 ps at SS, +8.2 ps
                                                                     at FF in r61); NARROW_FAST_SIGNOFF_FLAGS
                                                                     gives its 1.15 GHz run its own flags, for
                                                                     a layout sold at 1.06 GHz alone
R14-5  med.  the plan sized the channels by a path with room to      closed: regions.tcl measured 1.3 by
             spare; width first from the gap and the bands, each     region (r45); width from the gap (2.75
             channel from its measured cells and mouth demand, each  um) and bands (4.48 um), channels by
             trial judged at global route and after the tree         their mouths; four routed trials r48 to
                                                                     r51 judged on mouths, lane command and
                                                                     read paths after the tree, and sign-off
                                                                     ("dcmp plan", section "Narrow outline").
                                                                     Release 1.5 keeps r51's floorplan: lane
                                                                     1's mouth 84.7% on r59
R15-1  high  hold does not depend on the period, so a layout with    closed: the goal stands in the six
             less than the 6 ps of hold kept for the chip (r39 of    configurations; r61 passes it at +8.2 ps
             the first outline read +4.6 ps) passed the slack check  in dcmp_narrow and dcmp_narrow_fast and
             of both grades, which asks only for 0, and the          at +7.3 ps in the four of release 1.3;
             fallback could ship it; every configuration takes a     make check-hold-margin holds the layout's
             goal of hold_slack_ns at least 0.006, and a layout      margin to the 6 ps plus the spread (PASS
             that keeps less ships in neither grade                  on r59 at 8 ps in r61; FAIL at 7 ps on
                                                                     r57, and on r59 in make
                                                                     test-check-hold-margin)
R15-2  high  with the hold cells admitted, a repair pass takes one   closed: flow/scripts/hold_repair.tcl runs
             cell for every pad and pads an end only where setup at  two passes in the tree and global-route
             SS has room for its delay (HB4xp67 about 95 ps at SS,   stages; on r59 the tree's first pass
             BUFx2 about 30 ps), so the mc_data trunks and fill      added 1,163 cells net in all four HB
             registers, the tightest setup, would reach sign-off     sizes and the list's none, at global
             unpadded; each hold repair with the hold cells is       route 1,104 and 592; the list's pass
             followed by one with the list, and each pass prints     found no missing end, and its 592 are
             what it added                                           in-hand pads (RSZ-9495; open, its
                                                                     -hold_missed_only is not in 1.5);
                                                                     sign-off on r59 in r61: hold
                                                                     +8.2 ps, setup +24.8 ps on ``mc_`` into
                                                                     the partial sums
                                                                     (runs/r55-narrow-869.rst)
R15-3  high  a thread count of 7 for the side-by-side CI, set where  closed: tools/tools.mk keeps 8,
             the base reads it, rebuilds release 1.3's files         flow/narrow.mk sets 7 for make ci and
             differently, and one set on CI's command line alone     make signoff alike; every stage key holds
             makes CI judge a layout that make signoff never         the thread counts; in make signoff
             builds; the base keeps 8 threads, and only the          release 1.3's nine files equal
             derivative's count changes, in its own settings         checks/release-1.3.sums (CHECK base-sums
                                                                     PASS in r61, whose base stages from the
                                                                     clock tree on ran again)
R15-4  high  release 1.4's hold spread (1.68 ps) came from the       closed: make hold-spread and make
             worst pass-through hold path (sign-off +12.6 ps), not   check-hold-margin, in make signoff: r51's
             from the SRAM address pin that set hold (+7.6 ps); the  SRAM pin read 2.36 ps (its 7 ps margin 2
             spread is taken on sign-off's worst hold path of each   ps short), r57 1.03 ps, r59 1.21 ps, so 8
             end class (SRAM pins, ``pt_in_``, ``mc_``, scan,        ps (CHECK hold-margin PASS in r61); make
             register to register), the largest rounded up to the    test-hold-spread fails on four bad
             next ps                                                 inputs; the table of
                                                                     runs/r55-narrow-869.rst
R16-1  high  injection bits in CONTROL fail the locked test=apb,     closed: the locked checks of test=apb
             which writes 0xFFFFFFFC and 0xFFFFFFFF and expects 0    pass on the derivative's RTL in both
             and 1, and a driver of release 1.3 that writes ones     grades; test=apb then reads PARITY_LINES,
             into reserved bits would poison every reloaded word; a  DICT_ERROR and PARITY_CONTROL at reset,
             discovery bit in ID, CONTROL or STATUS fails the run's  their reserved and read-only bits,
             reset values, and 0x00C, 0x024, 0x088 and 0x08C are     parity_flip written and read back with
             probed as unmapped; release 1.3's registers keep their  bit 8 reading 1, CONTROL writes and
             fields, and the new ones go at 0x028, 0x02C and 0x090,  counters_clear leaving it, and 0x00C,
             with parity present as PARITY_CONTROL bit 8             0x024, 0x030, 0x03C, 0x060, 0x07C, 0x088,
                                                                     0x08C, 0x0FC and the new words unaligned
                                                                     or outside the page ending with
                                                                     ``pslverr`` (93 parity steps); bench of
                                                                     r65, SIGNOFF PASS in dcmp_parity and
                                                                     dcmp_parity_fast
R16-2  high  the locked bench has twelve runs, the most that         closed: design_parity.json and
             sign-off takes, so a thirteenth fails the design        design_parity_fast.json list the twelve
             check, and an extra bench counts for coverage and       runs, and parity/bench.patch leaves every
             mutants but not at a release; the derivative's bench    locked check as it is and adds its cases
             keeps the twelve runs and adds its parity cases inside  after them in test=apb, test=edge,
             test=apb, test=edge, test=loadpause and test=reset,     test=reset and test=loadpause; r65 passed
             after their locked checks                               the twelve in both grades (design 14 of
                                                                     14, bench 16 of 16, gate-level 24 of 24);
                                                                     nine RTL faults planted in a scratch copy
                                                                     (not kept) were each caught by its case;
                                                                     mutants 30 of 30 and 19 of 20 in control
                                                                     logic (the survivor is release 1.3's
                                                                     counter mutant), coverage 98.6% of lines
                                                                     and 97.9% of branches
R16-3  high  pass B's check is registered at E5 and half A's read    closed: test=oneafter measures latency 8
             for release issues at E6, so a stage to carry pass B's  and 8 on the derivative (800 lines) in
             poison makes 9 cycles and fails test=oneafter, which    both grades of r65; test=edge fails a
             asserts 8 as minimum and maximum; the read of half A    word at each of the 16 word positions
             that issues in the cycle of half B's write takes half   with each flip bit, so every lane in both
             B's error into its poison flag, and a poisoned line's   passes, and expects ``lc_poison`` and
             data is zeroed between the return buffer's macros and   zero data on both beats, then repairs it
             the output and skid registers
R16-4  med.  decode poison reached the counter at E1 and parity      closed: test=edge sends parity poison in
             poison at E5, so a line with a bad pass-B word          line X and decode poison in line Y 2 to 6
             accepted at edge 100 and a line on a disabled region    cycles later (at 4, Y's E1 and X's E5
             accepted at edge 104 reach the one-event counter at     meet) and reads POISONED and PARITY_LINES
             edge 105 together, and POISONED reads one short;        back; dropped lines of either cause count
             POISONED counts each line once at E5 for any cause,     at E5; a decode-poisoned line of a bad
             whether or not the return buffer takes it, and          word reads nothing (decode_error without
             PARITY_LINES counts at the same stage                   dict_parity); the model's parity
                                                                     selftest; bench of r65 in both grades
R16-5  high  software reloads word A and clears dict_parity, and a   closed: test=edge records the lowest lane
             read of bad word B that fails in the cycle of the       when one bad word fails in all eight
             clear leaves the bit set and DICT_ERROR on A, so        lanes and when several lanes fail, half A
             software repairs A again while B goes on poisoning; a   before half B, keeps DICT_ERROR while
             line of sixteen matches of one bad word fails in all    dict_parity is set, and repairs every
             eight lanes in one cycle, and "the first failing read"  word by reload; test=loadpause loads a
             names none of them; DICT_ERROR loads when dict_parity   bad word during traffic, then sweeps a
             is 0 or is cleared in that cycle, and takes the lowest  STATUS clear against eight failing reads
             lane's of one cycle's failures, both in the             on consecutive cycles: the clear met
             interface's table of requests that meet                 failure 7 at delay 7 at 869 ps and at
                                                                     delay 6 at 943 ps, and DICT_ERROR named
                                                                     lane 7 with dict_parity still set; the
                                                                     model's parity selftest; bench of r65 in
                                                                     both grades
=====  ====  ======================================================  =========================================
