.. ----------------------------------------------------------------------------
.. integration.rst  What the chip needs from and for the block
.. ----------------------------------------------------------------------------

================================
Coronet-CE integration notes
================================

1 Placement
===========

The NIC carries two copies of ``coronet_ce``, one for each network port. Each
copy is a hard block of about 377 x 75 um, placed as a strip between the
transport engine to the north and the control-plane complex to the south. The
block uses metal layers M1 to M7, and the product has no layer above M7, so chip
wiring must go around the block. The outline is fixed at RTL freeze, and the LEF in
the hand-off views gives the final size.

2 Pins
======

The ports are listed in the Coronet-CE interface specification, section 2, and
their edges in the Coronet-CE specification, section 7. Transport request and
descriptor pins are on the north edge, control-plane and health pins on the
south edge, and clocks, resets and scan on the west edge. The port budgets that
the chip must meet are given in the Coronet-CE specification, section 11. They
count from the mean clock arrival at the block's port registers.

3 Clocks and resets
===================

Each copy takes clk_core at 900 MHz and clk_cp at 400 MHz, asynchronous to each
other. Both clocks run at 100 MHz in shift mode.

rst_core_n and rst_cp_n are asynchronous, active-low inputs, synchronized inside
the block. Each must be held low for at least 40 ns (Coronet-CE interface
specification, section 8). At power-up both resets must be asserted together,
with both clocks running, and must overlap for at least the same 40 ns. After
rst_core_n is released the block sweeps its tables for 256 clk_core cycles and
holds req_ready low until the sweep ends.

4 Fabric manager stream
=======================

Each copy has its own control-plane stream to the fabric manager. The fabric
manager's stream interface for that copy must be reset by the same rst_cp_n as
the block, so that both ends restart framing together. A cut message is
otherwise completed by the fabric manager after the reset and read by the block
as new commands.

5 Power
=======

VDD and VSS are fed through the block's M7 straps, whose ends reach the north and
south edges. The chip must connect its supply at both edges of each copy. The
block's share of the static IR-drop budget is 3% of the supply on each rail,
measured from those feed points with 5 mW per 256x128 macro, 3 mW per 256x64
macro and 2 mW for the 256x32 macro. The chip's own drop to the feed points adds
to that share and must be budgeted at chip level.

6 Hand-off views
================

``make handoff`` writes the views into build/handoff/. Table 1 lists them.

.. table:: Table 1. Hand-off views

   ============== ===========================================================
   View           Use
   ============== ===========================================================
   GDS            layout for chip assembly and chip DRC and LVS
   LEF            outline, pins and obstructions for chip floorplanning
   Liberty        timing model of the block for chip timing
   netlist        Verilog netlist of the routed block, scan included
   SPEF           extracted parasitics of the block
   SDC            constraints of each mode, func and shift
   ============== ===========================================================

The SRAM macros have an abstract Liberty with a typical view only, so the timing
of paths through the macros in the Liberty view is an estimate.

7 Scan
======

The block has 16 scan chains on scan_in[15:0] and scan_out[15:0]. Chains 0 to 14
are clocked by clk_core and chain 15 by clk_cp. In shift mode scan_en is 1 and
the scan ports have 2.0 ns of input and output delay on the 10 ns clock. In
functional mode the chip must hold scan_en at 0. scan_en also drives the test
enable of every clock gate inside the block.

8 Sign-off status
=================

Views can be taken from the best routed database before the block signs off.
The block is not signed off until the README says so, and until then the README
and signoff/pending list each open miss with its figure.
