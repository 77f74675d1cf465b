.. ===========================================================================
.. r11_hold_classes.rst : hold cells by endpoint class, clock insertion
.. ===========================================================================

==============================================
R11 Hold cells by class and clock insertion
==============================================

1. Run
======

The routed layout of runs R6 and R7 (commit cf0a983, rebuilt identically
from 34ed7c3) holds 11,652 hold cells of 737.85 um2, which is 6.04% of the
standard-cell area, against about 5% in the specification, section 8.3.
That layout was measured again, without any change to the flow, by the
commands below. The parasitics are those of the sign-off extraction.

.. code-block:: sh

   B=/var/cache/pcc_build
   python3 scripts/hold_classes.py --def $B/flow/final/pcc_slice.def \
       --netlist $B/flow/final/pcc_slice.v \
       --sdc func=constraints/func.sdc --sdc shift=constraints/shift.sdc \
       --clock-tree-built --spef FF=$B/signoff/full/parasitics/FF.spef
   python3 scripts/clock_tree.py --def $B/flow/final/pcc_slice.def \
       --sdc func=constraints/func.sdc --sdc shift=constraints/shift.sdc \
       --clock-tree-built --spef SS=$B/signoff/full/parasitics/SS.spef \
       --spef TT=$B/signoff/full/parasitics/TT.spef --spef FF=$B/signoff/full/parasitics/FF.spef

``hold_classes.py`` ended with ``hold_classes: PASS`` in about 2.5
minutes, two sessions side by side, and ``clock_tree.py`` with
``clock_tree: PASS``. ``hold_classes.py`` also ran with ``--corner SS``
and the SS parasitics for section 4.5. The tree walk, the arrivals
without derates, the chain delays and the leaf-net counts came from
further OpenROAD sessions and netlist reads on the same database, which
are not kept in the project.

2. Counting
===========

Each hold cell is followed forward through the netlist, across any hold
cells behind it, to the pins that its chain drives: a flop's D or SI pin,
a lockup latch's D pin, an SRAM input or an output port. The worst hold
path to each of these endpoints is then read at FF in both modes, which
gives the launch point (a register of some clock, or an input port). The
class follows from the endpoint pin and the launch, as below.

===================================== ===================================================
Class                                 Endpoint and launch
===================================== ===================================================
SRAM inputs                           any SRAM input pin
Port inputs                           flop D pin, launched at an input port
Port outputs                          output port
clk_core and clk_media crossings      flop D pin, launch and capture on the two clocks
Shift paths within a tree             SI pin, launch flop on the capture flop's clock
Shift paths between trees             SI pin from another clock or from a lockup latch,
                                      scan_in to SI, lockup latch D pin
Other functional paths                any other D pin
===================================== ===================================================

The SI and D pins of the scan flop are separate, so a chain normally
serves one kind of path. A cell whose chain reaches endpoints of several
classes is counted once, in the class of its endpoint with the least
slack. One cell was counted so. A chain that ends in logic (97 of them)
takes the endpoint of the worst hold path through its last cell.

OpenSTA gives the registers behind a clock gate no clock in shift mode,
and the crossing constraints remove some hold checks in functional mode,
so 4 endpoints have a hold check in neither session. They are classed
from the netlist, by walking back through buffers to the launching
register and each register's clock pin back to its clock port. Three are
SI pins of request FIFO entries fed by lockup latches. The fourth is the
chain of hold15372 into the response FIFO's read mux, a path whose hold
check the constraints remove, so that cell is not needed at sign-off.

3. Hold cells by class
======================

The classes measured by the run are listed below. The slack is the worst
hold slack at FF over the class's endpoints in each mode, with the cells
in place. A dash marks a class that the mode does not time.

