.. ----------------------------------------------------------------------------
.. specification.rst  Block specification, floorplan and clocking
.. ----------------------------------------------------------------------------

============================
Coronet-CE specification
============================

1 Design
========

Coronet-CE is the connection-setup engine of the NIC. Two copies are placed on
the chip, one for each network port. A connect request from the transport engine
is looked up in a four-way, 256-set route cache, its route's four paths are
masked against the port-health vector, a connection ID is taken from a
512-entry free bitmap, an initial sequence range is split across the kept paths,
and a 256-bit open descriptor is returned. A miss waits in the pending table
while the fabric manager is asked for the route over the 32-bit control-plane
stream. Fills, route updates and configuration arrive on the same stream. An
update bumps its group's version, and an open that read the old version is
replayed. What is seen at the ports is given in the Coronet-CE interface
specification.

The block is one flat level, ``coronet_ce``, on ASAP7 with metal layers M1 to M7.
It contains eight SRAM macros and about 48,000 standard-cell instances as placed.
The RTL is SystemVerilog. Synthesis runs in OpenROAD-flow-scripts, and the later
stages are the project's own Tcl, each saving a database.

Table 1 lists the units with their instance names, which the floorplan scripts
use to find them.

.. table:: Table 1. Units

   ============ ==================== ========== =================================================
   Instance     Module               Stages     Work
   ============ ==================== ========== =================================================
   u_request    ce_request_input     \-         two-entry request queue, registered req_ready
   u_issue      ce_issue             S1         slot arbiter, descriptor credits
   u_cache      ce_route_cache       S1 to S4   hash, tag and data macros, hit check, way select
   u_pending    ce_pending_table     S4, S7     misses, stale opens, lookups, time-outs, replays
   u_update     ce_update_engine     \-         control-plane messages, scrubber, post-reset sweep
   u_select     ce_path_select       S5         health mask, kept paths
   u_split      ce_seq_split         S5, S6     reciprocal of the weight sum, sequence lengths
   u_ids        ce_id_alloc          S5, S7     free bitmap, free-ID queue, path counts
   u_commit     ce_commit            S7         stale check, close checks, connection table
   u_desc       ce_desc_fifo         \-         ten-entry descriptor FIFO, head drives desc_data
   u_config     ce_config            \-         configuration registers
   u_bridge     ce_cp_bridge         \-         clk_cp ports, framing, both crossing FIFOs
   ============ ==================== ========== =================================================

2 Clocks and modes
==================

The block has two clocks, asynchronous to each other in every mode. Table 2 gives
their periods.

.. table:: Table 2. Clocks

   ========= =================== ============ ==================================================
   Clock     Functional period   Shift period Registers
   ========= =================== ============ ==================================================
   clk_core  1.111 ns (900 MHz)  10 ns        all lookup, allocation and table logic
   clk_cp    2.5 ns (400 MHz)    10 ns        control-plane ports and the clk_cp side of the bridge
   ========= =================== ============ ==================================================

The modes are ``func`` and ``shift``. In ``shift`` scan_en is 1 and both clocks
run at 100 MHz. In ``func`` scan_en is 0. Uncertainty is 35 ps for setup and
8 ps for hold in both modes. Setup closes at SS (0.63 V, 100 C), and hold closes
at SS and at FF. The derate is 5% on cells and nets. The SRAM macros, whose
Liberty is a single typical view, get 10% on their delays and on their setup
and hold checks. Both checks are raised by 10% (set_timing_derate -cell_check
with early and late factors of 1.10), because the early check is the hold
check. The kit's macro Liberty gives a flat 50 ps of setup and of hold at every
corner, so each macro check becomes 55 ps.

3 Resets
========

rst_core_n and rst_cp_n are asynchronous, active-low inputs. Each passes a
two-stage synchronizer in its own domain, and a register behind the
synchronizer resets every flop of that domain synchronously, because no ASAP7
scan flop has an asynchronous reset. The port registers (req_ready, desc_valid,
cpin_ready and cpout_valid) are cleared from the synchronizer output, one cycle
ahead of the domain, so every transfer on a port meets logic that is not in
reset. The effect of each reset alone is given in the Coronet-CE interface
specification, section 8.

The minimum length follows from the longest chain that a reset must complete
while it is asserted. The reset is first sampled by its own synchronizer and
taken into its domain's reset register, its status is then passed to the other
domain through a status synchronizer, and when both resets are asserted the
crossing FIFOs' pointers are cleared at the next edge on each side once each
side sees both. Table 3 gives that chain at the worst phase of each clock.

