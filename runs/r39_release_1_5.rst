.. ===========================================================================
.. r39_release_1_5.rst : release run of release 1.5 from a fresh clone
.. ===========================================================================

===================================
R39 Release 1.5: the release run
===================================

1. Runs
=======

The release run is ``make signoff`` on a fresh clone beside the reference
documents, with ``build`` linked to an empty folder:

::

    make -k signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record

It applies the patches of releases 1.1 to 1.3, builds release 1.4 from
synthesis to its routed database with its spare stage, applies release
1.5's patches, synthesizes release 1.5's copy for the proof, runs the
metal-only ECO on release 1.4's database, writes the GDS, the views at
both grades, the spare map and the picture, and signs off
``pcc_slice_eco3`` and ``pcc_slice_eco3_850`` one after the other, each
followed by every own check on the layout at that grade and the timing of
the touched nets. It ran on commit 55a1bfd from 23:32 to 01:59 UTC
(2 h 26 min) and exited 0. Release 1.4's final database was written 8
minutes after the start and release 1.5's GDS 13 minutes after it, and
the sign-off command's reports give 37 and 44 minutes for its two runs.
With ``--record`` each configuration wrote its figures to
``runs/signoff.csv``, whose new rows are committed after it.

A first attempt on the same commit started at 22:07 UTC the same day
and ended SIGNOFF PASS for ``pcc_slice_eco3``, with every own check
passing at 1 GHz, before its machine was replaced during the 850 MHz
sign-off; its build folder was lost with the machine, so the run was made
again from the start. In that attempt the rebuilt release 1.4 equalled
run R37's (DEF, netlist and SPEF apart from date lines, GDS identical),
release 1.5's layout and views equalled the working build's of run R38,
and a second fresh clone of commit b8ddeb1 rebuilt the layouts of
releases 1.0 to 1.4 with ``make releases`` (33 minutes), equal to run
R37's in the same way. Between b8ddeb1 and 55a1bfd only release 1.5's
testbench and model patches, ``tests/eco3_bench.mk``, the Makefile and
the CI script changed, which no layout stage reads.

While this run built release 1.4, the runs of section 5 and a CI dry run
(``.ci/run`` on a fresh clone of 55a1bfd with an empty HOME) shared the
machine, which changes run times only.

2. Verdicts
===========

Both configurations ended SIGNOFF PASS with 29 checks passed and
antenna, rebuilt, levels, faults and record not applicable (the record
check writes the figures under ``--record`` and compares none):

::

    SIGNOFF PASS pcc_slice_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pcc_slice_eco3_850: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

At each grade the frozen check passed 24 of 24 items against release
1.4's DEF rebuilt in the same run (base layers, clock tree, ports, pins,
pin order, outline, M1 to M9 and V1 to V8 with 0 changes outside the 27
excepted nets, and no excepted name unused), the goals 8 of 8 (cells
added, removed, moved and resized 0, nets rerouted 27 of at most 27, hit
2, drain 4, die area 54,516 um2), equiv 6 of 6 against release 1.5's
synthesized copy (911 outputs, 18,487 register next states and 1,050
macro inputs) and rtl 6 of 6 against its RTL, and the bench 18 of 18.

============================== ===================== =====================
Figure                         1 GHz                 850 MHz
============================== ===================== =====================
Setup slack, SS, func          +87.6 ps              +89.8 ps
Worst setup path, SS           DRAM response input   host response ready
                                                     input (clk_link)
Output setup, SS (worst)       +110.8 ps,            +110.8 ps, the same
                               ``host_req_ready``
Setup slack, SS, shift         +4,178.4 ps           +4,178.4 ps
Hold slack, FF / SS            +7.2 / +26.8 ps       +7.2 / +26.8 ps
TT setup / hold                +207.6 / +15.2 ps     +207.6 / +15.2 ps
IR drop, static                2.09%                 1.82%
Logic cells of synthesis       55,534 (buffers and   the same
                               ties aside)
Wire length                    827,340 um            827,340 um
Mutants, all / control         28 of 30 / 18 of 20   28 of 30 / 18 of 20
DRC, router                    0, 0                  0, 0
============================== ===================== =====================

