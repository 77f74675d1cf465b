.. ===========================================================================
.. r41_release_1_6_clean.rst : release run of release 1.6 from a fresh clone
.. ===========================================================================

===================================
R41 Release 1.6: the release run
===================================

1. Run
======

The release run is ``make signoff`` on a fresh clone beside the reference
documents, with ``build`` linked to an empty folder:

::

    make -k signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record

It ran on commit edabed2, the last commit of release 1.6 as run R40
left it, from 21:16 to 00:36 UTC (3 h 20 min) and exited 0. It
synthesized and laid out release 1.4 (the database against which the
frozen check compares), applied the patches of releases 1.1 to 1.6,
synthesized release 1.6's copy and laid it out from synthesis to its
routed database with the spare stage, wrote the GDS, the views at both
grades with ``VIEW_SHIFT_AS_READ=1``, the spare map and the picture, and
signed off ``pcc_slice_repair`` and ``pcc_slice_repair_850`` one after
the other, each followed by every own check at that grade. Release 1.4's
final database was written 11 minutes after the start, release 1.6's 13
minutes after it and its GDS 3 minutes later; the sign-off command's
reports give 56 and 64 minutes for its two runs (from 21:47 and from
23:06 UTC), and the own checks after each took 20 to 25 minutes.

A CI dry run (``.ci/run`` on a fresh clone of 1067123 with an empty
HOME) shared the machine from 21:20 to 21:44 UTC and passed 12 of 12
steps in 1,425 s. Between edabed2 and 1067123 only the specification and
the interface document changed, which no stage reads.

2. Verdicts
===========

::

    SIGNOFF PASS pcc_slice_repair: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pcc_slice_repair_850: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

At each grade the frozen check passed 4 of 4 items against the release
1.4 DEF rebuilt in this run (ports, pins, pin order and outline), equiv
6 of 6 and rtl 6 of 6 against release 1.6's RTL, and the bench 18 of 18.
With ``--record`` each configuration wrote its 27 figures to
``runs/signoff.csv``, and the file came out byte for byte as committed:
every figure equals run R40's.

============================== ===================== =====================
Figure                         1 GHz                 850 MHz
============================== ===================== =====================
Setup slack, SS, func          +100.5 ps             +108.0 ps
Setup slack, SS, shift         +4,078.4 ps           +4,078.4 ps
Hold slack, FF, func / shift   +6.8 / +6.8 ps        +6.8 / +6.8 ps
TT setup / hold                +223.5 / +16.3 ps     +228.8 / +16.3 ps
IR drop, static                2.08%                 1.97%
Wire length                    828,874 um            828,874 um
Standard-cell area             12,295 um2            12,295 um2
Mutants, all / control         28 of 30 / 18 of 20   28 of 30 / 18 of 20
DRC, router                    0, 0                  0, 0
============================== ===================== =====================

The worst setup path at 1 GHz is ``dram_rsp_valid`` into the DRAM
response register, and at 850 MHz ``host_rsp_ready`` into
``u_host_link.rsp_next_data[237]``, as in run R40. The mutant survivors
at both grades are 13, 14, 102 and 103 of the draw, the same four as in
run R40.

3. Layouts
==========

Release 1.4's DEF rebuilt in this run has the SHA-256 sum that run R39
kept for it (``6580dd60...``), so it equals R39's byte for byte. Run R40's
build of release 1.6 was lost with its machine, so release 1.6's files
could not be compared with it. Its picture was compared instead: this
run's ``pcc_slice_spares.png``, scaled to 600 pixels as the README's,
differs from ``doc/layout_1_6.png`` (run R40) in 0 pixels (ImageMagick
``compare -metric AE``); the files' bytes differ in their time and date
chunks. Together with the figures of section 2 this gives no sign of a
difference between the two builds, but it does not show that their
files are equal. Release 1.6's DEF has this sum, kept for later runs to
compare:

::

    66b64ef1c3c11b460bdcc09ad622029b998c97d4b957a67cdc897aff013cf1be  release 1.6  build/repair/flow/final/pcc_slice.def

4. Own checks
=============

Every own check passed at each grade, with that grade's constraints:

::

    scan_shift_sim: PASS   xcheck_sim: PASS   hold_share: PASS   hold_classes: PASS
    clock_tree: PASS       cell_mix: PASS     tt_timing: PASS    fifo_latency: PASS
    view_load: PASS        spare_check: PASS  shift_gated: PASS   (each at both grades)

Their figures equal run R40's: 8 chains of 2,350 and 2,349 flops,
hold-buffer share 2.77% (5,130 hold cells), insertion 329.1 ps and skew
42.4 ps at SS, core-media difference 30.4 / 25.2 ps at SS / FF, SLVT
2.60%, FIFO to DRAM request 5 / 5 / 6 cycles, the spare reach 28.30 um
with the spare map read back with 0 differences, and the shift link
check's 5,934 of 5,934 links timed, worst hold +8.4 ps at FF.

5. Not run
==========

``make releases`` (the layouts of releases 1.0 to 1.3) and the sign-off
of earlier releases were not run at this commit; of the earlier layouts,
only release 1.4's was rebuilt, as part of this run. ``make
repair-bench-on-1.5`` and ``-850`` were not run.
