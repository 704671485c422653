Top level to GDS (T5 to T7)
===========================

The top is built on the views of the routed partition (LEF, and Liberty at
SS, TT and FF each written in a session of its own), with `make trb_top`.

Global routing over the partitions (T5)
---------------------------------------

T5, the first global route of the top, did not converge. After an hour of
overflow iterations the router was still dropping the trunk nets' double
spacing one net at a time and starting its iterations again. A probe with a
single iteration showed where:

::

   M2              260864        115646           44.33%             4 /  0 / 400
   M4              262268        112251           42.80%             3 /  0 / 356
   M6              775252        188518           24.32%             6 /  0 / 1827
   Total          3276818        637226           19.45%            13 /  1 / 2584

Half of the overflowed cells had no horizontal capacity at all, and they lay
in rows 21.6 µm apart, under the M8 straps. The grid joined the partitions'
M5 supply pins to M8 with a via stack at every crossing, whose M6 and M7
pads stood the full 1.6 µm height of the strap, so every 5.4 µm a wall cut
the only horizontal layer over the partitions. The rest of the overflow was
in the row channel where the south pins of two facing partitions meet.

Three changes followed, each judged by the same probe:

==============================================  =================
Change                                          Overflow after
                                                one iteration
==============================================  =================
none (T5)                                       2,584
via stacks cut to four rows (M6 pad 0.29 µm)    1,906
and 10% of each layer kept for the detailed      577
router instead of 25%
and a soft blockage in the row channel at the    552
partition pins
==============================================  =================

The blockage was dropped again: it moved the loop's logic apart and cost
67 ps at placement for little gain. The trunk nets lose their double-spacing
rule after the tree is built. With the first two changes global routing
converged after 10 iterations with no overflow.

Clock tree (T6)
---------------

The partitions' clock pins are taken off the net before the tree is built and
driven from a branch of their own, and the top's registers are balanced to
the partitions' registers through the mean latency that each view records
(210.4 ps at SS). The register files' clock pins get a buffer each, and each
clock gate's registers are raised to the top's mean.

A probe that also delayed every early leaf of the register tree towards the
latest one (536 stages on 328 leaves) was dropped: the added depth below the
branch points doubled the on-chip variation on the loop's longest paths and
took 3,924 hold buffers.

At T6 the builder put the top's registers at 340 ps on average at SS (from
the placement estimate), the twelve clock gates whose registers came early
got one stage each, and one stage at the port brought the top's registers to
384 ps against 376 ps for the partitions' registers (their pins at 165 ps
plus the view's 210 ps):

::

   clock: 12 delay stages ahead of clock gates, top registers at 340.4 ps
   clock: partition pins at 164.8 ps after 0 delay stages, due at 151.7 ps
   clock: top registers at 384.4 ps after 1 delay stages at the port, partition registers at 375.8 ps
   3_place: setup WNS -5.2 ps, TNS -19.4 ps, hold WNS 11.1 ps
   4_cts: setup WNS 5.1 ps, TNS 0.0 ps, hold WNS -3.7 ps
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Global route and detailed route (T6)
------------------------------------

::

   5_1_grt_before_repair: setup WNS -22.5 ps, TNS -560.7 ps, hold WNS -0.5 ps
   Total          3951024        667911           16.90%             0 /  0 /  0
   5_1_grt: setup WNS 4.5 ps, TNS 0.0 ps, hold WNS 5.9 ps

The first pass of detailed routing took 21.5 minutes and left 11,851
violations, most of them on M2 (end-of-line keep-out, shorts and spacing),
against 10,602 on the partition. The later passes brought them down to 66
after 70 minutes and to 43 after twelve passes:

::

   [INFO DRT-0199]   Number of violations = 11851.
   [INFO DRT-0199]   Number of violations = 2224.
   [INFO DRT-0199]   Number of violations = 74.
   [INFO DRT-0199]   Number of violations = 66.
   Viol/Layer          M3     V3     M4     M5     M6
   Metal Spacing        0      0     12      9      4
   Short                1      0     24      5      0

The route was stopped in its thirteenth pass, after two passes at 43, so
T6 has no final database, GDS, views or sign-off run yet. The router's report after
ten passes (build/trb_top/reports/5_2_route_drc.rpt-10.rpt) places all 43
remaining violations in two spots, every one of them against VSS:

::

   Short M4 386.4080 83.1480 net:m_axis_tdata[14] net:VSS
   Short M5 286.4640 91.1280 net:ctl_lag_base\[67\] net:VSS
   Metal Spacing M5 281.0160 91.1280 net:ph_word\[49\] net:VSS

