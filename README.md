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

![Routed top level, run T11](runs/images/trb_top_route_small.png)

The routed top level of run T11, drawn from its GDS with the partitions'
GDS merged in (M3 green, M4 red, M5 blue). u_part0 and u_part1 stand in the
north row and u_part2 and u_part3, mirrored, in the south row, with the
central channel between them. The sample pins are on the west edge, and the
eight deskew register files stand in two groups of four on the east edge,
either side of the channel's mouth. runs/images/trb_top_route.png and
runs/images/trb_part_route.png are larger pictures of the top and the
partition.

## Targets and results

All figures come from the closing runs (runs/closing.rst). P11 is the
partition (commit cc336b7, signed off again unchanged at c6df829) and T13
the top (commit c6df829), built by `make -j2 signoff`. Flat timing, clock
insertion and skew, the scan flush, the SLVT share, the floorplan and the
withdrawn SRAM were checked on T13 with P11; the four-state reset run and
the latency bounds ran on commit e17dbec, whose RTL and bench are the
same. The pictures were drawn from the GDS of T11 and P11 by
scripts/route_png.py.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, partition | 941.2 ps at SS | setup +6.1 ps at SS, hold +3.3 ps (worst mode and corner) | P11, signoff |
| Clock, top | 941.2 ps at SS | setup +4.1 ps at SS, hold +4.2 ps (worst mode and corner) | T13, signoff |
| Clock, flat | 941.2 ps at SS | setup -0.4 ps at SS inside the partitions; hold -33.2 ps at SS and -18.4 ps at FF on sample-port paths (fails) | T13 and P11, check-flat |
| Insertion across levels | 595 ps from clk to every flop | 459.5 ps at SS | T13 and P11, check-clock |
| Skew across levels | 100 ps | 124.9 ps at SS (fails), 92.3 ps at TT, 74.0 ps at FF | T13 and P11, check-clock |
| Clock tree, top | | 382.3 ps mean latency, 78.7 ps skew, 30.3 ps port skew (limit 47.1) | T13, signoff clocks |
| Clock pin slew | 60 ps at TT | 41.8 ps (partition), 28.2 ps (top) | P11 and T13, signoff clocks |
| Throughput | 1 symbol per clock on 16 streams | 1.0 | signoff bench, both levels |
| Tracking update | every 4,096 symbols | 4,096 | signoff bench |
| Input to output | 16 cycles plus deskew | 14 at most (13 in the workload) | `make latency` on T11's commit |
| Pilot to phase | 300 cycles | 280 | `make latency` on T11's commit |
| Partition utilization | 52% | 51.8% | P11, check-floorplan |
| Die area | 15,400 µm² (partition), 72,500 µm² (top) | 15,253.9 µm², 71,850.8 µm² | P11 and T13, signoff goals |
| Top channels | at most 12 µm | 11.832 to 11.904 µm | T13, check-floorplan |
| Top shape | 2:1 | 379.08 x 189.54 µm | T13, check-floorplan |
| SLVT share | at most 25% per level | 2.13% (partition), 2.02% (top) | P11 and T13, check-vt |
| Withdrawn 256x64 | no instance | none in either level's netlists and DEF | check-withdrawn |
| Static IR drop | 1.0% per level | 0.51% VDD, 0.42% VSS (partition); 1.003% VDD (fails by 0.02 mV), 0.99% VSS (top) | P11 and T13, signoff ir |
| Power | | 25.7 mW (partition), 166.4 mW (top with four partitions) on the workload at TT | P11 and T13, signoff power |
| DRC | none beyond a stock block's | 0 at both levels (markers in rules that stock blocks break are not judged) | P11 and T13, signoff drc |
| Slew, capacitance | Liberty's limits | met at both levels | P11 and T13, signoff electrical |
| Mutants | 85% of 30, 70% of 20 | 90.0% and 95.0% (partition), 96.7% and 95.0% (top) | P11 and T13, signoff |
| Coverage | 90% of lines and branches | 100% and 100% (partition), 99.3% and 97.6% (top) | P11 and T13, signoff |
| Scan | every chain shifts | 4 chains (partition) and 20 chains (top) flushed | T13 and P11, check-scan |
| Reset | no control output unknown | 9 signals defined after both resets | check-reset |
| Cells | at most 52,000 and 22,000 | 44,870 and 17,162 synthesized; 47,028 and 23,038 logic cells placed | P11 and T13 |

