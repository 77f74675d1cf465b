.. ===========================================================================
.. interface.rst : ports, transfers and registers of the slice
.. ===========================================================================

==========================
Pumice-PCC slice interface
==========================

1. Transfers and clocks
=======================

The slice has four clock domains, each with its own active-low reset pin.
Every port is a valid/ready channel sampled on the rising edge of its clock,
except APB. A transfer takes place in a cycle in which both valid and ready
are 1. Once valid is 1 it stays 1, with the same payload, until the transfer.

The table below lists the clocks and resets.

========== ============ ============ =============================================
Clock      Period       Reset pin    Ports on this clock
========== ============ ============ =============================================
clk_link   1.000 ns     rst_link_n   host_req\_, host_rsp\_
clk_core   1.176 ns     rst_core_n   dram_req\_, dram_rsp\_
clk_media  2.352 ns     rst_media_n  media_req\_, media_rsp\_
pclk       10.0 ns      rst_apb_n    apb\_
========== ============ ============ =============================================

clk_media is clk_core divided by 2 outside the slice. Its rising edges
coincide with every second rising edge of clk_core, and either alignment of
the two may occur.

The periods above are those of releases 1.0 and 1.1. Release 1.2, the
1 GHz grade, runs clk_core at 1.000 ns and clk_media at 2.000 ns, with the
same ports, pins and cycle behavior; every cycle figure of this document
holds for it, and figures in ns that follow from cycles scale with the
clk_core period.

2. Host port
============

2.1 Request
-----------

A read or a fence is one transfer. A write is two transfers: beat 0 carries
line bytes 0 to 31 on host_req_data[255:0] (byte 0 in bits 7:0), and beat 1
carries bytes 32 to 63. Other requests may not be sent between the two
beats of a write. The header fields are listed below.

============= ======= ============================================================
Field         Bits    Meaning
============= ======= ============================================================
op            2:0     0 read, 1 write, 2 fence, 3 to 7 reserved
beat          3       beat number of a write, 0 on reads and fences
reserved      5:4     ignored
tag           21:6    host tag, returned in the response
line address  63:22   host address bits 47:6
============= ======= ============================================================

On beat 1 of a write only the beat field is read. The host address splits
into the set (bits 24:14), the slice (bits 13:12), the 1 KB chunk
(bits 11:10) and the line in the page (bits 11:6). The page tag is bits
47:25. A read, write or fence whose slice field differs from
CONTROL.slice_id is answered with status DECODE_ERR, with a response of
its own kind. Such a fence closes no epoch. A request with a reserved op
is one transfer and is answered with one write acknowledgement at status
DECODE_ERR. Release 1.3 and later releases fix CONTROL.slice_id from the
first request after a core reset that passes this check, as section 5.1
states.
Releases 1.0 to 1.2 allow slice_id to be changed whenever no request is
outstanding, which leaves pages of the old slice number cached (release
notes, limitation 4 of release 1.1).

Without contention (a hit on an idle slice, with dram_req_ready at 1), a
read's DRAM request is transferred at most one link cycle and nine core
cycles after the read's transfer at the host port. A write's DRAM beat 0
is transferred at most one link cycle and ten core cycles after the
transfer of its host beat 1, and its DRAM beat 1 one core cycle later.
At the 850 MHz periods these bounds are 11.6, 12.8 and 13.9 ns, and at
1 GHz 10.0, 11.0 and 12.0 ns. Five of the core cycles, six for a write's
DRAM beat 1, are the pipeline's from the request FIFO's output
(Pumice-PCC slice specification, section 4.3), and the rest cross the
request FIFO.

A beat 1 that does not follow a beat 0 of a write, and a write whose beat 1
never comes because another request follows beat 0, are dropped without a
response and counted in FRAME_ERRORS.

From release 1.5, host_req_ready is 0 in the link cycle after a transfer
that causes a framing drop, and returns to 1 in the next cycle unless
something else holds it low. Such a transfer is either a lone beat 1,
which is itself dropped, or a request that follows an unfinished beat 0,
which drops the held beat 0 and is itself kept. The link then drops at
most one transfer in two link cycles. This is ordinary valid/ready
backpressure, and it costs nothing while the link frames correctly.

The link side counts drops in a 6-bit Gray count, which the core samples
through a two-flop synchronizer and follows by at most one count per
clk_core cycle. The rates at both grades are compared below.

