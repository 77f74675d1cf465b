.. ===========================================================================
.. r40_release_1_6.rst : release 1.6 layout and sign-off
.. ===========================================================================

==================================================
R40 Release 1.6: repairs, layout and sign-off
==================================================

1. Cause and fix
================

Runs at the slice's ports on release 1.5's RTL found seven faults: two
hangs around rst_media_n (a fill, and a read of a held eviction line), a
stale response after rst_link_n, host_rsp_valid withdrawn at rst_core_n,
a write that never completes after a good dirty page was poisoned, the
drain's share of the DRAM port under read hits, and DR-34 and DR-39
(design review, section 7). The shift mode's constraints held scan_en at
its port, under which an open timer passes no rising edge through the 19
clock gates. Release 1.6 repairs the RTL (``repair/rtl.patch``), signs
off the shift mode with ``constraints/shift_gated.sdc``, and is laid out
anew from synthesis with release 1.4's flow and islands.

A trial layout of the repaired RTL with the new shift file, in the
working build, failed one sign-off item: ``electrical/port_buffers: 1
ports meet logic with no buffer or pad between: scan_en``. With the
gates' enables timed in shift, the setup repair had rebuffered the port
net and left a scan flop's SE and an inverter on it. The placement now
inserts a buffer of its own at the port and keeps the port net out of
the repairs (``SCAN_ENABLE_BUFFER``), and release 1.4's placement,
rerun with the changed script, gave the same database, so its layout is
unchanged.

2. Runs
=======

The layout was built in the working build with ``make repair
THREADS=8`` from the files committed as 76281cd and 7c7d114. The sign-off
is

::

    make -k signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record

in the same build, started on the state committed as ea365a3. It
rebuilt the patched copies, ran synthesis again (the copy's design.json
had changed and the netlist did not), found every later stage up to
date, wrote the views at both grades with ``VIEW_SHIFT_AS_READ=1``, the
spare map and the picture, and signed off ``pcc_slice_repair`` and
``pcc_slice_repair_850`` one after the other, each followed by every
own check at that grade. The reference model's patch was committed
(02980a3) while the 1 GHz sign-off ran; no file of the sign-off's
output folders names the model. The run is not a release run on a fresh clone with an
empty build folder. Two CI dry runs (``.ci/run`` on fresh clones of
7c6ca76 and of c44f980, each with an empty HOME) shared the machine and
passed 12 of 12 steps, in 24 min 55 s and 25 min 0 s.

3. Verdicts
===========

::

    SIGNOFF PASS pcc_slice_repair: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pcc_slice_repair_850: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

At each grade the frozen check passed 4 of 4 items against release 1.4's
DEF (ports, pins, pin order and outline), and the bench 18 of 18. The
equivalence and rtl checks compare the routed netlist with release 1.6's
RTL. Each configuration wrote its figures to ``runs/signoff.csv``.

============================== ===================== =====================
Figure                         1 GHz                 850 MHz
============================== ===================== =====================
Setup slack, SS, func          +100.5 ps             +108.0 ps
Setup slack, SS, shift         +4,078.4 ps           +4,078.4 ps
Hold slack, FF, func / shift   +6.8 / +6.8 ps        +6.8 / +6.8 ps
TT setup / hold                +223.5 / +16.3 ps     +228.8 / +16.3 ps
IR drop, static                2.08%                 1.97%
Logic cells of synthesis       57,033                57,033
Placed cells                   73,966                73,966
Wire length                    828,874 um            828,874 um
Mutants, all / control         28 of 30 / 18 of 20   28 of 30 / 18 of 20
DRC, router                    0, 0                  0, 0
============================== ===================== =====================

