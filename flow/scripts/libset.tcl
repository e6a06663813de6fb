# Library set of the flow

# read the options
array set opt {-kit "" -out "" -vt "L R SL" -corners "SS TT FF" -macros "" -withdrawn "" -models "" -extra ""}
foreach {name value} $argv {
    if {![info exists opt($name)]} {
        puts stderr "libset: unknown option $name"
        exit 2
    }
    set opt($name) $value
}
foreach name {-kit -out -macros -withdrawn} {
    if {$opt($name) eq ""} {
        puts stderr "libset: $name is required"
        exit 2
    }
}
set kit $opt(-kit)
set out $opt(-out)

proc fail {text} {
    puts stderr "libset: FAIL: $text"
    exit 1
}

proc need {path} {
    if {![file isfile $path]} {
        fail "missing view $path"
    }
    return $path
}

# start from an empty folder
file delete -force $out
file mkdir $out/lib

# collect the cell views
set lef [list [need $kit/lef/asap7_tech_1x_201209.lef]]
set gds {}
foreach vt $opt(-vt) {
    lappend lef [need $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
    lappend gds [need $kit/gds/asap7sc7p5t_28_${vt}_220121a.gds]
}
set verilog [lsort [glob -nocomplain $kit/verilog/stdcell/asap7sc7p5t_*.v]]
if {![llength $verilog]} {
    fail "no cell models under $kit/verilog/stdcell"
}

# group Liberty by corner
# The kit ships one SIMPLE RVT FF file twice; the older dated one is taken, as for every other group.
set suffix {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach corner $opt(-corners) {
    set libs($corner) {}
    foreach vt $opt(-vt) {
        set flavour [dict get {L LVT R RVT SL SLVT} $vt]
        foreach {group date} $suffix {
            set base asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$date.lib
            if {[file isfile $kit/lib/NLDM/$base]} {
                set source $kit/lib/NLDM/$base
            } else {
                set source [need $kit/lib/NLDM/$base.gz]
            }
            lappend libs($corner) $source
        }
    }
}

# find a macro's model: -models lists folders that hold MACRO.v, or model files themselves
proc model_of {models macro} {
    foreach entry $models {
        if {[file isdirectory $entry] && [file isfile $entry/$macro.v]} {
            return $entry/$macro.v
        }
        if {[file tail $entry] eq "$macro.v"} {
            return [need $entry]
        }
    }
    fail "no model of $macro in $models"
}

# add the memory set
foreach macro $opt(-macros) {
    lappend lef [need $kit/lef/$macro.lef]
    foreach corner $opt(-corners) {
        lappend macro_libs($corner) [need $kit/lib/NLDM/$macro.lib]
    }
    if {$opt(-models) ne ""} {
        lappend verilog [model_of $opt(-models) $macro]
    }
}

# add extra views by kind
foreach path $opt(-extra) {
    need $path
    switch -glob -- $path {
        *.lef {lappend lef $path}
        *.lib - *.lib.gz {foreach corner $opt(-corners) {lappend macro_libs($corner) $path}}
        *.v - *.sv {lappend verilog $path}
        *.gds {lappend gds $path}
        default {fail "extra view of unknown kind: $path"}
    }
}

# drop the withdrawn shapes by name
proc drop {paths withdrawn} {
    set kept {}
    foreach path $paths {
        set hit 0
        foreach name $withdrawn {
            if {[regexp "(^|\[^A-Za-z0-9_\])${name}(\[^A-Za-z0-9_\]|$)" [file tail $path]]} {
                puts "libset: dropped withdrawn view [file tail $path]"
                set hit 1
            }
        }
        if {!$hit} {
            lappend kept $path
        }
    }
    return $kept
}
set lef [drop $lef $opt(-withdrawn)]
set gds [drop $gds $opt(-withdrawn)]
set verilog [drop $verilog $opt(-withdrawn)]
foreach corner $opt(-corners) {
    set libs($corner) [drop $libs($corner) $opt(-withdrawn)]
    set macro_libs($corner) [drop $macro_libs($corner) $opt(-withdrawn)]
}

# unpack Liberty into the run-time copy
# Macros' Liberty comes last in each list: its time unit is ns, and the first file sets the unit.
proc unpack {source out} {
    set target $out/lib/[file rootname [file tail $source]]
    if {[file extension $source] ne ".gz"} {
        set target $out/lib/[file tail $source]
    }
    if {![file exists $target]} {
        set in [open $source rb]
        set text [read $in]
        close $in
        if {[file extension $source] eq ".gz"} {
            set text [zlib gunzip $text]
        }
        set file [open $target wb]
        puts -nonewline $file $text
        close $file
    }
    return $target
}
foreach corner $opt(-corners) {
    set list {}
    foreach source [concat $libs($corner) $macro_libs($corner)] {
        lappend list [unpack $source $out]
    }
    set lib_list($corner) $list
}

# write the lists
proc write_list {path items} {
    set file [open $path w]
    puts $file [join $items \n]
    close $file
    puts "libset: wrote $path ([llength $items] files)"
}
write_list $out/lef.list $lef
write_list $out/gds.list $gds
write_list $out/verilog.list $verilog
foreach corner $opt(-corners) {
    write_list $out/lib_$corner.list $lib_list($corner)
}

# check that no view of a withdrawn shape remains
# Every listed file and every run-time copy is read whole, so a view under another file name is found too.
proc read_view {path} {
    set in [open $path rb]
    set text [read $in]
    close $in
    if {[file extension $path] eq ".gz"} {
        set text [zlib gunzip $text]
    }
    return $text
}
set listed [glob $out/*.list]
set files [concat $listed [glob -nocomplain $out/lib/*]]
foreach list $listed {
    set in [open $list]
    foreach path [split [string trim [read $in]] \n] {
        lappend files $path
    }
    close $in
}
set found 0
foreach path [lsort -unique $files] {
    set text [read_view $path]
    foreach name $opt(-withdrawn) {
        set word "(^|\[^A-Za-z0-9_\])${name}(\[^A-Za-z0-9_\]|$)"
        if {[regexp $word [file tail $path]] || [regexp $word $text]} {
            switch -glob -- $path {
                *.lef {set kind LEF}
                *.lib - *.lib.gz {set kind Liberty}
                *.v - *.sv {set kind Verilog}
                *.gds {set kind GDS}
                *.list {set kind list}
                default {set kind file}
            }
            puts stderr "libset: withdrawn $name remains in the set: $kind view $path"
            incr found
        }
    }
}
if {$found} {
    fail "$found view(s) of a withdrawn shape remain in the library set"
}
puts "libset: PASS: [llength [lsort -unique $files]] files checked, no view of $opt(-withdrawn)"
