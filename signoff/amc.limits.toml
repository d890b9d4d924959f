kind = "block"
kit = "asap7"

# planned size: 91,297 cells synthesized at two lanes, rounded up
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
# crossings and asynchronous inputs within one core clock period
max_delay_ns = 0.909

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# north edge, core clock
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "midx_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "colreq_*"
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "colrsp_*"
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "mv_*"
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "wb_*"
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# west edge, APB clock
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# west edge, clock and reset inputs in functional mode
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "pclk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "presetn"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

# west edge, scan chain ends in functional mode
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.365]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.365]
load_ff = 10

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[power]
macro_mw.fakeram_256x128 = 1.6
macro_mw.fakeram_256x64 = 0.9

# throughput and latency, from the testbench's sustained workload
[[goal]]
figure = "bench_cu8_interval_cycles"
max = 8

[[goal]]
figure = "bench_index_to_mv_cycles"
max = 9

# outline at RTL freeze: 54% of the frozen netlist's area with scan flops and SRAMs, 1.6:1
[[goal]]
figure = "die_area_um2"
max = 44600
