.. ===========================================================================
.. release_notes.rst : contents and known limitations of each release
.. ===========================================================================

==============================
Pumice-PCC slice release notes
==============================

1. Release 1.6, function repairs laid out anew
==============================================

Release 1.6 repairs seven faults of release 1.5's function that runs at
the slice's ports found (design review, section 7), and signs off the
shift mode with the clock gates passing the clock:

- A fill that rst_media_n cut while DRAM took its lines slowly could hang
  with every later miss behind it (DR-40). The fill's read position now
  takes the step of a DRAM take in the last core cycle before the media
  comes up.
- A read of an eviction line held during rst_media_n was never answered,
  and the held lines were never sent again (DR-41). A forward launched
  while the media is down now keeps its SRAM reads.
- A request held at the ingress across rst_link_n was answered to the
  host with its old tag (DR-42). Requests are now counted for the link
  reset as they leave the request FIFO (specification, section 4.11).
- host_rsp_valid fell without a transfer three link cycles after
  rst_core_n fell (DR-43). Both beats of a read are now held in the link
  domain before beat 0 is presented, and a presented response stays until
  it is taken (interface, section 6).
- A write to a good dirty page poisoned by software, after the fence of
  its epoch, was never answered (DR-44). The drain now moves such a page
  into the current epoch (interface, section 5.2; specification, section
  4.9).
- Under read hits the drain got one DRAM request in eight cycles (DR-45).
  Waiting drain, eviction and fill traffic now takes the request after
  each hit (specification, section 4.10), and the drain and the hits each
  run at 4 core cycles per line.
- DR-34 and DR-39, limitations 1 and 2 of release 1.5: a rescan slot now
  writes back a corrected entry that a slot left in another way, and a
  cleared frame is not logged or counted again (specification, section
  4.5).

The shift mode's constraints now hold scan_en at the scan flops and leave
the 19 clock gates' enables free, so the registers behind the gates are
clocked in shift for every timer (DR-46), and the hand-off shift SDC is
the one signed off. ID reads 0x5043_0106. The layout is new, built from
synthesis with release 1.4's flow, settings and spare islands in release
1.1's frame, and one layout is signed off at both grades, so release 1.6
replaces release 1.5 for a new integration. Its sources are release
1.5's patched copy with the patches in ``repair/`` applied after those of
``eco/``, ``grade/``, ``eco2/`` and ``eco3/``.

1.1 Contents
------------

The release consists of the repository at the commit named in the README
and the views that ``make repair-views repair-map`` builds.

