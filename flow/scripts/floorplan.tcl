# Floorplan: outline, macros, pins and taps

set stage_input $::env(NETLIST)
source flow/scripts/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(FLOW_DIR)/floorplan.rpt w]

# sum the synthesised cell and macro areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# size the core at the planned utilisation, north and south the long edges
set row 0.27
set site 0.054
set core_area [expr {($cell_area + $macro_area) / $::env(FP_UTILIZATION)}]
set height [expr {round(sqrt($core_area / $::env(FP_ASPECT)) / $row) * $row}]
set width [expr {round($core_area / $height / $site) * $site}]

# keep the outline fixed at RTL freeze
if {[info exists ::env(FP_CORE_WIDTH)] && $::env(FP_CORE_WIDTH) ne ""} {
    set width $::env(FP_CORE_WIDTH)
    set height $::env(FP_CORE_HEIGHT)
}
set margin $::env(FP_MARGIN)
puts $report [format "cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts $report [format "core %.3f x %.3f um, %.1f um2, utilisation %.1f%%" $width $height [expr {$width * $height}] \
    [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]

# find the macros by master and hierarchy
# The dictionary's master is fakeram7_256x32 unless the layout's settings name another (DICT_MACRO).
set dict_name [expr {[info exists ::env(DICT_MACRO)] && $::env(DICT_MACRO) ne "" ? $::env(DICT_MACRO) : "fakeram7_256x32"}]
set dict_master [[ord::get_db] findMaster $dict_name]
if {$dict_master eq "NULL"} {
    error "floorplan: no master $dict_name in the library set"
}
set rbuf_master [[ord::get_db] findMaster fakeregfile_64x64]
set dict_width [expr {double([$dict_master getWidth]) / $dbu}]
set dict_height [expr {double([$dict_master getHeight]) / $dbu}]
set rbuf_width [expr {double([$rbuf_master getWidth]) / $dbu}]
set rbuf_height [expr {double([$rbuf_master getHeight]) / $dbu}]
foreach cell [get_cells -filter "ref_name == $dict_name" *] {
    set name [get_full_name $cell]
    if {![regexp $::env(DICT_LANE_RE) $name -> lane] || ![regexp $::env(DICT_BANK_RE) $name -> bank]} {
        error "floorplan: no lane and bank in the name of dictionary macro $name"
    }
    set dict($lane,$bank) $name
}
foreach cell [get_cells -filter "ref_name == fakeregfile_64x64" *] {
    set name [get_full_name $cell]
    if {![regexp $::env(RBUF_RE) $name -> index]} {
        error "floorplan: no index in the name of return-buffer macro $name"
    }
    set rbuf($index) $name
}
if {[array size dict] != 16 || [array size rbuf] != 4} {
    error "floorplan: found [array size dict] dictionary ($dict_name) and [array size rbuf] return-buffer macros, not 16 and 4"
}

# check the vertical stack: bands, two macro rows and the centre band (DR-10)
set band $::env(FP_BAND)
set stack [expr {2 * $band + 2 * $dict_height + $::env(FP_CENTRE_MIN)}]
puts $report [format "vertical stack %.2f um of %.2f um" $stack $height]
if {$height < $stack} {
    close $report
    error [format "floorplan: the core is %.2f um high, below the stack of %.2f um; the macro arrangement needs a redesign (DR-10)" \
        $height $stack]
}

# make the die, rows and tracks
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# the channel of each lane column west to east: FP_LANE_CHANNELS where a layout sizes them one by
# one, else FP_LANE_CHANNEL for all four
if {[info exists ::env(FP_LANE_CHANNELS)] && [llength $::env(FP_LANE_CHANNELS)]} {
    set channels $::env(FP_LANE_CHANNELS)
    if {[llength $channels] != 4} {
        error "floorplan: FP_LANE_CHANNELS gives [llength $channels] widths, not one for each of the four lane columns"
    }
    set lanes_span [expr {8 * $dict_width + [tcl::mathop::+ {*}$channels]}]
} else {
    set channels [lrepeat 4 $::env(FP_LANE_CHANNEL)]
    set lane_pitch [expr {2 * $dict_width + $::env(FP_LANE_CHANNEL)}]
    set lanes_span [expr {4 * $lane_pitch}]
}

# share the free width between the west column, the gap before the return buffer and the east column
set rbuf_span [expr {2 * $rbuf_width + $::env(FP_RBUF_CHANNEL)}]
set free [expr {$width - $lanes_span - $rbuf_span}]
if {$free < 0} {
    error [format "floorplan: four lanes and the return buffer need %.2f um, the core is %.2f um wide" \
        [expr {$lanes_span + $rbuf_span}] $width]
}
set west [expr {$margin + $free * $::env(FP_WEST_SHARE)}]
set rbuf_x [expr {$margin + $width - $rbuf_span - $free * $::env(FP_EAST_SHARE)}]

# snap macro corners up to sites, and to the 2.16 um step at which rows and M4 tracks meet
proc snap_x {x} {
    global margin site
    return [expr {$margin + ceil(($x - $margin) / $site - 1e-6) * $site}]
}
proc snap_up {y} {
    return [expr {ceil($y / 2.16 - 1e-6) * 2.16}]
}
proc snap_down {y} {
    return [expr {floor($y / 2.16 + 1e-6) * 2.16}]
}

# place the dictionary rows: lanes 0-3 north, 4-7 south, west to east
# Bank 0 is mirrored so that its pins face east, across the lane's channel to bank 1's pins.
# Adjacent lanes stand back to back, apart by the gap that wide M4 needs between their obstructions.
set north_y [snap_down [expr {$margin + $height - $band - $dict_height}]]
set south_y [snap_up [expr {$margin + $band}]]
puts $report [format "bands %.2f um south, %.2f um north; centre band %.2f um" [expr {$south_y - $margin}] \
    [expr {$margin + $height - $north_y - $dict_height}] [expr {$north_y - $south_y - $dict_height}]]
for {set lane 0} {$lane < 8} {incr lane} {
    set y [expr {$lane < 4 ? $north_y : $south_y}]
    if {$lane % 4 == 0} {
        set x0 [snap_x $west]
    } else {
        set x0 [snap_x [expr {$x1 + $dict_width + $::env(FP_MACRO_GAP)}]]
    }
    set x1 [snap_x [expr {$x0 + $dict_width + [lindex $channels [expr {$lane % 4}]]}]]
    place_macro -macro_name $dict($lane,0) -location [list $x0 $y] -orientation MY -exact
    place_macro -macro_name $dict($lane,1) -location [list $x1 $y] -orientation R0 -exact
    set channel($lane) [list [expr {$x0 + $dict_width}] $y $x1 [expr {$y + $dict_height}]]
    puts $report [format "lane %d: bank 0 at %.3f %.3f MY, bank 1 at %.3f %.3f R0" $lane $x0 $y $x1 $y]
}

# place the return buffer: two columns of two, facing across their channel
set rbuf_y [snap_down [expr {$margin + $height / 2.0 - $rbuf_height}]]
set west_x [snap_x $rbuf_x]
set east_x [snap_x [expr {$west_x + $rbuf_width + $::env(FP_RBUF_CHANNEL)}]]
# The upper macro of each column sits on an M4 track, where its pins meet the tracks, and clear of
# the lower one by the gap.
set upper_y [expr {$rbuf_y + ceil(($rbuf_height + $::env(FP_MACRO_GAP)) / 0.048 - 1e-6) * 0.048}]
set order [lsort -integer [array names rbuf]]
foreach index $order place [list [list $west_x $rbuf_y MY] [list $west_x $upper_y MY] [list $east_x $rbuf_y R0] \
    [list $east_x $upper_y R0]] {
    lassign $place x y orientation
    place_macro -macro_name $rbuf($index) -location [list $x $y] -orientation $orientation -exact
    puts $report [format "return buffer %d at %.3f %.3f %s" $index $x $y $orientation]
}
set rbuf_channel [list [expr {$west_x + $rbuf_width}] $rbuf_y $east_x [expr {$upper_y + $rbuf_height}]]

# fix the macros
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# cut the rows around the macros and place the taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $::env(FP_HALO_X) -halo_width_y $::env(FP_HALO_Y)

# hold the pass-through stages in their bands: stage 1 under the north pins, stage 2 over the south pins
set x0 [expr {int($margin * $dbu)}]
set x1 [expr {int(($margin + $width) * $dbu)}]
foreach name {north south} pattern [list $::env(PT_NORTH_CELLS) $::env(PT_SOUTH_CELLS)] \
        y0 [list [expr {$north_y + $dict_height + $::env(FP_HALO_Y)}] $margin] \
        y1 [list [expr {$margin + $height}] [expr {$south_y - $::env(FP_HALO_Y)}]] {
    set region [odb::dbRegion_create $block ${name}_band]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 [expr {int($y0 * $dbu)}] $x1 [expr {int($y1 * $dbu)}]
    set group [odb::dbGroup_create $region ${name}_band]
    set cells [get_cells $pattern]
    foreach cell $cells {
        $group addInst [$block findInst [get_full_name $cell]]
    }
    puts $report [format "%s band: %d pass-through cells held in %.2f um" $name [llength $cells] [expr {$y1 - $y0}]]
}

# limit the density in the channels that hold the lanes' and the return buffer's registers
# The limit stops short of the end taps beside the macros, which may not lie under a blockage.
set boxes [list $rbuf_channel]
foreach lane [lsort -integer [array names channel]] {
    lappend boxes $channel($lane)
}
set inset [expr {$::env(FP_HALO_X) + 2.0 * [[[ord::get_db] findMaster $::env(TAP_CELL)] getWidth] / $dbu}]
if {$::env(FP_CHANNEL_DENSITY) > 0} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        create_blockage -region [list [expr {$x0 + $inset}] $y0 [expr {$x1 - $inset}] $y1] \
            -max_density $::env(FP_CHANNEL_DENSITY)
    }
}

