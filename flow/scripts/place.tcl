# Placement: global placement, scan chains, repair and legalisation

set stage_input $::env(FLOW_DIR)/scan.odb
source flow/scripts/setup.tcl
set block [ord::get_db_block]

# place roughly, to order the scan chains by place
global_placement -skip_io -density $::env(PLACE_DENSITY)

# find the clock port behind a clock net, through buffers and clock gates
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match BUF* $master] || [string match HB* $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# find the input pin or the instance that drives a net, through buffers and inverters
proc source_of {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return port
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master] && ![string match HB* $master]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# spare cells, before the chains, so that their flops join their domain's chains
source flow/scripts/spares.tcl
spares::insert $block

# sort the scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} {
        error "scan: no clock port found for [$inst getName]"
    }
    dict lappend domains $clock $inst
    set domain_of($inst) $clock
}

# mark first stages of synchronisers, whose data comes from a pin or another clock domain
foreach {clock insts} $domains {
    foreach inst $insts {
        set first($inst) 0
        set source [source_of [[$inst findITerm D] getNet]]
        if {$source eq "port" || ($source ne "" && [info exists domain_of($source)] && $domain_of($source) ne $clock)} {
            set first($inst) 1
        }
    }
}

# order each domain's flops in a serpentine of horizontal bands and cut it into chains
proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}
set band [expr {int($::env(SCAN_BAND) * [$block getDbUnitsPerMicron])}]
set chains {}
foreach {clock count first_chain} [list core_clk $::env(SCAN_CHAINS_CORE) 0 apb_clk $::env(SCAN_CHAINS_APB) \
        $::env(SCAN_CHAINS_CORE)] {
    set insts [serpentine [dict get $domains $clock] $band]
    set size [expr {int(ceil(double([llength $insts]) / $count))}]
    for {set k 0} {$k < $count} {incr k} {
        dict set chains [expr {$first_chain + $k}] [lrange $insts [expr {$k * $size}] [expr {($k + 1) * $size - 1}]]
    }
}
if {[dict size $domains] != 2} {
    error "scan: flops on [dict size $domains] clocks ([dict keys $domains]), not core_clk and apb_clk"
}

# give a pin or a flop output a net
proc net_of {term name} {
    global block
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $term connect $net
    }
    return $net
}

# stitch each chain from scan_in[k] to scan_out[k]
# SDFH has QN only, so the data inverts at every flop of a chain.
# A chain never ends on the first stage of a synchroniser: such a flop moves back in its chain.
set report [open $::env(FLOW_DIR)/scan_chains.rpt w]
dict for {k insts} $chains {
    set end [llength $insts]
    while {$first([lindex $insts [incr end -1]])} {
        if {$end == 0} {
            error "scan: chain $k holds synchroniser first stages only"
        }
    }
    set insts [concat [lreplace $insts $end $end] [list [lindex $insts $end]]]
    set net [net_of [$block findBTerm "scan_in\[$k\]"] "scan_in\[$k\]"]
    foreach inst $insts {
        [$inst findITerm SI] connect $net
        set net [net_of [$inst findITerm QN] "[$inst getName]_scan"]
    }
    set port [$block findBTerm "scan_out\[$k\]"]
    set tied [$port getNet]
    if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
            if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        $port disconnect
        if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
            odb::dbNet_destroy $tied
        }
    }
    $port connect $net
    puts $report [format "chain %2d on %s: %4d flops, from %s to %s" $k $domain_of([lindex $insts 0]) [llength $insts] \
        [[lindex $insts 0] getName] [[lindex $insts end] getName]]
}
close $report

# buffer the ports, then place for timing
buffer_ports -inputs -outputs
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# repair slew, load and fanout, then legalise
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
spares::reach_report $block

# save the stage
write_db $::env(FLOW_DIR)/place.odb
write_def $::env(FLOW_DIR)/placed.def
write_verilog $::env(FLOW_DIR)/placed.v

source flow/scripts/reports.tcl
