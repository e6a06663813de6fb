# Netlist and constraints of the hand-off read back

proc read_list {path} {
    set file [open $path]
    set items [split [string trim [read $file]] \n]
    close $file
    return $items
}

set out [open $::env(HANDOFF_CHECK_OUT) w]
proc emit {args} {
    puts $::out [join $args \t]
    flush $::out
}

# link the netlist on the kit at SS
foreach lef [read_list $::env(KIT_DIR)/lef.list] {
    read_lef $lef
}
foreach lib [read_list $::env(KIT_DIR)/lib_SS.list] {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_CHECK_NETLIST)
link_design $::env(DESIGN)
foreach port [get_ports *] {
    emit port [get_full_name $port] [get_property $port direction]
}
emit cells [llength [get_cells *]]

# read one file of constraints alone and list its clocks and the inputs that it holds constant
if {[catch {read_sdc $::env(HANDOFF_CHECK_SDC)} message]} {
    emit error [string map {\n " " \t " "} $message]
} else {
    foreach clock [all_clocks] {
        emit clock [get_name $clock] [get_property $clock period]
    }
    foreach port [all_inputs] {
        set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
        if {$value in {0 1}} {
            emit constant [get_full_name $port] $value
        }
    }
}

# read the abstract back as a macro
if {[catch {read_lef $::env(HANDOFF_CHECK_LEF)} message]} {
    emit abstract_error "[string map {\n " " \t " "} $message]"
} else {
    set master [[ord::get_db] findMaster $::env(DESIGN)]
    if {$master ne "NULL" && $master ne ""} {
        set scale [[ord::get_db_tech] getDbUnitsPerMicron]
        emit abstract [$master getName] [format %.3f [expr {double([$master getWidth]) / $scale}]] \
            [format %.3f [expr {double([$master getHeight]) / $scale}]]
    }
}
emit done
close $out
