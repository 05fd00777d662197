kind = "block"
kit = "asap7"
cells = 96000                  # twice the estimate of 48,000 instances

[limits]
ir_drop_pct = 2.4              # 3% per rail at 1.25 times the peak workload's power; static drop is linear in load

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]               # SRAM power when active at 1 GHz: the 800 MHz figures times 1.25, since it scales with the access rate
fakeram_256x64 = 1.875
fakeram_256x128 = 3.125
fakeram7_256x34 = 1.25

[timing]
max_delay_ns = 1.0             # crossings and asynchronous inputs, one core period

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["clk", "clk_ring"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# PORTS BY EDGE
# The outside delays of the 800 MHz block: they hold wire across the quadrant, which a faster
# clock does not shorten.
[[timing.port]]
name = ["its_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["rd_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]

[[timing.port]]
name = ["axi_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["ring_*", "scan_*", "test_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# THROUGHPUT AND LATENCY
# In cycles, as at 800 MHz.
[[goal]]
figure = "bench_min_resident_events_per_cycle"
min = 1.0

[[goal]]
figure = "bench_min_bank_events_per_cycle"
min = 0.5

[[goal]]
figure = "bench_min_recount_words_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 7

# OUTLINE
# 14% below the outline of releases 1.0 to 2.0 (36,103 um2), at 3:2.
[[goal]]
figure = "die_area_um2"
max = 31000
