.. ----------------------------------------------------------------------------
.. signoff_run22.rst  Closing build of release 1.3 and its sign-off run
.. ----------------------------------------------------------------------------

========================================================
Release 1.3 closing build (run 22) and sign-off (run 23)
========================================================

1 Runs
======

Run 22 is the closing build of release 1.3, made in a clean clone of the
repository with build/ linked to an empty folder under /var/cache, at 8
threads. Synthesis, floorplan, grid and scan ran at commit 9637dd4. Later
commits were pulled into the clone before the stages that read them: the
spare fixes (7e5979b, 32a11ce) and the unit anchors of the initial placement
(5f1aadc) before placement, and the clock gates' own feeds (39e986c) before
the clock tree. No input of an earlier stage changed between those commits,
so each stage ran on the inputs of a clean build of the release commit. ``make
signoff THREADS=8 SIGNOFF_FLAGS=--record`` then ran the ECO, the final stage,
the hand-off views, the feed-point generation and check, and run 23, the
recorded whole sign-off run, beside the project's own checks.

Run 21 is the same clone's first placement, before the anchors. The placer
put the ID allocator west of ways 2 and 3 (median x 196.8 um) and path
selection east of them (266.5 um), 1,156 nets crossed those columns against
1,220 free M6 tracks, and global route was still removing overflow after 28
extra iterations when it was stopped. The anchors hold the named cells of
path selection and the pending table in bay C and those of the ID allocator,
sequence split, commit and descriptor FIFO in bay D during the initial
placement only. Run 22's placement has them in their planned bays, with 788
nets over ways 2 and 3.

