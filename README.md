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

All figures come from the closing run (runs/closing.rst): P11 is the
partition (commit cc336b7) and T11 the top (commit e17dbec), built by
`make -j2 signoff` in one clone, and the project's checks (`make checks`)
ran on that build. The pictures were drawn from the GDS of T11 and P11 by
scripts/route_png.py.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, partition | 941.2 ps at SS | setup +6.1 ps at SS, hold +3.3 ps (worst mode and corner) | P11, signoff |
| Clock, top | 941.2 ps at SS | setup +0.3 ps at SS; hold -1.4 ps at FF on 6 of 8,346 endpoints (flop to scan input) | T11, signoff |
| Clock, flat | 941.2 ps at SS | setup -0.6 ps at SS inside the partitions; hold -15.4 ps at SS and -10.1 ps at FF on sample-port paths | T11 and P11, check-flat |
| Insertion across levels | 595 ps from clk to every flop | 466.8 ps at SS | T11 and P11, check-clock |
| Skew across levels | 100 ps | 132.6 ps at SS, 100.2 ps at TT, 81.3 ps at FF (fails) | T11 and P11, check-clock |
| Clock tree, top | | 383.6 ps mean latency, 82.2 ps skew, 28.2 ps port skew (limit 47.1) | T11, signoff clocks |
| Clock pin slew | 60 ps at TT | 41.8 ps (partition), 28.2 ps (top) | P11 and T11, signoff clocks |
| Throughput | 1 symbol per clock on 16 streams | 1.0 | signoff bench, both levels |
| Tracking update | every 4,096 symbols | 4,096 | signoff bench |
| Input to output | 16 cycles plus deskew | 14 at most (13 in the workload) | `make latency` on T11's commit |
| Pilot to phase | 300 cycles | 280 | `make latency` on T11's commit |
| Partition utilization | 52% | 51.8% | P11, check-floorplan |
| Die area | 15,400 µm² (partition), 72,500 µm² (top) | 15,253.9 µm², 71,850.8 µm² | P11 and T11, signoff goals |
| Top channels | at most 12 µm | 11.832 to 11.904 µm | T11, check-floorplan |
| Top shape | 2:1 | 379.08 x 189.54 µm | T11, check-floorplan |
| SLVT share | at most 25% per level | 2.13% (partition), 1.91% (top) | P11 and T11, check-vt |
| Withdrawn 256x64 | no instance | none in either level's netlists and DEF | check-withdrawn |
| Static IR drop | 1.0% per level | 0.51% VDD, 0.42% VSS (partition); 0.97% VDD, 1.22% VSS (top, fails) | P11 and T11, signoff ir |
| Power | | 25.7 mW (partition), 166.3 mW (top with four partitions) on the workload at TT | P11 and T11, signoff power |
| DRC | none beyond a stock block's | 0 (partition); 270 M6.W.2 markers in the register files' mesh (top, fails) | P11 and T11, signoff drc |
| Slew | 320 ps | met (partition); 2 pins at 337.6 and 331.8 ps (top) | P11 and T11, signoff electrical |
| Mutants | 85% of 30, 70% of 20 | 90.0% and 95.0% (partition), 96.7% and 95.0% (top) | signoff, both levels |
| Coverage | 90% of lines and branches | 100% and 100% (partition), 99.3% and 97.6% (top) | signoff, both levels |
| Scan | every chain shifts | 4 chains (partition) and 20 chains (top) flushed | T11 and P11, check-scan |
| Reset | no control output unknown | 9 signals defined after both resets | check-reset |
| Cells | at most 52,000 and 22,000 | 44,870 and 17,162 synthesized; 47,028 and 23,002 logic cells placed | P11 and T11 |

## Release 1.0

Release 1.0 is the commit that this README lands with. Its closing run is
recorded in runs/closing.rst. The design is not signed off.

- trb_part is signed off: `signoff run` gives SIGNOFF PASS with 27 checks
  on P11 (commits cc336b7 and e17dbec, the same database).
- trb_top is not: T11 gives SIGNOFF FAIL with 24 checks passed, failed on
  DRC and open on slack, electrical and ir (figures in the table and in
  signoff/pending).
- The project's own checks on T11 and P11: flat timing and clock skew across
  the levels fail; the scan flush, the four-state reset run, the SLVT share,
  the floorplan, the withdrawn SRAM and both latency bounds pass.
- `make handoff` wrote the hand-off views of T11 and P11 (runs/closing.rst).
- `.ci/run` passed on a clean clone of commit e17dbec with an empty HOME in
  15 minutes.

The closing run was one `make -j2 signoff THREADS=10 SIGNOFF_THREADS=4`
from a clone with an empty build folder (commit cc336b7, P11), then repeated
in the same clone at commits fd4f7c1 and e17dbec after fixes to the top's
floorplan and eco stage (T11). Each stage reran only where its inputs'
content changed, so the partition's database is the first run's. Commit
c6df829 carries the fixes for T11's DRC, VSS drop and hold misses; its top
(T13) had not finished sign-off when this README was written.

Open items, each with its figure and cause in signoff/pending:

- top DRC: 270 markers of M6.W.2 (the 640 nm maximum width of M6) in the
  register files' own power mesh, whose M5 to M8 via stacks were not cut to
  four rows like the core grid's;
- top static drop on VSS: 1.22% (8.56 mV) at the output buffers at the
  south end of the central channel's mouth, 8 µm along the M5 straps from
  the one VSS M8 strap that crosses the mouth; VDD passes at 0.97%, which
  leaves no margin;
- top hold: -1.4 ps at FF on six flop-to-scan-input paths, which the eco
  stage's swaps cannot slow and its buffers did not reach (they started
  below -2 ps);
- top slew: two INVx1 drivers into partition inputs at 337.6 and 331.8 ps,
  which repair_design read as met on its estimates;
- flat timing: setup -0.6 ps at SS on a path inside each partition that
  has +6.1 ps alone, and hold misses on sample-port paths (-15.4 ps at SS),
  because flat timing takes its port reference from the mean over all
  21,046 flops, the partitions' included (a partition register at 309.7 ps
  against the top's input registers at 400 ps);
- clock skew across the levels: 132.6 ps at SS against 100 ps. The top's
  flops spread from 379.6 to 466.8 ps, because the register files' clock
  buffers, moved up the tree to meet their writers, load upper tree nets and
  delay their sibling leaves (u_deskew0's registers at 466.8 ps);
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
- Setup at the top has no margin (+0.3 ps at SS).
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
