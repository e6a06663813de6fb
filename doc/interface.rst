dcmp interface
==============

dcmp takes compressed lines from the memory controller on a 256-bit valid/ready port, returns the
decompressed lines in tag order to the link controller on a second one, carries the write-data bus
of the link controller through two register stages, and gives software an APB3 register block on its
own clock. This sheet says what you see at each port and register, so that you can check the block
from its pins alone. The line format and the decode rules are in "dcmp: read-path dictionary word
decompressor", sections "Line format" and "Decode". Port budgets, drivers and loads are in "dcmp
integration notes".

Ports
-----

==================  ====  =====  ========  ==========================================================
Port                Dir   Width  Clock     Function
==================  ====  =====  ========  ==========================================================
core_clk            in    1                core clock, 869 ps or 943 ps by grade, in either layout
core_rst_n          in    1      async     core reset, active low
mc_valid            in    1      core_clk  a beat is offered
mc_data             in    256    core_clk  beat 0 carries line bits 255:0, beat 1 bits 511:256
mc_last             in    1      core_clk  the beat ends its line (also reaches ``mc_ready``)
mc_tag              in    8      core_clk  line tag, taken from beat 0
mc_region           in    3      core_clk  region, taken from beat 0
mc_raw              in    1      core_clk  raw line, taken from beat 0
mc_ready            out   1      core_clk  the block takes the beat offered
lc_valid            out   1      core_clk  an output beat is offered (register)
lc_data             out   256    core_clk  eight decompressed words (register)
lc_last             out   1      core_clk  high on beat 1 (register)
lc_tag              out   8      core_clk  tag of the line, on both beats (register)
lc_poison           out   1      core_clk  decode error, on both beats (register)
lc_ready            in    1      core_clk  the link controller takes the beat
apb_clk             in    1                APB clock, 10 ns, asynchronous to core_clk
apb_rst_n           in    1      async     APB reset, active low
apb_psel            in    1      apb_clk   APB3
apb_penable         in    1      apb_clk   APB3
apb_pwrite          in    1      apb_clk   APB3
apb_paddr           in    12     apb_clk   byte address
apb_pwdata          in    32     apb_clk   write data
apb_prdata          out   32     apb_clk   read data (register)
apb_pready          out   1      apb_clk   end of the access (register, reset low)
apb_pslverr         out   1      apb_clk   error, valid with ``apb_pready`` (register)
pt_in_data          in    512    core_clk  write data from the link controller
pt_in_be            in    64     core_clk  byte enables, bit b for data bits 8b+7:8b
pt_out_data         out   512    core_clk  ``pt_in_data`` two cycles later (register)
pt_out_be           out   64     core_clk  ``pt_in_be`` two cycles later (register, reset low)
scan_en             in    1      none      0 in functional mode, 1 in scan shift
scan_in             in    16     chain's   scan chain inputs, chains 0-13 on core_clk, 14-15 on apb_clk
scan_out            out   16     chain's   scan chain outputs, as ``scan_in``
==================  ====  =====  ========  ==========================================================

In the RTL ``scan_in`` is unread and ``scan_out`` is tied to 0, because the chains are stitched
after placement.

The edge and order of every pin are in "dcmp integration notes", section "Pin order". The derivative
in the narrow outline has the same ports and protocols and the same pin order on each edge, with its
own outline and its own x for the pass-through pins, and is sold in the same two grades from one
layout ("dcmp integration notes", section "Derivative in the narrow outline"). The derivative with a
parity-protected dictionary has the same ports, protocols, pin places and pin order as release 1.3's
product, adds three registers, and is sold in the same two grades from one layout (section
"Derivative with a parity-protected dictionary").

Memory-controller input
-----------------------

A beat is transferred at a rising edge of core_clk at which ``mc_valid`` and ``mc_ready`` are both
high. The first beat of a line is beat 0, and the block takes ``mc_tag``, ``mc_region`` and
``mc_raw`` from it. A beat 0 with ``mc_last`` high is a one-beat line. Otherwise the next accepted
beat is beat 1, which ends the line whether ``mc_last`` is high or not, and whose tag, region and
raw bits are ignored. The beat after a line end is always a beat 0.

``mc_ready`` is formed from two flops, both reset low:

.. code-block:: verilog

   assign mc_ready = ready_q & ~(mc_last & end_block_q);

``end_block_q`` is high in the cycle after a line end was accepted, and while a dictionary load
waits for its slot (see Dictionary loads). ``ready_q`` is low while the core is in reset and in
every cycle in which a beat 0 is held and ``end_block_q`` is high. The acceptance rule is therefore:

=============================  ===================  =====================
Beat offered                   ``end_block_q`` = 0  ``end_block_q`` = 1
=============================  ===================  =====================
beat 0, ``mc_last`` low        accepted             accepted
beat 0, ``mc_last`` high       accepted             refused
beat 1, ``mc_last`` either     accepted             refused
=============================  ===================  =====================

Two line ends are never accepted on consecutive edges, and apart from dictionary loads no other rule
holds back a line. So an accepted line never queues inside the block. Two-beat lines back to back,
and one-beat lines offered in every cycle, both pass at one line every 2 cycles. ``mc_ready`` does
not depend on ``mc_valid`` or ``lc_ready``.

The ``mc_last`` term is a combinational path from pin to pin. You must not derive ``mc_last`` from
``mc_ready``, or the two form a loop. A line's latency is counted from the edge that accepts its
last beat, as "dcmp: read-path dictionary word decompressor", section "Pipeline", defines it.

Link-controller output
----------------------

A beat is transferred at a rising edge at which ``lc_valid`` and ``lc_ready`` are both high. Every
line leaves as two beats. Beat 0 carries words 0 to 7 (word j at bits 32j+31:32j) and beat 1 words 8
to 15 (word 8+j at bits 32j+31:32j) with ``lc_last`` high. ``lc_tag`` and ``lc_poison`` are valid on
both beats. A poisoned line has all-zero data. While ``lc_valid`` is high and ``lc_ready`` low,
every output holds its value. The beats of a line, and of the lines after it, can leave one a cycle
while ``lc_ready`` is high.

Lines leave in tag order. The next tag to leave (``next_tag``) is 0 after a core reset and steps by
one, modulo 256, when a line's second half is read from the return buffer into the output register
and its skid, which hold up to three beats, and the slot is free from the next cycle. The link
controller issues tags in order and keeps at most 32 lines in flight, from the oldest line whose
beat 1 it has not yet received to the newest tag issued. The block takes a line into its return
buffer when (tag - next_tag) mod 256 < 32 and no line of the same tag[4:0] is waiting. A line that
fails either check is dropped. It is never released, it counts in DROPPED, and it sets
STATUS.tag_window when outside the window or else STATUS.tag_duplicate. The line already waiting is
not disturbed. If a tag is never sent, release stops at it.

``lc_ready`` low stops only the release. Decode and buffer writes go on, and the 32-tag rule keeps a
slot free for every line in flight.

Pass-through bus
----------------

The pass-through bus has no handshake. ``pt_out_be`` equals ``pt_in_be`` two edges earlier, and so
does every byte of ``pt_out_data`` whose enable was 1. A byte whose enable was 0 holds an older,
undefined value. Both byte-enable stages are reset by the core reset. A transfer is carried only if
neither of its two edges falls in the core reset as the block sees it, from the fourth rising
core_clk edge counted from the first that samples ``core_rst_n`` low to the 67th edge after
``core_rst_n`` rises (section Resets), and otherwise it leaves with ``pt_out_be`` = 0.

APB access
----------

The block is an APB3 slave. An address is mapped when bits 11:8 and 1:0 are 0 and bits 7:2 select a
register of the map below. Every mapped access crosses into the core domain and back, so
``apb_pready`` rises after wait states:

======================================================  ==========================================
Access                                                  Outcome
======================================================  ==========================================
DICT_DATA write, core out of reset                      4 or 5 wait states, ``pslverr`` = 0
any other mapped access, core out of reset              4 wait states, ``pslverr`` = 0
unmapped or unaligned address                           no wait state, ``pslverr`` = 1, read data 0,
                                                        nothing written
any access while the APB domain sees the core in reset  no wait state, ``pslverr`` = 1, read data 0,
                                                        nothing written
access waiting when the APB domain sees a core reset    ends in the next cycle with ``pslverr`` = 1
access first seen in its access phase after an APB      no wait state, ``pslverr`` = 1, read data 0,
reset, its setup phase not seen (section Resets)        nothing written
write to a read-only register                           completes normally, nothing written
======================================================  ==========================================