The first database with spares (run 21's placement) passed ``signoff run
--only structure,equiv,rtl,gatesim`` in 26 minutes, and so did run 22's
placement (equiv proves every point, rtl rests one of 34,127 points on random
runs, as in release 1.2).

2 Stages
========

Table 1 gives the timing of each stage of run 22 from the stages' own reports
(global-route parasitics up to global route, extracted ones after it) and of
run 23. Setup is at SS with scan flops, clock gates, OCV and uncertainty.
Hold buffers are counted by sink with scripts/hold_buffer_sinks.tcl.

.. table:: Table 1. Run 22 by stage, and run 23 (ps)

   ================= ========== ========== ========== =========== =====================
   Stage             Setup SS   Hold SS    Hold FF    Hit check   Hold buffers
   ================= ========== ========== ========== =========== =====================
   clock tree        +12.7      +28.7      +10.0      +544.0      3,002 (490 on SI)
   global route      +2.7       +24.1      +12.6      +528.4      3,169 (584 on SI)
   detailed route    +23.5      +14.3      +3.6       +530.1      \-
   ECO               +23.5      +14.3      +3.6       +530.1      \-
   final             +23.5      +14.3      +3.6       +530.1      \-
   run 23 sign-off   +23.5      +14.3      +3.6       \-          \-
   ================= ========== ========== ========== =========== =====================

Of the clock tree's 3,002 hold buffers, 434 feed SRAM inputs, 154 flop data
pins and 1,924 other logic. Global route started from 0 overflow after six
extra iterations of its first pass and added 167 hold buffers. The ECO found
no path under its setup margin (5 ps), no slew fault and no hold path under
its target (2 ps), and made no Vt swap, so the routed base carries no swap
that follows the route.

Setup is met with margin. The 10 ps setup margin of the repairs left +12.7 ps
at the clock tree and +2.7 ps after global route's last repair, and detailed
route ended at +23.5 ps.

FF hold is not. The clock gates' own feeds took clk_core's spread at FF from
92.1 to 56.4 ps at the clock tree (run 18 against run 22), and the descriptor
FIFO no longer sets FF hold. Detailed routing took 9.0 ps of the 12.6 ps that
global route left, as it took 7.9 ps in run 18, now on SRAM inputs: the worst
path runs from u_cache.tag_write_entry_q[12] into the tag SRAM's wd_in[12]
(+3.6 ps). A 25 ps hold margin at global route was tried on run 22's clock
tree: the repair found 9,785 endpoints under the margin, most of them scan
links between 15 and 25 ps, and had placed 427 buffers in ten minutes with
the worst endpoint at +15.3 ps, so it was stopped and global route kept 15 ps.

Run 23 reads the same path. The tag SRAM's clock pin hangs on a far-sink
copy of its leaf driver (clkbuf_leaf_68_clk_core_trunk_net_4_far_30, 65.8 ps
at FF with its wire), so the macro is clocked at 288.6 ps, 43.9 ps after the
launching register at 244.7 ps, and the macro's own hold time is 50 ps. The
data path is the register, an OAI21 and one hold buffer (86.3 ps). The next
paths are the tag SRAM's other inputs (+6.2 and +8.9 ps). The fix lies in the
clock tree, where the SRAM clock pins are joined to the register tree and the
far-sink copies are made, and needs a new base. It was found after the
closing build and is left to the next release.

3 Sign-off figures
==================

Table 2 compares run 23 with run 19, the recorded run of release 1.2. Run
23's own check folder was emptied by run 24, the release run on the same
build, so the figures that runs/signoff.csv does not hold (IR drop, shift
setup, slews and port skew) are run 24's.

.. table:: Table 2. Sign-off run 23 against run 19

   ============================== ===================== =====================
   Figure                         Run 19 (release 1.2)  Run 23 (release 1.3)
   ============================== ===================== =====================
   verdict                        PASS (28 passed)      PASS (28 passed)
   setup, func SS                 +15.4 ps              +23.5 ps
   setup, shift SS                +252.4 ps             +201.3 ps
   hold, SS / TT / FF             +25.4 / +18.2 / +3.8  +14.3 / +15.5 / +3.6
   static IR drop, VDD            2.38% (16.6 mV)       2.40% (16.8 mV)
   static IR drop, VSS            2.34% (16.4 mV)       2.36% (16.5 mV)
   port skew, clk_core at SS      41.7 ps               37.7 ps
   clock-pin slew at TT           49.0 ps               56.5 ps
   worst slew at SS               309 ps                308 ps (limit 320)
   power at TT, workload          73.2 mW               73.3 mW
   placed cells                   65,385                66,100 (864 spare)
   wire length                    474,185 um            463,903 um
   ============================== ===================== =====================

The worst setup path of run 23 runs from path selection into the sequence
split (u_select.s5_route_q[26] to u_split.s6_scaled_reciprocal_q[15]). The
deck read its sampled windows with no judged marker under seed 1 in runs 23
and 24, and again with seeds 2 and 3 (``signoff run --only drc --seed N -j
2``, each with its own folder): both passed.

4 Project checks
================

Every check of ``make signoff`` passed on run 22's final database
(build/final_checks.log): the floorplan and scan targets with the eight
revision tie pairs, the column crossings, macro pin access (1,549 planar
access points), the track share (M6 7.85%, M7 18.52%), the SLVT share (5.53%
of 66,100 cells), the four-state reset run, the scan flush (16 chains in 969
shift cycles on the final netlist, spare flops among them) and the port arcs
of the hand-off views (20 ports at SS, TT and FF). The feed points written
from run 22's grid replaced release 1.2's list, since the columns moved with
the core width, and the final database has a strap end at each of them.
scripts/base_checksum.py wrote runs/base_checksum.txt from the final
database in 41 s.

5 Not checked
=============

The integration notes' tables of port arcs, IR drop and clock arrival were
not written again from run 22's views. The base checksums have not been
compared with a rebuild. The hold margin of the repairs at global route was
tried at 25 ps and stopped; no other value was tried. The CI script ran on a
clean clone of commit d2a027d in 33.2 minutes beside detailed routing.
