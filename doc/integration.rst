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
section 5). The slice is a hard block in ASAP7 with a 1.4:1 outline, long
edge north, a core of about 267 x 191 um and 8 SRAM macros inside. Its
function and ports are specified in the Pumice-PCC slice specification
and the Pumice-PCC slice interface.

2. Hand-off views
=================

The Makefile builds the views below from the routed database. None of
them is kept in the repository.

================= ======================================= =====================
View              Contents                                Modes and corners
================= ======================================= =====================
GDS               layout with the macros merged           one
Netlist           Verilog of the routed design, with      one
                  scan, clock trees and repair cells
Constraints       SDC, one set for each mode              func, shift
LEF               abstract with pins, blockages on M1     one
                  to M7 and the M8 and M9 supply straps
Liberty           timing model of the block, clock        SS, TT, FF in func
                  insertion included in its arcs
SPEF              parasitics of the routed design         one (the kit has a
                                                          single RC set)
================= ======================================= =====================

The measured hold-buffer share and clk_core to clk_media arrival
difference are handed over with the views, from the run records of the
release database. No release database exists yet, so these figures are
open.

3. Clocks and port timing
=========================

3.1 Clocks
----------

The four clocks enter on the south edge and each drives its own tree
inside the slice. Their relation at the pins is given below.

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
both clocks arriving at their pins at the same time. The slice balances
its two trees to at most 80 ps of arrival difference at the crossing
flops (aim 30 ps). Any difference between the two pins at the top level
adds to that figure, so the top level must deliver both pins from one
point with matched delay, or time the crossing paths flat.

In shift mode the tester drives all four clock pins at 100 MHz in phase.
The four trees are built to one insertion delay, so they line up at the
flops within the skew of each tree.

3.2 Reference edge of the port budgets
--------------------------------------

Port delays count from the mean clock arrival at the slice's port
registers of each interface, not from the clock pin. The insertion delay
from a clock pin to those registers is about 280 ps and at most 350 ps
(the specification's limit), and the Liberty model gives it at each
corner. The top level must launch every input and capture every output
relative to that point. In practice the top's registers that talk to a
slice port are clocked about 280 ps later than the slice's clock pin, or
the top's timing uses the Liberty model, which carries the insertion
delay in its arcs. The port registers of one interface are clocked within
30 ps of their mean.

The budgets below are the specification's, counted from that reference.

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

4. Resets
=========

The four reset pins are active low and may be asserted asynchronously,
alone or together, at any time. Each must be held low for at least
100 ns. The slice synchronizes each pin in every domain that uses it, so
the top level needs no reset synchronizer of its own for the slice. The
effect of each reset on the ports and the other domains is specified in
the Pumice-PCC slice interface, section 6.

After ``rst_core_n`` is released, the slice walks its 2,048 tag sets,
which takes 2,048 core cycles (2.4 us), and holds ``host_req_ready`` at
0 until the walk ends. Configuration (CONTROL.slice_id) returns to 0 with
a core reset, so software must write it again before host traffic. Until
then every request decodes as slice 0, and requests of the other three
slices are answered with DECODE_ERR.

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

Chains are stitched by location. Each takes its share of the pclk,
clk_link and clk_media flops first and ends in clk_core flops, since the
scan outputs are timed on clk_core. A lockup latch sits at each change
of domain, so a chain can be shifted with all four clock pins in phase
even though the trees differ by up to their skew. Clock gates are
transparent while ``scan_en`` is 1. On the routed layout of run R6 the
chains hold 2,311 and 2,310 flops with 10 lockup latches. Only the functional and shift modes
are constrained in the hand-off, and a capture mode is not part of it.

6. Power
========

The block's supply pins are its M9 straps, one set for VDD and one for
VSS. The top level connects its own grid to them on M9. The strap
pitch and width are open until the power-grid script is final, and the
LEF gives them.

For IR analysis the macro powers below are counted. The standard-cell
power comes from the activity of the testbench's sustained workload and
is open until that run is made.

================== ========================= ===== ===========
Macro              Instances                 Each  Total
================== ========================= ===== ===========
fakeram7_2048x39   u_tag_way0 to u_tag_way3  3.0   12.0 mW
fakeram7_64x256    u_wb_lo, u_wb_hi, u_fill  4.0   12.0 mW
fakeram7_256x32    u_log                     1.5   1.5 mW
**Total**                                          **25.5 mW**
================== ========================= ===== ===========

The slice keeps its static IR drop within 3% of the supply on each rail
(the specification's limit), measured from its M9 supply pins. The drops
of the levels add, so that 3% is the slice's share only. The top level
must hold the drop of its own grid down to the slice's M9 pins within
the rest of the chip's budget.

7. Pins
=======

The 1,724 pins of the six wide interfaces are on the north edge, west to
east in the port order of the slice hub: host request, host response,
DRAM request, DRAM response, media request, media response. Within an
interface the ports follow their declaration order, and each bus runs
from bit 0 upward. The pins alternate between M5 and M7 at an average
spacing of 155 nm. The host pins take about the west 95 um, the DRAM
pins the next 83 um and the media pins the east 89 um. The slice hub
must route to them in the same order, so that no bus crosses another.

APB, clocks, resets and scan are on the south edge. The exact pin
coordinates are those of the LEF.

8. DRAM cache and media controllers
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
                 beat 1 in the next cycle.
Media            A write is stored once its second beat is accepted.
                 Responses to different requests may come in any order,
                 and the slice takes each one when it is presented. While
                 rst_media_n is asserted, outstanding requests are dropped
                 without responses.
================ ============================================================

The DRAM read latency is counted at the slice's own port registers, so
every register stage that the top level places between the slice and the
DRAM-cache controller adds one cycle to it in each direction. With two
stages each way, for example, the controller must return beat 0 within
57 core cycles of taking the request for full hit rate. The bound comes
from the 32 reads that the slice tracks at a time, and is derived in the
Pumice-PCC slice interface, section 3.
