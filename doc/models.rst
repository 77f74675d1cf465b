.. ===========================================================================
.. models.rst : Murphi protocol models and their results
.. ===========================================================================

=============================
Pumice-PCC slice: model check
=============================

1. Models
=========

The ordering of host requests, fills, evictions, the drain and fences is
checked by two Murphi models before the tag pipeline, drain and buffers are
written in RTL. Both are explicit-state models run with rumur. The message
model (``model/messages.m``) covers the messages between the host, the slice
and the media. The pipeline model (``model/tag_pipe.m``) covers the tag
pipeline cycle by cycle with the tables that it reads and writes. Each is
run at the smallest size at which requests collide on a frame.

Both models check four properties.

=========== ================================================================
Property    Meaning
=========== ================================================================
Ownership   A line whose latest data is not on media has exactly one owner:
            a frame whose dirty bit for the line is set, or an eviction
            entry of the writeback buffer. A media write in flight is not an
            owner, because a media reset loses it.
Data        A read returns the data of the last write to its line that the
            host sent before the read.
Order       Media never holds a write of one host epoch while an earlier
            epoch's write to another line is neither on media nor overwritten
            there. A fence is acknowledged only when every write sent before
            it is on media.
Deadlock    Every request completes. A state from which no request can make
            progress is reported.
=========== ================================================================

1.1 Message model
-----------------

The host, the slice and the media are separate agents joined by channels. The
host sends reads, writes and fences on the request FIFO (in order) and takes
responses by tag (in any order). The slice holds the tag entry of one frame
with its dirty bits and dirty epoch, the DRAM lines of the frame, a wait
queue, the fill engine with its fill buffer, the writeback buffer, the
draining-page table, the epoch log and the fence queue. The media serves
requests in any order and returns responses on one ordered channel, so a
response that the slice does not take blocks every response behind it. A
media reset is modelled. Write data is the write's own number, so every copy
of a line can be traced to the write that produced it.

Every message is matched against the state that expects it. An
acknowledgement that matches no writeback entry or draining-page table
entry, read data that matches no fill line, a response to a tag without a
request, a response of the wrong kind and a second response for one tag are
errors.

The model sizes are listed below against the design.

======================== ============ =========
Item                     Design       Model
======================== ============ =========
Sets x ways              2,048 x 4    1 x 1
Pages competing per set  any          2
Lines per page           64           2
Dirty bits per entry     4            2
Host tags in flight      65,536       2
Request FIFO             8            2
Wait queue               4            2
Writeback entries        32 to 64     1
Fill buffer              64 beats     1 line
Draining-page table      8            1
Epoch log                256          2
Closed epochs            4            2
Epoch numbers            16           4
Host writes per run      unbounded    2
Host fences per run      unbounded    2
Host reads per run       unbounded    2
Media resets per run     any          1
======================== ============ =========

1.2 Pipeline model
------------------

One rule is one core cycle. It moves requests through I1, the tag read
register, T2, T3 and the DRAM request register, makes the cycle 4 hazard
decision and accepts a new request into I1. The stages hold what the
hardware holds: the writeback line and page match taken in cycle 2, the tag
entries read in cycle 3, and the bypassed tag entries in T2 and T3. The
decision in T3 reads the evicting page, page under fill, page under drain,
draining-page table and epoch registers live. The fill, eviction, drain and
epoch events are separate rules that fire between two clock edges in any
number and order. The fill's tag write is the exception. Once the fill's
last line is written it takes the tag port ahead of replays and I1, passes
T1 to T3 as a slot, and ends the fill when it leaves T3. The wait queue, the
replay from the tag read, the ordering of the queue (same page, fence behind
write or fence, write behind fence) and the stall on a full queue follow the
ordering rules of the Pumice-PCC slice specification (section 4.4) and the
decisions in section 3. The model holds a request in T3 and stops the
stages behind it when the queue is full, where the specification grants a
slot into T1 only when the queues have room. Both keep arrival order, and
the grant itself is not modelled.

The model sizes are listed below.

======================== ============ =========
Item                     Design       Model
======================== ============ =========
Sets x ways              2,048 x 4    1 x 2
Pages competing per set  any          3
Lines per page           64           2
Requests per run         unbounded    4
Wait queue               4            4
Writeback entries        32 to 64     1
Draining-page table      8            1
Epoch log                256          2
Closed epochs            4            1
Epoch numbers            16           4
Media resets per run     any          1
======================== ============ =========

