# Hold paths from the pass-through inputs, as the flow times them and as sign-off does
#
# Times the routed database at FF in one of four set-ups, so that each term of a hold path can be
# compared between the flow's view and sign-off's:
#   HC_CORNERS  "SS FF" (the flow's session) or "FF" (sign-off's: one corner a session)
#   HC_SPEF     a SPEF to read for every corner (sign-off's parasitics/FF.spef), or empty for the
#               flow's own extraction (EXTRACT_HOOK)
# and prints the worst hold paths from pt_in_* at FF with the clock paths expanded, the launch clock
# path ending at the register that the budgets count from, into HC_OUT.
# HC_SDC_BEFORE=1 reads the constraints before the parasitics, as the layout stages did up to r21.
# make hold-compare runs it in the set-ups that runs/r22-hold-and-buffers.rst compares.

set stage_input $::env(HC_ODB)
set stage_corners $::env(HC_CORNERS)
source flow/scripts/setup.tcl
set ::clock_tree_built 1
# HC_SDC_BEFORE=1 reads the constraints before the parasitics, as the layout stages do
set sdc_before [expr {[info exists ::env(HC_SDC_BEFORE)] && $::env(HC_SDC_BEFORE)}]
if {$sdc_before} {
    read_sdc $::env(SDC_FUNC)
    set_propagated_clock [all_clocks]
}
if {$::env(HC_SPEF) eq ""} {
    source $::env(EXTRACT_HOOK)
} else {
    read_spef $::env(HC_SPEF)
}
if {!$sdc_before} {
    read_sdc $::env(SDC_FUNC)
    set_propagated_clock [all_clocks]
}

set out [open $::env(HC_OUT) w]
puts $out "hold_compare: odb $::env(HC_ODB) corners {$::env(HC_CORNERS)} spef {$::env(HC_SPEF)} constraints read before the parasitics: $sdc_before"
set ff ""
foreach scene [sta::scenes] {
    if {[string equal -nocase [$scene name] [lindex $stage_corners end]]} {
        set ff [$scene name]
    }
}
puts $out "scenes: [lmap scene [sta::scenes] {$scene name}], fast corner $ff"
# HC_REFERENCE names a register clock pin that the pass-through inputs' budgets count from instead,
# such as the one that sign-off took (its sta.tsv lists the set_input_delay it read)
if {[info exists ::env(HC_REFERENCE)] && $::env(HC_REFERENCE) ne ""} {
    set reference [get_pins $::env(HC_REFERENCE)]
    set pt_in [get_ports pt_in_*]
    set_input_delay -clock core_clk -reference_pin $reference -max $pt_budget $pt_in
    set_input_delay -clock core_clk -reference_pin $reference -min 0 $pt_in
    puts $out "pass-through input budgets count from HC_REFERENCE [get_full_name $reference]"
} else {
    puts $out "pass-through input budgets count from the constraints' own reference (the launch clock path below)"
}
close $out
report_checks -path_delay min -from [get_ports pt_in_*] -scenes $ff -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance input_pin} -digits 2 >> $::env(HC_OUT)
set out [open $::env(HC_OUT) a]
foreach scene [sta::scenes] {
    if {[$scene name] eq $ff} {
        puts $out [format "worst hold at %s overall (scan_en free): %.2f ps" $ff [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
    }
}
close $out
