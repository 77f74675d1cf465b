.. ===========================================================================
.. README.rst : table of layout and sign-off runs
.. ===========================================================================

=======================
Pumice-PCC slice runs
=======================

1. Run table
============

Each run that decided something is listed below, with the tree it ran on
and the stage it reached. Timing figures are the flow's own at the SS
corner (setup) and FF corner (hold) unless the stage column names the
sign-off command. WNS and TNS are for clk_core, the binding clock; the
records give every clock.

===== ================= ============= ========= ======== ========= ========== ======= ============= ===============
Run   Tree              Stage         WNS (ps)  TNS (ps) Hold (ps) Overflow   DRC     Cell area um2 Record
===== ================= ============= ========= ======== ========= ========== ======= ============= ===============
R1    before ec0fe80    placement     -6.8      -9.8     n/a       0          n/a     13,202        r1_first_placement.rst
R2    before ec0fe80    sign-off      +36       0        +2        0          147     12,928        r2_first_route.rst
R3    4d44d00           equivalence   n/a       n/a      n/a       n/a        n/a     n/a           r3_equivalence.rst
R4    eec7efd           bench         n/a       n/a      n/a       n/a        n/a     n/a           r4_writeback_entries.rst
R5    07797a9           bench         n/a       n/a      n/a       n/a        n/a     n/a           r5_bench_resets_mutants.rst
R6    cf0a983           sign-off      +22.0     0        +4.8      0          0       12,216        r6_signoff_pass.rst
R7    34ed7c3           sign-off      +22.0     0        +4.8      0          0       12,216        r6_signoff_pass.rst
R8    686f75e           bench         n/a       n/a      n/a       n/a        n/a     n/a           r8_bench_rates.rst
R9    686f75e           bench         n/a       n/a      n/a       n/a        n/a     n/a           r9_model_cases.rst
R10   686f75e           bench         n/a       n/a      n/a       n/a        n/a     n/a           r10_mutants.rst
R11   layout of R13     measurement   n/a       n/a      n/a       n/a        n/a     12,216        r11_hold_classes.rst
R12   layout of R13     views         n/a       n/a      n/a       n/a        n/a     12,216        r12_views.rst
R13   1821a15           sign-off      +22.0     0        +4.8      0          0       12,216        r13_closure_signoff.rst
R14   7624776           model check   n/a       n/a      n/a       n/a        n/a     n/a           doc/models.rst, 4.1
R15   38ef93a + change  sign-off part +17.4     0        +6.4      0          0       11,810        r15_scan_order.rst
R16   f9ad668           sign-off      +17.4     0        +6.4      0          0       11,810        r16_record_run.rst
R17   1d5aa44           sign-off      +17.4     0        +6.4      0          0       11,810        r17_release.rst
R18   f7fade6 + change  bench         n/a       n/a      n/a       n/a        n/a     n/a           r10_mutants.rst
R19   18dd833           sign-off      +17.4     0        +6.4      0          0       11,810        r19_release.rst
R20   36679cc           ECO sign-off  +17.5     0        +6.5      0          0       11,816        r20_release_1_1.rst
R21   0480c8d           two sign-offs +17.5     0        +6.5      0          0       11,816        r21_release_1_1_clean.rst
R22   90255b0           global route  +43.3     0        +8.0      0          n/a     11,932        r22_grade_baseline.rst
R23   90255b0           routed        +37.7     0        +7.9      0          0       11,920        r23_grade_drain_tag_search.rst
R24   layout of R23     sign-off      +34.6     0        +6.0      0          0       11,920        r24_grade_signoff.rst
R25   043ed8e           sign-off part +34.4     0        +6.0      0          0       11,920        r25_grade_lockup_eco.rst
R26   2fca6e1           three         +34.4     0        +6.0      0          0       11,920        r26_release_1_2.rst
                        sign-offs
R27   3431a1b           equivalence   n/a       n/a      n/a       n/a        n/a     n/a           r27_survivor_proofs.rst
R28   69922e5           model check   n/a       n/a      n/a       n/a        n/a     n/a           doc/models.rst, 4.1
R29   81a1442           bench         n/a       n/a      n/a       n/a        n/a     n/a           r29_slice_rule_tests.rst
R30   cc21593           ECO           +35.2     0        +7.9      0          0       11,940        r30_eco2.rst
R31   81a1442           sign-off      +34.3     0        +6.0      0          0       11,940        r31_release_1_3.rst
R32   d3fb079           sign-off,     +34.3     0        +6.0      0          0       11,940        r33_release_1_3_clean.rst
                        failed
