# Bad input of the floorplan check on the derivative: lane 2's bank 1 placed 3 sites (0.162 um, 162
# database units) west of where the floorplan put it, so that lane column 2's channel narrows by
# 0.162 um; every other line is copied
/^ *- g_lane\\\[2\\\]\.u_lane\.u_bank1\.u_ram fakeram7_256x32 \+ [A-Z]+ \( [0-9]+ [0-9]+ \) N ;$/ {
    for (i = 1; i <= NF; i++) {
        if ($i == "(") {
            $(i + 1) = $(i + 1) - 162
            moved = 1
            break
        }
    }
}
{ print }
END { if (!moved) { print "floorplan_narrow_channel.awk: no lane 2 bank 1 line" > "/dev/stderr"; exit 1 } }
