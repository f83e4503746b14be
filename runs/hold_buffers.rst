.. ----------------------------------------------------------------------------
.. hold_buffers.rst  Hold buffers and the scan chain order
.. ----------------------------------------------------------------------------

=====================================
Hold buffers and the scan chain order
=====================================

1 Hold repair in run 13
=======================

Hold is repaired at the clock tree and again at global route, at SS and FF,
with a margin of 15 ps. The repair names its buffers ``holdN`` and uses
BUFx2_ASAP7_75t_R for every one of them. Run 13 inserted 8,611 at the clock
tree and 774 at global route, so the final design holds 9,385 of its 71,690
cells as hold buffers. The scan flops are SDFH cells, whose scan input SI is
fed straight from the QN of the flop before it in the chain.

Each buffer was classified by the endpoint of the worst hold path through it,
on 4_cts.odb for the clock-tree buffers and on 6_final.odb for the 774 added
at global route, with placement parasitics. Table 1 gives the result. No
buffer serves an output port.

.. table:: Table 1. Hold buffers of run 13 by endpoint

   ================================== ============ ============= =======
   Endpoint                           Clock tree   Global route  Final
   ================================== ============ ============= =======
   SI, launched by a scan flop        7,550        470           8,020
   SI of a chain head, from scan_in   48           0             48
   SRAM macro input pin               565          162           727
   D, launched by a flop              146          142           288
   D, launched by an input port       302          0             302
   total                              8,611        774           9,385
   ================================== ============ ============= =======

At the clock tree 8,429 buffers serve clk_core endpoints and 182 serve clk_cp
(135 scan inputs, 47 input paths). The scan buffers follow the flops. The
descriptor FIFO alone takes 4,444, then the pending table (917) and the route
cache (898). Along the strip, 518 sit in the first 80 um from the west edge,
1,629 and 1,797 in the next two 80 um spans, 2,970 between 240 and 320 um,
where the descriptor FIFO lies, and 684 beyond.

2 Cause
=======

The flops had no location in 2_2_pdn.odb. The scan stage placed them with a
quick global placement and ordered each chain by location, so consecutive
flops were close. The median link from QN to SI was 1.0 um and the longest 39
um. Their clock pins were often far apart in the clock tree. The nine
descriptor FIFO entries each have a clock gate, and their 255 flops interleave
bit by bit over the same 190 x 20 um area. The 16 pending table entries do the
same over 40 x 40 um. An order by location therefore stepped from one gated
tree to the next at almost every link in these areas.

Table 2 sorts the 10,493 links launched by a scan flop in run 13's 4_cts.odb
by where the two clock pins meet in the tree. A buffer counts for a link when
it lies between the QN and the SI.

.. table:: Table 2. Scan links of run 13 by clock relation

   ================================== ======= ========== ========
   Launch and capture clock pins      Links   Buffered   Buffers
   ================================== ======= ========== ========
   same leaf buffer                   4,508   135        135
   other leaf, ungated tree           2,242   1,221      1,274
   other leaf, same clock gate        254     100        119
   behind different clock gates       3,489   3,070      6,073
   ================================== ======= ========== ========

The clock arrivals of the buffered links differ little. At FF the capture
pin's mean arrival minus the launch pin's has a median of +1.0 ps, and 90% of
the buffered links lie below +19.0 ps. The repair pays for the timing derate
instead. The hold check takes the launch clock early and the capture clock
late (5% each way), and the pessimism removal gives back only the part of the
tree that both paths share. Where the trees part at the clock gates, about 100
ps of clock path at FF is derated on both sides. A link from entry 1 to entry
2 of the descriptor FIFO, with its two repair buffers, reads as follows at FF
(4_cts.odb, placement parasitics):

