.. ----------------------------------------------------------------------------
.. signoff_run11.rst  Routed design with the fixes of run 9, and its sign-off
.. ----------------------------------------------------------------------------

===================================================
Routed design and whole sign-off run (runs 10, 11)
===================================================

1 Runs
======

Run 10 is ``make route THREADS=8`` on a clean clone at commit 1c56ba7, taken
forward to 42cee00 before its clock-tree stage (the stages are stamped by
content, and no input of synthesis to placement changed between the two, so
the database is the one a clean build at 42cee00 makes). It carries the fixes
of run 9: 0.5 um between the macros of a row, register arrays mapped to flops
named by entry and bit, repair at global route 20% inside the slew and
capacitance limits, and far clock sinks moved to copies of their leaf driver.
Its fill, GDS and views (``make final handoff``) were judged by the whole
command from the project folder, without ``--record``.

Run 11 adds the ECO stage (flow/eco.tcl, commit b880471) to run 10's routed
database, then ``make final handoff`` and the whole command with
``--record`` (``signoff run signoff/coronet_ce.toml -j 12 --record``, from
the project folder at commit efeef82 with build/ pointing at the clone's
build folder; 31 minutes). Its figures are in runs/signoff.csv.

Stage times of run 10 at 8 threads, while other runs shared the machine:
synthesis 6.9 min, floorplan, grid and scan 5.1, placement 14.7, clock tree
9.2, global route 12.0, pin access 6.0, detailed route 71.0, fill and GDS
about 5, views 3. The ECO stage took 2.5 minutes.

2 Flow figures
==============

.. table:: Table 1. Flow figures of runs 10 and 11 (the flow's own OpenSTA, SS setup, SS and FF hold)

   ================ ============ ============ ============ ============ ==============
   Stage            Setup (ps)   TNS (ps)     Hold SS (ps) Hold FF (ps) Other
   ================ ============ ============ ============ ============ ==============
   clock tree       +10.3        0            +15.0        +9.0         port registers within 26.5 ps of their mean
   global route     +1.6         0            +16.7        +4.4         overflow 0 on every layer
   detailed route   -15.2        -63.4        +20.0        +1.4         0 markers, 0 antenna, 0 open nets
   ECO (run 11)     +14.8        0            +20.0        +1.4         30 Vt swaps, no wire changed
   ================ ============ ============ ============ ============ ==============

The far-sink step of the clock tree moved 1,218 sinks to 330 driver copies
and made 460 leaf drivers BUFx12. The route holds 508,486 um of wire and
749,707 vias. The placed design has 70,304 cells without taps (58% of the
core after the tree and repair).

Setup after routing missed at 11 endpoints of the descriptor FIFO and one of
the ID allocator, behind a BUFx10 with 83 loads whose long wire slows the last
NOR2 by 152 ps. A buffering ECO (repair_design and repair_timing with the
existing cells locked, a new pin access with the macro pins set aside, and
the stored macro access points) stopped in detailed routing with DRT-1231 on
two scan-enable pins (u_cache.u_plru.state_q[100][1] and u_commit.stale_tag[2])
that had access points in the database. The ECO stage was therefore made
metal-free: the drivers of pins over the slew limit and the combinational
cells of every path under 5 ps of slack become SLVT (4 and 26 cells). The
stage checks that only Vt flavours of the same cell changed, with no cell
added, moved or removed and the same nets. The SLVT share is 5.83% of the
cells afterwards.

3 Sign-off
==========

.. code-block:: text

   SIGNOFF OPEN coronet_ce (not signed off): 26 passed; open: drc,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Table 2. Checks of run 11 (run 10 where it differs)

   ============ ========== =============== ================================================================
   Check        Verdict    Items           Note
   ============ ========== =============== ================================================================
   lock         pass       2 of 2
   design       pass       14 of 14
   bench        pass       16 of 16        req_per_cycle 0.8651, hit_latency_cycles 7
   coverage     pass       3 of 3          lines 99.8%, branches 99.6%
   mutants      pass       2 of 2          100%, control 95% (survivor 92)
   gatesim      pass       24 of 24
   size         pass       2 of 2          60,852 cells in files.synth
   equiv        pass       6 of 6
   rtl          pass       7 of 7          1 of 34,071 points on random runs (u_desc.desc_data[253])
   structure    pass       7 of 7
   crossings    pass       6 of 6
   placement    pass       4 of 4
   macros       pass       15 of 15
   grid         pass       7 of 7
   routing      pass       7 of 7          0 router violations
   parasitics   pass       3 of 3
   corners      pass       11 of 11
   slack        pass       36 of 36        run 10: fail, setup -15.2 ps at 11 endpoints
   clocks       pass       16 of 16        clock-pin slew 56.5 ps at TT (limit 60)
   electrical   open       11 of 13        FF slew, 33 pins over 320 ps, worst 332.3 ps (pending)
   sdc          pass       21 of 21
   exceptions   pass       3 of 3
   constrained  pass       19 of 19
   power        pass       4 of 4          73.7 mW, 54.0 mW of it the macros' stated power
   ir           pass       2 of 2          0.536% (3.75 mV)
   drc          open       3 of 5          M4.W.5 30 markers, V0.M1.AUX.3 1 marker, 74 of 369 windows
   lvs          pass       7 of 7
   goals        pass       2 of 2
   ============ ========== =============== ================================================================

Slack by mode and corner, in ps. Setup: func SS +14.8, TT +190.5, FF +234.1;
shift SS +355.4. Hold: +20.0 (SS), +17.0 (TT), +1.4 (FF), the same in both
modes. Clock latency 386 ps at SS, skew 120 ps over all registers, port
registers within 35.3 ps of their mean. 46,126 endpoints are timed.

The project's own checks on the final database all pass (make
check-tracks-final, check-vt-final, scan-flush-final, fourstate,
check-floorplan): M6 8.21% and M7 14.93% of their tracks, SLVT 5.83% of
70,304 cells, 16 chains flushed in 965 shift cycles, no control output
unknown after reset.

