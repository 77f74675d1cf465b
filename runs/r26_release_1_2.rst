.. ===========================================================================
.. r26_release_1_2.rst : release run of releases 1.0, 1.1 and 1.2 from a fresh clone
.. ===========================================================================

=======================================================
R26 Release 1.2: the three sign-offs from a fresh clone
=======================================================

1. Run
======

``make signoff`` on a fresh clone of commit 2fca6e1, beside the reference
documents, with ``build`` linked to an empty folder and an empty HOME:

::

    env -i PATH=... HOME=<empty> FLOW_HOME=... PDK_ROOT=... PYTHON_EXE=... \
        make -k signoff THREADS=8 SIGNOFF_JOBS=8

It took 11,975 s (3 h 20 min) and exited 0. It built release 1.0 from
synthesis to GDS, its views and picture, and signed it off; applied the
release 1.1 patches, ran the ECO on that database and signed release 1.1
off; then built the 1 GHz grade from its patched copy, from synthesis to
GDS, its views and picture, and signed it off. The own checks ran after
each sign-off. Every commit after 2fca6e1 changes only documents, run
records and ``runs/signoff.csv``, where run R25 renewed two of the grade's
recorded figures after this run's commit was taken.

2. Verdicts
===========

================= ======================================================
Configuration     Verdict
================= ======================================================
pcc_slice         SIGNOFF PASS, 29 checks; record 27 of 27
pcc_slice_eco1    SIGNOFF PASS, 30 checks; frozen 7 of 7, record 27 of 27
pcc_slice_1ghz    SIGNOFF PASS, 30 checks; frozen 4 of 4 (ports, pins,
                  pin order and outline of release 1.1's DEF), goals 3
                  of 3, record 27 of 27 against run R24's rows
================= ======================================================

Every own check passed on each of the three layouts: scan shift, unknowns
after reset, hold share, hold classes, clock trees, cell mix, TT timing,
FIFO latency, view load and the path excerpt.

3. Repeatability
================

Releases 1.0 and 1.1 rebuilt exactly, with the changed clock and crossing
scripts, floorplan and routed repair: their DEF and netlist equal run
R21's apart from date lines, and KLayout's LayoutDiff finds each GDS
identical. The grade's layout equals the working-tree layout of run R25
in the same way (DEF, netlist, GDS), its picture is the same file, and
its three Liberty views equal R25's byte for byte. Its LEF abstract is
byte for byte release 1.1's. The routed repair moved the same five lockup
latches as in R25.

4. Figures of release 1.2
=========================

========================================= ===========================
Figure                                    R26
========================================= ===========================
Setup slack, func, SS / TT / FF           +34.4 / +176.0 / +245.2 ps
Setup slack, shift, SS                    +4,162.6 ps
Hold slack, FF / TT / SS                  +6.0 / +14.8 / +28.2 ps
Placed cells, cell area                   71,297, 11,920 um2
Logic cells of synthesis                  55,543
IR drop, static                           2.29%
Worst clock slew at a sink                31.9 ps
Clock skew (sign-off's own)               47.1 ps
Mutants caught, all / control             28 of 30 / 18 of 20
DRC and router violations                 0 and 0
========================================= ===========================

The mutant survivors are 13, 14, 100 and 101, release 1.1's four; none
lies in the grade's changed logic. The own checks' figures equal R25's
(run record R25, section 3). Release 1.0's and 1.1's figures equal R21's.
