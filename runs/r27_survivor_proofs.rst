.. ===========================================================================
.. r27_survivor_proofs.rst : equivalence checks of four mutant survivors
.. ===========================================================================

=================================================
R27 Surviving mutants in the equivalence checker
=================================================

1. Runs
=======

Every sign-off so far has left mutants 13, 14, 100 and 101, which run R10
argues equivalent by reading. For release 1.3 each was written as a patch
in ``tests/mutants/equiv/`` and given to the equivalence checker, so that a
proof could take the place of the reading argument. The mutations are the
ones named in the mutants report of run R26's 1 GHz sign-off. They fall on
the same lines of release 1.3's copy, which was written by

::

    python3 eco/tree.py --out build/h_mut/tree --patch eco/rtl.patch eco/model.patch \
        eco/tb.patch grade/wb_drain_tag_search.patch eco2/rtl.patch \
        --period clk_core=1.0 --period clk_media=2.0

The target ``mutant-equiv`` of ``tools/mutant_equiv.mk`` writes the same
copy, patches one case into it, synthesizes the patched RTL with its
registers kept and compares that netlist with the unpatched RTL. Both
designs start from all four resets asserted together, after which every
input is free. The reference may power up in any state that serves, and
each unknown value of the reference must be matched whatever it holds.
Macros are compared at their pins. A case passes only if the check ends
with the exit that the target expects, and a check that runs out of time
gives no answer, which fails.

The Makefile did not yet include the target, so it was run with the file
named on the command line, two cases at a time on one thread each, first
for the six cases without a cut and then for each cut case alone.

::

    make -k -j 2 -f Makefile -f tools/mutant_equiv.mk mutant-equiv BUILD=build/h_mut THREADS=1

Each check had a budget of 600 s. The module-level check of mutant 101
and the variants of section 3.5 were run by hand with the same settings in
``build/h_mut/equiv``.

2. Results
==========

The outcome of each survivor is listed below, with the answer that it had
after run R10.

====== ================= ===================================== ================= ==============================
Mutant Place             Change                                R10               R27
====== ================= ===================================== ================= ==============================
13     ``tag_sram.sv``   chip enable of the way 3 macro stuck  equivalent (4.1)  differs at the pins, no answer
       line 14           at 1                                                    at the cut (3.1), reading
                                                                                 stays
14     ``log_sram.sv``   write enable of the log macro stuck   equivalent (4.2)  differs at the pins (3.2),
       line 14           at 1                                                    reading stays
100    ``media_port.sv`` ``media_up`` stuck at 1 in            equivalent (4.3)  no answer (3.3), reading
       line 353          ``mrsp_valid``                                          stays
101    ``wb_buffer.sv``  ``lf_evict[1]`` written at every      equivalent (4.4)  no answer at the top and in
       line 736          line launch                                             ``wb_buffer`` (3.4), reading
                                                                                 stays
====== ================= ===================================== ================= ==============================

No survivor was proved equal to the unmutated RTL, and none was shown to
change a port. No test that kills one was therefore written, and the four
arguments of run R10, section 4, remain the answer to each.

The cases of the target and their exits are listed below. Exit 0 means
equal, 1 a difference found, and 2 no answer within the budget. The time
is that of the check alone. Synthesis and the reference took about 10 s
more in each case.

=========== ================================ ======== ==== ======= ======
Case        Patch                            Expected Exit Check   Result
=========== ================================ ======== ==== ======= ======
control     none                             0        0    25 s    pass
control_cut none, tag macro cut              0        2    592 s   fail
13          ``13_tag_way3_enable.patch``     1        1    551 s   pass
13_cut      the same, tag macro cut          0        2    594 s   fail
14          ``14_log_write_enable.patch``    1        1    99 s    pass
100         ``100_media_up_response.patch``  0        2    592 s   fail
101         ``101_line_evict_slot1.patch``   0        2    594 s   fail
pslverr     ``pslverr_stuck_low.patch``      1        1    99 s    pass
=========== ================================ ======== ==== ======= ======