Data is tracked as a flag per copy that tells whether the copy holds the
latest write. A read that reaches the DRAM request register must find its
page's line in the way, and that line must be current. A read miss must
find the line's latest data on media. A fill must never start for a page
that is resident or that has an eviction line pending. Requests to one page
must complete in host order, a fence must never close its epoch ahead of an
older write, and a write must never enter the epoch of an older fence.

2. What the models leave out
============================

The models leave out the following. The testbench covers all but the last
two items, and whether it covers those was not checked.

* Set and way indexing, tag SEC-DED, poisoned frames and their error status.
* Beats. A line moves as one message, and framing of two-beat transfers is
  not modelled.
* The DRAM port. In the message model DRAM reads and writes are immediate.
  In the pipeline model the DRAM request register empties every cycle, so
  the one-in-four arbitration slot for drain, eviction and fill is not
  checked.
* The clock crossings and the phase of clk_media.
* The core reset and the link reset. An early version of the message model
  had a link reset (request FIFO cleared, requests in the core finished
  with their responses dropped, host ready held until then). With it the
  model reached 19.5 million states in about 250 s before its progress
  check had started, too close to the limit, so it was removed before the
  runs below. No result in this document covers the link reset.
* Livelock. Deadlock is checked as a state in which no rule can fire
  (message model) or in which every rule leaves the state unchanged
  (pipeline model). A cycle of replays that never completes is not
  reported. A liveness property over the message model did not finish
  within five minutes and was dropped.
* Media latency. Fill, drain and eviction events may happen in the cycle
  after they become possible, which is faster than the real media. This
  over-approximates the design, so a counterexample may need a faster
  sequence than the media can give, and each is checked for that below.
* The tag port for the drain. The drain's lookup of a log entry and its
  compare-and-write are events between clock edges, not slots through T1
  to T3, and the one-cycle window in which an epoch's completion is decided
  is not modelled.
* A second log entry of a frame that is already in the draining-page
  table. With one table entry the drain cannot look up a frame while that
  frame is in the table, so the design's skip of such a frame is not
  checked.

3. Decisions for the specification
==================================

The models are run with the decisions below. Each one is either an
ordering rule that a counterexample showed to be needed, or a choice that
the first plan of the slice left open. The Pumice-PCC slice specification
states them, and the RTL follows them.

1. A write at T3 joins the wait queue when the queue holds an older fence,
   and a fence joins it when the queue holds an older write or fence. While
   a fence waits in the queue, a new write is not taken into I1. The T3 rule
   alone keeps writes and fences in order (run P5 in section 4.2). The I1
   hold keeps the queue from filling up with writes. A fence that passes a
   queued fence breaks no property of the models (runs M10 and P12), and
   the rule keeps fence acknowledgements in host order.
2. A request that replays keeps its queue entry until T3 decides it. If it
   has to wait again it keeps its place, so younger requests to its page
   stay behind it. One entry replays at a time, and a replay has priority
   over I1. New requests are taken only while the wait queue has room.
3. A miss that starts a fill is decided in T3. A read leaves the pipeline
   without a queue entry and gets its critical line from the fill. A write
   waits in the queue, replays after the fill's tag write and completes as
   a hit. Later requests to the page wait while it is under fill.
4. The evicting page register is cleared when the fill's tag write leaves
   T3, and there is no hold after it. A fill line is written only once the
   victim line in its place is clean or its DRAM read into the writeback
   buffer has been issued, so the fill's last line follows the victim's
   last dirty line. The tag write then takes the tag port and passes T1 to
   T3. A request whose writeback page match was taken before the victim's
   last line entered the buffer is therefore ahead of the tag write, and
   T3 still finds its page evicting. If the tag write is made at once after
   the last line (run P7), a request that was in the tag read register when
   the victim's last line went into the buffer misses at T3 and starts a
   second fill of the page while its dirty line is still in the buffer.
   This was a fault in the first plan of the slice (section 4.1).
5. A read that forwards from the writeback buffer checks again in T3 that
   the matched entry is valid and holds the line. An eviction entry can be
   acknowledged and freed between cycle 2 and cycle 4. If the check fails
   the read is decided as a miss.
