.. ===========================================================================
.. r35_spares_layout.rst : first layouts of release 1.4 with spare cells
.. ===========================================================================

=====================================================
R35 Release 1.4, the first layouts with spare islands
=====================================================

1. Run
======

Release 1.4 is release 1.3's patched copy laid out anew at 1 GHz in
release 1.1's frame, with the grade's settings and the spare stage of
the Pumice-PCC slice specification, section 6.4. The layouts ran as
``make spares THREADS=8`` into ``build/spares/flow`` in a working tree
whose flow files were committed as c6733b3 to c3af5a9. Each took about
ten minutes from synthesis to GDS. A layout of the same copy with the
same settings and no spare stage (4 threads, a scratch folder) is the
baseline that separates what the spares do from what the new synthesis
does.

Four layouts were needed. The first two stopped at global route, the
third was stopped once the spare check found a fault in the islands, and
the fourth reached GDS with no violation.

2. Faults and fixes
===================

**Global route stopped on a marker within the tracks.** The first layout
(61 islands of 16 cells) ended global route with one congestion marker
at (154.5, 189.2) um, and the second (the mix of the specification, 18
cells an island) with one at (132.8, 196.1) um, both in the north band
over the tag strips. The route's own summary gave no overflow on any
layer, and the marker of the second reads::

    comment: capacity:24 usage:23 congestion:1
    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

The edge had used 23 of its 24 tracks, one track into the adjustment
that global routing keeps for the detailed router, and the stage counted
every marker as overflow. It now stops only on a marker whose usage
exceeds the edge's tracks, or one whose figures it cannot read
(``count_overflow`` in ``flow/reports.tcl``, commit 7e07751). Run on a
copy of the report with the usage raised to 25, and on one whose figures
were removed, it counts one overflow each, as it must. The baseline
without spares had no marker, and release 1.2's layout none either
(run R26). Every marker was in the crowded north band, where ten grid
islands stand on the band's centre line, and the third and fourth
layouts ended global route with none.

**Spare flops had an open clock pin.** The spare check on the first
layout's islands failed on all 61 islands with
``spare_<island>_sdfh_1/CLK is on no net``. The stage tied only the
input pins whose use is SIGNAL, and the LEF gives SDFHx1's CLK the use
CLOCK. It now ties inputs of either use (commit c6733b3). With
the clock pin open, the flop would have been a floating input in the
routed netlist.

3. Figures by stage
===================

The table gives clk_core's worst setup slack at SS in the func mode from
the flow's own reports (ideal clocks at placement), for release 1.2's
layout, on which release 1.3 is an ECO (run R33), the baseline, and
release 1.4.

=============================== =================== =================== ===================
Stage                           Release 1.2 (R33)   1.3 RTL, no spares  Release 1.4 (R35)
=============================== =================== =================== ===================
Placement                       +52.5 ps            +43.4 ps            +42.6 ps
Clock trees                     +30.8 ps            +35.5 ps            +32.0 ps
Global route                    +21.7 ps            +20.8 ps            +75.0 ps
Congestion markers at global    0                   0                   0
route
Routed, after repair            +37.7 ps            n/a                 +89.2 ps
Hold, FF, routed, worst clock   +6.3 ps             n/a                 +7.6 ps
Placed cells, routed            71,297              n/a                 76,217
Hold cells, routed              4,761               n/a                 5,107
=============================== =================== =================== ===================

The setup figure at placement moves by a few ps with any change of
placement, and the spares cost none there against the baseline. Release
1.4 places 4,920 more cells than release 1.2: the 1,098 spare and tie
cells, and 3,822 from synthesis, which maps release 1.3's copy into
59,795 cells where release 1.2's gave 55,779 (run R30, mostly AO32x1).
The detailed router ended with 0 violations.

4. Path classes
===============

``scripts/path_classes.py`` grouped the setup endpoints below 150 ps at
SS (func, 1 GHz) on the placed layouts (ideal clocks) and on the layouts
after global route (propagated clocks, wire loads estimated from
placement). The classes that the spares could hurt are those beside the
port registers under the north pins, where ten grid islands stand, and
in the tag channels, where three columns stand.

================================================= ============ ============ ============ ============
Class (start -> end)                              1.2 placed   1.4 placed   1.2 routed   1.4 routed
                                                                            globally     globally
================================================= ============ ============ ============ ============
Endpoints below 150 ps, classes                   498, 65      795, 80      3,911, 180   1,420, 87
tag way 0 SRAM -> T2 compare                      +52.6        +104.5       -22.4        +39.5
tag way 1 SRAM -> T2 compare                      +62.1        +96.0        +5.9         +24.9
tag way 2 SRAM -> T2 compare                      +70.9        +83.3        +27.4        +108.9
tag way 3 SRAM -> T2 compare                      +94.8        +65.7        +45.0        over 150
host_rsp_ready -> host response register          +116.8       +95.4        -1.9         +43.2
dram_req_ready -> DRAM request queue              +115.9       over 150     +29.4        +77.4
================================================= ============ ============ ============ ============

No class near the islands lost slack that matters. At placement the
host response class is 21 ps worse and way 3's compare 29 ps worse, and
both are more than 65 ps positive. After global route every listed class
of release 1.4 is better than release 1.2's, and the worst of release
1.4 is +11.3 ps (the tag SRAM inputs from ``tags_ready``, 10 endpoints).
The endpoints below 150 ps at placement are more (795 against 498),
mostly in the writeback buffer's tag table (162 at +81.9 ps), which
follows from the new synthesis, not from any island. No fix was needed.

5. Islands
==========

The spare check on the fourth layout's placement, and on its routed
layout, passed: 61 islands (41 grid, 18 channel, 2 unit) of 18 cells
each, every cell FIXED inside a 3.564 x 0.540 um island, every input on
its island's tie nets and no output connected. The reach is 28.35 um
(limit 30 um), farthest from a spare SDFHx1 at the north edge above the
gap between the tag pairs. In the channels the farthest cells are
20.92 um (ways 0 and 1), 18.63 um (the gap) and 20.87 um (ways 2 and 3)
from a spare. The scan stitcher left every spare flop out: 8 chains of
2,311 and 2,310 flops hold the design's 18,483 flops, and the floorplan
check finds the 61 spare flops on no chain. The placed netlist with its
islands is equal to release 1.3's RTL by the equivalence checker
(``make spares-equiv``, exit 0).

The spare check was seen to fail on copies of the first layout's islands
(with the mix of that layout and the clock pins tied): with one NAND2
input moved to a functional net it names the pin and the net, and with
island g07_03 deleted it gives ``the DEF has 60 islands, the
specification gives 61`` and six reach misses, the farthest cell at
31.82 um. Its unit cases fail
the same way in CI (``make checks-test``).

6. Unchecked
============

The baseline ran at 4 threads and is only a comparison. The second and
third layouts' routed databases were not kept. Path classes after global
route use wire loads estimated from placement, not the global routes.
