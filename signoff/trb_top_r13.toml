# Top level trb_top of release 1.3
include = "signoff/trb_top.limits.toml"
name = "trb_top-r13"
design = "build/r13/trb_top.json"
patience = 6

[files]
synth = "build/r13/route/1_synth.v"
odb = "build/r13/clock/6_final.odb"
gds = "build/r13/clock/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/trb_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trb_top.shift.sdc"]

# The partition base, with its own sign-off run
[[macro]]
name = "trb_part"
lef = "build/base12/trb_part/views/trb_part.lef"
gds = "build/base12/trb_part/6_final.gds"
report = "build/signoff/trb_part-base12/report.json"
# Sign-off reads one view a corner. The fast corner takes the early view,
# whose clock-to-output arrivals are the ones hold is timed against; setup at
# FF has over 170 ps of slack on the partitions' outputs.
lib = { slow = "build/base12/trb_part/views/trb_part_SS.lib", typical = "build/base12/trb_part/views/trb_part_TT.lib", fast = "build/base12/trb_part/views/trb_part_FF_early.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

# Liberty alone gives each register file 5.72 mW, above the 1 mW that the
# requirements give for IR, so nothing is added to it ([power] macro_mw)

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after synthesis"

# Clock-domain crossings of the tuning handshake and the resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous clk reset, synchronized by u_reset.u_sync"

[[crossing]]
scheme = "reset"
from = ["ref_rst_n"]
modes = ["func"]
reason = "asynchronous refclk reset, synchronized by u_tune.u_sync_reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_loop.tune_request$_SDFFE_PP0P_"]
reason = "tuning request into the refclk side, four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_loop.tune_request_word*"]
reason = "tuning word held from the request until the acknowledge returns, sampled by refclk once the synchronized request is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_tune.acknowledge$_SDFFE_PN0P_"]
reason = "acknowledge of the handshake back into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_tune.u_sync_reset.q$_DFF_P_"]
reason = "refclk side's reset state into clk, which clears the request at power-up"

# The release's own goals: the tuning transfers of consecutive periods with a
# hit stay within F + S + 7 sample beats (interface document, Period length),
# and each loop update's mean error lies within 1 of the mean of the period's
# first hits (interface document, Loop).
[[goal]]
figure = "bench_tune_interval_symbols"
max = 4104

[[goal]]
figure = "bench_loop_mean_excess_lsb"
max = 1
