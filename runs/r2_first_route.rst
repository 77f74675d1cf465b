.. ===========================================================================
.. r2_first_route.rst : first routed layout and whole sign-off
.. ===========================================================================

===================================
R2 First routed layout and sign-off
===================================

1. Run
======

The working tree before commit ec0fe80 (WB_ENTRIES = 64) went through the
whole flow to GDS on 8 threads (synthesis to GDS in about 9 minutes), and
the sign-off command ran whole on it (-j 8, 34 minutes, about 18 GB).
The verdict was SIGNOFF FAIL: 20 checks passed and 9 failed.

2. Results
==========

The sign-off figures of this run are listed below.

================================ ====================================== ===============
Figure                           Value                                  Limit
================================ ====================================== ===============
Setup slack, worst (func, SS)    +36 ps                                 >= 0
Hold slack, worst (shift, FF)    +2 ps                                  >= 0
Clock latency                    284 ps                                 <= 350 ps
Clock skew                       44 ps                                  <= 80 ps
Port skew                        15.5 ps
Clock slew at registers (TT)     31.7 ps                                <= 60 ps
Static IR drop                   1.85%                                  <= 3%
Power (workload)                 67.0 mW
Placed cells                     86,074
Cell area                        12,928 um2
Utilization                      58.0%
Router violations                0
Hold buffers (flow report)       10,690 cells, 676 um2, 5.2% of area    <= 10%
SLVT cells (flow report)         1,400, 1.6%                            <= 28%
================================ ====================================== ===============

The failing checks, as the sign-off report gave them, are listed below.

=========== ==============================================================
Check       Lines of the report
=========== ==============================================================
bench       run/test=fence: fence under a hit stream took 20003 ns;
            run/test=reset_alone: watchdog, 1 request waiting
coverage    not measured, because run test=fence does not pass
mutants     not run, because run test=fence does not pass on the RTL
gatesim     synth and final, test=fence and test=reset_alone, every seed
structure   3 lockup latches not listed under [[allow]]; 18 unread
            inputs (apb_pwdata bits of reserved fields)
crossings   core_accept joins three signals ahead of its synchronizer;
            scan_out[0] takes request FIFO entries (chain 0 ends in clk_link)
drc         M6.W.2, 122 markers near y = 179 um; V7.M7.EN.1, 25 markers
electrical  257 ports meet logic with no buffer
record      runs/signoff.csv has no row
=========== ==============================================================

3. Diagnosis and fix
====================

Global route first overflowed by 311 tracks, horizontally, in the north
band and over tag way 3. The tag strips block M1 to M4, so traffic across
them can only run on the upper layers. Holding back less capacity on M2 to
M5 (layer adjustments 0.20 on M2 and M3, 0.05 on M4 and M5, 0 above)
cleared it.

The flow first timed port paths against a reference register near the
clock root, because the constraints were read on a bare database; its own
reports showed port hold misses of up to -91 ps that sign-off did not
see. Every stage now reads the constraints again after parasitics are
estimated or extracted. The 257 unbuffered ports were fixed by buffering
the ports at placement. The accept level was moved into one flop in the
RTL (commit e9eabd0). The test=reset_alone failure was an RTL fault that
was fixed before commit ec0fe80. The remaining items are in the pending
list.

4. Not checked
==============

The DRC markers were not yet diagnosed in this run. The flow's own
final-stage hold at the writeback SRAM inputs read -24 ps at FF where
sign-off passed, which is not yet explained.
