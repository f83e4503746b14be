.. ----------------------------------------------------------------------------
.. integration.rst  What the chip needs from and for the block
.. ----------------------------------------------------------------------------

================================
Coronet-CE integration notes
================================

1 Block
=======

The NIC carries two copies of ``coronet_ce``, one for each network port. Each
copy is a hard block of 400.518 x 82.620 um (core 398.358 x 80.460 um), placed
as a strip between the transport engine to the north and the control-plane
complex to the south. The outline is the one fixed at RTL freeze and is the
same in every hand-off view. The block uses metal layers M1 to M7, including
M6 and M7 for its power grid and for signals, and the product has no layer
above M7. Chip wiring and the chip's supply grid must therefore go around the
block, and the block's supply is joined at its edges (section 4).

The figures in these notes come from run 11, the routed design of commit
42cee00 with the ECO stage of commit b880471, whose final database is the one
that the whole sign-off run judged (section 9).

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
are the block's own metal on that layer, bloated by one spacing, so that the
chip's router sees what lies beside each pin.

2.1 Check of the views
----------------------

The LEF's pin sides and the Liberty's port arcs were read once against the
Coronet-CE specification, sections 7 and 11, on the views of run 11. Table 2
gives the result. Every signal pin lies on its specified edge and layer, and
every port budget is met at every corner. The health pins lie under the tag
and generation macros, where section 7 of the specification places them. The
margins are computed from the worst arc of each interface, the mean clock
arrival of the run-11 sign-off (Table 5), the period, and 35 ps of setup and
8 ps of hold uncertainty, with a 10 fF load on outputs. Setup and output
margins are lowest at SS and hold margins at FF, and those corners are given.

.. table:: Table 2. Views against the specification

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

The block's router ran M4 and M6 wires along the north and south edges, within
the pin margin, and some of them pass over the pins. Of the 493 signal pins,
26 (all on the north edge) have block metal within one spacing on both
neighbouring layers, 244 on one of them and 223 on neither. A pin of the first
kind cannot take a via and can be reached only on its own layer from outside
the block. In a test top that places the block as a macro, OpenROAD's detailed
router stopped with DRT-0073 (no access point) on req_data[42], one of those
26 pins. With obstructions over the whole outline, as the abstract writer
gives them, it stopped on the first pin that it tried (cpin_data[0]).
Chip-level pin access is therefore not shown. It needs either a chip router
that reaches these pins in-plane on M5, or routing blockages on the
neighbouring layers over the pin margin in the block's route stage.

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
   north req_valid   1    \-       M5    17.292     17.292
   north req_data    64   0 to 63  M5    19.836     180.396
   north req_ready   1    \-       M5    182.940    182.940
   north desc_valid  1    \-       M5    208.620    208.620
   north desc_data   256  0 to 255 M5    209.340    391.452
   north desc_ready  1    \-       M5    392.172    392.172
   south cpin_valid  1    \-       M5    16.764     16.764
   south cpin_data   32   0 to 31  M5    18.300     65.772
   south cpin_ready  1    \-       M5    67.308     67.308
   south cpout_valid 1    \-       M5    68.844     68.844
   south cpout_data  32   0 to 31  M5    70.380     117.852
   south cpout_ready 1    \-       M5    119.388    119.388
   south health_vec  64   0 to 63  M5    168.732    231.804
   west  scan_in     16   0 to 15  M4    19.500     37.692
   west  scan_en     1    \-       M4    38.892     38.892
   west  rst_core_n  1    \-       M4    40.092     40.092
   west  clk_core    1    \-       M4    41.292     41.292
   west  clk_cp      1    \-       M4    42.540     42.540
   west  rst_cp_n    1    \-       M4    43.740     43.740
   west  scan_out    16   0 to 15  M4    44.940     63.132
   ===== =========== ==== ======== ===== ========== =========

4 Power
=======

The chip's VDD and VSS reach the block only through its M7 straps, which run
the full height of the block and end on its north and south edges. There are 44
straps of each net, 0.544 um wide on a 9 um pitch. The VSS straps start at
x = 3.208 um and the VDD straps at x = 3.848 um, so each VDD strap lies
0.64 um east of a VSS strap. The LEF gives each strap as a supply pin over its
whole length, with a short pin at each end.

The chip must connect its supply to the ends of every strap on both long
edges, on M7, for example by continuing each strap across the edge to a chip
rail along that edge. It cannot reach the straps anywhere else, because the
block obstructs every layer up to M7 and there is no layer above it.

The block's share of the static IR-drop budget is the specification's 3% of
the supply on each rail, counted from the strap ends on the north and south
edges. The chip's own drop up to those points adds to it and must be budgeted
at chip level. Table 4 gives the drop of run 11's design at TT (0.7 V) with
the power of the workload run (73.7 mW, of it 54.0 mW the macros' stated
power).

.. table:: Table 4. Static IR drop of run 11

   ================================================= ================ ================
   Sources                                           VDD              VSS
   ================================================= ================ ================
   every M7 strap over its whole length              0.50% (3.51 mV)  0.54% (3.75 mV)
   strap ends on the north and south edges only      2.11% (14.8 mV)  2.09% (14.6 mV)
   ================================================= ================ ================

