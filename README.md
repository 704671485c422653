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

![Routed top level, run T16](runs/images/trb_top_route_small.png)

The routed top level of run T16, drawn from its GDS with the partitions'
GDS merged in (M3 green, M4 red, M5 blue). u_part0 and u_part1 stand in the
north row and u_part2 and u_part3, mirrored, in the south row, with the
central channel between them. The sample pins are on the west edge, and the
eight deskew register files stand in two groups of four on the east edge,
either side of the channel's mouth. runs/images/trb_top_route.png and
runs/images/trb_part_route.png are larger pictures of the top and the
partition.

## Targets and results

All figures come from the closing run (runs/closing.rst): one `make -j2
signoff THREADS=10 SIGNOFF_THREADS=4` from a clone of commit ca3b452 with an
empty build folder, which built the partition (P13) and the top (T16), signed
both off and ran the project's checks. P13's database is byte for byte that
of P12 and P11. The partition's picture was drawn from P11's GDS.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, partition | 941.2 ps at SS | setup +6.1 ps at SS, hold +3.3 ps (worst mode and corner) | P13, signoff |
| Clock, top | 941.2 ps at SS | setup +4.8 ps at SS, hold +4.1 ps (worst mode and corner) | T16, signoff |
| Clock, flat | 941.2 ps at SS | setup +4.8 ps at SS, hold +4.0 ps at FF; met in both modes at every corner | T16 and P13, check-flat |
| Insertion across levels | 595 ps from clk to every flop | 406.7 ps at SS | T16 and P13, check-clock |
| Skew across levels | 100 ps | 71.1 ps at SS, 57.4 ps at TT, 48.5 ps at FF | T16 and P13, check-clock |
| Clock tree, top | | 346.7 ps mean latency, 54.8 ps skew, 19.0 ps port skew (limit 47.1) | T16, signoff clocks |
| Clock pin slew | 60 ps at TT | 41.8 ps (partition), 22.8 ps (top) | P13 and T16, signoff clocks |
| Throughput | 1 symbol per clock on 16 streams | 1.0 | signoff bench, both levels |
| Tracking update | every 4,096 symbols | 4,096 | signoff bench |
| Input to output | 16 cycles plus deskew | 14 at most (13 in the workload) | signoff bench, `make latency` |
| Pilot to phase | 300 cycles | 280 | signoff bench, `make latency` |
| Partition utilization | 52% | 51.8% | P13, check-floorplan |
| Die area | 15,400 µm² (partition), 72,500 µm² (top) | 15,253.9 µm², 71,850.8 µm² | P13 and T16, signoff goals |
| Top channels | at most 12 µm | 11.832 to 11.904 µm | T16, check-floorplan |
| Top shape | 2:1 | 379.08 x 189.54 µm | T16, check-floorplan |
| SLVT share | at most 25% per level | 2.13% (partition), 1.73% (top) | P13 and T16, check-vt |
| Withdrawn 256x64 | no instance | none in either level's netlists and DEF | check-withdrawn |
| Static IR drop | 1.0% per level | 0.51% VDD, 0.42% VSS (partition); 0.92% VDD, 0.99% VSS (top) | P13 and T16, signoff ir |
| Power | | 25.7 mW (partition), 166.7 mW (top with four partitions) on the workload at TT | P13 and T16, signoff power |
| DRC | none beyond a stock block's | 0 at both levels (markers in rules that stock blocks break are not judged) | P13 and T16, signoff drc |
| Slew, capacitance | Liberty's limits | met at both levels | P13 and T16, signoff electrical |
| Mutants | 85% of 30, 70% of 20 | 90.0% and 95.0% (partition, by its own bench, which binds at a release; 93.3% with its extra bench), 96.7% and 95.0% (top) | P13 and T16, signoff |
| Coverage | 90% of lines and branches | 100% and 100% (partition), 99.3% and 97.6% (top) | P13 and T16, signoff |
| Scan | every chain shifts | 4 chains (partition) and 20 chains (top) flushed | T16 and P13, check-scan |
| Reset | no control output unknown | 9 signals defined after both resets | check-reset on the RTL |
| Cells | at most 52,000 and 22,000 | 44,870 and 17,162 synthesized; 47,028 and 22,814 cells placed | P13 and T16 |

## Release 1.0

Release 1.0 is the commit that this README lands with. Both levels are
signed off.

- trb_part: `signoff run` gives SIGNOFF PASS with 27 checks on P13.
- trb_top: `signoff run` gives SIGNOFF PASS with 28 checks on T16,
  on P13's views, with the partition's own sign-off judging its GDS.
- The project's own checks on T16 with P13 (`make checks`) pass: flat
  timing in both modes at every corner, clock insertion and skew across the
  levels, the scan flush, the four-state reset run, both latency bounds, the
  SLVT share, the floorplan and the withdrawn SRAM. Each own check failed on
  its bad input (`make check-faults`).
- `make handoff` wrote the hand-off views of T16 and P13 at the end of the
  same run.
- `.ci/run` passed on a clean clone of commit adf3155 with an empty HOME
  in 12 minutes; the later commits change only documents and run records.

The closing run began at commit ca3b452 and took 3 hours 40 minutes, checks
and hand-off included. While the partition was being routed, the clone was
brought to commit adf3155, which removes the pending row of the top's
setup miss (a probe of the new eco step had met it). No input of any stage
changed, and both sign-offs ran at adf3155.

T15's one miss (setup -1.3 ps at SS from s_axis_tvalid to
u_config.acq_threshold_write) ended on one buffer's wire, which spans
166 µm, with 98.8 ps of wire delay. The eco stage now ends with a step that times the
extracted route at SS alone, as sign-off does, and puts a repeater halfway
along each wire of a failing path that takes more than 30 ps
(flow/eco_setup.tcl); on T16 it added two. The partition's sign-off
figures are P12's, since its database is byte for byte the same.

No item is open: signoff/pending is empty.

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
  timing, which adds load on those port nets. T15's setup miss was one of
  them.
- The placement's repair leaves buffers along the top's central channel
  whose wires extraction reads at 30 to 99 ps, and the global route's
  repair does not mend them (T15r: 20 such wires on near-critical paths
  before the swaps).
  The eco stage mends them only on paths that still fail after the swaps,
  so the top's setup margin at SS is small (+4.8 ps on T16).
- The flow's own final report (6_final) times port paths with three
  corners loaded, so its port reference is not sign-off's and its setup
  figure is not sign-off's (-13.3 ps on T16); the eco stage's last
  step times the slow corner alone, as sign-off does.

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
