# ----------------------------------------------------------------------------
# eco.tcl  Metal-free timing ECO on the routed database
# ----------------------------------------------------------------------------
#
# The routed database with its hold buffers and extracted parasitics. Cells are only swapped
# to another Vt flavour of the same cell, which has the same size, pins and
# metal, so every wire stays as routed and only the implant layers of the GDS
# change:
#   - the driver of every pin over its slew limit becomes SLVT
#   - the combinational cells of every path under the setup margin become
#     SLVT
#   - cells on hold paths under eco_hold_target take a slower flavour, as
#     long as setup and the electrical limits still hold
# The stage then checks that nothing but such swaps changed, and writes
# 5_3_eco.odb.
#
# Buffers are added only by the hold stage before it, which routes their
# nets again.

source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
read_stage_db_corners [file join $build_dir 5_2_hold.odb]
set block [ord::get_db_block]
foreach corner $corners {
    read_spef -corner $corner [file join $build_dir 5_2_hold.spef]
}
read_constraints $sdc_file
puts "--- before the ECO, extracted"
report_stage_timing 5_3_eco_before

# Setup slack that the Vt swaps aim for, in ps
set eco_setup_margin 5

# ============================================================================
# State before
# ============================================================================

proc cell_states {block} {
    set states {}
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $states
}

set before      [cell_states $block]
set nets_before [llength [$block getNets]]

# Another flavour of a master, or "" if the kit has none
proc flavour_of {master_name flavour} {
    if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master_name all stem current]} {
        return ""
    }
    set master [[ord::get_db] findMaster ${stem}$flavour]
    if {$master eq "NULL"} {
        return ""
    }
    return $master
}

# ============================================================================
# Slew
# ============================================================================

# Pins over their slew limit at any corner, from the timer's own report
set report [file join $build_dir 5_3_eco_slew_before.rpt]
report_check_types -max_slew -violators > $report
set swapped_for_slew 0
set file [open $report]
foreach line [split [read $file] \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line all pin_name]} {
        continue
    }
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] == 0} {
        error "slew report names $pin_name, which is not a pin"
    }
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        set target [flavour_of [[$inst getMaster] getName] SL]
        if {$target ne "" && $target ne [$inst getMaster]} {
            $inst swapMaster $target
            incr swapped_for_slew
        }
    }
}
close $file
puts "ECO: $swapped_for_slew slew drivers made SLVT"

# ============================================================================
# Setup
# ============================================================================

# repair_timing's own Vt swap stops with signal 11 in this session (in the
# global router's callback on swapMaster, run 11), so the swaps are made
# here: each round takes every path that misses the margin and makes its
# combinational cells SLVT, until none misses or a round changes nothing.
set swapped_for_setup 0
for {set round 1} {$round <= 5} {incr round} {
    set paths [find_timing_paths -path_delay max -scenes [lindex $corners 0] \
        -slack_max $eco_setup_margin -group_path_count 1000 -endpoint_path_count 1]
    set changed 0
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
                continue
            }
            set target [flavour_of [[$inst getMaster] getName] SL]
            if {$target ne "" && $target ne [$inst getMaster]} {
                $inst swapMaster $target
                incr changed
            }
        }
    }
    puts "ECO round $round: [llength $paths] paths under $eco_setup_margin ps, $changed cells made SLVT"
    incr swapped_for_setup $changed
    if {[llength $paths] == 0 || $changed == 0} {
        break
    }
}

# ============================================================================
# Hold
# ============================================================================

# Next slower flavour of a cell's master, or "" for RVT and cells without one
proc slower_master {inst} {
    if {![regexp {_ASAP7_75t_(SL|L)$} [[$inst getMaster] getName] all flavour]} {
        return ""
    }
    return [flavour_of [[$inst getMaster] getName] [dict get {SL L L R} $flavour]]
}

# Worst slack of the paths through a pin at any corner, with INF for none
proc pin_slack {pin side} {
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack]} {
        return 1e30
    }
    return $slack
}

proc worst_slack {delay corner} {
    set path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 \
        -endpoint_path_count 1 -sort_by_slack]
    return [get_property [lindex $path 0] slack]
}

# Endpoint, slack and driving pins of the worst hold path of each endpoint
# under the target, at every corner. Each path is read out at once, since a
# later timing query can free it (OpenSTA aborted in Path::prevArc).
proc hold_paths {target} {
    set found {}
    foreach corner $::corners {
        foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $target \
                          -group_path_count 1000000 -endpoint_path_count 1] {
            set drivers {}
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[string first / [get_full_name $pin]] >= 0 && [get_property $pin direction] eq "output"} {
                    lappend drivers $pin
                }
            }
            lappend found [list [get_full_name [get_property $path endpoint]] [get_property $path slack] $drivers]
        }
    }
    return $found
}

proc hold_endpoints {paths} {
    set ends {}
    foreach path $paths {
        dict set ends [lindex $path 0] 1
    }
    return $ends
}

