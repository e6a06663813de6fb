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
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Misc/Scale bar} true} $::env(PICTURE_PNG)
