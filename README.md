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

![Routed top level of release 1.3, run T18-clk](runs/images/trb_top_r13_route_small.png)

The routed top level of release 1.3 (run T18-clk), drawn from its GDS with the
partition base's GDS merged in (M3 green, M4 red, M5 blue). u_part0 and
u_part1 stand in the north row and u_part2 and u_part3, mirrored, in the
south row, with the central channel between them. The sample pins are on the
west edge, and the eight deskew register files stand in two groups of four
on the east edge, either side of the channel's mouth.
runs/images/trb_top_r13_route.png is a larger picture, and
runs/images/trb_top_r13_channel_t18.png shows M5 (blue) and M8 (orange)
over the row channel between x 60 and 130 µm in T18, whose grid T18-clk
keeps, with the VDD strap over its southern rows
(runs/images/trb_top_r13_channel_t17.png shows T17, without it).
The pictures of
release 1.1's top (runs/images/trb_top_eco1_route.png and
runs/images/trb_top_eco1.png, ECO 1's cells in red) are kept with its
record.

## Release 1.3

Release 1.3 is signed off at both levels and meets every target of the
requirements: `signoff run --release` gives SIGNOFF PASS on the partition
base P13-base12 and on the top T18-clk, and `make checks-r13` passes with
the clock skew across the levels at 88.7 ps at SS against 100 ps (below).
signoff/pending is empty. One `make signoff` from a clean checkout has not
been run for this release (Layout and sign-off below).

Release 1.3 repairs four defects of release 1.2 that directed runs at
trb_top's ports showed (review rows G1 to G4 in doc/design_review.rst). Its
RTL is release 1.0's with eco/trb_eco1.patch, eco/trb_eco2.patch and
eco/trb_eco3.patch applied in that order to a copy (`make r13-src`,
build/r13/src). The interface document, the reference model and the
top-level testbench of that copy follow the repaired rules.

| Defect (review row) | 1.0 | 1.1 | 1.2 | 1.3 |
|---|---|---|---|---|
| A hit decided in the cycle that ends a period is lost when its subcarrier already has a counted hit, so a period with a hit can pass without an update (G1) | no | no | yes | no |
| Two period checks fewer than four cycles apart: the second update overwrites the first (G2) | yes | yes | yes | no |
| After a refclk reset in mid-handshake, tune_req rises while tune_ack is still high and takes it as the answer (G3) | yes | yes | yes | no |
| A refclk reset of one cycle inside a clk reset sends tune_word 000000 (G4) | yes | yes | yes | no |

The runs that show G2 to G4 were made on release 1.2's RTL. Releases 1.0
and 1.1 have the same update pipeline, request register and refclk side,
since neither ECO changes them. doc/integration.rst gives the same table.

The repairs:

- A hit counts in the period in which it reports. u_acquisition sums each
  cycle's errors twice as the hits are decided, without the subcarriers
  that have a counted hit and with every TRACK hit, and u_loop takes the
  second sum in the cycle after a period end, when the new period's counted
  flags are clear. The counted flags are cleared at each period end. No gate
  of the period end loads the pair sums (row F5).
- An update read one or two cycles after the one before takes that update's
  θ, ē and ι as they are formed, so updates whose period checks are one,
  two or three cycles apart apply in order (Schedule of an estimate).
- The refclk side raises tune_req only from a sampled-low tune_ack, and its
  reset counts tune_ack as high.
- A reset of both domains clears only the request. The word register has no
  reset and takes a word only as a request rises.

The interface document of release 1.3 also states nine behaviours at the
ports that it had left open or stated wrongly: when the new peak is held,
which state a phase word uses against an update, when the update of an
ENABLE clear is read and held, the cycle in which a first window is armed,
that unlisted data bits are ignored, that a reset raises no status event,
bit 6 of a status packet before any symbol, the marker's index modulo 4,096,
and what a free slot every 4,096 beats delivers.

The bench has sign-off's limit of twelve runs (eco/trb_eco3.runs): the
eight single runs of release 1.2, its four fit runs made as four rounds of
one run, and period_end_hit, close_updates and tune_resets (the last makes
ref_reset_ack and then short_ref_reset, each from a restart). Every round
of a merged run gives the same log, line for line, as the separate run.
Run with the bench of release 1.3, period_end_hit, close_updates and
tune_resets fail on release 1.2's RTL and pass on release 1.3's. skews,
edges and reset_ref, whose checks now follow the repaired rules, fail on
release 1.2's RTL too. The first error lines on release 1.2:

| Run | On release 1.2's RTL |
|---|---|
| period_end_hit | tuning word 80006c applies mean error 4, but the 2 counted hits of the period that ended in cycle 25639, with error sum 57, give 28 |
| close_updates | tuning port differs from the model at refclk cycle 3288: tune_word 801860, model 802040 |
| tune_resets, first part | tune_req rises at refclk cycle 1926, on the first edge after a refclk reset, before any edge has sampled tune_ack low |
| short_ref_reset alone | tune_req rises with tune_word 000000, which is no T that the loop made |

