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
Latency                    8 core cycles from a line's last input beat to its first output beat
                           (bound 9)
Pass-through               exactly 2 core cycles
Clocks                     core_clk 943 ps (1.06 GHz), apb_clk 10 ns, asynchronous
Modes                      ``func``; ``shift`` (scan_en = 1, both clocks at 10 ns)
=========================  =======================================================

Each word goes to lane ``i mod 8``. Pass A carries words 0 to 7 and pass B words 8 to 15 in the
next cycle, so two passes cover a line and the 256-bit output carries exactly the decoded rate.

Ports
-----

Every input but the clocks is driven by an ASAP7 BUFx4 cell, and every output drives 4 fF. Port
delays count from the mean clock arrival at the registers, with a minimum of 0. In ``shift`` mode
every data port of either domain has 4.0 ns in and 4.0 ns out (40% of the 10 ns period) on its own
clock.

==================  ====  =====  ========  ===========  ==============================================
Port                Dir   Width  Clock     func budget  Notes
==================  ====  =====  ========  ===========  ==============================================
core_clk            in    1                             943 ps
core_rst_n          in    1      async                  active low, see Resets
mc_valid            in    1      core_clk  380 ps       west
mc_data             in    256    core_clk  380 ps       beat 0 = line bits 255:0, beat 1 = 511:256
mc_last             in    1      core_clk  380 ps       also reaches mc_ready combinationally
mc_tag              in    8      core_clk  380 ps       sampled with beat 0
mc_region           in    3      core_clk  380 ps       sampled with beat 0
mc_raw              in    1      core_clk  380 ps       sampled with beat 0
mc_ready            out   1      core_clk  380 ps       see Input stage
lc_valid            out   1      core_clk  425 ps       east, registered
lc_data             out   256    core_clk  425 ps       registered
lc_last             out   1      core_clk  425 ps       registered, on beat 1
lc_tag              out   8      core_clk  425 ps       registered, on both beats
lc_poison           out   1      core_clk  425 ps       registered, on both beats
lc_ready            in    1      core_clk  425 ps
apb_clk             in    1                             10 ns
apb_rst_n           in    1      async                  active low, see Resets
apb_psel            in    1      apb_clk   4.0 ns       APB3
apb_penable         in    1      apb_clk   4.0 ns
apb_pwrite          in    1      apb_clk   4.0 ns
apb_paddr           in    12     apb_clk   4.0 ns       byte address
apb_pwdata          in    32     apb_clk   4.0 ns
apb_prdata          out   32     apb_clk   4.0 ns       registered
apb_pready          out   1      apb_clk   4.0 ns       registered, reset low
apb_pslverr         out   1      apb_clk   4.0 ns       registered
pt_in_data          in    512    core_clk  470 ps       north
pt_in_be            in    64     core_clk  470 ps       north
pt_out_data         out   512    core_clk  470 ps       south, stage 2 register
pt_out_be           out   64     core_clk  470 ps       south, stage 2 register
scan_en             in    1      none                   0 in func, 1 in shift, by case analysis
scan_in             in    16     chain's   4.0 ns       chains 0-13 core_clk, 14-15 apb_clk, both modes
scan_out            out   16     chain's   4.0 ns       as scan_in
==================  ====  =====  ========  ===========  ==============================================

The pass-through pins run west to east from byte 0 to byte 63, each byte as ``be[b]`` then
``data[8b+7:8b]``, at the same x on the north and south edges.

Clocks and crossings
--------------------

core_clk and apb_clk are asynchronous and have no clock groups. Every path between them carries
``set_max_delay 0.943 -ignore_clock_latency`` and ``set_false_path -hold``. These paths start at
a toggle flop or at a held register and end at the first flop of a ``dcmp_sync`` or at a register
that is enabled by a synchronised toggle. The bound of one core period keeps a held word settled
before the toggle that qualifies it has passed two synchroniser flops. A held word is written on
the same apb_clk edge as its request toggle or earlier, and it does not change until the
acknowledge returns. The reset pins go only to synchronisers and take the same two constraints.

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
dictionary load never adds to it, because a load holds line ends off at the input (below). The
decode stages carry valid bits and never stall. The pass-through takes exactly 2 cycles:
``pt_out_be`` equals ``pt_in_be`` two cycles earlier, and so does every data byte whose enable was
1. A byte whose enable was 0 keeps an older, undefined value.

Input stage
-----------

.. code-block:: verilog

   assign mc_ready = ready_q & ~(mc_last & end_block_q);

