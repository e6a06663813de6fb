# Floorplan and scan check

# targets of "dcmp: read-path dictionary word decompressor" (Targets; Derivative in the narrow outline)
# and of "dcmp plan: floorplan and clocking" (Outline, Macro arrangement, Pin plan, Scan)
# Each outline (OUTLINE, which the layout's settings export; base where unset) has its own starting
# utilisation in percent and aspect, each with its tolerance, the flow's settings that give them, and
# its die in um; where the chip gives the block a slot, the die stays within it (width at most, height
# exactly). The targets are the specification's, not the settings that this check holds to them.
set outlines {
    base {
        utilisation 54.0 utilisation_tolerance 1.0 aspect 1.4 aspect_tolerance 0.02
        fp_utilization 0.54 fp_aspect 1.4 die_width 155.628 die_height 111.780 slot {}
        limits signoff/dcmp.limits.toml
    }
    narrow {
        utilisation 60.0 utilisation_tolerance 1.0 aspect 1.257 aspect_tolerance 0.02
        fp_utilization 0.60 fp_aspect 1.257 die_width 139.968 die_height 111.780 slot {140.0 111.780}
        limits signoff/dcmp_narrow.limits.toml
    }
    parity {
        utilisation 57.4 utilisation_tolerance 1.0 aspect 1.4 aspect_tolerance 0.02
        fp_utilization 0.574 fp_aspect 1.4 die_width 155.628 die_height 111.780 slot {155.628 111.780}
        limits signoff/dcmp_parity.limits.toml
    }
}

# the dictionary's master (DICT_MACRO of the layout's settings; fakeram7_256x32 where unset), and none
# of the master that it replaces
set dict_name [expr {[info exists ::env(DICT_MACRO)] && $::env(DICT_MACRO) ne "" ? $::env(DICT_MACRO) : "fakeram7_256x32"}]
set macro_counts [list $dict_name 16 fakeregfile_64x64 4 fakeram_256x64 0]
if {$dict_name ne "fakeram7_256x32"} {
    lappend macro_counts fakeram7_256x32 0
}
set chain_counts {core_clk 14 apb_clk 2}
set chain_limit 500
set side_rules {
    mc_* west core_clk west core_rst_n west
    lc_* east apb_* east scan_* east
    pt_in_* north pt_out_* south
}

set failed 0
set checked 0
proc result {ok name text} {
    global failed checked
    incr checked
    if {$ok} {
        puts [format "PASS  %-22s %s" $name $text]
    } else {
        puts [format "FAIL  %-22s %s" $name $text]
        incr failed
    }
}
proc setting {name} {
    if {![info exists ::env($name)]} {
        puts "FAIL  settings               $name is not set: run the check through make, which reads flow/flow.mk"
        puts "CHECK floorplan FAIL: the flow's settings are missing"
        exit 1
    }
    return $::env($name)
}
proc read_list {path} {
    set file [open $path]
    set items [split [string trim [read $file]] \n]
    close $file
    return $items
}
proc plain {name} {
    return [string map {\\ {}} $name]
}
proc first_few {items} {
    if {![llength $items]} {
        return ""
    }
    return ": [join [lrange $items 0 4] {, }][expr {[llength $items] > 5 ? ", ..." : ""}]"
}

# take the targets of the layout's outline
set outline [expr {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne "" ? $::env(OUTLINE) : "base"}]
if {![dict exists $outlines $outline]} {
    puts "FAIL  settings               OUTLINE = $outline, not one of [join [dict keys $outlines] {, }]"
    puts "CHECK floorplan FAIL: the outline has no targets"
    exit 1
}
set targets [dict get $outlines $outline]
set target_utilisation [dict get $targets utilisation]
set utilisation_tolerance [dict get $targets utilisation_tolerance]
set target_aspect [dict get $targets aspect]
set aspect_tolerance [dict get $targets aspect_tolerance]
puts "floorplan: targets of the $outline outline"

