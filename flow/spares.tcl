# ----------------------------------------------------------------------------
# spares.tcl  Spare cell groups and revision tie pairs
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Settings
# ============================================================================

# One group per lattice cell of about this pitch that has a free stretch of
# row.
# The gates and ties take the design's most common threshold, the flop the
# design's own scan flop.
set spare_pitch  20.0
set spare_flavour R
set spare_group {
    inv0   INVx2    inv1   INVx2
    buf0   BUFx2    buf1   BUFx2
    nand0  NAND2x1  nand1  NAND2x1
    tielo  TIELOx1
    nor0   NOR2x1   nor1   NOR2x1
    and    AND2x2   or     OR2x2
    xor    XOR2x1
    aoi22  AOI22x1  oai22  OAI22x1
    tiehi  TIEHIx1
}
set spare_flop_master SDFHx1_ASAP7_75t_L

# ============================================================================
# Free stretches of row
# ============================================================================

# Rows lose every blockage (macro halos are cut out of the rows already, and
# the soft strips beside the macros' pin edges stay free for hold buffers) and
# every fixed or firm instance, taps and earlier spares among them
set obstacles {}
foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    lappend obstacles [list [$area xMin] [$area xMax] [$area yMin] [$area yMax]]
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
        set area [$inst getBBox]
        lappend obstacles [list [$area xMin] [$area xMax] [$area yMin] [$area yMax]]
    }
}

proc row_free_spans {row} {
    set box [$row getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set taken {}
    foreach area $::obstacles {
        lassign $area low high bottom top
        if {$high > $x0 && $low < $x1 && $top > $y0 && $bottom < $y1} {
            lappend taken [list $low $high]
        }
    }
    set spans {}
    set start $x0
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span low high
        if {$low > $start} {
            lappend spans [list $start $low]
        }
        set start [expr {max($start, $high)}]
    }
    if {$x1 > $start} {
        lappend spans [list $start $x1]
    }
    return $spans
}

# The site-aligned x nearest to the wanted one at which a run of cells of the
# given width fits in one free span of the row, or "" if none does
proc slot_in_row {row want_x width {low_limit ""} {high_limit ""}} {
    set origin [lindex [$row getOrigin] 0]
    set site   [[$row getSite] getWidth]
    set best ""
    foreach span [row_free_spans $row] {
        lassign $span low high
        if {$low_limit ne ""} {
            set low  [expr {max($low, $low_limit)}]
            set high [expr {min($high, $high_limit)}]
        }
        set first [expr {$origin + (($low - $origin + $site - 1) / $site) * $site}]
        set last  [expr {$origin + (($high - $width - $origin) / $site) * $site}]
        if {$last < $first} {
            continue
        }
        set x [expr {$origin + round(double($want_x - $origin) / $site) * $site}]
        set x [expr {min(max($x, $first), $last)}]
        if {$best eq "" || abs($x - $want_x) < abs($best - $want_x)} {
            set best $x
        }
    }
    return $best
}

# Cells abutting in one row from x, in the row's orientation
proc place_run {row x insts status} {
    set y [lindex [$row getOrigin] 1]
    set start $x
    foreach inst $insts {
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus $status
        incr x [[$inst getMaster] getWidth]
    }
    set box [$row getBBox]
    lappend ::obstacles [list $start $x [$box yMin] [$box yMax]]
}

# ============================================================================
# Nets
# ============================================================================

set core_clock [[$block findBTerm clk_core] getNet]
set scan_enable ""
foreach inst [$block getInsts] {
    set pin [$inst findITerm SE]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL" && [[$inst getMaster] isSequential]} {
        set scan_enable [$pin getNet]
        break
    }
}
if {$core_clock eq "NULL" || $scan_enable eq ""} {
    error "spares: no clk_core net or no scan enable net"
}

# ============================================================================
# Spare groups
# ============================================================================

set core   [$block getCoreArea]
set columns [expr {max(1, round([$core dx] / ($spare_pitch * $dbu)))}]
set lines   [expr {max(1, round([$core dy] / ($spare_pitch * $dbu)))}]
set rows [$block getRows]

set group_width [[$db findMaster $spare_flop_master] getWidth]
foreach {kind cell} $spare_group {
    set master [$db findMaster ${cell}_ASAP7_75t_$spare_flavour]
    if {$master eq "NULL"} {
        error "spares: no master ${cell}_ASAP7_75t_$spare_flavour"
    }
    incr group_width [$master getWidth]
}

