.. ===========================================================================
.. design_review.rst : faults found in the slice plan and their fixes
.. ===========================================================================

==============================
Pumice-PCC slice design review
==============================

1. Findings
===========

The plan of the slice was checked against its requirements before design
work by working concrete cases through it: the ordering rules, resets and
clock crossings, and the timing, area and rate budgets. Each fault below
was shown with a failing case. DR-14 to DR-19 are the failing cases of a
second review of the amended plan, and DR-20 was found by the pipeline
model on the rules as first written. The fixes are part of the
Pumice-PCC slice specification, and each finding is covered by a
testbench run, a protocol model or a measurement on the layout.

Testbench runs are named by their plusarg (``test=...``), and the cases
of test=directed by their group and number. The message model and the
pipeline model, and their mutants (M1 to M8 and P1 to P10), are described
in the Pumice-PCC slice: model check. The last column names the run on
which each cover last passed. Every testbench run and project script
named there passed in run R19, the release run. Both models passed in
run R14 (``make model``). The model mutants were run once each when the
models were written, and each failed as it should. They have not been run
again.

The findings are listed below. Severity is serious where the case loses
data, breaks ordering, deadlocks or misses a target, and minor otherwise.

===== ========================================== ======= ======================================== ========================================
Id    Failing case                               Sev.    Fix, or reason for none                  Covered by, and last passed
===== ========================================== ======= ======================================== ========================================
DR-1  A drain line held its writeback entry      serious A drain line frees its data slot once    test=drain at 300 and 600 ns;
      until the media acknowledgement. At 300 ns         media accepts its second beat, since the test=fill_evict, eviction burst at 296
      write latency an entry lives at least              line is still in DRAM. The page is       ns. Last passed in R19.
      304.7 ns, against 301.2 ns for 64 entries          tracked in an 8-entry draining-page
      at one line every four core cycles, so the         table until its last acknowledgement.
      drain ran at 4.05 to 4.2 cycles per line.          Eviction lines keep their data until the
                                                         acknowledgement.

DR-2  The hazard decision used page matches made serious Cycle 4 compares against the live        test=hazard, spacings 0 to 4 cycles;
      two cycles earlier. A read to page P in            evicting, fill and drain page registers  test=directed, model case 5.2 (R19);
      cycle 2 did not see P chosen as victim by          of the engines, in-flight tag writes are pipeline model (R14), mutant P1.
      the read ahead in cycle 4, and hit lines           seen through a bypass, and such a
      that the fill overwrote, or fetched P              request waits and replays from the tag
      while its dirty lines were pending.                read.

DR-3  A miss evicted page V from the frame that  serious Victim choice skips the frame under      test=hazard, miss to the set under
      the drain was walking. The drain then              drain, the page under drain is matched   drain; test=directed, model case 5.11
      wrote the new page's data to V's media             like an evicting page, and the clean is  (R19); message model (R14), mutants M7
      address, and its clean could mark the new          a compare-and-write on tag and epoch.    and M8.
      page's entry as V.

DR-4  With every writeback entry waiting for an  serious Fill reads are issued only against free  test=fill_evict, fill data ahead of
      acknowledgement, a full fill buffer                fill-buffer beats, so every media        acknowledgements; test=directed, model
      dropped media_rsp_ready, and the                   response is taken in the cycle it is     case 5.8 (R19); message model (R14),
      acknowledgements queued behind fill data           presented.                               mutant M3.
      never arrived.

DR-5  Read hits at one every two cycles take the serious Drain, eviction and fill traffic gets at test=fence, fence under a hit stream
      whole DRAM response channel. With hits             least one DRAM request in every four     with the hit rate printed. Last passed
      first, a fence was never acknowledged              cycles. The specification gives the hit  in R19.
      under a steady hit stream.                         rate with and without a drain.

