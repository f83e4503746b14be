# ----------------------------------------------------------------------------
# check_floorplan.tcl  Floorplan and scan targets on the placed design
# ----------------------------------------------------------------------------
#
# Usage (from the project root, as make check-floorplan runs it):
#   PLATFORM_DIR=... BUILD_DIR=... SDC_FILE=... FLOW_THREADS=8 \
#   FLOORPLAN_DATABASE=build/coronet_ce/2_1_floorplan.odb DATABASE=build/coronet_ce/3_place.odb \
#   openroad -exit -no_init scripts/check_floorplan.tcl

source [file join [file dirname [info script]] .. flow load.tcl]

# ============================================================================
# Targets
# ============================================================================

set utilization_target    0.52
set utilization_tolerance 0.02
set tapped_row_width      14.0
set stacked_macro_gap     0.192
set chain_target          16
set cp_chain_target       15
set chain_balance         0.05
set routing_layer_names   {M1 M2 M3 M4 M5 M6 M7}
set own_orientations      {R0 MX MY R180}

# Port side, layer and the bay under or over each group, counted from 0 at
# the west edge between full-height macro columns
set pin_rules {
    {req_*        north M5 0}
    {desc_*       north M5 2}
    {cpin_*       south M5 0}
    {cpout_*      south M5 0}
    {health_vec*  south M5 1}
    {clk_*        west  M4 -}
    {rst_*        west  M4 -}
    {scan_*       west  M4 -}
}

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL: $message"
}
proc pass {message} {
    puts "pass: $message"
}

foreach name {DATABASE FLOORPLAN_DATABASE} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "FAIL: $name is not set or does not exist"
        exit 1
    }
}

# ============================================================================
# Flow settings
# ============================================================================

if {$target_utilization != $utilization_target} {
    fail "settings: target utilization $target_utilization, not $utilization_target"
}
if {$chain_count != $chain_target || $cp_chain != $cp_chain_target} {
    fail "settings: $chain_count chains with clk_cp on $cp_chain"
}
if {$min_row_gap < $tapped_row_width} {
    fail "settings: macro row gaps close only below $min_row_gap um"
}

# ============================================================================
# Utilization at floorplan
# ============================================================================

set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(FLOORPLAN_DATABASE)
set floorplan_block [[$floorplan getChip] getBlock]
set area 0
set netlist_area 0
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    if {[$master getName] ne $tap_master} {
        set netlist_area [expr {$netlist_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set core [$floorplan_block getCoreArea]
set utilization [expr {$area / ([$core dx] * double([$core dy]))}]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    fail [format "utilization at floorplan %.3f, target %.2f" $utilization $utilization_target]
} else {
    pass [format "utilization at floorplan %.3f" $utilization]
}

# ============================================================================
# Placed design
# ============================================================================

read_stage_db $::env(DATABASE)
set block [ord::get_db_block]
set tech  [$block getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# Outline. The core is the tallest macro in whole row pairs, and its width
# holds the floorplan's cells and macros at the target utilization to one
# site, so the aspect ratio follows from the netlist.
set tallest_macro 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set tallest_macro [expr {max($tallest_macro, [[$inst getMaster] getHeight])}]
    }
}
set row_pair    [expr {round($row_pair_height * $dbu)}]
set site        [[[lindex [$block getRows] 0] getSite] getWidth]
set height_rule [expr {int(ceil(double($tallest_macro) / $row_pair)) * $row_pair}]
set width_rule  [expr {$netlist_area / $utilization_target / $height_rule}]
if {$tallest_macro == 0 || [$core dy] != $height_rule} {
    fail [format "core height %.3f um, the tallest macro in row pairs is %.3f um" \
        [expr {[$core dy] / double($dbu)}] [expr {$height_rule / double($dbu)}]]
} elseif {abs([$core dx] - $width_rule) > $site} {
    fail [format "core width %.3f um, %.3f um holds the cells at %.2f" \
        [expr {[$core dx] / double($dbu)}] [expr {$width_rule / $dbu}] $utilization_target]
} else {
    pass [format "core %.3f x %.3f um from the tallest macro and the cell area, aspect ratio %.2f" \
        [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] [expr {double([$die dx]) / [$die dy]}]]
}

# Routing layers
set routing {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing [$layer getName]
    }
}
if {$routing ne $routing_layer_names} {
    fail "routing layers in the technology: $routing"
} else {
    pass "routing layers $routing"
}