.. table:: Table 3. Reset chain

   ================================================= ============== =============
   Step                                              rst_core_n     rst_cp_n
   ================================================= ============== =============
   own synchronizer and reset register, 4 own cycles 4.4 ns         10.0 ns
   status synchronizer, 3 cycles of the other        7.5 ns         3.3 ns
   pointer clear, one clk_cp edge at most            2.5 ns         2.5 ns
   total                                             14.4 ns        15.8 ns
   ================================================= ============== =============

Each reset must be held low for at least 40 ns (16 clk_cp cycles, 36 clk_core
cycles), about two and a half times the longer chain. The margin absorbs the
delay of the reset input's buffering and lets one figure serve both resets.
When both are asserted they must overlap by the same 40 ns.

After rst_core_n is released, the update engine sweeps the 256 sets. It clears
every tag word and writes every generation entry with version 0 and the
DEFAULT_RANGE exponent. The sweep takes 256 clk_core cycles and is not part of
the minimum length, since it runs after release. req_ready stays low until it
ends, and no update-engine operation or configuration message starts before
then, to avoid a route update being overwritten by the sweep.

4 Pipeline
==========

One slot enters the pipeline per clk_core cycle. The issue arbiter takes, in
this order, an update-engine write slot, an update-engine read slot, a ready
replay from the pending table and a new request. The update engine runs FILL,
UPDATE, INVALIDATE and scrub operations one at a time. Table 4 gives the stages.

.. table:: Table 4. Pipeline stages

   ======= ===== ==============================================================================
   Stage   Cycle Work
   ======= ===== ==============================================================================
   S1 IX   1     hash, slot choice, address registers replicated beside each macro group
   S2 RD   2     macros sample their address, closes read the connection table
   S3 HC   3     hit check across four ways, way hit registered beside the tag macro,
                 each data macro's 128 bits registered beside it
   S4 WS   4     way select by AND-OR toward the centre, replacement update, misses leave
   S5 PS   5     health mask, kept paths, weight sum and its reciprocal, ID from the queue
   S6 SQ   6     sequence split
   S7 CM   7     stale check, close checks, connection write, bitmap and count update,
                 descriptor into the FIFO
   ======= ===== ==============================================================================

A request or replay is issued only while a descriptor credit is free, so a full
descriptor FIFO never stalls a slot inside the pipeline. There are 10 credits,
one per FIFO entry. A credit is taken as the slot leaves S1 and is returned two
edges after its descriptor leaves the FIFO head, because the pop is registered
before it reaches the credit count to keep desc_ready off the issue path. A
credit is therefore out for 9 cycles (S2 to S7, the output register and the two
return edges), and 9 credits sustain one request per cycle while desc_ready is
high. The tenth credit is spare. A miss returns its credit when it leaves at S4,
and a stale open returns its credit at S7.

A descriptor written at edge 7 into an empty FIFO is on desc_data after that
edge, so the uncontended hit latency is 7 cycles against the limit of 8
(Coronet-CE interface specification, section 5.1).

5 Memories
==========

Each macro sits behind its own wrapper. The kit macros carry every signal pin on
one edge, in M4. Table 5 lists them with their words and accesses.

.. table:: Table 5. Macros

   ============ ================ ===== ============ =========================================== =====================================================
   Macro        Kit cell         Count Placed (um)  Word                                        Access
   ============ ================ ===== ============ =========================================== =====================================================
   Tag          fakeram_256x128  1     84 x 16.72   per way: valid, tag (16), version (15)      read in S2 by opens and update read slots, written
                                                                                                by update write slots and the sweep
   Route data   fakeram_256x128  4     84 x 16.72   per path: valid, egress (6), entropy (20),  read in S2 by opens, written by FILL and UPDATE
                                                    weight (5)                                  write slots
   Generation   fakeram7_256x32  1     42 x 8.36    per group: version (15), range              read in S2 by opens and update read slots, written
                                                    exponent (4)                                by update write slots and the sweep
   Connection   fakeram_256x64   2     42 x 16.72   per ID: destination (24), tenant (16),      bank ID[0], row ID[8:1], read in S2 by closes,
                                                    four egress ports (24)                      written from S7 by opens through a write buffer
   ============ ================ ===== ============ =========================================== =====================================================

Flops hold the tree replacement state (256 x 3), the free bitmap (512), each ID's
kept-path count (512 x 2), the pending table, the descriptor FIFO and the
configuration. Every macro read is registered in the cycle after the read, and
no logic uses a macro output after a cycle without a read.

Each connection bank has a write buffer of five entries. A write is buffered
only when an open in S7 meets a close in S2 on the same bank. Those two slots
were issued five cycles apart, so at most five such meetings can run back to
back, and a sixth would need one slot to be both an open and a close.

The kit's Verilog model of these macros ORs a write into the old word and drives
X on rd_out after a cycle without ce. The project's own behavioural model of each
macro (tb/models), in which a write replaces the word, is named in the sign-off
configuration and used by every simulation, the four-state reset run included.

