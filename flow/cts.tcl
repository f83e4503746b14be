# ----------------------------------------------------------------------------
# cts.tcl  Clock trunk, clock trees and post-tree repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

read_stage_db_corners [file join $build_dir 3_place.odb]
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# The platform's clock wire is 51 ohm/um, and the tree is built on M5 (19)
set_wire_rc -clock -layer $clock_wire_layer

# ============================================================================
# Clock nets
# ============================================================================

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "clock port $name has no net"
    }
    return [$bterm getNet]
}

proc is_clock_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

# A clock net feeds registers, macros and clock gates only. The nets behind
# the gates are returned as well, nearest first.
proc gated_nets {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[is_clock_gate $inst]} {
            set output [[$inst findITerm GCLK] getNet]
            if {$output ne "NULL"} {
                lappend found $output {*}[gated_nets $output]
            }
        } elseif {![$master isBlock] && ![$master isSequential]} {
            error "clock net [$net getName] feeds [$inst getName] ([$master getName])"
        }
    }
    return $found
}

# ============================================================================
# Macro clock pins
# ============================================================================

# The tree builder would put the SRAMs on a tree of their own, clocked well
# ahead of their registers, so their clock pins are taken off here and joined
# to the nearest leaf of the register tree once it is built.
set core_net [port_net clk_core]
set cp_net   [port_net clk_cp]
set macro_clock_pins {}
foreach net [concat $core_net [gated_nets $core_net] $cp_net [gated_nets $cp_net]] {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend macro_clock_pins [list $iterm [$net getName]]
        }
    }
}
foreach entry $macro_clock_pins {
    [lindex $entry 0] disconnect
}
puts "macro clock pins taken off the tree: [llength $macro_clock_pins]"

# ============================================================================
# clk_core trunk
# ============================================================================

