# ----------------------------------------------------------------------------
# endpoint_slacks.tcl  Worst slack of every endpoint at one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow load.tcl]

set database $::env(DATABASE)
set spef     $::env(SPEF)
set corner   $::env(CORNER)
set output   $::env(OUTPUT)

# One corner in the session, as sign-off reads it, so that no corner takes
# another corner's delays
set ::clock_tree_built 1
read_db $database
foreach file [library_files $corner] {
    read_liberty $file
}
read_constraints $sdc_file
read_spef $spef

set slacks [dict create]
foreach check {max min} {
    foreach end [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [get_full_name [get_property $end endpoint]]
        set slack [get_property $end slack]
        set key [list $check $pin]
        if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
            dict set slacks $key $slack
        }
    }
}
# Transition at every register and macro clock pin
foreach pin [all_registers -clock_pins] {
    dict set slacks [list slew [get_full_name $pin]] [expr {[get_property $pin slew_max] * 1.0}]
}

if {[dict size $slacks] == 0} {
    error "no timing endpoint found in $database"
}

set file [open $output w]
puts $file "# corner $corner, database $database, parasitics $spef"
dict for {key slack} $slacks {
    lassign $key check pin
    puts $file [format "%-5s %10.2f %s" [dict get {max setup min hold slew slew} $check] $slack $pin]
}
close $file
puts "endpoint slacks: [dict size $slacks] entries at $corner in $output"
