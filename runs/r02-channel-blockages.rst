r02 and r03: density blockages in the macro channels
=====================================================

The first placement limited the lane channels and the return-buffer channel to 60% density, to keep
other logic away from the macro pins. The placer treated the limit as a full blockage: all nine
channels came out empty (0 cells in each), so the lane command registers and half-line registers,
which the floorplan puts beside their macros (DR-9), sat outside the channels.

=====================  =============  =============
Figure                 r02 (60%)      r03 (none)
=====================  =============  =============
worst setup slack      -97.5 ps       +3.1 ps
total negative slack   -1163.9 ps     0
header path            -37.9 ps       +3.1 ps
lane path              -25.9 ps       +93.2 ps
routability            crowded        3% of die over capacity
=====================  =============  =============

The placement check of r02 also foresaw 11,740 violations at the first detailed routing; r03 foresaw
none of that size, with the tightest spot at 135% of capacity. The blockages were dropped
(FP_CHANNEL_DENSITY = 0 in flow/flow.mk). Without them the timing-driven placement fills each
channel with its lane's registers.

The worst path of r03 ran from the fill buffer to the header's prefix sum through four FAx1 cells
(108 to 131 ps each at SS), which led to r04.
