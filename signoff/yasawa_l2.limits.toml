# yasawa_l2: the specification's limits

kind = "block"
kit = "asap7"

# Planned size is about 47,000 cells; the ceiling is twice that.
cells = 94000

[limits]
# 3% of VDD per rail at 1.25 times the peak workload's power is 2.4% at the workload's own power.
ir_drop_pct = 2.4

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram7_2048x39 = 6.0
fakeram7_256x34 = 1.5
fakeram_256x64 = 2.0

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.072
uncertainty_ns = [0.010, 0.032]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 2.144
uncertainty_ns = [0.010, 0.032]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.032]

# North edge: crossbar request, response and invalidation, 65% of the period outside
[[timing.port]]
name = ["req_*", "rsp_*", "inv_*"]
modes = ["func"]
input_ns = [0.0, 0.697]
output_ns = [0.0, 0.697]

# South edge: AXI4 to the memory controller, 40% outside
[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

# West edge: AXI4-Lite, interrupt and test, 50% of the AXI4-Lite period outside
[[timing.port]]
name = ["s_axil_*", "irq", "test_mode", "scan_en", "scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 1.072]
output_ns = [0.0, 1.072]

# Scan shift: every port, 50% of the shift period outside
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput and latency from the testbench
[[goal]]
figure = "bench_hit_cycles_per_line"
max = 2.0

[[goal]]
figure = "bench_hit_latency_cycles"
max = 8

[[goal]]
figure = "bench_fill_interval_cycles"
max = 8.0

# Outline fixed at RTL freeze: 288.6 x 240.8 um, the 54% starting utilization at 1.2:1
[[goal]]
figure = "die_area_um2"
max = 69600
