# ----------------------------------------------------------------------------
# eco1_check.tcl  Router rule check around the rerouted nets
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

read_db [file join $build_dir 5_3_eco.odb]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The scratch route sees held nets as special shapes and checks no corner
# spacing against them (run 29: three markers that the scratch route had
# not reported), so the rule check runs again here with every net regular
set routed {}
set file [open [file join $build_dir 6_2_eco1_routed.txt]]
foreach line [split [read $file] \n] {
    if {[string trim $line] ne ""} {
        lappend routed [string trim $line]
    }
}
close $file

# Window over the routed nets' route guides, 1 um wider on every side
set margin [expr {1 * $dbu}]
set x1 ""
foreach name $routed {
    foreach guide [[$block findNet $name] getGuides] {
        set box [$guide getBox]
        if {$x1 eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        } else {
            set x1 [expr {min($x1, [$box xMin])}]
            set y1 [expr {min($y1, [$box yMin])}]
            set x2 [expr {max($x2, [$box xMax])}]
            set y2 [expr {max($y2, [$box yMax])}]
        }
    }
}
if {$x1 eq ""} {
    error "eco1 check: no routed net has a route guide"
}
set window [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
puts [format "eco1 check: window %.3f %.3f %.3f %.3f um" {*}[lmap value $window {expr {double($value) / $dbu}}]]

set report [file join $build_dir 6_3_eco1_check.rpt]
drt::check_drc -box $window -output_file $report

# Markers name their nets as "net:NAME"
set markers {}
set file [open $report]
foreach line [split [read $file] \n] {
    if {[string match "violation type*" $line]} {
        lappend markers [list [string trim [lindex [split $line :] 1]] {}]
    } elseif {[string match "*srcs:*" $line]} {
        set nets {}
        foreach source [lrange [split [string trim $line]] 1 end] {
            if {[string match "net:*" $source]} {
                lappend nets [string range $source 4 end]
            }
        }
        lset markers end 1 $nets
    }
}
close $file
puts "eco1 check: [llength $markers] markers in the window"

# A held net in a marker with a routed net is released for the next round
set released_file [file join $build_dir 6_2_eco1_released.txt]
set released {}
if {[file exists $released_file]} {
    set file [open $released_file]
    set released [lsearch -all -inline -not [split [read $file] \n] {}]
    close $file
}
# Markers between nets that the change did not route lie in wires that are
# the base's own, and are listed only
set added {}
set own 0
foreach marker $markers {
    lassign $marker kind nets
    if {[llength [lmap name $nets {expr {$name in $routed ? $name : [continue]}}]] == 0} {
        puts "eco1 check: base marker $kind: $nets"
        continue
    }
    incr own
    puts "eco1 check: marker $kind: $nets"
    foreach name $nets {
        if {$name in $routed || $name in $added} {
            continue
        }
        set net [$block findNet $name]
        if {[$net getSigType] eq "CLOCK" || [string match "clknet*" $name] || [string match "*clk*" $name]} {
            error "eco1 check: marker $kind against clock net $name"
        }
        lappend added $name
    }
}
puts "eco1 check: $own markers with a routed net"
if {$own == 0} {
    exit 0
}
set file [open $released_file w]
puts $file [join [lsort -unique [concat $released $added]] \n]
close $file
puts "eco1 check: releasing [llength $added] nets: $added"
exit 3
