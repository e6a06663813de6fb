dcmp: read-path dictionary word decompressor
============================================

dcmp expands compressed 64-byte lines on the read path of the CXL memory-expansion controller.
A line arrives from the memory controller in one or two 256-bit beats. A 32-bit header gives each
of its sixteen 32-bit words a type, and the block turns the codes that follow into words by a
prefix sum, eight extraction lanes and eight private copies of a 512-word dictionary. Decompressed
lines wait in a return buffer and leave in tag order towards the link controller. Software loads
the dictionary and the region table over APB on its own clock. The block also carries the
576-bit write-data bus from north to south through two register stages. The chip has two
instances, one per x8 host port. The targets that you build the block to and sign it off against
are in section Targets.

Overview
--------

::

      west                                                                       east
   mc_* --> dcmp_in --> dcmp_hdr ----> dcmp_extract --> dcmp_lane x 8 --> dcmp_rbuf --> lc_*
            fill        header,        8 shifters,      2 x 256x32 each   4 x 64x64,
            buffer      prefix sum,    2 passes/line    bank mux, merge   tag order, skid
                        region lookup                         ^
   apb_* <--> dcmp_apb: registers, region table, counters ----+ dictionary load
   north pt_in_* --> dcmp_pt stage 1 --> stage 2 --> pt_out_* south

=====================  ===========================================================================
Lanes                  8 (parameter ``LANES``, fixed, section Lane count)
Decode rate            one line every 2 core cycles (530 M lines/s, 256 bits out per cycle)
Latency                8 core cycles from the edge that accepts a line's last beat to its first
                       output beat (section Pipeline)
=====================  ===========================================================================

Each word goes to lane ``i mod 8``. Pass A carries words 0 to 7 and pass B words 8 to 15 in the
next cycle, so two passes cover a line and the 256-bit output carries exactly the decoded rate.

Lane count
----------

``LANES`` was accepted anywhere from 6 to 10, to be settled by trial synthesis, and is fixed at 8. A
line has 16 words and goes through the lanes in 2 passes, so one line every 2 cycles needs 8 words
a cycle. The 256-bit link-controller port carries a line in 2 beats, so no lane count gives more
than one line every 2 cycles.

=====  ======  ==========================  ======  ==============================================
Lanes  Passes  Lines per 1000 cycles       Macros  Cells
=====  ======  ==========================  ======  ==============================================
6      3       333                         16      not synthesised
7      3       333                         18      not synthesised
8      2       500                         20      16,423 at the first synthesis (r01)
9      2       500, limited by the port    22      not synthesised
10     2       500, limited by the port    24      about 1,600 more than 8 lanes (estimate)
=====  ======  ==========================  ======  ==============================================

Six or seven lanes need a third pass, so a line takes 3 cycles and the workload falls short of the
throughput target. Ten lanes also finish a line in 2 passes and gain nothing at the port, but they
add 4 dictionary macros (each lane has two fakeram7_256x32, so 24 macros in all, not 20) and logic.
The extra cells are estimated from r01's figures, and no synthesis at another lane count was run.
Two more shifters take 2/8 of the extractor's 770 um2, which is 192.5 um2 or about 1,270 cells at
r01's mean of 0.152 um2 a cell. Two more lanes add the 113 flops, 3 clock gates and 32-bit bank
multiplexer of a lane's RTL each, about 300 cells. The estimate of about 1,600 cells (10% of r01's
16,423) leaves out the header's wider pass selects. With the 4 macros it would grow the core at 54%
from about 16,750 um2 to about 19,790 um2 (estimate).

The first synthesis counted 16,423 cells (r01), far fewer than the 48,000 placed cells planned
before it. The lane count was not raised to close that gap, because more lanes add macros and area
for no throughput, and the design is neither padded nor cut. The planned size was corrected to the
count instead (section Targets).

Targets
-------

These targets bind the block. Sign-off measures most of them against the locked limits, and the
project's own checks measure the rest (floorplan, utilisation, scan flush, release compliance).

Clocks, corners and modes:

=====================  ===========================================================================
Target                 Value
=====================  ===========================================================================
core_clk               869 ps (1.15 GHz) and 943 ps (1.06 GHz): one layout, closed at 869 ps, signed
                       off in two grades that differ only in the period (section Grades)
apb_clk                10 ns (100 MHz), asynchronous to core_clk
modes                  ``func``, and ``shift`` (scan shift at 100 MHz: both clocks at 10 ns)
setup                  no negative slack in either mode at SS (0.63 V, 100 C)
hold                   no negative slack in either mode at SS and at FF (0.77 V, 0 C); at least 6 ps
                       at FF kept for the chip, whose flat timing reads a block's hold 4 to 6 ps
                       worse than the block alone (a goal of every sign-off configuration). The
                       layout's hold margin is those 6 ps plus the flow-to-sign-off spread: the
                       largest over sign-off's worst hold path of each end class, rounded up to the
                       next ps
power and IR drop      at TT (0.70 V, 25 C)
OCV                    5% early and late on cells and nets, 10% on the SRAM macros, whose Liberty
                       is a typical view only
uncertainty            setup 28 ps and hold 8 ps, on every clock in every mode
=====================  ===========================================================================

Port budgets in functional mode, as the part of the period outside the block, counted from the mean
clock arrival at the block's registers, with a minimum of 0:

===========  =====  ============================================  ======  ======
Ports        Edge   Neighbour                                     In      Out
===========  =====  ============================================  ======  ======
``mc_``      west   memory controller (``mc_ready`` out)          380 ps  380 ps
``lc_``      east   link controller (``lc_ready`` in)             425 ps  425 ps
``apb_``     east   APB, on apb_clk                               4.0 ns  4.0 ns
``pt_in_``   north  write-data bus from the link controller       470 ps
``pt_out_``  south  write-data bus to the memory controller               470 ps
===========  =====  ============================================  ======  ======

