# Eindhoven-ICE top level, full-rate derivative at MACS = 2: the specification's limits.

kind = "block"
kit = "asap7"
cells = 60000                  # twice the planned 30,000 cells of the top's own logic at MACS = 2

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram_256x64 = 2.0

# Functional clock, 1,474.56 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.678168
uncertainty_ns = [0.008, 0.020]

# Scan shift clock, 200 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# Sample stream, functional mode
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Report stream, functional mode
[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Reset, scan and clock ports, functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.270]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Sustained workload: cycles per 32-receiver element, 528 / (12 x 2)
[[goal]]
figure = "bench_element_cycles"
max = 22

# Last of the eight reports after the slot's last data beat: 5 us
[[goal]]
figure = "bench_report_latency_cycles"
max = 7372
