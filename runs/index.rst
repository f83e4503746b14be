.. ----------------------------------------------------------------------------
.. index.rst  Runs table of the Coronet-CE flow
.. ----------------------------------------------------------------------------

===============
Coronet-CE runs
===============

1 Runs table
============

Every run of the flow that decided something is listed below, failed ones
too. Timing is at SS with scan flops, clock gates, 5% derates (10% on the SRAM
macros) and 35 ps of setup uncertainty. Runs 1 to 5 end at placement and use
ideal clocks. Run 6 adds the clock tree and global route, with global-route
parasitics and hold at SS and FF. Every slack rests on the SRAMs' typical-only
Liberty and is an estimate. Run 8 is the first detailed route and its
slack is from extracted parasitics; earlier runs read "not run" for DRC. Area is the standard-cell area reported by the
placer.

.. table:: Table 1. Runs

   ==== ================= ============= ========= ========== ========= ========= ======= ========= =============================
   Run  Source            Stage reached WNS (ps)  TNS (ps)   Hold (ps) Overflow  DRC     Area um2  Record
   ==== ================= ============= ========= ========== ========= ========= ======= ========= =============================
   1    working tree      placement     -96.3     -64,684    not run   not run   not run not kept  trial_placement.rst
   2    working tree      placement     -28.8     -3,093     not run   not run   not run 18,969    trial_placement.rst
   3    afbee72 (CI)      placement     -37.1     -3,589     not run   not run   not run 18,877    trial_placement.rst
   4    4536cd9 (CI)      placement     -38.4     -7,931     not run   not run   not run not kept  index.rst, section 1
   5    working tree      placement     +4.1      0          not run   not run   not run not kept  index.rst, section 1
   6    6bb0fee tree      global route  +0.8      0          +15.0 FF  0         not run 18,438    first_pass.rst
   7    d760ad7 (clone)   global route  +0.7      0          +14.6 FF  0         not run 18,341    signoff_run7.rst
   8    7afeb07 (clone)   detail route  +8.5      0          +4.6 FF   0         5         18,341    detail_route.rst
   9    run 8, 5232f0d    sign-off      +8.5      0          +4.6 FF   0         5 / 8     18,341    signoff_run9.rst
   10   42cee00 (clone)   sign-off      -15.2     -63.4      +1.4 FF   0         0 / 31    18,523    signoff_run11.rst
   11   run 10, b880471   ECO, sign-off +14.8     0          +1.4 FF   0         0 / 31    18,523    signoff_run11.rst
   12   f6a6d4b (clone)   global route  +0.4      0          -44.4 FF  not run   not run 18,715    signoff_run13.rst
   13   2ba781e (clone)   sign-off      +7.2      0          +0.6 FF   0         0 / 30    18,718    signoff_run13.rst
   14   06fa672 tree      global route  +0.6      0          +13.9 FF  0         not run 18,711    floorplan_1_1.rst
   15   c85d2e1 (clone)   sign-off      +7.2      0          +3.4 FF   0         1 / 0     18,579    signoff_run15.rst
   16   run 15, cd6578f   sign-off      +7.2      0          +3.4 FF   0         1 / 0     18,579    signoff_run15.rst
   17   825207d tree      global route  +0.6      0          +15.0 FF  0         not run 18,408    floorplan_1_2.rst
   18   4bf2168 (clone)   sign-off      +15.9     0          +3.8 FF   0         0 / 0     18,252    signoff_run18.rst
   19   run 18, 4bf2168   sign-off      +15.4     0          +3.8 FF   0         0 / 0     18,252    signoff_run18.rst
   20   run 18, 1714551   release       +15.4     0          +3.8 FF   0         0 / 0     18,252    release_1_2.rst
   21   9637dd4 (clone)   global route  not kept  not kept   not kept  stopped   not run 17,744    signoff_run22.rst
   22   d3e9ec8 (clone)   sign-off      +23.5     0          +3.6 FF   0         0 / 0     18,318    signoff_run22.rst
   23   run 22, d3e9ec8   sign-off      +23.5     0          +3.6 FF   0         0 / 0     18,318    signoff_run22.rst
   24   run 22, dcb2eea   release       +23.5     0          +3.6 FF   0         0 / 0     18,318    release_1_3.rst
   25   604121e tree      change        +23.5     0          +3.6 FF   0         0         18,318    release_1_4.rst
   26   run 25, 14f439a   early run     not run   not run    not run   0         not run 18,318    release_1_4.rst
   27   11c94db (clone)   final, views  +19.4     0          +3.8 FF   0         0         18,317    release_1_4.rst
   28   run 27, d217288   change        +19.4     0          +3.8 FF   0         0         18,317    release_1_4.rst
   29   run 28, d217288   sign-off      +19.4     0          +3.8 FF   0         3 / 0    18,317    release_1_4.rst
   30   run 27, d217288   release       +19.4     0          +3.8 FF   0         0 / 0     18,317    release_1_4.rst
   31   run 27, e508e43   change        not kept  not kept   not kept  0         0         18,317    release_1_4.rst
   32   run 27, 3cf8a95   change        +19.4     0          +3.8 FF   0         0         18,317    release_1_4.rst
   33   run 32, 3cf8a95   sign-off      +19.4     0          +3.8 FF   0         0 / 0     18,317    release_1_4.rst
   34   run 32, 6624b21   release       +19.4     0          +3.8 FF   0         0 / 0     18,317    release_1_4.rst
   35   5cad8ad (clone)   final, views  +13.4     0          +4.8 FF   0         0         18,299    release_1_5.rst
   36   run 35, df1e59a   sign-off      +13.4     0          +3.6 FF   0         0 / 0     18,299    release_1_5.rst
   37   run 35, 39a6e65   sign-off      stopped   stopped    stopped   0         not run   18,299    release_1_5.rst
   38   run 35, 3503605   final, views  +12.3     0          +4.3 FF   0         0         18,300    release_1_5.rst
   39   run 38, 3503605   sign-off      +12.3     0          +3.4 FF   0         0 / 0     18,300    release_1_5.rst
   40   run 38, f1c9d1e   release       +12.3     0          +3.4 FF   0         0 / 0     18,300    release_1_5.rst
   ==== ================= ============= ========= ========== ========= ========= ======= ========= =============================

