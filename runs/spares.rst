Spare cells: the bases of release 1.2 (runs P13-base12 and T16-eco1-base12)
===========================================================================

Release 1.2 places groups of spare cells into the signed-off layouts of both
levels, so that a later change of function can be made in metal alone. The
plan (Timing recovery bank specification, section Spare cells) gives the
group's 34 cells, the number and place of the groups and how their pins are
left. flow/spares.tcl places them on a level's final database:

- It finds the group anchors of the level (flow/trb_part/spares.tcl,
  flow/trb_top/spares.tcl) and the ungated leaves of the clock tree below
  clk.
- It takes the fillers out and locks every cell (flow/lib/eco.tcl, as ECO 1
  does), creates each group about its anchor with every input on the group's
  TIELOx1, and joins each spare flip-flop's clock pin to the leaf with the
  nearest sink.
- It legalizes the new cells with every start cell locked, routes again only
  the nets whose pins changed (the tie nets and the joined leaves), fills and
  writes the database. The spares are then marked dont_touch.

The flow's final, GDS and abstract stages then run on it unchanged, in
build/base12/trb_part and build/base12/trb_top:

::

   make base12-part THREADS=2
   make base12-top THREADS=2          # needs T16-eco1 (build/eco1) and the partition base
   make signoff-trb_part-base12 SIGNOFF_THREADS=2

Partition base (P13-base12)
---------------------------

The partition's start is P13's final database from a clean rebuild of
release 1.1 (commit 6185c2d, the same stage hashes as this branch's build
folder). ``make base12-part-spares THREADS=2`` placed the groups:

::

   spares: 24 groups of 34 cells
   spares: 279 ungated clock leaves below clk
   max displacement            2.8 u
   eco: 48 nets to route again

The 48 nets are the 24 tie nets and the 24 leaves that the spare flip-flops
joined, one leaf a group. The farthest nearest sink of a joined leaf lay
25.6 µm from its group's anchor, and every group's centre stayed within 1.1
µm of its anchor. The incremental detailed route on 2 threads took 94
minutes, most of it in the first two of its five passes, with 648, 292,
283, 45 and 0 violations. ``make base12-part THREADS=2`` then wrote the
final database (flow report: setup WNS 3.2 ps, hold WNS 4.0 ps, against
6.1 and 3.3 ps on P13), the GDS and the views in 8.6 minutes.

``signoff run signoff/trb_part_base12.toml -j 2 --record --out
build/signoff/trb_part-base12`` (commit 5734936, 61 minutes) gave:

::

   PASS  frozen       5 of 5 items passed, 168 s
   PASS  slack        36 of 36 items passed, 2367 s
   PASS  clocks       10 of 10 items passed, 2745 s
   PASS  drc          3 of 3 items passed, 3317 s
   PASS  mutants      2 of 2 items passed, 3619 s
   SIGNOFF PASS trb_part-base12: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The frozen check needed no exception for the fillers that the groups
replaced. It counted 792 cells added, none removed, resized or moved, and
246 nets rerouted, since the router also moved the wires of neighbours of
the 48 nets. The start's figures come from the sign-off run of P13 in the
clean release build of commit 6185c2d (SIGNOFF PASS, 27 checks):

=================================  ==================  ==================
Figure (sign-off)                  P13                 P13-base12
=================================  ==================  ==================
Placed cells                       47,028              47,844
Utilization                        51.84%              52.44%
Setup at SS                        +6.1 ps             +3.2 ps
Hold (worst, FF)                   +3.3 ps             +4.0 ps
Power (workload, TT)               25.733 mW           25.825 mW
Leakage (TT)                       0.5550 mW           0.5559 mW
Clock power                        3.251 mW            3.278 mW
IR drop                            0.510%              0.510%
DRC                                0                   0
Clock latency, skew                207.2 ps, 29.8 ps   207.3 ps, 30.0 ps
Clock slew at registers (TT)       41.8 ps             45.0 ps
Port skew                          10.6 ps             10.8 ps
Wire length                        224,138 µm          224,767 µm
Mutants, all and control           93.3%, 95.0%        93.3%, 95.0%
=================================  ==================  ==================

Setup at SS lost 2.9 ps, as the 48 flip-flops and their branches load 24
leaves of the tree, whose registers are then clocked a little later. The
margin of 3.2 ps stays positive. The mean clock latency moved by 0.1 ps,
but the clock check across the levels has not been run on the base.

The project's checks on the base:

