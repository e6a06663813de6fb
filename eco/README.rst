Functional change of release 1.3
================================

Release 1.3 changes the APB slave so that an access which the APB master still presents when the
APB domain leaves reset is no longer served a second time ("Design review", row SP-8). Before the
change, a DICT_DATA write with dict_autoinc held through an APB reset could load two dictionary
words. The change will be made in metal only, from spare cells, on the signed-off base layout, so
rtl/ and tb/ stay frozen and the change is kept here as two patches that make applies to a copy.

The RTL patch
-------------

``rtl.patch`` changes ``dcmp_apb_slave`` only. It adds one flop and a few gates:

==============  ===============================================================================
Signal          Function
==============  ===============================================================================
``setup_seen``  flop on apb_clk without reset, so it samples through an APB reset:
                ``setup_seen <= apb_psel & ~busy & (~apb_penable | setup_seen)``. It is set by a
                setup phase while the slave is idle, held while ``apb_psel`` stays high and the
                slave is not busy, and cleared once the slave is busy or ``apb_psel`` falls
``late``        ``apb_penable & ~setup_seen``: an access first seen in its access phase whose
                setup phase the slave did not see
``refuse``      ``start & (~mapped | ~core_rst_n | late)``
``accept``      ``start & mapped & core_rst_n & ~late``
==============  ===============================================================================

An access whose setup phase falls in the last cycles of an APB reset is still served, because the
flop records that setup phase while the slave's synchronised reset is low (test=reset, "first read
after APB reset", passes unchanged). An access that the slave took before the reset has cleared the
flop, so if the master still presents it after the reset it is refused at once with ``pslverr``
and has no effect. Nothing else in the design changes.

The bench patch
---------------

``bench.patch`` adds one run to tb/dcmp_tb.sv, selected by ``+test=apbheld``, and leaves every
other run as it is. The run writes two known words at dictionary addresses 0x114 and 0x115, sets
DICT_ADDR back to 0x114 and starts a DICT_DATA write with dict_autoinc. The master keeps
``apb_psel``, ``apb_penable``, the address and the data presented until ``apb_pready``, while
``apb_rst_n`` is pulsed low for 41 ns from 3 ns after the request toggles. The reset reaches the
slave after the core has taken the write and before its answer, so the core loads the word once,
and a second word can only come from the access being served again after the reset.

The run then checks the following, each failure as an ERROR line that starts with ``apbheld:``:

- the held write ends after the reset, and with ``pslverr`` ("no pslverr" otherwise)
- DICT_WORDS rose by at most 1 ("two words written" otherwise), and DICT_ADDR stepped by as many
  words as were written
- word 0x115 still holds its old value and word 0x114 the held or the old value, read back by a
  one-beat line of 16 full matches of each word ("two words written" when 0x115 holds the held
  word)

On the unpatched RTL the run fails with "no pslverr" and "two words written" (DICT_WORDS rises by
2 and word 0x115 holds the held word). On the patched RTL it passes.

Make targets
------------

Every output goes under build/eco.

==================  ==========================================================================
Target              What it does
==================  ==========================================================================
``eco-src``         copies rtl/ and tb/ into build/eco/src and applies both patches there. It
                    fails if either patch needs an offset or fuzz, or does not apply
``eco-bench``       builds the bench from the patched copy with tb/bench.mk's options (4
                    threads), and runs every run of signoff/dcmp_eco.toml at 943 ps and of
                    signoff/dcmp_eco_fast.toml at 869 ps: its design file's twelve and its extra
                    bench's +test=apbheld. Logs are in build/eco/bench/PERIOD/. It fails if any
                    run fails or if +test=apbheld is missing, and ends with a summary line
``eco-bench-base``  builds the patched bench against the unpatched rtl/ and runs +test=apbheld at
                    both periods. It passes only if each run fails, and every ERROR line is a
                    "two words written" or "no pslverr" of the held write
``eco-synth``       synthesises the patched RTL with tools/synth.tcl, build/kit, the functional
                    SDC of the synth target and 8 threads into build/eco/syn/dcmp.v, with its
                    log. It depends on ``lib``, and keeps the netlist while its inputs are
                    unchanged
==================  ==========================================================================

design_eco.json and design_eco_fast.json are design.json and design_fast.json with the RTL and
bench files taken from build/eco/src, so run ``make eco-src`` before anything reads them. They keep
the twelve locked runs: a design file's bench holds twelve runs at most, so the ECO's
configurations add ``+test=apbheld`` as an extra bench of the same top.
