Pilot to phase after ECO 1
==========================

The bank loads the new phase word of a TRACK hit into the phase register
beside both interpolators 280 cycles after the last sample beat of the
window, against the bound of 300 (doc/spec.rst, section Pilot to phase).
After ECO 1 the bench's skews run reported 295 cycles, and release 1.0's
skews run 280. The 295 came from the bench, not from the design: the new
word of that hit differed from the old one by one step (1/32 sample), and the
square edges that the bench sends where a new word applies gave the same
output for both words, so the change first showed 15 beats later.

Runs before the change
----------------------

All runs were made on commit 6185c2d with Verilator 5.046, after
``make eco1-src``:

::

   tb/run.sh -d build/eco1/trb_top.json -j 2 skews
   skews      BENCH PASS   1.122 s  latency_cycles 13 update_interval_symbols 4096 phase_update_cycles 295
   scripts/latency.sh -d build/eco1/trb_top.json -j 2
   latency: worst last pilot sample to new phase 295 of 300 cycles (skews)
   tb/run.sh -j 2 skews
   skews      BENCH PASS   1.386 s  latency_cycles 13 update_interval_symbols 4096 phase_update_cycles 280
   scripts/latency.sh -j 2
   latency: worst last pilot sample to new phase 280 of 300 cycles (workload)

The 295 is the third TRACK hit of subcarrier 2 in the patched skews run:

::

   cycle 17989: subcarrier 2 phase word 110 -> 109 from beat 17937, 295 cycles after the last beat of its window

Trace
-----

The trace used $display probes on the ports and registers of u_part1
(subcarrier 2 is its path 0), trb_acquisition and trb_loop, in a scratch
copy of the patched bench that was not kept. Cycles are the bench's port
cycles, and each event is the cycle in which the register holds the value:

==============================================  ======  ========
Event                                           Cycle   t_last +
==============================================  ======  ========
Last sample beat of the window at the port      17685   0
Top input register                              17686   1
Partition input register, write of word 255     17687   2
Pass start, read of word 0                      17688   3
Read of word 254                                17942   257
Last accumulation (lags 6 and 7)                17945   260
Magnitude register of lags 6 and 7              17946   261
Peak compare of the last pair                   17948   263
Fit start                                       17949   264
Last divider step                               17955   270
est_* at the partition's ports (t_e)            17957   272
Top estimate register, decision                 17958   273
Report register, period check                   17959   274
ph_* at the partition's ports, word 109         17963   278
Phase register of both interpolators, 110→109   17965   280
First beat whose output tells 110 from 109      17978   293 (beat 17937)
==============================================  ======  ========

Every step matches the table of the specification. The design loaded word
109 at t_last + 280. The bench checks every beat against all 256 phase words
and takes the first beat that the old word no longer explains. Words 110 and
109 gave equal outputs on beats 17919 to 17936, where the square edges ran
to transmitted symbol 17935, and the random symbols after them told the words
apart at beat 17937 (port cycle 17978, plus 2 for the phase register).
The period that ended at cycle 17952 with the report of subcarrier 0 had no
part in it. The same probes on release 1.0's RTL gave the same steps.

The step of one arose only after ECO 1 because ECO 1 ends the first period at
the entry of subcarrier 0 (cycle 5663, no hit), which moves every later
update of the common phase. In the first three updates, release 1.0 gave
subcarrier 2 the words 103, 114 and 112, and ECO 1 gave 119, 110 and 109
(from the extended skews runs below, in which every output fits one word). A calculation with the bench's
weights and channel, made in a scratch script that was not kept, found 320
cases of channel delay (0 to 63/64 sample), beat of the edge pattern and step
(1 to 3) in which the square edges hide the step, among them 109 and 110 at
subcarrier 2's delay of 42/64 in every beat. For a ramp of four levels (-96,
-32, 32 and 96, one symbol apart from part to part) it found a different
output for every pair of distinct words at every delay and beat.

Worst case
----------

