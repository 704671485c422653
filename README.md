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

![Placed partition, run P5](runs/images/trb_part_place.png)

The picture shows the placed partition of run P5: the four pilot banks on the
north edge, the correlators' registers (blue) below them, the interpolators'
(green) across the middle and the peak fits' (orange) near the estimate pins
on the south edge. Grey cells are the flat logic.

## Status

The design is not signed off. Both levels are placed on their designed
floorplans at the full clock, with scan flops stitched into their chains,
and the RTL matches the reference model cycle for cycle. Clock trees,
routing, GDS, the full `signoff` run at each level, flat timing and the RTL
freeze are the next work and have not been run. No SIGNOFF PASS exists yet.

The figures below come from commit 8f14e61: runs P5 and T4 of the flow
(runs/runs.rst) and the CI run of that commit on a clean checkout (18.5
minutes), whose `signoff run --only lock,design,bench,mutants` gave SIGNOFF
PARTIAL at both levels with every run check passing.

Closed:

- specification, interface, review table and reference model;
- full RTL of both levels at L = 8 (runs/sizing.rst gives the choice);
- top-level testbench of 12 runs, passing at both levels, with mutants caught
  at 86.7% (partition) and 90.0% (top) over all modules;
- memory release: the platform copy without fakeram_256x64, and a check that
  fails on a netlist or DEF holding it;
- constraints by mode, floorplans, power grids, scan stitching and placement
  of both levels, within 5% of the period at SS;
- coverage, in CI: 99.0% of lines and 97.1% of branches at the top, 100% of
  both in the partition (a coverage run of commit 629e42e);
- CI, with the early checks of both levels and the floorplan check.

Open:

- clock trees, with the insertion and skew targets;
- routing, GDS, DRC, LVS, IR drop and power at both levels;
- the full sign-off run, gate simulation, equivalence and crossings;
- flat timing across the hierarchy, the scan shift simulation and the
  four-state Icarus run;
- the RTL freeze with the outline;
- size: the partition has 44,874 cells against the planned 26,000 and the
  top 17,284 against 11,000, both inside the size check's bound of 1.5 times
  the specification's setting.

Known weaknesses, found in runs or by reading and not fixed yet:

- The partition's mutant score is exactly at the bar (26 of 30). Of its four
  survivors, three are judged unable to change any output by reading the RTL,
  which no proof has confirmed.
- An assertion in trb_correlator fires at time 0 when registers start at
  random values (+verilator+rand+reset+2), before reset has acted.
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
| Clock, partition | 941.2 ps at SS | setup WNS -1.8 ps, TNS -7.1 ps, hold +31.2 ps (placed, ideal clock) | P5 |
| Clock, top | 941.2 ps at SS | setup WNS -3.9 ps, TNS -11.0 ps, hold +10.9 ps (placed, ideal clock) | T4 |
| Throughput | 1 symbol per clock on 16 streams | 1.0 | CI bench, workload |
| Tracking update | every 4,096 symbols | 4,096 | CI bench, all runs |
| Input to output | 16 cycles plus deskew | 14 at most (13 in the workload) | CI bench, all runs |
| Pilot to phase | 300 cycles | 280 | CI bench, all runs |
| Partition utilization | 52% | 47.7% placed, before the tree and routing | P5 |
| Top channels | at most 12 µm | 11.26 to 11.94 µm | T4, floorplan check |
| Top shape | 2:1 | 386.64 x 193.32 µm | T4 |
| SLVT share | at most 25% per level | 0.0% (partition), 0.2% (top) | P5, T4 |
| Withdrawn 256x64 | no instance | none in either netlist or DEF | CI, check_withdrawn |
| Partition cells | planned 26,000 | 44,874 synthesized, 44,729 placed | P5 |
| Top cells | planned 11,000 | 17,284 synthesized, 19,149 placed | T4 |
| Insertion and skew | 595 ps, 100 ps | not run (no clock tree) | |
| Static IR drop | 2% per rail | not run | |
| Setup and hold uncertainty, port delays | 28 ps, 8 ps, 376 ps, 424 ps, 3.2 ns | in the SDC of each mode; early sdc check passes | CI early |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the checks of continuous integration (`.ci/run` calls it) |
| `make trb_part` | synthesis, floorplan, placement and views of the partition |
| `make trb_top` | the same for the top, on the partition's views |
| `make check-withdrawn` | no netlist or DEF holds the withdrawn 256x64 SRAM |
| `make check-floorplan` | the placed levels against the floorplan and scan targets |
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
