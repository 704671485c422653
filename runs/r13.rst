Release 1.3: the top laid out again (runs T17, T18, T19 and T18-clk)
=====================================================================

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
  within 20 ps of the slew limit at SS (flow/eco_slew.tcl) in
  build/r13/final. From T18 on, the stage r13-fill adds M6 fill to the via
  stacks of the channel's VDD strap (flow/trb_top/strap_fill.tcl) in
  build/r13/layout. From T18-clk on, the stage r13-clock balances the
  partitions' clock branch on the extracted route
  (flow/trb_top/eco_partition_clock.tcl), and the stages r13-layout-final to
  r13-layout-abstract write the final database, GDS and views in
  build/r13/clock (T17's were in build/r13/final, T18's in build/r13/layout).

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

Sign-off and checks
-------------------

The partition base, rebuilt on the same empty build folder (``make
trb_part THREADS=10``, then ``make base12-part THREADS=2``), gave SIGNOFF
PASS with ``signoff run signoff/trb_part_base12.toml --release`` (30
checks; record 18 of 18 within 2% of P13-base12's figures of release 1.2;
runs/signoff_trb_part_base12_release_r13.txt).

On T17, ``signoff run signoff/trb_top_r13.toml --only
design,bench,size,placement,routing,power,parasitics,slack,constrained,exceptions,electrical
--record`` passed all eleven checks and wrote 19 figures to
runs/signoff.csv (runs/signoff_trb_top_r13_record.txt):

::

   PASS  electrical   13 of 13 items passed, 66 s
   PASS  slack        36 of 36 items passed, 68 s
   PASS  power        4 of 4 items passed, 175 s
   figures: ... synth_cells=18222 die_area_um2=71851 cell_area_um2=3589.1 wire_length_um=4.0551e+05 power_mw=167.48 period_ns=0.9412 setup_slack_ns=0.002899 hold_slack_ns=0.00367 ...

``signoff run signoff/trb_top_r13.toml --release`` then gave SIGNOFF FAIL
on T17, with 29 checks passing and ir failing
(runs/signoff_trb_top_r13_release.txt):

