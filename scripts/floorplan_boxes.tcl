# ----------------------------------------------------------------------------
# floorplan_boxes.tcl  Outline, macros, rows, grid and pins of a database
# ----------------------------------------------------------------------------

read_db $::env(DATABASE)
set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set output [open $::env(BOXES) w]

proc box_line {channel fields box} {
    global units
    puts $channel [format "%s %.3f %.3f %.3f %.3f" [join $fields " "] \
        [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
        [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
}

box_line $output die [$block getDieArea]
box_line $output core [$block getCoreArea]

# Macros
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        box_line $output [list macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient]] [$inst getBBox]
    }
}

# Standard-cell rows
foreach row [$block getRows] {
    box_line $output row [$row getBBox]
}

# Supply straps of the upper layers
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer in {M5 M6 M7}} {
                box_line $output [list strap $layer] $box
            }
        }
    }
}

# Signal pins
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            box_line $output [list pin [$term getName]] $box
        }
    }
}
close $output
