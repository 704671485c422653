# Partition trb_part with spare cells, base of release 1.2
include = "signoff/trb_part.limits.toml"
name = "trb_part-base12"
design = "designs/trb_part.json"
patience = 4

[files]
synth = "build/trb_part/1_synth.v"
odb = "build/base12/trb_part/6_final.odb"
gds = "build/base12/trb_part/6_final.gds"

# The spare groups take free sites of P13's final database and route only
# their own nets, so its placement, pins and outline stay. The clock tree
# changes, since each spare flip-flop joins a leaf of it.
[frozen]
start = "build/trb_part/6_final.odb"
keep = ["placement", "ports", "pins", "pin_order", "outline"]
reason = "spare groups in the free sites of the signed-off partition; the clock tree is left out because every spare flip-flop's clock pin joins an ungated leaf, so that a metal change can use it"

[[mode]]
name = "func"
sdc = ["constraints/trb_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trb_part.shift.sdc"]

# Port budgets of the partition, from the top's registers on both sides
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.55]
output_ns = [0.02, 0.55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Scan ports in shift mode, 30% of the shift period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# The register files stand in the top level, which the partition's bench simulates
[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

# Liberty gives 2.99 mW per bank at 1.0625 GHz, 3 mW are required
[power]
macro_mw.fakeram7_128x64 = 0.02

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after synthesis"

# Partition reset with a phase load in the first cycle after it, which trb_top never drives
[[extra_bench]]
top = "trb_part_tb"
files = ["tb/trb_tb_pkg.sv", "tb/trb_part_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=reset"]

# No start cell moves
[[goal]]
figure = "cells_moved"
max = 0
