kind = "block"
kit = "asap7"
cells = 100000                  # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 0.9
macro_mw.fakeram7_256x34 = 0.4

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]

# PORTS
[[timing.port]]
name = ["pair_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["map_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# THROUGHPUT
# The workload run prints FIGURE pair_interval_cycles and FIGURE multipliers.
# 140.6 M pairs/s at 16 multipliers, in proportion to the multiplier count:
# the pair interval times the multipliers stays at or below 128 slots.
[[goal]]
figure = "bench_multipliers"
min = 12
max = 22

[[goal]]
figure = "multiplier_slots_per_pair"
value = "bench_pair_interval_cycles * bench_multipliers"
max = 128

[[goal]]
figure = "pair_rate_mps"
value = "1000 / (period_ns * bench_pair_interval_cycles)"

# OUTLINE
# Frozen with the RTL: die 219.024 x 168.480 um (1.3:1), from 53% starting utilization.
[[goal]]
figure = "die_area_um2"
min = 36900.0
max = 36902.0
