# Metal-only ECO, step 1 of 3: the logical edit on the signed-off base layout
#
# Reads METAL_ECO_BASE/final.odb (after the routed hold repair and the fill) and reconnects the
# spare cells of one cluster into the change of review row SP-8 (eco/layout.rst):
#   S      spare scan flop, D <- seen_d, QN = ~setup_seen (scan pins SI, SE, CLK and QN stay)
#   AND2   bad    = penable & S/QN
#   NAND2  nt     = ~(psel & busy_n)         busy_n: QN of the register METAL_ECO_BUSY
#   NOR2   seen_d = ~(nt | bad)
#   OR2    paddr0' = paddr0 | bad, which every logic load of METAL_ECO_PADDR's tree reads instead
# Every instance and net is found by query: the cluster by its flops' clock and its distance to the
# slave's registers, the gates by their masters, the register by its name, the input nets by
# walking the ports' buffer trees. No cell is added, removed, moved or resized.
# Then the wires of every net whose pins changed are destroyed, and the step writes
#   logic.def          the patched layout, changed nets unrouted, every other wire as in the base
#   logic.v            the patched netlist (write_verilog), for equivalence
#   changed_nets.txt   the nets whose pins changed, one a line
#   marks.txt          dont_touch and FIRM or LOCKED placement, which a DEF cannot hold
#   reconnect.txt      every pin reconnected, as INST PIN OLD_NET NEW_NET

set base $::env(METAL_ECO_BASE)
set out $::env(METAL_ECO_OUT)
set kit $::env(KIT_DIR)

proc read_list {path} {
    set file [open $path]
    set items [split [string trim [read $file]] \n]
    close $file
    return $items
}

proc fail {message} {
    puts "metal-eco logic: ERROR: $message"
    exit 1
}

read_db $base/final.odb
foreach lib [read_list $kit/lib_SS.list] {
    read_liberty $lib
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------ queries

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc is_register {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 0
    }
    return [expr {[$master findMTerm CLK] ne "NULL" && [$master isSequential]}]
}

proc master_matches {inst patterns} {
    set name [[$inst getMaster] getName]
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc is_buffer {inst} {
    return [master_matches $inst $::env(METAL_ECO_BUFFER_CELLS)]
}

proc is_inverter {inst} {
    return [master_matches $inst $::env(METAL_ECO_INVERTER_CELLS)]
}

proc signal_input {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc signal_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# the port at the root of a clock net, through the tree's buffers, inverters and gates
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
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
        # a clock gate passes its CLK pin, a buffer or inverter its one input
        set next [$driver findITerm CLK]
        if {$next eq "NULL"} {
            set inputs [signal_input $driver]
            if {[llength $inputs] != 1} {
                return ""
            }
            set next [lindex $inputs 0]
        }
        set net [$next getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

# does the logic behind this instance reach a register of the slave (through logic only)?
proc feeds_slave {inst} {
    set prefix "$::env(METAL_ECO_SLAVE)."
    set front [list $inst]
    set seen($inst) 1
    for {set depth 0} {$depth < 32 && [llength $front]} {incr depth} {
        set next {}
        foreach cell $front {
            if {[is_register $cell]} {
                if {[string first $prefix [$cell getName]] == 0} {
                    return 1
                }
                continue
            }
            set output [signal_output $cell]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                continue
            }
            foreach iterm [[$output getNet] getITerms] {
                set load [$iterm getInst]
                if {[$iterm isInputSignal] && ![info exists seen($load)]} {
                    set seen($load) 1
                    lappend next $load
                }
            }
        }
        set front $next
    }
    return 0
}

# the buffer tree of an input port: a list of {net polarity} (1 true, 0 inverted), through buffers
# and hold buffers (METAL_ECO_BUFFER_CELLS) and inverters (METAL_ECO_INVERTER_CELLS)
proc port_tree {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no net on port $port"
    }
    set tree {}
    set front [list [list [$bterm getNet] 1]]
    while {[llength $front]} {
        set next {}
        foreach item $front {
            lassign $item net polarity
            lappend tree $item
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[is_buffer $inst] || [is_inverter $inst]} {
                    set output [signal_output $inst]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                        lappend next [list [$output getNet] [expr {[is_inverter $inst] ? !$polarity : $polarity}]]
                    }
                }
            }
        }
        set front $next
    }
    return $tree
}

