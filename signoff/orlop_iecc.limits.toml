# orlop_iecc: limits from the specification

kind  = "block"
kit   = "asap7"
cells = 290000          # ceiling: twice the planned size, corrected to
                        # about 145,000 synthesized cells at 32 tracker entries

[limits]
ir_drop_pct = 3.0       # per rail

[routing]
top_layer        = "M7" # signals on M1 to M7
top_supply_layer = "M9" # M8 and M9 for power

# Macro power for the IR analysis (estimates)
[power]
macro_mw.fakeram_256x128   = 4.0
macro_mw.fakeram7_64x256   = 2.0
macro_mw.fakeram7_256x32   = 1.0
macro_mw.fakeregfile_64x64 = 1.0

# Clock by mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# Fabric ports
[[timing.port]]
name      = "axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.440]
output_ns = [0.0, 0.440]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

# Scheduler ports
[[timing.port]]
name      = "sch_*"
modes     = ["func"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

# Error, test and reset ports in functional mode
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.440]
output_ns = [0.0, 0.440]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

# Every port in scan shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

# Throughput
[[goal]]
figure = "bench_lines_per_kcycle"
min    = 1000

[[goal]]
figure = "bench_partial_writes_per_kcycle"
min    = 200

# Outline at RTL freeze: 45% utilization of the frozen netlist, 1.1:1
[[goal]]
figure = "die_area_um2"
max    = 85000
