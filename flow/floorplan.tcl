# ----------------------------------------------------------------------------
# floorplan.tcl  Outline, macros, pins, rows and taps
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

read_lefs
read_libraries
read_verilog $::env(NETLIST)
link_design coronet_ce
read_constraints $sdc_file
require_constrained

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# ============================================================================
# Outline
# ============================================================================

# The core holds the synthesized cells and the macros at the starting
# utilization:
#   core area   = (cell area + macro area) / target utilization
#   core height = sqrt(core area / aspect ratio), in whole row pairs
#   core width  = core area / core height, in whole sites
# The die adds a margin on every side for the pins.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area   [expr {($cell_area + $macro_area) / $target_utilization}]
set site_width  [um [[[lindex [[ord::get_db] getLibs] 0] findSite $site_name] getWidth]]
set core_height [expr {ceil(sqrt($core_area / $aspect_ratio) / $row_pair_height) * $row_pair_height}]
set core_width  [expr {ceil($core_area / $core_height / $site_width) * $site_width}]

set core_lx $die_margin
set core_ly $die_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux  [expr {$core_ux + $die_margin}]
set die_uy  [expr {$core_uy + $die_margin}]

puts [format "cell area %.1f um2, macro area %.1f um2, core %.1f um2" $cell_area $macro_area $core_area]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_ux $die_uy]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_ux $die_uy] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source [file join $platform_dir openRoad make_tracks.tcl]

# ============================================================================
# Macros
# ============================================================================

# Each entry names one instance by pattern and master
proc find_macro {pattern master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro $pattern ($master_name): [llength $found] matches"
    }
    return [lindex $found 0]
}

# Shift a placed macro so that its signal pins sit on M5 tracks, by the
# smaller step that keeps it inside the core and off the macros placed before
proc align_pins_to_tracks {inst} {
    set grid  [$::block findTrackGrid [[$::block getTech] findLayer M5]]
    lassign [$grid getGridPatternX 0] start count pitch
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set box    [$iterm getBBox]
        set offset [expr {(([$box xMin] + [$box xMax]) / 2 - $start) % $pitch}]
        set core   [$::block getCoreArea]
        lassign [$inst getLocation] x y
        set width  [expr {[[$inst getBBox] xMax] - [[$inst getBBox] xMin]}]
        set shifts [lsort -command {apply {{a b} {expr {abs($a) - abs($b)}}}} [list [expr {-$offset}] [expr {$pitch - $offset}]]]
        foreach shift $shifts {
            set low  [expr {$x + $shift}]
            set high [expr {$low + $width}]
            set free [expr {$low >= [$core xMin] && $high <= [$core xMax]}]
            foreach other $::placed_macros {
                set other_box [$other getBBox]
                set gap [expr {round($::macro_gap * $::dbu)}]
                if {[$other_box yMin] < [[$inst getBBox] yMax] && [$other_box yMax] > [[$inst getBBox] yMin]
                        && [$other_box xMin] - $gap < $high && [$other_box xMax] + $gap > $low} {
                    set free 0
                }
            }
            if {$free} {
                $inst setLocation $low $y
                return
            }
        }
        error "[$inst getName] cannot reach an M5 track inside the core, $::macro_gap um from the other macros"
    }
}

# Lower-left corner in um; R90 turns the pin edge south, R270 north
proc place_sram {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    align_pins_to_tracks $inst
    $inst setPlacementStatus FIRM
    lappend ::placed_macros $inst
}

set placed_macros {}

# Data ways along the north edge, west to east, centred on the core
set north_width [expr {-$macro_gap}]
foreach entry $north_macros {
    set inst [find_macro {*}$entry]
    set north_width [expr {$north_width + [um [[$inst getMaster] getHeight]] + $macro_gap}]
}
if {$north_width > $core_width} {
    error [format "data macros need %.1f um of a %.1f um core" $north_width $core_width]
}
set x [expr {$core_lx + ($core_width - $north_width) / 2}]
set way_boundary {}
foreach entry $north_macros {
    set inst   [find_macro {*}$entry]
    set width  [um [[$inst getMaster] getHeight]]
    set height [um [[$inst getMaster] getWidth]]
    place_sram $inst $x [expr {$core_uy - $height}] R90
    lappend way_boundary [expr {[um [[$inst getBBox] xMax]] + $macro_gap / 2}]
    set x [expr {[um [[$inst getBBox] xMax]] + $macro_gap}]
}

# Tag and generation macros on the south edge, centred under the boundary of
# ways 1 and 2
set centre_width [expr {-$macro_gap}]
foreach entry $centre_macros {
    set inst [find_macro {*}$entry]
    set centre_width [expr {$centre_width + [um [[$inst getMaster] getHeight]] + $macro_gap}]
}
set x [expr {[lindex $way_boundary 1] - $centre_width / 2}]
foreach entry $centre_macros {
    set inst [find_macro {*}$entry]
    place_sram $inst $x $core_ly R270
    set x [expr {[um [[$inst getBBox] xMax]] + $macro_gap}]
}

# Connection banks in the south-east corner, flush with the east edge
set x $core_ux
foreach entry [lreverse $east_macros] {
    set inst [find_macro {*}$entry]
    place_sram $inst [expr {$x - [um [[$inst getMaster] getHeight]]}] $core_ly R270
    set x [expr {[um [[$inst getBBox] xMin]] - $macro_gap}]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && $inst ni $placed_macros} {
        error "macro [$inst getName] is in no row"
    }
}

# ============================================================================
# Keep-outs
# ============================================================================