6 Throughput and the sizing parameter
=====================================

The workload run offers a request every cycle. After 256 opens, each open is
paired with a close of an older connection. 90% of opens go to 256 hot
destinations, hot destination i being i << 16, which lies alone in set i and
group i. These are installed before the measured window. The other 10% go to
cold destinations, four opens each in close succession. The fabric-manager model
answers each lookup with a FILL after 100 clk_cp cycles and sends one UPDATE of a
hot destination every 32 clk_core cycles on average. The window is 20,000
clk_core cycles. The run prints ``FIGURE req_per_cycle``, the requests accepted
in the window whose status is not busy over the window's cycles, and its
measured hit ratio.

Table 6 gives the slots used per accepted request at that mix, where R is the
number of requests accepted per cycle. Half of the requests are opens, and 10%
of opens miss.

.. table:: Table 6. Slot budget

   ============================================== ==================
   Slot use                                       Slots per request
   ============================================== ==================
   open or close                                  1
   miss replay                                    0.05
   fill, two slots per four coalesced misses      0.025
   update, two slots per 32 cycles                0.0625 / R
   scrub, about six slots per 512 cycles          0.012 / R
   ============================================== ==================

The slots used per cycle are R x 1.075 + 0.075, which cannot exceed one, so
R <= 0.86 requests per cycle against the required 0.75. The cpin stream then
carries about 0.5 words per clk_cp cycle.

The pending-table depth P is the sizing parameter, with 32 planned and 16 to 48
allowed, and 16 chosen. Misses arrive at about 0.043 per cycle and wait about 230 cycles, so
about 10 entries are in use on average. Because misses come in fours, more than
16 are in use in about a sixth of the cycles, and a miss that finds the table
full is rejected with status busy. P is first limited to the depths at which the
workload run meets 0.75 with margin. Within that range it is set after trial
synthesis so that the placed instance count comes nearest 48,000. Logic is never
added to reach that count. The measured figures are kept in the run records.

Table 7 gives the workload figure measured at three depths. Every depth from 16
to 32 meets 0.75 with margin, and the smallest gives the count nearest 48,000,
so P is 16. The placed count stays well above 48,000 even at that depth, so the
planned size is corrected to the measured count in the run records.

.. table:: Table 7. Workload figure by pending-table depth

   ====== ================ ==========================================
   P      req_per_cycle    Run
   ====== ================ ==========================================
   16     0.8678           scripts/workload_at_depth.sh 16
   24     0.8664           scripts/workload_at_depth.sh 24
   32     0.8664           scripts/workload_at_depth.sh 32
   ====== ================ ==========================================

7 Floorplan
===========

The block is a strip between the transport engine to the north and the
control-plane complex to the south. Every signal pin of an SRAM macro is a
24 x 24 nm M4 square on one long edge of the macro, and M4 runs east to west.
A macro turned by 90 degrees puts those pins on a horizontal edge, where no M4
shape can hold a pin and reach the kit's 44 nm M4 width without entering the
macro's obstruction (release 1.0 was built that way and its DRC stayed open).
Every macro therefore stands in its own orientation, R0 or MY, with its pin
edge vertical and its pins reached along M4 from outside. The 256x128 macro is
16.72 x 84.0 um in that orientation, and the tallest macro sets the core
height. The area stays that of 52% starting utilization, so the outline is
derived as follows, with the die adding 1.08 um on every side for the pins:

* core area = (cell area + macro area) / 0.52
* core height = the tallest macro, rounded up to whole row pairs of 1.08 um
* core width = core area / core height, rounded up to whole sites of 0.054 um

Table 8 gives the outline from the synthesized cell area, next to release
1.0's. The strip is 4.43:1, the nearest to 5:1 that keeps the utilization and
the die-area goal (33,091 um2) with the macros unturned. A 5:1 die at 86.4 um
would be 432 um long, about 37,300 um2.

.. table:: Table 8. Outline

   ============================================== ====================== ======================
   Item                                           Release 1.0            Release 1.1
   ============================================== ====================== ======================
   macros (5 x 1,404.5 + 2 x 702.2 + 351.1)       8,778 um2              8,778 um2
   standard cells, as synthesized                 7,887.6 um2            7,887.6 um2
   utilization, macros included                   52%                    52%
   core area (macros and cells over 0.52)         32,051.9 um2           32,052.0 um2
   macro orientation                              turned (R90, R270)     own (R0, MY)
   core height rule                               from a 5:1 aspect      tallest macro, 84.0 um
   core                                           398.358 x 80.460 um    380.484 x 84.240 um
   die                                            400.518 x 82.620 um    382.644 x 86.400 um
   die area                                       33,090.8 um2           33,060.4 um2
   aspect ratio of the die                        4.85 : 1               4.43 : 1
   ============================================== ====================== ======================