# place the pins of one edge evenly between two points, in the order given
proc place_edge {ports edge layer from to} {
    global die_width die_height
    set step [expr {($to - $from) / [llength $ports]}]
    set i 0
    foreach port $ports {
        set at [expr {$from + ($i + 0.5) * $step}]
        switch $edge {
            west {set location [list 0 $at]}
            east {set location [list $die_width $at]}
            north {set location [list $at $die_height]}
            south {set location [list $at 0]}
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr i
    }
}
proc bits {name from to} {
    set names {}
    for {set i $from} {$i <= $to} {incr i} {
        lappend names "$name\[$i\]"
    }
    return $names
}
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set corner $::env(FP_PIN_CORNER)

# west: memory controller, control pins at the middle with mc_last beside mc_ready
set ports [concat [bits mc_data 0 127] mc_valid mc_raw [bits mc_region 0 2] [bits mc_tag 0 7] core_rst_n core_clk \
    mc_last mc_ready [bits mc_data 128 255]]
place_edge $ports west $::env(PIN_LAYER_WE) $corner [expr {$die_height - $corner}]

# east: scan at the south, link controller at the middle, APB at the north
set ports [list scan_en]
for {set k 0} {$k < 16} {incr k} {
    lappend ports "scan_in\[$k\]" "scan_out\[$k\]"
}
lappend ports lc_ready lc_valid lc_last lc_poison {*}[bits lc_tag 0 7] {*}[bits lc_data 0 255] apb_clk apb_rst_n \
    apb_psel apb_penable apb_pwrite {*}[bits apb_paddr 0 11] {*}[bits apb_pwdata 0 31] {*}[bits apb_prdata 0 31] \
    apb_pready apb_pslverr
place_edge $ports east $::env(PIN_LAYER_WE) $corner [expr {$die_height - $corner}]

# find the tracks of the pass-through pins, clear of the M5 straps
# Both edges take the same tracks, so that the bus crosses straight from north to south.
set pitch 0.048
set first 0.012
set clear [expr {$::env(PDN_M5_WIDTH) + 0.1}]
set tracks {}
set x [expr {$first + ceil(($corner - $first) / $pitch) * $pitch}]
while {$x < $die_width - $corner} {
    set offset [expr {fmod($x - $margin - $::env(PDN_M5_OFFSET) + 10 * $::env(PDN_M5_PITCH), $::env(PDN_M5_PITCH))}]
    set pair [expr {2 * $::env(PDN_M5_WIDTH) + $::env(PDN_M5_SPACING)}]
    if {$offset > $pair + $clear - $::env(PDN_M5_WIDTH) && $offset < $::env(PDN_M5_PITCH) - $clear} {
        lappend tracks $x
    }
    set x [expr {$x + $pitch}]
}
if {[llength $tracks] < 576} {
    error "floorplan: [llength $tracks] free M5 tracks on the north edge, 576 pass-through pins"
}

# north and south: pass-through bytes west to east, each as be[b] then data[8b+7:8b]
set step [expr {double([llength $tracks]) / 576}]
set names {}
for {set b 0} {$b < 64} {incr b} {
    lappend names "be\[$b\]"
    for {set k 7} {$k >= 0} {incr k -1} {
        lappend names "data\[[expr {8 * $b + $k}]\]"
    }
}
set i 0
foreach name $names {
    set x [lindex $tracks [expr {int(($i + 0.5) * $step)}]]
    place_pin -pin_name pt_in_$name -layer $::env(PIN_LAYER_NS) -location [list $x $die_height] -force_to_die_boundary
    place_pin -pin_name pt_out_$name -layer $::env(PIN_LAYER_NS) -location [list $x 0] -force_to_die_boundary
    incr i
}

# check that every row piece has a tap within reach, and add taps where one is missing
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL)]
set tap_width [$tap_master getWidth]
set reach [expr {int($::env(TAP_REACH) * $dbu)}]
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} {
        lassign [$inst getLocation] x y
        lappend taps($y) [expr {$x + $tap_width / 2}]
    }
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set site_width [[$row getSite] getWidth]
    set centres {}
    if {[info exists taps($y)]} {
        foreach centre $taps($y) {
            if {$centre >= $x0 && $centre <= $x1} {
                lappend centres $centre
            }
        }
    }
    set centres [lsort -integer $centres]
    set covered $x0
    set next 0
    while {$covered < $x1} {
        set centre [lindex $centres $next]
        if {$centre ne "" && $centre - $covered <= $reach} {
            set covered [expr {$centre + $reach}]
            incr next
            continue
        }
        set x [expr {$x0 + (($covered + $reach - $tap_width / 2 - $x0) / $site_width) * $site_width}]
        set x [expr {min($x, $x1 - $tap_width)}]
        set tap [odb::dbInst_create $block $tap_master TAP_added_$added]
        $tap setOrient [$row getOrient]
        $tap setLocation $x $y
        $tap setPlacementStatus LOCKED
        incr added
        set covered [expr {$x + $tap_width / 2 + $reach}]
    }
}
puts $report "taps added where a row piece had none within reach: $added"

close $report
write_db $::env(FLOW_DIR)/floorplan.odb
