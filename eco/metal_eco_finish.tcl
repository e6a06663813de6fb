# Metal-only ECO, step 3 of 3: load the spliced layout, check it and write the ECO views
#
# Reads spliced.def (logic.def with the changed nets' wiring from the scratch run), sets again
# the marks that a DEF cannot carry (marks.txt of step 1), and checks the wiring:
#   drt::check_drc over the whole die: every routing rule violation, shorts among them
#   check_wiring: opens, dead ends, rings and joints by metal alone
#   check_antennas: the antenna rules
# The step fails on more than METAL_ECO_MAX_DRC rule violations, on any short, wiring fault or
# antenna violation, or if a changed net has no wire. Then it writes final.odb, final.def and
# final.v (write_verilog); the make target streams the GDS from final.def.

set out $::env(METAL_ECO_OUT)
set kit $::env(KIT_DIR)

proc read_list {path} {
    set file [open $path]
    set items [split [string trim [read $file]] \n]
    close $file
    return $items
}

proc fail {message} {
    puts "metal-eco finish: ERROR: $message"
    exit 1
}

foreach lef [read_list $kit/lef.list] {
    read_lef $lef
}
foreach lib [read_list $kit/lib_SS.list] {
    read_liberty $lib
}
read_def $out/spliced.def
set block [ord::get_db_block]

# dont_touch and FIRM or LOCKED placement as in the base (marks.txt of step 1), with the used
# spare gates dont_touch
set marks 0
foreach line [read_list $out/marks.txt] {
    lassign $line mark kind name status
    set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object eq "NULL"} {
        fail "$kind $name of marks.txt is not in the layout"
    }
    if {$mark eq "dont_touch"} {
        $object setDoNotTouch 1
    } elseif {$mark eq "status"} {
        $object setPlacementStatus $status
    } else {
        fail "marks.txt: line not understood: $line"
    }
    incr marks
}
puts "metal-eco finish: $marks marks of dont_touch and placement set again"

set errors 0
foreach name [read_list $out/changed_nets.txt] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        puts "metal-eco finish: ERROR: changed net $name has no wire"
        incr errors
    }
}

# routing rules over the whole die
drt::check_drc -output_file $out/final_drc.rpt
set violations 0
set shorts 0
set kinds [dict create]
set file [open $out/final_drc.rpt]
while {[gets $file line] >= 0} {
    if {[regexp {^violation type:\s*(.*)$} $line -> kind]} {
        incr violations
        dict incr kinds [string trim $kind]
        if {[string match -nocase *short* $kind]} {
            incr shorts
        }
    }
}
close $file
set faults [check_wiring]
set antennas [check_antennas -report_file $out/final_antenna.rpt]

set summary [open $out/checks.txt w]
foreach channel [list stdout $summary] {
    puts $channel "metal-eco finish: rule violations (drt::check_drc): $violations, shorts among them: $shorts"
    dict for {kind count} $kinds {
        puts $channel "metal-eco finish:   $kind: $count"
    }
    puts $channel "metal-eco finish: wiring faults (check_wiring, opens included): $faults"
    puts $channel "metal-eco finish: antenna violations (check_antennas): $antennas"
}
close $summary
if {$violations > $::env(METAL_ECO_MAX_DRC)} {
    puts "metal-eco finish: ERROR: $violations rule violations, more than METAL_ECO_MAX_DRC = $::env(METAL_ECO_MAX_DRC)"
    incr errors
}
if {$shorts > 0 || $faults > 0 || $antennas > 0} {
    puts "metal-eco finish: ERROR: $shorts shorts, $faults wiring faults and $antennas antenna violations"
    incr errors
}
if {$errors} {
    fail "$errors checks failed; nothing written"
}

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
puts "metal-eco finish: wrote $out/final.odb, $out/final.def, $out/final.v"
