Release 1.1 from a clean checkout (run R11c)
============================================

Release 1.1 is to be signed off by one `make signoff` from a clean checkout,
which rebuilds P13, T16 and T16-eco1 and runs every sign-off configuration,
the project's checks and the hand-off. This run was made on a clean clone of
commit 6185c2d, the commit that release 1.1's README landed with, in a folder
of its own under /var/cache, with an empty build folder and nothing outside
the checkout:

::

   git clone ... && git checkout 6185c2d
   make -j2 signoff THREADS=10 SIGNOFF_THREADS=4      # started 22:58:28 UTC

Other work shared the machine while it ran (bench runs, proofs and the spare
stages on two threads each, about 4 to 6 of the 15 cores), so its stages ran
slower than in the builds of release 1.0 and 1.1.

What it reached
---------------

When it was stopped with the session, the run had built the partition (P13)
to its views and signed it off, built the top (T16) to its views, found
ECO 1's cones again and was editing them into T16's final database
(eco1-edit, then eco1-eco), while the top's sign-off ran beside it. At
04:51 UTC the top's sign-off had passed 24 checks (placement, grid, size,
structure, design, routing, equiv, crossings, parasitics, electrical,
slack, corners, macros, power, lvs, exceptions, clocks, constrained, sdc,
ir, coverage, bench, rtl, gatesim) and was still running mutants and drc,
so it gave no verdict.

ECO 1's cone search on the rebuilt T16 gave release 1.1's result:

::

   cones: 9122 sinks, 17 with another function
   cones: 17 sinks, 200 new cells, 125 existing nets or constants, written to build/eco1/cones.tcl

The edit (eco1-edit, 2,462 s) then passed its own comparison with the
patched synthesis, as in release 1.1:

::

   eco: 23001 standard cells (3598 sequential, 1.7% SLVT), 12 macros
   cones: 9122 sinks, 0 with another function
   cones: PASS, every sink of build/eco1/5_2_edit.v has the function of build/eco1/1_synth.v


Comparison with the README
--------------------------

The partition's sign-off wrote its 16 figures into runs/signoff.csv of the
clone (``--record``), and the file is byte for byte the one committed with
release 1.1: every figure of P13 is the same (setup +6.127 ps at SS, hold
+3.276 ps, 25.733 mW, 44,870 synthesized cells, die 15,253.9 µm², bench
figures 1, 13, 4,096 and 280). The function checks of the changed bench
(README, release 1.1) later read this run's P13, copied into another build
folder.

::

   SIGNOFF PASS trb_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check was not applicable in the clone, which has no copy of the
locked limits beside it, as in the rebuild of release 1.0.

The top's stages reproduced T16's lines as far as they went. The eco stage
of the clean run printed what release 1.0's closing run printed for T16
(runs/closing.rst), line for line:

::

   eco: extracted route has 5 slew and 0 capacitance misses, hold WNS -1.3 ps
   eco: 28 nets to route again
   eco: extracted route has 0 slew and 0 capacitance misses, hold WNS 4.1 ps
   eco: 159 threshold-voltage swaps, 0 cells refused
   eco: extracted route: setup WNS -1.3 ps, TNS -1.3 ps, hold WNS 24.6 ps at SS (functional mode)
   eco: repeater eco_setup_0 at (38.2, 110.2) um: wire1465/Y to _27147_/A, 32.2 ps of wire, path slack -1.3 ps
   eco: repeater eco_setup_1 at (86.9, 102.5) um: place4658/Y to u_config.acq_threshold_write$_DFF_P_/D, 98.8 ps of wire, path slack -1.3 ps
   eco: 4 nets to route again


Stage times
-----------

=====================  =========  =================================
Stage                  Time       Note
=====================  =========  =================================
trb_part-synth         202 s
trb_part-place         836 s
trb_part-cts           510 s
trb_part-grt           787 s
trb_part-drt           3,483 s
trb_part-eco           695 s
trb_part-final         179 s
trb_part-abstract      147 s
trb_top-place          203 s
trb_top-cts            499 s
trb_top-grt            712 s
trb_top-drt            5,664 s    shared machine, load 10 to 16
trb_top-eco            4,076 s
trb_top-final          222 s
trb_top-gds            37 s
eco1-cones             25 s
trb_top-abstract       264 s
eco1-edit              2,462 s
=====================  =========  =================================

What was not done
-----------------

The run did not finish within the session that started it, so it gave no
verdict: the stages after those listed above, ECO 1's edit and repair,
the sign-off of the top and of the ECO'd top, the project's checks,
check-faults and the hand-off were not reached, and the make command has no
exit status. It was stopped with the session. The top's detailed route took
94 minutes, against 54 in release 1.0's closing run (runs/closing.rst), on
the shared machine. A clean run of release 1.1 therefore still
has to be made, on a machine that it does not share, early in a session.
