.. ===========================================================================
.. r19_release.rst : release 1.0 database, sign-off and own checks
.. ===========================================================================

============================================
R19 Release 1.0: sign-off of commit 18dd833
============================================

1. Run
======

Release 1.0 is commit 18dd833. It holds the layout scripts of the
release candidate 1d5aa44 (run R17) and, beyond them, the testbench case
that kills mutant 97 (run R18) and documents. It was cloned into an
empty folder beside the reference documents, so that the lock check
could compare, and the release database was built and judged with an
empty build folder and a pinned thread count:

::

    git clone <repository> clone && cd clone && ln -s <empty folder> build
    make signoff THREADS=8 SIGNOFF_JOBS=8

The run rebuilt the layout from synthesis, wrote every view, ran the whole
sign-off and every own check, and ended with exit 0 after 53.0
minutes. The routed DEF and the layout picture are identical to those of
R17, byte for byte, and every figure of the sign-off report equals R17's
except the control-mutant figure (90%, 18 of 20, was 85%) and the
simulator's run time. The worst paths, the hold cells by class, the
views and their comparison with flat timing are therefore those given in
run record R17, sections 4 to 8.

The run table's row is below.

===== ================= ============= ========= ======== ========= ========== ======= ============= ===============
Run   Tree              Stage         WNS (ps)  TNS (ps) Hold (ps) Overflow   DRC     Cell area um2 Record
===== ================= ============= ========= ======== ========= ========== ======= ============= ===============
R19   18dd833           sign-off      +17.4     0        +6.4      0          0       11,810        r19_release.rst
===== ================= ============= ========= ======== ========= ========== ======= ============= ===============

2. Sign-off
===========

The command's check lines are below.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 39 s
    PASS  size         2 of 2 items passed, 40 s
    PASS  structure    7 of 7 items passed, 52 s
    PASS  grid         7 of 7 items passed, 60 s
    PASS  design       14 of 14 items passed, 87 s
    PASS  equiv        6 of 6 items passed, 162 s
    PASS  lvs          7 of 7 items passed, 245 s
    PASS  electrical   13 of 13 items passed, 274 s
    PASS  parasitics   3 of 3 items passed, 274 s
    PASS  slack        36 of 36 items passed, 277 s
    PASS  corners      11 of 11 items passed, 277 s
    PASS  crossings    11 of 11 items passed, 454 s
    PASS  macros       15 of 15 items passed, 511 s
    PASS  coverage     3 of 3 items passed, 619 s
    PASS  bench        18 of 18 items passed, 769 s
    PASS  rtl          6 of 6 items passed, 849 s
    PASS  routing      6 of 6 items passed, 895 s
    PASS  power        6 of 6 items passed, 1073 s
    PASS  ir           2 of 2 items passed, 1235 s
    PASS  gatesim      24 of 24 items passed, 1667 s
    PASS  drc          3 of 3 items passed, 1735 s
    PASS  clocks       28 of 28 items passed, 1748 s
    PASS  constrained  19 of 19 items passed, 1748 s
    PASS  exceptions   3 of 3 items passed, 1748 s
    PASS  sdc          23 of 23 items passed, 1749 s
    PASS  mutants      2 of 2 items passed, 1857 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS pcc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals check read ``die_area_um2 pass 54516 (at most 54516)`` with
both rate goals met, and the record check found all 27 figures of
``runs/signoff.csv`` within 2%. The mutants check caught 28 of 30 over
all modules and 18 of 20 in control logic. Its survivors 13, 14, 100 and
101 are argued equivalent in run record R10.

3. Own checks
=============

Every own check passed on the release database with the figures of R17
(run record R17, section 3): the scan shift simulation through all 8
chains, no unknown control output after reset, 4,808 hold cells (2.73%),
every hold cell attributed to its class, worst insertion 338.6 ps and
skew 62.2 ps, core-media arrival difference 40.1 ps at SS and 27.6 ps at
FF, SLVT 1.49%, TT setup +172.4 ps and hold +16.5 ps, FIFO latency 5 and
6 cycles, every view loaded with the model within 0.7 ps of flat timing,
and the path excerpt of 12 reports. Their printed output differs from
R17's only in the folder names and run times.

4. Not run
==========

The model mutants were not run again, and the model-case fault and
mutant-kill patches are CI steps, which passed on this commit in a CI run
from a clean clone with an empty HOME before the run.
