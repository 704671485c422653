Surviving mutants
=================

The sign-off mutation check draws 30 mutants and 20 control mutants from the
RTL of a level and runs the level's benches on each. A mutant that no bench
catches is a survivor. This record gives every survivor of the three
configurations, whether it can change an output, and the proof or the test
that answers it. ``make proofs`` runs every proof, and each proof's fault
case, again.

The check was run on the RTL of commit 6185c2d, which this record does not
change, after ``make trb_part-synth``,
``make trb_top-synth`` and ``make eco1-synth``, with one thread each:

::

   signoff run signoff/trb_part.toml --only mutants --out build/so_mut_part -j 1
   signoff run signoff/trb_top.toml --only mutants --out build/so_mut_top -j 1
   signoff run signoff/trb_top_eco1.toml --only mutants --out build/so_mut_eco1 -j 1

=============  ===========================  ================  ======  =========
Configuration  All (at least 85%)           Control (70%)     Time    Survivors
=============  ===========================  ================  ======  =========
trb_part       93.3% (28 of 30)             95.0% (19 of 20)  1483 s  9, 15, 91
trb_top        96.7% (29 of 30)             95.0% (19 of 20)  2086 s  25, 105
trb_top-eco1   93.3% (28 of 30)             95.0% (19 of 20)  2010 s  20, 25, 105
=============  ===========================  ================  ======  =========

The partition's figure of 93.3% counts its extra bench, which catches
mutant 14. By the design's own bench alone, which is what binds at a release,
the partition has 90.0%.

After the bench change for survivor 20 (commit 57ea078), the checks of
release 1.0 and ECO 1 were run again with two threads. Each gives 96.7% (29 of
30, with mutant 23 proved equivalent) and 95.0% (19 of 20), in 1015 s and
1034 s, and 25 and 105 are the only survivors of both.

Survivors
---------

The mutation is the check's own text, from mutants/mutants.csv of each run.