# read the outline's limits file for the layer targets
set limits_file [dict get $targets limits]
if {![file readable $limits_file]} {
    puts "FAIL  inputs                 $limits_file is missing"
    puts "CHECK floorplan FAIL: an input is missing"
    exit 1
}
set limits [read [open $limits_file]]
if {![regexp -line {^top_layer\s*=\s*"(M[0-9]+)"} $limits -> top_signal] ||
    ![regexp -line {^top_supply_layer\s*=\s*"(M[0-9]+)"} $limits -> top_supply]} {
    puts "FAIL  settings               no top_layer or top_supply_layer in $limits_file"
    puts "CHECK floorplan FAIL: the layer targets are missing"
    exit 1
}

# read the placed design
set kit [setting KIT_DIR]
set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "[setting FLOW_DIR]/placed.def"}]
set netlist [setting NETLIST]
foreach path [list $kit/lef.list $def $netlist] {
    if {![file exists $path]} {
        puts "FAIL  inputs                 $path is missing"
        puts "CHECK floorplan FAIL: an input is missing"
        exit 1
    }
}
puts "floorplan: reading $def with the LEFs of $kit/lef.list"
foreach lef [read_list $kit/lef.list] {
    read_lef $lef
}
read_def $def
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set core_area [expr {$core_width * $core_height}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] \
    $core_width $core_height]

# check the flow's outline settings
foreach {name key item} {FP_UTILIZATION fp_utilization "setting utilisation" FP_ASPECT fp_aspect "setting aspect"} {
    set value [setting $name]
    set ok [expr {[string is double -strict $value] && abs($value - [dict get $targets $key]) < 1e-6}]
    result $ok $item "$name = $value (target [dict get $targets $key])"
}

# check the die to the database unit, and against the chip's slot where it gives one
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set want_width [dict get $targets die_width]
set want_height [dict get $targets die_height]
set ok [expr {[$die dx] == round($want_width * $dbu) && [$die dy] == round($want_height * $dbu)}]
set first_row [lindex [$block getRows] 0]
set sites [expr {$first_row ne "" ? [format "%g sites" [expr {double([$core dx]) / [[$first_row getSite] getWidth]}]] : "no rows"}]
result $ok "die size" [format "%.3f x %.3f um, core %.3f um, %s (target %.3f x %.3f um exactly)" \
    $die_width $die_height $core_width $sites $want_width $want_height]
set slot [dict get $targets slot]
if {[llength $slot]} {
    lassign $slot slot_width slot_height
    set ok [expr {[$die dx] <= round($slot_width * $dbu) && [$die dy] == round($slot_height * $dbu)}]
    result $ok "die slot" [format "%.3f x %.3f um against the chip's slot (width at most %.3f um, height %.3f um)" \
        $die_width $die_height $slot_width $slot_height]
}

# check the core aspect, north and south the long edges
set aspect [expr {$core_width / $core_height}]
result [expr {abs($aspect / $target_aspect - 1.0) <= $aspect_tolerance}] "core aspect" \
    [format "%.3f:1, width over height (target %s:1 within %.0f%%)" $aspect $target_aspect [expr {100 * $aspect_tolerance}]]
result [expr {$core_width > $core_height}] "long edges" \
    [format "north and south %.3f um, west and east %.3f um" $core_width $core_height]

# sum the synthesised cell area as the floorplan does, by the LEF sizes
set cell_area 0.0
set file [open $netlist]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\(} $line -> name]} {
        set master [$db findMaster $name]
        if {$master ne "NULL" && ![$master isBlock]} {
            set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
        }
    }
}
close $file

# count and measure the macros of the placed design
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict lappend macros [$master getName] $inst
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
}