=============================== ==================================================
Item                            Where
=============================== ==================================================
RTL, testbench and model        ``repair/*.patch``, applied by ``make repair-tree``
patches                         to ``build/repair/tree`` (1 GHz) and
                                ``build/repair/tree_850`` (850 MHz)
Shift-mode constraints          ``constraints/shift_gated.sdc``
Layout                          ``flow/repair.mk``, ``make repair`` into
                                ``build/repair/flow``
Sign-off configurations         ``signoff/pcc_slice_repair.toml`` (1 GHz limits),
                                ``signoff/pcc_slice_repair_850.toml`` (850 MHz)
GDS, routed netlist, SPEF, LEF, ``build/repair/flow/views``
spare map
Liberty and SDC, 1 GHz          ``build/repair/flow/views``
Liberty and SDC, 850 MHz        ``build/repair/flow/views_850``
Shift link check                ``scripts/shift_gated.py``
                                (``make check-shift-gated``)
Run record                      ``runs/r40_release_1_6.rst``
=============================== ==================================================

1.2 What changed
----------------

- RTL (``repair/rtl.patch``): ``fill_engine``, ``wb_buffer``,
  ``req_ingress``, ``rsp_merge``, ``host_link_if``, ``dram_port`` and
  ``tag_pipe`` as listed above, and the ID in ``apb_regs``. The host
  response path gains a second link-domain register of 288 flops, and a
  read that follows an acknowledgement, or arrives with the port idle,
  reaches the pins one link cycle later; back-to-back reads still leave
  one beat a link cycle.
- Layout: from synthesis, with release 1.4's settings and islands, the
  shift mode of ``constraints/shift_gated.sdc``, and a buffer of its own
  at the scan_en port, which keeps the setup repair off the port net now
  that the gates' enables are timed in shift (DR-47). 73,966 cells are
  placed, 1,098 of them spare and tie cells, none used.
- Testbench (``repair/tb.patch``): three groups of cases join
  test=directed (testbench README, section 4.3), each of which fails on
  release 1.5's RTL (``make repair-cases-on-1.5``), and test=r27_writeback
  and test=clear_relog move into the third. The scoreboard keeps the
  valid/ready rule through rst_core_n, accepts a response presented
  before a core reset, and no longer takes a write acknowledged after
  rst_core_n fell as surviving the reset (DR-48, release 1.5's
  limitation 8). test=evict_rate measures the eviction table of the
  specification's section 8.5 (``make evict-table``).
- Reference model (``repair/model.patch``): responses across core and
  link resets, the poisoned good page, and the ID.
- Views: the shift SDC is the mode as signed off, with scan_en held at
  the scan flops' and lockup paths' pins, and the Liberty models carry
  the new layout's figures (integration notes, section 14).
- Release 1.5's metal-only ECO stage is no longer built by ``make
  signoff``, ``make releases`` or CI (README, section 3).

1.3 Sign-off
------------

Release 1.6 is signed off by run R41: ``make signoff`` on a fresh clone
of commit edabed2 with an empty build folder rebuilt release 1.4's
layout and release 1.6's from synthesis to GDS, and ended SIGNOFF PASS
for ``pcc_slice_repair`` (1 GHz limits) and ``pcc_slice_repair_850``
(850 MHz limits), 29 checks each. Among them are the frozen check
against release 1.4's DEF (ports, pins, pin order and outline), the
equivalence of the routed netlist to release 1.6's RTL and release
1.6's bench, 18 of 18 at each grade. Every figure that the sign-off
command records equals that of run R40, an earlier sign-off in the
working build. Setup slack at SS is +100.5 ps at 1 GHz
(``dram_rsp_valid`` into the DRAM response register) and +108.0 ps at
850 MHz (``host_rsp_ready`` into the host response's second
register), hold +6.8 ps at FF in both modes, TT +223.5 / +16.3 ps, the IR drop 2.08% at 1 GHz and 1.97% at
850 MHz, and mutants 28 of 30 and 18 of 20 (survivors 13, 14, 102 and
103, in ``tag_sram``, ``log_sram``, ``media_port`` and ``wb_buffer``, the
four changes of run R27's survivors). Every own check passes at both grades
(insertion 329.1 ps, skew 42.4 ps, core-media difference 30.4 / 25.2 ps,
hold cells 2.77%, SLVT 2.60%, FIFO to DRAM request 5 / 6 cycles, every
chain shifts, no control output unknown after reset, views within 10 ps
of flat timing, the spare check with a reach of 28.30 um, and the shift
link check: 5,934 links into or out of the 5,777 registers behind the
gates, every one timed, worst hold +8.4 ps at FF).

After R41 the bench of every release gained one case in
test=mutant_cases, and so in test=directed. It injects a single error
that stores a 0 tag bit as 1 into a clean and into a dirty tag entry,
and each must still hit, the dirty one with the written line. A
correction that ORs the flagged bit in place of inverting it
(``tests/mutants/tag_correct_or.patch``) had passed all twelve bench
runs and now fails the case on the RTL of releases 1.0 to 1.6. In run
R42 the sign-off command's bench check passed 18 of 18 on release 1.6
at both grades with R41's bench figures, and its mutants check at 1 GHz
gave R41's figures and survivors. The full sign-off of R41 ran on the
bench without the case. No RTL, constraint or flow file has changed.

1.4 Known limitations
---------------------

The limitations of release 1.5 (section 2.4) hold for release 1.6, apart
from limitations 1, 2 and 8, which release 1.6 closes, and limitations 3
to 7, which concerned the metal-only ECO. The limitations below are new.

1. The item of the link-reset fault in which a full response queue holds
   the request in I1 has no case, since the ports give no reliable way
   to leave a read there behind a full response queue. The wait-queue and
   hit-queue forms have cases.
2. The case of the fill cut by rst_media_n hits its one-cycle window by
   opening the DRAM port for one core cycle at ten offsets after the
   release. A change of the media reset synchronizers by more than about
   two core cycles would move the window out of the sweep, and the case
   would then pass without reaching it.
3. The reference model's log check is run on the bench's transaction
   logs by hand only. On the logs of test=reset_alone and test=reset_min
   it reports errors (an epoch-order error on media writes, and HITS and
   ECC_INJECT values) that the model of release 1.5 reports alike; their
   cause, in the model or the RTL, is not known. The poison checks of the
   model switch off after a double-bit injection.
4. While a good frame is poisoned, its dirty page takes one log entry in
   every epoch, and rewriting the poison register to another frame and
   back makes the next drain of the page fail its fence again.
5. A corrected entry of a second set found while the rescan register
   holds one set is written back only at that set's next lookup.

2. Release 1.5, a metal-only functional ECO
===========================================

Release 1.5 is release 1.4 changed in metal and vias only. It fixes two
faults of release 1.4's function that a reading of its RTL found, each
with a case traced through it (design review, section 6):

- ECC_UNCORRECTED counted one uncorrectable frame twice when two such
  frames were looked up A, B, A in consecutive slots (DR-32). It now
  counts a detection only when no poison register holds its set and way
  (specification, section 4.5; interface, section 5).
- FRAME_ERRORS lost counts in blocks of 64 at 850 MHz when framing drops
  came back to back (DR-33). host_req_ready is now 0 in the link cycle
  after a transfer that causes a framing drop, so drops are at least two
  link cycles apart and the core counts each of them (interface,
  section 2.1).

ID reads 0x5043_0105. Every cell, its place, the fill and the clock trees
are release 1.4's, and the changes use ten of release 1.4's spare cells,
so release 1.5 replaces release 1.4 for a new integration at either
grade. Its sources are release 1.3's patched copy with the patches in
``eco3/`` applied after those of ``eco/``, ``grade/`` and ``eco2/``.

2.1 Contents
------------

The release consists of the repository at the commit named in the README
and the views that ``make eco3-views eco3-map`` builds from the ECO
database.

=============================== ==================================================
Item                            Where
=============================== ==================================================
RTL, testbench and model        ``eco3/*.patch``, applied by ``make eco3-tree`` to
patches                         ``build/eco3/tree`` (1 GHz) and
                                ``build/eco3/tree_850`` (850 MHz)
Mapping onto the spares         ``eco3/mapping.txt``; the specification's
                                section 6.4.1 gives it as tables
ECO stage                       ``flow/eco3.mk``, ``flow/metal_eco.tcl``,
                                ``flow/metal_route.tcl``,
                                ``flow/splice_nets.py``,
                                ``flow/metal_final.tcl``, ``make eco3`` into
                                ``build/eco3/final``
Sign-off configurations         ``signoff/pcc_slice_eco3.toml`` (1 GHz limits),
                                ``signoff/pcc_slice_eco3_850.toml`` (850 MHz)
GDS, routed netlist, SPEF, LEF, ``build/eco3/views``
spare map
Liberty and SDC, 1 GHz          ``build/eco3/views``
Liberty and SDC, 850 MHz        ``build/eco3/views_850``
Run records                     ``runs/r38_eco3.rst``,
                                ``runs/r39_release_1_5.rst`` (release run)
=============================== ==================================================

2.2 What changed
----------------

- RTL (``eco3/rtl.patch``): in ``apb_regs`` the ECC_UNCORRECTED counter
  steps only when the detection's set and way are not in POISON0 to
  POISON3; in ``host_link_if`` host_req_ready is gated by the framing
  drop of the cycle before; the ID constant changes. 35 register inputs
  and the output host_req_ready change their function.
- Layout: the changes are mapped by hand onto release 1.4's routed
  netlist: ten spares in islands ``apb`` and ``g00_01`` (three NOR2, four
  INV, an OAI22, an AOI22 and a NAND2), 35 pin moves and
  10 new nets, 27 touched nets with the two islands' tie nets. The ECO
  stage moves the pins, routes only the touched nets in a routing session
  in which every other net is held as special wiring, and splices their
  wiring into the edited DEF. No cell is added, removed, moved or
  resized, the fill is release 1.4's, and no repair step runs (run R38).
- Testbench (``eco3/tb.patch``): test=ecc gains the A, B, A case with
  free and with full poison registers (counts 2 and 3, DR-32 and DR-38),
  test=apb the ready checks after each kind of drop and 1,000
  back-to-back drops counted exactly at the 850 MHz periods (DR-33,
  DR-37). On release 1.4's RTL the new checks fail (``make
  eco3-bench-on-1.4``, ``-on-1.4-850``). Two directed runs outside the
  sign-off show the known misses 1 and 2 below (``make eco3-r27``,
  ``make eco3-clear-relog``).
- Reference model (``eco3/model.patch``): ID, the spacing of drops and an
  upper bound on ECC_UNCORRECTED.
- Checks: the spare check takes the used spares by name, and the spare
  map and the layout picture mark them. ``make check-touched-paths`` times
  the touched nets against release 1.4 at both grades.
- Views: the LEF has release 1.4's lines with the supply pins first, the
  Liberty models differ in host_req_ready's arc, and the SDC is release
  1.4's (integration notes, section 13).

2.3 Sign-off
------------

Release 1.5 is signed off by run R39: ``make signoff`` on a fresh clone
of commit 55a1bfd, with an empty build folder, rebuilt release 1.4's
layout from synthesis, ran the ECO on it and ended SIGNOFF PASS for
``pcc_slice_eco3`` (1 GHz limits) and ``pcc_slice_eco3_850`` (850 MHz
limits), 29 checks each. Among them are the frozen check against release
1.4's DEF (24 of 24 items: base layers, clock tree, ports, pins, pin
order, outline and each of the layers M1 to M9 and V1 to V8, the 27
touched nets excepted), the goals (no cell added, removed, moved or
resized, 27 rerouted nets of at most 27), the equivalence of the routed
netlist to release 1.5's synthesized copy, which proves the hand mapping,
and to its RTL, and release 1.5's bench. Setup slack is +87.6 ps at SS at
1 GHz (``dram_rsp_valid`` into the DRAM response register, a path that
the ECO does not touch) and +89.8 ps at 850 MHz (clk_link's host
response path), hold +7.2 ps at FF, TT +207.6 / +15.2 ps, the IR drop
2.09% at 1 GHz and 1.82% at 850 MHz, and mutants 28 of 30 and 18 of 20
(survivors 13, 14, 101 and 102, none in the changed logic). Every own
check passes at both grades (insertion 330.5 ps, skew 38.4 ps, core-media
difference 34.2 / 22.2 ps, hold cells 2.84%, SLVT 4.05%, FIFO to DRAM
request 5 / 6 cycles, every chain shifts, no control output unknown after
reset, views within 10 ps of flat timing, the spare check with the ten
used spares by name and the other 1,088 spares held to release 1.4's DEF,
and the touched paths). The worst setup slack through the touched nets at
SS is +98.6 ps at both grades (the ready change, +262.5 ps in release
1.4), and every touched path's hold grew (runs R38 and R39). The 1 GHz
figures equal those of a first attempt on the same commit and those that
run R38 measured, and a second fresh clone rebuilt releases 1.0 to 1.4
with release 1.4 equal to R39's.

2.4 Known limitations
---------------------

The limitations of release 1.4 (section 3.4) hold for release 1.5, apart
from limitations 2 and 3, which release 1.5 closes: a metal-only change
has now been made with the spares, and the spare check allows used
spares by name. The limitations below are new.

1. Closed in release 1.6. A corrected single-bit tag entry is not written
   back when the same slot writes another way of the set with a fill's tag
   write or a drain clean, and ECC_CORRECTED misses it (DR-34;
   specification, section 4.5). The fix needs a second tag write register,
   more than the spares hold, and waits for the next base-layer revision.
   ``make eco3-r27`` shows it with a fill's tag write and fails. A write
   hit that sets a dirty bit, the case first traced, does not show the
   fault, because the write's second slot looks the set up again and
   writes the corrected entry back.
2. Closed in release 1.6. Software that clears the POISONn register of a
   frame whose tag entry is still uncorrectable sees the frame logged
   again into a free register and counted again, unless the tag pipeline's
   filter holds the frame (DR-39). The case was found after the mapping
   was closed. ``make eco3-clear-relog`` shows it and fails. A mask of the
   clearing slot's detection may fit in a spare gate; it was not tried.
3. The goals of no added, removed, moved or resized cell and of at most
   27 rerouted nets were written from the mapping's count after the
   stage's first run in a scratch folder, and before any sign-off run
   (run R38), not before the stage first ran.
4. The hold-buffer and SLVT shares count the four used inverters as hold
   cells, by the rule that a used buffer or inverter is one, though they
   serve the logic.
5. The touched paths' slack against release 1.4 (``make
   check-touched-paths``) is timed on the flow's extraction of both
   layouts, not on the sign-off command's.
6. The mapping check, the patch script's comparison of the routed
   netlist with release 1.5's synthesized copy (``make
   check-eco3-mapping``), was run by hand before the layout (run R38) and
   as a make target beside the release run (run R39), but neither
   ``make signoff`` nor CI runs it. The sign-off command's equivalence
   check proves the routed netlist in every release run.
7. The LEF abstract lists the supply pins first, because the final
   database is read from the spliced DEF, so it is not release 1.4's
   byte for byte, though its lines are the same.
8. Closed in release 1.6. The testbench's scoreboard takes a write
   acknowledgement that the host port gives in the few link cycles after
   rst_core_n falls as the acknowledgement of a write that survives the
   reset, though the write arrived before the reset, which loses its line
   (interface, section 7.6, case X6). Later reads and a fence then expect
   the lost data. On release 1.4's RTL at the 850 MHz periods, test=apb of
   release 1.5's bench failed so, besides its expected failures: write
   #640's acknowledgement came 3 ns after the pin fell (run R39, section
   5). The rule fails a correct design in this case and would pass one
   that kept the line across the reset. The scoreboard of every release's
   bench has it. It is not changed in release 1.5, whose sign-off ran with
   it.
9. The reference model checks ECC_UNCORRECTED against an upper bound
   only.

3. Release 1.4, spare cells in the base layers
==============================================

Release 1.4 is a base-layer revision of release 1.3. Its RTL is release
1.3's patched copy, unchanged, laid out anew from synthesis at 1 GHz in
release 1.1's frame with 61 islands of spare cells, so that a later
change of a flop or two and a few gates can be made in metal only. The
one layout is signed off against the 1 GHz and the 850 MHz limits, so
release 1.4 replaces release 1.3 for a new integration. Function, ports,
pins, pin order and outline are release 1.3's.

3.1 Contents
------------

The release consists of the repository at the commit named in the README
and the views that ``make spares-views spares-map`` builds.

=============================== ==================================================
Item                            Where
=============================== ==================================================
Sources                         release 1.3's patched copies
                                (``build/eco2/tree``, ``build/eco2/tree_850``),
                                with no patch of its own
Spare stage                     ``flow/spares.tcl``, sourced by
                                ``flow/place.tcl``; settings in
                                ``flow/config.mk`` (spare cells) and
                                ``flow/spares.mk``
Sign-off configurations         ``signoff/pcc_slice_spares.toml`` (1 GHz limits),
                                ``signoff/pcc_slice_spares_850.toml`` (850 MHz)
GDS, routed netlist, SPEF, LEF, ``build/spares/flow/views``
spare map
Liberty and SDC, 1 GHz          ``build/spares/flow/views``
Liberty and SDC, 850 MHz        ``build/spares/flow/views_850``
Spare check                     ``scripts/spare_check.py`` (``make check-spares``)
Run records                     ``runs/r35_spares_layout.rst``,
                                ``runs/r36_spares_signoff.rst``,
                                ``runs/r37_release_1_4.rst`` (release run)
=============================== ==================================================

3.2 What changed
----------------

- Layout: built anew from synthesis at 1 GHz with the grade's settings
  in release 1.1's frame, with the macros in their places and the pins
  placed by the same scripts. A spare stage after scan stitching places
  61 islands of 18 cells (one SDFHx1, three NAND2, three NOR2, an AOI22,
  an OAI22, two XNOR2, four INV, a BUFx4f, a TIEHI and a TIELO) on a
  28 um grid, down the tag channels and beside the APB registers and the
  ingress, FIXED, with every input tied (specification, section 6.4).
  Every standard cell lies within 28.35 um of a spare of each kind.
- Cells: 76,217 placed, of which 1,098 are spare and tie cells (1.44% of
  the placed cells, 0.97% of the standard-cell area). Synthesis maps
  release 1.3's copy into 59,795 cells, against 55,779 for release 1.2's
  (run R30), so the layout holds about 3,800 more logic cells than
  release 1.3's.
- Flow: the stitcher skips every ``spare_`` cell, global route stops only
  on congestion over an edge's tracks (run R35), and the floorplan, chain,
  clock-tree, hold-buffer and SLVT checks know the spares.
- Views: the LEF is byte for byte release 1.3's. The Liberty models have
  the same pins and arcs with the new layout's figures, and the clk_core
  pin loads the top's clock net with 2.46 fF instead of 0.63 fF
  (integration notes, section 12). The spare map is a new view.

3.3 Sign-off
------------

Release 1.4 is signed off by run R37: ``make signoff`` on a fresh clone
of commit 4e8716a, with an empty build folder, rebuilt release 1.3's
layout and release 1.4's and ended SIGNOFF PASS for
``pcc_slice_spares`` (1 GHz limits) and ``pcc_slice_spares_850``
(850 MHz limits), 30 checks each. Among them are the frozen check
against release 1.3's DEF (ports, pins, pin order and outline), the
equivalence of the routed netlist to release 1.3's RTL and the record
check against run R36's figures. Setup slack is +89.9 ps at SS
(clk_link's host response path, at both grades), hold +7.2 ps at FF, the
IR drop 2.09% at 1 GHz and 1.82% at 850 MHz, and every own check passes
at both grades (insertion 330.5 ps, skew 38.6 ps, core-media difference
34.2 / 22.3 ps, hold cells 2.84%, SLVT 4.05%, FIFO to DRAM request 5 / 6
cycles, every chain shifts, no control output unknown after reset, views
within 10 ps of flat timing, and the spare check with a reach of
28.35 um). The layout and views equal run R36's, and releases 1.0 to 1.3
were rebuilt equal to run R33's in a second fresh clone.

3.4 Known limitations
---------------------

The limitations of release 1.3 (section 4.4) hold for release 1.4, apart
from limitation 4, which concerned the ECO's goals. The limitations below
are new.

1. The plan expected about 45 islands and about 1% of the placed cells.
   The specification's derivation gives 61 islands and 1.44%, because
   the pitch leaves 2 um for the spread of an island's cells within the
   30 um reach and the gap between the tag pairs needs a column of its
   own.
2. Closed in release 1.5. The hand mapping of the two changes of record
   to spare cells was worked in the specification's table, not tried: no
   metal-only change had been made on release 1.4. Release 1.5 maps two
   other changes onto ten spares (section 1).
3. Closed in release 1.5. The spare check required every spare unused;
   it now takes the used spares by name.
4. Synthesis of release 1.3's copy gives about 4,000 more cells than that
   of release 1.2's, at nearly the same area, so release 1.4's own figures
   (hold cells, SLVT share, insertion) are not release 1.3's, though each
   meets its limit.
5. The floorplan check's rule against a spare flop in a chain was seen to
   fail only as a broken chain (a spare flop's SI added to a chain net),
   not by its own message.

4. Release 1.3, a fixed slice number
====================================

Release 1.3 closes release 1.1's limitation 4. CONTROL.slice_id is fixed
from the first host request after a core reset that passes the slice
check until the next core reset, so every cached page, dirty line and
media address belongs to the slice number in CONTROL. A write that would
change slice_id once the rule has closed completes with apb_pslverr and
leaves the register unchanged, and ID reads 0x5043_0103 (interface,
section 5.1). The change is a functional ECO on release 1.2's routed
database, and the one layout is signed off against both the 1 GHz and
the 850 MHz limits, so release 1.3 replaces releases 1.1 and 1.2 for a
new integration. Its sources are release 1.2's patched copy with the
patches in ``eco2/`` applied after those of ``eco/`` and ``grade/``.

4.1 Contents
------------

The release consists of the repository at the commit named in the README
and the views that ``make eco2-views`` builds from the ECO database.

=============================== ==================================================
Item                            Where
=============================== ==================================================
RTL, testbench and model        ``eco2/*.patch``, applied by ``make eco2-tree`` to
patches                         ``build/eco2/tree`` (1 GHz) and
                                ``build/eco2/tree_850`` (850 MHz)
ECO stage                       ``flow/eco2.mk``, ``flow/eco_patch.py``,
                                ``flow/functional_eco.tcl``, ``make eco2`` into
                                ``build/eco2/final``
Sign-off configurations         ``signoff/pcc_slice_eco2.toml`` (1 GHz limits),
                                ``signoff/pcc_slice_eco2_850.toml`` (850 MHz)
GDS, routed netlist, SPEF, LEF  ``build/eco2/views``
Liberty and SDC, 1 GHz          ``build/eco2/views``
Liberty and SDC, 850 MHz        ``build/eco2/views_850``
Run records                     ``runs/r27_survivor_proofs.rst``,
                                ``runs/r29_slice_rule_tests.rst``,
                                ``runs/r30_eco2.rst``,
                                ``runs/r31_release_1_3.rst``,
                                ``runs/r33_release_1_3_clean.rst`` (release
                                run), ``runs/r34_status_cycles.rst``; models
                                in the Pumice-PCC slice model check, section 4
=============================== ==================================================

4.2 What changed
----------------

- RTL: ``req_ingress`` raises ``slice_check_pass`` when it takes a request
  header of the current slice from the host FIFO, and ``apb_regs`` holds
  the rule in the new flop ``slice_fixed`` and refuses a changing CONTROL
  write (specification, section 4.13). Four registers change their next
  state and one is added.
- Layout: the ECO added 208 cells (198 from the patch, the flop and 9
  repair buffers) and removed 20 gates of the old CONTROL logic. No
  release 1.2 cell moved or changed size. The flop joins clk_core leaf
  net ``clknet_leaf_8_clk_core`` 2.2 um from its buffer and the tail of
  scan chain 3, which now holds 2,311 flops, so no lockup latch was added
  (run R30). Ports, pins, pin order and outline are release 1.1's.
- Testbench: test=apb is rewritten to the rule, with the cases of
  design review findings DR-26 and DR-28, and STATUS bits 14 and 15 are
  checked at their sample cycles where a port places them (section 6.3,
  limitation 2). On release 1.2's and 1.1's RTL the new checks fail
  (runs R29 and R34). A monitor bound to the RTL checks both STATUS bits
  in the cycles that the interface gives (``tests/status_cycles``, run
  R34).
- Reference model: the rule, the same-cycle case included, STATUS bit 15
  and a lower bound on bit 14.
- Verification beside the release: the Murphi models now follow the
  specification's decisions, and their mutants are part of ``make model``
  (run R28). Mutant survivors 13 and 101 are proved equal to the RTL by
  an open model checker, 14 and 100 keep their reading arguments
  (run R27).

4.3 Sign-off
------------

Release 1.3 is signed off by run R33: ``make signoff`` on a fresh clone
of commit 4267dfd, with an empty build folder, rebuilt releases 1.0 to
1.2 and the ECO and ended SIGNOFF PASS for ``pcc_slice_eco2`` (1 GHz
limits) and ``pcc_slice_eco2_850`` (850 MHz limits), 30 checks each.
Among them are the record check against run R31's figures, the frozen
check against release 1.2's DEF (ports, pins, pin order, outline, clock
tree and placement, the 20 removed gates and the added flop excepted)
and the goals on the ECO's size. Setup slack is +34.3 ps
at SS (clk_link's host response path, at both grades), hold +6.0 ps at
FF, the IR drop 2.29% at 1 GHz and 1.95% at 850 MHz, and every own check
passes at both grades (insertion 333.1 ps, skew 44.0 ps, core-media
difference 32.6 / 20.4 ps, hold cells 2.68%, SLVT 1.48%, FIFO to DRAM
request 5 / 6 cycles, every chain shifts with chain 3 at 2,311 flops, no
control output unknown after reset, views within 10 ps of flat timing).
The routed netlist is proved equal to the patched RTL by the equivalence
checker (run R30). The layout equals run R31's, and releases 1.0 to 1.2
were rebuilt equal to run R26's. The first release run (R32, commit
d3fb079) failed five checks on a missing synthesis netlist, which commit
4267dfd builds.

4.4 Known limitations
---------------------

Limitations 1 and 3 of release 1.1 (section 6.3), 1 to 3 of release 1.2
(section 5.4) and 1, 2 and 4 to 7 of release 1.0 (section 7.3) hold for
release 1.3 too. Release 1.1's limitations 2 and 4 are closed in release
1.3, and so is release 1.0's limitation 8 (run R28). Release 1.0's
limitation 7 is closed in part (run R27). The limitations below are new.

1. Mutant survivors 14 and 100 are not proved. The equivalence checker
   gave no answer or a difference at the macro pins on all four survivors
   (run R27). 13 and 101 were proved at the scope of their modules with
   an open model checker, 13 up to one step in ``dram_port`` that rests
   on reading. In release 1.3's draw the four are numbered 13, 14, 101
   and 102. ``make mutant-equiv`` fails on its four undecided cases.
2. The falls of STATUS bit 14 after the drain's lookup and of bit 15
   after drain lines follow events that no port shows. The testbench
   checks them after a later port event or against a count of lines at
   the pins. The monitor of run R34 checks both bits at the interface's
   cycles, but on the RTL only and with the sample at the second
   clk_core edge, and outside CI and ``make signoff``. The cycles at
   which an eviction line counts as acknowledged, at which a forward stops
   using its entry and at which a media reset frees entries are not given
   by the interface, and the monitor and the testbench take them from the
   RTL.
3. The reference model cannot see when a request is taken from the FIFO
   or when a CONTROL write lands, and judges the rule within windows
   derived from the interface. With no earlier APB access, a CONTROL
   write's window reaches back 1 us. Its upper bound on STATUS bit 15
   holds only while it follows every set.
4. The ECO's goals on added, removed and moved cells and rerouted nets
   were set after the stage's first run, from its patch report.
5. The Murphi models still treat the drain's lookup and clean as events,
   not as tag-port slots. The RTL skips a frame that is already in the
   draining-page table, which the specification's section 4.9 does not
   state.
6. test=apb stops at 20 errors, so on release 1.2's and 1.1's RTL the
   bench of run R29 ended before its sweeps of the CONTROL write and its
   STATUS bit 15 cases. Run R34 let both go on past that limit: the
   sweeps fail on both releases as the rule requires, and the bit 15
   cases pass.

5. Release 1.2, the 1 GHz grade
===============================

Release 1.2 is a faster speed grade of release 1.1: the same function at
clk_core 1 GHz and clk_media 500 MHz, with clk_link and pclk unchanged.
It is a drop-in for the top level, with release 1.1's ports, outline, pin
places and pin order, modes, corners, derates, uncertainty rule and scan
shift at 100 MHz. The testbench, the reference model and release 1.1's
testbench and model patches are locked for the grade, so it passes the
bench that release 1.1 passed. Its sources are release 1.1's patched copy
with one RTL patch of its own, and its layout is built anew by release
1.0's flow stages in release 1.1's frame (``grade/README.rst``).

5.1 Contents
------------

=============================== ==================================================
Item                            Where
=============================== ==================================================
RTL patch                       ``grade/wb_drain_tag_search.patch``, applied after
                                ``eco/*.patch`` by ``make grade-tree`` to
                                ``build/grade/tree``
Constraints                     ``constraints/func_1ghz.sdc`` (func),
                                ``constraints/shift.sdc`` (shift)
Flow settings                   ``flow/grade.mk``
Sign-off configuration          ``signoff/pcc_slice_1ghz.toml`` with the grade's
                                locked limits
GDS, routed netlist, SPEF,      ``build/grade/flow/views`` after
LEF, Liberty, SDC               ``make grade-view-files``
Run records                     ``runs/r22_grade_baseline.rst`` (baseline),
                                ``runs/r23_grade_drain_tag_search.rst`` (RTL and
                                layout), ``runs/r24_grade_signoff.rst`` (first
                                sign-off), ``runs/r25_grade_lockup_eco.rst`` (the
                                lockup latch fix), ``runs/r26_release_1_2.rst``
                                (release run)
=============================== ==================================================

5.2 What changed
----------------

- Clocks: clk_core 1.000 ns and clk_media 2.000 ns, with 30.0 and 60.0 ps
  of setup uncertainty, and one clk_core period (1,000 ps) as the bound
  of the crossings into clk_core. Port budgets are the hand-off sheet's,
  unchanged.
- RTL: the drain tag search of the writeback buffer is a tree of pairs
  instead of a scan over 128 tags, proved equal to release 1.1's RTL
  (run R23). No register, port or cycle changed, so every cycle figure of
  the specification and the interface holds.
- Layout: built anew for the period, in release 1.1's core of 723 rows of
  5,075 sites; clock trees, hold repair and SLVT follow from the flow.
  The routed repair moves lockup latches beside their leaf buffers
  (run R24, R25).
- Views: the ports' Liberty timing changes (integration notes, section
  10), and the clk_core and clk_media pins each drive an input buffer.

5.3 Sign-off
------------

Release 1.2 is signed off by run R26: ``make signoff`` on a fresh clone
of commit 2fca6e1 with an empty build folder rebuilt releases 1.0 and 1.1
exactly as in run R21, built the grade from synthesis on, and ended
SIGNOFF PASS in all three configurations. The grade's passed 30 checks,
among them the frozen check (ports, pins, pin order and outline equal
release 1.1's), the goals (hit 2.000 and drain 4.000 core cycles a line,
die 54,516 um2) and the record check against run R24's figures. Setup
slack is +34.4 ps at SS, hold +6.0 ps at FF, the IR drop 2.29% with the
SRAM powers scaled by 1000/850, and every own check passes on its
layout: insertion 333.1 ps, skew 44.0 ps, core-media difference 32.9 /
20.4 ps, hold cells 2.68% of cell area, SLVT 1.49% of cells, FIFO to
DRAM request 5 / 6 cycles, every chain shifts, no control output unknown
after reset, and its views load with the model within 10 ps of flat
timing.

5.4 Known limitations
---------------------

Limitations 1 to 4 of release 1.1 (section 6.3) and 1, 2 and 4 to 8 of
release 1.0 (section 7.3) hold for release 1.2 too. The limitations below
are new.

1. Release 1.1's run of the baseline found no failing path at 1 GHz
   (run R22): the plan's expected miss of about 150 ps on the drain tag
   search was not seen. The grade's one RTL patch is therefore a pure
   restructure for depth, not for a failing path, and its effect on the
   worst slack of the slice is within the spread of placement (run R23).
2. The mutants of the sign-off command are drawn from the grade's RTL.
   Survivors 13, 14, 100 and 101 are release 1.1's, none in the grade's
   changed logic, and their arguments are release 1.0's (section 7.3,
   limitation 7). A survivor in changed logic would wait for a test until
   the bench lock lifts.
3. The grade's design description keeps release 1.1's flow SDC entry
   (``constraints/func.sdc``), since it may differ from release 1.1's only
   in clock periods and RTL files; the sign-off command notes this, and
   the configuration's func mode reads ``constraints/func_1ghz.sdc``.

6. Release 1.1
==============

Release 1.1 changes the function of release 1.0 by an ECO on its routed
database, as a block does after hand-off. STATUS bit 14 reads 1 while the
epoch log is full, STATUS bit 15 reads 1 while every writeback entry is
allocated, and ID reads 0x5043_0101. The interface (section 5) states
when each bit rises and falls and when a read samples it. Release 1.0's
sources, testbench and layout scripts are unchanged, and the change
stands as patches in ``eco/`` that make applies to a copy of the tree.

6.1 Contents
------------

The release consists of the repository at the commit named in the README
and the views that ``make views`` builds from the ECO database.

=============================== ==================================================
Item                            Where
=============================== ==================================================
RTL, testbench and model        ``eco/*.patch``, applied by ``make eco-tree`` to
patches                         ``build/eco1/tree``
ECO stage                       ``flow/eco_patch.py``, ``flow/functional_eco.tcl``,
                                ``make eco`` into ``build/eco1/final``
Sign-off configuration          ``signoff/pcc_slice_eco1.toml``
GDS, routed netlist, SPEF       ``build/eco1/views`` after ``make views``
LEF abstract, Liberty, SDC      ``build/eco1/views``
Run records                     ``runs/r20_release_1_1.rst`` (the ECO),
                                ``runs/r21_release_1_1_clean.rst`` (sign-off)
=============================== ==================================================

6.2 The ECO
-----------

The patch adds 82 cells and removes 18. No release 1.0 cell moved or
changed size, the clock tree and the scan chains are unchanged, and 247
nets were routed again (run R20). Slack and clock latency moved by less
than 0.2 ps, and the skew of each tree by less than 0.4 ps (pclk;
integration notes, section 3.4).

Release 1.1 is signed off by run R21: ``make signoff`` on a fresh clone
of commit 0480c8d with an empty build folder rebuilt release 1.0, ran the
ECO on it, and ended SIGNOFF PASS in both configurations (release 1.0
with 29 checks, release 1.1 with 30, their record checks comparing every
recorded figure), with every own check passing on both layouts. The
layouts, views and figures equal those of runs R19 and R20.

6.3 Known limitations
---------------------

Limitations 1, 2 and 4 to 8 of release 1.0 (section 7.3) hold for release
1.1 too. Limitation 3 is removed: the shift-mode SDC view holds the scan
flops' SE pins at 1 in place of the scan_en port, so a fresh OpenSTA
session times the host and media ports in shift mode, and the view check
fails on any port group with no timed path. The limitations below are new.

1. The list of changed registers (``eco/registers.txt``) is written by
   hand from the RTL patch. The ECO script's random-pattern comparison of
   the other registers is no proof; the equivalence checks are.
2. Closed in release 1.3. The testbench checks that STATUS bits 14 and 15
   clear only after a later port event that implies the release, so a
   design that cleared them late would pass. Bit 15 is exercised with
   eviction lines only, not with drain lines or lines cancelled by a media
   reset, and the rule that a write waits while the log is full is not
   checked through bit 14. The reference model bounds bit 14 only from
   above and does not model bit 15. Release 1.3's checks of both bits
   in test=fence and test=drain pass on release 1.1's and 1.2's RTL
   (run R29), so they found no fault of those releases.
3. Release 1.0's views, when ``make views-1.0`` writes them again from
   the current commits, carry the changed shift-mode SDC view; the views
   handed off with release 1.0 are those of run R19, whose shift view
   leaves the host and media ports untimed (section 7.3, limitation 3).
4. Closed in release 1.3. A tag entry holds no slice bits, so if
   CONTROL.slice_id is changed while pages are cached, a page of the old
   slice hits for the page with the same set and tag in the new one. Its
   dirty lines are then written to the new slice's media lines, and a
   later fence is acknowledged without them reaching their own. The
   interface allows the change whenever no request is outstanding and says
   nothing of cached pages, so this is a gap of the specification that the
   RTL follows, in releases 1.0 to 1.2 alike. Until the specification
   settles it, slice_id must be written only after a core reset and before
   the first host request. test=apb changes slice_id with nothing
   outstanding and never reads an aliased page, so no run makes the case;
   its test waits until the bench lock of release 1.2 lifts. Release
   1.3's test=apb reads such an aliased page on release 1.1's and 1.2's
   RTL (run R29).

7. Release 1.0
==============

Release 1.0 hands ``pcc_slice`` to chip integration. Its database is the
one that ``make signoff`` rebuilt from a fresh clone of commit 18dd833
in run R19, with an empty build folder and 8 threads. The sign-off command
ended SIGNOFF PASS on it, every own check passed, and the pending list is
empty.

7.1 Contents
------------

The release consists of the repository at that commit and the views that
``make views`` builds from it, listed below.

=============================== ==================================================
Item                            Where
=============================== ==================================================
RTL, frozen with WB_ENTRIES=32  ``rtl/``
Testbench and reference model   ``tb/``, ``model/``
Constraints, func and shift     ``constraints/`` (sources), and the written SDC
                                views with reference pins resolved
Layout scripts and settings     ``flow/``, with the tool bindings in ``tools/``
GDS, routed netlist, SPEF       ``build/flow/views`` after ``make views``
LEF abstract                    ``build/flow/views/pcc_slice.lef``
Liberty timing model            ``build/flow/views/pcc_slice_{slow,typical,fast}.lib``
Specification and interface     ``doc/spec.rst``, ``doc/interface.rst``
Integration notes               ``doc/integration.rst``
Run records                     ``runs/``, R19 for this release
=============================== ==================================================

7.2 Main figures
----------------

The main figures of run R19 are listed below. The README gives every
target against its measurement.

=============================== ======================================
Figure                          Run R19
=============================== ======================================
Sign-off                        SIGNOFF PASS, 29 checks, pending empty
Mutants caught, all / control   28 of 30 / 18 of 20
Worst setup slack, SS           +17.4 ps (func)
Worst hold slack, FF            +6.4 ps (func and shift)
Placed cells, cell area         70,729 cells, 11,810 um2
Die                             276.21 x 197.37 um (54,516 um2)
Hold-buffer share               2.73% (4,808 cells)
Clock insertion, worst (SS)     338.6 ps (clk_core)
clk_core to clk_media arrival   40.1 ps (SS), 27.6 ps (FF)
difference
Static IR drop, worst rail      1.79%
Power at TT, sustained workload 65.8 mW (estimate)
=============================== ======================================

7.3 Known limitations
---------------------

The limitations below are known at this release.

1. Timing through the SRAMs, their power and the IR drop rest on the
   kit's typical-only SRAM views and their stated power, so those figures
   are estimates at every corner.
2. The Liberty models time func only. Shift timing, exceptions with
   ``-through`` or ``-to`` and the derate of the clock-to-output arcs are
   not in them, and the top level must apply the slice's derates and
   clock arrivals as the integration notes say.
3. In the shift-mode SDC view, OpenSTA leaves the host ports untimed,
   because their reference register sits behind a clock gate that scan_en
   holds open. The sign-off command times them.
4. One SPEF at nominal RC serves every corner, since the kit has one set
   of extraction rules.
5. The GDS holds the SRAMs as empty cells, and the kit has no LVS deck,
   so the layout's connections were traced to the cells' pins by the
   sign-off command, with no devices extracted.
6. The slice places 70,729 cells against the plan's estimate of about
   50,000, and the worst setup slack at SS is +17.4 ps.
7. Four survivors of the sign-off command's mutant draw (13, 14, 100 and
   101) are argued equivalent in run record R10, by reading the RTL and
   the SRAM models, without a proof.
8. The model mutants were run once when the models were written and not
   since.
