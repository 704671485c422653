Partition to GDS (P6)
=====================

P6 takes the placed partition of P5 through the clock tree, global and
detailed routing, extraction and GDS with `make trb_part`, on the flow of
this commit at 8 threads. Timing below is functional mode with scan_en low,
5% derates and 28 ps of setup uncertainty. Figures before extraction are
estimates from placement or global routing.

Clock tree
----------

The tree builder first stopped on its dummy loads:

::

   [ERROR CTS-0118] No phyiscal master cell found for dummy cell INVx3_ASAP7_75t_SL.

The flow now builds the tree without dummy loads. The four banks' clock pins
are taken off the net before the tree is built and hung on the nearest leaf
of the register tree after it (5.9 to 11.8 µm from the leaf's driver), so that
the banks are not clocked on a macro tree of their own. The twelve clock gates
get a short tree, and the builder delays the register tree behind them by two
buffers to balance the two.

::

   4_cts_tree: setup WNS -83.6 ps, TNS -6906.3 ps, hold WNS -37.8 ps
   [INFO RSZ-0040] Inserted 220 buffers.
   [INFO RSZ-0032] Inserted 1019 hold buffers.
   4_cts: setup WNS 4.4 ps, TNS 0.0 ps, hold WNS 10.0 ps

Hold is repaired at SS and FF together with scan_en free, so that the shift
paths between neighbouring scan flops get their buffers too, with a margin
of 10 ps.

Global route
------------

The first global route took the pass-start flag of the pilot generator to
the correlator accumulators on M2 and M3, where its fanout buffers saw
167 ps of slew, and the setup repair that followed needed 10 minutes to
recover 127 ps. A repair on the same tree database stopped once with
DRT-9419 (an instance unknown to the pin access that the flow had run ahead
of the global route), so the flow no longer runs pin_access there. Routing
with the router's resistance-aware mode moved those nets to M4 and M5:

==========================  ===============  ================  ===========
Global route                WNS before       TNS before        Stage time
                            repair, ps       repair, ps
==========================  ===============  ================  ===========
plain                       -127.2           -7,911            17 min
resistance-aware (P6)       -58.3            -3,826            7.6 min
==========================  ===============  ================  ===========

::

   M2              370824        151985           40.99%             0 /  0 /  0
   M3              498626        135239           27.12%             0 /  0 /  0
   M4              383702         70919           18.48%             0 /  0 /  0
   M5              367433         20334            5.53%             0 /  0 /  0
   Total          1620585        378477           23.35%             0 /  0 /  0
   5_1_grt: setup WNS 3.4 ps, TNS 0.0 ps, hold WNS 10.0 ps

Detailed route and extraction
-----------------------------

The rows are filled, decaps first, before detailed routing. A first attempt
stopped on the router's layer options, which this version takes only from
set_routing_layers (DRT-0509). Detailed routing converged in 41.5 minutes
from 10,602 violations after the first pass to none, with no antenna
violation. With the parasitics that OpenRCX extracted from the routed
database, at SS, TT and FF together:

::

   [INFO DRT-0199]   Number of violations = 0.
   final: 46988 standard cells (4386 sequential, 2.9% SLVT), 4 macros
   6_final: setup WNS 24.0 ps, TNS 0.0 ps, hold WNS 4.1 ps

Setup gained 21 ps from global route to extraction, as the routed wires
were shorter than the estimate. The worst path is now inside an
interpolator (product to rounded sum, 18 stages). The cell area that the
final report prints includes the fill.

Clock latency of the registers from the partition's clock pin, which
flow/abstract.tcl records with each view for the top's tree:

=======  =======  ========  =======
Corner   Min ps   Mean ps   Max ps
=======  =======  ========  =======
SS       194.4    210.4     248.8
TT       148.6    160.7     188.7
FF       122.7    132.8     155.0
=======  =======  ========  =======

The routed picture is images/trb_part_route.png (M3 green, M4 red, M5 blue),
drawn from the GDS by scripts/route_png.py.
