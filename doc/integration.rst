.. ===========================================================================
.. integration.rst : notes for integrating the slice at chip level
.. ===========================================================================

===================================
Pumice-PCC slice integration notes
===================================

1. Design
=========

``pcc_slice`` is one slice of the persistent DRAM-cache controller. The
controller places four instances, interleaved by 4 KB page, and gives each
its slice number through the CONTROL register (Pumice-PCC slice interface,
section 5). The slice is a hard block in ASAP7 with a die of
276.21 x 197.37 um (1.4:1, long edge north) around a core of
274.05 x 195.21 um, with 8 SRAM macros inside. Its function and ports are
specified in the Pumice-PCC slice specification and the Pumice-PCC slice
interface.

Every figure in these notes comes from the release database of release
1.0, which ``make signoff`` rebuilt from a fresh clone of commit 18dd833
in run R19, unless another run is named.

1.1 Release 1.1
---------------

Release 1.1 is release 1.0 changed by a functional ECO on its routed
database (run R20), signed off in run R21 from a fresh clone, which
rebuilt both layouts and views identically. STATUS bit 14 reads 1 while the epoch log is full,
STATUS bit 15 reads 1 while every writeback entry is allocated, and ID
reads 0x5043_0101 (interface, section 5). For the top level nothing else
changes. Ports, pin shapes, pin order, outline, clock tree and the place
of every release 1.0 cell are those of release 1.0, which the sign-off
command's frozen check confirmed. The ECO added 82 cells on the
west side, between x = 28 and 50 um and y = 31 and 100 um, and removed
18, all of them in the APB read-data logic. Slack and clock latency
moved by less than 0.2 ps, and the skew of each tree by less than
0.4 ps (pclk, section 3.4), so the clock arrivals, port budgets and
hold figures of these notes hold for both releases.

The shift-mode SDC view of release 1.1 holds the scan flops' SE pins at 1
where release 1.0's held the scan_en port. The 19 clock gates' SE pins are
left free, because OpenSTA passes no rising clock edge through a gate
whose SE is held at 1. A fresh OpenSTA session then times the host and
media ports in shift mode, which it could not with release 1.0's view.
The func view is written exactly as before.

2. Hand-off views
=================

2.1 Contents
------------

``make views`` builds the views below from the release 1.1 database into
``build/eco1/views``, and ``make views-1.0`` builds release 1.0's from its
own database into ``build/flow/views``. None of them is kept in the
repository.

===================== ============================================ ============ ==========================================
File                  Contents                                     Mode, corner Leaves out
===================== ============================================ ============ ==========================================
pcc_slice.gds         layout with the standard cells merged        one          the SRAMs' layout: the kit's SRAM views
                                                                                are abstracts, so the 8 macros are empty
                                                                                cells
pcc_slice.v           routed netlist with scan, clock trees,       one          nothing
                      repair, tap and filler cells
pcc_slice.spef        extracted parasitics at nominal RC           every corner per-corner RC (the kit has one set of
                                                                                extraction rules)
pcc_slice.lef         abstract with the signal pins, the M9 supply one          timing
                      pins and blockages on M1 to M9
pcc_slice_slow.lib    timing model at SS (0.63 V, 100 C)           func         shift timing, exceptions with -through
pcc_slice_typical.lib timing model at TT                           func         or -to, the on-chip variation derate of
pcc_slice_fast.lib    timing model at FF                           func         the clock-to-output arcs
pcc_slice_func.sdc    constraints of func as timed on the layout,  func         nothing from the sign-off installation
                      reference pins resolved
pcc_slice_shift.sdc   constraints of shift, as above               shift        as above
===================== ============================================ ============ ==========================================

Each Liberty model is written in a session of its own, with only its
corner's libraries loaded, from the constraints without their driving
cells, so that no other corner's delays and no port driver enter its
arcs. Paths through the SRAMs rest on the kit's typical-only SRAM views
at every corner, so their figures are estimates.

2.2 Loading the views
---------------------

``make check-views`` reads each view back in fresh timing sessions as the
top level would (``scripts/view_load.py``): the LEF and each Liberty model
with the kit's views under a small top that instantiates the block
(``tests/cases/view_top``), and the netlist with its SPEF and each mode's
SDC at SS, TT and FF. In run R19 every session loaded with no unresolved
object, and the model's worst port slacks agreed with flat timing within
0.7 ps in every port group.

A flat session reads the kit's technology and cell LEFs, the SRAM LEFs,
the kit's cell Liberty of the corner first (so that times are in ps), the
SRAM Liberty, ``pcc_slice.v``, ``link_design pcc_slice``,
``pcc_slice.spef`` and one of the two SDC files. A session with the model
reads the same LEFs with ``pcc_slice.lef``, the cell and SRAM Liberty and
``pcc_slice_CORNER.lib``, and then the top's netlist and constraints.

The model's arcs count from the block's clock pins and hold the clock
insertion. To agree with flat timing the top level must do three things:

1. propagate its clocks,
2. launch and capture each slice port at the clock arrival of the port's
   reference register (section 3.3), the late arrival for ``-max`` budgets
   and the early one for ``-min``,
3. apply the slice's own derates to the instance
   (``set_timing_derate -cell_delay -early 0.95`` and ``-late 1.05``).

Read with ideal clocks, the timer takes the model's shortest clock path
for setup and its longest for hold, and in run R19 it read the ports up
to 76 ps too optimistic for setup and 58 ps for hold. Without the
derates, the outputs read 24 to 36 ps too optimistic for setup and 12 to
13 ps for hold.

In release 1.0's shift-mode SDC view OpenSTA finds no path on the host
and media ports. Their budgets count from a clk_link and a clk_media
reference register behind clock gates whose SE pin the view holds at 1
through scan_en, and OpenSTA passes no rising edge through such a gate.
Release 1.1's view holds the scan flops' SE pins instead (section 1.1).
Read from it on the release 1.0 netlist and the sign-off parasitics, the
host and media groups are all timed in shift mode, with worst hold slacks
of 20.1 ps (host inputs) and 16.3 ps (media inputs) at FF.

