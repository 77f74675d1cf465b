.. ===========================================================================
.. r17_release.rst : release candidate database, sign-off, checks and views
.. ===========================================================================

==================================================
R17 Release candidate: sign-off of commit 1d5aa44
==================================================

1. Run
======

Commit 1d5aa44 was the first release candidate of release 1.0. Run R19
repeated this run on the release commit, 18dd833, which adds a testbench
case and documents only, and found the same layout and figures. The
candidate was cloned into an empty folder beside the reference
documents, so that the lock check could compare, and its database was
built and judged with an empty build folder and a
pinned thread count:

::

    git clone <repository> clone && cd clone && ln -s <empty folder> build
    make signoff THREADS=8 SIGNOFF_JOBS=8

The run rebuilt the layout from synthesis, wrote every view, ran the whole
sign-off and then every own check, and ended with exit 0 after
56.8 minutes. The layout is the one of runs R15 and R16, with the
scan chains ordered by clock-tree leaf.

The run table's row is below.

===== ================= ============= ========= ======== ========= ========== ======= ============= ===============
Run   Tree              Stage         WNS (ps)  TNS (ps) Hold (ps) Overflow   DRC     Cell area um2 Record
===== ================= ============= ========= ======== ========= ========== ======= ============= ===============
R17   1d5aa44           sign-off      +17.4     0        +6.4      0          0       11,810        r17_release.rst
===== ================= ============= ========= ======== ========= ========== ======= ============= ===============

2. Sign-off
===========

The command's check lines are below.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 40 s
    PASS  placement    4 of 4 items passed, 43 s
    PASS  structure    7 of 7 items passed, 52 s
    PASS  grid         7 of 7 items passed, 68 s
    PASS  design       14 of 14 items passed, 94 s
    PASS  crossings    11 of 11 items passed, 145 s
    PASS  lvs          7 of 7 items passed, 271 s
    PASS  parasitics   3 of 3 items passed, 389 s
    PASS  electrical   13 of 13 items passed, 389 s
    PASS  slack        36 of 36 items passed, 392 s
    PASS  corners      11 of 11 items passed, 392 s
    PASS  equiv        6 of 6 items passed, 517 s
    PASS  rtl          6 of 6 items passed, 642 s
    PASS  coverage     3 of 3 items passed, 704 s
    PASS  macros       15 of 15 items passed, 912 s
    PASS  bench        18 of 18 items passed, 1010 s
    PASS  routing      6 of 6 items passed, 1013 s
    PASS  power        6 of 6 items passed, 1229 s
    PASS  ir           2 of 2 items passed, 1576 s
    PASS  constrained  19 of 19 items passed, 1896 s
    PASS  clocks       28 of 28 items passed, 1896 s
    PASS  exceptions   3 of 3 items passed, 1896 s
    PASS  sdc          23 of 23 items passed, 1897 s
    PASS  gatesim      24 of 24 items passed, 1916 s
    PASS  drc          3 of 3 items passed, 1984 s
    PASS  mutants      2 of 2 items passed, 2116 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS pcc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals check read ``die_area_um2 pass 54516 (at most 54516)``,
``bench_hit_cycles_per_line pass 2 (at most 2)`` and
``bench_drain_cycles_per_line pass 4 (at most 4)``, and the record check
compared every figure of ``runs/signoff.csv`` (written by R16) and found
them within 2%.

3. Own checks
=============

Every own check passed on the release database. Their figures are below.

=================== ========================================================= ======
Check               Figures                                                   Result
=================== ========================================================= ======
scan_shift_sim      8 chains of 2,311 (two) and 2,310 (six) flops, 10 lockup  PASS
                    latches, every chain ending in clk_core, no mismatch
xcheck_sim          11 control outputs, 30,000 samples, none unknown          PASS
hold_share          4,808 hold cells, 322.86 um2, 2.73% (limit 10%)           PASS
hold_classes        every hold cell attributed, section 6                     PASS
clock_tree          worst skew 62.2 ps, worst insertion 338.6 ps (clk_core,   PASS
                    SS); core-media arrival difference 40.1 ps SS, 27.6 ps FF
cell_mix            SLVT 1.49% (limit 28%), floorplan utilization 51.99%      PASS
tt_timing           TT setup +172.4 / +4,333.8 ps, hold +16.5 / +16.5 ps      PASS
                    (func / shift)
fifo_latency        read 5, write beat 0 5, write beat 1 6 cycles (limit 6)   PASS
view_load           13 sessions loaded, no unresolved object, model within    PASS
                    0.7 ps of flat timing, section 7
