.. ===========================================================================
.. r20_release_1_1.rst : release 1.1 functional ECO and its sign-off
.. ===========================================================================

==================================================
R20 Release 1.1: functional ECO and its sign-off
==================================================

1. Run
======

Release 1.1 adds STATUS bit 14 (log full), STATUS bit 15 (writeback full)
and ID 0x5043_0101 to release 1.0 by an ECO on its routed database. The
run was made in a working copy of commit 36679cc whose build folder held
the release 1.0 database of run R19 (rebuilt there from a fresh clone of
18dd833; make found every release 1.0 stage up to date). It ran:

::

    make eco1-equiv THREADS=4
    make signoff-1.1 THREADS=8 SIGNOFF_JOBS=8 ECO1_SIGNOFF_FLAGS=--record
    make views-1.0 own-checks THREADS=8

``signoff-1.1`` applied the patches, synthesized the patched copy, ran the
ECO stage, wrote the release 1.1 views and picture, ran the release 1.1
sign-off configuration with ``--record`` (which wrote the
``pcc_slice_eco1`` rows of ``runs/signoff.csv``) and every own check on
the ECO layout. The last line wrote release 1.0's views again and ran the own checks on the release 1.0
layout, since the view and hold-class checks changed after R19. The
release 1.0 sign-off configuration was not run again; its layout and
configuration are R19's.

2. The patch
============

``eco/rtl.patch`` adds inputs ``st_log_full`` and ``st_wb_full`` to the
APB register block, which place them at STATUS bits 14 and 15 of the read
mux, adds the output ``all_allocated`` (the AND of the 32 valid bits) to
the writeback buffer, connects both in the top, and changes ID to
0x5043_0101. The bits reach the read word like the other STATUS fields,
so the registers whose next state changes are bits 0, 14 and 15 of
``u_apb.read_word`` (``eco/registers.txt``).

Synthesis of the patched copy gave 55,231 cells (release 1.0: 55,176).
``flow/eco_patch.py`` compared both netlists on 1,024 random patterns of
every register output, port and macro output: 18,517 register inputs
compared, none outside the list differing, no output differing. The
patch report (``build/eco1/reports/eco1_patch.txt``) reads:

::

    changed register inputs: 3
    cone cells taken from the routed netlist: 46
    cells added: 82
    nets whose pins change: 231
    cells removed: 18

Of the 128 cells in the three cones, 46 were found in the routed netlist
with the same function on the same nets and were not copied. The 18
removed gates are the old read-data logic of the three bits (AO32, OA332,
OA331, NAND2, AND5, INV and OA222 cells). The goals on the ECO's size
were set from this report before the stage first ran: at most 100 cells
added, 18 removed and 280 nets rerouted.

3. The ECO stage
================

The stage's log (``build/eco1/logs/eco1.log``) reads:

::

    eco: 82 cells added, 18 removed, 18 nets emptied, 213 nets with changed pins
    eco: new cells legalized, largest move from the mean point 1.5 um
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0033] No hold violations found.
    eco: repair changed the cell count from 78719 to 78719
    eco: 0 router violations

The new cells lie between x = 28 and 50 um and y = 31 and 100 um, beside
the APB registers. The repair found no slew, setup or hold miss, so it
added and resized nothing. The stage took about 7 minutes on 8 threads.

The sign-off command's frozen check and its figures:

::

    PASS  frozen       7 of 7 items passed, 228 s
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass clock_tree: 0 changes
            pass placement: 0 changes
            pass listed: 0 frozen.except names that match no change
            note: placement: frozen.except allows 18 changes
    figures: cells_added=82 cells_removed=18 cells_resized=0 cells_moved=0 nets_rerouted=247

The ECO's figures, from the frozen check, are below.

================= ======= ======
Figure            R20     Goal
================= ======= ======
cells_added       82      <= 100
cells_removed     18      <= 18
cells_resized     0
cells_moved       0
nets_rerouted     247     <= 280
================= ======= ======

The equivalence checker proved the ECO's routed netlist equal to the
patched RTL (``make eco1-equiv``: EQUIVALENT, exit 0, scan_en held at 0,
scan outputs left out), and the sign-off command's equiv and rtl checks
proved it equal to the patched copy's netlist and RTL (18,487 registers,
911 outputs, 1,050 macro inputs).

4. Timing, clocks and hold cells before and after
=================================================

The flow's own timing of the stage, on its extraction, before the edits
and after the fill (ps):

============ ========== ============ ============ ============ ============
Scene        Clock      Setup before Setup after  Hold before  Hold after
============ ========== ============ ============ ============ ============
func_slow    clk_core   10.3         10.3         30.2         30.2
func_slow    clk_link   13.8         13.8         27.1         27.1
func_slow    pclk       4243.7       4243.3       39.2         39.2
func_fast    clk_core   361.4        361.4        9.0          9.0
func_fast    pclk       4475.6       4475.5       6.7          6.9
shift_slow   pclk       4637.7       4624.9       39.2         39.2
shift_fast   pclk       4650.2       4643.4       6.7          6.9
============ ========== ============ ============ ============ ============

Every other scene and clock is unchanged to 0.1 ps. The sign-off
command's and the own scripts' figures of release 1.0 (R19) and release
1.1 (R20):