::

   PASS  gatesim      24 of 24 items passed, 507 s
   PASS  mutants      2 of 2 items passed, 1300 s
   PASS  drc          3 of 3 items passed, 1347 s
   PASS  record       21 of 21 items passed, 0 s
   FAIL  ir           1 of 2 items passed, 382 s
           fail drop/VDD: 1.3271 % (at most 1), 9.29 mV at wire7158 (90.558, 90.99)
   SIGNOFF FAIL trb_top-r13 (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

VSS reads 0.99% (6.95 mV). ``--only power,ir`` runs of two configurations
that named the earlier databases read 1.314% on the routed top before the
spare groups and 1.315% after them, so neither the groups nor the slew ECO
cause the miss. The drop is local: over the row channel it stays between
0.4% and 0.95% but for x 80 to 110 µm (1.14% to 1.33%, worst on the channel's
southern, outermost rails and falling to 0.7% at its centre line) and two
spots at x 320 to 330 (1.01%) and 350 to 360 µm (1.15%). Sign-off's
instance powers put 0.34 mW in the three southern rows between x 70 and
110 µm, where u_part2's clock driver (clkbuf_partition_2, BUFx16f, 15.1 µW)
stands with about ten BUFx16f repeaters that repair put on long wires
(wire7146 to wire7210, 6 µW each). Each repeater carries one bit of the
sample beat from its west port to u_input_stage.beat_data at x of about
188 µm, so it switches with the sample data in every cycle, and repair put
them halfway, on the channel's southern rows. Between x 70 and 110 µm and
y 90.4 and 92.7 µm, 127 such repeaters (wire* and place*) draw 0.43 mW of
the 0.51 mW of that area's 636 cells. The row at y 90.45 µm carries 0.57 mW,
the most of any channel row, 0.24 mW of it in the clock tree's buffers. T16,
with the same floorplan and grid, read 0.92% on VDD.

An own probe (scripts/ir_probe.tcl) on T17 with those cells moved four rows
into the channel gave the same worst drop there, but the probe feeds the
grid differently from sign-off (its worst node is at a register file, 3.85%)
and was not taken as evidence either way.

A routed ECO on T17 (a scratch script, not kept) then moved the 285
repeaters of the sample bits and the 51 clock trunk buffers and register
file taps that stood within 3 µm of the row channel's edges to its centre
line, legalized them with every other cell locked and routed the 529
changed nets again (0 violations). ``--only power,ir,slack,electrical,parasitics``
on it made things worse:

::

   fail drop/VDD: 1.3484 % (at most 1), 9.44 mV at clkbuf_leaf_61_clk_regs (90.882, 92.07)
   fail setup/func/SS: -0.09864 ns (at least 0), u_loop.period_ended$_SDFF_PN0_/QN to u_loop.update_sum[16]$_DFF_P_/D; 43 of 8473 endpoints miss
   fail hold/func/FF: -0.10048 ns (at least 0), u_part0/est_valid[0] to u_acquisition.g_lane[0].est_valid_q$_SDFF_PN0_/D; 389 of 8468 endpoints miss
   fail slew/func/SS: 56 pins over; worst u_input_stage.beat_data[222]$_DFF_P_/D 0.8218 ns (at most 0.32)

The drop is therefore not a matter of the outermost rails alone: the same
current a few µm further in drops as much, so it is the current of that
stretch of the channel against its grid. Moving the trunk buffers upset the
clock tree's balance, and the moved repeaters lengthened their wires. The
ECO was dropped, and T17 stays as above. The next layout should spread the
sample bits' repeaters along the channel (or shorten their wires by the
beat registers' place) and give that stretch of the channel more grid,
judged at placement with the probe calibrated against sign-off first.

``make checks-r13`` passed on T17 over P13-base12:

=============================  ==========================================================
Check                          Result
=============================  ==========================================================
flat timing, func              setup +2.9 / +160.0 / +220.0 ps, hold +25.3 / +13.3 / +2.9
                               ps at SS / TT / FF
flat timing, shift             setup +434.2 / +541.4 / +611.9 ps, hold +25.3 / +13.8 /
                               +2.9 ps
clock insertion and skew       341.1 to 419.7 ps (78.6 ps) at SS, 260.9 to 324.5 ps
                               (63.6 ps) at TT, 216.1 to 271.2 ps (55.1 ps) at FF, over
                               21,343 flops on clk; refclk 31 flops within 1.3 ps
scan flush                     20 chains, 1,090 to 1,205 flops on clk and 31 on refclk
floorplan                      channels 11.832 to 11.904 µm, 748 spare cells in 22
                               groups, every flop within 55.1 µm of a group centre
SLVT share                     2.88% of 24,578 logic cells (2.10% in the partition base)
reset, latency                 9 signals defined; 14 of 16 and 280 of 300 cycles
=============================  ==========================================================

T18: a VDD strap over the row channel
-------------------------------------

The cause
~~~~~~~~~

The drop map of T17's sign-off run (ir/VDD.voltage.csv), read row by row
over the channel, falls from 9.3 mV on its southern rails (y 90.45 µm) to
3.3 mV on its northern rails (y 99.09 µm) in the hot columns, and from
about 4 to 2 mV elsewhere along it. The grid of T17 (read from its
database) explains it:

- The channel's M5 straps run from y 90.427 to 99.632 µm.
- The M8 pattern puts VSS on the channel's centre line (93.165 to 94.765 µm)
  and VDD on its edges, at 88.13 to 89.73 µm and 98.2 to 99.8 µm. The
  southern VDD strap lies over u_part2's edge and halo, where the channel's
  M5 straps do not reach, so it has no via stack to them.
- So every VDD rail of the channel was fed from the stacks at y 98.9 µm
  alone, the southern rails 8.5 µm along 0.12 µm M5 straps, while VSS was
  fed from the centre line. The sample bits' repeaters and the clock
  buffers in the southern rows drew their current over the longest path.

The probe
~~~~~~~~~

A scratch copy of T17's final database with one more VDD M8 strap drawn
over the channel's southern rows (1.6 µm from y 90.43 µm, 74 stacks down to
the VDD M5 straps and 18 vias up to the VDD M9 straps) was given to
sign-off's own ir check (``--only ir`` on a configuration that named that
copy):

::

   PASS  ir           2 of 2 items passed, 183 s
   drop/VDD: 0.87929 % (at most 1), 6.15 mV at u_deskew1.u_rf.u_regfile (374.452, 149.952)
   drop/VSS: 0.99257 % (at most 1), 6.95 mV at u_deskew1.u_rf.u_regfile (374.452, 149.184)

The worst VDD node in the channel fell from 9.29 mV to 3.82 mV (at
clkbuf_partitions, (190.1, 94.77) µm), and the worst of the die moved to
the register files, as in T16. VSS is unchanged.

