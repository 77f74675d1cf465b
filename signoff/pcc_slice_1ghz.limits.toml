# Pumice-PCC slice, 1 GHz grade: limits of the faster speed grade.
# The grade is the same block at clk_core 1 GHz (clk_media 500 MHz, still
# divided by 2 from the same PLL), in the same outline and pin order, so
# that the top level can take either grade. clk_link and pclk are as in
# the 850 MHz release. The port budgets are the hand-off sheet's, since
# the outside delays are the top level's own path times and do not shrink
# with the slice's clock. SRAM power for IR analysis scales with the
# clock: the sheet's figures times 1000/850.
kind = "block"
kit = "asap7"
cells = 100000                  # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3.0               # static drop per rail

[routing]
top_layer = "M7"                # signal routing on M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry power

[power.macro_mw]
fakeram7_2048x39 = 3.53         # tag ways: 3 mW at 850 MHz
fakeram7_64x256 = 4.71          # writeback and fill buffers: 4 mW at 850 MHz
fakeram7_256x32 = 1.77          # epoch log: 1.5 mW at 850 MHz

# Functional mode: clk_core 1 GHz, clk_media 500 MHz, clk_link 1 GHz, pclk 100 MHz.
# Setup uncertainty is 3% of each period, hold uncertainty 10 ps.
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_media"
modes = ["func"]
period_ns = 2.000
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "clk_link"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Scan shift: all four clock pins at 100 MHz, in phase from the tester.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Port budgets in functional mode, by interface
[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.040, 0.450]
output_ns = [-0.030, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "dram_*"
modes = ["func"]
input_ns = [0.040, 0.470]
output_ns = [-0.030, 0.530]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "media_*"
modes = ["func"]
input_ns = [0.060, 1.060]
output_ns = [-0.040, 0.940]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Tester-facing ports: scan, resets and clocks in either mode, and every port in shift
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput in core cycles, from the workload and drain runs of the testbench
[[goal]]
figure = "bench_hit_cycles_per_line"
max = 2.0

[[goal]]
figure = "bench_drain_cycles_per_line"
max = 4.0

# Same outline as the 850 MHz release: die 276.21 x 197.37 um
[[goal]]
figure = "die_area_um2"
max = 54516
