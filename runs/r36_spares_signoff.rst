.. ===========================================================================
.. r36_spares_signoff.rst : release 1.4 sign-off at both grades
.. ===========================================================================

=============================================
R36 Release 1.4 sign-off at 1 GHz and 850 MHz
=============================================

1. Runs
=======

The release 1.4 layout of run R35 was signed off in the working build,
once against each grade's limits, with ``--record`` so that the record
check of the release run compares against these figures:

::

    signoff run signoff/pcc_slice_spares.toml -j 8 --record --out build/signoff/spares
    make own-checks-spares THREADS=4
    signoff run signoff/pcc_slice_spares_850.toml -j 8 --record --out build/signoff/spares_850
    make own-checks-spares-850 THREADS=4

The layout, views, spare map and picture were built by the targets of
commits c6733b3 to c3af5a9 (``make spares spares-views spares-map
spares-islands-picture THREADS=8``). The later commits change the
floorplan check, the clock-tree check and documents, and no input of the
layout. This is not the release run: no fresh clone rebuilt the layouts
from an empty build folder.

2. Results
==========

Both configurations ended SIGNOFF PASS with 29 checks passed and
antenna, rebuilt, levels, faults and record not applicable (record
because the runs wrote the rows):

::

    SIGNOFF PASS pcc_slice_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pcc_slice_spares_850: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check passed at both grades against release 1.3's DEF (ports,
pins, pin order and outline). The equivalence checks (rtl against the
patched copy, equiv against the synthesized netlist) passed with the 61
spare flops in the routed netlist. The main figures are listed below,
with release 1.3's of run R31.

=================================== ================ ================ ================
Figure                              1 GHz            850 MHz          Release 1.3
=================================== ================ ================ ================
Setup slack, SS, func / shift (ps)  +89.9 / +4,178.2 +89.9 / +4,178.2 +34.3 / +4,162.4
Hold slack, FF, func / shift (ps)   +7.2 / +7.2      +7.2 / +7.2      +6.0 / +6.0
Setup / hold slack, TT, func (ps)   +208.1 / +15.2   +208.1 / +15.2   +175.9 / +14.8
Registers                           18,483           18,483           18,483
Placed cells                        76,217           76,217           71,485
IR drop, static                     2.09%            1.82%            2.29%
Clock slew (ps)                     36.6             36.6             31.9
Mutants, all / control              28/30, 18/20     28/30, 18/20     28/30, 18/20
Hit / drain (core cycles a line)    2.000 / 4.000    2.000 / 4.000    2.000 / 4.000
Power (mW)                          76.9             65.8             77.1
=================================== ================ ================ ================

The worst setup path at SS is clk_link's host response path
(host_rsp_ready into ``u_host_link.host_rsp_data``), as in release 1.3.
The mutants' four survivors are numbered 13, 14, 101 and 102 as in
release 1.3's draw, and the same RTL lines.

3. Own checks
=============

Every own check passed at both grades. The first run of the clock-tree
check failed at each corner with ``61 register clock pins without one
clock, such as spare_apb_sdfh_1/CLK``: the check took the unused spare
flops, whose clock pins are tied low, as sinks without a clock. It now
leaves out a spare flop while every input of it is on a tie net (commit
5722868), and a copy of the routed DEF with one spare flop's D moved to
a functional net fails at SS on that flop's clock pin, as it must.

=================================== ================ ================ ================
Check                               1 GHz            850 MHz          Release 1.3
=================================== ================ ================ ================
Insertion, worst tree, SS (ps)      330.5 (clk_link) 330.5 (clk_link) 333.1
Skew, worst tree, SS (ps)           38.6 (clk_core)  38.6 (clk_core)  44.0
clk_core to clk_media, SS / FF (ps) 34.2 / 22.3      34.2 / 22.3      32.6 / 20.4
Hold-buffer share of cell area      2.84%            2.84%            2.68%
SLVT share of cells                 4.05%            4.05%            1.48%
Scan chains shifting                8 of 8           8 of 8           8 of 8
Control outputs unknown after reset none of 11       none of 11       none of 11
FIFO to DRAM request, read / write  5 / 6 cycles     5 / 6 cycles     5 / 6 cycles
Views, model against flat timing    0 over 10 ps     0 over 10 ps     0 over 10 ps
Spare islands, count and mix        61, as specified 61, as specified n/a
Spare reach (um)                    28.35            28.35            n/a
Spare map read back                 0 differences    0 differences    n/a
=================================== ================ ================ ================

The hold-buffer and SLVT shares left out 976 unused spares and 122 tie
cells and counted no used spare. The hold classes give 2.81% of the
standard-cell area, of which 0.77% are shift paths within a tree and
0.92% port inputs.

4. Unchecked
============

The shares, the clock trees and the spare check are own scripts, and the
spare check allows no used spare. The working build's placement folder
was overwritten by a mistaken run of the floorplan stage without the
release's settings after the layout was routed. The routed layout, views
and parasitics that this run signed off were not touched by it, and the
release run R37 rebuilt everything from an empty folder.