The first row is the ir check of the run-11 sign-off, which fed each net over
all of its pin shapes and so held every strap at the supply along its length.
The second row fed the same database at the strap ends only, outside the sign-off
command. The sign-off configuration now gives the strap ends as its
sources, and the closing run 13 reads 2.09% on VDD and 2.11% on VSS (14.8 mV),
within the 3% limit.

5 Clocks and port timing
========================

Each copy takes clk_core at 900 MHz and clk_cp at 400 MHz, asynchronous to
each other. Both clocks run at 100 MHz in shift mode. The clocks enter on the
west edge, and clk_core is carried by a trunk to the middle of the block
before its tree fans out (Coronet-CE specification, section 9).

Table 5 gives the mean arrival of the rising clock edge at the block's
registers, counted from the block's clock pin, and how far the farthest port
register lies from that mean. The figures are from the clocks check of the
run-11 sign-off in the functional mode.

.. table:: Table 5. Clock arrival at the registers (run 11)

   ========= ======== ============== ==================================
   Clock     Corner   Mean (ps)      Farthest port register (ps)
   ========= ======== ============== ==================================
   clk_core  SS       386.1          35.3
   clk_core  TT       291.4          29.0
   clk_core  FF       237.7          29.2
   clk_cp    SS       132.0          7.6
   clk_cp    TT       99.5           5.9
   clk_cp    FF       80.8           5.4
   ========= ======== ============== ==================================

The flow's own report of the same database (6_final_clock.rpt) places the 462
clk_core port registers between 362.1 and 414.9 ps at SS and between 220.8 and
266.9 ps at FF, and the 85 clk_cp port registers between 124.5 and 137.5 ps at
SS and between 75.7 and 85.5 ps at FF.

The port budgets of the Coronet-CE specification, section 11, count from this
mean arrival. The chip meets them when its registers on the port paths are
clocked at the mean arrival and its own part of each path fits the budget.
At SS, for example, a request bit launched by a chip register clocked 386 ps
after the edge at the block's clk_core pin must reach its pin within 445 ps,
and a descriptor bit may take 445 ps of chip wiring and logic to a register
clocked at the same instant. Every minimum delay is 0, so the chip needs no
hold margin of its own on these paths beyond its clock skew to that instant.

6 Resets
========

rst_core_n and rst_cp_n are asynchronous, active-low inputs, synchronized
inside the block. Their rules are those of the Coronet-CE interface
specification, section 8. Table 6 puts them in the order in which the chip
applies them.

.. table:: Table 6. Reset sequence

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
                                        low and no cpin message taken until it ends
   ==================================== =============================================================

The fabric manager's stream interface for each copy must be reset by the same
rst_cp_n as the block, so that both ends restart framing together. A cut
message is otherwise completed by the fabric manager after the reset and read
by the block as new commands.

7 Scan
======

The block has 16 scan chains on scan_in[15:0] and scan_out[15:0], each within
one clock domain. Table 7 gives their lengths as stitched in run 10's scan
stage (2_3_scan_chains.rpt), which the routed design of run 11 keeps. All 16
chains flushed on run 11's final netlist in 965 shift cycles.

.. table:: Table 7. Scan chains

   ================================ ========= ===========
   Chains                           Clock     Flops each
   ================================ ========= ===========
   0, 3, 6, 9, 12                   clk_core  684
   1, 2, 4, 5, 7, 8, 10, 11, 13, 14 clk_core  685
   15                               clk_cp    658
   ================================ ========= ===========

In shift mode scan_en is 1 and the scan ports have 2.0 ns of input and output
delay on the 10 ns clock. In functional mode the chip must hold scan_en at 0.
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

9.1 Run 11
----------

The recorded sign-off run 11 judged the routed design of commit 42cee00 with
the ECO stage of commit b880471, from the project at commit efeef82. Table 8
gives its verdict.

.. table:: Table 8. Sign-off of run 11

   ==================== ======================================================
   Item                 Result
   ==================== ======================================================
   verdict              SIGNOFF OPEN (not signed off)
   checks passed        26
   checks open          drc (M4.W.5 at the macro pin access pads, one
                        V0.M1.AUX.3 marker), electrical (33 pins up to
                        332 ps of slew at FF against 320 ps)
   setup, hold          +14.8 ps at SS, +1.4 ps at FF
   static IR drop       0.54% (whole-strap sources, Table 4)
   ==================== ======================================================

9.2 Sign-off status at the commit named in the README
-----------------------------------------------------

The closing sign-off run 13 judged a clean build whose flow files are those of
commit 2ba781e, from the project at commit 48543b1, and release 1.0 is built
from it. Table 9 gives its verdict. The views in the hand-off folder are
written by ``make handoff`` from that build.

.. table:: Table 9. Closing sign-off run (run 13)

   ==================== ======================================================
   Item                 Result
   ==================== ======================================================
   verdict              SIGNOFF OPEN (not signed off)
   checks passed        27
   checks open          drc (M4.W.5 at the turned macros' 24 nm pins, 30
                        markers in 74 of 369 windows)
   setup, hold          +7.2 ps at SS, +0.6 ps at FF
   static IR drop       2.11% (fed at the M7 strap ends)
   ==================== ======================================================
