.. ===========================================================================
.. r12_views.rst : hand-off views built by make and read back
.. ===========================================================================

========================================
R12 Hand-off views and their load test
========================================

1. Run
======

The hand-off views of ``pcc_slice`` were built by ``make views`` on the
routed layout of runs R6 and R7 (commit cf0a983, rebuilt identically from
34ed7c3) and then read back by ``scripts/view_load.py`` in fresh timing
sessions, one for each view, mode and corner. The build folder of that
layout was copied, so the shared build was not rewritten. The stamps hold
the absolute path of the build folder, so in the copy that path was
changed to the copy's and their sums were left as they were. Every stage
up to the GDS then matched its stamp with ``THREADS=8`` (the count that
built the layout), and only the views stage ran. It ran on four cores.

.. code-block:: sh

   cp -a build/flow COPY/flow
   taskset -c 4-7 make views BUILD=COPY THREADS=8
   python3 scripts/view_load.py --views COPY/flow/views

The views stage took 1 min 39 s. The load test took 2 min, with three
sessions side by side on one thread each, and ended ``view_load: PASS``.
The LEF and the three Liberty models came out byte for byte as in the
shared build of R7.

2. Views
========

The views folder holds the files below. The netlist, SPEF and GDS are
copies of those of the final stages. The kit has one set of extraction
rules, so one SPEF, extracted at nominal RC, serves every corner.

======================== ============================================ =============== ===========
File                     Contents                                     Mode, corner    Bytes
======================== ============================================ =============== ===========
pcc_slice.gds            layout, standard cells merged, the 8 SRAMs   one             112,211,562
                         as empty cells (the kit has no SRAM layout)
pcc_slice.v              routed netlist with scan, clock trees,       one             15,672,049
                         repair, tap and filler cells
pcc_slice.spef           extracted parasitics, nominal RC             every corner    120,785,960
pcc_slice.lef            abstract with pins and blockages             one             307,176
pcc_slice_slow.lib       timing model, SS 0.63 V 100 C                func, SS        4,838,508
pcc_slice_typical.lib    timing model, TT                             func, TT        4,934,062
pcc_slice_fast.lib       timing model, FF                             func, FF        4,898,939
pcc_slice_func.sdc       constraints as timed on the layout           func            4,704,186
pcc_slice_shift.sdc      constraints as timed on the layout           shift           847,846
======================== ============================================ =============== ===========

3. Changes to the views stage
=============================

3.1 Driving cells of the written constraints
--------------------------------------------

The constraints are written in a session that holds the slow and the fast
libraries, and every ``set_driving_cell`` came out with
``-library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120``. A session at TT or FF
does not load that library and stops on the first of these lines:

::

    [ERROR STA-0115] library 'asap7sc7p5t_INVBUF_RVT_SS_nldm_211120' not found.
    Error: pcc_slice_func.sdc, 62356 STA-0115

``flow/constraints.tcl`` now takes the library name out of those lines
after writing, so the cell (BUFx4_ASAP7_75t_R) is found in whichever
corner is loaded. Nothing else in the files changed. The load test gave
the results below on the views of R7 and on those of this run.

================================ ======================== ========================
Sessions                         Views of R7              Views of R12
================================ ======================== ========================
Netlist, SPEF, SDC at SS         2 of 2 read              2 of 2 read
Netlist, SPEF, SDC at TT and FF  0 of 4 read (STA-0115)   4 of 4 read
Model under a top, func          3 of 7 run, all read     7 of 7 read
Verdict                          ``view_load: FAIL``      ``view_load: PASS``
================================ ======================== ========================

The model sessions at TT and FF did not run on the R7 views, because they
take the reference arrivals from the flat session of the same corner. The
R7 folder had no netlist, SPEF or GDS, so those of this run were linked
into it for the test.

3.2 Copies and dependencies
---------------------------

``make views`` now copies the netlist, SPEF and GDS into the views folder.
The model and constraint views depend on every file in ``constraints/``,
since the mode files source the others. None of the stamps of the stages
up to the GDS changed.

4. Loads
========