The macros stand in full-height columns on the south core edge, and the
columns split the cell rows into three logic bays. The bays follow the
pipeline from west to east, and each macro's pin edge faces the bay whose
logic reads and writes it. The tag column stands at the west edge with its
pins east, and the generation table faces it across the west part of the
hit-check bay, so the hit check (S3) is local. The control-plane bridge and
the configuration registers share that bay with the update engine, which they
feed. The four data ways stand in two back-to-back pairs. Ways 0 and 3 face
the bays on either side of the way-select bay and ways 1 and 2 face into it,
so the 512-bit way-select data crosses at most one column pair. The pending
table sits in the way-select bay between the way select and the descriptor
FIFO, and its replays cross one column pair to issue. The two connection banks
stand stacked in one column at the east edge, 0.192 um apart, facing the
commit bay. Table 9 gives the columns and bays. Positions are in um from the
die's south-west corner, and the same in every build, since flow/floorplan.tcl
derives them from the netlist and the bay shares in flow/settings.tcl.

.. table:: Table 9. Macro columns and logic bays

   ===================== ==================================== ====== =================== ================ ==========================================================
   Column or bay         Instance                             Orient x (um)              y (um)           Contents or rule
   ===================== ==================================== ====== =================== ================ ==========================================================
   west channel          \-                                   \-     1.080 to 2.160      \-               no cells, the west pins rise to M6 here
   tag                   u_cache.u_tag_sram.u_macro           MY     2.160 to 18.880     1.104 to 85.104  pins east, toward the hit check
   bay B                 \-                                   \-     18.880 to 115.236   \-               request input, issue, hash (S1), hit check (S3), update engine, control-plane bridge, configuration
   generation            u_cache.u_gen_sram.u_macro           R0     66.258 to 74.618    1.104 to 43.104  inside bay B at the south edge, pins west toward the tag
   data way 0            u_cache.u_data_sram0.u_macro         R0     115.236 to 131.956  1.104 to 85.104  pins west, into bay B
   data way 1            u_cache.u_data_sram1.u_macro         MY     131.956 to 148.676  1.104 to 85.104  back to back with way 0, pins east
   bay C                 \-                                   \-     148.676 to 225.828  \-               way select (S4), pending table, path selection (S5)
   data way 2            u_cache.u_data_sram2.u_macro         R0     225.828 to 242.548  1.104 to 85.104  pins west, into bay C
   data way 3            u_cache.u_data_sram3.u_macro         MY     242.548 to 259.268  1.104 to 85.104  back to back with way 2, pins east
   bay D                 \-                                   \-     259.268 to 364.844  \-               ID allocator, sequence split, commit (S7), descriptor FIFO
   connection 0          u_commit.u_conn.u_conn_sram0         R0     364.844 to 381.564  1.104 to 43.104  at the east core edge, pins west into bay D
   connection 1          u_commit.u_conn.u_conn_sram1         R0     364.844 to 381.564  43.296 to 85.296 0.192 um above connection 0
   ===================== ==================================== ====== =================== ================ ==========================================================

The positions are those of release 1.2. Release 1.3's synthesized area gives
a core 0.216 um wider (380.700 um), and the columns east of the tag column
stand 0.05 to 0.22 um further east.

Release 1.1 had a fourth bay west of the tag column for the control-plane
bridge, the configuration registers, the resets and the scan entry. The placer
pulled the bridge into the hit-check bay beside the update engine, which its
registers feed, and left the 23 um bay almost empty. A bay held there by a
placement region would have added the bridge's traffic to the nets over the
tag column. The tag column therefore moved to the west edge, and the
control-plane pins moved under the hit-check bay, west of the generation
table. A channel of 1.08 um between the core edge and the tag column is
closed to cells, and the clock, reset and scan pins of the west edge rise to
M6 there to cross the column.

Stacked macros stand four M4 pitches (0.192 um) apart. The router takes the
lower bank's obstruction as a wide shape and asks 72 nm of M4 spacing from it
to the upper bank's first pin, which abutting banks leave at 48 nm (release
1.1's one routing marker). The gap keeps the pins on M4 tracks.

