.. ----------------------------------------------------------------------------
.. top_access.rst  Chip-level access to the block's pins through its LEF
.. ----------------------------------------------------------------------------

============================================
Pin access from a chip top through the LEF
============================================

1 Test top
==========

The chip places ``coronet_ce`` as a hard macro from its hand-off LEF. Its 493
signal pins are 24 x 96 nm rectangles at the die edge: 324 on M5 on the north
edge, 132 on M5 on the south edge and 37 on M4 on the west edge. The margin
between core and die edge is 1.08 um deep. The LEF obstructs the whole core on
M1 to M7 and gives the block's own metal in the margin.

The test top in tests/cases/top_access places the block with a channel of
19.584 um on every side (34 steps of 0.576 um, the common multiple of the M3
to M7 pitches), so that the block's tracks fall on the top's. It finds every
signal pin of the placed macro from the LEF and joins it to a top-level pin on
the same side of the top, on the nearest track two layers up (M7 for the
north and south pins, M6 for the west pins). OpenROAD 26Q2 routes the 493 nets
globally and in detail on M2 to M7 at 4 threads. The detailed router stops
after eight passes, since its marker count no longer changed after the fourth
(324 in every pass from the fourth to the 64th on the release LEF). The
optional offset moves the block off the top's tracks in x and y, so that no
pin lies on a top track and every pin must be reached through a via.

``run.sh BLOCK_LEF WORK_DIR [OFFSET_UM]`` prints the router's access-point
counts for the block, the pins touched by a routed wire of their own net
(pins_reached.py) and the router's markers. It passes only when every pin is
reached with no marker. The count reported 492 of 493 pins, naming
req_data[42], on a routed top from which that net's wire had been removed. A
run takes up to 3.5 minutes, and less when the router stops.

2 Cause
=======

2.1 Own wire written as obstruction
-----------------------------------

The release LEF was written from the exact abstract with a bloat factor of 1,
cut to the margin. The abstract writer has no notion of nets, so the block's
own wire into each pin came out as obstruction on the pin's layer, overlapping
the pin. At cpin_data[0], for example, the LEF gives::

   PIN cpin_data[0]      LAYER M5 ;  RECT  18.288 0 18.312 0.096 ;
   OBS                   LAYER M5 ;  RECT  18.288 0.08 18.312 1.08 ;

and at req_data[42]::

   PIN req_data[42]      LAYER M5 ;  RECT  126.864 82.524 126.888 82.62 ;
   OBS                   LAYER M5 ;  RECT  126.864 82.357 126.888 82.576 ;

Table 1 gives how much of each pin this left free. Note that 44 nm is shorter
than the M5 pad of the kit's VIA45 (46 nm) and VIA56 (54 nm). On 31 north and
south pins the bloat also merged the pin's own wire with a neighbour's into
one 0.12 um wide obstruction (desc_data[136]: 306.336 to 306.456 um over a pin
at 306.432).

.. table:: Table 1. Pins of the release LEF under their own obstruction

   ====== ==== ==================== ========================================
   Edge   Pins Covered by own wire  Length left free of 96 nm (pins)
   ====== ==== ==================== ========================================
   north  324  322                  44 nm (313), 67 nm (9), 96 nm (2)
   south  132  132                  80 nm (125), 85 nm (7)
   west   37   37                   60 nm (35), 61 nm (2)
   ====== ==== ==================== ========================================

The two free north pins are req_data[60] and req_data[61], which are not
connected inside the block.

On the top's tracks the router reached every pin, and marked every south pin
where the pin runs into its obstruction (324 markers on 132 pins, all on M5)::

   violation type: Lef58EolKeepOut
        srcs: inst:u_block net:cpin_data[0]
        bbox = (37.8720, 19.6640) - (37.8720, 19.6800) on Layer M5

The north pins drew no marker there. The router reached them on M5 from the
die edge, at req_data[42] with a wire that ends 12 nm inside the edge. Off the
tracks no pin can be reached in-plane, and the router stopped in its first
pass on nets that it could not route, for example::

   [ERROR DRT-0255] Maze Route cannot find path of net desc_data[4] in worker
   of routeBox ( 231420 99750 ) ( 235410 103740 ).

2.2 Via pads over the north pins
--------------------------------

Ten north pins (desc_data[4], [51], [61], [82], [131], [142], [174], [195],
[206] and req_data[16]) stayed unreachable off the tracks after the fix of
section 3.1. The block's router
brought each of these nets down from M7 through a V6, an M6 pad and a V5 onto
its own pin, inside the margin. At desc_data[4] the database holds::

   desc_data[4] M6    212.160 82.496 212.236 82.528
   desc_data[4] M7    212.160 79.808 212.192 82.528
   desc_data[4] VIA56 at 212.220 82.512, VIA67 at 212.176 82.512

