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
was shown with a failing case. DR-20 was found later, by the pipeline
model on the rules as first written. The fixes are part of the
Pumice-PCC slice specification, and each finding is covered by a
testbench run, a protocol model or a measurement on the layout.

Testbench runs are named by their plusarg (``test=...``). The message
model and the pipeline model, and their mutants (M1 to M8 and P1 to P10),
are described in the Pumice-PCC slice: model check. Both models have been
run and pass, and each mutant named in the table fails as it should.
Every testbench run named in the table passes on commit 07797a9 (the
sign-off command's bench check, twelve runs). The FIFO-to-DRAM-request
latency was measured by the project's own script (5 cycles for reads, 6
for a write's beat 1). The layout measurements of DR-12 come from the routed layout of run R6:
62.3 ps of skew at SS in clk_core, 6.04% hold buffers, and a core-to-media
arrival difference at crossing flops of 35.4 ps at SS and 22.4 ps at FF.

The findings are listed below. Severity is serious where the case loses
data, breaks ordering, deadlocks or misses a target, and minor otherwise.

===== ========================================== ======= ======================================== ==========================
Id    Failing case                               Sev.    Fix, or reason for none                  Covered by
===== ========================================== ======= ======================================== ==========================
DR-1  A drain line held its writeback entry      serious A drain line frees its data slot once    test=drain at 300 ns and
      until the media acknowledgement. At 300 ns         media accepts its second beat, since the 600 ns; test=fill_evict,
      write latency an entry lives at least              line is still in DRAM. The page is       eviction burst at 296 ns
      304.7 ns, against 301.2 ns for 64 entries          tracked in an 8-entry draining-page
      at one line every four core cycles, so the         table until its last acknowledgement.
      drain ran at 4.05 to 4.2 cycles per line.          Eviction lines keep their data until the
                                                         acknowledgement.

DR-2  The hazard decision used page matches made serious Cycle 4 compares against the live        test=hazard, spacings 0 to
      two cycles earlier. A read to page P in            evicting, fill and drain page registers  4 cycles;
      cycle 2 did not see P chosen as victim by          of the engines, in-flight tag writes are pipeline model, mutant P1
      the read ahead in cycle 4, and hit lines           seen through a bypass, and such a
      that the fill overwrote, or fetched P              request waits and replays from the tag
      while its dirty lines were pending.                read.

DR-3  A miss evicted page V from the frame that  serious Victim choice skips the frame under      test=review_cases, miss to
      the drain was walking. The drain then              drain, the page under drain is matched   the set of the page under
      wrote the new page's data to V's media             like an evicting page, and the clean is  drain; message
      address, and its clean could mark the new          a compare-and-write on tag and epoch.    model, mutants M7 and M8
      page's entry as V.

DR-4  With every writeback entry waiting for an  serious Fill reads are issued only against free  test=fill_evict, fill data
      acknowledgement, a full fill buffer                fill-buffer beats, so every media        ahead of acknowledgements
      dropped media_rsp_ready, and the                   response is taken in the cycle it is     message model,
      acknowledgements queued behind fill data           presented.                               mutant M3
      never arrived.

DR-5  Read hits at one every two cycles take the serious Drain, eviction and fill traffic gets at test=fence, fence under a
      whole DRAM response channel. With hits             least one DRAM request in every four     hit stream with the hit
      first, a fence was never acknowledged              cycles. The specification gives the hit  rate printed
      under a steady hit stream.                         rate with and without a drain.

DR-6  Requests that had to wait stalled the in-  serious A wait queue of 4 entries beside the     test=workload with a small
      order pipeline. At 1% misses a second miss         pipeline, with replay from the tag read. miss rate; test=fence,
      behind a running fill blocked every hit            Same-page order is kept by a page match  fence behind a queued
      (2.6 to 3.6 cycles per hit), and a write           against the queue, and a fence never     write; mutants
      held for a closed epoch blocked a whole            passes a queued write.                   M5 and P4
      drain.

DR-7  The epoch barrier idles the media port for serious None. The partition hand-off sheet gives test=drain over several
      one write latency at each epoch boundary,          no order between media writes to         epochs, gap printed
      so four small epochs drain at about half           different lines, so the barrier is what  message model,
      rate.                                              makes a fence safe. The drain target is  mutant M4
                                                         defined within one epoch, and the
                                                         specification states the gap.

DR-8  rst_link_n alone reset the request FIFO's  serious Each reset is synchronized into the      test=reset_alone;
      write pointer while its read pointer kept          other domains of its FIFOs and ports.    test=reset_min
      its value. The core replayed finished              Both sides and the pairing are held in
      entries, and a held write beat 0 paired            reset while either reset is asserted,
      with the first request after the reset.            and ready rises only after both sides
                                                         have left it.

DR-9  With the phase of clk_media unknown, a     serious A clk_media toggle flop sampled in       test=hazard and
      media register was captured at both core           clk_core gives the phase. Core-to-media  test=random, each at both
      edges of one media cycle, so every                 data changes only in the core cycle that alignments of clk_media
      acknowledgement counted twice and a fence          ends on a media edge, and media data is
      completed early.                                   taken once in each media cycle.

DR-10 A double error in the tag entry of a page  serious The frame is poisoned and logged over    test=ecc, single and
      dirty in a closed epoch lost its tag. The          APB, and kept out of hit and victim      double errors on clean and
      drain could not finish the epoch, so its           choice until cleared. Misses in the set  dirty entries, with and
      fence and every later fence never                  complete with DATA_ERR, the drain skips  without a fence pending
      completed.                                         the frame, and the epoch's fence
                                                         completes with MEDIA_ERR.

DR-11 A core reset after beat 0 of a media write serious Media line framing and the outstanding   test=reset_alone, core
      let media take the next fill read as beat          count live in the media domain, and a    reset in each cycle of a
      1, and a late acknowledgement of an old            line is presented only with both beats   media line; test=reset_min
      tag was credited to a new request.                 held there. After a core reset, new
                                                         media requests wait until every old
                                                         response has returned and been dropped.

DR-12 An SRAM clock 50 ps early plus tree        serious SRAM clock pins are balanced with the    skew, crossing-difference
      mismatch exceeded the 80 ps core-to-media          flops. SRAM input hold is fixed with     and hold-buffer-share
      arrival difference at the fill and                 delay cells next to the pins, about 2%   scripts on the routed
      writeback SRAMs, and left 30 ps of skew            of the cell area.                        database
      for the rest of the core tree.

DR-13 Pairing both write beats before I1 brought minor   The header goes down the pipeline with   FIFO-to-DRAM-request
      a write to the DRAM request register in            beat 0, and beat 1 joins it at the DRAM  latency measurement, reads
      cycle 6, and in cycle 7 with the reserved          request build.                           and writes
      transport register.

DR-14 Write W1 to a page dirty in a closed epoch serious While a fence waits, no younger write    test=fence;
      waits in the queue, and fence F waits              enters the tag pipeline. Older queued    test=review_cases
      behind it. A younger write W2 that hits            requests still replay, and drain and     mutants M6 and
      went ahead and marked its page dirty in            fill accesses go on.                     P3
      the epoch that F had not yet closed, so W2
      could reach media before W1. A fence
      waiting for one of four closed epochs did
      the same.

DR-15 Reserving writeback entries for all of a   serious Entries are reserved line by line. A     test=fill_evict at
      victim's dirty lines before the fill's             fill line is written to DRAM once the    WB_ENTRIES = 32 with a
      first DRAM write can never complete when           victim's line at that position is clean  fully dirty victim
      WB_ENTRIES is below the victim's dirty             or held in the writeback buffer.         message model,
      line count (48 entries and 64 dirty                                                         mutant M2
      lines), and the slice hangs.

DR-16 The drain cleared a page's dirty bits      serious Dirty bits are cleared only at the       test=reset_alone, media
      before its acknowledgements. A media reset         page's last acknowledgement, and writes  reset during a drain
      then lost the writes, the repeated fence           to the page and its eviction wait until  mutants M1 and
      passed, and the page was later dropped as          then. After a media reset every page in  P8
      clean with old data on media.                      the draining-page table is drained
                                                         again.

DR-17 A read with tag 5 stayed in the core       serious After a link reset, host_req_ready stays test=reset_alone;
      through a link reset. Its data later               0 until every request accepted before it test=review_cases
      answered a new read with the same tag, and         has finished in the core, and their
      a second response followed.                        responses are dropped.

DR-18 Across a core reset the link layer held    serious Host request and response framing is     test=reset_alone;
      beat 1 of a write, and the cleared pairing         kept in the link domain. The rest of a   test=reset_min, core reset
      took it as the first beat of a new                 split request is dropped. A response     in each cycle of a host
      request. A response cut after beat 0 was           starts only when both its beats are held transfer
      completed by the next response's first             in the link domain, so a core reset
      beat.                                              cannot cut it.

DR-19 Counted from the clock pin, port delays    serious Port delays count from the mean clock    port budgets and port-
      ignored the 280 ps insertion delay. The            arrival at the port registers. The       register skew in sign-off;
      847 wide inputs would each need about 250          constraints and the integration notes    hold-buffer-share script
      ps of hold delay (about 8.5% of cell area,         state this, and the top level launches
      10.5% with the SRAM inputs), and host              and captures port signals relative to
      outputs would keep about 240 ps.                   it.

DR-20 A read of the victim page that was at the  serious The victim register stays set for three  test=hazard, read of the
      tag read when the victim's last line               cycles after the fill's tag write, and   victim stepped over 0 to 6
      entered the writeback buffer missed that           requests to the victim page wait during  cycles; pipeline
      line in its cycle 2 match. With the victim         them. A hold of two cycles still fails.  model, first run and
      register cleared at the fill's tag write,                                                   mutant P7
      it missed in T3 and fetched the page again
      while its dirty line was still held.
===== ========================================== ======= ======================================== ==========================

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
DR-20  The live victim compare of DR-2 held for three cycles after the
       fill's tag write.
====== ===================================================================
