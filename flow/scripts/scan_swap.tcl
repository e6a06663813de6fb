# Scan flops: every flop to its SDFH twin

set stage_input $::env(FLOW_DIR)/pdn.odb
source flow/scripts/setup.tcl
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

# swap each flop for its scan twin, keeping name, connections and placement group
# The twin takes D while SE is low, so the netlist keeps its function with scan_en = 0.
# SE joins scan_en here; SI stays open until the chains are stitched after global placement.
set swapped 0
foreach cell [get_cells -filter "ref_name =~ DFF*" *] {
    set inst [$block findInst [get_full_name $cell]]
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master -> edge tail]} {
        error "scan: flop [$inst getName] is a $master, which has no scan twin"
    }
    set twin [[ord::get_db] findMaster SDF$edge$tail]
    if {$twin eq "NULL"} {
        error "scan: no SDF$edge$tail in the library set for [$inst getName]"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set name [$inst getName]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    if {$group ne "NULL"} {
        $group addInst $inst
    }
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_en
    incr swapped
}

# check that no flop is left without scan
set plain [llength [get_cells -filter "ref_name =~ DFF*" *]]
set scan [llength [get_cells -filter "ref_name =~ SDF*" *]]
puts "scan: $swapped flops swapped, $scan scan flops, $plain plain flops"
if {$plain} {
    error "scan: $plain flops remain without scan"
}
global_connect

write_db $::env(FLOW_DIR)/scan.odb
write_verilog $::env(FLOW_DIR)/scan.v
