# ----------------------------------------------------------------------------
# floorplan_revision_tie_removed.tcl  Open tie cell of revision bit 0 removed
# ----------------------------------------------------------------------------
#
# Bad input for check_floorplan, written from a good placed database:
#   SOURCE=build/coronet_ce/3_place.odb TARGET=build/checks/cases/revision_tie_removed.odb \
#   openroad -exit -no_init tests/cases/floorplan_revision_tie_removed.tcl

read_db $::env(SOURCE)
set block [ord::get_db_block]

# The open cell goes, as an optimizer would take a cell with no load, and the
# bit still reads right. The database keeps the netlist's escaped brackets in
# the names.
set removed ""
foreach {kind pin} {hi H lo L} {
    set inst [$block findInst [format {u_config.u_revision.g_bit\[0\].u_%s} $kind]]
    if {$inst eq "NULL"} {
        error "revision bit 0 has no u_$kind"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
        set removed $inst
    }
}
if {$removed eq ""} {
    error "revision bit 0 has no open tie cell"
}

# The database keeps a dont_touch cell, and a cell on a dont_touch net, so
# both marks are cleared first
puts "removed [$removed getName]"
$removed setDoNotTouch 0
foreach pin [$removed getITerms] {
    if {[$pin getNet] ne "NULL" && [[$pin getMTerm] getSigType] eq "SIGNAL"} {
        [$pin getNet] setDoNotTouch 0
    }
}
odb::dbInst_destroy $removed

file mkdir [file dirname $::env(TARGET)]
write_db $::env(TARGET)
