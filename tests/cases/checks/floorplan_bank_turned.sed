# Bad input of the floorplan check: lane 2's bank 0 placed unmirrored, so its pins face west
s/^\( *- g_lane\\\[2\\\]\.u_lane\.u_bank0\.u_ram fakeram7_256x32 + [A-Z]* ( [0-9]* [0-9]* )\) FN ;/\1 N ;/
