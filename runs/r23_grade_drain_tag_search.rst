.. ===========================================================================
.. r23_grade_drain_tag_search.rst : the drain tag search as a tree, and the grade's layout
.. ===========================================================================

==============================================================
R23 1 GHz grade: drain tag search as a tree, and the layout
==============================================================

1. Run
======

The grade's one RTL patch (``grade/wb_drain_tag_search.patch``) was
proved equal to release 1.1's RTL, and the grade was then built from
synthesis to GDS, its views and picture by release 1.0's flow stages. The
run was made in the working tree whose files were then committed as
90255b0, in the grade's build folder:

::

    make grade-restructure-equiv THREADS=8
    make grade-place THREADS=8
    make grade-cts grade-grt THREADS=8
    make grade grade-final-picture grade-view-files THREADS=8

2. The patch
============

Release 1.1 picks the lowest free drain tag of the writeback buffer a
cycle ahead with a scan over all 128 tags, which synthesis builds as a
chain. The patch finds the same index with a tree of pairs: at level l
each group of 2**l tags holds whether one of its tags is free and the
lowest free index within it, taken from its lower half when that has one.
Seven levels of one select each replace the chain. With no tag free the
index is 0, as before. No register, port or cycle changes.

The equivalence checker proved the grade's synthesized netlist equal to
release 1.1's RTL (``make grade-restructure-equiv``): EQUIVALENT, exit 0,
with the 8 SRAMs compared at their pins and every clock listed
(``build/grade/flow/logs/restructure_equiv.log``).

3. Effect on its class
======================

============================================ =========== ==========
u_wb.dtag_busy to u_wb.dtag_free_idx         R22         R23
============================================ =========== ==========
Synthesized netlist, no wires: slack, stages 95.1, 27    334.2, 10
Placed: slack, stages                        132.2, 27   178.9, 11
============================================ =========== ==========

Slack is in ps at SS in func mode (``scripts/path_classes.py``). The
class leaves the deepest paths of the slice. The worst placed slack of the
slice does not follow it, because the search was not on the worst path
(run R22): placement gives +52.5 ps, against +68.1 ps in R22, with the
tag SRAM reads to u_tag_pipe.t2_tag_eq now first. The two placements
differ in thousands of cells, so 16 ps either way is within what a
changed netlist moves placement by.

4. Layout
=========

Figures are the flow's own, clk_core unless named, SS setup and FF hold
in ps, both modes.

================================ ==================== ====================
Stage                            R23                  R22 (baseline)
================================ ==================== ====================
Synthesis: cells                 55,779               55,973
Synthesis: worst slack estimate  -90.1                -125.6
Placement: cells, SLVT           65,354, 1,928        65,806, 2,276
Placement: setup WNS             +52.5                +68.1
Clock tree: setup / hold         +30.8 / +7.2         +21.4 / +6.5
Global route: setup / hold       +21.7 / +8.4         +43.3 / +8.0
Global route: overflow           0 congested places   n/a
Detailed route: violations       0                    n/a
Routed repair: setup / hold      +37.9 / +7.8         n/a
Final: setup SS, clk_link        +27.2                n/a
Final: setup SS, clk_core        +37.7                n/a
Final: hold FF, worst clock      +6.3 (pclk)          n/a
Final: cells, SLVT, hold area    71,294, 1,058,       n/a
                                 319.5 um2
================================ ==================== ====================

Global route started from an overflow of 85 tracks on 85 edges, which
its congestion passes cleared. The die is 276.21 x 197.37 um, as release
1.1's, with the same 1,830 pins at the same places; the clock trees were
rebuilt for the grade. Every clock meets setup and hold in both modes at
both corners of the flow, with no failing endpoint. The layout went on
to the sign-off in run R24.
