# Bongor-TRB timing recovery bank

Bongor-TRB is the per-subcarrier timing recovery bank of a coherent access
modem DSP. It takes eight digital subcarriers of dual-polarization 16QAM at
two samples per symbol (a 512-bit AXI4-Stream), finds the 256-symbol QPSK
pilot of each subcarrier, and resamples every polarization to one symbol per
clock (a 256-bit AXI4-Stream), while a shared loop sends a 24-bit tuning word
to the sample-clock synthesizer. It is built for ASAP7 at 1.0625 GHz as a top
level, trb_top, with four instances of one hardened partition, trb_part, and
24 SRAM macros (16 fakeram7_128x64 pilot banks in the partitions and eight
fakeregfile_32x46 deskew buffers at the top), on the memory release that
withdrew the 256x64 SRAM.

![Routed top level, run T8](runs/images/trb_top_route.png)

The picture shows the routed top level of run T8 drawn from its GDS, with the
four partitions' GDS merged in (M3 green, M4 red, M5 blue): u_part0 and
u_part1 in the north row, u_part2 and u_part3 mirrored in the south row, the
central channel between them, the sample pins on the west edge and the
column of deskew register files on the east edge. The routed partition alone
is runs/images/trb_part_route.png.

## Status

The design is not signed off. Both levels are built from RTL to GDS by the
flow (`make trb_top`), and the RTL is frozen (see below).

- Partition (run P8): `signoff run` gives SIGNOFF PASS: all 27 checks
  pass, setup +25.0 ps at SS and hold +0.8 ps in the worst mode and corner.
- Top (run T8): placed, clock-balanced to the partitions, routed with no
  violation, extracted and streamed on P8's views. Its `signoff run`
  gives SIGNOFF FAIL: 26 checks pass (DRC, LVS, routing, levels, clocks,
  gate simulation, equivalence, crossings, mutants and coverage among them),
  ir fails (static drop 32.9% on VDD and 20.1% on VSS against 0.8%), and
  slack (hold -11.7 ps at FF) and electrical (slew) are open in
  signoff/pending; setup is +9.3 ps at SS.
- Flat timing of both levels together (scripts/flat_timing.sh on T8 and P8)
  fails: setup -19.3 ps at SS on two partition-to-scan_out paths in
  functional mode, and hold -11.7 ps at FF (the register files, as at the
  top) and -6.7 ps at FF on u_part0/est_lag[8] to the top's acquisition
  registers, which the top alone reads as met.
- Clock insertion and skew across both levels (scripts/clock_tree.sh on T8
  and P8) pass at every corner: at most 409.1 ps of insertion and 64.2 ps of
  skew over all 21,046 flops at SS.

The figures below come from commit 4befc2e: runs P8 and T8 (runs/runs.rst),
the sign-off runs recorded in runs/signoff.csv, runs/signoff_trb_part.txt and
runs/signoff_trb_top.txt, and the project's own checks of the same build.
`.ci/run` passed on a clean clone of commit e1a1417 in 16 minutes, with an
empty HOME; the later commits change only the README.

Closed:

- specification, interface, review table and reference model;
- full RTL of both levels at L = 8 (runs/sizing.rst gives the choice), frozen;
- top-level testbench of 12 runs, passing at both levels, with coverage of
  100% of lines and branches in the partition and 99.1% and 97.3% at the top;
- memory release: the platform copy without fakeram_256x64, and a check that
  fails on a netlist or DEF holding it;
- scan: four chains a partition, three on clk and one on refclk at the top;
  the scan flush passes on the routed netlists of both levels (4 chains, and
  20 chains with the partitions bound in);
- clock trees, routing with no violation, the eco stage, extraction and GDS
  of both levels, with each level's views written one corner a session;