The run of the six cases without a cut took 19 min 28 s with two jobs,
and make ended with exit 2 on cases 100 and 101. The two cut cases were
run after it, one at a time, in 10 min each, and both failed with exit 2. The target fails as long as cases
control_cut, 13_cut, 100 and 101 get no answer, and make with ``-k``
lists each case that did not end as expected:

::

    mutant-equiv: case control gave exit 0 as expected
    mutant-equiv: case 14 gave exit 1 as expected
    mutant-equiv: case 13 gave exit 1 as expected
    mutant-equiv: case 100 gave exit 2, expected 0
    mutant-equiv: case pslverr gave exit 1 as expected
    mutant-equiv: case 101 gave exit 2, expected 0

3. Survivors
============

3.1 Chip enable of tag way 3 (13)
---------------------------------

At the pins the mutant differs from the RTL, and the check found it in
551 s: the chip enable of way 3 is 1 in the netlist where the reference
has 0. Its witness is one cycle long and starts from a state that it did
not trace back to the reset. Such a state exists, because the enable of
way 3 is 0 in every idle cycle once the 2,048-cycle tag invalidation walk
after a core reset has ended.

The mutant turns idle cycles of way 3 into reads, with the write enable
at 0. A cut at the macro boundary is sound for such a change if it keeps
the macro's own behaviour. ``tests/mutants/equiv/fakeram7_2048x39_cut.sv``
replaces the macro in both designs by a black-box array, whose inputs are
the effective write (chip enable and write enable), the address and the
write data, and a read register after it. The register loads the
array's word when the chip enable is 1 and an unknown word when it is 0,
as the bench's model and the kit's model both do. The array's inputs are
then compared in every cycle, and so every write must be the same in both
designs. The unknown word must leave every port unchanged for every value
that it takes, which covers any word that the real macro may hold after an
idle cycle, including the addressed one.

The cut is too strict for the checker even without a mutant. Synthesis
turns the unknown load into a plain load, so the netlist of the unpatched
RTL already reads the word in idle cycles, and the control case with the
cut gave no answer in 592 s. Its 156 differing points were the read
registers of the four tag ways. A word read in an idle cycle reaches only
T2 registers that load while ``t2_valid`` is 0 (run R10, section 4.1), but
the checker found no relation of that kind between the two designs. The
mutant with the cut gave no answer in 594 s, with the same 156 points
open. The argument of
run R10, section 4.1, stays.

3.2 Write enable of the log macro (14)
--------------------------------------

The check found a difference at the write enable pin of the log macro in
99 s, eight cycles into its witness, where the mutant holds the pin at 1
and the RTL at 0 because no append is held. It is a difference at a macro
pin and reaches no port in that run.

No cut at the macro boundary can give a proof here. With the chip enable
at 1 and no append held, the drain reads the log, and the mutant then
also writes the held append word into the entry at ``rd_ptr``, so the
array's contents differ from the RTL's. Equality at the ports holds only
because the ring reads each entry once before an append refills it, which
is a property of ``rd_ptr``, ``wr_ptr`` and the full log, not of the macro.
A full model of the 256 x 32 array in both designs would let the checker
see this, but it would need a relation between pointer values and array
words, of the kind that it did not find for mutants 13 and 101. It was
not tried. The argument of run R10, section 4.2, stays.

3.3 media_up in the media response valid (100)
----------------------------------------------

The check gave no answer in 592 s. The 18 points that it could not close
were pins of the fill buffer macro, which the fill engine drives from
``mrsp_valid``, and it found no run in which the designs part.

The argument of run R10, section 4.3, rests on three rules that the job
cannot state: the media sends no response while ``rst_media_n`` is
asserted (Pumice-PCC slice interface, section 4), each reset lasts at
least 100 ns (the same document, section 6), and clk_media is clk_core
divided by two. In the check every input is free after the first reset,
so a short core reset or a response during a media reset is also tried.
By reading, such inputs let the mutant offer a response while
``media_up`` is 0 and the core is out of reset. A proof without those rules may therefore
not exist, and with them it needs constraints on the inputs that the
check does not take. The argument of run R10 stays, with its reliance on
these rules.

