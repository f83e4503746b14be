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
set aspect_target         5.0
set aspect_tolerance      0.5
set tapped_row_width      14.0
set chain_target          16
set cp_chain_target       15
set chain_balance         0.05
set routing_layer_names   {M1 M2 M3 M4 M5 M6 M7}

# Port side, layer and span along the edge as fractions of the die width
set pin_rules {
    {req_*        north M5 0.00 0.50}
    {desc_*       north M5 0.50 1.00}
    {health_vec*  south M5 0.33 0.67}
    {cpin_*       south M5 0.00 0.50}
    {cpout_*      south M5 0.00 0.50}
    {clk_*        west  M4 0.00 1.00}
    {rst_*        west  M4 0.00 1.00}
    {scan_*       west  M4 0.00 1.00}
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
if {$aspect_ratio != $aspect_target} {
    fail "settings: aspect ratio $aspect_ratio, not $aspect_target"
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
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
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

# Outline
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - $aspect_target) > $aspect_tolerance} {
    fail [format "aspect ratio %.2f, target %.1f" $aspect $aspect_target]
} else {
    pass [format "aspect ratio %.2f" $aspect]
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

proc row_of {inst} {
    set box [$inst getBBox]
    if {[$box yMax] == [$::core yMax]} {
        return north
    }
    if {[$box yMin] == [$::core yMin]} {
        return south
    }
    return none
}

# Each macro is turned on its side, flush with a long core edge, with its
# signal pins on the edge that faces the channel
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    set row  [row_of $inst]
    if {[$box getDX] <= [$box getDY]} {
        fail "$name is not rotated ([$inst getOrient])"
    }
    if {$row eq "none"} {
        fail "$name is not flush with the north or south core edge"
        continue
    }
    set pin_low  [$box yMax]
    set pin_high [$box yMin]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set pin_box  [$iterm getBBox]
            set pin_low  [expr {min($pin_low, [$pin_box yMin])}]
            set pin_high [expr {max($pin_high, [$pin_box yMax])}]
        }
    }
    set facing [expr {$row eq "north" ? $pin_high - [$box yMin] : [$box yMax] - $pin_low}]
    if {$facing > $dbu / 10} {
        fail "$name pins do not face the channel ([$inst getOrient] in the $row row)"
    } else {
        pass "$name [$inst getOrient] in the $row row, pins toward the channel"
    }
}

