# ----------------------------------------------------------------------------
# eco.tcl  Timing repair on the routed database with sign-off parasitics
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
read_stage_db_corners [file join $build_dir 6_final.odb]
set block [ord::get_db_block]

# ============================================================================
# Sign-off parasitics
# ============================================================================

set spef_dir $::env(ECO_SPEF_DIR)
foreach corner $corners {
    set spef [file join $spef_dir $corner.spef]
    if {![file exists $spef]} {
        error "no parasitics for corner $corner in $spef_dir"
    }
    read_spef -corner $corner $spef
}
read_constraints $sdc_file
puts "--- before the ECO"
report_stage_timing 7_eco_before

# ============================================================================
# Repair
# ============================================================================

# Cells as they stand, so that the nets of every new, resized or moved cell
# can be rerouted afterwards
proc cell_states {} {
    set states {}
    foreach inst [$::block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $states
}

remove_fillers
set before [cell_states]

# Existing cells are locked during legalization, so only new and resized
# cells move. Buffer removal and pin swaps are left out because they rewire
# nets without a new or changed cell to find them by.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

global_route -start_incremental
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -skip_buffer_removal -skip_pin_swap -verbose
detailed_placement -max_displacement $detail_max_displacement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set changed_nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
            && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        continue
    }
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
puts "nets to reroute: [dict size $changed_nets]"
global_route -end_incremental

# ============================================================================
# Route and fill
# ============================================================================

# A routed database can stop the router with DRT-1231 on nets that were not
# touched. The wires of those nets are then destroyed too and the route run
# again.
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route \
    -output_drc [file join $build_dir 7_eco_drc.rpt] -verbose 1

filler_placement $fill_masters
check_placement -verbose
global_connect
require_supplies_connected

write_db  [file join $build_dir 7_eco.odb]
write_def [file join $build_dir 7_eco.def]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
set spef [file join $build_dir 7_eco.spef]
write_spef $spef
foreach corner $corners {
    read_spef -corner $corner $spef
}
read_constraints $sdc_file
puts "--- after the ECO"
report_stage_timing 7_eco
