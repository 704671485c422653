# Partition trb_part
include = "signoff/trb_part.limits.toml"
design = "designs/trb_part.json"
patience = 4

[files]
synth = "build/trb_part/1_synth.v"
odb = "build/trb_part/6_final.odb"
gds = "build/trb_part/6_final.gds"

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
