.. ===========================================================================
.. README.rst : release 1.1 functional ECO
.. ===========================================================================

==========================
Release 1.1 functional ECO
==========================

Release 1.1 adds two STATUS bits and a new ID to the slice by a functional
ECO on the routed release 1.0 database. STATUS bit 14 reads 1 while the
epoch log is full, STATUS bit 15 reads 1 while every writeback entry is
allocated, and ID reads 0x5043_0101. The interface document (section 5,
APB registers) states when each bit rises and falls and when a read
samples it.

The release 1.0 sources, testbench and layout scripts stay as they are, so
that make still rebuilds the release 1.0 database exactly. Release 1.1 is
described by the patches in this folder.

1. Contents
===========

The patches apply with ``patch -p1`` to the release 1.0 sources, in the
order below. ``tree.py`` copies ``rtl/``, ``tb/``, ``model/`` and ``doc/``
to ``build/eco1/tree``, applies them there and writes the copy's
``design.json``, whose paths count from the project's root. It stops on a
patch that applies only with an offset or fuzz.

===================== ======================================================
File                  Content
===================== ======================================================
``rtl.patch``         STATUS bits 14 and 15 in ``apb_regs``, the
                      ``all_allocated`` output of ``wb_buffer``, their
                      connection in ``pcc_slice``, and ID 0x5043_0101
``model.patch``       reference model: ID and STATUS fields of release 1.1
``tb.patch``          testbench: both bits set and cleared under traffic,
                      read at the stated sample cycle, and the new ID
``registers.txt``     registers whose next state the RTL patch changes
``tree.py``           the patched copy and its design description
===================== ======================================================

2. ECO stage
============

``make eco`` starts from the release 1.0 routed database that make
rebuilds (``build/flow/final/pcc_slice.odb``) and writes the release 1.1
database to ``build/eco1/final``. The steps are:

1. Synthesis of the patched copy with the release 1.0 synthesis script
   (``build/eco1/results/1_synth.v``, the sign-off's ``files.synth``).
2. ``flow/eco_patch.py`` finds the fan-in cone of each listed register's D
   input in the new netlist, up to registers, ports and macros, which keep
   their names. A cone cell whose function the routed netlist already
   computes from the same nets is taken from the routed netlist instead of
   copied. The gates of the routed netlist that then drive nothing are
   listed for removal. Both netlists are also simulated on 1,024 random
   patterns of every register output, port and macro output, and the
   script stops if any register outside the list differs. Equal patterns
   are no proof; the equivalence checks of the sign-off and of the
   equivalence checker are.
3. ``flow/functional_eco.tcl`` applies the edits to the database, places
   each new cell at the mean of the cells it connects to and legalizes
   only the new cells (every start cell is locked), removes the wires of
   the nets whose pins changed and routes them again incrementally,
   repairs slew, setup and hold on what the change breaks, refills and
   writes the database, DEF, netlist and SPEF. ``make eco-gds`` merges the
   GDS.

3. Sign-off
===========

``signoff/pcc_slice_eco1.toml`` includes the locked limits, so the limits
are those of release 1.0. Its frozen table compares the ECO layout with
the release 1.0 DEF and keeps ports, pins, pin order, outline, clock tree
and placement; the 18 gates that the patch removes are its exceptions.
Its goals bound the ECO's size, set from the patch before the stage first
ran: at most 100 cells added, 18 removed and 280 nets rerouted.
``make eco1-equiv`` proves the ECO's routed netlist equal to the patched
RTL with the equivalence checker, beside the sign-off's own equivalence
and RTL checks.