Both ``ready_q`` and ``end_block_q`` are flops, reset low. ``end_block_q`` is high in the cycle
after a line end was accepted, while the extractor could not take a line at the next edge, and
from a dictionary load request until the load has written the lanes. A beat that ends no line is
refused only while the fill buffer cannot take it. As a result, line ends are at least 2 cycles
apart, an accepted line never queues, and its E1 is always the edge after its E0. Two-beat lines
back to back run at one line every 2 cycles.

The ``mc_last`` term is a combinational path from pin to pin. Both pins sit on the west edge with
380 ps each side, which leaves 183 ps of the period and 155 ps after the 28 ps setup uncertainty.
The memory controller must drive ``mc_last`` without a combinational path from ``mc_ready``, or
the two form a loop. Tag, region and raw are taken from beat 0. A second beat always ends its line,
with or without ``mc_last``, and the next beat is a beat 0. While the fill buffer holds a beat 0,
the next beat is therefore a line end, and ``ready_q`` alone applies the line-end rule.

Dictionary
----------

Each lane holds its own copy of 8 regions x 64 entries x 32 bits in two fakeram7_256x32 banks.
Bank = idx[5] and row = {dregion[2:0], idx[4:0]}, so a word reads one bank of its lane and every
region has 32 rows in each bank. The read is one cycle: address register beside the macros, 218
ps access, then the bank mux and the partial merge straight into the half-line register, as in the
decompressor of "Reconfigurable Instruction Decoding for a Wide-Control-Word Processor" (Sec. III).
Dictionary content after power-up is undefined, so you must load every word that a line can use.
A core reset leaves the macros as they are.

You load a word by writing DICT_ADDR (or letting it step) and then DICT_DATA. The core raises a
load request, the input stage holds line ends off until the extract register is empty, and then
the word is written into the bank idx[5] of all eight lanes in one cycle in which no lane reads.
Decode then resumes, so every word costs a few cycles in which ``mc_ready`` refuses line ends. The DICT_DATA access completes only after the write. One write-data register drives
``wd_in`` of all 16 macros. It loads at the edge before the write at the latest and does not change
at the write edge, so it is stable from the cycle before the write to the cycle after. The SRAM
hold of about 50 ps is therefore covered by a whole period, and the constraints may move the hold
check from that register to the macros one cycle earlier (``set_multicycle_path -hold 1``), with
this rule as the written reason. A testbench assertion (the write-data register never changes
at an edge that captures a macro write) proves the rule in every run. The register sits behind its
own clock gate, enabled only for a load, as the table write path in the reference (Sec. III-B).

Return buffer and output
------------------------

Four fakeregfile_64x64 side by side form 64 rows of 256 bits. A line's slot is tag[4:0] and its
rows are {tag[4:0], half}. ``next_tag`` is 0 after a core reset and steps by one, modulo 256, at
each released line. A half-line is read no earlier than the cycle after its write.

The link controller issues tags in order and keeps at most 32 in flight, counted until the line has
left on ``lc``, so every tag in flight lies in [next_tag, next_tag + 31]. A line is accepted into
the buffer when (tag - next_tag) mod 256 < 32 and its half A is not already valid. Both checks are
made at half A and apply to half B. A line that fails is not written, counts in DROPPED, and sets
STATUS.tag_window or STATUS.tag_duplicate. It is never released.

