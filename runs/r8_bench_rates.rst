.. ===========================================================================
.. r8_bench_rates.rst : drain, eviction and DRAM latency rates, fill bounds
.. ===========================================================================

==========================================
R8 Bench rates and the clean-fill bounds
==========================================

1. Runs
=======

The tree was at commit 38ef93a with the working-tree changes of this
record (the RTL is the same as at 1821a15, where the work started). The
sign-off command's function checks ran once at the end, as below, and
passed.

::

    signoff run signoff/pcc_slice.toml --only design,bench -j 3 --out <scratch>/bench
    PASS  design       14 of 14 items passed, 19 s
    PASS  bench        18 of 18 items passed, 104 s

The single runs used the bench built as the sign-off command builds it
(the options of its .cmd files), from copies of the testbench outside the
repository. The copies added monitors of the drain tags, writeback
entries, draining-page table, read tracker and media port, an event trace,
plusargs for the media write latency of the timed drain and eviction
bursts, and two runs of their own: an epoch of 64 pages with one dirty
chunk each, and misses that each evict a fully dirty page. Two copies of
the RTL were also built, one with WB_ENTRIES = 64 and one whose fill sends
a media read only when no line is ahead of the DRAM writes. A typical
command is below. Every run used seed 1.

::

    bench +test=drain +media_phase=1 +period_ns=1.176 +dram_latency=118

The plusarg ``+dram_latency=N`` sets the DRAM model's latency and is now
part of the testbench. The model transfers beat 0 N + 1 cycles after the
request, which is the read latency as the specification counts it.

2. Causes and fixes
===================

**Drain at 600 ns (4.123 against full rate).** The drain tags bind. A tag
is held from the launch of its line until the acknowledgement reaches the
core, which the monitor measured as the media write latency plus 16 core
cycles, and it is given out again 3 cycles later. The specification's
602 ns left these 19 cycles out, so the pool covers media write latencies
up to 579 ns, not 600 ns. The epoch of test=drain starts with a free pool,
so it takes 7 x 530 + 127 x 4 cycles for 1,024 lines, exactly the 4.123
measured. The figure is taken within one epoch and holds no boundary, so
the measurement stands and only the specification changed.

::

    MON dtag hold n 1024 avg 271.0 min 270 max 271 cycles; pool full 0 cycles     (300 ns)
    MON dtag hold n 1024 avg 527.0 min 526 max 527 cycles; pool full 1041 cycles  (600 ns)

An epoch of pages with one dirty chunk each is bound earlier, by the
draining-page table. A page holds its entry for the media write latency
plus about 106 cycles (minimum 616 cycles at 600 ns), so 8 pages of 16
lines keep full rate only up to about 477 ns.

**Evictions after misses (11.764).** Three causes were found.

1. The measurement held a fill without evictions. The four misses were
   issued set by set, so the fills ran for pages 0x328, 0x32A, 0x329 and
   0x32B in that order, and 0x32A evicted the clean page that 0x328 had
   just filled. Its 522 cycles without an eviction write lay between the
   two dirty victims. The misses are now issued first miss of each set,
   then second, and the run fails unless the window holds exactly the 128
   lines of the two dirty victims. The figure keeps its name and meaning,
   core cycles per eviction line for two fully dirty victims at 296 ns.
2. WB_ENTRIES is 32, while the 4.05 figure was for 64. An eviction line
   holds its entry from its DRAM read request until its acknowledgement,
   the media write latency plus the DRAM read latency plus about 40
   cycles (monitor, 296 ns: hold 308 to 416 cycles, 386 on average, and
   eviction requests waiting for an entry in 729 of 2,529 cycles). At
   296 ns the 32 entries set the rate.
3. The fill of the same miss reads 64 lines over the same media port, so
   each evicted line needs three media beats, 6 core cycles, and each fill
   adds about the media read latency plus 45 cycles at its end. Four
   cycles a line cannot be reached for evictions that follow misses. The
   copy with 64 entries measured 6.598 at 296 ns, not 4.05.

**Full-rate hits and the DRAM read latency.** A tracker entry turns over
in the read latency plus 3 cycles, so 32 entries at one read every two
cycles allow a latency of 61 cycles, not 64. A drain alone is bound by
the writeback entries, which a drain line holds for the read latency
plus 12 cycles, so it keeps full rate up to 116 cycles, not 128. The
specification, section 8.4, the interface, section 3, and the
integration notes, section 8, now state these figures.

**Clean-fill guard.** The 120-cycle limit was a measurement with margin.
It is replaced by the two bounds that the specification, section 4.8, now
derives from the fill buffer, the media port and the DRAM write path, and
the testbench computes them from the media read latency of the run. The
second bound, on the whole fill, is new.

3. Figures before and after
===========================

