.. ===========================================================================
.. r30_eco2.rst : release 1.3 ECO on the 1 GHz grade's database
.. ===========================================================================

================================================
R30 Release 1.3 ECO on the grade's routed layout
================================================

1. Run
======

Release 1.3 fixes CONTROL.slice_id once a request has passed the slice
check (Pumice-PCC slice interface, section 5.1). The RTL patch changes the
next state of four registers of ``apb_regs`` and adds one flop, which the
release 1.1 ECO stage could not do, because it stopped on any register
that the routed database lacked. The stage was extended and run as
``make eco2 THREADS=8`` on release 1.2's routed database
(``build/grade/flow/final/pcc_slice.odb``, the layout of runs R25 and R26)
with the grade's 1 GHz constraints. It took about six minutes after
synthesis of the patched copy and the edits (1 min 43 s at 8 threads).
``eco2/README.rst`` describes the steps.

2. Patch
========

Synthesis of the patched copy gave 59,795 cells, against 55,779 for the
grade's own synthesis of release 1.2, at nearly the same area (27,701
against 27,612 um2 of cells). Synthesis mapped the unchanged logic
differently, with more and smaller cells. The ECO takes only the cones of
the changed registers from this netlist, so the difference does not
reach the layout. It is the sign-off's ``synth_cells`` figure of release
1.3 (59,787, the same count without the eight macros).

No list of registers was written. The patch script compared every
register input of the two netlists on 1,024 random patterns, which found
none of the changed inputs except the new flop's, and then compared each
input that the patterns left equal with the Z3 solver, which found four.
Their D inputs depend on the 12-bit APB address decode, which few random
patterns meet. The script's report gives:

::

    register inputs compared: 18518, differing in the patterns: 0, by the solver: 4
    changed register inputs: 5
      u_apb.cfg_slice_id[0]$_DFFE_PP_/D
      u_apb.cfg_slice_id[1]$_DFFE_PP_/D
      u_apb.read_error$_DFFE_PP_/D
      u_apb.read_word[1]$_DFFE_PP_/D
      u_apb.slice_fixed$_DFFE_PP_/D
    cone cells taken from the routed netlist: 54
    cells added: 198
    registers added: 1
    cells removed: 20

On release 1.1's inputs with no list, the script finds exactly the three
registers of ``eco/registers.txt``, and with the list it writes the same
edits as before. The release 1.1 stage, replayed from run R26's release
1.0 database with the extended script, wrote a DEF and netlist identical
to run R26's.

3. Stage
========

The stage log gives the placement of the new cells and the flop:

::

    eco: 199 cells added, 20 removed, 20 nets emptied, 421 nets with changed pins
    eco: new cells legalized, largest move from the mean point 2.6 um
    eco: u_apb.slice_fixed$_DFFE_PP_ clocked by leaf net clknet_leaf_8_clk_core, 2.2 um from its buffer clkbuf_leaf_8_clk_core, which had 24 sinks
    eco: u_apb.slice_fixed$_DFFE_PP_ stitched after u_rsp_merge.dq_tag\[32\]$_DFFE_PP_, the tail of chain 3, 59.3 um away; chain 3 has 2311 flops

After the first incremental route, nine clk_core endpoints failed by up to
3.6 ps at SS. Each path ran from the request FIFO's read pointer through
the ingress pop logic to ``u_ingress.lookup_addr``, which now also drives
``slice_check_pass`` into ``apb_regs``. The repair, with every start cell
held at its size, inserted 9 buffers that take the new load off that
logic. No hold repair was needed, and the router ended with 0 violations.

The flow's own timing of the stage is listed below (clk_core, ps).

============================ ============ ============ ===========
Step                         Setup SS     Hold FF      Failing
============================ ============ ============ ===========
Release 1.2 database         +37.7        +7.9         0
After the edits and routing  -3.6         +7.8         9
After repair and routing     +35.2        +7.9         0
============================ ============ ============ ===========

The first trial cut the path to the scan output at the first inverter
after chain 3's last flop. Repair had shared that inverter with the flop's
functional loads, so nine registers lost their driver and the sign-off's
equivalence check failed, as did the equivalence checker. The stage now
cuts after the last cell that also drives functional loads. In another
trial the repair widened one start inverter on the worst path, which the
legalizer then moved 1.2 um, so start cells now keep their sizes.

4. Checks
=========

The routed netlist was proved equal to release 1.3's patched RTL by the
equivalence checker with scan_en held at 0 (``make eco2-equiv``,
EQUIVALENT, exit 0). The scan shift simulation passed on all 8 chains
with chain 3 at 2,311 flops, and failed with the grade's lengths
(``chain 3 has 2311 flops, 2310 expected``). The sign-off command's
frozen, slack and electrical checks passed at both grades. The frozen
check's figures were 208 cells added (198 copied, the flop and 9 repair
buffers), 20 removed, none moved or resized, and 480 nets rerouted.
The sign-off of both configurations is run R31.

Not checked in this run: the release 1.1 edits were compared by running
the script by hand on run R26's files, not through ``make eco-edits``.
