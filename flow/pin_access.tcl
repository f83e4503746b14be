# ----------------------------------------------------------------------------
# pin_access.tcl  Standard-cell access points with the macro pins set aside
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

read_db [file join $build_dir 5_1_grt.odb]
set block [ord::get_db_block]

# The router's pin access stops on the turned macros (runs/first_pass.rst), so
# their signal pins leave their nets while it runs and return after it.
# flow/macro_access.py then gives them their access points.
set taken_off {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        lappend taken_off $iterm $net
        $iterm disconnect
    }
}

pin_access

foreach {iterm net} $taken_off {
    $iterm connect $net
}
puts "macro signal pins set aside during pin access: [expr {[llength $taken_off] / 2}]"

write_db [file join $build_dir 5_1_grt_pins.odb]
