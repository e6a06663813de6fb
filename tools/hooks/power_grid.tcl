# Power grid with fed rail ends

# build the grid, with short straps where a rail runs on past its last strap by over half a pitch
# Row pieces that start beside a macro can end up to 5.4 um from their first M2-M5 stack. In layout
# r19 a clock leaf buffer at such an end lost 8.4 of its 13.7 mV along 3.9 um of M1 and M2 rail.
pdngen -feed_rail_ends
