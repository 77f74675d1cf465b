.. ===========================================================================
.. spec.rst : specification of the Pumice-PCC slice
.. ===========================================================================

==============================
Pumice-PCC slice specification
==============================

1. Design
=========

``pcc_slice`` is one of the four slices of a persistent DRAM-cache
controller in a memory-expansion controller. The four slices are
interleaved by 4 KB page. Each slice caches 8,192 pages of media (32 MB)
in DRAM, keeps the dirty state of every page by epoch, and writes dirty
pages back to media in epoch order so that a host fence can be
acknowledged only once every write before it is persistent.

Host requests arrive from the link layer on ``clk_link`` and cross into
``clk_core`` through asynchronous FIFOs. A request looks up a 4-way tag
array and is served from the DRAM cache, from the writeback buffer, or on
a miss by a fill of its whole page from media, critical line first. A
64-byte line moves in two 32-byte beats on every port.

The slice is one flat level in ASAP7 with 8 SRAM macros. The plan's
estimate was about 50,000 placed cells, and the routed layout places
70,729 (section 8.7). It is signed off at 850 MHz at the slow corner
(SS, 0.63 V, 100 C), and has no hardened sub-blocks.

1.1 Throughput
--------------

The performance figures of the slice are listed below. The testbench
measures each of them, and section 8 derives them.

======================================== =====================================
Traffic                                  Rate
======================================== =====================================
Read hits, no miss, fill or drain        one line every 2 core cycles, for
                                         DRAM read latencies up to 61 core
                                         cycles
Read hits during a full-rate drain       one line every 4 core cycles
Drain of one epoch                       one line every 4 core cycles, for
                                         media write latencies up to 579 ns
                                         (about 477 ns for pages with one
                                         dirty chunk) and DRAM read
                                         latencies up to 116 core cycles
Evictions behind misses (WB_ENTRIES =    one line every 6 core cycles at
32)                                      best, since each fill's reads share
                                         the media port, for media write
                                         latencies up to about 160 ns; each
                                         miss adds about the media read
                                         latency plus 45 core cycles
Host FIFO output to DRAM request         5 core cycles for a read and 6 for a
                                         write's beat 1, without contention
                                         (limit 6)
======================================== =====================================

2. Clocks, modes and resets
===========================

2.1 Clocks
----------

The four clocks are listed below. Each enters on its own pin on the south
edge and drives its own tree.

========== ========== ============== ==========================================
Clock      Period     Relation       Logic
========== ========== ============== ==========================================
clk_core   1.176 ns   reference      tag pipeline, buffers, drain, DRAM port
clk_media  2.352 ns   clk_core / 2   media port registers and line framing
clk_link   1.000 ns   asynchronous   host port registers, FIFO link sides
pclk       10.0 ns    asynchronous   APB interface
========== ========== ============== ==========================================

``clk_media`` is divided by 2 at the top level from the PLL that gives
``clk_core``, so its rising edges fall on every second rising edge of
``clk_core``. Paths between the two are timed both ways. Which core edge
the media edge falls on is not known after power-up, so the core learns
the phase from a toggle flop on ``clk_media`` that it samples on a timed
synchronous path. Data from the core into the media domain changes only in
the core cycle that ends on a media edge, and data from the media domain
is taken once in each media cycle. The testbench runs both alignments.

``clk_link`` and ``pclk`` are asynchronous to the core. Their crossings go
through the asynchronous FIFOs of the host interface and the request and
acknowledge handshake of the APB interface (section 2.4).

2.2 Modes
---------

Two modes are constrained and signed off, each at SS, TT and FF with 5%
OCV on cells and nets and 10% on the SRAMs, which have a typical view only.

====== ======================================= ===============================
Mode   Clocks                                  Case analysis
====== ======================================= ===============================
func   periods of section 2.1                  scan_en = 0
shift  all four pins at 10 ns, in phase        scan_en = 1
====== ======================================= ===============================

Setup uncertainty is 3% of each period (35.3 ps on ``clk_core``, 70.6 ps
on ``clk_media``, 30 ps on ``clk_link``, 300 ps on ``pclk`` and in shift
mode), and hold uncertainty is 10 ps in both modes.

2.3 Resets
----------

Each domain has its own active-low reset pin (``rst_core_n``,
``rst_media_n``, ``rst_link_n``, ``rst_apb_n``), asserted asynchronously.
Every pin is sampled in each domain that uses it by a three-stage reset
synchronizer (``reset_sync``), and every other flop that has a reset takes
the synchronized reset synchronously, so every flop is a plain mux-D scan
flop. Assertion
and release both take effect three edges of the sampling clock after the
pin changes.

A reset of one domain alone is legal at any time. Three rules bound what
it can break.

1. Each reset is also synchronized into every domain that shares a FIFO
   or a port with it. Both sides of each asynchronous FIFO are held in
   reset while either reset is asserted, and a port's ready rises only
   after both sides have left reset. The APB handshake needs no reset
   from the APB side into the core, because it is four-phase and returns
   to idle by itself once the APB side drops its request.
2. Framing stays with the pins. Host request and response framing is kept
   in the link domain, and media line framing and the count of
   outstanding media requests in the media domain, so a reset of the core
   cannot split a line on either port.
3. The core keeps the state that lets it recover from a reset of a port
   domain. After a link reset it finishes every request accepted before
   it and drops their responses. After a media reset it sends again
   whatever media lost and drains again every page whose writes were not
   all acknowledged.

The table below gives, for each pin, the domains it reaches and its
minimum length. What each reset does at the ports is specified in the
Pumice-PCC slice interface, section 6.

=========== =========================== ============================ =========
Reset pin   Synchronized into           Held in reset with it        Minimum
=========== =========================== ============================ =========
rst_core_n  clk_core, clk_link,         core domain, both sides of   100 ns
            clk_media, pclk             the host FIFOs, media port
                                        core side; apb_pready held
                                        at 0
rst_link_n  clk_link, clk_core          link domain, both sides of   100 ns
                                        the host FIFOs
rst_media_n clk_media, clk_core         media domain, media port     100 ns
                                        core side
rst_apb_n   pclk                        APB interface                100 ns
=========== =========================== ============================ =========

The minimum length comes from the slowest chain that a reset must pass,
which is ``rst_core_n`` into ``pclk``. Its steps are listed below.

======= ====================================================================
Time    Step
======= ====================================================================
10 ns   pin falls just after a ``pclk`` edge
10 ns   first sample goes metastable and resolves to 1
30 ns   three stages of ``reset_sync`` in ``pclk``
20 ns   reset seen on the APB side for two ``pclk`` cycles, so that its
        two-stage acknowledge synchronizer settles to the core's reset
        value before the core leaves reset
70 ns   **total**
======= ====================================================================

Every pin is therefore held low for at least 100 ns, which leaves three
``pclk`` cycles of margin. The host FIFOs clear their pointers by a
handshake of stop levels, each side clearing only after it has seen its
peer stopped. For ``rst_link_n`` and ``rst_media_n`` that chain and the
reset synchronizers take less than 15 ns by the same count, and
``rst_apb_n`` alone needs four ``pclk`` cycles (40 ns). The same 100 ns
is used for all four pins.

Note that a port can accept a transfer in the two or three cycles between
the pin falling and its own domain seeing the reset. Such a transfer is
treated like any other request in flight at the reset.

After ``rst_core_n`` is released, the tag array is invalidated by a walk
over the 2,048 sets, one set per core cycle, and ``host_req_ready`` stays
0 until the walk ends.

2.4 Crossings
-------------

Every crossing between asynchronous clocks uses one of the schemes
below. Each is bounded in the constraints by a maximum delay with the
clock latency ignored, and carries a written reason there.

=============================== =============== ==========================================
Crossing                        Clocks          Scheme
=============================== =============== ==========================================
Host FIFO pointers              link, core      4-bit Gray pointers of the two 8-entry
                                                FIFOs, each through a two-flop
                                                synchronizer
Host FIFO entries               link, core      storage flops read only after the
                                                synchronized pointer that publishes them
Host FIFO reset                 link, core      stop level of each side, synchronized to
                                                the other, so that neither side clears
                                                its pointers before its peer has stopped
Framing errors                  link, core      6-bit Gray count of dropped transfers
Request accept                  core, link      one level from a core flop, which gates
                                                ``host_req_ready``
APB access                      pclk, core      four-phase request and acknowledge levels,
                                                with the address, write data and read data
                                                held while the handshake is open
Reset pins                      each            three-stage ``reset_sync`` in every
                                                domain that uses the pin
=============================== =============== ==========================================

The synchronizers of the stop levels and of the framing-error count
carry no reset, because they must keep following their source during a
reset of their own domain. The media phase flops carry no reset for the
same reason. Paths between ``clk_core`` and ``clk_media`` are not
crossings. They are timed as synchronous paths with ``clk_media`` a
clock generated from ``clk_core``, and one definition covers both
alignments, because the same launch and capture pairs occur in either. In
shift mode the four clock pins are in phase, so every path between
domains is timed as a synchronous path.

3. Ports
========

The ports are grouped by interface below. Encodings, transfer rules and
registers are specified in the Pumice-PCC slice interface.

=============== ========== ======================================================== =====
Interface       Clock      Ports                                                    Pins
=============== ========== ======================================================== =====
Host request    clk_link   host_req_valid, host_req_ready, host_req_data[255:0],     322
                           host_req_hdr[63:0]
Host response   clk_link   host_rsp_valid, host_rsp_ready, host_rsp_data[255:0],     290
                           host_rsp_hdr[31:0]
DRAM request    clk_core   dram_req_valid, dram_req_ready, dram_req_write,           278
                           dram_req_addr[18:0], dram_req_data[255:0]
