# ----------------------------------------------------------------------------
# floorplan_revision_tie_apart.tcl  Tie cell of revision bit 5 moved 20 um
# ----------------------------------------------------------------------------
#
# Bad input for check_floorplan, written from a good placed database:
#   SOURCE=build/coronet_ce/3_place.odb TARGET=build/checks/cases/revision_tie_apart.odb \
#   openroad -exit -no_init tests/cases/floorplan_revision_tie_apart.tcl

read_db $::env(SOURCE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set pair {}
foreach kind {hi lo} {
    set inst [$block findInst [format {u_config.u_revision.g_bit\[5\].u_%s} $kind]]
    if {$inst eq "NULL"} {
        error "revision bit 5 has no u_$kind"
    }
    lappend pair $inst
}
set pair [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $pair]

# The east cell moves east along its own row by whole sites, or the west
# cell west where the row ends too soon, so that only the distance is wrong
set site  [[[lindex [$block getRows] 0] getSite] getWidth]
set shift [expr {int(ceil(20.0 * $dbu / $site)) * $site}]
lassign $pair west east
set span ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == [[$west getBBox] yMin] && [$box xMin] <= [[$west getBBox] xMin]
            && [$box xMax] >= [[$east getBBox] xMax]} {
        set span $box
    }
}
if {$span eq ""} {
    error "revision bit 5 is not in one row"
}
if {[[$east getBBox] xMax] + $shift <= [$span xMax]} {
    set moved $east
} elseif {[[$west getBBox] xMin] - $shift >= [$span xMin]} {
    set moved $west
    set shift [expr {-$shift}]
} else {
    error "the row of revision bit 5 is too short"
}
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + $shift}] $y
$moved setPlacementStatus FIRM
puts [format "moved %s by %.3f um" [$moved getName] [expr {double($shift) / $dbu}]]

file mkdir [file dirname $::env(TARGET)]
write_db $::env(TARGET)