Each macro is raised by less than one M4 pitch (24 nm here) so that every
signal pin's centre lies on an M4 track. A bay narrower than 14 um gets no tap
cells and would be closed by a hard placement blockage, and back-to-back
columns abut. An open bay must keep rows of at least 14 um at every row level
after the macro halos, which is about 15.1 um of bay at the core edge and
16.2 um between two columns, and scripts/check_floorplan.tcl measures the rows
of the placed design. Every macro has a 1.08 um halo on its east and west sides and
0.54 um on its north and south sides, and a soft blockage 2.7 um deep beside
each pin edge leaves room for the hold buffers of the macro inputs. The units
are not fenced, and the placer puts them by connectivity and timing. The bay
assignment is the plan that the macro columns and pin groups are built for.
Since release 1.3 the initial placement holds the named cells of path
selection and the pending table at spread points in bay C, and those of the
ID allocator, sequence split, commit and descriptor FIFO in bay D, and the
spreading then starts from it with every cell free. Without that, release
1.3's first netlist came out with the ID allocator and path selection in
each other's bays and 1,156 nets over ways 2 and 3.

M4 is blocked over the macros, and M5 and M7 run north to south, so every
east-west net crosses a full-height column on M6 alone. Over the 84.24 um core
height, M6 has 1,316 tracks at its 64 nm pitch, of which the grid's M6 straps
take 96, which leaves 1,220. scripts/column_crossings.tcl counts the nets whose pins lie
on both sides of each column, a macro pin counting as lying outside its pin
edge, and fails if any column has more such nets than free M6 tracks. The
update engine sits in bay B beside the tag and generation pin edges, so its
tag and route traffic does not cross the tag column. The count of closing
run 18 is 37 nets over the tag column, 581 over ways 0 and 1 and 865 over ways
2 and 3 (runs/floorplan_1_2.rst, review case R13).

Table 10 gives the pin edges and the span of each interface, in um from the
die's south-west corner (x on the north and south edges, y on the west edge).
Each group lies over the bay that uses it. Pins on the north and south edges
are on M5, and pins on the west edge are on M4. The pin of each port is listed
in the Coronet-CE integration notes, section 3.

.. table:: Table 10. Pin edges

   ========================= ===== ============== ========================================
   Interface                 Edge  Span (um)      Position
   ========================= ===== ============== ========================================
   transport request (req\_) north 29.1 to 105.0  over bay B (request input and issue)
   open descriptor (desc\_)  north 262.6 to 361.5 over bay D (descriptor FIFO)
   control-plane in and out  south 24.0 to 62.0   under bay B, west of the generation table
   port health (health\_)    south 164.5 to 210.0 under bay C (path selection)
   clocks, resets, scan      west  18.6 to 67.8   middle of the edge, clocks in the middle
   ========================= ===== ============== ========================================

Every port is registered next to its pin.

The block carries spare cells for a later change in metal and via layers
only. flow/spares.tcl places them after global placement and before the
chains are stitched. The core is divided into a lattice of 19 by 4 cells of
about 20 x 21 um, and each lattice cell gets one group on the free stretch of
row nearest its centre, once the macros with their halos, the soft strips
beside the pin edges, the taps and the earlier groups are taken out. The other
22 lattice cells lie on macro columns, so the block has 54 groups. A group is
one row of 16 cells, 6.318 um long: two INVx2, two BUFx2, two NAND2x1, two
NOR2x1, one each of AND2x2, OR2x2, XOR2x1, AOI22x1 and OAI22x1, a TIELO and a
TIEHI, all of the regular threshold that most of the logic uses, and one
SDFHx1 of the low threshold, the scan flop of every register in the design.
That is 864 cells and 92.1 um2, about 1% of the cell area. Every spare input
is tied low to its group's TIELO and every output is open. The gates, the tie
cells and the tie nets are dont_touch and placed firm, so no repair resizes,
buffers or moves them, and fill goes round them. The spare flop is left free
of dont_touch, because the clock-tree builder stops at a dont_touch sink. Its
data is tied low, its scan enable is on scan_en and its clock on clk_core's
ungated net, so the tree balances it like any register and the stitching
puts it on a chain. Spare cells are named spare_G_KIND, where G is the group
and KIND one of inv0, inv1, buf0, buf1, nand0, nand1, nor0, nor1, and, or,
xor, aoi22, oai22, flop, tielo and tiehi. The two tie cells of each revision
bit (section 14) stand side by side, firm and dont_touch, in the row nearest
to where global placement put the driving one.

8 Power grid
============

No layer lies above M7, so the grid shares M6 and M7 with signal routing. Table
11 lists the grid by layer. The track share is the part of a layer's routing
tracks that supply wires cover.

.. table:: Table 11. Power grid

   ======= ============ ================================================== ============ ========== ========
   Layer   Direction    Use                                                Pitch (um)   Limit      Share
   ======= ============ ================================================== ============ ========== ========
   M1, M2  horizontal   follow-pin rails of the cell rows                  0.27         \-         \-
   M5      vertical     pairs over the bays, joined to the rails           5.4          \-         \-
   M5      vertical     pairs over each macro from its own box, clear of   2.7          \-         \-
                        its pin edge, joined to its M4 rails through V4
   M6      horizontal   pairs across the core and the macro columns        10.8         10%        7.85%
   M7      vertical     pairs over each macro span, fed at both ends       5.6 or less  20%        18.52%
   M7      vertical     pairs over each bay, fed at both ends              9.0 or less  (together)
   ======= ============ ================================================== ============ ========== ========

