# ----------------------------------------------------------------------------
# place.tcl  Timing-driven placement, port buffers and design repair
# ----------------------------------------------------------------------------

set detailed_placement_follows 1
source [file join [file dirname [info script]] global_place.tcl]
set block [ord::get_db_block]

# ============================================================================
# Repair
# ============================================================================

estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
repair_design
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

# ============================================================================
# Detailed placement
# ============================================================================

detailed_placement -max_displacement $detail_max_displacement
optimize_mirroring
check_placement -verbose

# ============================================================================
# Checks
# ============================================================================

global_connect
require_supplies_connected
foreach net {VDD VSS} {
    check_power_grid -net $net
}
estimate_parasitics -placement
require_constrained

# ============================================================================
# Reports
# ============================================================================

# Worst slack, total negative slack and the worst path of each path group
proc report_groups {path} {
    set report [open $path w]
    puts $report [format "%-12s %10s %12s %9s  %s" group wns_ps tns_ps failing worst_path]
    foreach group [lsort [sta::path_group_names]] {
        set ends [find_timing_paths -path_delay max -path_group [list $group] \
            -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
        if {[llength $ends] == 0} {
            continue
        }
        set worst [lindex $ends 0]
        set total 0.0
        set failing 0
        foreach end $ends {
            set slack [get_property $end slack]
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
        puts $report [format "%-12s %10.1f %12.1f %9d  %s -> %s" $group \
            [get_property $worst slack] $total $failing \
            [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    }
    close $report
}

report_groups [file join $build_dir 3_place_groups.rpt]

# Instances by kind and threshold voltage
set counts {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        dict incr counts macro
        continue
    }
    if {[string match TAPCELL* $master]} {
        dict incr counts tap
        continue
    }
    dict incr counts cell
    if {[regexp {^(SDF|DFF)} $master]} {
        dict incr counts flop
    }
    regexp {_ASAP7_75t_(\w+)$} $master -> flavour
    dict incr counts "vt_$flavour"
}
set report [open [file join $build_dir 3_place_cells.rpt] w]
dict for {kind count} $counts {
    puts $report [format "%-8s %7d" $kind $count]
}
puts $report [format "%-8s %7.1f%%" slvt_pct [expr {100.0 * [dict get $counts vt_SL] / [dict get $counts cell]}]]
close $report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} > [file join $build_dir 3_place_paths.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $build_dir 3_place_electrical.rpt]
report_design_area
report_design_area_metrics

write_db [file join $build_dir 3_place.odb]