=========== ========= ================ ========= =====================
Grade       clk_link  Drops, at most   clk_core  Counts taken, at most
=========== ========= ================ ========= =====================
850 MHz     1.000 ns  one per 2.0 ns   1.176 ns  one per 1.176 ns
1 GHz       1.000 ns  one per 2.0 ns   1.000 ns  one per 1.000 ns
=========== ========= ================ ========= =====================

At either grade the core takes counts faster than the link can make them,
so the count never runs 64 ahead of the core's and FRAME_ERRORS is exact.
A drop reaches FRAME_ERRORS within one link cycle and five core cycles of
the transfer that causes it (6.9 ns at 850 MHz, 6.0 ns at 1 GHz). The
link cycle is the Gray count register's, and the core cycles are up to two
edges to sample the count, the second synchronizer stage, the core's own
count and the counter register. Drops at the pins are at least 2.0 ns
apart, so at most four fit in that time at 850 MHz and three at 1 GHz.
FRAME_ERRORS therefore trails the drops at the pins by at most four
counts, and equals them once the link has made no drop for 7 ns. A drop
caused by a transfer in the three link cycles before rst_link_n falls, or
before the reset reaches the port, may be left out of FRAME_ERRORS.

Releases up to 1.4 keep host_req_ready at 1 after a drop, so the link can
drop one transfer every 1.0 ns. At the 850 MHz periods the count then
runs 64 ahead after about 400 back-to-back drops, the core takes it as
caught up, and 64 counts are lost each time, so 1,000 back-to-back drops
read about 872.

2.2 Response
------------

Read data takes two transfers, beat 0 then beat 1, with no other response
between them. A write or fence acknowledgement is one transfer with zero
data. Responses may return in any order. The host may not reuse a tag until
its response is complete.

============= ======= ============================================================
Field         Bits    Meaning
============= ======= ============================================================
tag           15:0    tag of the request
kind          17:16   0 read data, 1 write acknowledgement, 2 fence acknowledgement
status        19:18   0 OK, 1 DATA_ERR, 2 MEDIA_ERR, 3 DECODE_ERR
beat          20      beat number of read data, 0 otherwise
reserved      31:21   0
============= ======= ============================================================

A read answered with an error status still carries two beats, with zero
data. A request answered with DECODE_ERR or DATA_ERR has no effect on the
data, and a write acknowledged with either status is not applied. A write
is acknowledged once its line has been queued for the DRAM cache ahead of
every later request, so a later read sees it. A fence is acknowledged when
every write that arrived before it has been written to media and
acknowledged there. A write that arrives after a fence belongs to a later
epoch and is never written to media ahead of a write that arrived before
the fence. Fence acknowledgements return in the order of the fences. A
fence answered with DECODE_ERR is acknowledged at once and is not ordered
with other fences.

The statuses mean:

=========== ====================================================================
Status      Cause
=========== ====================================================================
OK          normal completion
DATA_ERR    the set holds a poisoned way (uncorrectable tag), so the line cannot
            be served or placed
MEDIA_ERR   a fence whose epoch holds a poisoned frame; for the page of a good
            frame moved into later epochs, only the first such fence
            (section 5.2)
DECODE_ERR  reserved op, or an address of another slice
=========== ====================================================================

3. DRAM-cache port
==================

The DRAM-cache line address dram_req_addr[18:0] is {set[10:0], way[1:0],
line in page[5:0]}. A read is one request transfer and returns two response
transfers, beat 0 then beat 1. A write is two request transfers with
dram_req_write at 1 and the same address, beat 0 then beat 1, with no other
request between them, although a cycle with dram_req_valid at 0 may fall
between them. The DRAM cache must execute requests in the order they are
given, so a read after a write to the same address returns the written data,
and read data returns in request order. The slice holds dram_rsp_ready at 1
except while the core domain is in reset or its response path is full.
rst_core_n must also reset the DRAM-cache controller's side of the port,
which drops reads outstanding at the reset without responses.

The slice reaches its rates only if the DRAM cache returns read data
within the latencies below. The read latency is counted from the cycle in
which a read request is transferred to the cycle in which its beat 0 is
transferred, and beat 1 must be transferred in the next cycle. A longer
latency is legal and lowers the rate only.