::

   check_vt:   spare cells: 816 (LVT 816), counted as logic above
   check_vt: ok   build/base12/trb_part/6_final.v: SLVT 1003 of 47844 logic cells (2.10%, 2.13% without the spare cells), limit 25%
   check_floorplan: ok   spare cells: 816 cells in 24 groups, 1.71% of 47844 placed cells without taps
   check_floorplan: ok   spare distribution: 0 of 4374 flops farther than 30 um from a group centre, farthest 25.3 um (u_correlator0.g_pair\[1\].accumulator\[78\]$_DFF_P_)
   check_floorplan: ok   spare flops: 0 not on clk , 0 data or scan pins not tied low
   check_floorplan: ok   utilization: 52.4% of the core with spare cells (51.8% without), target 52% within 3 points
   check_floorplan: ok   scan coverage: 4374 of 4374 scan flops are on a chain, spare flops left out
   check_floorplan: PASS on trb_part
   chains: 4374 of 4374 scan flops are on a chain, and 48 spare flops on none
   SCAN FLUSH PASS: 4 chains

The scan flush first failed on the base, because its chain trace counted
the 48 spare flip-flops as scan flops on no chain. The trace
(scripts/scan_flush/chains.py) now counts them apart and fails only if a
spare is on a chain. The fault case (tests/cases/spare_faults.tcl, which
removes the nine groups of the west third) makes the floorplan check fail,
as ``make check-faults`` expects:

::

   spare_faults: removed groups spare_g18 spare_g17 spare_g16 spare_g10 spare_g09 spare_g08 spare_g02 spare_g01 spare_g00
   check_floorplan: FAIL spare distribution: 1244 of 4374 flops farther than 30 um from a group centre, farthest 85.6 um (u_correlator0.g_pair\[3\].accumulator\[78\]$_DFF_P_)
   check_floorplan: FAIL, 1 checks failed on trb_part

runs/images/trb_part_spares.png shows the 24 groups in red on the base
(scripts/layout_png.py build/base12/trb_part/6_final.def with --highlight
``spare_`` --grey). The groups of the north row that fell on a bank stand in the
bank channels or below the banks.

Top base (T16-eco1-base12)
--------------------------

The top's start is T16-eco1's final database, rebuilt from committed files
(``make eco1 THREADS=10``; its eco stage repeated T16-eco1's line, setup WNS
4.8 ps at SS). ``make base12-top THREADS=10`` (commit bd1ea6a) placed the 22
groups against the partition base's views and routed their nets:

::

   spares: 22 groups of 34 cells
   spares: 365 ungated clock leaves below clk
   max displacement           11.9 u
   eco: 43 nets to route again
   spares: 748 cells in 22 groups, group centres at most 1.3 um from their anchors

The incremental detailed route took 37 minutes on 10 threads, with 961,
593, 595, 149, 8, 1, 1 and 0 violations in its passes. The final, GDS and
view stages took 6.3 minutes. The dry run of ECO 1's cones on the base's own
database (``make base12-top-map``, eco/spare_map.py) passes:

::

   spare_map: 200 cone cells matched as 320 spare gates in 17 groups
   spare_map: new nets 445, total 7120 um, longest 176.3 um (_07902_)
   spare_map: spares lie at most 81.3 um from their gates' places, and lengthen a net by at most 131.3 um (_07902_, 45.0 to 176.3 um)
   spare_map: ok   5 new nets over 100 um take a repeater, 35 spare buffers are free
   spare_map: PASS, every new net within 200 um

