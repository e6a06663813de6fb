# Clocks and ports of dcmp, shared by the modes and the grades (ps, fF)
# An entry file sets mode (func or shift) and grade_period, the functional core_clk period of the
# grade: 943 ps for 1.06 GHz (func.sdc, shift.sdc), 869 ps for 1.15 GHz (func_fast.sdc,
# shift_fast.sdc). The grades' constraints differ in nothing else.
foreach name {mode grade_period} {
    if {![info exists $name]} {
        error "dcmp.sdc: $name is not set; read an entry file (func.sdc, shift.sdc, func_fast.sdc, shift_fast.sdc)"
    }
}

# periods and port budgets by mode
if {$mode eq "func"} {
    set core_period $grade_period
    set apb_period 10000
    # the neighbours' delays in ps, the same in both grades
    set mc_budget 380
    set lc_budget 425
    set pt_budget 470
    set apb_budget 4000
    # scan ports: 40% of their clock's period, to the ps (an SDFH checks its scan input's setup
    # whatever scan_en is): 377 ps at 943 ps, 348 ps at 869 ps
    set core_scan_budget [expr {round(0.4 * $grade_period)}]
    set apb_scan_budget 4000
} elseif {$mode eq "shift"} {
    set core_period 10000
    set apb_period 10000
    # every data port at 40% of the shift period
    foreach name {mc lc pt apb core_scan apb_scan} {
        set ${name}_budget 4000
    }
} else {
    error "dcmp.sdc: mode $mode is neither func nor shift"
}

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan enable by mode
# The layout flow sets scan_en_free, so that scan_en stays a timed input that gets a buffer tree and
# shift paths get repaired; sign-off holds it by mode.
set scan_en_free [expr {[info exists scan_en_free] && $scan_en_free}]
if {!$scan_en_free && $mode eq "func"} {
    # Hold scan_en at 0 in functional mode: every flop takes D.
    set_case_analysis 0 [get_ports scan_en]
}
if {!$scan_en_free && $mode eq "shift"} {
    # Hold scan_en at 1 in shift mode: every flop takes SI and every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# Derate the SRAMs by 10%, since the kit gives them a typical view only. The memory set holds one
# dictionary macro, fakeram7_256x32, or fakeram7_256x34 in the parity derivative.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_* */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_* */fakeregfile_64x64}]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
# The layout flow, which sets port_reference_corners, counts late budgets from the tied register that
# arrives latest at SS and early budgets from the one that arrives earliest at FF, inputs and outputs
# alike, so that a path from port to port sees one register at a corner (flow/scripts/port_reference.tcl).
if {[info exists port_reference_corners]} {
    source flow/scripts/port_reference.tcl
    lassign $port_reference_corners slow_corner fast_corner
    foreach clock {core apb} {
        set ${clock}_in_max [corner_reference ${clock}_clk $slow_corner latest]
        set ${clock}_in_min [corner_reference ${clock}_clk $fast_corner earliest]
        set ${clock}_out_max [set ${clock}_in_max]
        set ${clock}_out_min [set ${clock}_in_min]
    }
} else {
    foreach clock {core apb} {
        set ${clock}_in_max [at_mean_arrival ${clock}_clk]
        set ${clock}_in_min [set ${clock}_in_max]
        set ${clock}_out_max [set ${clock}_in_max]
        set ${clock}_out_min [set ${clock}_in_max]
    }
}

# memory controller, west
set mc_in [get_ports -filter "direction == input" mc_*]
set_input_delay {*}$core_in_max -max $mc_budget $mc_in
set_input_delay {*}$core_in_min -min 0 $mc_in
set_output_delay {*}$core_out_max -max $mc_budget [get_ports mc_ready]
set_output_delay {*}$core_out_min -min 0 [get_ports mc_ready]

# link controller, east
set_input_delay {*}$core_in_max -max $lc_budget [get_ports lc_ready]
set_input_delay {*}$core_in_min -min 0 [get_ports lc_ready]
set lc_out [get_ports -filter "direction == output" lc_*]
set_output_delay {*}$core_out_max -max $lc_budget $lc_out
set_output_delay {*}$core_out_min -min 0 $lc_out

# pass-through bus, north in and south out
set_input_delay {*}$core_in_max -max $pt_budget [get_ports pt_in_*]
set_input_delay {*}$core_in_min -min 0 [get_ports pt_in_*]
set_output_delay {*}$core_out_max -max $pt_budget [get_ports pt_out_*]
set_output_delay {*}$core_out_min -min 0 [get_ports pt_out_*]

# APB, east
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_in_max -max $apb_budget $apb_in
set_input_delay {*}$apb_in_min -min 0 $apb_in
set apb_out [get_ports -filter "direction == output" apb_*]
set_output_delay {*}$apb_out_max -max $apb_budget $apb_out
set_output_delay {*}$apb_out_min -min 0 $apb_out

# scan ports: chains 0 to 13 on core_clk, 14 and 15 on apb_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$core_in_max -max $core_scan_budget $core_scan_in
set_input_delay {*}$core_in_min -min 0 $core_scan_in
set_output_delay {*}$core_out_max -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_out_min -min 0 $core_scan_out
set_input_delay {*}$apb_in_max -max $apb_scan_budget [get_ports {scan_in[14] scan_in[15]}]
set_input_delay {*}$apb_in_min -min 0 [get_ports {scan_in[14] scan_in[15]}]
set_output_delay {*}$apb_out_max -max $apb_scan_budget [get_ports {scan_out[14] scan_out[15]}]
set_output_delay {*}$apb_out_min -min 0 [get_ports {scan_out[14] scan_out[15]}]

# scan enable, free in the layout flow
# It changes only between shift and capture, at the 10 ns test clock, so its tree gets a whole core
# period. It is timed on core_clk alone: its paths into apb_clk registers fall under the crossing bound.
if {$scan_en_free} {
    set_input_delay {*}$core_in_max -max 0 [get_ports scan_en]
    set_input_delay {*}$core_in_min -min 0 [get_ports scan_en]
}

# asynchronous resets
# Bound each reset pin to its synchronisers by one functional core period of the grade, in both
# modes. The pins are asynchronous, so no hold check applies.
set_max_delay $grade_period -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
# The reset pins are asynchronous: no hold check, the bound above stays.
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# clock domain crossings
# Bound every core_clk to apb_clk path by one functional core period, clock latency left out, as the
# handshake crossings need.
set_max_delay $grade_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Bound every apb_clk to core_clk path by one functional core period in the same way.
set_max_delay $grade_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so hold is not checked from core_clk to apb_clk.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Nor from apb_clk to core_clk.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# paths from port to port, in the layout flow
# mc_last to mc_ready runs through the block in gates alone, and both its budgets count from the one
# reference register. Sign-off takes that register's clock path off the path (common clock credit),
# so that the check is period - 380 - 380 - 28 ps of setup uncertainty for the gates, and 8 ps of hold
# uncertainty; the layout tool's timer gives no such credit on a path from port to port and read it
# 28.6 ps worse at SS and 23.8 ps worse at FF on r32. The flow therefore times this path on a virtual
# clock with no latency, which is the same check with the credit taken in full, and takes it off the
# core_clk budgets, which stay for every other path of the two ports. The exception within core_clk
# removes no check: the virtual clock's check replaces it, term by term equal to sign-off's.
if {[info exists port_reference_corners]} {
    create_clock -name core_clk_ports -period $core_period
    set_clock_uncertainty -setup 28 [get_clocks core_clk_ports]
    set_clock_uncertainty -hold 8 [get_clocks core_clk_ports]
    set_input_delay -clock core_clk_ports -max $mc_budget -add_delay [get_ports mc_last]
    set_input_delay -clock core_clk_ports -min 0 -add_delay [get_ports mc_last]
    set_output_delay -clock core_clk_ports -max $mc_budget -add_delay [get_ports mc_ready]
    set_output_delay -clock core_clk_ports -min 0 -add_delay [get_ports mc_ready]
    set_false_path -from [get_clocks core_clk] -to [get_clocks core_clk_ports]
    set_false_path -from [get_clocks core_clk_ports] -to [get_clocks core_clk]
    set_false_path -from [get_clocks core_clk] -through [get_nets -of_objects [get_ports mc_last]] \
        -to [get_ports mc_ready]
}
