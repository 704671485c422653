Surviving mutants
=================

The sign-off mutation check, ``signoff run signoff/trb_part.toml --only mutants
--out build/mut_part -j 2`` and the same for signoff/trb_top.toml into
build/mut_top, passed at both levels but left six mutants alive:

::

   trb_part  PASS  mutants  all: 90 % (at least 85), 27 of 30 caught; control: 95 % (at least 70), 19 of 20 caught
   trb_top   PASS  mutants  all: 96.667 % (at least 85), 29 of 30 caught; control: 95 % (at least 70), 19 of 20 caught

Each survivor was matched to its gate in the check's mutated netlist and traced
through the RTL. A miter of the module and a hand-written mutated copy then
went to sby in a scratch folder outside the repository, which is not kept,
with clock gates modeled as the kit's latch and AND. Both
copies start at zero, reset is held for two cycles and may return at any time,
and scan_en is low. Valid flags are compared always and their data while they
are high, and helper invariants tie the copies' registers together. Each miter
failed on a harmful variant of its mutant or assumption, and covers or a
bounded run reached the compared events under the assumptions.

.. list-table::
   :header-rows: 1
   :widths: 5 7 22 8 38 20

   * - No.
     - Level
     - Mutation
     - Output change
     - Reason
     - Proof
   * - 9
     - trb_part
     - SE of the u_correlator0.g_pair[3] clock gate tied high
     - no
     - The mutant clocks the last pair's accumulators in every cycle. Every run of terms begins with pilot_first, which overwrites the sum, and the pair is read only in the cycle after its last term.
     - proved, k-induction, pilot generator with both correlators, any pass sequence (s9)
   * - 14
     - trb_part
     - reset of u_interp_y0.history[6] written to entry 7
     - yes
     - Entry 6 keeps its value through a reset. The first beat after it reads the entry with a delay D of 5 to 7 (at D = 7 also with f = 0), where the output must be zero.
     - disproved, BMC trace at cycle 12 with phase words of 0xE0, and by simulation (s14); killed by tb/trb_part_tb.sv
   * - 15
     - trb_part
     - '!rst_n' removed from the clear of u_peak_fit0.found
     - no
     - found and right_pending are read only with phi_valid. After a reset no pass reaches the fit before a new capture, whose clear zeroes both.
     - proved, k-induction, assuming no pair_valid between a reset and the next clear (s15)
   * - 91
     - trb_part
     - u_peak_fit0 gate enable forced high
     - no
     - The fit registers load only under phi_valid, fit_start or dividing, which open the gate anyway. The square and phi stages are read only one cycle after a cycle with the gate open.
     - proved, k-induction, no input assumption (s91)
   * - 25
     - trb_top
     - u_part2.u_peak_fit0.top_lag[5] set on gated edges without phi_valid
     - no
     - top_lag is read only at fit_start. A pass ends its terms by word 251, so the last pair_valid comes at most two cycles after window_end, and the last gated edge before the fit is the last compare.
     - proved, PDR (176 s) and k-induction, assuming a pair_valid in the 7 cycles up to window_end, none 3 to 5 cycles after it, and window ends 16 cycles apart (s25)
   * - 105
     - trb_top
     - u_part2.u_pilot_gen0.last_pass loaded in every cycle without pass_start
     - no
     - last_pass is read only at address 255. The top changes ctl_last only with ctl_pass or at a capture start, when no pass reads, so the flag taken a cycle late is the pass's own.
     - proved, k-induction, assuming pass_last changes only with pass_start or while read_enable is low (s105)

Survivor 14 is killed by a partition-level testbench, tb/trb_part_tb.sv,
run by the partition's sign-off as an extra bench (signoff/trb_part.toml).
It sends ten beats with nonzero samples, resets the partition for one cycle
in mid-traffic, loads ph_word 0xE0 on ph_load[0] in the first cycle after
the reset, and compares every symbol of both subcarriers with the
interpolator's equation over history cleared by the reset. The frozen bench
reaches the partition only through trb_top, which loads a phase word only
after a TRACK hit, long after entry 6 is refilled, so only this bench can
see the mutant. ``signoff run signoff/trb_part.toml --only mutants --out
build/mut14_mutants -j 2`` on the working tree of commit f9312b0, which adds
the bench:

::

   14,all,caught,trb_part_tb.test=reset,"bit 0 of a constant inverted in 'memwr_v2', in the logic of u_interp_y0.history ..."
   PASS mutants  all: 93.333 % (28 of 30 caught); control: 95 % (19 of 20 caught)
   all: 90.0% by the design's own bench alone, which is what binds at a release

Its log gives Y symbol e4c7 where 0000 is expected for the first beat after
the reset. An extra bench does not count at a release, so the release figure
stays at 90%. The partition's sign-off in the closing run (P12) gave the
same: 93.3% in all, 90.0% by the design's own bench. The bench leaves two points unjudged, as the Interface of the
timing recovery bank does not state them: the outputs of beats already
inside the partition when rst_n falls, and whether a beat in the first cycle
after a reset is taken. It checks delays of 3, 4 and 7 but not 5 and 6 on
their own, with one set of sample values, and it runs only in Verilator
(Icarus rejects its associative arrays).

No run of the top-level bench can catch survivor 14, because no sequence at
the ports of trb_top makes the kept entry show:

- history[6] is read only as window entry 8, and the taps take window
  entries D to D + 3 (D = phase[7:5]), so only D = 5 to 7 reads it.
- A reset of the partition writes PHASE_RESET (128, so D = 4 and f = 0)
  into the phase register, so the first beat after the reset reads history[2]
  to history[5].
- That beat shifts history[4], which the reset cleared, into history[6], so
  the kept value is gone before the second beat.
- The phase register loads only on ph_load_q, the registered ph_load of the
  top. trb_loop raises ph_load from its register load, which is reset and
  rises only after a TRACK hit has reached the loop. Every subcarrier is in
  IDLE after a reset, so a whole window of 256 sample beats captured after the
  reset comes before the first phase load.
- A load in flight when the reset starts reaches the phase register by the
  cycle in which the partition's reset begins, two cycles after the top's
  (trb_reset registers part_reset_n and trb_part registers rst_n_q), and that
  reset then overwrites it.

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

The assumptions of 15, 25 and 105 follow from the pilot generator, the
acquisition RTL and the Interface of the timing recovery bank (sections Ports
of trb_part and Acquire, confirm and track), but were not proved on the
composed levels. Scan shift mode was not checked, and power-up states other
than zero were reached only through later resets. A first miter of 14 that
compared every cycle stalled in the multipliers for 20 minutes. The frozen
testbench was not changed, and the top's mutation check was not rerun.