``core_clk`` and ``core_rst_n`` are on the west edge and the scan ports on the east edge. The pin
order of the pass-through bus matches both neighbours.

Function, size and layout:

=====================  ===========================================================================
Target                 Value
=====================  ===========================================================================
throughput             one line every 2 core cycles (LANES/16 lines a cycle): the workload run
                       (two-beat lines back to back, ``lc_ready`` high, no loads) gives at least
                       500 lines per 1000 cycles
latency                at most 9 core cycles from the edge that accepts a line's last beat to the
                       edge that accepts its first output beat, for every line whose tag is next
                       and that meets no ``lc_ready`` stall, asserted in every bench run
pass-through           exactly 2 core cycles, in two scanned register stages on core_clk
macros                 16 fakeram7_256x32 (two a lane) and 4 fakeregfile_64x64, and no instance of
                       the withdrawn fakeram_256x64 in any netlist or in the GDS
cells                  34,000 planned, twice the 16,871 synthesised from the frozen RTL. About
                       48,000 placed cells were planned before the first synthesis, and the
                       planned size follows the count (section Lane count).
starting utilisation   54% (synthesised cells and macros over the core), in a 1.4:1 rectangle
                       with north and south as the long edges
outline                fixed at RTL freeze: die 155.628 x 111.780 um, at most 17,396.1 um2
threshold voltage      SLVT at most 35% of cells, LVT unrestricted
static IR drop         at most 3% per rail at TT, with 1.8 mW per fakeram7_256x32 and 2.4 mW per
                       fakeregfile_64x64 at full activity at 1.06 GHz, 1.96 and 2.61 mW at 1.15 GHz
layers                 signals on M1 to M7, M8 and M9 for power only
spare cells            clusters of spare gates, scan flops and a tie cell in the base layout, every
                       functional cell within 15 um of one; about 2% of the placed cells, or what
                       that reach needs (section Spare cells)
DRC and LVS            no class of error beyond those of a stock ASAP7 block
=====================  ===========================================================================

Test and hand-off:

=====================  ===========================================================================
Target                 Value
=====================  ===========================================================================
scan                   full scan and clock gating throughout, every chain within one clock domain
                       and at most 500 flops long
coverage               at least 90% of RTL lines and 90% of RTL branches
mutants                at least 85% of 30 mutants over all modules and 70% of 20 more in control
                       logic caught by the testbench
hand-off               routed GDS, signed-off netlist, LEF abstract, Liberty timing model, pin
                       order, and a release-compliance report that lists every macro's shape and
                       the measured latency
=====================  ===========================================================================

The block is done when sign-off passes on the new release's memory set and the testbench measures
the latency bound and one line every 2 cycles.

Grades
------

One layout is sold in two grades from the same databases and views: 1.15 GHz (core_clk 869 ps,
1/1.15 GHz rounded down to the ps) and 1.06 GHz (943 ps), a slower bin of the same layout. The
grades differ only in the period: function, the 8-cycle line latency, throughput per cycle, ports,
pin order, outline, power grid, budgets in ps, uncertainty, OCV, corners, modes and scan at 10 ns
are the same. The neighbours' delays do not scale with the block's clock, so the port budgets stay
in ps, and mc_last to mc_ready, combinational through the block, keeps 869 - 380 - 380 - 28 = 81 ps
at 1.15 GHz. The scan ports' budget is 40% of the period in each grade: 348 ps and 377 ps. Each
grade's power runs its workload at its own period, and its IR drop takes its SRAM power.
``flow/constraints/dcmp.sdc`` takes the grade's period as its one variable; ``func_fast.sdc`` and
``shift_fast.sdc`` set 869 ps, ``func.sdc`` and ``shift.sdc`` 943 ps. The layout is timed at 869 ps.

Derivative in the narrow outline
--------------------------------