# loads of a net that are not buffers, hold buffers or inverters
proc logic_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_buffer [$iterm getInst]] && ![is_inverter [$iterm getInst]]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc net_distance {net x y} {
    set best 1e18
    foreach iterm [$net getITerms] {
        lassign [centre [$iterm getInst]] cx cy
        set best [expr {min($best, hypot($cx - $x, $cy - $y))}]
    }
    return $best
}

# the true-polarity net of a port's tree that feeds the slave's logic (directly or through an
# inverter), nearest to (x, y)
proc slave_input_net {port x y} {
    set candidates {}
    foreach item [port_tree $port] {
        lassign $item net polarity
        if {!$polarity} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [is_buffer [$iterm getInst]]} {
                continue
            }
            if {[feeds_slave [$iterm getInst]]} {
                lappend candidates $net
                break
            }
        }
    }
    if {![llength $candidates]} {
        fail "no net of $port's buffer tree feeds the logic of $::env(METAL_ECO_SLAVE)"
    }
    set best ""
    set best_distance 1e18
    foreach net $candidates {
        set distance [net_distance $net $x $y]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    puts [format "metal-eco logic: %s: net %s (%d candidate nets of its tree feed the slave; %.2f um from the cluster)" \
        $port [$best getName] [llength $candidates] [expr {$best_distance / [[ord::get_db_block] getDbUnitsPerMicron]}]]
    return $best
}

# ------------------------------------------------------------------ the cluster

# spare cells by cluster (the placement stage names them spare_<cluster>_...)
foreach inst [$block getInsts] {
    if {[regexp "^$::env(METAL_ECO_SPARE_PREFIX)(\[0-9\]+)_" [$inst getName] -> k]} {
        lappend cluster($k) $inst
    }
}
if {![array size cluster]} {
    fail "no spare cells named $::env(METAL_ECO_SPARE_PREFIX)<cluster>_* in $base/final.odb"
}

