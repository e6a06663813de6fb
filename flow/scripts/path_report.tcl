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
#   PR_REFERENCE a register clock pin that the pass-through inputs' budgets count from instead of the
#                constraints' own, such as the one that sign-off took (its sta.tsv lists the
#                set_input_delay it read)
#   PR_OUT       the report
#     PR_ODB=build/flow/final.odb PR_CORNERS=SS PR_SPEF=build/signoff/dcmp_fast/parasitics/SS.spef \
#         PR_SDC=flow/constraints/func_fast.sdc PR_SCAN_EN=mode PR_PATHS=setup PR_ENDS="mc_ready" \
#         PR_OUT=build/paths/setup.rpt laypnr -exit flow/scripts/path_report.tcl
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
if {$::env(PR_PATHS) ni {setup hold}} {
    fail "PR_PATHS is setup or hold, not $::env(PR_PATHS)"
}
if {$::env(PR_PATHS) eq "setup" && (![info exists ::env(PR_ENDS)] || $::env(PR_ENDS) eq "")} {
    fail "PR_ENDS is not set: setup paths need their endpoints"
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