``signoff run signoff/trb_top_base12.toml -j 4`` (74 minutes, on the
partition base's release run) passed every check but record, which failed
because runs/signoff.csv had no row for trb_top-base12:

::

   PASS  frozen       (no start cell moved, removed or resized)
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed, 4385 s
   PASS  goals        7 of 7 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for trb_top-base12: run once with --record, and commit it
   SIGNOFF FAIL trb_top-base12 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

The run was repeated with --record (runs/signoff_trb_top_base12.txt),
which wrote the row and gave SIGNOFF PASS with 30 checks and the same
figures. The figures against T16-eco1's sign-off:

=================================  ==================  ==================
Figure (sign-off)                  T16-eco1            T16-eco1-base12
=================================  ==================  ==================
Placed cells                       23,014              23,762
Cells added, removed, resized      n/a                 726, 0, 0
Cells moved, nets rerouted         n/a                 0, 412
Setup at SS                        +4.8 ps             +4.4 ps
Hold (worst)                       +4.1 ps             +4.1 ps
Power (workload, TT)               166.684 mW          167.137 mW
Static IR drop                     0.99%               0.99%
Wire length                        384,871 µm          385,615 µm
Mutants, all and control           96.7%, 95.0%        96.7%, 95.0%
=================================  ==================  ==================

The frozen check counts 726 cells added: the 748 spares less the fill cells
that they replaced, which the filler stage names anew.

The project's checks on release 1.2's pair of levels (``make
checks-base12``, commit bd1ea6a) pass:

::

   check_vt: ok   build/base12/trb_top/6_final.v: SLVT 416 of 23762 logic cells (1.75%, 1.81% without the spare cells), limit 25%
   check_floorplan: ok   spare cells: 748 cells in 22 groups, 3.15% of 23762 placed cells without taps
   check_floorplan: ok   spare distribution: 0 of 3581 flops farther than 60 um from a group centre, farthest 56.2 um (u_output_stage.m_axis_tdata\[39\]$_SDFF_PN0_)
   check_floorplan: ok   utilization: 35.0% of the channels with spare cells (34.2% without), target at most 60%
   SCAN FLUSH PASS: 4 chains        (partition base, 48 spare flops on none)
   SCAN FLUSH PASS: 20 chains       (top base over the partition base, 44 spare flops on none)

Flat timing of both bases (scripts/flat_timing.sh, both netlists with their
own parasitics) and the clock tree across the levels (scripts/clock_tree.sh):

::

   Corner Mode    Setup WNS    Setup TNS   Hold WNS     Hold TNS  Unannotated  Verdict
   SS     func          4.4          0.0       24.6          0.0            0  PASS
   SS     shift       450.5          0.0       26.7          0.0            0  PASS
   FF     func        200.3          0.0        4.1          0.0            0  PASS
   FF     shift       613.3          0.0        4.1          0.0            0  PASS

   Corner SS           Count   Min ps   Max ps  Skew ps
   clk     flop   top        3594    349.2    407.2     58.1
   clk     flop   u_part0    4422    341.4    376.7     35.3
   clk     flop   all       21282    336.0    407.2     71.2
   SS: PASS, TT: PASS, FF: PASS

The spare flip-flops join the leaves of both trees, and the insertion
(407.2 ps at most, limit 595 ps) and the skew across the levels (71.2 ps,
limit 100 ps) stay within the limits at SS.

runs/images/trb_top_spares.png shows the 22 groups in red on the top base
(scripts/layout_png.py build/base12/trb_top/6_final.def with --highlight
``spare_`` --grey).

Trial on the top's placement
----------------------------

Before T16-eco1 was rebuilt, the plan's groups were tried on the top's placement of the
same rebuild (3_place.odb, before the clock tree, so the spare flip-flops
went on clk itself), with the same copy of flow/spares.tcl that routes
nothing. The first plan spread 14 groups evenly along the row channel, 27.1
µm apart. The dry run of ECO 1's cones on it (eco/spare_map.py, with the
cones of eco/cones.py between the synthesized netlists of release 1.1 and
ECO 1, which give ECO 1's 17 sinks and 200 cells) took spares from every
part of the channel:

::

   spare_map: 200 cone cells matched as 320 spare gates in 14 groups
   spare_map: new nets 445, total 15982 um, longest 263.4 um (_07509_)
   spare_map: with each gate at its own place, total 5266 um, longest 85.4 um
   spare_map: spares lie at most 147.1 um from their gates' places, and lengthen a net by at most 230.8 um (_07509_, 32.5 to 263.4 um)

With each gate at the mean of its pins, as eco/edit.tcl placed ECO 1's
cells, 257 of the 320 gates stand between x = 140 and 200 µm, in the middle
of the row channel, while only three evenly spaced groups lie there. The
plan was therefore changed (commit e887ba3) to 14 groups 10 µm apart about
the channel's centre, one group at each end of the channel and the six in
the strips and column channel, 22 groups in all:

::

   spares: 748 cells in 22 groups, group centres at most 1.0 um from their anchors
   spare_map: 200 cone cells matched as 320 spare gates in 17 groups
   spare_map: new nets 445, total 7659 um, longest 200.0 um (_07628_)
   spare_map: with each gate at its own place, total 5266 um, longest 85.4 um
   spare_map: spares lie at most 69.3 um from their gates' places, and lengthen a net by at most 118.2 um (_07902_, 58.1 to 176.3 um)
   spare_map: ok   5 new nets over 100 um take a repeater, 35 spare buffers are free
   spare_map: PASS, every new net within 200 um
   check_floorplan: ok   spare distribution: 0 of 3581 flops farther than 60 um from a group centre, farthest 57.2 um (u_output_stage.m_axis_tdata\[18\]$_SDFF_PN0_)
   check_floorplan: ok   utilization: 30.9% of the channels with spare cells (30.1% without), target at most 60%

===================================  ============  ============
Dry run of ECO 1 on the top          Even groups   Dense middle
===================================  ============  ============
Groups (cells)                       20 (680)      22 (748)
Groups used                          14            17
Total new wire                       15,982 µm     7,659 µm
Longest new net                      263.4 µm      200.0 µm
Longest lengthening by the spares    230.8 µm      118.2 µm
Nets over 100 µm                     47            5
===================================  ============  ============

The longest net meets the 200 µm limit with nothing to spare, and the trial
ran on placement, not on T16-eco1's final database, whose cells stand where
repair and ECO 1 left them. The dry run on the base (``make base12-top-map``)
uses the cones that eco1-cones found against T16's routed netlist.

runs/images/trb_top_spares_trial.png shows the 22 groups in red on that
placement (scripts/layout_png.py with --highlight ``spare_`` --grey).

What is open
------------

- Nothing of the bases themselves. ECO 2 on the top base is recorded in
  runs/eco2.rst.
