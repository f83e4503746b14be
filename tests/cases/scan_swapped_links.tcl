# ----------------------------------------------------------------------------
# scan_swapped_links.tcl  Netlist with two scan links of chain 2 swapped
# ----------------------------------------------------------------------------
#
# Bad input for scan_flush.sh, written from a good stitched database:
#   SOURCE=build/coronet_ce/3_place.odb TARGET=build/checks/cases/scan_swapped.v \
#   openroad -exit -no_init tests/cases/scan_swapped_links.tcl

read_db $::env(SOURCE)
set block [ord::get_db_block]
set chain 2
set first 10

# Scan inputs in chain order, through the buffers that repair put on the links
proc next_scan_input {net} {
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $iterm
            }
            if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return ""
}

set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
set inputs {}
while {[llength $inputs] < $first + 2} {
    set input [next_scan_input $net]
    if {$input eq ""} {
        error "chain $chain ends after [llength $inputs] flops"
    }
    lappend inputs $input
    set net [[[$input getInst] findITerm QN] getNet]
}

# The two flops now take each other's scan data
set one [lindex $inputs $first]
set two [lindex $inputs [expr {$first + 1}]]
set one_net [$one getNet]
set two_net [$two getNet]
$one disconnect
$two disconnect
$one connect $two_net
$two connect $one_net
puts "swapped the scan inputs of [[$one getInst] getName] and [[$two getInst] getName] in chain $chain"

file mkdir [file dirname $::env(TARGET)]
write_verilog $::env(TARGET)
