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
macros) and 35 ps of setup uncertainty, before the clock tree, so every slack
rests on ideal clocks and on the SRAMs' typical-only Liberty and is an
estimate. Global routing, detailed routing and DRC have not been run, so their
columns read "not run". Area is the standard-cell area reported by the placer.

.. table:: Table 1. Runs

   ==== ================= ============= ========= ========== ======= ========= ======= ========= =============================
   Run  Source            Stage reached WNS (ps)  TNS (ps)   Hold    Overflow  DRC     Area um2  Record
   ==== ================= ============= ========= ========== ======= ========= ======= ========= =============================
   1    working tree      placement     -96.3     -64,684    not run not run   not run not kept  trial_placement.rst
   2    working tree      placement     -28.8     -3,093     not run not run   not run 18,969    trial_placement.rst
   3    afbee72 (CI)      placement     -37.1     -3,589     not run not run   not run 18,877    trial_placement.rst
   4    4536cd9 (CI)      placement     -38.4     -7,931     not run not run   not run not kept  index.rst, section 1
   ==== ================= ============= ========= ========== ======= ========= ======= ========= =============================

The clk_cp group met in both runs (+696 ps). The bounded crossing paths
(set_max_delay) met with +298 ps in run 2. On run 2's database the grid takes
7.50% of the M6 tracks and 15.04% of the M7 tracks (``make check-tracks``), and
``make check-floorplan`` passes: macro orientations and rows, pin sides, keep-outs,
and 16 chains (15 of 770 or 771 flops on clk_core, one of 655 on clk_cp).

Run 3 is the CI script (``.ci/run``) on a clean clone of commit afbee72 with
an empty home folder. It took about 30 minutes in all: the function checks
7.5 minutes (mutants 377 s), synthesis 4.2, floorplan, grid and scan 3.3,
placement 11.7, and the early check about 1.5. Its placed design holds 69,921
cells without taps (57,033 logic cells, 12,257 flops, 8 macros) and 2,623
taps. The grid takes 7.97% of the M6 tracks and 15.08% of the M7 tracks, and
the floorplan check and ``signoff run --early`` pass.

Run 4 is the same CI script on a clean clone of commit 4536cd9, whose RTL
loads each replicated address register on its own chip enable, run without
FLOW_HOME in the environment. It passed again. The replacement-state path
still leads (-38.4 ps), and the total slack doubled to -7.9 ns over 482
endpoints, so the enables cost timing on the address fan-out; this is the
next path to read.

2 Pending-table depth
=====================

The workload run was repeated at other depths by
``scripts/workload_at_depth.sh`` (a copy of the RTL with the depth changed,
since the testbench may not override parameters). Table 2 gives the results.

.. table:: Table 2. Workload throughput against pending-table depth

   ===== ================= ============ ==============================================
   P     req_per_cycle     Hit ratio    Testbench verdict
   ===== ================= ============ ==============================================
   16    0.8678            0.900        fail: 8 busy rejects, which the bench only
                                        allows beyond 32 outstanding opens
   24    0.8664            0.900        pass
   32    0.8664            0.900        pass (the design as built)
   ===== ================= ============ ==============================================

All three depths meet 0.75 with margin, so the range that meets the target is
16 to 32 at this workload. The review's slot model had predicted 0.72 at a
depth of 16. In the measured run the fabric manager's answers free the entries
faster than that model assumed.

3 Cell count
============

Synthesis (run 2's netlist) gave 70,782 cells, of which 12,119 are flops. The
placed design holds 70,269 cells without taps (58,053 logic cells, 12,208
flops and 8 macros) and 2,639 taps, against the planned 48,000. The pending
table is about a third of the logic at P = 32, and the ID allocator about a
fifth. Because every depth from 16 up meets the throughput target, P should
move to 16 at the next synthesis, which is the depth nearest 48,000. That
change and a smaller ID allocator have not been made yet, so the count is
still far above the plan and the planned size will need to be corrected.

4 Mutants
=========

``signoff run --only mutants`` (8 cores, 437 s, on the committed RTL and
testbench) passed its bars. Nine mutants survived and each needs a better test.
Table 3 lists them as the command printed them.

.. table:: Table 3. Surviving mutants

   ===== ======== =====================================================================================
   No.   Draw     Mutant
   ===== ======== =====================================================================================
   4     all      ce_conn_table.sv:69 g_bank[0].row_q[38] stuck at 0
   7     all      ce_route_cache.sv:283 s3_set_q[4] stuck at 1
   14    all      ce_plru.sv:54 touch_high[0] inverted in the replacement-state update
   90    control  ce_plru.sv:54 replacement-state update enable stuck at 1
   93    control  ce_update_engine.sv:281 reset value of bump_count_q bit 0 inverted
   96    control  ce_pending_table.sv:486 timed[21] stuck at 1 in the time-out tick
   101   control  ce_pending_table.sv:443 reset of the pending-table state stuck off
   106   control  ce_pending_table.sv:212 time-out tick stuck at 0
   108   control  ce_update_engine.sv:477 malformed-message decode stuck at known
   ===== ======== =====================================================================================

Two faults injected by hand also survive the testbench: a changed carry-in of
the sequence-split adder, which shows only when the low half of a product is
0xFFFF, and a miss at S4 and a stale open at S7 taking the last free pending
entry in one cycle.
