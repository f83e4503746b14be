.. ----------------------------------------------------------------------------
.. signoff_run13.rst  Closing rebuild and its recorded sign-off run
.. ----------------------------------------------------------------------------

=============================================
Closing rebuild and sign-off run (runs 12, 13)
=============================================

1 Runs
======

Both runs are ``make final THREADS=8`` in a clean clone with build/ linked to
a folder of its own. Run 12 started at commit f6a6d4b and was stopped at
global route (section 3). Run 13 is the closing build. Its flow files are
those of commit 2ba781e: the place split and the hand-off views were copied
into the clone from the working tree before they were committed, and ``make
handoff`` in the project folder at 2ba781e then found every stage's stamp
equal and ran only the views. Synthesis was reused from run 12, since none of
its inputs changed.

The whole command was then run with ``--record`` from the project folder at
commit 48543b1 (``signoff run signoff/coronet_ce.toml -j 12 --record``), with
build/ pointing at run 13's folder. A first whole run at 2ba781e was stopped
once the electrical check had failed only because its pending row was still
listed ("nothing fails under the pending row coronet_ce:electrical: remove the
row"). The row was removed (48543b1) and the run started again.

Stage times of run 13 at 8 threads: floorplan, grid and scan 3.5 minutes,
placement 14.2, clock tree 10.1, global route 15.2, pin access 5.9, detailed
route 58.4, ECO 2.1, fill and GDS 3.0, views 8.0; 113 minutes from
floorplan to GDS.

2 Fixes since run 11
====================

Electrical. The 33 pins over 320 ps at FF in run 11 lay on two nets. net2101
is a BUFx10 that placement's repair put after an OA21 on the descriptor FIFO's
write path, with 83 loads (41 NOR2 and AO21 pairs). net5816 is a BUFx24 that
global route's repair put on the ID allocator's s6_id[0], with 86 loads (41
NAND2 and OA211 pairs). Both clusters span about 25 um. Extraction gave each
tree about 235 resistors and 6.9 kOhm, mostly vias, and at FF the driver's
12.5 ps edge reached the far loads at 328.5 ps after 109.7 ps of wire delay.
The fast corner reads higher than the slow one because the fast Liberty's
input capacitance is larger (NOR2x1 B, 1.104 fF against 0.956 fF). Repair had
run with both corners loaded and 20% inside the limits, but on global-route
parasitics, which miss the via resistance, and the kit's Liberty sets no
fanout limit, so nothing split the nets. Repair at placement and at global
route now splits every net above 32 loads (``max_fanout`` in
flow/settings.tcl). Placement repair found 582 such nets and global route 23
more. Run 13's routed design has no pin over the slew or capacitance limits
at any corner, in either mode.

V0.M1.AUX.3. The marker in run 11 lay on pin B of an OR2x2 at (80.69, 35.51)
um, where the detailed router had run a vertical M1 wire (``NEW M1 ( 80685
35451 ) ( * 35559 )`` in the routed DEF) across the pin's horizontal M1 stub.
The merged M1 around the cell's V0 is then wider than the V0, which the rule
forbids. Global route used M2 to M7, but detailed routing was allowed M1 to
M7. Detailed routing now starts on M2 as well (flow/detail_route.tcl), and M1
carries only the cells' own shapes.

M4.W.5. The access pads were tried again in four shapes of three kinds on a
reduced route of run 11 (runs/macro_pads.rst). The router refused each, and
the pin itself is 24 nm wide where the deck reads it, so the rule stays open
with its cause.

IR drop. The specification's grid section says that the chip feeds the M7
straps at their north and south ends, but the sign-off configuration had fed
the drop along every strap. It now gives those 88 ends of each rail as
sources (scripts/power_sources.py). On run 11's design the drop rose from
0.54% to 2.07%.

3 Run 12: a larger hold margin
==============================

Run 12 raised the hold repair margin from 15 to 25 ps, since run 11 left
+1.4 ps at FF. At the clock tree the repair found 11,119 endpoints under the
margin, inserted 11,142 hold buffers, stopped with "Unable to repair all hold
checks within margin" (RSZ-0064) and left 344 endpoints up to 44.4 ps short
at FF. At global route it found 3,904 more and stalled at -33.0 ps on
u_desc.g_entry[4].data_q[186]/SI after 2,483 buffers. The run was stopped and
the margin set back to 15 ps (96a89ad). Run 13's repair inserted 8,611 hold
buffers at the clock tree and 774 at global route.

4 Flow figures
==============

Table 1 gives the flow's own timing at each stage of run 13 (the flow's
OpenSTA, SS setup, SS and FF hold).

.. table:: Table 1. Flow figures of run 13

   ================ ============ ============ ============ ============ ======================================
   Stage            Setup (ps)   TNS (ps)     Hold SS (ps) Hold FF (ps) Other
   ================ ============ ============ ============ ============ ======================================
   clock tree       -1.2         -1.2         +15.1        +8.9         port registers within 26.5 ps of mean
   global route     0.0          0            +15.1        +14.6        overflow 0 on every layer
   detailed route   +3.7         0            +16.0        +0.6         0 markers, 0 antenna, 0 open nets
   ECO              +7.2         0            +16.0        +0.6         16 Vt swaps, no wire changed
   ================ ============ ============ ============ ============ ======================================

The route holds 519,491 um of wire and 761,192 vias. Synthesis gave 60,860
cells, placement 60,647 without taps, and the final design has 71,690 cells
(SLVT 5.78%).

