.. ----------------------------------------------------------------------------
.. protocol_model.rst  Murphi models of the messages and the pipeline
.. ----------------------------------------------------------------------------

=====================
Protocol models
=====================

1 Design of the models
======================

The control-plane protocol and the version race are checked by two Murphi
models, which rumur turns into C verifiers. ``make model`` in model/ runs both
outside CI and fails if either finds an error or runs longer than 300 s.

The message model (model/messages.m) contains the fabric manager, the clk_cp
side of both crossings, the cpin and cpout crossing FIFOs, the core's reader and
writer of those FIFOs, the lookup state of the pending table, and both resets.
Every agent moves one step at a time, so every interleaving of the two clock
domains is explored. A message crosses a FIFO only whole, because its words
become visible to the reader when its last word is written. A message that a
state does not expect is an error. On each side that means a later word where a
first word belongs, or a first word inside a message. At the fabric manager it
also means a CFG_DATA without an outstanding CFG_READ, and a first message after
rst_cp_n other than EVENT cp_reset.

The pipeline model (model/pipeline.m) advances S1 to S7 by one clock cycle per
rule, with the issue priority of the interface specification (update write
slot, update read slot, ready replay, new request) and the descriptor credits.
It contains the tag and generation macros, the update engine's read and write
slots for FILL, UPDATE, INVALIDATE and scrub visits, the bump and fill
broadcast, the pending table with leaders and followers, the committed bitmap,
the held bits, the free-ID queue, both connection banks with their write
buffers, and the descriptor FIFO. The inputs of a cycle are at most one request
or one started update-engine operation. Lookup time-outs fall between cycles.
Nothing else stalls or bypasses.

Table 1 gives the sizes. The version width is 2 bits, so the group version
wraps after four bumps, and the bump cap per scrub pass is scaled to
2^(w-1) - 1 = 1. A scrub pass has two visits, another set's and then the
modelled set's, because a set visited last sees the most bumps between two of
its visits (two full caps). The two connection IDs lie in different banks.

.. table:: Table 1. Model sizes

   ========================== ======== ======== ===========
   Item                       Messages Pipeline Design
   ========================== ======== ======== ===========
   Destinations               2        2        2^24
   Sets, ways                 \-       1, 2     256, 4
   Groups                     \-       1        256
   Pending entries            2        2        32
   Lookup retries             0        0        3 (reset)
   Connection IDs             \-       2        512
   Free-ID queue              \-       1        4
   Descriptor credits         \-       2        10
   Write buffer per bank      \-       5        5
   Version width (bits)       \-       2        15
   Bump cap per pass          \-       1        16,383
   Scrub visits per pass      \-       2        256
   cpin FIFO (words)          3        \-       \-
   cpout FIFO (words)         2        \-       \-
   FILL length (words)        2        \-       5
   ========================== ======== ======== ===========

2 Properties
============

Both models keep a reference state beside the hardware state. It holds the
messages accepted whole and not yet finished, the route of each destination
that is live and its version, and the connection of each ID with a model-only
instance bit that names the open that wrote it. Table 2 lists what is checked.

.. table:: Table 2. Properties

   ============ ========== ===========================================================================
   Kind         Model      Check
   ============ ========== ===========================================================================
   ownership    both       a destination with waiting entries has exactly one leader
   ownership    pipeline   an ID is never committed twice or given to two connections
   ownership    pipeline   held bits equal the queue and the opens in S5 to S7, never with committed
   ownership    pipeline   a set never holds one tag twice, and no replacement victim is needed
   data         pipeline   an ok open descriptor uses a live route at its group's current version
   data         pipeline   an accepted close reads the record of the connection open at its S2
   data         pipeline   a close is accepted exactly when that connection is still open at S7
   data         messages   every cpin and cpout message arrives whole, once and in order
   data         messages   an outstanding CFG_READ is always still on its way (request or answer)
   order        messages   EVENT cp_reset is the first cpout message after rst_cp_n
   order        pipeline   a close accepted after an open's commit sees the open's record
   deadlock     pipeline   with no new work and every lookup given up, every request leaves with a
                           descriptor, and no 20 cycles pass without a descriptor or the end of an
                           update-engine operation
   deadlock     messages   from every state, every CFG_READ can be answered, every reset notice
                           can arrive and the pending table can empty (rumur liveness)
   count        pipeline   requests in flight plus pending entries equal accepted minus descriptors
   bound        pipeline   credits cover the descriptor FIFO; a write buffer never overflows and
                           never holds more writes than its bank has closes in S3 to S7
   ============ ========== ===========================================================================

Cover statements show that each race is reached: a stale open replaying, a
stale open at S7 with the table full, a close marked by an open's commit, a bump
held at the cap, a cached way two full caps behind its group, a write-buffer
entry, a given-up entry, a core reset inside a cpin message and inside CFG_DATA,
a control-plane reset inside both, and a duplicate LOOKUP. An uncovered
statement fails the run.