The wait states hold at the functional periods (869 ps or 943 ps, and 10 ns): the core side's part
takes a few core cycles, well inside an apb_clk period. Only a DICT_DATA write's count (4 or 5)
depends on the phase between the two clocks. An access that the slave takes from its access phase
after an APB reset (below) waits, in addition, until the slave leaves reset. A read samples its
register in the core domain during the wait states. You may start an access in the cycle after the
previous one ended. If the setup phase of an access falls in an APB reset, the slave takes the
access from its access phase once the APB domain has left reset, provided that it saw that setup
phase; an access that it first sees in its access phase without having seen its setup phase is
refused (section Resets).

Registers
---------

=============  ==========  ======  ============  ======================================================
Address        Name        Access  Reset         Fields
=============  ==========  ======  ============  ======================================================
0x000          ID          RO      0x44434D50    "DCMP"
0x004          CONTROL     RW      0x00000001    bit 0 dict_autoinc, bit 1 counters_clear (write 1, reads 0)
0x008          STATUS      RW1C    0             bit 0 tag_window, bit 1 tag_duplicate, bit 2 decode_error
0x010          LINES       RO      0             lines decoded
0x014          RAW_LINES   RO      0             lines with ``mc_raw``, one-beat ones included
0x018          POISONED    RO      0             poisoned lines
0x01C          DROPPED     RO      0             lines not written to the return buffer
0x020          DICT_WORDS  RO      0             dictionary words loaded
0x040 + 4r     REGION[r]   RW      0x100 + r     bits 2:0 dregion, bit 8 enable (r = 0 to 7)
0x080          DICT_ADDR   RW      0             bits 8:0 {dregion, idx}
0x084          DICT_DATA   WO      0             a write loads the word at DICT_ADDR, a read returns the
                                                 last word written
=============  ==========  ======  ============  ======================================================

Reserved bits read 0 and ignore writes. The counters are 32 bits wide and wrap. Each counter and
STATUS bit follows its event within three core cycles. LINES counts every line at decode (edge E1),
poisoned and later dropped lines included. Every CONTROL write also sets dict_autoinc from bit 0, so
write 0x3 to clear the counters and keep dict_autoinc. A STATUS bit is cleared by writing 1 to it. A
line on region r whose REGION[r] enable is 0 is poisoned. A line reads its region entry once, at E1.

Dictionary loads
----------------

The dictionary content is undefined after power-up, and a core reset leaves it as it is, so you must
load every word that a line can use. Write DICT_ADDR, then DICT_DATA once per word. With
dict_autoinc at 1, DICT_ADDR steps by one (modulo 512) after each word, before the DICT_DATA access
ends. A DICT_DATA write loads the word into bank idx[5], row {dregion, idx[4:0]}, of all eight
lanes, and the access ends only after that write.

Each load request holds ``end_block_q`` high from the cycle after the input stage takes it until the
first cycle in which no accepted line waits for the header stage, which is one or two cycles. The
macros are written three cycles after that cycle ends, at an edge at which no lane reads. Every line
whose last beat is accepted before these refused cycles reads the old word, and every line accepted
after them reads the new word. Under back-to-back traffic a word therefore costs one cycle in which
a line end is refused, and lines never wait inside the block for a load.

Resets
------

``core_rst_n`` and ``apb_rst_n`` are asynchronous at the pins. Each is synchronised by two flops in
its own clock domain only. The core domain then holds its reset for 64 more core_clk cycles, so a
core reset that the core has seen lasts at least 65 cycles (56.5 ns at 869 ps, 61.3 ns at 943 ps)
inside the block, however short the pulse on the pin. The other domain takes each reset from these
registers, not from the pin: the APB domain synchronises the held core reset, and the core domain
synchronises the APB domain's reset. So a pulse is seen by both domains or by neither, and the two
ends of the register crossing always reset together. No minimum pulse width applies to the block's
two domains: a pulse that no edge of its own clock samples has no effect, and one that is sampled
resets the domain in full. The read path's neighbours ask for two core_clk cycles (below). Both
clocks must run during either reset. apb_clk may stop between accesses, outside both resets. After a
reset of both domains every register has its reset value.

The hold covers the APB domain's worst case: the held core reset reaches the APB end of the
crossing within four apb_clk edges (40 ns at the rated 10 ns), before the core end leaves reset
(56.5 ns at 869 ps, 61.3 ns at 943 ps). Four edges fit in the hold for an apb_clk period up to 14 ns
in the 1.15 GHz grade and up to 15 ns in the 1.06 GHz grade.