DRAM response   clk_core   dram_rsp_valid, dram_rsp_ready, dram_rsp_data[255:0]      258
Media request   clk_media  media_req_valid, media_req_ready, media_req_write,        309
                           media_req_addr[41:0], media_req_tag[7:0],
                           media_req_data[255:0]
Media response  clk_media  media_rsp_valid, media_rsp_ready, media_rsp_ack,          267
                           media_rsp_tag[7:0], media_rsp_data[255:0]
APB             pclk       apb_psel, apb_penable, apb_pwrite, apb_paddr[11:0],        81
                           apb_pwdata[31:0], apb_prdata[31:0], apb_pready,
                           apb_pslverr
Scan            tester     scan_en, scan_in[7:0], scan_out[7:0]                       17
Clocks, resets             clk_core, clk_media, clk_link, pclk, rst_core_n,            8
                           rst_media_n, rst_link_n, rst_apb_n
=============== ========== ======================================================== =====

The six wide interfaces have 1,724 pins, which share the north edge. The
106 others are on the south edge.

The host address is 48 bits. The line is bits 47:6, the line in the page
bits 11:6, the 1 KB chunk bits 11:10, the slice bits 13:12, the set
bits 24:14 and the page tag bits 47:25. The DRAM-cache line address is
{set, way, line in page}, 19 bits, and the media line address is host
address bits 47:6.

4. Units and pipeline
=====================

4.1 Units
---------

The units are listed below. SRAMs, clock gates and synchronizers are used
only through the wrappers ``tag_sram``, ``line_sram``, ``log_sram``,
``clock_gate``, ``sync_cell`` and ``reset_sync``.

============== ============ ============ ============================================= ======
Unit           Module       Domains      Contents                                      Cells
============== ============ ============ ============================================= ======
Host link      host_link_if link, core   port registers, request FIFO (8 x 320 bits),  11,000
interface                                response FIFO (8 x 288 bits), host framing
Ingress        req_ingress  core         FIFO pop, header decode, slice check, wait     2,500
                                         queue of 4 entries, fence hold
Tag pipeline   tag_pipe     core         4 ``tag_sram``, SEC-DED (39,32), compare,      4,000
                                         bypass, victim choice, decision, tag port
Writeback      wb_buffer    core         line and page match in flops, draining-page    9,500
buffer                                   table, 2 ``line_sram``, allocation,
                                         forwarding, drain tags, media request mux
Fill engine    fill_engine  core         1 ``line_sram``, page sequence from the        2,500
                                         critical line, victim lines, DRAM writes,
                                         critical line to the host
Epoch tracker  epoch_drain  core         ``log_sram`` ring, epoch counters, fence       2,500
and drain                                queue, drain walk
DRAM port      dram_port    core         hit queue of 4 beats, request arbiter, read    2,500
                                         tracker of 32, port registers, response
                                         steering
Media port     media_port   media, core  port registers, line framing, request queue    3,000
                                         of 3 beats, outstanding count, phase detect,
                                         response steering
Response merge rsp_merge    core         response queue, DRAM beat queue, forwarded     2,000
                                         and critical lines, fence acknowledgements,
                                         count for the link reset
APB registers  apb_regs     pclk, core   APB interface, handshake, configuration,       1,500
                                         slice number rule, status, counters, error
                                         injection
============== ============ ============ ============================================= ======

The cell counts are estimates made before synthesis. Synthesis, repair and scan
add about 20%, which gives about 49,000 placed cells at WB_ENTRIES = 64.

4.2 Host link interface
-----------------------

The request FIFO holds one host beat per entry (64 header bits and 256
data bits). The link side publishes beat 0 of a write to the core only
together with its beat 1, so a write is never split at the FIFO's output.
Framing errors are dropped in the link domain and counted. The response
FIFO holds one response beat per entry (32 header bits and 256 data
bits). The link side never presents beat 0 of read data without its
beat 1. ``host_req_ready`` is 1 only while the FIFO has space, both sides
are out of reset, and the core accepts new requests. From release 1.5 it
is also 0 in the link cycle after a transfer that causes a framing drop,
so that the link drops transfers more slowly than the core counts them
(Pumice-PCC slice interface, section 2.1).

4.3 Pipeline
------------

A read hit without contention passes the registers below. Cycles are
core cycles, and cycle 1 is the one in which the request is at the
request FIFO's output.

===== ============================ ===================================================
Cycle Register at its end          Work
===== ============================ ===================================================
1     I1 (ingress)                 pop, header decode, slice check; lookup address
                                   of the next slot registered
2     tag SRAM inputs, T1          tag port arbitration, tag read of the four ways;
                                   line match against the writeback buffer
3     T2, beside the tag SRAMs     syndrome and correction, tag compare on the
                                   corrected tag, poison check per way; set and page
                                   compare against the slot ahead and the tag write
                                   register
4     T3                           bypass select, hit and way, victim, hazards
                                   against the live page registers, decision, DRAM
                                   request build
5     DRAM request register        arbitration with fill, drain and eviction traffic
===== ============================ ===================================================

The specification allows 6 cycles. The sixth is held in reserve for a
transport register between T3 and the north edge, if the placed design
needs one. A write is two FIFO entries. Its header pops with beat 0 and
travels as a write slot, and beat 1 pops in the cycle in which the header
is granted into T1 and follows it as a data slot in the next granted
cycle, with no other slot between. Beat 1 joins the DRAM request build in
T3, so beat 0 of a write reaches the DRAM request register at the end of
cycle 5 and beat 1 at the end of cycle 6. A write is acknowledged when
its beat 1 leaves T3, because its line is then queued for DRAM ahead of
every later request.

T1 to T3 never stall. A host slot is granted into T1 only if every queue
that it might write has room for it and for every host slot already in
T1 and T2. The queues are listed below.

============== =============== ===== ==============================================
Queue          Unit            Depth Written by
============== =============== ===== ==============================================
hit queue      ``dram_port``   4     read hits, both beats of write hits
response queue ``rsp_merge``   4     write acknowledgements, error responses
wait queue     ``req_ingress`` 4     new requests that wait (a replay keeps its
                                     entry)
============== =============== ===== ==============================================

The tag SRAMs have one port, used by one slot per cycle in the order of
priority below. Slots 4 to 8 belong to the engines and never wait behind
a host request.

1. the tag write register (W), written in the cycle after T3 loads it,
2. the invalidation walk after a core reset,
3. the beat 1 slot of a write whose header was granted last,
4. the fill's tag write at the end of a fill,
5. the drain's compare-and-write that cleans a page,
6. the drain's lookup of a log entry,
7. the rewrite of a poisoned frame that software has cleared,
8. the rescan of a set left with a corrected entry (section 4.5),
9. a replay from the wait queue, else a new request from I1.

A lookup that read its set before a tag write landed sees the write
through W (the write in progress) or the register of the write just done.
The set and page compares for this bypass are made in T2, so T3 only
selects. Every tag write is bypassed in this way into the entries held in
T2 and T3. A miss does not write its victim into the tag array. The fill
engine's victim and fill registers are loaded at the same T3 edge and are
compared live by the next T3, which gives the effect of an evicting flag
on the in-flight entry.

The victim register is cleared when the fill's tag write leaves T3. The
writeback page match is taken in cycle 2, so a request that was at the
tag read when the victim's last dirty line entered the writeback buffer
does not see that line. This cannot coincide with the end of the fill,
because the fill writes its last line into DRAM only after the DRAM read
of every dirty victim line has been issued (rule 6), and the tag write
follows that last line. Every request that reaches T3 after the register
is cleared has therefore seen the victim's held lines in its page match,
and waits or is answered from the buffer under rule 5. The pipeline
model takes the page match without that order and needs the victim
register held for three cycles after the tag write instead (Pumice-PCC
slice: model check, decision 4). The testbench case of that
counterexample passes on the design (test=directed, case 5.1).

4.4 Ordering rules
------------------

The rules below are the protocol of the slice. Two Murphi models check
them at the smallest size at which requests collide (Pumice-PCC slice:
model check). The outcome of every case where two requests
meet on one address or resource is listed in the Pumice-PCC slice
interface, section 7.

A page is *under fill* from its miss until the fill's tag write. The
fill's victim page is *evicting* from the miss until that tag write
leaves T3, and *has eviction lines held* from the DRAM read of its first
eviction line until its last eviction line is acknowledged by media. A page is *under drain* while the drain
walks its lines, and *draining* while it has an entry in the
draining-page table, from the drain's lookup of its frame until the
clean that follows its last media acknowledgement.

1. Requests pass the tag pipeline in arrival order. A request that must
   wait leaves the pipeline for a wait queue of 4 entries and replays from
   the tag read when its condition clears. A later request to a page that
   is held in the queue joins the queue behind it. The pipeline stops
   taking new requests only when the wait queue has no room. Responses
   return by tag, in any order.
2. A fence never passes a queued write or fence. While a fence waits,
   either behind a queued write or because four closed epochs are
   outstanding, I1 holds any younger write, and a younger write already
   in T1 or T2 joins the queue behind the fence. Older queued requests
   still replay, and drain and fill accesses go on.
3. A lookup whose set has a tag update in flight sees the update through
   the bypass. The hazard decision in cycle 4 compares against the live
   evicting-page, page-under-fill and page-under-drain registers, so a
   victim chosen by the request just ahead is seen. A writeback line
   allocated in one cycle is matched by a lookup in the next, which makes
   the line match a single-cycle loop.
