.. ===========================================================================
.. r22_grade_baseline.rst : release 1.1's RTL placed at 1 GHz
.. ===========================================================================

==============================================
R22 1 GHz grade baseline: release 1.1's RTL
==============================================

1. Run
======

The baseline of the 1 GHz grade is release 1.1's RTL, unchanged,
synthesized for a 1.000 ns clk_core and a 2.000 ns clk_media with the
grade's constraints (``constraints/func_1ghz.sdc``) and placed on release
1.1's floorplan: the same core of 723 rows of 5,075 sites, die
276.21 x 197.37 um, the same SRAM places and pins. Scan flops, the
chains, the clock gates, 5% on-chip variation and 3% setup uncertainty
are in from placement on, as in every release 1.0 stage. The run was made
in the working tree whose flow and constraint files were then committed
as 90255b0, in a build folder of its own, with no grade patch:

::

    make grade-place THREADS=4 GRADE_BUILD=build/grade_base GRADE_RTL_PATCHES=
    make grade-cts grade-grt THREADS=4 ROUTE_THREADS=4 GRADE_BUILD=build/grade_base GRADE_RTL_PATCHES=
    python3 scripts/path_classes.py --def build/grade_base/flow/results/3_place.def \
        --sdc func=constraints/func_1ghz.sdc --slack-max 100
    python3 scripts/path_classes.py --def build/grade_base/flow/results/2_1_floorplan.def \
        --sdc func=constraints/func_1ghz.sdc --slack-max 150

The first placement of the grade, before the floorplan kept release
1.1's core, sized the core from the grade's synthesized area and gave a
die of 276.59 x 197.64 um; it is not used here. Placement at 4 threads
follows its seed but need not repeat the 8-thread run's cells exactly.

2. Figures by stage
===================

Slack is the flow's own, clk_core at SS (setup) and FF (hold), in ps,
func mode. Release 1.0's figures at 850 MHz from its build in run R21 are
given for comparison.

================================ ==================== ====================
Stage                            Grade baseline       Release 1.0, 850 MHz
================================ ==================== ====================
Synthesis: cells                 55,973               55,184
Synthesis: worst slack estimate  -125.6 (TNS -10,911) -273.6
Placement: cells, SLVT           65,806, 2,276        65,686, 1,578
Placement: setup WNS, failing    +68.1, 0             +47.9, 0
Clock tree: setup / hold         +21.4 / +6.5         +39.6 / n/a
Global route: setup / hold       +43.3 / +8.0         +1.2 / n/a
Global route: cells, SLVT        72,057, 1,130        n/a
Global route: hold-cell area     394.4 um2            n/a
================================ ==================== ====================

Synthesis's estimate counts wires by fan-out alone, before any repair.
It targets the clock it is given, so at 1 GHz it built a faster netlist
than at 850 MHz, with 0.4% more cells. No endpoint fails at placement, at
the clock tree or at global route, in any clock or mode. clk_link keeps
+109.3 ps at placement and +43.6 ps at global route, clk_media +111.5 ps.

3. Path classes at SS
=====================

The placed layout has no failing endpoint, so the classes below list the
endpoints within 100 ps of failing, which are those the clock tree,
routing and derates can take to a miss. Wires are estimated from
placement and clocks are ideal.

========= ===== ====== ============ ===== ===== ============================================================
Worst ps  Ends  Stages Unit         SRAM  Port  Start group to end group
========= ===== ====== ============ ===== ===== ============================================================
67.9      1     15     u_tag_pipe   yes         tag way 2 SRAM to u_tag_pipe.t2_tag_eq
77.0      2     9      u_dram_port        in    port dram_req_ready to u_dram_port.hq_count
77.7      2     21     u_tag_pipe               u_tag_pipe.w_way to u_tag_pipe.w_data
81.3      4     24     u_ingress                u_wb.walk_idx to u_ingress.q_ready
86.9      4     16     u_wb                     u_wb.send_idx to u_wb.lf_addr
93.8      1     15     u_wb                     u_wb.send_idx to u_wb.dtag_busy
94.4      3     15     u_wb                     u_wb.send_idx to u_wb.dtag_owner
94.8      1     13     u_tag_pipe   yes         tag way 3 SRAM to u_tag_pipe.t2_tag_eq
97.4      1     18     u_rsp_merge              response FIFO read pointer synchronizer to
                                                u_rsp_merge.outstanding
99.7      1     18     u_drain                  u_tag_pipe.t2_qidx to u_drain.end_ptr
========= ===== ====== ============ ===== ===== ============================================================

None of these crosses between clocks. The drain tag search of the
writeback buffer (u_wb.dtag_busy to u_wb.dtag_free_idx) has 132.2 ps of
slack over 27 stages at placement.

The synthesized netlist on the floorplan, before placement and its
repair, with no wire load, shows where the logic itself is deep. Its
classes within 150 ps of failing are led by the ports:

========= ===== ====== ============ ===== ============================================================
Worst ps  Ends  Stages Unit         Port  Start group to end group
========= ===== ====== ============ ===== ============================================================
17.7      5     11     u_dram_port  in    port dram_rsp_valid to u_dram_port.track_count
46.4      31    8      u_host_link  in    port host_rsp_ready to u_host_link.host_rsp_hdr
66.2      3     10     u_dram_port  in    port dram_req_ready to u_dram_port.hq_count
72.5      5     7      u_dram_port  in    port dram_rsp_valid to u_dram_port.track_head
95.1      1     27     u_wb               u_wb.dtag_busy to u_wb.dtag_free_idx
========= ===== ====== ============ ===== ============================================================

The port classes start 470 or 450 ps into the cycle (the hand-off
sheet's input budgets), so 8 to 11 stages fill the rest; placement's
port buffers and sizing give them 77 ps and more. The drain tag search
is the deepest logic of the slice, 27 stages.

4. What the RTL must change
===========================

The plan's section on the 1 GHz grade expected release 1.1's worst path,
the drain tag search, to arrive about 1.08 ns after the clock and miss
by about 150 ps. It was not seen: synthesis at 1 GHz built the search in
27 stages, not 42, and it keeps 132 ps at placement. Release 1.1's RTL
meets 1 GHz at placement with +68.1 ps and at global route with +43.3 ps,
so the stop rule of the grade's RTL step (placed timing at SS within
about 5% of the period) holds before any RTL change.

The drain tag search is still restructured (run R23), as the plan asks,
since a pure restructure is cheap and proved equal to release 1.1's RTL,
and the search is the deepest logic of the slice. No other class calls
for an RTL change, and no pipeline stage is added, so every cycle figure
of the specification stays as it is.