A core reset alone empties the pipeline and the return buffer. Lines in flight are lost without
being released, a beat 0 held in the fill buffer is lost, and ``next_tag`` returns to 0. CONTROL,
STATUS, the counters, DICT_ADDR, DICT_DATA and the region table (identity, all enabled) return to
their reset values. The dictionary macros keep their words, and a load cut by the reset may or may
not have written its word. ``mc_ready``, ``lc_valid`` and ``pt_out_be`` are low during the reset and
its hold. They fall at the fourth rising core_clk edge counted from the first that samples
``core_rst_n`` low (the fifth if the synchroniser resolves late). ``mc_ready`` is high from the 68th
rising core_clk edge after ``core_rst_n`` rises (the 69th if the synchroniser resolves late), and a
beat offered in the cycle after that edge is accepted. The APB domain sees the core leave reset two
or three apb_clk edges after the 67th rising core_clk edge, at which the core registers leave reset.
An access whose setup phase ends at or before that apb_clk edge ends with ``pslverr``, and later
ones complete normally. An access that is waiting for the core when the APB domain sees a core reset
ends with ``pslverr``; a write that ends so may or may not have been applied before the reset, and
one that ends without ``pslverr`` was applied.

The block cannot tell a beat or a read left from before a core reset, so the core reset is the reset
of the whole read path. The memory controller's read return and the link controller's tag issuer
take the same reset (or one that covers it). Hold ``core_rst_n`` low for at least two core_clk
cycles, so that the block sees every reset that the read path takes. While ``core_rst_n`` is low the
memory controller drops ``mc_valid`` within two core_clk edges, discards any partial line and every
read still outstanding, and offers nothing more until ``mc_ready`` rises; the first beat it offers
after the reset is beat 0 of a read issued after it. The link controller restarts its tags at 0. A
beat held through the reset breaks this contract: it would be taken as beat 0 of a new line (a beat
1 with ``mc_last`` high as a one-beat line, its bits 31:0 read as a header), and a stale line could
then be released in place of the reissued one.

An APB reset alone clears the APB side of the register crossing and, through its synchronised copy,
the core end of the handshake. The core-side registers and the line traffic are untouched, and a
dictionary load already under way runs to its end. ``apb_pready`` is low during the reset. An access
cut by the reset may or may not have been applied.

An access that the master still presents when the APB domain leaves reset is served only if the
slave saw its setup phase. The slave keeps one flop without reset, ``setup_seen``, which samples at
every apb_clk edge, during an APB reset too:

- it is set at an edge with ``apb_psel`` high and ``apb_penable`` low while the slave is idle (it is
  idle from the first edge of its reset on): a setup phase seen;
- it stays set at each edge while ``apb_psel`` stays high and the slave stays idle;
- it is cleared at an edge with ``apb_psel`` low, or once the slave is busy with an access.

The slave's reset acts from the third apb_clk edge that samples ``apb_rst_n`` low. An access whose
setup phase it samples before that edge has been taken, and is refused if the master still presents
it after the reset.

When the slave leaves reset and finds ``apb_psel`` and ``apb_penable`` both high, it is in an
access's access phase. If ``setup_seen`` is set, the access is served as any other, with its wait
states. If not, the access is refused at once: ``apb_pready`` and ``apb_pslverr`` rise at the first
apb_clk edge after the slave leaves reset, read data is 0, and nothing is written or sent to the
core. So:

- an access whose setup phase falls in the last cycles of the APB reset, or in its first apb_clk
  cycle after ``apb_rst_n`` rises while the slave's synchronised reset is still low, completes
  normally. Bench run test=reset starts its first read after the APB reset that way, and the read is
  served.
- an access that the slave took before the reset, and that the master still presents after it,
  ends with ``pslverr`` and has no further effect, so no write is applied twice. A DICT_DATA write
  with dict_autoinc held through an APB reset writes at most one word, and DICT_ADDR steps by as
  many words as were written (bench run test=apbheld). Since ``pslverr`` does not say whether the
  core applied the access before the reset, read DICT_WORDS or DICT_ADDR if you need to know.

The master therefore need not take the same reset as ``apb_rst_n``. Release 1.2 served the held
access again, so that a write could be applied twice, and asked the master to share the reset.

Derivative with a parity-protected dictionary
---------------------------------------------

The derivative with a parity-protected dictionary ("dcmp: read-path dictionary word decompressor",
section "Derivative with a parity-protected dictionary") is a drop-in for release 1.3's product. Its
ports, widths, protocols, pin places and pin order are release 1.3's, and everything above holds
for it except where this section says otherwise. ``lc_poison`` marks a line poisoned by a decode
error or by a failing dictionary read.

