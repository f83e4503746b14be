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
   ==== ================= ============= ========= ========== ======= ========= ======= ========= =============================

The clk_cp group met in both runs (+696 ps). The bounded crossing paths
(set_max_delay) met with +298 ps in run 2.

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