4. Any request whose page is evicting, under fill or under drain waits.
5. A read that misses and matches a line held in the writeback buffer for
   an eviction is answered from the buffer and does not allocate. T3
   checks again that the matched entry still holds the line, because an
   entry can be acknowledged and freed between cycle 2 and cycle 4, and
   if it does not, the read is decided as a miss. Any other request to a
   page that has eviction lines held waits until the last of them is
   acknowledged. One fill runs at a time.
6. A fill issues media reads only against free fill-buffer slots, so the
   slice takes every media response in the cycle it is presented. The fill
   writes its line at a given position into DRAM only once the victim's
   line at that position is clean or its DRAM read into the writeback
   buffer has been issued, so writeback entries are reserved line by
   line. The tag is written valid after the last line is in the DRAM
   request register, and the critical line of a read miss goes to the
   host as soon as both its beats are in.
7. The victim is the lowest-numbered invalid way, else the lowest clean
   way, else the lowest dirty way whose epoch may be written now under
   rule 10, which is the oldest outstanding epoch (the current one when
   no epoch is closed). A dirty way is not chosen while it is draining or
   while its epoch's completion is being decided. A poisoned way is never
   chosen. With no candidate, the miss waits. An eviction writes every
   line of each dirty 1 KB chunk (16 lines a chunk), and its media writes
   belong to the epoch of the evicted page.
8. A write that hits a page dirty in a closed epoch waits until the drain
   has cleaned that page (rule 11).
9. A page that turns dirty writes one log entry. A full log closes the
   current epoch without a fence, once, if the current epoch holds a log
   entry and fewer than four epochs are closed. A write that would turn a
   page dirty while the log is full waits.
10. A fence closes the current epoch. At most four closed epochs are
    outstanding. The partition hand-off sheet gives no order between media
    writes to different lines, so the writes of an epoch are issued only
    after every write of older epochs is acknowledged. A fence is
    acknowledged when its epoch and all older ones are.
11. The drain writes every line of each dirty 1 KB chunk of a page (16
    lines a chunk), read from DRAM. It frees a drain line's data slot once
    media accepts the line's second beat, because the line is still in
    DRAM. The page stays in the draining-page table (8 entries, each with
    its epoch and count of unacknowledged writes) until its last
    acknowledgement. Only then are its dirty bits cleared, by a
    compare-and-write that checks the tag and epoch again. Eviction lines
    keep their data until their acknowledgement, for forwarding. Two
    writes to one media line are never outstanding at once. After a media
    reset, every page in the draining-page table is drained again from
    DRAM.
12. The DRAM port gives hits priority, but pending drain, eviction and
    fill traffic gets at least one request in every four cycles.
13. A tag entry with an uncorrectable error poisons its frame. The set and
    way are logged in an APB register, and the way is kept out of hit and
    victim choice until software clears it. A miss in that set completes
    with status DATA_ERR, because the poisoned way could hold the page.
    The drain skips the frame, and the fence of its epoch completes with
    status MEDIA_ERR (section 4.9).

Rules 2, 6 and 11 carry the fixes of the Pumice-PCC slice design review,
findings DR-14 to DR-16, the reset rules of section 2.3 those of DR-17
and DR-18, and section 4.3 that of DR-20.

4.5 Decision in cycle 4
-----------------------

T3 decides each host slot by the first condition in the table below that
applies. A request that waits goes to the wait queue with the reason
shown in brackets (section 4.6).

============ ========================================================================
Slot         Outcome, first that applies
============ ========================================================================
read         DECODE_ERR with two zero beats; wait for an older queued request of the
             page [queue]; wait while the page is evicting or under fill [fill];
             wait while the page is under drain [drain]; hit, DRAM read; line held
             for an eviction, forwarded from the writeback buffer (wait if the
             forward path is busy [writeback]); wait while the page has eviction
             lines held [writeback]; a poisoned way in the set, DATA_ERR with two
             zero beats; wait while a fill runs [fill]; wait for a victim [drain];
             else start the fill, which answers with the critical line
write        DECODE_ERR; wait for an older queued request of the page or an older
             queued fence [queue]; wait while the page is evicting, under fill or
             under drain [fill or drain]; on a hit, wait if the page is dirty in a
             closed epoch or would turn dirty while the log is full [drain], else
             DRAM write and set the chunk's dirty bit (a tag write only if the bit
             was clear, a log entry if the page turns dirty); on a miss, wait while
             the page has eviction lines held [writeback], DATA_ERR if a way of the
             set is poisoned, wait while a fill runs or for a victim [fill or
             drain], else start the fill and wait for it [fill]
write beat 1 follows its header: DRAM write of beat 1 and the acknowledgement, or
             the error acknowledgement, or beat 1 into the header's wait queue
             entry
fence        DECODE_ERR as a fence acknowledgement; wait for an older queued write
             or fence [queue]; wait while four epochs are closed [drain]; else
             close the current epoch
reserved op  one write acknowledgement with DECODE_ERR
============ ========================================================================

A single-bit error is corrected in T2. If the slot writes that way anyway,
the write carries the corrected entry. If the slot writes no tag, the
corrected entry is written back at once. ECC_CORRECTED counts each entry
when its corrected value is written.

A slot writes one way only. An engine slot that finds a corrected entry,
and any slot that finds two, therefore leave the set in a rescan
register. The rescan slot (section 4.3) then looks the set up again and
writes back one corrected entry, and a set that still holds another is
left in the register again. A host write hit that writes another way
needs no rescan, because its beat 1 slot looks the set up again. The
register holds one set, and a corrected entry of another set found while
it is held is written back and counted by the next lookup of that set.