The layout
~~~~~~~~~~

flow/trb_top/floorplan.tcl now draws that strap where CHANNEL_VDD_STRAP is
set, and r13.mk sets it for release 1.3's floorplan alone. pdngen drew no
strap for a second M8 stripe of the core grid (offsets 91.25, 92.0 and
60.0 µm, with and without -nets and -number_of_straps, were tried on a
scratch floorplan), so the script draws the strap and copies the vias of
the channel's VSS stacks onto each VDD M5 and M9 strap it crosses:

::

   floorplan: channel VDD strap on M8 from 90.450 um, stacks to 74 M5 straps and 18 M9 straps
   [INFO PSM-0040] All shapes on net VDD are connected.

``make r13 THREADS=10`` then ran every stage from the floorplan in the same
build folder (commit 070d154); the partition and its base were up to date.
Placement gave 20,360 cells as in T17, and global routing ended with no
overflow (455,184 µm). Detailed routing took 32 minutes and ended with 0
violations. The eco stage found more to repair than in T17, as the clock
and signal wires in the channel pass the new stacks' M6 and M7 pads:

::

   eco: extracted route has 22 slew and 0 capacitance misses, hold WNS -6.2 ps
   eco: extracted route has 15 slew and 0 capacitance misses, hold WNS 2.3 ps
   eco: 309 threshold-voltage swaps, 0 cells refused
   eco: extracted route: setup WNS 1.2 ps, TNS 0.0 ps, hold WNS 25.0 ps at SS (functional mode)
   spares: 748 cells in 22 groups, group centres at most 9.9 um from their anchors
   eco: 19 load pins above 300.0 ps at SS
   eco: 19 repeaters for slew

The slew ECO put nine repeaters on the loads of one net (wire10800, 321 to
322 ps) and five on the sample bits' wires to u_input_stage.beat_data (up
to 350.6 ps).

M6 fill on the new stacks
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --release`` on that layout failed drc with 296 markers of
M6.AUX.3 ('M6 may not bend'), four at each of the 74 new stacks, and ir
failed only because the pending row of T17's miss had nothing left to
cover (both drops passed). pdngen adds to each of its own stacks an M6
rectangle (DRCFILL) over the pads of the via from M5 (46 x 288 nm) and the
via to M7 (54 x 266 nm); the copied stacks had only the two pads, which
cross. flow/trb_top/strap_fill.tcl adds that rectangle to each stack of the
channel's VDD strap on the routed database, in the stage r13-fill, before
the final database, GDS and views (build/r13/layout):

::

   strap_fill: M6 fill on 74 via stacks of the VDD strap at y 91.250 um

The rectangle adds only the corners between the two pads, but sign-off's
routing check on the first filled layout found one M6 wire within spacing of
a corner (VDD and net5095 at (164.089, 91.073) µm). The stage therefore
routes again incrementally with every cell locked: the router read that one
violation and mended it in its third pass (0 violations), moving no cell.
The floorplan's stacks still lack the fill: a layout that starts again from
the floorplan gets it from this stage.

Clock skew across the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make checks-r13`` on T18 passes every check but the clock tree's: at SS
the flops of all levels span 328.7 to 437.9 ps after clk, 109.2 ps against
the 100 ps limit (T17: 341.1 to 419.7 ps). Every top flop after 418.4 ps
hangs below one branch buffer, clkbuf_5_13_0_clk_regs (BUFx12f at (21.2,
91.0) µm), whose net reaches 18 leaf buffers between x 66 and 106 µm in the
channel. Its route took 146 µm of wire in T18 (M6 78 µm, M7 43 µm) and
126 µm in T17 (M6 86 µm, M7 22 µm): the buffer stands in the row that the
new stacks cross, and its far leaves took a 136 ps slew at SS. The
partitions' first flops came 12 ps earlier than in T17.

Two routed ECOs with flow/eco_clock.tcl (the buffer moved, resized to
BUFx16f, legalized with every other cell locked, and its two nets routed
again) made it worse, and neither was kept:

=====================================  =====================================================
Buffer moved to                        Result (flat STA and sign-off's slack and electrical)
=====================================  =====================================================
the centre of its loads, (86.9, 95.3)  branch 437 to 451 ps at SS; its input wire took
µm                                     34.5 ps with a 117 ps slew; hold at FF -18.9 ps on
                                       17 endpoints (u_part0/est_lag[0] to
                                       u_acquisition.g_lane[0].error[7])
the channel's middle rows at the same  far leaves' input slew 449 ps, branch up to 562 ps
x, (21.3, 95.3) µm                     at SS; setup -107.5 ps, hold -113.1 ps at FF; the
                                       new route was not traced
=====================================  =====================================================

flow/eco_clock.tcl stays in the tree outside every stage, set as in the
second row. T18 is the layout with the M6 fill and without either ECO.

Sign-off and checks of T18
~~~~~~~~~~~~~~~~~~~~~~~~~~

P13-base12's release run was repeated in the same build folder, where make
found the partition and its base up to date: SIGNOFF PASS, 30 checks, 18 of
18 figures recorded (runs/signoff_trb_part_base12_release_r13.txt).

On T18 before the fill stage, ``--only
design,bench,size,placement,routing,power,parasitics,slack,constrained,exceptions,electrical
--record`` passed all eleven checks and wrote T18's 19 figures to
runs/signoff.csv in place of T17's (runs/signoff_trb_top_r13_record.txt).
On T18 with the fill, ``signoff run signoff/trb_top_r13.toml --release``
gave SIGNOFF PASS (runs/signoff_trb_top_r13_release.txt):

::

   PASS  routing      6 of 6 items passed, 262 s
   PASS  ir           2 of 2 items passed, 347 s
   PASS  drc          3 of 3 items passed, 1041 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS trb_top-r13: 30 passed; not applicable: frozen, antenna, rebuilt, faults

===========================  ==========================================================
Figure                       T18 (sign-off)
===========================  ==========================================================
static drop                  VDD 0.879% (6.15 mV at u_deskew1's register file), VSS
                             0.992% (6.95 mV at u_deskew0's)
setup, hold                  +4.7 ps at SS (u_acquisition.g_lane[2].error[4] to
                             report_error_sum[23]), +2.1 ps
clock tree of the top        360.5 ps mean latency at SS, 71.7 ps skew, port skew
                             46.8 ps (limit 47.06 ps)
power                        167.58 mW
mutants, coverage            96.7% and 95.0%; lines 99.3%, branches 98.4%
cells, wire                  24,893 placed; 409,849 µm
===========================  ==========================================================

``make checks-r13`` on T18 over P13-base12 passes every check but the clock
tree's (above): flat timing +4.7 ps setup at SS and +1.3 ps hold at FF,
both modes and every corner; insertion 437.9 ps at SS; skew 109.2 ps at SS
(over the limit of 100 ps), 91.6 ps at TT and 81.7 ps at FF; 20 chains
flushed; floorplan, spare distribution (farthest flop 55.6 µm from a group
centre); SLVT 3.14% of 24,893 cells; withdrawn SRAM; reset; latency 14 of
16 and 280 of 300 cycles. ``make check-faults-r13`` passes.

Why the levels spread: the partitions' branch
---------------------------------------------

Read again, T18's spread has a second cause besides the late branch. At SS
the top's flops span 360.1 to 437.9 ps (77.8 ps) and the partitions' 328.7
to 371.3 ps (35.3 ps inside each), so the partitions sit at the early end of
the top's span; centred in it, they would leave the spread at the top's own
77.8 ps, late branch and all. The partitions' registers come at their clock
pin's arrival plus the latency of the partition's view (mean 208.7 ps at SS),
and clock.tcl balances that branch against the top's registers at the tree
stage, on estimated wires. Its log for T18:

::

   clock: top registers at 347.2 ps, partition latency 208.5 ps, so partition pins are due at 138.7 ps
   clock: partition pins at 151.8 ps after 0 delay stages, due at 138.7 ps
   clock: top registers at 373.2 ps after 1 delay stages at the port, partition registers at 347.1 ps

The partitions were 13.1 ps late, and the one BUFx16f stage that the rule
then puts at the clock port, ahead of the top's tree, swung them to 26.1 ps
early. Extraction of the routed top added 12 ps more to the top's registers
than to the partitions' pins. A scratch script (the arrivals of every top
register and of the four partition pins at SS, with the flow's estimates
after the tree and after global routing and with the extraction at the end;
on T18's final database it gives the clock check's 360.1 and 437.9 ps)
read:

=====================  ===============================  ===================  ================
T18 at                 Top registers, mean (min to      Partition pins       Partitions early
                       max), ps                                              by (means), ps
=====================  ===============================  ===================  ================
tree (placement RC)    372.0 (348.8 to 418.0)           150.9 to 151.7       12.2
global route           365.8 (340.5 to 422.3)           136.7 to 138.4       19.8
final, extracted       385.8 (360.1 to 437.9)           136.0 to 143.1       37.6
=====================  ===============================  ===================  ================

(The tree-stage row reads the partitions' trunk on M5; clock.tcl reads it on
M6, as it is routed, which gave 138.6 ps after the port stage.) The
partitions' registers thus came 37.6 ps before the top's on the extracted
route, where the flow meant them to meet.

T19: a layout from the floorplan, stopped at global route
---------------------------------------------------------

T19 changed three things in the flow of commit 765d081 (runs/r13_t19.patch,
written by git diff): the floorplan draws each stack of the channel's VDD
strap whole, with its M6 rectangle, so that r13-fill is not needed;
clock.tcl, with CLOCK_BALANCE = range in the r13 stages, takes chain or port
stages one at a time only while each brings the centre of the partitions'
span closer to the centre of the top's; and every clock buffer in the rows
under the strap moves to the first row above it before the tree's detailed
placement. Placement came out cell for cell as T18's (the floorplan's DEF
differs only by the 74 M6 rectangles). The tree stage:

::

   clock: without delay stages: top registers 324.4 to 394.1 ps, partition registers 345.6 to 380.9 ps, centres -4.0 ps apart, spread 69.7 ps
   clock: after 0 chain stages and 0 stages at the port: top registers 324.4 to 394.1 ps, partition registers 345.6 to 380.9 ps, centres -4.0 ps apart, spread 69.7 ps
   clock: moved 46 clock buffers from the rows under the channel's VDD strap (90.450 to 92.050 um) to the row at 92.070 um

Global routing had no overflow (454,490 µm, WNS -35.4 ps, hold +7.7 ps,
against T18's -41.7 and +9.9 ps), but the same script read the top's
registers at 312.4 to 438.7 ps at SS with the partitions' pins at 148.4 to
152.6 ps, a spread of 126.3 ps over all levels (T18 at the same stage:
about 93 ps; the partitions' first register counted 192.7 ps after its pin,
as in T18's extracted flat timing). The latest leaves were again those of
clkbuf_5_13_0_clk_regs, 16 ps later than in T18 although the port stage was
gone: from that buffer's output to leaf 97's took 110.3 ps, wire and BUFx8
together, and the buffer stood at (21.2, 91.3) µm, back in the strap's rows.
Detailed placement had put 35 of the 157 branch, tap and delay buffers back
into those rows (40 of 158 in T18), so the move did not hold. Why that net
came out slower than in T18 was not traced further. Its topology is the
tree builder's, which gives the 18 leaves between x 66 and 106 µm a driver
at x 21 µm, and none of T19's changes reaches that. T19 was stopped before
detailed routing, and its changes were taken out of the flow.

T18-clk: the partitions' branch balanced on the routed top
----------------------------------------------------------

T18-clk is T18's final database with the partitions' branch balanced on its
own extraction: the stage r13-clock extracts build/r13/layout's database
(flow/eco_rc.tcl) and runs flow/trb_top/eco_partition_clock.tcl, which
reads the mean arrival of the top's registers and of the partitions'
(pin plus the view's mean latency) at SS, and puts BUFx16f stages ahead of
clkbuf_partitions while each brings the stages' delay closer to the
partitions' lead. A stage's delay is read from the first stage's input to
the driver's, since an edit drops the extracted parasitics of the nets that
it changes. The new cells are legalized with every other cell locked, and
only the changed nets are routed again (flow/lib/eco.tcl). The top's tree
is not touched.

::

   eco_partition_clock: as routed: top registers at 385.8 ps, partition registers at 348.3 ps, partitions 37.6 ps early
   eco_partition_clock: 1 stages delay the partitions by 29.3 ps
   eco_partition_clock: 2 stages delay the partitions by 49.2 ps
   eco_partition_clock: kept 1 stages of 29.3 ps against a lead of 37.6 ps
   eco: 2 nets to route again

Detailed routing ended with 0 violations, and the stage took 474 s. The
layout's extraction gives less than the stage read: the partitions' pins
came 16.2 ps later (152.2 to 159.4 ps), and the top's registers 4.3 ps
earlier (mean 381.5 ps, 355.7 to 433.5 ps), since the clock port's net was
routed again with the stage in place of clkbuf_partitions on it. The
partitions are now 17.0 ps early by the means, against 37.6 ps. A second
stage would have brought the means closer on the extraction; the stage's
reading without the changed nets' parasitics did not show it, and it was
not tried.

Before the ECO, a scratch timing run on T18 put the margins that the shift
moves at SS: partition outputs into the top's registers +49.9 ps of setup
(u_output_stage.arrival_index[11]), and at FF the top into the partitions
+57.5 ps of hold (u_part3/s_tdata[122]).

Sign-off and checks of T18-clk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make r13 THREADS=10`` with the stages of commit 9f6f771 then wrote the
final database, GDS and views (build/r13/clock); the stages of commit
c048a15, whose r13-clock differs by a comment, rebuilt the same database and
GDS. The pictures runs/images/trb_top_r13_route.png and its smaller copy
were drawn from T18-clk's GDS with scripts/route_png.py. ``signoff run signoff/trb_top_r13.toml --release -j 10``
gave SIGNOFF PASS (runs/signoff_trb_top_r13_release.txt):

::

   PASS  clocks       16 of 16 items passed, 257 s
   PASS  ir           2 of 2 items passed, 307 s
   PASS  drc          3 of 3 items passed, 1003 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS trb_top-r13: 30 passed; not applicable: frozen, antenna, rebuilt, faults

===========================  ==========================================================
Figure                       T18-clk (sign-off)
===========================  ==========================================================
static drop                  VDD 0.879% (6.15 mV at u_deskew1's register file), VSS
                             0.992% (6.95 mV at u_deskew0's)
setup, hold                  +4.7 ps at SS (u_acquisition.g_lane[2].error[4] to
                             report_error_sum[23]), +4.4 ps at FF
                             (u_acquisition.g_lane[3].peak[12] to
                             u_status.g_lane[3].peak_bits[9])
clock tree of the top        356.3 ps mean latency at SS, 71.7 ps skew, port skew
                             46.8 ps (limit 47.06 ps)
power                        167.59 mW
mutants, coverage            96.7% and 95.0% (survivors 25 and 105); lines 99.3%,
                             branches 98.4%
cells, wire                  24,894 placed; 409,850 µm
===========================  ==========================================================

``make checks-r13`` on T18-clk over P13-base12 passed every check:

=============================  ==========================================================
Check                          Result
=============================  ==========================================================
clock tree                     flops of all levels 344.8 to 433.5 ps at SS (skew 88.7
                               ps), 264.1 to 339.7 ps at TT (75.6 ps), 218.5 to 287.1 ps
                               at FF (68.6 ps); the top's 355.7 to 433.5 ps and the
                               partitions' 344.8 to 387.5 ps at SS
flat timing                    setup +4.7 / +158.1 / +212.4 ps, hold +25.4 / +13.3 / +4.4
                               ps at SS / TT / FF in func; shift met at every corner
scan                           20 chains flushed
floorplan                      22 spare groups, farthest flop 55.6 µm from a group centre
SLVT                           3.14% of 24,894 cells (partition base 2.10%)
withdrawn SRAM                 none in the netlists or the DEF
reset, latency                 9 signals defined; 14 of 16 and 280 of 300 cycles
=============================  ==========================================================

``make check-faults-r13`` and ``make handoff-1.3`` passed on T18-clk.
``--only
design,bench,size,placement,routing,power,parasitics,slack,constrained,exceptions,electrical
--record`` on T18-clk passed all eleven checks and wrote its 19 figures to
runs/signoff.csv in place of T18's (runs/signoff_trb_top_r13_record.txt).
P13-base12's release run, repeated in the same build folder after the top's,
gave SIGNOFF PASS with 30 checks and 18 of 18 figures recorded
(runs/signoff_trb_part_base12_release_r13.txt). The first record run had
started while that run held the partition's report, and stopped in power
for want of it; it was run again.

What limits it
--------------

Release 1.3 meets every target on T18-clk with P13-base12. The margins
that are thinnest are the top's port skew (46.8 ps against 47.06 ps, from
u_input_stage.ctl_capture[0] at 403.1 ps against the mean of 356.3 ps at
SS), the top's setup at SS (+4.7 ps) and hold at FF (+4.4 ps), and VSS
(0.992% of the 1.0% share at the register files). The skew across the
levels has 11.3 ps left at SS, and its latest flops are still those of
clkbuf_5_13_0_clk_regs, whose leaves the tree builder drives from 45 to
85 µm away.
