.. ----------------------------------------------------------------------------
.. first_pass.rst  Clock tree, global route and the router's pin access
.. ----------------------------------------------------------------------------

=========================================
First pass: clock tree and routing (run 6)
=========================================

1 Run
=====

Run 6 took the P = 16 design through every stage after synthesis in the
working tree of commit 6bb0fee (the RTL of a5fcf74, before the crossing FIFOs
kept only their Gray codes). Synthesis, floorplan, grid, scan and placement ran
under ``make place`` with 4 threads, and the clock tree, global route and
detailed route stages (flow/cts.tcl, flow/global_route.tcl and
flow/detail_route.tcl as committed in 343139a) ran by hand in build/rc1 with 4,
6 and 8 threads. Timing is at SS for setup and at SS and FF for hold, with
global-route parasitics after the tree, and rests on the SRAMs' typical-only
Liberty, so every slack is an estimate.

2 Results
=========

Table 1 gives the figures of each stage.

.. table:: Table 1. Stages of run 6

   =============== ========= ========= ============ ============ ========== ============
   Stage           WNS (ps)  TNS (ps)  Hold SS (ps) Hold FF (ps) Overflow   Cell area um2
   =============== ========= ========= ============ ============ ========== ============
   placement       +5.9      0         not timed    not timed    not run    not kept
   clock tree      +3.0      0         +29.8        +9.9         not run    18,390
   global route    +0.8      0         +31.5        +15.0        0          18,438
   detailed route  stopped in pin access (DRT-0073), no wires
   =============== ========= ========= ============ ============ ========== ============

The placed design holds 59,805 cells without taps (10,943 flops, 8 macros) and
2,439 taps. SLVT is 5.4% of the cells. The floorplan gave a die of 401.274 x
82.620 um (core 399.114 x 80.460 um, 32,112.7 um2) from 7,919.0 um2 of cells
and 8,778.0 um2 of macros at 52% utilization. The global route has no overflow
on any layer; M2 is the fullest at 42.8% of its tracks, and M6, which the grid
shares, carries 20.5%.

The clock tree report of the stage gives these insertion figures for clk_core
at SS after repair:

.. code-block:: text

   clock     corner registers    count   min_ps  mean_ps   max_ps  skew_ps  offset_ps
   clk_core  SS     all          10278    362.2    385.1    437.4     75.1       52.2
   clk_core  SS     request        128    363.5    381.5    396.5     33.0       21.7
   clk_core  SS     descriptor     270    380.4    388.3    405.1     24.7       20.0
   clk_core  SS     ports          462    363.5    386.4    405.1     41.7       21.7

Every port register lies within 21.7 ps of the port registers' mean arrival,
against 55.6 ps (5% of the period). The insertion is about 85 ps above the
plan's 300 ps. After global route the port registers spread to 25.6 ps from
their mean. The global-route stage still shows 45 slew faults on the 320 ps
limit, the worst 16.7 ps over, which a later repair must remove.

3 Pin access of the turned macros
=================================

The detailed router stopped in its pin access step:

.. code-block:: text

   [INFO DRT-0165] Start pin access.
   [ERROR DRT-0073] No access point for u_cache.u_data_sram0.u_macro/rd_out[0] (fakeram_256x128).
   [ERROR DRT-0073] No access point for u_cache.u_gen_sram.u_macro/rd_out[0] (fakeram7_256x32).
   [ERROR DRT-0073] No access point for u_cache.u_tag_sram.u_macro/rd_out[0] (fakeram_256x128).
   [ERROR DRT-0073] No access point for u_commit.u_conn.u_conn_sram0.u_macro/rd_out[0] (fakeram_256x64).

Each line names one instance of a master and orientation, so every one of the
eight macros has the fault. scripts/check_macro_access.tcl finds the same on the
placed database and fails. The cause was sought with pin access runs on the
macros alone (standard cells removed), each taking about a minute. Table 2
lists them. The runs used copies of the macro views under /tmp only to find the
cause, and none of them is part of the flow.

.. table:: Table 2. Pin access experiments on the macros alone

   ========================================================== ==========================
   Change                                                     Pin without access point
   ========================================================== ==========================
   none (orientations R90 and R270 as placed)                 rd_out[0]
   macros shifted by 12, 24 or 36 nm in x, or 8, 16, 24 in y  rd_out[0]
   orientations MXR90 and MYR90                               rd_out[0]
   orientations R0 and MX (macros not turned)                 none
   -via_in_pin_bottom_layer M4, top M4 or M5                  rd_out[0]
   -via_access_layer M4 or M5, one thread                     rd_out[0]
   M4 obstruction cut back 0.1 um from the pin edge           rd_out[0]
   VSS rail next to rd_out[0] cut back to 0.1 um              rd_out[0]
   rd_out[0] moved to 0.144 um from the corner                rd_out[0]
   SHAPE ABUTMENT removed from every pin                      rd_out[0]
   VDD and VSS listed first                                   rd_out[0]
   rd_out[0] listed after rd_out[1]                           rd_out[1]
   rd_out[0] disconnected, or its net made special            rd_out[1]
   ========================================================== ==========================

The pin named is always the first connected signal pin in the order of the
macro's view, whatever its place, and the macros pass when they are not turned.
Further runs with a single pin left connected (addr_in[7], wd_in[60] or
rd_out[100]) failed on that pin in turn, so in fact no pin of a turned macro
has an access point, and the router stops at the first pin that it checks in
each macro class. The router's rules explain it, as read in its source and the
kit's technology view: M4 is RECTONLY and RIGHTWAYONGRIDONLY, so no wire can
leave a turned macro's edge on M4, and a via is accepted only when its pads lie
inside the macro outline, which the kit's VIA45 misses by 11 nm on M5. In the
unturned orientation the access point lies outside the macro and the via's M4
pad and the pin form one straight M4 shape. The macros are 84 um tall and the
strip about 83 um, so they cannot stand unturned.

The fix leaves the kit's views and the design as they are. flow/pin_access.tcl
lets the router find the standard cells' access points with the macro signal
pins off their nets and puts the pins back. flow/macro_access.py then gives
every macro signal pin an access point of its own: a V4 cut on the pin's M5
track, centred 1 nm inside the macro edge, through a design-level via whose M4
pad runs across the layer, so that pin and pad form one 24 nm wide shape.
detailed_route runs with -no_pin_access and uses the stored points. On the
macros alone, 748 access points served 1,688 pins, and the 96 routable nets
routed with no marker after the second iteration. On the design of run 6, pin
access of the standard cells left no pin without an access point (7 min 13 s
on 6 threads), and the detailed route started with 28,596 markers after its
first iteration and 9,253 at 90% of the second, when it was stopped to give its
cores to the route of the committed design.

Two points of that fix are not yet checked by the kit's deck. The pin and the
pad together cover 1,104 nm2 of M4, below the layer's minimum area of
2,000 nm2, and the pad is a wrong-way M4 shape. The router flagged neither.
The access points are also not recomputed by the router, so both steps must
run again after any change of cells.

4 Not done
==========

Detailed routing, fill, extraction, the GDS and the hand-off views were not
made. Hold and setup after extraction, DRC and LVS were therefore not measured.
