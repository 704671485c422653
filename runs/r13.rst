Release 1.3: the top laid out again (run T17)
=============================================

Release 1.3 repairs four defects of release 1.2 in the top's RTL (review
rows G1 to G4). The repairs add gates across the loop's update pipeline and
the acquisition's pair sums, so the top is laid out again from the patched
RTL rather than edited in metal. The partition is unchanged and stays
P13-base12.

::

   make -j2 r13 base12-part THREADS=10

- ``make r13-src`` applies eco/trb_eco1.patch, eco/trb_eco2.patch and
  eco/trb_eco3.patch in order to a copy (build/r13/src) and writes its
  design description, whose bench runs come from eco/trb_eco3.runs.
- The stages r13-synth to r13-final run the top's flow on that copy in
  build/r13/route, against P13's views, as T16 was built.
- The stage r13-base-spares places the top's 22 spare groups into that
  database as release 1.2's top base did, timed against P13-base12's views
  (build/r13/5_3_eco.odb).
- The stage r13-slew puts repeaters on the wires whose load pins come
  within 20 ps of the slew limit at SS (flow/eco_slew.tcl), and the stages
  r13-layout-final to r13-layout-abstract write the final database, GDS and
  views in build/r13/final.

Placement
---------

The first placement stopped in legalization (DPL-0036) on one cell,
wire7264, a BUFx12f that repair_design had put on the scan input wire of
the refclk chain. scan_in[19] stands on the north edge in the channel
between u_part0 and u_part1, and the chain's first flop,
u_tune.tune_word[12], at the north-east corner beyond u_part1, so the
repair's buffers lay on a straight line over u_part1:

::

   probe: wire7264 at 224751 189155 master BUFx12f_ASAP7_75t_R
   probe:   input6594 BUFx2_ASAP7_75t_L at 192972 189498 PLACED
   probe:   wire7263 BUFx12f_ASAP7_75t_R at 292740 188128 PLACED
   sink u_tune.tune_word\[12\]$_SDFFE_PN0P_ SDFHx1_ASAP7_75t_L 368650 186829 SI

The nearest free row lay 89 µm below, beyond the legalizer's default reach
of 100 rows (27 µm). flow/place.tcl now takes the reach from
PLACE_MAX_DISPLACEMENT where a level sets it, and r13.mk sets 100 µm in
both directions for the top. The partition's placement with the edited
script is byte for byte P13's (3_place.odb and 3_place.def compared).

Route
-----

The route stages then ran as T16's did, on 10 threads. Global routing
ended with no overflow on any layer (wire length 453,287 µm) and its repair
left setup WNS at +5.2 ps on the estimate. Detailed routing took 35 minutes
and ended with 0 violations. The eco stage took 42 minutes:

::

   place: 20360 standard cells (3659 sequential, 0.5% SLVT), 12 macros
   eco: extracted route has 5 slew and 0 capacitance misses, hold WNS 3.1 ps
   eco: extracted route has 2 slew and 0 capacitance misses, hold WNS 3.2 ps
   eco: 357 threshold-voltage swaps, 0 cells refused
   eco: extracted route: setup WNS 3.6 ps, TNS 0.0 ps, hold WNS 27.6 ps at SS (functional mode)

Spare groups
------------

The first spare stage stopped in legalization on two flip-flops of group
21, in the south-east strip beside the register files, which found no free
site within the legalizer's default reach of 27 µm (DPL-0036).
flow/trb_top/spares.tcl now widens the reach where a level sets
SPARES_MAX_DISPLACEMENT, and r13.mk sets 60 µm:

::

   max displacement           35.0 u
   eco: 44 nets to route again
   spares: 748 cells in 22 groups, group centres at most 9.0 um from their anchors

The incremental route ended with 0 violations.

Slew
----

A sign-off run of the database before the groups (``--only
crossings,structure,equiv,rtl,slack,electrical,clocks``, a configuration
that named that database) passed all but electrical, which failed on one
pin in both modes at every corner:

::

   fail slew/func/SS: 1 pins over; worst u_input_stage.beat_data[163]$_DFF_P_/D 0.3683 ns (at most 0.32)
   fail slew/func/FF: 1 pins over; worst u_input_stage.beat_data[163]$_DFF_P_/D 0.3201 ns (at most 0.32)
   figures: period_ns=0.9412 setup_slack_ns=0.003647 hold_slack_ns=0.003896

Its D pin ends a 118 µm wire (39.4 fF) from a BUFx3 that placement had put
beside the sample port, with 117 ps of wire delay. The flow's extraction
gives the same slew, but the eco stage's resizer repair had left it.
flow/eco_slew.tcl, run on the database with the groups, splits the wire of
every standard-cell load pin above 300 ps at SS with a BUFx8 halfway:

::

   eco: 5 load pins above 300.0 ps at SS
   eco: repeater eco_slew_3 at (130.1, 99.2) um: place6140/Y to u_input_stage.beat_data[163]$_DFF_P_/D, slew 367.8 ps
   eco: 5 repeaters for slew
   eco: 10 nets to route again

RESULTS_T17
