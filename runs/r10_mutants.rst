.. ===========================================================================
.. r10_mutants.rst : survivors of the R6 mutant draw, tests and arguments
.. ===========================================================================

=========================================
R10 Surviving mutants of run R6
=========================================

1. Runs
=======

The mutants check of run R6 caught 28 of 30 mutants over all modules and
14 of 20 in control logic, and left the eight survivors listed in
section 2. Each was read in the RTL. Three are answered by the new bench
run test=mutant_cases, four are argued equivalent in section 4, and one
changes only the pace of a fill. That one was answered later by a fourth
case, once the specification stated the pace (section 5).

The tree was commit 1821a15 with ``tb/mutant_cases.svh``, the patches and
runner in ``tests/mutants/``, ``tests/mutants.mk`` and the design.json
entries test=model_cases and test=mutant_cases not yet committed. Two runs
were made.

::

    make -f tests/mutants.mk mutant-kills PYTHON=python3 BUILD=/var/cache/pcc_build/h3/mkbuild
    signoff run signoff/pcc_slice.toml --only design,bench,mutants -j 3 --out /var/cache/pcc_build/h3/mut

The first runs test=mutant_cases with the four-state simulator on the RTL
and then on a copy of rtl/ with each patch of ``tests/mutants/`` applied.
It passes only if the unpatched run passes and every patched run fails,
and took 3.5 s. The second builds the bench with Verilator and lets the
command draw and judge its own mutants. It took 10.5 minutes.

The fourth case was run at commit f7fade6 (run R18), with the case in
``tb/mutant_cases.svh``, the patch
``tests/mutants/97_fill_write_overlap.patch`` and the fill pace of the
specification, section 4.8, not yet committed. The same two runs were
made again, the first with the simulator on two threads.

::

    make mutant-kills BUILD=/var/cache/pcc_build/h7
    signoff run signoff/pcc_slice.toml --only design,bench,mutants -j 4 --out /var/cache/pcc_build/h7/mut

The first took 17 s for both arrangements and the second 11.5 minutes
(design 22 s, bench 184 s, mutants 486 s). Its draw was again the same as
R6's. An unused variable of the case was removed after the second run.
The first run and the command's bench check (``--only bench``) were then
repeated on the final text and gave the same lines.

2. Survivors
============

The survivors of R6 and their answers are listed below. Numbers are the
command's. The draw of this run was the same as R6's, number for number.

====== =============================== ================================================ ===========================
Mutant Place                           Change                                           Answer
====== =============================== ================================================ ===========================
13     ``tag_sram.sv:14``, way 3       chip enable of the way 3 macro stuck at 1        equivalent (4.1)
14     ``log_sram.sv:14``              write enable of the log macro stuck at 1         equivalent (4.2)
91     ``wb_buffer.sv:355``            for entry 12 and slot 1, the slot compare in     victim_slot_held_by_late_ack
                                       ``vic_in_use`` inverted
92     ``wb_buffer.sv:494``            for slot 0, the compare with ``vic_slot`` in     victim_slot_kept_at_last_line
                                       ``vic_release`` inverted
96     ``apb_regs.sv:274``             for POISON2, ``!write_poison`` inverted in the   poison_log_in_last_free_register
                                       choice of the log register
97     ``dram_port.sv:215``            ``fw_beat1_pending`` stuck at 0                  fill_lines_released_together (5)
100    ``media_port.sv:353``           ``media_up`` stuck at 1 in ``mrsp_valid``        equivalent (4.3)
101    ``wb_buffer.sv:713``            ``lf_evict[1]`` written at every line launch     equivalent (4.4)
====== =============================== ================================================ ===========================

The entry, slot and register of mutants 91, 92 and 96 were read from the
command's mutated netlist (``mutants/mutated.v``), where each mutant
changes one cell of the unrolled loops.

3. Cases that kill
==================

3.1 Victim slot held by a late acknowledgement (91)
---------------------------------------------------

