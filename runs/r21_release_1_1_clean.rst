.. ===========================================================================
.. r21_release_1_1_clean.rst : release 1.0 and 1.1 rebuilt and signed off
..                             from a fresh clone of commit 0480c8d
.. ===========================================================================

==============================================================
R21 Release 1.1: both releases signed off from a fresh clone
==============================================================

1. Run
======

Commit 0480c8d holds release 1.0's sources and layout scripts, the
release 1.1 patches and ECO stage, and the records of run R20. It was
cloned into an empty folder beside the reference documents, so that the
lock check could compare, and built and judged with an empty build folder,
an empty HOME and a pinned thread count:

::

    git clone <repository> clone && cd clone && ln -s <empty folder> build
    make -k signoff THREADS=8 SIGNOFF_JOBS=8

``make signoff`` ran ``signoff-1.0`` and then ``signoff-1.1``. The first
rebuilt release 1.0 from synthesis to GDS, wrote release 1.0's views and
picture, ran the release 1.0 sign-off configuration
(``signoff/pcc_slice.toml``) and every own check on the release 1.0
layout. The second applied the patches to a copy of the tree, synthesized
it, ran the ECO stage on the release 1.0 database that the first had
just built, wrote the release 1.1 GDS, views and picture, ran the release
1.1 configuration (``signoff/pcc_slice_eco1.toml``) and every own check on
the ECO layout. Neither configuration ran with ``--record``, so both
record checks compared their figures with ``runs/signoff.csv``: release
1.0's rows as committed with release 1.0 (last renewed by run R16),
release 1.1's as written by run R20.

The run started at 16:07 and ended with exit 0 at 18:16, 2 hours 9
minutes on 8 threads. Its parts, from the files' times, rounded to the
minute:

================================================ ===========
Part                                             Minutes
================================================ ===========
Release 1.0 synthesis to GDS, views and picture  15
Release 1.0 sign-off (2,602 s of checks)         44
Release 1.0 own checks                           10
Patches, synthesis of the copy, ECO stage, GDS   4
Release 1.1 views and picture                    2
Release 1.1 sign-off (2,355 s of checks)         40
Release 1.1 own checks                           15
================================================ ===========

The release 1.1 layout repeats run R20 exactly, and the release 1.0
layout repeats run R19 exactly:

- The routed DEF and netlist of release 1.0 equal R19's, and those of
  release 1.1 equal R20's, apart from their comment and date lines.
- klayout's ``LayoutDiff`` found the GDS of each release identical to the
  earlier run's (the files differ only in 1,638 bytes of structure
  dates). The same comparison of release 1.0's GDS against release 1.1's
  reports them different.
- The release 1.1 views (LEF, netlist, SPEF, Liberty at SS, TT and FF,
  SDC for func and shift) equal R20's byte for byte.
- Every figure of both sign-off reports equals the earlier run's.

The ECO stage's log lines repeat R20's:

::

    eco: 82 cells added, 18 removed, 18 nets emptied, 213 nets with changed pins
    eco: new cells legalized, largest move from the mean point 1.5 um
    eco: repair changed the cell count from 78719 to 78719
    eco: 0 router violations

The run table's row is below.

===== ================= ============= ========= ======== ========= ========== ======= ============= ===============
Run   Tree              Stage         WNS (ps)  TNS (ps) Hold (ps) Overflow   DRC     Cell area um2 Record
===== ================= ============= ========= ======== ========= ========== ======= ============= ===============
R21   0480c8d           two sign-offs +17.5     0        +6.5      0          0       11,816        r21_release_1_1_clean.rst
===== ================= ============= ========= ======== ========= ========== ======= ============= ===============

2. Release 1.0 sign-off
=======================

The release 1.0 configuration's check lines:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 36 s
    PASS  placement    4 of 4 items passed, 44 s
    PASS  structure    7 of 7 items passed, 49 s
    PASS  grid         7 of 7 items passed, 65 s
    PASS  design       14 of 14 items passed, 91 s
    PASS  crossings    11 of 11 items passed, 142 s
    PASS  lvs          7 of 7 items passed, 312 s
    PASS  equiv        6 of 6 items passed, 448 s
    PASS  rtl          6 of 6 items passed, 595 s
    PASS  bench        18 of 18 items passed, 659 s
    PASS  macros       15 of 15 items passed, 691 s
    PASS  coverage     3 of 3 items passed, 739 s
    PASS  electrical   13 of 13 items passed, 838 s
    PASS  parasitics   3 of 3 items passed, 838 s
    PASS  slack        36 of 36 items passed, 842 s
    PASS  corners      11 of 11 items passed, 842 s
    PASS  power        6 of 6 items passed, 866 s
    PASS  ir           2 of 2 items passed, 1061 s
    PASS  routing      6 of 6 items passed, 1509 s
    PASS  gatesim      24 of 24 items passed, 1733 s
    PASS  drc          3 of 3 items passed, 2038 s
    PASS  mutants      2 of 2 items passed, 2197 s
    PASS  constrained  19 of 19 items passed, 2601 s
    PASS  clocks       28 of 28 items passed, 2601 s
    PASS  exceptions   3 of 3 items passed, 2601 s
    PASS  sdc          23 of 23 items passed, 2602 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS pcc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures line:

