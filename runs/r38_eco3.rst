.. ===========================================================================
.. r38_eco3.rst : release 1.5 metal-only ECO on release 1.4
.. ===========================================================================

==================================================
R38 Release 1.5 metal-only ECO on release 1.4
==================================================

1. Run
======

Release 1.5 changes the count of ECC_UNCORRECTED, holds host_req_ready
low for a link cycle after a transfer that causes a framing drop, and
reads ID 0x5043_0105 (Pumice-PCC slice interface, sections 2.1 and 5).
The changes were mapped by hand onto release 1.4's routed netlist
(``eco3/mapping.txt``, specification section 6.4.1) and made by the stage
of ``flow/eco3.mk`` on the working build's release 1.4 database, the
layout of runs R35 and R36. The four steps took about two minutes at 8
threads, of which the routing session took 7.5 s. The sign-off command
then ran every group but the bench's on the result
(``signoff run signoff/pcc_slice_eco3.toml --only logic,timing,layout,decks``,
29 minutes), and ``scripts/touched_paths.py`` timed the touched nets
against release 1.4 at both grades.

2. Mapping
==========

Synthesis of release 1.5's copy (``make eco3-synth``) gave 55,720 cells,
against 59,787 for release 1.4's own synthesis of release 1.3's copy.
The layout does not take a cell from it. Before the layout, the patch
script compared release 1.4's routed netlist with it and found the
registers and output that the RTL changes:

::

    register inputs compared: 18518, differing in the patterns: 1, by the solver: 34
    changed register inputs: 35
      u_apb.ecc_uncorrected[0]$_DFFE_PP_/D  ... [31] (32 inputs)
      u_apb.read_word[1]$_DFFE_PP_/D
      u_apb.read_word[2]$_DFFE_PP_/D
      u_host_link.req_in_valid$_DFF_P_/D
    changed outputs: 1
      host_req_ready

With the mapping applied to the same netlist it found none (``changed
register inputs: 0``, ``changed outputs: 0``). The mapping uses ten
spares and touches 27 nets.

====== ========== ============================================== =======
Change Island     Spares                                         Nets
====== ========== ============================================== =======
ecc    ``apb``    ``nor2_1``, ``inv_1``, ``nor2_2``, ``oai22_1``   9
ready  ``g00_01`` ``inv_1``, ``aoi22_1``, ``inv_2``, ``nand2_1``   8
id     ``apb``    ``inv_2``, ``nor2_3``                            6
ties   both       low and high tie nets of each island             4
====== ========== ============================================== =======

3. Stage
========

The edit step found every pin on the net that the mapping names, made 35
pin moves and 10 nets, set dont_touch again on the 10 spares and 4 tie
nets, and kept 207,596 cells. The routing session held 77,213 nets as
special wiring (1,689,099 shapes) and routed the 27 touched nets with
390 um of wire and 400 vias, with no violation after its second pass. The
final step found no router violation and no placement error.

The frozen check against release 1.4's DEF passed 24 of 24 items, among
them base layers, clock tree and each of the layers M1 to M9 and V1 to
V8. It allowed changes to 27 nets on M2 and M3 and to fewer on the other
layers, and found none on any other net.

::

    PASS  frozen       24 of 24 items passed, 204 s
            note: layer/M2: frozen.except allows 27 changes
            note: layer/M7: frozen.except allows 4 changes

The goals of the configurations (no cell added, removed, moved or
resized, at most 27 rerouted nets) were written from the mapping's count
after the stage's first run in a scratch folder and before any sign-off
run; they were not changed after it.

4. Timing of the touched nets
=============================

The table gives the worst slack through the nets of each change, on the
flow's extracted wires of both layouts, in the functional mode.

====== ====== ================== ================== ================== ==================
Change Corner Setup 1 GHz (ps)   Hold (ps)          Setup 850 MHz (ps) Hold (ps)
                before / after     before / after     before / after     before / after
====== ====== ================== ================== ================== ==================
ecc    SS     188.4 / 151.5      54.5 / 57.3        359.1 / 322.2      54.5 / 57.3
ecc    TT     441.7 / 413.2      34.7 / 37.0        612.4 / 583.9      34.7 / 37.0
ecc    FF     582.5 / 557.3      21.4 / 22.7        753.2 / 728.0      21.4 / 22.7
ready  SS     262.5 / 98.6       131.5 / 167.9      262.5 / 98.6       131.5 / 167.9
ready  TT     344.7 / 234.7      84.6 / 108.6       344.7 / 234.7      84.6 / 108.6
ready  FF     390.7 / 313.2      58.5 / 75.3        390.7 / 313.2      58.5 / 75.3
id     SS     376.1 / 341.7      203.8 / 222.0      552.1 / 517.7      203.8 / 222.0
id     TT     579.4 / 556.8      131.3 / 144.3      755.4 / 732.8      131.3 / 144.3
id     FF     690.9 / 676.9      91.4 / 100.6       866.9 / 852.9      91.4 / 100.6
====== ====== ================== ================== ================== ==================

The ready change costs most: the path from ``req_in_hdr[3]`` to
``host_req_ready`` now passes the frame-drop logic and two spares in
island ``g00_01``, 37 um from the framing cells, and ends +98.6 ps at SS
(+71.2 ps in the flow's own timing at the final step, where clk_link is
then the worst clock). clk_link has the same period at both grades, so
the ready paths read the same at both. No touched path needed another
choice of spares or a spare buffer, and the hold of every touched path
grew.

5. Sign-off groups
==================

Every group that ran passed: 22 checks, the antenna check not applicable.
The equivalence check proved the routed netlist equal to release 1.5's
synthesized netlist (6 of 6 items, 225 s), so the hand mapping is proved,
and the rtl check passed against the RTL. Setup slack is +87.6 ps at SS
(``dram_rsp_valid`` to ``u_dram_port.rin_data[108]``, a path that the
change does not touch; it read +90.1 ps in run R36) and hold +7.2 ps at
FF. The lock, design, bench, coverage, mutants, gate simulation, rebuilt,
levels, goals, faults and record checks were not run here, because
release 1.5's testbench was not yet written.

6. Failures
===========

The first call of ``make eco3-picture`` stopped:

::

    picture_spares: no placed spare spare_apb_hi

The list of used spares was taken from every mapping row whose second
field starts with ``spare_``, which took the ``tie`` rows' net names as
well. The list now skips the ``tie`` rows, and the picture marks the 10
used spares and draws the 27 touched nets. The same list feeds the spare
check's ``--used``.

A second call of the edit step ran because its stamp held the thread
count, which does not change its result. It wrote the same DEF, and the
later steps did not run again. The stamp no longer holds it.
