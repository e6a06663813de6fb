# Session setup for the layout stages

proc read_list {path} {
    set file [open $path]
    set items [split [string trim [read $file]] \n]
    close $file
    return $items
}

# read the layout, or the netlist on the library set
set kit $::env(KIT_DIR)
if {[file extension $stage_input] eq ".odb"} {
    read_db $stage_input
} else {
    foreach lef [read_list $kit/lef.list] {
        read_lef $lef
    }
}

# time at the slow corner, and from the clock tree on at the fast corner too
if {[info exists stage_corners]} {
    define_corners {*}[string tolower $stage_corners]
    foreach corner $stage_corners {
        foreach lib [read_list $kit/lib_$corner.list] {
            read_liberty -corner [string tolower $corner] $lib
        }
    }
} else {
    foreach lib [read_list $kit/lib_SS.list] {
        read_liberty $lib
    }
}
if {[file extension $stage_input] ne ".odb"} {
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN)
}

# read the functional constraints with scan_en left free; with SS and FF loaded, the port budgets
# count from per-corner reference registers (flow/scripts/port_reference.tcl)
set scan_en_free 1
if {[info exists stage_corners] && [llength $stage_corners] == 2} {
    set port_reference_corners $stage_corners
}
read_sdc $::env(SDC_FUNC)

# wires, layers and cells
# A netlist has no tracks yet: the floorplan sets its layers once it has made them.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[file extension $stage_input] eq ".odb"} {
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
}
set_dont_use $::env(LAYOUT_DONT_USE)
