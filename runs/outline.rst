.. ----------------------------------------------------------------------------
.. outline.rst  Outline at RTL freeze
.. ----------------------------------------------------------------------------

=====================
Outline at RTL freeze
=====================

The outline below is what flow/floorplan.tcl computes from the synthesized
netlist of the frozen RTL at the starting utilization of 52% and an aspect
ratio of about 5:1, as printed in build/coronet_ce/2_1_floorplan.rpt of run 10
(commit 42cee00, the build behind the sign-off runs 10 and 11). The formula
is in doc/specification.rst (floorplan): core area = (cell area + macro area)
/ 0.52, the height rounded up to whole row pairs and the width to whole sites;
the die adds 1.08 um on each side for the pins.

.. table:: Table 1. Outline

   ============================== ==============
   Quantity                       Value
   ============================== ==============
   standard-cell area (synthesis) 7,887.6 um2
   macro area (eight SRAMs)       8,778.0 um2
   starting utilization           52.0%
   core area                      32,051.9 um2
   core width x height            398.358 x 80.460 um
   core aspect ratio              4.95 : 1
   die width x height             400.518 x 82.620 um
   die area                       33,090.8 um2
   die aspect ratio               4.85 : 1
   ============================== ==============

The standard-cell area is that of the synthesized netlist before scan flops,
taps, the clock tree and repair. After placement the floorplan stage reports
16,737 um2 of design area at 52%, and the placed design 17,555 um2 at 55%.