6. Victim lines go to the writeback buffer one at a time. A fill line is
   written to DRAM once the victim's line in its place is clean or held in
   the buffer. Reserving entries for all dirty lines first hangs when the
   victim has more dirty lines than there are entries.
7. A fill issues a media read only against a free fill-buffer slot, so the
   slice takes every media response in the cycle that it is presented.
8. The victim is never a frame that is under drain or in the
   draining-page table. A dirty victim is allowed only when its dirty epoch
   is the oldest outstanding epoch, so its eviction lines can go to media
   at once.
9. The drain's lookup of a frame under eviction finds no match, and its log
   entry is skipped. The page's dirty lines reach media as eviction lines
   of the same epoch. A drain that took the frame into the draining-page
   table would write the page a second time (run M7).
10. An epoch is complete when all its log entries have been walked, no page
    under drain or draining-page table entry of that epoch remains, and no
    eviction line is held in the writeback buffer or still to be read from
    DRAM. A fence is acknowledged when its epoch and every older epoch are
    complete. Without the wait for victim lines still to be read, a fence
    is acknowledged before the victim's lines are on media (run M9).
11. A page's dirty bits are cleared only at its last media acknowledgement,
    by a compare-and-write on tag and epoch. Writes to a page in the
    draining-page table, and its eviction, wait until then. After a media
    reset every page in the draining-page table is read from DRAM and
    written again, and fences then complete with status OK.
12. Reads and writes that hit the page under drain wait (specification,
    section 4.4, rule 4). A write that would turn a clean page dirty waits
    while the epoch log is full.
13. Every tag write is bypassed into the copies in T2 and T3. This includes
    the fill's tag write, because a request close behind it in the pipeline
    holds the entry read before the write. Without that bypass a request to
    the filled page misses in T3 and starts a second fill of a resident
    page (run P6).

3.1 Changes in run R28
----------------------

Until run R28 the models differed from the specification in the points
listed below. The models were changed to follow the specification, and
the earlier behaviour is kept only where a mutant needs it.

======== ======================================== ========================================
Decision Models up to run R14                     Models from run R28 (specification)
======== ======================================== ========================================
1        a fence waited only behind a queued      a fence waits behind a queued write or
         write                                    fence (section 4.4, rule 2)
2        the message model took a request that    a request is taken only while the queue
         could be served at once while the        has room (section 4.4, rule 1)
         queue was full
3        a read miss that started a fill kept a   the read leaves no queue entry and the
         queue entry, until its critical line     fill answers it (sections 4.5 and 4.6)
         or until it replayed as a hit
4        the evicting page was held for three     no hold, and the fill's tag write is a
         cycles after the fill's tag write, which tag-port slot through T1 to T3
         was an event between clock edges         (sections 4.3 and 4.8)
9        the drain waited at the log entry of a   the entry is skipped (section 4.9)
         frame under eviction
10       an epoch waited only for eviction        an epoch also waits for every eviction
         entries of its own epoch                 line held or still to be read
                                                  (section 4.9)
13       the bypass of the fill's tag write was   the bypass of the fill's tag write is
         not needed (run P6 passed)               needed (run P6 fails)
======== ======================================== ========================================

4. Results
==========

4.1 Runs of the models as kept
------------------------------

Both models pass. The figures below come from run R28, ``make model`` with
rumur 2025.02.02, gcc 12.4 and 4 verifier threads, on the models as changed
in section 3.1. The figures of run R14, on the models before that change,
are given beside them. A model that passes explores the same states in
every run, and only its time varies.

========== =========== ============ ======= =========== ============ ======= ==================
Model      R28 states  Rules fired  Time    R14 states  Rules fired  Time    Deadlock check
========== =========== ============ ======= =========== ============ ======= ==================
messages   10,263,772  40,299,504   94 s    8,306,364   31,681,592   74 s    no rule enabled
tag_pipe   12,570,070  30,864,950   68 s    27,438,604  70,860,510   143 s   state only repeats
========== =========== ============ ======= =========== ============ ======= ==================

The message model now has 24% more states and the pipeline model 54%
fewer. The change of each count was not traced to a single decision.

