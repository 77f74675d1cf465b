.. ===========================================================================
.. r37_release_1_4.rst : release run of release 1.4 from fresh clones
.. ===========================================================================

===================================
R37 Release 1.4: the release run
===================================

1. Runs
=======

The release run is ``make signoff`` on a fresh clone beside the reference
documents, with ``build`` linked to an empty folder and an empty HOME:

::

    env -i PATH=... HOME=<empty> FLOW_HOME=... PDK_ROOT=... PYTHON_EXE=... \
        make -k signoff THREADS=8 SIGNOFF_JOBS=8

It applies the patches of releases 1.1 to 1.3, builds the 1 GHz grade
from synthesis to its routed database and runs release 1.3's ECO on it,
whose DEF the frozen check reads, then builds release 1.4 from synthesis
to GDS with its views at both grades, its spare map and its picture, and
signs off ``pcc_slice_spares`` and ``pcc_slice_spares_850`` one after the
other, each followed by every own check on the layout at that grade. It
ran on commit 4e8716a from 15:30 to 17:47 UTC (2 h 17 min) and exited 0.
Release 1.4's GDS was written 27 minutes after the start.

The layouts of releases 1.0 to 1.3 were rebuilt alongside, in a second
fresh clone of commit 6b1f7f7 with its own empty build folder and HOME
(``make -k releases THREADS=8``, 15:21 to 15:57 UTC, exit 0). Commit
4e8716a differs from 6b1f7f7 only in the recorded figures of run R36,
which no stage reads. A CI run and release 1.4's own checks of run R36
shared the machine for part of the time, which changes run times only.

2. Verdicts
===========

Both configurations ended SIGNOFF PASS with 30 checks passed and
antenna, rebuilt, levels and faults not applicable:

::

    SIGNOFF PASS pcc_slice_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pcc_slice_spares_850: 30 passed; not applicable: antenna, rebuilt, levels, faults

At each grade the frozen check passed 4 of 4 items against release 1.3's
DEF (ports, pins, pin order, outline), equiv and rtl 6 of 6, the goals 3
of 3 and the record check 27 of 27 against run R36's rows. Every figure
of the two reports equals R36's but the run time of the RTL simulation,
so the figures of run record R36 stand for R37 too: setup +89.9 ps at SS
(clk_link's host response path), hold +7.2 ps at FF, TT +208.1 /
+15.2 ps, IR drop 2.09% at 1 GHz and 1.82% at 850 MHz, 76,217 placed
cells, mutants 28 of 30 and 18 of 20.

3. Layouts
==========

Release 1.4's layout, views, spare map and picture equal run R36's: DEF,
routed netlist and SPEF apart from date lines, the GDS identical under
KLayout's LayoutDiff, and the LEF, the Liberty files at SS, TT and FF,
both SDC views and the spare map byte for byte. The layouts of releases
1.0 to 1.3 equal run R33's in the same way (DEF, netlist and SPEF apart
from date lines, GDS identical). As a control, LayoutDiff finds release
1.0's GDS different from release 1.1's. Release 1.3's DEF and netlist
rebuilt in the main clone, which the frozen check read, also equal run
R33's.

4. Own checks
=============

Every own check passed on the layout at both grades, with the figures of
run R36: scan shift (8 chains of 2,311 and 2,310 flops), no control
output unknown after reset, hold-buffer share 2.84%, hold classes, clock
trees (insertion 330.5 ps, skew 38.6 ps, core-media difference 34.2 /
22.3 ps, the 61 unused spare flops left out), SLVT share 4.05%, TT timing,
FIFO to DRAM request 5 / 6 cycles, views (0 differences over 10 ps) and
the spare check (61 islands as specified, reach 28.35 um, spare map read
back with 0 differences).

::

    scan_shift_sim: PASS   xcheck_sim: PASS   hold_share: PASS   hold_classes: PASS
    clock_tree: PASS       cell_mix: PASS     tt_timing: PASS    fifo_latency: PASS
    view_load: PASS        spare_check: PASS                     (each at both grades)

5. Unchecked
============

The sign-off of releases 1.0 to 1.3 (``make signoff-releases``) was not
run again; their layouts were compared with run R33's instead, which
signed off release 1.3 and rebuilt releases 1.0 to 1.2 equal to run
R26's.
