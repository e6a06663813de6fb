# Register branches of input ports, so that hold delay lands on the register's own branch
#
# The trunk of an input port is every net of its buffer tree that leads to logic: a load that is not a
# register's D pin, through buffers and inverters. Where a trunk net feeds register D pins too, those
# pins get a buffer of their own (the branch), and the trunk is dont_touch around every hold repair,
# which must then put its delay on the branches. mc_data[31:0] feed the fill registers and the
# header's first partial sums: on r32 hold repair put the fill registers' delay on the port nets,
# ahead of the input buffers (212 of mc_data's port nets held a hold buffer), so that the partial sums
# waited for it too, and mc_data[23] to the partial sums was the worst setup path at 869 ps
# (+14.3 ps, 67 ps of it in two hold buffers).
# Branches are made before the hold repairs of the clock-tree and global-route stages, after their
# setup repairs, which may buffer a trunk anew; on routed wires none is made.
# A setup repair may pad hold on the way (its own pass for ends that its moves broke), trunks
# included: the hold buffers that it leaves on a trunk are taken out before each hold repair.
# PORT_BRANCH_INPUTS names the ports (patterns); PORT_BRANCH_BUFFER the branch buffer's cell.

namespace eval port_branches {}

proc port_branches::ports {block} {
    set found {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
            continue
        }
        foreach pattern $::env(PORT_BRANCH_INPUTS) {
            if {[string match $pattern [$bterm getName]]} {
                lappend found $bterm
                break
            }
        }
    }
    if {![llength $found]} {
        error "port_branches: no input port matches $::env(PORT_BRANCH_INPUTS)"
    }
    return $found
}

proc port_branches::is_repeater {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]}]
}

proc port_branches::is_register_data {iterm} {
    return [expr {[string match SDF* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"}]
}

# the nets of a port's buffer tree, each with 1 where it leads to logic
proc port_branches::tree {net} {
    set logic 0
    set nets {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    set below [tree [$out getNet]]
                    lappend nets {*}$below
                    if {[lindex $below 1]} {
                        set logic 1
                    }
                }
            }
        } elseif {![is_register_data $iterm]} {
            set logic 1
        }
    }
    return [concat [list $net $logic] $nets]
}

# the trunk nets of every port: those that lead to logic
proc port_branches::trunks {block} {
    set found {}
    foreach port [ports $block] {
        if {[$port getNet] eq "NULL"} {
            continue
        }
        foreach {net logic} [tree [$port getNet]] {
            if {$logic} {
                lappend found $net
            }
        }
    }
    return $found
}

# give the register pins on each trunk net a branch buffer; returns the number of branches made
proc port_branches::split {} {
    set block [ord::get_db_block]
    set made 0
    foreach net [trunks $block] {
        set registers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_register_data $iterm]} {
                lappend registers "[[$iterm getInst] getName]/D"
            }
        }
        if {![llength $registers]} {
            continue
        }
        set name [string map {[ _ ] _ . _ $ _ / _} [$net getName]]
        set buffer [insert_buffer -buffer_cell $::env(PORT_BRANCH_BUFFER) -load_pins [get_pins $registers] \
            -buffer_name branch_$name -net_name branch_$name]
        incr made
    }
    foreach inst [$block getInsts] {
        if {[string match branch_* [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    puts "port branches: $made register branches made on [llength [ports $block]] ports"
    return $made
}

# take out the hold buffers that a setup repair put on the trunks (its own hold pass does not know
# them); the hold repair that follows puts their delay on the branches. Returns the count.
proc port_branches::clear_trunks {} {
    set names {}
    foreach net [trunks [ord::get_db_block]] {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match hold* [$inst getName]] && ![$inst isDoNotTouch]} {
                lappend names [$inst getName]
            }
        }
    }
    # remove_buffers with no name strips every buffer: call it only with names
    if {[llength $names]} {
        remove_buffers [get_cells $names]
    }
    puts "port branches: [llength $names] hold buffers taken off the trunks"
    return [llength $names]
}

# the trunk nets, marked dont_touch; returns their names. A trunk net that still feeds a register's D
# pin (no branch was made for it: none is made on routed wires) is left free, so that hold repair can
# reach that register, and is named.
proc port_branches::hold_trunks {} {
    set kept {}
    set free {}
    foreach net [trunks [ord::get_db_block]] {
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_register_data $iterm]} {
                incr registers
            }
        }
        if {$registers} {
            lappend free [$net getName]
            continue
        }
        set_dont_touch [get_nets [$net getName]]
        lappend kept [$net getName]
    }
    puts "port branches: [llength $kept] trunk nets held from hold repair"
    if {[llength $free]} {
        puts "port branches: [llength $free] trunk nets left free, since they still feed registers directly: $free"
    }
    return $kept
}

proc port_branches::release {kept} {
    foreach name $kept {
        unset_dont_touch [get_nets $name]
    }
}
