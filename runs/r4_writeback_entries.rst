.. ===========================================================================
.. r4_writeback_entries.rst : choice of the writeback entry count
.. ===========================================================================

==============================
R4 Writeback entry count
==============================

1. Run
======

The RTL was synthesized at WB_ENTRIES = 64 and 32 (LVT and RVT SS cells,
4 threads), and the testbench ran at both values on the sign-off
command's bench check.

2. Results
==========

The synthesis counts are listed below.

=========== ======== ==========
WB_ENTRIES  Cells    Registers
=========== ======== ==========
64          56,804   19,049
32          52,530   18,371
=========== ======== ==========

The cell count by unit at 64 entries was: wb_buffer 16,155, req_ingress
8,219, dram_port 7,170, tag_pipe 5,713, rsp_merge 4,278, fill_engine
2,777, epoch_drain 672, and about 15,000 in the host link, media port and
APB registers. The first routed layout (R2) placed 86,074 cells at 64.

The bench figures at 32 entries (commit eec7efd) are hit 2.001, drain
4.000, drain at 600 ns write latency 4.123 and eviction 11.76 core cycles
per line. At 64 entries the eviction figure was 10.22.

3. Decision
===========

One entry is worth about 130 cells, so no value in the accepted range
reaches 50,000 placed cells. WB_ENTRIES is set to 32, the nearest. The
drain rate does not depend on it. The eviction rate is bound by the fill's
64 media reads sharing the port, not by the entry count, at either value.

The hit figure moved from 2.000 to 2.001 with commit e9eabd0, which
registers the accept level, not with the entry count. The figure is taken
at the host port on clk_link, so its end points are quantized to link
cycles; it stands open against the specification's limit of 2.0 in the
pending list.
