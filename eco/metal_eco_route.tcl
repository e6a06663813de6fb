# Metal-only ECO, step 2 of 3: route the changed nets with every other net's wiring held
#
# A scratch run from the patched DEF (logic.def of step 1). The router moves neighbours and
# clock trunks to make way even where their wiring is FIXED or dont_touch, so every net but the
# changed ones is made special and its wire shapes are copied into special wires, which the routers
# take as obstacles and never move: each segment and patch as a special box on its layer, each via
# as a special via at its origin. Nets without wire are made special too, so that nothing but the
# changed nets is routed. Then the changed nets (changed_nets.txt) are routed globally and in
# detail on METAL_ECO_LAYERS, and the run writes routed.def, whose changed nets splice_def.py
# copies into logic.def. This run's DEF is never used as a whole: its held nets are special.

set out $::env(METAL_ECO_OUT)
set kit $::env(KIT_DIR)

proc read_list {path} {
    set file [open $path]
    set items [split [string trim [read $file]] \n]
    close $file
    return $items
}

proc fail {message} {
    puts "metal-eco route: ERROR: $message"
    exit 1
}

set start [clock milliseconds]
foreach lef [read_list $kit/lef.list] {
    read_lef $lef
}
read_def $out/logic.def
set block [ord::get_db_block]

foreach name [read_list $out/changed_nets.txt] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "changed net $name is not in $out/logic.def"
    }
    if {[$net getWire] ne "NULL"} {
        fail "changed net $name still has a wire"
    }
    set changed($name) 1
}

# A special wire keeps only the layer's own spacing, so the wider spacing of a non-default rule
# (the clock trees' CTS_NDR_0) is kept by an obstruction around each shape of such a net, grown by
# the rule's spacing less the layer's, from which the router keeps the layer's spacing.
proc keep_out {block net layer x1 y1 x2 y2} {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || $layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        return 0
    }
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
        return 0
    }
    set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
    if {$extra <= 0} {
        return 0
    }
    odb::dbObstruction_create $block $layer [expr {$x1 - $extra}] [expr {$y1 - $extra}] \
        [expr {$x2 + $extra}] [expr {$y2 + $extra}]
    return 1
}

# hold every other net: its wire becomes special wiring, and the net special
set held 0
set segments 0
set vias 0
set patches 0
set keep_outs 0
set shape [odb::dbShape]
set itr [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [info exists changed([$net getName])]} {
        continue
    }
    set wire [$net getWire]
    $net setSpecial
    incr held
    if {$wire eq "NULL"} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set sbox [odb::dbSBox_create $swire $via $x $y NONE]
            incr vias
            if {[$net getNonDefaultRule] ne "NULL"} {
                foreach box [$sbox getViaBoxes] {
                    incr keep_outs [keep_out $block $net [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        } else {
            set layer [$shape getTechLayer]
            odb::dbSBox_create $swire $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            incr keep_outs [keep_out $block $net $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {[$itr isPatch]} {
                incr patches
            } else {
                incr segments
            }
        }
    }
    odb::dbWire_destroy $wire
}
puts "metal-eco route: held $held nets as special wiring: $segments segments, $patches patches, $vias vias;\
    $keep_outs keep-outs for non-default spacing ([expr {[clock milliseconds] - $start}] ms)"

# route the changed nets alone, on the layers that the change may use
set_routing_layers -signal $::env(METAL_ECO_LAYERS)
lassign [split $::env(METAL_ECO_LAYERS) -] bottom top
global_route -guide_file $out/route.guide -verbose
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $out/route_drc.rpt \
    -droute_end_iter $::env(METAL_ECO_DRT_ITERATIONS) -verbose 1
# The router's count includes the held wires against the keep-outs around the clock wires, which
# are no faults of the layout (the keep-outs exist in this run only): count the violations
# that name a changed net apart. The finish step checks the spliced layout as a whole.
set violations [drt::detailed_route_num_drvs]
set on_changed 0
set file [open $out/route_drc.rpt]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
        foreach source [split [string trim $sources] " "] {
            if {[regexp {^net:(.*)$} $source -> name] && [info exists changed($name)]} {
                incr on_changed
                break
            }
        }
    }
}
close $file
puts "metal-eco route: detailed route left $violations violations in this run, $on_changed of them on\
    changed nets (the others are held wires against the keep-outs of this run)"
if {$on_changed} {
    fail "$on_changed violations on changed nets (see $out/route_drc.rpt)"
}

# every changed net routed?
set unrouted {}
foreach name [array names changed] {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
if {[llength $unrouted]} {
    fail "changed nets left without wire: $unrouted"
}
write_def $out/routed.def
puts "metal-eco route: wrote $out/routed.def in [expr {([clock milliseconds] - $start) / 1000.0}] s"