DR-6  Requests that had to wait stalled the in-  serious A wait queue of 4 entries beside the     test=workload; test=fence, fence behind
      order pipeline. At 1% misses a second miss         pipeline, with replay from the tag read. a queued write; test=directed, model
      behind a running fill blocked every hit            Same-page order is kept by a page match  case 5.4 (R19); mutants M5 and P4.
      (2.6 to 3.6 cycles per hit), and a write           against the queue, and a fence never
      held for a closed epoch blocked a whole            passes a queued write.
      drain.

DR-7  The epoch barrier idles the media port for serious None. The partition hand-off sheet gives test=drain over several epochs, gap
      one write latency at each epoch boundary,          no order between media writes to         printed (R19); message model (R14),
      so four small epochs drain at about half           different lines, so the barrier is what  mutant M4.
      rate.                                              makes a fence safe. The drain target is
                                                         defined within one epoch, and the
                                                         specification states the gap.

DR-8  rst_link_n alone reset the request FIFO's  serious Each reset is synchronized into the      test=reset_alone; test=reset_min. Last
      write pointer while its read pointer kept          other domains of its FIFOs and ports.    passed in R19.
      its value. The core replayed finished              Both sides and the pairing are held in
      entries, and a held write beat 0 paired            reset while either reset is asserted,
      with the first request after the reset.            and ready rises only after both sides
                                                         have left it.

DR-9  With the phase of clk_media unknown, a     serious A clk_media toggle flop sampled in       test=hazard and test=random, each at
      media register was captured at both core           clk_core gives the phase. Core-to-media  both alignments of clk_media. Last
      edges of one media cycle, so every                 data changes only in the core cycle that passed in R19.
      acknowledgement counted twice and a fence          ends on a media edge, and media data is
      completed early.                                   taken once in each media cycle.

DR-10 A double error in the tag entry of a page  serious The frame is poisoned and logged over    test=ecc, single and double errors on
      dirty in a closed epoch lost its tag. The          APB, and kept out of hit and victim      clean and dirty entries, with and
      drain could not finish the epoch, so its           choice until cleared. Misses in the set  without a fence pending. Last passed in
      fence and every later fence never                  complete with DATA_ERR, the drain skips  R19.
      completed.                                         the frame, and the epoch's fence
                                                         completes with MEDIA_ERR.

DR-11 A core reset after beat 0 of a media write serious Media line framing and the outstanding   test=reset_alone, core reset in each
      let media take the next fill read as beat          count live in the media domain, and a    cycle of a media line; test=reset_min.
      1, and a late acknowledgement of an old            line is presented only with both beats   Last passed in R19.
      tag was credited to a new request.                 held there. After a core reset, new
                                                         media requests wait until every old
                                                         response has returned and been dropped.

DR-12 An SRAM clock 50 ps early plus tree        serious SRAM clock pins are balanced with the    clock_tree, hold_share and hold_classes
      mismatch exceeded the 80 ps core-to-media          flops. SRAM input hold is fixed with     scripts on the routed layout. Last
      arrival difference at the fill and                 delay cells next to the pins, about 2%   passed in R19.
      writeback SRAMs, and left 30 ps of skew            of the cell area.
      for the rest of the core tree.

DR-13 Pairing both write beats before I1 brought minor   The header goes down the pipeline with   fifo_latency script, reads and writes.
      a write to the DRAM request register in            beat 0, and beat 1 joins it at the DRAM  Last passed in R19.
      cycle 6, and in cycle 7 with the reserved          request build.
      transport register.

DR-14 Write W1 to a page dirty in a closed epoch serious While a fence waits, no younger write    test=fence; test=directed, review case
      waits in the queue, and fence F waits              enters the tag pipeline. Older queued    and model case 5.3 (R19); mutants M6 and
      behind it. A younger write W2 that hits            requests still replay, and drain and     P3.
      went ahead and marked its page dirty in            fill accesses go on.
      the epoch that F had not yet closed, so W2
      could reach media before W1. A fence
      waiting for one of four closed epochs did
      the same.

