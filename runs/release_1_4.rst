.. ----------------------------------------------------------------------------
.. release_1_4.rst  First metal-only change on the release 1.3 base
.. ----------------------------------------------------------------------------

===========================================
Release 1.4: the first metal-only change
===========================================

1 Change
========

Release 1.4 is the first change made in metal and via layers only on release
1.3's base (specification, section 15). It sets the revision to 0x02, so that
the identifier reads 0x43450002, and DEFAULT_RANGE's reset value to 12, so
that the sweep after a core reset writes every generation-table group's range
as 12 (4,096 sequence numbers) instead of 10 (1,024). Its sign-off
configuration is signoff/coronet_ce_eco1.toml, with the locked limits of
coronet_ce_eco1, equal to the base's, and it is built into
build/coronet_ce_eco1/.

The function change is eco/coronet_ce_eco1.patch, which ``make eco1-source``
applies to a copy of rtl/, tb/, model/, doc/ and tests/ in
build/coronet_ce_eco1/src/. The checkout's sources stay those of release 1.3.
The patch sets BLOCK_IDENTIFIER in ce_pkg.sv, from which ce_revision takes its
REVISION, and default_range_q's reset value in ce_config.sv, and brings the
reference model, the four-state bench, a protocol case, the interface table
and a bench of its own (tests/eco1/eco1_reset_values_tb.sv). That bench reads
ID and DEFAULT_RANGE after power-up and after a core reset that follows a
write of 5, checks every generation-table word that each sweep writes, and
opens a one-path connection after each sweep.

.. table:: Table 1. Function runs of the change

   ===================================================== ============================================================
   Run                                                   Result
   ===================================================== ============================================================
   ``make eco1-test`` (patched copy)                     TEST PASS
   ``make eco1-test-base`` (the same bench on rtl/)      TEST FAIL with the 10 expected lines, so the target passes
   signoff lock, design, bench, coverage, mutants (eco1) bench 16 of 16 items (12 runs), lines 99.84%, branches
                                                         99.57%, mutants 30 of 30, control 19 of 20 (survivor 92 as
                                                         in release 1.3); 0.8651 requests per cycle, hit latency 7
   ``make eco1-fourstate``                               passes, ID reads 43450002
   release 1.3's four-state script on the patched copy   fails ("ID register reads 43450002")
   ``make eco1-reset-random``                            24 of 24 runs pass
   release 1.3's reset-random script on the patched copy 24 of 24 runs fail on the identifier and the range
   ===================================================== ============================================================

On release 1.3's RTL the bench fails, once after power-up and once after the
core reset, with "ID reads 43450001 ..., expected 43450002", "DEFAULT_RANGE
reads 10 ..., expected 12", "sweep ... wrote range 10 to 256 groups, expected
12", the stored generation words, and "open ... has a range of 1024, expected
4096". CI runs the patched bench through the eco1 configuration, eco1-test
and eco1-test-base beside the base's jobs (``make ci-eco1``).

2 Changed cones
===============

The patched copy was synthesized by the project's own synthesis (7 min 46 s).
Its netlist maps most of the design differently from release 1.3's, so a
comparison by structure finds 7,711 cones that differ (7,682 registers, 27
clock gates, 2 SRAM inputs). scripts/changed_cones.py therefore compares each
cone by the cell functions of the kit's Liberty, simulated on 8,192 patterns.
It names four registers, all at their D inputs:

.. table:: Table 2. Registers whose fan-in cones changed

   ========================== ========================================= ==========================================
   Register                   Release 1.3                               Patched synthesis
   ========================== ========================================= ==========================================
   u_config.default_range[1]  reset value 1 (AO21 with core_rst)        reset value 0 (OA211 with core_rst low)
   u_config.default_range[2]  reset value 0 (OA211 with core_rst low)   reset value 1 (AO21 with core_rst)
   u_config.revision_q[0]     D from g_bit[0].u_hi                      D from g_bit[0].u_lo
   u_config.revision_q[1]     D from g_bit[1].u_lo                      D from g_bit[1].u_hi
   ========================== ========================================= ==========================================

A difference by function is certain, and equal function on random patterns is
not a proof. 1,581 matching pins take one value on fewer than 16 of the
patterns. The equivalence proof of the sign-off run settles the whole netlist.
Against itself the comparison gives no difference in either mode.

