# Receive scatter buffer, speed grade 1.15 GHz: the limits of the level rsb at
# the faster grade. Each figure of the 1.0625 GHz grade is kept but for the
# clk_core period, the clk_core port budgets, which keep their fraction of the
# period, and the memories' enabled power, which scales with the clock.

kind = "block"
kit = "asap7"

# About 50,000 placed standard cells are planned; this is the ceiling.
cells = 100000

# Static drop is linear in current, so 3% at 1.25 times peak-load power
# is 2.4% at the peak load that the workload run applies.
[limits]
ir_drop_pct = 2.4

# Signals on M1 to M7; M8 and M9 carry power only.
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each macro counts as enabled every cycle for IR drop, at the same energy
# per cycle as at 1.0625 GHz (4.0, 3.5 and 2.0 mW there).
[power]
macro_mw = { fakeram_256x128 = 4.329, fakeram7_64x256 = 3.788, fakeram7_128x64 = 2.165 }

# Clocks by mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.869565
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Port budgets in functional mode, by interface: the 1.0625 GHz grade's
# budgets (380, 420, 470 and 500 ps) at the same fraction of the period
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 0.3511]
output_ns = [0.0, 0.3511]

[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.388]
output_ns = [0.0, 0.388]

[[timing.port]]
name = ["hw_*"]
modes = ["func"]
input_ns = [0.0, 0.4342]
output_ns = [0.0, 0.4342]

[[timing.port]]
name = ["db_*", "hdr_*", "cr_*", "cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.462]
output_ns = [0.0, 0.462]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan ports in every mode, and all ports in scan shift
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput
[[goal]]
figure = "bench_rx_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_doorbells_per_kcycle"
min = 500

# The outline of the 1.0625 GHz grade, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 59410
