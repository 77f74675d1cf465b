.. ===========================================================================
.. r31_release_1_3.rst : release 1.3 sign-off at both grades
.. ===========================================================================

=============================================
R31 Release 1.3 sign-off at 1 GHz and 850 MHz
=============================================

1. Runs
=======

The release 1.3 layout of run R30 was signed off in the working build,
once against each grade's limits, with ``--record`` so that the record
check of a later release run compares against these figures:

::

    signoff run signoff/pcc_slice_eco2.toml -j 8 --record --out build/signoff/eco2
    make own-checks-eco2 THREADS=4
    signoff run signoff/pcc_slice_eco2_850.toml -j 8 --record --out build/signoff/eco2_850
    make own-checks-eco2-850 THREADS=4

The configurations are those of commit 81a1442. The layout, views and
patched copies were built by the targets of commits cc21593 to 81a1442
(``make eco2 eco2-gds eco2-views eco2-picture THREADS=8``), whose files
the later commits do not change. This is not the release run: no fresh
clone rebuilt releases 1.0 to 1.2 and the ECO from an empty build folder.

2. Results
==========

Both configurations ended SIGNOFF PASS with 29 checks passed and
antenna, rebuilt, levels, faults and record not applicable (record
because the runs wrote the rows). The last lines of the two runs:

::

    SIGNOFF PASS pcc_slice_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pcc_slice_eco2_850: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check passed at both grades against release 1.2's DEF, with
the 20 removed gates and the added flop as its exceptions, and the goals
held the ECO to its bounds. The main figures are listed below, with
release 1.2's of run R26.

=================================== ================ ================ ================
Figure                              1 GHz            850 MHz          Release 1.2
=================================== ================ ================ ================
Setup slack, SS, func / shift (ps)  +34.3 / +4,162.4 +34.3 / +4,162.4 +34.4 / +4,162.6
Hold slack, FF, func / shift (ps)   +6.0 / +6.0      +6.0 / +6.0      +6.0 / +6.0
Setup / hold slack, TT, func (ps)   +175.9 / +14.8   +175.9 / +14.8   +176.0 / +14.8
Cells added / removed / moved       208 / 20 / 0     208 / 20 / 0     n/a
Nets rerouted                       480              480              n/a
Registers (added)                   18,483 (1)       18,483 (1)       18,482
Placed cells                        71,485           71,485           71,297
IR drop, static                     2.29%            1.95%            2.29%
Clock slew at TT (ps)               31.9             31.9             31.9
Mutants, all / control              28/30, 18/20     28/30, 18/20     28/30, 18/20
Hit / drain (core cycles a line)    2.000 / 4.000    2.000 / 4.000    2.000 / 4.000
Power (mW)                          77.1             66.0             77.1
=================================== ================ ================ ================

The worst setup path at both grades is clk_link's, from the input port
host_rsp_ready to ``u_host_link.host_rsp_data[248]``, so the 850 MHz
sign-off shows the same worst slack as the 1 GHz one. The worst hold
path at FF is apb_pwdata[11] into ``u_apb.access_wdata[11]``, as in
release 1.2. The mutants of the draw are release 1.3's: survivors 13 and
14 of the whole draw and 101 and 102 of the control draw, which are the
mutations numbered 13, 14, 100 and 101 in earlier releases (run R27).
The new logic of the slice rule left no survivor.

3. Own checks
=============

Every own check passed on the layout at both grades. The clock trees,
the cell mix and the scan chains are one layout's, so their figures are
equal at both grades.

=================================== ================ ================
Check                               1 GHz            850 MHz
=================================== ================ ================
Scan shift, chain lengths           8 of 8, chain 3  8 of 8, chain 3
                                    2,311 flops      2,311 flops
Unknown control outputs after reset none of 11       none of 11
Hold-buffer share of cell area      2.68%            2.68%
Clock insertion, worst (SS, ps)     333.1            333.1
Clock skew, worst (SS, ps)          44.0             44.0
clk_core to clk_media, SS / FF (ps) 32.6 / 20.4      32.6 / 20.4
SLVT share of cells                 1.48%            1.48%
TT setup / hold, func (ps)          +175.9 / +14.8   +175.9 / +14.8
FIFO to DRAM request, read / write  5 / 6 cycles     5 / 6 cycles
Views read back                     0 differences    0 differences
                                    over 10 ps       over 10 ps
=================================== ================ ================

4. Not done
===========

This was not the release run. ``make signoff`` on a fresh clone, which
rebuilds releases 1.0 to 1.2 and the ECO and signs off both
configurations, was started once on commit a168fe3 and stopped during
release 1.0's clock tree stage, since it would not have ended in the
time left for this work. It has not been made. The record check of such
a run will compare against the rows that these runs wrote.