3 Trial on run 22's database (runs 25 and 26)
=============================================

The change's stages were first run on run 22's final database, in the working
tree at commit 604121e with the patched synthesis (run 25). flow/eco1.tcl
took 30 s. It moved the two revision loads to the other tie cell of each pair
(0.371 and 0.684 um away), put spare_30_and ahead of default_range[1] with the
low-in-reset net net8788 and spare_30_or ahead of default_range[2] with the
high-in-reset net net3798 (11.3 and 12.0 um from the flops), and changed 11
nets. The incremental global route routed those 11 nets (278 um).

In the held-net route the first round ended with two markers that the router
could not clear, both against held wires: a short between the newly used
output of g_bit[0].u_lo and the held net _018219_, whose M2 wire ran over the
tie cell's pin, and a corner spacing between net8788 and the held net4696.
Release 1.3 routed other nets over the open pin of every unused tie cell,
because a pin on no net needs no access. Both held nets were released, and the
second round ended with no marker (8 min 56 s for both rounds at 4 threads).
The splice copied 11 routed nets (the two nets left with a tie alone have no
wire) and their shapes equal the scratch route.

On each build's own extracted parasitics, 57,250 endpoints were compared at SS
and FF. Worst setup stays +23.49 ps at SS and worst hold +14.33 ps at SS and
+1.82 ps at FF, against +14.34 and +1.81 ps in the base, each corner read in a
session of its own (the flow's two-corner report and sign-off give +3.6 ps at
FF for both). The new gates take 62.6 and 54.6 ps of setup slack at SS from
the two changed D inputs, which keep more than 211 ps. The largest other move is
-7.3 ps of SS hold at the data SRAMs' wd_in[74] (145.9 ps left). The worst
clock-pin slew at TT is 56.48 ps, as in the base.

Run 26 is ``signoff run signoff/coronet_ce_eco1.toml --only
structure,equiv,rtl,gatesim,frozen`` on run 25's database, with the frozen
start at run 22's final database:

.. table:: Table 3. Early sign-off run on the trial database (run 26)

   ========= ========================= ================================================================
   Check     Result                    Notes
   ========= ========================= ================================================================
   structure 7 of 7 items, 72 s        two listed unread inputs
   equiv     6 of 6 items, 145 s       against the patched synthesis, scan_en held at 0
   frozen    8 of 8 items, 293 s       layers V6 and M7; an earlier frozen run with M1 listed
                                       failed on the new VIA12s of 11 nets
   gatesim   24 of 24 items, 714 s
   rtl       7 of 7 items, 1,529 s     one of 34,133 points (u_desc.desc_data[253]) rests on random
                                       runs, as in release 1.3
   ========= ========================= ================================================================

The per-layer comparison of run 25's GDS with run 22's names M1 to M6 and V1
to V5 as changed, each through new via placements and M2 to M6 also through
new wire shapes, and M7 and V6 as equal. M1 changes only by the VIA12
enclosures at the reconnected pins.

4 Base rebuild (run 27)
=======================

Run 27 rebuilt release 1.3's base from commit 11c94db, whose stage inputs
equal those of release 1.3 (dcb2eea), with ``make THREADS=8 final handoff``
in a clean clone (20:23 to 22:30). No commit of release 1.4 changes a file
that a base stage reads: against dcb2eea, rtl/, constraints/, design.json,
scripts/make_platform.tcl and every existing file of flow/ are unchanged, and
flow/ gains only eco1.mk, eco1.tcl, eco1_route.py and eco1_splice.py, which
no base stage reads (``git diff --stat dcb2eea -- rtl constraints flow
design.json scripts/make_platform.tcl``).

The rebuilt database is not release 1.3's. ``make eco1-base-check`` gives:

.. code-block:: text

   instances      differs  recorded 526497 instances; build/coronet_ce/6_final.odb has 526527 instances
   outline        equal    1094 rows, 495 pins, 805 pin shapes
   wires          differs  recorded 66294 nets, 657890 shapes, 703119 vias, ...; build/coronet_ce/6_final.odb
                           has 66292 nets, 658276 shapes, 703308 vias, ...
   FAIL: the instances checksum of build/coronet_ce/6_final.odb differs from runs/base_checksum.txt,
         so the change is not metal-only on the recorded base

