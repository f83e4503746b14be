.. ----------------------------------------------------------------------------
.. reset_and_mutants.rst  Random-start reset runs, mutant 92, injected faults
.. ----------------------------------------------------------------------------

==================================================
Reset runs from random starts, mutants and faults
==================================================

1 Reset tests from a random start
=================================

The reset tests of the testbench (core_reset, cp_reset, both_resets and
reset_crossings) are run from random register and memory contents by
``make reset-random`` (scripts/reset_random.sh). The script builds the bench
with Verilator with sign-off's options and ``--assert``, and runs every test
once for each seed with ``+verilator+rand+reset+2``, ``+verilator+seed+N``,
``+random_memory`` and ``+random_arrays``. Every reset, the power-up reset
included, is held for the specification's minimum of 40 ns. A run passes only
when it exits with status 0, prints BENCH PASS last and prints no error, failed
assertion or BENCH FAIL within its time limit of 120 s. Before the first clock
edge the script prints the first and last word of each macro model, some flops
of the update engine and crossing FIFOs, and every entry of each flop array.
It fails unless every one of them differs between the seeds.

Verilator 5.046 draws the start value of a variable from the seed, the
instance path and the variable name. An unpacked array is filled in a loop
with the same three inputs, so every entry starts equal, while the words of a
packed array differ. The macro models therefore fill each word from
``$urandom`` when ``+random_memory`` is given. With ``+random_arrays`` the
testbench does the same at time 0 for each entry of the flop arrays of the
RTL, which are listed in Table 2. The pending table's destination, tenant and
tag arrays only carry flops of a generate loop, which Verilator draws one by
one, so they are printed but not filled. The draws come from the generator
seeded by ``+verilator+seed``, so the stimulus of a seed is not that of
earlier runs.

The script counts the different values of each flop array in each seed. An
array fails the run when its entries all start equal in every seed. An array
with 24 bits or more beyond its first entry also fails when they do in any
one seed, which happens by chance once in 16 million. Only the in-flight ways
of the update engine (3 entries of 2 bits) are below that size.

Table 1 gives the run of ``JOBS=2 scripts/reset_random.sh
/var/cache/h2rst_out/entry`` on the testbench of commit f7fe8ab, with 2 runs
at a time. The build took 163 s and the whole script 219 s. The output folder
holds one log for each test and seed (both_resets.seed1.log), the verdicts in
runs.txt and the array summary in arrays.txt. The run before the array draw,
on the testbench of commit ee45cee, also passed 24 of 24.

.. table:: Table 1. Reset tests from random starts, seeds 1 to 6

   ================ ======= ============== ==================
   Test             Runs    Result         Run time (s)
   ================ ======= ============== ==================
   core_reset       6       6 pass         6.6 to 8.1
   cp_reset         6       6 pass         4.2 to 4.8
   both_resets      6       6 pass         1.2 to 1.8
   reset_crossings  6       6 pass         3.8 to 5.2
   ================ ======= ============== ==================

The summary of that run shows the count of values per seed and the first
entries at seed 1:

.. code-block:: text

   dut.u_pending.u_start_state_q              16 x 2    4 4 4 4 4 4   2 1 0 3
   dut.u_pending.u_start_ticks_q              16 x 8    16 14 15 16 16 15   48 7d 7f 92
   dut.u_update.u_start_inflight_way_q        3 x 2     3 3 2 2 3 3   3 0 1
   flop arrays: 11 probed, 0 with every entry equal at the start
   reset-random: 24 of 24 runs, 0 failed, seeds 1 2 3 4 5 6, resets of 40 ns
   PASS: reset-random

With ``ARRAY_DRAW=array`` the script leaves out ``+random_arrays``, which
gives the start state of the earlier runs. The bad input
tests/cases/reset_equal_arrays.sh runs both_resets so with seeds 1 to 4 into
/var/cache/h2rst_out/array (log /var/cache/h2rst_out/array.log). The four
runs pass, and the script fails on 8 of the 11 arrays:

.. code-block:: text

   dut.u_pending.u_start_state_q              16 x 2    1 1 1 1   2 2 2 2  ALL EQUAL
   dut.u_pending.u_start_ticks_q              16 x 8    1 1 1 1   1e 1e 1e 1e  ALL EQUAL
   dut.u_update.u_start_inflight_way_q        3 x 2     1 1 1 1   0 0 0   ALL EQUAL
   flop arrays: 11 probed, 8 with every entry equal at the start
   reset-random: 4 of 4 runs, 0 failed, seeds 1 2 3 4, resets of 40 ns
   FAIL: reset-random