The model's worst port slacks of run R19, read as above, are compared
with flat timing below (ps, setup at SS and hold at FF, func).

========= ========= ====== ====== ====== ====== ====== ======
Clock     Direction Setup  Setup  Diff   Hold   Hold   Diff
                    model  flat          model  flat
========= ========= ====== ====== ====== ====== ====== ======
clk_core  in        127.3  128.0  -0.7   50.9   50.9   0.0
clk_core  out       152.2  152.2  +0.1   39.3   39.1   +0.1
clk_link  in        13.9   14.3   -0.4   62.0   62.0   0.0
clk_link  out       132.1  132.6  -0.5   38.7   38.9   -0.2
clk_media in        471.0  470.5  +0.4   77.9   77.9   +0.1
clk_media out       868.4  869.0  -0.6   48.8   48.9   0.0
pclk      in        4243.8 4244.2 -0.4   6.8    7.0    -0.2
pclk      out       4496.7 4497.3 -0.5   57.5   57.7   -0.2
========= ========= ====== ====== ====== ====== ====== ======

3. Clocks and port timing
=========================

3.1 Clocks
----------

The four clocks enter on the south edge and each drives its own tree
inside the slice. What the top level must provide at the pins is given
below.

========== ========== ======================================================
Clock      Period     What the top level must provide
========== ========== ======================================================
clk_core   1.176 ns   from the controller PLL
clk_media  2.352 ns   clk_core divided by 2 from the same PLL, rising edges
                      on rising edges of clk_core, either alignment
clk_link   1.000 ns   from the host link layer, asynchronous
pclk       10.0 ns    APB clock, asynchronous
========== ========== ======================================================

The paths between clk_core and clk_media are timed inside the slice with
both clocks arriving at their pins at the same time. The slice holds the
arrival difference of its two trees at the crossing flops to at most
80 ps, and run R19 measured 40.1 ps at SS and 27.6 ps at FF. Any
difference between the two pins at the top level adds to that figure, so
the top level must deliver both pins from one point with matched delay,
or time the crossing paths flat.

In shift mode the tester drives all four clock pins at 100 MHz in phase.
The four trees are built to one insertion delay, so they line up at the
flops within the skew of each tree.

3.2 Clock trees
---------------

The insertion delay and skew of each tree, over every sink (SRAM clock
pins and lockup latches included), are given below from run R19
(``scripts/clock_tree.py``, late arrivals with the 5% derate, in ps).

=========== ======================== ======================== ========================
Clock       SS min / max / skew      TT min / max / skew      FF min / max / skew
=========== ======================== ======================== ========================
clk_core    276.4 / 338.6 / 62.2     209.7 / 262.3 / 52.6     167.1 / 219.9 / 52.8
clk_link    294.2 / 317.3 / 23.1     218.4 / 237.6 / 19.2     175.0 / 195.3 / 20.2
clk_media   292.1 / 320.0 / 27.9     217.7 / 244.6 / 26.9     175.3 / 201.8 / 26.5
pclk        304.9 / 309.4 / 4.5      226.0 / 230.0 / 4.0      179.0 / 183.0 / 4.0
=========== ======================== ======================== ========================

The latest sink of clk_core is the clock pin of a tag SRAM, whose own
clock buffer stands beside its leaf buffer and about 95 um from the pin.
The sign-off command reports the clock latency as the mean arrival over
the sinks of the clock with the largest mean, counted as in section 3.4,
which is pclk at SS (288.5 ps in run R19).

3.3 Reference edge of the port budgets
--------------------------------------

Port delays count from the clock arrival at one reference register of
each clock, chosen at the mean arrival of that clock's port registers,
not from the clock pin. The written SDC names each reference register's
clock pin with ``-reference_pin``. The top level must launch every input
and capture every output relative to that arrival, given below from run
R19 (early and late arrival, in ps).

=========== ================= ================= =================
Clock       SS early / late   TT early / late   FF early / late
=========== ================= ================= =================
clk_core    245.3 / 287.5     186.3 / 217.3     153.0 / 177.5
clk_link    255.7 / 301.3     192.5 / 225.3     156.6 / 182.2
clk_media   252.0 / 297.5     190.0 / 222.8     155.6 / 181.5
pclk        269.5 / 306.1     200.0 / 227.0     159.0 / 180.0
=========== ================= ================= =================