4 What stays open
=================

Electrical. The 33 pins lie on two nets, net2101 (BUFx10 with 83 loads) and
net5816 (BUFx24 with 86 loads), whose slew is set by the extracted wire: both
drivers are SLVT after the ECO, and at FF the slew stays up to 332 ps. The
repair needs a buffer, hence new wiring, which the metal-free ECO does not
make. The fix is either the buffering ECO once its route passes, or a tighter
slew margin at global route on high-fanout nets.

DRC. M4.W.5 marks the access pads of the turned macros' pins, as in run 9
(section 3 of runs/signoff_run9.rst); every macro signal pin has such a pad.
V0.M1.AUX.3 marks one spot inside an OR2x2_ASAP7_75t_SL at (80.69, 35.51) um
where the router's M1 meets the cell's V0; it has not been analysed. The deck
ran on 74 of 369 windows, so neither count is the whole die's.

Hold at FF is +1.4 ps, on a path into a data macro's write data; the margin
is thin, and the macros' timing views are typical only.

5 Worst paths
=============

Worst clk_core setup path, func mode at SS (from the command's
timing/func/SS/setup.rpt; the clock tree lines of the launch and capture
clocks are cut):

.. code-block:: text

   Startpoint: u_select.s6_id[1]$_DFF_P_
   Endpoint: u_ids.close_committed_q$_SDFF_PN0_
   Path Group: clk_core   Path Type: max
   Fanout   Cap     Slew    Delay   Time    Description
                    0.0226  0.0004  0.3956 ^ u_select.s6_id[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     2    1.1746    0.0281  0.0646  0.4603 ^ u_select.s6_id[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     7   19.5099    0.0597  0.0397  0.5000 ^ place4510/Y (BUFx5_ASAP7_75t_L)
     2    3.4447    0.0556  0.0755  0.5755 v _067492_/Y (INVx1_ASAP7_75t_R)
    31   22.1988    0.0355  0.0444  0.6199 v place4212/Y (BUFx10_ASAP7_75t_L)
    68   48.3545    0.0423  0.0653  0.6851 v load_slew14408/Y (BUFx16f_ASAP7_75t_R)
    41   40.3796    0.0416  0.0986  0.7837 v place4210/Y (BUFx10_ASAP7_75t_L)
    43   37.4018    0.1273  0.0917  0.8754 v place4207/Y (BUFx3_ASAP7_75t_L)
     1    0.5364    0.0242  0.1404  1.0158 v _103653_/Y (OA211x2_ASAP7_75t_R)
     1    0.4499    0.0186  0.0467  1.0625 v _103656_/Y (OR3x1_ASAP7_75t_R)
     1    1.3467    0.0238  0.0595  1.1220 v _103657_/Y (OA211x2_ASAP7_75t_R)
     1    1.4576    0.0285  0.0555  1.1775 v _103658_/Y (OR3x1_ASAP7_75t_R)
     1    1.0439    0.0193  0.0330  1.2105 v _103683_/Y (AND3x1_ASAP7_75t_R)
     1    4.1637    0.0566  0.0704  1.2809 v _103684_/Y (OR3x1_ASAP7_75t_R)
     1    0.6218    0.0135  0.0405  1.3215 v _103685_/Y (AND3x1_ASAP7_75t_R)
     1    3.8390    0.0225  0.0287  1.3502 v _103686_/Y (OR2x2_ASAP7_75t_SL)
     1    6.3337    0.0512  0.0744  1.4247 v _104189_/Y (OA211x2_ASAP7_75t_R)
                    0.0518  0.0031  1.4278 v u_ids.close_committed_q$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
                                    1.4278   data arrival time
                    0.0007  1.4576 ^ u_ids.close_committed_q$_SDFF_PN0_/CLK (capture clock)
                           -0.0350  1.4226   clock uncertainty
                            0.0408  1.4633   clock reconvergence pessimism
                           -0.0208  1.4426   library setup time
                                    0.0148   slack (MET)

Worst hold path, func mode at FF (timing/func/FF/hold.rpt, clock tree lines
cut):

.. code-block:: text

   Startpoint: u_update.data_wdata[124]$_DFF_P_
   Endpoint: u_cache.u_data_sram0.u_macro
   Path Group: clk_core   Path Type: min
     8    8.9227    0.0106  0.0241  0.2335 ^ clkbuf_4_0__f_u_update.route_clk_far_36/Y (BUFx12_ASAP7_75t_L)
                    0.0116  0.0017  0.2352 ^ u_update.data_wdata[124]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     2    0.9872    0.0125  0.0278  0.2630 v u_update.data_wdata[124]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1    1.9762    0.0085  0.0158  0.2788 v hold7167/Y (BUFx2_ASAP7_75t_R)
     2    5.0093    0.0112  0.0063  0.2850 ^ _068427_/Y (INVx4_ASAP7_75t_R)
     1    7.7187    0.0290  0.0232  0.3082 ^ hold7168/Y (BUFx2_ASAP7_75t_R)
                    0.0246  0.0052  0.3134 ^ u_cache.u_data_sram0.u_macro/wd_in[124] (fakeram_256x128)
                                    0.3134   data arrival time
                    0.0121  0.2627 ^ u_cache.u_data_sram0.u_macro/clk
                            0.0080  0.2707   clock uncertainty
                           -0.0087  0.2620   clock reconvergence pessimism
                            0.0500  0.3120   library hold time
                                    0.0014   slack (MET)

6 Layout
========

runs/routed_layout.png is ``make layout-picture`` on run 11's GDS
(scripts/gds_picture.py): M4 green, M5 orange, M6 purple, M7 red (the supply
straps and a few signal wires). The data macros' row is along the north edge
and the tag, generation and connection macros along the south edge; the macros
themselves are empty cells in the GDS.