================================ ========= ====== ======== ======= ========= =========
Class                            Endpoints Cells  Area um2 Share   Func ps   Shift ps
================================ ========= ====== ======== ======= ========= =========
SRAM inputs                      392       616    51.34    0.42%   14.1      14.1
Port inputs                      744       1,042  82.89    0.68%   6.7       6.7
Port outputs                     216       244    15.37    0.13%   42.6      73.5
clk_core and clk_media crossings 770       602    35.46    0.29%   24.4      24.4
Shift paths within a tree        6,399     8,738  528.66   4.33%   10.7      15.8
Shift paths between trees        5         5      0.34     0.00%   \-        30.8
Other functional paths           263       405    23.81    0.19%   18.1      18.1
**Total**                        8,789     11,652 737.85   6.04%
================================ ========= ====== ======== ======= ========= =========

The shares are of the standard-cell area of 12,215.93 um2, and the total
equals that of ``hold_share.py``. The estimate of the specification,
section 8.3, is set against the measured shares below.

====================================================== ========== ========
Source                                                 Estimate   Measured
====================================================== ========== ========
SRAM inputs, 1,042 pins with 0.050 ns hold             about 2%   0.42%
Wide outputs on early port registers, at FF            about 0.5% 0.13%
Wide inputs, counted from the mean arrival             none       0.68%
clk_core and clk_media crossings, balanced to 80 ps    about 1%   0.29%
Shift paths between trees, lockup latches at changes   about 0.5% 0.003%
Short paths within a domain                            about 1%   4.52%
**Total**                                              about 5%   6.04%
====================================================== ========== ========

The last line of the estimate covers both the scan paths within a tree
(4.33%) and the other functional paths (0.19%).

4. Causes
=========

4.1 Scan paths within a tree
----------------------------

Every SI endpoint with hold cells is fed by a flop on another leaf net of
the same tree. Of the 18,464 links between two scan flops in the chains,
the 7,650 that stay on one leaf net carry no hold cell at all, while the
cells of this class sit on 6,401 of the 10,814 links that change leaf
net. The scan flops hang on 991 leaf nets, and 5,186 of the buffered
captures sit behind clock gates. A QN to SI link has no logic, so its hold margin is the clock
to output delay alone, and the capture clock of these links arrives 20 to
32 ps (tenth to ninetieth percentile) after the launch clock at FF, late
capture against early launch before the common-path credit. The chains
are stitched by location after global placement, before the trees exist,
so a chain changes leaf cluster at more than half of its links.

4.2 Port inputs
---------------

The wide inputs need no hold cells in functional mode, as the estimate
says, but shift mode gives every port a minimum input delay of 0 ps, the
tester's budget, against 40 ps (host, DRAM) and 60 ps (media) in
functional mode. The kit's scan flop keeps its D hold check with scan_en
at 1, so the D pins of the port registers are timed in shift mode too,
although they capture nothing there. Shift mode is the tighter mode at
723 of the 739 port endpoints that have a path in both, by 36 to 60 ps.
The endpoints are the registers of host_req_data (256), media_rsp_data
(256), dram_rsp_data (145) and host_req_hdr (61), with a few APB and
control inputs.

4.3 SRAM inputs
---------------

The SRAM share is below the estimate. The SRAM clock pins arrive 31 to
35 ps after the launching flops at FF, and 341 of the 392 endpoints are
data inputs (wd_in). The fill SRAM, written from clk_media registers,
takes 253 endpoints and the four tag ways 53. The tag-way clock pins
arrive latest (201 to 219 ps at FF against a clk_core flop mean of
177.8 ps), because their clock buffers stand beside the leaf buffer that
feeds them, 35 to 95 um from the pin (section 6).

4.4 Crossings, outputs and other paths
--------------------------------------

The crossings are below the estimate. Nearly all of them (753 of 755
endpoints) run from clk_core to clk_media, from the writeback line
registers into the media request queue, where the clk_media capture
arrives 25 to 33 ps after the clk_core launch at FF. The clk_media tree's
mean arrival is 5.3 ps later than that of clk_core at FF. Port outputs
(mostly media_req_data) and other functional paths (mostly the host
response registers on clk_link) are small.

4.5 Cells beyond need
---------------------

