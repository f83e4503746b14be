# ----------------------------------------------------------------------------
# check_macro_access.tcl  Router access points on every macro signal pin
# ----------------------------------------------------------------------------
#
# Usage (from the project root):
#   DATABASE=build/coronet_ce/3_place.odb openroad -exit -no_init -threads 6 scripts/check_macro_access.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]

set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        puts [format "%-40s %-5s %s" [$inst getName] [$inst getOrient] [[$inst getMaster] getName]]
        incr macros
    }
}

# The router's pin access analysis over the whole placed design, as the
# detailed router runs it. It reports its counts of macro access points and
# stops with DRT-0073 on each pin class left without one. Its log is read
# back, since the database keeps the points of one class per master only.
utl::teeStringBegin
set failed [catch {pin_access} message]
set log [utl::teeStringEnd]

set failures {}
if {$macros == 0} {
    lappend failures "no macro in $::env(DATABASE)"
}
set blocked [regexp -all -inline {No access point for (\S+) \((\S+)\)} $log]
foreach {line pin master} $blocked {
    lappend failures "$pin ($master) has no access point"
}
if {$failed && [llength $blocked] == 0} {
    lappend failures "pin_access stopped: $message"
}
if {!$failed} {
    if {![regexp {#macroNoAp\s*=\s*(\d+)} $log -> without]} {
        lappend failures "pin_access printed no count of macro pins without access"
    } elseif {$without > 0} {
        lappend failures "$without macro pins without access point"
    }
}

if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "FAIL: $failure"
    }
    exit 1
}
regexp {#macroValidViaAp\s*=\s*(\d+)} $log -> via_points
regexp {#macroValidPlanarAp\s*=\s*(\d+)} $log -> planar_points
puts "PASS: every signal pin of $macros macros has an access point ($via_points via, $planar_points planar)"
