# ----------------------------------------------------------------------------
# top_route.tcl  Place and route the test top around the block
# ----------------------------------------------------------------------------

# openroad -exit -no_init -threads 4 top_route.tcl with BLOCK_LEF, WORK_DIR
# and PLATFORM_DIR set, BLOCK_OFFSET (um) optional

set here         [file dirname [file normalize [info script]]]
set block_lef    $::env(BLOCK_LEF)
set work_dir     $::env(WORK_DIR)
set platform_dir $::env(PLATFORM_DIR)

read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
read_lef [file join $platform_dir lef asap7sc7p5t_28_R_1x_220121a.lef]
read_lef $block_lef
read_verilog [file join $here top_access.v]
link_design top_access

set block [ord::get_db_block]
set tech  [$block getTech]
set units [$block getDbUnitsPerMicron]
set macro [$block findInst u_block]
set master [$macro getMaster]

proc um {value} {
    return [expr {$value / double($::units)}]
}

# ============================================================================
# Outline and macro
# ============================================================================

# The channel is a whole number of 0.576 um steps, the common multiple of
# the M3 to M7 pitches, so the block's tracks fall on the top's tracks.
# BLOCK_OFFSET moves the block off them, in x and y, to try via access alone.
set offset  [expr {[info exists ::env(BLOCK_OFFSET)] ? $::env(BLOCK_OFFSET) : 0.0}]
set channel [expr {19.584 + $offset}]
set macro_width  [um [$master getWidth]]
set macro_height [um [$master getHeight]]
set die_width    [expr {$macro_width + 2 * $channel}]
set die_height   [expr {$macro_height + 2 * $channel}]
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source [file join $platform_dir openRoad make_tracks.tcl]

# The top holds no standard cells, so its rows go
foreach row [$block getRows] {
    odb::dbRow_destroy $row
}

place_macro -macro_name u_block -location [list $channel $channel] -orientation R0 -exact
$macro setPlacementStatus FIRM

# OPEN_PINS names block pins that the top leaves without a net, to see which
# pins fail after the first one that stops the router
if {[info exists ::env(OPEN_PINS)]} {
    foreach name $::env(OPEN_PINS) {
        set iterm [$macro findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "OPEN_PINS: block pin $name has no net"
        }
        set net [$iterm getNet]
        $iterm disconnect
        foreach bterm [$net getBTerms] {
            odb::dbBTerm_destroy $bterm
        }
        odb::dbNet_destroy $net
        puts "left open: $name"
    }
}

# ============================================================================
# Top-level pins
# ============================================================================

# Each block pin is found in the placed macro and takes a top pin on the same
# side of the top, on the nearest track two layers above it, so every route
# must leave the block's pin and change layer in the channel.
set die_top   [um [[$block getDieArea] yMax]]
set die_right [um [[$block getDieArea] xMax]]

proc nearest_track {layer along vertical} {
    set grid [$::block findTrackGrid [$::tech findLayer $layer]]
    if {$vertical} {
        lassign [$grid getGridPatternX 0] origin count pitch
    } else {
        lassign [$grid getGridPatternY 0] origin count pitch
    }
    set origin [um $origin]
    set pitch  [um $pitch]
    return [expr {$origin + round(($along - $origin) / $pitch) * $pitch}]
}

# A pin's port may carry the block's own wire beside the pin, so the pin is
# the port's shape on the outline, and the block sits at R0
set outline [list 0 0 [$master getWidth] [$master getHeight]]
lassign [$macro getOrigin] origin_x origin_y

set pin_counts [dict create north 0 south 0 west 0 east 0]
foreach iterm [$macro getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
        continue
    }
    set name [$mterm getName]
    set edge ""
    foreach box [[lindex [$mterm getMPins] 0] getGeometry] {
        if {[$box yMax] == [lindex $outline 3]} {
            set edge north
        } elseif {[$box yMin] == [lindex $outline 1]} {
            set edge south
        } elseif {[$box xMin] == [lindex $outline 0]} {
            set edge west
        } elseif {[$box xMax] == [lindex $outline 2]} {
            set edge east
        } else {
            continue
        }
        set x [um [expr {$origin_x + ([$box xMin] + [$box xMax]) / 2}]]
        set y [um [expr {$origin_y + ([$box yMin] + [$box yMax]) / 2}]]
        break
    }
    if {$edge eq ""} {
        error "block pin $name has no shape on the outline"
    }
    dict incr pin_counts $edge

    switch $edge {
        north {
            set top_x [nearest_track M7 $x 1]
            place_pin -pin_name $name -layer M7 -location [list $top_x $die_top] -pin_size {0.032 0.128} -force_to_die_boundary
        }
        south {
            set top_x [nearest_track M7 $x 1]
            place_pin -pin_name $name -layer M7 -location [list $top_x 0] -pin_size {0.032 0.128} -force_to_die_boundary
        }
        west {
            set top_y [nearest_track M6 $y 0]
            place_pin -pin_name $name -layer M6 -location [list 0 $top_y] -pin_size {0.128 0.032} -force_to_die_boundary
        }
        east {
            set top_y [nearest_track M6 $y 0]
            place_pin -pin_name $name -layer M6 -location [list $die_right $top_y] -pin_size {0.128 0.032} -force_to_die_boundary
        }
    }
}
puts "block pins by edge: $pin_counts"

# ============================================================================
# Route
# ============================================================================

set_routing_layers -signal M2-M7
global_route -verbose
write_guides [file join $work_dir top_access.guide]

# The router's marker count settles by its fourth pass on these short nets,
# so it stops after eight to keep the run to a few minutes
set drc_report [file join $work_dir top_access_drc.rpt]
detailed_route -output_drc $drc_report -droute_end_iter 8 -verbose 1

write_db [file join $work_dir top_access.odb]