3.4 Slot 1 of the line register (101)
-------------------------------------

The check gave no answer at the top in 594 s. The only point that
differed was the data input of ``lf_evict[1]``. The same mutant checked in
``wb_buffer`` alone, with ``WB_ENTRIES`` at 32, a single clock and its own
reset, gave no answer in 449 s: runs made the register differ, but no port
showed it.

The two designs agree on ``lf_evict[1]`` whenever slot 1 holds a line, and
the value is never read while it does not. That is an equality under a
condition, and the checker looks only for plain equalities between
registers. The argument of run R10, section 4.4, stays.

3.5 Setup of the check
----------------------

The first runs of mutants 100 and 101 named no reset, and both gave no
answer, with the advice to name one. A run in which the reference also
had to start from the reset, instead of from any state that serves,
failed even on the unpatched netlist, at the write data pins of the log
macro. The upper bits of the held append word are constant in the netlist
but unset in the reference until the first append. With the reset named
and the reference free to power up as it likes, the control case passes,
and that setup was kept. Letting registers without a reset take any value
after the reset did not help mutants 100 and 101 (no answer in 592 s and
596 s).

The case pslverr holds ``apb_pslverr`` at 0 where an access is refused.
The check must find that difference at a port, and it found it in 99 s,
36 cycles into its witness. Run with an expected exit of 0, the target
failed:

::

    make -f Makefile -f tools/mutant_equiv.mk mutant-equiv-pslverr BUILD=build/h_mut THREADS=1 mutant_expect_pslverr=0
    mutant-equiv: case pslverr gave exit 1, expected 0

4. Not done
===========

The points below failed or were not checked by the equivalence checker.

* None of the four survivors is proved by the equivalence checker. The
  open model checker proved 13 and 101 (section 5); 14 and 100 remain
  survivors of the sign-off, answered by the reading arguments of run
  R10, section 4.
* The target ``mutant-equiv`` fails on cases control_cut, 13_cut, 100 and
  101, which get no answer within 600 s. A larger budget was not tried.
* Mutant 14 was not checked with a full array model, and mutant 100 was
  not checked under the interface's rules on resets and media responses,
  which the check cannot take.
* The cut model of section 3.1 follows the macro's behaviour as the
  bench's model and the kit's model give it, for inputs without unknown
  values. The kit's model also clears the whole array when the chip enable
  is 1 and an address or write enable is unknown, which has no two-state
  counterpart and is not part of the cut.
* After these runs the library lists of ``tools/mutant_equiv.mk`` were
  moved into one function, and a case with a cut log macro, which had
  not been run, was dropped. The new text was checked with ``make -n``
  only.
* The target is not part of CI. A run of all eight cases takes about 30
  minutes with two jobs, and was made in three parts.

5. Proofs with the open model checker
=====================================

Mutants 13 and 101 were proved equal to the unmutated RTL with Yosys and
the PDR engine of ABC, at the scope of the module that holds each
mutation. The equivalence checker gave no answer on these cases
(section 2), so the open tools take this step for them only. Mutants 14
and 100 were not tried with them.

5.1 Method
----------

Each case reads release 1.3's copy twice, once as it is and once with the
patch, and joins the two sides in one miter. The sides share every input,
and every output is compared in every cycle. ``tests/proofs.mk`` runs each
case with a time limit of 900 s and passes it only when PDR ends as
expected: a mutant case must be proved, and a control case must give a
difference. A time-out or an undecided run fails.

The macros are cut at their arrays in both sides
(``tests/mutants/proofs/macro_cut.sv``). The array's write, write address
and write data leave each side as outputs and are compared. For the
64x256 and 256x32 macros the read and its address are compared as well,
and for the 2048x39 macro the address is compared in every cycle. The
word read from the array is a free input shared by both sides, so both
sides write the same words and read the same addresses, and the word that
each side reads is the one that the macro holds. After a cycle without
chip enable, each side reads a free word of its own, which covers any
value that the macro may give.

