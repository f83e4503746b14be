.. ----------------------------------------------------------------------------
.. trial_placement.rst  Record of the first placements
.. ----------------------------------------------------------------------------

==========================
Trial placement, runs 1-2
==========================

1 Run 1
=======

The first placement of the full design (P = 32) missed clk_core by 96 ps, with
1,447 failing endpoints and -64.7 ns of total slack. The worst path ran from
the update engine's broadcast destination register into the pending table's
per-entry timer enables:

.. code-block:: text

   group            wns_ps       tns_ps   failing  worst_path
   clk_core          -96.3     -64684.4      1447  u_update.bcast_dest[15]$_DFF_P_/QN -> u_pending.ticks_q[1][76]$_SDFFCE_PN0P_/D

The destination compare across every pending entry fed a priority pick that
synthesis had mapped as a ripple chain, and the lookup and event choice sat in
the same cycle.

2 Fix
=====

The priority picks of the pending table were rewritten as two-level prefix ORs
(``ce_prefix_or``), and the choice of the next LOOKUP or event and of the next
replay was moved into a register of its own, one cycle ahead.

3 Run 2
=======

.. code-block:: text

   group            wns_ps       tns_ps   failing  worst_path
   clk_core          -28.8      -3093.2       427  u_cache.s4_set_q[0]$_DFF_P_/QN -> u_cache.u_plru.state_q[216][1]$_DFFE_PP_/D
   clk_cp            695.2          0.0         0  cpout_ready -> u_bridge.cpout_data[2]$_SDFFCE_PP0P_/D
   path delay        297.9          0.0         0  u_bridge.u_cpin_fifo.word_q[447]$_DFFE_PP_/QN -> u_update.state_q[2]$_SDFFE_PN0P_/D

.. table:: Table 1. Before and after

   ============ ========== ==========
   Figure       Run 1      Run 2
   ============ ========== ==========
   WNS (ps)     -96.3      -28.8
   TNS (ps)     -64,684    -3,093
   Failing      1,447      427
   ============ ========== ==========

Run 2 is within the 55 ps (5% of the period) allowed at this stage. The worst
path is now the replacement-state update, whose set decode fans out to 768
flops in S4. It is the next candidate for a fix in the RTL.

4 Run 3
=======

The CI run of commit afbee72 repeated the placement from committed files:

.. code-block:: text

   group            wns_ps       tns_ps   failing  worst_path
   clk_core          -37.1      -3589.3       319  u_cache.s4_set_q[0]$_DFF_P_/QN -> u_cache.u_plru.state_q[208][2]$_DFFE_PP_/D
   clk_cp            616.1          0.0         0  cpout_ready -> u_bridge.cpout_data[21]$_SDFFCE_PP0P_/D

The same replacement-state path leads, 8 ps worse than in run 2, within the
55 ps allowed at this stage.

5 Not checked
=============

No global route was run on these databases, so routing overflow is not
known; the placer's own estimate reported 2.25% of tiles over capacity late in
placement. Hold, the clock tree and the port-register skew were not run. Both
runs were made from the working tree before it was committed, so their
figures come from files that differ slightly from any one commit (the
replicated address registers gained their own enables afterwards). The CI run
of the committed files repeats this placement.