Each model is generated with ``rumur --threads 4 --deadlock-detection MODE``
and compiled with ``cc -O2 -mcx16 -pthread``. The verifier runs under
``timeout 300``, and make fails on a time-out, a non-zero exit or a log
without "No error found" and a state count. This check was seen to fail on
a mutant of the message model (the fence passes a queued write), on a
five-second limit, and on a verifier that aborts before its summary.

The pipeline model found one fault in the first plan of the slice. Its
first run, in which the fill's tag write could follow the victim's last
line at once, stopped after 4,715,429 states and 26 s with "fill started
while an eviction line of the page is pending". Run P7 shows the same
fault in the present model. Case 5.1 gives the sequence.

4.2 Mutant runs
---------------

Each mutant is a patch of one model, kept in ``model/mutants`` and named
after its run (M on the message model, P on the pipeline model). The patch
names its model and the message that the mutant must report, or that it
must pass. ``make model`` applies each patch to a copy of the model in the
build folder, and builds and runs the copy with the same commands and
limit as the model. The target fails when a mutant reports another
message, passes when it should fail, fails when it should pass, runs out of
time, or ends without a summary. Each of these was seen to fail the
target, and a patch that no longer applies fails it too.

The figures below come from run R28 (``make model``). A failing mutant
stops at its first error, so its state count varies with the order of the
verifier's threads. Each failing mutant was also run five times outside
run R28, once on a single thread, and reported the same message every time.

==== ================================== ======================================== ========== =====
Run  Change                             Result                                   States     Time
==== ================================== ======================================== ========== =====
M1   dirty bits cleared when the drain  invariant "one owner of the latest data" 2,679      <1 s
     sends a line, no drain again after failed
     a media reset
M2   eviction reserves an entry for     deadlock                                 268,769    1 s
     every dirty victim line before it
     moves the first
M3   fill reads issued without a free   deadlock                                 485,695    3 s
     fill-buffer slot
M4   dirty victim in any epoch          eviction write issued ahead of an older  47,366     1 s
                                        epoch
M5   fence passes a queued write        fence acknowledged before an older write 486        <1 s
                                        reached media
M6   write passes a waiting fence, no   invariant "media holds a prefix of the   68,348     1 s
     hold of writes at the ingress      epochs" failed
M7   drain takes the frame under        two writes to one media line outstanding 8,713      <1 s
     eviction into the draining-page
     table
M8   victim may be a frame in the       two writes to one media line outstanding 12,041     1 s
     draining-page table
M9   epoch completes while victim lines fence acknowledged before an older write 4,033      <1 s
     are still to be read               reached media
M10  fence passes a queued fence        passes                                   10,336,252 102 s
P1   no live compare with the evicting  invariant "one owner of the latest data" 235,455    1 s
     way in T3                          failed
P2   no wait for a write to a page      write joined a page dirty in a closed    430,161    2 s
     dirty in a closed epoch            epoch
P3   write passes a queued fence, no    write entered the epoch of an older      189,558    1 s
     hold at I1                         fence
P4   fence passes a queued write        fence closed its epoch ahead of an older 28,293     <1 s
                                        write
P5   no hold of writes at I1 (T3 rule   passes                                   12,617,242 77 s
     kept)
P6   fill's tag write not bypassed into fill started for a page that is resident 36,067     <1 s
     T2 and T3
P7   fill's tag write made at once      fill started while an eviction line of   794,986    3 s
     after its last line, not as a slot the page is pending
     through T1 to T3
P8   dirty bits cleared when the drain  invariant "one owner of the latest data" 17,440     <1 s
     has sent the page                  failed
P9   forward without the T3 check of    read forwarded from a writeback entry    1,470,993  7 s
     the matched entry                  that no longer holds the line
P10  victim may be the frame under      passes                                   13,206,826 81 s
     drain
P11  fill line written before the       invariant "one owner of the latest data" 29,663     1 s
     victim line in its place is moved  failed
P12  fence passes a queued fence        passes                                   12,585,358 78 s
P13  drain takes the frame under        passes                                   14,042,938 90 s
     eviction into the draining-page
     table
==== ================================== ======================================== ========== =====