Scratch copies of the repaired RTL with one repair undone each fail these
runs (the copies were not kept): errors of a hit decided as a period ends
left out, the forwarding left out for a gap of one or two cycles, θ alone
stale, the reset value of the sampled tune_ack, and the word register
cleared in a reset of both domains.

Layout and sign-off of release 1.3 (runs/r13.rst):

- The partition is P13-base12, rebuilt on an empty build folder. `signoff
  run --release` of signoff/trb_part_base12.toml gives SIGNOFF PASS with 30
  checks, its 18 recorded figures within 2% of release 1.2's; it was run
  again in T18-clk's build folder with the same result
  (runs/signoff_trb_part_base12_release_r13.txt).
- The top goes through the top's flow on P13's views (build/r13/route),
  takes its 22 spare groups timed against P13-base12's views, 19 repeaters
  of a routed slew ECO (flow/eco_slew.tcl), M6 fill on the via stacks of
  the channel's VDD strap (flow/trb_top/strap_fill.tcl, stage r13-fill) and
  one delay stage on the partitions' clock branch, balanced on its own
  extraction (flow/trb_top/eco_partition_clock.tcl, stage r13-clock). That
  layout is T18-clk (build/r13/clock). Its placement and spare groups use a
  wider legalization reach, on the refclk chain's scan input over u_part1
  and beside the register files.
- The top's grid has one more VDD M8 strap over the row channel's southern
  rows (flow/trb_top/floorplan.tcl, CHANNEL_VDD_STRAP, set for release 1.3
  alone), which feeds the channel's southern VDD rails. T18-clk reads VDD
  0.879% and VSS 0.992%, both at the register files.
- The stage r13-clock puts one BUFx16f ahead of clkbuf_partitions. On the
  routed top before it, the partitions' registers came 37.6 ps before the
  top's by the means at SS, and the flops of all levels spread over
  109.2 ps; after it, 17.0 ps and 88.7 ps.
- `signoff run signoff/trb_top_r13.toml --release` on T18-clk gives
  SIGNOFF PASS with 30 checks: drc, lvs, gatesim 24 of 24, bench, mutants
  (96.7% and 95.0%), coverage (99.3% and 98.4%), ir and record 21 of 21
  among them; setup +4.7 ps at SS, hold +4.4 ps, 167.59 mW
  (runs/signoff_trb_top_r13_release.txt). Its 19 figures are recorded by
  `--only design,bench,size,placement,routing,power,parasitics,slack,constrained,exceptions,electrical
  --record` on T18-clk (runs/signoff_trb_top_r13_record.txt).
- `make checks-r13` on T18-clk over P13-base12 passes: flat timing +4.7 ps
  setup at SS and +4.4 ps hold at FF in both modes, insertion 433.5 ps and
  skew 88.7 ps at SS (75.6 ps at TT, 68.6 ps at FF), 20 chains flushed,
  floorplan and spare distribution, SLVT 3.14%, withdrawn SRAM, reset,
  latency 14 of 16 and 280 of 300 cycles.
- `make check-faults-r13` and `make handoff-1.3` pass on T18-clk. `make
  proofs` (19 proofs) passed on release 1.3's RTL with T17; no later run
  changes the RTL, and the proofs were not run again.

CI (`make ci`) checks release 1.3: the function checks, `--early`, the
reset and latency runs and the proofs of its top. `.ci/run` with an empty
HOME passed on a clean clone of commit 9278c78 in 13 minutes; the later
commits change only documents.
`make signoff` builds release 1.3: the partition, its base, the top from the
patched RTL, their sign-off, `make checks-r13`, every own check on its bad
input, the proofs and the hand-off (build/handoff-1.3). That one command
has not been run from a clean checkout; the build named below ran its
stages one target at a time, and `make handoff-1.3` wrote the views of
T18-clk and P13-base12 there.