Many chains are longer than the extracted layout needs. For each
endpoint, the delay of its chain was read as the difference of the early
arrivals at the endpoint and at the chain's first input, and taken from
the endpoint's hold slack in each mode at FF and at SS. On that estimate,
4,819 cells (284.2 um2, 2.33% of the cell area) serve only endpoints that
keep a non-negative slack without their whole chain: 3,721 on scan links
within a tree, 580 on crossings, 362 on other functional paths,
86 on port inputs and 69 on SRAM inputs. Of the 11,652 cells, 8,069 were
added after clock tree synthesis, 3,167 after global routing and 416 in
the ECO step, and the flow's own tree reports give a much wider tree at
those steps than the sign-off extraction does (clk_core at the fast corner
128 ps, 82 ps and 74 ps of skew, against 52 ps here). The repair sized the
chains for the earlier, wider trees, and no step removes a cell that
later became surplus.

5. Proposals not done
=====================

The flow was not changed. The layout changes below would remove cells,
with the gains estimated from this run. None of them was tried.

=== ==================================================== ============================= ==================
No. Change                                               Expected gain                 Cost or risk
=== ==================================================== ============================= ==================
1   Restitch the chains after clock tree synthesis,      about 7,900 cells, 480 um2,   scan netlist and
    flops ordered by leaf net and then by location,      3.9% of cell area             checks rerun after
    keeping chain lengths and the domain order                                         the tree
2   In shift mode, give the functional data inputs the   up to 1,042 cells, 83 um2,    shift-mode budgets
    functional minimum input delay (40 ps, 60 ps media)  0.68%                         to be checked by
                                                                                       the sign-off
3   Place each SRAM clock buffer at its clock pin, or    part of the 616 SRAM cells    setup at the SRAM
    take the feed one level up the tree                  (0.42%) and the 337.5 ps      inputs (cycle 2)
                                                         insertion maximum
4   Start the clk_media tree about 5 ps earlier          part of the 602 crossing      media to core
                                                         cells (0.29%)                 direction
5   In the ECO step, remove the hold cells whose         about 4,800 cells, 284 um2,   a second hold
    endpoints keep their slack without them on the       2.3%                          repair on extracted
    extracted wires, then repair hold again                                            wires, all corners
=== ==================================================== ============================= ==================

The first gain assumes about 1,000 leaf changes instead of 10,814 (one per
leaf net of a chain) at the present 0.81 cells per change. Ordering each
change from a later leaf to an earlier one would save more. By the chain
delays of section 4.5, 651 port inputs need their cells in shift mode
only and 9 (APB) in both modes, so change 2 would keep about 10 cells.
The gains overlap, because 3,721 of the cells of change 5 lie on the scan
links of change 1. Changes 1, 2 and 5 together would leave about 1,700
cells, near 1% of the cell area, mostly on SRAM inputs and port outputs.

6. Clock insertion
==================

The sign-off reports a clock latency of 290 ps, while ``clock_tree.py``
gives a worst insertion of 337.5 ps. The figures measure different
things, as listed below. Both come from the same layout at SS with
propagated clocks, and neither holds a source latency, since the
constraints set none.

=================== ========================================= ============================================
Item                Sign-off clock latency (290 ps)           Insertion of clock_tree.py (337.5 ps)
=================== ========================================= ============================================
Statistic           mean over the sinks                       latest sink
Sinks               registers on port paths                   every flop, latch and SRAM clock pin
Arrival             midpoint of early and late arrival        late arrival, 5% late derate
Clock               largest of the four clocks: pclk          worst clock: clk_core
Corner, mode        SS, both modes equal                      SS, functional
=================== ========================================= ============================================

The sign-off's figure is the port budgets' reference point. For example,
u_apb.apb_prdata[27] arrives at 270.6 ps early and 307.3 ps late, whose
midpoint is the 288.9 ps that the sign-off reports for it, and the
sign-off's mean over the 65 pclk port registers is 289.9 ps. For clk_core the sign-off gives
266.1 ps, which matches the midpoint of the mean early and late arrival
of all clk_core sinks.

