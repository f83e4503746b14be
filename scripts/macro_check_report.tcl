# ----------------------------------------------------------------------------
# macro_check_report.tcl  Setup and hold checks at one SRAM input
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow load.tcl]

set ::clock_tree_built 1
read_stage_db_corners [file join $build_dir 6_final.odb]
foreach corner $corners {
    read_spef -corner $corner [file join $build_dir 6_final.spef]
}
read_constraints $sdc_file

# Worst hold at FF and worst setup at SS into the tag macro's data inputs
set pins [get_pins u_cache.u_tag_sram.u_macro/wd_in*]
report_checks -path_delay min -corner [lindex $corners end] -to $pins -format full -digits 2
report_checks -path_delay max -corner [lindex $corners 0] -to $pins -format full -digits 2