# Ways west to east along the north edge, tag and generation centred under
# the boundary of ways 1 and 2, connection banks in the south-east
proc macro_named {pattern} {
    foreach inst $::macros {
        if {[string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    fail "no macro matches $pattern"
    return ""
}
set ways [lmap way {0 1 2 3} {macro_named "*u_data_sram$way.u_macro"}]
if {"" ni $ways} {
    set edges [lmap inst $ways {[$inst getBBox] xMin}]
    if {$edges ne [lsort -integer $edges] || [lsearch -exact [lmap inst $ways {row_of $inst}] south] >= 0} {
        fail "data macros are not in way order along the north edge"
    } else {
        pass "data macros in way order along the north edge"
    }
    set boundary [expr {([[[lindex $ways 1] getBBox] xMax] + [[[lindex $ways 2] getBBox] xMin]) / 2.0}]
    set tag [macro_named "*u_tag_sram.u_macro"]
    set gen [macro_named "*u_gen_sram.u_macro"]
    if {$tag ne "" && $gen ne ""} {
        set low  [expr {min([[$tag getBBox] xMin], [[$gen getBBox] xMin])}]
        set high [expr {max([[$tag getBBox] xMax], [[$gen getBBox] xMax])}]
        set offset [expr {(($low + $high) / 2.0 - $boundary) / $dbu}]
        if {[row_of $tag] ne "south" || [row_of $gen] ne "south" || abs($offset) > 1.0} {
            fail [format "tag and generation macros are %.2f um off the boundary of ways 1 and 2" $offset]
        } else {
            pass [format "tag and generation macros centred under ways 1 and 2 (%.2f um)" $offset]
        }
    }
}
foreach pattern {*u_conn_sram0.u_macro *u_conn_sram1.u_macro} {
    set inst [macro_named $pattern]
    if {$inst ne "" && ([row_of $inst] ne "south" || [[$inst getBBox] xMin] < [$die xMax] / 2)} {
        fail "[$inst getName] is not in the south-east"
    }
}

# ============================================================================
# Keep-outs
# ============================================================================

# A gap in a macro row is at least a tapped row wide or closed by a hard
# placement blockage
set rows {}
foreach inst $macros {
    dict lappend rows [row_of $inst] [$inst getBBox]
}
set hard_blockages [lmap blockage [$block getBlockages] {
    expr {[$blockage isSoft] || [$blockage getMaxDensity] > 0 ? [continue] : [$blockage getBBox]}
}]
dict for {row boxes} $rows {
    if {$row eq "none"} {
        continue
    }
    set boxes  [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes]
    set bottom [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set top    [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    set edges  [list [$core xMin]]
    foreach box $boxes {
        lappend edges [$box xMin] [$box xMax]
    }
    lappend edges [$core xMax]
    foreach {left right} $edges {
        if {$right <= $left || $right - $left >= $tapped_row_width * $dbu} {
            continue
        }
        set closed 0
        foreach box $hard_blockages {
            if {[$box xMin] <= $left && [$box xMax] >= $right && [$box yMin] <= $bottom && [$box yMax] >= $top} {
                set closed 1
            }
        }
        if {!$closed} {
            fail [format "%s row: gap of %.3f um at x %.3f is open" $row [expr {($right - $left) / double($dbu)}] [expr {$left / double($dbu)}]]
        } else {
            pass [format "%s row: gap of %.3f um closed" $row [expr {($right - $left) / double($dbu)}]]
        }
    }
}

# No standard cell inside a macro's halo, and a soft strip beside each pin
# edge for hold buffers
set halo [expr {round($pin_edge_halo * $dbu)}]
set side [expr {round($side_halo * $dbu)}]
set intruders 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach macro $macros {
        set zone [$macro getBBox]
        if {[$box xMax] > [$zone xMin] - $side && [$box xMin] < [$zone xMax] + $side
                && [$box yMax] > [$zone yMin] - $halo && [$box yMin] < [$zone yMax] + $halo} {
            incr intruders
            if {$intruders <= 5} {
                puts "  [$row getName] lies in the halo of [$macro getName]"
            }
        }
    }
}
if {$intruders > 0} {
    fail "$intruders rows inside macro halos"
} else {
    pass "macro halos free of rows"
}

# Cells sit on rows only once legalized, so a global placement is judged by
# its rows alone
set legalized [expr {![info exists ::env(GLOBAL_PLACEMENT)] || $::env(GLOBAL_PLACEMENT) ne "1"}]
set intruders 0
foreach inst [expr {$legalized ? [$block getInsts] : {}}] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set zone [$macro getBBox]
        if {[$box xMax] > [$zone xMin] - $side && [$box xMin] < [$zone xMax] + $side
                && [$box yMax] > [$zone yMin] - $halo && [$box yMin] < [$zone yMax] + $halo} {
            incr intruders
            if {$intruders <= 5} {
                puts "  [$inst getName] lies in the halo of [$macro getName]"
            }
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
    set edge  [expr {[row_of $macro] eq "north" ? [$zone yMin] - $halo : [$zone yMax] + $halo}]
    set strip 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$blockage isSoft] && [$box xMin] <= [$zone xMin] && [$box xMax] >= [$zone xMax]
                && ([$box yMax] == $edge || [$box yMin] == $edge)} {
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
    lassign $rule pattern edge layer low high
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        fail "$name has [llength $pins] pins"
        continue
    }
    set box   [lindex [[lindex $pins 0] getBoxes] 0]
    set found [expr {[$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" :
                     [$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "inside"}]
    set along [expr {([$box xMin] + [$box xMax]) / 2.0 / [$die dx]}]
    if {$found ne $edge || [[$box getTechLayer] getName] ne $layer
            || ($edge ne "west" && ($along < $low || $along > $high))} {
        incr misplaced
        if {$misplaced <= 5} {
            puts "  $name on the $found edge, [[$box getTechLayer] getName], at [format %.2f $along] of the width"
        }
    }
    incr checked
}
if {$misplaced > 0} {
    fail "$misplaced of $checked pins off their interface's edge, layer or span"
} else {
    pass "$checked pins on their interface's edge and layer"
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