Registers
~~~~~~~~~

Every register of release 1.3's product keeps its address, fields, reset value and access (review
row R16-1). STATUS bit 3, reserved in release 1.3, becomes dict_parity. It resets to 0 and is
cleared by writing 1, so a driver of release 1.3 that writes ones into reserved bits only clears it.
The derivative adds three registers at addresses that release 1.3 leaves unmapped. The table gives
them with STATUS:

=============  ==============  ======  ============  ==============================================
Address        Name            Access  Reset         Fields
=============  ==============  ======  ============  ==============================================
0x008          STATUS          RW1C    0             bits 2:0 as above, bit 3 dict_parity (a
                                                     dictionary read failed its parity check)
0x028          PARITY_LINES    RO      0             lines poisoned by a failing dictionary read
0x02C          DICT_ERROR      RO      0             the recorded failing read: bits 8:0 {dregion,
                                                     idx} in DICT_ADDR's format (bit 5, idx[5], is
                                                     the bank), bits 11:9 the lane
0x090          PARITY_CONTROL  RW      0x00000100    bits 1:0 parity_flip (RW, reset 0), bit 8
                                                     parity present (RO, reads 1)
=============  ==============  ======  ============  ==============================================

Reserved bits read 0 and ignore writes, and writes to the read-only registers and to bit 8 of
PARITY_CONTROL complete normally and change nothing. The addresses 0x00C, 0x024, 0x030, 0x03C,
0x060, 0x07C, 0x088, 0x08C and 0x0FC stay unmapped and end with ``pslverr``, as in release 1.3.

While parity_flip bit h is 1, every dictionary load stores parity bit 32 + h inverted, so every word
loaded then fails its check in the low half (h = 0) or the high half (h = 1). A load takes
parity_flip as it stands at the load's start, which is after every PARITY_CONTROL write that came
before its DICT_DATA write on the bus. PARITY_CONTROL is reset by the core reset and kept through an
APB reset, as CONTROL is.

Check and outcome
~~~~~~~~~~~~~~~~~

Every dictionary read that a full or a partial match makes is checked on both halves of the stored
word, including the low 8 bits that a partial match replaces. Zero and literal words, raw lines and
lines poisoned by a decode error read nothing and are never checked. A line with a failing read:

- leaves in tag order with ``lc_poison`` on both beats and all-zero data, as a line with a decode
  error does;
- sets STATUS.dict_parity, and may load DICT_ERROR (below);
- counts once in PARITY_LINES and once in POISONED;
- does not set STATUS.decode_error, which only a decode error sets.

POISONED counts every poisoned line once, for a decode error or a failing read, when the line's
half B is in the half-line register (edge E5), whether or not the return buffer takes the line
(review row R16-4). A dropped line therefore counts in DROPPED and, if poisoned, in POISONED.
PARITY_LINES counts the lines with a failing read at the same stage, taken or dropped. The read
that fails also sets dict_parity and may load DICT_ERROR when the line is dropped.

DICT_ERROR loads at a failing read when dict_parity is 0, or when a STATUS write clears dict_parity
in the same cycle, and otherwise keeps its value (review row R16-5). The reads of one pass happen in
one cycle, and of several that fail together the lowest lane's is recorded. While dict_parity is 1,
DICT_ERROR therefore names the first failing read since dict_parity was last 0, or the one that met
the clear. After a clear it keeps its value until the next failing read, so read it only while
dict_parity is 1. A failing read that reaches STATUS before the cycle of the clear, while
dict_parity is already 1, is cleared with it and not recorded. The next read of that word sets
dict_parity again, and PARITY_LINES has counted the line.

Counters and STATUS
~~~~~~~~~~~~~~~~~~~

The derivative takes a line's poison at E5 and registers it twice on its way to the counters, so
POISONED and PARITY_LINES step at E8, three edges after E5. In release 1.3 a line with a decode
error counted in POISONED at E3. dict_parity and DICT_ERROR take a failing read of pass A at E7 and
one of pass B at E8. The other counters and STATUS bits follow their events as above, and
decode_error is still set at E3. E8 is the earliest edge at which the link controller can take the
line's beat 0, so an APB read that the core applies after the edge that took beat 0 of a poisoned
line sees its counts and STATUS. counters_clear clears PARITY_LINES with the other counters, and it
leaves STATUS, DICT_ERROR and PARITY_CONTROL as they are.

Resets
~~~~~~