So make stops before the change (review case R24). The stage databases were
compared with run 22's. Synthesis, floorplan, grid, scan and placement
repeat byte for byte (1_synth.v, 2_3_scan.odb and 3_place.odb). The clock
tree stage is the first that differs. Its last step, optimize_mirroring,
starts from the same wire length in both runs (390,260.9 um) and mirrored
24,566 instances in run 27 against 24,567 in run 22, so three cells end in
another orientation:

.. table:: Table 4. Instances that differ after the clock-tree stage

   ======================================= ================== ====== ======
   Instance                                Master             Run 22 Run 27
   ======================================= ================== ====== ======
   _063918_                                INVx1_ASAP7_75t_R  R180   MX
   u_ids.path_count_q[1008]$_DFFE_PP_      SDFHx1_ASAP7_75t_L MX     R180
   u_ids.path_count_q[853]$_DFFE_PP_       SDFHx1_ASAP7_75t_L MY     R0
   ======================================= ================== ====== ======

The stage's timing reports are the same to 0.1 ps (setup +12.7 ps, hold
+28.7 ps at SS and +10.0 ps at FF). The global-route stage's repairs then
diverge: 276 instance records differ after it, with two fewer instances in
run 27, and its setup reads +6.6 ps against +2.7 ps (hold +24.1 and +12.6 ps
in both). The base's own post-route step made no swap in either run (slew,
setup and hold swaps 0, flow/eco.tcl). After detailed route, run 27 reads
setup +19.4 ps, hold +15.8 ps at SS and +3.8 ps at FF, against +23.5, +14.3
and +3.6 ps in run 22. Two sessions of optimize_mirroring on run 27's
placement database gave the same result, so the step repeats on equal input
there, and the cause inside the clock-tree session was not isolated. No base
script was edited within release 1.4, so the choice of a base that rebuilds
exactly (for example one without optimize_mirroring after the tree, or with
the tree stage's database kept as the release's record) is left open.

5 The change on the rebuilt base (runs 28 to 32)
================================================

Since run 27 is not release 1.3's base, the change was made on it as a trial,
``make eco1-signoff ECO1_ON_REBUILT_BASE=1`` in the same clone (8 threads).
Its result is a change in metal and via layers only on run 27's database,
and it is not a change of release 1.3's masks.
build/coronet_ce_eco1/6_0_base_check.txt names it a trial. It took three
builds, each started from run 27 again:

.. table:: Table 5. Builds of the change on run 27

   ===== ======== ================================================= ==================================================
   Run   Commit   Route                                             Result
   ===== ======== ================================================= ==================================================
   28    d217288  M2 to M7, scratch-route markers only (2 rounds)   sign-off run 29: routing fails, 3 corner spacings
                                                                    between routed and held nets
   31    e508e43  M2 to M7, with the router's rule check after each the change's net3798 took two VIA67s and an M7
                  splice (3 rounds)                                 shape; its sign-off run was stopped
   32    3cf8a95  M2 to M6, with the rule check (4 rounds)          the change of this record, sign-off run 33
   ===== ======== ================================================= ==================================================

The scratch router sees held nets as special shapes and checks no corner
spacing against them, so run 28's route ended clean in the scratch session and
failed sign-off's routing check. Since run 31 the router's own rule check
(drt::check_drc) runs on the spliced database around the routed nets with
every net regular, and a held net in a marker with a routed net is released
for the next round. Since run 32 the change is routed on M2 to M6 only, so
that V6 and M7 stay the base's masks. Run 32's first attempt stopped in the
rule check on base guides above M6 (DRT-0155), and the edited database now
keeps the base's layer range.

In run 32, flow/eco1.tcl made the edits of Table 6 and changed 11 nets. The
first round's scratch route left one marker, a corner spacing between net8788
and the held net1654, which was released. The rule check then found one
corner spacing between _012378_ and net2518 after the second round, and one
between net8788 and cfg_write_data[26] after the third, and released both.
The fourth round ended with no marker in the scratch route and none with a
routed net in the rule check. The 19 markers that the check lists in its
window (93.1 to 170.3 um by 21.2 to 77.4 um) are between nets that the change
did not route, and the same check finds 19 there in run 27.

