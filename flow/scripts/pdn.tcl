# Power grid

set stage_input $::env(FLOW_DIR)/floorplan.odb
source flow/scripts/setup.tcl

# connect the supply pins of every cell and macro
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# offset of the first strap that centres the pairs of straps on the core
proc centred_offset {length pitch width spacing} {
    set pairs [expr {int(floor(($length - 2 * $width - $spacing) / $pitch)) + 1}]
    return [format %.3f [expr {($length - ($pairs - 1) * $pitch - $width - $spacing) / 2.0}]]
}

# offsets of the M8 and M9 mesh
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_length(M8) [expr {double([$core dy]) / $dbu}]
set core_length(M9) [expr {double([$core dx]) / $dbu}]
foreach layer {M8 M9} {
    set offset($layer) $::env(PDN_${layer}_OFFSET)
    if {$offset($layer) eq "centre"} {
        set offset($layer) [centred_offset $core_length($layer) $::env(PDN_${layer}_PITCH) \
            $::env(PDN_${layer}_WIDTH) $::env(PDN_${layer}_SPACING)]
    }
    puts "pdn: $layer straps at offset $offset($layer) um, pitch $::env(PDN_${layer}_PITCH) um"
}

# core grid: rails on M1 and M2, straps on M5 to M7, mesh on M8 and M9, block pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing $::env(PDN_M5_SPACING) \
    -pitch $::env(PDN_M5_PITCH) -offset $::env(PDN_M5_OFFSET)
add_pdn_stripe -grid core -layer M6 -width $::env(PDN_M6_WIDTH) -spacing $::env(PDN_M6_SPACING) \
    -pitch $::env(PDN_M6_PITCH) -offset $::env(PDN_M6_OFFSET)
add_pdn_stripe -grid core -layer M7 -width $::env(PDN_M7_WIDTH) -spacing $::env(PDN_M7_SPACING) \
    -pitch $::env(PDN_M7_PITCH) -offset $::env(PDN_M7_OFFSET)
add_pdn_stripe -grid core -layer M8 -width $::env(PDN_M8_WIDTH) -spacing $::env(PDN_M8_SPACING) \
    -pitch $::env(PDN_M8_PITCH) -offset $offset(M8)
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_M9_WIDTH) -spacing $::env(PDN_M9_SPACING) \
    -pitch $::env(PDN_M9_PITCH) -offset $offset(M9)

# vias between the layers
# The cut pitches above M6 keep the deck's via spacing (V6 and V7 at 0.078 um, V8 at 0.114 um).
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macro grids: M5 straps over the macros' M4 supply pins
set dict_name [expr {[info exists ::env(DICT_MACRO)] && $::env(DICT_MACRO) ne "" ? $::env(DICT_MACRO) : "fakeram7_256x32"}]
foreach master [list $dict_name fakeregfile_64x64] {
    define_pdn_grid -name $master -voltage_domains CORE -macro -cells $master \
        -halo [list $::env(PDN_MACRO_HALO_X) $::env(PDN_MACRO_HALO_Y) $::env(PDN_MACRO_HALO_X) $::env(PDN_MACRO_HALO_Y)]
    add_pdn_stripe -grid $master -layer M5 -width $::env(PDN_M5_WIDTH) -spacing $::env(PDN_M5_SPACING) \
        -pitch $::env(PDN_MACRO_M5_PITCH) -offset $::env(PDN_MACRO_M5_OFFSET)
    add_pdn_connect -grid $master -layers {M4 M5}
    add_pdn_connect -grid $master -layers {M5 M6}
}

# build the grid, with straps where a row piece ends far from the regular ones
source $::env(PDN_HOOK)

# check both nets
foreach net {VDD VSS} {
    check_power_grid -net $net
}
write_db $::env(FLOW_DIR)/pdn.odb
