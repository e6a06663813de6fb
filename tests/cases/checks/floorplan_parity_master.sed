# Bad input of the parity derivative's floorplan check: lane 0's bank 0 on the master that the
# derivative replaces
s/^\(    - g_lane\\\[0\\\]\.u_lane\.u_bank0\.u_ram \)fakeram7_256x34 /\1fakeram7_256x32 /
# and its two parity bits' pins, which the old master lacks, taken off their nets
s/ ( g_lane\\\[0\\\]\.u_lane\.u_bank0\.u_ram \(rd_out\|wd_in\)\[3[23]\] )//g