path_excerpt        12 reports read, section 5                                done
=================== ========================================================= ======

4. Slack at each corner and mode
================================

The worst slack of each corner and mode, from the sign-off command's
slack check, is below (ps).

====== ======= ======= ======= ======= ======= =======
Mode   SS      SS      TT      TT      FF      FF
       setup   hold    setup   hold    setup   hold
====== ======= ======= ======= ======= ======= =======
func   +17.4   +26.2   +172.4  +16.5   +253.9  +6.4
shift  +4154.9 +26.2   +4333.6 +16.5   +4434.6 +6.4
====== ======= ======= ======= ======= ======= =======

Output paths have more margin: output setup +137.7 ps at SS and output
hold +35.5 ps at FF in func.

5. Worst paths
==============

The excerpt of ``scripts/path_excerpt.py`` on the command's reports is
below, for the rows that differ. Func setup at FF is the TT path, hold
in shift at every corner is the func path of that corner, and shift
setup at TT and FF is the SS path.

::

    mode   cor check   slack ps  launch     capture    path
    func   SS  setup       17.4  clk_core   clk_core   u_wb.dtag_busy[126]$_DFFE_PP_ -> u_wb.dtag_free_idx[0]$_DFF_P_
                                    42 stages, 12 x AO331x1 389 ps, 10 x OA331x1 273 ps, 7 x AO21x1 153 ps (launch clock 279.0 ps, capture clock 1416.4 ps)
    func   SS  hold        26.2  clk_link   clk_link   u_host_link.host_rsp_data[102]$_DFFE_PP_ -> u_host_link.u_req_fifo.g_entry[2].data_q[74]$_DFF_P_
                                    3 stages, 3 x SDFHx1 69 ps (launch clock 267.9 ps, capture clock 307.7 ps)
    func   TT  setup      172.4  -          clk_link   host_rsp_ready (input port clocked by clk_link) -> u_host_link.host_rsp_hdr[15]$_DFFE_PP_
                                    15 stages, 3 x HB1xp67 64 ps, 1 x HB2xp67 35 ps, 1 x AND5x1 31 ps (launch clock 226.3 ps, capture clock 1201.8 ps)
    func   TT  hold        16.5  clk_core   clk_core   u_wb.dtag_busy[116]$_DFFE_PP_ -> u_wb.dtag_busy[113]$_DFFE_PP_
                                    3 stages, 2 x SDFHx4 36 ps, 1 x SDFHx1 0 ps (launch clock 183.6 ps, capture clock 213.5 ps)
    func   FF  hold         6.4  -          pclk       apb_pwdata[1] (input port clocked by pclk) -> u_apb.access_wdata[1]$_DFFE_PP_
                                    4 stages, 2 x BUFx2 26 ps, 1 x AO32x1 14 ps, 1 x SDFHx1 0 ps (launch clock 159.2 ps, capture clock 179.0 ps)
    shift  SS  setup     4154.9  -          clk_core   scan_lockup_2_1 (negative level-sensitive latch clocked by clk_link) -> u_wb.out_lo[123]$_DFFE_PP_
                                    7 stages, 3 x INVx2 236 ps, 1 x INVx1 115 ps, 2 x DLLx1 76 ps (launch clock 5317.1 ps, capture clock 10250.0 ps)

The worst setup path at SS is the free-index search over the 128 drain
tags in the writeback buffer, a chain of 42 AND-OR and OR-AND gates from
one busy bit to the index register, as in R13. It takes about 1.08 ns from
the launch clock, of the 1.18 ns cycle. At TT and FF the worst path is the
host response handshake, from ``host_rsp_ready`` through the response
FIFO's read select into the link-side header register, with three or
four hold cells that serve shift mode's 0 ps minimum input delay on that
port (run R11, section 4.2). The worst hold paths are scan shift links
between gated branches of one tree (clk_link at SS, clk_core at TT) and
the APB write-data input at FF, whose minimum input delay is 0 against
its reference register.

6. Hold cells by class
======================

``scripts/hold_classes.py`` counted the hold cells of the release
database by the class of the endpoint each serves, with the worst FF hold
slack of the class in each mode, as below.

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

Against R13 the shift paths within a tree fell from 8,738 cells to 1,150
(run R15). The port inputs, crossings and other functional paths gained
737 cells together, although the re-order touched none of their paths.
That was not traced further.

7. Views
========

``make views`` wrote the nine views below, and ``make check-views`` read
each of them back in fresh timing sessions (``scripts/view_load.py``).

