# Pin order of the routed block

# read the arguments: the routed DEF and the CSV to write
if {[llength $argv] != 2} {
    puts stderr "pins: give the DEF and the CSV"
    exit 2
}
lassign $argv def_path csv_path

# read the die and the signal pins
# Each signal pin has one shape placed with orientation N; the supply pins are left out.
set die {}
set pins {}
set in_pins 0
set def [open $def_path]
while {[gets $def line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu]} continue
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        set die [list $x0 $y0 $x1 $y1]
        continue
    }
    if {[regexp {^PINS \d+} $line]} {
        set in_pins 1
        continue
    }
    if {!$in_pins} continue
    if {[regexp {^END PINS} $line]} break
    if {[regexp {^\s*- (\S+) \+ NET} $line -> name]} {
        set signal [expr {![regexp {USE (POWER|GROUND)} $line]}]
        set layer ""
        continue
    }
    if {!$signal} continue
    if {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer lx0 ly0 lx1 ly1]} continue
    if {[regexp {\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> px py orient]} {
        if {$orient ne "N" || $layer eq ""} {
            puts stderr "pins: $name has orientation $orient or no shape, which this script does not read"
            exit 1
        }
        lappend pins [list $name $layer [expr {$px + $lx0}] [expr {$py + $ly0}] [expr {$px + $lx1}] [expr {$py + $ly1}]]
    }
}
close $def
if {![llength $die] || ![info exists dbu] || ![llength $pins]} {
    puts stderr "pins: $def_path has no die, units or signal pins"
    exit 1
}
lassign $die x0 y0 x1 y1

# give each pin the edge that its shape touches, and its position along that edge
set rows {}
set order {west 0 north 1 east 2 south 3}
foreach pin $pins {
    lassign $pin name layer sx0 sy0 sx1 sy1
    set sides {}
    if {$sx0 == $x0} { lappend sides west }
    if {$sx1 == $x1} { lappend sides east }
    if {$sy0 == $y0} { lappend sides south }
    if {$sy1 == $y1} { lappend sides north }
    if {[llength $sides] != 1} {
        puts stderr "pins: $name touches [expr {[llength $sides] ? [join $sides { and }] : {no edge}}] of the die"
        exit 1
    }
    set side [lindex $sides 0]
    set x [expr {($sx0 + $sx1) / 2.0 / $dbu}]
    set y [expr {($sy0 + $sy1) / 2.0 / $dbu}]
    set along [expr {$side in {west east} ? $y : $x}]
    lappend rows [list [dict get $order $side] $along $name $side $layer $x $y]
}

# write west and east from south to north, north and south from west to east
set csv [open $csv_path w]
puts $csv "pin,side,layer,x_um,y_um"
set count {}
foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
    lassign $row rank along name side layer x y
    puts $csv [format "%s,%s,%s,%.3f,%.3f" $name $side $layer $x $y]
    dict incr count $side
}
close $csv
puts "pins: [llength $rows] signal pins ([join [lmap {side n} $count {string cat $side " " $n}] {, }]) in $csv_path"