With the mutant, slot 1 counts as free once every line of its page except
the one in entry 12 has been acknowledged. The case first drains 16 lines
so that the allocation point of the writeback buffer is at entry 16. It
then evicts A (slot 0, entries 16 to 31), B (slot 1, entries 0 to 15) and
C, and sets the media's write latency per entry from the eviction tags,
so that A's line 15, B's line 12 (entry 12) and C's line 12 stay
unacknowledged for several microseconds while every other line is
acknowledged after 200 ns. C must take slot 2. With the mutant it takes
slot 1, and the read of C's line 12 matches B's line in entry 12, which
is forwarded.

::

    ERROR 13737687 ps [mutant_cases] read 8a72 of line 0005182760c (host order #31) returned
      af000006ae000006ad000006ac000006ab000006aa000006a9000006a8000006a7000006a6000006a5000006...
      expected af00000aae00000aad00000aac00000aab00000aaa00000aa900000aa800000aa700000aa600000...

The case checks from the eviction tags that A, B and C used the entries
it expects, and fails otherwise, so a change of the allocation order
cannot make it pass without reaching its state.

3.2 Victim slot at the last line of an eviction (92)
----------------------------------------------------

With the mutant, slot 0 is released in the cycle in which a line of its
own page is allocated to it, if no other line of that page is held. That
happens only when the last dirty line of a victim is allocated exactly one
cycle after the page's other lines have all been acknowledged. P is dirty
in chunk 0 and misses at line 1, so lines 1 to 15 leave first and line 0
is allocated last. Eight drain pages of the same epoch keep one of their
lines in the DRAM read register once the DRAM model stops taking requests
after P's line 15 read, so line 0 waits while P's other lines are
acknowledged. The DRAM model takes requests again at the media edge that
presents the last of those acknowledgements, offset by -4 to +3 core
cycles over eight trials. In the trial with offset 0 the mutant gives
slot 0 up while line 0 is held, the next victim Q takes slot 0, and the
read of Q's line 0, which Q does not hold, is answered with P's line 0.

::

    ERROR 73727687 ps [mutant_cases] read fa83 of line 0005a3ae500 (host order #150) returned
      a32e400fa32e400ea32e400da32e400ca32e400ba32e400aa32e4009a32e4008a32e4007a32e4006a32e4005...
      expected a3ae500fa3ae500ea3ae500da3ae500ca3ae500ba3ae500aa3ae5009a3ae5008a3ae5007a3ae500...

3.3 Poison log with one free register (96)
------------------------------------------

With the mutant, the poison log skips POISON2 unless software writes it
in the same cycle. The case fills POISON0, POISON1 and POISON3 with frames
that no request uses, injects a double error into way 1 of set 470 and
reads that way. The set and way must appear in POISON2. With the mutant
the entry is dropped.

::

    ERROR 103247710 ps [mutant_cases] POISON2 after an uncorrectable error with POISON0, 1 and 3 taken: register 028 reads 00000000, expected 800011d6 under mask 800037ff

The lines above are from the command's Verilator runs. The four-state
runs of the patches in ``tests/mutants/`` fail with the same lines at the
same times, and the unpatched design passes in both simulators.

4. Equivalent mutants
=====================

4.1 Chip enable of tag way 3 (13)
---------------------------------

The enable of way 3 is 1 while the walk after a core reset runs, and
otherwise follows the tag write register when it is loaded (way 3 only)
and the slot issue when it is not. It is 0 in exactly the cycles in which
the walk is done and either the write register holds a write to another
way or no slot issues. A slot issues only when the write register is
empty, so no slot issues in any of these cycles, and the write enable of
way 3 is 0 in all of them. The mutant therefore turns idle cycles into
reads with ``we_in`` at 0. The bench's model and the kit's fakeram both
leave the array as it is on such a read. Both load the output register
with the addressed word where the unmutated macro loads unknown values,
and both load the register again at every edge, so the difference lasts
one cycle. In that cycle the read data reaches only the T2 registers,
which load with ``t2_valid`` at 0 because no slot issued. Every use of
T2 in T3 is qualified by ``t2_valid``: the host slot decision, the engine
slots (fill done, lookup, clean, poison clear), the scrub, the
uncorrectable-error log and the tag write. No register outside T2 and no
port can differ.

The kit's fakeram also clears the whole array when ``ce_in`` is 1 and
``addr_in`` or ``we_in`` is unknown. That is a four-state effect of the
model with no two-state counterpart, and the bench does not use that
model.

4.2 Write enable of the log macro (14)
--------------------------------------

The write enable differs only while no append is pending. If the chip
enable is 0 too, neither model does anything with it. Otherwise a log
read is issued (``read_issue``, never in the cycle of an append write),
and the macro now also writes the held append data at the read address
``rd_ptr``. Both models return the old word on a read that writes, so
the drain captures the same entry. The changed word is the entry just
read. The walk reads each entry once and moves ``rd_ptr`` on at its
lookup, so the address is read again only after the ring has wrapped, and
the append that refills it comes after the changed write: an append is
not made while 256 entries are unread (a write that would turn a page
dirty waits on a full log), so none can reach that address before
``rd_ptr`` has passed it. Every read therefore returns the word the
unmutated design reads. A core reset sets both pointers to 0, and reads
again follow their appends.

4.3 media_up in the media response valid (100)
----------------------------------------------

The response valid differs only when a response is held in the media
port's input register, the core reset has not reached the media side,
no old responses are being dropped, and ``media_up`` is 0. ``media_up``
falls at the fourth core edge after ``rst_media_n`` or ``rst_core_n``
falls, and after a media reset it rises within one core cycle of
``media_alive``.

* Media reset. The media must drop its outstanding requests without
  responses while ``rst_media_n`` is asserted (Pumice-PCC slice
  interface, section 4). A response presented before the pin fell is
  captured at the first media edge after it and taken by the core at the
  following core edge, at most three core edges after the pin, while
  ``media_up`` is still 1. After release, a response needs a request sent
  after the release, and a request needs ``media_up``.
* Core reset. ``media_up`` falls at the fourth core edge and the core
  reset reaches the media side only at the third media edge, so a
  response can be offered with ``media_up`` at 0. The core is then already
  in reset: the writeback buffer's acknowledgement register is held at
  0, and the fill engine writes its buffer and marks a line only while
  ``fill_busy``, which the reset has cleared. The media side counts the
  response in both designs. After release ``media_up`` is 1 before the
  core reset leaves the media side, and old responses are then dropped by
  ``draining``.

Mutant 26, the same change in the request ready, was proved equivalent
by the command.

4.4 Slot 1 of the line register written at every launch (101)
-------------------------------------------------------------

The mutant writes ``lf_evict[1]`` at every line launch, also when the
line goes to slot 0. A launch needs slot 1 empty, and slot 1 is filled
only by a launch into it, which writes the same value in both designs.
``lf_evict[1]`` is read only when it moves to slot 0 at the end of a
line. If slot 1 was empty then, slot 0 becomes empty too, and its value
is replaced by the next launch into slot 0 before any use. The value in
slot 0 is used only at the end of a line in slot 0 (the drain and
eviction line events and the ``sent`` mark). While slot 1 is full no
launch happens, so the mutant never overwrites a value in use. A media
reset empties slot 1 without moving values.

5. Fill lines held back by the DRAM port (97)
=============================================

``fw_beat1_pending`` lets the fill engine read beat 0 of its next line
from the fill buffer while the DRAM port sends beat 1 of the current one.
Stuck at 0, the read waits until beat 1 has gone. Every line still goes
to DRAM with the same data, in the same order and under the same hazard
rules, so only the time of the fill's DRAM writes and of the fill's end
changes. A scratch run of a clean 64-line fill gave the spans of its DRAM
writes below, all within the whole-fill bound of 389 core cycles.

=================== ================ ================
Media read latency  Design (cycles)  Mutant (cycles)
=================== ================ ================
50 ns               334              356
250 ns              410              415
450 ns              580              585
=================== ================ ================

While media data streams in, the SRAM cycles it takes hide most of the
difference. Without media data the difference is one cycle in every line.
The specification, section 4.8, now states that pace, derived from the
fill engine and the DRAM port: lines of a clean fill that wait in the
fill buffer leave for DRAM one every 4 core cycles, counted between DRAM
beat 0 transfers, while no media data arrives and the DRAM port serves
only the fill. The SRAM read of beat 1, the out register, the request
register and the transfer take one cycle each, and the beat 0 read falls
in the cycle in which beat 0 of the line ahead is transferred. With the
mutant that read takes a cycle of its own, which gives 5.

The case fill_lines_released_together, the last of test=mutant_cases,
holds ``dram_req_ready`` at 0 from a read miss in set 880 until media has
answered 32 fill reads, so that 32 lines wait in the fill buffer with the
critical line in the DRAM request register. It then sets the media read
latency to 1 us, so that no media data arrives while those lines leave,
and lets the DRAM port go. The fill's writes are picked out by the set in
the DRAM address. All 64 lines must be written in order from the critical
line, and each of the 32 waiting lines after the first must follow the
line ahead by at most 4 core cycles. The case also fails if the port was
not held with 32 reads made and no DRAM write taken, or if a media beat
arrives before the 32 lines have left, so it cannot pass without
reaching its state. The unpatched design gives 4.0 cycles for all 31
gaps, and the mutant 5.0.

::

    ERROR 353767710 ps [directed] queued fill: 31 of 31 waiting lines reached DRAM more than 4 core cycles after the line ahead, first line 41 after 5.0

The line is from the command's Verilator run of mutant 97. The four-state
run of the patch fails with the same line at the same time in the bench's
directed run, and at 106,787,710 ps in test=mutant_cases alone.

6. Figures
==========

The command's mutant figures before and after are listed below. The
last column is the run of the fourth case (section 1).

================================ ================== ================== ==================
Figure                           R6                 R10                Fourth case
================================ ================== ================== ==================
All modules, caught              28 of 30           28 of 30           28 of 30
All modules, proved equivalent   2 (19, 26)         2 (19, 26)         2 (19, 26)
Control logic, caught            14 of 20           17 of 20           18 of 20
Survivors                        13, 14, 91, 92,    13, 14, 97, 100,   13, 14, 100, 101
                                 96, 97, 100, 101   101
Bench runs                       12                 14                 12
================================ ================== ================== ==================

In the run of the fourth case the control figure is 90% against a bar of
70%, and the figure over all modules 93.3% against 85%. Mutants 91, 92,
96 and 97 are caught by the bench's directed run, which now holds
test=mutant_cases, and the design and bench checks pass. Mutant 97 was
drawn for the control figure only, so the figure over all modules does
not change. Test=mutant_cases alone ends at about 106 us of simulated
time. The fourth case adds about 2.3 us.

The command's lines of the run are below.

::

    PASS  design       14 of 14 items passed, 22 s
    PASS  bench        18 of 18 items passed, 184 s
    PASS  mutants      2 of 2 items passed, 486 s
    93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
    90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

7. Not done
===========

The points below failed or were not checked.

* The design check of the same run fails with ``bench/runs: 14 runs (at
  most 12)``, because design.json now lists test=model_cases and
  test=mutant_cases. Two runs must be merged, or one moved to an extra
  bench of the sign-off configuration, before the check can pass. In the
  run of the fourth case they are merged into the directed run, and the
  design check passes.
* The four equivalence arguments are read from the RTL and the models.
  They are not proofs, and the command's own proof did not decide these
  mutants within its time.
* The kill of mutant 92 rests on cycle timing. A change of the media
  port, the DRAM port or the writeback buffer can move the coincidence
  outside the eight offsets, and the case would then pass without
  reaching its state. No port shows whether the coincidence occurred.
* The runner leaves the simulator's thread count at its default, because
  the simulator's options stay in ``tools/``.
* The fourth case checks the pace of waiting lines only without media
  data. The pace of 6 core cycles while media data streams in is checked
  only through the whole-fill bound of test=fill_evict, which the mutant
  meets.
* The fourth case picks out the fill's DRAM writes by set, and relies on
  no other DRAM traffic to that set during the fill.