# the slave's registers and their centre
set slave_registers {}
set sx 0.0
set sy 0.0
foreach inst [$block getInsts] {
    if {[string first "$::env(METAL_ECO_SLAVE)." [$inst getName]] == 0 && [is_register $inst]} {
        lappend slave_registers $inst
        lassign [centre $inst] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
}
if {![llength $slave_registers]} {
    fail "no register of $::env(METAL_ECO_SLAVE)"
}
set sx [expr {$sx / [llength $slave_registers]}]
set sy [expr {$sy / [llength $slave_registers]}]

# clusters whose spare flops are all clocked from METAL_ECO_CLOCK's tree; the nearest one
set chosen ""
set chosen_distance 1e18
foreach k [lsort -integer [array names cluster]] {
    set flops 0
    set on_clock 1
    set cx 0.0
    set cy 0.0
    foreach inst $cluster($k) {
        lassign [centre $inst] x y
        set cx [expr {$cx + $x}]
        set cy [expr {$cy + $y}]
        if {[is_register $inst]} {
            incr flops
            set clk [$inst findITerm CLK]
            if {[$clk getNet] eq "NULL" || [clock_root [$clk getNet]] ne $::env(METAL_ECO_CLOCK)} {
                set on_clock 0
            }
        }
    }
    if {!$flops || !$on_clock} {
        continue
    }
    set cx [expr {$cx / [llength $cluster($k)]}]
    set cy [expr {$cy / [llength $cluster($k)]}]
    set distance [expr {hypot($cx - $sx, $cy - $sy)}]
    puts [format "metal-eco logic: cluster %s%s: %d cells, %d flops on %s, %.2f um from the slave's registers" \
        $::env(METAL_ECO_SPARE_PREFIX) $k [llength $cluster($k)] $flops $::env(METAL_ECO_CLOCK) [expr {$distance / $dbu}]]
    if {$distance < $chosen_distance} {
        set chosen $k
        set chosen_distance $distance
        set chosen_x $cx
        set chosen_y $cy
    }
}
if {$chosen eq ""} {
    fail "no spare cluster has its flops on $::env(METAL_ECO_CLOCK)'s tree"
}
puts [format "metal-eco logic: using cluster %s%s at (%.2f, %.2f) um" $::env(METAL_ECO_SPARE_PREFIX) $chosen \
    [expr {$chosen_x / $dbu}] [expr {$chosen_y / $dbu}]]

# its tie net: the net of the tie cell that holds the gates' inputs (the one with the most loads; each
# spare flop's D has a tie cell of its own)
set tie_net ""
set tie_loads -1
foreach inst $cluster($chosen) {
    if {[master_matches $inst {TIELO*}] && [[signal_output $inst] getNet] ne "NULL"} {
        set net [[signal_output $inst] getNet]
        if {[llength [$net getITerms]] > $tie_loads} {
            set tie_loads [llength [$net getITerms]]
            set tie_net $net
        }
    }
}
if {$tie_net eq "" || $tie_net eq "NULL"} {
    fail "cluster $chosen has no tie cell with a net"
}

# a free spare of a kind: master pattern; its inputs on the tie net, its output open (gates), or
# its D on a tie cell's net (flops); the nearest to the slave's registers
proc free_spare {cells pattern tie_net sx sy} {
    set best ""
    set best_distance 1e18
    foreach inst $cells {
        if {![master_matches $inst [list $pattern]]} {
            continue
        }
        if {[is_register $inst]} {
            # a free spare flop: its D on a tie cell's net
            set d [$inst findITerm D]
            if {$d eq "NULL" || [$d getNet] eq "NULL"} {
                continue
            }
            set tied 0
            foreach iterm [[$d getNet] getITerms] {
                if {[$iterm isOutputSignal] && [master_matches [$iterm getInst] {TIELO* TIEHI*}]} {
                    set tied 1
                }
            }
            if {!$tied} {
                continue
            }
        } else {
            set free 1
            foreach iterm [signal_input $inst] {
                if {[$iterm getNet] ne $tie_net} {
                    set free 0
                }
            }
            if {[signal_output $inst] eq "NULL" || [[signal_output $inst] getNet] ne "NULL"} {
                set free 0
            }
            if {!$free} {
                continue
            }
        }
        lassign [centre $inst] x y
        set distance [expr {hypot($x - $sx, $y - $sy)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        fail "no free spare $pattern in the cluster"
    }
    puts "metal-eco logic: spare $pattern: [$best getName] ([[$best getMaster] getName])"
    return $best
}

set flop [free_spare $cluster($chosen) SDFH* $tie_net $sx $sy]
set and2 [free_spare $cluster($chosen) AND2x* $tie_net $sx $sy]
set nand2 [free_spare $cluster($chosen) NAND2x* $tie_net $sx $sy]
set nor2 [free_spare $cluster($chosen) NOR2x* $tie_net $sx $sy]
set or2 [free_spare $cluster($chosen) OR2x* $tie_net $sx $sy]
foreach {inst pins} [list $flop {D QN SI SE CLK} $and2 {A B Y} $nand2 {A B Y} $nor2 {A B Y} $or2 {A B Y}] {
    foreach pin $pins {
        if {[$inst findITerm $pin] eq "NULL"} {
            fail "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
        }
    }
}
set flop_qn [[$flop findITerm QN] getNet]
if {$flop_qn eq "NULL"} {
    fail "spare flop [$flop getName] has no net on QN"
}
if {[$flop findITerm Q] ne "NULL"} {
    fail "spare flop [$flop getName] has a Q pin: QN = ~setup_seen needs a flop with QN alone"
}

# the register busy: a name that starts with METAL_ECO_BUSY, an SDFH (QN alone, stores D)
set busy_regs {}
set busy_name $::env(METAL_ECO_BUSY)
foreach inst $slave_registers {
    set name [$inst getName]
    if {[string first $busy_name $name] == 0} {
        set rest [string range $name [string length $busy_name] end]
        if {$rest eq "" || [string index $rest 0] eq "\$"} {
            lappend busy_regs $inst
        }
    }
}
if {[llength $busy_regs] != 1} {
    fail "[llength $busy_regs] registers named $busy_name or $busy_name\$*: [lmap i $busy_regs {$i getName}]"
}
set busy [lindex $busy_regs 0]
if {![string match SDFH* [[$busy getMaster] getName]] || [$busy findITerm Q] ne "NULL"} {
    fail "[$busy getName] is a [[$busy getMaster] getName], not an SDFH with QN alone"
}
set busy_n [[$busy findITerm QN] getNet]
if {$busy_n eq "NULL"} {
    fail "[$busy getName] has no net on QN"
}
puts "metal-eco logic: busy register [$busy getName] ([[$busy getMaster] getName]), busy_n = QN net [$busy_n getName]"

# the input nets
set psel [slave_input_net $::env(METAL_ECO_PSEL) $chosen_x $chosen_y]
set penable [slave_input_net $::env(METAL_ECO_PENABLE) $chosen_x $chosen_y]

# paddr0: every logic load of the tree moves; they must hang on one net, of true polarity
set paddr_loads {}
set paddr_nets {}
foreach item [port_tree $::env(METAL_ECO_PADDR)] {
    lassign $item net polarity
    set loads [logic_loads $net]
    if {[llength $loads]} {
        lappend paddr_nets [list $net $polarity]
        lappend paddr_loads {*}$loads
    }
}
if {[llength $paddr_nets] != 1} {
    set names {}
    foreach item $paddr_nets {
        lassign $item net polarity
        lappend names "[$net getName] ([expr {$polarity ? "true" : "inverted"}]: [lmap i [logic_loads $net] {pin_name $i}])"
    }
    fail "logic loads of $::env(METAL_ECO_PADDR)'s tree hang on [llength $paddr_nets] nets: [join $names {; }]"
}
lassign [lindex $paddr_nets 0] paddr_net paddr_polarity
if {!$paddr_polarity} {
    fail "the logic loads of $::env(METAL_ECO_PADDR) hang on [$paddr_net getName], an inverted net of its tree"
}
puts "metal-eco logic: $::env(METAL_ECO_PADDR): net [$paddr_net getName], logic loads [lmap i $paddr_loads {pin_name $i}]"

# ------------------------------------------------------------------ the edit

# new nets
set new_nets {}
foreach name {seen_d bad nt paddr0_q} {
    if {[$block findNet $name] ne "NULL"} {
        fail "a net named $name is already in the design"
    }
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    set nets($name) $net
    lappend new_nets $net
}

# dont_touch is lifted from the touched cells and nets for the edit and set again after it
set touched_insts [list $flop $and2 $nand2 $nor2 $or2]
foreach iterm $paddr_loads {
    lappend touched_insts [$iterm getInst]
}
set restore_insts {}
foreach inst $touched_insts {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend restore_insts $inst
    }
}
set restore_nets {}
foreach net [list $tie_net $psel $penable $busy_n $flop_qn $paddr_net] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend restore_nets $net
    }
}

