r16: cases of the second plan review, and the reset hold
========================================================

The second review of the plan gave four cases (review rows RV-1 to RV-4). Each got a bench run,
which was run first on the RTL of commit 3193612 (before any change) and then on the RTL of commit
a15db08, which holds the core reset and crosses each domain's synchronised reset. The runs on the
older RTL used the bench of this commit with ``+core_reset_hold=0``, since that RTL has no hold,
and the core trials of test=shortreset ran with the bench's error limit raised from 20 to 200 so
that all 16 trials finished. The layout was then rebuilt on the frozen outline (run r16 in
``runs.csv``).

Bench runs
----------

===============  ===========================================  ===========================================
Run              RTL before the change (3193612)              RTL with the reset hold (a15db08)
===============  ===========================================  ===========================================
test=oneafter    pass: 400 pairs, line ends 2 edges apart,    pass: the same
                 latency 8
test=shortreset  fail: 13 of 16 core pulses ended the cut     pass: all 16 cut writes end with
                 DICT_DATA write without ``pslverr``, and     ``pslverr``, and the rewritten word reads
                 12 of those left the word unwritten; after   back; no APB pulse serves an access again
                 6 of 12 APB pulses at rest the last write
                 was served again, and 1 of 4 cut writes
                 was applied twice
test=loadpause   pass: 39 loads in 3,000 lines, 38 pauses     pass: the same
                 with a beat 0 held, latency 8
test=midreset    pass                                         pass; this run is now the last part of
                                                              test=reset, since the bench may have
                                                              twelve runs at most
test=stale       fails on the contract check (expected): the  fails on the contract check (expected): the
                 held beat 1 is taken as a one-beat line of   held beat 1 is taken as a one-beat line of
                 tag 5, 4 cycles after the release            tag 5, 69 cycles after the release
===============  ===========================================  ===========================================

One line from the older RTL's core trials:

::

    shortreset: core pulse 1.0 ns at +0.2 ns: the write ended without pslverr
    ERROR 3 at cycle 654 (616.722 ns): shortreset core trial 0: the line of word 140 did not read c0de0000

and from its APB trials:

::

    ERROR 1 at cycle 693 (653.217 ns): shortreset APB trial 0 (1.0 ns at +0.4 ns): DICT_WORDS 2 after the pulse, 1 before: an access was served again

Cause and fix
-------------

Each reset pin was synchronised into both domains from the pin. A pulse between two apb_clk edges
reset only the core end of the register crossing: its acknowledge returned to 0, which could equal
the APB side's new request, so the APB side took the access as answered. The same pulse on
``apb_rst_n`` reset only the core end, which then saw the old request as new and served it again.
Now each pin is synchronised in its own domain, ``dcmp_reset_hold`` keeps the core reset low for
64 more core cycles from a flop, and each domain synchronises the other's reset from those flops.
A pulse reaches both domains or neither.

Layout
------

The floorplan derived the core from the netlist's area, and the new netlist widened it by two
sites. The outline is fixed at RTL freeze, so the core is now set to 153.468 x 109.620 um in the
flow settings. The rebuilt layout (``make layout``) reached the flow's ECO stage with +21.0 ps of
setup slack at SS and +12.7 ps of hold at FF (r14: +28.3 and +9.6), 25,010 cells and no
router marker. Its sign-off is run r17.

Not checked here
----------------

The APB trials cover pulses up to 8.3 ns at three phases and the core trials four offsets from the
request's toggle. The argument for every width and phase is in "dcmp interface", section
"Resets"; the bench does not sweep all of them.