DR-15 Reserving writeback entries for all of a   serious Entries are reserved line by line. A     test=fill_evict at WB_ENTRIES = 32 with
      victim's dirty lines before the fill's             fill line is written to DRAM once the    a fully dirty victim; test=directed,
      first DRAM write can never complete when           victim's line at that position is clean  model case 5.7 (R19); message model
      WB_ENTRIES is below the victim's dirty             or held in the writeback buffer.         (R14), mutant M2.
      line count (48 entries and 64 dirty
      lines), and the slice hangs.

DR-16 The drain cleared a page's dirty bits      serious Dirty bits are cleared only at the       test=reset_alone, media reset during a
      before its acknowledgements. A media reset         page's last acknowledgement, and writes  drain; test=directed, model case 5.6
      then lost the writes, the repeated fence           to the page and its eviction wait until  (R19); mutants M1 and P8.
      passed, and the page was later dropped as          then. After a media reset every page in
      clean with old data on media.                      the draining-page table is drained
                                                         again.

DR-17 A read with tag 5 stayed in the core       serious After a link reset, host_req_ready stays test=reset_alone; test=directed, review
      through a link reset. Its data later               0 until every request accepted before it case. Last passed in R19.
      answered a new read with the same tag, and         has finished in the core, and their
      a second response followed.                        responses are dropped.

DR-18 Across a core reset the link layer held    serious Host request and response framing is     test=reset_alone; test=reset_min, core
      beat 1 of a write, and the cleared pairing         kept in the link domain. The rest of a   reset in each cycle of a host transfer;
      took it as the first beat of a new                 split request is dropped. A response     test=directed, review case. Last passed
      request. A response cut after beat 0 was           starts only when both its beats are held in R19.
      completed by the next response's first             in the link domain, so a core reset
      beat.                                              cannot cut it.

DR-19 Counted from the clock pin, port delays    serious Port delays count from the mean clock    sign-off port budgets and port-register
      ignored the 280 ps insertion delay. The            arrival at the port registers. The       skew (clocks check); hold_classes
      847 wide inputs would each need about 250          constraints and the integration notes    script, wide inputs. Last passed in R19.
      ps of hold delay (about 8.5% of cell area,         state this, and the top level launches
      10.5% with the SRAM inputs), and host              and captures port signals relative to
      outputs would keep about 240 ps.                   it.

DR-20 A read of the victim page that was at the  serious The fill writes its last line into DRAM  test=hazard, read of the victim stepped
      tag read when the victim's last line               only after the DRAM read of every dirty  over 0 to 6 cycles; test=directed, model
      entered the writeback buffer missed that           victim line is issued, and its tag write case 5.1 (R19); pipeline model, first
      line in its cycle 2 match. With the victim         follows, so a request that reaches T3    run and mutant P7.
      register cleared at the fill's tag write,          after the victim register clears has
      it missed in T3 and fetched the page again         seen the held lines in its page match.
      while its dirty line was still held.               The pipeline model lacks that order and
                                                         needs the register held for three cycles
                                                         (specification, section 4.3).
===== ========================================== ======= ======================================== ========================================

2. Findings that amend earlier fixes
====================================

Findings DR-14 to DR-20 change rules that earlier fixes had set. The
changes are listed below.

====== ===================================================================
Id     Change
====== ===================================================================
DR-14  Ordering rule 2 (fence hold) added to the wait queue of DR-6.
DR-15  The reservation of writeback entries for a fill made line by line.
DR-16  The media reset of DR-11 now drains the draining pages again, and
       fences complete normally instead of with an error status.
DR-17  The FIFO reset of DR-8 extended to requests already in the core.
DR-18  The framing of DR-11 kept at the host port too.
DR-19  The port budgets given their reference edge.
DR-20  The live victim compare of DR-2 kept until the fill's tag write,
       which the order of the fill's last line makes safe.
====== ===================================================================

3. Review of the 1 GHz grade
============================

