# Daylesford-ISQ limits, compact outline power recovery: release 1.3's function in new base layers, at lower power
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 instances

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "M7"               # M8, M9 and their vias are removed from the stack
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_64x64 = 2.0   # main-file bank, estimate
macro_mw.fakeregfile_32x46 = 1.0   # payload macro, estimate

# core clock 850 MHz, rounded down to 1176 ps
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

# scan shift 100 MHz on the same port
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# dispatch link from rename, both directions
[[timing.port]]
name = "disp_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# writebacks from the distant ALUs
[[timing.port]]
name = "wb_*"
modes = ["func"]
input_ns = [0.0, 0.640]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# issue to the ALUs
[[timing.port]]
name = "iss_*"
modes = ["func"]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# sustained contention-free issue rate, issued ops per 1000 cycles
[[goal]]
figure = "bench_issue_per_kcycle"
min = 4000

# dispatch-to-issue latency of a ready op without contention, in cycles
[[goal]]
figure = "bench_issue_latency_cycles"
max = 6

# dispatch throttle at value 3 (one group in each four cycles) with rename offering a group
# every cycle and the queues draining: groups taken per 1000 cycles
[[goal]]
figure = "bench_throttle_groups_per_kcycle"
min = 240
max = 250

# compact outline: 1.5:1, about 58% utilization at the floorplan, spare cells included
[[goal]]
figure = "die_area_um2"
max = 19750

# power on the workload, macros at the estimates above: 5% below release 1.3's 42.38 mW
[[goal]]
figure = "power_mw"
max = 40.2

# a drop-in replacement: release 1.3's ports, pins, pin order and outline are kept
[frozen]
keep = ["ports", "pins", "pin_order", "outline"]
