# ----------------------------------------------------------------------------
# views.tcl  Hand-off views of the routed block
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

# One view a session: a Liberty corner (SS, TT, FF), the LEF (lef) or a
# mode's constraints (func, shift)
set view     $::env(VIEW)
set view_dir [file join $build_dir handoff]
file mkdir $view_dir

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

proc write_text {path text} {
    set file [open $path w]
    puts -nonewline $file $text
    close $file
}

read_db [file join $build_dir 6_final.odb]
set ::clock_tree_built 1

# ============================================================================
# Constraints of one mode
# ============================================================================

# The session loads the slow corner alone, so that the written derates name
# the kit's macro libraries and not the flow's copies of them for the fast
# corner. The reference register of each port budget is therefore the one
# nearest the mean arrival at SS.
if {$view in {func shift}} {
    set ::env(SIGNOFF_MODE) $view
    read_libraries
    read_spef [file join $build_dir 6_final.spef]
    read_constraints $sdc_file
    write_sdc -no_timestamp [file join $view_dir coronet_ce_$view.sdc]
}

# ============================================================================
# Liberty of one corner
# ============================================================================

# Each session loads a single corner. With several corners loaded, a timing
# view takes the slow corner's clock-to-output, which hides hold at the top.
if {$view in {SS TT FF}} {
    foreach file [library_files $view] {
        read_liberty $file
    }
    read_spef [file join $build_dir 6_final.spef]

    # The port driver is left out, since write_timing_model would count it
    # into every arc of the view. The constraints are the flow's, with scan_en
    # free, so each arc is the worse of the functional and the shift paths.
    rename set_driving_cell set_driving_cell_kept
    proc set_driving_cell {args} {}
    set failed [catch {read_constraints $sdc_file} message]
    rename set_driving_cell {}
    rename set_driving_cell_kept set_driving_cell
    if {$failed} {
        error $message
    }

    set liberty [file join $view_dir coronet_ce_$view.lib]
    write_timing_model -library_name coronet_ce_$view -cell_name coronet_ce $liberty

    # The model lists the supply ports as signal inputs, which the netlist
    # does not have, so they become supply pins at the library's voltage
    set text [read_text $liberty]
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage]} {
        error "$liberty has no nom_voltage"
    }
    set text [regsub {(nom_voltage\s*:[^\n]*\n)} $text "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n"]
    foreach {net kind} {VDD primary_power VSS primary_ground} {
        set pattern [format {pin\("%s"\) \{[^\}]*\}} $net]
        set group   [format "pg_pin(\"%s\") {\n      pg_type : %s;\n      voltage_name : %s;\n    }" $net $kind $net]
        if {![regsub $pattern $text $group text]} {
            error "$liberty has no pin $net"
        }
    }
    write_text $liberty $text
}

# ============================================================================
# Abstract LEF
# ============================================================================

# The writer's occupied-layer obstructions cover the whole outline, the pins
# included. The core is covered whole instead, and the margin between core and
# die edge, where the pins are, carries the block's own metal on each routing
# layer as the exact abstract gives it, bloated by one spacing. The chip's
# router then sees what really lies beside each pin.
if {$view eq "lef"} {
    set lef   [file join $view_dir coronet_ce.lef]
    set exact [file join $build_dir 7_views_exact.lef]
    write_abstract_lef -bloat_occupied_layers $lef
    write_abstract_lef -bloat_factor 1 $exact

    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set core  [$block getCoreArea]
    set outline [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($units)}}]
    set inner   [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / double($units)}}]
    lassign $outline die_x0 die_y0 die_x1 die_y1
    lassign $inner core_x0 core_y0 core_x1 core_y1
    set margins [list \
        [list $die_x0 $die_y0 $core_x0 $die_y1] \
        [list $core_x1 $die_y0 $die_x1 $die_y1] \
        [list $core_x0 $die_y0 $core_x1 $core_y0] \
        [list $core_x0 $core_y1 $core_x1 $die_y1]]

    set routing {}
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            lappend routing [$layer getName]
            dict set shapes [$layer getName] [format "      RECT  %g %g %g %g ;\n" $core_x0 $core_y0 $core_x1 $core_y1]
        }
    }

    # Obstructions of the exact abstract, cut to the margins
    set file [open $exact]
    set in_obstructions 0
    set layer ""
    while {[gets $file line] >= 0} {
        if {!$in_obstructions} {
            set in_obstructions [regexp {^  OBS$} $line]
            continue
        }
        if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
            continue
        }
        if {$layer ni $routing || ![regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
            continue
        }
        foreach margin $margins {
            lassign $margin margin_x0 margin_y0 margin_x1 margin_y1
            set cut_x0 [expr {max($x0, $margin_x0)}]
            set cut_y0 [expr {max($y0, $margin_y0)}]
            set cut_x1 [expr {min($x1, $margin_x1)}]
            set cut_y1 [expr {min($y1, $margin_y1)}]
            if {$cut_x0 < $cut_x1 && $cut_y0 < $cut_y1} {
                dict append shapes $layer [format "      RECT  %g %g %g %g ;\n" $cut_x0 $cut_y0 $cut_x1 $cut_y1]
            }
        }
    }
    close $file
    file delete $exact

    set obstructions "  OBS\n"
    foreach layer $routing {
        append obstructions "    LAYER $layer ;\n" [dict get $shapes $layer]
    }
    append obstructions "  END\n"

    set text [read_text $lef]
    if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstructions" text]} {
        error "$lef has no obstruction section"
    }
    write_text $lef $text
}
