# Partition trb_part: two subcarriers of the timing recovery bank.
# Limits from the block specification. Port budgets of the partition are derived
# from the top level and kept in the partition's own configuration.
kind = "block"
kit = "asap7"

# Ceiling on the partition's synthesized cells. First planned at 26,000; the first
# synthesis gave about 44,900 at L = 8, the lowest L allowed.
cells = 52000

# Functional clock, 1.0625 GHz at SS 0.63 V 100 C.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9412
uncertainty_ns = [0.008, 0.028]

# Scan shift at 100 MHz.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Any other clock or mode keeps the same margins.
[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.028]

# The 2% static drop per rail is shared equally with the top level, as the
# partition's first sign-off run measured 0.53%.
[limits]
ir_drop_pct = 1.0

# Partitions route on M1 to M5 and keep M6 and above for the top level.
[routing]
top_layer = "M5"
top_supply_layer = "M5"


# Outline at 52% utilization, with the partition's aspect chosen so that the
# top stays a 2:1 rectangle with channels of at most 12 um.
[[goal]]
figure = "die_area_um2"
max = 15400