=========================== ============================ ===================
Traffic                     Rate                         Read latency
=========================== ============================ ===================
Read hits                   one line every 2 core cycles at most 61 cycles
Drain alone                 one line every 4 core cycles at most 116 cycles
=========================== ============================ ===================

The slice tracks 32 DRAM reads at a time. A read holds a tracking entry
from its request transfer to its beat 1, which is the latency plus one
cycle, and an entry freed in one cycle serves a request transferred two
cycles later. Each entry therefore turns over in the latency plus 3
cycles. At one read every two cycles, 32 entries cover 64 cycles, which
leaves 61 for the latency. Beyond it, hits run at (latency + 3) / 32
core cycles per line. A drain line also holds one of the 32 writeback
entries from its DRAM read request until the media port takes it, which
is the latency plus 12 cycles with reuse. At one line every four cycles
these entries cover 128 cycles, which leaves 116. The Pumice-PCC slice
specification, section 8.4, gives the rates measured at other latencies.

4. Media port
=============

The media line address media_req_addr[41:0] is host address bits 47:6. A
read is one request transfer. A write is two request transfers with the same
address and tag, beat 0 then beat 1, with no other request between them.
Tags are chosen by the slice, and the media treats them as opaque. No two
outstanding requests carry the same tag, so at most 256 are outstanding.

For a write the media returns one response transfer with media_rsp_ack at 1
and the request's tag. For a read it returns two transfers with
media_rsp_ack at 0 and the request's tag, beat 0 then beat 1, with no other
response between them. Idle cycles may fall between the two beats. Responses to different requests may come in any
order. The slice holds media_rsp_ready at 1 whenever the media domain is out
of reset, and every response is taken in the cycle that it is presented.

No two writes to one media line are outstanding at once. The media must
store a write once it has accepted the write's second beat, and must drop
its outstanding requests, without responses, while rst_media_n is asserted.

5. APB registers
================

APB follows AMBA APB with wait states. Every register access crosses into
clk_core, so apb_pready stays 0 for several pclk cycles, and it stays 0 while
the core domain is in reset. An address outside the table completes with
apb_pslverr at 1 and read data 0, and so does an address that is not a
multiple of 4. A write to a read-only register is ignored and completes
without apb_pslverr. Addresses are byte addresses of 32-bit registers.
Bits not listed read 0, and writes to them are ignored.

======= ================ ====== ===================================================
Offset  Name             Access Fields
======= ================ ====== ===================================================
0x000   ID               RO     0x5043_0105 (release 1.0: 0x5043_0100,
                                releases 1.1 and 1.2: 0x5043_0101,
                                releases 1.3 and 1.4: 0x5043_0103)
0x004   CONTROL          RW     [1:0] slice_id, reset 0; fixed once a
                                request passes the slice check (5.1)
0x008   STATUS           RO     [0] tags ready, [7:4] current epoch,
                                [10:8] closed epochs outstanding, [11] drain
                                active, [12] fill active, [13] media up,
                                [14] log full, [15] writeback full
                                (release 1.0: bits 14 and 15 read 0)
0x010   ECC_INJECT       RW     [5:0] bit A, [13:8] bit B, [16] double, [31] armed;
                                armed clears when the error is written
0x014   ECC_CORRECTED    RO     corrected tag entries written back, saturating
0x018   ECC_UNCORRECTED  RO     uncorrectable tag entries not in POISONn,
                                saturating
0x020   POISON0          RW     [10:0] set, [13:12] way, [31] valid; writing
0x024   POISON1          RW     valid 0 frees the entry and returns the way to
0x028   POISON2          RW     use
0x02C   POISON3          RW
0x030   HITS             RO     read and write hits
0x034   MISSES           RO     misses that started a fill
0x038   FENCES           RO     fences acknowledged
0x03C   DRAIN_LINES      RO     lines written to media by the drain
0x040   EVICT_LINES      RO     lines written to media by evictions
0x044   FRAME_ERRORS     RO     host transfers dropped by framing
======= ================ ====== ===================================================

The events counted are defined below. Counters are 32 bits and wrap,
except the ECC counters, which saturate. All registers return to their
reset values with rst_core_n, and none is changed by rst_apb_n.

=============== =============================================================
Counter         Counts
=============== =============================================================
ECC_CORRECTED   each corrected tag entry written back, by the slot's own
                write of that way, by the write-back that follows the
                lookup or by a rescan of the set (Pumice-PCC slice
                specification, section 4.5)
