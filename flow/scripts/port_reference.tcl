# Port-budget reference pins for the layout flow
#
# The budgets count from the clock arrival at one register, the one that at_mean_arrival finds
# nearest the mean arrival (midway between early and late) at each corner. On this block about a
# thousand registers lie within 1 ps of the mean, and their early arrivals at FF span 100 to 107 ps
# (layout of r19), so the pin that wins decides up to 7 ps of every port's hold. Sign-off breaks the
# tie on hundredths of a ps of its own extraction and timer, which the flow can't reproduce, and the
# flow times SS and FF in one session, where at_mean_arrival picks one pin for both corners
# (runs/r22-hold-and-buffers.rst).
#
# The flow therefore bounds sign-off's pick among the registers whose mid arrival lies within
# PORT_REFERENCE_TIE ps of the mean at a corner: the late budgets, which set the inputs' setup at SS,
# count from the one with the latest late arrival at SS, and the early budgets, which set the inputs'
# hold at FF, from the one with the earliest early arrival at FF. Outputs take the same register, so
# that a path from port to port sees one register at a corner, as in sign-off; their own bound would
# be the other end of the tie, so an output's setup and hold can read up to the tie's spread better
# in the flow than in sign-off. Before the tree every budget counts from the clock's edge, as
# at_mean_arrival gives.

# In this tool at_mean_arrival counts the SRAMs among the registers (their is_macro property reads 0
# here), so their 20 clock pins entered the mean and could win the pick: on r19's layout the flow's
# budgets counted from g_lane[7].u_lane.u_bank0.u_ram/clk. Sign-off leaves macros out, and so does this.
proc block_masters {} {
    set names {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isBlock]} {
                lappend names [$master getName]
            }
        }
    }
    return $names
}

# {pin {early late}} of each register that at_mean_arrival counts, at one corner
proc corner_arrivals {clock corner pins} {
    set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    set head "([get_name [lindex [get_clocks $clock] 0]] ^) r "
    set found {}
    dict for {pin mid} $pins {
        with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
            error "corner_reference: no rising arrival of $clock at [get_full_name $pin] at $corner"
        }
        dict set found $pin [list [expr {$early - $rise}] [expr {$late - $rise}]]
    }
    return $found
}

# The words '-clock CLOCK -reference_pin PIN' for the bound above: which is earliest (the least early
# arrival) or latest (the greatest late arrival)
proc corner_reference {clock corner which} {
    if {$which ni {earliest latest}} {
        error "corner_reference: which is earliest or latest, not $which"
    }
    set found [::clock_arrival::sinks $clock]
    if {![dict size $found]} {
        return [list -clock $clock]
    }
    set key ""
    foreach candidate [dict keys $found] {
        if {[string equal -nocase $candidate $corner]} {
            set key $candidate
        }
    }
    if {$key eq ""} {
        error "corner_reference: no corner $corner among [dict keys $found]"
    }
    set blocks [block_masters]
    set pins {}
    dict for {pin mid} [dict get $found $key] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ni $blocks} {
            dict set pins $pin $mid
        }
    }
    set mean [::clock_arrival::mean $pins]
    set tied {}
    dict for {pin mid} $pins {
        if {abs($mid - $mean) <= $::env(PORT_REFERENCE_TIE)} {
            dict set tied $pin $mid
        }
    }
    if {![dict size $tied]} {
        error "corner_reference: no register of $clock within $::env(PORT_REFERENCE_TIE) ps of the mean at $corner"
    }
    set ranked {}
    dict for {pin times} [corner_arrivals $clock $key $tied] {
        lassign $times early late
        lappend ranked [list [expr {$which eq "earliest" ? $early : -$late}] [get_full_name $pin] $pin]
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] time label pin
    puts [format "port reference: %s %s at %s: %s, %s arrival %.2f ps, %d of %d registers within %s ps of the mean %.2f ps" \
        $clock $which $key $label [expr {$which eq "earliest" ? "early" : "late"}] [expr {abs($time)}] [dict size $tied] \
        [dict size $pins] $::env(PORT_REFERENCE_TIE) $mean]
    return [list -clock $clock -reference_pin $pin]
}