# ============================================================================
# Macros
# ============================================================================

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# Signal pin span of a macro, and the side of the macro that it lies on
proc pin_edge {inst} {
    set box   [$inst getBBox]
    set low   [$box xMax]
    set high  [$box xMin]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set pin  [$iterm getBBox]
            set low  [expr {min($low, [$pin xMin])}]
            set high [expr {max($high, [$pin xMax])}]
        }
    }
    if {$low == [$box xMin] && $high - $low < $::dbu / 10} {
        return west
    }
    if {$high == [$box xMax] && $high - $low < $::dbu / 10} {
        return east
    }
    return none
}

proc macro_named {pattern} {
    foreach inst $::macros {
        if {[string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    fail "no macro matches $pattern"
    return ""
}

# Each macro stands in its own orientation, with its pins on a vertical edge
# and their centres on M4 tracks
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_start m4_count m4_pitch
foreach inst $macros {
    set name [$inst getName]
    if {[$inst getOrient] ni $own_orientations || [pin_edge $inst] eq "none"} {
        fail "$name is turned ([$inst getOrient]), its pins are not on a vertical edge"
        continue
    }
    set off_track 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set pin [$iterm getBBox]
            if {(([$pin yMin] + [$pin yMax]) / 2 - $m4_start) % $m4_pitch != 0} {
                incr off_track
            }
        }
    }
    if {$off_track > 0} {
        fail "$name: $off_track pins off the M4 tracks"
    } else {
        pass "$name [$inst getOrient], pins on its [pin_edge $inst] edge on M4 tracks"
    }
}

# Columns are stacks of macros on the south core edge; full-height ones split
# the rows into bays
set columns {}
foreach inst $macros {
    set box [$inst getBBox]
    dict lappend columns [list [$box xMin] [$box xMax]] $inst
}
set full_height {}
set stack_gap [expr {round($stacked_macro_gap * $dbu)}]
dict for {span stack} $columns {
    set stack [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $stack]
    foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
        set gap [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]
        if {$gap < $stack_gap} {
            fail [format "%s stands %.3f um above %s, %.3f um asked" [$upper getName] \
                [expr {$gap / double($dbu)}] [$lower getName] $stacked_macro_gap]
        } else {
            pass [format "%s stands %.3f um above %s" [$upper getName] [expr {$gap / double($dbu)}] [$lower getName]]
        }
    }
    set bottom [tcl::mathfunc::min {*}[lmap inst $stack {[$inst getBBox] yMin}]]
    set top    [tcl::mathfunc::max {*}[lmap inst $stack {[$inst getBBox] yMax}]]
    if {$bottom - [$core yMin] >= $row_pair} {
        fail "column at [expr {[lindex $span 0] / double($dbu)}] um does not stand on the south core edge"
    }
    if {[$core yMax] - $top < $row_pair} {
        lappend full_height $span
    }
}
set bays {}
set west [$core xMin]
foreach span [lsort -integer -index 0 $full_height] {
    lassign $span low high
    if {$low - $west >= $tapped_row_width * $dbu} {
        lappend bays [list $west $low]
    }
    set west [expr {max($west, $high)}]
}
if {[$core xMax] - $west >= $tapped_row_width * $dbu} {
    lappend bays [list $west [$core xMax]]
}
puts "  bays: [join [lmap bay $bays {format %.1f-%.1f [expr {[lindex $bay 0] / double($dbu)}] [expr {[lindex $bay 1] / double($dbu)}]}] {, }] um"