The plan's section on the 1 GHz grade and the grade's limits were checked
the same way, for failures against the budgets and limits and at mode
changes. The findings are listed below with the test or run that covers
each. Every cover named passed in run R26, the release run of the grade.

===== ========================================== ======== ======================================== ========================================
Id    Failing case                               Sev.     Fix, or reason for none                  Covered by, and last passed
===== ========================================== ======== ======================================== ========================================
DR-21 Port budgets scaled with the period (DRAM  serious  The grade keeps the hand-off sheet's     sign-off port budgets of the grade
      400/450 ps, media 900/800 ps) took 70 to            budgets: 470/530 ps at the DRAM ports    (timing in func at SS, TT and FF); the
      160 ps from top-level paths, whose outside          and 1,060/940 ps at the media ports,     integration notes' port table of the
      delays are the top level's own and do not           leaving the block 500, 440, 880 and      grade (section 10). Last passed in R26.
      shrink with the slice's clock.                      1,000 ps.
DR-22 At 1 GHz two core cycles a line equal the  serious  The grade adds no stage to the host      test=workload, figure
      host link's line rate, so one lost link             response path (its one RTL patch is a    hit_cycles_per_line against the goal of
      cycle in 64 lines gives 2.016 and misses            pure restructure, run R23). A real link  2.0 in the grade's sign-off: 2.000.
      the hit goal.                                       slower than the core bounds hits         Last passed in R26.
                                                          (integration notes, section 10).
DR-23 The worst-path fix was read as a search    rejected None: the search is over the 128 drain   run R22, path classes at SS, and run
      over the 32 writeback entries.                      tags (u_wb.dtag_busy). R22 found it at   R23, the search as a tree, proved
                                                          27 stages and +132 ps at placement, not  equal to release 1.1's RTL.
                                                          the expected miss.
DR-24 The rate derivations were for 64 entries   minor    The specification's rate section gives   test=drain, figure drain_cycles_per_line
      and 850 MHz; at 1 GHz 300 ns of media               the grade's bounds in core cycles at 32  against the goal of 4.0 in the grade's
      write latency is 300 core cycles.                   entries (section 8.5).                   sign-off: 4.000. Last passed in R26.
DR-25 A mutant that survives in the grade's      minor    None while the bench is locked for the   the grade's mutants check; a survivor
      changed logic cannot get a test, since the          grade: a survivor is listed with its     is listed in the release note,
      bench is locked.                                    number and reason, and its test waits    section 3.4.
                                                          until the lock lifts.
===== ========================================== ======== ======================================== ========================================

4. Review of release 1.3
========================

The plan's section on release 1.3 was checked against the interface, the
specification, the RTL, the ECO stage and the testbench that it changes,
with cases at a reset of one domain, at the moment the rule closes and
against the ECO's frozen layout. The findings are listed below with the
test or run that covers each.

===== ========================================== ======== ======================================== ========================================
Id    Failing case                               Sev.     Fix, or reason for none                  Covered by, and last passed
===== ========================================== ======== ======================================== ========================================
DR-26 On slice 2 a read of slice 2 taken from    serious  The rule closes only on a request that   test=apb: sweeps of the CONTROL write
      the FIFO in the cycle of the write                  passes the slice check; a DECODE_ERR     against a passing and a DECODE_ERR
      CONTROL=2 is checked against 0; as "the             request leaves it open (interface 5.1,   request, and a core reset alone under
      first accepted request" it closed the               specification 4.13).                     slice-2 traffic followed by the
      rule at 0, and every later request got                                                       rewrite. Passed in R31 and R33; the same
      DECODE_ERR. After a core reset alone the                                                     run fails on release 1.2's RTL (R29).
      same race is lost whenever the host's
      first request beats the rewrite.
