.. ===========================================================================
.. r34_status_cycles.rst : STATUS bits 14 and 15 checked cycle by cycle
.. ===========================================================================

==================================================
R34 STATUS log full and writeback full at a cycle
==================================================

1. Runs
=======

The interface (section 5, APB registers) places the fall of STATUS bit
14 after the drain's lookup of a log entry and the fall of bit 15 after a
drain line's beat 1 is taken by the media port, events that no port
shows. Release 1.3's bench therefore checks those two falls only after a
later port event or against a count of lines at the pins (release note,
section 2.4, limitation 2). The monitor in ``tests/status_cycles`` counts
the interface's events inside the slice and requires both bits, and the
word of every STATUS read, in the cycle that the interface gives. It was
run with the twelve runs of the bench on commit 3f72f32, with 4 threads:

::

    make eco2-status-cycles            # release 1.3, 1 GHz
    make eco2-status-cycles-faults     # three faults, each must fail
    make eco2-status-cycles-on-1.2     # release 1.3's bench on release 1.2's RTL
    make eco2-status-cycles-on-1.1     # the same on release 1.1's RTL, 850 MHz

The sign-off command's bench check runs the bench. Its design check is
left out, because it refuses a bench that reaches inside the design.

2. Release 1.3
==============

All twelve runs passed (bench 18 of 18 items, 198 s) and the monitor
found no error in any core cycle. The table below gives its counts for
each run that moved a bit. Bit 15's rises are split into drain and
eviction allocations, and its falls into drain lines, eviction lines and
media-reset cancels. The last column gives the STATUS reads compared,
with those that read bit 14 or bit 15 as 1.

================= ============ ====================== ========================== ===============
Run               Bit 14       Bit 15 rises           Bit 15 falls               STATUS reads
                  rises/falls  (drain, eviction)      (drain, eviction, cancel)  (14 set, 15 set)
================= ============ ====================== ========================== ===============
fence             3 / 3        4,060 (4,060, 0)       4,060 (4,060, 0, 0)        152 (6, 0)
drain             0 / 0        1,965 (1,965, 0)       1,965 (1,965, 0, 0)        3 (0, 1)
fill_evict        0 / 0        1,330 (1,265, 65)      1,330 (1,281, 56, 0)       12 (0, 6)
apb               0 / 0        120 (119, 1)           120 (117, 1, 2)            32 (0, 8)
hazard            0 / 0        1,511 (1,472, 39)      1,511 (1,471, 50, 0)       6 (0, 0)
random, seed 1    0 / 0        4,524 (4,442, 82)      4,524 (4,434, 124, 0)      0
random, seed 2    0 / 0        4,631 (4,528, 103)     4,631 (4,545, 115, 0)      0
reset_alone       0 / 0        1,500 (1,341, 159)     1,497 (1,398, 113, 0)      0
reset_min         0 / 0        289 (289, 0)           289 (289, 0, 0)            0
directed          0 / 0        2,816 (2,514, 302)     2,816 (2,431, 415, 0)      686 (0, 235)
================= ============ ====================== ========================== ===============

A fall can be of two kinds at once, so the kinds can add to more than the
total. The three rises of reset_alone that have no fall were cleared by
core resets. test=workload and test=ecc moved neither bit.

3. Faults
=========

Each patch in ``tests/status_cycles/faults`` delays one event by a core
cycle on release 1.3's copy. All three failed through the monitor:

::

    fault_cancel_freed_late: failed as expected
    fault_drain_line_freed_late: failed as expected
    fault_log_full_falls_late: failed as expected
    ERROR 172916500 ps [fence] status monitor: log full: st_log_full 1, STATUS[14] 1, expected 0 (255 entries unwalked)

The sign-off bench alone passes the copies with log_full_falls_late and
drain_line_freed_late (18 of 18 items each), so these two faults are
found only by the monitor. It catches cancel_freed_late with its own
check of the media reset.

4. Releases 1.2 and 1.1
=======================

On release 1.2's RTL at 1 GHz and release 1.1's at 850 MHz the monitor
found no error in any run, with the same moves of both bits as above (on
release 1.1 test=apb made 167 rises and falls of bit 15, two of them by
a media-reset cancel). No STATUS fault of those releases was found.

These runs go on past the bench's limit of 20 errors. test=apb then
reaches its end on both releases with 31 errors, all of them the ID, the
slice rule and reads answered for the wrong slice, and none on STATUS.
Its sweep of the CONTROL write against a passing request fails there as
the rule requires (release 1.2):

::

    ERROR 35900687 ps [apb] read 08cb to line 00058032000 (slice 0, CONTROL.slice_id 1) answered with status 0, not DECODE_ERR
    ERROR 35901687 ps [apb] slice sweep step -6: the request passed at slice_id 0 and the CONTROL write was taken too

Steps -6 to -2 fail in this way, so the bench's sweep and its STATUS bit
15 cases with drain lines and a media reset, which run R29 did not reach,
are now run on both earlier releases.

5. Not checked
==============

The monitor runs on the RTL only, with the STATUS sample at the second
clk_core edge. The third edge, which the interface allows in silicon, and
the netlists are not covered. The interface gives no cycle at which an
eviction line counts as acknowledged or at which a forward stops using
its entry, so those two windows are taken from the RTL. Bit 14 moves in
test=fence only (three rises and three falls), and a media-reset cancel
frees entries only in test=apb (two falls). The monitor's targets are not
part of CI or of ``make signoff``.