Table 2 compares the count of different start values in each array for the
two draws.

.. table:: Table 2. Different start values per flop array

   ============================= ========== ====================== ========================
   Array                         Entries    One draw per array     One draw per entry
                                 x bits     (seeds 1 to 4)         (seeds 1 to 6)
   ============================= ========== ====================== ========================
   u_request entry_q             2 x 62     1 1 1 1                2 2 2 2 2 2
   u_cache data_addr_q           4 x 8      1 1 1 1                4 4 4 4 4 4
   u_cache.u_plru state_q        256 x 3    1 1 1 1                8 8 8 8 8 8
   u_update inflight_way_q       3 x 2      1 1 1 1                3 3 2 2 3 3
   u_pending state_q             16 x 2     1 1 1 1                4 4 4 4 4 4
   u_pending ticks_q             16 x 8     1 1 1 1                16 14 15 16 16 15
   u_pending retries_q           16 x 4     1 1 1 1                10 9 13 9 10 10
   u_pending leader_index_q      16 x 4     1 1 1 1                11 11 10 11 10 10
   u_pending dest_q              16 x 24    16 16 16 16            16 16 16 16 16 16
   u_pending tenant_q            16 x 16    16 16 16 16            16 16 16 16 16 16
   u_pending tag_q               16 x 20    16 16 16 16            16 16 16 16 16 16
   ============================= ========== ====================== ========================

The script was seen to fail on the bad inputs listed in Table 3. The third is
the RTL with the cpin crossing FIFO's LATE_RELEASE set to 0, given through
RESET_RTL with TESTS=reset_crossings.

.. table:: Table 3. Bad inputs

   ========================= ============== ==================================================
   Input                     Result         First error
   ========================= ============== ==================================================
   RESET_SEEDS="1 2 x 4"     exit 2         FAIL: seed 'x' is not a number
   RESET_NS=3                24 of 24 fail  EVENT cp_reset that is not the first message
                                            after a control-plane reset
   LATE_RELEASE 0 on cpin    6 of 6 fail    core reset 8 cycles into a CFG_READ crossing:
                                            0 CFG_DATA for one CFG_READ
   ARRAY_DRAW=array          exit 1         flop arrays: 11 probed, 8 with every entry equal
                                            at the start
   ========================= ============== ==================================================

With RESET_NS=3 some runs also stop on the crossing FIFO's assertion that a
message was released before it was read whole.

The length of the resets was also varied with ``+reset_ns`` on the script's
build, in the run ``+test=both_resets,reset_crossings`` with seeds 1 to 4. At
6 ns every seed fails, and at 10, 14, 20 and 28 ns every seed passes.

The new run was made by calling the script directly with JOBS=2, not through
``make reset-random``, which passes the same seeds and tests. The rows of
Table 3 other than ARRAY_DRAW=array were not run again. Flops that are not in
an unpacked array keep Verilator's own draw, and the array check does not
cover them.

2 Assertions before the reset acts
==================================