DR-27 No register of release 1.2 records that a  serious  One scan flop on clk_core in apb_regs,   the ECO configurations' frozen check
      request has passed since the core reset,            cleared by the core reset synchronizer;  with the one leaf net as exception,
      and release 1.1's ECO stage stops on any            the ECO stage adds registers, hangs the  the own clock-tree, crossing and scan
      register that the routed database lacks.            flop on the nearest clk_core leaf net    shift checks at both grades, and the
                                                          and stitches it at the tail of a chain   equivalence proof of the routed
                                                          that ends in clk_core (run R30).         netlist (runs R30, R31, R33).
DR-28 test=apb wrote CONTROL=2 after dozens of   minor    Release 1.3's testbench and model        test=apb on release 1.3's RTL (R33),
      host requests and later 0 and 1; under the          patches rewrite those steps to the rule  and on release 1.2's RTL, where the
      rule these writes complete with                     and apply the rule, the same-cycle case  new checks fail (R29).
      apb_pslverr, and the model accepted any             included.
      change with nothing outstanding.
===== ========================================== ======== ======================================== ========================================

5. Review of release 1.4
========================

The plan's section on release 1.4 was checked against the floorplan's
regions, the order of the flow's stages and the own checks of every
target, in release 1.4 and in a later change that uses the spares in metal
only. The findings are listed below with the test or run that covers
each.

===== ========================================== ======== ======================================== ========================================
Id    Failing case                               Sev.     Fix, or reason for none                  Covered by, and last passed
===== ========================================== ======== ======================================== ========================================
DR-29 A tag pair with its channel is 56.6 um     serious  A column of islands down each channel    the spare check on the routed layout:
      wide and 166.6 um tall, so with islands             and down the gap between the tag pairs,  reach over every standard cell to each
      only on a grid beside the strips a                  28 um apart, and a grid row on the       kind, with the farthest cell in each
      compare or T2 cell on a channel's centre            north band's centre line (specification  channel named, and the island count and
      line is about 50 um from the nearest                section 6.4).                            mix against the specification (R35,
      island, out of the 30 um reach.                                                              R37).
DR-30 Spare flops made before the chains are     serious  Spares are made after stitching and      the scan shift simulation of the routed
      stitched join them: a stitcher that                 before timing-driven placement, and the  netlist (8 of 8 chains), the chain
      takes SDFHx1 flops by location strings              stitcher skips every ``spare_`` cell.    trace's rule against a spare flop, which
      about five into each chain, and their                                                        fails on a netlist that strings one in,
      tied clocks stop every chain.                                                                and the floorplan check (R35, R37).
