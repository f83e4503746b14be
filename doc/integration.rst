.. ----------------------------------------------------------------------------
.. integration.rst  What the chip needs from and for the block
.. ----------------------------------------------------------------------------

================================
Coronet-CE integration notes
================================

1 Block
=======

The NIC carries two copies of ``coronet_ce``, one for each network port. Each
copy is a hard block of 382.860 x 86.400 um (core 380.700 x 84.240 um), placed
as a strip between the transport engine to the north and the control-plane
complex to the south. Since release 1.1 the SRAM macros stand in their own
orientation, so the core is as tall as the tallest macro, and the block is
3.780 um taller and 17.874 um shorter than release 1.0's (400.518 x 82.620 um).
Release 1.2 keeps that outline. Its control-plane pins moved from under the
west end of the block to under the hit-check bay (Table 3). Release 1.3 is 0.216 um
longer (382.860 x 86.400 um), since the core follows the synthesized area,
its pins move by up to 0.192 um along the north and south edges (Table 3),
and the block carries spare cells for a later
change in metal and via layers only: 54 groups of 16 cells (864 cells,
92.1 um2) about 20 um apart over the logic bays, each group with its own tie
cells and one scan flop on a chain. The identifier's low byte, the revision
(0x02), is built from tie cells that such a change can reconnect (Coronet-CE
specification, sections 7 and 14).
The chip floorplan must give each copy that outline. The block uses metal
layers M1 to M7, including M6 and M7 for its power grid and for signals, and
the product has no layer above M7. Chip wiring and the chip's supply grid must
therefore go around the block, and the block's supply is joined at its edges
(section 4).

The outline and the pins (Table 3) are release 1.3's, which release 1.5
keeps. The scan chains, the port arcs (Table 4), the IR drop (Table 6), the
clock arrivals (Table 7) and the sign-off status (section 9) come from run
38, the layout of release 1.5, and run 39, its recorded sign-off run.

2 Hand-off views
================

``make handoff`` writes every view from the final database of one build
(build/coronet_ce/6_final.odb and the GDS, netlist and parasitics written with
it) into one folder, build/coronet_ce/handoff/. Each Liberty corner, the LEF
and each mode's constraints are written in a session of their own. The folder
is complete when its checksum list, SHA256SUMS, exists. Table 1 lists the
views and what each leaves out.

.. table:: Table 1. Hand-off views

   ======================= ============================================ ==================================================
   File                    View                                         Leaves out
   ======================= ============================================ ==================================================
   coronet_ce.gds          layout for chip assembly, DRC and LVS        the SRAM layouts, since the kit's macros are
                                                                        empty cells
   coronet_ce.lef          outline, signal pins on their edges and      antenna data on the pins, so a chip antenna check
                           layers, supply pins (the M7 straps), and     does not see the block's gates
                           obstructions on M1 to M7 (section 2.1)
   coronet_ce_CORNER.lib   timing model at SS (0.63 V, 100 C), TT and   power data and pin limits. Arcs through the SRAMs
                           FF, one file each                            rest on their typical-only views and are
                                                                        estimates. On-chip variation of the clock paths
                                                                        is not separated (section 2.1)
   coronet_ce.v            routed netlist with the 16 scan chains       fill, tap cells and supply connections
   coronet_ce.spef         extracted parasitics                         corner spread (the kit has one set of rules,
                                                                        which serves every corner)
   coronet_ce_func.sdc     functional mode, scan_en held at 0           \-
   coronet_ce_shift.sdc    shift mode, scan_en held at 1, 100 MHz       \-
   ======================= ============================================ ==================================================

The Liberty views are written from the flow's constraints, in which scan_en is
free, so each arc is the worse of the functional and the shift paths. The port
drivers of the SDC are left out while they are written, because
write_timing_model would count them into every arc. The SDC files name their
reference registers explicitly (the register nearest the mean clock arrival
at SS, section 5). Note that OpenSTA stops the clock behind a clock gate whose
test enable is held at 1, so in a chip run with the shift SDC the registers
behind the block's 32 clock gates are untimed. The sign-off command times
them.

