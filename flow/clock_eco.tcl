# ----------------------------------------------------------------------------
# clock_eco.tcl  Vt swaps of clock leaf drivers on the routed database
# ----------------------------------------------------------------------------
#
# Sign-off judges clock-pin slew at TT and the spread of the port registers'
# clock arrival at FF, which the stages before do not repair. Leaf buffers
# whose loads see too slow an edge, or whose port registers arrive too late,
# become SLVT, and those whose port registers arrive too early become RVT.
# A swap keeps the cell's size, pins and metal, so every wire stays as routed.
# Swaps that cost setup or hold below a small guard are undone.

source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
read_stage_db_corners [file join $build_dir 5_3_eco.odb]
set block [ord::get_db_block]
foreach corner $corners {
    read_spef -corner $corner [file join $build_dir 5_2_hold.spef]
}
read_constraints $sdc_file

# Limits of the swaps, in ps. Run 35's sign-off read 64.7 ps at TT where the
# flow reads 76.0 ps at SS on the same pin, so a slew of 68 ps at SS stands
# for about 58 ps at TT, under sign-off's 60. Port registers stay within 50
# ps of the mean arrival of their clock's registers at FF, under sign-off's
# 5% of the clk_core period (55.6 ps).
set clock_slew_target   68
set port_offset_target  50

# A swap may not take setup below 5 ps or hold below 3 ps where it was above,
# since sign-off's own extraction reads a few ps apart from the flow's
set setup_guard 5
set hold_guard  3

proc leaf_driver {pin} {
    set net [get_nets -of_objects $pin]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
        return ""
    }
    return [get_cells -of_objects $drivers]
}

proc swap_flavour {cell flavour} {
    set inst [sta::sta_to_db_inst $cell]
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $name all stem current] || $current eq $flavour} {
        return ""
    }
    set master [[ord::get_db] findMaster ${stem}$flavour]
    if {$master eq "NULL"} {
        return ""
    }
    $inst swapMaster $master
    return $name
}

proc worst_slack {delay corner} {
    set path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 \
        -endpoint_path_count 1 -sort_by_slack]
    return [get_property [lindex $path 0] slack]
}

puts "--- before the clock swaps, extracted"
report_stage_timing 5_4_clock_before

# ============================================================================
# Clock-pin slew
# ============================================================================

set wanted {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set slew [expr {[get_property $pin slew_max] * 1.0}]
    if {$slew > $clock_slew_target} {
        set driver [leaf_driver $pin]
        if {$driver ne ""} {
            dict set wanted [get_full_name $driver] [list $driver SL "slew [format %.1f $slew] ps at [get_full_name $pin]"]
        }
    }
}

# ============================================================================
# Port register arrivals at FF
# ============================================================================

set fast [lindex $corners end]
set port_names [port_registers {req_* desc_* health_* cpin_* cpout_* scan_in* scan_out*}]
foreach clock {clk_core clk_cp} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set inst [$pin instance]
        if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
            continue
        }
        set times [clock_pin_arrivals $pin $clock]
        if {[dict exists $times $fast]} {
            dict set arrivals [get_full_name $inst] [list $pin [dict get $times $fast]]
        }
    }
    set values {}
    dict for {name entry} $arrivals {
        lappend values [lindex $entry 1]
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    foreach name $port_names {
        if {![dict exists $arrivals $name]} {
            continue
        }
        lassign [dict get $arrivals $name] pin arrival
        set offset [expr {$arrival - $mean}]
        if {abs($offset) <= $port_offset_target} {
            continue
        }
        set driver [leaf_driver $pin]
        if {$driver eq ""} {
            continue
        }
        set flavour [expr {$offset > 0 ? "SL" : "R"}]
        dict set wanted [get_full_name $driver] [list $driver $flavour "$name [format %+.1f $offset] ps from the mean at $fast"]
    }
}

# ============================================================================
# Swaps
# ============================================================================

set slow        [lindex $corners 0]
set hold_before {}
foreach corner $corners {
    dict set hold_before $corner [worst_slack min $corner]
}

set swapped {}
dict for {name entry} $wanted {
    lassign $entry driver flavour reason
    set setup_before [worst_slack max $slow]
    set old [swap_flavour $driver $flavour]
    if {$old eq ""} {
        puts "clock swap: $name has no $flavour flavour to take ($reason)"
        continue
    }
    set worse 0
    set setup [worst_slack max $slow]
    if {$setup < $setup_guard && $setup < $setup_before} {
        set worse 1
    }
    foreach corner $corners {
        set hold [worst_slack min $corner]
        if {$hold < $hold_guard && $hold < [dict get $hold_before $corner]} {
            set worse 1
        }
    }
    if {$worse} {
        [sta::sta_to_db_inst $driver] swapMaster [[ord::get_db] findMaster $old]
        puts "clock swap: $name to $flavour undone, it costs setup or hold ($reason)"
        continue
    }
    lappend swapped $name
    puts "clock swap: $name from $old to $flavour ($reason)"
}

puts "--- after the clock swaps, extracted (wires unchanged)"
report_clock_arrivals 5_4_clock
report_stage_timing 5_4_clock
set report [open [file join $build_dir 5_4_clock.rpt] w]
puts $report [format "%-22s %d" leaf_drivers_wanted [dict size $wanted]]
puts $report [format "%-22s %d" leaf_drivers_swapped [llength $swapped]]
close $report
write_db [file join $build_dir 5_4_clock.odb]