.. list-table::
   :header-rows: 1
   :widths: 6 10 36 8 40

   * - No.
     - Level
     - Mutation
     - Output change
     - Answer
   * - 9
     - trb_part
     - rtl/trb_clock_gate.sv:10: u_correlator0.g_pair[0].u_clock_gate.scan_en stuck at 1 at pin SE of u_correlator0.g_pair[3].u_clock_gate.u_icg
     - no
     - proved, task m9, assuming pilot_runs
   * - 14
     - trb_part
     - bit 0 of a constant inverted in 'memwr_v2', in the logic of u_interp_y0.history (Yosys's $memwr_v2, pin ADDR, bit 0 of 4)
     - at trb_part only
     - caught only by the partition's extra bench, tb/trb_part_tb.sv (run +test=reset); proved unable to change trb_top's outputs, task m14, assuming top_load and top_load_eco1
   * - 15
     - trb_part
     - rtl/trb_peak_fit.sv:144: '!rst_n' stuck at 0 in '!rst_n || clear', in the logic of u_peak_fit0.found
     - no
     - proved, task m15, assuming part_clear, top_clear and top_clear_eco1
   * - 91
     - trb_part
     - rtl/trb_peak_fit.sv:71: '!rst_n' stuck at 1, in the logic of u_peak_fit0.gate_enable
     - no
     - proved, task m91, no assumption
   * - 25
     - trb_top, trb_top-eco1
     - rtl/trb_peak_fit.sv:115: u_part2.u_peak_fit0.top_lag[5] stuck at 1 in 'if (phi_valid) begin', in the logic of u_part2.u_peak_fit0.top_lag (Yosys's $mux, pin A, bit 5 of 9)
     - no
     - proved, task m25, assuming part_fit, top_pass and top_pass_eco1
   * - 105
     - trb_top, trb_top-eco1
     - rtl/trb_pilot_gen.sv:54: u_part2.u_pilot_gen0.pass_start inverted as the condition of 'if (pass_start) begin', in the logic of u_part2.u_pilot_gen0.last_pass
     - no
     - proved, task m105, assuming top_pass and top_pass_eco1
   * - 20
     - trb_top-eco1
     - rtl/trb_sync.sv:11: u_loop.u_sync_ref_reset.meta stuck at 0
     - yes
     - caught by the reset_clk run since commit 57ea078 (below)

Survivors 25 and 105 are the same mutants in release 1.0's top and in ECO 1's
top, because ECO 1 changes only trb_acquisition and the draw follows each
expression's text.

Miters
------

Each proof compares the RTL module that holds the mutation with a mutated
copy of it. The copy is made by formal/mutate.sh from a kept patch in
formal/mutants/, which changes exactly the net, condition or register bit
that the check names and gives the module a new name. The miter drives both
copies with the same inputs and compares every output in every cycle, valid
or not. Both copies start from zeros, as the check's own proofs do, and
scan_en is held low, as the check holds it.

Clock gates are the kit's cell as a latch and an AND gate
(formal/icg_model.sv). The miters of clock-gated modules run in sby's
multiclock mode, with clk toggling on every solver step (formal/clock.v),
so a clk cycle takes two steps there. The peak fit's miter registers its
inputs on clk, as the units that drive them do. Helper assertions tie the
registers of the two copies together, so that k-induction closes in a few
cycles.

Every task has a fault case, which must fail: a harmful variant of the
mutant, or the miter without its input assumption. ``make proofs`` fails if
a proof does not pass or a fault case does not fail, and a time-out (20
minutes a task), an error or an undecided proof counts as a miss.

.. list-table::
   :header-rows: 1
   :widths: 10 16 14 12 48

   * - Task
     - Miter
     - Engine
     - Result
     - Fault case
   * - m9
     - trb_correlator
     - smtbmc yices, k-induction
     - PASS, 38 s
     - run assumption dropped, magnitude_even differs at step 3
   * - m15
     - trb_peak_fit
     - smtbmc yices, k-induction
     - PASS, 22 s
     - clear assumption dropped, est_lag differs at step 19
   * - m91
     - trb_peak_fit
     - smtbmc yices, k-induction
     - PASS, 19 s
     - phi_valid left out of the gate enable, est_edge differs at step 13
   * - m25
     - trb_peak_fit
     - smtbmc yices, k-induction
     - PASS, 25 s
     - window assumptions dropped, est_edge differs at step 13
   * - m105
     - trb_pilot_gen
     - smtbmc yices, k-induction
     - PASS, 1 s
     - last-pass assumption dropped, window_end differs at step 257
   * - m14
     - trb_interpolator
     - smtbmc yices, k-induction
     - PASS, 150 s
     - load assumption dropped and ph_word held at 0xE0, symbol differs at step 10

Assumptions
-----------

An assumption of a miter is a property of the module's inputs. Each is
proved on the level that drives them. Where that proof in turn assumes
something of the partition's ports, that property is proved on trb_top, with
the top's own inputs free and the partitions as black boxes, or, where the
top's behaviour depends on when an estimate returns, with the partition's
pilot generator and peak fit kept and its datapath units and estimate values
left free. The top-level tasks run on release 1.0's RTL and again on ECO 1's
patched copy (build/eco1/src, from ``make eco1-src``).

.. list-table::
   :header-rows: 1
   :widths: 12 38 18 12 20

   * - Task
     - Property
     - Level
     - Engine
     - Fault case
   * - pilot_runs
     - The terms of a run of the last lag pair follow each other from one with pilot_first, and pair_done follows the last term at once (used by m9)
     - trb_pilot_gen, inputs free
     - smtbmc, k-induction
     - emit_first one word late
   * - part_clear
     - No pair_valid reaches u_peak_fit0 between a reset and the next clear (used by m15), given the port property of top_clear
     - trb_part
     - abc pdr
     - the port property dropped
   * - top_clear, top_clear_eco1
     - No ctl_pass of a partition's subcarrier 0 between a partition reset (or power-up) and the next ctl_capture, for all four partitions
     - trb_top, partitions as black boxes
     - abc pdr
     - ctl_pass high in reset
   * - part_fit
     - At u_peak_fit0, a pair_valid in the 7 cycles up to each window_end, none 3 or 4 cycles after it, and window ends at least 16 cycles apart (used by m25), given the pass property of top_pass
     - trb_part
     - smtbmc, k-induction
     - the pass property dropped
   * - top_pass, top_pass_eco1
     - At u_part2's subcarrier 0, every ctl_pass has a length of 8 or more and ends by word 251, a last pass ends exactly there (used by part_fit), and ctl_last changes only with ctl_pass, in a partition reset, or while no pass reads, that is, with no ctl_pass in the 256 cycles before (used by m105)
     - trb_top, partition 2 abstracted
     - smtbmc, k-induction
     - ctl_pass high in reset
   * - top_load, top_load_eco1
     - At u_part0's u_interp_y0, no ph_load out of reset before the cycle of the second sample_valid after a reset or power-up (used by m14)
     - trb_top, the partition's pilot path and fit and the top's configuration as black boxes
     - abc pdr
     - word_valid of u_loop set in reset, which loads in the first cycle after the partition's reset

m105's assumption is stated at the pilot generator's inputs, and top_pass
states it at the partition's ports. The partition registers every one of
these ports once (ctl_pass, ctl_last and rst_n alike) before the pilot
generator, so the two statements differ only by that cycle. This link is
read from trb_part.sv, not proved by a task.

abc pdr was tried on top_pass first and did not decide it: after 18 minutes
it was stopped on one of the properties at frame 513. k-induction with helper
assertions proves it in seconds. The helpers tie subcarrier 4's capture,
passes, pass reads, fit and estimate to its in_flight and armed flags, and
the pass count of the acquisition to the partition's read address.

The same three properties are proved on release 1.3's top by top_clear_r13,
top_pass_r13 and top_load_r13. They read trb_acquisition, trb_loop, trb_tune
and trb_top, the only RTL files that the three patches change, from
build/r13/src (``make r13-src``) and take every other file from rtl/, so m14,
m15, m25 and m105 rest on proved assumptions in release 1.3 too. Their fault cases are those
of the earlier releases, written again on release 1.3's files
(formal/mutants/acquisition_r13_fault.patch and loop_r13_fault.patch),
because a kept patch names the file that it copies. The fault case of
top_clear_r13 fails at step 1 in all four partitions, that of top_pass_r13
at step 1 on the pass length, and that of top_load_r13 at step 4. All three
tasks are in PROOFS_QUICK. ``formal/run.sh top_clear_r13 top_pass_r13
top_load_r13`` passed in 38 s, and ``make proofs-quick``, then with nine
proofs, passed in 2 min 2 s. top_load_eco1 has since left PROOFS_QUICK,
because CI checks the delivered release and no longer ECO 1's copy.

The times of the three tasks:

=============  ==============  ==================  ==================
Task           Case            formal/run.sh       make proofs-quick
=============  ==============  ==================  ==================
top_clear_r13  prove (PASS)    21 s                66 s
top_clear_r13  fault (FAIL)    2 s                 1 s
top_pass_r13   prove (PASS)    5 s                 6 s
top_pass_r13   fault (FAIL)    4 s                 4 s
top_load_r13   prove (PASS)    3 s                 4 s
top_load_r13   fault (FAIL)    3 s                 2 s
=============  ==============  ==================  ==================

The time of top_clear_r13 varies from run to run, because abc pdr gives each
of the four properties a slice of wall-clock time in turn. Three more runs of
its prove case, three at once with ``sby -j 1``, took 22 s, 28 s and 42 s.
trb_tune is a black box in all three tasks, so release 1.3's change to the
tuning handshake is not covered by them. ``make proofs`` was not run with the
new tasks.

Survivor 14
-----------

Survivor 14 changes a partition output. Entry 6 of u_interp_y0's history keeps
its value through a partition reset, and the first beat after the reset reads
it with a delay of 5 to 7 (at 7 also with fraction 0), where the output must
be zero. The partition's extra bench (tb/trb_part_tb.sv, +test=reset) sends
ten beats, resets the partition for one cycle in mid-traffic, loads ph_word
0xE0 on ph_load[0] in the first cycle after the reset, and compares every
symbol with the interpolator's equation over cleared history. It catches 14
in this run (``14,all,caught,trb_part_tb.test=reset``). trb_top loads a phase
word only after a TRACK hit, long after the kept value has left the history,
so the design's own bench cannot see it, and an extra bench does not count at
a release. Task m14 proves this (below).

Survivor 20 of ECO 1
--------------------

Survivor 20 changes an output. With the first stage of u_loop's synchronizer
of ref_rst_n stuck at 0, the clk side always reads the refclk side as in
reset, so a reset of the clk domain alone clears the tuning request and the
word register. The Interface of the timing recovery bank (section Resets)
requires both to be kept until the acknowledge returns. The port shows the
fault only when the clk reset clears the word register after the launch and
before the refclk side takes the word, which it does two or three refclk
cycles after the launch.

Release 1.0's reset_clk run started its first clk reset five cycles after the
bench had counted a TRACK hit of every subcarrier, the last being subcarrier
7's first. On release 1.0 that hit ends the loop's first period with hits, so
the request was launched in cycle 8874 and rst_n went low in cycle 8875. The
synchronized reset reaches the word register at the clk edge that starts cycle
8878, and the refclk side takes the word at refclk cycle 1308, about 13 clk
cycles later. ECO 1 counts the entry into TRACK as a report, so subcarriers 1
to 7 had reported and the period ended with subcarrier 0's first hit in cycle
8855. The request was launched in cycle 8860, while the reset still came in
cycle 8875. The refclk side took the word at refclk cycle 1306, 0.6 ns before
the clk edge that starts cycle 8878, and tune_word 800000 rose at the port in
cycle 8880 on the mutant too.

The reset is now placed by the transfer. The first step of the reset_clk run
holds tune_ack low, waits for the cycle in which the model launches its
tuning request inside the bank, and sets rst_n low for three cycles from the
next cycle. rst_n is thus sampled low two cycles after the launch, and the
word register of the mutant is cleared four cycles after it, at least nine
cycles before the refclk side can take the word at any refclk phase. Four
refclk cycles after the launch, tune_req must be high with the launched
word, and the bench compares the tuning port with the model in every refclk
cycle as before. On the mutant the refclk side takes the cleared register, or
never sees the request, and the comparison fails first. The bench's reset
expectations keep a raised request only when no hit has arrived since the end
of its period, and on ECO 1 the hits of subcarriers 1 to 7 follow the launch,
so the step counts the launched update again once the reset has passed.

A copy of trb_loop.sv whose u_sync_ref_reset is a synchronizer with its first
stage stuck at 0 was run from a scratch folder with ``tb/run.sh -d`` on
commit 57ea078, with a design description of each release that names the
copy. It is not committed. The run fails on both:

::

   release 1.0  cycle 8894: error: tuning port differs from the model at refclk cycle 1308: tune_req 1, model 1; tune_word 000000, model 800088; tune_ack 0
   ECO 1        cycle 8880: error: tuning port differs from the model at refclk cycle 1306: tune_req 1, model 1; tune_word 000000, model 800000; tune_ack 0

The mutation check of ECO 1 on commit 57ea078 (``signoff run
signoff/trb_top_eco1.toml --only mutants --out build/so_mut_eco1 -j 2``,
after ``make eco1-src eco1-synth``) catches it in the reset_clk run, and so
does release 1.0's draw (``signoff run signoff/trb_top.toml --only mutants
--out build/so_mut_top -j 2``, after ``make trb_top-synth``):

::

   build/so_mut_eco1/mutants/mutants.csv:
   20,all,caught,test=reset_clk,rtl/trb_sync.sv:11: u_loop.u_sync_ref_reset.meta stuck at 0
   PASS  mutants      2 of 2 items passed, 1034 s

   build/so_mut_top/mutants/mutants.csv:
   20,all,caught,test=reset_clk,rtl/trb_sync.sv:11: u_loop.u_sync_ref_reset.meta stuck at 0
   PASS  mutants      2 of 2 items passed, 1015 s

=======================  ===========  ======  =========  ===========  ============================
reset_clk run            Design       Launch  rst_n low  Correct RTL  Mutant 20
=======================  ===========  ======  =========  ===========  ============================
Before (commit d2713ba)  release 1.0  8874    8875       pass         caught (build/so_mut_top)
Before (commit d2713ba)  ECO 1        8860    8875       pass         survives (build/so_mut_eco1)
After (commit 57ea078)   release 1.0  8874    8875       pass         caught, refclk cycle 1308
After (commit 57ea078)   ECO 1        8860    8861       pass         caught, refclk cycle 1306
=======================  ===========  ======  =========  ===========  ============================

The launch cycles of the runs before the change are those of the runs after
it, which send the same beats up to the launch. The runs on correct RTL are
``tb/run.sh reset_clk`` of each design on commit d2713ba, and the whole bench
of each design on commit 57ea078 (below). The before rows of the mutant are
the checks on commit 6185c2d (above), and the after rows the scratch copy and
the two checks of this section, which stop at the same refclk cycles. On ECO 1
the reset now drops the launched period's phase update before it applies, so
its reset_clk run reports no phase_update_cycles figure (280 before). Every
other run that gave the figure still gives 280.

Survivor 14 from the top level
------------------------------

The kept value sits in history[6] until the first sample beat after the
reset, and that beat moves it to history[8], where it stays until the
second. The taps take window entries D to D + 3 (D = phase[7:5]), and the two
entries are window entries 8 and 10, so D = 5 to 7 reads the first and
D = 7 the second. A reset writes PHASE_RESET (128, so D = 4), which reads
neither. Only a phase load before the second beat can therefore show the
mutant. A count of cycles after the reset would not serve as the
assumption, because the history shifts only on sample beats and the port may
stay idle after a reset.

m14 compares the interpolator with the mutant copy (formal/mutants/m14.patch,
the reset write of history[6] sent to history[7]) under that assumption.
Helper assertions tie the phase, the history but entries 6 and 8, the taps,
the weights and the products of both copies, and allow entry 6 or 8 to differ
only while the beat count is 0 or 1 and the phase is PHASE_RESET. Yosys
reads the history as a memory, so the task maps it to registers before the
zero start. The induction step takes most of the task's time.

top_load and top_load_eco1 prove the assumption at the inputs of u_part0's
u_interp_y0 (u_interp_x0 takes the same ones) in trb_top. The partition's
input registers and trb_interpolator are kept, so the link from the top's
ph_load to the interpolator's pin is part of the proof. The partition's
capture, pilot buffer, pilot generator, correlator, peak fit and
configuration, and the top's configuration decoder, tuning port, deskew,
output stage and status are black boxes, so estimates, configuration values
and their timing are free. abc pdr finds the invariant without helpers.

The property holds because a phase load follows a TRACK hit, which needs at
least three window starts after the reset, each on a sample beat of its own,
and because the partition's reset starts two cycles after the top's, so that
a load in flight is overwritten. The earlier reading of the RTL in this
record held that the first beat after the reset clears the kept value. It
moves it to history[8], which the proof covers.

A copy of trb_interpolator.sv in which every interpolator keeps history[6]
through a reset was run from a scratch folder on commit 383ab85.
tb/trb_part_tb.sv fails on it, and all twelve runs of the top-level bench,
``tb/run.sh -d`` with a design description that names the copy, pass:

::

   cycle 28: error: beat 0 after the one-cycle reset: subcarrier 0 X symbol 6f52, expected 0000 (phase word e0)
   tb/run.sh: 0 of 12 runs failed

The top-level bench was therefore not changed for this survivor. The
partition's mutation check on commit 9cbb88a (``signoff run
signoff/trb_part.toml --only mutants --out build/so_mut_part -j 2``, 641 s)
still catches it only with the extra bench:

::

   14,all,caught,trb_part_tb.test=reset,"bit 0 of a constant inverted in 'memwr_v2', in the logic of u_interp_y0.history ..."
   PASS  mutants      2 of 2 items passed, 641 s
   all: 90.0% by the design's own bench alone, which is what binds at a release

What was run and what was not
-----------------------------

``make proofs`` on commit 37abb66 ran the fifteen tasks with their fault
cases on one thread, in 7 min 53 s:

::

   proofs: m9 prove PASS in 40 s
   proofs: m9 fault FAIL in 2 s
   proofs: m15 prove PASS in 25 s
   proofs: m15 fault FAIL in 12 s
   proofs: m91 prove PASS in 17 s
   proofs: m91 fault FAIL in 4 s
   proofs: m25 prove PASS in 25 s
   proofs: m25 fault FAIL in 5 s
   proofs: m105 prove PASS in 1 s
   proofs: m105 fault FAIL in 24 s
   proofs: m14 prove PASS in 150 s
   proofs: m14 fault FAIL in 3 s
   proofs: pilot_runs prove PASS in 1 s
   proofs: pilot_runs fault FAIL in 1 s
   proofs: part_clear prove PASS in 1 s
   proofs: part_clear fault FAIL in 1 s
   proofs: part_fit prove PASS in 1 s
   proofs: part_fit fault FAIL in 18 s
   proofs: top_clear prove PASS in 57 s
   proofs: top_clear fault FAIL in 2 s
   proofs: top_clear_eco1 prove PASS in 33 s
   proofs: top_clear_eco1 fault FAIL in 3 s
   proofs: top_pass prove PASS in 7 s
   proofs: top_pass fault FAIL in 7 s
   proofs: top_pass_eco1 prove PASS in 8 s
   proofs: top_pass_eco1 fault FAIL in 7 s
   proofs: top_load prove PASS in 5 s
   proofs: top_load fault FAIL in 4 s
   proofs: top_load_eco1 prove PASS in 4 s
   proofs: top_load_eco1 fault FAIL in 4 s
   proofs: PASS, 15 proofs held and each failed on its fault

