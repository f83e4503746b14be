# ----------------------------------------------------------------------------
# check_vt_share.tcl  SLVT share of standard cells
# ----------------------------------------------------------------------------
#
# Usage: DATABASE=build/coronet_ce/3_place.odb openroad -exit -no_init scripts/check_vt_share.tcl
# The limit counts every standard-cell instance but taps, fill and decap,
# which carry no logic. Both counts are printed.

set slvt_limit 0.25

if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} {
    puts "FAIL: no database (set DATABASE)"
    exit 1
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

# ============================================================================
# Counts by flavour
# ============================================================================

set flavour_names {L LVT R RVT SL SLVT}
set counts   {}
set physical {}
set unknown  {}
foreach name {LVT RVT SLVT} {
    dict set counts   $name 0
    dict set physical $name 0
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad]} {
        continue
    }
    set master_name [$master getName]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> suffix]} {
        lappend unknown "[$inst getName] ($master_name)"
        continue
    }
    set flavour [dict get $flavour_names $suffix]

    # Taps, fill and decap by LEF class, and by name in case a view lacks it
    set kind [$master getType]
    if {$kind in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $kind]
            || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
        dict incr physical $flavour
    } else {
        dict incr counts $flavour
    }
}

if {[llength $unknown] > 0} {
    puts "FAIL: [llength $unknown] standard cells of no known Vt flavour, first: [lrange $unknown 0 4]"
    exit 1
}

# ============================================================================
# Report
# ============================================================================

set logic_total [tcl::mathop::+ {*}[dict values $counts]]
set all_total   [expr {$logic_total + [tcl::mathop::+ {*}[dict values $physical]]}]
if {$logic_total == 0} {
    puts "FAIL: no standard cells in $::env(DATABASE)"
    exit 1
}

puts [format "%-6s %10s %8s %12s %8s" flavour logic share "all cells" share]
foreach flavour {LVT RVT SLVT} {
    set logic [dict get $counts $flavour]
    set all   [expr {$logic + [dict get $physical $flavour]}]
    puts [format "%-6s %10d %7.2f%% %12d %7.2f%%" $flavour $logic [expr {100.0 * $logic / $logic_total}] \
        $all [expr {100.0 * $all / $all_total}]]
}
puts [format "%-6s %10d %8s %12d" total $logic_total "" $all_total]

# ============================================================================
# Verdict
# ============================================================================

set share [expr {double([dict get $counts SLVT]) / $logic_total}]
if {$share > $slvt_limit} {
    puts [format "FAIL: SLVT is %.2f%% of %d cells (limit %.0f%%)" [expr {100 * $share}] $logic_total [expr {100 * $slvt_limit}]]
    exit 1
}
puts [format "PASS: SLVT is %.2f%% of %d cells (limit %.0f%%)" [expr {100 * $share}] $logic_total [expr {100 * $slvt_limit}]]
