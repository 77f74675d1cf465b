# Pumice-PCC slice: limits from the partition hand-off sheet
kind = "block"
kit = "asap7"
cells = 100000                  # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3.0               # static drop per rail

[routing]
top_layer = "M7"                # signal routing on M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry power

[power.macro_mw]
fakeram7_2048x39 = 3.0          # tag ways
fakeram7_64x256 = 4.0           # writeback and fill buffers
fakeram7_256x32 = 1.5           # epoch log

# Functional mode: clk_core 850 MHz, clk_media 425 MHz, clk_link 1 GHz, pclk 100 MHz.
# Setup uncertainty is 3% of each period, hold uncertainty 10 ps.
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.0353]

[[timing.clock]]
name = "clk_media"
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.010, 0.0706]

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

# Throughput, from the workload and drain runs of the testbench
[[goal]]
figure = "bench_hit_cycles_per_line"
max = 2.0

[[goal]]
figure = "bench_drain_cycles_per_line"
max = 4.0

# Outline fixed at RTL freeze: die 276.21 x 197.37 um at 52% utilization and 1.4:1
[[goal]]
figure = "die_area_um2"
max = 54516