# A gap in a macro row narrower than a tapped row is closed
set rows {}
foreach inst $placed_macros {
    set box [$inst getBBox]
    set side [expr {[$box yMin] == round($core_ly * $dbu) ? "south" : "north"}]
    dict lappend rows $side [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
dict for {side boxes} $rows {
    set boxes  [lsort -real -index 0 $boxes]
    set bottom [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set top    [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    set edges  [list $core_lx]
    foreach box $boxes {
        lappend edges [lindex $box 0] [lindex $box 2]
    }
    lappend edges $core_ux
    foreach {left right} $edges {
        set gap [expr {$right - $left}]
        if {$gap > 0.001 && $gap < $min_row_gap} {
            puts [format "%s row: gap of %.3f um at x %.3f closed" $side $gap $left]
            create_blockage -region [list $left $bottom $right $top]
        }
    }
}

# A soft blockage beside each pin edge keeps global placement out and leaves
# the strip to the hold buffers of the macro inputs
foreach inst $placed_macros {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R90"} {
        set strip_top    [expr {[um [$box yMin]] - $pin_edge_halo}]
        set strip_bottom [expr {$strip_top - $hold_strip_depth}]
    } else {
        set strip_bottom [expr {[um [$box yMax]] + $pin_edge_halo}]
        set strip_top    [expr {$strip_bottom + $hold_strip_depth}]
    }
    create_blockage -region [list [um [$box xMin]] $strip_bottom [um [$box xMax]] $strip_top] -soft
}

# ============================================================================
# Rows and taps
# ============================================================================

cut_rows -halo_width_x $side_halo -halo_width_y $pin_edge_halo -row_min_width $min_row_gap
tapcell -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $side_halo \
    -halo_width_y $pin_edge_halo \
    -row_min_width $min_row_gap

# ============================================================================
# Pins
# ============================================================================

# Spread a list of pins in order along one edge, on the layer's tracks
proc spread_pins {names layer edge low high} {
    set tech  [$::block getTech]
    set grid  [$::block findTrackGrid [$tech findLayer $layer]]
    if {$edge in {north south}} {
        lassign [$grid getGridPatternX 0] origin count pitch
    } else {
        lassign [$grid getGridPatternY 0] origin count pitch
    }
    set origin [um $origin]
    set pitch  [um $pitch]
    set step   [expr {($high - $low) / [llength $names]}]
    if {$step < 2 * $pitch} {
        error "$edge edge: [llength $names] pins do not fit between $low and $high"
    }
    set width  [um [[$tech findLayer $layer] getWidth]]
    set length [expr {4 * $width}]
    set index  0
    foreach name $names {
        set along [expr {$low + ($index + 0.5) * $step}]
        set along [expr {$origin + round(($along - $origin) / $pitch) * $pitch}]
        set inset [expr {$length / 2}]
        switch $edge {
            north { set location [list $along [expr {$::die_uy - $inset}]]; set size [list $width $length] }
            south { set location [list $along $inset];                      set size [list $width $length] }
            west  { set location [list $inset $along];                      set size [list $length $width] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc span {fractions} {
    return [list [expr {[lindex $fractions 0] * $::die_ux}] [expr {[lindex $fractions 1] * $::die_ux}]]
}

# Transport request and open descriptor on the north edge
spread_pins [concat req_valid [bus req_data 64] req_ready] M5 north {*}[span $north_request_span]
spread_pins [concat desc_valid [bus desc_data 256] desc_ready] M5 north {*}[span $north_descriptor_span]

# Control-plane stream and port health on the south edge
set control_pins [concat cpin_valid [bus cpin_data 32] cpin_ready cpout_valid [bus cpout_data 32] cpout_ready]
spread_pins $control_pins M5 south {*}[span $south_control_span]
spread_pins [bus health_vec 64] M5 south {*}[span $south_health_span]

# Clocks, resets and scan on the west edge, within the channel between the
# macro rows, with the clocks in the middle
set channel_low  [expr {[tcl::mathfunc::max {*}[lmap box [dict get $rows south] {lindex $box 3}]] + $pin_edge_halo}]
set channel_high [expr {[tcl::mathfunc::min {*}[lmap box [dict get $rows north] {lindex $box 1}]] - $pin_edge_halo}]
set west_pins [concat [bus scan_in 16] scan_en rst_core_n clk_core clk_cp rst_cp_n [bus scan_out 16]]
spread_pins $west_pins M4 west $channel_low $channel_high

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no pin"
    }
}

# ============================================================================
# Checks and save
# ============================================================================

# Macros lie inside the core, on the manufacturing grid, and at least the
# macro gap apart
set grid [[$block getTech] getManufacturingGrid]
set core [$block getCoreArea]
foreach inst $placed_macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        error "macro [$inst getName] is off the manufacturing grid"
    }
    foreach other $placed_macros {
        set other_box [$other getBBox]
        set gap [expr {round($macro_gap * $dbu)}]
        if {$other ne $inst
                && min([$box xMax], [$other_box xMax]) + $gap > max([$box xMin], [$other_box xMin])
                && min([$box yMax], [$other_box yMax]) > max([$box yMin], [$other_box yMin])} {
            error "macros [$inst getName] and [$other getName] lie closer than $macro_gap um"
        }
    }
}

set report [open [file join $build_dir 2_1_floorplan.rpt] w]
puts $report [format "cell_area_um2        %.1f" $cell_area]
puts $report [format "macro_area_um2       %.1f" $macro_area]
puts $report [format "target_utilization   %.3f" $target_utilization]
puts $report [format "core_area_um2        %.1f" [expr {$core_width * $core_height}]]
puts $report [format "core_width_um        %.3f" $core_width]
puts $report [format "core_height_um       %.3f" $core_height]
puts $report [format "die_width_um         %.3f" $die_ux]
puts $report [format "die_height_um        %.3f" $die_uy]
close $report
report_design_area

write_db [file join $build_dir 2_1_floorplan.odb]
