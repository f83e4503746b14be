.. ----------------------------------------------------------------------------
.. release_1_5.rst  Release 1.5 of coronet_ce
.. ----------------------------------------------------------------------------

===========
Release 1.5
===========

1 Release
=========

Release 1.5 is a new full layout of coronet_ce, built from sources that carry
release 1.4's two values (revision 0x02, identifier 0x43450002, and
DEFAULT_RANGE's reset value 12), three function fixes and the SRAM check
margin. Every mask is new. The metal-only change of release 1.4
(runs 25 to 34, release_1_4.rst) is not used, and its patch, scripts and
configuration stay in the tree outside the build and CI. They run at commit
20fe37f on the rebuilt release 1.3 base.

.. table:: Table 1. Changes of release 1.5

   ============================= ==================================================== ==========================
   Change                        Where                                                Review case, test
   ============================= ==================================================== ==========================
   revision 0x02, DEFAULT_RANGE  ce_pkg.sv, ce_config.sv, reference model, four-state reset_values (CI)
   reset 12                      bench, protocol case
   ports closed one cycle ahead  ce_reset_sync.sv (domain reset register, port_rst),  C8, core_reset_entry,
   of the domain's reset         ce_request_input.sv, ce_desc_fifo.sv,                cp_reset_entry
                                 ce_cp_bridge.sv
   cpin word at the last edge    ce_cp_bridge.sv (write side one cycle later)         C9, cp_reset_entry
   before a control-plane reset
   one outcome for a lookup      ce_pending_table.sv (follower expiry ahead of the    C10, give_up_race
   given up                      wake)
   SRAM check margin             constraints/coronet_ce.sdc (-cell_check 1.10 early   C11, Table 4
                                 and late)
   ============================= ==================================================== ==========================

The function checks of the new sources pass: bench 16 of 16 items (12 runs),
lines 99.84%, branches 99.57%, mutants 30 of 30 and control 19 of 20
(survivor 105, runs table section 4). The tests and their runs before and after
the fixes are in tests_reset_and_race.txt.

2 Reset entry
=============

Closing the ports at the second edge after the reset pin's fall, one edge
earlier than before, with the domain in reset from the same edge as before,
would need the first synchronizer stage itself, which may still be
metastable, to clear the port registers. Sign-off's
crossings check takes a synchroniser whose stages other than the last feed
anything but the next flop as broken, and a metastable value could reach the
ports. The domain's reset therefore moved one cycle later instead, behind a
register after the synchronizer, and the port registers are cleared from the
synchronizer output. When the pin falls between edges n-1 and n, the domain is
in reset from edge n+2 on, the ports are low in the cycle that ends at edge
n+3, and a transfer at edge n+2 meets running logic (interface specification,
section 8). The minimum reset length of 40 ns still covers the longer chain.

3 Layout runs
=============

Run 35 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone,
started at commit 5cad8ad. Synthesis gave 61,544 cells. The clock tree stage
ended at +11.6 ps of setup and +4.1 ps of hold at FF, global route at +10.2
and +14.5 ps. The detailed route left one hold miss that no Vt swap could
mend, so the ECO stage stopped:

::

   all          SS     hold        -6.5         -6.5         1  scan_in[11] -> u_bridge.u_cpout_fifo.word_q[93]$_DFFE_PP_/SI
   all          FF     hold       -20.9        -32.1         4  scan_in[11] -> u_bridge.u_cpout_fifo.word_q[93]$_DFFE_PP_/SI

The path is the port buffer of scan_in[11] into the first flop of its chain,
whose clock arrives 36 ps after the register that the port's input delay
refers to. A hold stage was added after the route (flow/hold_eco.tcl). It
inserts delay buffers by repair on the extracted database, with every routed
cell held. Routing only the changed nets on the routed database stopped twice
on scan-enable pins of untouched nets (DRT-1231), so the stage destroys every
signal wire and routes the design again on the incremental global route's
guides. In run 35 it added 15 buffers and routed with 0 markers, and the
flow read +13.4 ps of setup and +4.8 ps of hold at FF.

Sign-off run 36 (``--record``) of that design failed two checks. Crossings
found the reset status synchronizers fed from registers that the netlist
names u_core_reset.rst and u_cp_reset.rst, not the names in the
configuration. Clocks found one clock pin at 64.7 ps at TT (limit 60) and one
scan-end register 55.8 ps from the mean at FF (limit 55.6). Every other check
passed, and so did every project check. A clock leaf stage (flow/clock_eco.tcl)
now gives SLVT to leaf drivers with a slow load or a late port register.
Sign-off run 37 of that design passed crossings and port skew but still read
62.3 ps on the same pin, and was stopped. The hold stage now also gives the
next size to a leaf driver whose loads exceed 68 ps at SS, before its route.
Run 38 redid the flow from the hold stage at commit 3503605, and run 39 is its
recorded sign-off run.