=============================================== ===================== =====================
Figure                                          Release 1.0 (R19)     Release 1.1 (R20)
=============================================== ===================== =====================
Setup slack, SS, func / shift (sign-off)        +17.4 / +4,154.9 ps   +17.5 / +4,154.9 ps
Hold slack, FF, func / shift (sign-off)         +6.4 / +6.4 ps        +6.5 / +6.5 ps
Setup / hold slack, TT, func (sign-off)         +172.4 / +16.5 ps     +172.4 / +16.5 ps
Placed cells, cell area (sign-off)              70,729, 11,810 um2    70,793, 11,816 um2
Hold-buffer share (own)                         2.73% (4,808 cells)   2.73% (4,808 cells)
Clock insertion, worst, SS (own)                338.6 ps (clk_core)   338.6 ps (clk_core)
Clock skew within a domain, worst, SS (own)     62.2 ps (clk_core)    62.2 ps (clk_core)
clk_core to clk_media arrival difference (own)  40.1 / 27.6 ps        40.1 / 27.6 ps
SLVT share of cells (own)                       1.49%                 1.49%
Mutants caught, all / control (sign-off)        28 of 30 / 18 of 20   28 of 30 / 18 of 20
=============================================== ===================== =====================

The release 1.1 bench figures equal release 1.0's (hit 2.000 and drain
4.000 core cycles per line). Power read 65.77 mW at TT in both.

5. Sign-off
===========

The release 1.1 configuration's check lines:

::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 56 s
    PASS  size         2 of 2 items passed, 71 s
    PASS  grid         7 of 7 items passed, 78 s
    PASS  structure    7 of 7 items passed, 88 s
    PASS  design       14 of 14 items passed, 184 s
    PASS  frozen       7 of 7 items passed, 228 s
    PASS  equiv        6 of 6 items passed, 283 s
    PASS  electrical   13 of 13 items passed, 292 s
    PASS  parasitics   3 of 3 items passed, 292 s
    PASS  slack        36 of 36 items passed, 310 s
    PASS  corners      11 of 11 items passed, 314 s
    PASS  crossings    11 of 11 items passed, 335 s
    PASS  lvs          7 of 7 items passed, 415 s
    PASS  rtl          6 of 6 items passed, 594 s
    PASS  bench        18 of 18 items passed, 845 s
    PASS  coverage     3 of 3 items passed, 1014 s
    PASS  routing      6 of 6 items passed, 1374 s
    PASS  power        6 of 6 items passed, 1566 s
    PASS  macros       15 of 15 items passed, 1625 s
    PASS  clocks       28 of 28 items passed, 1776 s
    PASS  exceptions   3 of 3 items passed, 1776 s
    PASS  constrained  19 of 19 items passed, 1776 s
    PASS  sdc          23 of 23 items passed, 1778 s
    PASS  ir           2 of 2 items passed, 1880 s
    PASS  gatesim      24 of 24 items passed, 1963 s
    PASS  drc          3 of 3 items passed, 2102 s
    PASS  mutants      2 of 2 items passed, 2259 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pcc_slice_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own checks on the ECO layout:

::

    scan_shift_sim: PASS      8 chains, pattern out after 2,310 cycles each
    xcheck_sim: PASS          outputs 11, samples 30000, unknown 0
    hold_share: PASS          hold_share_pct 2.73 (limit 10.0 %)
    hold_classes: PASS
    clock_tree: PASS          SS clk_core insertion 338.6 ps, skew 62.2 ps
    cell_mix: PASS            slvt_share_pct 1.49 (limit 28.0 %)
    tt_timing: PASS           TT func setup 172.4 ps, hold 16.5 ps
    fifo_latency: PASS        read 5, write beat 0 5, beat 1 6 cycles (limit 6)
    view_load: PASS           shift, slow: clk_link in 321/323 ports timed,
                              clk_link out 290/290, clk_media in 268/268,
                              clk_media out 309/309
    path_excerpt: 12 reports read

The own checks on the release 1.0 layout, run again with the changed
view and hold-class checks:

::

    scan_shift_sim: PASS
    xcheck_sim: PASS
    hold_share: PASS          hold_share_pct 2.73 (limit 10.0 %)
    hold_classes: PASS        shift_between: u_host_link.u_req_fifo.g_entry[5].data_q[26]/SI
                              from scan_in[3], 53.8 ps at FF
    clock_tree: PASS          SS clk_core insertion 338.6 ps, skew 62.2 ps
    cell_mix: PASS
    tt_timing: PASS
    fifo_latency: PASS
    view_load: PASS           on release 1.0 views written again with the
                              changed shift view
    path_excerpt: 12 reports read

6. Views
========

``make views`` wrote the release 1.1 views from the ECO database into
``build/eco1/views``. The written shift SDC holds the 18,482 scan flops'
SE pins at 1 in place of the scan_en port and leaves the 19 clock gates'
SE pins free. With the port held, OpenSTA disables each gate's
unconditional CLK to GCLK arc (``report_edges``: "Disabled by constant"),
so the registers behind the gates had no clock (arrival -INF) and every
host and media port budget that refers to them was untimed: 0 ports
timed in shift in each of the four groups. The router's own timer keeps
that arc, so the flow's hold repair saw every gated register in both
modes (2,548 clk_link, 2,304 clk_core and 926 clk_media registers behind
the 19 gates, all with a hold check in both modes in the router's
session). The four host request FIFO scan inputs that the hold-class
script listed without a hold check are fed from scan_in and sit behind
clk_link gates; in shift they now have one, with 43.5 to 54.0 ps at FF
on release 1.0's layout, and no repair was needed. The func view is
written byte for byte as before. The view check now fails on any port
group with no timed path, and did so (30 misses) on release 1.0's view.

7. Not checked
==============

The run was not made from a fresh clone of the release 1.1 commit, so
the build's repeatability from committed files is shown for release 1.0
(R19) and for the ECO only within this working copy. The release 1.0
configuration was not run again. The changed-register list is written by
hand from the RTL patch, and the script's random-pattern comparison is
no proof; the equivalence checks are. The testbench checks the cleared
bits only after a later port event that implies the release, so a design
that cleared them late would pass; bit 15 is exercised with eviction
lines only, not with drain lines or lines cancelled by a media reset.