3 Results
=========

The models were run with rumur 2025.02.02 (Debian) by ``make model`` in model/,
which calls ``rumur --threads 4`` and ``cc -O2 -mcx16 ... -lpthread`` for each
model. Table 3 gives the results of one such run on the project machine, with
the time that each verifier reports and its peak memory. Both find no error
with the rules of sections 4 and 5. The whole run, compilation included, took
263 s.

.. table:: Table 3. Model runs

   ========== ============ ============ ========= ========== ========
   Model      States       Rules fired  Time (s)  Memory     Result
   ========== ============ ============ ========= ========== ========
   messages   3,863,681    26,139,402   67        0.25 GB    no error
   pipeline   23,239,009   49,632,559   185       1.5 GB     no error
   ========== ============ ============ ========= ========== ========

``make mutants`` builds known-bad variants, each a one-line change, and fails
unless every one is caught with its expected message within 900 s. Table 4 lists them with
the states explored until the error was found, which vary from run to run with
the thread schedule. The whole run took 13 min 24 s. The variants show that each
check can fail, and each trace is a counterexample of section 4.

.. table:: Table 4. Variants that must fail

   ======================== ==================================================== ============================================ ============ ========
   Variant                  Change                                               Caught by                                    States       Time (s)
   ======================== ==================================================== ============================================ ============ ========
   bump_cap                 cap per pass 2^(w-1) instead of 2^(w-1) - 1          descriptor carries a withdrawn route         31,544,505   223
   no_scrub_clear           scrub write clears no way                            descriptor carries a withdrawn route         61,985,165   516
   no_close_mark            an open commit does not reject closes in S2 to S6    close accepted on an ID that was not open    262,631      2
   stale_before_s7          bump broadcast reaches S3 to S6 only                 descriptor carries a withdrawn route         19,192       0
   stale_drop_when_full     stale open with the table full leaves without a      one descriptor per request                   212,688      2
                            descriptor
   no_cpout_rollback        core reset keeps an unfinished cpout message         FM: first word inside CFG_DATA               26,140       0
   no_cpin_commit           reset rules as written in the interface              an outstanding CFG_READ is still on its way  1,312        0
                            specification (core side)
   no_cpout_resend          reset rules as written in the interface              an outstanding CFG_READ is still on its way  11,124       0
                            specification (clk_cp side)
   core_writes_cp_notice    the core writes EVENT cp_reset into the cpout FIFO   first message after rst_cp_n is not          445          0
                                                                                 EVENT cp_reset
   ======================== ==================================================== ============================================ ============ ========

4 Counterexamples
=================

4.1 CFG_READ lost at a core reset
---------------------------------

The fabric manager sends CFG_READ and the core takes the word. rst_core_n is
asserted before CFG_DATA is written. The interface specification drops the rest
of a message that the core had started, so CFG_DATA is never sent and the
fabric manager waits for ever. It cannot time the read out either, because a
CFG_READ still queued at the reset is answered after the sweep, and the two
cases look the same from outside.

The fix checked by the model is that a cpin message leaves the crossing FIFO
only when the core has finished it (its write slot issued, or its CFG_DATA
written whole), and that after rst_core_n the core reads that message again from
its first word. A FILL, UPDATE or INVALIDATE applied twice across a core reset
does no harm, because the sweep has cleared the cache and the versions. The
scenario is tests/cases/protocol/cfg_read_core_reset.txt.

4.2 CFG_DATA lost at a control-plane reset
------------------------------------------

CFG_DATA is two words. The first is transferred on cpout and rst_cp_n is
asserted before the second. Both ends abandon the message, as the interface
specification says, and the answer is lost. The fix checked by the model is
that the clk_cp side releases a cpout message from the crossing FIFO only after
its last word has been transferred, and sends it again from its first word
after rst_cp_n, behind EVENT cp_reset. The scenario is
tests/cases/protocol/cfg_data_cp_reset.txt.

With the fixes of 4.1 and 4.2 a reset of one domain alone loses no CFG_READ, so
the fabric manager can wait for every answer. A reset of both domains together
clears the crossing FIFOs, and the specification must then say that every
outstanding CFG_READ is lost. That case is not in the model.

4.3 EVENT cp_reset behind queued cpout words
--------------------------------------------

Two opens miss and their LOOKUPs wait in the cpout FIFO. rst_cp_n is asserted
and released. If the core writes EVENT cp_reset into the FIFO, the queued LOOKUP
leaves first, against the interface specification (the notice is the first
message after the reset, and a queued LOOKUP is still sent). The fix checked by
the model is that the clk_cp side sends EVENT cp_reset itself after the release,
ahead of every queued word. The core still marks the sent lookups unsent. The
scenario is tests/cases/protocol/cp_notice_behind_lookup.txt.