# check the starting utilisation: synthesised cells and macros over the core
set start [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result [expr {abs($start - $target_utilisation) <= $utilisation_tolerance}] "start utilisation" \
    [format "%.2f%% = (%.1f um2 of synthesised cells + %.1f um2 of macros) / %.1f um2 (target %.0f%% within %.0f point)" \
    $start $cell_area $macro_area $core_area $target_utilisation $utilisation_tolerance]

# check the macro count by master
foreach {name count} $macro_counts {
    set found [expr {[dict exists $macros $name] ? [llength [dict get $macros $name]] : 0}]
    result [expr {$found == $count}] "macro count" "$name: $found (target $count)"
}
foreach name [dict keys $macros] {
    if {![dict exists $macro_counts $name]} {
        result 0 "macro count" "$name: [llength [dict get $macros $name]] instances of a master outside the memory set"
    }
}

# find the side that a macro's signal pins face, from their placed shapes
proc pin_side {inst} {
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
        incr count
    }
    if {!$count} {
        return none
    }
    return [expr {$sum / $count > $centre ? "east" : "west"}]
}
proc describe {inst} {
    global dbu
    return [format "%s at %.3f %.3f %s, pins %s" [plain [$inst getName]] [expr {[[$inst getBBox] xMin] / $dbu}] \
        [expr {[[$inst getBBox] yMin] / $dbu}] [$inst getOrient] [pin_side $inst]]
}

# check each lane's banks: bank 0 mirrored with pins east, bank 1 with pins west, across the channel
set lane_re [setting DICT_LANE_RE]
set bank_re [setting DICT_BANK_RE]
# The channel of each lane column west to east (lane n and lane n + 4 share column n % 4) is the
# column's entry in FP_LANE_CHANNELS where a layout sizes them one by one, else FP_LANE_CHANNEL.
set column_widths {}
if {[info exists ::env(FP_LANE_CHANNELS)] && [llength $::env(FP_LANE_CHANNELS)]} {
    set widths $::env(FP_LANE_CHANNELS)
    if {[llength $widths] != 4 || [llength [lsearch -all -not -regexp $widths {^[0-9]+(\.[0-9]*)?$}]]} {
        result 0 "lane channel" "FP_LANE_CHANNELS = '$widths', not four widths in um, one for each lane column"
    } else {
        foreach width $widths column {0 1 2 3} {
            lappend column_widths $width "FP_LANE_CHANNELS column $column: $width um"
        }
    }
} else {
    set width [setting FP_LANE_CHANNEL]
    foreach column {0 1 2 3} {
        lappend column_widths $width "FP_LANE_CHANNEL $width um"
    }
}
set banks {}
if {[dict exists $macros $dict_name]} {
    foreach inst [dict get $macros $dict_name] {
        set name [plain [$inst getName]]
        if {[regexp $lane_re $name -> lane] && [regexp $bank_re $name -> bank]} {
            dict set banks $lane $bank $inst
        } else {
            result 0 "bank orientation" "$name: no lane and bank in its name"
        }
    }
}
foreach lane [lsort -integer [dict keys $banks]] {
    if {![dict exists $banks $lane 0] || ![dict exists $banks $lane 1]} {
        result 0 "bank orientation" "lane $lane lacks a bank"
        continue
    }
    set bank0 [dict get $banks $lane 0]
    set bank1 [dict get $banks $lane 1]
    set ok [expr {[$bank0 getOrient] eq "MY" && [pin_side $bank0] eq "east" && [$bank1 getOrient] eq "R0" &&
        [pin_side $bank1] eq "west"}]
    result $ok "bank orientation" "lane $lane: [describe $bank0]; [describe $bank1]"
    if {![llength $column_widths]} {
        continue
    }
    lassign [lrange $column_widths [expr {2 * ($lane % 4)}] end] channel source
    set gap [expr {([[$bank1 getBBox] xMin] - [[$bank0 getBBox] xMax]) / $dbu}]
    set ok [expr {abs($gap - $channel) < 0.06 && [[$bank0 getBBox] yMin] == [[$bank1 getBBox] yMin]}]
    result $ok "lane channel" [format "lane %d: %.3f um between the banks' pin edges (%s)" $lane $gap $source]
}