# The trunk carries clk_core unloaded from the west pin to the middle of the
# core, where the last buffer drives every sink of the clock
set pin_box  [[$block findBTerm clk_core] getBBox]
set start_x  [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set trunk_y  [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set core     [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set length   [expr {double($centre_x - $start_x) / $dbu}]
set stages   [expr {max(1, int(ceil($length / $trunk_spacing)))}]

set sinks {}
foreach iterm [$core_net getITerms] {
    lappend sinks $iterm
}

set master [$db findMaster $trunk_buffer]
set width  [$master getWidth]
set height [$master getHeight]
foreach mterm [$master getMTerms] {
    switch [$mterm getIoType] {
        INPUT  { set input  [$mterm getName] }
        OUTPUT { set output [$mterm getName] }
    }
}

set driven $core_net
for {set stage 1} {$stage <= $stages} {incr stage} {
    set centre_feed $driven
    set x    [expr {$start_x + ($centre_x - $start_x) * $stage / $stages}]
    set inst [odb::dbInst_create $block $master clk_core_trunk_$stage]
    $inst setLocation [expr {$x - $width / 2}] [expr {$trunk_y - $height / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm $input] connect $driven
    set driven [odb::dbNet_create $block clk_core_trunk_net_$stage]
    $driven setSigType CLOCK
    [$inst findITerm $output] connect $driven
    puts [format "trunk buffer %d at x %.1f um" $stage [expr {double($x) / $dbu}]]
}
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $driven
}
set centre_net $driven

# ============================================================================
# Clock gate root
# ============================================================================

# A gate at a leaf of the register tree makes every register behind it trail
# the others by the gate and its own tree. The gates hang on feeds of their
# own from the centre instead, and each gate is delayed once the trees exist,
# so that its registers meet the mean of the ungated ones.
set gate_root [odb::dbInst_create $block $master clk_core_gate_root]
$gate_root setLocation [expr {$centre_x - $width / 2}] [expr {$trunk_y + $height / 2}]
$gate_root setPlacementStatus PLACED
[$gate_root findITerm $input] connect $centre_feed
set gates_net [odb::dbNet_create $block clk_core_gates]
$gates_net setSigType CLOCK
[$gate_root findITerm $output] connect $gates_net
set gates {}
foreach iterm [$centre_net getITerms] {
    if {![$iterm isOutputSignal] && [is_clock_gate [$iterm getInst]]} {
        $iterm disconnect
        $iterm connect $gates_net
        lappend gates [$iterm getInst]
    }
}
puts "clock gates on their own feeds: [llength $gates]"

# ============================================================================
# Trees
# ============================================================================

# Every gated net is named, since the builder leaves a net that is not named
# without a tree. The gate feeds are left out, so the builder builds nothing
# above the gates. Dummy loads are left out because the builder picks a
# CKINVDC cell that has no LEF in the kit (CTS-0118).
set tree_nets [list $centre_net]
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    lappend tree_nets $gated {*}[gated_nets $gated]
}
lappend tree_nets $cp_net {*}[gated_nets $cp_net]
puts "clock nets for the builder: [llength $tree_nets]"

# The builder splits the names at blanks, so they are passed without Tcl braces
clock_tree_synthesis -clk_nets [join [lmap net $tree_nets {$net getName}] " "] \
    -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -sink_clustering_size $sink_cluster_size \
    -sink_clustering_max_diameter $sink_cluster_diameter \
    -repair_clock_nets -dont_use_dummy_load

# ============================================================================
# Clock gate feeds
# ============================================================================

# Gates whose box spans no more than this (width plus height, um) share a feed
set gate_group_size 30.0

# The builder's tree over these few, scattered gates stopped two levels down
# in the middle of the core, and the far-sink copies then hung the gates on
# wires of up to 140 um. In run 18 that put the descriptor FIFO's registers
# 40 ps after the ungated mean at FF, which the delay rounds cannot take back.
# Each group of nearby gates gets a feed buffer at the centre of its box
# instead, reached from the gate root through repeaters no farther apart than
# the trunk's buffers. The builder moves every gate to the middle of its
# registers, so the groups are formed after it.

# Groups of nearby gates, filled west to east
set group_limit [expr {round($gate_group_size * $dbu)}]
set gate_groups {}
foreach gate [lsort -command {apply {{a b} {
        expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $gates] {
    lassign [[$gate findITerm CLK] getAvgXY] found x y
    set placed 0
    for {set i 0} {$i < [llength $gate_groups]} {incr i} {
        lassign [lindex $gate_groups $i] x0 x1 y0 y1 members
        set nx0 [expr {min($x0, $x)}]
        set nx1 [expr {max($x1, $x)}]
        set ny0 [expr {min($y0, $y)}]
        set ny1 [expr {max($y1, $y)}]
        if {($nx1 - $nx0) + ($ny1 - $ny0) <= $group_limit} {
            lset gate_groups $i [list $nx0 $nx1 $ny0 $ny1 [concat $members $gate]]
            set placed 1
            break
        }
    }
    if {!$placed} {
        lappend gate_groups [list $x $x $y $y [list $gate]]
    }
}

# Feed chains from the gate root
lassign [[$gate_root findITerm $output] getAvgXY] found root_x root_y
set feed_heads {}
set group 0
foreach entry $gate_groups {
    lassign $entry x0 x1 y0 y1 members
    set feed_x   [expr {($x0 + $x1) / 2}]
    set feed_y   [expr {($y0 + $y1) / 2}]
    set distance [expr {double(abs($feed_x - $root_x) + abs($feed_y - $root_y)) / $dbu}]
    set hops     [expr {max(1, int(ceil($distance / $trunk_spacing)))}]
    set driven   $gates_net
    for {set hop 1} {$hop <= $hops} {incr hop} {
        set x [expr {$root_x + ($feed_x - $root_x) * $hop / $hops}]
        set y [expr {$root_y + ($feed_y - $root_y) * $hop / $hops}]
        set inst [odb::dbInst_create $block $master clk_core_gate_feed_${group}_$hop]
        $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
        $inst setPlacementStatus PLACED
        if {$hop == 1} {
            lappend feed_heads $inst $members
        }
        [$inst findITerm $input] connect $driven
        set driven [odb::dbNet_create $block clk_core_gate_feed_net_${group}_$hop]
        $driven setSigType CLOCK
        [$inst findITerm $output] connect $driven
    }
    foreach gate $members {
        set clock_pin [$gate findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $driven
    }
    puts [format "gate feed %d: %d gates at (%.1f, %.1f) um, %.1f um from the root in %d hops" $group \
        [llength $members] [expr {double($feed_x) / $dbu}] [expr {double($feed_y) / $dbu}] $distance $hops]
    incr group
}

# ============================================================================
# Macro clock pins on the register tree
# ============================================================================

# Leaf nets below a tree net, each with its driver's location
proc leaf_nets {net} {
    set leaves {}
    set feeds_register 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
            set feeds_register 1
        } elseif {![[$inst getMaster] isBlock] && ![is_clock_gate $inst]} {
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    lappend leaves {*}[leaf_nets [$other getNet]]
                }
            }
        }
    }
    if {$feeds_register} {
        lappend leaves $net
    }
    return $leaves
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getAvgXY]
        }
    }
    error "net [$net getName] has no driver"
}

