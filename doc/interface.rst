.. ===========================================================================
.. interface.rst : ports, transfers and registers of the slice
.. ===========================================================================

==========================
Pumice-PCC slice interface
==========================

1. Overview
===========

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
47:25. A request whose slice field differs from CONTROL.slice_id, or whose
op is reserved, is answered with status DECODE_ERR.

A beat 1 that does not follow a beat 0 of a write, and a write whose beat 1
never comes because another request follows beat 0, are dropped without a
response and counted in FRAME_ERRORS.

2.2 Response
------------

Read data takes two transfers, beat 0 then beat 1, with no other response
between them. A write or fence acknowledgement is one transfer with zero
data. Responses may return in any order; the host may not reuse a tag until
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
data. A write is acknowledged once its line is held in the DRAM cache or in
the writeback buffer, so a later read sees it. A fence is acknowledged when
every write acknowledged before the fence arrived has been acknowledged by
the media.

The statuses mean:

=========== ====================================================================
Status      Cause
=========== ====================================================================
OK          normal completion
DATA_ERR    the set holds a poisoned way (uncorrectable tag), so the line cannot
            be served or placed
MEDIA_ERR   a fence whose epoch holds a poisoned frame, or a read whose
            response was cut by a core reset
DECODE_ERR  reserved op, or an address of another slice
=========== ====================================================================

3. DRAM-cache port
==================

The DRAM-cache line address dram_req_addr[18:0] is {set[10:0], way[1:0],
line in page[5:0]}. A read is one request transfer and returns two response
transfers, beat 0 then beat 1. A write is two request transfers with
dram_req_write at 1 and the same address, beat 0 then beat 1, with no other
request between them. Read data returns in request order. The slice holds
dram_rsp_ready at 1 except while the core domain is in reset or its response
path is full.

4. Media port
=============

The media line address media_req_addr[41:0] is host address bits 47:6. A
read is one request transfer. A write is two request transfers with the same
address and tag, beat 0 then beat 1, with no other request between them.
Tags are chosen by the slice, and the media treats them as opaque.

For a write the media returns one response transfer with media_rsp_ack at 1
and the request's tag. For a read it returns two transfers with
media_rsp_ack at 0 and the request's tag, beat 0 then beat 1, with no other
response between them. Responses to different requests may come in any
order. The slice holds media_rsp_ready at 1 whenever the media domain is out
of reset, and every response is taken in the cycle that it is presented.

No two writes to one media line are outstanding at once.

5. APB registers
================

APB follows AMBA APB with wait states. Every register access crosses into
clk_core, so apb_pready stays 0 for several pclk cycles, and it stays 0 while
the core domain is in reset. An address outside the table completes with
apb_pslverr at 1 and read data 0. Addresses are byte addresses of 32-bit
registers.

======= ================ ====== ===================================================
Offset  Name             Access Fields
======= ================ ====== ===================================================
0x000   ID               RO     0x5043_0100
0x004   CONTROL          RW     [1:0] slice_id, reset 0
0x008   STATUS           RO     [0] tags ready, [7:4] current epoch,
                                [10:8] closed epochs outstanding, [11] drain
                                active, [12] fill active, [13] media up
0x010   ECC_INJECT       RW     [5:0] bit A, [13:8] bit B, [16] double, [31] armed;
                                armed clears when the error is written
0x014   ECC_CORRECTED    RO     corrected tag errors, saturating
0x018   ECC_UNCORRECTED  RO     uncorrectable tag errors, saturating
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

Counters are 32 bits and wrap, except the ECC counters, which saturate.
ECC_INJECT flips bit A (and bit B when double is 1) of the 39-bit code word
of the next tag entry that a host write or a fill writes. Bit numbers 0 to
31 are data bits and 32 to 38 check bits.

6. Resets
=========

Each reset pin is asserted low, asynchronously to every clock, and must stay
low for at least 100 ns. The slice samples each pin in every domain that
shares a FIFO, a port or a handshake with it.

=========== ======================================================================
Reset       Effect
=========== ======================================================================
rst_link_n  Clears both host FIFOs and the host framing. host_req_ready and
            host_rsp_valid stay 0 until both sides have left reset and every
            request accepted before the reset has finished in the core. The
            responses of those requests are dropped.
rst_core_n  Clears the core domain and the tag array (a walk of 2,048 cycles
            after release, with host_req_ready at 0). Requests in flight are
            lost without a response. Host framing is kept in the link domain:
            a write cut by the reset is dropped whole, and a read response
            whose beat 0 has been sent is completed with status MEDIA_ERR.
            Media requests wait until every older media response has returned
            and been dropped.
rst_media_n Clears the media domain. Outstanding media requests are lost. The
            fill's reads and the eviction lines still held are sent again, and
            every page in the draining-page table is drained again from DRAM,
            because a page's dirty bits are cleared only at its last media
            acknowledgement. Fences complete normally once that is done.
rst_apb_n   Clears the APB interface. Configuration and counters live in the
            core domain and keep their values.
=========== ======================================================================
