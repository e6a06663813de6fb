# Scan chain cut in a netlist copy

# read the arguments
lassign $argv netlist order chain index copy
if {$copy eq ""} {
    puts stderr "usage: tclsh tests/scan/cut_chain.tcl NETLIST ORDER CHAIN INDEX COPY"
    exit 2
}

# find the flop at the index of the chain, or at its middle
set flops {}
set file [open $order]
foreach line [split [read $file] \n] {
    if {[llength $line] == 3 && [lindex $line 0] == $chain} {
        lappend flops [lindex $line 2]
    }
}
close $file
if {$index eq "middle"} {
    set index [expr {[llength $flops] / 2}]
}
set name [lindex $flops [expr {$index - 1}]]
if {$name eq ""} {
    puts stderr "cut: no flop $index in chain $chain of $order"
    exit 1
}

# leave the scan input of that flop open in the copy
set file [open $netlist]
set text [read $file]
close $file
set start [string first "\\$name " $text]
if {$start < 0} {
    puts stderr "cut: $name not found in $netlist"
    exit 1
}
set end [string first ";" $text $start]
set instance [string range $text $start $end]
set cut [regsub {\.SI\([^()]*\)} $instance ".SI()"]
if {$cut eq $instance} {
    puts stderr "cut: $name has no SI connection"
    exit 1
}
set file [open $copy w]
puts -nonewline $file [string replace $text $start $end $cut]
close $file
puts "cut: chain $chain broken at flop $index ($name), scan input left open, in $copy"