foreach entry $macro_clock_pins {
    lassign $entry iterm net_name
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    foreach leaf [leaf_nets [$block findNet $net_name]] {
        lassign [driver_location $leaf] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $leaf $distance]
        }
    }
    if {$best eq ""} {
        error "no leaf of $net_name for [[$iterm getInst] getName]"
    }
    $iterm connect [lindex $best 0]
    puts [format "%s joins %s, %.1f um from its driver" [[$iterm getInst] getName] \
        [[lindex $best 0] getName] [expr {double([lindex $best 1]) / $dbu}]]
}

# ============================================================================
# Far sinks and leaf drivers
# ============================================================================

# The builder can give a leaf buffer sinks far away from it: in run 8 the
# leaves of the update engine's gated clock sat 95 um from their flops, and a
# leaf beside the connection macros spanned 60 um. Sign-off then read up to
# 122 ps of slew at 48 clock pins at the typical corner, against 60 ps. Every
# sink farther than the reach from its leaf driver moves to a copy of that
# driver placed among such sinks and fed from the driver's own input, so the
# sink keeps the depth of its tree; the copies take groups no wider or taller
# than twice the reach. Leaves of 20 flops within 40 um still read 53 to
# 57 ps with the builder's BUFx8 drivers, so every leaf driver becomes the
# strongest clock buffer. On run 8's tree this took the estimated worst
# clock-pin slew at the typical corner from 147 ps to 43 ps.
set clock_leaf_reach  15.0
set leaf_buffer       $clock_root_buffer
set upsized           0

proc split_far_sinks {reach_um} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set reach [expr {round($reach_um * $dbu)}]
    set span  [expr {2 * $reach}]
    set copies 0
    set moved 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set sinks {}
        set leaf 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential] || [$master isBlock]} {
                lappend sinks $iterm
            } else {
                set leaf 0
            }
        }
        if {!$leaf || $driver eq "" || [llength $sinks] == 0 || [llength [$net getBTerms]] > 0} {
            continue
        }
        set driver_inst [$driver getInst]
        set master [$driver_inst getMaster]
        if {[$master getName] ni $::clock_buffers} {
            continue
        }
        if {[$master getName] ne $::leaf_buffer} {
            $driver_inst swapMaster [[ord::get_db] findMaster $::leaf_buffer]
            set master [$driver_inst getMaster]
            incr ::upsized
        }
        lassign [$driver getAvgXY] found dx dy
        set far {}
        foreach iterm $sinks {
            lassign [$iterm getAvgXY] found x y
            if {abs($x - $dx) + abs($y - $dy) > $reach} {
                lappend far [list $x $y $iterm]
            }
        }
        if {[llength $far] == 0} {
            continue
        }
        # Groups no wider or taller than twice the reach, filled west to east
        set groups {}
        foreach entry [lsort -integer -index 0 $far] {
            lassign $entry x y iterm
            set placed 0
            for {set i 0} {$i < [llength $groups]} {incr i} {
                lassign [lindex $groups $i] x0 x1 y0 y1 members
                set nx0 [expr {min($x0, $x)}]
                set nx1 [expr {max($x1, $x)}]
                set ny0 [expr {min($y0, $y)}]
                set ny1 [expr {max($y1, $y)}]
                if {$nx1 - $nx0 <= $span && $ny1 - $ny0 <= $span} {
                    lappend members $entry
                    lset groups $i [list $nx0 $nx1 $ny0 $ny1 $members]
                    set placed 1
                    break
                }
            }
            if {!$placed} {
                lappend groups [list $x $x $y $y [list $entry]]
            }
        }
        set input_net ""
        foreach iterm [$driver_inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                set input_name [[$iterm getMTerm] getName]
                set input_net  [$iterm getNet]
            }
        }
        set output_name [[$driver getMTerm] getName]
        set width  [$master getWidth]
        set height [$master getHeight]
        foreach group $groups {
            lassign $group x0 x1 y0 y1 members
            set sx 0
            set sy 0
            foreach entry $members {
                incr sx [lindex $entry 0]
                incr sy [lindex $entry 1]
            }
            set cx [expr {$sx / [llength $members]}]
            set cy [expr {$sy / [llength $members]}]
            set name "[$driver_inst getName]_far_$copies"
            set copy [odb::dbInst_create $block $master $name]
            $copy setLocation [expr {$cx - $width / 2}] [expr {$cy - $height / 2}]
            $copy setPlacementStatus PLACED
            [$copy findITerm $input_name] connect $input_net
            set copy_net [odb::dbNet_create $block "[$net getName]_far_$copies"]
            $copy_net setSigType CLOCK
            [$copy findITerm $output_name] connect $copy_net
            foreach entry $members {
                set iterm [lindex $entry 2]
                $iterm disconnect
                $iterm connect $copy_net
                incr moved
            }
            incr copies
        }
    }
    puts [format "far clock sinks: %d moved to %d driver copies (reach %.1f um)" $moved $copies $reach_um]
}