# check the return buffer: west column mirrored with pins east, east column unmirrored with pins west
set columns {}
if {[dict exists $macros fakeregfile_64x64]} {
    foreach inst [dict get $macros fakeregfile_64x64] {
        dict lappend columns [[$inst getBBox] xMin] $inst
    }
}
set xs [lsort -integer [dict keys $columns]]
if {[llength $xs] != 2 || [llength [dict get $columns [lindex $xs 0]]] != 2} {
    result 0 "buffer orientation" "the return-buffer macros do not stand in two columns of two"
} else {
    foreach x $xs orientation {MY R0} side {east west} column {west east} {
        foreach inst [dict get $columns $x] {
            set ok [expr {[$inst getOrient] eq $orientation && [pin_side $inst] eq $side}]
            result $ok "buffer orientation" "$column column: [describe $inst]"
        }
    }
    set west_edge [[[lindex [dict get $columns [lindex $xs 0]] 0] getBBox] xMax]
    set gap [expr {([lindex $xs 1] - $west_edge) / $dbu}]
    result [expr {abs($gap - [setting FP_RBUF_CHANNEL]) < 0.06}] "buffer channel" \
        [format "%.3f um between the columns' pin edges (FP_RBUF_CHANNEL %s um)" $gap [setting FP_RBUF_CHANNEL]]
}

# check the halos: no row and no cell within the flow's halo around each macro
set halo_x [expr {round([setting FP_HALO_X] * $dbu)}]
set halo_y [expr {round([setting FP_HALO_Y] * $dbu)}]
set halo_faults {}
set rows [lmap row [$block getRows] {$row getBBox}]
set cells {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        lappend cells $inst
    }
}
foreach name [dict keys $macros] {
    foreach macro [dict get $macros $name] {
        set box [$macro getBBox]
        set x0 [expr {[$box xMin] - $halo_x + 1}]
        set x1 [expr {[$box xMax] + $halo_x - 1}]
        set y0 [expr {[$box yMin] - $halo_y + 1}]
        set y1 [expr {[$box yMax] + $halo_y - 1}]
        foreach row $rows {
            if {[$row xMin] < $x1 && [$row xMax] > $x0 && [$row yMin] < $y1 && [$row yMax] > $y0} {
                lappend halo_faults "a row at y [expr {[$row yMin] / $dbu}] enters the halo of [plain [$macro getName]]"
            }
        }
        foreach inst $cells {
            set cell [$inst getBBox]
            if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
                lappend halo_faults "[plain [$inst getName]] lies in the halo of [plain [$macro getName]]"
            }
        }
    }
}
result [expr {![llength $halo_faults]}] "macro halos" \
    [format "%d faults, halo %s um x, %s um y (FP_HALO_X, FP_HALO_Y)%s" [llength $halo_faults] [setting FP_HALO_X] \
    [setting FP_HALO_Y] [first_few $halo_faults]]

