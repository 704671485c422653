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

![Routed partition, run P6](runs/images/trb_part_route.png)

The picture shows the routed partition of run P6 drawn from its GDS (M3
green, M4 red, M5 blue): the four pilot banks on the north edge with their
pins facing the channel of each pair, the M5 supply straps across the whole
block and the signal pins on the west, east and south edges.

## Status

The design is not signed off. The flow takes both levels from RTL to GDS
(`make trb_top`), and the RTL is frozen (see below). The partition has been
built through it, and its full `signoff run` gives SIGNOFF OPEN: 26 checks
pass, and slack is open on hold in shift mode (15.2 ps short on input-port
paths). The top is placed, its clock tree built and balanced to the
partitions, and globally routed with no overflow. Its detailed route (run
T6) was stopped at 43 violations that two passes left unchanged (see
runs/top_route.rst), so the top has no final database, GDS or sign-off run of
its layout yet. Its function checks (design, bench, coverage, mutants) pass.
Every item that fails at the partition stands in signoff/pending with its
figure.

The figures below come from the flow of commit 725c379: runs P6 and T6
(runs/runs.rst), the partition's sign-off run recorded in runs/signoff.csv
and runs/signoff_trb_part.txt, the top's function checks, and the
project's own checks of the same build. `.ci/run` passed on a clean clone of
commit 1208e90 in 19.6 minutes.

Closed:

- specification, interface, review table and reference model;
- full RTL of both levels at L = 8 (runs/sizing.rst gives the choice), frozen;
- top-level testbench of 12 runs, passing at both levels, with coverage of
  100% of lines and branches in the partition and 99.0% and 97.2% at the top;
- memory release: the platform copy without fakeram_256x64, and a check that
  fails on a netlist or DEF holding it;
- clock tree, routing, extraction and GDS of the partition, with its views
  for the top written one corner a session; the top's tree and global route;
- the project's own checks, each also run on a bad input: scan flush
  (routed partition, 4 chains, and the placed top with the partition bound
  in, 20 chains), four-state reset run, SLVT share, latency bounds
  (`make latency`), floorplan and the withdrawn SRAM; flat timing and clock
  insertion across the hierarchy are written and were run only on the placed
  netlists, as the top has no routed netlist yet;
- the `make signoff` and `make handoff` targets, which have not yet run to
  the end, as the top's route has not finished.

Open:

- the top's detailed route, final database, GDS and views: T6 was stopped at
  43 router violations after twelve passes, all of them against VSS at the
  east die edge (symbol pins) and at the top edge of the south partitions
  (their M5 pins beside their own VSS straps), which the next pass fixes in
  the floorplan; then the top's full sign-off run, the flat timing and the
  clock insertion and skew across both levels;
- hold in shift mode at the partition's input ports (15.2 ps at SS, 125
  endpoints at FF), listed in signoff/pending: the routed ECO stops with
  DRT-1231, and the next pass repairs it at the tree and global route;
- the partition outline for 52% utilization (recorded at RTL freeze, not yet
  built), with the top's die that follows from it;
- size: the partition has 44,870 cells against the planned 26,000 and the
  top 17,174 against 11,000, both inside the size check's bound.

## RTL freeze

The RTL is frozen at commit 89a3c7f. A later change needs a reason from a
report, a review or a failing test. The last change held the RTL's own checks
off until the first reset, which gate simulation from random starts called
for, and left the partition's netlist unchanged. The outline that 52%
partition utilization gives from the measured area is in doc/spec.rst
(section Floorplan): die 167.238 x 90.99 µm, 15,217 µm², against the
175.5 x 90.99 µm that the layouts still use.

Known weaknesses, found in runs or by reading and not fixed yet:

- The partition's mutant score is exactly at the bar (26 of 30). Of its four
  survivors, three are judged unable to change any output by reading the RTL,
  which no proof has confirmed.
- Shift-mode hold at the partition's input ports is repaired by no stage
  that runs: the flow repairs hold with the functional constraints, and the
  routed ECO stops with DRT-1231 on one scan input whose cause is not known.
- The top's register tree spreads over about 70 ps at SS, and the loop's
  longest paths run from a late leaf to an early one. Delaying the early
  leaves made on-chip variation and hold worse, so the tree is as the tree
  builder left it, with the gated branches and the partitions balanced.
- The partition stands at 49.5% utilization in an outline that the next
  pass shrinks to the one recorded at RTL freeze.
- make's stamps of the partition's clock tree, global and detailed route
  predate a change to flow/grt.tcl and flow/trb_part/route.tcl that keeps
  the partition's settings as they were (the layer adjustment moved into
  route.tcl), so a later `make` rebuilds those stages once.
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
| Clock, partition | 941.2 ps at SS | setup +24.0 ps at SS; hold +4.1 ps (func, FF), -15.2 ps (shift, SS) | P6, signoff |
| Clock, top | 941.2 ps at SS | setup +4.5 ps, hold +5.9 ps at global route (estimate) | T6 |
| Throughput | 1 symbol per clock on 16 streams | 1.0 | signoff bench, both levels |
| Tracking update | every 4,096 symbols | 4,096 | signoff bench |
| Input to output | 16 cycles plus deskew | 14 at most (13 in the workload) | `make latency` |
| Pilot to phase | 300 cycles | 280 | `make latency` |
| Partition utilization | 52% | 49.5% | P6, signoff placement |
| Top channels | at most 12 µm | 11.26 to 11.94 µm | floorplan check |
| Top shape | 2:1 | 386.64 x 193.32 µm | T6 |
| SLVT share | at most 25% per level | 2.9% (partition, routed), 0.8% (top, global route) | P6 check_vt, T6 |
| Withdrawn 256x64 | no instance | none in the partition's netlists and DEF, none in the top's synthesis | check_withdrawn |
| Partition clock | insertion, skew | 216.7 ps mean latency at SS, 53.1 ps skew inside the partition | P6, signoff clocks |
| Insertion and skew across levels | 595 ps, 100 ps | not measured: the top has no routed netlist yet | |
| Static IR drop | 1.2% partition, 0.8% top | 0.54% (partition) | P6, signoff ir |
| Partition power | | 25.6 mW on the workload at TT | P6, signoff power |
| DRC | none beyond a stock block's | 0 violations (partition) | P6, signoff drc |
| Mutants | 85% of 30, 70% of 20 | 86.7% and 90.0% (partition), 90.0% and 95.0% (top) | signoff, both levels |
| Coverage | 90% of lines and branches | 100% and 100% (partition), 99.0% and 97.2% (top) | signoff, both levels |
| Partition cells | planned 26,000 | 44,870 synthesized, 46,988 placed | P6 |
| Top cells | planned 11,000 | 17,174 synthesized, 23,200 placed after the tree | T6 |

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
