r69: APB wait states by access, a probe of the bench runs
=========================================================

"dcmp interface", section APB access, gives exact wait states: 4 for every mapped access served with
the core out of reset, 4 or 5 for a DICT_DATA write. The bench holds each access to at most 8 and
prints no count. ``sh runs/apb_waits_probe.sh eco`` and ``sh runs/apb_waits_probe.sh parity`` (after
``make eco-src parity-src``, on commit 48a60eb) build a scratch copy of each product's bench with
one added line that prints every access's wait states from the bench's transfer task, run the
product's bench runs (``design_eco.json`` with test=apbheld, ``design_parity.json``) at 943 ps and
869 ps with apb_clk at 10 ns, and count the accesses by kind, address and outcome; the table below
sums that output. Every run passed. The probe gives no verdict and is not in ``make ci`` or ``make
signoff``; its own guard, that the added line is placed exactly once, stopped a first version that
also placed it in test=apbheld's transfer. Release 1.5's derivative runs release 1.3's RTL and
bench, so release 1.3's product (``eco``) stands for both.

=======================================================  =============  ======================
Accesses, both periods, every run                        1.3's product  parity derivative
=======================================================  =============  ======================
DICT_DATA write served, 4 wait states                    9,293          9,433
DICT_DATA write served, 5 wait states                    4,204          4,238
other mapped access served, 4 wait states                1,041          2,081
other mapped access served, 5 or 6 wait states           2 (6)          4 (two of 5, two of 6)
refused at once (pslverr, no wait state)                 150            210
waiting when the APB domain sees a core reset (pslverr)  34, after 4    34, after 4
cut by the bench's APB reset (no end)                    4              4
=======================================================  =============  ======================

A DICT_DATA write took 5 wait states in 62% of its accesses at 943 ps and under 0.5% at 869 ps
(release 1.3's product: 4,175 of 6,749 and 29 of 6,748). The only other accesses beyond 4 are in
test=reset, one at each period in each product: the read that the bench starts in the first
apb_clk cycle after ``apb_rst_n`` rises, while the slave's synchronised reset is still low (DICT_ADDR
after the APB reset cut a read, 6 wait states; in the derivative also PARITY_CONTROL after the APB
reset with parity_flip in force, 5). The slave takes such an access from its access phase once it
leaves reset, so the master counts the cycles of the slave's reset as wait states. "dcmp
interface", section APB access, states this beside its table.

What the probe covers: the phases between the two clocks that the bench runs reach at 943 and 869
ps, with apb_clk at 10 ns, on the RTL. It does not prove the count at every phase, and it did not
run on the netlists.