# Every pin edge faces cells: the space beside it up to the next macro is a
# tapped row wide
foreach inst $macros {
    set box  [$inst getBBox]
    set edge [pin_edge $inst]
    if {$edge eq "none"} {
        continue
    }
    set free [expr {$edge eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
            continue
        }
        if {$edge eq "west" && [$other_box xMax] <= [$box xMin]} {
            set free [expr {min($free, [$box xMin] - [$other_box xMax])}]
        } elseif {$edge eq "east" && [$other_box xMin] >= [$box xMax]} {
            set free [expr {min($free, [$other_box xMin] - [$box xMax])}]
        }
    }
    if {$free < $tapped_row_width * $dbu} {
        fail [format "%s pins face %.2f um of cells" [$inst getName] [expr {$free / double($dbu)}]]
    }
}

# Ways in order west to east, in back-to-back pairs; tag and generation pins
# toward one bay west of way 0; connection banks in one column at the east
set ways [lmap way {0 1 2 3} {macro_named "*u_data_sram$way.u_macro"}]
set tag  [macro_named "*u_tag_sram.u_macro"]
set gen  [macro_named "*u_gen_sram.u_macro"]
set banks [lmap bank {0 1} {macro_named "*u_conn_sram$bank.u_macro"}]
if {"" ni [concat $ways $tag $gen $banks]} {
    set edges [lmap inst $ways {[$inst getBBox] xMin}]
    set paired [expr {[[[lindex $ways 0] getBBox] xMax] == [[[lindex $ways 1] getBBox] xMin]
                      && [[[lindex $ways 2] getBBox] xMax] == [[[lindex $ways 3] getBBox] xMin]}]
    set facing [lmap inst $ways {pin_edge $inst}]
    if {$edges ne [lsort -integer $edges] || !$paired || $facing ne {west east west east}} {
        fail "data macros are not back-to-back pairs in way order ($facing)"
    } else {
        pass "data macros in way order, back to back in pairs, pins facing out"
    }
    set tag_box [$tag getBBox]
    set gen_box [$gen getBBox]
    if {[pin_edge $tag] ne "east" || [pin_edge $gen] ne "west" || [$gen_box xMin] <= [$tag_box xMax]
            || [$gen_box xMax] >= [[[lindex $ways 0] getBBox] xMin]} {
        fail "tag and generation pins do not face one bay west of way 0"
    } else {
        pass [format "tag and generation pins face each other across %.2f um" \
            [expr {([$gen_box xMin] - [$tag_box xMax]) / double($dbu)}]]
    }
    set bank_spans [lsort -unique [lmap inst $banks {list [[$inst getBBox] xMin] [[$inst getBBox] xMax]}]]
    if {[llength $bank_spans] != 1 || [lindex $bank_spans 0 1] != [$core xMax]} {
        fail "connection banks are not one column on the east core edge"
    }
}

# ============================================================================
# Keep-outs
# ============================================================================

# A space between full-height columns is at least a tapped row wide or closed
# by a hard placement blockage
set hard_blockages [lmap blockage [$block getBlockages] {
    expr {[$blockage isSoft] || [$blockage getMaxDensity] > 0 ? [continue] : [$blockage getBBox]}
}]
set edges [list [$core xMin]]
foreach span [lsort -integer -index 0 $full_height] {
    lappend edges {*}$span
}
lappend edges [$core xMax]
foreach {left right} $edges {
    if {$right <= $left || $right - $left >= $tapped_row_width * $dbu} {
        continue
    }
    set closed 0
    foreach box $hard_blockages {
        if {[$box xMin] <= $left && [$box xMax] >= $right && [$box yMin] <= [$core yMin] && [$box yMax] >= [$core yMax]} {
            set closed 1
        }
    }
    if {!$closed} {
        fail [format "space of %.3f um at x %.3f is open" [expr {($right - $left) / double($dbu)}] [expr {$left / double($dbu)}]]
    } else {
        pass [format "space of %.3f um closed" [expr {($right - $left) / double($dbu)}]]
    }
}