Every assertion of the RTL is gated by its own domain's synchronized reset,
and the read side of each crossing FIFO checks its pops until both domains
clear it, since a pop is taken in the first cycle of a reset. Before this
change, 23 of 48 random-start runs of both_resets (seeds 1 to 48, bench of
commit e933c96 built with the script's options) stopped on an assertion at
the first clk_core edge, shown with a time stamp of 1000 ps. Table 4 lists
them.

.. table:: Table 4. Assertions at the first clk_core edge

   ================ ===== ==============================================================
   Module           Runs  Message
   ================ ===== ==============================================================
   ce_path_select   11    rejected open holds an ID
   ce_id_alloc      3     search picked ID that is in use
   ce_id_alloc      2     open in S7 neither committed nor returned its ID
   ce_id_alloc      2     return of ID that was not taken two cycles before
   ce_issue         2     descriptor credits underflow or exceed the FIFO entries
   ce_route_cache   2     more than one way hit
   ce_async_fifo    1     released a message that was not read whole, or more than one
   ================ ===== ==============================================================

At that edge the synchronizers still hold their own random start values, so
no signal inside the design shows the reset yet, and the assertions read
random state. Only the reset inputs show it. The testbench therefore keeps the
assertions off from time zero until two edges of each clock have passed with
both resets asserted, which is the reset-input qualification that the design
cannot make itself. No RTL line was changed. With this, and before the macro
models took ``+random_memory``, 128 random-start runs passed with no
assertion: the four tests with seeds 1 to 8, both_resets and reset_crossings
with seeds 9 to 40, and core_reset and cp_reset with seeds 9 to 24.

3 Resets in each cycle of a crossing
====================================

The named test reset_crossings asserts each reset alone and both together, at
40 ns, once in each clk_core cycle of two transfers. The first is a CFG_WRITE
of LOOKUP_RETRIES and a CFG_READ of it crossing cpin, and the CFG_DATA
crossing back on cpout. The second is the LOOKUP of a miss crossing cpout. The
test first measures each span without a reset and then steps the reset from
the first word to 4 cycles past the span, so that the returned FIFO pointer
has crossed back as well. Table 5 gives the outcome that each reset must show.

.. table:: Table 5. Outcomes checked by reset_crossings

   ================= =============================================================== =========================================
   Reset             CFG_READ crossing                                               LOOKUP crossing
   ================= =============================================================== =========================================
   rst_core_n        one CFG_DATA, 9 ahead of EVENT core_reset, 3 or 9 after it      open dropped, a new open completes
   rst_cp_n          one CFG_DATA, 3 if the CFG_WRITE was cut on cpin, else 9        open completes, one or two LOOKUPs
   both              at most one CFG_DATA, 9 ahead of the reset events, 3 after      open dropped, a new open completes
   ================= =============================================================== =========================================

After every reset a CFG_READ of ID must be answered once with the block
identifier, and the reset events must appear. The reference model checks the
rest as in every run. In the sign-off run (seed 1) the spans were 25 and 17
clk_core cycles, which gives 156 resets. The bench's run list has no room for
a thirteenth run, so reset_crossings follows both_resets in one run
(``+test=both_resets,reset_crossings``). That run takes 2.46 s against 0.52 s
for both_resets alone (the sign-off build, seed 1).

4 Surviving mutant 92
=====================

Mutant 92 sets bit 0 of the reset value of bump_count_q in the update engine,
so the first scrubber pass after a reset allows one bump fewer. The count is
cleared at the pass's first visit of set 0. That visit comes SCRUB_INTERVAL
cycles after the sweep, and a CFG_WRITE taken right after the sweep can move
it to 65,536 cycles at most. To show the mutant, 16,383 bumps must be applied
before it.

The bump rate was measured on a copy of the testbench, kept outside the
project, whose latency test was replaced by a directed sequence. Right after
the power-up sweep it sends a CFG_WRITE of SCRUB_INTERVAL to 0xFFFF, 12,000
INVALIDATEs of one group and a CFG_READ, and counts the cycles until the
CFG_DATA arrives. Table 6 gives the result.

.. table:: Table 6. Bumps in the first scrubber pass

   ============================================== ===============
   Quantity                                       Value
   ============================================== ===============
   12,000 INVALIDATEs applied after the sweep     72,032 cycles
   cycles per bump                                6.003
   longest first pass                             65,536 cycles
   bumps that fit in it                           10,918
   bumps needed to show the mutant                16,383
   ============================================== ===============

Each bump takes six cycles of the update engine (two idle cycles, read, two
wait cycles, write), so no run of any length can reach the cap within the
first pass, and no test can catch this mutant. Run time is not the limit, since
16,383 bumps take about 98,300 cycles, about 2.3 s at the wrap run's speed of
about 43,000 clk_core cycles per second.
The mutant stays a survivor, and the design was not changed for it.

5 Injected faults
=================

The two faults injected by hand in an earlier run were tried again on copies
of the repository outside the project, each judged by
``signoff run signoff/coronet_ce.toml --only design,bench -j 4``. The carry-in
fault was tried at both adders of ce_seq_split that take a constant carry-in.
F1 sets the carry-in of the sum that gives each shared length to 1, and F2
that of each product's low-half carry. F3 sets stale_accept to any_free in
ce_pending_table, so that a stale open at S7 also takes the last free entry
that a miss at S4 takes. Table 7 gives the results.

.. table:: Table 7. Injected faults

   ====== ================= ========================================================
   Fault  Bench before      Bench with the new races case
   ====== ================= ========================================================
   F1     pass, not caught  pass, not caught
   F2     pass, not caught  pass, not caught
   F3     pass, not caught  fail in races (pending table: two inserts into one entry)
   ====== ================= ========================================================

F1 and F2 change a result only when the low 16 bits of a product
w x R x 2^k are 0xFFFF. For k of 1 or more the product is even. For k = 0,
w x R is below 65,536 and would have to equal 65,535, which with
R = floor(65,536 / W) needs W = w, while every multiplied path has w < W.
An enumeration of every k from 0 to 15, W from 2 to 124 and w from 1 to 31
below W (a few lines of Python) finds no such product. These two faults change
no output and cannot be caught.

F3 needs a miss at S4 and a stale open at S7 in one cycle with exactly one
free entry, which no run reached, so the pending table's assertion on two
inserts into one entry never fired. The races test now fills the table with fifteen waiting
lookups and one free entry, finds the opens that go stale in a stream racing
an UPDATE, and places a single miss at each point from just before the first
to just after the last of them. On the fault, the run stops on the assertion
above.

6 Final function checks
=======================

``signoff run signoff/coronet_ce.toml --only lock,design,bench,coverage,mutants
-j 4`` on the testbench of commit ee45cee gave the results in Table 8.

.. table:: Table 8. Function checks

   ========= ========= ===========================================================
   Check     Verdict   Note
   ========= ========= ===========================================================
   lock      pass      2 of 2
   design    pass      14 of 14
   bench     pass      16 of 16, req_per_cycle 0.8651, hit_latency_cycles 7
   coverage  pass      lines 99.8% (1,242 of 1,244), branches 99.6% (456 of 458)
   mutants   pass      30 of 30 caught, control 19 of 20, survivor 92 as before
   ========= ========= ===========================================================

The twelve runs of the bench took 23.0 s together (the sign-off build, seed
1, four at a time), against the bench's limit of 40 s. The gate-level runs
(gatesim) were not made, since they need the flow's netlists.
``make reset-random`` is not part of CI.

7 Release 1.3 function checks
=============================

Release 1.3 takes the revision byte of the identifier from tie cells, as
section 14 of the specification describes, and registers it before the read
mux. The testbench was not changed. Its reference model expects the
identifier 0x43450001, and every CFG_DATA of ID is compared with it.
``signoff run signoff/coronet_ce.toml --only lock,design,bench,coverage,mutants
-j 4 --out /var/cache/r13rev_signoff`` on the RTL of commit 9637dd4 gave the
results in Table 9, together with the project's own function checks.

.. table:: Table 9. Function checks of release 1.3

   ================ ========= =============================================================
   Check            Verdict   Note
   ================ ========= =============================================================
   lock             pass      2 of 2
   design           pass      14 of 14
   bench            pass      16 of 16, req_per_cycle 0.8651, hit_latency_cycles 7
   coverage         pass      lines 99.84% (1,245 of 1,247), branches 99.57% (458 of 460)
   mutants          pass      30 of 30 caught, control 19 of 20, survivor 92 as before
   fourstate        pass      RTL, no control output unknown after reset
   reset-random     pass      24 of 24 runs, seeds 1 to 6
   unit tests       pass      6 of 6
   ================ ========= =============================================================

The twelve runs of the bench took 17.0 s together (the sign-off build, seed
1, four at a time). No mutant was drawn inside ce_revision, whose only logic
is the choice of tie cell by the parameter. Mutant 5 holds bit 4 of the read
address at 1 in the read mux's ID row and is caught by config.

Two faults were injected by hand on copies of the repository outside the
project and judged by ``signoff run signoff/coronet_ce.toml --only
design,bench -j 4``. F4 makes ce_revision pick the other tie cell of every
bit. F5 sets BLOCK_REVISION to 0x02, as release 1.4 will. Table 10 gives the
results.

.. table:: Table 10. Faults of the revision byte

   ====== ============ ===========================================================
   Fault  Bench        First error in config
   ====== ============ ===========================================================
   F4     13 of 16     CFG_DATA address 00 data 434500fe, expected data 43450001
   F5     13 of 16     CFG_DATA address 00 data 43450002, expected data 43450001
   ====== ============ ===========================================================

In both, the runs config, core_reset and both_resets,reset_crossings fail,
since each reads ID. The gate-level runs (gatesim) were not made. The
four-state check was run on the RTL only, because with a netlist
scripts/fourstate.sh does not build on this commit: the tie-cell models of
the unit tests are compiled beside the Liberty models of the same cells, and
Icarus stops on TIEHIx1_ASAP7_75t_R declared twice.
