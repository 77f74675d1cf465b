.. ===========================================================================
.. r24_grade_signoff.rst : first sign-off of the 1 GHz grade
.. ===========================================================================

=========================================
R24 1 GHz grade: first sign-off
=========================================

1. Run
======

The grade's sign-off configuration was run on the layout of run R23, in
the same working tree and build folder, with ``--record``, which wrote
the ``pcc_slice_1ghz`` rows of ``runs/signoff.csv``:

::

    signoff run signoff/pcc_slice_1ghz.toml -j 8 --record --out build/signoff/grade

It took 36 minutes. Release 1.1's DEF for the frozen check was the one
that run R21 built (``build/eco1/final/pcc_slice.def``), copied into the
build folder.

2. Verdict
==========

SIGNOFF FAIL: 28 checks passed, one failed (clocks), and antenna, rebuilt,
levels, faults and record had nothing to judge (the record check wrote
its 25 figures and compared none). The one miss was:

::

    FAIL  clocks       26 of 28 items passed, 2076 s
            fail slew/func/TT: 95.622 ps (at most 60), scan_lockup_5_2/CLK; 1 of 18492 pins over
            fail slew/shift/TT: 95.622 ps (at most 60), scan_lockup_5_2/CLK; 1 of 18492 pins over

The frozen check passed 4 of 4 items: ports, pins, pin order and outline
equal release 1.1's. The bench passed 18 of 18 items, and the goals 3 of
3: hit 2.000 and drain 4.000 core cycles a line, die 54,516 um2. The
mutants check passed, with survivors 13, 14, 100 and 101, the same four as
in releases 1.0 and 1.1; none lies in the grade's changed logic.

3. Figures
==========

========================================= ===========================
Figure                                    R24
========================================= ===========================
Setup slack, func, SS / TT / FF           +34.6 / +176.4 / +245.4 ps
Setup slack, shift, SS                    +4,209.1 ps
Hold slack, func and shift, FF / TT / SS  +6.0 / +14.8 / +28.2 ps
Placed cells, cell area                   71,294, 11,920 um2
Logic cells of synthesis                  55,771
IR drop, static                           16.0 mV, 2.29%
Power (workload, TT)                      77.1 mW
Clock latency, skew (sign-off's own)      292.8 ps, 54.3 ps
Mutants caught, all / control             93.3% / 90.0%
DRC and router violations                 0 and 0
========================================= ===========================

The SRAM powers for the IR analysis are the grade's, 1000/850 of release
1.1's. The sdc check notes that the design description's flow SDC names
``constraints/func.sdc``; the grade's description differs from release
1.1's only in its clock periods and RTL files, so it keeps that entry, and
the configuration's modes name ``constraints/func_1ghz.sdc``.

4. The clock slew miss
======================

``scan_lockup_5_2`` is the lockup latch of scan chain 5 between its
clk_media and clk_core segments. The clock tree stage hangs each lockup
latch on the leaf of the flop before it, so that the latch holds that
flop's bit for half a cycle, but leaves the latch where placement put it,
between that flop and the first flop of the next segment. This latch
stood at (139.9, 169.3) um, 146.5 um from its clk_media leaf buffer at
(208.9, 91.8) um among the media port's queue flops, and its clock edge
took 95.6 ps at TT. In release 1.0 the chains' ends fell closer together
and every latch was within the limit.

The fix is in the routed repair, a scripted stage: with
``ECO_LOCKUP_TO_LEAF_UM`` set, each lockup latch farther than that from its
leaf buffer moves beside it, and its three nets are routed again. The
grade sets 20 um; releases 1.0 and 1.1 leave it empty, so their stage is
unchanged. Run R25 applies it.
