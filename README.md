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

![Routed top level, run T15](runs/images/trb_top_route_small.png)

The routed top level of run T15, drawn from its GDS with the partitions'
GDS merged in (M3 green, M4 red, M5 blue). u_part0 and u_part1 stand in the
north row and u_part2 and u_part3, mirrored, in the south row, with the
central channel between them. The sample pins are on the west edge, and the
eight deskew register files stand in two groups of four on the east edge,
either side of the channel's mouth. runs/images/trb_top_route.png and
runs/images/trb_part_route.png are larger pictures of the top and the
partition.

## Targets and results

All figures come from the closing run (runs/closing.rst): one `make -j2
signoff THREADS=10 SIGNOFF_THREADS=4` from a clone of commit f0325f9 with an
empty build folder, which built the partition (P12) and the top (T15), signed
both off and ran the project's checks. P12's database is byte for byte that
of P11. The partition's picture was drawn from P11's GDS.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, partition | 941.2 ps at SS | setup +6.1 ps at SS, hold +3.3 ps (worst mode and corner) | P12, signoff |
| Clock, top | 941.2 ps at SS | setup -1.3 ps at SS on one port path (fails), hold +4.1 ps (worst mode and corner) | T15, signoff |
| Clock, flat | 941.2 ps at SS | setup -1.3 ps at SS on the same port path (fails); hold +4.0 ps at FF, met at every corner | T15 and P12, check-flat |
| Insertion across levels | 595 ps from clk to every flop | 406.7 ps at SS | T15 and P12, check-clock |
| Skew across levels | 100 ps | 71.1 ps at SS, 57.4 ps at TT, 48.5 ps at FF | T15 and P12, check-clock |
| Clock tree, top | | 346.6 ps mean latency, 54.8 ps skew, 19.6 ps port skew (limit 47.1) | T15, signoff clocks |
| Clock pin slew | 60 ps at TT | 41.8 ps (partition), 22.9 ps (top) | P12 and T15, signoff clocks |
| Throughput | 1 symbol per clock on 16 streams | 1.0 | signoff bench, both levels |
| Tracking update | every 4,096 symbols | 4,096 | signoff bench |
| Input to output | 16 cycles plus deskew | 14 at most (13 in the workload) | signoff bench, `make latency` |
| Pilot to phase | 300 cycles | 280 | signoff bench, `make latency` |
| Partition utilization | 52% | 51.8% | P12, check-floorplan |
| Die area | 15,400 µm² (partition), 72,500 µm² (top) | 15,253.9 µm², 71,850.8 µm² | P12 and T15, signoff goals |
| Top channels | at most 12 µm | 11.832 to 11.904 µm | T15, check-floorplan |
| Top shape | 2:1 | 379.08 x 189.54 µm | T15, check-floorplan |
| SLVT share | at most 25% per level | 2.13% (partition), 1.72% (top) | P12 and T15, check-vt |
| Withdrawn 256x64 | no instance | none in either level's netlists and DEF | check-withdrawn |
| Static IR drop | 1.0% per level | 0.51% VDD, 0.42% VSS (partition); 0.915% VDD, 0.991% VSS (top) | P12 and T15, signoff ir |
| Power | | 25.7 mW (partition), 166.7 mW (top with four partitions) on the workload at TT | P12 and T15, signoff power |
| DRC | none beyond a stock block's | 0 at both levels (markers in rules that stock blocks break are not judged) | P12 and T15, signoff drc |
| Slew, capacitance | Liberty's limits | met at both levels | P12 and T15, signoff electrical |
| Mutants | 85% of 30, 70% of 20 | 90.0% and 95.0% (partition, by its own bench, which binds at a release; 93.3% with its extra bench), 96.7% and 95.0% (top) | P12 and T15, signoff |
| Coverage | 90% of lines and branches | 100% and 100% (partition), 99.3% and 97.6% (top) | P12 and T15, signoff |
| Scan | every chain shifts | 4 chains (partition) and 20 chains (top) flushed | T15 and P12, check-scan |
| Reset | no control output unknown | 9 signals defined after both resets | check-reset on the RTL |
| Cells | at most 52,000 and 22,000 | 44,870 and 17,162 synthesized; 47,028 and 22,812 cells placed | P12 and T15 |

## Release 1.0

Release 1.0 is the commit that this README lands with. The design is not
signed off.

- trb_part is signed off: `signoff run` gives SIGNOFF PASS with 27 checks
  on P12.