# The logic cell with the most setup slack that can still be slowed, or the
# launch flop once the path has none left. Ports have no slash in their name,
# so they are not among the drivers.
proc hold_candidate {drivers rejected} {
    set best ""
    set room -1e30
    set flop ""
    foreach pin $drivers {
        set cell [get_cells -of_objects $pin]
        set inst [sta::sta_to_db_inst $cell]
        if {[dict exists $rejected [get_full_name $cell]] || [slower_master $inst] eq ""} {
            continue
        }
        if {[[$inst getMaster] isSequential]} {
            set flop $cell
            continue
        }
        set slack [pin_slack $pin max]
        if {$slack > $room} {
            set best $cell
            set room $slack
        }
    }
    if {$best eq ""} {
        return $flop
    }
    return $best
}

# The cell's own pins and the drivers of the nets that it loads, which see
# its new input capacitance
proc check_pins {cell} {
    set pins {}
    foreach pin [get_pins -of_objects $cell] {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 0} {
            continue
        }
        lappend pins $pin
        if {[get_property $pin direction] eq "input"} {
            lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction==output"]
        }
    }
    return $pins
}

proc net_names {cell} {
    set names {}
    foreach pin [get_pins -of_objects $cell] {
        foreach net [get_nets -quiet -of_objects $pin] {
            dict set names [get_full_name $net] 1
        }
    }
    return $names
}

# Slew and capacitance violators at every corner, by check and pin
proc electrical_violators {report} {
    report_check_types -max_slew -max_capacitance -violators > $report
    set found {}
    set check ""
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[regexp {^max (slew|capacitance)} $line all kind]} {
            set check $kind
        }
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)\s+\(VIOLATED\)} $line all pin_name slack]} {
            dict set found [list $check $pin_name] $slack
        }
    }
    close $file
    return $found
}

# Hold slack in ps under which cells are slowed. The guard above zero covers
# the final stage's extraction after filler placement, which agreed with the
# routed extraction in run 15. A higher target gains little, because most hold
# paths are RVT already: on run 15's routed database, targets of 10 and 15 ps
# both ended at +9.7 ps at FF. The target sits here rather than in the
# settings, which every stage reads.
set hold_target  [expr {[info exists eco_hold_target] ? $eco_hold_target : 2}]
set hold_report  [file join $build_dir 5_3_eco_hold_electrical.rpt]
set hold_before  {}
foreach corner $corners {
    dict set hold_before $corner [worst_slack min $corner]
}
set setup_before [worst_slack max [lindex $corners 0]]
set under_before [hold_endpoints [hold_paths $hold_target]]
set electrical   [electrical_violators $hold_report]

# Each round slows one cell on the worst hold path of every endpoint under
# the target. A swap is undone when a path through the cell, or through a net
# that it loads, ends below the setup margin at any corner where it had been
# above (or loses slack where it was already below), or when it breaks a slew
# or capacitance limit. Hold at those pins may fall, since an RVT flop asks
# about 1 ps more hold time on its own inputs, but never below the path being
# repaired, so the worst hold slack cannot get worse. A cell is slowed at
# most twice and an undone cell is not tried again, so the rounds end.
set rejected         {}
set swapped_for_hold 0
set hold_undone      0
for {set round 1} {1} {incr round} {
    set paths [hold_paths $hold_target]
    if {[llength $paths] == 0} {
        puts "ECO hold round $round: no path under $hold_target ps"
        break
    }
    set chosen {}
    set floor  {}
    foreach path $paths {
        lassign $path endpoint slack drivers
        set cell [hold_candidate $drivers $rejected]
        if {$cell eq ""} {
            continue
        }
        set name [get_full_name $cell]
        dict set chosen $name $cell
        if {![dict exists $floor $name] || $slack < [dict get $floor $name]} {
            dict set floor $name $slack
        }
    }
    if {[dict size $chosen] == 0} {
        puts "ECO hold round $round: [llength $paths] paths under $hold_target ps, no cell left to slow"
        break
    }

    # Slacks before the round
    set checks {}
    dict for {name cell} $chosen {
        set entries {}
        foreach pin [check_pins $cell] {
            lappend entries [list $pin [pin_slack $pin max] [pin_slack $pin min]]
        }
        dict set checks $name $entries
    }

    set original {}
    dict for {name cell} $chosen {
        set inst [sta::sta_to_db_inst $cell]
        dict set original $name [$inst getMaster]
        $inst swapMaster [slower_master $inst]
    }

    # Setup and hold at the checked pins
    set undone {setup 0 hold 0 limits 0}
    dict for {name cell} $chosen {
        set broken ""
        foreach entry [dict get $checks $name] {
            lassign $entry pin setup hold
            if {[pin_slack $pin max] < min($setup, $eco_setup_margin)} {
                set broken setup
            } elseif {[pin_slack $pin min] < min($hold, [dict get $floor $name])} {
                set broken hold
            } else {
                continue
            }
            break
        }
        if {$broken ne ""} {
            [sta::sta_to_db_inst $cell] swapMaster [dict get $original $name]
            dict unset chosen $name
            dict set rejected $name 1
            dict incr undone $broken
        }
    }

    # Slew and capacitance, against the violators before the hold swaps
    while {[dict size $chosen] > 0} {
        set nets {}
        dict for {key slack} [electrical_violators $hold_report] {
            if {[dict exists $electrical $key] && $slack >= [dict get $electrical $key]} {
                continue
            }
            set pin [get_pins -quiet [lindex $key 1]]
            foreach net [get_nets -quiet -of_objects $pin] {
                dict set nets [get_full_name $net] 1
            }
        }
        set culprits {}
        dict for {name cell} $chosen {
            foreach net [dict keys [net_names $cell]] {
                if {[dict exists $nets $net]} {
                    lappend culprits $name
                    break
                }
            }
        }
        if {[llength $culprits] == 0} {
            break
        }
        foreach name $culprits {
            [sta::sta_to_db_inst [dict get $chosen $name]] swapMaster [dict get $original $name]
            dict unset chosen $name
            dict set rejected $name 1
            dict incr undone limits
        }
    }

    puts [format "ECO hold round %d: %d paths under %s ps, %d cells slowed, undone for setup %d, hold %d, limits %d" \
        $round [llength $paths] $hold_target [dict size $chosen] {*}[dict values $undone]]
    incr swapped_for_hold [dict size $chosen]
    incr hold_undone [tcl::mathop::+ {*}[dict values $undone]]
    if {[dict size $chosen] == 0} {
        break
    }
}