## Release 1.0

Release 1.0 is the commit that this README lands with. Its closing runs are
recorded in runs/closing.rst. The design is not signed off.

- trb_part is signed off: `signoff run` gives SIGNOFF PASS with 27 checks
  on P11 (commit cc336b7, and again at c6df829 on the same database).
- trb_top is not: T13 gives SIGNOFF FAIL with 27 checks passed and one
  failed, ir, where VDD drops 1.0034% (7.02 mV) against 1.0% at one
  repeater in the west strip. Timing, slew, DRC, LVS, the bench, gate
  simulation, equivalence, crossings, coverage and mutants all pass.
- The project's own checks: flat timing and clock skew across the levels
  fail on T13 with P11; the scan flush, the SLVT share, the floorplan and the
  withdrawn SRAM pass on T13 with P11, and the four-state reset run and both
  latency bounds pass (commit e17dbec).
- `make handoff` wrote the hand-off views of T11 and P11 (runs/closing.rst).
- `.ci/run` passed on a clean clone of commit e17dbec with an empty HOME in
  15 minutes; the later commits change the top's floorplan, the eco stage
  and documents, none of which CI builds.

The closing runs began as one `make -j2 signoff` from a clone with an empty
build folder (commit cc336b7, P11) and went on in that clone and a second
one seeded from it, at commits e17dbec (T11) and c6df829 (T13), after fixes
to the top's floorplan and eco stage. Each stage reran only where the
content of its inputs changed. No single run from an empty folder has
reached the end of `make signoff` on the release commit.

Open items, each with its figure and cause in signoff/pending and
runs/closing.rst:

- top static drop on VDD: 1.0034% (7.02 mV) at a long-wire repeater in the
  west strip, 2.8 µm from the strip's last M5 pair, where the rails reach
  no strap; VSS is 0.99%. Three grid changes on the same cause (T10b, T11,
  T13) each closed the region they aimed at; the west strip's extra M5
  pair is not built yet;
- flat timing (T13 with P11): setup -0.4 ps at SS on a path inside each
  partition that has +6.1 ps alone, and hold misses on sample-port paths
  (-33.2 ps at SS), because flat timing takes its port reference from the
  mean over all 21,046 flops, the partitions' included (in T11 a partition
  register at 309.7 ps against the top's input registers at 400 ps);
- clock skew across the levels (T13 with P11): 124.9 ps at SS against
  100 ps. The top's flops spread from 375.9 to 459.5 ps, because the
  register files' clock buffers, moved up the tree to meet their writers,
  load upper tree nets and delay their sibling leaves;
- survivor 14 of the partition's mutants needs a partition-level test
  (runs/mutants.rst).

Known weaknesses, found in runs or by reading and not fixed yet:

- Five surviving mutants are proved unable to change an output by module
  miters, three of them under input assumptions that were not proved on the
  composed levels (runs/mutants.rst). The proofs are not kept in the
  repository.
- The partition's worst hold slack is +3.3 ps (a flop to the next flop's
  scan input with no cell between them), which flat timing can read a few
  ps lower. The eco stage's swaps aim at 8 ps but have no cell to slow on
  such a path.
- The top's setup and hold margins are about 4 ps, and both rails' drops
  sit within 0.1% of the limit.
- The register files' and the SRAM banks' timing views are typical only,
  so paths through them are estimates with a 10% derate.
- Pilot seeds are phases of one m-sequence, so a pilot made with a seed that
  is a short even shift of another subcarrier's seed is found by that seed
  with a peak near the default ACQ_THRESHOLD.
- While subcarriers keep entering TRACK, a loop period cannot end until each
  new one has reported, so no tuning word is sent in that time (seen in the
  acquire run).
- The sample ports also feed configuration registers directly, to meet
  timing, which adds load on those port nets.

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
