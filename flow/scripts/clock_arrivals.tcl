# Clock arrivals of a layout stage at one corner, by kind of sink
#
# Reads a stage database (CA_ODB) with the flow's own wire estimate after the tree, or a SPEF
# (CA_SPEF), the functional constraints (SDC_FUNC) and one corner (CA_CORNER), and prints the rising
# core_clk arrival, early and late, at the clock pins of the registers, of each SRAM kind, and of the
# registers behind each clock gate that drives more than CA_GATE_MIN of them: count, mean, least
# and most, in ps. Compares the trees of two layouts where hold repair differs. It reads each
# arrival as the flow's port budgets do, by corner_arrivals of flow/scripts/port_reference.tcl.
#     CA_ODB=build/flow/cts.odb CA_CORNER=FF CA_OUT=... in the layout tool (PNR_RUN, tools/tools.mk)
# A missing input or a kind without sinks stops it with an error.

foreach name {CA_ODB CA_CORNER CA_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "clock_arrivals: ERROR: $name is not set"
        exit 1
    }
}
if {![file isfile $::env(CA_ODB)]} {
    puts "clock_arrivals: ERROR: $::env(CA_ODB) is missing"
    exit 1
}
set gate_min [expr {[info exists ::env(CA_GATE_MIN)] ? $::env(CA_GATE_MIN) : 100}]
set stage_input $::env(CA_ODB)
set stage_corners [list $::env(CA_CORNER)]
source flow/scripts/setup.tcl
set ::clock_tree_built 1
if {[info exists ::env(CA_SPEF)] && $::env(CA_SPEF) ne ""} {
    read_spef $::env(CA_SPEF)
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# early and late rising arrival of core_clk at a clock pin, in ps, as the flow's port budgets read
# them (corner_arrivals of flow/scripts/port_reference.tcl); none at a pin that core_clk's rising
# edge does not reach, such as an apb_clk register's
source flow/scripts/port_reference.tcl
set scene ""
foreach candidate [sta::scenes] {
    if {[string equal -nocase [$candidate name] $::env(CA_CORNER)]} {
        set scene [$candidate name]
    }
}
if {$scene eq ""} {
    puts "clock_arrivals: ERROR: no scene for corner $::env(CA_CORNER)"
    exit 1
}
proc arrival {pin} {
    if {[catch {corner_arrivals core_clk $::scene [dict create $pin {}]} found]} {
        if {[string match "corner_reference: no rising arrival of core_clk at *" $found]} {
            return {}
        }
        error $found
    }
    return [lindex [dict values $found] 0]
}

set block [ord::get_db_block]
set kinds [dict create]
set behind [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in $::env(CTS_MACRO_CLOCK_PINS) && [$iterm getNet] ne "NULL"} {
                lappend pins [$iterm getName]
            }
        }
        set kind "SRAM $name"
    } elseif {[string match SDF* $name] || [string match DFF* $name]} {
        set pins [list "[$inst getName]/CLK"]
        set kind "registers"
    } else {
        continue
    }
    foreach pin_name $pins {
        set times [arrival [get_pins [string map {[ \\[ ] \\]} $pin_name]]]
        if {$times eq ""} {
            continue
        }
        dict lappend kinds $kind $times
        if {$kind eq "registers"} {
            # the clock gate, if any, up the register's clock path through the tree's buffers
            set net [[$inst findITerm CLK] getNet]
            set gate ""
            for {set step 0} {$step < 20 && $net ne "NULL" && $gate eq ""} {incr step} {
                set driver ""
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set driver [$iterm getInst]
                    }
                }
                if {$driver eq ""} {
                    break
                }
                set driver_master [[$driver getMaster] getName]
                if {[string match ICG* $driver_master]} {
                    set gate [$driver getName]
                } elseif {[string match BUF* $driver_master] || [string match CKINV* $driver_master]} {
                    set net [[$driver findITerm A] getNet]
                } else {
                    break
                }
            }
            if {$gate ne ""} {
                dict lappend behind $gate $times
            }
        }
    }
}

proc stats {list} {
    set early [lmap item $list {lindex $item 0}]
    set late [lmap item $list {lindex $item 1}]
    set count [llength $list]
    return [format "%6d  early mean %7.1f least %7.1f  late mean %7.1f most %7.1f" $count \
        [expr {[tcl::mathop::+ {*}$early] / $count}] [tcl::mathfunc::min {*}$early] \
        [expr {[tcl::mathop::+ {*}$late] / $count}] [tcl::mathfunc::max {*}$late]]
}

set out [open $::env(CA_OUT) w]
puts $out "clock_arrivals: $::env(CA_ODB) at $::env(CA_CORNER), [expr {[info exists ::env(CA_SPEF)] && $::env(CA_SPEF) ne {} ? "SPEF $::env(CA_SPEF)" : {wires estimated from placement}}]; core_clk rising, ps"
set dict_name [expr {[info exists ::env(DICT_MACRO)] && $::env(DICT_MACRO) ne "" ? $::env(DICT_MACRO) : "fakeram7_256x32"}]
foreach kind [list registers "SRAM $dict_name" {SRAM fakeregfile_64x64}] {
    if {![dict exists $kinds $kind]} {
        puts "clock_arrivals: ERROR: no clock pin of kind $kind"
        exit 1
    }
    puts $out [format "%-40s %s" $kind [stats [dict get $kinds $kind]]]
}
foreach gate [lsort [dict keys $behind]] {
    if {[llength [dict get $behind $gate]] > $gate_min} {
        puts $out [format "%-40s %s" "behind $gate" [stats [dict get $behind $gate]]]
    }
}
close $out
puts "clock_arrivals: wrote $::env(CA_OUT)"
