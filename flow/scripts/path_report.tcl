# Timing paths of a routed database, gate by gate, on sign-off's parasitics or the flow's own
#
# One script for the path reports that compare the flow's timing with sign-off's: the worst setup
# path into named endpoints (as sign-off times them: one corner, its SPEF, scan_en held by the mode),
# and the worst hold paths from the pass-through inputs (make hold-compare, in the set-ups that
# runs/r22-hold-and-buffers.rst compares). Each path comes with the clock paths expanded, fan-out,
# load, slew, and the master and place of each of its cells.
#
# The session:
#   PR_ODB       the routed database (final.odb)
#   PR_CORNERS   "SS FF" (the flow's session, where the port budgets count from the per-corner
#                reference registers of flow/scripts/port_reference.tcl) or one corner (sign-off's:
#                one corner a session)
#   PR_SPEF      a SPEF read for every corner (a sign-off run's parasitics/CORNER.spef), or empty
#                for the flow's own extraction (EXTRACT_HOOK)
#   PR_SDC       the constraint entry file, such as flow/constraints/func_fast.sdc; the flow's
#                SDC_FUNC if unset
#   PR_SCAN_EN   free (the flow's reading: scan_en a timed input) or mode (held by the mode, as
#                sign-off reads it)
#   PR_SDC_BEFORE=1 reads the constraints before the parasitics, as the layout stages did up to r21
# The paths:
#   PR_PATHS     setup: the worst setup path into each endpoint of PR_ENDS (pins or ports), at the
#                first corner of PR_CORNERS;
#                hold: the five worst hold paths from pt_in_* (one an endpoint) at the last corner,
#                and the worst hold of that corner overall
#                ends: the hold path of each row of PR_ENDS_FILE at the last corner (make hold-spread)
#   PR_REFERENCE a register clock pin that the pass-through inputs' budgets count from instead of the
#                constraints' own, such as the one that sign-off took (its sta.tsv lists the
#                set_input_delay it read)
#   PR_ENDS_FILE rows of class, mode, end, start, sign-off's slack and the hold budgets of the path's
#                ports, tab-separated (flow/scripts/hold_spread.py ends); PR_ENDS_MODE keeps one
#                mode's rows
#   PR_BUDGETS   own (the constraints' port budgets) or signoff (each port's hold budget counts from
#                the register that sign-off took, as the rows give it)
#   PR_OUT       the report
#     PR_ODB=build/flow/final.odb PR_CORNERS=SS PR_SPEF=build/signoff/dcmp_fast/parasitics/SS.spef \
#         PR_SDC=flow/constraints/func_fast.sdc PR_SCAN_EN=mode PR_PATHS=setup PR_ENDS="mc_ready" \
#         PR_OUT=build/paths/setup.rpt in the layout tool (PNR_RUN, tools/tools.mk)
# A missing or unknown setting, a missing input, an endpoint that matches nothing or a report
# without a path stops it with an error.

proc fail {text} {
    puts "path_report: ERROR: $text"
    exit 1
}

foreach name {PR_ODB PR_CORNERS PR_SCAN_EN PR_PATHS PR_OUT KIT_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
if {![info exists ::env(PR_SPEF)]} {
    fail "PR_SPEF is not set (empty for the flow's own extraction)"
}
if {$::env(PR_SCAN_EN) ni {free mode}} {
    fail "PR_SCAN_EN is free or mode, not $::env(PR_SCAN_EN)"
}
if {$::env(PR_PATHS) ni {setup hold ends}} {
    fail "PR_PATHS is setup, hold or ends, not $::env(PR_PATHS)"
}
if {$::env(PR_PATHS) eq "setup" && (![info exists ::env(PR_ENDS)] || $::env(PR_ENDS) eq "")} {
    fail "PR_ENDS is not set: setup paths need their endpoints"
}
if {$::env(PR_PATHS) eq "ends"} {
    foreach name {PR_ENDS_FILE PR_BUDGETS} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            fail "$name is not set: the ends mode needs it"
        }
    }
    if {$::env(PR_BUDGETS) ni {own signoff}} {
        fail "PR_BUDGETS is own or signoff, not $::env(PR_BUDGETS)"
    }
    if {![file isfile $::env(PR_ENDS_FILE)]} {
        fail "$::env(PR_ENDS_FILE) is missing"
    }
}
# the session reads the constraints from SDC_FUNC (flow/scripts/setup.tcl)
if {[info exists ::env(PR_SDC)] && $::env(PR_SDC) ne ""} {
    set ::env(SDC_FUNC) $::env(PR_SDC)
}
if {![info exists ::env(SDC_FUNC)] || $::env(SDC_FUNC) eq ""} {
    fail "neither PR_SDC nor SDC_FUNC is set"
}
foreach file [list $::env(PR_ODB) $::env(SDC_FUNC) $::env(PR_SPEF)] {
    if {$file ne "" && ![file isfile $file]} {
        fail "$file is missing"
    }
}