An uncorrectable error makes the way poisoned for that lookup. Unless the
way was already poisoned in the list that the lookup read in T1, or is
the frame that the pipeline sent last, or is a frame that software has
cleared and whose rewrite as invalid has not yet been made (the clear
slot's own lookup included), the tag pipeline sends its set and way to
the APB registers as an event. The event is logged in the
lowest-numbered free POISONn unless a valid poison register already holds
the same set and way. ECC_UNCORRECTED uses the same compare and counts
each event whose set and way are not in POISON0 to POISON3, so a frame is
counted once while it is logged. A frame that finds every poison register
taken by other frames is not logged, and each later event for it is
counted again.

The compare in the APB registers is needed because the pipeline's own
filter is only one deep. A newly logged frame reaches the poison list in
T1 two cycles after the lookup that logged it, so lookups A, B, A of two
uncorrectable frames in consecutive slots send A twice. Releases up to
1.4 counted every event, and counted A twice in that case.

4.6 Wait queue
--------------

Each wait queue entry holds the kind, host tag, line address, both beats
of a write, its age against the other entries and a wait reason. A
waiting entry is made ready again only by an event of its reason's class,
listed below, or by any change of the poison list.

========== ==================================================== ===========================================
Class      Reasons                                              Woken by
========== ==================================================== ===========================================
queue      older queued request of the page, write behind a     an entry leaving the queue
           fence, fence behind a write or fence
fill       page evicting or under fill, fill running, write     the fill's tag write
           miss that started the fill
drain      page under drain, page dirty in a closed epoch, log  a clean, an allocation or release in the
           full, no victim, four closed epochs                  draining-page table, the end of a page's
                                                                line walk, an epoch closing or completing,
                                                                a log entry read
writeback  eviction lines held, forward path busy               an eviction line freed, a forward done
========== ==================================================== ===========================================

Events that happen while a slot is in T1 to T3 are carried with it, so
none is lost. The oldest ready entry replays, chosen a cycle ahead, one
entry at a time and ahead of I1. A replayed write enters again as a
header slot and a beat 1 slot. A replaying request keeps its entry until
T3 decides it, and if it must wait again it keeps its place, so younger
requests to its page stay behind it.

4.7 Writeback buffer
--------------------

A writeback entry holds its page reference, the line in the page, a flag
for each beat's data and its send state. The page reference names one of
the 8 draining-page table entries or one of 4 victim pages, so the line
match compares the lookup page against 12 page registers and then 64
entries of page reference and line, in one cycle. At most four victim
pages can have eviction lines held at once, and an eviction whose victim
page has no free reference waits. Entries are allocated and sent in index
order, which keeps lines close to the order of their DRAM reads. The two
line SRAMs hold beat 0 and beat 1, so beat 0 of the next line is read
while beat 1 of the line ahead is sent, and lines leave at the media
port's full rate. Lines and fill reads alternate at line boundaries when
both wait.

Each draining-page table entry holds the set, way, tag, epoch and dirty
bits of its page, its count of lines issued and not acknowledged, and the
hit-queue mark of its lookup. One entry at a time is walked line by line
(the page under drain). When its count is zero and its walk is done, the
clean is requested, and the entry is freed when the clean leaves T3.

Media request tags are assigned as below. No two outstanding requests
carry one tag.

=========== ============== ==================================================
Tag         Request        Low bits
=========== ============== ==================================================
0xxx_xxxx   drain write    one of 128 drain tags from a pool, which records
                           the draining-page table entry
10xx_xxxx   eviction write writeback entry index, held until the
                           acknowledgement
11xx_xxxx   fill read      line in the page
=========== ============== ==================================================

4.8 Fill engine
---------------

The fill runs through the page from the critical line, wrapping at 64.
The fill buffer holds 32 lines, at address {line in page modulo 32,
beat}, so a media read is sent only while its line's slot is free, that
is while fewer than 32 lines are ahead of the DRAM writes. A line is
written to DRAM once its data is in, the victim's line at that position
is clean or its DRAM read has been issued, and the hits queued before the
fill have been issued. After the 64th line is in the DRAM request
register, the fill asks for its tag write and ends when that leaves T3.

The fill buffer is a single-port SRAM, read one beat at a time into the
out register, which passes the critical line to the host and every line
to the DRAM request register. Beat 0 of the next line is read once the
request register holds beat 0 of the line ahead (``fw_beat1_pending``),
and beat 1 once the request register has taken beat 1 and the out
register is free.

Lines of a clean fill that wait in the fill buffer leave for DRAM at one
line every 4 core cycles, counted between the transfers of their DRAM
beat 0. This rate holds while no media data arrives, no hit, drain or
eviction request waits at the DRAM port and ``dram_req_ready`` is 1. The
cycles from one beat 0 transfer to the next are listed below.

===== ================================== ======================================
Cycle DRAM request register              Fill buffer and out register
===== ================================== ======================================
1     beat 0 transferred, beat 1 loaded  beat 0 of the next line read, beat 1
                                         of the line ahead passed on
2     beat 1 transferred                 beat 1 read, beat 0 into the out
                                         register
3     empty                              beat 1 into the out register
4     empty, beat 0 of the next line     line offered to the DRAM port
      loaded
===== ================================== ======================================

Beat 1 cannot be read before cycle 2, and its SRAM read, the out
register, the request register and the transfer then take one cycle
each, which gives 4. Because beat 0 is read during cycle 1, it adds no
cycle of its own. Test=mutant_cases holds ``dram_req_ready`` at 0 until
32 lines of a clean fill wait, and then checks that each of them after
the first follows the line ahead by at most 4 core cycles.

While media data streams in, a beat arrives in every second core cycle
and takes the SRAM for that cycle, so the two reads that move a line to
the out register fall in the cycles between, and a line leaves for DRAM
every 6 core cycles. The media response channel delivers a line every 4.
A clean fill with no other DRAM traffic and an idle host response path
therefore keeps the two bounds below when the media answers the fill's
reads in the order sent, where t_r is the media read latency in core
cycles. Both need t_r + 11 <= 192 (read latencies up to 212 ns),
so that the 32 slots cover a read's round trip.

1. A line's DRAM beat 0 is transferred at most max(73, 183 - t_r) core
   cycles after its beat 1 is presented at the media port. The critical
   line takes 11 cycles, 3 in the media response register, 4 to read it
   from the fill buffer and 4 to pass it to the host and load the DRAM
   request register. Each of the next 31 lines, read back to back, falls
   6 - 4 = 2 cycles further behind, which gives 11 + 31 x 2 = 73. Every
   later line is read 3 cycles after the DRAM beat 0 of the line 32
   places ahead, and its beat 1 is presented at least t_r + 6 cycles
   after that, 4 in the media port and 2 behind beat 0. The 32 lines up to
   and including it leave 6 cycles apart, so it waits at most
   32 x 6 - 3 - 6 - t_r = 183 - t_r.
2. The DRAM beat 0 of the 64th line is transferred at most
   11 + 63 x 6 = 389 core cycles after the critical line's beat 1 is
   presented, because no line waits for its data and the lines leave at
   most 6 cycles apart.

At the testbench's read latency of 100 ns (t_r = 85.0) the bounds are
98.0 and 389 core cycles, and test=fill_evict checks both on a clean
fill. Run R8 measured 97.0 and 359.

4.9 Epochs and drain
--------------------

Epochs are counted modulo 16 from 0 after a core reset, with at most four
closed. A fence closes the current epoch in T3. A log entry holds the set
(bits 10:0), the way (bits 12:11) and the epoch (bits 16:13) of a page
that turned dirty, and bits 31:17 are 0. The 256-entry ring is full when
256 entries have not yet been walked.

The drain walks the log entries of the oldest closed epoch and looks up
each frame through the tag port. A frame that still holds a dirty page
of that epoch is allocated in the draining-page table, and a poisoned
frame is skipped and marks the epoch's fence MEDIA_ERR. The lookup of a
frame whose page is being evicted finds no match, so its log entry is
skipped, and the page's dirty lines go to media as eviction lines of the
same epoch instead. The page is therefore never written to media by both
the drain and the eviction. The oldest epoch completes when its entries
are walked, the table is empty, no eviction line is held or left to
read, and no eviction started in the cycle before. Its fence is then
acknowledged, in epoch order.

A poisoned frame whose entry is good keeps its dirty page. When the
lookup finds that page dirty in the drained epoch, it moves the page into
the current epoch: the entry takes the current epoch, and a log entry is
written for it in the cycle in which the walked entry is freed, so the
move needs no room in the log. Each poison register has a moved flag,
which the first move of its frame sets and any write that changes the
register clears, and the lookup of a frame whose flag is set does not
mark the fence. The page is therefore dirty only in the current epoch or
in a closed epoch whose drain has not yet reached it. Once the frame is
cleared, the page is drained like any other dirty page, so a write to it
waits at most for that drain (rule 8). The clean skips only an
uncorrectable entry, so a page poisoned after its lookup is cleaned once
its lines are acknowledged, and its fence completes with OK.

4.10 DRAM port
--------------

Hits go first, but pending drain, eviction and fill traffic gets the
request register after each hit request, so that traffic and hits take
turns while both wait. The two beats of a write are never split by
another request. DRAM reads are tracked in a FIFO of 32
(DRAM_TRACK), which bounds the DRAM read latency at which full rate holds
(section 8.4). ``dram_rsp_ready`` comes from a register, and is 1 only if
the DRAM beat queue of ``rsp_merge`` (4 beats) has room for every beat
that may still arrive before the register can fall. A fill or drain page
records the hit-queue push count at its T3 decision, and its DRAM
traffic waits until that many hit-queue entries have been issued, so hits
decided earlier stay ahead of it in DRAM.

4.11 Response merge
-------------------

The sources are DRAM read data, the response queue, forwarded lines, the
critical line and fence acknowledgements. DRAM data and the other sources
alternate at response boundaries, and the two beats of a read are pushed
with no other response between them. Requests are counted as they leave
the request FIFO, a write with its beat 1, so a request waiting in I1 is
counted too. Each completed response is subtracted. While the link domain
is in reset, and afterwards until the count reaches zero, responses are
dropped before the FIFO and the core does not accept new requests.

4.12 Core units at a reset
--------------------------

The effect of each reset on the core units is listed below. Wide data
registers (beats and SRAM outputs) have no reset, and every other core
flop takes the synchronized core reset.

=========== ==================================================================
Reset       Effect in the core units
=========== ==================================================================
rst_core_n  every core flop is reset, and the invalidation walk runs for
            2,048 cycles with no new request accepted
rst_media_n fill reads not answered and held eviction lines are sent again,
            drain lines not yet sent are dropped when their data arrives,
            every table entry not being cleaned is walked again, and the
            drain tags and table counts are cleared. A line half presented
            to the media port is dropped and sent whole later.
rst_link_n  A write header in I1 is dropped, because its beat 1 is lost
            with the request FIFO. Other requests in I1 and in the core
            finish, and their responses are dropped (section 4.11).
=========== ==================================================================

4.13 Slice number
-----------------

A tag entry holds no slice bits, and the slice field of a host address is
compared with CONTROL.slice_id only at ingress. A fill takes its media
address from the request, but the writeback buffer builds the media
address of a drained or evicted line from the current slice_id. Every
cached page therefore belongs to the slice number in CONTROL only if that
number cannot change while pages are cached. Release 1.3 fixes the number
by a rule, and Pumice-PCC slice interface, section 5.1 gives it at the
register. Releases 1.0 to 1.2 lack the rule (release notes, limitation 4
of release 1.1).

The rule's state is one flop, ``slice_fixed`` in ``apb_regs``, on
clk_core and cleared by the core reset synchronizer. The ingress raises
``slice_check_pass`` in each core cycle in which it takes a request header
from the host FIFO into I1 whose op is read, write or fence and whose
slice field equals slice_id in that cycle. Beat 1 of a write is not a
header and does not count. The flop is set by ``slice_check_pass`` and
cleared only by a core reset. A CONTROL write in its core cycle is refused
when it would change slice_id and the flop is set or
``slice_check_pass`` is 1 in the same cycle. A refused write leaves
slice_id unchanged and sets the access's error flag, which the APB side
returns as apb_pslverr.

The rule closes only after the core reset's invalidation walk, since no
request is taken from the FIFO during the walk. Every page cached since
the reset was filled by a request that passed the check against the
current number, so after the rule closes every cached page, every dirty
line and every media address that the writeback buffer builds belong to
that number. A reset of the link, media or APB domain alone clears
neither the flop nor slice_id, so it cannot reopen the rule while pages
are cached.

5. Memories
===========

All eight macros are the kit's fakeram7 views. Their pins are on the
west edge on M4, so each macro is oriented to face the logic that uses it.
The sizes below are those of the kit's LEF views.

============== ================== =============== ======== ============================ ==============
Instance       Macro              Size (um)       Area um2 Use                          Orientation
============== ================== =============== ======== ============================ ==============
u_tag_way0..3  fakeram7_2048x39   20.330 x 166.6  3,387.0  one tag way each, 2,048 sets pairs facing a
                                                                                        channel (R180,
                                                                                        MX), read data
                                                                                        north
u_wb_lo        fakeram7_64x256    33.250 x 46.8   1,556.1  writeback line beat 0        R0, pins west
u_wb_hi        fakeram7_64x256    33.250 x 46.8   1,556.1  writeback line beat 1        R0, pins west
u_fill         fakeram7_64x256    33.250 x 46.8   1,556.1  fill buffer, 64 beats        R0, pins west
u_log          fakeram7_256x32    8.360 x 42.0    351.1    epoch log ring               pins toward the
                                                                                        drain logic
**Total**                                         18,567.3
============== ================== =============== ======== ============================ ==============

The read data pins take the lower 68 um of the 2048x39 view and the
address, clock and control pins its upper end, so the strips are flipped
north to south (R180 for the west strip of a pair, MX for the east strip).
Read data then leaves at the north end, and the address enters at the
south end.

A tag entry is a 39-bit SEC-DED (39,32) code word, laid out as below.

====== ======= ==================================================
Bits   Field   Meaning
====== ======= ==================================================
22:0   tag     host address bits 47:25 of the cached page
23     valid   the frame holds a page
27:24  dirty   one bit per 1 KB chunk (host address bits 11:10)
31:28  epoch   epoch in which the page turned dirty
38:32  check   SEC-DED check bits over bits 31:0
====== ======= ==================================================

The code is a Hsiao (39,32) code, in which every data bit is covered by
three check bits. Each check bit is the parity of the data bits selected
by its mask below.

========= ==============
Check bit Data bit mask
========= ==============
32        0x0000_1FFF
33        0x007F_E007
34        0x1F81_E078
35        0x638E_2389
36        0xACB2_4C92
37        0xD554_9524
38        0xFA69_1A40
========= ==============

The all-zero word is a code word, and the invalidation walk writes it. A
syndrome equal to the column of a data bit or of a single check bit is
corrected, and any other non-zero syndrome is uncorrectable. A corrected
entry is written back by the lookup that found the error or by a rescan
of its set (section 4.5), and an uncorrectable one poisons its frame
(rule 13).

The simulation models of the three macros are the project's own,
because the kit's 64x256 view is an empty stub and its 2048x39 model ORs
writes into the stored word. In the models a write replaces the word, a
read in the same cycle as a write to the same address returns the old
word, and read data is unknown after a cycle without chip enable, so the
RTL registers any read data that it keeps. The macros' timing views are
typical-only (0.218 ns clock to output, 0.050 ns setup and hold on every
input), so every SRAM figure in this specification is an estimate.

6. Floorplan
============

6.1 Outline
-----------

The block is a 1.4:1 rectangle with its long edge north. Its core is
derived from the areas below at a starting utilization of 52%, counting
cells and macros over the core area.

============================================= ================
Item                                          Area
============================================= ================
Macros (section 5)                            18,567 um2
Standard cells, 50,000 at about 0.16 um2      8,000 um2 (estimate)
Core at 52% utilization                       51,090 um2
Core, 1.4:1                                   267.4 x 191.0 um
============================================= ================

The macros take 36% of the core, so the standard cells fill about a
quarter of the area left between them, which leaves room for hold
buffers and for the wide buses. The outline is fixed from the first
synthesis's cell area at RTL freeze.

6.2 Regions
-----------

The tag strips are 166.6 um tall, nearly the core's height, so they are
placed against the south edge in the middle of the die. That leaves a
band of about 20 um between their north ends and the north edge, after
the macro halos. The regions follow the data flow from west to east.

=================== ==========================================================
Region              Contents
=================== ==========================================================
West, full height   host port registers and both asynchronous FIFOs under the
                    host pins, ingress, response merge
Middle              two tag pairs (ways 0 and 1, ways 2 and 3), each pair
                    facing a channel of about 16 um that holds its compare
                    and syndrome logic, and a routing gap between the pairs
North band          DRAM port registers under the DRAM pins, T3 and the DRAM
                    request build
East                fill and writeback SRAMs in a column against the east
                    edge, fill nearest the north; line match, fill engine and
                    media-side logic in the channel west of them; media port
                    registers under the media pins
South-west          APB registers, the epoch log SRAM and the drain walk
=================== ==========================================================

A tag pair with its channel is about 57 um wide, so both pairs with the
gap take about 125 um of the 267 um. Wide buses cross the middle in the
north band and over the strips on M5 to M7. The tag address runs from I1
to the south ends of the strips, and only the hit result runs north.

6.3 Pins
--------

The 1,724 wide-port pins are placed by a script along the north edge in
the port order of the slice hub, west to east: host request, host
response, DRAM request, DRAM response, media request, media response,
each port in declaration order and each bus from bit 0 upward. The
average spacing is 267.4 um / 1,724 = 155 nm. Pins alternate between M5
and M7, so each layer has a pin every 310 nm, which is over six M5
tracks (48 nm) and nearly five M7 tracks (64 nm), well above the
minimum of two tracks. The host pins take the west 95 um, the DRAM pins
the next 83 um and the media pins the east 89 um, above the regions that
own them. APB, clocks, resets and scan are on the south edge.

6.4 Spare cells
---------------

Release 1.4 carries islands of spare cells in the base layers, so that a
later change of a flop or two and a few gates can be made in metal only.
Its RTL is release 1.3's, laid out anew in release 1.1's frame.

Every island holds the same mix, derived from the two changes of record
mapped to cells by hand. Release 1.1 read ``log_full`` and ``wb_full``
in STATUS bits 14 and 15 and moved the ID to 0x5043_0101. Release 1.3
fixed CONTROL.slice_id after the first request that passes the slice
check and moved the ID to 0x5043_0103. The mapping below uses the
existing nets of the routed netlist (QN of the flops, the decoded
register selects and the write strobe of CONTROL).

================================ ========================================== =========================
Change and function              Cells                                      Island
================================ ========================================== =========================
1.1, STATUS[14] and [15]         2 NAND2 (select and flag), 2 NOR2 (with    ``apb``
                                 access_write), into the two read-word
                                 flops that held 0
1.1, ``wb_full``                 1 INV of the free-index search's hit       nearest the search
1.1, ID bit 0                    1 NOR2 and 1 INV into the read mux         ``apb``
1.3, check passed (ingress)      1 NOR2, 1 NAND2 (``pass_n``), 1 BUF for    ``ingress``
                                 the wire to the APB registers
1.3, ``slice_fixed`` flop        1 SDFHx1, 1 AOI22 and 1 INV (reset and     ``apb``
                                 set), 1 NAND2 (fixed or passed)
1.3, write refused               2 XNOR2 (slice bits against QN), 2 NOR2,   ``apb``
                                 1 NAND2
1.3, write enable and PSLVERR    1 INV and 1 NOR2 (enable), 1 INV and       ``apb``
                                 1 NAND2 (read error)
1.3, ID bit 1                    1 NOR2 and 1 INV into the read mux         ``apb``
================================ ========================================== =========================

The largest part is release 1.3's in the APB registers: 1 SDFHx1,
3 NAND2, 4 NOR2, 1 AOI22, 2 XNOR2 and 4 INV. An island therefore holds the
cells below, in which an OAI22 with one input pair tied high serves as
the fourth NOR2. Each change then fits in the two islands nearest its
logic, and an AOI22 with one pair tied low can stand in for a NAND2. The
cells are LVT, as the design's flops and most of its logic are.

=========== ====================== ===== ============
Kind        Cell                   Count Width (um)
=========== ====================== ===== ============
``sdfh``    SDFHx1_ASAP7_75t_L     1     1.350
``nand2``   NAND2x1_ASAP7_75t_L    3     0.324
``nor2``    NOR2x1_ASAP7_75t_L     3     0.324
``aoi22``   AOI22x1_ASAP7_75t_L    1     0.540
``oai22``   OAI22x1_ASAP7_75t_L    1     0.540
``xnor2``   XNOR2x1_ASAP7_75t_L    2     0.648
``inv``     INVx1_ASAP7_75t_L      4     0.162
``buf``     BUFx4f_ASAP7_75t_L     1     0.432
``tiehi``   TIEHIx1_ASAP7_75t_L    1     0.162
``tielo``   TIELOx1_ASAP7_75t_L    1     0.162
=========== ====================== ===== ============

The 18 cells (16 spares and two tie cells) take 7.074 um of row and are
placed in two rows, so an island is 3.564 x 0.540 um. Every input of a
spare is tied to its island's TIEHI (NAND2 and AOI22) or TIELO (every
other input, the flop's CLK, D, SE and SI included), and no spare output
is connected. Cells are named ``spare_<island>_<kind>_<n>``, and the tie
nets ``spare_<island>_hi`` and ``spare_<island>_lo``. The spares are made
after the scan chains are stitched and before timing-driven placement,
placed FIXED, and the stitcher skips every ``spare_`` cell, so no spare
is a chain member or a clock sink. Spare gates and tie cells are
dont_touch. Spare flops are not, because the tree builder stops on a
dont_touch flop, and their tied clocks keep them out of every tree.

Every standard cell must lie within 30 um (Manhattan, centre to centre)
of a spare of each kind. On a square grid the point farthest from every
grid point is one pitch away, and the cells of one kind lie within
1.7 um across and 0.14 um up or down of their island's centre, so the
pitch is 28 um. The islands stand as follows.

1. Grid. A row of points lies on the centre line of the north band
   (182.1 um), and rows follow every 28 um down to 14.1 um (7 rows). The
   10 columns are centred on the core, from 12.1 um to 264.1 um. A point
   on a macro or its halo moves to the nearest edge of the standard-cell
   area in each direction where that is within 14 um, and is dropped if
   it then lies in a channel or within 14 um of an island. 41 points
   remain: all 7 in each of the five columns clear of the macros, the
   north-band point of each column over a tag strip, and 2 of the column
   over the SRAMs on the east edge.
2. Channels. Each strip of rows between two macros side by side that is
   narrower than the pitch and taller than it gets a column of islands
   down its centre line, 28 um apart from 14 um below the strips' top.
   These are the two tag channels and the gap between the tag pairs
   (12 um), since a cell in that gap is more than 30 um from either
   channel. Each holds 6 islands, 18 in all.
3. Units. One island stands at the mean place of the registers of the APB
   registers (``apb``) and one at those of the request ingress
   (``ingress``), where both changes of record landed.

================================== ============================
Item                               Figure
================================== ============================
Islands                            61 (41 grid, 18 channel, 2 unit)
Spare cells                        976 (16 an island)
Cells with the tie cells           1,098
Standard-cell area of the islands  116.5 um2 (1.910 um2 an island)
================================== ============================

The islands take about 1.4% of the placed cells and about 1% of the
standard-cell area. That is more than a 30 um grid would take, because
the pitch leaves room for the spread of an island's cells and the gap
between the tag pairs needs a column of its own. The spare check holds
the routed layout to the count and mix of every island, its size, the
ties and the reach. The hold-buffer and SLVT shares (sections 7.3 and
8.3) leave out an unused spare (every input on its island's tie cells)
and the tie cells of the islands. A spare that a later change uses
counts by the role it takes, so a used spare buffer or inverter counts
as a hold buffer. Placed cells and the cell ceiling count every spare.

6.4.1 Release 1.5 mapping
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 makes three changes to release 1.4 in metal only, with the
spares of two islands: ``apb`` and the grid island ``g00_01`` (west
column, second row), which stands in the west region beside the host
link interface. Spare inputs move from their island's tie nets to
functional nets, a functional pin that a change moves onto another net is
cut from its old one, and nets are created only for spare outputs. No
cell is created, removed, moved or resized. No change needs a flop, so
the clock trees and scan chains are unchanged. The ECO stage clears
dont_touch on the used spares and on their islands' tie nets for the
edits, and sets it again afterwards.

The logic of each change and the spares that build it are listed below.
The OAI22 keeps B2 on its island's low tie net, so it acts as
NOT((A1 OR A2) AND B1).

====== ============================================================ ====================== ==========
Change Logic                                                        Spares, in order       Island
====== ============================================================ ====================== ==========
ecc    The counter's event input, formerly ``_018408_`` (QN of the  NOR2, INV, NOR2, OAI22 ``apb``
       ``ev_uncorrected`` flop, the inverted event), becomes NOT(ev
       AND POISON0 miss AND NOT ``_034188_``). Here ev is NOT
       ``_018408_``, the POISON0 miss (POISON0 invalid, or its set
       and way differ) is ``_034075_`` OR ``_021794_`` OR
       ``_021803_``, and ``_034188_`` is a valid match in POISON1
       to POISON3.
ready  ``_076886_``, the NOR2 that makes ``host_req_ready`` from    INV, AOI22, INV, NAND2 ``g00_01``
       ``req_ready_q``, takes on its B input NAND2(core running,
       NOT frame drop) in place of the core reset net ``net3026``.
       Core running is NOT ``net3026``, and frame drop is
       (``_022969_`` AND ``_023176_``) OR (``_022967_`` AND NOT
       ``_023176_``), a request while a write is open or a beat 1
       while none is.
id     Bit 1's AND5 of read_word, ``_083069_``, drops the ID select INV, NOR2              ``apb``
       by taking its own D input ``_041543_`` on E in place of the
       inverted select ``_041423_``. Bit 2's AND5, ``_083072_``,
       takes on E its former input ``_041537_`` AND NOT the ID
       select ``_041422_``. The ID then reads bit 1 as 0 and bit 2
       as 1.
====== ============================================================ ====================== ==========

The nets of each change are listed below. A tapped net is an existing net
that gains a spare input, a new net runs from a spare output to the
inputs that it drives, and a cut moves a functional pin from one net to
another. Each pin row of the mapping file eco3/mapping.txt, from which
the ECO stage makes its edits, is a pin of this table, and each tie row a
tie net of the count below, so the tables match the file row for row in
meaning.

====== ======== ==============================================================
Change Item     Nets, pins and spares
====== ======== ==============================================================
ecc    spares   ``spare_apb_nor2_1``, ``spare_apb_inv_1``,
                ``spare_apb_nor2_2`` and ``spare_apb_oai22_1``, in ``apb``
ecc    taps     ``_034075_`` and ``_021794_`` (A and B of
                ``spare_apb_nor2_1``), ``_018408_`` and ``_034188_`` (A and B
                of ``spare_apb_nor2_2``), ``_021803_`` (A2 of
                ``spare_apb_oai22_1``)
ecc    new net  ``eco3_poison0_low_miss_n``, from Y of ``spare_apb_nor2_1`` to
                A of ``spare_apb_inv_1``
ecc    new net  ``eco3_poison0_low_miss``, from Y of ``spare_apb_inv_1`` to A1
                of ``spare_apb_oai22_1``
ecc    new net  ``eco3_uncorrected_new``, from Y of ``spare_apb_nor2_2`` to B1
                of ``spare_apb_oai22_1``
ecc    new net  ``eco3_uncorrected_count_n``, from Y of ``spare_apb_oai22_1``
                to the three cut pins below
ecc    cuts     ``remap13546`` B, ``remap13547`` A2 and ``remap13578`` A, each
                from ``_018408_`` to ``eco3_uncorrected_count_n``
ready  spares   ``spare_g00_01_inv_1``, ``spare_g00_01_aoi22_1``,
                ``spare_g00_01_inv_2`` and ``spare_g00_01_nand2_1``, in
                ``g00_01``
ready  taps     ``_023176_`` (A of ``spare_g00_01_inv_1`` and A2 of
                ``spare_g00_01_aoi22_1``), ``_022969_`` and ``_022967_`` (A1
                and B1 of the AOI22), ``net3026`` (A of
                ``spare_g00_01_inv_2``)
ready  new net  ``eco3_frame_idle``, from Y of ``spare_g00_01_inv_1`` to B2 of
                the AOI22
ready  new net  ``eco3_frame_drop_n``, from Y of the AOI22 to B of
                ``spare_g00_01_nand2_1``
ready  new net  ``eco3_core_running``, from Y of ``spare_g00_01_inv_2`` to A
                of the NAND2
ready  new net  ``eco3_ready_hold``, from Y of the NAND2 to the cut pin below
ready  cuts     ``_076886_`` B, from ``net3026`` to ``eco3_ready_hold``
id     spares   ``spare_apb_inv_2`` and ``spare_apb_nor2_3``, in ``apb``
id     taps     ``_041537_`` (A of ``spare_apb_inv_2``), ``_041422_`` (B of
                ``spare_apb_nor2_3``)
id     new net  ``eco3_id_bit2_other_n``, from Y of ``spare_apb_inv_2`` to A
                of ``spare_apb_nor2_3``
id     new net  ``eco3_id_bit2_other``, from Y of ``spare_apb_nor2_3`` to the
                second cut pin below
id     cuts     ``_083069_`` E, from ``_041423_`` to ``_041543_``, an existing
                net
id     cuts     ``_083072_`` E, from ``_041537_`` to ``eco3_id_bit2_other``
====== ======== ==============================================================

The touched nets are the mapping's nets and the tie nets of both used
islands (``spare_apb_lo``, ``spare_apb_hi``, ``spare_g00_01_lo`` and
``spare_g00_01_hi``). They alone are routed again, so at most 27 nets may
be rerouted. Their count is worked out below. Each net is counted once,
so ``_018408_``, which is both tapped and cut, counts once, and
``_041423_``, which only loses a pin, counts too.

=============== ============= ======== =====
Change          Existing nets New nets Total
=============== ============= ======== =====
ecc             5             4        9
ready           4             4        8
id              4             2        6
Tie nets        4             0        4
**Total**       17            10       **27**
=============== ============= ======== =====

7. Power, clocks and scan
=========================

7.1 Power grid
--------------

Cells get M1 and M2 followpins, tied down from M5 straps. The M5 straps
also run over the SRAMs and connect to their M4 supply pins. M8 and M9
form the mesh, and the block's supply pins are its M9 straps. Signal
routing uses M2 to M7, within the specification's limit of M1 to M7. The
strap widths and pitches are set in the power-grid script and are open
until the first IR analysis.

Static IR drop is at most 3% on each of VDD and VSS (the specification's
limit), counted with the macro powers of the Pumice-PCC slice integration
notes, section 6 (25.5 mW for the eight macros), and the standard-cell
power from the activity of the testbench's sustained workload.

7.2 Clock trees
---------------

Each clock has its own tree from its south-edge pin, built with LVT
buffers. All four trees aim at one insertion delay of about 280 ps, which
is what the core tree needs at SS to reach the north-east corner from its
pin (estimate), and at most 350 ps (the specification's limit). One
target for all four keeps them in line in shift mode. The limits on the
built trees are listed below.

============================================== ==============================
Quantity                                       Limit
============================================== ==============================
Insertion delay, every tree                    at most 350 ps (aim 280 ps)
Skew within each domain                        at most 80 ps
clk_core to clk_media arrival difference at    at most 80 ps at SS and FF
crossing flops                                 (aim 30 ps)
Port registers of one interface                within 30 ps of their mean
============================================== ==============================

SRAM clock pins hang on the register tree and are balanced with the
flops, with no deliberate offset, because the fill and writeback SRAMs
sit on core and media crossings. Hold at the SRAM inputs (0.050 ns) is
fixed with delay cells placed next to the pins.

7.3 Scan
--------

Flops are swapped to SDFHx1 after the floorplan and stitched by location
after global placement into 8 chains of equal length
(``scan_in[7:0]``, ``scan_out[7:0]``). Each chain takes an even share
of the pclk, clk_link and clk_media flops first and ends in clk_core
flops, because the scan outputs are timed on clk_core. A DLLx1 lockup
latch sits at each change of domain. Once the clock trees are built, the
flops of each domain segment are re-ordered so that the flops of one
tree leaf are neighbours, because a shift path between two leaves needs
hold buffers and one within a leaf does not. No chain ends on the first stage of
a synchronizer or on a FIFO entry. Clock gates are ICGx1 behind
``clock_gate``, with SE driven by ``scan_en``, which has its own buffer
tree. The scan ports are declared in the RTL, with outputs tied low until
the chains are stitched.

Flops and clock buffers are LVT, logic is LVT and RVT, and SLVT comes
only from timing repair, at most 28% of cells (the specification's
limit).

8. Budgets
==========

8.1 Core cycle
--------------

The core cycle leaves about 950 ps for logic and wire at SS, as derived
below. The flop figures are those of the kit's LVT SDFHx1 at SS at
moderate slew.

================================================== =========
Item                                               ps
================================================== =========
Period                                             1,176
Setup uncertainty (3%)                             -35
Scan flop clock to output and setup                -100
5% OCV on data and on the uncommon clock path      -55
Local skew between neighbouring flops              -35
**Logic and wire**                                 **about 950**
================================================== =========

The tag read stage (cycle 3) spends about 240 ps in the SRAM (0.218 ns
plus the 10% derate, estimate), which leaves about 700 ps for the raw
compare and syndrome and the wire to T2. Cycle 2 ends at the SRAM inputs,
whose setup takes about 55 ps (estimate). The line match compares the
lookup page (34 bits) against 12 page registers, then the 4-bit page
reference and 6-bit line of 64 entries, and ORs the result. With the
fan-out of the address this takes about 450 ps (estimate), within the
single-cycle loop of rule 3.

8.2 Ports
---------

Port delays count from the mean clock arrival at the slice's port
registers of each interface. The top level must launch and capture port
signals relative to that point, which lies about 280 ps (at most 350 ps)
after the clock pin (Pumice-PCC slice integration notes, section 3.2). The
table below gives what is left inside the slice before the 5% derate,
with 25 ps of setup and 70 ps of clock to output for the port flops at
SS.

=========== ======== ========= ============= ========== ============== ==========
Interface   Period   Input max Input inside  Output max Output inside  Input min
=========== ======== ========= ============= ========== ============== ==========
Host        1,000 ps 450 ps    495 ps        450 ps     450 ps         40 ps
DRAM        1,176 ps 470 ps    646 ps        530 ps     541 ps         40 ps
Media       2,352 ps 1,060 ps  1,196 ps      940 ps     1,271 ps       60 ps
APB         10.0 ns  5.0 ns    4.7 ns        5.0 ns     4.6 ns         0
=========== ======== ========= ============= ========== ============== ==========

Port registers stand within 30 um of their pins, so the wire takes a
small part of these figures, and each interface's registers can be
clocked from a few leaf clusters. At hold, an
input changes at least 40 ps after the mean, and a register clocked up to
30 ps after the mean still meets its hold with the 10 ps uncertainty, so
the wide inputs need no hold buffers. An output must hold 30 ps after the
mean. At FF, clock to output plus the output buffer is about 45 ps
(estimate), so an output register clocked more than about 5 ps before the
mean needs a small delay cell.

8.3 Hold buffers
----------------

Hold buffers may take at most 10% of the standard-cell area, measured on
the routed database (the specification's limit). The shares expected
before layout are given below against those measured on the routed
database, with the scan chains in location order (run R13, measured in
run R11) and ordered by tree leaf (run R17). Each hold buffer is counted
against the class of the endpoint that it serves.

====================================================== ============ ========= =========
Source                                                 Estimate     R13       R17
====================================================== ============ ========= =========
SRAM inputs, 1,042 pins with 0.050 ns hold             about 2%     0.42%     0.43%
Wide outputs on early port registers, at FF            about 0.5%   0.13%     0.15%
Wide inputs, counted from the mean arrival             none         0.68%     0.84%
clk_core and clk_media crossings, balanced to 80 ps    about 1%     0.29%     0.46%
Shift paths between trees, lockup latches at changes   about 0.5%   0.003%    0.004%
Short paths within a domain: shift paths               about 1%     4.33%     0.58%
Short paths within a domain: functional paths                       0.19%     0.28%
**Total**                                              **about 5%** **6.04%** **2.73%**
====================================================== ============ ========= =========

The wide inputs need hold buffers in shift mode, where every port has a
minimum input delay of 0 and the scan flop keeps its data-pin hold check
with scan_en at 1. The shift paths within a domain ran between tree
leaves while the chains were stitched by location before the trees were
built, and fell to 0.58% once the chains were ordered by leaf.

8.4 Hits and the DRAM port
--------------------------

The DRAM response channel carries one beat per core cycle, and a read hit
takes two beats, so read hits flow at one line every two core cycles with
no miss, fill or drain in the window. Reads must therefore flow without a
bubble. A drain at full rate reads one line from DRAM every four core
cycles, which is half of the response channel, so hits run at one line
every four cycles during a drain. Rule 12 guarantees the drain one request
in every four cycles under any hit stream.

The DRAM read latency is counted here from the cycle in which a read
request is transferred to the cycle in which its beat 0 is transferred,
with beat 1 in the next cycle. DRAM reads are tracked 32 at a time
(DRAM_TRACK = 32). A read holds its tracker entry from its request
transfer to its beat 1, which is the latency plus one cycle, and the freed
entry serves a request transferred two cycles later, because the count is
registered and the request passes the request register. An entry
therefore turns over in the latency plus 3 cycles, and full rate holds
while

   DRAM_TRACK x cycles per read >= DRAM read latency + 3 cycles.

At one read every two cycles, from hits alone or from hits and a drain
together, this allows read latencies up to 61 core cycles. Above that, hits
run at (latency + 3) / 32 core cycles per line. A drain alone, at one read
every four cycles, is allowed 125 cycles by the tracker, but the
writeback entries bind first at 116 (section 8.5). The Pumice-PCC slice
interface, section 3, states both figures as requirements on the DRAM
cache. A tracker of 64 would raise the tracker's figures to 125 and 253
cycles for about 1,200 more cells (estimate).

The read hit rate of test=workload against the read latency is given
below (run R8).

================= =========================
DRAM read latency Read hits, cycles per line
================= =========================
17 (testbench)    2.000
57                2.000
61                2.000
62                2.030
63                2.060
64                2.089
65                2.119
73                2.358
81                2.596
================= =========================

8.5 Drain and evictions
-----------------------

The drain is bound by the media port, which accepts one beat per media
cycle, that is one line every four core cycles (4.70 ns). Each drain line
also holds three other resources for a while, and each of them keeps the
full rate only while

   entries x lines per entry x 4 cycles >= hold time.

The hold times are given below. Each includes the cycles before a freed
entry is given out again.

=================== ======= ============================================ ====================
Resource            Entries Hold time, in core cycles                    Full rate up to
=================== ======= ============================================ ====================
Writeback entries   32      DRAM read latency + 12, from the DRAM read   DRAM read latency
                            request until the media port takes beat 1    116 cycles
Drain tags          128     media write latency + 19, from the launch    media write latency
                            toward media until the acknowledgement       579 ns
                            reaches the core (16) and the tag is free
Draining-page table 8       media write latency + about 106 for a page   media write latency
                            of one dirty chunk (16 lines), from its      about 477 ns
                            lookup to its clean
=================== ======= ============================================ ====================

A page in the table has at least one dirty 1 KB chunk (16 lines), so the
table holds at least 128 lines, and with all four chunks dirty it holds
512 and never binds. The drain tags then bind at

   128 x 4 cycles >= media write latency / 1.176 ns + 19 cycles,

that is for media write latencies above 579 ns. Beyond the bound a tag
turns over in the media write latency plus 19 cycles, so at 600 ns the
drain runs at (510 + 19) / 128 = 4.13 core cycles per line once the pool
is in use. The epoch of test=drain has 1,024 lines and starts with a
free pool, so its first 128 lines go at full rate and it takes
7 x 530 + 127 x 4 cycles, which is 4.123 core cycles per line, the
figure measured (run R8). An epoch of pages with one dirty chunk each is
bound by the table instead, from about 477 ns. The drain rates measured
in run R8 are given below. The rate target (four core cycles per line at
300 ns) is met in every case.

================================ ============= =========================
Epoch                            Media write   Drain, cycles per line
                                 latency
================================ ============= =========================
16 pages, all chunks dirty       300 ns        4.000
(test=drain)                     580 ns        4.000
                                 590 ns        4.055
                                 600 ns        4.123
                                 700 ns        4.698
64 pages, one dirty chunk each   300 ns        4.000
                                 450 ns        4.000
                                 480 ns        4.041
                                 500 ns        4.151
                                 600 ns        4.739
16 pages, all chunks dirty, DRAM 300 ns        4.000 at 116 cycles,
read latency 101 to 129 cycles                 4.121 at 119, 4.424 at 129
================================ ============= =========================

Evictions that follow misses share the media port with the fills of the
same misses. For a fully dirty victim the port carries 64 lines of two
beats and the fill's 64 reads of one beat, 384 core cycles in all, which
is 6 core cycles for each evicted line. One fill runs at a time, and a
fill ends only once the data of its last read has returned and its tag
is written, so each miss adds about the media read latency plus 45 core
cycles in which no eviction line is sent (514 core cycles a miss at a
read latency of 100 ns, run R8). A run of such misses therefore averages
at least

   (384 + media read latency / 1.176 ns + 45) / 64

core cycles per evicted line, which is 8.0 at 100 ns, however many
writeback entries there are. The bound holds for a long run of misses. A
span counted from the first to the last eviction write, as in the table
below, leaves out the reads of the last fill that follow it, so a few
victims can come out below it.

An eviction line holds its writeback entry from its DRAM read request
until its acknowledgement reaches the core. When the line does not wait
for the port, that is the media write latency plus the DRAM read latency
plus about 40 core cycles (308 cycles at 296 ns with a DRAM read latency
of 17). The entries therefore keep the port's rate while

   WB_ENTRIES x 6 cycles >= media write latency / 1.176 ns + DRAM read latency + 40 cycles,

which allows media write latencies up to about 160 ns at 32 entries and
about 385 ns at 64 at the 850 MHz periods, with a DRAM read latency of
17 cycles. Beyond that the
entries set the rate, about 9.2 core cycles per line at 296 ns with 32
entries, and the lines of one victim that still wait for their
acknowledgements also hold back the evictions of the next fill. Below
those latencies the fills set the rate, and 64 entries are no faster
than 32.

The rates below were measured in run R40 (``make evict-table``) with the
following traffic. Each victim's
set first holds four pages whose four chunks are all dirty, so the victim
is a fully dirty page of 64 lines. Read misses to pages of different
sets, one miss a set, are then issued back to back at the host port, as
fast as host_req_ready allows. The media answers every read after
100 ns and in the order sent, and acknowledges every write after the
latency given. When several responses are due, the media gives the one
that fell due first. The DRAM cache transfers beat 0 of a read 17 core
cycles after its request, with dram_req_ready at 1. The rate is the time
from the first to the last eviction write transferred at the media port,
divided by the number of eviction lines less one, in core cycles of the
grade. Two victims include one boundary between fills, and four include
three. The figure ``evict_cycles_per_line`` of test=fill_evict is the
entry at 296 ns with 32 entries and two victims at the grade's periods.

============= ========== ============ ============ ============ ============
Media write   WB_ENTRIES 850 MHz, two 850 MHz,     1 GHz, two   1 GHz, four
latency                  victims      four victims victims      victims
============= ========== ============ ============ ============ ============
100 ns        32         6.535        7.318        6.866        7.702
146 ns        32         6.598        7.145        6.913        7.443
200 ns        32         7.244        7.545        7.969        8.337
296 ns        32         9.228        9.953        10.000       11.020
385 ns        32         9.874        10.800       11.465       12.784
450 ns        32         11.417       12.416       12.976       14.580
100 ns        64         6.677        8.000        6.787        8.165
146 ns        64         6.630        7.929        6.740        8.094
200 ns        64         6.614        7.906        6.709        8.047
296 ns        64         6.598        7.882        6.709        8.047
385 ns        64         6.598        7.882        6.740        8.094
450 ns        64         6.646        7.953        6.787        8.165
============= ========== ============ ============ ============ ============

Rule 10 issues the writes of an epoch only after every write of older
epochs is acknowledged, so the media port idles at each epoch boundary
for one media write latency and the acknowledgement's return, the
epoch's completion and the next epoch's first DRAM read. The widest gap
between two media writes in test=drain is 310 core cycles at 300 ns (255
of them the write latency, run R8). An epoch of N dirty lines therefore
drains in about N x 4 core cycles plus one DRAM read latency plus one
media write latency, and four small epochs in a row drain at about half
rate. The drain-rate target is defined and measured within one epoch.

8.6 Writeback entries
---------------------

WB_ENTRIES is planned at 64, and 32 to 64 is accepted. The value is set
from the cell count of the first synthesis, to come nearest 50,000 placed
cells. The first full synthesis of the slice gave 56,804 cells at 64
entries and 52,530 at 32 (run R4), so one entry is worth about 130 cells,
and the first routed layout at 64 entries placed 86,074 cells, hold
buffers included (run R2). Every value in the range lies above 50,000, so WB_ENTRIES is set
to 32, the nearest. The writeback buffer selects entries with an index
of log2(WB_ENTRIES) bits, so the value must be a power of two (32 or 64).
The drain rate depends on it only through the DRAM read latency that the
drain tolerates, 116 core cycles at 32 entries (section 8.5). Evictions
that follow misses run at the rate that the fills allow for media write
latencies up to about 146 ns at 32 entries and beyond 385 ns at 64, at
the 850 MHz periods. At shorter latencies 64 entries give no higher rate
than 32, and at 100 ns a lower one (section 8.5).

8.7 RTL freeze
--------------

The RTL is frozen with WB_ENTRIES = 32. Synthesis gives 55,176 cells, and
the routed layout placed 77,712 (run R6) and, with the scan chains ordered
by tree leaf, 70,729 (run R17). At 52% utilization and 1.4:1
the outline is a die of 276.21 x 197.37 um (54,516 um2) around a core of
274.05 x 195.21 um (53,497 um2). A later RTL change needs a reason from a
report, a review finding or a failing test.

8.8 The 1 GHz grade
-------------------

Release 1.2 runs clk_core at 1.0 GHz and clk_media at 500 MHz, still
divided by 2 from the core PLL, with clk_link and pclk unchanged. Its
RTL differs from release 1.1's only in the drain tag search of the
writeback buffer, which is built as a tree and proved equal (run R23),
so every cycle of sections 4 and 8 holds as stated, with WB_ENTRIES = 32.
The core cycle then leaves about 790 ps for logic and wire at SS:

================================================== =========
Item                                               ps
================================================== =========
Period                                             1,000
Setup uncertainty (3%)                             -30
Scan flop clock to output and setup                -100
5% OCV on data and on the uncommon clock path      -45
Local skew between neighbouring flops              -35
**Logic and wire**                                 **about 790**
================================================== =========

The rates of sections 8.4 and 8.5 are counted in core cycles and hold in
those units. Latencies given in ns convert at 1.0 ns a core cycle, so
300 ns of media write latency is 300 core cycles, and the bounds move as
below.

=================================== ===================== ====================
Bound                               850 MHz (release 1.1) 1 GHz (release 1.2)
=================================== ===================== ====================
Drain tags keep the full drain rate media write latency   media write latency
(128 x 4 >= latency + 19 cycles)    up to 579 ns          up to 493 ns
Draining-page table, one dirty      about 477 ns          about 406 ns
chunk a page
Writeback entries, DRAM read        116 core cycles       116 core cycles
latency
Evictions at the port's rate        up to about 160 ns    up to about 135 ns
(32 x 6 >= latency + 17 + 40)
Evictions after misses, cycles a    8.0 at 100 ns media   8.3 at 100 ns media
line at least                       read latency          read latency
=================================== ===================== ====================

test=drain runs at 300 ns, below every bound, and gives 4.000 core cycles
a line at either grade. At 1 GHz a hit takes two core cycles a line,
which is the host link's own line rate (two 256-bit beats at 1 GHz), so
the host response path may lose no link cycle. test=workload gives 2.000
(run R24), and on a real link a few ppm slower than the core, hits are
bound by the link.

9. Verification
===============

The specification and a Python reference model of the slice come before
the RTL. Two Murphi models, one of the messages between host, slice and
media and one of the tag pipeline cycle by cycle, check ownership, data,
order and deadlock at the smallest size at which requests collide. Both
have been run and pass, and each rule that a counterexample showed to be
needed is part of section 4. The Pumice-PCC slice: model check gives the
runs, what the models leave out, and a testbench case for each
counterexample.

The self-checking top-level testbench is written from this specification and
the interface, and checks every response against the reference model. Its
runs are selected by plusarg and are listed below.

================= ============================================================
Run               Covers
================= ============================================================
test=workload     sustained read hits, prints ``FIGURE hit_cycles_per_line``;
                  the activity for power
test=drain        one large epoch at 300 ns media write latency, prints
                  ``FIGURE drain_cycles_per_line``; several epochs and the
                  boundary gap
test=fill_evict   misses with fills, critical line first; dirty evictions and
                  forwarding; WB_ENTRIES below 64
test=fence        fences and epochs, full log, four closed epochs, fence
                  behind queued writes, fence under a hit stream
test=ecc          single and double tag errors injected through ECC_INJECT
test=reset_alone  each reset alone in mid-traffic, with an access in the
                  first cycle after it ends
test=reset_min    resets at 100 ns, alone and together, from a random state
                  and in each cycle of a transfer between clocks
test=hazard       requests meeting on one line, page or set at spacings of 0
                  to 4 cycles; both alignments of clk_media
test=apb          register map, slave errors, counters; in release 1.3 the
                  slice number rule (section 4.13): writes before and after
                  the rule closes, the CONTROL write swept against a passing
                  and a DECODE_ERR request, a core reset alone under
                  traffic, and link and APB resets alone
test=random       random traffic against the reference model
test=directed     three groups of directed cases, with every domain reset
                  between them: one case for each of the design review
                  findings DR-14 to DR-18 (review_cases); one case for each
                  counterexample of the models (model_cases, the
                  Pumice-PCC slice: model check, section 5), each seen to
                  fail on a copy of the RTL with the model's fault; and
                  the mutant cases (mutant_cases): writeback victim slots
                  held while single lines wait for late media
                  acknowledgements, the slot at an eviction's last line,
                  the poison log with only POISON2 free, the pace of
                  fill lines that wait for the DRAM port, and a single
                  error that stores a 0 tag bit as 1 in a clean and in a
                  dirty entry, which must still hit
================= ============================================================

The bench is held to twelve runs, so the three groups share one run.
Each group can also be run alone by its own name, and ``+case=N`` runs
one model case alone.

Sign-off runs in both modes at SS, TT and FF with extracted parasitics.
The project's own scripts measure the targets that the sign-off command
does not: utilization, skew, insertion delay, the clk_core to clk_media
arrival difference, the hold-buffer share, the SLVT share, the latency
from the host FIFO to the DRAM request register, a scan shift simulation
through every chain, and a four-state simulation in which no control
output is unknown after reset. Figures in this specification that come
from a run name it, and the run records keep the rest.
