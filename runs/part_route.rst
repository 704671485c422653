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

Sign-off of P6 and the ECO attempts
-----------------------------------

The first full `signoff run` of P6 passed every check but three:

::

   FAIL  slack        33 of 36 items passed
         fail hold/shift/FF: -0.014596 ns (at least 0), scan_in[3] to
         u_interp_y0.history[0][79]$_SDFFCE_PN0P_/SI; 125 of 9052 endpoints miss
   FAIL  gatesim      0 of 24 items passed
         %Error: trb_output_stage.sv:50: Assertion failed in trb_tb.dut.u_output_stage
   ERROR record       runs/signoff.csv has no row for trb_part

The gate-level runs failed because a check in the top's RTL fired in the
first cycle of a random start, before any reset. The checks now wait for the
first reset (commit 89a3c7f), which leaves the partition's netlist unchanged.

Shift mode gives every input port a minimum delay of 0 outside, where the
functional mode gives 20 ps, and the flow repaired hold with the functional
constraints only. The misses run from input ports to the port registers and
to the first flop of each chain, by at most 15 ps. The eco stage of the flow
(flow/eco.tcl, `make trb_part-eco`) reads the shift constraints on the routed
database, repairs hold at SS and FF with the flow's 10 ps margin, legalizes
the new buffers and routes the changed nets again:

::

   [INFO RSZ-0046] Found 190 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 224 hold buffers.

Its detailed route stopped in four attempts, 10 to 15 minutes in, on the
same pin:

::

   [ERROR DRT-1231] Pin u_interp_x1.history\[0\]\[73\]$_SDFFCE_PN0P_/SI does not have access point

==================================================  ==========================
Attempt                                             Result
==================================================  ==========================
legalize all cells, reroute nets of moved cells     DRT-1231, 112 violations
old cells locked                                    DRT-1231, 267 violations
and wires removed from the new cells' neighbours    DRT-1231, 141 violations
and a placement blockage beside that flop           DRT-1231, 141 violations
==================================================  ==========================

The flop itself is not moved in the later attempts and no new buffer is on
its nets, so the cause is still open. The eco stage stays out of the chain,
the final stage reads the detailed route of P6, and the shift-mode hold
misses stand in signoff/pending. The next pass is to repair hold in shift
mode already at the clock tree and global route, where no routed wire is in
the way.

Outline at RTL freeze
---------------------

The sign-off run of P6 measured the partition's placed area:

::

   cell_area_um2 6307.67, macro_area_um2 1444.61, core_area_um2 15776.29
   utilisation_pct 49.53 (cells, taps and macros over the core)

That is 7,815 µm² of cells, taps and banks. At 52% it needs a core of
15,028 µm², so with the height of 90.99 µm kept the die becomes 167.238 by
90.99 µm (15,217 µm²), as doc/spec.rst records. P6 keeps 175.5 by 90.99 µm.

Shift-mode hold at the tree and global route (P7)
-------------------------------------------------

P7 rebuilt the partition from P6's placement on commit 0ea5be3, whose clock
tree and global-route stages repair hold a second time with the shift
constraints (repair_shift_hold in flow/lib/route.tcl), after the functional
pass with scan_en free:

::

   4_cts   [INFO RSZ-0046] Found 769 endpoints with hold violations.   (functional, scan_en free)
           [INFO RSZ-0032] Inserted 1019 hold buffers.
           [INFO RSZ-0046] Found 191 endpoints with hold violations.   (shift)
           [INFO RSZ-0032] Inserted 264 hold buffers.
   5_1_grt [INFO RSZ-0032] Inserted 79 hold buffers.                   (functional, scan_en free)
           [INFO RSZ-0032] Inserted 1 hold buffers.                    (shift)

The detailed route ended with 0 violations (10,780 after the first pass,
36.5 minutes). The full sign-off run of P7 left one item open:

::

   OPEN  slack        35 of 36 items passed
         fail hold/shift/FF: -0.00156 ns (at least 0), scan_in[0] to
         u_peak_fit0.square[158]$_DFF_P_/SI; 1 of 9052 endpoints miss

The flow could not see that path. The endpoint sits behind the peak fit's
clock gate, and the shift constraints hold scan_en, and so the gate's test
enable, at 1, where OpenSTA passes no clock edge through an ICG: in the
flow's session the path was unconstrained,

::

   Endpoint: u_peak_fit0.square[158]$_DFF_P_ (rising edge-triggered flip-flop)
   Path Group: unconstrained

while sign-off times gated registers in shift mode. With scan_en left free
the flow read the same path at +0.12 ps at FF, 1.7 ps above sign-off's
figure. repair_shift_hold still has that gap (a known weakness in the
README); it is not changed yet, since a change to flow/lib/route.tcl reruns
both levels from the clock tree.

Threshold-voltage ECO (P8)
--------------------------

The eco stage (flow/eco.tcl), now in the chain between detailed route and
final, extracts the routed database and swaps cells for their twins of
another threshold voltage, which have the same footprint and pin shapes, so
that no wire moves: RVT for the data cell nearest the endpoint of each hold
path under 5 ps (shift mode with scan_en free, and functional mode), as long
as the functional setup slack through the cell stays above 20 ps. Its first
version also slowed clock buffers that `[$path pins]` returns for the launch
clock (14 swaps, functional setup from +25.0 to +13.4 ps); cells of the
clock network are now left out. On P7's route it made four swaps
(build/trb_part/reports/5_3_eco_swaps.txt):

::

   input4757 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R
   place2892 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_R
   input4756 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R
   place2866 BUFx10_ASAP7_75t_L BUFx10_ASAP7_75t_R
   # func: setup WNS 25.0 ps, hold WNS 5.8 ps
   # shift: setup WNS 5736.6 ps, hold WNS 2.2 ps

The path from scan_in[0] has no further cell to slow (its other buffer is
RVT already), so it stays at +2.2 ps in the flow's reading. P8 is P7's route
with these swaps, on commit 244ac36.

The first eco stage extracted the database in the same session that wrote
5_3_eco.odb, and extraction drops the router's patches. Sign-off's routing
check of that P8 failed on them:

::

   FAIL  routing      5 of 14 items passed
         fail rules/Min_Area/M2: 16301 in .../routing/violations.txt
         fail rules/Corner_Spacing/M3: 3051 in .../routing/violations.txt
         note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The same run passed slack in every mode (36 of 36 items). The stage now
extracts in a session of its own (flow/eco_rc.tcl, commit f2edd2c); the
swaps and the partition's views came out byte for byte the same.

The partition on the 52% outline (P9)
-------------------------------------

P9 is `make trb_part` on commit 97654a4 and its successors up to 043790e:
the outline of 171.72 x 88.83 µm, chains that end on the flop nearest their
scan_out pin, and the shift hold repair with scan_en free. Its build folder
was on a machine that was later replaced; the figures are from its final
report as written down when it ran.

::

   6_final: setup WNS +11.9 ps at SS, hold WNS +4.3 ps, 47,066 logic cells
   registers' clock latency at SS: mean 229.3 ps

Its first eco stage left 11 pins over the slew limit on the extracted
route. All 11 were nets of the scan enable: the flow holds scan_en at 0 by
case analysis in functional mode, and repair_design leaves a net held
constant alone, at global route and in the eco stage alike. The eco stage
now frees scan_en for its repair (flow/eco_fix.tcl); rerun on P9's route it
added one buffer and rerouted two nets with no violation. Global route had
the same cause and frees scan_en for its repair from commit 4a6dd53, which
the closing run builds; P9 was not rebuilt with it.