The clk_cp group met in every run (+537 ps or more). On run 2's database the
grid takes 7.50% of the M6 tracks and 15.04% of the M7 tracks
(``make check-tracks``), and ``make check-floorplan`` passes: macro orientations
and rows, pin sides, keep-outs, and 16 chains.

Run 3 is the CI script (``.ci/run``) on a clean clone of commit afbee72 with
an empty home folder. It took about 30 minutes in all: the function checks
7.5 minutes (mutants 377 s), synthesis 4.2, floorplan, grid and scan 3.3,
placement 11.7, and the early check about 1.5. Run 4 is the same script on
commit 4536cd9 and passed again, with the replacement-state update leading
(-38.4 ps over 482 endpoints).

Run 5 placed the RTL with P = 16 and the replacement-state touch registered
one stage later (build/p16, working tree before commit a5fcf74). The S4 path
of run 4 is gone, and the worst clk_core path is a port path (desc_ready into
the descriptor FIFO) at +4.1 ps. The placed design holds 59,692 cells without
taps, 10,943 of them flops, and 2,439 taps. ``signoff run --early`` passed on it
(sdc, constrained, exceptions and taps; 46,186 timed endpoints).

Run 6 is the first pass through the clock tree and global route and is
recorded in first_pass.rst. Its detailed route stopped in the router's pin
access on the turned macros (review case C6), so no routed database or GDS
exists yet.

Run 7 is ``make grt`` on a clean clone of commit d760ad7 (placement made at
343139a from the same inputs, clock tree and global route redone at d760ad7)
and the whole sign-off command on its global-route database. It is recorded in
signoff_run7.rst. Run 8 is the detailed route of that database with the
stored macro access points (review case C6), recorded in detail_route.rst:
all nets are routed with 5 M4 spacing markers next to abutting macros, and the
extracted setup and hold slack of the flow's own timing is +8.5 ps and +4.6 ps
(FF).

Runs 9 to 11 are judged by the whole sign-off command in both modes (func and
shift) at SS, TT and FF with its own extraction; their slack is the command's,
and their DRC column gives the router's markers and the deck's judged markers
in its sampled windows. Run 9 judged run 8's routed database and found the
clock-pin slew, data slew and M4 markers that runs 10 and 11 fix, and the
M4.W.5 markers of the macro access pads that stay open
(signoff_run9.rst). Run 10 is the full rebuild with those fixes, and run 11
adds the metal-free ECO stage; its recorded run ends SIGNOFF OPEN with 26
checks passed and drc and electrical open (signoff_run11.rst). The outline
at RTL freeze is recorded in outline.rst.

Runs 25 to 34 belong to the first metal-only change (release_1_4.rst). Run
25 is the change made on run 22's database in the working tree and run 26 an
early sign-off run of five checks on it. Run 27 rebuilt release 1.3's base
in a clean clone, and differs from run 22 from the clock-tree stage on. Runs
28, 31 and 32 are three builds of the change on run 27, run 29 the sign-off
run of run 28 (routing failed on three corner spacings), run 30
``signoff run --release`` of coronet_ce on run 27, and run 33 the recorded
sign-off run of run 32, the change as it stands (SIGNOFF PASS), and run 34
``signoff run --release`` of coronet_ce_eco1 on it (SIGNOFF PASS). The DRC column of the
builds of the change gives the markers with a routed net in the router's
scratch route and rule check.

Runs 35 to 39 belong to release 1.5 (release_1_5.rst), a new full layout.
Run 35 is the closing build in a clean clone, started at commit 5cad8ad, and
finished with the hold stage of commit df1e59a after its detailed route left
one hold miss. Run 36 is its recorded sign-off run, which failed crossings
and clocks, and run 37 a sign-off run after the clock leaf stage, stopped
once clocks had failed again on one clock-pin slew. Run 38 redid the flow
from the hold stage at commit 3503605, run 39 is its recorded sign-off run,
and run 40 is ``signoff run --release`` on it at commit f1c9d1e (SIGNOFF
PASS, 29 checks).