M10, P5 and P12 pass as expected. The T3 rule alone keeps writes and fences
in order, and no property of the models needs fences to keep their order
among themselves (decision 1). P10 and P13 pass because the pipeline model
treats media writes abstractly and the drain's compare-and-write keeps the
tag correct. The faults that they remove are two media writes to one line,
which M8 and M7 show in the message model.

M7, P7 and P11 remove the mechanisms that the design uses in place of the
earlier models' stall of the drain and hold of the evicting page. M7 shows
the double write that the drain's skip prevents, P7 shows the second fill
that the order of the fill's tag write prevents, and P11 shows the victim
line lost when a fill line overtakes its move. M9 shows that the skip also
needs the epoch to wait for victim lines still to be read.

5. Testbench cases
==================

Each counterexample is written below as a directed testbench case, with the
stimulus and the outcome that the testbench must check. Pages P, Q and R
share one set. The write count of a line is the data that the testbench
writes, so that a stale copy is seen as a wrong value. Rule numbers refer to
the ordering rules of the Pumice-PCC slice specification, section 4.4.

Every case is a task of the bench run test=model_cases, and ``+case=N``
runs case 5.N alone. Each case prints ``MODEL_CASE 5.N name PASS`` or
``FAIL``. Besides the scoreboard and the checks of the media model (two
writes to one line outstanding, a response not taken), the run watches the
media port. It fails on a media read of a page while a write of one of its
lines is unacknowledged, and it records when each host write's data is
first written to media and first acknowledged there.

The fault that the model found is written as a patch of the RTL in
``tests/model_faults``, named after its case. ``make model-faults`` copies
the RTL and the testbench, runs all cases on the copy as it is, then applies
each patch to a fresh copy and runs its case with the four-state simulator.
The design must pass every case, and every patched run must fail. The
results of run R9 are listed below.

The sign-off bench runs the cases in test=directed, after the design
review cases and ahead of the mutant cases, with every domain reset
between the groups and clk_media in its second alignment.
``make model-faults`` also runs each patch in that arrangement. There
every patch fails the run, seven of them already in an earlier case of
the run, before their own case is reached.

==== ================================ ===== =============================== ====== ==========================================
Case Test                             Rules Fault patch                     Design Patched run
==== ================================ ===== =============================== ====== ==========================================
5.1  victim_requested_at_eviction_end 3, 5  01_read_ignores_held_victim     pass   fails, media read of P while its eviction
                                                                                   line is unacknowledged
5.2  hit_on_evicting_page             3, 4  02_no_evicting_compare          pass   fails, read of P returns R's data
5.3  write_behind_waiting_fence       2     03_write_passes_fence           pass   fails, epoch order (W2 on media before W1)
5.4  fence_behind_queued_write        2     04_fence_passes_write           pass   fails, fence acknowledged before the
                                                                                   write is on media
5.5  write_to_closed_epoch_page       8     05_write_joins_closed_epoch     pass   fails, epoch order (second write drained
                                                                                   with the first epoch)
5.6  media_reset_during_drain         11    06_no_redrain_after_media_reset pass   fails, fence acknowledged while P's lines
                                                                                   are not acknowledged by media
5.7  victim_larger_than_buffer        6     07_reserve_all_victim_lines     pass   fails, the fill never ends
5.8  fill_data_ahead_of_acks          6     08_fill_read_without_slot       pass   fails, the fill never ends
5.9  dirty_victim_younger_epoch       7, 10 09_dirty_victim_any_epoch       pass   fails, epoch order (Q evicted ahead of the
                                                                                   older epoch)
5.10 forward_from_freed_entry         5     10_forward_from_freed_entry     pass   fails, read of P returns another page's
                                                                                   line
5.11 drain_and_eviction_of_frame      7, 11 11_victim_in_table,             pass   both fail, two writes to one media line
                                            11_drain_takes_evicting_frame          outstanding
==== ================================ ===== =============================== ====== ==========================================

Case 5.11 has two patches because M7 and M8 found two faults. Every other
case has one.

5.1 Victim page requested as the eviction ends (decision 4)
-----------------------------------------------------------

Found by the first pipeline run on the plan and again by P7. Ways 0 and 1
hold P (line 0 dirty) and Q (clean). A read of R misses and evicts P. A read
of P line 0 enters I1 so that it is in the tag read register in the cycle in
which P line 0 goes into the writeback buffer, and the fill of R writes its
tag within the next two cycles. Use a media model that returns R's page at
minimum latency, and step the read of P over 0 to 6 cycles around the
victim's last line move.

