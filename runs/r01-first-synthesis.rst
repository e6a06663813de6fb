r01: first synthesis and the outline
====================================

The RTL was synthesised at the slow corner with LVT and RVT cells, at core_clk 943 ps, registers
kept as written and the instantiated clock gates kept. SLVT was not needed.

=====================  ========  =================================
Cells                  Count     Note
=====================  ========  =================================
all standard cells     16,423    34% of the 48,000 planned
flops                  4,664     all DFFHQNx*, each with an SDFH twin
clock gates            164       ICGx1, all instantiated
buffers and inverters  4,304
macros                 20        16 fakeram7_256x32, 4 fakeregfile_64x64
=====================  ========  =================================

Cell area is 2,490.5 um2 and macro area 6,554.2 um2 (LEF sizes). At 54% and 1.4:1 the core is
153.2 x 109.4 um. The count is far below the plan. As the plan had settled for this case (review
row DR-8), LANES stays at 8 and the planned size should follow the count. Nothing was padded.

Vertical stack (DR-10)
----------------------

The plan's stack as it stood before this run (3 + 42 + 24 + 42 + 3 um, about 120 um with halos) was
sized for the larger extractor that the plan expected. A synthesis with the units kept apart gave
the extractor 770 um2 and the header 323 um2. These are the cells of the centre band, and at 70%
density over the 107 um of the dictionary rows they need 15 um. The stack is then
3 + 42 + 15 + 42 + 3 = 105 um, which fits in 109.4 um, so the two-row arrangement stands. The
floorplan script fails if the core is lower than this stack: with the plan's earlier 24 um centre
band (``make fp FP_CENTRE_MIN=24``) it stops with "the core is 109.62 um high, below the stack of
114.00 um; the macro arrangement needs a redesign (DR-10)". Once the macros sit on the 2.16 um grid
of rows and M4 tracks, the centre band is 18.5 um and the bands are 3.2 um (south) and 3.9 um
(north).

The latest path at synthesis, by the tool's estimate, ran from the fill buffer through the header's
length check (+4 ps).