The chip's next revision gives each instance a slot 140.0 um wide and 111.780 um high. The
derivative is the product of release 1.3 (the change of section Resets in, as in the ECO'd layout)
laid out anew in that slot, closed at 869 ps and sold in both grades from one layout (section
Grades), as the first outline. A chip takes one of the two layouts; both
have the top cell ``dcmp``, the same ports, function and pin order on each edge. Release 1.3's
product (the base and its metal ECO, both grades) stays as it shipped.

=====================  ===========================================================================
Target                 Derivative (the first outline's value where it differs)
=====================  ===========================================================================
source                 the RTL and bench of release 1.3's product: rtl/ and tb/ with eco/rtl.patch
                       and eco/bench.patch applied to copies, synthesised at 869 ps; no other RTL
                       change
grades                 1.15 GHz (core_clk 869 ps) and 1.06 GHz (943 ps) from one layout, as
                       section Grades
outline                die 139.968 x 111.780 um: the slot's width at most, its height exactly.
                       Core 2,552 sites (137.808 um) by 406 rows (109.620 um), 1.08 um inside the
                       die (die 155.628 x 111.780 um, core 153.468 um)
starting utilisation   60% within a point: (2,550.1 um2 of synthesised cells + 6,554.2 um2 of
                       macros) / 15,106.5 um2 of core = 60.3% (54%)
aspect                 1.257:1 within 2%, north and south the long edges (1.4:1)
macro arrangement      as the first outline's, with each lane column's channel sized on its own and
                       a gap of about 1 um without rows between the last lane and the return
                       buffer ("dcmp plan: floorplan and clocking", section "Narrow outline")
pins                   each edge holds the first outline's pins in its order; west and east pins
                       keep their y; north and south pins spread over the shorter edges between the
                       M5 straps, each ``pt_out_`` pin at the x of its ``pt_in_`` pin. The pin order is the
                       derivative's own view
spare cells            the rule of section Spare cells: every functional cell within 15 um of a
                       cluster, the APB corner's first, spare flops clocked and in their domain's
                       chains. A cluster whose nearest whole row piece lies more than 2 um from
                       its place takes two rows where that puts it nearer
everything else        as section Targets: ports and their budgets, LANES = 8, 16 fakeram7_256x32
                       and 4 fakeregfile_64x64, latency and throughput, modes, clocks, uncertainty,
                       OCV, corners, static IR drop, layers, SLVT, scan and clock gating, the 34,000
                       planned cells, the 6 ps of hold kept for the chip and the hold margin's rule
                       (the derivative measures its own spread: its margin is 8 ps)
=====================  ===========================================================================

The slot fixes the outline, and the outline fixes the starting utilisation and aspect: they are
derived above and fixed with it, for the derivative only. The first outline keeps 54% and 1.4:1.
``signoff/dcmp_narrow.limits.toml`` and ``signoff/dcmp_narrow_fast.limits.toml`` hold the
derivative's limits in its two grades (the first outline's at 943 and 869 ps, with die width at most
140.0 um and die height 111.78 um), and ``signoff/dcmp_narrow.toml`` and
``signoff/dcmp_narrow_fast.toml`` sign the one layout off in them. The derivative builds with ``make
LAYOUT=narrow`` from its own settings (``flow/narrow.mk``: among them 7 threads a stage, where the
first outline keeps 8, and hold repair on the kit's hold cells before the base's list) through the
same scripts as the base, in a folder of its own.

Derivative with a parity-protected dictionary
---------------------------------------------

A dictionary word with a flipped bit corrupts every word of every line that matches it, until
software reloads the word. The block's third product guards against this. It is release 1.3's
product (the change of section Resets in) with two parity bits on every dictionary word, on 16
fakeram7_256x34 in place of the 16 fakeram7_256x32. A read that finds a word with bad parity
poisons the line that used it. The derivative is laid out anew in the first outline as a drop-in
for release 1.3's product, closed at 869 ps and sold in both grades from one layout (section
Grades). A chip takes one of the three layouts. All three have the top cell ``dcmp`` and the same
ports, and this derivative also keeps release 1.3's pin places and pin order. Release 1.3's product
and release 1.5's derivative stay as they shipped.

=====================  ===========================================================================
Target                 Derivative (the first outline's value where it differs)
=====================  ===========================================================================
source                 the RTL and bench of release 1.3's product (rtl/ and tb/ with
                       ``eco/rtl.patch`` and ``eco/bench.patch`` applied to copies), then
                       ``parity/rtl.patch`` and ``parity/bench.patch`` on top (``make
                       parity-src``), synthesised at 869 ps
grades                 1.15 GHz (core_clk 869 ps) and 1.06 GHz (943 ps) from one layout, as
                       section Grades
outline                the first outline: die 155.628 x 111.780 um, north and south the long
                       edges, every pin at release 1.3's place and in its order
macros                 16 fakeram7_256x34 (8.93 x 42.0 um, two a lane) and 4 fakeregfile_64x64.
                       No fakeram7_256x32 and no fakeram_256x64 in the derivative's netlist or GDS
cells                  35,000 planned, about twice the 17,500 expected (34,000)
starting utilisation   57.4% within a point: (2,727.2 um2 of synthesised cells + 6,937.3 um2 of
                       macros) / 16,823.2 um2 of core = 57.4% (54%). The first outline's core with
                       the wider macros gives it, and the aspect stays 1.4:1
static IR drop         at most 3% per rail at TT, with 1.92 mW per fakeram7_256x34 at 1.06 GHz and
                       2.08 mW at 1.15 GHz (an estimate, below), and the register files' power of
                       section Targets
function               release 1.3's, with the stored word, check and outcome below. Latency 8
                       cycles, one line every 2 cycles and the 2-cycle pass-through are unchanged
everything else        as section Targets: ports and their budgets, LANES = 8, modes, clocks,
                       uncertainty, OCV, corners, layers, SLVT, scan and clock gating, spare cells,
                       the 6 ps of hold kept for the chip and the hold margin's rule (the
                       derivative measures its own spread)
=====================  ===========================================================================

The outline is fixed, so the wider macros fix the starting utilisation. The first outline's core
was sized for 54% with 6,554.2 um2 of macros. In the same core the 16 fakeram7_256x34 and four
register files take 6,937.3 um2, and with the derivative's 2,727.2 um2 of cells, synthesised at
869 ps, they give 57.4%. ``flow/parity.mk`` sets it (``FP_UTILIZATION``), and the project's
floorplan check holds the derivative to 57.4% within a point.

``signoff/dcmp_parity.limits.toml`` and ``signoff/dcmp_parity_fast.limits.toml`` hold the
derivative's limits in its two grades: the first outline's at 943 and 869 ps, with the macro power
above, the cell ceiling of 35,000, and die width and height equal to the first outline's.
``signoff/dcmp_parity.toml`` and ``signoff/dcmp_parity_fast.toml`` sign the one layout off in them.

Stored word
~~~~~~~~~~~

=====  ====================================================================================
Bits   Content
=====  ====================================================================================
31:0   the dictionary word, as written to DICT_DATA
32     parity of bits 15:0: bits 15:0 and bit 32 together hold an even number of ones
33     parity of bits 31:16: bits 31:16 and bit 33 together hold an even number of ones
=====  ====================================================================================

Software never writes parity. A DICT_DATA write stores the word and both parity bits into bank
idx[5], row {dregion, idx[4:0]}, of all eight lanes, in the same write as before. The write-data
register of ``dcmp_in`` takes the 32 bits from DICT_DATA and the two parity bits computed from them
when the load starts. The 34 bits are therefore held around the write exactly as the 32 were, by the
same design rule that no check holds, and the hold from the register's 34 bits to the macros is
timed in full, with no multicycle path (section Dictionary). A DICT_DATA read still returns the 32
bits last written.

Injection
~~~~~~~~~