No case that ECO 1's rule allows reaches a phase word by another path. Only
a TRACK hit loads a word, and it goes from t_last to the phase register
through the same registers in every case. An edge miss moves the next window
but not the count from that window's last beat. ENABLE that falls in
t\ :sub:`e` + 2 leaves the decided hit and its word in place. The deskew
follows the interpolators. The estimate that enters TRACK reports to the loop
without a hit and loads no word. A period check in the same cycles changes
the common phase for later words only. The worst case is therefore 280
cycles on both releases, and the correction went into doc/spec.rst, whose
table now gives each step's cycle and the cases it covers. ECO 1's patch
only follows the new line numbers.

Fix of the bench
----------------

The skews run now sends the ramp in place of the square edges (ramp_edges),
writes deskew values of 0, 5, 17, 30 and 31 (which acts as 30) before the
search, and goes on after its three updates:

- the pilots of subcarriers 4 and 5 move one sample past the upper and the
  lower edge of their lags, so their windows move by +1 and -2 beats, and
  the hits after the moves are measured;
- subcarrier 3 is disabled by a configuration beat in its estimate cycle, so
  ENABLE falls in t\ :sub:`e` + 2, and its hit must still reach the loop;
- subcarrier 3 is acquired again, and its first TRACK hit after the entry is
  measured.

The tuning interval is not held during this part, because entries and exits
lengthen release 1.0's periods. The run takes 42,912 cycles (2.4 to 3.3 s
of CPU in these runs) in place of 18,346. A first version, run on release
1.0, disabled subcarrier 2, whose
configuration beat fell in subcarrier 5's t\ :sub:`e` + 6, and the run gave
281 for subcarrier 5: the bench counts to the first sample beat that shows
the word, and the phase register had taken it at 280 with no sample beat in
that cycle. The run now disables subcarrier 3, whose estimate cycle is no
other subcarrier's t\ :sub:`e` + 6.

Runs after the change
---------------------

========================================================  =========  ========  ======================
Command (commit 6d23e1c)                                  Design     Runs      phase_update_cycles
========================================================  =========  ========  ======================
``tb/run.sh -d build/eco1/trb_top.json -j 2 skews``       ECO 1      skews     295 before, 280 after
``tb/run.sh -j 2 skews``                                  1.0        skews     280 before, 280 after
``tb/run.sh -j 2``                                        1.0        12 pass   280 in every run
``tb/run.sh -d build/eco1/trb_top.json -j 2``             ECO 1      12 pass   280 in every run
``scripts/latency.sh -j 2``                               1.0        PASS      280 worst (20 margin)
``scripts/latency.sh -d build/eco1/trb_top.json -j 2``    ECO 1      PASS      280 worst (20 margin)
``signoff run signoff/trb_top.toml --only bench``         1.0        16 of 16  280 (bench_max)
``signoff run signoff/trb_top_eco1.toml --only bench``    ECO 1      16 of 16  280 (bench_max)
========================================================  =========  ========  ======================

The sign-off runs were made at commit 825e109, whose bench and RTL are those
of 6d23e1c, with ``-j 2`` and their own folders (build/so_bench_10 and
build/so_bench_eco1):

::

   PASS  bench        16 of 16 items passed, 97 s
   figures: bench_stream_symbols_per_cycle=1 bench_latency_cycles=13 bench_update_interval_symbols=4096 bench_phase_update_cycles=280
   PASS  bench        16 of 16 items passed, 110 s
   figures: bench_stream_symbols_per_cycle=1 bench_latency_cycles=13 bench_update_interval_symbols=4096 bench_phase_update_cycles=280 bench_tune_interval_symbols=4098

The new check of the exit was seen to fail once: a scratch copy of the bench
that sends the disabling beat one cycle early, so that ENABLE falls in
t\ :sub:`e` + 1 and the estimate is ignored, stops release 1.0's skews run
with "subcarrier 3 must be IDLE, with the hit decided before ENABLE fell
sent to the loop".

Not checked
-----------

- The other runs still send square edges, so a step of one in them would
  still be measured late. Their figures are 280, which a hidden step could
  only have raised.
- A hit whose word equals the old one shows no change and is not measured
  (four such updates in release 1.0's skews run).
- The bench's figure counts a free cycle in the first slot after the load,
  as the first version of the extended run showed. The specification's count
  ends at the phase register.
- Coverage, mutants and gate simulation of the sign-off command were not
  run on the changed bench.
- L other than 8 was not simulated. The last word that a lag uses is
  N - 1 + L/2 - 1 = 254 at every even L.