The worst setup path at 1 GHz is ``dram_rsp_valid`` into the DRAM
response register, and at 850 MHz ``host_rsp_ready`` into
``u_host_link.rsp_next_data[237]``, the host response's second register,
which release 1.6 adds. The mutant survivors at both grades are 13, 14, 102 and
103 of the draw: ``tag_sram`` (way 3's enable stuck at 1), ``log_sram``
(the append's write enable stuck at 1), ``media_port`` (media_up stuck
at 1 in the response accept) and ``wb_buffer`` (``lf_evict[1]`` written
at every line launch). They are the four changes, at the same lines,
that run R27 lists as survivors 13, 14, 100 and 101, whose reading
arguments (run R10, section 4) stand.

4. Own checks
=============

Every own check passed at each grade, with that grade's constraints:

::

    scan_shift_sim: PASS   xcheck_sim: PASS   hold_share: PASS   hold_classes: PASS
    clock_tree: PASS       cell_mix: PASS     tt_timing: PASS    fifo_latency: PASS
    view_load: PASS        spare_check: PASS  shift_gated: PASS   (each at both grades)

Scan shift: 8 chains of 2,350 and 2,349 flops, 0 mismatches. Hold-buffer
share 2.77% (5,130 hold cells). Clock trees at SS: insertion 329.1 ps
(clk_core), skew 42.4 ps (clk_core), core-media difference 30.4 ps at SS
and 25.2 ps at FF. SLVT 2.60%. FIFO to DRAM request 5 cycles for a read
and a write's beat 0, 6 for its beat 1. The spare check: 61 islands,
1,098 spare and tie cells, none used, reach 28.30 um, the spare map read
back with 0 differences.

The figures below are the same at both grades. The shift link check on
the FF parasitics of the sign-off:

::

    chains 8, registers 18807, behind 19 clock gates 5777, links that touch them 5934
    registers behind the gates with a rising clock edge: 5777 of 5777
    link                          links   timed     worst  misses
    flop to gated flop              152     152      13.5       0
    gated flop to flop              153     153      15.1       0
    gated flop to gated flop       5614    5614       8.4       0
    gated flop to gated latch         5       5      15.7       0
    gated latch to flop               4       4    4998.3       0
    gated latch to gated flop         1       1    5108.0       0
    latch to gated flop               1       1    5160.6       0
    scan_in to gated flop             4       4      42.9       0
    total                          5934    5934       8.4       0

The worst link is within the request FIFO's gated entries on clk_link.
The check was not run on release 1.5's layout, which is not built in
this run; its unit case fails on a chain held by the old shift file.

5. Cases on release 1.5
=======================

``make repair-cases-on-1.5 THREADS=2`` in the working build ran the three
release 1.6 groups on release 1.5's RTL with release 1.6's testbench at
the 1 GHz periods. Each run failed, as it must, with these first lines
of each case:

=============== ================================================================
Run             Failing lines
=============== ================================================================
repair_media    ``fill across a media reset, DRAM take 8 cycles after the
                release: a read of page 00000c18 under fill has no response
                5 us after rst_media_n rose``; ``held line read across a
                media reset ... has no response 3 us after rst_media_n rose``,
                ``0 of V's 16 held eviction lines were sent to media again``;
                ``drain share: the drain took a DRAM read every 8.000 core
                cycles under a read-hit stream``
repair_host     ``link reset over a full wait queue: host_req_ready rose
                675000 ps after rst_link_n rose, before the read held at the
                ingress had finished``, ``presents a response with tag 5a04 ...
                of a request sent before rst_link_n``; the same over a full
                hit queue; ``core reset: host_rsp_valid fell with no transfer``
                for a write acknowledgement, a fence acknowledgement and a
                read's beat 0
repair_tag      ``write to chunk 2 of the page after POISON0 was cleared ...
                no response within 5000 ns`` in both poison cases; ``R27
                write-back: ECC_CORRECTED rose by 0``; ``clear re-log: POISON0
                reads 800001e0 after software cleared frame A``
=============== ================================================================

On release 1.5's RTL the drain took a DRAM read every 8.000 core cycles
and the hits one line every 2.667; release 1.6 gives 4.000 and 4.000.

``make evict-table THREADS=4`` ran test=evict_rate on release 1.6 at
both grades and at WB_ENTRIES 32 and 64, and gave the table of the
specification's section 8.5 as printed by ``scripts/evict_table.py``.

6. Not run
==========

The release run from a fresh clone, and ``make releases`` for releases
1.0 to 1.4 after it, were not made for this release. ``make
repair-bench-on-1.5`` and ``-850``, release 1.6's whole bench on release
1.5's RTL, were not run at this commit; before the last change of the
held-line case (ea365a3) the same bench failed on release 1.5's RTL at
1 GHz in test=apb, test=reset_alone and test=reset_min (the ID) and in
test=directed (``fill across a media reset ... has no response``, and
stopped at 20 errors), in a scratch run. The benches of the
1.6 cases were run at the design's WB_ENTRIES only, since the bench may
not override parameters.
