# ----------------------------------------------------------------------------
# eco1.tcl  Metal-only change on the routed base: connections
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set base_dir        $::env(BASE_DIR)
set changed_list    $::env(CHANGED_REGISTERS)
set changed_netlist $::env(CHANGED_NETLIST)

read_db [file join $base_dir 6_final.odb]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The incremental global route starts from the base's own guides, so only
# the nets whose pins change are routed again. The change keeps off M7, so
# that V6 and M7 stay the base's masks (run 31 rerouted net3798 through a
# VIA67 when M7 was open to it).
set change_layers M2-M6
set_routing_layers -signal $change_layers -clock $clock_layers
set_global_routing_layer_adjustment $change_layers $layer_adjustment
set_global_routing_layer_adjustment M6 $m6_adjustment
global_route -start_incremental

# ============================================================================
# Changed registers
# ============================================================================

# Register names without the escapes and the type suffix of synthesis
proc register_key {name} {
    regsub -all {\\} $name {} name
    regsub {\$_[A-Z0-9_]+$} $name {} name
    return $name
}

# Flops of the changed netlist by key, with their cell type and D net
set changed_flops [dict create]
set file [open $changed_netlist]
set text [read $file]
close $file
foreach {- name d_net} [regexp -all -inline {\n\s*(?:DFF|SDF)\S*\s+(\S+)\s*\([^;]*?\.D\(([^)]+?)\s*\)} $text] {
    dict set changed_flops [register_key $name] [list $name [string trim $d_net]]
}
unset text

# Every differing cone must be a register's D input: a changed clock gate,
# macro input or port, or an added or removed register, has no rule here
set file [open $changed_list]
set changed_keys {}
foreach line [split [read $file] \n] {
    if {[regexp {^(differs|only in base|only in changed)\s+(\S+)\s+(\S+)\s*(\S*)} $line - verdict role name pin]} {
        if {$verdict ne "differs" || $role ne "register" || $pin ne "D"} {
            error "eco1: no rule for '$line'"
        }
        lappend changed_keys [register_key $name]
    }
}
close $file
if {$changed_keys eq {}} {
    error "eco1: $changed_list names no register"
}

set base_flops [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
        dict set base_flops [register_key [$inst getName]] $inst
    }
}

# ============================================================================
# Queries
# ============================================================================

proc pin_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "eco1: [$inst getName] has no output"
}

# A spare gate is free while every input sits on its group's tie net and its
# output is open
proc spare_is_free {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            return 0
        }
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_low [$net getName]])} {
            return 0
        }
    }
    return 1
}

proc nearest_spare {kind point} {
    set best ""
    set best_distance 0
    foreach inst [$::block getInsts] {
        if {![regexp "^spare_(\[0-9\]+)_$kind\$" [$inst getName]] || ![spare_is_free $inst]} {
            continue
        }
        set here [pin_point [output_iterm $inst]]
        set d [distance $here $point]
        if {$best eq "" || $d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    if {$best eq ""} {
        error "eco1: no free spare of kind $kind"
    }
    return $best
}

# Nets of the synchronized core reset's buffer tree by polarity: 1 where
# the net is high in reset, 0 where it is low
set reset_root [$block findNet core_rst]
if {$reset_root eq "NULL"} {
    error "eco1: no net core_rst"
}
set reset_nets [dict create [$reset_root getName] 1]
set pending [list $reset_root 1]
while {$pending ne {}} {
    set pending [lassign $pending net polarity]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} $master kind]} {
            continue
        }
        set next [[output_iterm $inst] getNet]
        if {$next eq "NULL" || [dict exists $reset_nets [$next getName]]} {
            continue
        }
        set next_polarity [expr {$kind eq "INV" ? 1 - $polarity : $polarity}]
        dict set reset_nets [$next getName] $next_polarity
        lappend pending $next $next_polarity
    }
}

proc nearest_reset_net {polarity point} {
    set best ""
    set best_distance 0
    dict for {name net_polarity} $::reset_nets {
        if {$net_polarity != $polarity} {
            continue
        }
        foreach iterm [[$::block findNet $name] getITerms] {
            set d [distance [pin_point $iterm] $point]
            if {$best eq "" || $d < $best_distance} {
                set best $name
                set best_distance $d
            }
        }
    }
    if {$best eq ""} {
        error "eco1: no reset net of polarity $polarity"
    }
    return [list [$::block findNet $best] $best_distance]
}

# ============================================================================
# Edits
# ============================================================================