The port registers of each clock lie within 22.6 ps of their
mean (the sign-off command's port-skew check, run R19). The budgets
below are the specification's, counted from that reference.

========= ========== =========== =========== ============ ============
Interface Clock      Input max   Input min   Output max   Output hold
========= ========== =========== =========== ============ ============
Host      clk_link   450 ps      40 ps       450 ps       30 ps
DRAM      clk_core   470 ps      40 ps       530 ps       30 ps
Media     clk_media  1,060 ps    60 ps       940 ps       40 ps
APB       pclk       5.0 ns      0           5.0 ns       0
========= ========== =========== =========== ============ ============

Input max is the time after the reference at which an input has settled.
Output max is the time that the top level needs between the slice's
output and its capture edge, and output hold the time that the slice
keeps an output after the reference edge. The port budgets are set with
a BUFx4 driver and a 5 fF load on every port. Scan, reset and clock ports
are budgeted at 3.0 ns in and out in both modes, and every port in shift
mode.

3.4 Skew figures of release 1.1
-------------------------------

Two skew figures are reported for the routed layout of release 1.1 in
run R21. The project's clock-tree check (``scripts/clock_tree.py``) gives
62.2 ps, and the sign-off command gives 50.5 ps (its ``clock_skew_ns``
figure). Both are the latest minus the earliest clock arrival over the
sinks of one clock. Neither applies clock reconvergence pessimism
removal, because both read arrivals and time no path. They differ in the
sinks, edges and arrivals that they take, as listed below. The
specification's limit of 80 ps within each domain is held by the
clock-tree check.

============ ========================================= =========================================
Item         Clock-tree check                          Sign-off command
============ ========================================= =========================================
Sinks        clock pins of the 18,482 flops, the 10    the same flops and lockup latches, with
             lockup latches and the 8 SRAMs            the SRAM clock pins left out
Clock gates  not sinks, the flops behind them counted  as in the clock-tree check
Edge         rising edge at every sink                 active edge of each sink, which is the
                                                       falling edge at the DLLx1 lockup latches
Arrival      late arrival with the 5% late derate      midway between the early arrival (5%
                                                       early derate) and the late one
Clocks       each of the four trees on its own         each of the four trees on its own
Modes        func                                      func and shift
Corners      SS, TT and FF, a figure for each          SS, TT and FF, keeping only the largest
                                                       figure over every clock, mode and corner
============ ========================================= =========================================

The check's 62.2 ps is clk_core at SS, from ``u_apb.read_word[0]`` at
276.5 ps to the clock pin of the tag SRAM ``u_tag_pipe.u_tag_way1.u_ram``
at 338.6 ps (section 3.2). Without the SRAM clock pins the same sessions
give 42.4 ps for clk_core. The command's 50.5 ps is clk_media at SS in
func, from a media port flop at 271.3 ps to the falling edge at the
lockup latch ``scan_lockup_7_1`` at 321.7 ps, and its next largest is
pclk at SS with 50.2 ps, set by the falling edge at ``scan_lockup_0_1``.
The check reads these two trees at 27.9 and 4.8 ps, because it takes the
rising edge at the same latches. Over the flops alone the two agree
within 3.5 ps for every tree and corner, so the SRAM clock pins and the
latches' falling edge account for the rest.

The skew of each tree in release 1.1, as the clock-tree check defines
it, is given below from the sessions that the check ran on the release
1.1 layout in run R21 (``build/eco1/checks/clock_tree``, func, in ps).

=========== ====== ===== ===== =====
Clock       Sinks  SS    TT    FF
=========== ====== ===== ===== =====
clk_core    13,669 62.2  52.6  52.8
clk_link    3,228  23.1  19.2  20.2
clk_media   1,528  27.9  26.9  26.5
pclk        75     4.8   4.3   4.2
=========== ====== ===== ===== =====

These equal release 1.0's figures in section 3.2, except that pclk's
skew is larger by 0.35 ps at SS, 0.26 ps at TT and 0.21 ps at FF.

4. Resets
=========

The four reset pins are active low and may be asserted asynchronously,
alone or together, at any time. Each must be held low for at least
100 ns. The slice synchronizes each pin in every domain that uses it, so
the top level needs no reset synchronizer of its own for the slice.

What a reset of one domain alone does is given below. The Pumice-PCC
slice interface, section 6, gives the full effect on each port.

=========== ================================================================
Reset       Effect when asserted alone
=========== ================================================================
rst_link_n  The host port stops and its framing is cleared. Requests still
            in the request FIFO are lost. Requests that have left it are
            finished in the core and their responses dropped, and
            host_req_ready stays 0 until they have finished.
rst_core_n  Requests in the core are lost without a response, and the
            DRAM cache's content is lost with the tags, so dirty data not
            yet on media is lost. After release the slice walks its 2,048
            tag sets (2,048 core cycles, 2.4 us) with host_req_ready at 0.
            CONTROL.slice_id returns to 0, so software must write it again
            before host traffic. A read response whose beat 0 has been
            sent is completed, and a media write already presented
            completes on media.
rst_media_n Outstanding media requests are lost. After release the fill's
            reads and the held eviction lines are sent again, every page in
            the draining-page table is drained again from DRAM, and fences
            then complete normally. Host requests are accepted throughout.
rst_apb_n   An APB access in progress is done whole or not at all.
            Configuration and counters keep their values.
=========== ================================================================

5. Scan
=======

The slice has full scan in 8 chains with the ports below.

========== ========= ===================================================
Port       Direction Use
========== ========= ===================================================
scan_en    input     1 in shift, 0 in functional operation
scan_in    input     [7:0], one chain each
scan_out   output    [7:0], one chain each
========== ========= ===================================================

The chains hold 2,311, 2,311 and six times 2,310 flops (18,482 in all)
with 10 lockup latches, in run R19. Each takes its share of the pclk,
clk_link and clk_media flops first and ends in clk_core flops, since the
scan outputs are timed on clk_core. A lockup latch sits at each change of
domain, so a chain can be shifted with all four clock pins in phase even
though the trees differ by up to their skew. Within each domain the flops
of one clock-tree leaf are neighbours in the chain. Clock gates are
transparent while ``scan_en`` is 1. The shift-mode SDC holds ``scan_en``
at 1 by case analysis and clocks all four pins at 10 ns. The written
shift view of release 1.1 holds the 18,482 scan flops' SE pins at 1 in
place of the port, for the reason given in section 1.1. Only the
functional and shift modes are constrained in the hand-off, and a capture
mode is not part of it.

6. Power
========

The block's supply pins are its M9 straps, 13 shapes for VDD and
13 for VSS, 1.6 um wide at a pitch of 21.6 um. M8 straps of the
same width and pitch lie under them, and M5 stripes of 0.12 um at a pitch
of 10.8 um feed the rails on M1 and M2, with a finer M5 grid over the
SRAMs. The top level connects its own grid to the M9 straps.

In run R19 the static IR drop of the slice, fed from its M9 pins, was
1.79% on VDD and 1.74% on VSS, against the slice's share of 3%
of the supply (the specification's limit). The drops of the levels add,
so the top level must hold the drop of its own grid down to the slice's
M9 pins within the rest of the chip's budget. The power of run R19 was
65.8 mW at TT from the activity of the testbench's sustained workload.
Of it, 44.9 mW is the SRAMs', from their Liberty views and the stated
powers below, so the power and the IR drop are estimates.

================== ========================= ===== ===========
Macro              Instances                 Each  Total
================== ========================= ===== ===========
fakeram7_2048x39   u_tag_way0 to u_tag_way3  3.0   12.0 mW
fakeram7_64x256    u_wb_lo, u_wb_hi, u_fill  4.0   12.0 mW
fakeram7_256x32    u_log                     1.5   1.5 mW
**Total**                                          **25.5 mW**
================== ========================= ===== ===========

7. Pins
=======

The 1,724 pins of the six wide interfaces are on the north edge, and
the 106 pins of APB, clocks, resets and scan on the south edge. Both
edges alternate their pins between M5 and M7 (862 on each layer in the
north, 54 and 52 in the south), at an average spacing of 155 nm in the
north. The order from west to east and the span of each group, from the
routed DEF of run R19, are given below (um from the west edge of the
die).

=========== ============================================ ================
Edge        Ports, west to east                          Span
=========== ============================================ ================
North       host_req\_ (valid, ready, data, hdr)         4.1 to 54.0
North       host_rsp\_ (valid, ready, data, hdr)         54.2 to 99.2
North       dram_req\_ (valid, ready, write, addr, data) 99.3 to 142.4
North       dram_rsp\_ (valid, ready, data)              142.5 to 182.5
North       media_req\_ (valid, ready, write, addr, tag, 182.7 to 230.6
            data)
North       media_rsp\_ (valid, ready, ack, tag, data)   230.7 to 272.1
South       apb\_ and pclk, rst_apb_n                    22.4 to 32.9
South       scan_en, scan_in, scan_out, clk_link,        59.6 to 61.9
            rst_link_n
South       clk_core, rst_core_n                         138.1 to 138.2
South       clk_media, rst_media_n                       243.0 to 243.2
=========== ============================================ ================

Within an interface the ports follow their declaration order, and each
bus runs from bit 0 upward. The slice hub must route to them in the same
order, so that no bus crosses another. The exact pin shapes are those of
the LEF.

8. Hold buffers
===============

Hold buffers take 2.73% of the standard-cell area (4,808
cells, run R19, specification limit 10%). Each is counted below against
the class of the endpoint it serves (``scripts/hold_classes.py``, FF
parasitics, worst FF hold slack of the class in each mode).

================================ ========= ===== ======== ====== ======= =======
Class                            Endpoints Cells Area um2 Share  Func ps Shift ps
================================ ========= ===== ======== ====== ======= =======
SRAM inputs                      376       583   50.37    0.43%  16.3    16.3
Port inputs                      757       1,305 99.11    0.84%  6.4     6.4
Port outputs                     207       281   17.31    0.15%  43.9    74.4
clk_core and clk_media crossings 830       919   54.16    0.46%  25.4    25.4
Shift paths within a tree        873       1,150 68.32    0.58%  16.0    17.5
Shift paths between trees        6         8     0.51     0.00%  \-      42.4
Other functional paths           279       562   33.07    0.28%  20.6    20.1
**Total**                        3,328     4,808 322.86   2.73%
================================ ========= ===== ======== ====== ======= =======

Most port-input cells serve shift mode, in which every port has a
minimum input delay of 0 against 40 to 60 ps in func, and the kit's scan
flop keeps its data-pin hold check with scan_en at 1 (run record R11).

9. DRAM cache and media controllers
===================================

The slice relies on the behaviour below from the controllers on its
DRAM-cache and media ports. The transfer rules are specified in the
Pumice-PCC slice interface, sections 3 and 4.

================ ============================================================
Port             Behaviour relied on
================ ============================================================
DRAM cache       Requests are executed in order, so a read after a write to
                 one address returns the written data, and read data
                 returns in request order. Beat 0 of a read is
                 transferred at most 61 core cycles after its request for
                 full hit rate, and at most 116 for a drain alone, with
                 beat 1 in the next cycle. rst_core_n must also reset the
                 DRAM-cache controller's side of the port, which drops
                 reads outstanding at the reset without responses.
Media            A write is stored once its second beat is accepted.
                 Responses to different requests may come in any order,
                 and the slice takes each one when it is presented. While
                 rst_media_n is asserted, outstanding requests are dropped
                 without responses. The port carries one beat per media
                 cycle, one line every four core cycles.
================ ============================================================

The DRAM read latency is counted at the slice's own port registers, so
every register stage that the top level places between the slice and the
DRAM-cache controller adds one cycle to it in each direction. With two
stages each way, for example, the controller must return beat 0 within
57 core cycles of taking the request for full hit rate. The bound comes
from the 32 reads that the slice tracks at a time, and is derived in the
Pumice-PCC slice interface, section 3.

10. Release 1.2, the 1 GHz grade
================================

Release 1.2 is release 1.1's function at clk_core 1 GHz and clk_media
500 MHz. It replaces release 1.1 at the top level without a change to the
top's floorplan or routing: the ports, the pin shapes and places, their
order along each edge and the die outline are release 1.1's, which the
sign-off command's frozen check confirms against release 1.1's DEF
(run R26). The layout inside is new, with its own clock trees, hold
cells and SLVT. Figures in this section come from run R26, ``make signoff`` on a fresh clone of commit 2fca6e1, whose layout and views equal those of run R25 unless
another run is named.

10.1 Clocks
-----------

========== ========== ======================================================
Clock      Period     What the top level must provide
========== ========== ======================================================
clk_core   1.000 ns   from the controller PLL
clk_media  2.000 ns   clk_core divided by 2 from the same PLL, rising edges
                      on rising edges of clk_core, either alignment
clk_link   1.000 ns   from the host link layer, asynchronous
pclk       10.0 ns    APB clock, asynchronous
========== ========== ======================================================

Setup uncertainty is 3% of each period (30.0 ps on clk_core and clk_link,
60.0 ps on clk_media, 300 ps on pclk) and hold uncertainty 10 ps, with
the 5% derate, as in release 1.1. The crossings into clk_core are bounded
to one clk_core period (1,000 ps). Shift mode is unchanged: all four pins
at 100 MHz in phase.

At 1 GHz two core cycles a line are exactly the host link's line rate,
so the slice serves hits at 2.000 core cycles a line only while clk_link
is at least as fast as clk_core. On a real link a few ppm slower than
the core, hits are bound by the link.

The insertion delay and skew of each tree of release 1.2, over every
sink (SRAM clock pins and lockup latches included), are given below
(``scripts/clock_tree.py``, late arrivals with the 5% derate, in ps),
counted as in section 3.4. The clk_core to clk_media arrival difference
at the crossing flops is 32.9 ps at SS and 20.4 ps at FF, against 80 ps.

=========== ======================== ======================== ========================
Clock       SS min / max / skew      TT min / max / skew      FF min / max / skew
=========== ======================== ======================== ========================
clk_core    289.1 / 333.1 / 44.0     217.5 / 257.3 / 39.8     176.7 / 214.3 / 37.6
clk_link    305.2 / 330.5 / 25.3     230.2 / 249.5 / 19.3     186.3 / 204.2 / 17.9
clk_media   285.7 / 301.6 / 15.9     214.5 / 230.1 / 15.7     174.4 / 189.4 / 14.9
pclk        303.9 / 305.1 / 1.2      224.9 / 226.0 / 1.1      178.1 / 179.4 / 1.3
=========== ======================== ======================== ========================

The sign-off command's own skew figure for release 1.2 is 47.1 ps and its
clock latency 292.8 ps (sinks and edges as in section 3.4). The port
budgets count from the mean clock arrival of each tree, which the
sign-off command gives at SS as 284.3 ps for clk_core, 292.8 ps for
clk_link, 273.7 ps for clk_media and 287.1 ps for pclk.

10.2 Port budgets
-----------------

The port budgets are the hand-off sheet's, unchanged from release 1.1,
because the outside delays are the top level's own path times and do not
shrink with the slice's clock. They count from the mean clock arrival at
the slice's registers, as in section 3.3. Inside the slice that leaves:

========= ================= ================= ============ =============
Interface Clock             Outside max, in / Block, in    Block, out
                            out (ps)          (ps)         (ps)
========= ================= ================= ============ =============
host      clk_link, 1.0 ns  450 / 450         550          550
dram      clk_core, 1.0 ns  470 / 530         500          440
media     clk_media, 2.0 ns 1,060 / 940       880          1,000
apb       pclk, 10.0 ns     5,000 / 5,000     5,000        5,000
========= ================= ================= ============ =============

The block figures are the period less the budget and the 3% setup
uncertainty; the minimum budgets (40, 40 and 60 ps in, -30, -30 and
-40 ps out) are release 1.1's.

10.3 The ports' Liberty timing
------------------------------

Both view sets have the same 1,830 pins with the same directions and the
same 3,623 arcs (pin, related pin, timing type and condition) at every
corner, so every port keeps its related clock and the models can be
swapped without changing any pin or arc that the top level refers to.
The worst port constraints and clock-to-output delays of the timing
models are listed below for release 1.1 (run R21) and release 1.2 (ps,
extremes over the whole rise and fall tables, read with
``scripts/lib_ports.py``).

===== ====== =================================== ================= ====== ====== ====== ====== ====== ======
Group Dir    Related clock                       Figure            SS 1.1 SS 1.2 TT 1.1 TT 1.2 FF 1.1 FF 1.2
===== ====== =================================== ================= ====== ====== ====== ====== ====== ======
host  input  clk_link                            setup, max         240.6  204.1  158.9  133.5  114.9  104.9
host  input                                      hold, max          216.8  240.3  173.4  188.4  150.2  155.0
host  output clk_link                            clock to out, max  975.8 1013.0  665.8  688.3  488.6  521.1
host  output                                     clock to out, min  402.4  410.2  295.4  297.4  234.7  232.6
dram  input  clk_core                            setup, max         301.5  203.2  203.3  130.0  154.8   90.5
dram  input                                      hold, max          251.2  247.6  195.5  195.2  161.1  164.1
dram  output clk_core                            clock to out, max 1029.5  955.0  695.5  652.4  509.5  485.7
dram  output                                     clock to out, min  402.9  417.0  291.8  305.6  228.3  240.5
media input  clk_media                           setup, max         502.5  307.6  325.1  216.4  227.4  166.1
media input                                      hold, max          221.6  233.8  177.1  186.9  150.2  159.4
media output clk_media                           clock to out, max 1052.5 1023.5  712.1  696.5  519.8  509.6
media output                                     clock to out, min  429.1  407.6  311.9  299.4  244.3  237.4
apb   input  pclk                                setup, max         212.0  292.7  125.6  178.1   83.4  116.1
apb   input                                      hold, max          268.9  268.3  205.0  205.8  167.9  168.0
apb   output pclk                                clock to out, max  803.7  815.0  551.8  552.5  406.9  403.4
apb   output                                     clock to out, min  405.0  405.5  294.2  294.1  228.5  228.0
scan  input  clk_link, clk_media, pclk           setup, max          56.9   91.9   33.2   60.6   12.1   33.6
scan  input                                      hold, max         no arc no arc no arc no arc no arc no arc
scan  output clk_core                            clock to out, max  945.6 1172.8  644.1  800.3  475.1  591.0
scan  output                                     clock to out, min  471.2  512.9  343.9  374.5  269.4  295.1
reset input  clk_core, clk_link, clk_media, pclk setup, max          79.1   21.9   41.2   19.2   17.5   13.5
reset input                                      hold, max         no arc no arc no arc no arc no arc no arc
===== ====== =================================== ================= ====== ====== ====== ====== ====== ======

At SS the worst input setup falls at the DRAM, media and host inputs and
rises at the APB inputs, and the worst hold of every group moves by 24 ps
or less. The largest clock-to-output delay falls at the DRAM and media
outputs and rises at the host outputs (975.8 to 1,013.0 ps at SS) and at
scan_out (945.6 to 1,172.8 ps). scan_in and the reset pins have setup arcs
and no hold arc in both releases, and scan_en, the 16 unread apb_pwdata
bits and host_req_hdr[5:4] have no arc, so the models time none of these.
The clock pins are listed below.

========= =============== ==== ========== ========== ========== ========== ========== ==========
Clock pin Figure          Unit     SS 1.1     SS 1.2     TT 1.1     TT 1.2     FF 1.1     FF 1.2
========= =============== ==== ========== ========== ========== ========== ========== ==========
clk_core  capacitance     fF       2.4721     0.6319     2.6530     0.6614     2.9315     0.7093
clk_core  minimum_period  ps       1165.7      962.3      878.4      742.5      744.4      629.4
clk_core  clock tree path ps   238 to 382 257 to 390 183 to 302 195 to 305 148 to 255 158 to 254
clk_link  capacitance     fF       0.7480     0.7053     0.7775     0.7348     0.8254     0.7827
clk_link  minimum_period  ps        963.5      906.8      669.7      634.8      509.2      484.8
clk_link  clock tree path ps   255 to 368 261 to 380 191 to 283 198 to 288 154 to 233 161 to 237
clk_media capacitance     fF       2.4502     0.6444     2.6311     0.6739     2.9097     0.7218
clk_media minimum_period  ps       1406.8     1550.1      961.9     1106.7      719.6      843.6
clk_media clock tree path ps   252 to 365 253 to 363 190 to 282 190 to 280 155 to 232 156 to 230
pclk      capacitance     fF       0.8067     0.7596     0.8362     0.7891     0.8841     0.8370
pclk      minimum_period  ps        844.9      837.5      669.4      660.5      568.7      562.1
pclk      clock tree path ps   278 to 394 278 to 391 206 to 285 206 to 281 164 to 223 164 to 220
========= =============== ==== ========== ========== ========== ========== ========== ==========

The clk_core and clk_media pins now load the top's clock net with 0.63 to
0.72 fF instead of 2.45 to 2.93 fF, because each of them now drives an
input buffer ahead of its tree, as clk_link and pclk already did. The
models' minimum period of clk_core at SS is 962.3 ps.

10.4 Pins and outline
---------------------

Pins, pin order, pin layers and the die of 276.21 x 197.37 um are those
of section 7, and the SRAMs stand in the same places. The grade's LEF
abstract is byte for byte release 1.1's (run R21), pin shapes and
blockages included, so the top level's floorplan and routing take either
grade unchanged.

11. Release 1.3
===============

Release 1.3 fixes CONTROL.slice_id once a request has passed the slice
check (Pumice-PCC slice interface, section 5.1) and replaces releases 1.1
and 1.2 for a new integration, at either grade. It is release 1.2's
layout changed by a functional ECO (run R30), signed off against the
1 GHz limits and against the 850 MHz limits. Figures in this section
come from run R31, which signed off the layout at both grades in the
working build, unless another run is named. The release run R33, ``make
signoff`` on a fresh clone of commit 4267dfd, rebuilt the same layout and
views and repeated every figure.

11.1 What software must do
--------------------------

Software must write CONTROL.slice_id after each core reset and before the
slice's first host request, and must read apb_pslverr of that write. A
write that completes with apb_pslverr at 1 was refused, because a request
of the number already in CONTROL had passed the slice check since the
core reset. The register then keeps that number until the next core
reset, and the slice must be reset before it can take another. A write
of the number already held completes normally at any time. Requests of
another slice, and requests taken before the write, are answered with
DECODE_ERR and do not close the rule, so host traffic that starts before
the write does no harm. A reset of the link, media or APB domain alone
leaves both the number and the rule as they are. ID reads 0x5043_0103.

11.2 Pins, outline and views
----------------------------

Ports, pin shapes and places, pin order and the die outline are release
1.1's, which the sign-off command's frozen check confirms against release
1.2's DEF, and the LEF abstract is byte for byte release 1.2's. Clock
trees and the place of every release 1.2 cell are kept. The top level
therefore takes release 1.3 with no change to its floorplan or routing.
One GDS, netlist, SPEF and LEF serve both grades, and Liberty and SDC are
written for each grade from its own constraints.

=============== ================================ ==================================
Grade           Liberty (SS, TT, FF) and SDC      Clocks
=============== ================================ ==================================
1 GHz           ``build/eco2/views``              section 10.1
850 MHz         ``build/eco2/views_850``          section 3.1
=============== ================================ ==================================

11.3 Clock trees and scan
-------------------------

The ECO's one flop joins clk_core leaf net ``clknet_leaf_8_clk_core``,
2.2 um from its leaf buffer, and no clock buffer was added. At SS the
clk_core insertion and skew equal release 1.2's of run R26. The table
below gives the own clock-tree check on release 1.3's layout at SS with
the 1 GHz constraints (run R31, in ps).

========== ======= ========== ========= ======
Clock      Sinks   Insertion  Skew      Min
========== ======= ========== ========= ======
clk_core   13,670  333.1      44.0      289.1
clk_link   3,228   330.5      24.9      305.7
clk_media  1,528   301.9      16.2      285.6
pclk       75      305.1      1.3       303.9
========== ======= ========== ========= ======

The clk_core to clk_media arrival difference at crossing flops is
32.6 ps at SS (release 1.2: 32.9 ps) and 20.4 ps at FF. The flop is stitched at the tail of scan
chain 3, which ends in clk_core and now holds 2,311 flops; the other
seven chains are unchanged.

12. Release 1.4
===============

Release 1.4 replaces release 1.3 for a new integration, at either grade.
Its function is release 1.3's, from the same RTL, and its ports, pin
shapes and places, pin order and outline are release 1.3's, which the
sign-off command's frozen check confirms against release 1.3's DEF. The
layout is new: it is built from synthesis at 1 GHz in release 1.1's
frame and carries 61 islands of spare cells (Pumice-PCC slice
specification, section 6.4), so that a later change of a flop or two and
a few gates can be made in metal only. Figures in this section come from
run R36, the sign-off of the layout in the working build, which the
release run R37 repeated, unless another run is named.

12.1 Views
----------

One GDS, netlist, SPEF and LEF serve both grades. Liberty and SDC are
written for each grade from its own constraints, and the spare map lists
every spare and tie cell with its island, kind, cell, place, orientation
and status. It is written by ``flow/spare_map.tcl`` from the routed
database and read back against the DEF by the spare check.

=============== ================================== ========================================
Grade           Liberty (SS, TT, FF) and SDC       Also there
=============== ================================== ========================================
1 GHz           ``build/spares/flow/views``        GDS, netlist, SPEF, LEF, spare map
                                                   (``pcc_slice_spares.csv``)
850 MHz         ``build/spares/flow/views_850``    the same files, copied
=============== ================================== ========================================

The LEF abstract is byte for byte release 1.3's (and so release 1.2's),
pin shapes and blockages included, so the top level's floorplan and
routing take release 1.4 unchanged. The Liberty models have the same
pins and arcs as release 1.3's, and their figures move with the new
layout. The clock pins are listed below at SS with the 1 GHz
constraints (``scripts/lib_ports.py``).

========= ============== ============== ==================== ====================
Clock pin Capacitance fF Capacitance fF Clock tree path ps   Clock tree path ps
          1.3            1.4            1.3                  1.4
========= ============== ============== ==================== ====================
clk_core  0.6319         2.4625         257.1 to 390.5       238.2 to 355.6
clk_link  0.7053         0.7326         261.3 to 380.4       263.0 to 382.7
clk_media 0.6444         0.6815         252.7 to 363.6       268.1 to 380.4
pclk      0.7596         0.8207         277.8 to 391.0       274.6 to 388.3
========= ============== ============== ==================== ====================

The clk_core tree of release 1.4 reached the insertion target (section
7.2 of the specification) without a padding buffer at its root, where
release 1.2's got one, so its pin drives the root buffer of the tree
directly and loads the top's clock net with 2.46 fF at SS instead of
0.63 fF. The port groups' setup, hold and
output delays keep to the port budgets of section 10.2, which the
sign-off command checks.

12.2 Clock trees and scan
-------------------------

The spare flops have their clock pins tied low, so they are in no tree
and the sinks are release 1.3's. The own clock-tree check gives, at SS
with the 1 GHz constraints (in ps):

========== ======= ========== ========= ======
Clock      Sinks   Insertion  Skew      Min
========== ======= ========== ========= ======
clk_core   13,670  313.9      38.6      275.4
clk_link   3,228   330.5      34.1      296.4
clk_media  1,528   316.1      11.8      304.3
pclk       75      302.1      1.2       300.9
========== ======= ========== ========= ======

The clk_core to clk_media arrival difference at crossing flops is
34.2 ps at SS and 22.3 ps at FF. The scan chains hold the design's
18,483 flops in 8 chains of 2,311 and 2,310, restitched by location for
the new placement, so a chain's members and order differ from release
1.3's. No spare flop is in a chain.

12.3 A metal-only change
------------------------

A later change uses the spare map to find the islands nearest its logic.
Its cells take the spares of the kinds it needs. The inputs of a spare
are taken off the island's tie nets (``spare_<island>_hi`` and
``spare_<island>_lo``) and connected, with its output, by new wires and
vias only. A spare flop's CLK joins the nearest leaf net of its clock,
and its SE and SI stay tied low, so it stays out of the chains. The
sign-off configuration of such a release keeps ``base_layers`` in its
frozen table against release 1.4's DEF, and the spare check then counts
the used spares by the role they take (a used buffer or inverter is a
hold buffer in the hold-buffer share).