# No standard cell inside a macro's halo (the pin-edge halo east and west,
# the side halo north and south), and a soft strip beside each pin edge for
# hold buffers
set halo [expr {round($pin_edge_halo * $dbu)}]
set side [expr {round($side_halo * $dbu)}]
proc in_halo {box} {
    foreach macro $::macros {
        set zone [$macro getBBox]
        if {[$box xMax] > [$zone xMin] - $::halo && [$box xMin] < [$zone xMax] + $::halo
                && [$box yMax] > [$zone yMin] - $::side && [$box yMin] < [$zone yMax] + $::side} {
            return [$macro getName]
        }
    }
    return ""
}
set intruders 0
foreach row [$block getRows] {
    set macro [in_halo [$row getBBox]]
    if {$macro ne ""} {
        incr intruders
        if {$intruders <= 5} {
            puts "  [$row getName] lies in the halo of $macro"
        }
    }
}
if {$intruders > 0} {
    fail "$intruders rows inside macro halos"
} else {
    pass "macro halos free of rows"
}

# Every row level of an open bay keeps a tapped row after the halos
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set levels     [expr {[$core dy] / $row_height}]
set index 0
foreach bay $bays {
    lassign $bay left right
    set widest {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set width [expr {min([$box xMax], $right) - max([$box xMin], $left)}]
        if {$width > 0 && (![dict exists $widest [$box yMin]] || [dict get $widest [$box yMin]] < $width)} {
            dict set widest [$box yMin] $width
        }
    }
    set short    0
    set narrowest $right
    for {set level 0} {$level < $levels} {incr level} {
        set y [expr {[$core yMin] + $level * $row_height}]
        set width [expr {[dict exists $widest $y] ? [dict get $widest $y] : 0}]
        set narrowest [expr {min($narrowest, $width)}]
        if {$width < $tapped_row_width * $dbu} {
            incr short
        }
    }
    if {$short > 0} {
        fail [format "bay %d (%.1f to %.1f um): %d of %d row levels have no row of %.1f um after the halos, narrowest %.2f um" \
            $index [expr {$left / double($dbu)}] [expr {$right / double($dbu)}] $short $levels $tapped_row_width \
            [expr {$narrowest / double($dbu)}]]
    } else {
        pass [format "bay %d: every row level keeps at least %.2f um of rows after the halos" \
            $index [expr {$narrowest / double($dbu)}]]
    }
    incr index
}

# Cells sit on rows only once legalized, so a global placement is judged by
# its rows alone
set legalized [expr {![info exists ::env(GLOBAL_PLACEMENT)] || $::env(GLOBAL_PLACEMENT) ne "1"}]
set intruders 0
foreach inst [expr {$legalized ? [$block getInsts] : {}}] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set macro [in_halo [$inst getBBox]]
    if {$macro ne ""} {
        incr intruders
        if {$intruders <= 5} {
            puts "  [$inst getName] lies in the halo of $macro"
        }
    }
}
if {!$legalized} {
    puts "NOT JUDGED: cells in macro halos, on a global placement"
} elseif {$intruders > 0} {
    fail "$intruders cells inside macro halos"
} else {
    pass "macro halos free of cells"
}
foreach macro $macros {
    set zone  [$macro getBBox]
    set edge  [expr {[pin_edge $macro] eq "west" ? [$zone xMin] - $halo : [$zone xMax] + $halo}]
    set strip 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$blockage isSoft] && [$box yMin] <= [$zone yMin] && [$box yMax] >= [$zone yMax]
                && ([$box xMax] == $edge || [$box xMin] == $edge)} {
            set strip 1
        }
    }
    if {!$strip} {
        fail "[$macro getName] has no hold-buffer strip beside its pins"
    }
}

# ============================================================================
# Pins
# ============================================================================