The figures below come from the sign-off command's bench at the start
(before) and at the end (after) of this work.

================================== =============== =====================
Figure                             Before          After
================================== =============== =====================
drain_cycles_per_line              4.000           4.000
drain_cycles_per_line_600ns        4.123           4.123
epoch_gap_cycles                   310.0           310.0
evict_cycles_per_line              11.764          9.228
hit_cycles_per_line                2.000           2.000
hit_cycles_per_line_during_drain   2.523           2.523
Clean fill, longest wait           97.0 (limit     97.0 (limit 98.0)
                                   120)
Clean fill, whole fill             not checked     359.0 (limit 389.0)
================================== =============== =====================

The statements of the specification changed as below. The locked rate
targets (hits at 2.0 and the drain at 4.0 core cycles per line at 300 ns)
are met and did not change.

============================== ==================== =======================
Statement                      Before               After
============================== ==================== =======================
Drain full rate, media write   up to 600 ns         up to 579 ns, one dirty
latency                                             chunk a page about
                                                    477 ns
Evictions at 296 to 300 ns     about 4.05 cycles,   at least 6 cycles, 9.2
                               64 entries           to 10.0 at 32 entries
Full-rate hits, DRAM read      up to 64 cycles      up to 61 cycles
latency
Drain alone, DRAM read latency up to 128 cycles     up to 116 cycles
============================== ==================== =======================

4. Derivations in short
=======================

Each resource keeps full rate while its entries, times the lines per
entry, times the cycles per line cover its hold time. The bounds follow.

================== ========================================= ==============
Resource           Condition                                 Bound
================== ========================================= ==============
Read tracker       32 x 2 >= latency + 3                     61 cycles
Writeback entries  32 x 4 >= DRAM latency + 12               116 cycles
(drain)
Drain tags         128 x 4 >= media write latency + 19       579 ns
Page table         8 x 16 x 4 >= media write latency + 106   about 477 ns
Writeback entries  32 x 6 >= media write latency + DRAM      about 160 ns
(evictions)        latency + 40
================== ========================================= ==============

The fill buffer is a single-port SRAM, and media beats arriving one per
media cycle take every second core cycle of it, so a clean fill writes a
line to DRAM every 6 core cycles while data streams in. A line then
waits at most max(11 + 31 x 2, 32 x 6 - 9 - t_r) core cycles from its
beat 1 at the media port to its DRAM beat 0 (t_r the media read latency
in core cycles), and the 64th line's DRAM beat 0 comes at most
11 + 63 x 6 = 389 cycles after the critical line's beat 1. At 100 ns the
first bound is 98.0 cycles.

5. The clean-fill check on bad inputs
=====================================

The copy of the RTL whose fill sends one read at a time was run with the
old and the new check. The old check passed it, and the new one failed
it on the second bound.

::

    old: NOTE clean fill: media data to DRAM write within 8.0 core cycles
    new: ERROR clean fill: the last line reached DRAM 5212.0 core cycles after
         the critical line's media data (limit 389.0)

A copy that held the next beat 0 read of the fill buffer until the DRAM
had taken beat 1 changed nothing (97.0 cycles), because the arriving
media beats already keep that read out of the same cycle. The bounds were
also run at other media read latencies, with the results below.

============== ============= ================= ==================
Read latency   Longest wait  Whole fill        Result
============== ============= ================= ==================
20 ns          93 (166.0)    345 (389)         pass
50 ns          93 (140.5)    345 (389)         pass
100 ns         97 (98.0)     359 (389)         pass, both phases
150 ns         61 (73.0)     361 (389)         pass
200 ns         51 (73.0)     379 (389)         pass
212 ns         51 (73.0)     389 (389)         pass
215 ns         51 (73.0)     391 (389)         fail
============== ============= ================= ==================

At 215 ns the read's round trip, rounded up to a media edge, no longer
fits the 32 slots, which is outside the range that the specification
gives for the bounds (up to 212 ns). The testbench now fails a run whose
read latency lies outside that range before it measures.

6. Not run or left open
=======================

- The whole sign-off, coverage and mutants were not run after these
  changes. Only design and bench ran through the sign-off command.
- Single runs used seed 1, and only the clean fill was run in both
  alignments of clk_media.
- Section 1.1 of the specification still gives 600 ns for the drain, 128
  cycles of DRAM latency and the 64-entry eviction row, and section 9
  still says that no figure in it comes from a run. Sections 8.4 and 8.5
  now quote run R8.
- The testbench README does not list ``+dram_latency``, and the run
  table in runs/README.rst has no row for R8.
- The table hold of 106 cycles is measured, not derived cycle by cycle.
- The first clean-fill bound assumes an idle host response path for the
  critical line, as in test=fill_evict.