# check the pass-through bands: each region present at its edge and holding its stage
set core_y0 [$core yMin]
set core_y1 [$core yMax]
foreach band {north_band south_band} pattern [list [setting PT_NORTH_CELLS] [setting PT_SOUTH_CELLS]] {
    set region [$block findRegion $band]
    if {$region eq "NULL" || ![llength [$region getBoundaries]]} {
        result 0 "keep-out bands" "$band: no region in the DEF"
        continue
    }
    set box [lindex [$region getBoundaries] 0]
    set at_edge [expr {$band eq "north_band" ? [$box yMax] == $core_y1 : [$box yMin] == $core_y0}]
    set regex "^[string map {. \\. * .*} $pattern]$"
    set members 0
    set outside 0
    foreach inst $cells {
        if {![regexp $regex [plain [$inst getName]]]} {
            continue
        }
        incr members
        set cell [$inst getBBox]
        if {[$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
            incr outside
        }
    }
    result [expr {$at_edge && $members > 0 && !$outside}] "keep-out bands" \
        [format "%s: %.2f um at the core's edge, %d cells of %s, %d outside it" $band [expr {([$box yMax] - [$box yMin]) / $dbu}] \
        $members $pattern $outside]
}
set blockages [llength [$block getBlockages]]
set wanted [expr {[setting FP_CHANNEL_DENSITY] > 0}]
result [expr {$wanted ? $blockages > 0 : $blockages == 0}] "channel blockages" \
    "$blockages placement blockages (FP_CHANNEL_DENSITY [setting FP_CHANNEL_DENSITY])"

# find each port's edge and location
set die_x0 [$die xMin]
set die_x1 [$die xMax]
set die_y0 [$die yMin]
set die_y1 [$die yMax]
set pin_x {}
set pin_y {}
set pin_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [plain [$bterm getName]]
    set box [$bterm getBBox]
    if {[$box xMin] == $die_x0} {
        set edge west
    } elseif {[$box xMax] == $die_x1} {
        set edge east
    } elseif {[$box yMax] == $die_y1} {
        set edge north
    } elseif {[$box yMin] == $die_y0} {
        set edge south
    } else {
        set edge inside
    }
    set edge_of($name) $edge
    dict set pin_x $name [expr {([$box xMin] + [$box xMax]) / 2}]
    dict set pin_y $name [expr {([$box yMin] + [$box yMax]) / 2.0}]
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            dict set pin_layers $name [[$shape getTechLayer] getName]
        }
    }
}

# check the pin sides by prefix
foreach {pattern side} $side_rules {
    set count 0
    set wrong {}
    foreach name [array names edge_of $pattern] {
        incr count
        if {$edge_of($name) ne $side} {
            lappend wrong "$name $edge_of($name)"
        }
    }
    result [expr {$count > 0 && ![llength $wrong]}] "pin sides" \
        "$pattern: $count ports, [llength $wrong] off the $side edge[first_few [lsort $wrong]]"
}
set unruled {}
foreach name [array names edge_of] {
    set ruled 0
    foreach {pattern side} $side_rules {
        if {[string match $pattern $name]} {
            set ruled 1
        }
    }
    if {!$ruled} {
        lappend unruled $name
    }
}
result [expr {![llength $unruled]}] "pin sides" "[llength $unruled] ports without a side rule[first_few $unruled]"