13. Release 1.5
===============

Release 1.5 replaces release 1.4 for a new integration, at either grade.
Its cells, their places, the fill and the clock trees are release 1.4's,
and only metal and vias differ: 27 nets are routed again, and every other
wire and via of the layers M1 to M9 is release 1.4's, which the sign-off
command's frozen check confirms against release 1.4's DEF. Ports, pin
shapes and places, pin order and outline are unchanged. Figures in this
section come from run R38 unless another run is named.

13.1 What the top level and software see
----------------------------------------

Three things change at the pins and in the registers.

- host_req_ready is 0 in the link cycle after a transfer that causes a
  framing drop (interface, section 2.1). A host that frames its writes
  correctly never sees it. A host model or a top-level assertion that
  expects ready to stay 1 after a dropped beat must take the new rule.
  FRAME_ERRORS then counts every drop exactly at both grades.
- ECC_UNCORRECTED counts a detection only when no poison register holds
  its set and way (interface, section 5). Software that compared the
  counter with the number of POISONn entries reads equal values while
  the registers have room.
- ID reads 0x5043_0105, so that software can tell the new counting and
  backpressure from release 1.4's (0x5043_0103).

A corrected single-bit tag entry is still not written back when the
same slot writes another way of the set (release notes, section 2.4,
limitation 1). Release 1.6 repairs it.

