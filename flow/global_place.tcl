# ----------------------------------------------------------------------------
# global_place.tcl  Port buffers and timing-driven global placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

read_stage_db [file join $build_dir 2_3_scan.odb]

# ============================================================================
# Port buffers
# ============================================================================

# Port buffers go in first, so that the placer pulls them off the pins above
# the macro rows and into the channel
buffer_ports -inputs -outputs

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# ============================================================================
# Initial placement with unit anchors
# ============================================================================

# The placer is free to put units in either bay beside ways 2 and 3, and one
# netlist of release 1.3 came out with the ID allocator west of them and path
# selection east: 1,156 nets crossed the two columns (1,220 free M6 tracks)
# and global route overflowed. The initial placement therefore holds the
# named cells of the units east of ways 0 and 1 at spread points in their
# planned bays, and the spreading that follows starts from it with every cell
# free.
set unit_bays {
    C {u_select u_pending}
    D {u_ids u_split u_commit u_desc}
}

proc macro_box {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no macro $name"
    }
    return [$inst getBBox]
}

set core [[ord::get_db_block] getCoreArea]
set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
set bay_spans [dict create \
    C [list [[macro_box u_cache.u_data_sram1.u_macro] xMax] [[macro_box u_cache.u_data_sram2.u_macro] xMin]] \
    D [list [[macro_box u_cache.u_data_sram3.u_macro] xMax] [[macro_box u_commit.u_conn.u_conn_sram0.u_macro] xMin]]]

# Points from a fixed linear congruential sequence, so every run repeats
set anchored {}
set seed 12345
dict for {bay units} $unit_bays {
    lassign [dict get $bay_spans $bay] low high
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
            continue
        }
        foreach unit $units {
            if {[string match $unit.* [$inst getName]]} {
                set seed [expr {($seed * 1103515245 + 12345) % 2147483648}]
                set x [expr {$low + $seed % ($high - $low)}]
                set seed [expr {($seed * 1103515245 + 12345) % 2147483648}]
                set y [expr {[$core yMin] + $seed % [$core dy]}]
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                lappend anchored $inst
                incr count
                break
            }
        }
    }
    if {$count == 0} {
        error "no cells of $units to anchor in bay $bay"
    }
    puts [format "bay %s, %.3f to %.3f um: %d cells of %s anchored" $bay [expr {double($low) / $dbu}] \
        [expr {double($high) / $dbu}] $count [join $units ", "]]
}
global_placement -skip_nesterov_place -density $place_density
foreach inst $anchored {
    $inst setPlacementStatus PLACED
}

# ============================================================================
# Global placement
# ============================================================================

# Routability mode is left off: a global route of the placed design showed
# no overflow on any layer. One timing update, late in the spreading, gave
# better slack than two and saves about two minutes.
#
# CI sets UNTIMED_GLOBAL_PLACEMENT to leave out the timing-driven pass, which
# takes about nine of the stage's ten to twelve minutes, mostly in rebuffering.
# Nothing that CI judges on this database depends on that pass. The place
# stage never takes the switch.
if {[info exists ::env(UNTIMED_GLOBAL_PLACEMENT)] && $::env(UNTIMED_GLOBAL_PLACEMENT) eq "1"
        && ![info exists detailed_placement_follows]} {
    puts "global placement without the timing-driven pass (UNTIMED_GLOBAL_PLACEMENT)"
    global_placement -skip_initial_place -density $place_density
} else {
    global_placement -skip_initial_place -timing_driven -density $place_density \
        -timing_driven_net_reweight_overflow $timing_reweight_overflow
}

# Spare groups and the revision tie pairs go in on the spread placement, so
# that the spare flops join the chains below and legalization works round
# the rest
source [file join [file dirname [info script]] spares.tcl]

# The chains are stitched again on this placement, with the flops behind one
# clock gate kept together, since links between gated trees took most of the
# hold buffers
source [file join [file dirname [info script]] scan_stitch.tcl]

# ============================================================================
# Checks and save
# ============================================================================

# place.tcl goes on from here in the same session, and the stage's own checks
# and save are left out there. With them, or with this database read back,
# one flop came out of detailed placement with another mirroring.
if {[info exists detailed_placement_follows]} {
    return
}

global_connect
require_supplies_connected
require_constrained

write_db [file join $build_dir 3_1_gplace.odb]