set groups 0
set spare_gates {}
set spare_nets {}
set report [open [file join $build_dir 3_spares.rpt] w]
puts $report [format "%-6s %9s %9s  %s" group x_um y_um row]
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set cx0 [expr {[$core xMin] + $column * [$core dx] / $columns}]
        set cx1 [expr {[$core xMin] + ($column + 1) * [$core dx] / $columns}]
        set cy0 [expr {[$core yMin] + $line * [$core dy] / $lines}]
        set cy1 [expr {[$core yMin] + ($line + 1) * [$core dy] / $lines}]
        set want_x [expr {($cx0 + $cx1) / 2 - $group_width / 2}]
        set want_y [expr {($cy0 + $cy1) / 2}]

        # Rows of the cell, nearest to its centre first
        set candidates {}
        foreach row $rows {
            set box [$row getBBox]
            set middle [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$middle < $cy0 || $middle >= $cy1 || [$box xMax] <= $cx0 || [$box xMin] >= $cx1} {
                continue
            }
            lappend candidates [list [expr {abs($middle - $want_y)}] $row]
        }
        set found ""
        foreach candidate [lsort -integer -index 0 $candidates] {
            set row [lindex $candidate 1]
            set x [slot_in_row $row $want_x $group_width $cx0 $cx1]
            if {$x ne ""} {
                set found [list $row $x]
                break
            }
        }
        if {$found eq ""} {
            continue
        }
        lassign $found row x

        # Cells of the group, every input low from its own tie cell
        set low [odb::dbNet_create $block spare_${groups}_low]
        set gates {}
        foreach {kind cell} $spare_group {
            set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_$spare_flavour] spare_${groups}_$kind]
            lappend gates $inst
        }
        set flop [odb::dbInst_create $block [$db findMaster $spare_flop_master] spare_${groups}_flop]
        foreach inst [concat $gates [list $flop]] {
            foreach pin [$inst getITerms] {
                set mterm [$pin getMTerm]
                if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"
                        || ($inst eq $flop && [$mterm getName] in {SE CLK SI})} {
                    continue
                }
                $pin connect $low
            }
        }
        [[$block findInst spare_${groups}_tielo] findITerm L] connect $low
        [$flop findITerm SE] connect $scan_enable
        [$flop findITerm CLK] connect $core_clock

        lappend spare_gates {*}$gates
        lappend spare_nets $low
        place_run $row $x $gates FIRM
        place_run $row [expr {$x + $group_width - [[$flop getMaster] getWidth]}] [list $flop] PLACED
        puts $report [format "%-6d %9.3f %9.3f  %s" $groups [expr {double($x) / $dbu}] \
            [expr {double([lindex [$row getOrigin] 1]) / $dbu}] [$row getName]]
        incr groups
    }
}
close $report

# Supplies first, since global_connect passes over dont_touch instances. The
# flop stays free of dont_touch, because the tree builder stops at a
# dont_touch sink, while the gates and ties keep their place and size.
global_connect
foreach inst $spare_gates {
    $inst setDoNotTouch 1
}
foreach net $spare_nets {
    $net setDoNotTouch 1
}
puts [format "spare groups: %d of %d lattice cells (pitch %.1f um, %.3f um of row each)" \
    $groups [expr {$lines * $columns}] $spare_pitch [expr {double($group_width) / $dbu}]]

# ============================================================================
# Revision tie pairs
# ============================================================================

# Each bit's two tie cells stand side by side, the driving one where global
# placement put it, so that a metal change moves one connection a cell width
set bits {}
foreach inst [$block getInsts] {
    if {[regexp {u_revision\.g_bit\\?\[(\d+)\\?\]\.u_(hi|lo)$} [$inst getName] -> bit kind]} {
        dict set bits $bit $kind $inst
    }
}
if {[dict size $bits] != 8} {
    error "revision: [dict size $bits] bits with tie cells, 8 expected"
}
dict for {bit pair} $bits {
    if {![dict exists $pair hi] || ![dict exists $pair lo]} {
        error "revision bit $bit lacks a tie cell"
    }
    set high [dict get $pair hi]
    set low  [dict get $pair lo]
    set driver $low
    set net [[$high findITerm H] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        set driver $high
    }
    set other  [expr {$driver eq $high ? $low : $high}]
    lassign [$driver getLocation] want_x want_y
    set width [expr {[[$high getMaster] getWidth] + [[$low getMaster] getWidth]}]
    set candidates {}
    foreach row $rows {
        lappend candidates [list [expr {abs([lindex [$row getOrigin] 1] - $want_y)}] $row]
    }
    set found ""
    foreach candidate [lsort -integer -index 0 $candidates] {
        set row [lindex $candidate 1]
        set x [slot_in_row $row $want_x $width]
        if {$x ne ""} {
            set found [list $row $x]
            break
        }
    }
    if {$found eq ""} {
        error "revision bit $bit: no free row"
    }
    foreach inst [list $driver $other] {
        $inst setDoNotTouch 1
        foreach pin [$inst getITerms] {
            if {[$pin getNet] ne "NULL" && [[$pin getMTerm] getSigType] eq "SIGNAL"} {
                [$pin getNet] setDoNotTouch 1
            }
        }
    }
    place_run {*}$found [list $driver $other] FIRM
    puts [format "revision bit %d: %s and %s at %.3f %.3f um" $bit [[$driver getMaster] getName] \
        [[$other getMaster] getName] [expr {double([lindex $found 1]) / $dbu}] \
        [expr {double([lindex [[lindex $found 0] getOrigin] 1]) / $dbu}]]
}