Straps over a macro are placed from that macro's box, found by query, and
every macro has as many VDD straps as VSS straps above it. Each macro span
(16.72 um for the 256x128 and 256x64 columns, 8.36 um for the generation
table) holds whole M7 pairs spread evenly from its own edges, three over a
full column and two over the generation table, and each bay holds pairs at 9.0
um or less spread the same way. In release 1.1 the M7 pitch of 9.0 um was
counted from the core edge, which left one VDD strap and two VSS straps over
the connection column, and the column's current went west on M6 to the next
VDD strap. M5 over a macro stays 1.08 um off its pin edge, where the router
reaches the pins along M4.

The chip feeds the block at the north and south ends of its M7 straps, and
IR-drop analysis uses those points as sources, so no point of the core lies
more than about 42 um from a feed along M7. The feed points in the sign-off
configuration are written by make signoff from the build's own grid, and the
build stops when the final database's strap ends and the list disagree. Static
drop must stay within 3% of the supply on each rail, and the grid is designed
for about 2.7%, since the workload's power is an estimate. The analysis uses 5
mW per 256x128 macro, 3 mW per 256x64 macro and 2 mW for the 256x32 macro (33
mW in all), with the cells' activity from the workload run. Note that the
sign-off command adds these figures to the power that each macro's own view
gives at the workload's activity (about 2.6 mW per macro), so the analysis
loads the macros with 53.7 mW rather than 33, and the grid is designed for
that load.

9 Clock structure
=================

clk_core enters at the west edge (y = 43.2 um) and is carried, unloaded, toward
the middle of the strip, where a single buffer drives every register of the
clock. The port registers lie along the whole length, and a tree that starts at
the west edge does not meet their window. Buffered wire costs about 0.5 ps per
um at SS (estimate), so the two ends of the 380 um core would differ by about
190 ps, and the request registers in bay B and the descriptor registers in
bay D would lie about 95 ps either side of their mean, against 56 ps (5% of
the period).

The macro columns split the registers into three bays (section 7). The trunk
runs east at the clock pin's height through the west channel, over the tag
column and through bay B, and its four BUFx12 buffers are set 47.8 um apart
toward the middle of the core (x = 191.3 um, in bay C). A buffer that falls on
a column is moved to a row beside it by legalization. In run 18 they stand at
x = 47.4, 95.3, 149.9 and 193.9 um, and the clock gates' root buffer at 113.2
um, all in bays B and C. Every branch of the tree that feeds another bay
crosses the columns on M6 and M7, since M4 is blocked over the macros, and
the tree builder balances those branches with the local ones.

From the middle the tool's tree builder makes an H-tree over the registers,
clustered in groups of up to 20 sinks within 40 um, on M5 wire. The clock
gates take no part in that tree. Gates that lie within 30 um of each other
(width plus height of their box) share a feed buffer placed among them, which
is reached from the gate root in the middle through repeaters no more than
60 um apart, the trunk's spacing. A feed whose registers still arrive late by
more than half a delay step starts on the trunk ahead of the gate root. Each
gate whose registers arrive early is then delayed by buffers ahead of it
until they meet the mean of the ungated registers. In release 1.2 the
builder's own tree over the 32 gates stopped two levels down in the middle of
the core, and the far-sink copies hung the descriptor FIFO's gates on wires
of up to 140 um, so its entries were clocked 86 ps after the ungated commit
registers that feed them and set hold at FF (+3.8 ps in sign-off run 19). A sink more than 15 um
from its leaf driver moves to a copy of that driver placed among such sinks.
The SRAM clock pins are taken off the tree builder's macro tree and joined to
the nearest leaf of the register tree, so each macro is clocked with its
capture registers. No clock gate drives a port register. clk_cp has its own
small tree at the south-west, beside its ports.

Table 12 gives the tree. Its structure rows are from the clock-tree log of
run 10, built with the same settings, and the cell counts are from run 15's
final database.

.. table:: Table 12. Clock tree (structure of run 10, cells of run 15)

   =============== ==================================================================
   Part            Structure
   =============== ==================================================================
   clk_core trunk  4 BUFx12 from the west pin toward the middle, unloaded
   register tree   6,186 sinks in 310 clusters, 5 levels of branching, 6 buffers deep
   leaf drivers    BUFx12 throughout (460 raised from smaller buffers)
   far sinks       1,218 sinks over 15 um from their driver moved to 330 copies of it
   clock gates     32 ICGx1 on feeds of their own from a BUFx12 near the middle
   gate delays     39 BUFx2 ahead of the gates whose registers arrived early
   SRAM clock pins nearest leaf of the register tree, 3.3 to 55.6 um from its driver
   clk_cp tree     658 sinks in 33 clusters, 3 buffers deep, at the south-west
   clock cells     1,046 BUFx12, 21 BUFx2, 32 ICGx1
   =============== ==================================================================