ECC_UNCORRECTED each detection of an uncorrectable tag entry whose set and
                way no valid POISON0 to POISON3 holds, by the compare that
                keeps a repeat out of POISONn
HITS            each read or write whose lookup completes on a valid way that
                is not evicting, once, including a read answered from the
                writeback buffer for a page under drain
MISSES          each request whose miss starts a fill, once
FENCES          each fence that closed an epoch, when it is acknowledged,
                with status OK or MEDIA_ERR
DRAIN_LINES     16 for each dirty 1 KB chunk that the drain writes, counted
                as each line is handed to the media port, lines sent again
                after a media reset included
EVICT_LINES     as DRAIN_LINES, for evictions
FRAME_ERRORS    each host transfer dropped by framing, exactly (section 2.1)
=============== =============================================================

A frame that finds every poison register taken by other frames is not
logged, so it is counted again by each lookup that detects it, unless the
last uncorrectable entry detected before it was the same frame. Releases
up to 1.4 count every detection that the tag pipeline reports, and the
pipeline holds back only a repeat of the last frame that it reported, so
lookups A, B, A of two uncorrectable frames in consecutive slots count A
twice. Releases up to 1.5 do not write a corrected entry back when the
same slot writes another way of the set, or when it is the second of two
corrected ways, and do not count it in ECC_CORRECTED.

A request that waits and replays is counted by the lookup that completes
it. A read answered from the writeback buffer for an evicting page, and a
request answered with DECODE_ERR or DATA_ERR, count in neither HITS nor
MISSES.

STATUS.current epoch is the number of epochs closed since the last core
reset, modulo 16.

A read of STATUS returns its fields as they stand in one core cycle, the
sample cycle. In the RTL it is the clk_core cycle that begins at the second
rising edge of clk_core after the first rising edge of pclk that samples
psel and penable both 1 (the end of the access phase's first cycle, with no
earlier access still being acknowledged). In silicon the request
synchronizer can resolve one edge later, so the sample cycle begins at the
second or the third such edge. apb_prdata returns the sampled word when apb_pready
rises, at least two pclk cycles after the sample cycle.

STATUS.log full (bit 14) is 1 in each core cycle in which the epoch log is
full, as the specification defines it (section 4.9, Epochs and drain): 256
entries have been written and not yet walked by the drain. In those cycles
a write that would turn a clean page dirty waits. The bit rises in the core
cycle after the one in which the lookup that turns the 256th unwalked page
dirty writes its log entry, and falls in the core cycle after the one in
which the drain's lookup of a log entry completes, which walks it.