.. table:: Table 6. Edits of the change (build/coronet_ce_eco1/6_1_eco1_edits.rpt)

   ========================== ========= ======================= ============================== ==========
   Register                   Change    Cell                    Input net                      Distance
   ========================== ========= ======================= ============================== ==========
   u_config.default_range[1]  reset 1>0 spare_30_and (group 30) net8788 (low in reset)         11.344 um
   u_config.default_range[2]  reset 0>1 spare_30_or (group 30)  net3798 (high in reset)        11.992 um
   u_config.revision_q[0]     tie       g_bit[0].u_lo           g_bit[0].low                   0.371 um
   u_config.revision_q[1]     tie       g_bit[1].u_hi           g_bit[1].high                  0.684 um
   ========================== ========= ======================= ============================== ==========

Distances are from the spare or tie output to the register's D pin. Both
spare gates belong to group 30, the group nearest the configuration
registers, and the reset nets are points of the core reset's buffer tree
(net8788 behind one inverter). The other 52 groups and the rest of group 30
stay tied low.

The router rerouted 14 nets: the 11 changed nets (_012378_, _035382_,
eco1_u_config_default_range_1_d, eco1_u_config_default_range_2_d, net3798,
net8788, spare_30_low and the four revision tie nets) and the released
neighbours net1654, net2518 and cfg_write_data[26]. 12 of them have wires
(the two tie nets left with a tie cell alone have none). Every clock net and
every other signal net kept its wires. The routed nets took 37, 169, 78, 6
and 49 um on M2 to M6 and 516 vias. The stages took 13 minutes from the base
check to the last view, of which the four route rounds took 10.

5.1 Timing against the base
---------------------------

Each build's final database and extracted parasitics were timed one corner
to a session (``make eco1-record``, scripts/endpoint_slacks.tcl) over 68,248
setup, hold and clock-pin entries, and compared entry by entry
(scripts/endpoint_compare.py, build/coronet_ce_eco1/endpoints_compare_*.txt).
Table 7 gives the result for run 32.

.. table:: Table 7. The change against its base, endpoint by endpoint

   ====== =============================== =============== =================== ============= ============================
   Corner Worst setup (ps), base / change Worst hold (ps) Clock-pin slew (ps) Entries moved Largest loss elsewhere
   ====== =============================== =============== =================== ============= ============================
   SS     19.44 / 19.44                   15.81 / 15.80   69.07 / 69.07       3,782         hold -7.6 ps, SRAM wd_in[74]
   TT     209.60 / 209.60                 16.93 / 16.93   56.62 / 56.62       3,535         setup -6.8 ps, reset paths
   FF     328.52 / 328.52                 0.55 / 0.53     50.56 / 50.56       3,249         setup -6.9 ps, reset paths
   ====== =============================== =============== =================== ============= ============================

Entries moved counts the entries whose value moved by 0.05 ps or more. The
worst setup and hold endpoints and the worst clock pin are the same in
both. No clock net was rerouted, and the clock-pin transitions moved by
0.08 ps or less (39 pins at SS by 0.05 ps or more), through the coupling of
the rerouted nets. The new gates take 63.5 and 58.0 ps of setup
at SS from the two changed D inputs, which keep 203.2 ps or more. The reset
paths on net8788 and net3798 lose up to 6.9 ps of setup, with 269 ps or more
left at SS. The worst FF hold entries of this reading start at
ports: the scan input of scrub_interval[1], fed from a scan_in pin (0.55 and
0.53 ps), and desc_popped_q (3.66 and 3.67 ps). The reading takes the SDC's
port delays without the port drivers and modes of the sign-off
configuration, which is the likely cause, not verified. At the tag SRAM's
wd_in[12], the worst FF hold endpoint of sign-off and of the flow's report,
it reads +3.80 ps in both builds, as they do.

5.2 Masks and checksums
-----------------------

The change's database keeps run 27's instance and outline checksums, so no
cell was added, removed, moved, resized or swapped. Its wire sums differ on
M1 to M6 and V1 to V5, through the routed nets' vias and wires, and equal the
base on V6, M7 and the supply wiring. The per-layer comparison of the two GDS
files (``make gds-layers``) gives the mask list of Table 8.

