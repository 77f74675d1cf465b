.. ===========================================================================
.. r29_slice_rule_tests.rst : release 1.3 testbench on earlier RTL
.. ===========================================================================

===================================================
R29 Release 1.3's testbench on release 1.2 and 1.1
===================================================

1. Runs
=======

Release 1.3's testbench and model patches (``eco2/tb.patch``,
``eco2/model.patch``) add the slice number rule's cases to test=apb and
close release 1.1's STATUS gaps in test=apb, test=fence and test=drain.
They were run once on the RTL of the two releases that lack the rule, with
the sign-off command's bench check on commit 81a1442:

::

    make eco2-bench-on-1.2 THREADS=2    # release 1.2's RTL, 1 GHz
    make eco2-bench-on-1.1 THREADS=2    # release 1.1's RTL, 850 MHz

Each target writes a copy with the earlier release's patches and release
1.3's testbench and model patches, and runs ``--only design,bench`` with
release 1.3's configuration on that copy. Both are expected to fail.

2. Results
==========

Both ended SIGNOFF FAIL with 15 of 18 bench items passed. The runs that
failed are listed below.

================================= ============================= =============================
Run                               Release 1.2 (1 GHz)           Release 1.1 (850 MHz)
================================= ============================= =============================
test=apb                          fail, 20 errors, stopped      fail, 20 errors, stopped
test=reset_alone +seed=4          fail, 8 errors (ID only)      fail, 8 errors (ID only)
test=reset_min +media_phase=1     fail, 8 errors (ID only)      fail, 8 errors (ID only)
test=fence, test=drain and the    pass                          pass
seven others
================================= ============================= =============================

test=apb on release 1.2 failed on every slice rule step that it reached.
After the ID (0x5043_0101, expected 0x5043_0103), each changing CONTROL
write after the first passing request was taken where the rule refuses
it, and the rule did not survive a link reset or an APB reset alone. The
first slice rule lines are:

::

    ERROR 7647710 ps [apb] slice rule: CONTROL write changed slice_id from 2 to 0 after a request had passed the slice check
    ERROR 7647710 ps [apb] CONTROL write of 0 with slice_id 2 was taken, expected refused
    ERROR 7717710 ps [apb] CONTROL after a refused change: register 004 reads 00000000, expected 00000002 under mask ffffffff
    ERROR 24427710 ps [apb] slice rule: CONTROL write changed slice_id from 2 to 1 after a request had passed the slice check
    ERROR 24497710 ps [apb] CONTROL after a link reset alone: register 004 reads 00000001, expected 00000002 under mask ffffffff
    ERROR 24533687 ps [apb] read e370 of line 0005022c040 (host order #652) returned
    ERROR 24837710 ps [apb] CONTROL after an APB reset alone: register 004 reads 00000003, expected 00000002 under mask ffffffff

The read at 24,533,687 ps returned the data of another slice's page: a
page cached under slice_id 2 hit for a request checked against the
changed slice_id. This is release 1.1's limitation 4 itself. Release 1.1
gave the same lines at later times (first slice rule line at 8,187,710 ps,
the aliased read at 26,359,687 ps). test=reset_alone and test=reset_min
failed only on the ID.

3. What was not reached
=======================

test=apb stops at 20 errors, so on both earlier releases it ended at
about 25 us, before its two sweeps of the CONTROL write against a passing
and a DECODE_ERR request, the core reset under slice-2 traffic, and its
STATUS bit 15 cases with drain lines and a media reset. Those parts ran
only on release 1.3's RTL. The STATUS checks of test=fence (bit 14 while
a write waits on a full log) and test=drain (bit 15) passed on both
earlier releases, so no STATUS fault of release 1.1 or 1.2 was found by
what ran.
