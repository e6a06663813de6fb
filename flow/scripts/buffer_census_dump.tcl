# Instances and nets of one stage database, for the buffer census

# read the stage, as the layout tool saved it
read_db $::env(CENSUS_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "census: $::env(CENSUS_DB) holds no block"
}
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(CENSUS_OUT).part w]
puts $out "S [$block getName] $dbu"

# list every instance with its master
set masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    puts $out "I [$inst getName] [$master getName]"
    dict set masters [$master getName] $master
}

# give each master its size and class, and every signal net its pins, when asked
if {[info exists ::env(CENSUS_NETS)] && $::env(CENSUS_NETS)} {
    dict for {name master} $masters {
        puts $out "M $name [expr {[$master isBlock] ? 1 : 0}] [$master getWidth] [$master getHeight]"
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        puts $out "N [$net getName] [$net getSigType]"
        foreach bterm [$net getBTerms] {
            puts $out "B [$bterm getName] [$bterm getIoType]"
        }
        foreach iterm [$net getITerms] {
            puts $out "P [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$iterm getIoType]"
        }
    }
}

# mark the listing complete, then give it its name
puts $out "E"
close $out
file rename -force $::env(CENSUS_OUT).part $::env(CENSUS_OUT)
