.. ===========================================================================
.. r42_tag_correction_case.rst : the mutant case of a single error that sets
..                               a tag bit
.. ===========================================================================

==========================================================
R42 A single tag error that stores a 0 tag bit as 1
==========================================================

1. The fault
============

In ``rtl/tag_pipe.sv`` the T2 correction inverts the data bit that the
syndrome names:

::

    rd_entry[way]   = sram_read_data[way][TAG_DATA_W-1:0] ^ flips;

With ``| flips`` in place of ``^ flips``, the twelve runs of the bench
at commit 3805591 (the plusargs of ``design.json``) all passed on
release 1.0's RTL in the four-state simulator, each run with
``tests/mutants/run_mutants.py --test <run>`` on a checkout of that
commit. The change matters only where a single error stored a 0 data
bit as 1, because the OR then keeps the 1. test=ecc injects such an
error (tag bit 5 of a clean entry) but checks only ECC_CORRECTED, which
the scrub counts either way, and a clean page whose tag no longer
matches is filled again with the same data, so the host sees no
difference. Release 1.6's copy holds the same line (line 560 of its
``tag_pipe.sv``), which none of the release patches touches.

2. The case
===========

``single_error_sets_tag_bit``, the last case of test=mutant_cases and so
of test=directed, uses set 480 and page 0xA80, whose tag bits 0 to 6 are
0:

- With ECC_INJECT armed for a single error in bit 2, a read miss fills
  the page, and the fill's tag write takes the error (ECC_INJECT reads
  disarmed afterwards). The next read of the filled line must count one
  ECC_CORRECTED, one HITS, no MISSES and no media read.
- With ECC_INJECT armed for bit 4, a write hit turns the page dirty, and
  its tag write takes the error. The next read of the written line must
  count the same and return the written line, which media does not hold
  yet (the scoreboard's data check).
- A fence drains the page, and the line reads back once more.

Both reads hit only if the correction gives the page's own tag back. The
case adds six host requests to the run (222 in place of 216).

3. Runs
=======

The runs were made on the working tree whose files were then committed
as 799c562 (the case, the patch ``tests/mutants/tag_correct_or.patch``
and the specification's bench table) and 3c32add (the runner's
``--design`` option, ``make repair-mutant-kills`` and its CI step).

::

    make mutant-kills
    make repair-mutant-kills
    python3 tests/mutants/run_mutants.py --design build/<tree>/design.json ... tests/mutants/tag_correct_or.patch
    make bench THREADS=8
    make repair-bench THREADS=4
    make repair-bench-850 THREADS=4
    signoff run signoff/pcc_slice_repair.toml --only lock,design,bench,mutants -j 4 --out build/signoff/repair_mutants

The first three use the four-state simulator, the others the sign-off
command's bench (Verilator). The third line was run for the trees of
releases 1.1 (``build/eco1/tree``), 1.2 (``build/grade/tree``), 1.3 and
1.5 at both grades (``build/eco2/tree``, ``tree_850``,
``build/eco3/tree``, ``tree_850``) and release 1.6 at 850 MHz
(``build/repair/tree_850``), each in test=mutant_cases and in
test=directed ``+media_phase=1``. Release 1.4 uses release 1.3's copy
unchanged.

Before the case, the patch survived test=mutant_cases and each of the
twelve bench runs on release 1.0's RTL (``BENCH PASS``, section 1).

4. Results
==========

With the case, the patch fails in every tree and both runs, and every
unpatched tree passes. The first lines of the patched run of
test=mutant_cases are the same on release 1.0's and release 1.6's RTL.

::

    ERROR 107847710 ps [mutant_cases] clean entry with tag bit 2 stored as 1: the read after the correction counted 0 hits and 1 misses and sent 64 media reads, expected a hit and no media read
    ERROR 108352687 ps [mutant_cases] read afcd of line 0005401e014 (host order #220) returned
      401e014f401e014e...401e0140
      expected af00008eae00008e...a000008e
    ERROR 108757710 ps [mutant_cases] dirty entry with tag bit 4 stored as 1: the read after the correction counted 0 hits and 1 misses and sent 64 media reads, expected a hit and no media read

The dirty read returned media's older line. The drain then wrote the
lines of the page's dirty chunk (lines 16 to 31) to page 0xA90, the tag
that the OR leaves, which the scoreboard also reports. In test=directed
the first line comes at 351,907,710 ps on releases 1.0 to 1.5 and at
420,637,710 ps on release 1.6, whose directed run holds the release 1.6
groups. The table below gives every run of the hand-made mutants.

========================================= ============ ============ ==========================
Run                                       Unpatched    Patched      The other four patches
========================================= ============ ============ ==========================
``make mutant-kills`` (release 1.0)       pass, pass   fail, fail   fail, fail
``make repair-mutant-kills`` (1.6, 1 GHz) pass, pass   fail, fail   fail, fail
Releases 1.1, 1.2, 1.3 (both), 1.5        pass, pass   fail, fail   not run
(both), 1.6 at 850 MHz
========================================= ============ ============ ==========================

Each cell gives test=mutant_cases, then test=directed. ``make
mutant-kills`` took 19 s. A CI dry run (``.ci/run`` on a fresh clone of
3c32add with an empty HOME) repeated the first two rows with the same
lines and passed 13 of 13 steps in 1,055 s (``mutant-kills`` 12 s,
``repair-mutant-kills`` 15 s).

The sign-off command's checks all passed, as listed below.

================================= ============================================= ==========
Run                               Checks                                        Time
================================= ============================================= ==========
``make bench`` (release 1.0)      lock, design, bench 18 of 18, coverage 3 of   130 s bench,
                                  3, mutants: 28 of 30, 18 of 20 control,       392 s
                                  survivors 13, 14, 100, 101                    mutants
``repair-bench`` (1.6, 1 GHz)     lock, design, bench 18 of 18                  221 s
``repair-bench-850``              lock, design, bench 18 of 18                  218 s
Release 1.6 mutants (1 GHz)       lock, design, bench 18 of 18, mutants: 28 of  429 s bench,
                                  30, 18 of 20 control, survivors 13, 14, 102,  727 s
                                  103                                           mutants
================================= ============================================= ==========

Every bench figure that the four bench runs printed equals the
committed ``runs/signoff.csv`` for ``pcc_slice``, ``pcc_slice_repair``
and ``pcc_slice_repair_850``, and the mutant figures and survivors
equal those of run R19 (release 1.0) and run R41 (release 1.6). No
mutant of the command's draw is at the correction's line (its list was
read for ``tag_pipe.sv``), so its figures could not show the case.

5. Not run
==========

No layout, sign-off run or own check was made, since no RTL, constraint
or flow file changed. The full sign-off of release 1.6 (R41) ran on the
bench without this case. Its bench check has passed with the case in the
runs above, at both grades. The benches of releases 1.1 to 1.5 were not
run through the sign-off command; those releases' RTL passed the case in
the four-state runs above.
