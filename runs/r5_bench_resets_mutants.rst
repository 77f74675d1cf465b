.. ===========================================================================
.. r5_bench_resets_mutants.rst : bench failures, reset faults and mutants
.. ===========================================================================

=====================================
R5 Bench, reset faults and mutants
=====================================

1. Runs
=======

The sign-off command's function checks ran on the RTL as it was fixed,
with -j 4 to -j 6: bench alone (about 1.5 minutes), then bench, coverage
and mutants together (8 minutes).

2. Failures and fixes
=====================

The failing runs, their causes and the fixes are listed below.

================== ===================================== ============================================= =========
Run                Report line                           Cause and fix                                 Commit
================== ===================================== ============================================= =========
test=fence         fence under a hit stream took         The loop polled the fence's tag, which a      5830012
                   20003 ns                              later read took once the fence had completed
                                                         (after 2.9 us). The loop now ends on the
                                                         fence's own completion.
test=reset_alone   underflow_check in the request FIFO   The FIFO reader ran through a link reset      5c00fe3
seed 4             after a link reset                    while a write header waited in I1, so the two
                                                         sides cleared unevenly.
test=reset_alone   read with beat 0 OK and beat 1        A response started as a core reset reached    5c00fe3
seeds 2, 6         MEDIA_ERR, no core reset between      the link domain. Responses now start only
                                                         with both beats held, and none starts once
                                                         the reset is seen.
test=reset_alone   epoch order, write after a fence on   The fence was lost in a link reset and closed 07797a9
seed 7             media before an earlier write         no epoch; the scoreboard still used it as a
                                                         boundary. The scoreboard now drops it.
================== ===================================== ============================================= =========

After these, every run passes, and test=reset_alone passes for seeds 1 to
12 (run by hand from the bench's build). The hit figure is now taken at
the DRAM port in core cycles (2.000). Taken at the host port it reads
2.001, because the port's clock quantizes the end points.

3. Coverage and mutants
=======================

On commit 07797a9 coverage passed its bars (lines and branches at least
90%). Mutants caught 22 of 30 over all modules, against a bar of 26, and
14 of 20 in control logic, against a bar of 14. The 8 survivors of the
first group are:

- the valid bit of writeback entry 15 in the line match,
- an eviction step of the fill engine,
- bit 4 of the fill set in the fill-hazard compare,
- the wait queue's replay grant,
- the chip enable of tag way 3 and the write enable of the log SRAM,
- bit 9 of the APB address in the POISON2 decode,
- the media port's request count.

They stand in the pending list until tests answer them.