DR-31 In a later metal-only change a spare       minor    The hold-buffer and SLVT shares leave    the shares' cases with unused and used
      buffer that fixes hold keeps its                    out only unused spares (every input on   spares, and the shares on release 1.4's
      ``spare_`` name, so a share that leaves             its island's tie cells) and count a      layout at both grades (R36, R37).
      out every spare would miss it.                      used one by its role.
===== ========================================== ======== ======================================== ========================================

6. Review of release 1.4's function and of release 1.5
======================================================

Release 1.4's function was read against the interface and the
specification in the units that host the counters, the poison log and the
host framing, and the plan's section on release 1.5 was then checked
against the spare cells, the ECO stage, the frozen check and the
testbench at full poison registers, same-cycle POISONn writes, one
domain's reset and both grades' clock ratios. The findings are listed
below with the test or run that covers each. The bench cases and checks
named last passed in run R39, the release run of release 1.5, and the
runs on release 1.4's RTL and the two known-miss runs failed as listed
in that run's record.

===== ========================================== ======== ======================================== ========================================
Id    Failing case                               Sev.     Fix, or reason for none                  Covered by, and last passed
===== ========================================== ======== ======================================== ========================================
DR-32 Frames A and B hold uncorrectable entries  minor    ECC_UNCORRECTED counts an event only     test=ecc, lookups A, B, A with free
      and are looked up A, B, A in consecutive            when no poison register holds its set    poison registers (count 2) and with all
      slots: the one-deep filter of the tag               and way, by the compare that keeps the   four taken (count 3); it fails on
      pipeline holds only B, so A is reported             repeat out of POISONn (specification     release 1.4's RTL
      twice and ECC_UNCORRECTED reads 3.                  4.5). Mapped onto spares in island       (``make eco3-bench-on-1.4``), and the
                                                          ``apb``.                                 equivalence proof of the routed netlist
DR-33 At 850 MHz the link drops a transfer       minor    host_req_ready is 0 in the link cycle    test=apb, 1,000 back-to-back drops read
      every link cycle and the core reports one           after a transfer that causes a framing   exactly at the 850 MHz periods; it
      a core cycle from a 6-bit Gray count;               drop (interface 2.1). Mapped onto        fails on release 1.4's RTL there
      after about 400 drops the count is 64               spares in island ``g00_01``.             (``make eco3-bench-on-1.4-850``)
      ahead and 64 counts are lost.
DR-34 A corrected single-bit entry is not        minor    None in metal: a second tag write        test=r27_writeback, in the repair_tag
      written back when the same slot writes              register and check encoder exceed the    group of test=directed since release
      another way of the set, and                         spares. Release 1.6 adds a rescan slot   1.6; it fails on release 1.5
      ECC_CORRECTED misses it.                            (specification 4.5).                     (``make repair-cases-on-1.5``, R40)
DR-35 The router's incremental mode moves        serious  Every untouched net is held as special   the frozen check's layers M1 to M9 and
      neighbouring nets and clock trunks, so              wiring in a routing session of its own   V1 to V8 with the 27 touched nets as
      nothing held the untouched wires and the            from the edited DEF, and the touched     exceptions, and the goal of at most 27
      rerouted-net goal could not pass.                   nets' wiring is spliced into that DEF.   rerouted nets, at both grades (R38)
DR-36 The spares, tie cells and tie nets carry   serious  The stage clears dont_touch on the used  the stage's log (10 spares and 4 tie
      dont_touch, so the stage's first pin move           spares and their islands' tie nets,      nets set again), and the spare check
      is refused.                                         moves the pins and sets it again; the    with the used spares by name, which
                                                          final step sets it on every spare gate,  fails on a used spare that is not
                                                          tie cell and tie net.                    listed (unit case) (R38)
DR-37 "Ready falls after a dropped transfer"     serious  The rule names the transfer that causes  test=apb: ready at the edge after a
      needs ready low after a write's beat 0              the drop, a lone beat 1 or a request     lone beat 1, after a request after an
      that is dropped only when a later request           after an unfinished beat 0, and no test  unfinished beat 0 (a read after six
      arrives; no test held ready, so a mutant            at either grade misses it.               idle cycles among them) and at the
      removing the gate survived every 1 GHz                                                       edge after, at both grades; it fails
      run.                                                                                         on release 1.4's RTL at both
DR-38 With the four poison registers taken by    minor    The specification and the interface      test=ecc with all four registers taken
      other frames, A, B, A counts A twice                state the rule as built: each detection  (count 3, registers unchanged)
      against "logged once".                              whose set and way no register holds is
                                                          counted.
DR-39 Software clears the poison register of     minor    None in release 1.5, which was closed    test=clear_relog, in the repair_tag
      a frame whose tag entry is still                    before the case was found. Release 1.6   group of test=directed since release
      uncorrectable: the slot that rewrites the           masks the detection of a cleared frame   1.6; it fails on release 1.5
      entry detects it, logs it again into a              until its rewrite (specification 4.5).   (``make repair-cases-on-1.5``, R40)
      free register and counts it, unless the
      tag pipeline's filter holds the frame.
===== ========================================== ======== ======================================== ========================================

7. Review of release 1.5's function and of release 1.6
======================================================

Release 1.5's RTL was run at the slice's ports against the interface's
reset, valid/ready and poison rules and the specification's rates, at
WB_ENTRIES 32 and 64 and at both grades, and its shift-mode constraints
were read against the requirement of setup and hold in both modes. The
findings are listed below with the test or run that covers each. The
cases of DR-40 to DR-45 passed in run R40 and fail on release 1.5's RTL
(``make repair-cases-on-1.5``), and the checks of DR-46 and DR-47 passed
in R40.