# the flow's session on the database: corners, libraries and the constraints with scan_en free
set stage_input $::env(PR_ODB)
set stage_corners $::env(PR_CORNERS)
source flow/scripts/setup.tcl
set ::clock_tree_built 1
set scan_en_free [expr {$::env(PR_SCAN_EN) eq "free"}]
set sdc_before [expr {[info exists ::env(PR_SDC_BEFORE)] && $::env(PR_SDC_BEFORE)}]
if {$sdc_before} {
    read_sdc $::env(SDC_FUNC)
    set_propagated_clock [all_clocks]
}
if {$::env(PR_SPEF) eq ""} {
    source $::env(EXTRACT_HOOK)
} else {
    read_spef $::env(PR_SPEF)
}
if {!$sdc_before} {
    read_sdc $::env(SDC_FUNC)
    set_propagated_clock [all_clocks]
}

# the scene of a corner of PR_CORNERS
proc scene_of {corner} {
    foreach scene [sta::scenes] {
        if {[string equal -nocase [$scene name] $corner]} {
            return [$scene name]
        }
    }
    fail "no scene for corner $corner among [lmap scene [sta::scenes] {$scene name}]"
}

# master and place in um of each cell on the paths, into the report
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc cell_places {paths} {
    set out [open $::env(PR_OUT) a]
    foreach path $paths {
        foreach pin [[$path path] pins] {
            if {[$pin is_top_level_port]} {
                continue
            }
            set inst [[sta::sta_to_db_inst [$pin instance]] getName]
            set db_inst [$::block findInst $inst]
            lassign [$db_inst getLocation] x y
            set place($inst) [format "%s at (%.1f, %.1f) um" [[$db_inst getMaster] getName] \
                [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
        }
    }
    foreach inst [lsort [array names place]] {
        puts $out "    cell $inst: $place($inst)"
    }
    close $out
}

set fields {fanout capacitance slew input_pin}
set out [open $::env(PR_OUT) w]
puts $out "path_report: odb $::env(PR_ODB), corners {$::env(PR_CORNERS)}, spef {$::env(PR_SPEF)},\
    constraints $::env(SDC_FUNC) read [expr {$sdc_before ? "before" : "after"}] the parasitics, scan_en $::env(PR_SCAN_EN)"
puts $out "scenes: [lmap scene [sta::scenes] {$scene name}]"
close $out

if {$::env(PR_PATHS) eq "setup"} {
    set scene [scene_of [lindex $stage_corners 0]]
    foreach end $::env(PR_ENDS) {
        set target [get_pins -quiet $end]
        if {[llength $target] == 0} {
            set target [get_ports -quiet $end]
        }
        if {[llength $target] == 0} {
            fail "endpoint $end matches no pin or port"
        }
        set paths [find_timing_paths -to $target -path_delay max -scenes $scene -group_path_count 1]
        if {[llength $paths] == 0} {
            fail "no setup path ends at $end"
        }
        set out [open $::env(PR_OUT) a]
        puts $out "\n=== setup into $end at $scene"
        close $out
        cell_places $paths
        report_checks -to $target -path_delay max -scenes $scene -format full_clock_expanded \
            -fields $fields -digits 2 >> $::env(PR_OUT)
    }
} elseif {$::env(PR_PATHS) eq "ends"} {
    set scene [scene_of [lindex $stage_corners end]]

    # read the rows of the session's mode
    set file [open $::env(PR_ENDS_FILE)]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    set rows {}
    foreach line $lines {
        set columns [split $line \t]
        if {[llength $columns] != 6 || [catch {llength [lindex $columns 5]}]} {
            fail "$::env(PR_ENDS_FILE): can't read the row: $line"
        }
        if {[info exists ::env(PR_ENDS_MODE)] && $::env(PR_ENDS_MODE) ne "" && [lindex $columns 1] ne $::env(PR_ENDS_MODE)} {
            continue
        }
        lappend rows $columns
    }
    if {![llength $rows]} {
        fail "$::env(PR_ENDS_FILE) has no row to time"
    }

    # one pin or port by its full name, or a failure
    proc find_object {name} {
        set found [get_pins -quiet $name]
        set kind pin
        if {![llength $found]} {
            set found [get_ports -quiet $name]
            set kind port
        }
        if {[llength $found] != 1 || [get_full_name $found] ne $name} {
            fail "the flow's timer finds no pin or port $name"
        }
        return [list $kind $found]
    }

    # count each port's hold budget from sign-off's register
    # A path from port to port keeps the constraints' budgets in the flow's session: its check is on a
    # virtual clock there, which the replaced core_clk delay would take away.
    set out [open $::env(PR_OUT) a]
    puts $out "port budgets: $::env(PR_BUDGETS)"
    foreach row $rows {
        lassign $row class mode end start signoff budgets
        if {$::env(PR_BUDGETS) ne "signoff" || ![llength $budgets]} {
            continue
        }
        if {[llength $budgets] > 1 && [info exists port_reference_corners]} {
            puts $out "$class: $start to $end runs from port to port; the constraints' budgets kept"
            continue
        }
        foreach item $budgets {
            lassign $item port direction clock reference delay
            lassign [find_object $port] kind port_object
            set clock_object [get_clocks -quiet $clock]
            if {$kind ne "port" || [llength $clock_object] != 1} {
                fail "no port $port or clock $clock for the budget of $class"
            }
            set reference_args {}
            if {$reference ne "-"} {
                lassign [find_object $reference] kind reference_pin
                set reference_args [list -reference_pin $reference_pin]
            }
            if {$direction eq "input"} {
                set_input_delay -clock $clock_object {*}$reference_args -min $delay $port_object
            } else {
                set_output_delay -clock $clock_object {*}$reference_args -min $delay $port_object
            }
            puts $out "$class: $direction $port -min $delay on $clock from $reference"
        }
    }
    close $out

    # time each row's path, from its start to its end, and the worst path into the end
    foreach row $rows {
        lassign $row class mode end start signoff budgets
        lassign [find_object $end] end_kind end_object
        lassign [find_object $start] start_kind start_object
        if {$start_kind eq "pin" && [get_property $start_object direction] eq "output"} {
            set from [list -through $start_object]
        } else {
            set from [list -from $start_object]
        }
        set paths [find_timing_paths {*}$from -to $end_object -path_delay min -scenes $scene -group_path_count 1]
        if {![llength $paths]} {
            fail "the flow's timer finds no hold path from $start to $end at $scene"
        }
        set slack [tcl::mathfunc::min {*}[lmap path $paths {$path slack}]]
        if {abs($slack) > 1e-6} {
            fail "the hold path from $start to $end is unconstrained at $scene"
        }
        set worst [lindex [lsort -real -index 0 [lmap path [find_timing_paths -to $end_object -path_delay min -scenes $scene \
            -group_path_count 1] {list [$path slack] [get_full_name [get_property $path startpoint]]}]] 0]
        set out [open $::env(PR_OUT) a]
        puts $out [join [list end_slack $class $end $start [format %.3f [expr {$slack * 1e12}]]] \t]
        puts $out [join [list end_worst $class $end [lindex $worst 1] [format %.3f [expr {[lindex $worst 0] * 1e12}]]] \t]
        puts $out "\n=== hold of $class at $scene: $end from $start (sign-off $signoff ps)"
        close $out
        cell_places $paths
        report_checks {*}$from -to $end_object -path_delay min -scenes $scene -format full_clock_expanded \
            -fields $fields -digits 2 >> $::env(PR_OUT)
    }
} else {
    set scene [scene_of [lindex $stage_corners end]]
    set out [open $::env(PR_OUT) a]
    if {[info exists ::env(PR_REFERENCE)] && $::env(PR_REFERENCE) ne ""} {
        set reference [get_pins $::env(PR_REFERENCE)]
        set pt_in [get_ports pt_in_*]
        set_input_delay -clock core_clk -reference_pin $reference -max $pt_budget $pt_in
        set_input_delay -clock core_clk -reference_pin $reference -min 0 $pt_in
        puts $out "pass-through input budgets count from PR_REFERENCE [get_full_name $reference]"
    } else {
        puts $out "pass-through input budgets count from the constraints' own reference (the launch clock path below)"
    }
    puts $out "\n=== hold from pt_in_* at $scene"
    close $out
    set from [get_ports pt_in_*]
    set paths [find_timing_paths -from $from -path_delay min -scenes $scene -group_path_count 5 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        fail "no hold path starts at pt_in_*"
    }
    cell_places $paths
    report_checks -path_delay min -from $from -scenes $scene -group_path_count 5 -endpoint_path_count 1 \
        -format full_clock_expanded -fields $fields -digits 2 >> $::env(PR_OUT)
    set out [open $::env(PR_OUT) a]
    foreach candidate [sta::scenes] {
        if {[$candidate name] eq $scene} {
            puts $out [format "worst hold at %s overall (scan_en %s): %.2f ps" $scene $::env(PR_SCAN_EN) \
                [expr {[sta::worst_slack_scene $candidate min] * 1e12}]]
        }
    }
    close $out
}
puts "path_report: wrote $::env(PR_OUT)"