Every session read its views without an error, and no object named by
either SDC was missing from the routed netlist at any corner. The flat
sessions read the kit's LEFs and Liberty of their corner, the routed
netlist (209,779 instances with taps and fillers), the SPEF and one view
SDC. The model sessions read ``tests/cases/view_top/view_top.v``, which
holds the block as one instance with every port on a top port, with the
kit's LEFs, the block's LEF, the kit's Liberty and the block's model of
the corner.

============ ====== ================ ====== ===================
Session      Mode   Corners          Load   Unresolved objects
============ ====== ================ ====== ===================
flat         func   SS, TT, FF       read   0
flat         shift  SS, TT, FF       read   0
model        func   SS, TT, FF       read   0
no derate    func   SS, FF           read   0
ideal clk    func   SS, FF           read   0
============ ====== ================ ====== ===================

The last two rows are the variants of the model's top described in
section 5.1.

Neither SDC sources a file or names ``at_mean_arrival``. Their port budgets
carry ``-reference_pin`` to one register of each clock.

The flat sessions gave the worst slack of each port group below, setup at
SS and hold at FF. Ports named by an exception (resets and scan) are left
out of the groups.

========== ========= ============ =========== ============= ============
Clock      Direction Func setup   Func hold   Shift setup   Shift hold
========== ========= ============ =========== ============= ============
clk_core   in        122.4 ps     51.1 ps     6151.7 ps     11.1 ps
clk_core   out       156.5 ps     42.2 ps     6245.8 ps     72.2 ps
clk_link   in        45.2 ps      54.5 ps     no path       no path
clk_link   out       164.1 ps     38.3 ps     no path       no path
clk_media  in        511.9 ps     74.1 ps     5990.5 ps     14.1 ps
clk_media  out       857.8 ps     44.8 ps     6216.4 ps     84.8 ps
pclk       in        4271.9 ps    5.9 ps      6271.9 ps     5.9 ps
pclk       out       4497.5 ps    58.9 ps     6497.5 ps     58.9 ps
========== ========= ============ =========== ============= ============

In shift mode the host ports are untimed in these sessions. Their budgets
refer to ``u_host_link.u_req_fifo.g_entry[2].data_q[182]$_DFF_P_/CLK``,
which sits behind a clock gate. The shift SDC holds scan_en at 1, so the
gate's test enable is 1, and OpenSTA passes no clock edge through a gate
held that way. The reference pin then has no arrival, and every budget
that counts from it is dropped. A top level that reads the shift SDC with
OpenSTA would leave the host ports untimed in shift mode in the same way.
The check lists these groups as ``UNTIMED`` and does not fail on them.

5. Model against flat timing
============================

5.1 Method
----------

For each clock, the worst slack from its input ports to registers and from
registers to its output ports was taken in both sessions. Ports that an
exception of the SDC names (the resets and the scan ports) are left out,
because the model does not carry exceptions. The flat figures use the view
SDC unchanged. The top of the model session takes the SDC's clocks,
uncertainty, case analysis, driving cells, loads and port budgets, and
reads them in three ways:

=========== =============================================================
Variant     Top constraints
=========== =============================================================
model       clocks propagated, each budget moved by the arrival at the
            block's reference register (late for -max, early for -min),
            and the block's cell derates (0.95, 1.05) on the model
no derate   as model, without the derates
ideal clk   ideal clocks, budgets as in the block's SDC, no derates
=========== =============================================================

The reference arrivals at the registers that the SDC names, measured in
the flat sessions, are given below with the model's shortest and longest
clock tree path at zero slew.

========== ======== ========= ========== ========== ==========
Clock      Corner   Late ps   Early ps   Tree min   Tree max
========== ======== ========= ========== ========== ==========
clk_core   SS       286.1     244.6      237.4      310.6
clk_link   SS       301.0     255.4      250.8      291.7
clk_media  SS       294.5     256.1      244.4      282.0
pclk       SS       307.6     270.7      274.7      287.7
clk_core   TT       216.5     185.9      182.8      241.4
clk_link   TT       225.0     192.3      190.2      219.1
clk_media  TT       221.6     193.2      185.7      216.0
pclk       TT       228.0     201.0      204.0      213.9
clk_core   FF       177.0     152.7      147.8      202.9
clk_link   FF       182.0     156.5      154.5      178.8
clk_media  FF       180.3     157.5      153.0      178.5
pclk       FF       180.9     159.7      162.1      170.3
========== ======== ========= ========== ========== ==========

