# ----------------------------------------------------------------------------
# macro_access_turned.tcl  Macros mirrored, or one turned a quarter
# ----------------------------------------------------------------------------
#
# Inputs for check_macro_access, written from a database with placed macros.
# MODE=mirrored gives every macro the orientation MX, whose M4 pins face
# west along their own tracks, and MODE=turned then turns the tag macro by
# 90 degrees:
#   MODE=mirrored SOURCE=build/coronet_ce/2_1_floorplan.odb TARGET=build/flowdev/mirrored.odb \
#   openroad -exit -no_init tests/cases/macro_access_turned.tcl

read_db $::env(SOURCE)
set block [ord::get_db_block]

proc orient {inst orientation} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient $orientation
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
}

# Standard cells are left out, since pin access of the macros does not
# depend on them
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        odb::dbInst_destroy $inst
    }
}

foreach inst [$block getInsts] {
    orient $inst MX
    if {$::env(MODE) eq "turned" && [string match *u_tag_sram.u_macro [$inst getName]]} {
        orient $inst R90
    }
}

file mkdir [file dirname $::env(TARGET)]
write_db $::env(TARGET)
