.. ===========================================================================
.. r13_closure_signoff.rst : rebuild from a fresh clone, sign-off and checks
.. ===========================================================================

==========================================================
R13 Rebuild from a fresh clone with the outline goal
==========================================================

1. Run
======

The locked limits gained the outline goal ``die_area_um2`` of at most
54,516 um2, and the project's copy was taken byte for byte (commit
7624776). Commit 1821a15 was then cloned into an empty folder beside the
reference documents, so that the lock check could compare, and built
with an empty build folder at a pinned thread count:

::

    git clone <repository> clone && cd clone && ln -s <empty folder> build
    make signoff THREADS=8 SIGNOFF_JOBS=8

The run rebuilt the layout from synthesis (10 minutes), ran the whole
sign-off (33.5 minutes) and then every own check of that commit. It took
50.6 minutes of wall time and ended with exit 0.

2. Sign-off
===========

The command's verdict line and check lines are below.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 29 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  structure    7 of 7 items passed, 45 s
    PASS  grid         7 of 7 items passed, 51 s
    PASS  design       14 of 14 items passed, 52 s
    PASS  crossings    11 of 11 items passed, 164 s
    PASS  lvs          7 of 7 items passed, 258 s
    PASS  bench        18 of 18 items passed, 286 s
    PASS  equiv        6 of 6 items passed, 339 s
    PASS  coverage     3 of 3 items passed, 441 s
    PASS  rtl          6 of 6 items passed, 542 s
    PASS  electrical   13 of 13 items passed, 542 s
    PASS  parasitics   3 of 3 items passed, 543 s
    PASS  corners      11 of 11 items passed, 546 s
    PASS  slack        36 of 36 items passed, 547 s
    PASS  macros       15 of 15 items passed, 631 s
    PASS  power        6 of 6 items passed, 734 s
    PASS  ir           2 of 2 items passed, 974 s
    PASS  routing      6 of 6 items passed, 1172 s
    PASS  gatesim      24 of 24 items passed, 1197 s
    PASS  drc          3 of 3 items passed, 1521 s
    PASS  mutants      2 of 2 items passed, 1699 s
    PASS  clocks       28 of 28 items passed, 2005 s
    PASS  constrained  19 of 19 items passed, 2005 s
    PASS  exceptions   3 of 3 items passed, 2005 s
    PASS  sdc          23 of 23 items passed, 2006 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS pcc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals check read ``die_area_um2 pass 54516 (at most 54516)``,
``bench_hit_cycles_per_line pass 2 (at most 2)`` and
``bench_drain_cycles_per_line pass 4 (at most 4)``. The record check
found all 27 recorded figures of run R6 again, and the layout came out
identical to R6's: 77,712 placed cells, 12,215.9 um2 of cell area, and
the same slack, skew and drop figures to the last digit.

3. Own checks
=============

Every own check of the commit passed on the rebuilt layout. Their
figures are below.

=================== ========================================================= ======
Check               Figures                                                   Result
=================== ========================================================= ======
scan_shift_sim      8 chains of 2,311 and 2,310 flops, 64 or 65 marker        PASS
                    positions checked in each, no mismatch
xcheck_sim          11 control outputs, 30,000 samples, none unknown          PASS
hold_share          11,652 hold cells, 737.85 um2, 6.04% (limit 10%)          PASS
clock_tree          worst skew 62.3 ps, worst insertion 337.5 ps (clk_core,   PASS
                    SS); core-media arrival difference 35.4 ps SS, 22.4 ps FF
cell_mix            SLVT 1.59% (limit 28%), floorplan utilization 51.99%      PASS
tt_timing           TT setup +189.6 / +4,359.8 ps, hold +13.8 / +14.4 ps      PASS
                    (func / shift)
fifo_latency        read 5, write beat 0 5, write beat 1 6 cycles (limit 6)   PASS
path_excerpt        12 reports read                                           done
=================== ========================================================= ======

4. Slack at each corner and mode
================================

The worst slack of each corner and mode, from the sign-off command's
slack check, is below (ps).

====== ======= ======= ======= ======= ======= =======
Mode   SS      SS      TT      TT      FF      FF
       setup   hold    setup   hold    setup   hold
====== ======= ======= ======= ======= ======= =======
func   +22.0   +20.5   +189.6  +13.8   +265.4  +4.8
shift  +4187.0 +20.5   +4359.6 +13.8   +4457.3 +4.8
====== ======= ======= ======= ======= ======= =======

Output paths have more margin: output setup +164.4 ps and output hold
+38.3 ps in func at their worst corners.

5. Worst paths
==============

The excerpt of ``scripts/path_excerpt.py`` on the command's reports is
below. The second line of each path gives its stage count, the cell types
that take most of its delay, and the clock arrivals at the launching and
capturing registers (for an input port, the arrival at the reference
register of its budget).

