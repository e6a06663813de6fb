# Picture of the placed layout

proc read_list {path} {
    set file [open $path]
    set items [split [string trim [read $file]] \n]
    close $file
    return $items
}

# read the abstracts and the placed DEF
foreach lef [read_list $::env(KIT_DIR)/lef.list] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# draw cells, macros and pins, without the supply grid
# The small picture of the README also leaves out the signal nets, so that the clock trees show.
set width 1600
set signal_nets true
if {[info exists ::env(PICTURE_SMALL)]} {
    set width 800
    set signal_nets false
}
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option [list Nets/Signal $signal_nets] -display_option {{Misc/Scale bar} true} $::env(PICTURE_PNG)
