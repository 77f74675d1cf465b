.. ===========================================================================
.. release_notes.rst : contents and known limitations of each release
.. ===========================================================================

==============================
Pumice-PCC slice release notes
==============================

1. Release 1.1
==============

Release 1.1 changes the function of release 1.0 by an ECO on its routed
database, as a block does after hand-off. STATUS bit 14 reads 1 while the
epoch log is full, STATUS bit 15 reads 1 while every writeback entry is
allocated, and ID reads 0x5043_0101. The interface (section 5) states
when each bit rises and falls and when a read samples it. Release 1.0's
sources, testbench and layout scripts are unchanged, and the change
stands as patches in ``eco/`` that make applies to a copy of the tree.

1.1 Contents
------------

The release consists of the repository at the commit named in the README
and the views that ``make views`` builds from the ECO database.

=============================== ==================================================
Item                            Where
=============================== ==================================================
RTL, testbench and model        ``eco/*.patch``, applied by ``make eco-tree`` to
patches                         ``build/eco1/tree``
ECO stage                       ``flow/eco_patch.py``, ``flow/functional_eco.tcl``,
                                ``make eco`` into ``build/eco1/final``
Sign-off configuration          ``signoff/pcc_slice_eco1.toml``
GDS, routed netlist, SPEF       ``build/eco1/views`` after ``make views``
LEF abstract, Liberty, SDC      ``build/eco1/views``
Run records                     ``runs/r20_release_1_1.rst`` (the ECO),
                                ``runs/r21_release_1_1_clean.rst`` (sign-off)
=============================== ==================================================

1.2 The ECO
-----------

The patch adds 82 cells and removes 18. No release 1.0 cell moved or
changed size, the clock tree and the scan chains are unchanged, and 247
nets were routed again (run R20). Slack, clock latency and skew moved by
less than 0.2 ps.

Release 1.1 is signed off by run R21: ``make signoff`` on a fresh clone
of commit 0480c8d with an empty build folder rebuilt release 1.0, ran the
ECO on it, and ended SIGNOFF PASS in both configurations (release 1.0
with 29 checks, release 1.1 with 30, their record checks comparing every
recorded figure), with every own check passing on both layouts. The
layouts, views and figures equal those of runs R19 and R20.

1.3 Known limitations
---------------------

Limitations 1, 2 and 4 to 8 of release 1.0 (section 2.3) hold for release
1.1 too. Limitation 3 is removed: the shift-mode SDC view holds the scan
flops' SE pins at 1 in place of the scan_en port, so a fresh OpenSTA
session times the host and media ports in shift mode, and the view check
fails on any port group with no timed path. The limitations below are new.

1. The list of changed registers (``eco/registers.txt``) is written by
   hand from the RTL patch. The ECO script's random-pattern comparison of
   the other registers is no proof; the equivalence checks are.
2. The testbench checks that STATUS bits 14 and 15 clear only after a
   later port event that implies the release, so a design that cleared
   them late would pass. Bit 15 is exercised with eviction lines only,
   not with drain lines or lines cancelled by a media reset, and the rule
   that a write waits while the log is full is not checked through bit
   14. The reference model bounds bit 14 only from above and does not
   model bit 15.
3. Release 1.0's views, when ``make views-1.0`` writes them again from
   the current commits, carry the changed shift-mode SDC view; the views
   handed off with release 1.0 are those of run R19, whose shift view
   leaves the host and media ports untimed (section 2.3, limitation 3).

2. Release 1.0
==============

Release 1.0 hands ``pcc_slice`` to chip integration. Its database is the
one that ``make signoff`` rebuilt from a fresh clone of commit 18dd833
in run R19, with an empty build folder and 8 threads. The sign-off command
ended SIGNOFF PASS on it, every own check passed, and the pending list is
empty.

2.1 Contents
------------

The release consists of the repository at that commit and the views that
``make views`` builds from it, listed below.

=============================== ==================================================
Item                            Where
=============================== ==================================================
RTL, frozen with WB_ENTRIES=32  ``rtl/``
Testbench and reference model   ``tb/``, ``model/``
Constraints, func and shift     ``constraints/`` (sources), and the written SDC
                                views with reference pins resolved
Layout scripts and settings     ``flow/``, with the tool bindings in ``tools/``
GDS, routed netlist, SPEF       ``build/flow/views`` after ``make views``
LEF abstract                    ``build/flow/views/pcc_slice.lef``
Liberty timing model            ``build/flow/views/pcc_slice_{slow,typical,fast}.lib``
Specification and interface     ``doc/spec.rst``, ``doc/interface.rst``
Integration notes               ``doc/integration.rst``
Run records                     ``runs/``, R19 for this release
=============================== ==================================================

2.2 Main figures
----------------

The main figures of run R19 are listed below. The README gives every
target against its measurement.

=============================== ======================================
Figure                          Run R19
=============================== ======================================
Sign-off                        SIGNOFF PASS, 29 checks, pending empty
Mutants caught, all / control   28 of 30 / 18 of 20
Worst setup slack, SS           +17.4 ps (func)
Worst hold slack, FF            +6.4 ps (func and shift)
Placed cells, cell area         70,729 cells, 11,810 um2
Die                             276.21 x 197.37 um (54,516 um2)
Hold-buffer share               2.73% (4,808 cells)
Clock insertion, worst (SS)     338.6 ps (clk_core)
clk_core to clk_media arrival   40.1 ps (SS), 27.6 ps (FF)
difference
Static IR drop, worst rail      1.79%
Power at TT, sustained workload 65.8 mW (estimate)
=============================== ======================================

2.3 Known limitations
---------------------

The limitations below are known at this release.

1. Timing through the SRAMs, their power and the IR drop rest on the
   kit's typical-only SRAM views and their stated power, so those figures
   are estimates at every corner.
2. The Liberty models time func only. Shift timing, exceptions with
   ``-through`` or ``-to`` and the derate of the clock-to-output arcs are
   not in them, and the top level must apply the slice's derates and
   clock arrivals as the integration notes say.
3. In the shift-mode SDC view, OpenSTA leaves the host ports untimed,
   because their reference register sits behind a clock gate that scan_en
   holds open. The sign-off command times them.
4. One SPEF at nominal RC serves every corner, since the kit has one set
   of extraction rules.
5. The GDS holds the SRAMs as empty cells, and the kit has no LVS deck,
   so the layout's connections were traced to the cells' pins by the
   sign-off command, with no devices extracted.
6. The slice places 70,729 cells against the plan's estimate of about
   50,000, and the worst setup slack at SS is +17.4 ps.
7. Four survivors of the sign-off command's mutant draw (13, 14, 100 and
   101) are argued equivalent in run record R10, by reading the RTL and
   the SRAM models, without a proof.
8. The model mutants were run once when the models were written and not
   since.
