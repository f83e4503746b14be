.. ----------------------------------------------------------------------------
.. release_1_3.rst  Release 1.3 of coronet_ce
.. ----------------------------------------------------------------------------

===========
Release 1.3
===========

1 Release
=========

Release 1.3 is the function of release 1.2 on its floorplan and grid, with
spare cells and a metal-programmable revision byte, so that a later fix can
be made in metal and via layers alone (specification, sections 7 and 14).
The block carries 54 spare groups of 16 cells, 864 cells in all, and the
identifier's low byte (0x01) comes from kept tie cells, the one RTL change
since the freeze. Its design is run 22, the closing build made in a clean
clone, and run 23, the recorded whole sign-off run of that design, ended
SIGNOFF PASS with 28 checks passed and nothing pending
(runs/signoff_run22.rst). Run 24 is ``signoff run --release`` on the same
build at commit dcb2eea, which adds run 23's figures as runs/signoff.csv and
the feed points and base checksums of run 22. It ended SIGNOFF PASS with 29 checks passed, the record check among them (15 of 15 figures within 2% of run 23's), and release 1.3 is that commit.

2 Base checksums
================

Release 1.4 is to be built on release 1.3's base, rebuilt by make from this
commit at 8 threads, and must stop if that base differs. runs/base_checksum.txt
(scripts/base_checksum.py, ``make base-checksum``) holds the checksums of run
22's final database, and ``make base-checksum-check`` compares a database with
them. Table 1 gives them. On run 18's database the check fails for a copy with
one cell moved by one site, and only on the instance sum
(``make checks-bad``).

.. table:: Table 1. Base checksums of run 22 (SHA-256)

   ============ ================================================================ ==========================================
   Sum          Value                                                            Over
   ============ ================================================================ ==========================================
   instances    e5c9d2f80965a8137f9c2be8b588624e05d4277f8dd2e34ea7df614b2956ec25 526,497 instances, fill and taps included
   outline      9c0fc19b594062a51b2040775e7c0f028c27d7215d8c1ec3cd78bc118160266c 1,094 rows, 495 pins, 805 pin shapes
   wires        38a7d4319733f5acbe9837e68ea8462cd1b98b3ec21259e50e37d4e28c1221ea 66,294 nets, 657,890 shapes, 703,119 vias
   ============ ================================================================ ==========================================

The wire sum also covers the supply wiring (18,157 shapes and 58,522 vias).
No rebuild has been compared with it yet.

3 Views
=======

``make handoff`` writes the views from run 22's final database into
build/coronet_ce/handoff/, listed with their checksums in SHA256SUMS. Table 2
gives them as written by that run. Nothing generated is committed.

.. table:: Table 2. Hand-off views of release 1.3

   ======================== ============= ==========================================
   File                     Size (bytes)  View
   ======================== ============= ==========================================
   coronet_ce.gds           117,093,968   layout
   coronet_ce.lef           300,094       abstract (outline, pins with their own
                                          margin metal, supply straps,
                                          obstructions)
   coronet_ce_SS.lib        442,328       timing model at SS
   coronet_ce_TT.lib        441,949       timing model at TT
   coronet_ce_FF.lib        440,840       timing model at FF
   coronet_ce.v             8,169,191     routed netlist with 16 scan chains
   coronet_ce.spef          119,157,808   extracted parasitics
   coronet_ce_func.sdc      220,224       functional mode constraints
   coronet_ce_shift.sdc     206,046       shift mode constraints
   ======================== ============= ==========================================

4 Figures
=========

Table 3 gives the main figures of release 1.3 next to those of release 1.2.

.. table:: Table 3. Release 1.2 against release 1.3

   ========================= ============================ ============================
   Figure                    Release 1.2 (runs 18, 19)    Release 1.3 (runs 22 to 24)
   ========================= ============================ ============================
   verdict                   SIGNOFF PASS                 SIGNOFF PASS
   die                       382.644 x 86.400 um          382.860 x 86.400 um
   placed cells              65,385                       66,100
   spare cells               none                         864 in 54 groups
   SLVT share                6.32%                        5.53%
   setup at SS               +15.4 ps                     +23.5 ps
   hold at SS / TT / FF      +25.4 / +18.2 / +3.8 ps      +14.3 / +15.5 / +3.6 ps
   clk_core spread at FF     92.1 ps (clock tree)         56.4 ps (clock tree)
   hold buffers (tree)       3,095 (549 on SI)            3,002 (490 on SI)
   Vt swaps after the route  0                            0
   static IR drop            2.38% VDD, 2.34% VSS         2.40% VDD, 2.36% VSS
   M6 / M7 track share       7.85% / 18.52%               7.85% / 18.52%
   nets over the columns     37 / 581 / 865               37 / 562 / 788 (placement)
   wire length               474,185 um                   463,903 um
   power at TT               73.2 mW                      73.3 mW
   ========================= ============================ ============================

5 Open
======

Hold at FF keeps 3.6 ps of margin, short of the +10 ps aimed at, on the tag
SRAM's inputs (runs/signoff_run22.rst, section 2). The IR drop, port arc and
clock arrival tables of the integration notes are release 1.2's. No rebuild
has been compared with the base checksums. The test top reaches every pin of
this release's LEF on the chip's track grid, and stops on req_data[60] 8, 16
and 24 nm off it. The README lists these with the
rest of the weaknesses on record.