- trb_top is not: T15 gives SIGNOFF FAIL with 27 checks passed and one
  failed, slack. Its one miss is setup at SS, -1.3 ps on one of 8,351
  endpoints, from s_axis_tvalid to
  u_config.acq_threshold_write, whose D pin ends a 44 fF wire with a 297.5
  ps edge. IR drop, DRC, LVS, slew, hold, the bench, gate simulation,
  equivalence, crossings, coverage and mutants pass.
- The project's own checks on T15 with P12 (`make -k checks
  check-faults`): clock insertion and skew across the levels, the scan flush,
  the four-state reset run, both latency bounds, the SLVT share, the
  floorplan and the withdrawn SRAM pass; flat timing fails on the top's own
  port path (-1.3 ps at SS) and passes every hold check. Each own check
  failed on its bad input.
- `make handoff` wrote the hand-off views of T15 and P12 at the end of the
  same run.
- `.ci/run` passed on a clean clone of commit 7d345ca with an empty HOME
  in 11 minutes; the later commits change only documents and run records.

The closing run began at commit f0325f9 and took 2 hours 46 minutes to the
top's sign-off. While the partition was being routed, the clone was brought
to commit 7d345ca, which removes the pending row of the top's VDD drop (T14
had met it) and adds a run record. No input of any stage changed, and both
sign-offs ran at 7d345ca. `make signoff` stops when a level fails, so the
checks and `make handoff` were run in the same clone right after it.

Open items, each with its figure and cause in signoff/pending and
runs/closing.rst:

- top setup at SS: -1.3 ps on one port path whose capture pin ends a long
  wire. The eco stage repairs setup only by threshold-voltage swaps, all of
  that path's cells are SLVT already, and it times port paths against a
  reference register chosen with three corners loaded, which is not the one
  that sign-off chooses at SS (its final report read -19 ps on another
  port path). It needs a setup repair with buffers on the extracted route,
  timed with one corner loaded;
- flat timing fails on the same path, -1.3 ps at SS; every hold check and
  every partition path pass.

Known weaknesses, found in runs or by reading and not fixed yet:

- Three surviving mutants of the partition and two of the top are proved
  unable to change an output by module miters, three of them under input
  assumptions that were not proved on the composed levels (runs/mutants.rst).
  The proofs are not kept in the repository. Survivor 14 is caught only by
  the partition's extra bench, which does not count at a release.
- The partition's worst hold slack is +3.3 ps (a flop to the next flop's
  scan input with no cell between them), and the top's sign-off figures
  are within a few ps of their limits. The top's VSS drop (0.991%) sits at
  the register files and has been the same in every run since T13.
- The partition's views carry clock pin slews measured on the top's branch
  of T14 (flow/abstract.tcl); a change to that branch needs them measured
  again.
- The register files' and the SRAM banks' timing views are typical only,
  so paths through them are estimates with a 10% derate.
- Pilot seeds are phases of one m-sequence, so a pilot made with a seed that
  is a short even shift of another subcarrier's seed is found by that seed
  with a peak near the default ACQ_THRESHOLD.
- While subcarriers keep entering TRACK, a loop period cannot end until each
  new one has reported, so no tuning word is sent in that time (seen in the
  acquire run).
- The sample ports also feed configuration registers directly, to meet
  timing, which adds load on those port nets. The top's setup miss is one
  of them.

The RTL is frozen at commit 89a3c7f. Since the freeze one change followed a
failing test: the RTL's checks wait for a reset of at least four cycles
(commit 6aa3da8), which leaves both synthesized netlists unchanged.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the checks of continuous integration (`.ci/run` calls it) |
| `make trb_part` | the partition from RTL to GDS, with its views for the top |
| `make trb_top` | the top from RTL to GDS on the partition's views, with its own views |
| `make signoff` | both levels from a clean checkout, `signoff run` of each, the project's checks and the hand-off views (`make -j2 signoff` signs the partition off while the top is built) |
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
the content of its inputs changes. THREADS sets the threads of every stage
(8 unless given); runs repeat exactly only at the same count.

The project needs these tools, as installed on the build machine: the
sign-off command `signoff` (version 1.6d, the project's sign-off, without
which nothing is signed off), Yosys with its built-in SystemVerilog front
end, OpenROAD and the ASAP7 platform of OpenROAD-flow-scripts (through
`$FLOW_HOME`), Verilator 5, Icarus Verilog, KLayout's Python module
(`$PYTHON_EXE`), jq and Tcl. The repository builds from its checkout and
these tools alone.

## Documents

- doc/spec.rst: the specification, with the budgets, floorplan and clocking.
- doc/interface.rst: ports, registers, beats, status packets and the cycle of
  every event, from which the model and the testbench are written.
- doc/integration.rst: the integration notes for the chip team.
- doc/design_review.rst: the review findings and the test or run of each.
- runs/: the table of runs and a record of each run that decided something.
