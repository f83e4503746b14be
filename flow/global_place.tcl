# ----------------------------------------------------------------------------
# global_place.tcl  Port buffers and timing-driven global placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

read_stage_db [file join $build_dir 2_3_scan.odb]

# ============================================================================
# Global placement
# ============================================================================

# Port buffers go in first, so that the placer pulls them off the pins above
# the macro rows and into the channel
buffer_ports -inputs -outputs

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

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
    global_placement -density $place_density
} else {
    global_placement -timing_driven -density $place_density \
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