flow/eco_clock.tcl, two routed ECOs that moved and resized one branch
buffer of the top's tree on T18, made the skew worse; it is in no stage and
runs at commit 765d081. runs/r13_t19.patch holds the flow changes of run
T19 (whole via stacks in the floorplan, the partitions' branch centred at
the tree stage, clock buffers kept out of the strap's rows), which read
126 ps across the levels at global route and was stopped there; it applies
at commit 765d081.

## Targets and results

Release 1.3 is the partition base P13-base12 of release 1.2 with the top
laid out again from the repaired RTL (run T18-clk, runs/r13.rst). The
partition was built by `make trb_part THREADS=10` and `make base12-part
THREADS=2` from the stages of commit ab11ad1 in a build folder that started
empty. The top was built in the same folder by `make r13 THREADS=10` from the
stages of commit 070d154 up to r13-slew, its stage r13-fill from those of
commit 8338ead (T18), and its stages r13-clock to r13-layout-abstract from
those of commit c048a15 (T18-clk).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, partition | 941.2 ps at SS | setup +3.2 ps at SS, hold +4.0 ps (worst mode and corner) | P13-base12, signoff --release |
| Clock, top | 941.2 ps at SS | setup +4.7 ps at SS, hold +4.4 ps (worst mode and corner) | T18-clk, signoff --release |
| Clock, flat | 941.2 ps at SS | setup +4.7 ps at SS, hold +4.4 ps at FF; met in both modes at every corner | T18-clk and P13-base12, checks-r13 |
| Insertion across levels | 595 ps from clk to every flop | 433.5 ps at SS | T18-clk and P13-base12, checks-r13 |
| Skew across levels | 100 ps | 88.7 ps at SS, 75.6 ps at TT, 68.6 ps at FF | T18-clk and P13-base12, checks-r13 |
| Clock tree, top | | 356.3 ps mean latency, 71.7 ps skew, 46.8 ps port skew (limit 47.1) | T18-clk, signoff clocks |
| Throughput | 1 symbol per clock on 16 streams | 1.0 | signoff bench of release 1.3 |
| Tracking update | every 4,096 symbols | 4,096 | signoff bench of release 1.3 |
| Tuning transfers of consecutive periods with hits | at most 4,104 sample beats apart (Interface of the timing recovery bank, Period length) | 4,104 in the acquire run, across an edge miss with the longest handshake; period_end_hit holds its faded-pilot case to the bound (a scratch variant of that run gave 8,194 on release 1.2's RTL) | signoff bench of release 1.3 |
| Mean error of an update | within 1 of the mean of the counted hits (Interface, Loop) | 1 (loop_mean_excess_lsb) | signoff bench of release 1.3 |
| Input to output | 16 cycles plus deskew | 14 at most (13 in the workload) | checks-r13 (latency) |
| Pilot to phase | 300 cycles | 280 in every run | checks-r13 (latency), signoff bench |
| Partition utilization | 52% | 51.8% (P13), 52.4% with the spare groups | P13 and P13-base12, check-floorplan |
| Die area | 15,400 µm² (partition), 72,500 µm² (top) | 15,253.9 µm², 71,850.8 µm² | P13-base12 and T18-clk, signoff |
| Top channels | at most 12 µm | 11.832 to 11.904 µm | T18-clk, checks-r13 |
| SLVT share | at most 25% per level | 2.10% (partition base), 3.14% (top) | P13-base12 and T18-clk, checks-r13 |
| Withdrawn 256x64 | no instance | none in any netlist or DEF | checks-r13 |
| Static IR drop | 1.0% per level | 0.51% (partition base); 0.879% VDD, 0.992% VSS (top) | P13-base12 and T18-clk, signoff ir |
| Power | | 25.8 mW (partition base), 167.6 mW (top with four partitions) on the workload at TT | P13-base12 and T18-clk, signoff power |
| DRC | none beyond a stock block's | 0 at both levels | P13-base12 and T18-clk, signoff drc |
| Slew, capacitance | Liberty's limits | met at both levels | P13-base12 and T18-clk, signoff electrical |
| Mutants | 85% of 30, 70% of 20 | 90.0% and 95.0% (partition), 96.7% and 95.0% (top; survivors 25 and 105, both proved to change no output) | P13-base12 and T18-clk, signoff --release |
| Coverage | 90% of lines and branches | 100% and 100% (partition), 99.3% and 98.4% (top) | P13-base12 and T18-clk, signoff --release |
| Scan | every chain shifts | 20 chains of the top with the partitions flushed | T18-clk and P13-base12, checks-r13 |
| Reset | no control output unknown | 9 signals defined after both resets | checks-r13 on release 1.3's RTL |
| Cells | at most 52,000 and 22,000 | 44,870 and 18,222 synthesized; 47,844 and 24,894 cells placed | P13-base12 and T18-clk |

## Targets and results of release 1.1

Release 1.1 is release 1.0's partition (P13) with the top after ECO 1
(T16-eco1, runs/eco1.rst). The ECO figures come from the stages of commit
a11a240. The partition and the top up to T16 were rebuilt for release 1.1 by
`make -j2 signoff-trb_part signoff-trb_top THREADS=10 SIGNOFF_THREADS=4`
from a clone of commit aa19eef with an empty build folder, and reproduced
P13's and T16's figures. `make eco1 THREADS=10` then ran the ECO in the
same build folder, and its sign-off, `make checks-eco1` and the release runs
followed (runs/eco1.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, partition | 941.2 ps at SS | setup +6.1 ps at SS, hold +3.3 ps (worst mode and corner) | P13, signoff |
| Clock, top | 941.2 ps at SS | setup +4.8 ps at SS, hold +4.1 ps (worst mode and corner) | T16-eco1, signoff |
| Clock, flat | 941.2 ps at SS | setup +4.8 ps at SS, hold +4.0 ps at FF; met in both modes at every corner | T16-eco1 and P13, check-flat |
| Insertion across levels | 595 ps from clk to every flop | 406.8 ps at SS | T16-eco1 and P13, check-clock |
| Skew across levels | 100 ps | 71.1 ps at SS, 57.4 ps at TT, 48.5 ps at FF | T16-eco1 and P13, check-clock |
| Clock tree, top | | 346.9 ps mean latency, 54.8 ps skew, 19.0 ps port skew (limit 47.1) | T16-eco1, signoff clocks |
| Throughput | 1 symbol per clock on 16 streams | 1.0 | signoff bench, both levels |
| Tracking update | every 4,096 symbols | 4,096 | signoff bench |
| Tuning transfers while subcarriers enter TRACK | at most 4,104 sample beats apart (Interface of the timing recovery bank, Period length) | 4,104 across an edge miss with the longest handshake (11,753 on release 1.0) | signoff bench on commit 10e7a66, acquire run, runs/tune_interval.rst |
| Input to output | 16 cycles plus deskew | 14 at most (13 in the workload) | signoff bench, `make checks-eco1` |
| Pilot to phase | 300 cycles | 280 in every run of both releases (295 in ECO 1's skews run before its edges were fixed) | signoff bench of both releases at commit 825e109, runs/pilot_to_phase.rst |
| Partition utilization | 52% | 51.8% | P13, check-floorplan |
| Die area | 15,400 µm² (partition), 72,500 µm² (top) | 15,253.9 µm², 71,850.8 µm² | P13 and T16-eco1, signoff goals |
| Top channels | at most 12 µm | 11.832 to 11.904 µm | T16-eco1, check-floorplan |
| SLVT share | at most 25% per level | 2.13% (partition), 1.81% (top) | P13 and T16-eco1, check-vt |
| Withdrawn 256x64 | no instance | none in any netlist or DEF | check-withdrawn |
| Static IR drop | 1.0% per level | 0.51% (partition); 0.92% VDD, 0.99% VSS (top) | P13 and T16-eco1, signoff ir |
| Power | | 25.7 mW (partition), 166.7 mW (top with four partitions) on the workload at TT | P13 and T16-eco1, signoff power |
| DRC | none beyond a stock block's | 0 at both levels | P13 and T16-eco1, signoff drc |
| Slew, capacitance | Liberty's limits | met at both levels | P13 and T16-eco1, signoff electrical |
| ECO held to T16 | no start cell moved | 0 cells moved; 211 added, 11 removed (the old cones), 17 resized, 576 nets rerouted | T16-eco1, signoff frozen |
| Mutants | 85% of 30, 70% of 20 | 90.0% and 95.0% (partition, at its release run), 93.3% and 95.0% (top) | P13 and T16-eco1, signoff |
| Coverage | 90% of lines and branches | 100% and 100% (partition), 99.3% and 97.6% (top) | P13 and T16-eco1, signoff |
| Scan | every chain shifts | 4 chains (partition) and 20 chains (top) flushed | T16-eco1 and P13, check-scan |
| Reset | no control output unknown | 9 signals defined after both resets | check-reset on the patched RTL |
| Cells | at most 52,000 and 22,000 | 44,870 and 17,379 synthesized; 47,028 and 23,014 cells placed | P13 and T16-eco1 |

## Release 1.1

Release 1.1 is release 1.0 with ECO 1: a subcarrier that enters TRACK no
longer holds the loop's period open, and a period that waits for a
subcarrier whose ENABLE is cleared ends at once. Only the timing of the
tuning handshake changes at the ports. Its layouts are P13 and T16-eco1.

Its sign-off, from the builds named under Targets and results:

- trb_part: `signoff run` gives SIGNOFF PASS with 27 checks on P13, and
  `signoff run --release` SIGNOFF PASS with 29 checks.
- trb_top after ECO 1 (signoff/trb_top_eco1.toml, name trb_top-eco1):
  `signoff run` gives SIGNOFF PASS with 30 checks on T16-eco1, held to
  T16's database by [frozen] (no start cell moved), and
  `signoff run --release` SIGNOFF PASS with 31 checks.
- trb_top of release 1.0 (T16): `signoff run` SIGNOFF PASS with 28 checks,
  and `signoff run --release` SIGNOFF PASS with 30 checks.
- The project's checks on T16-eco1 with P13 (`make checks-eco1`) all pass.

One `make -j2 signoff THREADS=10 SIGNOFF_THREADS=4` from a clean clone of
6185c2d, the commit that release 1.1 landed with, was started on an empty
build folder (run R11c, runs/release11_clean.rst), and had not finished
when this README was written, so release 1.1 still lacks that single run.
Its partition gave SIGNOFF PASS with 27 checks and every one of P13's 16
sign-off figures again (runs/signoff.csv unchanged). Its top repeated T16's
eco stage line for line, ECO 1's cone search found the same 17 sinks and 200
cells, and the edit passed its comparison with the patched synthesis. The
top's sign-off had passed 24 checks and was still running mutants and drc.
ECO 1's repair, the ECO'd top's sign-off, the project's checks and the
hand-off were not reached.

`.ci/run` passed on a clean clone of commit da2a1d1 with an empty HOME in
30 minutes, on a machine shared with that run (three jobs of five
threads). The later commits change only documents and records.

Since that commit, release 1.1's RTL, flow and layouts are unchanged, and
its bench, specification and records gained what follows.

- Pilot to phase: the specification's table now gives each step's cycle
  as traced on both releases, and 280 cycles is the worst case over every
  TRACK hit (edge moves, an exit, entries, the deskew range). The 295 of
  ECO 1's skews run was the bench's: its square edges hid a step of 1/32
  sample for 15 beats. The skews run now sends ramps, spans the deskew
  range, and measures hits after window moves, an exit and an entry
  (runs/pilot_to_phase.rst).
- ECO 1's acquire run also moves a window at an edge miss and places a
  refclk edge just after the first request across it, so that the second
  handshake waits almost a refclk period longer (tuning interval 4,104
  sample beats across it, at the bound, review row E4,
  runs/tune_interval.rst). It answers tune_ack late over one and two period
  ends, with every word at the port checked against its period's word
  (review row E2). The interface document states what a late acknowledge
  does.
- The reset_clk run places its first clk reset two cycles after a tuning
  transfer is launched, which catches ECO 1's survivor 20.
- `make proofs` keeps the miters of every surviving mutant that changes no
  output, with their input assumptions proved on the partition and on both
  tops, each with a fault case (runs/mutants.rst).

The bench changes were run through sign-off's function checks on the same
layouts. On commit 523c856, with P13 from run R11c,
`signoff run signoff/trb_part.toml --only bench,gatesim,coverage,mutants`
passed all four (bench 15 of 15, gate-level runs 24 of 24, lines and
branches 100%, mutants 90.0% of all and 95.0% of control by the design's
own bench, survivors 9, 15 and 91). On commit 57ea078, bench, coverage and
mutants passed on both tops (mutants 96.7% and 95.0% on each, survivors 25
and 105; lines 99.3%, branches 98.0% on release 1.0 and 97.6% on ECO 1).
The tops' gate-level runs were not repeated with the changed bench, and no
full `signoff run` of any level was made on this commit. On commit 10e7a66,
whose bench places the refclk edge of the acquire run,
`signoff run signoff/trb_top_eco1.toml --only bench` passed 16 of 16 items
(bench_tune_interval_symbols 4,104). Coverage, mutants and the gate-level
runs were not repeated with that bench.

Release 1.1 has no open sign-off item, and signoff/pending is empty.

## Release 1.2

Release 1.2 adds spare cells to both levels and makes ECO 2 (review row E6)
a metal-only change on them. Its base figures come from commit 67b64ad's
stages, and ECO 2's layout T16-e2j from commit 56a0321's (`make eco2
THREADS=10`; runs T16-e2a to T16-e2j in runs/eco2.rst).

- The spare plan is in doc/spec.rst (section Spare cells): groups of 34
  cells, 24 in the partition within 30 µm of every flop and 22 in the top's
  channels (runs/spares.rst).
- Partition base P13-base12: `signoff run --release` of
  signoff/trb_part_base12.toml gives SIGNOFF PASS with 30 checks
  (runs/signoff_trb_part_base12_release.txt): no start cell moved, setup
  +3.2 ps at SS, hold +4.0 ps, 25.825 mW, IR 0.510%.
- Top base T16-eco1-base12 (`make base12-top`, on T16-eco1 rebuilt from
  committed files): `signoff run signoff/trb_top_base12.toml --record`
  gives SIGNOFF PASS with 30 checks (runs/signoff_trb_top_base12.txt). No
  start cell moved, removed or resized (726 added), setup +4.4 ps at SS,
  hold +4.1 ps, 167.1 mW.
- `make checks-base12` passes on the pair of bases (floorplan, SLVT, scan
  flush, flat timing +4.4 / +4.1 ps, clock insertion 407.2 ps and skew
  71.2 ps across the levels at SS).
- ECO 2's rule (eco/trb_eco2.patch) counts each subcarrier's first hit in a
  period. Its counted flag is first_seen & reported, where first_seen has
  no clear, so no gate of the ECO loads the period end (row F6), and `make
  proofs` proves it equal to the cleared flag from reset (task
  loop_counted_eco2, with its fault case). The bench judges each hit by the
  flags of its decision cycle and reaches both cases of row F5 (run
  so_eco2_bench11b: 16 of 16, loop_mean_excess_lsb 1.000, tune interval
  4,104). `make proofs` passes with 16 proofs.
- ECO 2 in metal (`make eco2`): the map bounds every report net's load by
  the SS Liberty tables (slew 260 ps, 90% of max_capacitance, new wire at
  0.32 fF per µm of half perimeter) and stops past a bound; it keeps 31
  base gates of their own report bit, assigns the other 65 report
  inverters over all subcarriers at least cost (INVx2 first, other spare
  kinds as inverters, 3 BUFx4 repeaters), and takes 140 spares in all,
  touching no period-end net. The scripted fix stage (eco/eco2_fix.txt)
  moves three hit terms' inputs to buffers the base already has, buffers
  reported[7], moves one report inverter off a critical register output,
  repeats one report net with a base buffer that the map had tied, joins a
  hold buffer that the map had tied and gates a second form of subcarrier
  5's hit condition. T16-e2g failed electrical on 128 pins; T16-e2j passes
  it at every corner in both modes.
- On T16-e2j, `signoff run signoff/trb_top_eco2.toml --only
  frozen,slack,electrical,equiv,rtl --out build/signoff/trb_top-eco2-j`
  passes all five (runs/signoff_trb_top_eco2_j.txt): no cell added,
  removed, resized or moved, base_layers and M8/M9 held, 622 nets
  rerouted, setup +3.0 ps at SS and hold +4.3 ps at FF (both on base
  paths), worst slew 311.3 ps at SS on the base's place5223/Y.
- `signoff run signoff/trb_top_eco2.toml -j 5 --record` on T16-e2j gives
  SIGNOFF PASS with 30 checks, drc, lvs, ir, bench, coverage, gatesim and
  mutants included (runs/signoff_trb_top_eco2_j_full.txt; 167.1 mW). The
  release run, `signoff run --release --out
  build/signoff/trb_top-eco2-release`, ran beside it and gives SIGNOFF
  FAIL: 30 checks pass, and record fails on one figure, wire_length_um
  394,633 against 404,123, the row that T16-e2f's run had recorded, since
  the full run recorded T16-e2j's figures only when it ended
  (runs/signoff_trb_top_eco2_j_release.txt). runs/signoff.csv now holds
  T16-e2j's figures.
- `make checks-eco2` passes on T16-e2j over the partition base: flat timing
  +3.0 / +4.3 ps (func, worst corner), insertion 408.1 ps and skew 70.7 ps
  at SS, 20 chains flushed (scan_in[16] and [17] 1,186 and 1,198 flops,
  1,184 each on the base), floorplan, SLVT 1.75%, latency 14 of 16 cycles.
  `make check-faults-eco2` passes, and `make handoff-1.2` wrote release
  1.2's hand-off (build/handoff-1.2).

Release 1.2's top T16-e2j passed the full sign-off but has no passing
release run: the release run was not repeated once T16-e2j's figures were
recorded, because release 1.3 replaces release 1.2 (review rows G1 to G4).
Release 1.2's stages build at commit 08d326e, and one `make signoff` of it
from a clean checkout was never run.

## Known weaknesses

These were found in runs or by reading and are not fixed yet:

- Release 1.3's top has little room near its clock tree and register
  files: its port skew is 46.8 ps against a limit of 47.06 ps, the skew
  across the levels 88.7 ps at SS against 100 ps, its setup +4.7 ps at SS,
  its flat hold at FF +4.4 ps and its VSS drop 0.992% of the 1.0% share.
- The tree stage balances the partitions' clock branch on estimated wires
  one BUFx16f at a time, and on T18 that left the partitions 37.6 ps early
  on the extracted route. The stage r13-clock corrects that on the routed
  top, but reads each delay stage without the parasitics of the nets that
  it edits: its one stage read 29.3 ps and gave 16.2 ps after extraction,
  so the partitions stay 17.0 ps early by the means, where a second stage
  might have brought them closer; that was not tried.
- The top's latest flops hang below clkbuf_5_13_0_clk_regs, to which the
  tree builder gives 18 leaves from 45 to 85 µm away along the row channel.
  Moving or resizing that buffer on the routed top (flow/eco_clock.tcl) and
  moving it out of the strap's rows before legalization (T19) did not
  shorten that branch.
- The via stacks of the channel's VDD strap are drawn by
  flow/trb_top/floorplan.tcl without pdngen's M6 rectangle, which only the
  later stage r13-fill adds, so between the floorplan and that stage the
  layout breaks M6.AUX.3 at every stack. T19 drew the stacks whole, and was
  stopped at global route for its clock skew.
- Release 1.3's bench restarts the design between the rounds of fit and the
  two parts of tune_resets by both resets, which leave the word register,
  the pilot and deskew memories and every flop without a reset as they
  were, where a run from time zero starts them at zero. A defect that shows
  only from that state could pass a later round. A failing round also ends
  the run, so on release 1.2's RTL the second part of tune_resets is not
  reached (run alone, as short_ref_reset, it fails there).
- The bench's variables are set at time zero by one task, with the run
  waiting for it, because Verilator 5.046 replaced counters that other
  processes update by their start values when they were set in their
  declarations. The same pattern elsewhere could be compiled wrongly without
  a sign.
- In short_ref_reset a cleared word register is seen only when the clk reset
  starts 13 to 15 cycles after the refclk reset is placed, so the run moves
  the fall of rst_n over 11 rounds and fails if none reaches it. Another
  phase of refclk against clk could move that window.
- close_updates makes its close period checks from two estimates. A pair in
  which an ENABLE clear makes one of the checks (the case of review row G2)
  is not run. Its θ check takes one hit after each pair.
- The check that every word at tune_word is a T of the loop takes the T
  values from the model, so an error shared by the model and the RTL would
  pass it; the mean, integrator and θ checks do not depend on the model.
- The formal tasks of release 1.3 (top_clear_r13, top_pass_r13,
  top_load_r13) keep trb_tune as a black box, so they do not cover the
  handshake repair, and their fault cases are the earlier releases' reset
  faults.
- That releases 1.0 and 1.1 carry G2 to G4 is read from their RTL, which
  has the same update pipeline, request register and refclk side; the runs
  were made on release 1.2's RTL only.
- The refclk chain's scan input, scan_in[19] on the north edge between
  u_part0 and u_part1, feeds the chain's first flop at the north-east corner,
  so its repair buffers lie over u_part1 until the legalizer moves them up
  to 100 µm (runs/r13.rst). The spare flip-flops of the south-east strip's
  group likewise needed a reach of 60 µm.

- eco/eco2_check.py compares the edited netlist with the patched
  synthesis by random simulation, and it called T16-e2f equal where
  sign-off's equiv found two bits of a pair sum different: synthesis had
  given that sum a second, positive form of a hit condition, and the
  difference shows only when every other term of the condition is 0. The
  map and the fix stage also depend on hand-read structure of the base
  (eco/eco2_fix.txt names its nets).
- The spare map bounds each report net's load from the Liberty tables at
  SS with new wire counted at 0.32 fF per µm of half perimeter, the largest
  figure at which the cells near subcarriers 0, 1, 4 and 5 serve all their
  error registers. T16-e2g's new nets measured up to 0.42 (routes up to 3
  times their half perimeter), so a net that detours as far can still pass
  its bound; sign-off's electrical check decides (runs/eco2.rst).
- The map's assignment of report inverters weighs wire length only, not
  the slack of the error register's output that it loads: it put 49.9 µm
  of wire on g_lane[6].error[1]'s QN, which also starts a pair sum, and the
  fix stage moved that inverter (T16-e2i). It also called a hold buffer
  unloaded although a spare flop's scan input took its output (joined
  again by the fix stage).
- The spare map (eco/eco2_map.py) finds its nets by register names and
  gate structure of the top base and stops when they differ; it has run
  only on this base.
- The bench takes a phase update at the first sample beat that shows the new
  word. Only the skews run sends ramps where a new word applies, which show
  every step of the word in its first beat. The other runs send square edges,
  which can hide a step of 1/32 sample for their whole length, as they did
  for 15 beats in ECO 1's skews run before (295 cycles against a load at 280,
  runs/pilot_to_phase.rst). A free cycle right after the load also adds one
  cycle to the figure.
- The loop of release 1.1 counts at most 8 hits in a period, so a period in
  which several subcarriers report twice (after an edge miss moves a window
  one beat later) takes a mean error up to twice the true one (review row
  E6). ECO 2's patch counts only each subcarrier's first hit, and its edges
  run gives FIGURE loop_mean_excess_lsb 48.375 on release 1.1's RTL and
  1.000 with the patch. Its metal-only layout T16-e2j meets setup, hold, slew and
  capacitance (runs/eco2.rst).
- The acquire run of ECO 1's bench reaches the tuning bound exactly. Across
  an edge miss, with a refclk edge 0.087 ns after the first request, the
  transfers come 4,104 sample beats apart (commit 10e7a66,
  runs/tune_interval.rst). It gets there because the bench's clk runs at
  942 ps, its half period rounded to the picosecond, at which refclk edges
  move 0.174 ns against clk over F + S cycles. At exactly 6.8 clk cycles a
  refclk period those transfers would be at most 4,100.4 clk cycles apart by
  calculation, which was not simulated. The bound leaves no margin over the
  reached case.
- eco/cones.py finds the changed cones by simulating both netlists with
  random words. Its first edit reused an internal net whose word matched but
  whose function did not, and only sign-off's equivalence proof showed it
  (runs/eco1.rst). It now reuses only nets with the same RTL name and biases
  the words, and sign-off's equiv check remains the proof.
- Three surviving mutants of the partition and two of the top are proved
  unable to change an output by module miters, under input assumptions that
  are proved in turn on the partition and on both tops (`make proofs`,
  runs/mutants.rst). Scan shift mode is not covered. Survivor 14 changes a
  partition output and is caught only by the partition's extra bench, which
  does not count at a release. Its miter proves that it changes no output of
  the interpolator while no phase load comes before the second sample beat
  after a reset, and both tops are proved to keep that at u_part0's
  interpolators, so it cannot change trb_top's outputs.
  ECO 1's survivor 20, which changes the tuning port after a clk reset, is
  caught on both releases by the reset_clk run, whose first clk reset now
  starts two cycles after a tuning transfer is launched (the mutation
  checks of both releases on commit 57ea078: 96.7% and 95.0%, survivors 25
  and 105). Sign-off's bench and coverage pass on that commit, and its gate
  simulation was not run again.
- The partition's worst hold slack is +3.3 ps (a flop to the next flop's
  scan input with no cell between them), and the top's sign-off figures
  are within a few ps of their limits. The top's VSS drop sits at the
  register files.
