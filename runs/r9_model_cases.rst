.. ===========================================================================
.. r9_model_cases.rst : model counterexamples as bench cases, with faults
.. ===========================================================================

==========================================
R9 Model cases and their fault patches
==========================================

1. Runs
=======

The eleven counterexamples of the protocol models (Pumice-PCC slice: model
check, section 5) were written as the bench run test=model_cases. The tree
was commit 7624776 with the new cases, the fault patches and the added
bench entry not yet committed. Two runs were made, one after the other.

::

    make -f tests/faults.mk model-faults BUILD=/var/cache/pcc_build/h2/r9
    signoff run signoff/pcc_slice.toml --only design,bench -j 3 --out /var/cache/pcc_build/h2/r9_bench

The first runs every case on a copy of the RTL and then each fault patch
on its own copy, with the four-state simulator on two threads. It took
6 s. The second builds the bench with Verilator from design.json and runs
every entry. By then design.json also held a fourteenth entry,
test=mutant_cases.

2. Cases on the design
======================

Both simulators give the same case lines. The runs end at 204.9 us
(four-state) and 205.1 us (Verilator) of simulated time, 0.2 us apart from
case 5.10 on. The lines below are from the Verilator run.

::

    MODEL_CASE 5.1 victim_requested_at_eviction_end PASS
    MODEL_CASE 5.2 hit_on_evicting_page PASS
    MODEL_CASE 5.3 write_behind_waiting_fence PASS
    MODEL_CASE 5.4 fence_behind_queued_write PASS
    MODEL_CASE 5.5 write_to_closed_epoch_page PASS
    MODEL_CASE 5.6 media_reset_during_drain PASS
    MODEL_CASE 5.7 victim_larger_than_buffer PASS
    MODEL_CASE 5.8 fill_data_ahead_of_acks PASS
    MODEL_CASE 5.9 dirty_victim_younger_epoch PASS
    MODEL_CASE 5.10 forward_from_freed_entry PASS
    MODEL_CASE 5.11 drain_and_eviction_of_frame PASS
    BENCH PASS

The run takes 1.6 s of wall time under Verilator. The 14 bench runs
together took 19.3 s when their command files were run one after another.
The sign-off report gave the lines below.

::

    FAIL  design       13 of 14 items passed, 20 s
            fail bench/runs: 14 runs (at most 12)
    PASS  bench        20 of 20 items passed, 80 s

Every bench run passes, test=model_cases included. The design check fails
because the sign-off command allows at most twelve bench runs, and
design.json now lists fourteen. An earlier run with test=model_cases as the
only new entry failed the same way with 13 runs.

3. Fault patches
================

Each patch puts the fault that the model found into a copy of the RTL, and
its case must fail there. The changes and the first report line of each
patched run are listed below.

=================================== ==== ============================================== ===============================================
Patch                               Case Change                                         First report line
=================================== ==== ============================================== ===============================================
01_read_ignores_held_victim         5.1  a read does not wait for a page with eviction  media read of P line 20 while the write of P
                                         lines held                                     line 0 is not acknowledged
02_no_evicting_compare              5.2  no live compare with the evicting page in T3   read of P line 6 returned R's line 6
03_write_passes_fence               5.3  a write passes a queued fence, and I1 does not epoch order, Q's line (after the fence) on
                                         hold writes behind a waiting fence             media while W1 is not
04_fence_passes_write               5.4  a fence passes a queued write                  fence acknowledged, host write #2 before it
                                                                                        not on media
05_write_joins_closed_epoch         5.5  a write hit does not wait for a page dirty in  epoch order, write #4 (after the fence) on
                                         a closed epoch                                 media while write #2 is not
06_no_redrain_after_media_reset     5.6  the draining-page table is not walked again    fence acknowledged, line holds write #0 on
                                         after a media reset                            media, not write #22
07_reserve_all_victim_lines         5.7  the eviction takes entries for every dirty     STATUS fill active stayed 1 for 20 us
                                         victim line before moving the first
08_fill_read_without_slot           5.8  fill reads are sent without a free             STATUS fill active stayed 1 for 20 us
                                         fill-buffer slot
09_dirty_victim_any_epoch           5.9  a dirty victim may be of any epoch             epoch order, Q's line 5 on media while an older
                                                                                        epoch's write is not
10_forward_from_freed_entry         5.10 the line match keeps entries freed while the   read of P line 57 returned another page's line
                                         lookup is in T1 to T3
11_drain_takes_evicting_frame       5.11 the drain takes an evicting frame into the     second media write to a line while one is
                                         draining-page table                            outstanding
11_victim_in_table                  5.11 a frame in the draining-page table may be the  second media write to a line while one is
                                         victim                                         outstanding
=================================== ==== ============================================== ===============================================

All 12 patched runs fail, and the unpatched copy passes all 11 cases. The
script was also seen to fail on its own errors. A patch that does not
apply and a patch that does not compile each gave CANNOT RUN and exit 1,
and a copy of the RTL with fault 04 built in failed the design run (cases
5.3, 5.4 and 5.5) with exit 1. Before case 5.10 timed its reads from the
media's due time, its patch passed and the script exited 1.

4. Differences from the specification
=====================================

Two cases pass on the RTL for another reason than the one the
specification gives.

* Section 4.3 says that the victim register stays set for three cycles
  after the fill's tag write. In the RTL, ``fill_busy`` and with it the
  evicting-page compare end when the tag write leaves T3. The hazard of
  case 5.1 still cannot occur, because the fill writes its last line only
  after every dirty line of the victim is in the writeback buffer, so the
  victim page is in the page match long before the tag write.
* Section 4.9 says that the drain walk waits at the log entry of an
  evicting frame. In the RTL, the lookup of such a frame finds no match and
  the walk passes the entry. The eviction then writes the page alone, and
  the epoch completes only when no eviction line is held.

5. Not done
===========

The points below were not run or remain open.

* The bench is limited to twelve runs, so test=model_cases cannot stay in
  the list unless two runs are merged or a run moves to an extra bench of
  the sign-off configuration.
* Case 5.7 runs only at WB_ENTRIES = 32, because the bench does not
  override parameters. WB_ENTRIES = 48 was not run.
* Case 5.8 runs the eviction and fill without a drain. Test=fill_evict
  covers the full-rate drain.
* Case 5.10 takes a drain line into the freed entry, not a new eviction
  line.
* The fault patches were run with the four-state simulator only, not with
  Verilator. Test=model_cases with ``+media_phase=1`` passed in the
  four-state simulator by hand and is not a bench entry.
* Coverage, mutants and the gate-level runs were not run with the new
  bench entry.
