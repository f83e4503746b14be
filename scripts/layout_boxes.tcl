# ----------------------------------------------------------------------------
# layout_boxes.tcl  Dump die, macro, cell and pin boxes of a database
# ----------------------------------------------------------------------------

read_db $::env(DATABASE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set output [open $::env(BOXES) w]

proc box_line {channel kind box units} {
    puts $channel [format "%s %.3f %.3f %.3f %.3f" $kind \
        [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
        [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
}

box_line $output die [$block getDieArea] $units
box_line $output core [$block getCoreArea] $units

# Instances by kind
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]] || [string match *u_revision.* [$inst getName]]} {
        set kind spare
    } elseif {[$master isBlock]} {
        set kind macro
    } elseif {[string match "TAPCELL*" [$master getName]]} {
        set kind tap
    } elseif {[string match "*SDF*" [$master getName]] || [string match "*DFF*" [$master getName]]} {
        set kind flop
    } else {
        set kind cell
    }
    box_line $output $kind [$inst getBBox] $units
}

# Signal pins
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            box_line $output pin $box $units
        }
    }
}
close $output