Each routing layer of the LEF is obstructed over the whole core. In the
1.08 um margin between core and die edge, where the pins are, the obstructions
are the block's own metal on that layer as it lies, and the metal of each
pin's own net in the margin is written as part of that pin's port rather than
as an obstruction. The block's router keeps the layer above every signal pin
clear for 0.4 um from the die edge and 0.12 um either side of the pin centre.

2.1 Check of the views
----------------------

The LEF's pin sides and the Liberty's port arcs were read once against the
Coronet-CE specification, sections 7 and 11, on the views of run 11 (release
1.0). The margins were not computed again on the views of release 1.1, whose
pin edges are those of Table 3 and whose port arcs are read in section 3.1.
Table 2 gives the result for run 11. Every signal pin lies on its specified edge and layer, and
every port budget is met at every corner. The health pins lay under the tag
and generation macros, where release 1.0's floorplan placed them. The
margins are computed from the worst arc of each interface, the mean clock
arrival of the run-11 sign-off, the period, and 35 ps of setup and
8 ps of hold uncertainty, with a 10 fF load on outputs. Setup and output
margins are lowest at SS and hold margins at FF, and those corners are given.

.. table:: Table 2. Views against the specification (run 11, release 1.0)

   ==================== ========== ========= =========== =========== =========== ===========
   Interface            LEF edge,  Specified Input setup Input hold  Output max  Output min
                        layer      edge      margin (ps) margin (ps) margin (ps) margin (ps)
   ==================== ========== ========= =========== =========== =========== ===========
   transport request    north, M5  north     200         49          438         82
   open descriptor      north, M5  north     93          115         251         58
   port health          south, M5  south     246         56          \-          \-
   control-plane in     south, M5  south     1,116       31          992         88
   control-plane out    south, M5  south     592         46          934         63
   clocks, resets, scan west, M4   west      \-          \-          \-          \-
   ==================== ========== ========= =========== =========== =========== ===========

The resets and scan_en have setup arcs only, since their hold is not checked,
and every scan port is timed on the clock of its chain. req_data[60] and
req_data[61], the reserved bits, have no arcs.

The arcs count from the mean arrival, so they leave out the on-chip variation
between the chip's registers and the block's capturing register. The block's
own timing of the hand-off netlist, parasitics and functional SDC in OpenSTA
gives 50.4 ps for the worst input path at SS (desc_ready into a clock gate of
the descriptor FIFO), where Table 2 gives 93 ps. A chip that times the block
by its Liberty should therefore hold back at least 43 ps of setup margin on
the descriptor ports. The same run reproduces the sign-off slack of run 11 at
SS (setup +14.8 ps in func and +355.4 ps in shift, hold +20.0 ps in func).

2.2 Pin access
--------------

Release 1.0's LEF wrote the metal of each pin's own net in the margin as an
obstruction, which covered up to 52 nm of the 96 nm pins, and a chip router
marked every south pin against it (324 markers on 132 pins). The block's
router also dropped some north nets from M7 through an M6 pad onto the pin
inside the margin, and a chip router whose tracks lay 8 to 24 nm off the
block's found no path to ten of those pins. Release 1.1 writes each pin's own
margin metal into its port and keeps the layer above every signal pin clear
next to the die edge in the block's route (section 2).

tests/cases/top_access places the block as a macro in a test top, joins
every signal pin to a top-level pin and routes the top with OpenROAD on M2 to
M7. ``make top-access LEF=FILE`` runs it with the block on the top's track grid
and 8, 16 and 24 nm off that grid in x and y, and it passes only when every pin
is reached with no router marker at every offset.