5 Sign-off
==========

The whole command ended as follows (39 minutes at -j 12, figures in
runs/signoff.csv).

.. code-block:: text

   SIGNOFF OPEN coronet_ce (not signed off): 27 passed; open: drc; not
   applicable: frozen, antenna, rebuilt, levels, faults, record

Table 2 compares the checks and main figures of run 13 with run 11.

.. table:: Table 2. Sign-off of run 13 against run 11

   ==================== ======================== ========================== ==========
   Item                 Run 11                   Run 13                     Verdict
   ==================== ======================== ========================== ==========
   checks passed        26                       27                         \-
   electrical           33 pins up to 332.3 ps   0 pins over, worst 295.4   pass
                        at FF (limit 320)        ps at SS
   drc                  30 M4.W.5, 1             30 M4.W.5 in 74 of 369     open
                        V0.M1.AUX.3              windows
   setup, func SS       +14.8 ps                 +7.2 ps                    pass
   setup, shift SS      +355.4 ps                +257.5 ps                  pass
   hold SS, TT, FF      +20.0, +17.0, +1.4 ps    +16.0, +9.4, +0.6 ps       pass
   port-register skew   35.3 ps                  37.5 ps (limit 55.6)       pass
   clock-pin slew TT    56.5 ps                  56.3 ps (limit 60)         pass
   static IR drop       0.54% (fed along the     2.11% VSS, 2.09% VDD (fed  pass
                        straps)                  at the strap ends)
   power                73.7 mW                  73.9 mW                    pass
   cells (size check)   60,852 synthesised       55,427 without buffers     pass
                                                 and ties (limit 91,500)
   die area             33,090.8 um2             33,091 um2 (goal 33,091)   pass
   ==================== ======================== ========================== ==========

The rtl check proved 292 of 292 outputs, 10,964 of 10,965 registers' next
states and 888 of 888 macro inputs equal to the RTL and saw no difference in
64 random runs. Mutants: 100%, control 95%, survivor 92 as before. 46,126
endpoints are timed.

The project's own checks on the final database all pass (``make
check-floorplan check-tracks-final check-vt-final fourstate
scan-flush-final``): M6 8.21% and M7 14.93% of their tracks, SLVT 5.78% of
71,690 cells, 16 chains flushed in 965 shift cycles, no control output unknown
after reset, floorplan and scan targets met. ``make reset-random`` passed 24
of 24 runs and tests/unit/run.sh 6 of 6 at commit a70a4ad.

6 Further DRC windows
=====================

The deck reads 74 of the die's 369 windows. The drc check was run again on
run 13's GDS with seeds 2 and 3 (``signoff run --only drc --seed N -j 2``,
each with its own folder), and on run 11's GDS with the same seeds. Table 3
lists the rule classes that each judged.

.. table:: Table 3. Judged DRC markers by seed

   ====== ============================== ==============================
   Seed   Run 11                         Run 13
   ====== ============================== ==============================
   1      M4.W.5 30, V0.M1.AUX.3 1       M4.W.5 30
   2      M4.W.5 264, V0.M1.AUX.3 1      M4.W.5 264
   3      M4.W.5 122                     M4.W.5 122
   ====== ============================== ==============================

Seed 2 reads the window of run 11's V0.M1.AUX.3 marker at (80.69, 35.51) um
and finds no marker there on run 13. No other judged class appears under any
seed. The markers of the 14 or 15 classes that stock blocks break too
(29,153 to 30,610 a run) are not judged.

7 What stays open
=================

DRC. M4.W.5 stays open under its pending row (runs/macro_pads.rst). Every
seed that reads a macro pin row marks it, so the whole die carries it at each
of the 888 macro signal pins.

Hold at FF is +0.6 ps on a scan path (u_desc.g_entry[2].data_q[50] to
u_ids.used_q[104]/SI), and setup +7.2 ps at SS, both above zero and thin. A
larger hold margin failed (section 3). Paths through the macros rest on their
typical-only timing views.

Not run: the whole deck on every window, the chip-level pin access of the
hand-off LEF, and a gate-level run of the random-start reset tests.

8 Worst paths
=============

The worst setup path (func, SS) runs from the pending table's event register
through the descriptor FIFO's write select, now split at 32 loads:

.. code-block:: text

   Startpoint: u_pending.event_q[1]$_SDFFE_PN0P_
   Endpoint: u_desc.desc_data[108]$_DFFE_PP_
        3   15.1884    0.0336    0.0737    1.1943 ^ place2132/Y (BUFx10_ASAP7_75t_L)
        6    7.3903    0.0172    0.0276    1.2644 ^ place2117/Y (BUFx10_ASAP7_75t_L)
       32   29.1567    0.1640    0.0752    1.3396 ^ fanout5634/Y (BUFx2_ASAP7_75t_SL)
        1    0.6205    0.0391    0.0583    1.3979 v _096359_/Y (NOR2x1_ASAP7_75t_R)
                                           1.4387   data arrival time
                                          -0.0178    1.4459   library setup time
                                           0.0072   slack (MET)

The worst hold path (FF, both modes) is a scan connection:

.. code-block:: text

   Startpoint: u_desc.g_entry[2].data_q[50]$_DFF_P_
   Endpoint: u_ids.used_q[104]$_SDFF_PN0_ (SI)
                       0.0168    0.0008    0.2773 ^ u_ids.used_q[104]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0061    0.2822   library hold time
                                          -0.2828   data arrival time
                                           0.0006   slack (MET)