The pad is real metal over a pin of 212.208 to 212.232 um. With the top's
tracks 8 to 24 nm off the block's, the router found no path to these pins,
and at 32 nm, 40 nm and 0.416 um it did. The release block drops onto 29
north and 10 south pins in this way.

On a first form of the fix, in which these pads were still obstruction, the
block was placed 24 nm off the tracks and the block's metal was removed from
the LEF within 0.12 um of each pin centre and 0.4 um of the edge, one layer at
a time. Removing M6 made every pin reachable, while removing M4 or M7 left the
same ten nets unrouted.

The earlier chip-level trial stopped with DRT-0073 (no access point) on
req_data[42]. That error was not seen in any run of this record, and the
router's pin access found access points on every pin at every placement.

3 Fix
=====

3.1 Abstract LEF
----------------

flow/views.tcl now takes the margin obstruction from the exact abstract
without bloat. For each signal pin it reads the wires and vias of the pin's
own net from the database, cuts them to the margin and writes them, cuts
included, into the pin's port. Every obstruction shape that overlaps that
metal is left out, because no other net's metal overlaps it on one layer. At
req_data[42] the pin now carries its M5 wire and via pad down to 82.357 um,
the V4, and the 4.6 um M4 wire west to a second V4 and the M5 at 122.256 um
that leaves the margin into the core. The LEF was written from a copy of the
release's 6_final.odb with ``VIEW=lef`` alone in 2 minutes, and 491 pins carry
margin metal. A second writing was byte-identical.

3.2 Pin margin in the block's route
-----------------------------------

flow/pin_margin.tcl places one routing blockage on the layer above each
signal pin (M6 above the M5 pins, M5 above the M4 pins), 0.24 um wide centred
on the pin and 0.4 um deep from the die edge. It must be sourced in
flow/global_route.tcl directly before the first global route
(``route_or_stop initial -verbose``), after ``set_routing_layers`` and
``set_global_routing_layer_adjustment``, so that the global router and the
detailed router both keep out of the windows. On a copy of the release's
clock-tree database, global route alone (M2 to M7, adjustment 0.25) read 493
blockages, resources of 3,874,685 against 3,875,604 without them, no overflow
in either case and 625,852 um of wire against 625,850 um.

The block has not been routed with the blockages. Their effect on the test top
was tried with tests/cases/top_access/margin_lef.py, which removes from the
fixed LEF the metal of the blocked layer and its cuts inside each window, and
turns the block's own higher metal there into obstruction. That LEF stands for
a block whose router kept out of the windows, and it does not show where those
wires went instead.

4 Results
=========

Table 2 gives every run of the test top. The offset moves the block in x and
y off the top's tracks. A stopped run counts no pins.

.. table:: Table 2. Test top runs (493 nets, 4 threads)

   ======================== ============== ================= ===================== ======== ======
   LEF                      Offset (nm)    Access points     Pins reached          Markers  Result
                                           planar / via
   ======================== ============== ================= ===================== ======== ======
   release 1.0              0              885 / 936         493                   324      fail
   release 1.0              8              0 / 2,214         stopped, 20 south     \-       fail
                                                             nets unrouted
   release 1.0              16, 24, 32,    0 / 2,111 to      stopped, 10 north     \-       fail
                            40, 416        2,243             nets unrouted
   views.tcl fix            0              31,540 / 28,069   493                   0        pass
   views.tcl fix            8, 16, 24      0 / 23,207 to     stopped, 10 north     \-       fail
                                           27,638            nets unrouted
   views.tcl fix            32, 40, 416    0 / 27,472 to     493                   0        pass
                                           27,755
   views.tcl fix, margin    0              30,982 / 28,093   493                   0        pass
   emulated
   views.tcl fix, margin    8, 16, 24      0 / 23,175 to     493                   0        pass
   emulated                                27,596
   ======================== ============== ================= ===================== ======== ======

With the fix of section 3.1 alone, a chip that places the block on its M4 and
M5 tracks (its origin a multiple of 0.576 um from the origin of the kit's track
set-up) reaches
every pin without a marker. Placed 8 to 24 nm off those tracks, it also needs
the block routed with flow/pin_margin.tcl.

5 Release 1.2's LEF
===================

5.1 Runs
--------

``make top-access LEF=FILE`` runs the test top on one LEF at each offset of
TOP_ACCESS_OFFSETS (0, 8, 16 and 24 nm unless set), writes each run into
build/checks/top_access/OFFSET/ and fails when any offset fails. It was run on
run 18's hand-off LEF (sha256 afa631bd4114..., as listed in that build's
SHA256SUMS) at 2 threads, where the runs of section 4 used 4::

   make top-access THREADS=2 LEF=HANDOFF/coronet_ce.lef

OPEN_PINS leaves the named block pins without a net in the top. It was used
once for each off-grid offset with the two reserved request bits open::

   OPEN_PINS='req_data[60] req_data[61]' THREADS=2 \
       tests/cases/top_access/run.sh HANDOFF/coronet_ce.lef WORK OFFSET

