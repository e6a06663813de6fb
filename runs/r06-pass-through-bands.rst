r05 to r09: scan enable, edge columns, pass-through bands and chain order
==========================================================================

r05 is a clean build (``make clean``, then ``make flow picture``) on a newer RTL: 16,690 cells,
4,708 flops, 2,531 um2. The core grew to 153.5 x 109.6 um and the bands came out at 3.2 um (south)
and 3.9 um (north), with an 18.5 um centre band.

Scan enable
-----------

In the layout flow ``scan_en`` stays a timed input, so that it gets a buffer tree; both sign-off
modes hold it by case analysis. With the functional scan budget of 377 ps on it, its tree to every
SE pin became the worst path of the flow (-13.5 ps in a trial) although no sign-off mode times it.
It changes only between shift and capture at the 10 ns test clock, so the flow now gives its tree a
whole core period (r06). The per-unit reports leave out paths to SE and SI pins.

Edge columns
------------

The free width beside the dictionary rows and the return buffer is shared 0.4 west, 0.2 between
the north row and the return buffer, 0.4 east. A trial at 0.3, 0.4, 0.3 (r07) eased the tightest
routing spot (120% against 119 to 137%) but lost 47 ps on the lane path, so 0.4 stays.

Pass-through bands
------------------

The picture of r06 showed the north and south bands almost empty: the placer has no reason to put
the pass-through stages at their pins, since the wire from pin to pin is the same wherever they sit,
and it spread them over the centre band. r08 holds the 640 cells of stage 1 (576 flops, 64 clock
gates) in a region over the north band and those of stage 2 in the south band, as the floorplan
intends. The centre band then keeps its room for the extractor.

Chain order
-----------

Up to r08 the chains were cut from a list sorted by x alone, where the serpentine of 4.32 um bands
was meant: a sort by x undid the sort by band. Each chain then ran up and down a vertical strip of
the die. r09 orders each domain's flops band by band, alternating direction, and cuts the list into
14 chains of 331 flops on core_clk and 2 of 41 on apb_clk. The placement needed 700 fewer buffers.

=====================  =======  =======  =======  =======
Figure                 r05      r06      r08      r09
=====================  =======  =======  =======  =======
worst setup slack      +48.3    +66.6    +27.1    +76.5
header path            +49.0    +75.8    +54.9    +76.5
lane path              +49.8    +67.1    +27.1    +83.7
mc_last to mc_ready    +48.3    +66.6    +45.7    +79.2
dictionary read        +420.8   +397.1   +344.7   +325.2
return-buffer read                                +545.7
hold, ideal clocks     +21.2    +20.7    +20.4    +19.8
buffers and inverters  7,450    7,437    8,226    7,519
=====================  =======  =======  =======  =======

All slacks in ps at SS, 5% OCV, 28 ps setup uncertainty, ideal clocks. The placement varies by
about 30 ps between runs with small changes, so the lane and header paths are the ones to watch
after the clock tree. The tightest routing spot of r08, at 133% of easy capacity, was at the
north-west corner of the return buffer (x 120 um, y 62 um), where the wires into its channel pass
over its west column on M5 to M7; in r09 it is at the mouth of lane 5's channel (x 56 um, y 46 um),
at 124%. Global routing was not run.

The placed netlist (scan flops, stitched chains, port buffers, repairs) was proved equal to the
synthesised netlist with scan_en = 0, register by register, by the equivalence checker, with the
scan outputs taken off both.
