# ----------------------------------------------------------------------------
# scan.tcl  Scan flop swap and chain stitching by location
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

read_stage_db [file join $build_dir 2_2_pdn.odb]
set block [ord::get_db_block]
set db    [ord::get_db]

proc pin_of {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $name"
    }
    return $iterm
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

# ============================================================================
# Swap to scan flops
# ============================================================================

# DFFHQN and SDFH share D, CLK and QN, so each flop is rebuilt under its own
# name on the same nets. swapMaster refuses masters with more pins.
set swaps {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(\w+?)_ASAP7_75t_(\w+)$} [$master getName] -> kind flavour]} {
        continue
    }
    if {[dict exists $scan_master_map $kind]} {
        lappend swaps $inst "[dict get $scan_master_map $kind]_ASAP7_75t_$flavour"
    } elseif {[$master isSequential] && ![string match ICG* $kind]} {
        error "[$inst getName] ([$master getName]) has no scan flop in the map"
    }
}

set scan_flops {}
foreach {inst scan_name} $swaps {
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[pin_of $inst $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $scan_name] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [pin_of $scan_flop $pin] connect $net
        }
    }
    lappend scan_flops $scan_flop
}
puts "scan flops: [llength $scan_flops]"

set enable_net [port_net scan_en]
foreach inst $scan_flops {
    [pin_of $inst SE] connect $enable_net
}

# ============================================================================
# Placement for stitching
# ============================================================================

global_placement -density $place_density

# ============================================================================
# Chains
# ============================================================================

# Each register belongs to exactly one of the two clocks
set domain {}
foreach clock {clk_core clk_cp} {
    foreach register [all_registers -clock $clock -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $register]
        if {[dict exists $domain $inst]} {
            error "[$inst getName] is clocked by both clocks"
        }
        dict set domain $inst $clock
    }
}
set core_flops {}
set cp_flops   {}
foreach inst $scan_flops {
    if {![dict exists $domain $inst]} {
        error "[$inst getName] has no clock"
    }
    if {[dict get $domain $inst] eq "clk_core"} {
        lappend core_flops $inst
    } else {
        lappend cp_flops $inst
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A chain runs east along the upper half of its band and back west along the
# lower half, so that both its ends lie at the west edge beside the scan pins
proc loop_order {flops} {
    set keyed [lmap inst $flops {list $inst {*}[centre $inst]}]
    set keyed [lsort -integer -index 2 $keyed]
    set half  [expr {[llength $keyed] / 2}]
    set lower [lsort -integer -decreasing -index 1 [lrange $keyed 0 [expr {$half - 1}]]]
    set upper [lsort -integer -index 1 [lrange $keyed $half end]]
    return [lmap entry [concat $upper $lower] {lindex $entry 0}]
}

# A synchronizer stage never ends a chain, so the last other flop moves there
proc end_off_synchronizer {chain} {
    if {![string match $::sync_pattern [[lindex $chain end] getName]]} {
        return $chain
    }
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        set inst [lindex $chain $index]
        if {![string match $::sync_pattern [$inst getName]]} {
            return [concat [lreplace $chain $index $index] [list $inst]]
        }
    }
    error "chain of synchronizers only"
}

# clk_core bands of equal length, from south to north
set core_chain_count [expr {$chain_count - 1}]
set by_height [lsort -integer -index 1 [lmap inst $core_flops {list $inst [lindex [centre $inst] 1]}]]
set chains {}
set start 0
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
    set end [expr {(($chain + 1) * [llength $by_height]) / $core_chain_count}]
    set band [lmap entry [lrange $by_height $start [expr {$end - 1}]] {lindex $entry 0}]
    dict set chains $chain [end_off_synchronizer [loop_order $band]]
    set start $end
}
dict set chains $cp_chain [end_off_synchronizer [loop_order $cp_flops]]

# ============================================================================
# Stitching
# ============================================================================

set report [open [file join $build_dir 2_3_scan_chains.rpt] w]
puts $report [format "%-6s %-9s %7s  %-40s %s" chain clock length head tail]
dict for {chain flops} $chains {
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $flops {
        [pin_of $inst SI] connect $previous
        set previous [[pin_of $inst QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_link_[$inst getId]"]
            [pin_of $inst QN] connect $previous
        }
    }

    # The RTL drives scan_out from a constant; its driver goes
    set output [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$output getNet]
    if {$old_net ne "NULL"} {
        $output disconnect
        foreach iterm [$old_net getITerms] {
            if {![$iterm isOutputSignal]} {
                error "scan_out\[$chain\] also feeds [[$iterm getInst] getName]"
            }
            set driver [$iterm getInst]
            $iterm disconnect
            set used 0
            foreach other [$driver getITerms] {
                if {[$other getNet] ne "NULL" && [$other getSigType] eq "SIGNAL" && [$other isOutputSignal]} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $driver
            }
        }
        odb::dbNet_destroy $old_net
    }
    $output connect $previous

    set clock [dict get $domain [lindex $flops 0]]
    puts $report [format "%-6d %-9s %7d  %-40s %s" $chain $clock [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report

# ============================================================================
# Checks and save
# ============================================================================

# Every chain stays in the clock of its scan port
dict for {chain flops} $chains {
    set expected [expr {$chain == $cp_chain ? "clk_cp" : "clk_core"}]
    foreach inst $flops {
        if {[dict get $domain $inst] ne $expected} {
            error "chain $chain holds [$inst getName] of [dict get $domain $inst]"
        }
    }
}

global_connect
require_supplies_connected
require_constrained

write_db [file join $build_dir 2_3_scan.odb]
