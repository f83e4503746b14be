.. ----------------------------------------------------------------------------
.. macro_pads.rst  Access pad shapes at the turned macros' pins
.. ----------------------------------------------------------------------------

==========================================
Access pads at the turned macros' pins
==========================================

1 Problem
=========

Every signal pin of the eight SRAM macros is a 24 x 24 nm M4 square at the
macro's pin edge, and the macro's M4 obstruction covers the rest of the macro
up to that edge. The macros are turned by 90 degrees, because the 256x128
macro is 84 um tall and the core is 80.46 um, so the pins lie along the
macros' long north and south edges and M4 runs along them. The router reaches
each pin through a V4 cut and an M4 pad made by flow/macro_access.py.

Three rules of the kit's deck meet at that pad:

* M4.W.5 (``m4.width(44.nm, projection)`` on vertical edges) wants every M4
  polygon at least 44 nm wide horizontally. The deck takes the macros as black
  boxes drawn from their LEF pins (sign-off note: "black boxes with no layout,
  taken as their LEF pins"), so the 24 nm pin square itself is part of the
  polygon that it measures.
* V4.M4.EN.1 wants 11 nm of M4 beyond the V4 cut on two opposite sides.
* The macro's obstruction must not be touched by other metal.

The pad in use since run 8 runs 24 nm wide out of the macro across M4's
direction. It meets the enclosure and the obstruction and breaks M4.W.5
(run 11: 30 markers in 74 of 369 sampled windows, for example "30 of 'Min.
horizontal width of M4 : 44nm' at (262.49, 9.44)").

2 Trial
=======

Each pad shape was tried on run 11's pin-access database (5_1_grt_pins.odb of
the clean clone at 42cee00) reduced to the 534 nets of data way 0 (north row)
and the tag macro (south row), so that the router's first two passes judge it
in a few minutes. The scripts are tests/cases/macro_pads/ (``run.sh SOURCE
OUT``, three threads). The markers of the reduced design that do not touch a
macro come from the nets that the reduction cut and are the same for every
shape (the "across" row).

Table 1 lists each shape and how the router judged it.

.. table:: Table 1. Pad shapes on the reduced design (router passes 0 and 1)

   ================ ============================================== ========= ============== ==============
   Shape            Pad and cut                                    Markers   With a macro   Pins not
                                                                                            reached
   ================ ============================================== ========= ============== ==============
   across           24 x 46 nm pad across M4, cut 1 nm inside      52        0              0
                    the edge (in use)
   outside_touch    kit VIA45 (46 x 24 nm pad along M4), cut       stopped   \-             399
                    centred 12 nm outside the edge, pad touching
                    the pin's outer edge
   outside_overlap  as outside_touch, 1 nm over the pin            stopped   \-             396
   pin_centre       kit VIA45 at the pin's centre, pad 11 nm into  1,954     1,262          0
                    the obstruction on both sides
   pad_outside      own via, access point on the pin, cut and      4,704     1,892          0
                    46 x 24 nm pad outside the edge
   ================ ============================================== ========= ============== ==============

Shapes outside_touch and outside_overlap put the access point off the pin. The
router's connectivity check then stops the run::

   Error: u_cache.u_data_sram0.rdata\[51\] 1 pin not visited #guides = 11
   [ERROR DRT-0206] checkConnectivity error.

Shape pin_centre keeps the access point on the pin, and its pad covers the pin
and 11 nm on each side, which would be clean in the deck since the black box
carries no obstruction. The router marks it as a short against the macro, and
corner spacing against the macro's own supply pins 24 nm inside the edge::

   violation type: Short
        srcs: net:clknet_leaf_78_clk_core_trunk_net_4 inst:u_cache.u_data_sram0.u_macro
   violation type: Corner Spacing
        srcs: net:VDD net:net7398
        bbox = (32.1840, 64.8440) - (32.1970, 64.8680) on Layer M4

Shape pad_outside keeps the access point on the pin and puts cut and pad
outside. The router marks shorts where the pad's top edge touches the obstruction beside the pin
(bbox 64.819 to 64.821 um, 1 nm either side of the edge), 1,890 "Rect Only"
markers for the pin and pad drawn as one polygon, and 393 Lef58Enclosure
markers at the cut. Even where the router accepted it, the deck would still
mark the pin square, 24 nm wide and inside the macro, joined to the pad as a
T.

3 Cause and outcome
===================

On a turned macro no M4 shape can contain the 24 nm pin and be 44 nm wide
without entering the obstruction beside it, and the deck counts the pin
square as drawn metal. An unturned 256x128 macro does not fit the 80.46 um
core. The die-area goal of 33,091 um2 and the 5:1 strip leave no outline in
which it would, since a core 84 um tall would need the whole die height for one
macro and split the cell rows into separate bays.

Four shapes of three kinds beside the one in use (pad outside with the access
point off the pin, pad over the pin into the obstruction, pad outside with the
access point on the pin) were tried and each was refused by the router, so M4.W.5 stays open under its pending row with run
11's figure (30 markers in 74 windows). The router's judgement of the one
shape that the deck would pass (pin_centre) is the macro's obstruction. Only a
macro abstract whose obstruction leaves 11 nm clear beside each pin, or a
macro with pins on its short edges, would remove it.

Not run: the routing check and the deck on a full route of any of the new
shapes, because none of them passed the router on the reduced design.
