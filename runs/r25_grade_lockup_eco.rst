.. ===========================================================================
.. r25_grade_lockup_eco.rst : lockup latches beside their leaf, and the checks it touches
.. ===========================================================================

=========================================================
R25 1 GHz grade: lockup latches beside their leaf buffer
=========================================================

1. Run
======

The routed repair of the grade moved each lockup latch farther than
20 um from its leaf buffer beside it (``ECO_LOCKUP_TO_LEAF_UM``, run R24,
section 4). The routed repair and the stages after it were run again on
run R23's routed database, in the same working tree with the change
committed as 043ed8e; then the sign-off checks that the move can change
were run with ``--record``, and the own checks on the new layout:

::

    make grade grade-final-picture grade-view-files THREADS=8
    signoff run signoff/pcc_slice_1ghz.toml --only clocks,slack,electrical,routing,drc,frozen \
        -j 8 --record --out build/signoff/grade_r25
    make own-checks-grade GRADE_SIGNOFF_DIR=build/signoff/grade_r25 THREADS=4

Only the routed repair and what follows ran again; make found synthesis
to global and detailed routing up to date.

2. The move
===========

Five of the ten lockup latches were farther than 20 um from their leaf:

================= ============ ================================
Latch             Moved (um)   Leaf buffer
================= ============ ================================
scan_lockup_4_1   28.0         clkbuf_leaf_18_clk_link
scan_lockup_5_1   52.4         clkbuf_leaf_6_clk_link
scan_lockup_5_2   146.5        clkbuf_leaf_6__019440_
scan_lockup_6_1   23.4         clkbuf_leaf_17__019439_
scan_lockup_7_1   40.9         clkbuf_leaf_9_clk_media
================= ============ ================================

Detailed placement legalized them and the router routed their nets
again with 0 violations. The cell count went from 71,294 to 71,297 (the
flow's hold repair of the stage), SLVT from 1,058 to 1,059.

3. Results
==========

The six sign-off checks passed (SIGNOFF PARTIAL, since the others were
not run): clocks 28 of 28, slack 36 of 36, electrical 13 of 13, routing
6 of 6, drc 3 of 3 and frozen 4 of 4. The worst clock slew at a register
or latch is now 31.9 ps (95.6 ps in R24), and the sign-off's clock skew
47.1 ps. Setup slack in func is +34.4 / +176.0 / +245.2 ps at SS / TT /
FF, hold +6.0 / +14.8 / +28.2 ps at FF / TT / SS, both as in R24 within
0.2 ps. ``--record`` renewed setup slack (0.034448 ns) and wire length
(827,532 um) in ``runs/signoff.csv``; the other figures are R24's.

Every own check passed on the layout. Their figures:

============================================= =========================
Check                                         R25
============================================= =========================
Scan chains shift                             8 of 8
Control outputs unknown after reset           none of 11
Hold-buffer share of cell area                2.68%
Clock insertion, worst tree (SS)              333.1 ps (clk_core)
Clock skew, worst tree (SS)                   44.0 ps (clk_core)
clk_core to clk_media difference, SS / FF     32.9 / 20.4 ps
SLVT share of cells                           1.49%
Utilization at the floorplan                  52.09%
TT setup / hold, func                         +176.0 / +14.8 ps
Host FIFO to DRAM request, read / write       5 / 6 cycles
Views load, model against flat                every view, every group
============================================= =========================

The skew of each tree, as the clock-tree check defines it (late arrival
with the 5% derate over every sink, in ps), is:

=========== ====== ===== ===== =====
Clock       Sinks  SS    TT    FF
=========== ====== ===== ===== =====
clk_core    13,669 44.0  39.8  37.6
clk_link    3,228  25.3  19.3  17.9
clk_media   1,528  15.9  15.7  14.9
pclk        75     1.2   1.1   1.3
=========== ====== ===== ===== =====
