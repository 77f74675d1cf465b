.. ===========================================================================
.. r1_first_placement.rst : first synthesis and placement of the full RTL
.. ===========================================================================

====================================
R1 First synthesis and placement
====================================

1. Run
======

The full RTL (working tree before commit ec0fe80, WB_ENTRIES = 64) went
through synthesis, floorplan, power grid, scan swap and stitching, and
global placement with repair at SS, on 8 threads in about one minute.

2. Results
==========

The figures below come from the flow's reports of this run.

=============================== ======================================= ==========================
Figure                          Value                                   Target
=============================== ======================================= ==========================
Synthesized cells               69,555                                  about 50,000 placed
Registers                       20,849
Synthesized cell area           10,956 um2                              8,000 um2 (plan estimate)
Die                             284.5 x 203.3 um                        1.4:1
Utilization at floorplan        51.98%                                  52%
Placed cells (taps left out)    79,904
Scan chains                     2,607 and 7 x 2,606, 3 lockup latches   8 equal chains
Global route overflow           0 after 8 extra iterations
=============================== ======================================= ==========================

Setup at SS after placement, with ideal clocks, is given below. The logic
columns leave out paths from and to the scan ports.

========== ========== =========== =========== ===========
Clock      WNS (ps)   TNS (ps)    Logic WNS   Logic TNS
========== ========== =========== =========== ===========
clk_core   -2007.7    -25194.6    -6.8        -9.8
clk_link   -3048.2    -3048.2     +20.4       0
clk_media  +315.0     0           +315.0      0
pclk       -3318.5    -3318.5     +4373.4     0
========== ========== =========== =========== ===========

3. Diagnosis and fix
====================

The large negative figures are scan paths. The constraints bound the scan
ports and the lockup latches with maximum delays that apply only once the
latches exist, but the placement read the constraints before stitching.
Placement now reads them again after stitching. The remaining logic miss
(`u_wb.dtag_busy` to `dtag_owner`) was 6.8 ps, within the 59 ps (5% of
the clk_core period) allowed at this stage.

The cell count is about 40% above the plan's estimate. The wait queue's
write data, the hit queue ahead of the DRAM port and the DRAM read-data
queue are the largest additions over the plan (see R4).

4. Not checked
==============

Clock trees, routing and sign-off were not run. The equivalence jobs gave
no answer on this netlist (see R3).