On release 1.2's LEF (run 18) the top's router reached all 493 pins with no
marker on the grid. Off the grid it stopped at 8, 16 and 24 nm with DRT-0073
(no access point) on req_data[60]. The reserved bits req_data[60] and
req_data[61] are the only pins that carry no metal of their own in the margin,
because the block does not connect them. With those two pins left open in the
top, the other 491 were all reached with no marker at each of the three
offsets. Release 1.1's LEF had stopped off the grid on cpout_data[22] (8 and
24 nm) and on clk_core (16 nm). Release 1.3's LEF (run 22) gives the same
result: all 493 pins with no marker on the grid, and DRT-0073 on
req_data[60] at 8, 16 and 24 nm.

The chip must therefore place the block on its M4 to M7 track grid, with the
block's origin a multiple of 0.576 um from the origin of the chip's tracks in x
and y. That placement is the only one on which every pin was reached in both
releases. The runs are recorded in the record Pin access from a chip top
through the LEF, section 5.

3 Pins
======

The ports are listed in the Coronet-CE interface specification, section 2.
Table 3 gives their places on the block, generated from the hand-off LEF by
scripts/pin_table.py (``python3 scripts/pin_table.py
build/coronet_ce/handoff/coronet_ce.lef 3``), and is not edited by hand.
Positions are pin centres in um from the south-west corner, measured along the
edge (x on the north and south edges, y on the west edge). The bits of each
bus run in order from the first position to the last.

.. table:: Table 3. Pins by edge

   ===== =========== ==== ======== ===== ========== =========
   Edge  Port        Pins Bits     Layer First (um) Last (um)
   ===== =========== ==== ======== ===== ========== =========
   north req_valid   1    \-       M5    29.100     29.100
   north req_data    64   0 to 63  M5    30.252     103.884
   north req_ready   1    \-       M5    105.084    105.084
   north desc_valid  1    \-       M5    262.716    262.716
   north desc_data   256  0 to 255 M5    263.148    361.308
   north desc_ready  1    \-       M5    361.692    361.692
   south cpin_valid  1    \-       M5    23.964     23.964
   south cpin_data   32   0 to 31  M5    24.540     42.108
   south cpin_ready  1    \-       M5    42.684     42.684
   south cpout_valid 1    \-       M5    43.260     43.260
   south cpout_data  32   0 to 31  M5    43.836     61.404
   south cpout_ready 1    \-       M5    61.980     61.980
   south health_vec  64   0 to 63  M5    164.556    210.156
   west  scan_in     16   0 to 15  M4    18.588     39.084
   west  scan_en     1    \-       M4    40.476     40.476
   west  rst_core_n  1    \-       M4    41.820     41.820
   west  clk_core    1    \-       M4    43.212     43.212
   west  clk_cp      1    \-       M4    44.556     44.556
   west  rst_cp_n    1    \-       M4    45.948     45.948
   west  scan_out    16   0 to 15  M4    47.292     67.788
   ===== =========== ==== ======== ===== ========== =========

3.1 Port arcs
-------------

Table 4 gives the timing arcs of each port in the Liberty view of run 38's
hand-off at SS (coronet_ce_SS.lib), release 1.5, which are the same as those
of runs 15, 18 and 32. It is generated by scripts/port_arcs.py
(``python3 scripts/port_arcs.py build/coronet_ce/handoff/coronet_ce_SS.lib
--rst 4``) and is not edited by hand. The TT and FF views give the same rows. The script reads the ports table of the Coronet-CE interface
specification, section 2, and fails on every port whose direction, clock or
arc types differ from it, or that only one of the two has.

