# ----------------------------------------------------------------------------
# global_route.tcl  Global route, antennas and repair on routed parasitics
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
read_stage_db_corners [file join $build_dir 4_cts.odb]
set block [ord::get_db_block]

# ============================================================================
# Global route
# ============================================================================

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set_global_routing_layer_adjustment M6 $m6_adjustment

# Overflow stops the router with an error. The database is then kept for
# the congestion report, which marks the overflowing cells by layer.
proc route_or_stop {label args} {
    if {[catch {global_route {*}$args -congestion_report_file [file join $::build_dir 5_1_grt_congestion_$label.rpt]} message]} {
        write_db [file join $::build_dir 5_1_grt_failed.odb]
        error "global route ($label): $message"
    }
}

# The layer above each signal pin is kept clear next to the die edge, so
# that the chip's router reaches the pin from any track offset
source [file join [file dirname [info script]] pin_margin.tcl]

route_or_stop initial -verbose

# ============================================================================
# Repair on global-route parasitics
# ============================================================================

estimate_parasitics -global_routing
puts "--- global route, before repair"
report_stage_timing 5_1_grt_initial

# Extracted wires load the drivers more than the global-route estimate: run 8
# read 42 pins up to 30 ps over the 320 ps slew limit after extraction that
# the global-route stage had passed. The repair therefore aims 20% inside the
# slew and capacitance limits.
set electrical_margin 20

set_max_fanout $max_fanout [current_design]
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
global_route -start_incremental
detailed_placement -max_displacement $detail_max_displacement
route_or_stop design -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose

# Timing repair leaves some slew faults on wide nets (run 6: 45 pins up to
# 17 ps over the limit on a net of 107 loads), so the design is repaired again
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin

# That repair can cost a path more than its slack: in run 15 it split the S5
# weight net with a BUFx2 driving 32 loads, 95 ps on the path into the
# sequence split, which ended global route 93.7 ps short. Setup and hold are
# therefore repaired once more before the last route.
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose
global_route -start_incremental
detailed_placement -max_displacement $detail_max_displacement
route_or_stop timing -end_incremental

# ============================================================================
# Antennas
# ============================================================================

# The kit gives no antenna rules, so the check finds nothing unless that
# changes. The repair runs only when it finds something.
set antenna_nets [check_antennas -report_file [file join $build_dir 5_1_grt_antenna.rpt]]
puts "antenna violations: $antenna_nets"
if {$antenna_nets > 0} {
    repair_antennas -iterations 5
    check_placement -verbose
    check_antennas -report_file [file join $build_dir 5_1_grt_antenna.rpt]
}

# ============================================================================
# Checks and reports
# ============================================================================

check_placement -verbose
global_connect
require_supplies_connected
estimate_parasitics -global_routing
require_constrained

puts "--- global route, after repair"
report_clock_arrivals 5_1_grt
report_stage_timing 5_1_grt
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $build_dir 5_1_grt_electrical.rpt]
report_design_area

write_db [file join $build_dir 5_1_grt.odb]
