dcmp: read-path dictionary word decompressor
============================================

dcmp expands compressed 64-byte lines on the read path of the CXL memory-expansion controller.
A line arrives from the memory controller in one or two 256-bit beats. A 32-bit header gives each
of its sixteen 32-bit words a type, and the block turns the codes that follow into words by a
prefix sum, eight extraction lanes and eight private copies of a 512-word dictionary. Decompressed
lines wait in a return buffer and leave in tag order towards the link controller. Software loads
the dictionary and the region table over APB on its own clock. The block also carries the
576-bit write-data bus from north to south through two register stages. The chip has two
instances, one per x8 host port. The targets are those of "Requirements: read-path dictionary word
decompressor" and the unit plan is that of "Architecture: read-path dictionary word decompressor".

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

=========================  =======================================================
Lanes                      8 (parameter ``LANES``, fixed)
Macros                     16 fakeram7_256x32 (dictionary), 4 fakeregfile_64x64 (return buffer)
Throughput                 one line every 2 core cycles (530 M lines/s, 256 bits out per cycle)
Latency                    8 core cycles from the edge that accepts a line's last beat to its first output beat
                           (bound 9)
Pass-through               exactly 2 core cycles
Clocks                     core_clk 943 ps (1.06 GHz), apb_clk 10 ns, asynchronous
Modes                      ``func``; ``shift`` (scan_en = 1, both clocks at 10 ns)
=========================  =======================================================

Each word goes to lane ``i mod 8``. Pass A carries words 0 to 7 and pass B words 8 to 15 in the
next cycle, so two passes cover a line and the 256-bit output carries exactly the decoded rate.

Interface
---------

The ports, their protocols, the APB access, the registers and the behaviour in reset are specified
in "dcmp interface". Port budgets, drivers, loads and the pin order are in "dcmp integration notes",
and the clocks, crossings, clock gates and scan chains in "dcmp plan: floorplan and clocking",
sections "Clocking" and "Scan".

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

Pipeline
--------

E0 is the clock edge that accepts a line's last beat.

=====  ==================================================================================
Edge   Registered at this edge
=====  ==================================================================================
E0     last beat in the fill buffer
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

The bound is 9 cycles for every line whose tag is next and that meets no ``lc_ready`` stall. A
dictionary load never adds to it, because a load refuses line ends at the input instead of holding
lines inside ("dcmp interface", section "Dictionary loads"). Line ends are accepted at least 2
cycles apart ("dcmp interface", section "Memory-controller input"), so an accepted line never
queues and its E1 is always the edge after its E0. The decode stages carry valid bits and never
stall. The pass-through takes exactly 2 cycles ("dcmp interface", section "Pass-through bus").

Two cases follow from these rules and are settled here. A one-beat line offered in the cycle after
another line's end is refused at that edge, because ``mc_last`` enters ``mc_ready`` through the
combinational term; it is accepted at the next edge, so the extract register has finished the
earlier line's pass B before the new line reaches it, and its latency, counted from that edge, is 8
like any other (bench run test=oneafter). A dictionary load refuses line ends only: a beat 0 that
is already in the fill buffer stays there and its beat 1 is refused until the load has its slot, so
no later beat can overwrite a line that has not moved on (bench run test=loadpause). The plan has
no spare stage: 8 cycles is the latency, and the bound of 9 is the requirement's.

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
four edges before the write, and does not change until the next load, so it is stable from the
cycle before the write to the cycle after. The SRAM hold of about 50 ps is therefore covered by a
whole period, and the constraints may move the hold check from that register to the macros one
cycle earlier (``set_multicycle_path -hold 1``), with this rule as the written reason. A testbench
assertion (the write-data register never changes at an edge that captures a macro write) proves the
rule in every run. The register sits behind its own clock gate, enabled only for a load, as the
table write path in the reference (Sec. III-B).

Return buffer and output
------------------------

Four fakeregfile_64x64 side by side form 64 rows of 256 bits. A line's slot is tag[4:0] and its
rows are {tag[4:0], half}. ``next_tag`` is 0 after a core reset and steps by one, modulo 256, at
each released line. A half-line is read no earlier than the cycle after its write.

A line is written only when its tag lies in the window of 32 tags from ``next_tag`` and its slot
is free. Both checks are made at half A and apply to half B. The tag contract with the link
controller, the outcome of a failed check and the output beats are specified in "dcmp interface",
section "Link-controller output". A two-entry skid behind the output register keeps one beat a
cycle moving under ``lc_ready``, which never reaches the macro pins.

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
of bench run test=reset, and test=stale, which breaks the contract and must fail on it). The timing of each
reset and the contract are in "dcmp interface", section "Resets".

Memories
--------

The project's own simulation models replace the kit's, which OR a write into the old word
(design review DR-4) and give the register file the wrong ports.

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
- Both start unknown, and an unknown enable or address with the macro enabled makes the whole
  array unknown.

The release withdraws fakeram_256x64, and the block uses none. The library set and the
release-compliance report that keep it out are described in "dcmp integration notes", section
"Withdrawn memory".

Floorplan and clocking
----------------------

The outline, macro rows, pins, power grid, clocks, clock gates and scan chains are planned in
"dcmp plan: floorplan and clocking".

Reference model and vectors
---------------------------

``model/dcmp_model.py`` (Python 3, standard library) decodes lines, compresses words, enumerates the
offsets and writes the vectors. ``python3 model/dcmp_model.py vectors tests/cases`` rewrites every
vector file from fixed seeds, ``selftest`` runs the model's checks and ``check tests/cases``
compares the folder with a fresh generation and decodes every line again. ``assemble`` forms
lines from accepted beats and a core reset between them, as the input stage does (review row
RV-4). The selftest includes a
corrupted line that must be reported as a mismatch; a model with a wrong partial merge failed two
of its cases and gave 2,192 mismatches in the check.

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

The review table is kept in "dcmp design review" and is included here.

.. include:: ../doc/design_review.rst
   :start-line: 3