========================================  ======  ===========================
Place                                     Count   Nets
========================================  ======  ===========================
east die edge, x = 386.4 µm, M3 and M4    28      m_axis_tdata pins against VSS
top edge of the south partitions,         15      pins of u_part2 and u_part3
y = 91.13 µm, M5                                  (est, ph, ctl) against VSS
========================================  ======  ===========================

Both come from the floorplan, not from congestion. On the east edge the
symbol pins sit on the die edge beside a VSS shape of the grid, and at
y = 91.13 µm the top's wires reach the partitions' M5 pins beside the ends
of the partitions' own M5 VSS straps. They are the next pass's first fix
(pins kept clear of the grid's edge shapes, and the partition pins or the
top's M5 straps moved off each other), ahead of the slow passes on M2 that
the adjustment of 0.10 may cause.

Floorplan fixes and a complete detailed route (T7)
--------------------------------------------------

Both spots of T6's last 43 violations came from the grid:

- East edge: tapcell's halo left row segments 0.6 µm wide between the
  register files and the die edge, and pdngen fed each one's rails with a
  strap pair of its own at x = 386.21 and 386.40 µm, whose M3 and M4 via
  pads stood 0.04 µm from the symbol pins on M4 at x = 386.556 µm. The
  floorplan now removes row segments under 2 µm wide before the taps are
  placed (564 of them); those straps are gone.
- South partitions: the core grid's M5 straps in the central channel ended
  0.096 µm above u_part2 and u_part3, in line with their M5 pins (the strap
  at x = 286.44 µm over ctl_lag_base[67] at 286.464 µm). The partitions'
  grid now has a halo of 1 µm on its north and south sides, and the straps
  end 1.28 µm from both rows of partitions.

T7 was the probe of this floorplan (commit 0ea5be3), run outside the build
folder on P6's views while the partition was rebuilt. Global route converged
with no overflow (setup +5.4 ps, hold +10.0 ps), and the detailed route
ended clean after 88 minutes on 7 threads beside the partition's route:

::

   Number of violations after each pass: 11390, 2706, 2073, 91, 16, 15, 15, 0
   [INFO DRT-0198] Complete detail routing.

The 15 that held for two passes included three at the west edge (sample
pins on M3 and M4 against the first M5 strap pair's via pads at x = 0.24 and
0.43 µm); the stubborn-tile pass cleared them. The same build on P7's views
in the build folder was stopped in its detailed route when P8 replaced P7.

The top on the signed-off partition (T8)
----------------------------------------

T8 is `make trb_top` on commit 244ac36 (its eco stage ran again on commit
f2edd2c, which extracts in a session of its own) with P8's views, whose
clock view gives the partition's registers a mean latency of 211.4 ps at SS.

::

   3_place: setup WNS -5.8 ps, TNS -111.4 ps, hold WNS 10.9 ps
   clock: top registers at 383.3 ps after 1 delay stages at the port, partition registers at 377.4 ps
   4_cts: setup WNS 5.6 ps, TNS 0.0 ps, hold WNS 9.8 ps
   5_1_grt: setup WNS 5.0 ps, TNS 0.0 ps, hold WNS 10.1 ps   (no overflow)
   Number of violations after each pass: 11977, 2580, 2235, 151, 25, 3, 2, 2, 0
   [INFO DRT-0267] cpu time = 06:36:15, elapsed time = 00:55:44

The detailed route ended clean in 56 minutes on 8 threads. The eco stage
then read the extracted route: it slowed 7 cells (RVT) on hold paths and
sped up 235 cells (SLVT) on setup misses, and left

::

   6_final: setup WNS 9.3 ps, TNS 0.0 ps, hold WNS -11.7 ps

The remaining hold misses are five register-file write-data pins, with the
worst at u_deskew7 (u_output_stage.write_marker[7] to wdata_in[33], -11.7 ps
at FF). Their data paths hold only RVT buffers already, so no swap is left.
The cause is the register files' clock: scripts/clock_tree.sh on T8 puts
their clock pins at 483 to 495 ps at SS, against 345 to 409 ps for every
flop of both levels, because each pin hangs on a buffer of its own
(clkbuf_memory_*, 46 ps at FF) below a leaf of the register tree, and the
files need 50 ps of hold. The next pass drives them from the leaf without
that buffer, or repairs hold against them at the tree with a wider margin.

Flat timing and clock insertion across both levels (T8 with P8)
---------------------------------------------------------------

`make check-flat` and `make check-clock` read the final netlists of T8 and
P8 with each level's SPEF (P8's at every partition instance), in one sta
session a corner and mode:

::

   Corner Mode    Setup WNS    Setup TNS   Hold WNS     Hold TNS  Unannotated  Verdict
   SS     func        -19.3        -29.1       -1.6         -1.6            0  FAIL (setup, hold)
   SS     shift       571.7          0.0       -1.6         -1.6            0  FAIL (hold)
   TT     func        102.7          0.0       -4.7         -4.7            0  FAIL (hold)
   TT     shift       665.9          0.0       -4.7         -4.7            0  FAIL (hold)
   FF     func        175.5          0.0      -11.7        -68.2            0  FAIL (hold)
   FF     shift       721.1          0.0      -11.7        -36.5            0  FAIL (hold)

The setup misses run from partition registers to the top's scan_out ports
(u_part0/u_correlator1.g_pair[1].accumulator[18] to scan_out[3], -19.3 ps),
which the partition's Liberty view times as met at the top. The hold
misses are the register files' write data, as at the top alone (-11.7 ps),
and u_part0/est_lag[8] to u_acquisition.g_lane[0].lag[8] (-6.7 ps at FF),
a partition output that the top alone reads as met.

::

   Corner SS
   Clock   Sinks  Level     Count   Min ps   Max ps  Skew ps
   clk     flop   top        3550    367.5    409.1     41.6
   clk     flop   u_part0    4374    344.9    400.4     55.5
   clk     flop   all       21046    344.9    409.1     64.2
   clk     macro  top           8    483.3    495.0     11.7
   clk     macro  all          24    384.0    495.0    111.0
   refclk  flop   top          31     55.1     56.0      0.9
   SS: PASS

Insertion and skew over the flops of both levels pass at every corner
(limits 595 ps and 100 ps). The macro rows show the register files' clock
pins 75 to 85 ps after the latest flop, the cause of the top's hold misses.

Sign-off of T8
--------------

`signoff run signoff/trb_top.toml --record -j 14` on commit 4befc2e, with
P8's sign-off run (SIGNOFF PASS) in the build folder (runs/signoff_trb_top.txt):

::

   PASS  levels       1 of 1 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   OPEN  slack        34 of 36 items passed
         fail hold/func/FF: -0.011746 ns (at least 0), u_output_stage.write_marker[7]$_DFF_P_/QN
         to u_deskew7.u_rf.u_regfile/wdata_in[33]; 5 of 8346 endpoints miss
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 14 pins over; worst _20464_/A 0.3771 ns (at most 0.32)
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 32.889 % (at most 0.8), 230 mV at clkbuf_4_9_0_clk_regs (290.682, 101.25)
         fail drop/VSS: 20.126 % (at most 0.8), 141 mV at u_deskew4.u_rf.u_regfile (382.012, 78.864)
   SIGNOFF FAIL trb_top (not signed off): 26 passed; failed: ir; open: slack, electrical

Figures: setup +9.3 ps at SS, power 166.9 mW at TT (149.8 mW of it in the
partitions and register files), clock latency 362.4 ps and skew 38.9 ps at
the top's registers, 183,565 cells over all levels.

The first run of T8 stopped on two faults that are fixed in commit 6aa3da8.
Its gate simulation failed from seeds 1 and 3 at the first clock edge in
trb_pilot_gen's check (the checks now wait for a reset of four cycles), and
power and ir refused power.macro_mw = 0 for the register files ("must be a
macro of the layout, with a power above zero"), which is now left out.

The drop is the top's first IR result. Bucketed from signoff's
ir/VDD.voltage.csv, the worst drops lie in the central channel (VDD up to
230 mV) and the east strip (up to 128 mV VDD and 141 mV VSS), and even the
west strip and the column channel reach 14 mV, twice the 5.6 mV limit. An
M8 strap of each net crosses the central channel, so the cause is not yet
known; the channel's M5 straps reach M8 through stacks cut to four rows.

Buffer repair on the extracted route (probe on T8)
--------------------------------------------------

flow/eco_fix.tcl, the eco stage's buffer repair, was first run on a copy of
T8's routed database outside the build folder. On the extracted route it
found 25 pins over the slew limit and hold at -16.8 ps at FF, and inserted
8 buffers for slew and 21 for hold, touching 54 nets. Its incremental
detailed route did not end within the hour allowed on 4 threads, and the
probe was stopped there; the closing run's eco stage (runs/runs.rst) runs
on the rebuilt top, whose global route repairs slew with a 30% margin.
The probe's folder was on a machine that was later replaced.
