# Synthesis of dcmp

# read the words of the make include
lassign $argv kit out sdc threads top
set rtl [lrange $argv 5 end]
set_thread_count $threads
file mkdir $out

proc read_list {path} {
    set file [open $path]
    set items [split [string trim [read $file]] \n]
    close $file
    return $items
}

# libraries at the slow corner, macros last
foreach lib [read_list $kit/lib_SS.list] {
    read_liberty $lib
}

# wires of the process for the layout estimate
read_lef [read_list $kit/lef.list]
flow_source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# bar cells that scan or layout cannot take
# DFFHQx4 and the flops without a scan twin go, so that every flop maps to a DFFHQN with an SDFH twin.
# SLVT stays barred until a path needs it.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* FAx1* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* *_ASAP7_75t_SL}

# keep registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# one tie cell for each constant output
set_tie_cells -per_port

# keep one module apart, for its area alone (make synth-unit); the layout's netlist keeps none
if {[info exists ::env(SYNTH_KEEP_UNIT)] && $::env(SYNTH_KEEP_UNIT) ne ""} {
    set_keep_hierarchy -in_place $::env(SYNTH_KEEP_UNIT)
}

# read the design and the functional constraints, scan_en left free as in layout
read_rtl -top $top $rtl
set scan_en_free 1
read_sdc -read_dir /opt/signoff $sdc

# build at the given clock, keeping the stages for the equivalence check
synthesize -effort high -stages $out/stages
write_netlist $out/$top.v

# write the reports
report_results > $out/results.rpt
report_estimate > $out/estimate.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/checks.rpt
write_register_record $out/registers.tsv

# count cells by kind
set cells [get_cells *]
set macros [get_cells -filter "ref_name =~ fakeram7_* || ref_name =~ fakeregfile_64x64" *]
set flops [get_cells -filter "ref_name =~ DFF* || ref_name =~ SDF*" *]
set gates [get_cells -filter "ref_name =~ ICG*" *]
set buffers [get_cells -filter "ref_name =~ BUF* || ref_name =~ INV* || ref_name =~ HB*" *]
set ties [get_cells -filter "ref_name =~ TIE*" *]
set slvt [get_cells -filter "ref_name =~ *_ASAP7_75t_SL" *]
set lvt [get_cells -filter "ref_name =~ *_ASAP7_75t_L" *]
set area 0.0
set macro_area 0.0
foreach cell $cells {
    set cell_area [get_property $cell area]
    if {[lsearch -exact $macros $cell] >= 0} {
        set macro_area [expr {$macro_area + $cell_area}]
    } else {
        set area [expr {$area + $cell_area}]
    }
}
set total [expr {[llength $cells] - [llength $macros]}]
set file [open $out/counts.txt w]
puts $file "cells $total"
puts $file "flops [llength $flops]"
puts $file "clock_gates [llength $gates]"
puts $file "macros [llength $macros]"
puts $file "buffers_inverters [llength $buffers]"
puts $file "ties [llength $ties]"
puts $file "lvt [llength $lvt]"
puts $file "slvt [llength $slvt]"
puts $file "cell_area_um2 [format %.1f $area]"
puts $file "macro_area_um2 [format %.1f $macro_area]"
puts $file "planned_cells 34000"
puts $file "share_of_plan_pct [format %.1f [expr {100.0 * $total / 34000}]]"
close $file
puts [read_list $out/counts.txt]