Each module has one clock (clk_core) and the synchronous reset that its
reset synchronizer gives it. The reset is asserted in the first two
cycles, and the state after them is found by three-valued simulation.
The reset input is free after that. Registers that the reset leaves
unknown are assumed to power up equal in both sides. The registers that
the mutation may make differ keep their own free initial value in each
side, and a bound view compares them only while they hold a value in use.
All inputs of the module are free. Each module is instantiated once in
``pcc_slice``, and the rest of the slice sees only the module's outputs,
so equal outputs in every cycle give equal top-level ports.

5.2 Results
-----------

The cases of ``make mutant-proofs`` are listed below, run with two jobs
on one thread each. The time is that of PDR alone; building each miter
took about 10 s more, and the whole target 4 min 53 s.

=========== ============= ========================================= ======== ============== =======
Case        Scope         Patch                                     Expected Result         PDR
=========== ============= ========================================= ======== ============== =======
13          ``tag_pipe``  ``13_tag_way3_enable.patch``              proved   proved         13.8 s
13_control  ``tag_pipe``  way 3 write data, bit 0 inverted          differs  frame 0        0.2 s
101         ``wb_buffer`` ``101_line_evict_slot1.patch``            proved   proved         269.7 s
101_control ``wb_buffer`` ``ev_evict_line`` without ``lf_evict[0]`` differs  frame 8        88.2 s
=========== ============= ========================================= ======== ============== =======

For mutant 101, ``lf_evict`` is compared only in a slot whose
``lf_valid`` bit is set. The proof also covers ``ev_drain_line``,
``ev_evict_line`` and ``sent``.

For mutant 13, the enable and the read word of way 3 may differ, and so
may the way 3 results in T2, which are compared only while ``t2_valid``
is 1. Some outputs of ``tag_pipe`` depend on T2 even when no slot is
valid, so each of them is compared only while its valid is 1. The table
below gives each such output group, its valid, and where its consumer
reads it.

=============================================== =============== =========================================
Outputs                                         Compared with   Consumer
=============================================== =============== =========================================
``lookup_match``, ``lookup_done_tag``,          ``lookup_done`` ``wb_buffer`` (``tbl_alloc``)
``lookup_done_dirty``
``lookup_poison``                               ``lookup_done`` ``epoch_drain``
``log_way``                                     ``log_append``  ``epoch_drain`` (append register)
``fill_start_way``, ``fill_start_victim_*``     ``fill_start``  ``fill_engine``, ``epoch_drain``
``out_wait``, ``out_ready``, ``out_reason``     ``out_valid``   ``req_ingress``
``hq_addr``                                     ``hq_push``     ``dram_port`` (see below)
=============================================== =============== =========================================

Every consumer except ``dram_port`` reads these outputs only in a cycle
with the valid, which was checked by reading. ``dram_port`` writes
``hq_addr`` into the queue slot at ``hq_tail`` in every cycle in which the
queue is not full. That slot is free, and it is read (a hit is selected
only with ``hq_count`` above 0) only after a push has written it again.
This step rests on reading and was not proved, so the proof of mutant 13
holds up to that step.

5.3 Not done
------------

* Mutants 14 and 100 were not run. For 14, a proof in ``epoch_drain``
  needs the whole 256 x 32 array in both sides, because the mutant changes
  entries that have already been read, and assumptions on the tag
  pipeline's lookup and append patterns, each proved in ``tag_pipe``.
  For 100, ``mrsp_valid`` differs at the port of ``media_port`` while the
  core is in reset, so a proof needs the consumers in scope, the
  interface's rules on resets and media responses, and two clocks.
* The ``hq_addr`` step of mutant 13 in ``dram_port`` rests on reading.
* The first attempts at mutant 101, with separate power-up values in the
  two sides or with the registers without a reset left in place (7,458
  latches), gave no answer in 4 to 7 minutes and were stopped. A first
  control for mutant 13 (way 3 enabled only for writes) gave no answer in
  600 s, because its difference needs the 2,048-cycle invalidation walk
  to end, and was replaced by the control in the table.
* Neither module was run without a patch.