- The partition's views carry clock pin slews measured on the top's branch
  of T14 (flow/abstract.tcl); a change to that branch needs them measured
  again.
- The register files' and the SRAM banks' timing views are typical only,
  so paths through them are estimates with a 10% derate.
- Pilot seeds are phases of one m-sequence, so a pilot made with a seed that
  is a short even shift of another subcarrier's seed is found by that seed
  with a peak near the default ACQ_THRESHOLD.
- The sample ports also feed configuration registers directly, to meet
  timing, which adds load on those port nets.
- The placement's repair leaves buffers along the top's central channel
  whose wires extraction reads at 30 to 99 ps. The eco stage mends them only
  on paths that still fail after the swaps, so the top's setup margin at SS
  is small.
- The flow's own final report (6_final) times port paths with three
  corners loaded, so its setup figure is not sign-off's; the eco stage's
  last step times the slow corner alone, as sign-off does.

## Release 1.0

Release 1.0 (commit aa19eef) signed off both levels from one `make signoff`
on an empty build folder: P13 and T16 (runs/closing.rst). Its RTL and flow
scripts are unchanged in release 1.1, so `make trb_top` still rebuilds T16,
and `make handoff-1.0` writes its hand-off views. Release 1.0 had no
`signoff run --release`; it was run on both of its levels for release 1.1 (above).
Its one functional weakness was the one that ECO 1 removes: while
subcarriers entered TRACK one after another, no tuning word was sent.