PARITY_CONTROL.parity_flip ("dcmp interface", section "Derivative with a parity-protected
dictionary") lets you test the check. While parity_flip bit h is 1, every load stores parity bit
32 + h inverted, so every word loaded then fails in its low half (h = 0) or its high half (h = 1).
A load takes the flip bits as they stand when it starts. Because one APB access is served at a time,
a PARITY_CONTROL write applies to every DICT_DATA write that follows it on the bus. To repair an
injected word, write parity_flip back to 0 and load the word again.

Check
~~~~~

Each lane checks every dictionary read that a full or a partial match makes, beside its bank
multiplexer and merge. The check takes the 34 bits as read from the bank that the match enabled,
before the merge, and tests both halves: a half fails when it and its parity bit hold an odd number
of ones. A partial match uses only bits 31:8 of the word, but both halves are still checked, so a
bad bit among bits 7:0 poisons the line too. Zero and literal words read nothing and are never
checked. A raw line reads nothing, and a line poisoned by a decode error has every type forced to
zero, so it reads nothing either and can never also fail its parity check. A line therefore never
carries both causes of poison, and the rule that a line with both causes counts once (section
Outcome) is unreachable: it is stated for completeness, and no run can exercise it.

The lane registers its check as one error bit beside ``hl_word_q``, at the same edge and on the
same clock gate, with the bank and idx[4:0] of the read. Pass A's reads are checked in the cycle
before E4 and registered at E4, and pass B's in the cycle before E5 and registered at E5, so the
failures of one line's two passes come one cycle apart. The reads of one pass fail together, in
one cycle. Parity finds any odd number of flipped bits in a half. Two flipped bits in the same half
pass unseen.

Outcome
~~~~~~~

A line with a failing read in either pass is poisoned as for a decode error. It is released in tag
order with ``lc_poison`` on both beats and all-zero data. STATUS bit 3 (dict_parity, RW1C) is set,
DICT_ERROR records the failing read, and PARITY_LINES counts the line. A parity-poisoned line does
not set STATUS.decode_error. POISONED counts every poisoned line once, for either cause, when its
half B is in the half-line register (E5), whether or not the return buffer takes the line.

A line that the return buffer drops (outside the tag window, or a duplicate) is still decoded and
read. If one of its reads fails, it counts in POISONED and PARITY_LINES as well as in DROPPED, sets
dict_parity and can load DICT_ERROR, although it never leaves the block. The registers and the
rules by which DICT_ERROR loads are in "dcmp interface", section "Derivative with a
parity-protected dictionary".

The derivative's pipeline adds these steps to the table of section Pipeline. No stage is added.

=====  ==================================================================================
Edge   Added at this edge in the derivative
=====  ==================================================================================
E4     pass A's check, with its lane's error bit, bank and idx beside ``hl_word_q``
E5     pass B's check, likewise. Half A is written to the return buffer with its slot's
       poison flag set by a decode error or by any failing read of pass A. A failing read
       of pass A is registered for DICT_ERROR
E6     half B is written, and any failing read of pass B sets the slot's poison flag. Half
       A's read for release, when its tag is next, takes pass B's failure by forwarding.
       The line's poison events and a failing read of pass B are registered
E7     the output register: a poisoned beat's data is forced to zero on its way from the
       return buffer's read data into the output and skid registers. dict_parity and
       DICT_ERROR take a failing read of pass A
E8     beat 0 accepted: 8 cycles. POISONED and PARITY_LINES step, and dict_parity and
       DICT_ERROR take a failing read of pass B
=====  ==================================================================================

Pass B's check is registered at E5, in the cycle in which half A's read for release issues
(E6, which waits for half B's write). A stage to carry pass B's failure to beat 0 would make the
latency 9 cycles, and the locked bench run test=oneafter asserts 8 as both minimum and maximum
(review row R16-3). The return buffer therefore forwards it. The read of half A that issues in the
cycle of half B's write takes half B's error into the read's poison flag, and a read of half A that
issues later finds it in the slot's flag. The flag also zeroes the beat's data before the output
and skid registers, so a poisoned line leaves with all-zero data however late its pass B failed.
The latency stays 8 cycles, and the throughput and the pass-through are unchanged.

The check fits in the read cycle. The macro-to-merge paths kept +347.4 ps at 869 ps in release
1.2's sign-off (r32), and the check adds a bank select and a 17-input XOR per half before the
lane's register. The zeroing adds one AND gate on the return buffer's read data into the output and
skid registers, in a stage that kept +115.1 ps at 869 ps in the same run.

Unloaded words
~~~~~~~~~~~~~~

The dictionary content, parity bits included, is undefined after power-up and after scan shift.
Scan shift writes the macros, because their enable, write, address and data pins are driven by
scanned flops. A line that uses a word that has not been loaded since then can be poisoned, and
in a four-state simulation its ``lc_poison`` is unknown. Load every word that a line can use after
power-up and after every scan test, before lines arrive. A core reset leaves the macros as they
are, parity included, so a word loaded with a flipped parity bit still fails after a core reset.

Macro power
~~~~~~~~~~~

The static IR drop takes 1.8 mW per fakeram7_256x32 at full activity at 1.06 GHz (section Targets).
Scaled by width to 34 bits this gives 1.9125 mW, 1.92 mW per fakeram7_256x34 rounded up to 0.01 mW,
and scaled again to 869 ps it gives 2.075 mW, 2.08 mW at 1.15 GHz. These are estimates. The kit's
Liberty gives both macros the same internal energy and leakage, so it cannot tell their power
apart. With the four register files (2.4 and 2.61 mW) the 20 macros draw 40.32 mW at 1.06 GHz and
43.72 mW at 1.15 GHz.

Layout
~~~~~~

The derivative keeps the first outline, its power grid, its pins at release 1.3's places and in
release 1.3's order (``views/dcmp_pins.csv``), and its macro arrangement. Each fakeram7_256x34 is
0.57 um wider than a fakeram7_256x32, so each row of eight dictionary macros needs 4.56 um more.
The lane columns, the gap before the return buffer and the edge bands give it, each sized from
release 1.3's measurements and judged as the narrow outline was ("dcmp plan: floorplan and
clocking", section "Release 1.6: a derivative with a parity-protected dictionary"). The lane
channels are 10, 10.5, 9 and 8 um from west to east, and the return buffer's 10 um. Its LEF
abstract equals release 1.3's byte for byte, since the obstruction covers the whole block in both
("dcmp interface", section "Derivative with a parity-protected dictionary"). The derivative builds
with ``make LAYOUT=parity`` from its own settings through the same scripts as the base, in a folder
of its own.

The reference model carries the parity as an option (``python3 model/dcmp_model.py selftest
--parity``). The first outline's vectors are unchanged.

Interface
---------

You find the ports, their protocols, the APB access, the registers and the behaviour in reset in
"dcmp interface". Drivers, loads, the scan ports' budgets and the exact pin order are in "dcmp
integration notes", and the clocks, crossings, clock gates and scan chains in "dcmp plan:
floorplan and clocking", sections "Clocking" and "Scan".

Line format
-----------

A line is 512 bits. With ``mc_raw`` = 1 it holds sixteen words, word i at bits 32i+31:32i.
Otherwise it is compressed::

    511                                                   32 31             0
   +------------------+--------+------ - - - ----+--------+----------------+
   | unused (ignored) | code n |                 | code 0 | header         |
   +------------------+--------+------ - - - ----+--------+----------------+
                      ^ total                      ^ 32     type i at 2i+1:2i

======  =========  ====  ==================================================
Type    Word       Bits  Code, LSB first
======  =========  ====  ==================================================
00      zero       0     none; the word is 0
01      full       6     idx[5:0]; the word is dict[idx]
10      partial    14    idx[5:0], then lit[7:0]; the word is {dict[idx][31:8], lit}
11      literal    32    the word itself
======  =========  ====  ==================================================

Codes follow the header in word order from bit 32. The total is 32 plus the code sizes. A line
whose total is at most 256 may be sent in one beat (``mc_last`` on beat 0). Bits above the total
are never read, and in a one-beat line bits 511:256 are never received. The encoder sends a line
raw when its total would exceed 512.

Decode
------

``dcmp_hdr`` registers at E1 the sixteen types, the prefix sum offset(i) = 32 + sum of the sizes
of words 0 to i-1 (in 2-bit units, since every size is even), the total, the error flags and the
looked-up ``dregion``. A raw line gets offset(i) = 32i and type literal for every word. The
extractor then pulls 32 bits from each word's offset (bits above 511 read as 0) and keeps the low
6, 14 or 32. The dictionary address is {dregion[2:0], idx[5:0]}.

The sum runs over two clock edges. The types all ride in beat 0, so ``dcmp_in`` sums the first two
of the prefix's four levels from the beat as it comes in, the sizes of words i-3 to i for each
word (and the header's 16 units for words 0 to 3, at most 80 units, 7 bits), and registers them with
beat 0; ``dcmp_hdr`` adds the last two levels at E1. A one-beat line and a two-beat line take the
same path, since beat 0 is registered at or before E0 in both.

The model enumerates every type pattern by a dynamic programme over the reachable code sums
(``python3 model/dcmp_model.py offsets``). Of the 4^16 patterns, 4,294,967,263 are legal (total
at most 512) and the largest total is 544. The largest legal total is 512 (fifteen literals and a
zero word). The largest code start is 494, reached only by word 15 after fourteen literals and one
partial, so the shifters need 248 positions from 0 to 494. Word i starts at most at 32 + 32i for
i up to 14, so lane j needs positions up to 32j + 32 in pass A and 32j + 288 in pass B (494 in
lane 7). The largest code start of a one-beat line is 250. The reachable starts (every even value
in each range) are 32, 38, 44-46, 50-52, 56-418, 422-436, 440-444, 448-450, 454, 458-462, 468, 476,
480, 486 and 494.

A line is poisoned when any of these holds: a compressed total over 512; a one-beat compressed
line with a total over 256; a raw line of one beat; a region whose table entry is disabled, for raw
and compressed lines alike. A poisoned line has every type forced to zero, so its data is all zero.
It is still written to the return buffer and released in tag order with ``lc_poison`` on both
beats, and it is counted in POISONED and sets STATUS.decode_error.

Extractor
---------

``dcmp_extract`` gives each lane a shifter of its own (``dcmp_shifter``), which shifts the extract
register right by twice the lane's offset in eight steps, from offset bit 7 down, and passes the low
32 bits to the lane. Offsets here are in the 2-bit units of the offset registers, so a code starts
at bit 2 x offset. Lane j takes word j in pass A and word j + 8 in pass B, so its last offset is
that of word j + 8. No code takes more than 16 offset units, so word i starts at offset 16 + 16i or
lower for any header, and a raw word at 16i. The bound does not rest on the length checks, which
matters because a poisoned line still passes its offsets to the lanes. Word 15 would start at 256
after fifteen literals, which the 8-bit offset keeps as 0, and otherwise starts at 247 at most,
since fifteen sizes of 0, 3, 7 and 16 units never add up to 232 to 239.

Each lane's shifter covers offsets 0 to its last offset and no more. Offset bit 7 is the only step
whose reach differs between lanes: with bit 7 set, the rest of the offset is at most the last offset
less 128, so that step moves only the low 2 x (last offset - 128) + 32 bits and passes the others
unshifted. Every lane reaches all offsets below 128, so the later steps are 158, 94, 62, 46, 38, 34
and 32 bits wide in all eight lanes, as before.

====  ===========  ==========  ============================================================
Lane  Last offset  Last start  Bits moved by the bit 7 step (all 286 before the change)
====  ===========  ==========  ============================================================
0     144          288         64
1     160          320         96
2     176          352         128
3     192          384         160
4     208          416         192
5     224          448         224
6     240          480         256
7     247          494         270, of which the top 14 are zeros from above bit 511
====  ===========  ==========  ============================================================

An offset past the lane's last offset gives a wrong code. An assertion in ``dcmp_extract`` fails
the simulation with "dcmp_extract: lane J offset N is past the shifter's last offset L" when a lane
is given such an offset in a pass. It checks only cycles with ``pass_valid``, the valid bit that is
aligned with the offset registers, because those registers have no reset and stay unknown until the
first line. Every bench run and the four-state reset check (``make test-xprop``) pass with it, over
raw, one-beat and poisoned lines. ``make test-range`` shows it failing. It cuts lane 7 to 246 in a
copy of the RTL, and test=edge then stops at offset 247 (line 0, word 15 at bit 494). That code is a
full match, whose 6 bits the cut leaves right, so without the assertion the run passes.

The cut saves about a tenth of the extractor. ``make synth-unit``, a synthesis with
``dcmp_extract`` kept apart, gives it 3,710 cells and 485.2 um2, against 4,341 cells and 545.9 um2
for the RTL of release 1.0 (commit 032851b). ``make synth`` gives the block 16,397 cells and
2,487.6 um2 of cells, against 16,775 cells and 2,540.7 um2 in run r19.

Pipeline
--------

E0 is the clock edge that accepts a line's last beat.

=====  ==================================================================================
Edge   Registered at this edge
=====  ==================================================================================
E0     last beat in the fill buffer; beat 0 carries its types' partial sums (section Decode)
E1     header, prefix sum, region lookup and errors; line moves to the extract register
       and the fill buffer is free on the same edge
E2     pass A (words 0-7): each lane's bank, row, enable, type and literal beside its macros
E3     pass B (words 8-15); the macros capture pass A's address
E4     half A read data, bank mux and merge in the half-line register; macros capture pass B
E5     half B in the half-line register; half A written to the return buffer
E6     half B written; half A read when its tag is next
E7     output register, ``lc_valid`` rises with beat 0
E8     beat 0 accepted when ``lc_ready`` is high: 8 cycles
=====  ==================================================================================

The latency bound of section Targets holds for every line whose tag is next and that meets no
``lc_ready`` stall. A dictionary load never adds to it, because a load refuses line ends at the
input instead of holding lines inside ("dcmp interface", section "Dictionary loads"). Line ends are
accepted at least 2 cycles apart ("dcmp interface", section "Memory-controller input"), so an
accepted line never queues and its E1 is always the edge after its E0. The decode stages carry valid
bits and never stall. The pass-through's timing is in "dcmp interface", section "Pass-through
bus".

Two cases follow from these rules and are settled here. A one-beat line offered in the cycle after
another line's end is refused at that edge, because ``mc_last`` enters ``mc_ready`` through the
combinational term; it is accepted at the next edge, so the extract register has finished the
earlier line's pass B before the new line reaches it, and its latency, counted from that edge, is 8
like any other (bench run test=oneafter). A dictionary load refuses line ends only: a beat 0 that
is already in the fill buffer stays there and its beat 1 is refused until the load has its slot, so
no later beat can overwrite a line that has not moved on (bench run test=loadpause). The pipeline
has no spare stage for the rebank: the latency is 8 cycles, one below the bound of section Targets.

Dictionary
----------

Each lane holds its own copy of 8 regions x 64 entries x 32 bits in two fakeram7_256x32 banks.
Bank = idx[5] and row = {dregion[2:0], idx[4:0]}, so a word reads one bank of its lane and every
region has 32 rows in each bank. The read is one cycle: address register beside the macros, 218
ps access, then the bank mux and the partial merge straight into the half-line register, as in the
decompressor of "Reconfigurable Instruction Decoding for a Wide-Control-Word Processor" (Sec. III).
Dictionary content after power-up is undefined, and a core reset leaves the macros as they are.
Software loads one word at a time ("dcmp interface", section "Dictionary loads"), and the word is
written into bank idx[5] of all eight lanes in one cycle in which no lane reads.

One write-data register drives ``wd_in`` of all 16 macros. It loads when a load starts, at least
four edges before the write, and does not change until the next load, so by design it is stable
from the cycle before the write to the cycle after. The register sits behind its own clock gate,
enabled only for a load, as the table write path in the reference (Sec. III-B).

No multicycle path is set on this register. The constraints hold no exception for it, so the hold
from it to the macros' ``wd_in`` pins (about 50 ps of SRAM hold) is timed in full, as a one-cycle
path, at every corner that sign-off times, in both grades of release 1.3's product and of both
derivatives. The register's stability around the write is a design rule that no check holds. The
testbench sees the block only at its ports, as sign-off's function rules require, so no assertion
watches the register, and no formal property covers it. This is a weakness, not a shown property:
the timing does not rely on the rule today, but an exception that took it as its reason would rest
on nothing that is checked.

Return buffer and output
------------------------

Four fakeregfile_64x64 side by side form 64 rows of 256 bits. A line's slot is tag[4:0] and its
rows are {tag[4:0], half}. ``next_tag`` is 0 after a core reset and steps by one, modulo 256, when
a line's second half is read out to the output register and its skid ("dcmp interface", section
"Link-controller output"). A half-line is read no earlier than the cycle after its write.

A line is written only when its tag lies in the window of 32 tags from ``next_tag`` and its slot
is free. Both checks are made at half A and apply to half B. The tag contract with the link
controller, the outcome of a failed check and the output beats are in "dcmp interface", section
"Link-controller output". A two-entry skid behind the output register keeps one beat a
cycle moving under ``lc_ready``, which never reaches the macro pins.

Event counters
--------------

The five counters of "dcmp interface", section "Registers", count one event a cycle at most, wrap at
32 bits and read exactly in every cycle. Each is a ``dcmp_counter`` of four bytes. Byte 0 counts the
events, and byte k steps with an event when bytes 0 to k-1 are all ones; a register written together
with each of bytes 0 to 2 holds whether it is all ones. The deepest carry is then an AND of the event
and three registers, and the longest increment is 8 bits from a register, whatever synthesis builds.
Built as one 32-bit increment, and then as a low byte and a 24-bit upper increment, the carry chain
was as long as synthesis chose: 19 gates after the launching register in release 1.1, whose worst
setup path it was (+28.1 ps at 943 ps, 45.9 ps short at 869 ps; runs/r29-baseline-869.rst), though
no data passes through it. What
software reads does not change: each flag always equals the AND of its byte.

``make test-counter`` holds the count to a reference in every cycle: 300,000 cycles of random
events and clears, then preloads of the bytes and flags below each carry and below the wrap from
0xFFFFFFFF to 0, counted through (carries into byte 1, 2 and 3, and eight wraps, in the committed
seed). It fails on a copy whose top byte steps without its carry, and on a copy whose top byte
steps when byte 2 is not all ones: the mutant that survived the bench in r32, since no bench run
counts into byte 2. In the bench, test=apb reads
DICT_WORDS at exactly 0x200, just after a carry, and LINES is held during traffic to the lines
accepted around each read.

Resets
------

Only control flops are reset (valid bits, states, counters, pointers, tables and byte enables).
Wide data registers are not reset, and every output that matters is qualified by a reset valid bit.

Each reset pin is synchronised in its own domain only. The core reset is then held for 64 more
core_clk cycles by ``dcmp_reset_hold``, and each domain synchronises the other's reset from these
flops rather than from the pin. A reset pulse of any width therefore reaches both domains or
neither, and the ends of the register crossing always reset together: an APB access cannot end
without ``pslverr`` unless the core applied it, and no access is served twice after a short pulse
(bench run test=shortreset). The core reset is the reset of the whole read path: the memory
controller and the link controller reset with it, drop partial lines and outstanding reads, and
restart the tags at 0, since the block cannot tell a beat left from before the reset (the last part
of bench run test=reset, and test=stale, which breaks the contract and must fail on it). The timing
of each reset and the contract are in "dcmp interface", section "Resets".

An APB access that the master still presents when the APB domain leaves reset is served only if
the slave saw its setup phase. The slave keeps one flop without reset, ``setup_seen``, that samples
through the reset and records that the setup phase of the access now presented was seen and the
access not yet taken: ``setup_seen <= apb_psel & ~busy & (~apb_penable | setup_seen)``. An access
that the slave first sees in its access phase is served when that flop is set, and is otherwise
refused at once with ``pslverr`` and no effect. An access whose setup phase falls in the last
cycles of the APB reset is therefore still served (bench run test=reset, whose first read after
the APB reset is such an access). An access that the slave took before the reset has cleared the
flop, so if the master still presents it after the reset it is refused and never applied a second
time: a DICT_DATA write with dict_autoinc held through an APB reset writes at most one word and
ends with ``pslverr`` (bench run test=apbheld, review row SP-8). The master need not share the
APB reset. This is release 1.3's one functional change. rtl/ stays as released in 1.2; the change
is kept as a patch to ``dcmp_apb_slave`` (``eco/rtl.patch``, applied to a copy by ``make
eco-src``) and made in the layout in metal only, from the APB corner's spare cells (section Spare
cells).

Memories
--------

The project's own simulation models replace the kit's, which OR a write into the old word
(review row DR-4) and give the register file the wrong ports.

- fakeram7_256x32 (8.36 x 42.0 um): ``clk``, ``ce_in``, ``we_in``, ``addr_in[7:0]``,
  ``wd_in[31:0]``, ``rd_out[31:0]``. A rising edge with ``ce_in`` and ``we_in`` replaces the word.
  With ``ce_in`` alone it reads the word onto ``rd_out``. The kit leaves ``rd_out`` undefined
  after any other edge. The project's model holds the last value, and the lane masks each bank's
  data with the read it issued, so the design uses read data only in the cycle after a read.
- fakeregfile_64x64 (8.36 x 28.0 um): write port ``wclk``, ``wen_in``, ``waddr_in[5:0]``,
  ``wdata_in[63:0]``, ``wmask_in[63:0]``; read port ``rclk``, ``ren_in``, ``raddr_in[5:0]``,
  ``rdata_out[63:0]``. Both clocks are core_clk. A write replaces the bits whose mask bit is 1, and
  the design drives every mask bit high. A read gives the row after the edge. After an edge
  without ``ren_in`` the model holds ``rdata_out``, and the return buffer loads its output
  register only in the cycle after a read.
- fakeram7_256x34 (8.93 x 42.0 um), the derivative's dictionary macro: the pins of
  fakeram7_256x32 with ``wd_in[33:0]`` and ``rd_out[33:0]``, modelled in the same way. Its model is
  ``parity/fakeram7_256x34.v``, kept beside the derivative's patches because tb/ is locked.
- All start unknown, and an unknown enable or address with the macro enabled makes the whole
  array unknown.

The release withdraws fakeram_256x64, and the block uses none. The library set and the
release-compliance report that keep it out are described in "dcmp integration notes", section
"Withdrawn memory".

Floorplan and clocking
----------------------

You find the outline, macro rows, pins, power grid, clocks, clock gates and scan chains planned in
"dcmp plan: floorplan and clocking".

Spare cells
-----------

The base layout carries clusters of unused cells, so that a later functional change can be made in
metal only, as release 1.3's change of section Resets is. The placement stage puts them in after
the first global placement (``flow/scripts/spares.tcl``, settings ``SPARE_*`` in ``flow/flow.mk``),
FIXED on free row sites, so that later stages place and route around them and no change moves them.
All are RVT.

=====  =====  ===============================================================================
Mix    Cells  Content
=====  =====  ===============================================================================
full   15     2 INVx2, 2 BUFx2, NAND2x1, NOR2x1, AND2x2, OR2x2, AOI21x1, OAI21x1, XOR2x1,
              AO22x1, 2 SDFHx1 scan flops, 1 TIELOx1 tie cell
small  8      INVx2, BUFx2, NAND2x1, NOR2x1, AOI21x1, OAI21x1, 1 SDFHx1, 1 TIELOx1
=====  =====  ===============================================================================

The kit has no two-input multiplexer: AO22 with a spare inverter on one select serves. The small
mix's gates still make any function of a small patch.

Where they go, and how many:

- Reach: every functional cell within 15 um of a cluster. On an open core a regular grid of 21 um
  pitch would do it with 34 clusters, but the macro rows cut the standard-cell area into channels
  and bands. The flow therefore covers the placed cells greedily: on a grid of candidate points
  2.16 um apart on the rows, it takes the point whose 15 um disc holds the most cells not yet
  covered, until none is left. With the APB corner's cluster (``spare_0``, at the centre of the
  apb_clk registers, placed first) this takes 51 clusters.
