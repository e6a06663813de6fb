# Port timing of the routed block at one corner

proc read_list {path} {
    set file [open $path]
    set items [split [string trim [read $file]] \n]
    close $file
    return $items
}

proc ps {seconds} {
    format %.3f [expr {$seconds * 1e12}]
}

set corner $::env(HANDOFF_CHECK_CORNER)
set out [open $::env(HANDOFF_CHECK_OUT) w]
proc emit {args} {
    puts $::out [join $args \t]
    flush $::out
}

# load the layout with this corner alone
foreach lef [read_list $::env(KIT_DIR)/lef.list] {
    read_lef $lef
}
foreach lib [read_list $::env(KIT_DIR)/lib_$corner.list] {
    read_liberty $lib
}
read_def $::env(HANDOFF_CHECK_DEF)
read_spef $::env(HANDOFF_CHECK_SPEF)
# Drivers whose pin is on no net (the open outputs of spare gates) carry no parasitics and drive
# nothing: they are counted apart, not as unannotated.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated -1
set partial -1
set open 0
set found -1
set section ""
foreach line [split $text \n] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> found]} {
        set section unannotated
        set unannotated 0
    } elseif {[regexp {^Found} $line]} {
        set section ""
    } elseif {$section eq "unannotated" && [string trim $line] ne ""} {
        set name [string trim $line]
        set pins [get_pins -quiet $name]
        if {![llength $pins] || [set iterm [sta::sta_to_db_pin $pins]] eq "NULL" || [$iterm getNet] ne "NULL"} {
            incr unannotated
        } else {
            incr open
        }
    }
}
if {$found >= 0 && $unannotated + $open != $found} {
    error "handoff timing: $found unannotated drivers reported, [expr {$unannotated + $open}] listed"
}
regexp {Found (\d+) partially unannotated drivers} $text -> partial
emit annotation $unannotated $partial $open
puts "timing $corner: layout and parasitics read, $unannotated unannotated and $partial partially annotated drivers,\
    $open open outputs"

# read the constraints without port budgets, drivers and loads, the tree built
# Each input then starts at 0 with no slew and each output drives no load outside the block, the
# first point of the model's tables.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_CHECK_SDC)
set_propagated_clock [all_clocks]
set_input_transition 0 [all_inputs]
set_load 0 [all_outputs]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set data_inputs [lmap port [get_ports -filter "direction == input"] {
    expr {[get_full_name $port] in $clock_ports ? [continue] : $port}
}]

# measure setup and hold of each input at the registers, against each capturing clock
# The input is unclocked, so every clock that captures it is checked; each constraint is the data
# arrival less the capture clock's delay, plus the check's own margin, as the model defines it.
sta::set_use_default_arrival_clock 1
set_input_delay 0 $data_inputs
foreach port $data_inputs {
    set name [get_full_name $port]
    foreach {min_max check} {max setup min hold} {
        set worst {}
        foreach end [find_timing_paths -from $port -path_delay $min_max -group_path_count 3 -endpoint_path_count 1] {
            if {[$end is_output_delay] || [$end target_clk] eq "NULL"} continue
            set clock [get_name [$end target_clk]]
            set arrival [$end data_arrival_time]
            set latency [$end target_clk_delay]
            set margin [$end margin]
            set value [expr {$check eq "setup" ? $arrival - $latency + $margin : $latency - $arrival + $margin}]
            if {![dict exists $worst $clock] || $value > [lindex [dict get $worst $clock] 0]} {
                dict set worst $clock [list $value $arrival [get_full_name [$end pin]]]
            }
        }
        dict for {clock found} $worst {
            lassign $found value arrival endpoint
            emit $check $name $clock [ps $value] [ps $arrival] $endpoint
        }
    }
}
unset_input_delay $data_inputs
sta::set_use_default_arrival_clock 0
puts "timing $corner: setup and hold of [llength $data_inputs] inputs measured"

# measure the clock-to-output times without OCV
# The model's delay arcs leave the derates out, since the top derates the block's cell as it does every
# other; its setup and hold arcs keep them. Each output is timed on the clock that the model names.
unset_timing_derate
set timed {}
foreach line [read_list $::env(HANDOFF_CHECK_CLOCKS)] {
    lassign [split $line \t] port clock
    if {$port eq ""} continue
    dict lappend timed $clock [get_ports $port]
}
dict for {clock ports} $timed {
    set_output_delay 0 -clock $clock $ports
}

# time an output that the model gives no clock against every clock, so that its paths show
set named [lmap port [concat {*}[dict values $timed]] {get_full_name $port}]
foreach port [all_outputs] {
    if {[get_full_name $port] in $named} continue
    foreach clock [all_clocks] {
        set_output_delay 0 -clock $clock -add_delay $port
    }
}
foreach {min_max arc} {max late min early} {
    foreach edge {rise fall} {
        foreach end [find_timing_paths -${edge}_to [all_outputs] -path_delay $min_max -group_path_count 1000000 -endpoint_path_count 1] {
            set launch [sta::get_property $end startpoint_clock]
            if {$launch eq "NULL" || $launch eq ""} continue
            emit $arc [get_full_name [$end pin]] [get_name $launch] $edge [ps [$end data_arrival_time]]
        }
    }
}
puts "timing $corner: clock-to-output times of [llength [all_outputs]] outputs measured"
emit done
close $out