4.4 Unfinished cpout message at a core reset
--------------------------------------------

The core has written the first word of CFG_DATA into the cpout FIFO when
rst_core_n is asserted. If that word stays, it becomes visible together with
EVENT core_reset, and the fabric manager sees a first word inside CFG_DATA. The
writer must discard the words of an unfinished message at its own reset. The
interface specification implies this ("cross whole") but does not say it. The
scenario is tests/cases/protocol/cfg_data_core_reset_write.txt.

4.5 Where the fixes stand
-------------------------

The fixes of 4.1 to 4.4 are in the interface specification (section 8, Tables 11
and 12) and in the RTL. The cpin crossing FIFO keeps a message until the update
engine releases it at the point that Table 12 of that specification gives, and a
core reset rewinds its reader to the first word of that message. The cpout
crossing FIFO releases a message when its last word is transferred, and a
control-plane reset rewinds its reader in the same way. Both FIFOs return
released words to the writer one per cycle, so the crossing pointer stays a Gray
code. The write side of each FIFO already discarded an unfinished message at its
own reset (4.4), and the clk_cp side already sent EVENT cp_reset itself (4.3).

4.6 Pipeline
------------

The pipeline model finds no error with the rules of the interface
specification. The variants of Table 4 give a counterexample for each rule that
carries the version race and the ID handover. Their traces are written up as
tests/cases/protocol/close_races_open_commit.txt (a close issued one cycle
after an open of the ID that it names), update_at_open_s7.txt (an INVALIDATE
whose write slot is in S2 in the cycle that the open is in S7),
stale_open_table_full.txt (an UPDATE races a hit while both pending entries wait)
and version_wrap_scrub.txt (four bumps over a cached way between two visits
of its set).

The first run of the model failed on a fault of the model itself (the close mark
was cleared in S2 after the commit had set it), and the model was corrected.

5 Decisions
===========

The models had to fix points that the interface specification leaves open.
Table 5 gives each, and the RTL and testbench should follow them or say where
they differ.

.. table:: Table 5. Decisions made in the models

   === ============================================================================ ====================================================
   No  Decision                                                                     Reason
   === ============================================================================ ====================================================
   D1  A reject (busy at S4, no_id at S5, no_route replay) travels to S7 and        the descriptor FIFO has one write port
       writes its descriptor there.
   D2  The model ends a no_id reject without the stale check. The RTL applies the   its descriptor carries no route (model), and the
       stale check to every open that is not busy, so a no_id open of a bumped      interface specification, section 7.2, replays
       group replays.                                                               every stale open (RTL)
   D3  When a stale open at S7 and a miss at S4 both need the last free entry in    the older request goes first (model)
       one cycle, the model serves S7 first. The RTL serves the miss, and the
       stale open ends busy.
   D4  An entry freed by a replay issued in S1 is free from the next cycle.         the free search uses the table as it stood at the
                                                                                    start of the cycle
   D5  The lowest-numbered ready entry replays first.                               simple fixed priority
   D6  A lookup given up rejects the waiting entries of its destination only.       a ready entry already has a route and replays, and
       The interface specification says so in section 5.5.                          rejecting it would lose a usable route
   D7  A close always reads its bank in S2, also when its ID is buffered, and       a buffered write cannot retire under a read that
       compares the buffer including the write entering it in that cycle.           bypasses it
   D8  The model hands a freed ID out again from the cycle after the close's S7,    worst case for the close mark
       faster than the specification's eight cycles.
   D9  A scrub visit with no valid way or no stale way issues no further slot.      saves slots
   D10 A bump counts against the pass cap when its read slot issues. The cap        one operation at a time, so no bump can start
       counter is cleared when a pass's first visit starts.                         between a check and its write
   D11 A held UPDATE or INVALIDATE waits at the head of the stream without taking   otherwise the scrub visit that ends the hold can
       the update engine.                                                           never start (deadlock)
   D12 Resets of one domain happen while the other domain is out of reset.          resets of both clear the crossing FIFOs (4.2)
   D13 One reset notice covers every reset of its domain before it is written.      the notice reports a state, not a count, and
       In the model EVENT core_reset also answers an owed cp_reset notice. The      a core reset empties the pending table
       RTL sends both, EVENT cp_reset first and EVENT core_reset next.
   D14 cpout messages written before a core reset are still sent, ahead of          they are whole and correct
       EVENT core_reset.
   D15 The fabric manager keeps at most one CFG_READ outstanding, accepts a         duplicates are legal (specification section 8)
       duplicate LOOKUP, and may send FILL for any destination at any time.
   === ============================================================================ ====================================================