- Mix: a reach cluster whose disc held at least 200 cells not yet covered gets the full mix, the
  others, at the edges of the logic, the small mix.
- Density: 4 more full clusters where the logic is densest, by the same cover with a 7.5 um disc.

On the netlist of release 1.2 (base layout r45) this gives 55 clusters, 22 full and 33 small, and
594 cells, about 2.3% of the placed cells. About 2% (some 500 cells) was planned, but the reach
alone needs 51 clusters. After legalisation the farthest functional cell is 14.46 um from a
cluster, and none is beyond 15 um. The clusters and their places are listed in "dcmp integration
notes", section "Spare cells".

Each cluster is wired so that a metal change can use any of its cells:

- gate inputs and flop D pins are tied to the cluster's own tie cell (net ``spare_<k>_low``), and
  gate outputs are open. The gates, the tie cell and the tie net are dont_touch.
- the flops are on their region's clock root net (apb_clk for ``spare_0``, core_clk for the
  others) and clocked by the tree, with SE on ``scan_en``, and the scan stitching threads them into
  their own domain's chains. An ECO flop is thus scanned and clocked without a new clock-tree cell.
- cells are named ``spare_<k>_tie``, ``spare_<k>_g<i>_<cell>`` and ``spare_<k>_dff<i>``. The census
  (``make census``) counts them as a class of their own, and ``make spare-picture`` draws them.