The RTL of release 1.0 is frozen at commit 89a3c7f. ECO 1's change is the
patch eco/trb_eco1.patch, which `make eco1` applies to a copy under
build/eco1.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the checks of continuous integration (`.ci/run` calls it) |
| `make trb_part` | the partition from RTL to GDS, with its views for the top |
| `make trb_top` | the top from RTL to GDS on the partition's views, with its own views |
| `make signoff` | release 1.3 from a clean checkout: the partition and its base with spare groups, the top laid out again from the patched RTL with its spare groups, `signoff run` of the partition base and of the top, the project's checks on the top over the partition base, every own check on its bad input, the mutant proofs and the hand-off views of release 1.3 (`make -j2 signoff THREADS=10` signs the partition base off while the top is built) |
| `make r13-src`, `make r13`, `make signoff-trb_top-r13`, `make checks-r13`, `make handoff-1.3` | release 1.3: the three patches applied to a copy (build/r13/src), the top from that RTL to GDS on the partition's views with spare groups timed against the partition base's views (build/r13), its sign-off (signoff/trb_top_r13.toml), the project's checks on it over the partition base, and its hand-off in build/handoff-1.3 |
| `make eco1` | ECO 1: the patch applied to a copy, synthesized, and its cones edited into T16's final database, repaired, with GDS and views (build/eco1) |
| `make signoff-trb_top-eco1` | `signoff run` of the ECO'd top (signoff/trb_top_eco1.toml) |
| `make checks-eco1` | the project's checks on the ECO'd top with the partition |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, DEF and SDC of each level of release 1.1 in build/handoff, or nothing when any of them or the passing latency report is missing |
| `make handoff-1.0` | the same views of release 1.0 (top T16) in build/handoff-1.0 |
| `make base12`, `make signoff-base12` | release 1.2's bases: spare groups placed into P13 and T16-eco1 (build/base12), and their sign-off and checks |
| `make eco2-src`, `make eco2-synth` | ECO 2's patch applied after ECO 1's to a copy (build/eco2), and its synthesis |
| `make eco2`, `make signoff-trb_top-eco2`, `make checks-eco2`, `make check-faults-eco2`, `make eco2-pictures`, `make handoff-1.2` | ECO 2 in metal on the top base (slack table, spare map, edit, fix stage, final, GDS, views), its sign-off, the project's checks on it over the partition base, the map check's fault case, the pictures of the spares taken, and release 1.2's hand-off |
| `make checks` | the project's own checks on release 1.0's levels |
| `make check-faults` | each own check on its bad input, which must fail |
| `make proofs` | the sby proofs that the surviving mutants change no output, and of the input assumptions they use, each with a fault case that must fail (runs/mutants.rst) |
| `make latency` | both latency bounds from the top-level testbench |
| `make check-scan` | scan flush through every chain of both levels |
| `make check-reset` | the four-state Icarus reset run of the top RTL |
| `make check-flat`, `make check-clock` | flat timing, and clock insertion and skew, across the hierarchy |
| `make check-vt`, `make check-floorplan`, `make check-withdrawn` | SLVT share, floorplan and scan targets, withdrawn SRAM |
| `tb/run.sh` | the top-level testbench outside sign-off |