Not run or not proved:

- Scan shift mode (scan_en high) was not checked. The check holds scan_en
  low as well.
- The miters start from zeros, as the check's proofs do. Other power-up
  states are reached in the proofs only through a reset.
- The proofs of 9, 15 and 91 cover subcarrier 0 of the partition, where the
  check placed the mutants, and part_clear and part_fit check u_peak_fit0.
  top_clear covers subcarrier 0 of all four partitions, top_pass only
  u_part2's, where 25 and 105 sit.
- The one-cycle link between the partition's ports and the pilot
  generator's inputs, on which m105 rests, is argued from the RTL.
- The bench change for survivor 20 was run on commit 57ea078 with
  ``tb/run.sh -j 2`` and ``tb/run.sh -d build/eco1/trb_top.json -j 2``
  (12 of 12 runs pass on each design), and with ``tb/run.sh -d
  build/eco2/trb_top.json -j 2 edges reset_clk`` after ``make eco1-src
  eco2-src`` (both pass). ECO 1's patch was written again from the patched
  files, so that its last bench hunk applies without an offset, and its
  hunks are unchanged. ECO 2's patch applies without an offset as it was.
- Sign-off's bench and coverage checks were run on commit 57ea078 for both
  releases (``signoff run signoff/trb_top.toml --only bench,coverage --out
  build/so_fn_top -j 2``, and the same with signoff/trb_top_eco1.toml and
  build/so_fn_eco1). Both pass with 16 of 16 bench items. Coverage is 99.3%
  of lines on both, and 97.6% of branches (286 of 293) on ECO 1 as before.
  On release 1.0 it is 98.0% (287 of 293), one branch more than its 97.6% at
  release. Gate simulation was not run after the bench change.
- top_load and top_load_eco1 check u_part0's subcarrier 0, where the check
  placed mutant 14. The other interpolators of trb_top are not checked.
- No bounded cover reaches a phase load at the interpolator, because a TRACK
  report needs the window offset to come round again, 4,096 sample beats
  after the window that confirmed. A cover run of release 1.0's top (RTL of
  commit d2713ba) from a scratch copy of top_load with cover statements
  added (smtbmc yices, depth 30) reached ctl_capture of
  subcarrier 0 at step 4 and TRACK at step 10, and no report within the
  depth. The proofs of top_load are therefore checked against vacuity only by
  their fault case.
- m14's mutant copy is the RTL reading of the check's mutation (the reset
  write of history[6] sent to history[7]). The check's mutated netlist itself
  was not compared with it.
- CI runs the quick six (m105, pilot_runs, part_clear, part_fit, top_load,
  top_load_eco1) as ``make proofs-quick``, which took 62 s on its own on
  commit 37abb66. A full ``make ci`` with this job was not run.
