# Clock arrival at every register and macro clock pin of a layout, on given parasitics, at one corner
#
# For the metal ECO's record: the arrivals at the sinks before and after the change, each layout on
# its own sign-off parasitics. Writes one line per sink: clock, pin, arrival in ps (midway between
# early and late, as the port budgets read it). A missing input stops it with an error.
#     CS_ODB=... CS_SPEF=... CS_CORNER=FF CS_OUT=... in the layout tool (PNR_RUN, tools/tools.mk)

foreach name {CS_ODB CS_SPEF CS_CORNER CS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "clock_sinks: $name is not set"
    }
}
foreach name {CS_ODB CS_SPEF} {
    if {![file isfile $::env($name)]} {
        error "clock_sinks: $::env($name) is missing"
    }
}
set stage_input $::env(CS_ODB)
set stage_corners [list $::env(CS_CORNER)]
source flow/scripts/setup.tcl
set ::clock_tree_built 1
read_spef $::env(CS_SPEF)
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

set out [open $::env(CS_OUT) w]
set count 0
foreach clock {core_clk apb_clk} {
    set found [::clock_arrival::sinks $clock]
    if {![dict size $found]} {
        error "clock_sinks: no sink of $clock"
    }
    dict for {corner pins} $found {
        dict for {pin time} $pins {
            puts $out [format "%s\t%s\t%.3f" $clock [get_full_name $pin] $time]
            incr count
        }
    }
}
close $out
puts "clock_sinks: $count sinks written to $::env(CS_OUT)"