R33   4267dfd           four          +34.3     0        +6.0      0          0       11,940        r33_release_1_3_clean.rst
                        layouts, two
                        sign-offs
R34   3f72f32           bench         n/a       n/a      n/a       n/a        n/a     n/a           r34_status_cycles.rst
R35   c3af5a9           routed        +89.2     0        +7.6      0          0       12,058        r35_spares_layout.rst
R36   layout of R35     two           +89.9     0        +7.2      0          0       12,058        r36_spares_signoff.rst
                        sign-offs
R37   4e8716a           two           +89.9     0        +7.2      0          0       12,058        r37_release_1_4.rst
                        layouts, two
                        sign-offs
R38   7b270c6           metal-only    +87.6     0        +7.2      0          0       12,058        r38_eco3.rst
                        ECO, sign-off
                        part
R39   55a1bfd           two           +87.6     0        +7.2      0          0       12,058        r39_release_1_5.rst
                        layouts, ECO,
                        two sign-offs
R40   ea365a3           layout, two   +100.5    0        +6.8      0          0       12,295        r40_release_1_6.rst
                        sign-offs
R41   edabed2           two           +100.5    0        +6.8      0          0       12,295        r41_release_1_6_clean.rst
                        layouts, two
                        sign-offs
R42   3c32add           bench         n/a       n/a      n/a       n/a        n/a     n/a           r42_tag_correction_case.rst
===== ================= ============= ========= ======== ========= ========== ======= ============= ===============

"before ec0fe80" marks runs on the working tree while the core units were
still being written, before they were first committed. Their RTL is close
to that commit but not equal to it. The DRC column of R2 counts the kit
deck's markers that a stock block does not have (two rules, see the
record). R1's figures leave out paths from and to the scan ports, which
were not yet bounded at placement (see the record).

The sign-off figures that the record check compares are kept in
signoff.csv, written by the sign-off command's --record option in run R6.

R7 is ``make signoff`` on a fresh clone of commit 34ed7c3 with an empty
build folder, 8 threads. It rebuilt the layout from synthesis and ended
SIGNOFF PASS, and its record check found all 27 recorded figures equal to
those of R6 within 2% (they came out identical), so the build repeats.
Its own checks were still running when this record was written; on the
same layout in R6 they all passed.
The own checks of R7's layout were then run in R13, which rebuilt the same
layout from a fresh clone of commit 1821a15 and passed the sign-off with
the outline goal and every own check of that commit.

R8 to R10 were run on the working tree that was then committed as
686f75e. R11 and R12 measure the layout of R6, which R7 and R13 rebuilt
identically.

R15 ran the slack, electrical, crossings and structure checks of the
sign-off command on the layout with leaf-ordered scan chains, built from
commit 38ef93a with that change, which was then committed as f9ad668.
R16 is the whole sign-off of f9ad668 with ``--record``, R17 the run of
the release candidate 1d5aa44, and R19 the release run of release 1.0 on
commit 18dd833, which repeated R17's layout and figures. R18 ran the bench and the
mutants check with the case that kills mutant 97, added after the
release.

R20 is the release 1.1 functional ECO on the release 1.0 database of
R19, signed off by the release 1.1 configuration with ``--record``, which
wrote its rows of signoff.csv. It ran in a working copy of the commit
named, not in a fresh clone (see the record). R21 is ``make signoff`` on
a fresh clone of 0480c8d with an empty build folder, 8 threads: it
rebuilt release 1.0 and the ECO, both configurations ended SIGNOFF PASS
with their record checks comparing (27 of 27 figures each, equal to the
recorded rows of release 1.0 and of R20), every own check passed on both layouts, and both layouts
equal those of R19 and R20. Its row gives release 1.1's figures.

R22 to R26 are release 1.2, the 1 GHz grade, whose timing figures are at
clk_core 1.0 ns. R22 placed release 1.1's RTL at 1 GHz in release 1.1's
frame and took it to global route with no failing endpoint; the row is
its global-route stage. R23 built the grade with its one RTL patch from
synthesis to GDS (the row gives the flow's final figures, clk_link's
setup being the worst at +27.2 ps), and R24 signed it off with
``--record``: every check passed but clocks, on one lockup latch's clock
slew. R25 moved the lockup latches beside their leaf buffers in the
routed repair and passed the checks that the move touches, renewing two
recorded figures. R22, R23 and R25 ran in working trees whose files were
committed as the commits named. R26 is ``make signoff`` on a fresh clone
of 2fca6e1 with an empty build folder, 8 threads, which rebuilt all three
releases (see the record).