# Tie and spare nets are dont_touch, and each keeps that flag after the edit
set changed_nets [dict create]
proc mark_changed {net} {
    if {![dict exists $::changed_nets [$net getName]]} {
        dict set ::changed_nets [$net getName] [list $net [$net isDoNotTouch]]
    }
}

proc reconnect {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        mark_changed [$iterm getNet]
        [$iterm getNet] setDoNotTouch 0
        $iterm disconnect
    }
    mark_changed $net
    $net setDoNotTouch 0
    $iterm connect $net
}

set report [open [file join $build_dir 6_1_eco1_edits.rpt] w]
puts $report [format "%-28s %-10s %-34s %-38s %9s" register change cell "input net" "distance"]

foreach key $changed_keys {
    if {![dict exists $base_flops $key] || ![dict exists $changed_flops $key]} {
        error "eco1: register $key is not in both netlists"
    }
    set flop [dict get $base_flops $key]
    lassign [dict get $changed_flops $key] changed_name changed_d
    set d_pin [$flop findITerm D]
    set d_net [$d_pin getNet]
    set flop_point [pin_point $d_pin]

    # Revision bit: the D pin moves to the other tie cell of its pair
    if {[regexp {^(.*u_revision\.g_bit\\?\[(\d+)\\?\])\.(high|low)$} [regsub -all {\\} $changed_d {}] - prefix bit level]} {
        set kind [expr {$level eq "high" ? "u_hi" : "u_lo"}]
        set tie [$block findInst "u_config.u_revision.g_bit\\\[$bit\\\].$kind"]
        if {$tie eq "NULL"} {
            error "eco1: no tie cell $kind of revision bit $bit"
        }
        set tie_net [[output_iterm $tie] getNet]
        if {[$tie_net getName] eq [$d_net getName]} {
            error "eco1: revision bit $bit is already on [$tie getName]"
        }
        reconnect $d_pin $tie_net
        puts $report [format "%-28s %-10s %-34s %-38s %9.3f" $key "tie" [$tie getName] [$tie_net getName] \
            [expr {double([distance [pin_point [output_iterm $tie]] $flop_point]) / $dbu}]]
        continue
    }

    # Synchronous reset value: synthesis names the register by its reset
    # value, and the new value is forced by one spare gate ahead of D
    if {![regexp {\$_SDFFE?_P[NP]([01])} [$flop getName] - old_value]
            || ![regexp {\$_SDFFE?_P[NP]([01])} $changed_name - new_value]} {
        error "eco1: no rule for the change of register $key ([$flop getName] to $changed_name)"
    }
    if {$old_value == $new_value} {
        error "eco1: register $key keeps its reset value $old_value"
    }
    if {$new_value == 0} {
        set gate [nearest_spare and $flop_point]
        set reset_polarity 0
    } else {
        set gate [nearest_spare or $flop_point]
        set reset_polarity 1
    }
    set gate_point [pin_point [output_iterm $gate]]
    lassign [nearest_reset_net $reset_polarity [pin_point [$gate findITerm B]]] reset_net reset_distance

    set new_net [odb::dbNet_create $block "eco1_[regsub -all {[^A-Za-z0-9]+} $key _]d"]
    $gate setDoNotTouch 0
    reconnect [$gate findITerm A] $d_net
    reconnect [$gate findITerm B] $reset_net
    reconnect [output_iterm $gate] $new_net
    reconnect $d_pin $new_net
    $gate setDoNotTouch 1
    puts $report [format "%-28s %-10s %-34s %-38s %9.3f" $key "reset $old_value>$new_value" [$gate getName] \
        [$reset_net getName] [expr {double([distance $gate_point $flop_point]) / $dbu}]]
}

# ============================================================================
# Wires of the changed nets
# ============================================================================

# Each changed net loses its wire, and the incremental route gives it new
# guides. Every other net keeps its wire and its guides.
set net_list [open [file join $build_dir 6_1_eco1_nets.txt] w]
dict for {name entry} $changed_nets {
    lassign $entry net dont_touch
    $net setDoNotTouch $dont_touch
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $net_list $name
}
close $net_list
puts $report "changed nets: [dict size $changed_nets]"
close $report

global_route -end_incremental -verbose

# The database keeps the base's layer range, which the later checks read
set_routing_layers -signal $signal_layers -clock $clock_layers

write_guides [file join $build_dir 6_1_eco1.guide]
write_db  [file join $build_dir 6_1_eco1_edit.odb]
write_def [file join $build_dir 6_1_eco1_edit.def]