# check that each edge keeps the base layout's pin order, and the west and east pins their y
# (the pin order view of the base, west and east south to north, north and south west to east)
set pin_view views/dcmp_pins.csv
set view_order {}
set view_y {}
set unread {}
if {![file exists $pin_view]} {
    lappend unread "$pin_view is missing"
} else {
    foreach line [read_list $pin_view] {
        if {[string match #* $line] || $line eq "pin,side,layer,x_um,y_um"} {
            continue
        }
        set fields [split $line ,]
        lassign $fields name side layer x y
        if {[llength $fields] != 5 || $side ni {west north east south} || ![string is double -strict $y]} {
            lappend unread "unread line of $pin_view: $line"
            continue
        }
        dict lappend view_order $side $name
        dict set view_y $name $y
    }
}
if {[llength $unread] || ![dict size $view_order]} {
    result 0 "pin order" "the base's pin order can't be read[first_few $unread]"
} else {
    foreach side {west north east south} {
        set want [expr {[dict exists $view_order $side] ? [dict get $view_order $side] : {}}]
        set placed {}
        foreach name [array names edge_of] {
            if {$edge_of($name) eq $side} {
                set along [dict get [if {$side in {west east}} {set pin_y} {set pin_x}] $name]
                lappend placed [list $along $name]
            }
        }
        set got [lmap item [lsort -real -index 0 $placed] {lindex $item 1}]
        set first ""
        foreach a $want b $got {
            if {$a ne $b} {
                set first ", first difference: $a expected where [expr {$b eq "" ? "no pin" : $b}] stands"
                break
            }
        }
        result [expr {[llength $want] > 0 && $first eq ""}] "pin order" \
            "$side: [llength $got] pins, [llength $want] in the base's order of $pin_view$first"
    }
    set moved {}
    set count 0
    foreach side {west east} {
        foreach name [expr {[dict exists $view_order $side] ? [dict get $view_order $side] : {}}] {
            incr count
            if {![dict exists $pin_y $name]} {
                lappend moved "$name missing"
            } elseif {abs([dict get $pin_y $name] - [dict get $view_y $name] * $dbu) > 0.5} {
                lappend moved [format "%s at y %.3f, base %s" $name [expr {[dict get $pin_y $name] / $dbu}] [dict get $view_y $name]]
            }
        }
    }
    result [expr {$count > 0 && ![llength $moved]}] "pin y" \
        "$count west and east pins of $pin_view, [llength $moved] away from the base's y[first_few $moved]"
}

# check the pass-through order west to east: be[b], then data[8b+7] down to data[8b]
set order {}
for {set b 0} {$b < 64} {incr b} {
    lappend order "be\[$b\]"
    for {set k 7} {$k >= 0} {incr k -1} {
        lappend order "data\[[expr {8 * $b + $k}]\]"
    }
}
foreach prefix {pt_in_ pt_out_} {
    set placed {}
    foreach name $order {
        if {[dict exists $pin_x $prefix$name]} {
            lappend placed [list [dict get $pin_x $prefix$name] $name]
        }
    }
    set sorted [lmap item [lsort -integer -index 0 $placed] {lindex $item 1}]
    set first ""
    foreach want $order got $sorted {
        if {$want ne $got} {
            set first "first difference: $prefix$want expected where $prefix$got stands"
            break
        }
    }
    result [expr {[llength $placed] == 576 && $first eq ""}] "pass-through order" \
        "$prefix*: [llength $placed] of 576 pins in byte order west to east[expr {$first eq "" ? "" : ", $first"}]"
}
set apart {}
foreach name $order {
    if {[dict exists $pin_x pt_in_$name] && [dict exists $pin_x pt_out_$name] &&
            [dict get $pin_x pt_in_$name] != [dict get $pin_x pt_out_$name]} {
        lappend apart $name
    }
}
result [expr {![llength $apart]}] "pass-through x" \
    "[llength $apart] bits with pt_in_ and pt_out_ at different x[first_few $apart]"

# check the routing layers of the flow's settings and of the pins
proc layer_number {name} {
    return [string range $name 1 end]
}
puts "NOTE  routing layers         signal wires of a routed DEF are held to $top_signal by sign-off's routing check, not read here"
set top [layer_number $top_signal]
foreach name {SIGNAL_LAYERS CLOCK_LAYERS} {
    set range [setting $name]
    set ok [expr {[regexp {^M([0-9]+)-M([0-9]+)$} $range -> low high] && $high <= $top}]
    result $ok "routing layers" "$name = $range (signals up to $top_signal)"
}
set high {}
dict for {name layer} $pin_layers {
    if {[layer_number $layer] > $top} {
        lappend high "$name $layer"
    }
}
result [expr {![llength $high]}] "routing layers" \
    "[dict size $pin_layers] signal pins, [llength $high] above $top_signal[first_few $high]"

# check that only the supplies use the layers above the signal layers, and carry both
set above {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {![$wire isVia] && [$layer getRoutingLevel] > $top} {
                dict set above [$layer getName] [$net getName] [$net getSigType]
            }
        }
    }
}
for {set level [expr {$top + 1}]} {$level <= [layer_number $top_supply]} {incr level} {
    set nets [expr {[dict exists $above M$level] ? [dict get $above M$level] : {}}]
    set signal [dict filter $nets script {net type} {expr {$type ni {POWER GROUND}}}]
    set kinds [lsort -unique [dict values $nets]]
    result [expr {$kinds eq {GROUND POWER} && ![dict size $signal]}] "routing layers" \
        "M$level: special wiring on [join [lsort [dict keys $nets]] {, }] ([dict size $signal] signal nets)"
}

