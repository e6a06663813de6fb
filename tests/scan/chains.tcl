# Scan chain trace of a netlist

# read the arguments
lassign $argv netlist report expect order
if {$order eq ""} {
    puts stderr "usage: tclsh tests/scan/chains.tcl NETLIST REPORT EXPECT ORDER"
    exit 2
}

# strip the escape of a Verilog or database name
proc plain {name} {
    return [string map {\\ ""} [string trim $name]]
}

# read the chain report
set file [open $report]
set chains {}
foreach line [split [read $file] \n] {
    if {[regexp {^chain +([0-9]+) on (\S+): +([0-9]+) flops, from (\S+) to (\S+)$} $line -> k clock length first last]} {
        dict set chains $k [list $clock $length [plain $first] [plain $last]]
    }
}
close $file
if {[dict size $chains] == 0} {
    puts stderr "chains: no chain in $report"
    exit 1
}
puts "chains: [dict size $chains] chains in $report"

# index the drivers of every net
# Only the cells that a chain may pass are indexed: buffers, inverters and scan flops.
set file [open $netlist]
set text [read $file]
close $file
set cells 0
foreach statement [split $text ";"] {
    if {![regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$} $statement -> master name pins]} {
        continue
    }
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set kind [expr {[regexp {^(CK)?INV} $master] ? "inverter" : "buffer"}]
        set from A
        set to Y
    } elseif {[string match SDF* $master]} {
        set kind flop
        set from SI
        set to QN
    } else {
        continue
    }
    set pin_nets {}
    foreach {-> pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\(([^()]*)\)} $pins] {
        dict set pin_nets $pin [plain $net]
    }
    if {![dict exists $pin_nets $to]} {
        continue
    }
    set input ""
    if {[dict exists $pin_nets $from]} {
        set input [dict get $pin_nets $from]
    }
    set driver([dict get $pin_nets $to]) [list $kind [plain $name] $input]
    incr cells
}
puts "chains: $cells buffers, inverters and scan flops in $netlist"

# follow each chain back from scan_out[k] to scan_in[k]
set failures 0
set out [open $expect w]
set listing [open $order w]
dict for {k entry} $chains {
    lassign $entry clock length first last
    set net "scan_out\[$k\]"
    set flops {}
    set inverters 0
    set error ""
    while {$net ne "scan_in\[$k\]"} {
        if {[regexp {^scan_in\[} $net]} {
            set error "reaches $net"
            break
        }
        if {![info exists driver($net)]} {
            set error "net $net has no buffer, inverter or scan flop as driver"
            break
        }
        lassign $driver($net) kind name input
        if {$kind eq "flop"} {
            if {[llength $flops] > 100000} {
                set error "runs in a loop at $name"
                break
            }
            lappend flops $name
        } elseif {$kind eq "inverter"} {
            incr inverters
        }
        if {$input eq ""} {
            set error "$kind $name has no input net"
            break
        }
        set net $input
    }

    # compare the trace with the report
    set count [llength $flops]
    if {$error eq "" && $count != $length} {
        set error "$count flops traced, $length in the report"
    }
    if {$error eq "" && ([lindex $flops end] ne $first || [lindex $flops 0] ne $last)} {
        set error "ends [lindex $flops end] and [lindex $flops 0] differ from the report's $first and $last"
    }
    if {$error ne ""} {
        puts "chains: chain $k FAILED: $error"
        incr failures
        continue
    }

    # every flop inverts through QN, and so does each inverter on the way
    set inversion [expr {($count + $inverters) % 2}]
    puts [format "chains: chain %2d on %s: %4d flops, %3d inverters, output %s" $k $clock $count $inverters \
        [expr {$inversion ? "inverted" : "true"}]]
    puts $out "$k $clock $count $inversion"

    # list the flops from scan_in to scan_out
    set index 0
    foreach name [lreverse $flops] {
        puts $listing "$k [incr index] $name"
    }
}
close $out
close $listing
if {$failures} {
    puts "chains: $failures chains FAILED"
    exit 1
}
puts "chains: [dict size $chains] chains traced, written to $expect and $order"