The target was about 300 ps of insertion and 30 ps of skew among the port
registers, which must lie within 56 ps of the mean arrival of all registers.
Table 13 gives the arrivals of run 18's final design (6_final_clock.rpt, with
extracted parasitics). The insertion is about 400 ps at SS, and the port
registers lie within 41.7 ps of the mean. Sign-off run 19 measured the same
41.7 ps at SS over its own set of 492 port registers, against 56 ps.

.. table:: Table 13. Clock arrival at the registers (run 18, ps)

   ======== ====== ========= ===== ===== ===== ============== ======================
   Clock    Corner Registers Min   Mean  Max   Port registers Farthest port register
   ======== ====== ========= ===== ===== ===== ============== ======================
   clk_core SS     10,270    353.1 399.6 494.0 357.9 to 418.3 41.7
   clk_core FF     10,270    213.5 248.2 322.5 220.1 to 265.1 28.1
   clk_cp   SS     658       121.1 128.1 135.9 121.1 to 132.5 7.0
   clk_cp   FF     658       72.1  75.7  81.5  72.3 to 77.7   3.4
   ======== ====== ========= ===== ===== ===== ============== ======================

10 Timing budgets
=================

The hit check is fixed to one cycle right after the macros' access. Table 14
gives its budget at SS. The figures that rest on the macros' abstract,
typical-only Liberty are estimates.

.. table:: Table 14. Hit-check cycle at SS

   =============================================== ==========
   Item                                            ps
   =============================================== ==========
   macro clock to output, 218 with 10% derate      240 (est.)
   wire from tag macro pins to comparators         25
   32-bit compare and four-input reduction         120
   flop setup                                      25
   uncertainty and skew                            65
   total, of 1,111                                 475 (est.)
   =============================================== ==========

The way-select cycle carries the way hit across half the length (about 190 um)
and the AND-OR tree back toward the centre. The address cycle carries the hash
to the replicated address registers beside each macro group. Both are planned at
under 700 ps of the 1,111 ps cycle. The address cycle ends at the macros' setup
time, so its figure is an estimate.

The sequence split is divided between two stages. S5 adds the kept weights and
reads floor(2^16 / W) from a 124-entry table into a register. S6 holds one 5 x 16
multiply and one shift per path and the remainder for the last kept path.

The macros need 55 ps of hold on every input, the Liberty's 50 ps with the
10% margin of section 2 (estimate, since the view is typical-only). Their
inputs are driven from registers placed beside them, so hold buffers are placed
in the room left beside the pin edges.

11 Port budgets
===============

Port budgets count from the mean clock arrival at the port registers, and every
minimum delay is 0. Table 15 gives the maximum delays.

.. table:: Table 15. Port budgets

   =================== ================================ ========= ======= ========= =========
   Interface           Ports                            Clock     Mode    Input     Output
   =================== ================================ ========= ======= ========= =========
   transport request   req_valid, req_data, req_ready   clk_core  func    445 ps    445 ps
   open descriptor     desc_valid, desc_data,           clk_core  func    445 ps    445 ps
                       desc_ready
   port health         health_vec                       clk_core  func    610 ps    \-
   control-plane in    cpin_valid, cpin_data,           clk_cp    func    1.2 ns    1.2 ns
                       cpin_ready
   control-plane out   cpout_valid, cpout_data,         clk_cp    func    1.2 ns    1.2 ns
                       cpout_ready
   scan chains 0 to 14 scan_in, scan_out                clk_core  shift   2.0 ns    2.0 ns
   scan chain 15       scan_in[15], scan_out[15]        clk_cp    shift   2.0 ns    2.0 ns
   =================== ================================ ========= ======= ========= =========

The resets are asynchronous inputs with no input delay. scan_en is held at its
mode's value by case analysis.

12 Test and scan
================

Full scan uses 16 chains, each within one clock domain, so no chain needs a
lockup latch. Chains 0 to 14 hold the clk_core flops, and their lengths differ
by at most one flop. Chain 15 holds the clk_cp flops. The scan pins are on the
west edge, and both ends of a chain lie at the west end of the area that it
covers. Clock gates are ICG cells behind a wrapper, with their test enable on
scan_en.

