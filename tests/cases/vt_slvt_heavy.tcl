# ----------------------------------------------------------------------------
# vt_slvt_heavy.tcl  Database with half of the RVT cells made SLVT
# ----------------------------------------------------------------------------
#
# Bad input for check_vt_share, written from a good database:
#   SOURCE=build/coronet_ce/3_place.odb TARGET=build/checks/cases/vt_slvt_heavy.odb \
#   openroad -exit -no_init tests/cases/vt_slvt_heavy.tcl

read_db $::env(SOURCE)
set db    [ord::get_db]
set block [ord::get_db_block]

# Every second RVT logic cell takes its SLVT twin of the same size and pins.
# The database refuses a new master for a dont_touch cell (the spares and
# revision ties), so those keep theirs.
set swapped 0
set index   0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(\w+)_ASAP7_75t_R$} $name -> base] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]
            || [$inst isDoNotTouch]} {
        continue
    }
    if {[incr index] % 2 != 0} {
        continue
    }
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL" || ![$inst swapMaster $twin]} {
        continue
    }
    incr swapped
}
puts "swapped $swapped cells to SLVT"

file mkdir [file dirname $::env(TARGET)]
write_db $::env(TARGET)
