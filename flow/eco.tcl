# ----------------------------------------------------------------------------
# eco.tcl  Metal-free timing ECO on the routed database
# ----------------------------------------------------------------------------
#
# The routed database with its extracted parasitics. Cells are only swapped
# to another Vt flavour of the same cell, which has the same size, pins and
# metal, so every wire stays as routed and only the implant layers of the GDS
# change:
#   - the driver of every pin over its slew limit becomes SLVT
#   - the combinational cells of every path under the setup margin become
#     SLVT
# The stage then checks that nothing but such swaps changed, and writes
# 5_3_eco.odb.
#
# An ECO that adds buffers needs the router again. With the turned macros'
# stored access points that route stopped on two scan-enable pins without an
# access point (DRT-1231, run 11), so it is not used.

source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
read_stage_db_corners [file join $build_dir 5_2_route.odb]
set block [ord::get_db_block]
foreach corner $corners {
    read_spef -corner $corner [file join $build_dir 5_2_route.spef]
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
puts $report [format "%-22s %d" vt_swaps $swaps]
close $report
write_db [file join $build_dir 5_3_eco.odb]
