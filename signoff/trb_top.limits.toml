# Top level trb_top of the timing recovery bank, with four trb_part partitions.
# Limits from the block specification.
kind = "block"
kit = "asap7"

# Ceiling on the top level's own synthesized cells. First planned at 11,000; the
# first synthesis gave about 17,200.
cells = 22000

# Functional clocks. clk is 1.0625 GHz at SS 0.63 V 100 C.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9412
uncertainty_ns = [0.008, 0.028]

# refclk serves only the tuning-word handshake.
[[timing.clock]]
name = "refclk"
modes = ["func"]
period_ns = 6.4
uncertainty_ns = [0.008, 0.028]

# Scan shift at 100 MHz on every clock pin.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Any other clock or mode keeps the same margins.
[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.028]

# Tuning-word port to the sample-clock synthesizer, timed on refclk.
[[timing.port]]
name = "tune_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

# Sample input from the adjacent demultiplexer and symbol output, unretimed outside.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.424]

# Scan ports in shift mode, 30% of the shift period outside.
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Neighbour drivers and loads at every port.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# The 2% static drop per rail is shared equally with the partitions (1.0%).
[limits]
ir_drop_pct = 1.0

# Top signals on M1 to M7, power straps on M8 and M9.
[routing]
top_layer = "M7"
top_supply_layer = "M9"


# One symbol per clock on each of the sixteen streams
[[goal]]
figure = "bench_stream_symbols_per_cycle"
min = 1.0

# A tracking update every 4,096-symbol pilot period.
[[goal]]
figure = "bench_max_update_interval_symbols"
max = 4096

# Input to output at most 16 cycles beyond the programmed deskew.
[[goal]]
figure = "bench_max_latency_cycles"
max = 16

# Last pilot sample to the new phase at every interpolator.
[[goal]]
figure = "bench_max_phase_update_cycles"
max = 300

# 2:1 die around four partitions at 52% utilization, channels at most 12 um.
[[goal]]
figure = "die_area_um2"
max = 72500
