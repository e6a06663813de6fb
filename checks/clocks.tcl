# Clock skew and insertion delay check

# clocks and corners to measure
set clocks {core_clk apb_clk}
set corners {SS FF}

# skew limit of the specification, which states none
# The 25 ps of "dcmp plan: floorplan and clocking" (Clocking) is the tree builder's aim, not a limit,
# so the skew is reported and not judged until the specification gives one.
set skew_limit_ps ""

set failed 0
set checked 0
proc result {ok name text} {
    global failed checked
    incr checked
    if {$ok} {
        puts [format "PASS  %-18s %s" $name $text]
    } else {
        puts [format "FAIL  %-18s %s" $name $text]
        incr failed
    }
}
proc stop {text} {
    puts "FAIL  inputs             $text"
    puts "CHECK clocks FAIL: $text"
    exit 1
}
proc read_list {path} {
    set file [open $path]
    set items [split [string trim [read $file]] \n]
    close $file
    return $items
}

# find the inputs: the final design when it exists, else the placed one
foreach name {KIT_DIR FLOW_DIR SDC_FUNC} {
    if {![info exists ::env($name)]} {
        stop "$name is not set: run the check through make, which reads flow/flow.mk"
    }
}
set kit $::env(KIT_DIR)
set flow $::env(FLOW_DIR)
if {[info exists ::env(CHECK_DEF)]} {
    set def $::env(CHECK_DEF)
} elseif {[file exists $flow/final.def]} {
    set def $flow/final.def
} else {
    set def $flow/placed.def
    puts "NOTE  no routed design yet ($flow/final.def): measuring the placed design"
}
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $::env(SDC_FUNC)}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$flow/final.spef"}]
foreach path [list $def $sdc $kit/lef.list {*}[lmap corner $corners {string cat $kit/lib_$corner.list}]] {
    if {![file exists $path]} {
        stop "$path is missing"
    }
}

# read the libraries of each corner, the layout and the functional constraints
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212
define_corners {*}$corners
foreach corner $corners {
    foreach lib [read_list $kit/lib_$corner.list] {
        read_liberty -corner $corner $lib
    }
}
foreach lef [read_list $kit/lef.list] {
    read_lef $lef
}
read_def $def
read_sdc $sdc
puts "clocks: $def with $sdc at [join $corners { and }]"

# propagate the clocks without derates, so that each corner's arrivals compare among themselves
set_propagated_clock [all_clocks]
unset_timing_derate

# take parasitics from the SPEF, the routed wires or the placement, in that order
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[file exists $spef]} {
    read_spef $spef
    puts "NOTE  parasitics from $spef"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    puts "NOTE  parasitics extracted from the routed wires"
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    puts "NOTE  parasitics estimated from the placement: the design has no routed wires"
}

# find whether a clock net reaches the port through a clock buffer, passing clock gates
proc buffered {net} {
    global buffered_net
    set key [get_full_name $net]
    if {[info exists buffered_net($key)]} {
        return $buffered_net($key)
    }
    set answer 0
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 1} {
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set answer 1
        } elseif {[string match ICG* $master]} {
            set answer [buffered [get_nets -of_objects [get_pins -of_objects $cell -filter "name == CLK"]]]
        }
    }
    set buffered_net($key) $answer
    return $answer
}

# measure each clock at each corner: sinks, insertion delay and skew at the rising edge
set rows {}
foreach clock $clocks {
    if {![llength [get_clocks -quiet $clock]]} {
        result 0 "$clock tree" "no clock $clock in $sdc"
        continue
    }
    set sinks [all_registers -clock_pins -clock $clock]
    set bare 0
    foreach pin $sinks {
        if {![buffered [get_nets -of_objects $pin]]} {
            incr bare
        }
    }
    result [expr {[llength $sinks] > 0 && !$bare}] "$clock tree" \
        "$bare of [llength $sinks] register and macro clock pins reached without a clock buffer"
    foreach corner $corners {
        sta::with_output_to_variable text [list report_clock_latency -clocks $clock -scenes $corner -digits 1]
        set rise [string range $text [string first "rise -> rise" $text] [string first "fall -> fall" $text]]
        if {![regexp {\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\n\s*([-0-9.]+)\s+skew} $rise -> early late skew] ||
            ![regexp {\n\s*[-0-9.]+\s+network latency (\S+)\n\s+[-0-9.]+\s+network latency (\S+)} $rise -> first last]} {
            result 0 "$clock $corner" "no clock latency report"
            continue
        }
        lappend rows [list $clock $corner [llength $sinks] $early $late $skew $first $last]
    }
}

# report the table
puts ""
puts [format "%-9s %-6s %6s %14s %14s %9s  %s" clock corner sinks "insertion min" "insertion max" skew \
    "earliest and latest sink"]
foreach row $rows {
    lassign $row clock corner count early late skew first last
    puts [format "%-9s %-6s %6d %11s ps %11s ps %6s ps  %s, %s" $clock $corner $count $early $late $skew $first $last]
}
puts ""

# judge the skew when the specification gives a limit
if {$skew_limit_ps eq ""} {
    puts "NOTE  the specification states no skew limit: skew is reported, not judged"
} else {
    foreach row $rows {
        lassign $row clock corner count early late skew
        result [expr {$skew <= $skew_limit_ps}] "$clock $corner" "skew $skew ps (limit $skew_limit_ps ps)"
    }
}

# finish with the verdict
if {$failed} {
    puts "CHECK clocks FAIL: $failed of $checked items failed on $def"
    exit 1
}
puts "CHECK clocks PASS: $checked items on $def"
exit 0