13.2 Views
----------

One GDS, netlist, SPEF and LEF serve both grades, as in release 1.4, and
Liberty and SDC are written for each grade. The spare map marks the ten
used spares in its ``used`` column and gives each spare's dont_touch.

=============== ================================== ========================================
Grade           Liberty (SS, TT, FF) and SDC       Also there
=============== ================================== ========================================
1 GHz           ``build/eco3/views``               GDS, netlist, SPEF, LEF, spare map
                                                   (``pcc_slice_spares.csv``)
850 MHz         ``build/eco3/views_850``           the same files, copied
=============== ================================== ========================================

The differences from release 1.4's views are listed below.

=============== ==========================================================
View            Difference from release 1.4
=============== ==========================================================
LEF             the same lines, with the VDD and VSS pins first, because
                the final database is read from the spliced DEF
Liberty         host_req_ready's clock-to-output arc, now through the
                framing logic: at SS its largest delay (slowest clock
                slew, 92.16 fF) is 1,016.4 ps, the largest of the host
                outputs; the worst figures of every other port group
                and clock pin in ``scripts/lib_ports.py``'s summary are
                release 1.4's within 0.1 ps
SDC             identical
Netlist, SPEF   the 35 pin moves and 10 new nets of the mapping, and the
                parasitics of the 27 touched nets