The scan flops are swapped in and stitched provisionally in the scan stage,
and the chains are stitched again on the global placement with the flops
behind one clock gate kept together. The final order is made in the
clock-tree stage, once the trees, their far-sink copies and the gate delays
are in place and before hold repair. Each clock's scan flops are grouped by
the leaf net that drives their clock pins. The ungated leaves are sorted by
the height of their drivers and cut into one band for each chain, and a leaf
on a cut is shared by two chains. Each chain walks the leaves of its band in
a serpentine by driver location, out from the west and back, and crosses each
leaf's flops by location. The loop is opened between the two leaves nearest
the west edge. The flops behind one clock gate form pieces of whole leaves, at
most half a chain long, and each piece goes into a chain where the detour is
shortest. The clock-tree stage lists the final chains in 4_cts_scan_chains.rpt.

The order follows the leaves because a shift path between two leaves sees
their unshared clock paths with the full early and late derates, and hold
repair pays for that in buffers. A shift path between two gated trees sees
the most. A synchronizer's first stage is never the last flop of a chain,
because in functional mode scan_out would then carry a flop that can go
metastable.

13 Sign-off names
=================

Table 16 gives the names that the sign-off configuration and the testbench use.

.. table:: Table 16. Sign-off names

   ================ ===================================================================
   Item             Name
   ================ ===================================================================
   level            coronet_ce
   modes            func, shift
   clocks           clk_core, clk_cp
   port prefixes    req\_, desc\_, health\_, cpin\_, cpout\_, scan\_
   figures          ``FIGURE req_per_cycle`` (workload run, at least 0.75),
                    ``FIGURE hit_latency_cycles`` (latency run, at most 8)
   ================ ===================================================================

14 RTL freeze
=============

The RTL was frozen as of commit 25a6ece, declared once the whole sign-off
command had run in both modes on a routed design built from it (runs 10 and
11, recorded in "Routed design and whole sign-off run"). The
outline that the frozen RTL gives at 52% starting utilization is recorded in
"Outline at RTL freeze" and in section 7. A later change to rtl/ needs a reason from a report, a review finding or a failing
test, named in its commit message and in the review table. Release 1.3 and
release 1.5 are such changes (review cases C8 to C11 for release 1.5). Coverage (90% of
lines and branches) runs in CI with the bench and mutants.

Release 1.3 makes one change to the frozen RTL. The low byte of the
identifier, the revision, is no longer a constant. Each of its bits is driven
by one of two kit tie cells behind the wrapper ce_revision, a TIEHIx1 (u_hi)
and a TIELOx1 (u_lo), both kept, and the REVISION parameter selects the one
that drives the bit. The layout places the two cells of a bit side by side in
one row, so that a later change in metal and via layers alone can flip the bit
by moving one connection, with no new base mask. Release 1.3 reads revision
0x01, and release 1.5 reads 0x02, set in the sources (section 15).

The timer takes the tie outputs as constants, and fed straight into the read
mux they would leave five of its inputs as unconstrained endpoints. The
revision is therefore captured in a register of its own before the read mux.
That register has no reset and is loaded at every clk_core edge, so the byte
is valid after the first clk_core edge of the power-up reset.

15 Metal-only change
====================

A change in metal and via layers alone leaves the base layers, the placement,
the clock tree and the pins of a release as they are. It reconnects spare cells
(section 7) and revision tie cells (section 14) by a script on the release's
routed database, and it is accepted on a sign-off configuration of its own,
with the same limits and a frozen table that holds what it may not change.

Release 1.4 is the first such change, coronet_ce_eco1, made on run 27, the
rebuild of release 1.3's base. It sets the revision to 0x02 (identifier
0x43450002) and DEFAULT_RANGE's reset value to 12, so that the sweep after a
core reset gives every generation-table group a range of 4,096 sequence
numbers. Revision bits 0 and 1 move to the other tie cell of their pairs, and a
spare AND2 and a spare OR2 ahead of default_range bits 1 and 2 force the new
reset values. The changed nets are routed on M2 to M6, so V6 and M7 keep the
base's masks. Its sign-off run 33 and the release run 34 ended SIGNOFF PASS.

Both values are in the sources (BLOCK_IDENTIFIER in ce_pkg.sv and the reset
value of default_range_q in ce_config.sv). The next layout, release 1.5, is a
new full layout run built from them. It also carries three function fixes (the
port registers cleared ahead of the domain's reset, every cpin word
transferred before a control-plane reset written into the crossing FIFO, and
every entry of a lookup given up ending no_route) and the SRAM check margin of
section 2. The change's patch and scripts (eco/, flow/eco1.tcl,
flow/eco1_check.tcl, flow/eco1_route.py, flow/eco1_splice.py, flow/eco1.mk and
signoff/coronet_ce_eco1.toml) stay in the tree outside the build and CI. They
run at commit 20fe37f on the rebuilt release 1.3 base.
