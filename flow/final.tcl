# ----------------------------------------------------------------------------
# final.tcl  Fill, final database, netlist, parasitics and constraints
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
read_stage_db_corners [file join $build_dir 5_4_clock.odb]
set block [ord::get_db_block]

# ============================================================================
# Fill
# ============================================================================

# Plain fillers only: decap cells placed after routing can break the spacing
# to the wires above them. Each gap takes a filler of its neighbours' Vt
# implant, so every flavour of each filler is offered.
set fillers {}
foreach master $fill_masters {
    foreach flavour $vt_flavours {
        lappend fillers [regsub {_(L|R|SL)$} $master _$flavour]
    }
}
filler_placement [lsort -unique $fillers]
check_placement -verbose

global_connect
require_supplies_connected

# ============================================================================
# Database and layout views
# ============================================================================

write_db  [file join $build_dir 6_final.odb]
write_def [file join $build_dir 6_final.def]

# Fill, taps and other cells without signal pins stay out of the netlist
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only [file join $build_dir 6_final.v]

# KLayout reads LEF paths in a technology file from the DEF's folder, and a
# GDS streamed with a path that does not resolve loses its vias with only a
# warning, so the copy of the platform's file names every LEF by full path
set file     [open [file join $platform_dir KLayout asap7.lyt]]
set template [read $file]
close $file
set lef_entries [join [lmap lef [platform_lefs] {string cat <lef-files> [file normalize $lef] </lef-files>}] ""]
if {![regsub {<lef-files>.*?</lef-files>} $template $lef_entries technology]} {
    error "asap7.lyt names no LEF files"
}
set file [open [file join $build_dir 6_final.lyt] w]
puts -nonewline $file $technology
close $file

# ============================================================================
# Parasitics and constraints
# ============================================================================

# The kit has one set of extraction rules, so both corners read one SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
set spef [file join $build_dir 6_final.spef]
write_spef $spef
foreach corner $corners {
    read_spef -corner $corner $spef
}

# The reference register of the port budgets is chosen again on the
# extracted parasitics
read_constraints $sdc_file

write_sdc -no_timestamp [file join $build_dir 6_final.sdc]

# ============================================================================
# Reports
# ============================================================================

puts "--- final, extracted"
report_clock_arrivals 6_final
report_stage_timing 6_final
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $build_dir 6_final_electrical.rpt]
report_design_area