Spare map       ``used`` and ``dont_touch`` columns
=============== ==========================================================

13.3 Clock trees and scan
-------------------------

No change touches a clock net, a clock buffer or a scan connection, so
the insertion delays, skews, the clk_core to clk_media difference and
the scan chains are release 1.4's (section 12.2), which the own checks
measured again on the release 1.5 layout.

14. Release 1.6
===============

Release 1.6 replaces release 1.5 for a new integration, at either grade.
Its layout is new, built from synthesis with release 1.4's flow, settings
and spare islands in release 1.1's frame, and its ports, pin shapes and
places, pin order and outline are release 1.4's, which the sign-off
command's frozen check confirms against release 1.4's DEF. Figures in
this section come from run R40.

14.1 What the top level and software see
----------------------------------------

The changes at the pins and in the registers are listed below.

- A response presented on the host port stays presented through
  rst_core_n until the link layer takes it, and a read's beat 1 follows
  its beat 0 (interface, section 6). Responses not yet presented are
  lost. A read that follows an acknowledgement, or arrives with the
  response port idle, reaches the pins one link cycle later than in
  release 1.5.
- After rst_link_n, host_req_ready stays 0 until every request that had
  left the request FIFO has finished, including one held at the ingress,
  and no response with a tag sent before the reset reaches the host.
