.. ===========================================================================
.. r3_equivalence.rst : equivalence proofs of the synthesized and placed netlists
.. ===========================================================================

================================
R3 Equivalence proofs conclude
================================

1. Run
======

The equivalence jobs of the synthesized netlist and of the placed,
scan-stitched netlist against the RTL were run on 8 threads.

2. Results
==========

The run times before and after the fix (commit 4d44d00) are listed below.

=========================== ================================= ==================
Proof                       Before                            After
=========================== ================================= ==================
Synthesized netlist vs RTL  no answer at 889 s                equal, 16 s
Placed netlist vs RTL       no answer at 800 s                equal, 18 s
=========================== ================================= ==================

3. Diagnosis and fix
====================

Splitting the design into units showed that every unit proved in 1 to 4 s
except the media port. Its three-entry queue was read with a two-bit
index, so the unused code read past the end and the reference held an
unknown value there that the proof could not show unreachable. The read
was made total in the RTL (commit 0319190), and the jobs now let the
checker relate free registers itself. Every setting that weakens the claim
is listed with its reason in the tools document. A netlist with one
inverter made a buffer fails the proof (exit 1), and a budget of 3 s gives
no answer and fails make.
