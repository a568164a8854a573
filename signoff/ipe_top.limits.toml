# Implied spread-price engine top: the specification's limits
kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# crossings and asynchronous inputs are bounded by one core period
[timing]
max_delay_ns = 1.0

[power.macro_mw]
fakeram_256x128 = 6.0
fakeram_256x64 = 4.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk", "reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# market data, both directions
[[timing.port]]
name = ["md_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# implied book, both directions
[[timing.port]]
name = ["ib_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# register port, against reg_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# tester budgets in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# two-sweep recompute interval from the sustained workload
[[goal]]
figure = "bench_recompute_cycles"
max = 40

# outline at RTL freeze: two abutted rows of eight tiles with the west and east strips
[[goal]]
figure = "die_area_um2"
max = 118000