- the partition's full sign-off (SIGNOFF PASS);
- the project's own checks, each also run on a bad input: scan flush,
  four-state reset run, SLVT share (2.69% partition, 1.73% top, routed),
  latency bounds (`make latency`), floorplan and scan targets, withdrawn SRAM,
  flat timing and clock insertion and skew across the levels;
- the `make signoff` and `make handoff` targets; `make handoff` ran on this
  build, and `make signoff` has not run end to end from a clean checkout.

Open:

- the top's sign-off items in signoff/pending: hold at FF on the register
  files' write data (-11.7 ps, 5 endpoints), whose clock pins sit 75 to
  85 ps after the flops behind a buffer each, and slew over 320 ps on 14 to
  18 pins after extraction (worst 377 ps at SS); and the top's static IR
  drop from its first IR run (32.9% on VDD, 230 mV at a clock buffer in the
  central channel, and 20.1% on VSS at the register file u_deskew4, against
  0.8%), whose cause in the top's grid is not found yet;
- flat timing: the setup and hold misses above;
- the partition outline for 52% utilization (recorded at RTL freeze, not yet
  built), with the top's die that follows from it; the layouts stand at
  49.7%;
- size: the partition has 44,870 cells against the planned 26,000 and the
  top 17,162 against 11,000, both inside the size check's bound.

## RTL freeze

The RTL is frozen at commit 89a3c7f. A later change needs a reason from a
report, a review or a failing test. Since the freeze, one change followed a
failing test: the top's gate simulation stopped at the first clock edge
from random starts, because the RTL's checks took a one-cycle low from the
top's reset synchronizer for a reset, and they now wait for a reset of at
least four cycles (commit 6aa3da8). Both synthesized netlists are unchanged
by it. The outline that 52% partition utilization gives from the measured
area is in doc/spec.rst (section Floorplan): die 167.238 x 90.99 µm,
15,217 µm², against the 175.5 x 90.99 µm that the layouts still use.

Known weaknesses, found in runs or by reading and not fixed yet:

- The partition's mutant score is at the bar (26 of 30). Of its four
  survivors, three are judged unable to change any output by reading the
  RTL, which no proof has confirmed.
- The partition's worst hold slack is +0.8 ps (shift mode, scan_in[0] into
  the peak fit's first chain flop), reached by threshold-voltage swaps in
  the eco stage; the flow reads that path 1.7 ps better than sign-off.
- The clock-tree and global-route stages repair shift-mode hold with scan_en
  held at 1, where OpenSTA passes no clock edge through a clock gate, so
  they leave the gated registers' shift paths to the eco stage. Changing
  flow/lib/route.tcl reruns both levels from the clock tree, so it waits for
  the next full build.
- The eco stage only swaps threshold voltages; it inserts no buffer, so it
  cannot mend a hold path whose cells are all RVT already (the top's
  register files).
- The flow repairs slew on global-route estimates; the extracted top
  breaks the slew limit on 14 to 18 pins.
- The top's register tree spreads over about 40 ps at SS, and the loop's
  longest paths run from a late leaf to an early one. Delaying the early
  leaves made on-chip variation and hold worse, so the tree is as the tree
  builder left it, with the gated branches and the partitions balanced.
- Pilot seeds are phases of one m-sequence, so a pilot made with a seed that
  is a short even shift of another subcarrier's seed is found by that seed
  with a peak near the default ACQ_THRESHOLD.
- While subcarriers keep entering TRACK, a loop period cannot end until each
  new one has reported, so no tuning word is sent in that time (seen in the
  acquire run).
- The sample ports also feed configuration registers directly, to meet
  timing, which adds load on those port nets.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, partition | 941.2 ps at SS | setup +25.0 ps at SS; hold +0.8 ps (worst mode and corner) | P8, signoff |
