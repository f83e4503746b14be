# ----------------------------------------------------------------------------
# views.tcl  Abstract LEF and Liberty timing view of one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

# Each session loads a single corner. With several corners loaded, a timing
# view takes the slow corner's clock-to-output, which hides hold at the top.
set corner   $::env(VIEW_CORNER)
set view_dir [file join $build_dir handoff]
file mkdir $view_dir

read_db [file join $build_dir 6_final.odb]
foreach file [library_files $corner] {
    read_liberty $file
}

read_spef [file join $build_dir 6_final.spef]

# The port driver is left out, since write_timing_model would count it into
# every arc of the view
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
set ::clock_tree_built 1
set failed [catch {read_constraints $sdc_file} message]
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
if {$failed} {
    error $message
}

write_timing_model -library_name coronet_ce_$corner -cell_name coronet_ce \
    [file join $view_dir coronet_ce_$corner.lib]
if {$corner eq [lindex $corners 0]} {
    write_abstract_lef -bloat_occupied_layers [file join $view_dir coronet_ce.lef]
}