.. table:: Table 4. Port arcs of coronet_ce_SS

   =========== ===== ========= ================ ==================================================================================
   Port        Width Direction Clock            Arcs
   =========== ===== ========= ================ ==================================================================================
   clk_core    1     input     (clock)          min_clock_tree_path max_clock_tree_path
   clk_cp      1     input     (clock)          min_clock_tree_path max_clock_tree_path
   rst_core_n  1     input     clk_core         setup_rising
   rst_cp_n    1     input     clk_cp           setup_rising
   req_valid   1     input     clk_core         setup_rising hold_rising
   req_data    64    input     clk_core         setup_rising hold_rising [63:62, 59:0]; none [61:60]
   req_ready   1     output    clk_core         rising_edge
   desc_valid  1     output    clk_core         rising_edge
   desc_data   256   output    clk_core         rising_edge
   desc_ready  1     input     clk_core         setup_rising hold_rising
   health_vec  64    input     clk_core         setup_rising hold_rising
   cpin_valid  1     input     clk_cp           setup_rising hold_rising
   cpin_data   32    input     clk_cp           setup_rising hold_rising
   cpin_ready  1     output    clk_cp           rising_edge
   cpout_valid 1     output    clk_cp           rising_edge
   cpout_data  32    output    clk_cp           rising_edge
   cpout_ready 1     input     clk_cp           setup_rising hold_rising
   scan_en     1     input     clk_core, clk_cp setup_rising (clk_core), setup_rising (clk_cp)
   scan_in     16    input     clk_core, clk_cp setup_rising hold_rising (clk_cp) [15]; setup_rising hold_rising (clk_core) [14:0]
   scan_out    16    output    clk_core, clk_cp rising_edge (clk_cp) [15]; rising_edge (clk_core) [14:0]
   =========== ===== ========= ================ ==================================================================================

Every data input has setup and hold arcs on the clock of its interface, and
every output has a clock-to-output arc only, so no path through the block is
combinational. The clocks carry only their insertion delay. req_data[61:60],
the reserved bits, have no arcs, because the block ignores them. Each scan
port is timed on the clock of its chain. The specification names both clocks
for scan_out without the clock of each bit, so scan_out is checked only for
one of the two clocks on every bit.

Three ports have a setup arc and no hold arc, because the block's constraints
bound them without a hold check. The Coronet-CE interface specification,
section 2.1, gives each bound and the rule that the chip must keep, and its
ports table marks these ports as having no hold check, so the script expects
setup arcs alone on them. Table 5 gives the cause of each.

.. table:: Table 5. Ports timed without a hold check (runs 15 and 18, SS, TT and FF)

   ========== ================================ ==================================================================
   Port       Liberty                          Cause
   ========== ================================ ==================================================================
   rst_core_n setup_rising on clk_core         The reset enters the data pin of its synchronizer's first flop,
                                               because no scan flop of the kit has an asynchronous reset. The
                                               constraints bound that wire to one clk_core period and check no
                                               hold on it.
   rst_cp_n   setup_rising on clk_cp           The same, bounded to one clk_cp period.
   scan_en    setup_rising on clk_core and     The constraints bound every path from scan_en to one shift period
              clk_cp                           and check no hold on it, because it changes only between shift
                                               cycles.
   ========== ================================ ==================================================================

The setup arcs of the resets describe only the block's bound on the wire to
the first synchronizer stage, and a chip that drives a reset asynchronously
can set a false path on it. On the views of run 18 and of run 22 the script
passes at SS, TT and FF (20 ports each). ``make signoff`` runs it on the build's own hand-off views
at every corner (``make check-port-arcs``), and the views of a build that
differ from the specification fail the sign-off target.

The cell's area attribute ends at the line end without a semicolon in every
view, as OpenSTA writes it. Common Liberty readers accept this, and the script
reads it with a note.

4 Power
=======

The chip's VDD and VSS reach the block only through its M7 straps, which run
the full height of the block and end on its north and south edges. There are
52 VDD and 52 VSS straps, 0.544 um wide, in pairs with the VSS strap 0.64 um
east of its VDD strap. Three pairs stand over each 16.72 um macro column and
two over the generation table, spread from each macro's own edges, and the
bays hold pairs at 9.0 um or less, so the pitch is not uniform. The feed
points, one at each strap end, are listed in the [power] section of the
sign-off configuration (signoff/coronet_ce.toml), which make signoff writes
from the build's grid. Inside the block, M5 straps join the SRAM macros'
horizontal M4 rails through V4. The LEF gives each strap as a supply pin over
its whole length, with a short pin at each end.

