# ----------------------------------------------------------------------------
# load.tcl  Library loading and checks shared by the stages
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
if {[info exists ::env(FLOW_SETTINGS_EXTRA)] && $::env(FLOW_SETTINGS_EXTRA) ne ""} {
    puts "settings override: $::env(FLOW_SETTINGS_EXTRA)"
    source $::env(FLOW_SETTINGS_EXTRA)
}

# ============================================================================
# Views
# ============================================================================

proc platform_lefs {} {
    set lefs [list [file join $::platform_dir lef $::tech_lef]]
    foreach flavour $::vt_flavours {
        lappend lefs [file join $::platform_dir lef asap7sc7p5t_28_${flavour}_1x_220121a.lef]
    }
    foreach macro $::sram_masters {
        lappend lefs [file join $::platform_dir lef $macro.lef]
    }
    return $lefs
}

# Standard cells come first, so that the SDC takes their ps and fF units
proc read_libraries {} {
    foreach flavour $::vt_flavours {
        set vt [dict get {L LVT R RVT SL SLVT} $flavour]
        foreach group {AO INVBUF OA SIMPLE} {
            set found [glob [file join $::platform_dir lib NLDM asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]]
            read_liberty [lindex $found 0]
        }
        read_liberty [file join $::platform_dir lib NLDM asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
    }
    foreach macro $::sram_masters {
        read_liberty [file join $::platform_dir lib NLDM $macro.lib]
    }
}

proc read_lefs {} {
    foreach lef [platform_lefs] {
        read_lef $lef
    }
}

proc read_stage_db {path} {
    read_db $path
    read_libraries
    read_constraints $::sdc_file
    source [file join $::platform_dir setRC.tcl]
}

# ============================================================================
# Constraint checks
# ============================================================================

# Any warning while the SDC is read (a name that matches nothing, above all)
# stops the stage
proc read_constraints {path} {
    set ::constraint_warnings {}
    rename ::sta::sta_warn ::sta::sta_warn_reported
    proc ::sta::sta_warn {id message} {
        lappend ::constraint_warnings "STA-$id $message"
        ::sta::sta_warn_reported $id $message
    }
    set failed [catch {read_sdc $path} result]
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_reported ::sta::sta_warn
    if {$failed} {
        error "reading $path failed: $result"
    }
    if {[llength $::constraint_warnings] > 0} {
        error "$path: [llength $::constraint_warnings] warnings, first: [lindex $::constraint_warnings 0]"
    }
}

# check_setup covers unclocked registers, missing port delays, loops and
# generated clocks. It passes an output port whose delay was removed, so the
# unconstrained paths are searched as well. Clock pins and dangling macro
# outputs end such paths too and are no fault. Instance pins are named
# INSTANCE/PIN, and a port has no slash (asking a port pin for is_clock
# crashes OpenSTA).
proc require_constrained {} {
    if {![check_setup -verbose]} {
        error "check_setup found unconstrained or unclocked logic"
    }
    set loose {}
    foreach end [find_timing_paths -unconstrained -path_delay max -path_group unconstrained \
                     -group_path_count 1000000 -endpoint_path_count 1] {
        set pin  [get_property $end endpoint]
        set name [get_full_name $pin]
        if {[string first / $name] >= 0
                && ([get_property $pin is_clock] || [get_property $pin direction] eq "output")} {
            continue
        }
        lappend loose $name
    }
    if {[llength $loose] > 0} {
        error "[llength $loose] unconstrained endpoints, first: [lrange $loose 0 4]"
    }
}

# Every supply pin of every instance sits on a net of its own kind
proc require_supplies_connected {} {
    set faults {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $faults] > 0} {
        error "[llength $faults] supply pins unconnected, first: [lrange $faults 0 4]"
    }
}