Release 1.3's metal change takes ``spare_0``'s first flop and its NAND2, NOR2, AND2 and OR2; what
is left free for later changes is in "dcmp integration notes", section "Spare cells".

Reference model and vectors
---------------------------

``model/dcmp_model.py`` (Python 3, standard library) decodes lines, compresses words, enumerates the
offsets and writes the vectors. You rewrite every vector file from fixed seeds with ``python3
model/dcmp_model.py vectors tests/cases``, run the model's checks with ``selftest``, and compare the
folder with a fresh generation, decoding every line again, with ``check tests/cases``. ``assemble``
forms lines from accepted beats and a core reset between them, as the input stage does (review row
RV-4). The selftest includes a corrupted line that must be reported as a mismatch; a model with a
wrong partial merge failed two of its cases and gave 2,192 mismatches in the check.

Every vector file begins with a ``//`` comment line, which ``$readmemh`` skips.

- ``dict.hex`` and ``dict2.hex``: 512 words, address {dregion, idx} from 0. Bits 16:8 of each word
  hold its address; the words are distinct and nonzero, each low byte differs from its neighbours',
  and each dict2 word clears a bit that the dict word sets.
- ``NAME.in.hex``: one 512-bit line per text line, bit 511 first. Send bits 255:0 as beat 0 and,
  unless the line is one-beat, bits 511:256 as beat 1 with ``mc_last``.