Two rules of the specification turned out not to be needed for correctness.
Without the woken mark (an open that missed on the installed destination
replays at once) the pipeline model still finds no error, with 44,375,380
states in 386 s, and the open waits for a second LOOKUP instead. Without marking
sent lookups unsent at rst_cp_n the message model still finds no error, with
3,997,663 states in 73 s, because no whole LOOKUP is lost by a reset of one
domain. Both rules are kept, the first for miss latency and the second for a
fabric manager that loses requests in its own interface.

The write-buffer depth holds at every size, not only the model's. Let C be the
number of closes of a bank in S3 to S7 after a cycle. In each cycle C gains one
if S2 held a close of the bank and loses one if S7 held one. The buffer gains a
write only when S2 holds a close of the bank and S7 an open of it, so C gains
one as well. In a cycle without a close read the buffer retires one write, and
C falls by one at most, and only when S7 held a close, in which cycle no write
enters. The buffer therefore never holds more writes than C, which is at most
five, so five entries never overflow. The model checks the invariant in every
state that it reaches.

6 What the models leave out
===========================

The following is not in the models, either to keep each run under 300 s or
because it is not part of the protocol.

* UPDATE in the message model. It is framed like FILL, and its version effects
  are in the pipeline model.
* CFG_WRITE, EVENT malformed and EVENT bump_held, which expect no answer.
* Lookup retries (the model gives up at the first time-out). Resent LOOKUPs are
  produced by rst_cp_n instead.
* Resets of both domains at once, and the pointer clear that they cause.
* Core reset in the pipeline model. Every table returns to the model's start
  state, and the message model covers the crossing.
* Replacement state and victims. With two destinations and two ways the way
  written is always a matching or an invalid way, which the model asserts.
* Tenant, path selection, sequence split, configuration values and descriptor
  contents other than version, ID and connection record.
* Back-pressure on desc_ready (the FIFO drains every cycle). Credits still run
  out with two requests in flight.
* The buffer bypass read and a write buffer deeper than one. Two credits allow
  only two requests in flight, and the bypass needs an open at S7, a close of
  another ID of the bank in S2 and a close of the open's ID in S1. Three
  credits exceeded 109 million states in 900 s. The directed tests of Table 6
  cover the bypass and the five-entry burst.
* The timing of SCRUB_INTERVAL, LOOKUP_TIMEOUT and the crossing latency. Each
  event may happen in any cycle, which includes every real timing.

7 Directed tests
================

Each counterexample and each case that the models leave out becomes a directed
test. Table 6 lists them with the expected outcome and the testbench run that
should carry them. The scenario files give the steps cycle by cycle.

.. table:: Table 6. Directed tests

   ===================================================== ========================================================== ============
   Case (scenario file in tests/cases/protocol/)          Expected outcome                                           Run
   ===================================================== ========================================================== ============
   close k = 1 to 7 cycles after an open of its ID       k up to 5 not_open, k of 6 or more ok with the open's      ids
   (close_races_open_commit.txt)                         record
   INVALIDATE or UPDATE write in each of the open's      write up to S2 new version; S3 to S7 replay, never ok      races
   S2 to S7 cycles and after (update_at_open_s7.txt)     with the old version; after S7 ok with the old version
   UPDATE races a hit with the pending table full        open busy, its ID free again, one descriptor per request   races
   (stale_open_table_full.txt)
   bumps of a cached way's group past the wrap           bump_held when the cap is reached; the way is cleared;     wrap
   (version_wrap_scrub.txt)                              the open misses and sends LOOKUP
   rst_core_n after the core takes CFG_READ              EVENT core_reset, then exactly one CFG_DATA                core_reset
   (cfg_read_core_reset.txt)
   rst_core_n between the CFG_DATA words                 no lone CFG_DATA word; EVENT core_reset, then CFG_DATA     core_reset
   (cfg_data_core_reset_write.txt)
   rst_cp_n after CFG_DATA word 1 on cpout               EVENT cp_reset, then CFG_DATA whole, once                  cp_reset
   (cfg_data_cp_reset.txt)
   rst_cp_n with two LOOKUPs queued                      EVENT cp_reset first, then the queued LOOKUPs, then the    cp_reset
   (cp_notice_behind_lookup.txt)                         resent ones
   open of bank b commits while a close of another ID    the close of the open's ID is ok and returns the open's    ids
   of bank b is in S2, and a close of the open's ID      record (read from the write buffer)
   follows one cycle later (no file, not in the model)
   five opens on IDs of one bank, then five closes of    buffer holds five writes without overflow; every close is  ids
   older connections of that bank, back to back, then    ok with its own connection's record, the last five from
   closes of the five new IDs (no file, not in the       the buffer or the bank
   model)
   ===================================================== ========================================================== ============