.. code-block:: text

   10.7  17.7  98.2 219.0 ^ clkbuf_2_2_0_clk_core_gates_far_237/Y (BUFx12_ASAP7_75t_L)
   1.2   10.2  13.5 232.6 ^ u_desc.g_entry[1].u_icg.u_cell/GCLK (ICGx1_ASAP7_75t_R)
         13.3   1.2 311.7 ^ u_desc.g_entry[1].data_q[50]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   1.1   13.0  28.5 340.1 v u_desc.g_entry[1].data_q[50]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   0.6    4.9  13.9 354.0 v hold14507/Y (BUFx2_ASAP7_75t_R)
   0.7    5.1  11.6 365.7 v hold8830/Y (BUFx2_ASAP7_75t_R)
   ...
   14.9  20.0 114.9 251.9 ^ clkbuf_2_2_0_clk_core_gates_far_237/Y (BUFx12_ASAP7_75t_L)
   1.6   12.6  16.8 268.6 ^ u_desc.g_entry[2].u_icg.u_cell/GCLK (ICGx1_ASAP7_75t_R)
         13.2   1.0 370.3 ^ u_desc.g_entry[2].data_q[50]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                8.0 378.3   clock uncertainty
              -32.8 345.4   clock reconvergence pessimism
                5.5 351.0   library hold time
                    351.0   data required time
                     14.8   slack (MET)

The common path ends at the gate tree's buffer, where the early and late
arrivals are 219.0 and 251.9 ps, and the pessimism removal gives back that
difference (32.8 of 32.9 ps). Below it the launch path takes 92.7 ps early and
the capture path 118.4 ps late, and those 25.7 ps are what the two buffers pay
for.

With the hold buffers taken out, 4,514 of the 10,493 links were under the 15
ps margin at FF and 2,336 were negative. Of the links between two clock gates,
2,934 were under the margin. Of the links within one leaf, 122 were.

3 Fix
=====

The chains are now ordered by flow/scan_stitch.tcl, which keeps the flops of
each clock gate together. The ungated flops of a clock are cut into bands from
south to north, one band for each chain, and each chain winds through its band
from the west side and back, so that both ends stay at the west edge beside
the scan pins. Every gated group becomes one piece in its own serpentine and
goes into one chain's loop where the detour is shortest, largest piece first
to the chain with the fewest gated flops. Chains 0 to 14 keep 684 or 685 flops
and chain 15 keeps all 658 clk_cp flops. The rule that no chain ends on a
synchronizer stage and the chain report (2_3_scan_chains.rpt) are as before.

The script runs twice. The scan stage swaps the flops, places them quickly and
stitches them, because the stage checks reject a design with open scan inputs
(a trial without the stitch stopped with "There are 10944 unconstrained
endpoints"). The place stage stitches again on the timing-driven placement.
For that, flow/global_place.tcl must source flow/scan_stitch.tcl directly
after its ``global_placement -timing_driven`` command and ahead of its checks,
so that the CI database 3_1_gplace.odb and the place stage both get the new
order. The stitch finds any port buffer that buffer_ports put on the scan
ports and keeps it. The stitch takes 5 s. The stamps of the gplace and place
stages in flow/flow.mk must list flow/scan_stitch.tcl, and the scan stamp must
list it too.

No lock-up latch is needed. Every chain stays within one clock, and the order
leaves 49 to 52 links between clock gates, which the repair covered with 51
buffers in trial A.

4 Trials
========

Both trials use run 13's databases and the flow of commit b5f3618 (the flow of
run 13) at 4 threads. Trial A reads run 13's 3_place.odb, stitches the chains
again with the new script, removes the 2 repair buffers left without loads,
legalizes and runs the clock-tree stage. The same stage run on run 13's own
3_place.odb in the same way gave 8,611 hold buffers and the same timing report
as run 13, so the two are comparable. Trial B runs the scan, place and
clock-tree stages from run 13's 2_2_pdn.odb with the new scan.tcl and with
global_place.tcl sourcing the stitch as given in section 3.

Table 3 compares the three at the clock tree. Endpoint classes are counted as
in Table 1. Slack without buffers is the stage's report before repair.

.. table:: Table 3. Hold repair at the clock tree

   =================================== ============ ============ ============
   Item                                Run 13       Trial A      Trial B
   =================================== ============ ============ ============
   hold buffers inserted               8,611        3,738        3,999
   serving SI                          7,598        2,828        2,636
   serving SRAM inputs                 565          554          869
   serving D                           448          356          494
   endpoints under the margin          5,382        3,350        3,213
   hold before repair, SS (ps)         -69.8        -42.6        -48.2
   hold before repair, FF (ps)         -58.9        -44.7        -39.7
   failing before repair, SS / FF      784 / 2,211  25 / 406     75 / 449
   hold after repair, SS (ps)          +15.1        +30.3        +26.4
   hold after repair, FF (ps)          +8.9         +11.8        +11.5
   setup after repair, SS (ps)         -1.2         +2.6         +0.8
   design area (um2)                   18,531       18,178       18,184
   links between clock gates           3,489        49           50
   scan links on one leaf              4,508        6,185        6,533
   scan link wire, total (um)          17,593       31,652       26,844
   scan link wire, median (um)         1.0          1.8          1.5
   chain ends, farthest from west (um) 79.0         79.1         77.4
   =================================== ============ ============ ============