::

    figures: ... synth_cells=55176 die_area_um2=54516 core_area_um2=53497
    cell_area_um2=11810 wire_length_um=8.1939e+05 power_mw=65.769
    period_ns=1.176 setup_slack_ns=0.017435 hold_slack_ns=0.006414
    timed_endpoints=77728 exceptions=26 excepted_endpoints=1754
    max_delays_ns=6.176

3. Release 1.1 sign-off
=======================

The release 1.1 configuration's check lines:

::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 50 s
    PASS  size         2 of 2 items passed, 51 s
    PASS  structure    7 of 7 items passed, 64 s
    PASS  grid         7 of 7 items passed, 70 s
    PASS  design       14 of 14 items passed, 224 s
    PASS  crossings    11 of 11 items passed, 248 s
    PASS  frozen       7 of 7 items passed, 259 s
    PASS  parasitics   3 of 3 items passed, 315 s
    PASS  electrical   13 of 13 items passed, 317 s
    PASS  slack        36 of 36 items passed, 327 s
    PASS  corners      11 of 11 items passed, 330 s
    PASS  lvs          7 of 7 items passed, 430 s
    PASS  rtl          6 of 6 items passed, 577 s
    PASS  equiv        6 of 6 items passed, 659 s
    PASS  coverage     3 of 3 items passed, 771 s
    PASS  power        6 of 6 items passed, 1158 s
    PASS  macros       15 of 15 items passed, 1160 s
    PASS  routing      6 of 6 items passed, 1353 s
    PASS  bench        18 of 18 items passed, 1353 s
    PASS  ir           2 of 2 items passed, 1499 s
    PASS  gatesim      24 of 24 items passed, 1966 s
    PASS  exceptions   3 of 3 items passed, 2166 s
    PASS  constrained  19 of 19 items passed, 2166 s
    PASS  clocks       28 of 28 items passed, 2166 s
    PASS  sdc          23 of 23 items passed, 2168 s
    PASS  drc          3 of 3 items passed, 2207 s
    PASS  mutants      2 of 2 items passed, 2355 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS pcc_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

R20 wrote the record (29 passed, record not applicable); here the record
check compared the 27 figures with R20's rows and found each equal. The
frozen check's items and figures:

::

    pass ports: 0 changes
    pass pins: 0 changes
    pass pin_order: 0 changes
    pass outline: 0 changes
    pass clock_tree: 0 changes
    pass placement: 0 changes
    pass listed: 0 frozen.except names that match no change
    note: placement: frozen.except allows 18 changes
    figures: cells_added=82 cells_removed=18 cells_resized=0 cells_moved=0 nets_rerouted=247

The goals check's items on the ECO's size:

::

    cells_added: 82 (at most 100)
    cells_removed: 18 (at most 18)
    nets_rerouted: 247 (at most 280)

The mutants check drew from the patched RTL and caught 28 of 30 and 18
of 20 control mutants; its survivors are 13, 14, 100 and 101, as in
release 1.0, none in the changed logic.

4. Own checks
=============

Every own check passed on both layouts, with the figures of runs R19 and
R20:

=============================================== ===================== =====================
Own check                                       Release 1.0 layout    Release 1.1 layout
=============================================== ===================== =====================
Scan chains flushed (scan_shift_sim)            8 of 8                8 of 8
Control outputs unknown after reset (xcheck)    none of 11            none of 11
Hold-buffer share (hold_share)                  2.73% (4,808 cells)   2.73% (4,808 cells)
Endpoints with no hold check (hold_classes)     0                     0
Clock insertion, worst, SS (clock_tree)         338.6 ps (clk_core)   338.6 ps (clk_core)
Clock skew within a domain, worst, SS           62.2 ps (clk_core)    62.2 ps (clk_core)
clk_core to clk_media arrival difference SS/FF  40.1 / 27.6 ps        40.1 / 27.6 ps
SLVT share of cells (cell_mix)                  1.49%                 1.49%
Setup / hold slack, TT, func (tt_timing)        +172.4 / +16.5 ps     +172.4 / +16.5 ps
Host FIFO to DRAM request, read / write         5 / 6 cycles          5 / 6 cycles
Views load, every port group timed (view_load)  PASS                  PASS
=============================================== ===================== =====================

The view check loaded each release's views in fresh OpenSTA sessions,
compared the timing model against flat timing (0 differences beyond
10 ps on either release's views), and found every host and media port
group timed in the shift view (for example clk_link inputs 321 of 323
ports at SS, as in R20).

5. What this run shows and what it does not
===========================================

It shows that ``make signoff`` on a clean checkout of 0480c8d rebuilds
both releases from committed files, that both sign-off configurations end
SIGNOFF PASS with their record figures unchanged, and that every own
check passes on both layouts. It closes the two limitations that run R20
left on release 1.1 (a working copy in place of a fresh clone, and the
release 1.0 configuration not run again).

It does not change what the earlier records leave open: the list of
changed registers is written by hand, the testbench checks the cleared
STATUS bits only after a later port event, bit 15 is exercised with
eviction lines only, and the sign-off's drc check ran the deck on 112 of
the die's 560 windows, as in every earlier run.
