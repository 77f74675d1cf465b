.. ===========================================================================
.. r15_scan_order.rst : scan chains re-ordered by clock-tree leaf
.. ===========================================================================

================================================
R15 Scan chains re-ordered by clock-tree leaf
================================================

1. Run
======

The chains are stitched by location after the first global placement,
before the clock trees exist. On the layout of R6 and R13, 10,814 of the
18,464 links between two scan flops go from one leaf net of a tree to
another, and the shift paths within a tree hold 8,738 hold cells, 4.33% of
the standard-cell area (run record R11, section 4.1).

The clock-tree stage now re-orders the chains once the trees are built and
the SRAM clocks are attached, ahead of any repair (``flow/scan_order.tcl``,
called from ``flow/cts.tcl``). Each chain is walked from its scan output
back to scan_in, through the buffers and inverter pairs that placement
repair put into some links. Within each domain segment, the flops of one
leaf net are made consecutive. The leaves follow a serpentine over their
centroids in 10 um bands, as the stitch orders flops, and the flops of a
leaf a serpentine in 2 um bands. Both end flops of every segment keep their
place, so the chain report, the domain order, the lockup latches' data pins
and the end rules stay as they were. Each lockup latch is moved onto the
leaf net of the flop before it. Cells that are left without a load are
removed.

The tree was commit 38ef93a with that change, whose flow through the final
stage is that of R13 (commit 1821a15) apart from the change. It was built
from an empty build folder with ``make final gds THREADS=8`` on 4 cores.
The placed database came out identical to that of R13. The sign-off
command then ran with ``--only slack,electrical,crossings,structure -j 4``,
and the own checks ``check-scan``, ``check-hold``, ``check-cells`` and
``check-clock-tree`` ran on the routed layout. ``hold_classes.py`` ran with
the sign-off's FF parasitics, as in R11.

2. Re-order
===========

The clock-tree log gives the line below, and the per-segment counts are in
``reports/scan_order.txt``.

::

    scan_order: 18464 flop links, 10814 change leaf net before and 1620 after,
    10 lockup latches moved to their flop's leaf, 143 cells without a load removed

Every segment ends with one change fewer than its leaf count, which is the
least that the grouping allows. The 143 cells removed are 134 buffers and
inverters that served only a scan link and 9 leaf buffers whose only sink
was a lockup latch. The trees themselves are those of R13, with the same
buffers, depths and latencies reported by the tree builder.

3. Results
==========

The figures of R13 and of this run are set against each other below. Hold
cells are counted by the flow's own reports at the end of each stage and by
``hold_share.py`` on the final layout, utilization and SLVT share by
``cell_mix.py``.

==================================== ================ ================
Figure                               R13              R15
==================================== ================ ================
Links that change leaf net           10,814           1,620
Hold cells after the clock tree      8,069            2,565
Hold cells after global route        11,236           4,756
Hold cells inserted in the ECO step  416              52
Hold cells, final                    11,652           4,808
Hold cell area                       737.85 um2       322.86 um2
Hold-buffer share of cell area       6.04%            2.73%
Placed cells                         77,712           70,729
Standard-cell area                   12,215.93 um2    11,809.96 um2
Utilization, final                   57.54%           56.78%
SLVT share of cells                  1.59%            1.49%
Routed wire length                   798,101 um       819,356 um
Router violations                    0                0
==================================== ================ ================

The slack of each mode and corner, read from the sign-off command's reports
by ``path_excerpt.py``, is listed below in ps.

====== ====== ========== ========== ========== ==========
Mode   Corner R13 setup  R15 setup  R13 hold   R15 hold
====== ====== ========== ========== ========== ==========
func   SS     +22.0      +17.4      +20.5      +26.2
func   TT     +189.6     +172.4     +13.8      +16.5
func   FF     +265.4     +253.9     +4.8       +6.4
shift  SS     +4187.0    +4154.9    +20.5      +26.2
shift  TT     +4359.6    +4333.6    +13.8      +16.5
shift  FF     +4457.3    +4434.6    +4.8       +6.4
====== ====== ========== ========== ========== ==========

