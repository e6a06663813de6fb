# Worst setup path into each named endpoint, gate by gate, on sign-off's parasitics
#
# Reads a routed database (PD_ODB), one corner's Liberty set (PD_CORNER, from the kit's list), a SPEF
# that sign-off extracted for that corner (PD_SPEF), and the functional constraints of a grade
# (PD_SDC), with scan_en held by the mode and the port budgets from the mean clock arrival, as
# sign-off reads them. For each endpoint in PD_ENDS (pins or ports) it writes the worst setup path
# with fan-out, load, slew and the placement of every cell into PD_OUT.
#     PD_ODB=... PD_SPEF=... PD_CORNER=SS PD_SDC=flow/constraints/func_fast.sdc PD_ENDS="..." \
#         PD_OUT=... laypnr -exit flow/scripts/path_detail.tcl
# A missing input, an endpoint that matches nothing or one without a path stops it with an error.

foreach name {PD_ODB PD_SPEF PD_CORNER PD_SDC PD_ENDS PD_OUT KIT_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "path_detail: ERROR: $name is not set"
        exit 1
    }
}
foreach name {PD_ODB PD_SPEF PD_SDC} {
    if {![file isfile $::env($name)]} {
        puts "path_detail: ERROR: $name $::env($name) is missing"
        exit 1
    }
}

set lib_list [open $::env(KIT_DIR)/lib_$::env(PD_CORNER).list]
foreach lib [split [string trim [read $lib_list]] \n] {
    read_liberty $lib
}
close $lib_list
read_db $::env(PD_ODB)
read_spef $::env(PD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PD_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out [open $::env(PD_OUT) w]
puts $out "path_detail: odb $::env(PD_ODB), spef $::env(PD_SPEF), corner $::env(PD_CORNER), constraints $::env(PD_SDC)"
close $out

foreach end $::env(PD_ENDS) {
    set target [get_pins -quiet $end]
    if {[llength $target] == 0} {
        set target [get_ports -quiet $end]
    }
    if {[llength $target] == 0} {
        puts "path_detail: ERROR: endpoint $end matches no pin or port"
        exit 1
    }
    set paths [find_timing_paths -to $target -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
        puts "path_detail: ERROR: no setup path ends at $end"
        exit 1
    }
    set out [open $::env(PD_OUT) a]
    puts $out "\n=== endpoint $end"
    # placement of each cell on the path, in um
    foreach pin [[[lindex $paths 0] path] pins] {
        if {[$pin is_top_level_port]} {
            continue
        }
        set inst [[sta::sta_to_db_inst [$pin instance]] getName]
        set db_inst [$block findInst $inst]
        lassign [$db_inst getLocation] x y
        set place($inst) [format "%s at (%.1f, %.1f) um" [[$db_inst getMaster] getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    foreach inst [lsort [array names place]] {
        puts $out "    cell $inst: $place($inst)"
    }
    array unset place
    close $out
    report_checks -to $target -path_delay max -format full_clock_expanded \
        -fields {fanout capacitance slew input_pin} -digits 1 >> $::env(PD_OUT)
}
puts "path_detail: wrote $::env(PD_OUT)"
