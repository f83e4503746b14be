.. ----------------------------------------------------------------------------
.. detail_route.rst  First detailed route with stored macro access points
.. ----------------------------------------------------------------------------

==========================================
Detailed route of the committed design (run 8)
==========================================

1 Run
=====

Run 8 is ``make route THREADS=8`` on the clean clone of run 7, updated to
commit 7afeb07, whose route stage runs flow/pin_access.tcl,
flow/macro_access.py and flow/detail_route.tcl on run 7's global-route
database. Pin access of the standard cells took 6 min 26 s, the macro access
points 3 s, and the whole stage 87 min 45 s, of which the detailed router took
about 75 minutes. Timing below is the flow's own OpenSTA
with the SPEF that the stage extracted, at SS for setup and SS and FF for hold,
and rests on the SRAMs' typical-only Liberty. Sign-off has not judged this
database.

2 Results
=========

The router's markers fell over its iterations as follows:

.. code-block:: text

   30229 4829 4049 147 19 7 7 5 5 5 ... 5
   [INFO DRT-0198] Complete detail routing.
   detailed route DRC markers: 5
   antenna violations: 0
   signal nets without wires: 0

Table 1 gives the stage's figures against global route.

.. table:: Table 1. Global route (run 7) and detailed route (run 8)

   ================ ============ ============= ============ ============ =========
   Stage            Setup (ps)   clk_cp (ps)   Hold SS (ps) Hold FF (ps) Markers
   ================ ============ ============= ============ ============ =========
   global route     +0.7         +456.0        +24.1        +14.6        not run
   detailed route   +8.5         +489.9        +17.8        +4.6         5
   ================ ============ ============= ============ ============ =========

The wires total 510,460 um with 745,648 vias, and M7 carries 627 um of signal
wire. At SS the port registers lie within 21.0 ps of their mean arrival
(mean 370.7 ps), and the insertion over all clk_core registers is 347 to 452 ps.

3 The five markers
==================

All five are M4 metal spacing at the first read-data pin of a macro that abuts
the next macro in its row:

.. code-block:: text

   violation type: Metal Spacing
       srcs: inst:u_cache.u_data_sram2.u_macro net:u_cache.u_data_sram1.rdata\[0\]
       bbox = (199.9440, 64.8200) - (199.9920, 64.8440) on Layer M4

The others lie between data macros 0 and 1 and 2 and 3, between the tag and
generation macros, and between the two connection macros. rd_out[0] sits 48 nm
from its macro's edge, and the access pad and wire on it come too close to the
abutting macro. The floorplan places the macros of a row flush against each
other. A small gap between them, closed by a hard placement blockage as the
floorplan rules allow, should clear the markers and needs a new run from the
floorplan. That has not been done.

4 Not done
==========

Fill, the GDS, the hand-off views and a sign-off run on this database were not
made in this run.