On the grid the route took 2 min 16 s, 1 min 35 s of it in the detailed
router. Off the grid the router stopped in pin access after 29 to 84 s::

   [ERROR DRT-0073] No access point for u_block/req_data[60] (coronet_ce).

With the reserved bits open it routed all 491 remaining nets, and its last
pass ended with no violation, for example at 24 nm::

   block access points: planar 0, via 20263, pins without 0
   block pins reached: 491 of 491
   router markers: 0

Table 3 gives the results.

.. table:: Table 3. Test top on release 1.2's LEF (run 18, 2 threads)

   ============================ =========== ================= ===================== ======== ======
   Pins connected               Offset (nm) Access points     Pins reached          Markers  Result
                                            planar / via
   ============================ =========== ================= ===================== ======== ======
   all 493                      0           31,447 / 24,563   493                   0        pass
   all 493                      8, 16, 24   \-                stopped on            \-       fail
                                                              req_data[60]
   491, req_data[61:60] open    8           0 / 24,244        491                   0        pass
   491, req_data[61:60] open    16          0 / 24,500        491                   0        pass
   491, req_data[61:60] open    24          0 / 20,263        491                   0        pass
   ============================ =========== ================= ===================== ======== ======

5.2 Cause
---------

req_data[60] and req_data[61] are the only signal pins of release 1.2's LEF
that hold nothing but the 24 x 96 nm pin rectangle. The block does not connect
the reserved bits, so there is no metal of their own net for the fix of
section 3.1 to write into their ports. A neighbour shows the difference::

   PIN req_data[60]      LAYER M5 ;  RECT  100.32 86.304 100.344 86.4 ;
   PIN req_data[59]      LAYER M5 ;  RECT  99.168 86.304 99.192 86.4 ;
                         LAYER M5 ;  RECT  99.168 85.32 99.192 86.352 ;

On the grid an M5 track of the top runs through the bare pin, and the router
reaches it in-plane. Off the grid every pin must be reached through a via, and
the other 491 pins, each with its own wire of up to 1 um in the margin, were.
The bare pins are the likely cause, although the runs show only that the
router found no access point on req_data[60] and that the rest pass without
the two.

Table 4 sets release 1.2's LEF beside release 1.1's (run 15).

.. table:: Table 4. Test top on the LEFs of releases 1.1 and 1.2, all pins connected

   =========== ================================ ================================
   Offset (nm) Release 1.1 (run 15)             Release 1.2 (run 18)
   =========== ================================ ================================
   0           493 reached, 0 markers, pass     493 reached, 0 markers, pass
   8           DRT-0073 on cpout_data[22]       DRT-0073 on req_data[60]
   16          DRT-0073 on clk_core             DRT-0073 on req_data[60]
   24          DRT-0073 on cpout_data[22]       DRT-0073 on req_data[60]
   =========== ================================ ================================

The chip must place the block on its track grid, with the block's origin a
multiple of 0.576 um from the origin of the chip's tracks in x and y. No fix
was made to the LEF.

5.3 Not run
-----------

* Release 1.3's LEF has not been run yet.
* The router stops on the first pin without an access point, so an off-grid
  run with every pin connected names only req_data[60]. Whether req_data[61]
  also fails alone was not tried.
* The offsets 32, 40 and 416 nm of section 4 were not run on release 1.2's
  LEF, and the runs used 2 threads, not 4.
* The test top still has no standard cells, supply grid or neighbouring
  blocks.

6 Release 1.3's LEF
===================

``make top-access LEF=... THREADS=3`` ran the test top on run 22's LEF at
offsets of 0, 8, 16 and 24 nm (logs in the check folder's top_access/OFFSET).
On the grid the router reached all 493 pins and ended with 0 violations. At
8, 16 and 24 nm it stopped with DRT-0073 on req_data[60], as on release
1.2's LEF, and the target failed.

7 Not run
=========

The items below belong to the runs of sections 1 to 4.

* The block was not routed with flow/pin_margin.tcl, so the margin rows of
  Table 2 rest on an edited LEF. A route of the release's clock-tree database
  with the blockages was stopped from outside during the repair after global
  route and was not repeated. The blockages' effect on the block's detailed
  route, DRC, timing and its own pin access is therefore not shown.
* flow/global_route.tcl does not yet source flow/pin_margin.tcl.
* The hand-off folder has not been rebuilt with ``make handoff``. Only the LEF
  view was written, from a copy of the release database.
* Cut layers of other nets in the margin are still not in the obstruction, as
  before, so the chip's router cannot check its vias against the block's vias
  there. Only the pins' own cuts are given.
* The test top uses only its own top-level pins as the far ends of the nets.
  It has no standard cells, supply grid or neighbouring blocks.
* The integration notes, sections 2 and 2.2, still describe the previous
  obstruction.
