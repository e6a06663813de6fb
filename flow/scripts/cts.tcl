# Clock trees and timing repair at two corners

set stage_input $::env(FLOW_DIR)/place.odb
set stage_corners {SS FF}
source flow/scripts/setup.tcl
set block [ord::get_db_block]

# estimate clock wires on M5, where the trunks run
set_wire_rc -clock -layer M5

# take the SRAM clock pins off their nets, and note the registers that share each net
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the
# registers that read them, and hold repair would then pay for the difference.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $::env(CTS_MACRO_CLOCK_PINS) || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {![info exists registers([$net getName])]} {
            set registers([$net getName]) {}
            foreach sink [$net getITerms] {
                set master [[$sink getInst] getMaster]
                if {![$master isBlock] && [string match SDF* [$master getName]]} {
                    lappend registers([$net getName]) [$sink getInst]
                }
            }
        }
        lappend macro_pins [list $iterm [$net getName]]
    }
}
foreach item $macro_pins {
    [lindex $item 0] disconnect
}
puts "cts: [llength $macro_pins] SRAM clock pins taken off the tree"

# build both trees with strong buffers, gates kept in the tree
source $::env(CTS_HOOK)

# give each SRAM a clock buffer of its own beside its clock pins, fed from the tree one level
# above the leaf net of the nearest register that shared its clock
# Hung on a leaf net directly, the SRAMs' long pin wires pushed the clock slew of the leaf's
# registers to 127 ps at TT and made them late for the port budgets.
set macro_buffers 0
foreach item $macro_pins {
    lassign $item iterm old_net
    set macro [$iterm getInst]
    if {[info exists buffer_net($macro)]} {
        $iterm connect $buffer_net($macro)
        continue
    }
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e12
    foreach inst $registers($old_net) {
        lassign [$inst getLocation] rx ry
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no register shares the clock of [$macro getName]"
    }
    set leaf [[$best findITerm CLK] getNet]
    set leaf_buffer ""
    foreach sink [$leaf getITerms] {
        if {[$sink isOutputSignal]} {
            set leaf_buffer [$sink getInst]
        }
    }
    if {$leaf_buffer eq "" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
        error "cts: the leaf net [$leaf getName] of [$best getName] has no buffer"
    }
    # climb CTS_MACRO_LEVELS buffers from the leaf net
    set parent [[$leaf_buffer findITerm A] getNet]
    for {set level 1} {$level < $::env(CTS_MACRO_LEVELS)} {incr level} {
        set driver ""
        foreach sink [$parent getITerms] {
            if {[$sink isOutputSignal]} {
                set driver [$sink getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        set parent [[$driver findITerm A] getNet]
    }
    set name "clkbuf_macro_[incr macro_buffers]"
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "clknet_macro_$macro_buffers"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set buffer_net($macro) $net
}
puts "cts: $macro_buffers SRAM clock buffers added"

# read the constraints again, so that port budgets count from the built tree with its wires
# estimated: registers picked on unloaded wires arrive up to 3 ps apart from those on real ones
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# scan chains again, each in falling order of clock arrival at FF (flow/scripts/scan_order.tcl)
source flow/scripts/scan_order.tcl
set chains [scan_order::chains $block]
set arrivals [scan_order::arrivals FF]
scan_order::hop_report $chains $arrivals "as placed"
scan_order::restitch $block $chains $arrivals $::env(FLOW_DIR)/scan_chains_cts.rpt
scan_order::hop_report [scan_order::chains $block] $arrivals "by arrival"
estimate_parasitics -placement

# repair limits, setup and hold at both corners; registers on input ports shared with logic get a
# branch of their own, and hold delay goes on the branches, not the trunks (flow/scripts/port_branches.tcl)
repair_design
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
source flow/scripts/port_branches.tcl
port_branches::split
port_branches::clear_trunks
set kept [port_branches::hold_trunks]
source flow/scripts/hold_repair.tcl
hold_repair::run cts {*}$::env(CTS_HOLD_ARGS)
port_branches::release $kept
source flow/scripts/port_paths.tcl
place_port_paths
detailed_placement
check_placement -verbose

# save the stage
write_db $::env(FLOW_DIR)/cts.odb

set report_stage cts
source flow/scripts/reports.tcl