5.2 Results
-----------

The table gives setup at SS and hold at FF, with the differences of the two
other variants from flat in the last columns. A positive difference means
the model reads more slack than the flat netlist.

====== ========== ========= ======== ======= ======= ========= =========
Check  Clock      Direction Model ps Flat ps Diff ps No derate Ideal clk
====== ========== ========= ======== ======= ======= ========= =========
setup  clk_core   in        122.1    122.4   -0.2    -0.2      +34.4
setup  clk_core   out       156.2    156.5   -0.4    +34.7     +75.7
setup  clk_link   in        44.8     45.2    -0.4    -0.4      +41.2
setup  clk_link   out       163.9    164.1   -0.2    +31.0     +31.2
setup  clk_media  in        512.4    511.9   +0.5    +0.5      +36.4
setup  clk_media  out       857.5    857.8   -0.3    +36.5     +40.8
setup  pclk       in        4271.6   4271.9  -0.3    -0.3      +23.6
setup  pclk       out       4497.3   4497.5  -0.3    +24.0     +13.9
hold   clk_core   in        51.6     51.1    +0.5    +0.5      +58.0
hold   clk_core   out       42.3     42.2    +0.1    +12.3     +10.9
hold   clk_link   in        54.6     54.5    +0.1    +0.1      +26.7
hold   clk_link   out       38.3     38.3    -0.0    +12.3     +10.3
hold   clk_media  in        74.1     74.1    +0.0    +0.0      +28.5
hold   clk_media  out       44.9     44.8    +0.1    +13.3     +11.4
hold   pclk       in        5.8      5.9     -0.0    -0.0      +15.1
hold   pclk       out       58.6     58.9    -0.2    +11.7     +5.3
====== ========== ========= ======== ======= ======= ========= =========

Read as the model variant prescribes, the model agrees with flat timing
within 0.5 ps on every port group. The same ports are worst in both,
except for the clk_core input hold at FF, where flat timing names
dram_rsp_data[94] and the model dram_rsp_data[196], 0.5 ps apart.
The tolerance of the check is 10 ps. With the clock arrival and derates
matched, the model's remaining approximations are the boundary (the slew
at its pins and the lumped load of its outputs), and these account for
less than 1 ps here. A difference over 10 ps therefore means a change in
the method or the views, and is listed.

The two other variants show what the model leaves to the reader. Its
clock-to-output arcs carry no on-chip variation derate, while its setup
and hold arcs do, so without the block's derates every output reads 24 to
37 ps too much setup slack at SS and 12 to 13 ps too much hold slack at
FF. With ideal clocks, the timer takes the clock as ideal at the model's
registers and moves the pin by the model's clock tree path (reported as
``macro clock tree delay``). That is the shortest path for setup and the
longest for hold, not the reference register's arrival, so every group
reads optimistic, by up to 76 ps for setup and 58 ps for hold. Both
variants would hide a hold miss of the top.

6. Not checked here
===================

The GDS was read only as a stream, for its structure names, and was not
compared with the LEF. The host ports in shift mode are untimed in an
OpenSTA session (section 4). They need a clk_link reference register
outside the clock gates. That register is chosen when ``ports.sdc`` is
read, and the constraint files are inputs of every stage, so the change
is left to a later layout.

The shift mode has no model, so shift timing at the top needs the
netlist, SPEF and shift SDC. The model writer warns that it leaves out
exceptions with ``-through`` or ``-to`` (among them the bound on the scan
outputs), so the model may be tighter than the block where those apply.
The ports that any exception names, the resets and the scan ports, were
left out of the comparison. Timing through the SRAMs rests on their typical
view (0.7 V, 25 C) at every corner, with the SDC's 10% derate, so those
figures are estimates. The typical model was loaded but not compared.

The release run is to repeat ``make views`` and the load test on the
release database, and to hand over the reference arrivals of section 5.1
with the views.