Expected: the read of P returns P line 0's last write, either forwarded from
the writeback buffer or from a new fill. No media read of P is issued while
the eviction line of P is unacknowledged, and P is fetched at most once.

Test. All four ways are dirty, so that P in way 0 is the victim, and the
media write latency is 800 ns, so that P's lines are still held when the
fill of R ends. Reads of P line 0 and of a clean line of P follow the miss
at 0 to 6 link cycles, and at 300, 500 and 700 ns. The RTL has no hold of
the evicting page after the tag write. Its fill cannot write its last line
until every dirty line of the victim is in the writeback buffer, so the
victim page is held in the page match long before the tag write. The patch
therefore takes away the read's wait for a page with eviction lines held,
which reopens the window that run P7 shows, and a read of P after the tag
write then fetches P while its eviction lines are unacknowledged.

5.2 Hit on the page being evicted
---------------------------------

Found by P1. Ways hold P and Q. A read of R misses and picks P as victim in
its cycle 4. A read of P follows at spacings of 0 to 4 cycles.

Expected: the read of P waits and returns P's data. It never returns R's
data from the frame that the fill is overwriting.

Test. P is the only clean way. A read and a write of P follow the miss at
0 to 4 core cycles, and another pair 300 ns later, when the fill has
overwritten part of the frame. The patch removes the live compare with
the evicting page in T3.

5.3 Write behind a waiting fence
--------------------------------

Found by M6 and P3. A read of P misses. A write W1 to P line 1 follows and
waits in the queue behind the read. A fence F follows and waits behind W1.
After the fill, a write W2 to P line 0 (and, in a second run, to a resident
page Q) is sent.

Expected: W2 belongs to the epoch after F. W2's line does not reach media
before W1's line, and F is acknowledged only after W1's media
acknowledgement. With media write latency set long and the drain of W1's
page stalled, the testbench's media monitor must never see W2 written while
W1 is missing.

Test. W2 is sent 60 ns after F, while F still waits, and is followed by a
second fence. The media write latency is 1.5 us. The run checks that W2's
data first reaches media after W1's data is acknowledged. The patch lets a
write pass a queued fence in T3 and removes the hold of writes at I1.

5.4 Fence behind a queued write
-------------------------------

Found by M5 and P4. A read of P misses, a write to P line 1 is queued behind
it, and a fence follows.

Expected: the fence is acknowledged only after the write's line has been
acknowledged by the media.

Test. As stated. The patch lets a fence pass a queued write.

5.5 Write to a page dirty in a closed epoch
-------------------------------------------

Found by P2. A read of P misses and fills. A write to P, a fence and a second
write to P follow back to back.

Expected: the second write waits until P's drain of the first epoch has been
acknowledged. The media holds the first write's data before the second
write's, and the fence acknowledgement comes before the second write's
media write.

Test. The writes go to lines 1 and 2 of P at a media write latency of
1 us. The second write's acknowledgement must come after the media's
acknowledgement of the first write's data. The patch removes the wait of a
write that hits a page dirty in a closed epoch.

5.6 Media reset during a drain
------------------------------

Found by M1 and P8. A write to P and a fence start the drain of P. The drain
sends P's lines, and ``rst_media_n`` is asserted for its minimum length
before any acknowledgement.

Expected: after the reset every dirty line of P is written to media again
from DRAM, P stays dirty until its last acknowledgement, and the fence
completes with status OK. A read of P after P is later evicted returns the
last write.

Test. P has four dirty chunks (64 lines), and the media write latency is
2 us. The reset comes after 12 lines, while the drain still walks P, and in
a second run after all 64 lines, when the walk is done. All 64 lines must
be written and acknowledged again after the reset, and a write to P sent
after the reset must complete after P's last acknowledgement. The patch
keeps the draining-page table from walking its pages again after a media
reset. It fails only in the second run, because a walk cut by the reset
starts again anyway.

5.7 Victim with more dirty lines than writeback entries
-------------------------------------------------------

Found by M2. Build with WB_ENTRIES = 32 (and 48). Write every line of P so
that all four dirty bits are set, then read a page of the same set that
misses with P as the only possible victim.