# Hold summary
set under_after [hold_endpoints [hold_paths $hold_target]]
set repaired 0
foreach name [dict keys $under_before] {
    if {![dict exists $under_after $name]} {
        incr repaired
    }
}
set lines [list [format "%-26s %10s %10s" "hold step (target $hold_target ps)" before after]]
lappend lines [format "%-26s %10d %10d" "endpoints under target" [dict size $under_before] [dict size $under_after]]
lappend lines [format "%-26s %10s %10d" "endpoints repaired" - $repaired]
lappend lines [format "%-26s %10s %10d" "swaps made" - $swapped_for_hold]
lappend lines [format "%-26s %10s %10d" "swaps undone" - $hold_undone]
foreach corner $corners {
    lappend lines [format "%-26s %10.1f %10.1f" "worst hold $corner (ps)" [dict get $hold_before $corner] [worst_slack min $corner]]
}
lappend lines [format "%-26s %10.1f %10.1f" "worst setup [lindex $corners 0] (ps)" $setup_before [worst_slack max [lindex $corners 0]]]
set report [open [file join $build_dir 5_3_eco_hold.rpt] w]
foreach line $lines {
    puts $line
    puts $report $line
}
close $report

# ============================================================================
# Nothing but Vt swaps
# ============================================================================

set swaps 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        error "the ECO added $name"
    }
    lassign [dict get $before $name] master_name location orient
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        error "the ECO moved $name"
    }
    set now [[$inst getMaster] getName]
    if {$now eq $master_name} {
        continue
    }
    regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master_name all stem_before
    if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $now all stem_now] || $stem_now ne $stem_before} {
        error "the ECO changed $name from $master_name to $now, which is not a Vt swap"
    }
    set old [[ord::get_db] findMaster $master_name]
    if {[$old getWidth] != [[$inst getMaster] getWidth] || [$old getHeight] != [[$inst getMaster] getHeight]} {
        error "$master_name and $now differ in size"
    }
    incr swaps
}
if {[dict size $before] != [llength [$block getInsts]]} {
    error "the ECO removed cells"
}
if {$nets_before != [llength [$block getNets]]} {
    error "the ECO changed the nets"
}
puts "ECO: $swaps cells swapped to another Vt flavour, no cell added, moved or removed"

# ============================================================================
# Reports and save
# ============================================================================

puts "--- after the ECO, extracted (wires unchanged)"
report_clock_arrivals 5_3_eco
report_stage_timing 5_3_eco
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $build_dir 5_3_eco_electrical.rpt]

set report [open [file join $build_dir 5_3_eco.rpt] w]
puts $report [format "%-22s %d" slew_swaps $swapped_for_slew]
puts $report [format "%-22s %d" setup_swaps $swapped_for_setup]
puts $report [format "%-22s %d" hold_swaps $swapped_for_hold]
puts $report [format "%-22s %d" hold_swaps_undone $hold_undone]
puts $report [format "%-22s %d" vt_swaps $swaps]
close $report

# Hold below zero at any corner stops the stage before the database is saved
foreach corner $corners {
    set failing [find_timing_paths -path_delay min -scenes $corner -slack_max 0 \
        -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    set below {}
    foreach path $failing {
        if {[get_property $path slack] < 0} {
            lappend below $path
        }
    }
    if {[llength $below] > 0} {
        set path [lindex $below 0]
        error [format "%d hold endpoints below zero at %s after the ECO, worst %.1f ps into %s" \
            [llength $below] $corner [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
}

write_db [file join $build_dir 5_3_eco.odb]