The chip must connect its supply to the ends of every strap on both long
edges, on M7, for example by continuing each strap across the edge to a chip
rail along that edge. It cannot reach the straps anywhere else, because the
block obstructs every layer up to M7 and there is no layer above it.

The block's share of the static IR-drop budget is the specification's 3% of
the supply on each rail, counted from the strap ends on the north and south
edges. The chip's own drop up to those points adds to it and must be budgeted
at chip level. Table 6 gives the drop of release 1.5's design
(run 38) at TT (0.7 V) with the power of the workload run (73.3 mW), as
sign-off run 39 measured it with the strap ends as sources. That power counts
about 53.7 mW for the macros, since the sign-off command adds the specified
macro power to each macro's own view. Release 1.2's run 19 read 2.38% and
2.34% at the same point.

.. table:: Table 6. Static IR drop of run 39

   ================================================= ================ ================
   Point                                             VDD              VSS
   ================================================= ================ ================
   worst node (connection bank 1's supply point)     2.39% (16.7 mV)  2.35% (16.5 mV)
   ================================================= ================ ================

Release 1.1 read 3.94% and 3.15% at the same point, where one VDD strap and
two VSS straps stood over the connection column.

5 Clocks and port timing
========================

Each copy takes clk_core at 900 MHz and clk_cp at 400 MHz, asynchronous to
each other. Both clocks run at 100 MHz in shift mode. The clocks enter on the
west edge, and clk_core is carried by a trunk to the middle of the block
before its tree fans out (Coronet-CE specification, section 9).

Table 7 gives the mean arrival of the rising clock edge at the block's
registers, counted from the block's clock pin, and how far the farthest port
register lies from that mean. The figures are from the clocks check of
sign-off run 39 of release 1.5 in the functional mode, over 491 clk_core and
86 clk_cp port registers.

.. table:: Table 7. Clock arrival at the registers (run 39)

   ========= ======== ============== ==================================
   Clock     Corner   Mean (ps)      Farthest port register (ps)
   ========= ======== ============== ==================================
   clk_core  SS       403.7          46.6
   clk_core  TT       307.2          48.3
   clk_core  FF       251.8          50.8
   clk_cp    SS       135.4          7.9
   clk_cp    TT       100.0          7.0
   clk_cp    FF       79.4           6.5
   ========= ======== ============== ==================================

The port budgets of the Coronet-CE specification, section 11, count from this
mean arrival. The chip meets them when its registers on the port paths are
clocked at the mean arrival and its own part of each path fits the budget.
At SS, for example, a request bit launched by a chip register clocked 404 ps
after the edge at the block's clk_core pin must reach its pin within 445 ps,
and a descriptor bit may take 445 ps of chip wiring and logic to a register
clocked at the same instant. Every minimum delay is 0, so the chip needs no
hold margin of its own on these paths beyond its clock skew to that instant.

6 Resets
========

rst_core_n and rst_cp_n are asynchronous, active-low inputs, synchronized
inside the block. Their rules are those of the Coronet-CE interface
specification, section 8. Table 8 puts them in the order in which the chip
applies them.

.. table:: Table 8. Reset sequence

   ==================================== =============================================================
   Step                                 Requirement
   ==================================== =============================================================
   power-up                             both clocks running, both resets asserted together and
                                        overlapping for at least 40 ns
   reset of one domain                  held low for at least 40 ns (36 clk_core or 16 clk_cp
                                        cycles)
   reset of the other domain next       not started within 20 ns after the first reset ends,
                                        unless the two overlap by 40 ns
   after rst_core_n is released         table sweep of 256 clk_core cycles (284 ns), with req_ready
                                        low until it ends. cpin words can be accepted during the
                                        sweep, and no message takes effect before it ends
   ==================================== =============================================================

The fabric manager's stream interface for each copy must be reset by the same
rst_cp_n as the block, so that both ends restart framing together. A cut
message is otherwise completed by the fabric manager after the reset and read
by the block as new commands.

7 Scan
======

The block has 16 scan chains on scan_in[15:0] and scan_out[15:0], each within
one clock domain. Their final order is made in the clock-tree stage, by
clock-tree leaf, and listed in 4_cts_scan_chains.rpt. Table 9 gives their
lengths in run 38, the layout of release 1.5, whose chains hold the
54 spare flops as well.

.. table:: Table 9. Scan chains

   ================================ ========= ===========
   Chains                           Clock     Flops each
   ================================ ========= ===========
   0, 7                             clk_core  688
   1 to 6, 8 to 14                  clk_core  689
   15                               clk_cp    660
   ================================ ========= ===========

All 16 chains flushed on run 38's final netlist in 969 shift cycles.

In shift mode scan_en is 1 and the scan ports have 2.0 ns of input and output
delay on the 10 ns clock. In functional mode the chip must hold scan_en at 0,
and in test it may change scan_en only as the Coronet-CE interface
specification, section 2.1, allows.
scan_en also drives the test enable of every clock gate inside the block. The
chains end on ordinary flops, never on a synchronizer's first stage.

8 Views before sign-off
=======================

Views can be taken from the best routed database before the block signs off.
The block is not signed off until the README says so, and until then the
README and the pending list of the sign-off configuration give each open miss
with its figure.

9 Sign-off status
=================

9.1 Release 1.0 (run 13)
------------------------

The closing sign-off run 13 judged a clean build whose flow files are those of
commit 2ba781e, from the project at commit 48543b1, and release 1.0 is built
from it. It ended SIGNOFF OPEN with 27 checks passed and drc open (M4.W.5 at
the turned macros' 24 nm pins, 30 markers in 74 of 369 windows), setup
+7.2 ps at SS, hold +0.6 ps at FF and a static drop of 2.11% at the M7 strap
ends.

9.2 Sign-off status at the commit named in the README
-----------------------------------------------------

Run 38 is the layout of release 1.5, made in a clean clone whose stages ran
on the inputs of commit 3503605. Run 39 is the recorded whole sign-off run of
that design, and the views in the hand-off folder are written by ``make
handoff`` from that build. Table 10 gives its verdict.

.. table:: Table 10. Closing sign-off run of release 1.5 (run 39)

   ==================== ======================================================
   Item                 Result
   ==================== ======================================================
   verdict              SIGNOFF PASS (signed off)
   checks passed        28, none pending
   setup, hold          +12.3 ps at SS, +3.4 ps at FF
   static IR drop       2.39% on VDD, 2.35% on VSS
   port registers       within 50.8 ps of the mean at FF (limit 55.6 ps)
   ==================== ======================================================

Releases 1.2 and 1.3 (runs 19 and 23) ended SIGNOFF PASS as well. Release 1.1
(runs 15 and 16) ended SIGNOFF FAIL on ir, with routing open under its
pending row.

10 Revision and metal-only changes
==================================

Release 1.5 reads revision 0x02 (identifier 0x43450002) and sets
DEFAULT_RANGE's reset value to 12, so that the sweep after a core reset gives
every generation-table group 4,096 sequence numbers. It is a new full layout,
so every mask is new, with the outline, pins and edges of release 1.3. Its 54
spare groups and the revision tie cells stay free for a later change in metal
and via layers alone (Coronet-CE specification, sections 7 and 14).

The same two values were first made as a metal-only change on a rebuild of
release 1.3's base (release 1.4, runs 27 to 34), which was signed off on that
base but not released, because the rebuild's instances differ from release
1.3's. It is not a change of any released masks, and release 1.5 replaces it.
