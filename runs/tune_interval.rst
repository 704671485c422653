Tuning interval at the longest handshake
========================================

Interface of the timing recovery bank (section Period length) bounds the
tuning transfers of two consecutive periods that each hold a hit to F + S + 7
sample beats, 4,104 at L = 8. Of that, F + S is the longest distance between
the two period ends, which an edge miss at the upper edge of the lags gives.
The 7 beats cover the handshake, whose wait from the request to tune_req can
differ between two transfers by up to one refclk period (6.8 clk cycles).
ECO 1's acquire run measured the transfers across an edge miss 4,097 sample
beats apart, so the two waits were almost equal, and the largest interval of
the run was 4,098 (runs/eco1.rst). The 7 beats were never exercised.

Worst refclk phase
------------------

In rtl/trb_loop.sv the request (tune_request) rises five cycles after the
period check, in t\ :sub:`e` + 7. In rtl/trb_tune.sv it passes a two-flop
synchronizer (trb_sync) on refclk, and tune_req rises on the next refclk edge
after the synchronizer shows it, so tune_req rises on the third refclk edge
after the request. With the first of those edges a time d after the request,
the wait is 2 refclk periods plus d, where d is more than 0 and at most one
refclk period. The waits of two requests therefore differ by less than one
refclk period, and by almost a whole one only when d is near 0 for the first
request and near one refclk period for the second.

Across the edge miss the requests are F + S = 4,097 cycles apart. The bench's
clk runs at 942 ps, because its half period of 0.4706 ns is rounded to the
picosecond (sign-off's bench check reports "period_ns is 0.9412; the runs
applied 0.942 ns"). 4,097 cycles of 942 ps are 603 refclk periods and 0.174
ns, so over the interval the refclk edges move 0.174 ns earlier against clk.
A refclk edge that falls less than 0.174 ns after the first request is
therefore followed by a second request that rises less than 0.174 ns after an
edge, and that request waits 6.4 - 0.174 = 6.226 ns longer than the first.
This is the worst phase at this relation of the two clocks. At exactly 6.8
clk cycles a refclk period (clk at 941.2 ps), the edges would move by 3.30 ns
over the same interval, and by calculation the transfers could then be at
most 603 refclk periods, 4,100.4 clk cycles, apart. That relation was not
simulated, since the bench's time precision is 1 ps.

Change to the bench
-------------------

The acquire run's edge part in ECO 1's bench (the tb hunks of
eco/trb_eco1.patch) now sets the refclk phase once the window of the edge
miss is captured, 279 cycles before the first request. It lengthens one low
phase of refclk by less than one refclk period so that a rising edge falls
half the slip (0.087 ns) after the clk edge of the first request, and keeps
the 6.4 ns period. No handshake is open then. After the second transfer the
run measures both waits from the requests' clk edges, and it fails when the
second is not at least 6.4 ns less the slip longer than the first, when the
two period ends are not F + S cycles apart, or when the slip exceeds 0.2 ns,
so that the run cannot lose its worst case unnoticed. The interval check is
unchanged: a transfer more than 4,104 sample beats after the last one of a
period with a hit fails the run.

Runs
----

Each run used Verilator 5.046 on one thread, after ``make eco1-src``. The
first was made on the patch of commit 3174952, before the change, and the
sign-off run on the patch of commit 10e7a66:

::

   tb/run.sh -d build/eco1/trb_top.json -j 1 -o build/tb/base acquire
   acquire    BENCH PASS   3.652 s  ... tune_interval_symbols 4098
   signoff run signoff/trb_top_eco1.toml --only bench -j 1 --out build/so_bench_eco1
   PASS  bench        16 of 16 items passed, 223 s
   figures: ... bench_phase_update_cycles=280 bench_tune_interval_symbols=4104

The acquire run of the sign-off bench gives:

::

   cycle 46276: refclk phase set for a rising edge 0.087 ns after the request of cycle 46555
   cycle 46572: 4094 sample beats since the last tuning transfer
   cycle 50675: 4104 sample beats since the last tuning transfer
   cycle 50675: the first refclk edge came 0.087 ns after the first request and 6.313 ns after the second
   cycle 50675: tune_req rose 12.887 ns and 19.113 ns after the requests
   cycle 50675: transfers across the edge miss 4104 sample beats apart with the longest handshake, the bound is 4104
   FIGURE tune_interval_symbols 4104

A scratch copy of the bench with $display probes on the model's request saw
it rise in cycles 46555 and 50652, five cycles after the period checks of
cycles 46550 and 50647, as the run assumes.

===============================================  ================  ================
Acquire run of ECO 1's bench                     Before            After
===============================================  ================  ================
Transfers across the edge miss (sample beats)    4,097             4,104
Second wait against the first                    within one cycle  6.226 ns longer
FIGURE tune_interval_symbols                     4,098             4,104
Verdict                                          BENCH PASS        BENCH PASS
===============================================  ================  ================

Two more runs show the check at work. A scratch copy of the bench with the
bound lowered to 4,103 fails at the worst case:

::

   acquire    BENCH FAIL       ? s  tune_interval_symbols 4104
   cycle 50675: error: tuning transfers of consecutive periods with a hit 4104 sample beats apart, the bound is 4103

The fault case of check-faults that runs the acquire run,
tests/cases/late_ack_lost.sh, still fails as it must, on its lost word at
cycle 62959, after the edge part has given 4,104.

ECO 2's patch still applies after the changed one without an offset
(``eco/apply.sh eco/trb_eco1.patch eco/trb_eco2.patch designs/trb_top.json
build/eco2chk``), and the acquire run of its bench (``make eco2-src``, then
``tb/run.sh -d build/eco2/trb_top.json -j 1 acquire``) passes with
tune_interval_symbols 4104.

Not checked
-----------

- The interval equals the bound, with no margin. Sign-off's goals check,
  which holds bench_tune_interval_symbols to at most 4,104, was not run,
  since --only bench leaves it out.
- RTL simulation resolves an edge 0.087 ns after the request at once. A
  real synchronizer may take such an edge either way, which only moves d
  within the range that the bound already allows.
- Coverage, mutants and gate-level runs were not repeated with the changed
  bench, and release 1.0's bench, which has no edge part, is unchanged.
- Only the transfers across the edge miss are placed. Elsewhere the run
  meets whatever phases the lengthened low phase leaves.
