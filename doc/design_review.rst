.. ----------------------------------------------------------------------------
.. design_review.rst  Review findings, fixes and covering runs
.. ----------------------------------------------------------------------------

===============
Design review
===============

1 Findings
==========

The architecture was reviewed before design work by reviewers who had only the
requirements and the architecture plan. They worked concrete cases through it,
recomputed its budgets and reported the faults that they could show. These are
R1 to R11, R12 and R13 were added for the floorplan of release 1.1, R14
to R17 for the grid revision of release 1.2, R18 to R22 for the spare
cells of release 1.3 and the metal-only change planned as release 1.4, and
R23 to R27 for the work order of that change.
Cases C1 to C4 were found later by reading the design, C5 by the protocol
model, C6 by the first routing run and C7 by the closing run of release
1.1, and each was checked as its row notes. C8 to C11 were found after
release 1.3 by directed simulation runs and by reading the constraints, and
release 1.5 fixes them. Runs are named by their testbench names (+test=...),
and the other covers are runs of the flow. A status of "passes" means that
every named run passes on the RTL, "open" that the case is still failing,
"partly" that a named run or check is still
open, and "planned" that the covering run has not been made. Table 1 lists
every case.

.. table:: Table 1. Review findings

   === ================================================== ======== ============================================== ======================== =======
   ID  Failing case                                       Severity Fix or reason for none                         Covered by               Status
   === ================================================== ======== ============================================== ======================== =======
   R1  Set 0x05 holds ways of four groups. A scrub slot   high     The scrubber is an update-engine operation     wrap                     passes
       could read only one generation entry and could not          with a tag read, up to four generation reads
       write the tag word, so a way of group 0x11 cached           and a write slot. Bumps are capped at 2^14 - 1
       at version 2 survived 2^15 bumps and was hit                per pass.
       again.

   R2  With opens and closes alternating, one close in    high     A write buffer per connection bank, so closes  workload at the chosen P partly
       five waited for its connection bank, giving 0.785           are never held. P is limited to depths that    and at the smallest
       requests per cycle at P = 32. A depth chosen for            meet 0.75 before it is set for the instance    allowed P
       size alone could fall below 0.75.                           count.

   R3  With 31 of 32 pending entries in use, four misses  high     A miss or stale open that finds no free entry  backpressure, races      passes
       on consecutive edges each saw one free entry and            ends with status busy. Busy descriptors are
       three found none at S4. With cpout_ready low the            not counted in the throughput figure.
       table filled and stopped every hit.

   R4  A core reset after words 1 to 3 of a FILL made the high     The clk_cp side frames messages and marks      core_reset               passes
       core read word 4 as a first word, and some path             first words. The core drops words up to a
       words decode as FILL. A half-sent CFG_DATA made             first word after its reset. cpout messages
       the reset notice read as its second word.                   cross whole.

   R5  An exact range x w / W split needs a 16-bit divide high     The range is a power of two. S5 reads          placed timing, latency,  partly
       of about 1.6 ns at SS, and two more stages would            floor(2^16 / W) from a table, S6 multiplies    workload
       break the 8-cycle latency.                                  and shifts, and the last kept path takes the
                                                                   remainder.

   R6  A control-plane reset with four accepted           medium   Every message whose last word was accepted is  cp_reset, both_resets    passes
       INVALIDATE messages still queued dropped them               applied. FIFO pointers are cleared only with
       without notice. After a core reset the sweep left           both domains in reset. A notice follows either
       every range at zero.                                        reset, and the sweep writes DEFAULT_RANGE.

   R7  Tenant T closes ID 1 twice. The stored record      medium   A close is rejected unless the ID is committed ids                      passes
       still matches, so the second close passes and ID 1          and the stored tenant matches.
       can be given to two opens.

   R8  The 64-bit connection word has no room for the     medium   A 2-bit path count per ID is kept in flops     paths                    passes
       kept-path count, so a close descriptor cannot tell          beside the free bitmap.
       two kept paths from four.

   R9  Sequential hot destinations all fall in group 0,   medium   Hot destination i is i << 16, alone in set i   workload (prints the hit passes
       so every UPDATE made the others stale, with 2%              and group i, and each UPDATE names a hot       ratio)
       hits and 0.24 requests per cycle.                           destination.

   R10 A clock trunk buffered from the west edge puts     medium   clk_core is carried unloaded to the midpoint   clock tree report,       passes
       about 190 ps between the ends of the strip, so              and fanned out by a balanced tree. No clock    sign-off clocks check
       request and descriptor registers differ by about            gate drives a port register.                   (run 11: port registers
       95 ps against a 56 ps window.                                                                              within 35.3 ps of mean)

   R11 The kit's SRAM model ORs a write into the old      low      The project's own model, in which a write      four-state reset run     passes
       word, so the sweep's zero writes clear nothing and          replaces the word, is used by every
       simulations start from unknown tags.                        simulation.

   C1  Five opens with even IDs followed by five closes   high     Five entries per bank, since S2 and S7 are     ids (write-buffer        passes
       of older even IDs meet on bank 0 in five                    five slots apart.                              burst), RTL assertion on
       consecutive cycles and overflow a two-entry write                                                          overflow
       buffer.

   C2  A repeated close reads an ID's old record in S2    high     An ID counts as open only after its open       ids (repeated close)     passes
       while another tenant's open of that ID commits. At          commits at S7, and that commit rejects every
       S7 the ID is committed and the old tenant matches,          close of the same ID in S2 to S6.
       so the new connection is freed.

   C3  After rst_cp_n alone the fabric manager sends the  high     rst_cp_n also resets the fabric manager's      cp_reset (reset after    passes
       rest of a cut message, and its words are decoded            stream interface, so both ends restart         every word of a message)
       as new commands.                                            framing.

   C4  A route update applied during the sweep after a    medium   No update-engine operation or configuration    core_reset (UPDATE in    passes
       core reset is partly erased when the sweep reaches          message starts before the sweep ends.          the first cycle after
       its set or group.                                                                                          release)

   C5  The core takes a CFG_READ and rst_core_n is        high     A cpin message leaves its FIFO only when it    core_reset, cp_reset     passes
       asserted before CFG_DATA is written, or rst_cp_n            has taken effect, and a cpout message only     (CFG_READ swept by each
       cuts CFG_DATA after its first word. The answer is           when its last word is transferred. A reset     reset), protocol model
       lost and the fabric manager waits for ever.                 of the reading side rewinds to the message
                                                                   start.

   R12 Run 13's worst setup path (+7.2 ps at SS) runs     high     The pending table sits in the way-select bay   run 14 at global route   passes
       from the pending table into the descriptor FIFO.            next to the descriptor bay, and request input  (FIFO +47.0 ps, replay
       A floorplan with the two at opposite ends of the            and issue in the hit-check bay, so replays     to issue +209.3 ps);
       strip adds about 80 ps of buffered wire and 20 ps           cross one column pair. No register stage was   closing run 15
       of unshared clock derate.                                   needed.

   R13 M4 is blocked over the macros and M5 and M7 run    high     The update engine sits beside the tag and      column crossing count    passes
       north to south, so every east-west net crosses a            generation pin edges. Crossing nets are        (run 14: tag 104, ways
       macro column on M6 alone, about 1,200 free tracks           counted per column against the free M6         2 and 3 830 of 1,220);
       over 84 um. With the update engine west of the              tracks, and M6's global-route adjustment is    overflow 0 at global
       tag column about 860 nets would cross it.                   0.10 (0.25 overflowed over ways 2 and 3).      route (runs 14 and 15)

   C6  The detailed router finds no access point for      high     Release 1.1 stands every macro in its own      trial of                 passes
       any signal pin of a quarter-turned macro, since             orientation (R0 or MY) in full-height columns, runs/macro_unturned.rst
       M4 is one-direction only and the kit's VIA45                with pin centres on M4 tracks, so the router's (0 router and 0 judged
       reaches outside the macro, so the block cannot              own pin access reaches every pin along M4. The deck markers);
       be routed. Release 1.0 kept the macros turned,              access pads and -no_pin_access are gone. The   check-macro-access and
       and the deck's 44 nm M4 width then failed at                core height is the tallest macro (section 7 of drc of closing run 15
       the 24 nm pins (30 markers in run 13).                      the specification).

   C7  The two connection banks stand stacked and         medium   Release 1.2 stacks the banks 0.192 um apart    routing check of closing passes
       abutting in one column. The upper bank's first              (four M4 pitches, so the pins stay on tracks;  run 19 (0 router
       pin lies 48 nm above the shared edge, and the               the core has 0.216 um to spare), and           markers; runs 15 and
       kit's M4 spacing table asks 72 nm next to a wide            check_floorplan holds the gap, with a bad      16 had one);
       shape, which the router takes the lower bank's              case of abutting banks. The deck, which draws  check_floorplan bad
       obstruction to be (run 15: one marker).                     the banks as their LEF pins, passed before.    case (banks abutting)

   C8  Under full-rate traffic, rst_core_n falls mid-     high     A register behind each two-stage synchronizer  core_reset_entry,        passes
       cycle. The core is in reset from the second edge            is the domain's reset, and the port registers  cp_reset_entry and the
       on, but req_ready and desc_valid, cleared by that           are cleared from the synchronizer output one   no-transfer-in-reset
       reset, stay high one more cycle, so a request is            cycle ahead of it. Reading the first stage to  invariants
       taken and a descriptor sent while the logic behind          close the ports one edge earlier was rejected,
       them is in reset. cpin_ready and cpout_valid do             since the crossings check requires each stage
       the same on clk_cp.                                         but the last to feed only the next.

   C9  The fabric manager sends CFG_READs back to back    high     The cpin write side (acceptance, framing count cp_reset_entry (reads,   passes
       and its interface, reset by the same rst_cp_n               and the FIFO's write reset) leaves the running CFG_WRITE and UPDATE at
       through its own synchronizer, sends until the edge          state one cycle after the domain, and an       the last edge)
       before the block is in reset. That word is pushed           invariant checks that every word taken on the
       one cycle after its transfer, when the FIFO's               wire is written.
       write side is already reset, so the read is never
       answered.

   C10 A FILL or UPDATE whose write slot falls in the     medium   A follower of a lookup given up goes to        give_up_race at depths   passes
       cycle after a lookup's last time-out makes the              no_route ahead of a wake in the same cycle.    16 and 48
       joined entries ready, while the owner has already
       ended no_route, so one lookup ends both ways.

   C11 The SDC derates the SRAM macros' delay arcs only,  medium   set_timing_derate -cell_check with early and   macro input timing       passes
       so their flat 50 ps setup and hold checks get none          late factors of 1.10 on the three macro        report; slack of run 39
       of the 10% margin that the specification gives              masters, which raises both checks to 55 ps.
       them, and the thinnest FF hold endpoints are the
       tag macro's inputs.

   R14 Straps over a macro follow a pitch counted from    high     Straps over each macro are placed from its own release 1.2 record         passes
       the core edge: the connection column has one VDD            box, found by query, with as many VDD as VSS   (drop by segment,
       strap and two VSS straps, and the worst VDD node            straps over it: 6 M5 and 3 M7 pairs over each  strap count per macro,
       hangs on that one strap. Moving a column changes            column, 3 and 2 over the generation table. The runs/ir_segments.rst and
       which macro falls between two straps.                       floorplan was settled first (run 17).          floorplan_1_2.rst); ir
                                                                                                                  of closing run 19

   R15 A bay of 14 um loses its rows to the 1.08 um       high     The west bay is gone, and the three bays are   check_floorplan and its  passes
       pin-edge halo (rows of 12.92 um are cut), so a              77 to 106 um wide. check_floorplan measures    bad case (rows cut in
       region there has no sites and the bridge fails to           every row level of each open bay after the     bay B); placed picture
       legalize.                                                   halos and fails below 14 um.                   and median-x table
                                                                                                                  (run 17)

   R16 Hold at FF rests on the route repeating: nothing   medium   The chains are ordered by clock-tree leaf      stage table of closing   passes
       repairs hold after detailed route (+13.7 ps at              before hold repair (3,095 hold buffers, 549    run 18; hold-buffer
       global route fell to +3.4 ps in run 15).                    on scan inputs, against 6,645 and 3,658), and  count by sink; ECO
                                                                   the ECO on the routed database slows cells by  bad case
                                                                   Vt swaps where FF hold is under 2 ps, with     (hold_path_fast)
                                                                   setup rechecked, and stops below zero.

   R17 The IR feed points are a hand-made list that no    medium   make signoff writes the list from the build's  power_sources check on   passes
       make target rebuilds; new straps would get no               grid database and stops when the final         release 1.1's list
       feed, and a moved strap stops the check.                    database's strap ends disagree with it.        (checks-bad); ir of
                                                                                                                  closing run 19

   R18 Spare flops on no chain, with scan-in and scan     high     Spare flops are inserted after the scan swap   scan flush of run 22's   passes
       enable tied low: before the scan swap they stop             with data tied low, scan enable on scan_en and final netlist (969
       the scan stage, after it both stitchers chain them          clock on clk_core, are not dont_touch, and are cycles); floorplan
       and they load 0 in shift, so the flush fails;               chained like any other flop.                   check; structure, equiv,
       skipped, full scan is broken.                                                                              rtl and gatesim on runs
                                                                                                                  21 and 22's placements

   R19 A spare lattice of fixed rows meets the generation medium   The lattice is found from the rows left after  check_placement of run   passes
       table with its halos and pin-edge strip, so groups          halos, strips and macros, and each lattice     22 and the placement
       land on the macro or in the hold-buffer strip.              cell takes the free stretch nearest its centre check of run 23; placed
                                                                   (54 groups).                                   picture with spares

   R20 A metal-only change made in the RTL in place, with high     The change is a patch in eco/ applied to a     checksum comparison of   open
       a committed netlist, on a base whose post-route Vt          copy and a script on the rebuilt base, with    run 27 (fails on
       swaps follow the route, breaks the ECO rule and             its own configuration. Release 1.3 made no     instances); frozen check
       cannot be rebuilt.                                          post-route swap, and neither did its rebuild,  of run 33
                                                                   but the rebuild's clock-tree stage mirrored
                                                                   three cells otherwise (run 27), so make stops
                                                                   before the change.

   R21 A base rebuilt without wires reroutes every net,   medium   The change destroys and reroutes only the      release 1.3's stage      passes
       and a route that lands below zero has no repair             changed nets on the routed base, holding every table (run 22); frozen
       once Vt swaps are barred.                                   other net, and releases a held neighbour only  figures and slack of run
                                                                   where a marker names it (11 changed and 3      33
                                                                   released nets in run 32). Release 1.3 closed
                                                                   with +23.5 ps of setup, but with +3.6 ps of FF
                                                                   hold against the 10 ps aimed at.

   R22 A frozen check started from release 1.4's own base medium   The frozen start is the database rebuilt from  frozen check of run 33;  partly
       passes a shifted outline or pin.                            release 1.3's sources. Its outline and pins    checksum comparison of
                                                                   match release 1.3's record, its instances do   run 27
                                                                   not (run 27).

   R23 With layers naming the rerouted layers and except  high     layers names the layers that the change leaves frozen check of runs 26  passes
       naming the spares, the frozen check fails on the            alone (V6 and M7); except is empty. M1 cannot  and 33
       first database.                                             be held, since each reconnected pin takes a
                                                                   new V1 via with its M1 enclosure (a run with
                                                                   M1 listed failed on 11 nets).

   R24 A rebuilt route that costs the tag SRAM's hold     high     On a differing instance or outline checksum    checksum comparison of   passes
       path a few picoseconds makes the base's post-route          make stops; the record gives the first         run 27,
       step swap a cell, so the base is no longer release          differing stage (the clock tree:               runs/release_1_4.rst
       1.3's; editing flow/ then breaks the ECO rule.              optimize_mirroring, 24,566 against 24,567
                                                                   cells mirrored), its cause and the post-route
                                                                   step's swaps (none), and no base script was
                                                                   edited. A new base is left for a decision.

   R25 A differing wire checksum cannot be traced, so the high     From release 1.4 on the checksum gives a sum   base check of run 27;    passes
       mask list could name the wrong masks, and the LEF           per routing and cut layer and per GDS layer,   runs/release_1_4.rst
       has no checksum to compare.                                 and the release record the views' checksums.
                                                                   The mask list is taken from a per-layer GDS
                                                                   comparison with the rebuilt base.

   R26 The change judged at global route, on few paths,   high     Every other net is held as special shapes      endpoint comparison of   passes
       with the router free to move clock wires, can fail          during the route, the router's rule check runs run 32; slack, routing
       only at sign-off.                                           on the spliced database with every net regular and clocks of run 33
                                                                   (run 29 found three corner spacings that the
                                                                   scratch route had missed), and the change is
                                                                   compared with its base endpoint by endpoint at
                                                                   SS, TT and FF on extracted parasitics, with
                                                                   the clock-pin transitions.

   R27 The project's checks on the change read release    medium   Each check of the change reads its final       project checks of run    passes
       1.3's bench, model and databases.                           database and the patched copy; the revision    33; checks-bad
                                                                   byte is read from the tie drivers and compared
                                                                   with the patched revision (it fails on the
                                                                   base); the scan flush reads the base's chain
                                                                   report.

   === ================================================== ======== ============================================== ======================== =======
