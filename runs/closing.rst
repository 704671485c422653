Closing runs
============

The closing runs build both levels on the 52% outline from a clean clone
with an empty build folder, with `make -j2 signoff THREADS=10
SIGNOFF_THREADS=4`, so that the partition's sign-off runs while the top is
built.

First clean run (P10, T10)
--------------------------

Commit 8a8fa63, cloned into an empty folder, 69 minutes until it stopped.
The partition went from RTL to its views in 36 minutes (detailed route 16
minutes on 10 threads, 0 violations). Its eco stage found no slew or
capacitance miss on the extracted route, which the scan-enable fix at global
route (commit 4a6dd53) had removed, and made four threshold-voltage swaps.

The partition's sign-off gave SIGNOFF FAIL on one check:

::

   FAIL  clocks       8 of 10 items passed, 436 s
         fail slew/func/TT: 66.548 ps (at most 60), u_pilot_buffer1.read_data[24]$_DFF_P_/CLK; 6 of 4374 pins over
         fail slew/shift/TT: 66.548 ps (at most 60), u_pilot_buffer1.read_data[24]$_DFF_P_/CLK; 6 of 4374 pins over
   SIGNOFF FAIL trb_part (not signed off): 26 passed; failed: clocks

The other 26 checks passed: setup +11.8 ps at SS, hold +3.4 ps at FF, IR
0.48% on VDD and 0.42% on VSS (limit 1.0%, fed at the landings),
utilization 51.85%, 47,064 placed cells, power 25.7 mW at TT, DRC 0,
mutants 90% and 95%, coverage 100% and 100%.

The six pins over the limit hang on two leaf nets of the register tree,
clknet_leaf_104_clk_regs and clknet_leaf_134_clk_regs. Each BUFx8 leaf
drives three flops and, since the clock-tree stage hangs the SRAM clock pins
on the nearest leaf after the tree is built, both banks of one pilot buffer.
Every other clock pin stays at or below 48.5 ps. Swapping the two drivers on
P10's extracted database gave:

::

   Leaf driver   Worst clock pin slew at TT
   BUFx8         66.5 ps
   BUFx12f       48.5 ps
   BUFx16f       42.9 ps
   BUFx24        40.5 ps

flow/trb_part/clock.tcl now sizes every leaf driver that takes an SRAM clock
pin to BUFx16f before the tree's timing repair (commit b743af7).

The top (T10) was placed and clock-balanced on P10's views (cts: setup
+1.4 ps, hold +9.7 ps; each register file's clock pins now arrive 0.9 to
30 ps ahead of their writers). Its global route did not converge: after 50
congestion iterations one gcell on M6 stayed over capacity,

::

   violation type: Horizontal congestion
       srcs: net:m_axis_tdata[214] net:net4629 net:net6811 net:m_axis_tdata[232] ...
       comment: capacity:7 usage:8 overflow:1
       bbox = (371.6400, 89.4900) - (372.2100, 90.0600) on Layer -

and the stage stopped (GRT-0116). The gcell lies over the west edge of
u_deskew4, which spanned y 81.55 to 98.35 µm in the east strip, across the
mouth of the central channel (y 88.87 to 100.70 µm). The symbol bus leaves
the output stage in the channel for east pins at y 89.7 to 92.3 µm, so it
had to cross a register file whose M5 and M8 mesh takes most of M6. The top's
floorplan now stacks the register files in two groups of four, mirrored
about the channel's centre line, which leaves the mouth open (11.16 µm
between u_deskew3 and u_deskew4).

The partition of the closing run (P11)
--------------------------------------

Commit cc336b7, cloned into an empty folder with an empty build folder:
`make -j2 signoff THREADS=10 SIGNOFF_THREADS=4`. The partition reached its
views in 50 minutes, beside a probe of the top on 6 threads (detailed route
27.5 minutes, 0 violations). The clock-tree stage sized the two leaves that
take the SRAM clock pins to BUFx16f, and the eco stage found no slew or
capacitance miss on the extracted route and made 12 threshold-voltage swaps.
Sign-off:

::

   PASS  clocks       10 of 10 items passed
         slew/func/TT 41.776 ps (at most 60), u_pilot_buffer1.read_data[24]$_DFF_P_/CLK; 0 of 4374 pins over
   PASS  ir           2 of 2 items passed
         drop/VDD 0.51014 % (at most 1), 3.57 mV at clkbuf_5_27__f_clk_regs (126.522, 66.96)
         drop/VSS 0.42171 % (at most 1), 2.95 mV at clkbuf_5_27__f_clk_regs (126.522, 67.23)
   SIGNOFF PASS trb_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

