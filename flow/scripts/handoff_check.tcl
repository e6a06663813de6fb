# Read-back checks of the hand-off views

proc read_list {path} {
    set file [open $path]
    set items [split [string trim [read $file]] \n]
    close $file
    return $items
}

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

set failed 0
set passed 0
proc check {name ok detail} {
    global failed passed
    if {$ok} {
        incr passed
        puts "handoff-check: pass: $name: $detail"
    } else {
        incr failed
        puts "handoff-check: FAIL: $name: $detail"
    }
}

# list the names that one set has and the other lacks
proc differ {names expected} {
    set have [dict create {*}[concat {*}[lmap name $names {list $name 1}]]]
    set want [dict create {*}[concat {*}[lmap name $expected {list $name 1}]]]
    set extra [lmap name $names {expr {[dict exists $want $name] ? [continue] : $name}}]
    set missing [lmap name $expected {expr {[dict exists $have $name] ? [continue] : $name}}]
    return [join [list [string trim "[llength $extra] extra [lrange $extra 0 4]"] \
        [string trim "[llength $missing] missing [lrange $missing 0 4]"]] ", "]
}

# first value of a pin's late arc of one type, at the first point of its table
proc model_value {lib_path pin type {related ""}} {
    set text [read_text $lib_path]
    set start [string first "pin(\"$pin\") \{" $text]
    if {$start < 0} { return "" }
    set end [string first "\n    pin(" $text [expr {$start + 1}]]
    if {$end < 0} { set end [string length $text] }
    set body [string range $text $start $end]
    foreach group [lrange [split [string map [list "timing() \{" \x01] $body] \x01] 1 end] {
        if {![regexp "timing_type : $type;" $group]} continue
        if {[string match "*sdf_cond*" $group]} continue
        if {$related ne "" && ![string match "*related_pin : \"$related\";*" $group]} continue
        if {[regexp {values\("(-?[0-9.]+)} $group -> value]} { return $value }
    }
    return ""
}

set dir $::env(HANDOFF_DIR)
set design $::env(DESIGN)

# link the routed netlist on the kit at SS: its ports are the count that every view must have
foreach lef [read_list $::env(KIT_DIR)/lef.list] {
    read_lef $lef
}
foreach lib [read_list $::env(KIT_DIR)/lib_SS.list] {
    read_liberty $lib
}
read_verilog $dir/$design.v
link_design $design
set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
set port_count [llength $ports]
check netlist [expr {$port_count > 0}] "$design.v links with $port_count ports and [llength [get_cells *]] cells"

# annotate every driver from the SPEF
read_spef $dir/$design.spef
with_output_to_variable text { report_parasitic_annotation }
set unannotated -1
set partial -1
regexp {Found (\d+) unannotated drivers} $text -> unannotated
regexp {Found (\d+) partially unannotated drivers} $text -> partial
check spef [expr {$unannotated == 0 && $partial == 0}] \
    "$design.spef: $unannotated unannotated and $partial partially annotated drivers"

# read the constraints without the helper procedure
read_sdc $dir/$design.sdc
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
check sdc [expr {$clocks eq {apb_clk core_clk}}] "$design.sdc reads alone and defines the clocks $clocks"

# the die of the routed layout
set die {}
set def [open $::env(HANDOFF_SRC)/final.def]
while {[gets $def line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu]} continue
    if {[regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $line -> width height]} {
        set die [list [expr {$width * 1000 / $dbu}] [expr {$height * 1000 / $dbu}]]
        break
    }
}
close $def

# read the abstract back: size, signal pins, supply pins and obstructions
read_lef $dir/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL" || $master eq ""} {
    check lef 0 "$design.lef holds no macro $design"
} else {
    set signal {}
    set supply {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            lappend supply [$mterm getName]
        } else {
            lappend signal [$mterm getName]
        }
    }
    set obstructed [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
    set routing {M1 M2 M3 M4 M5 M6 M7 M8 M9}
    set unblocked [lmap layer $routing {expr {$layer in $obstructed ? [continue] : $layer}}]
    set size [list [$master getWidth] [$master getHeight]]
    check lef/size [expr {$size eq $die}] "$design.lef is [join $size { x }] nm, the DEF's die [join $die { x }] nm"
    check lef/pins [expr {[lsort $signal] eq $ports}] \
        "$design.lef has [llength $signal] signal pins against $port_count ports ([differ [lsort $signal] $ports])"
    check lef/supply [expr {[lsort $supply] eq {VDD VSS}}] "$design.lef has the supply pins $supply"
    check lef/obstructions [expr {![llength $unblocked]}] \
        "$design.lef blocks [llength $obstructed] layers, with [llength $unblocked] of M1 to M9 open $unblocked"
}

# read each timing model back: one cell with the netlist's ports, arcs of every kind, a corner of its own
set corners {SS TT FF}
foreach corner $corners {
    set path $dir/${design}_$corner.lib
    if {[catch {read_liberty $path} message]} {
        check lib/$corner 0 "$path does not read: $message"
        continue
    }
    set cell [get_lib_cells -quiet ${design}_$corner/$design]
    if {$cell eq ""} {
        check lib/$corner 0 "$path has no cell $design in a library ${design}_$corner"
        continue
    }
    set pins [lsort [lmap pin [get_lib_pins -of_objects $cell] {expr {[$pin is_bus] ? [continue] : [get_name $pin]}}]]
    set roles {}
    foreach arcs [$cell timing_arc_sets] {
        dict incr roles [$arcs role]
    }
    set kinds [lmap role {setup hold {Reg Clk to Q} combinational} {expr {[dict exists $roles $role] ? [dict get $roles $role] : 0}}]
    check lib/$corner [expr {$pins eq $ports && 0 ni $kinds}] \
        "${design}_$corner.lib has [llength $pins] pins ([differ $pins $ports]), arcs setup [lindex $kinds 0], hold [lindex $kinds 1], clock to output [lindex $kinds 2], combinational [lindex $kinds 3]"
    set clock_to_output($corner) [model_value $path lc_valid rising_edge core_clk]
    set insertion($corner) [model_value $path core_clk max_clock_tree_path]
    puts [format "handoff-check: %s: mc_data\[0\] setup %s ps, hold %s ps; mc_last to mc_ready %s ps; lc_valid clock to output %s ps; core_clk insertion %s ps, period %s ps" \
        $corner [model_value $path {mc_data[0]} setup_rising core_clk] [model_value $path {mc_data[0]} hold_rising core_clk] \
        [model_value $path mc_ready combinational mc_last] $clock_to_output($corner) $insertion($corner) \
        [model_value $path core_clk minimum_period core_clk]]
}

# see that each model has its own corner: FF faster than TT, TT faster than SS
set ordered 1
foreach {fast slow} {FF TT TT SS} {
    foreach figure {clock_to_output insertion} {
        set pair [list [set ${figure}($fast)] [set ${figure}($slow)]]
        if {"" in $pair || [lindex $pair 0] >= [lindex $pair 1]} {
            set ordered 0
        }
    }
}
check lib/corners $ordered "lc_valid clock to output FF $clock_to_output(FF), TT $clock_to_output(TT), SS $clock_to_output(SS) ps"

# pin order: one row for each port
set rows [lrange [read_list $dir/${design}_pins.csv] 1 end]
set names [lsort [lmap row $rows {lindex [split $row ,] 0}]]
set sides {}
foreach row $rows {
    dict incr sides [lindex [split $row ,] 1]
}
check pins [expr {$names eq $ports}] "${design}_pins.csv has [llength $rows] rows ([differ $names $ports]), $sides"

puts "handoff-check: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
