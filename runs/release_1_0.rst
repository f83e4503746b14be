.. ----------------------------------------------------------------------------
.. release_1_0.rst  Release 1.0 of coronet_ce
.. ----------------------------------------------------------------------------

===================
Release 1.0
===================

1 Release
=========

Release 1.0 is the commit that adds this record. Its design is run 13, a
clean build whose flow files are those of commit 2ba781e, judged by the
recorded whole sign-off run at commit 48543b1 (runs/signoff_run13.rst). The
verdict is SIGNOFF OPEN, so the block is not signed off. It is released from
this best routed database with its one open check listed in signoff/pending.
``signoff run --release`` was not run, because it follows only a SIGNOFF PASS.

2 Views
=======

``make handoff`` writes the views from run 13's final database into
build/coronet_ce/handoff/, listed with their checksums in SHA256SUMS. Table 1
gives them as written by that run. Nothing generated is committed.

.. table:: Table 1. Hand-off views of release 1.0

   ======================== ============= ==========================================
   File                     Size (bytes)  View
   ======================== ============= ==========================================
   coronet_ce.gds           122,921,878   layout
   coronet_ce.lef           172,650       abstract (outline, pins, supply straps,
                                          obstructions)
   coronet_ce_SS.lib        443,950       timing model at SS
   coronet_ce_TT.lib        443,456       timing model at TT
   coronet_ce_FF.lib        442,716       timing model at FF
   coronet_ce.v             8,655,211     routed netlist with 16 scan chains
   coronet_ce.spef          128,422,700   extracted parasitics
   coronet_ce_func.sdc      208,380       functional mode constraints
   coronet_ce_shift.sdc     206,742       shift mode constraints
   ======================== ============= ==========================================

What each view leaves out is given in the integration notes, section 2.

3 Figures
=========

The figures of the release are those of run 13 and agree with the README's
targets table, which quotes the same run. Table 2 repeats the main ones.

.. table:: Table 2. Main figures of release 1.0 (run 13)

   ======================== ===================================================
   Figure                   Value
   ======================== ===================================================
   verdict                  SIGNOFF OPEN, 27 checks pass, drc open
   setup                    +7.2 ps func SS, +257.5 ps shift SS
   hold                     +16.0 ps SS, +9.4 ps TT, +0.6 ps FF
   port-register skew       37.5 ps (limit 55.6 ps)
   clock-pin slew           56.3 ps at TT (limit 60 ps)
   data slew                worst 295.4 ps at SS (limit 320 ps)
   static IR drop           2.11% (limit 3%)
   power                    73.9 mW at TT on the workload
   cells                    60,852 synthesised, 71,690 after the tree and
                            repair
   die                      400.518 x 82.620 um, 33,091 um2
   ======================== ===================================================

4 Open
======

* drc: M4.W.5 at the turned macros' 24 nm signal pins (signoff/pending,
  runs/macro_pads.rst), 30 markers in 74 of 369 windows.
* Hold at FF has 0.6 ps of margin and setup at SS 7.2 ps.
* Chip-level pin access through the LEF is not shown (integration notes,
  section 2.2).
