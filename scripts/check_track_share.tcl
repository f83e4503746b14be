# ----------------------------------------------------------------------------
# check_track_share.tcl  Power grid share of M6 and M7 tracks
# ----------------------------------------------------------------------------
#
# Usage: DATABASE=build/coronet_ce/pdn.odb openroad -exit -no_init scripts/check_track_share.tcl
# A track counts as taken, along a length, where a wire of minimum width on it
# would come closer to a supply shape than the layer's spacing for that shape.

set limits {M6 0.10 M7 0.20}

if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} {
    puts "FAIL: no database (set DATABASE)"
    exit 1
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech  [$block getTech]
set core  [$block getCoreArea]

# ============================================================================
# Supply shapes by layer
# ============================================================================

proc supply_boxes {layer_name} {
    set boxes {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia]} {
                    if {[[$wire getTechLayer] getName] eq $layer_name} {
                        lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
                    }
                    continue
                }
                set via [$wire getBlockVia]
                if {$via eq "NULL"} {
                    set via [$wire getTechVia]
                }
                lassign [$wire getViaXY] x y
                foreach box [$via getBoxes] {
                    if {[[$box getTechLayer] getName] eq $layer_name} {
                        lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                    }
                }
            }
        }
    }
    return $boxes
}

# ============================================================================
# Share of one layer
# ============================================================================

proc track_share {layer_name} {
    set layer [$::tech findLayer $layer_name]
    set grid  [$::block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        error "$layer_name has no tracks"
    }
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    if {$horizontal} {
        set tracks [$grid getGridY]
        set across_low  [$::core yMin]
        set across_high [$::core yMax]
        set along_low   [$::core xMin]
        set along_high  [$::core xMax]
    } else {
        set tracks [$grid getGridX]
        set across_low  [$::core xMin]
        set across_high [$::core xMax]
        set along_low   [$::core yMin]
        set along_high  [$::core yMax]
    }
    set tracks [lmap track $tracks {expr {$track >= $across_low && $track <= $across_high ? $track : [continue]}}]
    if {[llength $tracks] == 0} {
        error "$layer_name has no tracks over the core"
    }
    set pitch      [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set half_width [expr {[$layer getWidth] / 2}]

    # Each shape blocks the tracks within its spacing, along its own length
    set blocked {}
    foreach box [supply_boxes $layer_name] {
        lassign $box x0 y0 x1 y1
        if {$horizontal} {
            lassign [list $y0 $y1 $x0 $x1] low high start end
        } else {
            lassign [list $x0 $x1 $y0 $y1] low high start end
        }
        set start [expr {max($start, $along_low)}]
        set end   [expr {min($end, $along_high)}]
        if {$end <= $start} {
            continue
        }
        set width    [expr {min($x1 - $x0, $y1 - $y0)}]
        set length   [expr {max($x1 - $x0, $y1 - $y0)}]
        set reach    [expr {[$layer getSpacing $width $length] + $half_width}]
        set first    [expr {int(ceil(double($low - $reach - [lindex $tracks 0]) / $pitch))}]
        set last     [expr {int(floor(double($high + $reach - [lindex $tracks 0]) / $pitch))}]
        for {set index [expr {max($first, 0)}]} {$index <= $last && $index < [llength $tracks]} {incr index} {
            set track [lindex $tracks $index]
            if {$track > $low - $reach && $track < $high + $reach} {
                dict lappend blocked $index [list $start $end]
            }
        }
    }

    # Overlapping intervals on a track count once
    set taken 0
    dict for {index intervals} $blocked {
        set reach_end -1
        foreach interval [lsort -integer -index 0 $intervals] {
            lassign $interval start end
            if {$start > $reach_end} {
                incr taken [expr {$end - $start}]
                set reach_end $end
            } elseif {$end > $reach_end} {
                incr taken [expr {$end - $reach_end}]
                set reach_end $end
            }
        }
    }
    set total [expr {double([llength $tracks]) * ($along_high - $along_low)}]
    return [list [expr {$taken / $total}] [llength $tracks] [dict size $blocked]]
}

# ============================================================================
# Verdict
# ============================================================================

set failed 0
dict for {layer_name limit} $limits {
    lassign [track_share $layer_name] share tracks touched
    set verdict [expr {$share <= $limit ? "pass" : "FAIL"}]
    if {$share > $limit} {
        set failed 1
    }
    puts [format "%-3s %6.2f%% of %d tracks (limit %.0f%%, %d tracks touched)  %s" \
        $layer_name [expr {100 * $share}] $tracks [expr {100 * $limit}] $touched $verdict]
}
if {$failed} {
    puts "FAIL: the power grid takes more than its share of tracks"
    exit 1
}
puts "PASS: track share"