- Under read hits the drain, eviction and fill traffic take the DRAM
  request after each hit, so hits during a drain run at one line every 4
  core cycles (specification, section 8.4).
- While software holds a good frame in POISONn, the drain moves its
  dirty page into the current epoch, only the first fence that meets it
  completes with MEDIA_ERR, and the page is written to media by a later
  fence after the clear (interface, section 5.2).
- ECC_CORRECTED also counts the write-back of a rescan, and clearing
  POISONn of an uncorrectable frame no longer logs or counts it again.
- ID reads 0x5043_0106.

The DRAM-cache controller's side of the port must be reset with
rst_core_n, as section 9 states.

14.2 Views
----------

One GDS, netlist, SPEF and LEF serve both grades, and Liberty and SDC are
written for each grade from its own constraints, in one session a
corner.

=============== ================================== ========================================
Grade           Liberty (SS, TT, FF) and SDC       Also there
=============== ================================== ========================================
1 GHz           ``build/repair/flow/views``        GDS, netlist, SPEF, LEF, spare map
                                                   (``pcc_slice_spares.csv``)
850 MHz         ``build/repair/flow/views_850``    the same files, copied
=============== ================================== ========================================

The shift SDC is the mode as signed off: scan_en is held at 1 on the scan
flops' and other loads' pins of its tree, and the 19 clock gates' SE pins
are left free, so that the registers behind them are clocked in shift. A
top level that reads it times those registers' chain links and the gates'
enable checks against the scan_en budget. The LEF abstract is byte for
byte release 1.4's (release 1.5's has the same lines with the supply pins
first), so the top level's floorplan and routing take release 1.6
unchanged. The Liberty models have the same pins and timing arcs as
release 1.4's and 1.5's, with the new layout's figures. The clock pins are listed below at
SS with the 1 GHz constraints (``scripts/lib_ports.py``).

