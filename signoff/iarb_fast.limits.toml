# iarb at 1 GHz, the speed grade of the compact outline (releases 2.1 and 2.2): limits from the specification
kind = "block"
kit = "asap7"

# ceiling: twice the planned 50,000 standard cells
cells = 100000

# core 1 GHz and ring 200 MHz in func, both 100 MHz in shift
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# port budgets are the delays of the bridge, the controller and the link outside the
# block, which keep their length in ns at the faster clock
# request channels cross the controller in both directions
[[timing.port]]
name = ["req*"]
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["crd*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["flit*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["ring*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# full-rate macro power, an estimate on the abstract models: 3 and 4 mW at 850 MHz, scaled with the clock to 1 GHz;
# power is measured on the bench's workload run, in functional mode at the typical corner
[power]
macro_mw = { fakeregfile_64x64 = 3.53, fakeregfile_128x64 = 4.71 }
workload = "test=workload"
mode = "func"

# one flit per cycle with the link always ready
[[goal]]
figure = "bench_flit_rate_pct"
min = 100.0

# uncontended read, input pins to output pins
[[goal]]
figure = "bench_read_latency_cycles"
max = 7

# compact outline of release 2.0: 1.8:1, at most 80% of the die area of releases 1.0 to 1.2 (26,421 um2)
[[goal]]
figure = "die_area_um2"
max = 21137

# power on the workload at 1 GHz: at most that of the 850 MHz grade (release 2.0, 151.0 mW),
# so that the faster part fits the package's power budget for eight ports
[[goal]]
figure = "power_mw"
max = 151.0