- ``NAME.out.hex``: the expected line, word i at bits 32i+31:32i (all zero when poisoned), so beat 0
  is bits 255:0.
- ``NAME.meta.hex``: bits 7:0 tag (the line number mod 256), 10:8 region, 11 raw, 12 one-beat, 13
  poison, 14 no dictionary read, 31:16 total in bits (512 for raw). A last line FFFFFFFF ends the
  set; ``.in`` and ``.out`` carry a zero line there.
- ``NAME.regions.hex``: the eight REGION register values to write before the set.

===========  =====  ==========  ==============================================================
Set          Lines  Dictionary  Content
===========  =====  ==========  ==============================================================
random       1000   dict        all types, raw (106) and one-beat (229) lines, all regions
workload     600    dict        two-beat compressed lines, for back-to-back throughput
onebeat      300    dict        one-beat lines, totals up to exactly 256
raw          200    dict        raw lines
edge         113    dict        line 0 is the line with a code at bit 494; totals of 512; 256
                                in one beat; all zero; full matches at idx 0, 63, 31, 32 of
                                every region; all partial; codes across bit 256
malformed    120    dict        60 poisoned lines between good ones; REGION[6] disabled (0x006)
regions      64     dict        full and partial matches at every (dregion, idx)
reload       352    dict2       group r (44 lines, region r) reads only dregion r
remap        200    dict        REGION[r] = 0x100 + (7 - r)
===========  =====  ==========  ==============================================================

The reload set is in eight groups of 44 lines, group r sent on region r and opening with four
lines that read no dictionary word. You can load dict2 one region at a time and send group r once
region r is loaded, while the later regions are still loading.

Review
------

The review table is kept in "Design review" and is included here.

.. include:: ../doc/design_review.rst
   :start-line: 3