The build folder is build/. Every stage keeps a database and reruns only when
the content of its inputs changes. THREADS sets the threads of every stage
(8 unless given) but the partition base's spare stage, which P13-base12 was
routed on and which keeps two; runs repeat exactly only at the same count,
and the layouts of the records were made with THREADS=10.

ECO 2's metal stages (eco2.mk, eco/eco2_*) built release 1.2's top T16-e2j at
commit 08d326e. Release 1.3 lays its top out again and needs neither them
nor ECO 1's cone stages (eco.mk, eco/cones.py, eco/edit.tcl); they stay in
the tree and run at that commit, outside `make signoff` and CI.

The project needs these tools, as installed on the build machine: the
sign-off command `signoff` (version 1.6d, the project's sign-off, without
which nothing is signed off), Yosys with its built-in SystemVerilog front
end, OpenROAD and the ASAP7 platform of OpenROAD-flow-scripts (through
`$FLOW_HOME`), Verilator 5, Icarus Verilog, KLayout's Python module
(`$PYTHON_EXE`), SymbiYosys with Yices for `make proofs`, jq and Tcl. The repository builds from its checkout and
these tools alone.

## Documents

- doc/spec.rst: the specification, with the budgets, floorplan and clocking.
- doc/interface.rst: ports, registers, beats, status packets and the cycle of
  every event, from which the model and the testbench are written.
- doc/integration.rst: the integration notes for the chip team.
- doc/design_review.rst: the review findings and the test or run of each.
- runs/: the table of runs and a record of each run that decided something.