The worst setup path is the same in both runs, u_wb.dtag_busy[126] to
u_wb.dtag_free_idx[0] over 42 stages, with clock arrivals within 0.5 ps.
Its loss of 4.6 ps comes from the sizes that repair chose along the path.
The worst hold path at FF is an APB input in both runs (apb_paddr[9] in
R13, apb_pwdata[1] here). The flow's own final report gives clk_link a
setup slack of +13.8 ps at SS against +44.8 ps in R13. Its worst path runs
from the input host_rsp_ready through four hold cells that serve the
shift-mode minimum input delay (R11, section 4.2).

The clock figures of ``clock_tree.py`` on the sign-off's parasitics are
listed below.

================================================ ============ ============
Figure                                           R13          R15
================================================ ============ ============
Insertion, clk_core, SS                          337.5 ps     338.6 ps
Skew, clk_core, SS                               62.3 ps      62.2 ps
Skew, clk_core, FF                               52.0 ps      52.8 ps
clk_media to clk_core arrival difference, SS     35.4 ps      40.1 ps
clk_media to clk_core arrival difference, FF     22.4 ps      27.6 ps
================================================ ============ ============

The worst FF pair of clk_media to clk_core now starts at the clock pin of
scan_lockup_7_1, which sits on the leaf of the last clk_media flop of its
chain. Every figure is within the specification's 350 ps insertion and
80 ps skew and arrival difference.

4. Checks
=========

The checks that ran on this layout ended as below.

::

    PASS  structure    7 of 7 items passed
    PASS  crossings    11 of 11 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    figures: period_ns=1.176 setup_slack_ns=0.017435 hold_slack_ns=0.006414
    scan_shift_sim: PASS
    hold_share: PASS
    cell_mix: PASS
    clock_tree: PASS
    hold_classes: PASS

The shift simulation traced every chain from scan_in to scan_out with the
lengths of the chain report (2,311, 2,311 and six of 2,310), the same first
and last flops, and no mismatch in the checked bits.

5. Hold cells by class
======================

The classes of R11 are counted again on this layout below. The slack is
the worst hold slack at FF over the class's endpoints, in ps.

================================ ====== ====== ========= ========= ======= =======
Class                            Cells  Cells  Area um2  Share     Func    Shift
                                 R13    R15    R15       R15       R15     R15
================================ ====== ====== ========= ========= ======= =======
SRAM inputs                      616    583    50.37     0.43%     16.3    16.3
Port inputs                      1,042  1,305  99.11     0.84%     6.4     6.4
Port outputs                     244    281    17.31     0.15%     43.9    74.4
clk_core and clk_media crossings 602    919    54.16     0.46%     25.4    25.4
Shift paths within a tree        8,738  1,150  68.32     0.58%     16.0    17.5
Shift paths between trees        5      8      0.51      0.00%     \-      42.4
Other functional paths           405    562    33.07     0.28%     20.6    20.1
**Total**                        11,652 4,808  322.86    2.73%
================================ ====== ====== ========= ========= ======= =======

The shift paths within a tree lost 7,588 cells, and 1,150 remain on 873
SI endpoints. Whether each of these is fed across a change of leaf, as
every such endpoint was in R11, was not checked. The port inputs, the
crossings and the other functional paths gained 737 cells together,
although the re-order changed none of their paths. The cause was not
traced.

6. Not checked here
===================

The whole sign-off was not run. Bench, equivalence, DRC, LVS, IR drop,
clocks and the other checks of the sign-off command are open on this
layout, as are the own checks ``check-xcheck``, ``check-tt`` and
``check-latency``. Routed wire grew by 2.7%, from the jumps between leaves
of a segment, and the router was not otherwise studied. The leaves of a
segment are not ordered by their clock arrival, which would let each
remaining change run from a later to an earlier leaf, at the cost of
longer links.