Runs 12 and 13 closed release 1.0 (signoff_run13.rst). Run 14 is the release
1.1 floorplan, with the macros unturned in full-height columns, judged at
placement and global route in the working tree (floorplan_1_1.rst). Run 15
is release 1.1's closing build in a clean clone, and run 16 a second whole
sign-off run of its design with the IR-drop sources of the new outline
(signoff_run15.rst). Their DRC column gives the router's final markers and
the deck's judged markers.

2 Pending-table depth
=====================

The workload run was repeated at other depths by
``scripts/workload_at_depth.sh`` (a copy of the RTL with the depth changed,
since the testbench may not override parameters). Table 2 gives the results.
The first three rows were measured with the testbench of commit 546f6ed, whose
busy check was sized for 32 entries. The last row is the testbench of commit
b6aa619 at the chosen depth, through ``signoff run --only bench``.

.. table:: Table 2. Workload throughput against pending-table depth

   ===== ================= ============ ==============================================
   P     req_per_cycle     Hit ratio    Testbench verdict
   ===== ================= ============ ==============================================
   16    0.8678            0.900        fail: 8 busy rejects, which that bench only
                                        allowed beyond 32 outstanding opens
   24    0.8664            0.900        pass
   32    0.8664            0.900        pass
   16    0.8651            0.901        pass (the design as built, 4 busy rejects
                                        in the window)
   ===== ================= ============ ==============================================

All three depths meet 0.75 with margin. The review's slot model had predicted
0.72 at a depth of 16. In the measured run the fabric manager's answers free
the entries faster than that model assumed.

3 Cell count
============

Table 3 gives the counts at both depths. The instance count is counted as
sign-off counts placed cells, without taps.

.. table:: Table 3. Cell counts

   ===== ================= ================== ============ ======== =====================
   P     Synthesis cells   Placed cells       Flops        Taps     Run
   ===== ================= ================== ============ ======== =====================
   32    69,638            68,971             12,289       2,639    placement of 546f6ed
   16    60,530            59,692             10,943       2,439    run 5
   16    not kept          59,805             10,943       2,439    run 6
   16    60,834            60,073             10,929       2,439    run 7
   ===== ================= ================== ============ ======== =====================

P = 16 is the depth nearest 48,000 in the range that meets the throughput
target, and the count is still about 11,800 above the plan. The pending table
and the ID allocator's 512-bit bitmap with its search are the largest units.
No logic was added or removed to move the count, so the planned size is
corrected to the measured one: about 60,000 placed cells at P = 16. The clock
tree, hold buffers and repair of run 7 bring the count to 69,232 cells without
taps at global route.

4 Mutants
=========

``signoff run --only lock,design,bench,mutants`` on the testbench of commit
b6aa619 and the RTL of a5fcf74 (4 threads, 447 s) caught 30 of 30 mutants of
the whole design and 19 of 20 of the control draw. 24 drawn mutants were set
aside by the command's rule (idle RAM pins, unused reads, scan mode) and
redrawn. One survives:

.. table:: Table 4. Surviving mutants

   ===== ======== =====================================================================================
   No.   Draw     Mutant
   ===== ======== =====================================================================================
   92    control  ce_update_engine.sv:300 reset value of bump_count_q bit 0 inverted
   ===== ======== =====================================================================================

The bump count is cleared again at the scrubber's first visit of set 0, at most
65,536 cycles after the sweep. A directed run measured 6.003 cycles for each
bump, so at most 10,918 bumps fit before that visit, against the 16,383 that
the mutant needs. No run of any length can therefore see it, and the mutant
changes no output that the design can reach (runs/reset_and_mutants.rst).
On the RTL of release 1.5 the command draws other mutants. With the testbench
of commit 8ad63a6 (4 threads, 482 s) it catches 30 of 30 of the whole design
and 19 of 20 of the control draw. The survivor is mutant 105
(ce_cpout_arbiter.sv:66, the reset select of second_valid_q held at 0, so the
pending second word of a CFG_DATA is not cleared by the core reset). The reset
clears out_valid_q in its first cycle, and msg_ready is low in reset, so
second_valid_q loads 0 in the second cycle of any reset. Only a core reset of
one clk_core cycle shows the mutant, against the 40 ns (36 cycles) that the
interface specification requires. The test cfg_data_reset sweeps a 40 ns core
reset cycle by cycle across a CFG_DATA and fails on a copy of the RTL without
that reset line (runs/tests_reset_and_race.txt), but it cannot see mutant 105.

The nine survivors of the earlier run (commit 4536cd9) are each killed by the
new tests, one mutant at a time.

Three faults injected by hand survived the earlier testbench and were tried
again on the testbench of commit ee45cee (runs/reset_and_mutants.rst). The
two carry-in faults of the sequence-split adder still pass, because they show
only when the low half of a product is 0xFFFF, and an enumeration of the
legal weights and range exponents shows that no such product occurs. The
pending-table fault (a stale open at S7 accepted whenever any entry is free)
is now caught by the races case: "pending table: two inserts into one
entry".