.. table:: Table 8. GDS layers of run 32 against run 27

   ===== ==== ============================================ ===================
   Layer Name Top-cell shapes, change and base             Via placements
   ===== ==== ============================================ ===================
   19/0  M1   equal (1,097)                                VIA12 (74 changed)
   21/0  V1   equal                                        VIA12
   20/0  M2   321,031 and 321,032 (144 added, 145 removed) VIA12, VIA23
   25/0  V2   equal                                        VIA23 (326 changed)
   30/0  M3   287,151 and 287,109 (190 added, 148 removed) VIA23, VIA34
   35/0  V3   equal                                        VIA34 (171 changed)
   40/0  M4   54,465 and 54,423 (82 added, 40 removed)     VIA34, VIA45
   45/0  V4   equal                                        VIA45 (35 changed)
   50/0  M5   10,114 and 10,097 (23 added, 6 removed)      VIA45, VIA56
   55/0  V5   equal                                        VIA56 (9 changed)
   60/0  M6   2,491 and 2,488 (4 added, 1 removed)         VIA56
   65/0  V6   equal                                        none
   70/0  M7   equal (187)                                  none
   ===== ==== ============================================ ===================

Eleven masks change, M1 to M6 and V1 to V5. V6 and M7 are equal, as are
every base layer, the pin and label layers and the 192 cell definitions.
M1 changes only by the enclosures of the 74 VIA12 placements at the
reconnected pins. Against release 1.3 itself every metal and via mask of the
change would be new, since run 27's wires differ from release 1.3's record
(R25), and its base layers differ in the three mirrored cells and the repairs
that followed.

7 Views and checksums
=====================

``make eco1-handoff`` writes the change's views from run 32's final database
into build/coronet_ce_eco1/handoff/, each Liberty corner and each SDC in a
session of its own. Table 10 gives their checksums with run 27's. The LEF is
the rebuilt base's, byte for byte, and so is the shift-mode SDC. Release 1.3
recorded no view checksums, so none can be compared with it. Nothing
generated is committed.

.. table:: Table 10. Hand-off views of the change (run 32) and of the rebuilt base (run 27), SHA-256

   ===================== ============= ================================ ================================
   File                  Size (bytes)  Run 32 (first 32 hex digits)     Run 27 (first 32 hex digits)
   ===================== ============= ================================ ================================
   coronet_ce.gds        117,148,856   15f5eb0b53088a18b6e4649606ce6684 2ab6b9746352681c6fb2331b812a5209
   coronet_ce.lef        299,842       b1e32c15f822c72429051a01012bc2de b1e32c15f822c72429051a01012bc2de
   coronet_ce.v          8,169,197     6db402037964e06412f636f127db442f e2a9964bebb67558eaf8fb5b61beb961
   coronet_ce.spef       119,236,979   3c83b51cd023378df473e992fd6a09a9 68968c38d66efe8b1c8a2fd7e943b717
   coronet_ce_SS.lib     442,326       71de9ef641e91e579d5e1cf887688537 dddd0355ad6a2c6eed41f25f8f458e5a
   coronet_ce_TT.lib     441,949       91b5609d8a95a28565620588e7fd76ac 451b702223545075a47c475ff2c1b6d3
   coronet_ce_FF.lib     440,842       303f890137457579201595348e3c7c6b 96ea8fb78f2c5ba181648a0663f15bd1
   coronet_ce_func.sdc   218,560       10992614af8a81ac1bdaeb5836524280 d5325e1ed76d188a2c78417ef1e5b0d1
   coronet_ce_shift.sdc  223,610       98791f1c8eae1b5ef8357f754a2c43fc 98791f1c8eae1b5ef8357f754a2c43fc
   ===================== ============= ================================ ================================

The checksums of the databases and GDS files, with a sum per routing and cut
layer and per GDS layer, are in runs/base_checksum_run27.txt (the rebuilt
base) and runs/eco1_checksum_run32.txt (the change), written by
scripts/base_checksum.py. The instance and outline sums of the two are equal.
runs/eco1_masks_run32.txt lists the GDS layers that differ, written by
scripts/gds_layers.py.

