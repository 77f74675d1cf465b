.. ===========================================================================
.. r6_signoff_pass.rst : rebuilt layout and the first passing sign-off
.. ===========================================================================

========================================
R6 Rebuilt layout and whole sign-off
========================================

1. Run
======

The tree of commit cf0a983 (WB_ENTRIES = 32, chains ending in clk_core,
the grid's via stacks limited to 8 rows, timing on extracted wires) was
built from synthesis to GDS and views on 8 threads in 13 minutes. The
sign-off command then ran whole with -j 8 and --record in 31 minutes,
alone on the machine, and wrote ``runs/signoff.csv``.

2. Verdict
==========

The report's check lines are copied below.

::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        18 of 18 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  size         2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  structure    7 of 7 items passed
    PASS  crossings    11 of 11 items passed
    PASS  placement    4 of 4 items passed
    PASS  macros       15 of 15 items passed
    PASS  grid         7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  corners      11 of 11 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       28 of 28 items passed
    PASS  electrical   13 of 13 items passed
    PASS  sdc          23 of 23 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  goals        2 of 2 items passed
    N/A   frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pcc_slice: 28 passed

3. Figures
==========

The main sign-off figures of this run are listed below.

================================= ================================= ===============
Figure                            Value                             Limit
================================= ================================= ===============
Setup slack, worst (func, SS)     +22.0 ps                          >= 0
Hold slack, worst (FF)            +4.8 ps                           >= 0
Clock latency                     290 ps                            <= 350 ps
Clock skew                        40.8 ps                           <= 80 ps
Port skew                         17.2 ps
Clock slew at registers (TT)      31.8 ps                           <= 60 ps
Static IR drop                    1.76%                             <= 3%
Power (workload)                  65.8 mW
Synthesized cells                 55,176
Placed cells                      77,712
Cell area                         12,216 um2
Die                               276.21 x 197.37 um, 54,516 um2
Core                              274.05 x 195.21 um, 53,497 um2
Utilization (placed)              58.0%
Router violations, DRC markers    0, 0
Mutants caught                    28 of 30 and 14 of 20
================================= ================================= ===============

The flow's own final report gives 11,652 hold cells                 of 737.9 um2 (6.0% of
cell area), 1,234 SLVT cells (1.6%), 18,482 flops and 10 lockup latches.
Power and IR drop rest on the SRAMs' stated power, so they are estimates.

4. What changed since R2
========================

The R2 failures were answered as below.

=============== ===========================================================
Check           Fix
=============== ===========================================================
bench, gatesim  test=fence measurement and three reset faults (run R5)
mutants         six better tests (28 of 30 caught)
structure       lockup latches and the reserved APB and header bits listed
crossings       the accept level from one flop; every chain ends in clk_core
drc             M5 to M8 via stacks limited to 8 rows
electrical      port buffers; scan_en tree repaired for slew
=============== ===========================================================

5. Not checked here
===================

The project's own checks ran after this run; their results are in the
README's targets table.