| Clock, top | 941.2 ps at SS | setup +9.3 ps at SS; hold -11.7 ps at FF (5 endpoints, register files) | T8, signoff |
| Clock tree, top | | 362.4 ps mean latency, 38.9 ps skew at the top's registers | T8, signoff clocks |
| Clock, flat | 941.2 ps at SS | setup -19.3 ps at SS, hold -11.7 ps at FF | T8 and P8, flat_timing.sh |
| Throughput | 1 symbol per clock on 16 streams | 1.0 | signoff bench, both levels |
| Tracking update | every 4,096 symbols | 4,096 | signoff bench |
| Input to output | 16 cycles plus deskew | 14 at most (13 in the workload) | `make latency` |
| Pilot to phase | 300 cycles | 280 | `make latency` |
| Partition utilization | 52% | 49.7% | P8, check_floorplan |
| Top channels | at most 12 µm | 11.26 to 11.94 µm | T8, check_floorplan |
| Top shape | 2:1 | 386.64 x 193.32 µm | T8 |
| SLVT share | at most 25% per level | 2.69% (partition), 1.73% (top) | P8 and T8, check_vt |
| Withdrawn 256x64 | no instance | none in either level's netlists and DEF | check_withdrawn |
| Insertion and skew across levels | 595 ps, 100 ps | 409.1 ps and 64.2 ps at SS, all 21,046 flops | T8 and P8, clock_tree.sh |
| Static IR drop | 1.2% partition, 0.8% top | 0.53% (partition); 32.9% VDD and 20.1% VSS (top), failing | P8 and T8, signoff ir |
| Power | | 25.7 mW (partition), 166.9 mW (top with four partitions) on the workload at TT | P8 and T8, signoff power |
| DRC | none beyond a stock block's | 0 violations at both levels (markers in rules that stock blocks break are not judged) | signoff drc |
| Mutants | 85% of 30, 70% of 20 | 86.7% and 90.0% (partition), 90.0% and 95.0% (top) | signoff, both levels |
| Coverage | 90% of lines and branches | 100% and 100% (partition), 99.1% and 97.3% (top) | signoff, both levels |
| Partition cells | planned 26,000 | 44,870 synthesized, 47,254 logic cells routed | P8 |
| Top cells | planned 11,000 | 17,162 synthesized, 23,625 logic cells routed | T8 |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the checks of continuous integration (`.ci/run` calls it) |
| `make trb_part` | the partition from RTL to GDS, with its views for the top |
| `make trb_top` | the top from RTL to GDS on the partition's views, with its own views |
| `make signoff` | both levels from a clean checkout, `signoff run` of each and the project's checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, DEF and SDC of each level in build/handoff |
| `make checks` | the project's own checks on the built levels |
| `make check-faults` | each own check on its bad input, which must fail |
| `make latency` | both latency bounds from the top-level testbench |
| `make check-scan` | scan flush through every chain of both levels |
| `make check-reset` | the four-state Icarus reset run of the top RTL |
| `make check-flat`, `make check-clock` | flat timing, and clock insertion and skew, across the hierarchy |
| `make check-vt`, `make check-floorplan`, `make check-withdrawn` | SLVT share, floorplan and scan targets, withdrawn SRAM |
| `tb/run.sh` | the top-level testbench outside sign-off |

The build folder is build/. Every stage keeps a database and reruns only when
the content of its inputs changes.

The project needs these tools, as installed on the build machine: the
sign-off command `signoff` (version 1.6d, the project's sign-off), Yosys with
its built-in SystemVerilog front end, OpenROAD and the ASAP7 platform of
OpenROAD-flow-scripts (through `$FLOW_HOME`), Verilator 5, Icarus Verilog,
KLayout's Python module (`$PYTHON_EXE`), jq and Tcl.

## Documents

- doc/spec.rst: the specification, with the budgets, floorplan and clocking.
- doc/interface.rst: ports, registers, beats, status packets and the cycle of
  every event, from which the model and the testbench are written.
- doc/design_review.rst: the review findings and the test or run of each.
- runs/: the table of runs and a record of each run that decided something.