split_far_sinks $clock_leaf_reach
puts "leaf drivers made $leaf_buffer: $upsized"

detailed_placement -max_displacement $detail_max_displacement
check_placement -verbose

# ============================================================================
# Propagated clocks
# ============================================================================

# The port budgets count from the registers' mean arrival, so the SDC is read
# again once the tree exists
set ::clock_tree_built 1
read_constraints $sdc_file
estimate_parasitics -placement

# ============================================================================
# Gate delays
# ============================================================================

# Registers behind a clock net, through buffers and gates
proc registers_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
            lappend found [$inst getName]
        } elseif {![[$inst getMaster] isBlock]} {
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    lappend found {*}[registers_below [$other getNet]]
                }
            }
        }
    }
    return $found
}

proc mean_of {arrivals names} {
    set values {}
    foreach name $names {
        if {[dict exists $arrivals $name]} {
            lappend values [dict get $arrivals $name]
        }
    }
    return [expr {[tcl::mathop::+ {*}$values] / max(1, [llength $values])}]
}

# Slow-corner arrival of every clk_core register, by instance
proc core_arrivals {} {
    sta::worst_slack_cmd max
    set slow [lindex $::corners 0]
    set arrivals {}
    foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
        set inst  [sta::sta_to_db_inst [$pin instance]]
        set times [clock_pin_arrivals $pin clk_core]
        if {[dict exists $times $slow]} {
            dict set arrivals [$inst getName] [dict get $times $slow]
        }
    }
    return $arrivals
}

set behind {}
foreach gate $gates {
    dict set behind [$gate getName] [registers_below [[$gate findITerm GCLK] getNet]]
}
set ungated [registers_below $centre_net]

# A feed whose registers arrive late by more than half a buffer starts on the
# trunk net ahead of the gate root instead, which saves it one buffer
set arrivals [core_arrivals]
set target   [mean_of $arrivals $ungated]
foreach {head members} $feed_heads {
    set registers {}
    foreach gate $members {
        lappend registers {*}[dict get $behind [$gate getName]]
    }
    set late [expr {[mean_of $arrivals $registers] - $target}]
    if {$late > $gate_delay_step / 2} {
        set head_input [$head findITerm $input]
        $head_input disconnect
        $head_input connect $centre_feed
        puts [format "%s: registers %.1f ps late, fed from the trunk" [$head getName] $late]
    }
}
estimate_parasitics -placement

# Each round adds one buffer ahead of every gate whose registers still arrive
# early by more than half a buffer
set delay_master [$db findMaster $gate_delay_buffer]
for {set round 1} {$round <= $gate_delay_rounds} {incr round} {
    set arrivals [core_arrivals]
    set target   [mean_of $arrivals $ungated]
    set added    0
    foreach gate $gates {
        set early [expr {$target - [mean_of $arrivals [dict get $behind [$gate getName]]]}]
        if {$early > $gate_delay_step / 2} {
            set clock_pin [$gate findITerm CLK]
            set feed [$clock_pin getNet]
            set buffer [odb::dbInst_create $block $delay_master clk_core_gate_delay_${round}_[$gate getId]]
            lassign [$gate getLocation] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set net [odb::dbNet_create $block clk_core_gate_delay_net_${round}_[$gate getId]]
            $net setSigType CLOCK
            $clock_pin disconnect
            [$buffer findITerm A] connect $feed
            [$buffer findITerm Y] connect $net
            $clock_pin connect $net
            incr added
        }
    }
    puts [format "gate delay round %d: ungated mean %.1f ps, %d gates delayed" $round $target $added]
    if {$added == 0} {
        break
    }
    detailed_placement -max_displacement $detail_max_displacement
    estimate_parasitics -placement
}

# ============================================================================
# Scan chains by clock-tree leaf
# ============================================================================

# A scan link between two leaves sees their unshared clock paths derated
# both ways, which hold repair pays for in buffers, so the chains are
# stitched again on the finished trees with each leaf's flops together
source [file join [file dirname [info script]] scan_leaf_order.tcl]

puts "--- clock tree, before repair"
report_clock_arrivals 4_cts_tree
report_stage_timing 4_cts_tree

# ============================================================================
# Repair
# ============================================================================

repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose

detailed_placement -max_displacement $detail_max_displacement
optimize_mirroring
check_placement -verbose

# ============================================================================
# Checks and reports
# ============================================================================

global_connect
require_supplies_connected
estimate_parasitics -placement
require_constrained

puts "--- clock tree, after repair"
report_clock_arrivals 4_cts
report_stage_timing 4_cts
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $build_dir 4_cts_electrical.rpt]
report_design_area

write_db [file join $build_dir 4_cts.odb]