6 Sign-off runs
===============

Run 29, the recorded sign-off run of run 28, failed the routing check on
three corner spacings between routed and held nets
(eco1_u_config_default_range_1_d and net2518 on M3 at 107.811, 50.286 um,
eco1_u_config_default_range_2_d and net1619 on M4 at 104.419, 51.348 um,
net1806 and net3798 on M4 at 106.645, 54.084 um), which the scratch route had
not reported. Its other checks that had ended by then passed, frozen (8 of
8) and drc (seed 1) among them, and it was stopped. The sign-off run of run
31 was stopped when the mask comparison showed V6 and M7 changed.

Run 30 is ``signoff run signoff/coronet_ce.toml --release`` on run 27 at
commit d217288: SIGNOFF PASS with 29 checks passed, the record check among
them (17 of 17 figures within 2% of run 23's), in 49 min 37 s at 6 threads.

Run 33 is ``make eco1-signoff ECO1_ON_REBUILT_BASE=1 SIGNOFF_FLAGS=--record``
on run 32 at commit 3cf8a95, the sign-off run with --record beside the
project's checks of the change. It ended **SIGNOFF PASS** for
coronet_ce_eco1 with 29 checks passed (antenna, rebuilt, levels, faults and
record not applicable), and every project check passed. The drc check also
passed under seeds 2 and 3, each in a run of its own (1,886 and 1,968 s, 71 of
the 351 windows each). Table 9 compares the two sign-off runs.

.. table:: Table 9. Sign-off figures of the rebuilt base (run 30) and of the change (run 33)

   ==================================== ======================= ================================
   Figure                               Run 30 (base)           Run 33 (change)
   ==================================== ======================= ================================
   verdict                              SIGNOFF PASS            SIGNOFF PASS
   setup, func SS                       +19.4 ps                +19.4 ps
   setup, shift SS                      +198.4 ps               +198.4 ps
   hold, SS / TT / FF                   +15.8 / +16.9 / +3.8 ps +15.8 / +16.9 / +3.8 ps
   static IR drop, VDD / VSS            2.40% / 2.36%           2.40% / 2.36%
   port skew, clk_core SS               39.2 ps                 39.2 ps
   clock-pin slew, TT                   56.6 ps                 56.6 ps
   power, TT workload                   73.31 mW                73.32 mW
   wire length                          463,880 um              463,934 um
   synthesized cells                    60,965                  60,852 (patched copy)
   placed cells                         66,098                  66,098
   frozen                               not applicable          8 of 8, layers V6 and M7
   cells added, removed, resized, moved not applicable          0, 0, 0, 0
   nets rerouted                        not applicable          14
   bench, coverage, mutants             pass                    pass (patched bench)
   equiv, rtl, gatesim                  pass                    pass (patched synthesis and RTL)
   ==================================== ======================= ================================

Run 34 is ``signoff run signoff/coronet_ce_eco1.toml --release`` on run 32
at commit 6624b21, which holds run 33's figures in runs/signoff.csv. It
ended **SIGNOFF PASS** with 30 checks passed, the record check among them (17
of 17 figures within 2% of run 33's), in 34 min 4 s at 10 threads. Its rtl
check, like release 1.3's, rests one of 34,133 compare points
(u_desc.desc_data[253]) on random runs.

The project's checks of the change read its final database and the patched
copy (R27): track share M6 7.85% and M7 18.52%, SLVT 5.53% of 66,098 cells,
16 chains flushed in 969 cycles against run 27's chain report, revision 0x02
read from the tie drivers (the same check reads 0x01 on the base and fails
when 0x02 is expected), four-state run with ID 43450002, reset-random 24 of 24,
port arcs of 20 ports at SS, TT and FF, and the feed points of the change's
configuration equal to the base's and to its grid.

7 Views and checksums
=====================

``make eco1-handoff`` writes the change's views from run 32's final database
into build/coronet_ce_eco1/handoff/, each Liberty corner and each SDC in a
session of its own. Table 10 gives their checksums with run 27's. The LEF is
the rebuilt base's, byte for byte, and so is the shift-mode SDC. Release 1.3
recorded no view checksums, so none can be compared with it. Nothing
generated is committed.

.. table:: Table 10. Hand-off views of the change (run 32) and of the rebuilt base (run 27), SHA-256

   ===================== ============= ================================ ================================
   File                  Size (bytes)  Run 32 (first 32 hex digits)     Run 27 (first 32 hex digits)
   ===================== ============= ================================ ================================
   coronet_ce.gds        117,148,856   15f5eb0b53088a18b6e4649606ce6684 2ab6b9746352681c6fb2331b812a5209
   coronet_ce.lef        299,842       b1e32c15f822c72429051a01012bc2de b1e32c15f822c72429051a01012bc2de
   coronet_ce.v          8,169,197     6db402037964e06412f636f127db442f e2a9964bebb67558eaf8fb5b61beb961
   coronet_ce.spef       119,236,979   3c83b51cd023378df473e992fd6a09a9 68968c38d66efe8b1c8a2fd7e943b717
   coronet_ce_SS.lib     442,326       71de9ef641e91e579d5e1cf887688537 dddd0355ad6a2c6eed41f25f8f458e5a
   coronet_ce_TT.lib     441,949       91b5609d8a95a28565620588e7fd76ac 451b702223545075a47c475ff2c1b6d3
   coronet_ce_FF.lib     440,842       303f890137457579201595348e3c7c6b 96ea8fb78f2c5ba181648a0663f15bd1
   coronet_ce_func.sdc   218,560       10992614af8a81ac1bdaeb5836524280 d5325e1ed76d188a2c78417ef1e5b0d1
   coronet_ce_shift.sdc  223,610       98791f1c8eae1b5ef8357f754a2c43fc 98791f1c8eae1b5ef8357f754a2c43fc
   ===================== ============= ================================ ================================

The checksums of the databases and GDS files, with a sum per routing and cut
layer and per GDS layer, are in runs/base_checksum_run27.txt (the rebuilt
base) and runs/eco1_checksum_run32.txt (the change), written by
scripts/base_checksum.py. The instance and outline sums of the two are equal.
runs/eco1_masks_run32.txt lists the GDS layers that differ, written by
scripts/gds_layers.py.

6 Sign-off runs
===============

Run 29, the recorded sign-off run of run 28, failed the routing check on
three corner spacings between routed and held nets
(eco1_u_config_default_range_1_d and net2518 on M3 at 107.811, 50.286 um,
eco1_u_config_default_range_2_d and net1619 on M4 at 104.419, 51.348 um,
net1806 and net3798 on M4 at 106.645, 54.084 um), which the scratch route had
not reported. Its other checks that had ended by then passed, frozen (8 of
8) and drc (seed 1) among them, and it was stopped. Run 30 is ``signoff run
signoff/coronet_ce.toml --release`` on run 27 at commit d217288: SIGNOFF PASS
with 29 checks passed, the record check among them (17 of 17 figures within
2% of run 23's), setup +19.4 ps at SS, hold +15.8 ps at SS, +16.9 ps at TT
and +3.8 ps at FF, IR drop 2.40%, port skew 39.2 ps, clock-pin slew 56.6 ps
at TT and 73.3 mW (49 min 37 s at 6 threads).

8 Open items
============

- Release 1.3's base does not rebuild exactly (section 4), so make stops
  before the change and the change is a trial on run 27, not a change of
  release 1.3's masks, although it signs off there (runs 33 and 34). A base that rebuilds exactly, and a release built on
  it, need a decision. No base script was edited.
- M1 cannot be held by the frozen check, since every reconnected pin takes a
  new V1 via. The change keeps V6 and M7 only.
- The scratch route does not check corner spacing against the held special
  shapes. The router's rule check after each splice covers it, at the cost of
  releasing the neighbours that it names (three in run 32).
- The unused tie cell of each revision bit has an open pin that the base's
  route may cover, and the change must then release the covering net
  (_018219_ in the trial on run 22's database; on run 27 the pin was free).
- FF hold stays +3.8 ps, release 1.3's open item, whose fix needs a new base.
- The one-corner endpoint reading differs from sign-off at ports (section
  5.1); the cause is likely the port drivers and was not verified.
- Runs 25 and 26 were made on run 22's database in the working tree, and run
  26's frozen layers were set in that tree before the configuration's list
  was committed.