Trial B placed 60,699 cells against 60,647 and ended placement at -411.5 ps
and -72.8 ns of setup against -411.4 ps and -111.2 ns. Its placement differs
from run 13's, and its SRAM inputs took 869 buffers against 565. The chains of both
trials flushed in 965 shift cycles (``scripts/scan_flush.sh`` with DATABASE
and CHAIN_REPORT set to the trial's 4_cts.odb and chain report). The same
flush on trial A's database with two links of chain 2 swapped
(tests/cases/scan_swapped_links.tcl) failed as it should ("chain 2 685 flops
FAIL: shifts as 684 flops with the other polarity"). The floorplan and scan
check (scripts/check_floorplan.tcl) passed on the 3_place.odb of both trials.

The clock-tree stage printed:

.. code-block:: text

   run 13   [INFO RSZ-0046] Found 5382 endpoints with hold violations.
            [INFO RSZ-0032] Inserted 8611 hold buffers.
   trial A  [INFO RSZ-0046] Found 3350 endpoints with hold violations.
            [INFO RSZ-0032] Inserted 3738 hold buffers.
   trial B  [INFO RSZ-0046] Found 3213 endpoints with hold violations.
            [INFO RSZ-0032] Inserted 3999 hold buffers.

5 What remains
==============

Most remaining scan buffers sit on links between two leaves of one tree. In
trial A 6,185 links share a leaf and carry 58 buffers, while the 4,676 links
between leaves of one tree carry 2,777. The leaves are made by the clock-tree
builder after the chains exist, so an order that follows them would have to be
made after the tree is built and before hold repair.

The scan links are longer (31.7 mm in trial A and 26.8 mm in trial B against
17.6 mm), because the flops of one gate lie farther apart than the flops of
one bit. The farthest chain end is 79 um from the west edge, as in run 13.

Not run: global route, detailed route and sign-off on either trial, and the
flush on a routed netlist. In trial A the chains were stitched after detailed
placement and repair, so the new links were not repaired for fanout or slew as
they will be when the place stage stitches them. Figures of the trials rest on
placement parasitics, and paths through the macros on their typical-only
timing views.

6 Trial on run 15's placement: chains by clock-tree leaf
========================================================

The clock-tree stage now stitches the chains once more when the trees are
final, after the gate-delay rounds and ahead of hold repair
(flow/scan_leaf_order.tcl, order as in the specification, section 12). The
scan flops of each clock are grouped by the leaf net on their clock pins, and
consecutive flops share a leaf wherever the bands and the gated pieces allow.
The stage writes the final chains to 4_cts_scan_chains.rpt, and the final
scan flush reads that report.

The trial reran only the clock-tree stage on run 15's 3_place.odb, in a copy
of run 15's build whose input stamps left every earlier stage as built::

   make cts THREADS=4          (log build/coronet_ce/logs/4_cts.log)

The unchanged stage, run in the same way at 4 threads on the same database,
reproduced run 15's 6,645 hold buffers and its 4_cts_timing.rpt to the last
digit, so the two columns below compare. The trial's stage printed:

.. code-block:: text

   scan flops: 10928 on 862 clock leaves
   buffers left without loads by the old links: 4 removed
   scan chains: 16, 10928 flops
     links on one leaf                   10051
     links between leaves of one tree      810
     links between clock trees              51
     link wire 36280.6 um, chain ends up to 184.7 um from the west core edge
   [INFO RSZ-0046] Found 1950 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3854 hold buffers.

The four buffers removed were repair buffers of the place stage that had
driven only an old link. Table 4 compares the stage with run 15. Sinks are
counted by scripts/hold_buffer_sinks.tcl on each 4_cts.odb, and the timing
rows come from 4_cts_tree_timing.rpt and 4_cts_timing.rpt.

.. table:: Table 4. Clock-tree stage on run 15's placement

   =================================== ============ ============
   Item                                Run 15       Trial
   =================================== ============ ============
   hold buffers inserted               6,645        3,854
   feeding SI                          3,658        623
   feeding other logic                 2,121        2,352
   feeding SRAM inputs                 579          589
   feeding flop data pins              287          290
   endpoints with hold violations      4,274        1,950
   hold before repair, SS (ps)         -66.8        -66.8
   hold before repair, FF (ps)         -67.7        -67.7
   failing before repair, SS / FF      246 / 1,286  166 / 965
   setup after repair, SS (ps)         +1.8         +1.4
   hold after repair, SS (ps)          +24.5        +35.1
   hold after repair, FF (ps)          +9.9         +10.5
   design area (um2)                   18,349       18,145
   slew violators at the stage end     512          586
   scan link wire, total (um)          30,140       36,281
   scan link wire, median (um)         1.57         1.67
   scan links over 50 um               33           59
   chain ends, farthest from west (um) 166.2        184.7
   =================================== ============ ============

The worst hold path before repair is the health_vec[59] input in both, so
the first two hold rows do not move. The buffers ahead of other logic rose by
231, which was not traced further. Table 5 sorts the scan links of the two
4_cts.odb databases as in Table 2.

.. table:: Table 5. Scan links by clock relation, run 15 and trial

   ================================ ======================== ========================
   Launch and capture clock pins    Run 15 links / buffered  Trial links / buffered
                                    / buffers                / buffers
   ================================ ======================== ========================
   same leaf buffer                 6,189 / 205 / 207        10,051 / 188 / 193
   other leaf, same tree            4,671 / 2,610 / 3,363    810 / 267 / 362
   behind different clock gates     52 / 24 / 71             51 / 22 / 57
   chain head, from scan_in         16 / 13 / 59             16 / 9 / 41
   ================================ ======================== ========================

Links within one leaf sit just above the margin. Before repair (the stage's
database at that point, reloaded with placement parasitics) their FF hold
slack has a median of 18.9 ps, and a tenth of them lie below 15.7 ps, so 166
of the 10,051 were under the 15 ps margin, and the repair put 193 buffers on
188 such links. A link within one leaf shares its clock path down to the leaf
buffer, and what remains is the SDFH clock-to-QN time against the hold time
and the 8 ps uncertainty. The order cannot remove these.

The 810 links between leaves still take 362 buffers. Of the 535 links
between two leaves of one parent, 151 were under the margin at FF before
repair. The leaf buffers of one parent hang on its wire, and the check parts
the two clock paths at the parent's output pin, so that wire is derated early
on one side and late on the other. The parent net clknet_5_9_0 spans 102.8 x
20.2 um with 16 loads, two of them far-sink copies. A link between two of its
leaves reads as follows at FF before repair (placement parasitics):

.. code-block:: text

   54.8   10.8   15.6  180.6 ^ clkbuf_5_9_0_clk_core_trunk_net_4/Y (BUFx12_ASAP7_75t_L)
         213.7   63.6  244.3 ^ clkbuf_leaf_39_clk_core_trunk_net_4/A (BUFx12_ASAP7_75t_L)
   12.9   18.4   32.0  276.3 ^ clkbuf_leaf_39_clk_core_trunk_net_4/Y (BUFx12_ASAP7_75t_L)
   4.4    29.5   39.1  315.9 v u_update.sweep_index_q[7]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
         29.5    0.2  316.0 v u_cache.u_plru.state_q[58][2]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
   ...
   59.3   10.8   17.5  203.9 ^ clkbuf_5_9_0_clk_core_trunk_net_4/Y (BUFx12_ASAP7_75t_L)
         220.6   72.3  276.2 ^ clkbuf_leaf_26_clk_core_trunk_net_4/A (BUFx12_ASAP7_75t_L)
   15.1   19.6   36.1  312.4 ^ clkbuf_leaf_26_clk_core_trunk_net_4/Y (BUFx12_ASAP7_75t_L)
         19.9    1.2  313.6 ^ u_cache.u_plru.state_q[58][2]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                 8.0  321.6   clock uncertainty
               -23.3  298.3   clock reconvergence pessimism
                 6.5  304.8   library hold time
                      304.8   data required time
                       11.2   slack (MET)

The pessimism removal gives back the 23.3 ps of the common path. The wire
from the parent to the two leaf buffers takes 63.6 ps early and 72.3 ps late
at 214 to 221 ps of slew, and with the leaf buffers the capture clock arrives
36.8 ps after the launch clock, which leaves the link 3.8 ps short of the
margin. Of the 862 leaf buffers, 153 see more than 100 ps of input slew at the
slower corner (median 48 ps, worst 277 ps on this parent). A parent net kept
short, with the far-sink copies fed from a buffer of their own, would cut
these links further. That change belongs to the tree and was not tried.

The chains flushed on the trial's 4_cts.odb in 965 shift cycles
(scripts/scan_flush.sh with DATABASE set to it and CHAIN_REPORT to its
4_cts_scan_chains.rpt). The same flush on that database with two links of
chain 2 swapped (tests/cases/scan_swapped_links.tcl) failed with "chain 2
685 flops FAIL: shifts as 684 flops with the other polarity".
scripts/check_floorplan.tcl passed on the trial's 4_cts.odb, which traces 16
chains of 684, 685 and 658 flops, each within one clock. The heads, tails and
lengths of 4_cts_scan_chains.rpt match the chains traced in that database,
while those of 2_3_scan_chains.rpt no longer do.

The scan links are 20% longer, and the farthest chain end moved from 166.2 to
184.7 um. Both figures are the head of chain 9, whose band along the south
edge holds no ungated flop west of 158.9 um. Many links over 50 um cross a
macro column, and there are now 59 of them against 33. In run 15 the place
stage's repair buffered such links. In the trial they are made after that
repair, and the clock-tree stage repairs no slew, so the stage ends with 586
slew violators against 512. Six of them are scan inputs at the
ends of links of 97 to 183 um (worst 436 ps against 320 ps), and none was a
scan input in run 15. The global-route stage's repair_design is meant to
clear them, which was not checked.

Not run: global route, detailed route and sign-off on the trial, and the
flush on a routed netlist. Figures rest on placement parasitics, and paths
through the macros on their typical-only timing views.

7 Closing build of release 1.2 (run 18)
=======================================

Run 18 is the closing build of release 1.2, with the chains ordered by
clock-tree leaf in its clock-tree stage. Table 6 counts its hold buffers by
sink (scripts/hold_buffer_sinks.tcl on its 4_cts.odb) against run 15 and run
17, which used the release 1.2 floorplan with the order of the global
placement.

.. table:: Table 6. Hold buffers of the clock-tree stage by sink

   ============ ======== ============================= ==========================
   Sink         Run 15   Run 17 (placement order)      Run 18 (leaf order)
   ============ ======== ============================= ==========================
   scan input   3,658    3,005                         549
   flop data    287      142                           146
   SRAM input   579      549                           571
   other logic  2,121    1,671                         1,829
   total        6,645    5,367                         3,095
   ============ ======== ============================= ==========================

The stage ended at -0.2 ps of setup (one endpoint, closed by global route)
and +12.1 ps of hold at FF. Hold at FF was +11.7 ps after global route and
+3.8 ps after detailed route, where the ECO's hold step (target 2 ps) found
nothing to do. The hold margin of the repairs stayed at 15 ps in this build.
A larger margin was not tried, so whether the fewer scan-link buffers leave
room for it is still open. On run 15's routed database the ECO's Vt swaps
alone raised FF hold from +3.4 to +9.7 ps and no further, since most cells on
the short paths are RVT already.

8 Closing build of release 1.3 (run 22)
=======================================

Run 22 hangs the clock gates on feeds of their own and carries 54 spare
flops on the chains. Table 7 counts its hold buffers by sink
(scripts/hold_buffer_sinks.tcl on its 4_cts.odb and on its global-route
database) against run 18.

.. table:: Table 7. Hold buffers of runs 18 and 22 by sink

   ============ ================ ================ =====================
   Sink         Run 18 (tree)    Run 22 (tree)    Run 22 (global route)
   ============ ================ ================ =====================
   scan input   549              490              584
   flop data    146              154              154
   SRAM input   571              434              434
   other logic  1,829            1,924            1,997
   total        3,095            3,002            3,169
   ============ ================ ================ =====================

Hold at FF was +10.0 ps after the clock tree, +12.6 ps after global route
and +3.6 ps after detailed route, on the tag SRAM's inputs. A 25 ps margin at
global route found 9,785 endpoints under it, most of them scan links between
15 and 25 ps, and was stopped after 427 buffers (runs/signoff_run22.rst).