===== ========================================== ======== ======================================== ========================================
Id    Failing case                               Sev.     Fix                                      Covered by, and last passed
===== ========================================== ======== ======================================== ========================================
DR-40 A fill is cut by rst_media_n while DRAM    serious  The read position takes the registered   test=directed, repair_media group: a
      takes its lines one cycle in five; a take           step of a take in the last down cycle    DRAM take placed at each of ten core
      in the last core cycle before the media             (``fill_engine``).                       cycles after the release; the read
      comes up leaves the read position one                                                        answered, the fill and the fence done
      below the write position, and the fill
      hangs with every later miss behind it.
DR-41 A read of an eviction line held during     serious  A forward launched while the media is    repair_media group: the read 300 ns
      rst_media_n launches a forward in the               down keeps its reads (``wb_buffer``).    into a 1 us reset and 2 and 6 ns before
      cycle in which the down branch clears                                                        it; answered from the buffer, the 16
      the SRAM reads; the read is never                                                            lines sent again, the epoch complete
      answered and no held line is sent again.
DR-42 A read held in I1 behind a full wait or    serious  Requests are counted as they leave the   repair_host group: a read in I1 behind a
      hit queue across rst_link_n is counted              request FIFO (``req_ingress``,           full wait queue and behind a full hit
      only when granted, so the drop ends early           ``rsp_merge``).                          queue; ready held and no stale tag
      and its response reaches the host with
      its old tag.
DR-43 A response presented while host_rsp_ready  serious  Both beats of a read are held in the     repair_host group: a write
      is 0 is withdrawn three link cycles after           link domain before beat 0 is presented,  acknowledgement, a fence
      rst_core_n falls.                                   and nothing presented is withdrawn       acknowledgement and a read held across
                                                          (``host_link_if``).                      a core reset; the scoreboard's rule in
                                                                                                   every run
DR-44 A good dirty page poisoned by software is  serious  The drain moves such a page into the     repair_tag group: poison, two fences
      skipped by the drain and left dirty in a            current epoch, and the clean skips only  (MEDIA_ERR, OK), clear, write, fence;
      completed epoch; a later write to it                an uncorrectable entry (``tag_pipe``;    and poison during the drain, clear,
      waits for a drain that never comes.                 interface 5.2).                          write, fence; media holds the data
DR-45 Under read hits the drain gets one DRAM    serious  The waiting traffic takes the request    repair_media group: figures
      request in eight cycles, against the                after each hit (``dram_port``).          drain_cycles_per_line_under_hits and
      specification's four.                                                                        hit_cycles_per_line_under_drain, 4.000
                                                                                                   and 4.000 at both grades
DR-46 With scan_en held at its port in shift,    serious  The shift mode holds scan_en at the      the sign-off's shift scenes with
      the clock gates pass no rising edge in the          scan flops and leaves the gates free     ``constraints/shift_gated.sdc``, and
      timer, and links into and out of the                (``constraints/shift_gated.sdc``); the   ``make check-shift-gated``, which fails
      registers behind them have no hold check            views are written from it.               a link without a hold check (its unit
      in an open timer.                                                                            case on the old shift file)
DR-47 With the gates free in shift, the setup    minor    The placement puts a buffer of its own   the sign-off's port_buffers item (R40)
      repair rebuffers the scan_en port net and           at the port and keeps the port net out
      leaves a flop on it, which the port                 of the repairs (``flow/place.tcl``).
      buffer rule fails.
DR-48 The scoreboard took a write acknowledged   minor    A request lost at a core reset keeps no  test=apb on release 1.6, which failed
      in the link cycles after rst_core_n fell            claim on media or later fences, and a    with the old rule once responses were
      as surviving the reset, which loses it.             presented response may be taken during   held
                                                          the reset.
===== ========================================== ======== ======================================== ========================================