The 337.5 ps sink is the clock pin of the tag way 1 SRAM
(u_tag_pipe.u_tag_way1.u_ram/clk). Its path is listed below, with the late
arrival at each buffer output.

============================================== ================== ============
Pin                                            Cell               Arrival ps
============================================== ================== ============
clkbuf_0_clk_core/Y                            BUFx24             35.3
clkbuf_1_0__f_clk_core/Y                       BUFx16f            84.4
clkbuf_leaf_1_clk_core/Y                       BUFx16f            119.3
clkbuf_3_3_0_clk_core/Y                        BUFx8              159.9
clkbuf_4_4_0_clk_core/Y                        BUFx16f            193.7
clkbuf_5_30__f_clk_core/Y                      BUFx6f             244.7
u_tag_pipe.u_tag_way1.u_ram_clock_buffer/Y     BUFx8              302.3
u_tag_pipe.u_tag_way1.u_ram/clk                fakeram7_2048x39   337.5
============================================== ================== ============

The SRAM clock buffer stands beside the leaf buffer that it was hung
from, 94.8 um from the pin, so it takes 47.5 ps and its wire 35.2 ps.
The other tag ways follow at 322.0, 320.2 and 319.4 ps. The latest flop
(u_host_link.u_rsp_fifo.g_entry[6].data_q[276], behind its entry's clock
gate) arrives at 319.2 ps and the earliest (u_apb.read_word[0]) at
275.2 ps. Without the 5% derates the tag way 1 pin arrives at 321.4 ps.

The insertion delay and skew of each domain are listed below for the
hand-off. They are late arrivals in functional mode with the 5% derate,
over every sink (flops, lockup latches, SRAM clock pins). Skew is the
latest minus the earliest arrival. The means were taken from the sinks
that ``clock_tree.py`` wrote.

====== ========= ====== ======== ========= ======== ======= ===============
Corner Clock     Sinks  Min ps   Mean ps   Max ps   Skew ps Flops only, skew
====== ========= ====== ======== ========= ======== ======= ===============
SS     clk_core  13,669 275.2    286.9     337.5    62.3    44.0
SS     clk_link  3,228  283.4    301.5     312.0    28.6
SS     clk_media 1,528  283.6    297.9     313.6    30.0
SS     pclk      75     301.9    307.7     308.2    6.3
TT     clk_core  13,669 209.7    217.2     261.4    51.7    35.2
TT     clk_link  3,228  213.9    225.8     235.0    21.0
TT     clk_media 1,528  213.7    224.3     239.8    26.0
TT     pclk      75     223.6    228.2     228.8    5.2
FF     clk_core  13,669 167.2    177.8     219.1    52.0    35.6
FF     clk_link  3,228  173.2    182.9     193.5    20.3
FF     clk_media 1,528  174.5    183.1     197.8    23.4
FF     pclk      75     176.9    181.0     181.7    4.8
====== ========= ====== ======== ========= ======== ======= ===============

The clk_core sinks hold 13,661 flops and the 8 SRAM clock pins. The
other domains' spread includes their lockup latches (6 on clk_link, 3 on
clk_media, 1 on pclk), which arrive up to 9 ps before their flops. Every
figure is within the specification's 350 ps insertion and 80 ps skew.
The SRAM views are typical only, so the SRAM clock-pin loads and every
SRAM figure are estimates.

7. Not checked here
===================

The proposals of section 5 were not tried, so their gains are estimates.
The chain delays of section 4.5 are arrival differences at FF and SS,
which leave out the load and wire that removing a chain would change,
and TT was not read for them. The sign-off command was not run. The hold
slack of both modes is read with OpenSTA, which leaves the registers
behind clock gates untimed in shift mode, so the shift-mode column
misses them. The sign-off's port register lists were not read, so the
mean of 289.9 ps was not repeated from the registers themselves.
