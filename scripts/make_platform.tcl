#!/usr/bin/env tclsh
# ----------------------------------------------------------------------------
# make_platform.tcl  Seven-layer ASAP7 platform from the installed kit
# ----------------------------------------------------------------------------
#
# Usage: tclsh scripts/make_platform.tcl OUTPUT_DIR
# Every kit file is linked unchanged except those that name a removed layer,
# which are rewritten with those lines or blocks deleted and nothing added.

if {[llength $argv] != 1} {
    puts stderr "usage: make_platform.tcl OUTPUT_DIR"
    exit 2
}
set kit [file join $::env(FLOW_HOME) platforms asap7]
set output [file normalize [lindex $argv 0]]
set staging $output.partial

# V9 and Pad sit above M9 and are reachable only through it, so they go too
set removed {V7 M8 V8 M9 V9 Pad}
set removed_pattern "\\m([join $removed |])\\M"

# LibreLane set-up, not read by the flow
set skipped {openlane}

# ============================================================================
# Line and block filters
# ============================================================================

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc names_removed {line} {
    return [regexp $::removed_pattern $line]
}

# LEF: drop LAYER, VIA and VIARULE blocks that name a removed layer
proc filter_lef {text} {
    set kept {}
    set block {}
    set in_block 0
    foreach line [split $text \n] {
        if {!$in_block && [regexp {^(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind name]} {
            set in_block 1
            set block_name $name
            set block [list $line]
            continue
        }
        if {$in_block} {
            lappend block $line
            if {[regexp "^\\s*END\\s+[string map {. \\.} $block_name]\\s*$" $line]} {
                set in_block 0
                set hit [expr {$block_name in $::removed}]
                foreach inner $block {
                    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $inner -> layer] && $layer in $::removed} {
                        set hit 1
                    }
                }
                if {!$hit} {
                    lappend kept {*}$block
                }
            }
            continue
        }
        lappend kept $line
    }
    if {$in_block} {
        error "unterminated LEF block $block_name"
    }
    return [join $kept \n]
}

# Tcl set-up files: drop every line that names a removed layer
proc filter_lines {text} {
    set kept {}
    foreach line [split $text \n] {
        if {![names_removed $line]} {
            lappend kept $line
        }
    }
    return [join $kept \n]
}

# KLayout technology: layer map entries, connections and symbols
proc filter_lyt {text} {
    set kept {}
    foreach line [split $text \n] {
        if {[regexp {^(\s*<layer-map>layer_map\()(.*)(\)</layer-map>\s*)$} $line -> head entries tail]} {
            set entries_kept {}
            foreach entry [split $entries {;}] {
                if {![regexp "^'([join $::removed |])(\\.\\S+)? :" $entry]} {
                    lappend entries_kept $entry
                }
            }
            lappend kept "$head[join $entries_kept {;}]$tail"
            continue
        }
        if {[regexp {<(connection|symbols)>} $line] && [names_removed $line]} {
            continue
        }
        lappend kept $line
    }
    return [join $kept \n]
}

# KLayout layer properties: drop display entries of removed layers
proc filter_lyp {text} {
    set kept {}
    set block {}
    set in_block 0
    foreach line [split $text \n] {
        if {[regexp {^\s*<properties>\s*$} $line]} {
            set in_block 1
            set block [list $line]
            continue
        }
        if {$in_block} {
            lappend block $line
            if {[regexp {^\s*</properties>\s*$} $line]} {
                set in_block 0
                set name_line [lsearch -inline -regexp $block {<name>}]
                if {![names_removed $name_line]} {
                    lappend kept {*}$block
                }
            }
            continue
        }
        lappend kept $line
    }
    return [join $kept \n]
}

set filters {
    lef/asap7_tech_1x_201209.lef filter_lef
    openRoad/make_tracks.tcl     filter_lines
    setRC.tcl                    filter_lines
    KLayout/asap7.lyt            filter_lyt
    KLayout/asap7.lyp            filter_lyp
}

# ============================================================================
# Build
# ============================================================================

file delete -force $staging
file mkdir $staging

proc walk {directory} {
    set found {}
    foreach path [lsort [glob -nocomplain -directory $directory *]] {
        if {[file isdirectory $path]} {
            lappend found {*}[walk $path]
        } else {
            lappend found $path
        }
    }
    return $found
}

set written {}
foreach path [walk $kit] {
    set relative [string range $path [string length $kit/] end]
    if {[lindex [file split $relative] 0] in $skipped} {
        continue
    }
    set target [file join $staging $relative]
    file mkdir [file dirname $target]
    if {[dict exists $filters $relative]} {
        set original [read_text $path]
        set filtered [[dict get $filters $relative] $original]
        write_text $target $filtered
        lappend written $relative
    } else {
        file link -symbolic $target $path
    }
}

# ============================================================================
# Checks on the result
# ============================================================================

# Each rewritten file keeps the kit's lines in order and adds none. A shortened
# layer map counts as its kit line when its entries are a subset of it.
proc same_or_subset {line original} {
    if {$line eq $original} {
        return 1
    }
    set pattern {^(\s*<layer-map>layer_map\()(.*)(\)</layer-map>\s*)$}
    if {![regexp $pattern $line -> head entries] || ![regexp $pattern $original -> original_head original_entries]} {
        return 0
    }
    if {$head ne $original_head} {
        return 0
    }
    foreach entry [split $entries {;}] {
        if {$entry ni [split $original_entries {;}]} {
            return 0
        }
    }
    return 1
}

foreach relative $written {
    set original [split [read_text [file join $kit $relative]] \n]
    set filtered [split [read_text [file join $staging $relative]] \n]
    set position 0
    foreach line $filtered {
        while {$position < [llength $original] && ![same_or_subset $line [lindex $original $position]]} {
            incr position
        }
        if {$position >= [llength $original]} {
            error "$relative: line not in the kit: $line"
        }
        incr position
    }
}

# No file that the flow reads still names a removed layer. The DRC deck stays
# the kit's own because it judges GDS layers, and the extraction rules number
# their layers instead of naming them.
set unchecked {drc/asap7.lydrc rcx_patterns.rules}
foreach path [walk $staging] {
    set relative [string range $path [string length $staging/] end]
    if {$relative in $unchecked} {
        continue
    }
    if {![regexp {\.(lef|tcl|mk|lyt|lyp|cfg|sdc)$} $relative]} {
        continue
    }
    set number 0
    foreach line [split [read_text $path] \n] {
        incr number
        if {[regexp {^\s*#} $line]} {
            continue
        }
        if {[names_removed $line]} {
            error "$relative:$number still names a removed layer: $line"
        }
    }
}

set tech [read_text [file join $staging lef/asap7_tech_1x_201209.lef]]
set routing {}
foreach {all name} [regexp -all -inline {LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING} $tech] {
    lappend routing $name
}
if {$routing ne {M1 M2 M3 M4 M5 M6 M7}} {
    error "routing layers after filtering: $routing"
}

file delete -force $output
file rename $staging $output
puts "platform written to $output"
puts "rewritten: [join $written {, }]"
puts "routing layers: $routing"