======================  ==============  ==============
Figure                  P10             P11
======================  ==============  ==============
Setup slack at SS       +11.8 ps        +6.1 ps
Hold slack (worst)      +3.4 ps         +3.3 ps
Clock pin slew at TT    66.5 ps (fail)  41.8 ps
Clock skew              44.0 ps         29.8 ps
Static drop VDD / VSS   0.48% / 0.42%   0.51% / 0.42%
Utilization             51.85%          51.84%
Placed cells            47,064          47,028
Power at TT             25.7 mW         25.7 mW
======================  ==============  ==============

The worst hold path in both modes, u_pilot_buffer0.read_data[36] to the
scan input of a correlator accumulator, has no cell between the two flops,
so the eco stage's swaps could not raise it to the 8 ps they aim at; only a
buffer would, and the eco stage inserts buffers only below -2 ps.

Top probe on P10's views (T10b)
-------------------------------

Commit 0e9d3ee's top (register files in two groups) on P10's views, in a
build folder of its own on 6 threads: global route converged after 6
iterations with no overflow (setup +5.2 ps, hold +10.0 ps), detailed route
in 37 minutes with 0 violations. The eco stage found 4 slew misses and hold
at -8.0 ps (register-file write data) on the extracted route, inserted 4
buffers for slew and 28 for hold, rerouted 70 nets, and made 210 swaps. The
flow's final report read setup +1.1 ps and hold +4.4 ps. Sign-off of the
timing, electrical, clock, power and IR checks only (`--only`, so no
sign-off):