======================== =========== ================================================
File                     Bytes       Read back as
======================== =========== ================================================
pcc_slice.gds            110,571,066 stream, 272 structures
pcc_slice.v              14,910,486  flat netlist, func and shift at SS, TT and FF
pcc_slice.spef           121,138,666 with the netlist
pcc_slice_func.sdc       4,708,874   with the netlist, 0 unresolved objects
pcc_slice_shift.sdc      852,534     with the netlist, 0 unresolved objects
pcc_slice.lef            307,176     under the small top of ``tests/cases/view_top``
pcc_slice_slow.lib       4,783,323   under the small top, SS
pcc_slice_typical.lib    4,868,823   under the small top, TT
pcc_slice_fast.lib       4,856,345   under the small top, FF
======================== =========== ================================================

With the top's clocks propagated, the ports launched and captured at the
reference registers' arrivals and the slice's derates on the instance,
the model's worst port slacks agreed with flat timing within 0.7 ps in
every group (setup at SS, hold at FF). Without the derates the model
read the outputs 24 to 36 ps too optimistic for setup and 12 to 13 ps for
hold, and with ideal clocks up to 76 ps for setup and 58 ps for hold.
The comparison is below (ps, func, setup at SS and hold at FF; the last
two columns give the difference of the two other ways of reading the
model).

========= ===== ====== ======= ======= ====== ========= =========
Clock     Dir.  Check  Model   Flat    Diff   No derate Ideal
========= ===== ====== ======= ======= ====== ========= =========
clk_core  in    setup  127.3   128.0   -0.7   -0.7      +34.7
clk_core  out   setup  152.2   152.2   +0.1   +35.4     +75.7
clk_link  in    setup  13.9    14.3    -0.4   -0.4      +37.2
clk_link  out   setup  132.1   132.6   -0.5   +32.3     +36.1
clk_media in    setup  471.0   470.5   +0.4   +0.4      +32.4
clk_media out   setup  868.4   869.0   -0.6   +35.9     +39.7
pclk      in    setup  4243.8  4244.2  -0.4   -0.4      +19.2
pclk      out   setup  4496.7  4497.3  -0.5   +23.6     +16.4
clk_core  in    hold   50.9    50.9    0.0    0.0       +57.8
clk_core  out   hold   39.3    39.1    +0.1   +12.3     +11.3
clk_link  in    hold   62.0    62.0    0.0    0.0       +27.9
clk_link  out   hold   38.7    38.9    -0.2   +12.2     +10.8
clk_media in    hold   77.9    77.9    +0.1   +0.1      +31.4
clk_media out   hold   48.8    48.9    0.0    +13.2     +7.5
pclk      in    hold   6.8     7.0     -0.2   -0.2      +16.9
pclk      out   hold   57.5    57.7    -0.2   +11.7     +2.5
========= ===== ====== ======= ======= ====== ========= =========

The sessions were started by ``make check-views`` as below. Each flat
session read the kit's LEFs, the kit's cell Liberty of its corner, the
SRAM views, ``pcc_slice.v``, ``pcc_slice.spef`` and one SDC. Each model
session read the same LEFs with ``pcc_slice.lef``, the cell and SRAM
Liberty and ``pcc_slice_CORNER.lib``, the small top and its constraints,
which propagate the clocks, move each port budget by its reference
register's arrival and set the slice's derates on the instance. The
reference arrivals are in the integration notes, section 3.3.

::

    python3 scripts/view_load.py --views build/flow/views

In shift mode OpenSTA finds no path on the host and media ports in the
flat session, because the reference registers of clk_link and clk_media
sit behind clock gates that scan_en holds open and get no clock arrival
in that tool. The check prints these groups as UNTIMED and does not fail
on them, since the sign-off command times those ports in shift mode and
passes them.

8. Clock figures
================

The sign-off command reports a clock latency of 288.5 ps, the mean
arrival at pclk's 65 port registers at SS, which is the largest mean of
the four clocks. The project's script reports the latest sink of each
tree with the late derate, 338.6 ps for clk_core at SS at a tag SRAM's
clock pin, as explained in run record R13, section 6. The insertion and
skew of every tree at each corner are given in the integration notes,
section 3.2.

9. Not run or not checked
=========================

The model mutants were not run again (the models themselves passed in
run R14). The model-case fault patches and the mutant-kill patches are CI
steps and are not part of ``make signoff``, so they did not run here. They
passed in the CI runs of the tree, whose RTL and testbench are those of
this commit. The typical-corner
model was loaded and compared, but its comparison is not shown here. The
GDS was read only as a stream for its structure names.