========= ============== ============== ==================== ====================
Clock pin Capacitance fF Capacitance fF Clock tree path ps   Clock tree path ps
          1.5            1.6            1.5                  1.6
========= ============== ============== ==================== ====================
clk_core  2.4625         0.6610         238.2 to 355.6       255.1 to 388.1
clk_link  0.7326         0.7184         263.0 to 382.7       254.2 to 367.2
clk_media 0.6815         0.6815         268.1 to 380.4       244.8 to 367.8
pclk      0.8207         0.7740         274.6 to 388.3       279.3 to 394.1
========= ============== ============== ==================== ====================

The port groups' setup, hold and output delays keep to the port budgets
of section 10.2, which the sign-off command checks.

14.3 Clock trees and scan
-------------------------

The own clock-tree check gives, at SS with the 1 GHz constraints (in
ps):

========== ======= ========== ========= ======
Clock      Sinks   Insertion  Skew      Min
========== ======= ========== ========= ======
clk_core   13,696  329.1      42.4      286.7
clk_link   3,516   310.5      19.5      291.0
clk_media  1,528   309.8      32.2      277.7
pclk       75      306.4      1.5       304.8
========== ======= ========== ========= ======

The clk_core to clk_media arrival difference at crossing flops is
30.4 ps at SS and 25.2 ps at FF. The scan chains hold the design's
18,797 flops in 8 chains of 2,350 and 2,349, restitched by location for
the new placement. No spare flop is in a chain. The scan_en port drives
one buffer, which drives the enable's tree.