R27 to R34 are release 1.3. R27 gave the four mutant survivors to the
equivalence checker, which proved none, and then to an open model
checker, which proved 13 and 101 at the scope of their modules. R28 ran
the Murphi models and their mutants after the models were brought to the
specification. R29 ran release 1.3's testbench on release 1.2's and
1.1's RTL, where its new checks fail as they must. R30 is the ECO on the
grade's routed database; its row gives the flow's final figures. R31
signed off the ECO layout against the 1 GHz and the 850 MHz limits with
``--record`` and ran every own check on it at each grade, in a working
tree whose layout files were built from the commits named (see the
record). Its row gives the figures at 1 GHz; the worst setup path is
clk_link's at both grades. Timing figures of R30 and R31 are at
clk_core 1.0 ns. R32 and R33 are ``make signoff`` on fresh clones with
empty build folders, 8 threads. R32 rebuilt every layout but failed five
checks of the 1 GHz sign-off on a synthesis netlist that the make target
did not build, and stopped there. R33, with that step added, rebuilt
releases 1.0 to 1.2 equal to R26 and release 1.3 equal to R31, and
signed off both configurations. R34 ran the STATUS cycle monitor on
release 1.3's RTL, its faults and the RTL of releases 1.2 and 1.1.

R35 to R37 are release 1.4. R35 is the layout with its spare islands, in
a working tree whose flow files were committed as c6733b3 to c3af5a9,
after three layouts that stopped at global route or on a fault of the
islands; its row gives the flow's final figures, timed at clk_core
1.0 ns. R36 signed off that layout against both grades' limits with
``--record`` and ran every own check at each grade; its row gives the
sign-off command's figures at 1 GHz. R37 is ``make signoff`` on a fresh clone of
4e8716a with an empty build folder, 8 threads, beside a second clone of
6b1f7f7 that rebuilt the layouts of releases 1.0 to 1.3 (``make
releases``). It rebuilt release 1.4 equal to R36 and releases 1.0 to 1.3
equal to R33, and signed off both configurations.

R38 and R39 are release 1.5. R38 is the metal-only ECO on the working
build's release 1.4 database, from the files committed as 7b270c6, with
the sign-off command's groups but the bench's; its row gives the
sign-off command's figures at 1 GHz. R39 is ``make signoff`` on a fresh
clone of 55a1bfd with an empty build folder, 8 threads and
``--record``. It rebuilt release 1.4, ran the ECO and signed off both
configurations; its row gives the figures at 1 GHz. A first attempt on
the same commit, whose machine was replaced before its 850 MHz sign-off
ended, had rebuilt release 1.4 equal to R37 and release 1.5 equal to
R38, beside a clone of b8ddeb1 that rebuilt releases 1.0 to 1.4 equal to
R37 (``make releases``); after R39 a second clone of 55a1bfd rebuilt
releases 1.0 to 1.4, release 1.4 equal to R39's. The run record gives
what was compared in each.

R40 is release 1.6: its layout from synthesis in the working build, from
the flow files committed as 76281cd and 7c7d114, and ``make signoff`` with
``--record`` in the same build on the state committed as ea365a3, which
found the layout up to date and signed off both configurations. Its row
gives the sign-off command's figures at 1 GHz. It is not a release run
on a fresh clone.

R41 is release 1.6's release run: ``make signoff`` on a fresh clone of
edabed2 with an empty build folder, 8 threads and ``--record``. It
rebuilt release 1.4's layout, equal to R39's DEF, and release 1.6's from
synthesis, and signed off both configurations. Its row gives the
sign-off command's figures at 1 GHz, each of which equals R40's.

R42 holds the runs of the mutant case of a single tag error that stores
a 0 tag bit as 1. The hand-made mutants ran on the RTL of releases 1.0 to
1.6 (release 1.4's is release 1.3's), the sign-off command's bench check
on release 1.0 and on release 1.6 at both grades, and its mutants check
on release 1.0 and on release 1.6 at 1 GHz. No layout was made.