set changed {}
set log [open $out/reconnect.txt w]
proc reconnect {inst pin net} {
    upvar changed changed log log
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set old_name [expr {$old eq "NULL" ? "(open)" : [$old getName]}]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend changed $old
    }
    $iterm connect $net
    lappend changed $net
    puts "metal-eco logic: reconnect [$inst getName]/$pin: $old_name -> [$net getName]"
    puts $log "[$inst getName] $pin $old_name [$net getName]"
}

reconnect $flop D $nets(seen_d)
reconnect $and2 A $penable
reconnect $and2 B $flop_qn
reconnect $and2 Y $nets(bad)
reconnect $nand2 A $psel
reconnect $nand2 B $busy_n
reconnect $nand2 Y $nets(nt)
reconnect $nor2 A $nets(nt)
reconnect $nor2 B $nets(bad)
reconnect $nor2 Y $nets(seen_d)
reconnect $or2 A $paddr_net
reconnect $or2 B $nets(bad)
reconnect $or2 Y $nets(paddr0_q)
foreach iterm $paddr_loads {
    reconnect [$iterm getInst] [[$iterm getMTerm] getName] $nets(paddr0_q)
}
close $log

foreach inst $restore_insts {
    $inst setDoNotTouch 1
}
foreach net $restore_nets {
    $net setDoNotTouch 1
}
# the used spare gates stay dont_touch (their function is the change's now)
foreach inst [list $and2 $nand2 $nor2 $or2] {
    $inst setDoNotTouch 1
}

# the changed nets, each once, in the order met; their wires go
set changed_names {}
set file [open $out/changed_nets.txt w]
foreach net $changed {
    set name [$net getName]
    if {[info exists done($name)]} {
        continue
    }
    set done($name) 1
    lappend changed_names $name
    puts $file $name
    set wire [$net getWire]
    set state "no wire"
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        set state "wire destroyed"
    }
    foreach swire [$net getSWires] {
        fail "changed net $name has special wiring"
    }
    puts "metal-eco logic: changed net $name ([$net getITermCount] pins; $state)"
}
close $file
puts "metal-eco logic: [llength $changed_names] nets changed: $changed_names"

# what a DEF cannot carry, for the finish step, which reads the DEF: dont_touch of instances and
# nets, and the placement states FIRM and LOCKED (a DEF writes both as FIXED)
set file [open $out/marks.txt w]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        puts $file [list dont_touch inst [$inst getName]]
    }
    if {[$inst getPlacementStatus] in {FIRM LOCKED}} {
        puts $file [list status inst [$inst getName] [$inst getPlacementStatus]]
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        puts $file [list dont_touch net [$net getName]]
    }
}
close $file

write_def $out/logic.def
write_verilog $out/logic.v
puts "metal-eco logic: wrote $out/logic.def, $out/logic.v, $out/changed_nets.txt"