Run 38 redid the flow from the hold stage. The hold stage gave
clkbuf_leaf_121 (the leaf of u_desc.desc_data[2], 72.5 ps at SS before) a
BUFx16f, added 15 hold buffers (30 nets changed) and routed the design with 0
markers. The ECO stage swapped no cell, and the clock leaf stage gave SLVT to
three leaf drivers whose scan-end registers lay 54.1 to 55.8 ps after the
mean at FF. Table 2 gives the flow's figures.

.. table:: Table 2. Flow figures of runs 35 and 38

   ============================= ====================== ======================
   Figure                        Run 35 (route)         Run 38 (clock stage)
   ============================= ====================== ======================
   setup at SS                   +10.6 ps               +12.3 ps
   hold at SS / FF               -6.5 / -20.9 ps        +11.1 / +4.3 ps
   hold buffers after the route  none                   15
   clock leaf drivers changed    none                   1 larger, 3 SLVT
   router markers                0                      0
   Vt swaps of the ECO stage     not run                0
   ============================= ====================== ======================


4 SRAM check margin
===================

The macros' setup and hold checks now carry the 10% margin (Table 4, from
scripts/macro_check_report.tcl on run 38's final database). The kit's macro
Liberty gives 50 ps for both at every corner.

.. table:: Table 4. Worst checks at the tag SRAM's data inputs (run 38)

   ======== ============================ ========================== ===============
   Check    Path                         Library time               Slack
   ======== ============================ ========================== ===============
   hold FF  tag_write_clear_q[0] to      55.00 ps (50 in Liberty)   +14.82 ps
            wd_in[31]
   setup SS tag_write_clear_q[3] to      55.00 ps (50 in Liberty)   +150.25 ps
            wd_in[104]
   ======== ============================ ========================== ===============

The report is ``openroad -exit -no_init scripts/macro_check_report.tcl`` with
the stage environment of flow/flow.mk, on 6_final.odb and its SPEF. Before
the margin (release 1.3, run 23) the same inputs were the thinnest FF hold
endpoints of the block at +3.6 ps with 50 ps checks.

5 Sign-off
==========

Run 39 is the sign-off command's recorded whole run of run 38's design
(``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in the clean clone). It
ended SIGNOFF PASS with 28 checks passed, none pending, and 6 not applicable
(frozen, antenna, rebuilt, levels, faults and record). Every project check of
``make signoff`` passed: floorplan and scan targets, column crossings, macro
access (1,549 planar points), track share, SLVT 5.98% of 66,321 cells,
four-state, 16 chains flushed in 969 shift cycles, port arcs at SS, TT and FF,
and revision 0x02 from the tie drivers. Table 3 compares it with release 1.3.

.. table:: Table 3. Release 1.3 against release 1.5

   ========================= ============================ ============================
   Figure                    Release 1.3 (runs 22 to 24)  Release 1.5 (runs 38, 39)
   ========================= ============================ ============================
   verdict                   SIGNOFF PASS                 SIGNOFF PASS
   synthesized cells         60,965                       61,536
   placed cells              66,100                       66,321
   SLVT share                5.53%                        5.98%
   setup at SS               +23.5 ps                     +12.3 ps
   hold at SS / TT / FF      +14.3 / +15.5 / +3.6 ps      +11.1 / +10.2 / +3.4 ps
   worst FF hold endpoint    tag SRAM wd_in               scan_in[8] to
                                                          u_cache.tag_addr_q[7] SI
   port registers at FF      within 35.4 ps of the mean   within 50.8 ps of the mean
   clock-pin slew at TT      56.5 ps                      59.6 ps
   static IR drop            2.40% VDD, 2.36% VSS         2.39% VDD, 2.35% VSS
   wire length               463,903 um                   473,696 um
   power at TT               73.3 mW                      73.3 mW
   ========================= ============================ ============================

Run 36, the first sign-off run of run 35's design, is kept in Table 5.

.. table:: Table 5. Sign-off runs of release 1.5

   ===== ========== ============================================================
   Run   Verdict    Checks not passed
   ===== ========== ============================================================
   36    FAIL       crossings (names), clocks (64.7 ps at TT, 55.8 ps at FF)
   37    stopped    clocks (62.3 ps at TT), after 20 checks; crossings passed
   39    PASS       none of 28
   40    PASS       none of 29 (``--release`` at commit f1c9d1e, record 17 of 17)
   ===== ========== ============================================================

Run 40 is ``signoff run --release`` on run 38's build at commit f1c9d1e, which
adds run 39's figures to runs/signoff.csv. Release 1.5 is that commit.


6 Open
======

The clock-pin slew at TT (59.6 ps against 60) and the FF port-register
spread (50.8 ps against 55.6) pass by little, and the FF hold margin is
+3.4 ps, on a scan input's port path. drc ran under seed 1 only. The hold stage routes the
whole design again whenever it changes a cell, which costs about 30 minutes,
because the router on the routed database stopped on untouched pins. The
ports close at edge n+3 after a reset pin's fall between edges n-1 and n, as
before, for the reason given in section 2.