# find the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [plain [$bterm getName]]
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
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

# find the scan inputs and scan-out ports that a net reaches through buffers and inverters
# Repair can put an inverter pair between two flops of a chain, so inverters are followed too.
proc scan_loads {net} {
    set loads {}
    set todo [list $net]
    set seen {}
    while {[llength $todo]} {
        set todo [lassign $todo net]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend loads [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend loads [list flop $iterm]
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend todo $out
                }
            }
        }
    }
    return $loads
}

# trace every chain from scan_in[k] to scan_out[k] in the stitched netlist
set flops {}
foreach inst $cells {
    if {[regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst getMaster] getName]]} {
        dict set flops $inst 1
    }
}
set chained {}
set domains {}
set chain_faults {}
set sync_firsts 0
foreach inst [dict keys $flops] {
    if {[regexp {\.first_stage\$} [plain [$inst getName]]]} {
        incr sync_firsts
    }
}
set chain_total [expr {[tcl::mathop::+ {*}[dict values $chain_counts]]}]
puts "floorplan: tracing $chain_total scan chains through [dict size $flops] flops"
for {set k 0} {$k < $chain_total} {incr k} {
    set port [$block findBTerm "scan_in\[$k\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend chain_faults "scan_in\[$k\] is missing or unconnected"
        continue
    }
    set net [$port getNet]
    set members {}
    set ending ""
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            lappend chain_faults "chain $k branches or stops after [llength $members] flops ([llength $loads] loads)"
            break
        }
        lassign [lindex $loads 0] kind load
        if {$kind eq "port"} {
            set ending [plain [$load getName]]
            break
        }
        set inst [$load getInst]
        if {[dict exists $chained $inst]} {
            lappend chain_faults "chain $k reaches [plain [$inst getName]] a second time"
            break
        }
        dict set chained $inst $k
        lappend members $inst
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend chain_faults "chain $k stops at [plain [$inst getName]], whose QN is open"
            break
        }
    }
    if {$ending ne "scan_out\[$k\]"} {
        lappend chain_faults "chain $k ends at '$ending', not scan_out\[$k\]"
    }
    set clocks [lsort -unique [lmap inst $members {clock_port [[$inst findITerm CLK] getNet]}]]
    set last [expr {[llength $members] ? [plain [[lindex $members end] getName]] : "none"}]
    set sync_end [regexp {\.first_stage\$} $last]
    puts [format "floorplan: chain %2d: %4d flops on %s, last %s" $k [llength $members] [join $clocks ,] $last]
    if {[llength $members] > $chain_limit} {
        lappend chain_faults "chain $k holds [llength $members] flops, above $chain_limit"
    }
    if {[llength $clocks] != 1} {
        lappend chain_faults "chain $k mixes clocks: [join $clocks {, }]"
    }
    if {$sync_end} {
        lappend chain_faults "chain $k ends on the synchroniser first stage $last"
    }
    dict lappend domains [join $clocks ,] $k
}

# check the chains against the scan targets
result [expr {![llength $chain_faults]}] "scan chains" \
    "$chain_total traced, at most $chain_limit flops each, one clock each, $sync_firsts synchroniser first stages kept off the chain ends[first_few $chain_faults]"
foreach {clock count} $chain_counts {
    set found [expr {[dict exists $domains $clock] ? [llength [dict get $domains $clock]] : 0}]
    result [expr {$found == $count}] "scan chains" "$found chains on $clock (target $count)"
}
set loose [expr {[dict size $flops] - [dict size $chained]}]
result [expr {!$loose && $sync_firsts > 0}] "scan chains" \
    "[dict size $chained] of [dict size $flops] flops on a chain, $loose left out"

# finish with the verdict
if {$failed} {
    puts "CHECK floorplan FAIL: $failed of $checked items failed on $def"
    exit 1
}
puts "CHECK floorplan PASS: $checked items on $def"
exit 0