set misplaced 0
set checked 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set rule ""
    foreach candidate $pin_rules {
        if {[string match [lindex $candidate 0] $name]} {
            set rule $candidate
            break
        }
    }
    if {$rule eq ""} {
        continue
    }
    lassign $rule pattern edge layer bay
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        fail "$name has [llength $pins] pins"
        continue
    }
    set box   [lindex [[lindex $pins 0] getBoxes] 0]
    set found [expr {[$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" :
                     [$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "inside"}]
    set along [expr {([$box xMin] + [$box xMax]) / 2}]
    set over  1
    if {$bay ne "-"} {
        set over [expr {$bay < [llength $bays] && $along >= [lindex $bays $bay 0] && $along <= [lindex $bays $bay 1]}]
    }
    if {$found ne $edge || [[$box getTechLayer] getName] ne $layer || !$over} {
        incr misplaced
        if {$misplaced <= 5} {
            puts "  $name on the $found edge, [[$box getTechLayer] getName], at [format %.2f [expr {$along / double($dbu)}]] um"
        }
    }
    incr checked
}
if {$misplaced > 0} {
    fail "$misplaced of $checked pins off their interface's edge, layer or bay"
} else {
    pass "$checked pins on their interface's edge and layer, over their bays"
}

# ============================================================================
# Revision tie pairs
# ============================================================================

# A metal-only change flips a revision bit by moving its one connection from
# one tie cell to the other, so both cells must stay, fixed and kept, in one
# row within reach of each other
set revision_bits    8
set tie_gap_limit    1.0
set tie_pins         {hi H lo L}
set tie_statuses     {FIRM LOCKED}

set ties {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {u_config\.u_revision\.g_bit\[(\d+)\]\.u_(hi|lo)$} $name -> bit kind]} {
        dict set ties $bit $kind $inst
    }
}

set revision 0
set revision_failures 0
for {set bit 0} {$bit < $revision_bits} {incr bit} {
    set problems {}
    set drivers  {}
    set cells    {}
    foreach {kind pin} $tie_pins {
        if {![dict exists $ties $bit $kind]} {
            lappend problems "no u_$kind"
            continue
        }
        set inst [dict get $ties $bit $kind]
        lappend cells $inst
        if {![$inst isDoNotTouch]} {
            lappend problems "u_$kind not dont_touch"
        }
        if {[$inst getPlacementStatus] ni $tie_statuses} {
            lappend problems "u_$kind is [$inst getPlacementStatus], not FIRM or LOCKED"
        }

        # A tie cell drives the bit when its net has a load, and then it must
        # be that net's only driver
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads   [llength [$net getBTerms]]
        set sources 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            } elseif {[$iterm isOutputSignal]} {
                incr sources
            }
        }
        set shared "net [$net getName] has $sources drivers"
        if {$loads > 0} {
            lappend drivers $kind
            if {$sources != 1 && $shared ni $problems} {
                lappend problems $shared
            }
        }
    }
    if {[llength $drivers] != 1} {
        lappend problems "driven by [llength $drivers] tie cells"
    } elseif {$drivers eq "hi"} {
        set revision [expr {$revision | (1 << $bit)}]
    }

    # Side by side in one row, site-aligned, edge to edge within the limit
    set where ""
    if {[llength $cells] == 2} {
        lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $cells] left right
        set rows_found {}
        foreach inst $cells {
            set box   [$inst getBBox]
            set found ""
            foreach row [$block getRows] {
                set row_box [$row getBBox]
                if {[$box yMin] == [$row_box yMin] && [$box xMin] >= [$row_box xMin] && [$box xMax] <= [$row_box xMax]
                        && ([$box xMin] - [$row_box xMin]) % [[$row getSite] getWidth] == 0} {
                    set found [$row getName]
                    break
                }
            }
            lappend rows_found $found
        }
        set gap [expr {([[$right getBBox] xMin] - [[$left getBBox] xMax]) / double($dbu)}]
        if {"" in $rows_found || [lindex $rows_found 0] ne [lindex $rows_found 1]} {
            lappend problems "not site-aligned in one row ([join [lmap row $rows_found {expr {$row eq "" ? "off row" : $row}}] {, }])"
        }
        if {$gap < 0} {
            lappend problems [format "the cells overlap by %.3f um" [expr {-$gap}]]
        } elseif {$gap > $tie_gap_limit} {
            lappend problems [format "%.3f um apart, %.1f um allowed" $gap $tie_gap_limit]
        }
        set where [format "%s at %.3f %.3f um, %.3f um apart" [lindex $rows_found 0] \
            [expr {[[$left getBBox] xMin] / double($dbu)}] [expr {[[$left getBBox] yMin] / double($dbu)}] $gap]
    }

    if {[llength $problems] > 0} {
        incr revision_failures
        fail "revision bit $bit: [join $problems {, }]"
    } else {
        pass "revision bit $bit: u_$drivers drives, $where"
    }
}
if {$revision_failures == 0} {
    pass [format "revision 0x%02x from the tie cells" $revision]
}