A core reset sets STATUS, the counters (PARITY_LINES included), DICT_ERROR and PARITY_CONTROL to
their reset values. It leaves the dictionary macros as they are, parity bits included, so a word
loaded with a flipped parity bit still fails after the reset, and a word left unloaded since
power-up or a scan test can fail at any time. An APB reset leaves all of these registers as they
are.

Repairing a word
~~~~~~~~~~~~~~~~

When STATUS.dict_parity is 1:

1. Read DICT_ERROR.
2. If parity_flip is not 0, write 0 to PARITY_CONTROL, or the reload stores bad parity again.
3. Write DICT_ADDR with bits 8:0 of DICT_ERROR.
4. Write DICT_DATA with the correct word. The load writes all eight lanes' copies, so the lane that
   DICT_ERROR names needs nothing more.
5. Write 0x8 to STATUS to clear dict_parity.
6. Read STATUS again. If dict_parity is set, another word has failed, and DICT_ERROR names it.

Clear dict_parity only after the DICT_DATA write has ended. Lines that read the old word before the
load can still fail, but each of them has set dict_parity before that access ends, so a later
clear is not undone by the old word.

Pins and views
~~~~~~~~~~~~~~

The derivative's pins and ports are release 1.3's, and its pin order equals release 1.3's view. Its
LEF abstract equals release 1.3's byte for byte: the obstruction covers the whole block on M1 to M7
in both, so the wider macros change nothing that the abstract shows.

Where requests meet
-------------------

=======================================  ===========================================================
Requests                                 Outcome
=======================================  ===========================================================
DICT_DATA load and line decode           a line reads all its words before or all after the load.
                                         The load's refused cycles (section Dictionary loads) fix
                                         the order: a line whose last beat is accepted before them
                                         reads the old word, one accepted after them the new word.
                                         A line accepted before the access's setup phase therefore
                                         reads the old word, and one accepted after ``pready`` the
                                         new word. The order is free only where the refusal cannot
                                         be seen at the ports, because the refused cycles fall where
                                         no line end is offered or where one is refused anyway (the
                                         cycle after a line end). The bench allows either outcome
                                         there, as long as the lines change from old to new once
REGION write and a line in flight        the line keeps the entry it read at E1, and lines split
                                         between old and new entries as for a load
the two halves of one tag                written on consecutive cycles. The checks of the first half
                                         decide both, and the line leaves only when both are written
window breach and duplicate together     counted once in DROPPED, and only tag_window is set
``lc_ready`` low and new lines           decode and buffer writes go on, and release waits
counters_clear and a counted event       the clear wins, and a count due in the cycle of the clear is
                                         lost. In the derivative this holds for PARITY_LINES too
STATUS write of 1 and a new error        the new error wins and the bit stays set
DICT_ADDR step at the end of a load      done before the DICT_DATA access ends, so the next access
                                         sees the stepped address
DICT_ADDR write and DICT_DATA write      one APB access is in flight at a time, so they apply in bus
                                         order
core reset and an APB access             as in APB access and Resets. An access answered by the core
                                         before the reset reached the APB domain completes normally
APB reset and a dictionary load          the load completes, and the next access waits for it
APB reset and an access held through it  served only if the slave saw its setup phase, otherwise
                                         it ends with ``pslverr`` and no effect (section Resets)
dict_parity clear and a failing read     In the derivative, the bit stays set and DICT_ERROR takes
                                         the new failing read (review row R16-5)
failing reads in several lanes           In the derivative, the reads of one pass fail in one cycle,
                                         and DICT_ERROR takes the lowest lane's (review row R16-5).
                                         Pass A's reads fail a cycle before pass B's
failing read while dict_parity is set    In the derivative, DICT_ERROR keeps the read that it holds,
                                         and the line is poisoned and counted
decode poison and parity poison          In the derivative, each line counts once in POISONED at its
                                         own E5, and line ends are at least two cycles apart, so no
                                         count is lost (review row R16-4). No line has both causes,
                                         because a line with a decode error reads no dictionary word
failing pass B and half A's release      In the derivative, a read of half A issued in the cycle of
                                         half B's write takes half B's failure, so beat 0 leaves
                                         poisoned
PARITY_CONTROL write and a load          In the derivative, they apply in bus order, and a load
                                         takes parity_flip as written before its DICT_DATA write
load of a word and a line that reads it  In the derivative, a line reads the old or the new word as
                                         for any load, so where the order cannot be seen at the
                                         ports a line may or may not be poisoned when one of the two
                                         words fails
=======================================  ===========================================================
