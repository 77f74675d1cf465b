.. ===========================================================================
.. release_notes.rst : contents and known limitations of each release
.. ===========================================================================

==============================
Pumice-PCC slice release notes
==============================

1. Release 1.0
==============

Release 1.0 hands ``pcc_slice`` to chip integration. Its database is the
one that ``make signoff`` rebuilt from a fresh clone of commit 18dd833
in run R19, with an empty build folder and 8 threads. The sign-off command
ended SIGNOFF PASS on it, every own check passed, and the pending list is
empty.

1.1 Contents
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

1.2 Main figures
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

1.3 Known limitations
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
