# Receive scatter buffer, compact outline with the staging store in four
# 256x256 macros (configuration rsb_st256): the limits of rsb_compact, with the
# power that the wider staging macro counts for IR. Every other figure of
# rsb_compact is kept.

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

# Each macro counts as enabled every cycle for IR drop. The specification
# gives no figure for the 256x256 macro: it counts as the two 256x128 macros
# whose bits it holds (2 x 4.0 mW), the same power per um2 of macro.
[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram7_256x256 = 8.0, fakeram7_64x256 = 3.5, fakeram7_128x64 = 2.0 }

# Clocks by mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.941176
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

# Port budgets in functional mode, by interface
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

[[timing.port]]
name = ["hw_*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["db_*", "hdr_*", "cr_*", "cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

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

# Compact outline: 62% starting utilization of the frozen RTL's first
# synthesis (macro area plus synthesized cell area), 1.6:1, long side
# horizontal, the same sides for every interface (core about 279.9 x 174.9 um,
# die about 50,930 um2; the bound leaves room to round to sites and rows)
[[goal]]
figure = "die_area_um2"
max = 51100