Expected: the fill completes and the read returns its data. Eviction lines
are moved and acknowledged line by line, and the slice does not hang.

Test. The testbench may not override parameters, so the case runs at the
design's WB_ENTRIES = 32 only. P has one write in each chunk, and the other
ways are dirty too, so that P in way 0 is the victim. All 64 lines of P
must be acknowledged by media. In the RTL, eviction entries are freed by
media acknowledgements and not by the fill, so moving every victim line
before the first fill write does not hang. The patch makes the eviction
take entries for all dirty lines of the victim before it moves the first,
which can never happen for 64 lines in 32 entries.

5.8 Fill data ahead of eviction acknowledgements
------------------------------------------------

Found by M3. A dirty eviction and a fill run during a drain at full rate, and
the media model returns fill read data ahead of write acknowledgements.

Expected: ``media_rsp_ready`` stays at 1, every response is taken in the
cycle that it is presented, and every request completes.

Test. A first eviction of 32 lines takes every writeback entry until its
acknowledgements 6 us later. The next fill has a dirty victim, so its DRAM
writes stop while its media reads run on, with read data returning far
ahead of any acknowledgement. No drain runs in this case, because it would
find no free entry either. Test=fill_evict covers the eviction and fill
during a full-rate drain. The run counts media cycles with
``media_rsp_ready`` low and requires 64 media reads of the page. The patch
lets the fill send media reads without a free fill-buffer slot, and the fill
then never ends.

5.9 Dirty victim of a younger epoch
-----------------------------------

Found by M4. A fence closes an epoch whose drain is still outstanding. A
write turns Q dirty in the next epoch, and a miss in Q's set has Q as its
only victim.

Expected: the miss waits until every older epoch is acknowledged. No write
of Q's epoch reaches media before the last acknowledgement of the older
epoch.

Test. Ways 0 to 2 are fully dirty in the closed epoch and held in the
draining-page table at a media write latency of 2 us. No line of Q may
reach media before the fence of the older epoch is acknowledged. The patch
allows a dirty victim of any epoch.

5.10 Forward from a freed writeback entry
-----------------------------------------

Found by P9. P line 1 is in the writeback buffer as an eviction line. A read
of P line 1 is timed so that the line's media acknowledgement arrives while
the read is in T2 or T3, and a new eviction line is allocated in the freed
entry in the same window.

Expected: the read returns P line 1's last write, from the media through a
fill, and never the data of the entry's new line.

Test. P is fully dirty, so the fill of R ends with P's last 32 lines in all
32 writeback entries. A fence then starts the drain of the other ways,
whose lines take each entry as P's acknowledgements free it. Five reads of
held lines of P in each of six sets are timed from the media model's due
time of their acknowledgement, from 8.0 to 2.2 ns ahead of it in steps of
0.2 ns. Media ready at 40% delays the forward while the entry takes its
new line. The new line is a drain line, not an eviction line. The patch
removes the check in T2 and T3 that the matched entry is still held, and
in run R9 eight reads then returned another page's line.

5.11 Drain and eviction of one frame
------------------------------------

Found by M7 and M8. P is dirty in a closed epoch and its drain has started
(or P is waiting in the epoch log). A miss in P's set is sent at spacings
that cover the drain's log walk, line sends and last acknowledgement.

Expected: P's frame is not chosen as victim while P is under drain or in the
draining-page table, the drain skips P's log entry while P is being
evicted, and the media monitor never sees two writes to one line
outstanding. The fence of P's epoch is acknowledged only after all of P's
lines are acknowledged.

Test. All four ways are dirty in one epoch at a media write latency of
700 ns. In four runs the fence comes first and the miss follows at 0, 40,
150 and 500 ns. In three runs the miss evicts P first and the fence follows
at 0, 30 and 120 ns, so that the drain meets P's frame during the eviction.
The drain skips the log entry of the evicting frame, and the epoch
completes only when no eviction line is held or left to read, so the
eviction alone writes P. Patch 11_victim_in_table lets the
victim be a frame in the draining-page table (M8). Patch
11_drain_takes_evicting_frame lets the drain take an evicting frame into
the table (M7). Both give two writes to one media line outstanding.
