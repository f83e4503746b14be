# ----------------------------------------------------------------------------
# eco.tcl  Timing repair on the routed database
# ----------------------------------------------------------------------------
#
# ECO_STEP selects the session:
#   repair  5_2_route.odb with its extracted parasitics: setup repair with the
#           existing cells locked, legalization of the new and resized cells,
#           their nets' wires removed and routed again globally
#           -> 5_3_eco_grt.odb
#   (then flow/eco_pins.py makes the access points of the standard cells and
#   of the macro pins -> 5_3_eco_access.odb)
#   route   detailed route of the changed nets, checks, extraction and timing
#           -> 5_3_eco.odb, 5_3_eco.spef

source [file join [file dirname [info script]] load.tcl]

set step $::env(ECO_STEP)
set ::clock_tree_built 1

# Setup slack that the repair aims for on the extracted parasitics, in ps,
# and the share of the slew and capacitance limits kept free, in percent
set eco_setup_margin      10
set eco_electrical_margin 10

proc count_markers {drc_report} {
    if {![file exists $drc_report]} {
        error "$drc_report was not written"
    }
    set markers 0
    set file [open $drc_report]
    foreach line [split [read $file] \n] {
        if {[string match "violation type*" $line]} {
            incr markers
        }
    }
    close $file
    return $markers
}

# Cells as they stand, so that the nets of every new, resized or moved cell
# can be found afterwards
proc cell_states {block} {
    set states {}
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $states
}

switch -- $step {
    repair {
        read_stage_db_corners [file join $build_dir 5_2_route.odb]
        set block [ord::get_db_block]
        foreach corner $corners {
            read_spef -corner $corner [file join $build_dir 5_2_route.spef]
        }
        read_constraints $sdc_file
        puts "--- before the ECO, extracted"
        report_stage_timing 5_3_eco_before

        global_route -start_incremental
        set before [cell_states $block]

        # Existing cells are locked, so only new and resized cells move.
        # Buffer removal and pin swaps are left out: they rewire nets without
        # a new or changed cell to find them by.
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        # Extraction finds slew faults that the global-route estimate missed
        # (run 10: 33 pins behind a BUFx24 with 86 loads, up to 331 ps
        # against 320), so the design is repaired first
        repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
        repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal -skip_pin_swap -verbose
        detailed_placement -max_displacement $detail_max_displacement
        foreach inst $locked {
            if {[$inst getPlacementStatus] eq "LOCKED"} {
                $inst setPlacementStatus PLACED
            }
        }
        check_placement -verbose

        set changed_nets {}
        set changed_cells 0
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[dict exists $before $name]
                    && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
                continue
            }
            incr changed_cells
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set changed_nets [$net getName] $net
                }
            }
        }
        dict for {name net} $changed_nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "ECO: $changed_cells new or changed cells, [dict size $changed_nets] nets to route again"
        global_route -end_incremental
        global_connect
        require_supplies_connected

        estimate_parasitics -global_routing
        puts "--- after the repair, changed nets estimated"
        report_stage_timing 5_3_eco_repair
        write_db [file join $build_dir 5_3_eco_grt.odb]
    }
    route {
        read_stage_db_corners [file join $build_dir 5_3_eco_access.odb]
        set block [ord::get_db_block]
        if {![grt::have_routes]} {
            error "5_3_eco_access.odb holds no global route"
        }
        set drc_report [file join $build_dir 5_3_eco_drc.rpt]
        set_routing_layers -signal M1-M7
        detailed_route -no_pin_access -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
        set markers [count_markers $drc_report]
        puts "ECO detailed route DRC markers: $markers"

        set antenna_nets [check_antennas -report_file [file join $build_dir 5_3_eco_antenna.rpt]]
        puts "antenna violations: $antenna_nets"
        set unrouted 0
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
                continue
            }
            if {[$net getWire] eq "NULL"} {
                incr unrouted
            }
        }
        puts "signal nets without wires: $unrouted"
        set report [open [file join $build_dir 5_3_eco.rpt] w]
        puts $report [format "%-22s %d" drc_markers $markers]
        puts $report [format "%-22s %d" antenna_violations $antenna_nets]
        puts $report [format "%-22s %d" unrouted_nets $unrouted]
        close $report
        report_design_area
        write_db [file join $build_dir 5_3_eco.odb]
        if {$unrouted > 0} {
            error "$unrouted signal nets have no wires"
        }

        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
        set spef [file join $build_dir 5_3_eco.spef]
        write_spef $spef
        foreach corner $corners {
            read_spef -corner $corner $spef
        }
        read_constraints $sdc_file
        puts "--- after the ECO, extracted"
        report_clock_arrivals 5_3_eco
        report_stage_timing 5_3_eco
        report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $build_dir 5_3_eco_electrical.rpt]
    }
    default {
        error "ECO_STEP must be repair or route, not $step"
    }
}