::

   PASS  clocks       16 of 16 items passed
   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst place4975/Y 0.3387 ns (at most 0.32)
   FAIL  slack        36 of 37 items passed
         fail pending/hold/*: nothing fails under the pending row trb_top:slack:hold/*: remove the row
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 2.5531 % (at most 1), 17.9 mV at output6757 (378.837, 98.01)
         fail drop/VSS: 1.3704 % (at most 1), 9.59 mV at output6757 (378.837, 98.28)

Every timing item passed (setup +1.1 ps, hold +4.4 ps), and the register
files' hold is closed. The drop sits in the channel's mouth, now open, where
the output buffers stand by the east pins: VDD buckets of 4 µm read 17.9 mV
at x 376 to 380 µm and fall to 8 mV at x 356 µm. The VDD M8 straps on the
channel's edges (y 88.13 to 89.73 and 98.20 to 99.80 µm) stopped at
x = 369.39 µm, the last M5 strap before the register files' grids, so the
mouth's VDD rails were fed over 10 µm of M1 and M2, and the nearest M5 pair
of either net stood 4.5 µm from the edge. Moving the files 1 µm beyond their
halo let the north strap run through and 3 µm let both, and the top now
also gets one M5 pair 1.4 µm from the east edge (commit fd4f7c1). The slew
miss came from the first buffer round's new routes, so the eco stage now
runs two rounds (commit e17dbec).

The top of the closing run (T11)
--------------------------------

Commit e17dbec in the same clone and build folder as P11: the stages whose
inputs had not changed were taken from the build folder by their content
hashes, and the partition's views came out byte for byte the same, so the
top was built from placement on P11's views (place 1.5, clock tree 3,
global route 6, detailed route 27 minutes on 10 threads, 0 violations). The
register files' mesh and the mouth's grid are those of commit fd4f7c1.

::

   5_1_grt: setup WNS 5.0 ps, TNS 0.0 ps, hold WNS 10.0 ps   (no overflow after 12 iterations)
   eco: extracted route has 2 slew and 0 capacitance misses, hold WNS -1.4 ps
   eco: 2 nets to route again
   eco: extracted route has 2 slew and 0 capacitance misses, hold WNS -1.4 ps
   eco: 0 nets to route again

Sign-off gave SIGNOFF FAIL with 24 checks passed:

::

   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 2 pins over; worst _15240_/Y 0.3376 ns (at most 0.32), _15249_/Y 0.3318 ns (at most 0.32)
   OPEN  slack        34 of 36 items passed
         fail hold/func/FF: -0.001436 ns (at least 0), u_status.g_lane[0].marker_index[8]$_SDFF_PN0_/QN
         to u_deskew0.beat_count[3]$_SDFFE_PN0P_/SI; 6 of 8346 endpoints miss, by 0.003951 ns in all
   OPEN  ir           1 of 2 items passed
         drop/VDD: 0.96543 % (at most 1), 6.76 mV at wire7191 (10.26, 144.45)
         fail drop/VSS: 1.2233 % (at most 1), 8.56 mV at output6947 (378.837, 86.4)
   FAIL  drc          3 of 4 items passed
         fail rule/M6.W.2: 270 of 'Max. vertical width of M6 : 640nm' at (371.71, 80.80) in trb_top,
         (372.79, 80.80) in trb_top, (373.87, 80.80) in trb_top and 267 more; stock blocks have none
   SIGNOFF FAIL trb_top (not signed off): 24 passed; failed: drc; open: ir, slack, electrical

Setup was +0.3 ps at SS, clock latency 383.6 ps and skew 82.2 ps at the
top's registers, port skew 28.2 ps (limit 47.1 ps), power 166.3 mW at TT,
mutants 96.7% and 95%, coverage 99.3% of lines and 97.6% of branches, and
the goals held (die 71,851 µm², latency 14 cycles, phase update 280
cycles). Each miss has its own cause:

- The two slew pins are INVx1 cells driving u_part0 and another partition's
  ph_load inputs across the channel. repair_design judges slew on estimated
  parasitics, which read both nets as met, so both eco rounds left them. The
  eco stage now sizes up any driver that the repair leaves over the limit on
  the extraction (INVx1 to INVx3 clears both, commit 2d1b7a1).
- The hold misses run from flop to scan input with no cell between them, so
  the threshold-voltage swaps had nothing to slow, and the buffer round
  starts only below -2 ps. At the top it now starts below 0 ps.
- The VSS drop sits at the mouth's south end, 8 µm along the M5 straps from
  the only VSS M8 strap that crosses the mouth. VDD passed there, since two
  VDD M8 straps now cross the mouth; the worst VDD point is in the west strip.
  Two more M5 pairs now stand in the mouth.
- M6.W.2 comes from the register files' own mesh, whose M5 to M8 stacks were
  not cut to four rows like the core grid's, so their M6 pads stood the full
  1 µm width of the mesh's M8 straps. They are now cut to four rows.

These three changes are commit c6df829. A run of commit 2d1b7a1 (T12) was
stopped in its eco stage once the DRC and drop results of T11 had shown that
its top would fail as well.

The pictures runs/images/trb_top_route.png (and the README's smaller copy)
and runs/images/trb_part_route.png were drawn from the GDS of T11 and P11
with scripts/route_png.py.

Hand-off views of T11 and P11
-----------------------------

`make signoff` stopped at T11's sign-off, before its own `make handoff`
step, so `make handoff` was run by hand in the same clone at commit e17dbec.
It wrote build/handoff/trb_top and build/handoff/trb_part, each with the
GDS, LEF, the late and early Liberty views at SS, TT and FF, the netlist,
SPEF, DEF and both SDC files, and beside them setup_platform.sh and
latency.txt, the report of `make latency` from the same build.

The top with the fixes of T11 (T13)
-----------------------------------

Commit c6df829 in the second clone, whose build folder had been seeded from
the first one's: `make -j2 signoff THREADS=10 SIGNOFF_THREADS=5`. The
partition's eco stage ran again, since its script had changed, and gave the
same netlist and views byte for byte, and P11's database signed off again
with SIGNOFF PASS. The top was built from its floorplan (detailed route 24
minutes, 0 violations):

::

   eco: extracted route has 1 slew and 0 capacitance misses, hold WNS -2.4 ps
   eco: 24 nets to route again
   eco: extracted route has 0 slew and 0 capacitance misses, hold WNS 4.2 ps
   eco: nothing to repair with buffers
   eco: 230 threshold-voltage swaps, 0 cells refused
   6_final: setup WNS 4.1 ps, TNS 0.0 ps, hold WNS 4.3 ps

Sign-off:

::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   FAIL  ir           1 of 2 items passed
         fail drop/VDD: 1.0034 % (at most 1), 7.02 mV at wire7191 (10.26, 144.45)
         drop/VSS: 0.99114 % (at most 1), 6.94 mV at u_deskew7.u_rf.u_regfile (374.452, 18.72)
   SIGNOFF FAIL trb_top (not signed off): 27 passed; failed: ir

=======================  ====================  ====================
Figure                   T11                   T13
=======================  ====================  ====================
Setup slack at SS        +0.3 ps               +4.1 ps
Hold slack (worst)       -1.4 ps               +4.2 ps
Slew misses              2                     0
DRC (judged rules)       270 M6.W.2            0
Drop VDD                 0.97% (6.76 mV)       1.003% (7.02 mV)
Drop VSS                 1.22% (8.56 mV)       0.99% (6.94 mV)
Clock skew, top          82.2 ps               78.7 ps
Power at TT              166.3 mW              166.4 mW
=======================  ====================  ====================

DRC, slew and hold are closed and the mouth's VSS drop fell from 8.56 to
about 6 mV. What is left is VDD at one long-wire repeater in the west strip,
0.02 mV over the limit. That cell sits 2.8 µm east of the strip's last M5
pair and 0.6 µm from the partitions' halo, where no strap reaches; VSS at
the register files is 0.06 mV under. The grid has been changed three times
on the same cause, rails far from an M5 strap (T10b, T11, T13), and each
change met the region it aimed at. The west strip needs the same treatment
as the mouth, an M5 pair beside the partitions' halo, which is not built
yet.

The project's checks on T13 with P11 (`make -k check-flat check-clock
check-scan check-vt check-floorplan check-withdrawn` in the same clone):

::

   Corner Mode    Setup WNS    Setup TNS   Hold WNS     Hold TNS  Unannotated  Verdict
   SS     func         -0.4         -1.2      -33.2        -64.7            0  FAIL (setup, hold)
   SS     shift       504.8          0.0      -29.0        -47.9            0  FAIL (hold)
   TT     func        157.4          0.0      -22.3        -38.0            0  FAIL (hold)
   TT     shift       601.5          0.0      -20.4        -26.1            0  FAIL (hold)
   FF     func        216.1          0.0      -18.4       -568.7            0  FAIL (hold)
   FF     shift       664.1          0.0      -17.6       -430.5            0  FAIL (hold)

   clk     flop   all       21046    334.6    459.5    124.9    SS: FAIL
   clk     flop   all       21046    258.8    351.1     92.3    TT: PASS
   clk     flop   all       21046    216.4    290.4     74.0    FF: PASS

   SCAN FLUSH PASS: 4 chains
   SCAN FLUSH PASS: 20 chains
   check_vt: PASS, 2 netlists checked (SLVT 2.13% and 2.02%)
   check_floorplan: PASS on trb_part, PASS on trb_top
   check_withdrawn: PASS, 6 files checked

The setup misses are the same partition path as in T11 (u_partN/
u_pilot_gen1.pilot_first[2] to a correlator accumulator, +6.1 ps in the
partition alone). The hold misses start at sample ports
(s_axis_tdata[229] to u_input_stage.beat_data[229]): in the flat netlist
at_mean_arrival takes its reference from the mean over all 21,046 flops, so
it picks a partition register about 90 ps before the top's input registers,
while the top's own sign-off, with the partitions as blocks, met the same
paths at +4.2 ps. The four-state reset run and the latency bounds ran on
T11's commit, with the same RTL and bench (both pass).

runs/signoff.csv holds the figures that `signoff run --record` wrote for
P11 (at commit c6df829) and T13.

The top's clock branches and the west strip (T14)
-------------------------------------------------

Reading T13 with P11 gave one cause for each of the three open misses:

- The partitions' four clock pins hung on one BUFx16f in the channel, whose
  net ran 208 µm (184 µm of it on M6) to the four pins. The pins saw an 87 ps
  edge at SS, and the wire after the driver, which has no reconvergence
  credit because it is no common pin of the launch and capture paths, was
  derated both ways. Flat timing read setup inside the partitions 6.5 ps
  worse than the partition alone.
- The clock-tree stage timed that trunk with clock wires on M5, as it does
  the tree's short nets. The estimate put the partitions' pins at 176.5 ps,
  routing gave 120.4 ps, and the delay stages added at the port for the
  rest of the tree left the partitions' registers about 50 ps ahead of the
  top's.
- Each register file's clock buffer joined an upper tree net directly. Its
  wire of up to 90 µm loaded that net (33.5 fF on clkbuf_5_27_0_clk_regs)
  and clocked the net's other leaves 50 to 60 ps late (u_deskew0's
  registers at 459.5 ps against 380 to 430 ps for most of the top).

flow/trb_top/clock.tcl now puts a BUFx16f beside each partition's clock pin,
fed from the channel's driver, times the pins' arrival with clock wires on
M6, and measures it again after each delay stage at the port, since the
lighter port net also brings the pins earlier. Each register file's buffer
reaches the tree through a tap buffer that climbs with it and stands beside
the driver of the net it joins. flow/trb_top/floorplan.tcl adds one M5 pair
0.4 µm short of the west partitions' halo. scripts/flat_timing.tcl takes
its port reference from the top's own flops, as the top's sign-off does
(commit 78dc629).

T14 is that commit's top on P11's views in a build folder of its own, on 8
threads (a probe, not a closing run):

::

   clock: top registers at 346.9 ps, partition latency 229.1 ps, so partition pins are due at 117.8 ps
   clock: partition pins at 154.3 ps after 0 delay stages, due at 117.8 ps
   clock: top registers at 372.5 ps after 1 delay stages at the port, partition registers at 367.7 ps
   5_1_grt: setup WNS 5.2 ps, TNS 0.0 ps, hold WNS 10.0 ps   (no overflow)
   eco: extracted route has 2 slew and 0 capacitance misses, hold WNS 2.2 ps
   eco: extracted route has 0 slew and 0 capacitance misses, hold WNS 1.3 ps

Its sign-off passed every check that judges the layout (setup +0.5 ps at
SS, hold +2.3 ps, slew, DRC, LVS, IR) and failed three that the probe's
folder could not meet: ir only because the pending row for VDD now had
nothing under it, levels because no sign-off of the partition had run in
that folder, and record, whose power of 63.1 mW leaves out the partitions
for the same reason. The drops:

::

   drop/VDD  6.47 mV (0.924%) at wire7202 (279.72, 90.99), the central channel's south edge
   drop/VSS  6.94 mV (0.991%) at u_deskew0.u_rf.u_regfile (374.452, 168.0)

The project's checks on T14 with P11:

::

   clk     flop   all       21046    337.0    390.8     53.7    SS: PASS

   Corner Mode    Setup WNS    Setup TNS   Hold WNS     Hold TNS  Unannotated  Verdict
   SS     func          0.5          0.0       22.3          0.0            0  PASS
   TT     func        147.9          0.0       11.1          0.0            0  PASS
   FF     func        209.2          0.0       -0.2         -0.2            0  FAIL (hold)

The same flat timing script on T13 with P11 read hold +5.4 ps at SS and
-3.7 ps at FF, against -33.2 and -18.4 ps with the mean over all flops, and
its references matched the top's sign-off (u_acquisition.g_lane[4].lag[5]
at SS, u_input_stage.beat_data[362] at FF). T14's worst setup path in flat
timing is now the top's own (u_acquisition.g_lane[7].error[0] to
report_error_sum[49], +0.5 ps as in sign-off). The one hold miss runs from
u_part2/est_edge[0] to u_acquisition.g_lane[4].edge_flag, which the top's
sign-off read at +10.2 ps. The partition's early view gave that arc 185.9
ps at FF, against 177 ps in flat timing, because flow/abstract.tcl wrote the
views with the 151 to 169 ps clock pin slews of the single driver. With the
new drivers' slews measured on T14 (10.5, 12.8 and 18.7 ps late at FF, TT
and SS), the early arc is 175.7 ps and the partition's mean register
latency at SS 208.5 ps in place of 229.1 ps (commit f0325f9).

The closing run (P12, T15)
--------------------------

Commit f0325f9 was cloned into an empty folder with an empty build folder,
and `make -j2 signoff THREADS=10 SIGNOFF_THREADS=4` ran from 22:48 to 01:34,
2 hours 46 minutes. At 23:14, while the partition was being routed, the
clone was brought to commit 7d345ca (signoff/pending without the VDD row,
and the record of T14 above). No input of any stage changed, and both
sign-offs ran at 7d345ca. The top's sign-off failed, so make stopped there,
and `make -k checks check-faults` and `make handoff` followed in the same
clone.

The partition (P12) went from RTL to its views in 50 minutes. Its final
database is byte for byte that of P11, and its views are those that the
probe wrote from P11 with the new clock pin slews. Its sign-off gave
SIGNOFF PASS with 27 checks (setup +6.1 ps at SS, hold +3.3 ps, IR 0.51%
and 0.42%, power 25.7 mW, mutants 90% and 95%, coverage 100% and 100%).

The top (T15) took 78 minutes from floorplan to views (clock tree 4, global
route 6, detailed route 44 and eco stage 20 minutes, 0 violations):

::

   clock: top registers at 347.3 ps, partition latency 208.5 ps, so partition pins are due at 138.8 ps
   clock: partition pins at 154.3 ps after 0 delay stages, due at 138.8 ps
   clock: top registers at 372.9 ps after 1 delay stages at the port, partition registers at 347.1 ps
   5_1_grt: setup WNS -3.0 ps, TNS -3.0 ps, hold WNS 10.0 ps   (no overflow)
   eco: extracted route has 5 slew and 0 capacitance misses, hold WNS -1.3 ps
   eco: 28 nets to route again
   eco: extracted route has 0 slew and 0 capacitance misses, hold WNS 4.1 ps
   eco: 159 threshold-voltage swaps, 0 cells refused
   6_final: setup WNS -19.0 ps, TNS -19.0 ps, hold WNS 4.1 ps

Sign-off:

::

   FAIL  slack        35 of 36 items passed, 270 s
         fail setup/func/SS: -0.001314 ns (at least 0), s_axis_tvalid to u_config.acq_threshold_write$_DFF_P_/D; 1 of 8351 endpoints miss, by 0.001314 ns in all
   PASS  ir           2 of 2 items passed, 461 s
   PASS  drc          3 of 3 items passed, 2283 s
   SIGNOFF FAIL trb_top (not signed off): 27 passed; failed: slack

=======================  ====================  ====================
Figure                   T13                   T15
=======================  ====================  ====================
Setup slack at SS        +4.1 ps               -1.3 ps
Hold slack (worst)       +4.2 ps               +4.1 ps
Slew misses              0                     0
DRC (judged rules)       0                     0
Drop VDD                 1.003% (7.02 mV)      0.915% (6.41 mV)
Drop VSS                 0.99% (6.94 mV)       0.991% (6.94 mV)
Clock latency, top       382.3 ps              346.6 ps
Clock skew, top          78.7 ps               54.8 ps
Port skew                30.3 ps               19.6 ps
Power at TT              166.4 mW              166.7 mW
Placed cells             23,038                22,812
=======================  ====================  ====================

The west strip's M5 pair closed the VDD drop. Its worst point moved to a
clock buffer at the central channel's south edge (clkbuf_5_25_0_clk_regs,
289.98, 90.99). VSS is still worst at the register files, as in every run
since T13.

The one setup miss runs from the sample port s_axis_tvalid through an
OR and AND tree to u_config.acq_threshold_write. Every cell on it is SLVT
already, and its last buffer, place4658 (BUFx8), drives a 44 fF wire whose
far end reaches the D pin with a 297.5 ps edge, 98.8 ps of wire delay and a
53.6 ps setup time. The eco stage repairs setup only by threshold-voltage
swaps, so it had nothing left to change there, and it times port paths
against the register nearest the mean with three corners loaded. That
reference differs from the one that sign-off picks at SS alone
(u_loop.g_phase[1].load_word[7], 370.6 ps), so the flow's final report read
-19.0 ps on another port path and did not see this one as the worst. The
fix is a setup repair with buffers on the extracted route, timed with one
corner loaded. It is not built.

The project's checks on T15 with P12:

::

   clk     flop   all       21046    335.6    406.7     71.1    SS: PASS
   clk     flop   all       21046    256.1    313.6     57.4    TT: PASS
   clk     flop   all       21046    211.6    260.1     48.5    FF: PASS

   Corner Mode    Setup WNS    Setup TNS   Hold WNS     Hold TNS  Unannotated  Verdict
   SS     func         -1.3         -1.3       24.6          0.0            0  FAIL (setup)
   SS     shift       450.8          0.0       26.7          0.0            0  PASS
   TT     func        111.8          0.0       13.2          0.0            0  PASS
   TT     shift       549.0          0.0       14.9          0.0            0  PASS
   FF     func        170.8          0.0        4.0          0.0            0  PASS
   FF     shift       613.5          0.0        4.1          0.0            0  PASS

Flat timing's one miss is the top's own (the same path at -1.3 ps, with the
same reference register). Skew across the levels fell from 124.9 to 71.1 ps
at SS, and insertion from 459.5 to 406.7 ps. The scan flush (4 and 20
chains), the four-state reset run, both latency bounds (14 of 16 and 280
of 300 cycles), the SLVT share (2.13% and 1.72%), the floorplan (channels
11.832 to 11.904 µm, ratio 2.000, utilization 51.8%) and the withdrawn
SRAM pass, and every own check failed on its bad input. `make handoff` then
wrote the hand-off views of T15 and P12 in the same clone.

runs/signoff.csv holds the figures that `signoff run --record` wrote for
P12 and T15, and runs/signoff_trb_part.txt and runs/signoff_trb_top.txt the
two sign-off runs' check lines. runs/images/trb_top_route.png and the
README's smaller copy were drawn from T15's GDS with scripts/route_png.py.

The repeater step, probed on T15 (T15r)
---------------------------------------

T15's one miss needed a setup repair that adds cells on the extracted
route, timed with the slow corner alone. Three ways were tried on copies of
T15's eco-stage databases, in a build folder of their own:

1. The resizer's repair_timing -setup on the first repaired route
   (5_3_fix1.odb, before the swaps), inside an incremental global route. It
   read 19 endpoints at SS below the margin, worst -79.1 ps (the swaps had
   not yet run), and stopped on its first buffer: RSZ-0074, "Failed to build
   tree from global routes for pin '_28506_/Y'", a net of the miss's own
   path whose global route did not reach every pin.
2. flow/eco_setup.tcl at the same point: a repeater halfway along every wire
   of a path within 5 ps of the margin whose delay from its driver to the
   path's load pin exceeds 30 ps. It found 20 such wires, 30.4 to 98.7 ps,
   most of them between the placement's buffers along the central channel
   (place5800 to place5799, place4498 to u_output_stage.write_marker[5]).
   The incremental detailed route went from 649 violations to 2 (one M3
   spacing, one M4 short) in its 11th iteration, kept the 2 through the
   42nd, and was stopped in the 43rd, about 50 minutes in.
3. The same step after the threshold-voltage swaps (the order that the eco
   stage now has, commit ca3b452), on T15's 5_3_eco.odb and its
   parasitics. A swap keeps every pin in place, so the parasitics of the
   repaired route still hold. At SS alone it read -1.3 ps, as sign-off does,
   and found two wires on the one failing path:

::

   eco: extracted route: setup WNS -1.3 ps, TNS -1.3 ps, hold WNS 24.6 ps at SS (functional mode)
   eco: repeater eco_setup_0 at (38.2, 110.2) um: wire1465/Y to _27147_/A, 32.2 ps of wire, path slack -1.3 ps
   eco: repeater eco_setup_1 at (86.9, 102.5) um: place4658/Y to u_config.acq_threshold_write$_DFF_P_/D, 98.8 ps of wire, path slack -1.3 ps
   eco: 4 nets to route again

Both halfway points lie inside u_part0, so legalization moved the two
BUFx8 repeaters into the central channel (the second to (87.59, 98.55)).
The incremental route ended with 0 violations after 6 iterations, 24
minutes for the step on 8 threads,
and the final database, GDS and sign-off followed in the same folder. The
sign-off of this top on P12's views:

::

   FAIL  slack        36 of 37 items passed, 265 s
         fail pending/setup/func/SS: nothing fails under the pending row trb_top:slack:setup/func/SS: remove the row
   PASS  ir           2 of 2 items passed, 517 s
   PASS  mutants      2 of 2 items passed, 2408 s
   PASS  drc          3 of 3 items passed, 2463 s
   FAIL  levels       0 of 1 items passed, 0 s
         fail trb_part: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       18 of 19 items passed, 0 s
         fail power_mw: 63.738, recorded as 166.67 (within 3.33)
   SIGNOFF FAIL trb_top (not signed off): 26 passed; failed: slack, levels, record

Every setup path met: +4.8 ps at SS (u_acquisition.report_error_sum[26]
to u_loop.update_sum[15], a path between the top's own flops), +129.4 ps
at TT and +200.0 ps at FF; hold +4.1 ps at FF as on T15; IR 0.92% and 0.99%
as on T15. The other two failures belong to the probe's folder, which held
no sign-off of the partition: levels wants the partition's GDS judged by a
run of its own, and without that run the top's power leaves out the four
partitions (63.7 mW against 166.7 mW recorded, four times 25.7 mW less).
The pending row went (commit adf3155). Flat timing of this top with P12
(scripts/flat_timing.sh) passed at every corner in both modes, worst setup
+4.8 ps at SS on the same path and worst hold +4.0 ps at FF.

The probe also showed where the top's slow wires are. Of the 20 wires over
30 ps on near-critical paths before the swaps, 18 have their halfway point
in the central channel, and every one is driven by a buffer that the
placement's repair inserted (place*). T15's global route read -3.0 ps of
worst setup with three corners loaded, and the first repaired route
(5_3_fix1), before the swaps, -79.1 ps at SS alone: the swaps and now the
repeaters mend what only extraction shows.

The closing run (P13, T16)
--------------------------

Commit ca3b452 was cloned into an empty folder with an empty build folder,
and `make -j2 signoff THREADS=10 SIGNOFF_THREADS=4` ran from 04:14 to
07:55, 3 hours 40 minutes. At 04:33, while the partition was being routed, the
clone was brought to commit adf3155 (signoff/pending without the top's
setup row, which the probe above had met). No input of any stage changed,
and both sign-offs ran at adf3155. Both levels passed, so `make signoff`
went on to `make checks check-faults` and `make handoff` in the same clone,
and ended with status 0.

The partition (P13) went from RTL to its views in 57 minutes (its detailed
route took 30 minutes on 10 threads beside the probe's sign-off). Its final
database is byte for byte that of P12, and its eco stage read +6.1 ps at SS
alone, above the repeater step's floor, so the step changed nothing.
Its sign-off gave SIGNOFF PASS with 27 checks, with P12's figures (setup
+6.1 ps at SS, hold +3.3 ps, IR 0.51% and 0.42%, power 25.7 mW, mutants
90% and 95% by its own bench, 93.3% with its extra bench, coverage 100% and
100%).

The top (T16) took 113 minutes from floorplan to views (clock tree 5, global
route 7, detailed route 54 and eco stage 41 minutes, 0 violations). Its
databases up to the swaps (5_3_swap.odb) are byte for byte T15's (its
5_3_eco.odb), and its eco stage's database is byte for byte the probe
T15r's, so the repeater step made the same two repeaters:

::

   5_1_grt: setup WNS -3.0 ps, TNS -3.0 ps, hold WNS 10.0 ps   (no overflow)
   eco: extracted route has 5 slew and 0 capacitance misses, hold WNS -1.3 ps
   eco: 28 nets to route again
   eco: extracted route has 0 slew and 0 capacitance misses, hold WNS 4.1 ps
   eco: 159 threshold-voltage swaps, 0 cells refused
   eco: extracted route: setup WNS -1.3 ps, TNS -1.3 ps, hold WNS 24.6 ps at SS (functional mode)
   eco: repeater eco_setup_0 at (38.2, 110.2) um: wire1465/Y to _27147_/A, 32.2 ps of wire, path slack -1.3 ps
   eco: repeater eco_setup_1 at (86.9, 102.5) um: place4658/Y to u_config.acq_threshold_write$_DFF_P_/D, 98.8 ps of wire, path slack -1.3 ps
   eco: 4 nets to route again
   6_final: setup WNS -13.3 ps, TNS -30.6 ps, hold WNS 4.1 ps

The flow's final report still reads port paths with three corners loaded,
so its -13.3 ps is not sign-off's figure: its worst path starts at
s_axis_tvalid and is timed against a reference register whose clock
arrives at 388.9 ps at SS, where sign-off's reference at SS alone
(u_loop.integrator_read[3]) has 370.7 ps.

Sign-off:

::

   PASS  slack        36 of 36 items passed, 295 s
   PASS  ir           2 of 2 items passed, 564 s
   PASS  mutants      2 of 2 items passed, 2322 s
   PASS  drc          3 of 3 items passed, 2408 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS trb_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

=======================  ====================  ====================
Figure                   T15                   T16
=======================  ====================  ====================
Setup slack at SS        -1.3 ps               +4.8 ps
Hold slack (worst)       +4.1 ps               +4.1 ps
Slew misses              0                     0
DRC (judged rules)       0                     0
Drop VDD                 0.915% (6.41 mV)      0.915% (6.41 mV)
Drop VSS                 0.991% (6.94 mV)      0.991% (6.94 mV)
Clock latency, top       346.6 ps              346.7 ps
Clock skew, top          54.8 ps               54.8 ps
Port skew                19.6 ps               19.0 ps
Power at TT              166.7 mW              166.7 mW
Placed cells             22,812                22,814
=======================  ====================  ====================

T16's worst setup path at SS runs between the top's own flops,
u_acquisition.report_error_sum[26] to u_loop.update_sum[15] (+4.8 ps); the
port path of T15's miss now has its two repeaters. Hold, IR drop and the
clock figures are T15's within 0.6 ps, as the eco stage's step added two
cells and touched four nets.

The project's checks on T16 with P13:

::

   clk     flop   all       21046    335.6    406.7     71.1    SS: PASS
   clk     flop   all       21046    256.1    313.6     57.4    TT: PASS
   clk     flop   all       21046    211.6    260.1     48.5    FF: PASS

   Corner Mode    Setup WNS    Setup TNS   Hold WNS     Hold TNS  Unannotated  Verdict
   SS     func          4.8          0.0       24.6          0.0            0  PASS
   SS     shift       450.8          0.0       26.7          0.0            0  PASS
   TT     func        129.4          0.0       13.2          0.0            0  PASS
   TT     shift       549.0          0.0       14.9          0.0            0  PASS
   FF     func        200.0          0.0        4.0          0.0            0  PASS
   FF     shift       613.5          0.0        4.1          0.0            0  PASS

Every project check passes on T16 with P13: flat timing in both modes at
every corner, clock insertion (406.7 ps at most against 595 ps) and skew
across the levels (71.1 ps at SS), the scan flush (4 and 20 chains), the
four-state reset run, both latency bounds (14 of 16 and 280 of 300
cycles), the SLVT share (2.13% and 1.73%), the floorplan (channels 11.832
to 11.904 µm, ratio 2.000, utilization 51.8%) and the withdrawn SRAM; every
own check failed on its bad input. `make handoff` then wrote the hand-off
views of T16 and P13 in the same clone.

runs/signoff.csv holds the figures that `signoff run --record` wrote for
P13 and T16, and runs/signoff_trb_part.txt and runs/signoff_trb_top.txt the
two sign-off runs' check lines. runs/images/trb_top_route.png and the
README's smaller copy were drawn from T16's GDS with scripts/route_png.py.
