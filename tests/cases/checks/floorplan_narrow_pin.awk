# Bad input of the floorplan check on the derivative: the west pin mc_data[200] placed 0.192 um (192
# database units, four M4 tracks) higher than the base's pin order gives it; every other line is copied
/^ *- mc_data\[200\] \+ NET mc_data\[200\] / { pin = 1 }
pin && /^ *\+ (FIXED|PLACED) \( [0-9]+ [0-9]+ \) N ;$/ {
    $5 = $5 + 192
    pin = 0
    moved = 1
}
{ print }
END { if (!moved) { print "floorplan_narrow_pin.awk: no mc_data[200] pin" > "/dev/stderr"; exit 1 } }
