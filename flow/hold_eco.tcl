# ----------------------------------------------------------------------------
# hold_eco.tcl  Hold buffers on the routed database
# ----------------------------------------------------------------------------
#
# Hold misses that the detailed route leaves, where no Vt swap can slow the
# path (a port buffer into a scan input, run 35), get delay buffers from the
# repair on the extracted database, and clock leaf drivers with a slow load
# take the next size. Every other cell of the route stays where it is, and
# the design is routed again on the updated global route. With neither, the
# database passes unchanged.

source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
read_stage_db_corners [file join $build_dir 5_2_route.odb]
set block [ord::get_db_block]
set spef  [file join $build_dir 5_2_route.spef]
foreach corner $corners {
    read_spef -corner $corner $spef
}
read_constraints $sdc_file
puts "--- before the hold buffers, extracted"
report_stage_timing 5_2_hold_before

# Hold target of the repair, in ps. The buffers' own wires add delay, so the
# route after the repair lands above it.
set hold_buffer_margin 5

# ============================================================================
# Misses
# ============================================================================

set misses 0
foreach corner $corners {
    set paths [find_timing_paths -path_delay min -corner $corner -slack_max $hold_buffer_margin \
                   -group_path_count 1000 -endpoint_path_count 1]
    puts "[llength $paths] hold endpoints under $hold_buffer_margin ps at $corner"
    incr misses [llength $paths]
}

# Clock leaf drivers whose loads see a slow edge at SS take the next size,
# since the Vt swap of the clock leaf stage alone left one pin of run 35 at
# 62.3 ps at TT (sign-off run 37, limit 60). The limit of that stage is kept.
set clock_slew_target 68
set clock_sizes       {BUFx12_ASAP7_75t BUFx16f_ASAP7_75t BUFx24_ASAP7_75t}
set slow_leaves {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set slew [expr {[get_property $pin slew_max] * 1.0}]
    if {$slew <= $clock_slew_target} {
        continue
    }
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] == 1} {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $drivers]]
        dict set slow_leaves [$inst getName] [format "%.1f ps at %s" $slew [get_full_name $pin]]
    }
}
puts "[dict size $slow_leaves] clock leaf drivers with a load over $clock_slew_target ps"

set report [open [file join $build_dir 5_2_hold.rpt] w]
if {$misses == 0 && [dict size $slow_leaves] == 0} {
    puts $report "hold_buffers           0"
    close $report
    write_db [file join $build_dir 5_2_hold.odb]
    file copy -force $spef [file join $build_dir 5_2_hold.spef]
    exit
}

# ============================================================================
# Repair
# ============================================================================

proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

set pins_before [net_pins $block]
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Only the new buffers may move in legalization, so every other cell is held
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}

global_route -start_incremental

set resized 0
dict for {name reason} $slow_leaves {
    set inst   [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_(L|R|SL)$} $master all stem flavour] || [set size [lsearch $clock_sizes $stem]] < 0
        || $size == [llength $clock_sizes] - 1} {
        puts "clock leaf $name ($master) has no larger size ($reason)"
        continue
    }
    set larger [[ord::get_db] findMaster [lindex $clock_sizes [expr {$size + 1}]]_$flavour]
    $inst swapMaster $larger
    $inst setPlacementStatus PLACED
    dict set cells_before $name [list [$larger getName]]
    incr resized
    puts "clock leaf $name from $master to [$larger getName] ($reason)"
}

repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_buffer_margin -verbose
detailed_placement -max_displacement $detail_max_displacement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Nothing but new cells, and the larger leaf drivers, which legalization may
# move
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        incr added
        continue
    }
    set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $slow_leaves $name]} {
        set state [lrange $state 0 0]
    }
    if {$state ne [dict get $cells_before $name]} {
        error "hold buffers: $name changed from [dict get $cells_before $name] to $state"
    }
}
if {[llength [$block getInsts]] - $added != [dict size $cells_before]} {
    error "hold buffers: cells were removed"
}

# Nets whose pins changed
set changed 0
dict for {name names} [net_pins $block] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $names} {
        incr changed
    }
}
puts "hold buffers: $added added, $changed nets changed"
global_route -end_incremental

# ============================================================================
# Route
# ============================================================================

# On the routed database the router stopped on pins of untouched nets that it
# found without an access point (DRT-1231, two scan enables in two attempts,
# run 35's hold stage). Every
# signal wire is therefore destroyed and the whole design routed again on the
# incremental global route's guides, with fresh pin access, as the route
# stage does.
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

set drc_report [file join $build_dir 5_2_hold_drc.rpt]
set_routing_layers -signal $signal_layers
pin_access
detailed_route -no_pin_access -output_drc $drc_report -drc_report_iter_step 5 -verbose 1

set markers 0
if {![file exists $drc_report]} {
    error "$drc_report was not written"
}
set file [open $drc_report]
foreach line [split [read $file] \n] {
    if {[string match "violation type*" $line]} {
        incr markers
    }
}
close $file

set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}

puts $report [format "%-22s %d" hold_buffers $added]
puts $report [format "%-22s %d" clock_leaves_resized $resized]
puts $report [format "%-22s %d" nets_changed $changed]
puts $report [format "%-22s %d" drc_markers $markers]
puts $report [format "%-22s %d" unrouted_nets $unrouted]
close $report
write_db [file join $build_dir 5_2_hold.odb]
if {$unrouted > 0} {
    error "$unrouted signal nets have no wires"
}
if {$markers > 0} {
    error "detailed route after the hold buffers left $markers markers"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
set spef [file join $build_dir 5_2_hold.spef]
write_spef $spef
foreach corner $corners {
    read_spef -corner $corner $spef
}
read_constraints $sdc_file
puts "--- after the hold buffers, extracted"
report_clock_arrivals 5_2_hold
report_stage_timing 5_2_hold