::

    mode   cor check   slack ps  launch     capture    path
    func   SS  setup       22.0  clk_core   clk_core   u_wb.dtag_busy[126]$_DFFE_PP_ -> u_wb.dtag_free_idx[0]$_DFF_P_
                                    42 stages, 12 x AO331x1 391 ps, 10 x OA331x1 281 ps, 7 x AO21x1 138 ps (launch clock 279.2 ps, capture clock 1416.9 ps)
    func   SS  hold        20.5  clk_link   clk_link   u_host_link.u_req_fifo.g_entry[0].data_q[162]$_DFF_P_ -> u_host_link.u_req_fifo.g_entry[2].data_q[162]$_DFF_P_
                                    3 stages, 3 x SDFHx1 62 ps (launch clock 255.5 ps, capture clock 294.7 ps)
    func   TT  setup      189.6  -          clk_link   host_rsp_ready (input port clocked by clk_link) -> u_host_link.host_rsp_hdr[29]$_DFFE_PP_
                                    15 stages, 2 x OR2x6 46 ps, 2 x HB1xp67 42 ps, 1 x AND5x1 36 ps (launch clock 225.3 ps, capture clock 1198.5 ps)
    func   FF  hold         4.8  -          pclk       apb_paddr[9] (input port clocked by pclk) -> u_apb.access_addr[9]$_DFFE_PP_
                                    3 stages, 1 x HB2xp67 24 ps, 1 x AO32x1 15 ps, 1 x SDFHx1 0 ps (launch clock 160.0 ps, capture clock 181.1 ps)
    shift  SS  setup     4187.0  -          clk_core   scan_lockup_2_1 (negative level-sensitive latch clocked by clk_link) -> u_wb.out_lo[123]$_DFFE_PP_
                                    7 stages, 3 x INVx2 229 ps, 1 x INVx1 113 ps, 2 x DLLx1 68 ps (launch clock 5314.3 ps, capture clock 10248.6 ps)
    shift  FF  hold         4.8  -          pclk       apb_paddr[9] (input port clocked by pclk) -> u_apb.access_addr[9]$_DFFE_PP_
                                    3 stages, 1 x HB2xp67 24 ps, 1 x AO32x1 15 ps, 1 x SDFHx1 0 ps (launch clock 160.0 ps, capture clock 181.1 ps)

The rows left out repeat those above: func setup at FF is the TT path,
hold in func and shift at SS and TT is the SS path, and shift setup at TT
and FF is the SS path.

The worst setup path at SS is the free-index search over the 128 drain
tags in the writeback buffer, a chain of 42 AND-OR and OR-AND gates from
one busy bit to the index register. The path takes 1.08 ns from the
launch clock, of the 1.18 ns cycle, and the capture register's clock
arrives 38 ps earlier than the launch's (25 ps of which are given back as
common-path pessimism). At TT and FF the worst path is the host
response handshake, from ``host_rsp_ready`` through the response FIFO's
read select into the link-side header register, which is the path that
takes the port's 450 ps input budget. The worst hold paths are a scan
shift link between two FIFO entries on different gated branches of
clk_link (the capture clock 39 ps later than the launch at SS), and the
APB address input at FF, whose minimum input delay is 0 against the
reference register and whose path holds one hold buffer.

6. Clock figures
================

The clocks check of the command reports a clock latency of 290 ps. It is
the mean clock arrival over the port registers of the clock whose mean is
largest, pclk at SS, where 65 port registers arrive at a mean of
289.9 ps, each register's arrival being the midpoint of its early and
late arrival (``u_apb.apb_prdata[27]`` at 288.9 ps). The means of the
other clocks at SS are 278.8 ps (clk_link), 276.7 ps (clk_media) and
266.1 ps (clk_core).

The project's clock_tree script reports the largest late arrival over
every sink of a clock, SRAM clock pins and lockup latches included, with
the 5% late derate. Its 337.5 ps is clk_core at SS, at the clock pin of
the tag SRAM ``u_tag_pipe.u_tag_way1.u_ram``. That pin is driven through
the tree's root, six levels of buffers and the SRAM's own clock buffer
(BUFx8), which stands beside its leaf buffer 94.8 um from the pin, so the
last stage takes 47.5 ps in the buffer and 35.2 ps of wire. The latest
flop of clk_core arrives at 319.2 ps and the earliest sink at 275.2 ps.
The two figures differ in what they take (mean against maximum), which
sinks they count (port registers against every sink), the arrival used
(midpoint against the derated late arrival) and the clock (pclk against
clk_core). The insertion limit of 350 ps holds with 12.5 ps to spare.
Placing each SRAM's clock buffer at its clock pin would remove the peak.
That change is not made in this release.

The command's clock skew figure of 40.8 ps was not reproduced by the
project's script, which reads 62.3 ps for clk_core at SS over every sink
and 44.0 ps over its flops alone.