Beat 0 carries half A (lane j's word at bits 32j+31:32j) and beat 1 carries half B with
``lc_last``; ``lc_tag`` and ``lc_poison`` are valid on both. A two-entry skid keeps one beat a cycle
moving under ``lc_ready``, and the outputs stay stable while ``lc_valid`` is high and
``lc_ready`` low. ``lc_ready`` stops only the read side of the buffer.

APB registers
-------------

=============  ==========  =========  ============  =========================================================
Address        Name        Access     Reset         Fields
=============  ==========  =========  ============  =========================================================
0x000          ID          RO         0x44434D50    "DCMP"
0x004          CONTROL     RW         0x00000001    bit 0 dict_autoinc; bit 1 counters_clear (write 1, reads 0)
0x008          STATUS      RW1C       0             bit 0 tag_window, bit 1 tag_duplicate, bit 2 decode_error
0x010          LINES       RO         0             lines accepted
0x014          RAW_LINES   RO         0             lines with mc_raw, one-beat ones included
0x018          POISONED    RO         0             poisoned lines
0x01C          DROPPED     RO         0             lines not written to the return buffer
0x020          DICT_WORDS  RO         0             dictionary words loaded
0x040 + 4r     REGION[r]   RW         0x100 + r     bits 2:0 dregion, bit 8 enable (r = 0..7)
0x080          DICT_ADDR   RW         0             bits 8:0 {dregion, idx}; steps by one (mod 512) after a
                                                    DICT_DATA write when dict_autoinc is 1
0x084          DICT_DATA   WO         0             a write loads the word at DICT_ADDR; reads the last word
                                                    written
=============  ==========  =========  ============  =========================================================

Counters are 32 bits and wrap. Reserved bits read 0 and ignore writes. Any other address, or a
non-aligned one, ends in its first access cycle with ``pslverr`` = 1, read data 0 and no write. A
write to a read-only register is ignored without an error.

Every mapped access crosses to the core: the APB side holds {kind, address, data} and toggles a
request, the core synchronises it, applies the write or samples the value into a holding register,
and toggles an acknowledge back. ``pready`` rises with the synchronised acknowledge, normally after
3 to 5 wait cycles and never after more than 8. One access is in flight at a time.

Where requests meet
-------------------

=======================================  ==================================================================
Requests                                 Outcome
=======================================  ==================================================================
DICT_DATA load and line decode           a line reads all its words either before or after a load, never a
                                         mix. A line whose last beat was accepted before the access's setup
                                         cycle reads the old word, one accepted after ``pready`` the new
                                         word; for lines in between the order is free
REGION write and a line in flight        the lookup is made once per line at E1 and the line keeps it; the
                                         old and new entries split the lines as for a load
the two halves of one tag                written on consecutive cycles; the checks of half A decide both;
                                         the line is released only when both halves are valid
``lc_ready`` low                         decode and buffer writes go on; release waits; the 32-tag rule
                                         keeps a free slot for every line
counters_clear and a counted event       the clear wins; an event in the same cycle is not counted
STATUS write 1 and a new error           the new error wins and the bit stays set
DICT_ADDR write and DICT_DATA write      APB carries one access at a time, so they apply in bus order
core reset and an APB access             the access ends with ``pslverr`` = 1 (see Resets)
=======================================  ==================================================================

Resets
------

``core_rst_n`` and ``apb_rst_n`` are active low and asynchronous at the pin. Four two-flop
synchronisers in the top turn each of them into a synchronous reset in each domain, so assertion
and release take two cycles of the receiving clock and both clocks must run during reset. Hold
each pin low for at least 4 apb_clk cycles (40 ns), so that both domains see every reset. Only
control flops are reset; wide data registers are qualified by reset valid bits.

A core reset alone empties the pipeline and the return buffer, drops every line in flight without
releasing it, sets ``next_tag`` to 0 and returns CONTROL, STATUS, the counters, DICT_ADDR and the
region table (identity, all enabled) to their reset values. ``mc_ready``, ``lc_valid`` and
``pt_out_be`` are low during it. The link controller restarts its tags at 0. ``mc_ready`` rises at
most 4 core cycles after ``core_rst_n`` rises, and a beat offered in that first cycle is accepted.
While the APB domain sees the core in reset, an access ends in its first access cycle with
``pslverr`` = 1 and writes nothing, and an access already waiting for its acknowledge ends the same
way. This lasts until at most 3 apb_clk cycles after ``core_rst_n`` rises; the first access after
that completes normally.

An APB reset alone clears the APB side of the handshake and its holding registers, and the core
side of the handshake through its synchronised copy. The core-side registers and the line traffic
are untouched. ``apb_pready`` is low during it. An access cut by it may or may not have been
applied. An access whose setup phase falls in the first apb_clk cycle after the reset completes
normally.

Clock gating
------------

All gates are ``dcmp_icg`` instances (ICGx1_ASAP7_75t_R, ENA = enable, SE = ``scan_en``), so every
gated clock runs in ``shift``. Each pipeline stage and lane group is gated by its valid bit, each
pass-through data byte by its enable (64 gates a stage, 128 in all; the enables always load), the
macros by their enables, and the dictionary write-data register by the load request.

Scan
----

There are 16 chains: 0 to 13 on core_clk and 14 and 15 on apb_clk, each within one domain and at
most about 500 flops. Every flop becomes an SDFH after the floorplan and the chains are stitched by
placement. SDFH has only QN, so each stage inverts and a chain of odd length delivers its input
inverted. No chain ends on the first flop of a synchroniser. ``scan_en`` has its own buffer tree. A
shift simulation of the netlist flushes every chain.

Memories
--------

The project's own simulation models replace the kit's, which OR a write into the old word
(design review DR-4) and give the register file the wrong ports.

- fakeram7_256x32 (8.36 x 42.0 um): ``clk``, ``ce_in``, ``we_in``, ``addr_in[7:0]``,
  ``wd_in[31:0]``, ``rd_out[31:0]``. A rising edge with ``ce_in`` and ``we_in`` replaces the word.
  With ``ce_in`` alone it reads the word onto ``rd_out``. After any other edge ``rd_out`` is
  unknown, so the design captures read data only in the cycle after a read.
- fakeregfile_64x64 (8.36 x 28.0 um): write port ``wclk``, ``wen_in``, ``waddr_in[5:0]``,
  ``wdata_in[63:0]``, ``wmask_in[63:0]``; read port ``rclk``, ``ren_in``, ``raddr_in[5:0]``,
  ``rdata_out[63:0]``. Both clocks are core_clk. A write replaces the bits whose mask bit is 1, and
  the design drives every mask bit high. A read gives the row after the edge, and ``rdata_out`` is
  unknown after an edge without ``ren_in``.
- Both start unknown, and an unknown enable or address with the macro enabled makes the whole
  array unknown.

The release withdraws fakeram_256x64. A build-time script writes the flow's library set without any
of its views and fails if one remains. The release-compliance report lists every macro's shape and
the measured latency, and shows zero instances of the withdrawn shape in every netlist and in the
GDS.

Floorplan
---------

The outline is derived in the plan, from the first synthesis's cell count at 54% in a 1.4:1 rectangle.

Reference model and vectors
---------------------------

``model/dcmp_model.py`` (Python 3, standard library) decodes lines, compresses words, enumerates the
offsets and writes the vectors. ``python3 model/dcmp_model.py vectors tests/cases`` rewrites every
vector file from fixed seeds, ``selftest`` runs the model's checks and ``check tests/cases``
compares the folder with a fresh generation and decodes every line again. The selftest includes a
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

DR-1 to DR-11 are the findings of "Design review of the architecture"; SP-1 to SP-7 were found
while writing this specification and its model. A state stays open until its run has passed.

=====  ====  ======================================================  =======================================
ID     Sev.  Failing case; fix                                       Shown by; state
=====  ====  ======================================================  =======================================
DR-1   high  two-beat lines back to back ran at 2 lines per 5        open: bench run test=workload (at least
             cycles; the line leaves the fill buffer at E1           495 lines/kcycle), test=raw
DR-2   high  a code at bit 494 was past the shifters; shifters       open: bench run test=edge line 0; the
             cover 0 to 494, bits above 511 read 0                   model's enumeration gives 494
DR-3   high  bank = dregion[2] let region 4 overwrite region 0;      open: bench run test=regions
             bank = idx[5], row = {dregion, idx[4:0]}
DR-4   high  the kit's SRAM model ORs writes; own models with        open: bench run test=reload
             writes that replace the word
DR-5   med.  one-beat lines queued to 9 cycles; line ends at         open: bench runs test=onebeat,
             least 2 cycles apart, bound asserted when tag next      test=random (latency at most 9)
DR-6   high  a line ahead of the window was dropped and release      open: bench runs test=window (wrap
             hung; 32-tag issuer rule, breach counted and sticky     past 255), test=breach
DR-7   high  a reset of one domain hung the handshake; resets        open: bench runs test=reset_core,
             cross domains, ready flops reset low, pslverr           test=reset_apb
DR-8   med.  the lane rule picked 10 or 6 lanes; LANES fixed at 8    open: first synthesis cell count
DR-9   high  extract to macro pins left 10 ps; registers beside      open: placed timing at SS, worst path
             the macros, merge after the read                        per stage
DR-10  med.  outline lower than the macro stack; 3 um bands, the     open: floorplan run and picture
             count sets the outline
DR-11  med.  return-buffer pins faced blocked macros; two columns    open: global route without overflow
             facing across a channel
SP-1   med.  ``mc_last`` to ``mc_ready`` has 155 ps and loops if     open: placed timing of the path;
             the memory controller derives one from the other;       integration notes
             pins side by side, rule under Input stage
SP-2   med.  a second beat without ``mc_last`` escapes the           open: bench run test=malformed with
             ``mc_last`` term during a load; ``ready_q`` applies     such a beat during a load
             the line-end rule while a beat 0 is held
SP-3   low   DR-5 exempts lines that meet a load pause, but a        open: bench run test=reload with the
             load only delays acceptance; assert across loads        bound asserted
SP-4   med.  a reset pulse shorter than an apb_clk cycle reaches     open: bench runs test=reset_core and
             one domain only and replays the last APB access;        test=reset_apb at the minimum pulse
             pulses of at least 4 apb_clk cycles
SP-5   med.  the kit's ``rd_out`` is unknown after an edge without   open: every bench run on the own model
             a read; read data is captured only after a read
SP-6   low   the disabled-region error did not say whether raw       open: bench run test=malformed
             lines count; they are poisoned too
SP-7   low   every lane had 248 shifter positions; lane j needs      open: the model's enumeration;
             up to 32j + 288 only                                    synthesis cell count
=====  ====  ======================================================  =======================================