The worst setup paths are ``dram_rsp_valid`` to
``u_dram_port.rin_data[108]`` at 1 GHz and ``host_rsp_ready`` to
``u_host_link.host_rsp_data[171]`` at 850 MHz; the worst output is
``host_req_ready`` from ``u_host_link.req_in_hdr[3]`` at both. The
survivors are mutants 13, 14, 101 and 102 of the draw, in
``tag_sram``, ``log_sram``, ``media_port`` and ``wb_buffer``, none in
the logic that release 1.5 changes. Each configuration wrote 25 figures
to ``runs/signoff.csv``. The 25 figures of ``pcc_slice_eco3`` equal, row
for row, those that the first attempt wrote, and the setup, hold, TT and
IR figures equal those that run R38 measured on the working build.

3. Layouts
==========

Release 1.5's ECO stage repeated run R38's steps and counts: 35 pin
moves, 10 new nets, dont_touch set again on 10 spares and 4 tie nets,
207,596 cells before and after, 77,213 nets held as special wiring
(1,689,099 shapes), the 27 touched nets routed with 390 um of wire and
no violation after the second pass.

No earlier build was left to compare files with (section 1). The layout
pictures were compared instead: release 1.5's picture of this run,
scaled to 600 pixels as the README's, differs from ``doc/layout_1_5.png``
(run R38) in 0 pixels (ImageMagick ``compare -metric AE``), and release
1.4's picture drawn from this run's rebuilt database with the same
script and title differs from ``doc/layout_1_4.png`` (run R36) in 0
pixels. The files' bytes differ only in their time and date chunks.

A second fresh clone of the same commit, with its own empty build folder,
rebuilt the layouts of releases 1.0 to 1.4 (``make -k releases
THREADS=8``, 01:59 to 02:52 UTC, exit 0, just after this run ended),
while a CI dry run and the mapping check of section 5 shared the
machine. Its
release 1.4 DEF, routed netlist and SPEF equal this run's byte for byte,
and its GDS is identical under KLayout's LayoutDiff; the GDS files
differ in their time stamps only. As a control, LayoutDiff finds release
1.0's GDS different from release 1.1's. The DEF files hold no date, so
their SHA-256 sums are kept here for later runs to compare:

::

    69cf7420dca67aa2397b4ea58051f5bdf6889790e714eb50b32d16a3e036bcc3  release 1.0  build/flow/final/pcc_slice.def
    ae823f8229ea0490f4cbbca7267ec0b847aa6e70cb52368a2414f824db237d01  release 1.1  build/eco1/final/pcc_slice.def
    e656587b91a62445eef300e551138d2a3ce86a002795cb9299600c7a1c7aa7ad  release 1.2  build/grade/flow/final/pcc_slice.def
    f18f9713a285b928c393f2aa89f91a7e2d08e9ef810bc201192ca101653ac8c0  release 1.3  build/eco2/final/pcc_slice.def
    6580dd607f5a155a151f989ec944055a4e36c335ab80431d7ee531b683dffe1d  release 1.4  build/spares/flow/final/pcc_slice.def
    7bceb05f0ddfb26037446825d7ddd32b9795eecd5f79f3b688d1dfe4f7f17cc4  release 1.5  build/eco3/final/pcc_slice.def

The views at both grades were written and read back by the views check
(section 4). Their differences from release 1.4's views were measured in
run R38 (integration notes, section 13); release 1.4's views are not
built by ``make signoff`` and were not compared here.

4. Own checks
=============

Every own check passed on the layout at both grades, each grade with
its own constraints:

::

    scan_shift_sim: PASS   xcheck_sim: PASS   hold_share: PASS   hold_classes: PASS
    clock_tree: PASS       cell_mix: PASS     tt_timing: PASS    fifo_latency: PASS
    view_load: PASS        spare_check: PASS  touched_paths: PASS   (each at both grades)

Scan shift: 8 chains of 2,311 and 2,310 flops, 0 mismatches. No control
output unknown after reset (11 outputs). Hold-buffer share 2.84% (5,111
hold cells, 4 of them the used inverters). Clock trees: insertion
330.5 ps (clk_link at SS), skew 38.4 ps (clk_core), core-media
difference 34.2 / 22.2 ps at SS / FF. SLVT share 4.05%. FIFO to DRAM
request 5 / 6 cycles. Views: every host and media port group timed in
the shift view, 0 differences over 10 ps between the timing models and
flat timing. The spare check: 61 islands of the specified mix, reach
28.35 um, the ten used spares with every input on a functional net or
its island's tie net and the output loaded, the other 1,088 spares held
to release 1.4's DEF with 0 changes, and the spare map read back with 0
differences.

The touched paths' worst slack by change, on the flow's extracted wires
of both layouts in the functional mode, equals run R38's table at both
grades to 0.1 ps:

====== ====== ================== ================== ================== ==================
Change Corner Setup 1 GHz (ps)   Hold (ps)          Setup 850 MHz (ps) Hold (ps)
                before / after     before / after     before / after     before / after
====== ====== ================== ================== ================== ==================
ecc    SS     188.4 / 151.5      54.5 / 57.3        359.1 / 322.2      54.5 / 57.3
ready  SS     262.5 / 98.6       131.5 / 167.9      262.5 / 98.6       131.5 / 167.9
id     SS     376.1 / 341.7      203.8 / 222.0      552.1 / 517.7      203.8 / 222.0
ready  FF     390.7 / 313.2      58.5 / 75.3        390.7 / 313.2      58.5 / 75.3
====== ====== ================== ================== ================== ==================

The per-change figures were taken from the per-net report by a reading
of the log, which is not a make target.

5. Runs beside the release run
==============================

Release 1.5's bench was run on release 1.4's RTL (release 1.3's patched
copy with release 1.5's testbench and model patches) at each grade's
periods, and the two known-miss runs on release 1.5's RTL, in the
working build of the same commit at 3 threads each. Each failed, as it
must.

=============================== ======== ==========================================================
Target                          Exit     Failing lines (first of each kind)
=============================== ======== ==========================================================
``eco3-bench-on-1.4``           2        ID reads 0x5043_0103 (test=apb, reset_alone, reset_min);
                                         test=ecc: ``R25 count: ECC_UNCORRECTED rose by 3 over
                                         lookups A, B, A ... with free poison registers, expected
                                         2``; test=apb: ``R26 ready rule: host_req_ready is 1 at the
                                         link edge after a lone beat 1`` and ``... after a request
                                         after an unfinished beat 0``, and ready not 0 after 1,004
                                         and 4 of the 1,008 drops of the count case
``eco3-bench-on-1.4-850``       2        the same, and test=apb: ``R26 count: FRAME_ERRORS rose by
                                         872 over 1000 back-to-back dropped transfers, expected
                                         1000 (clk_core 1.176 ns, clk_link 1.000 ns)``
``eco3-r27``                    2        ``R27 write-back: ECC_CORRECTED rose by 0 over the fill's
                                         tag write in set 470 while way 0 held a single-bit error,
                                         expected 1``
``eco3-clear-relog``            2        ``clear re-log: POISON0 reads 800001e0 after software
                                         cleared frame A, expected it free``
=============================== ======== ==========================================================

The mapping check (``make check-eco3-mapping``, added after this run's
commit and run from the main clone on this run's build folder at 3
threads) compared this run's routed netlists with release 1.5's
synthesized copy. On release 1.5's it passed in 6 minutes (18,518
register inputs compared, 0 differing in the patterns or by the solver,
0 changed outputs). Given release 1.4's netlist it failed as it must: 35
register inputs differ (1 in the patterns, 34 by the solver: the 32
counter bits, ``read_word[1]``, ``read_word[2]`` and ``req_in_valid``)
and the script stopped on ``output host_req_ready differs in the random
patterns`` (exit 2). With the netlist missing it stops at once (``no
netlist``).

On release 1.4's RTL at the 850 MHz periods test=apb also failed on read
data of one line from 36.7 us on and on a fence at 38.2 us: the line held
media's data, not host write #640. The other tests of both runs passed
(directed, drain, fence, fill_evict, hazard, random with two seeds,
workload). A rerun of test=apb alone on a scratch copy whose transaction
log was switched on from 29 to 39 us traced it to the testbench: write
#640 (tag 78dc) arrived at 31.681 us, rst_core_n fell at 33.175 us for
the core reset under traffic, and the host port gave the write's
acknowledgement at 33.178 us, within the scoreboard's grace of six link
cycles after the pin's fall. The scoreboard had dropped its
acknowledged writes at the pin's fall and then took this acknowledgement
as a write that survives the reset, so it expected write #640's data
after the reset, though the core reset loses the line (interface, section
7.6, case X6) and the RTL returned media's content. The rule fails a
correct design in this case and would pass one that kept the line across
the reset; it stands in every release's scoreboard, and it shows here
because release 1.4's timing of the ready signal after drops moves the
phase by a few cycles. It is listed in the release notes
(section 1.4, limitation 8) and not changed, since release 1.5 was signed
off with this bench. The scratch copy was deleted after the run.

6. Unchecked
============

The sign-off of releases 1.0 to 1.4 (``make signoff-releases``) was not
run again; their layouts were compared with run R37's in the first
attempt instead, as section 1 says. Release 1.4's views were not
built.