STATUS.writeback full (bit 15) is 1 in each core cycle in which all 32
writeback entries are allocated. The bit rises in the core cycle after the
allocation that takes the last free entry (the cycle in which that line's
DRAM read stands in the writeback buffer's read register), and falls in
the core cycle after an entry is freed: a drain line's entry when the
media port unit takes beat 1 of its write into its request queue of three
beats, which can be before the transfer at the pins, an eviction line's entry when its
media write is acknowledged and no read from the buffer still uses it, and
a line cancelled by a media reset when both its beats are held.

Release 1.0 reads STATUS bits 14 and 15 as 0.

5.1 Slice number
----------------

From release 1.3 the slice number is fixed while the slice may hold pages.
CONTROL.slice_id closes at the first host request after a core reset that
passes the slice check: a read, a write's beat 0 or a fence whose slice
field (host address bits 13:12) equals CONTROL.slice_id. The check is made
in the core cycle in which the request is taken from the host request
FIFO. A request answered with DECODE_ERR, including one with a reserved
op, does not close it, so a slice whose first requests arrive before
software has written its number still takes the write. The register stays
closed until the next core reset. The outcome of a write to CONTROL is
given below.

============================== ==============================================
Write to CONTROL               Outcome
============================== ==============================================
before the rule closes         slice_id takes the written value, apb_pslverr 0
same slice_id, at any time     completes normally, apb_pslverr 0
other slice_id, once closed    refused: slice_id unchanged, apb_pslverr 1,
                               apb_prdata 0
============================== ==============================================

A write takes effect in its sample cycle, the core cycle defined above for
STATUS reads, and the new value holds from the next core cycle. A request
taken from the FIFO in the sample cycle is checked against the old value.
A write that would change slice_id in the same core cycle as the request
that closes the rule is therefore refused, since that request was checked
against the old number. A write one core cycle earlier takes effect, and
the request is checked against the new number.

Only rst_core_n opens the rule again, and it also returns slice_id to 0.
rst_link_n, rst_media_n and rst_apb_n alone change neither the rule nor
slice_id. Software must write slice_id after each core reset and before
the slice's first request, and must read apb_pslverr of that write: a
refused write means that a request of the old number has passed.

5.2 Other registers
-------------------

ECC_INJECT flips bit A (and bit B when double is 1) of
the 39-bit code word of the next tag entry that a host write or a fill
writes. Bit numbers 0 to 31 are data bits and 32 to 38 check bits, and
numbers 39 to 63 flip nothing, so a double injection with one such number
acts as a single-bit error. With A equal to B, one bit is flipped.
Writing POISONn with valid 1 poisons that frame exactly as a detected
uncorrectable error does. Writing valid 0 rewrites the frame as invalid
if its entry is still uncorrectable, without logging or counting it
again, and leaves a good entry as it is. While a frame with a good entry
is poisoned, the drain that reaches its dirty page moves the page into
the current epoch instead of writing it, and only the first of those
fences completes with MEDIA_ERR, so after the clear the page is written
to media by the drain of the epoch that then holds it. A page whose drain
lookup came before the poison is written and cleaned as usual, and its
fence completes with OK. Counter events reach the registers one core
cycle after the decision that causes them.

6. Resets
=========

Each reset pin is asserted low, asynchronously to every clock, and must stay
low for at least 100 ns. The slice samples each pin in every domain that
shares a FIFO, a port or a handshake with it, and a reset takes effect in
each of those domains three of its clock edges after the pin changes. No
port accepts a transfer while the logic behind it is in reset. A port can
take a transfer up to the fourth edge of its clock after the pin falls. A
transfer
accepted in the few cycles between the pin falling and the reset reaching
that port is treated like any other request in flight at the reset.

The effect of each reset in its own domain is listed below.

=========== ===================================================================
Reset       Effect in its own domain
=========== ===================================================================
rst_link_n  Clears the host port registers, the link sides of both host FIFOs
            and the host framing. host_req_ready and host_rsp_valid are 0.
rst_core_n  Clears the core domain. Requests in flight are lost without a
            response. After release the tag array is invalidated by a walk
            of 2,048 core cycles, during which host_req_ready stays 0. The
            content of the DRAM cache is lost with the tags, so dirty data
            not yet written to media is lost, every line then reads the
            media's content, and a later fence covers only writes that
            arrive after the reset. The epoch counter, configuration and
            counters return to their reset values.
rst_media_n Clears the media port registers, the line framing and the count
            of outstanding media requests. Outstanding media requests are
            lost. media_req_valid is 0 and media_rsp_ready is 0.
rst_apb_n   Clears the APB interface, and apb_pready is 0 until the reset
            ends. An access in progress is dropped on the APB side.
=========== ===================================================================

The effect of each reset on the other domains is listed below. The same
minimum length of 100 ns covers every case, because the slowest chain,
rst_core_n into pclk, needs 70 ns (Pumice-PCC slice specification,
section 2.3).

=========== ===================================================================
Reset       Effect on the other domains
=========== ===================================================================
rst_link_n  The core sides of both host FIFOs are held in reset. Requests
            still in the request FIFO are lost: a write there is not
            applied, and a fence there closes no epoch. A write whose
            header has left the FIFO while its beat 1 is still in it is
            lost too. Requests that have
            left the FIFO are finished in the core, and their responses are
            dropped. host_req_ready stays 0 until both sides have left
            reset and every one of those requests has finished. The host
            therefore cannot tell which of its unacknowledged writes were
            applied, except that they form a prefix in arrival order.
rst_core_n  Both sides of both host FIFOs and the core side of the media
            port are held in reset. Host
            framing is kept in the link domain: a write cut by the reset is
            dropped whole. A response already presented on the host port
            stays presented until it is taken. A read is presented only
            once both its beats are held in the link domain, so its beat 1
            then follows. Responses not yet presented are lost. Media
            line framing is kept in the media domain, so a media write is
            presented whole or not at all, and a media write presented
            before the reset still completes on media. After release, new
            media requests wait until every media response outstanding at
            the reset has returned and been dropped. apb_pready stays 0
            while the core is in reset. An APB access in progress is
            completed after the core leaves reset, on the reset register
            values, and an access that the core had done but whose
            acknowledge had not reached pclk is done again.
rst_media_n The core side of the media port is held in reset and STATUS.media
            up is 0. After release the fill's outstanding reads and the
            eviction lines still held are sent again, and every page in the
            draining-page table is drained again from DRAM, because a page's
            dirty bits are cleared only at its last media acknowledgement.
            Fences then complete normally. Host requests are accepted
            throughout and wait where they need the media.
rst_apb_n   None. The APB handshake is four-phase, so the core side returns
            to idle by itself once the APB side has dropped its request, and
            an access cut by the reset is done whole or not at all.
            Configuration and counters live in the core domain and keep
            their values.
=========== ===================================================================

After any reset, a transfer presented in the first cycle in which the
port's ready is 1 is accepted normally. Resets asserted together have the
union of their effects.

7. Requests that meet
=====================

The tables below give the outcome of every case in which two requests, or
a request and an internal activity, meet on one address or one resource.
Where the outcome does not fix an order, the order is free and a check
must accept either. *Earlier* and *later* refer to the order of arrival at
the host request port. The terms evicting, under fill, under drain and
draining are those of the Pumice-PCC slice specification, section 4.4.

7.1 Same line
-------------

The cases below concern two requests to one 64-byte line.

==== =================================== ====================================================
Case Requests                            Outcome
==== =================================== ====================================================
L1   two reads                           Both return the same data. Response order is free.
L2   read after a write, the write not   The read returns the write's data, whether the write
     yet acknowledged                    was a hit or waited in the queue.
L3   write after a read                  The read returns the data from before the write.
                                         Response order is free.
L4   two writes                          Applied in arrival order, and the later data stays.
                                         Acknowledgement order is free.
L5   read of a line of an evicting page  Waits until the fill has ended, then continues as
     during the fill                     L6 or L7.
L6   read, after the fill, of a line     Answered from the writeback buffer with the latest
     held for the eviction               data, and no fill starts. If the line's media
                                         acknowledgement frees it first, the read misses and
                                         fills, with the same data.
L7   read, after the fill, of a line of  Waits until the eviction's last acknowledgement,
     the evicted page not held in the    then misses and fills.
     buffer
L8   write to a line of an evicting page Waits until the eviction's last acknowledgement,
     or of a page with eviction lines    then misses, fills and writes.
     held
L9   two media writes of one line        Never outstanding together. The second is sent after
                                         the first's acknowledgement.
==== =================================== ====================================================

7.2 Same page
-------------

The cases below concern requests to different lines of one 4 KB page.

==== =================================== ====================================================
Case Requests                            Outcome
==== =================================== ====================================================
P1   request to a page under fill        A read miss that started the fill receives its
                                         critical line as soon as it arrives, and a write miss
                                         that started it waits. Every other request to the
                                         page waits too. All of them hit once the tag is
                                         written valid.
P2   request to a page that has a        Joins the wait queue behind it and is served after it.
     request in the wait queue
P3   request to a page under drain       Waits until the drain has read the page's last line.
P4   write to a draining page            Waits until the page's last media acknowledgement.
                                         It then turns the page dirty in the current epoch.
P5   write that hits a page dirty in a   Waits until the drain has cleaned the page (P4), then
     closed epoch                        turns it dirty in the current epoch.
P6   miss to a page with eviction lines  A read of a held line is answered as in L6. Any other
     unacknowledged                      request waits until the last acknowledgement, then
                                         fills.
P7   write to a page dirty in the        Hits and sets the chunk's dirty bit. No log entry is
     current epoch                       written.
==== =================================== ====================================================

7.3 Same set
------------

The cases below concern requests to different pages of one set.

==== =================================== ====================================================
Case Requests                            Outcome
==== =================================== ====================================================
S1   lookup 1 to 3 cycles behind a tag   Uses the in-flight entry. A victim chosen by the
     update of the same set              request ahead is seen as evicting.
S2   two misses                          The first starts the fill. The second waits, because
                                         one fill runs at a time, and then chooses among the
                                         other ways.
S3   miss with no victim candidate       Waits until a way becomes a candidate: invalid, clean,
                                         or dirty in an epoch that may be written now, and
                                         neither poisoned, under drain nor draining.
S4   victim under drain                  Never chosen (S3).
S5   miss in a set with a poisoned way   Completes with DATA_ERR: a read with two beats of zero
                                         data, a write with an acknowledgement whose data is
                                         dropped. A hit on another way of the set is served
                                         normally.
==== =================================== ====================================================

7.4 Shared resources
--------------------

The cases below concern a resource that several activities share.

==== =================================== ====================================================
Case Resource                            Outcome
==== =================================== ====================================================
B1   fill under eviction                 The fill writes its line at a position into DRAM
                                         only once the victim's line there is clean or held in
                                         the writeback buffer. The fill goes at the eviction's
                                         pace.
B2   writeback buffer full               New eviction lines and drain reads wait. Media
                                         acknowledgements are always taken, so entries free.
B3   fill buffer full                    No new fill read is sent. Media responses are always
                                         taken.
B4   wait queue full                     The tag pipeline stalls, and host_req_ready falls once
                                         the request FIFO is full.
B5   DRAM port between hits and drain,   Hits first, but drain, eviction and fill traffic gets
     eviction and fill                   at least one request in every four cycles.
B6   epoch log full                      The current epoch is closed without a fence, once,
                                         if it holds a log entry and fewer than four epochs
                                         are closed. A write that would turn a page dirty
                                         waits until the drain has read log entries.
B7   media request tags                  No two outstanding requests carry one tag.
B8   APB write to POISONn or             Takes effect for lookups and tag writes that start
     ECC_INJECT during traffic           after the access completes. For those in flight the
                                         order is free.
==== =================================== ====================================================

7.5 Fences and epochs
---------------------

The cases below concern fences, epochs and the writes around them.

==== =================================== ====================================================
Case Requests                            Outcome
==== =================================== ====================================================
F1   fence behind an earlier write that  The fence waits. The write joins the epoch that the
     waits in the queue                  fence closes.
F2   write after a fence that waits      Held at the ingress, with every request behind it,
                                         until the fence has closed its epoch. It joins the
                                         next epoch.
F3   read after a fence that waits       Served if no held write is ahead of it. The order of
                                         its response and the fence acknowledgement is free.
F4   fence with four closed epochs       Waits until the oldest epoch completes. Later writes
     outstanding                         are held as in F2.
F5   two fences                          Acknowledged in order. A fence whose epoch holds no
                                         dirty page is acknowledged as soon as every older
                                         epoch is.
F6   eviction of a page dirty in the     Its media writes count toward that epoch, and the
     epoch being drained                 fence waits for their acknowledgements.
F7   fence of an epoch with a poisoned   Completes with MEDIA_ERR. Fences of later epochs
     frame                               complete with OK.
F8   fence under a steady hit stream     Acknowledged, because the drain gets a DRAM request
                                         in every four cycles (B5).
==== =================================== ====================================================

7.6 Resets during transfers
---------------------------

The cases below concern a reset that meets a transfer. Section 6 gives the
full effect of each reset.

==== =================================== ====================================================
Case Reset and transfer                  Outcome
==== =================================== ====================================================
X1   rst_link_n between the beats of a   The write is dropped whole, without a response.
     host write
X2   rst_link_n with requests in the     They are lost. A write there is not applied, and a
     request FIFO                        fence there closes no epoch. So is a write whose
                                         beat 1 is still there.
X3   rst_link_n with requests past the   They finish. Their responses are dropped, and
     request FIFO                        host_req_ready stays 0 until they have.
X4   rst_core_n between the beats of a   The write is dropped whole, without a response.
     host write
X5   rst_core_n after beat 0 of a read   Beat 1 is sent with its data and status.
     response has been sent
X6   rst_core_n with dirty lines not yet They are lost. Every line then reads the media's
     on media                            content.
X7   rst_core_n during a media write     The line is presented whole or not at all. Responses
     line                                outstanding at the reset are dropped.
X8   rst_media_n with fill reads,        Fill reads and held eviction lines are sent again.
     evictions and drain writes          Pages in the draining-page table are drained again.
     outstanding
X9   rst_media_n between the beats of a  The read is sent again whole.
     fill read response
X10  rst_apb_n during an access          The access is done whole or not at all.
X11  rst_core_n during an APB access     The access completes after the core leaves reset,
                                         on the reset register values.
X12  any reset, access in the first      Accepted normally.
     cycle with ready at 1 after it
==== =================================== ====================================================
