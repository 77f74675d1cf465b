.. ===========================================================================
.. r16_record_run.rst : whole sign-off that renewed the recorded figures
.. ===========================================================================

=================================================
R16 Whole sign-off of the leaf-ordered layout
=================================================

1. Run
======

The scan re-order of run R15 moves the figures that the record check
compares (cell area by 3.3%), so the first whole sign-off of that layout
was made with ``--record``. Commit f9ad668 was cloned into an empty
folder beside the reference documents and built with an empty build
folder:

::

    make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record

It rebuilt the layout from synthesis, ran the whole sign-off and every
own check, and took 62.9 minutes, with a CI run on the same machine for
its first quarter of an hour.

2. Results
==========

The sign-off ended as below.

::

    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pcc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed as in run R17, which repeats this layout, and
every own check passed. The written figures that changed against R13 are
below. They were committed as ``runs/signoff.csv`` in 1d5aa44, the
release commit.

================ ============== ==============
Figure           R13            R16
================ ============== ==============
cell_area_um2    12,215.9       11,810
setup_slack_ns   0.021971       0.017435
hold_slack_ns    0.004825       0.006414
wire_length_um   798,371        819,392
power_mw         65.7875        65.7691
================ ============== ==============

The layout is the one of run R15, rebuilt in the same way: the clock-tree
log gives the same re-order line (18,464 flop links, 10,814 changing leaf
net before and 1,620 after), and the hold cells, slack and clock figures
are those of R15.
