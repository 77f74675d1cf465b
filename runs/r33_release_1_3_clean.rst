.. ===========================================================================
.. r33_release_1_3_clean.rst : release run of release 1.3 from a fresh clone
.. ===========================================================================

===================================================
R32 and R33 Release 1.3: the release run
===================================================

1. Runs
=======

The release run is ``make signoff`` on a fresh clone beside the reference
documents, with ``build`` linked to an empty folder and an empty HOME:

::

    env -i PATH=... HOME=<empty> FLOW_HOME=... PDK_ROOT=... PYTHON_EXE=... \
        make -k signoff THREADS=8 SIGNOFF_JOBS=8

It builds release 1.0 from synthesis to GDS with its views, applies
release 1.1's patches and runs its ECO, builds the 1 GHz grade from
synthesis to GDS, applies release 1.3's patches, runs the ECO on the
grade's routed database with its views at both grades, and then signs
off ``pcc_slice_eco2`` and ``pcc_slice_eco2_850`` one after the other,
each followed by every own check on the layout at that grade.

R32 ran on commit d3fb079 from 08:09 to 09:40 UTC and exited 2. R33 ran
on commit 4267dfd from 09:30 to 12:32 UTC (3 h 1 min) and exited 0. Both rebuilt
every layout at 8 threads. R33's release 1.0 GDS was written 14 minutes
after the start, release 1.1's after 19, the grade's after 32 and
release 1.3's after 41. During R33's sign-off a CI run and the STATUS
monitor's runs (R34) shared the machine, which changes run times only.

2. R32: the missing netlist
===========================

R32 ended SIGNOFF FAIL for ``pcc_slice_eco2``, and make did not start
the 850 MHz sign-off, which depends on it:

::

    ERROR size         0 of 1 items passed, 0 s
            error run: files.synth: there is no file build/eco2/synth/pcc_slice.v
    ERROR gatesim      12 of 13 items passed, 1878 s
    ERROR goals        7 of 8 items passed, 0 s
            error registers_added: this run measured no figure registers; ...
    FAIL  record       25 of 26 items passed, 0 s
            fail measured: 2 recorded figures were not measured: registers_added, synth_cells
    SIGNOFF FAIL pcc_slice_eco2 (not signed off): 25 passed; failed: gatesim, size, equiv, goals, record; ...

The configuration reads the synthesis netlist of release 1.3's copy from
``build/eco2/synth``, which ``make eco2-synth`` writes. The working build
of run R31 held it from an earlier call of that target, but the
``signoff-1.3`` target did not depend on it, so a fresh clone never
built it. Commit 4267dfd adds the netlist to the target's prerequisites,
as ``signoff-1.1`` has release 1.1's. Every other check of R32 passed,
as did every own check on the layout, and its layouts equal R33's.

3. R33: verdicts
================

Both configurations were signed off. The record check compared each
run's figures with the rows that run R31 wrote.

====================== =====================================================
Configuration          Verdict
====================== =====================================================
pcc_slice_eco2         SIGNOFF PASS, 30 checks; frozen 7 of 7, goals 9 of 9,
                       record 28 of 28
pcc_slice_eco2_850     SIGNOFF PASS, 30 checks; frozen 7 of 7, goals 9 of 9,
                       record 28 of 28
====================== =====================================================

::

    SIGNOFF PASS pcc_slice_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pcc_slice_eco2_850: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check passed on the layout at both grades: scan shift (8
chains, chain 3 at 2,311 flops), unknowns after reset (none of 11
outputs), hold-buffer share 2.68%, hold classes, clock trees (insertion
333.1 ps and skew 44.0 ps at SS, core to media 32.6 / 20.4 ps at SS /
FF), SLVT share 1.48%, TT timing (+175.9 / +14.8 ps), FIFO to DRAM
request 5 / 6 cycles, the view load (0 differences beyond 10 ps) and
the path excerpt.

4. Repeatability
================

Each layout was compared with an earlier run's: DEF, netlist and SPEF
apart from date lines, and the GDS with KLayout's LayoutDiff. As a check
of the comparison, release 1.0's files against release 1.1's are
reported as different.

=================== ============ =========================== ===========
Layout              Against      DEF, netlist, SPEF          GDS
=================== ============ =========================== ===========
Release 1.0         R26          equal                       identical
Release 1.1         R26          equal                       identical
Release 1.2         R26          equal                       identical
Release 1.3         R31          equal                       identical
Release 1.3 views   R31          byte for byte but the GDS   identical
(both grades)
=================== ============ =========================== ===========

R32's four layouts gave the same result. The picture of release 1.3
equals R31's byte for byte.

5. Figures
==========

The sign-off figures equal R31's (record 28 of 28 at each grade), so
the tables of run record R31, sections 2 and 3, stand for R33 too. The
main ones are setup slack +34.3 ps at SS (clk_link's host response path
at both grades), hold +6.0 ps at FF, TT +175.9 / +14.8 ps, IR drop 2.29%
at 1 GHz and 1.95% at 850 MHz, 71,485 placed cells, 59,787 cells of
synthesis, mutants 28 of 30 and 18 of 20 with survivors 13, 14, 101 and
102 of release 1.3's draw.

6. Not checked
==============

The sign-off of releases 1.0 to 1.2 (``make signoff-releases``) was not
run again; their layouts were compared with R26's instead. Commits after
4267dfd add the STATUS cycle monitor (run R34), the include of its
targets in the Makefile and documents only, and change no input of the
stages or configurations that ``make signoff`` runs, so the release was
not rebuilt from them.