# ============================================================================
# Scan chains
# ============================================================================

set domain {}
foreach clock {clk_core clk_cp} {
    foreach register [all_registers -clock $clock -edge_triggered -cells] {
        dict set domain [sta::sta_to_db_inst $register] $clock
    }
}

proc relay {inst} {
    return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# Scan inputs and scan outputs reached from a net, through buffers and
# inverters (a port register's own output port is no chain end)
proc follow {net} {
    set inputs {}
    set ports  {}
    set nets   [list $net]
    set seen   {}
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend inputs $inst
            } elseif {[relay $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return [list $inputs $ports]
}

set chained {}
set lengths {}
for {set chain 0} {$chain < $chain_target} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "chain $chain: scan_in\[$chain\] drives nothing"
        continue
    }
    set expected [expr {$chain == $cp_chain_target ? "clk_cp" : "clk_core"}]
    set flops {}
    set net [$bterm getNet]
    set ending ""
    while {1} {
        lassign [follow $net] inputs ports
        if {[llength $inputs] == 0 && [llength $ports] == 1} {
            set ending [lindex $ports 0]
            break
        }
        if {[llength $inputs] != 1 || [llength $ports] > 0} {
            fail "chain $chain forks after [llength $flops] flops ([llength $inputs] scan inputs, ports $ports)"
            break
        }
        set flop [lindex $inputs 0]
        if {[dict exists $chained $flop]} {
            fail "chain $chain meets [$flop getName] a second time"
            break
        }
        dict set chained $flop $chain
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            fail "chain $chain stops at [$flop getName]"
            break
        }
    }
    if {$ending ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at '$ending'"
        continue
    }
    set foreign [lmap flop $flops {expr {[dict exists $domain $flop] && [dict get $domain $flop] eq $expected ? [continue] : $flop}}]
    if {[llength $foreign] > 0} {
        fail "chain $chain: [llength $foreign] flops outside $expected, first [[lindex $foreign 0] getName]"
    }
    if {[string match $sync_pattern [[lindex $flops end] getName]]} {
        fail "chain $chain ends on the synchronizer stage [[lindex $flops end] getName]"
    }
    dict set lengths $chain [llength $flops]
    puts [format "  chain %2d  %-8s %6d flops" $chain $expected [llength $flops]]
}

# Full scan: every flop is a scan flop on exactly one chain
set unscanned 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]
            && ![dict exists $chained $inst]} {
        incr unscanned
        if {$unscanned <= 5} {
            puts "  [$inst getName] ([$master getName]) is on no chain"
        }
    }
}
if {$unscanned > 0} {
    fail "$unscanned flops are on no chain"
}

# clk_core chains balanced by length
set core_lengths [lmap chain [dict keys $lengths] {expr {$chain == $cp_chain_target ? [continue] : [dict get $lengths $chain]}}]
if {[llength $core_lengths] > 0} {
    set longest  [tcl::mathfunc::max {*}$core_lengths]
    set shortest [tcl::mathfunc::min {*}$core_lengths]
    if {$longest - $shortest > $chain_balance * $longest} {
        fail "clk_core chains range from $shortest to $longest flops"
    }
}
if {[dict size $lengths] == $chain_target && $unscanned == 0} {
    pass "$chain_target chains, [dict size $chained] flops, each chain within one clock"
}

# ============================================================================
# Verdict
# ============================================================================

if {[llength $failures] > 0} {
    puts "FAIL: [llength $failures] floorplan or scan targets missed"
    exit 1
}
puts "PASS: floorplan and scan targets"
