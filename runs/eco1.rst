ECO 1: entering TRACK no longer holds the loop period (run T16-eco1)
====================================================================

Release 1.0 sent no tuning word while subcarriers entered TRACK one after
another. The estimate with which a subcarrier entered TRACK was not a report,
but the period check already counted the subcarrier as in TRACK, so each
period waited for the newcomer's first TRACK window, up to one pilot period
later, and entries that followed one another chained. ECO 1 makes the
entering estimate the subcarrier's report for the period in progress, with no
hit and no error, and makes a period check when ENABLE takes a subcarrier
out of TRACK (review row E1). Interface of the timing recovery bank (section
Period length) derives the bound: consecutive tuning transfers of periods
with a hit are at most F + S + 7 = 4,104 sample beats apart at L = 8.

The change is the patch eco/trb_eco1.patch (RTL, model, bench and the two
documents). ``make eco1`` applies it to a copy under build/eco1, synthesizes
the copy, and edits T16's final database. Release 1.0's RTL, scripts and
databases are unchanged.

Bench figure before and after
-----------------------------

The acquire run was extended so that subcarriers 3, 7 and 1 enter TRACK in one
period, before, among and after the reports of subcarriers 0, 6 and 2, and
subcarrier 4 in the next. It then clears ENABLE of subcarrier 5 while the
period waits for it alone. It prints FIGURE tune_interval_symbols, the
largest number of sample beats between consecutive transfers while every
TRACK window hits.

========================================  ==================  ==========
RTL and model                             tune_interval       Verdict
========================================  ==================  ==========
release 1.0 (bench of ECO 1)              11,753              BENCH FAIL
ECO 1                                     4,098               BENCH PASS
========================================  ==================  ==========

On release 1.0 the transfer at cycle 29222 is followed by the next only at
40975, and the search part of the run makes no transfer at all from cycle
10764 to 25125. The ECO bench fails on the 1.0 model with the ECO RTL and on
the ECO model with the 1.0 RTL (cycle 14886, the tuning port differs), and a
model without the exit check fails at cycle 38387. Every other run of the
bench passes unchanged. On the patched RTL the sign-off bench, coverage and
mutants gave 99.3% of lines and 97.6% of branches, and 93.3% and 95.0% of
mutants (build/signoff/eco1-function). The three survivors (u_sync_ref_reset's
first stage stuck at 0, a bit of u_peak_fit0.top_lag, u_pilot_gen0's
pass_start) lie outside the changed logic.

The edit
--------

eco/cones.py compares the routed netlist of T16 with the synthesized netlist
of the patched RTL. Both are simulated with 20,480 random words on their
leaves (registers, ports and block pins, which keep their names), a fifth of
them uniform and the rest biased towards 0 or 1, and every register input,
block input and output port whose word differs is a changed sink. The cone
behind each changed sink is copied from the new netlist back to its leaves,
or to a net that carries the same RTL name and word in both netlists.
eco/edit.tcl then adds the cells, moves each register pin to its new cone,
sweeps the cells that drive nothing, places each new cell at the mean of the
pins it connects to, and calls the flow's routed-ECO helpers
(flow/lib/eco.tcl): every start cell locked around legalization, and only
the nets whose cells or pins changed routed again. The edited netlist is
compared with the new synthesis in the same way, and the stage fails if any
sink differs.

::

   cones: register u_deskew4.read_pending$_SDFF_PN0_ stands for u_deskew5.read_pending$_SDFF_PN0_ of the routed netlist, with the same next state
   cones: 9122 sinks, 17 with another function
   cones: 17 sinks, 200 new cells, 125 existing nets or constants, written to build/eco1/cones.tcl
   eco: 17 register pins take a new cone, around (172.061, 86.916) um
   eco: 200 cells and 0 ties added, 11 cells swept
   eco: 354 nets to route again
   cones: PASS, every sink of build/eco1/5_2_edit.v has the function of build/eco1/1_synth.v

The 17 sinks are the D pins of report_valid[7:0], report_hit[7:0] and
report_cycle in u_acquisition, as the patch intends. The incremental route
of the 354 nets took 26 minutes on 10 threads, with 2,788, 353, 292, 10, 6,
6 and 0 violations after its passes.

runs/images/trb_top_eco1.png shows the new cells in red among the channels'
logic (scripts/layout_png.py build/eco1/6_final.def with --highlight eco1_
--margin 10). runs/images/trb_top_eco1_route.png and the README's smaller
copy were drawn from T16-eco1's GDS with scripts/route_png.py.

Repairs on the extracted route
------------------------------

The flow's eco stage then ran on the edited database as it runs on a routed
level (flow/eco_fix.tcl twice, flow/eco.tcl, flow/eco_setup.tcl), with
BUILD_DIR at build/eco1. Its first extraction found slew misses on nets that
the new cells drive across the channels, since each cone sits at the mean of
registers that lie far apart:

::

   eco: extracted route has 15 slew and 0 capacitance misses, hold WNS 4.1 ps
   [INFO RSZ-0038] Inserted 11 buffers in 11 nets.
   eco: no stronger cell for eco1_20 (OAI21x1_ASAP7_75t_R)
   eco: 21 nets to route again
   eco: extracted route has 0 slew and 0 capacitance misses, hold WNS 4.1 ps
   eco: 17 threshold-voltage swaps, 0 cells refused
   eco: extracted route: setup WNS 4.8 ps, TNS 0.0 ps, hold WNS 24.6 ps at SS (functional mode)
   eco: setup slack at or above the floor of 0.0 ps, nothing to repair

The stages took 26 minutes (edit), 22 minutes (repairs), 1.5 minutes (final
database), 16 s (GDS) and 77 s (views).

Sign-off against T16
--------------------

sign-off figures of T16 (release 1.0) and T16-eco1, each from its own
``signoff run``:

========================  ==================  ==================
Figure                    T16                 T16-eco1
========================  ==================  ==================
Verdict                   SIGNOFF PASS (28)   SIGNOFF PASS (30)
Setup at SS               +4.8 ps             +4.8 ps
Setup at TT, FF           +129.4, +200.0 ps   +129.1, +199.7 ps
Hold (worst, FF)          +4.1 ps             +4.1 ps
IR drop VDD, VSS          0.915%, 0.991%      0.915%, 0.991%
DRC                       0                   0
Power (workload, TT)      166.67 mW           166.68 mW
Placed cells              22,814              23,014
Synthesized cells         17,162              17,379
Clock latency, skew       346.7 ps, 54.8 ps   346.9 ps, 54.8 ps
Port skew                 19.0 ps             19.0 ps
Mutants, all and control  96.7%, 95.0%        93.3%, 95.0%
Coverage, lines/branches  99.3%, 97.6%        99.3%, 97.6%
bench tune_interval       not measured        4,098 (at most 4,104)
========================  ==================  ==================

T16-eco1 has two more checks than T16, frozen and lock (lock was not
applicable in the clone that rebuilt T16, which has no copy of the locked
limits beside it, and passed in the release run of T16). Its
synthesized cell count is the patched netlist's.

The frozen check compared the final database with T16's: no start cell moved (cells_moved 0), and placement,
clock tree, ports, pins, pin order and outline show no change beyond the 11
swept cells that frozen.except lists. It counted 211 cells added (the 200
cells of the cones and 11 slew buffers), 11 removed, 17 resized (the
threshold-voltage swaps of the repairs) and 576 nets rerouted. No cell of
the partitions or of the clock tree changed.

The release runs (runs/signoff_release.txt) gave SIGNOFF PASS on all three
configurations of release 1.1: trb_part with 29 checks, trb_top (T16) with
30 and trb_top-eco1 with 31, each with lock and record, and nothing open.
runs/signoff_trb_top_eco1.txt keeps the check lines of the ECO's own run,
which wrote its figures to runs/signoff.csv (--record).

The project's checks on T16-eco1 with P13 (``make checks-eco1``) all
passed: flat timing in both modes at every corner (setup +4.8 ps at SS,
hold +4.0 ps at FF), clock insertion at most 406.8 ps and skew 71.1 ps at
SS across the levels (57.4 ps at TT, 48.5 ps at FF), the scan flush of all
20 chains, the four-state reset run of the patched RTL, both latency bounds
on the patched RTL (14 and 295 cycles), the SLVT share (1.81% of the top's
logic cells), the floorplan (channels 11.832 to 11.904 µm, ratio 2.000) and
the withdrawn SRAM.

What failed on the way
----------------------

- A structural comparison of the two synthesized netlists found 2,240
  changed sinks, because ABC maps the whole top again and the gates differ
  far from the change. The cones are therefore compared by function.
- Synthesis merged two equal registers the other way round in the patched
  netlist (u_deskew4.read_pending kept, u_deskew5.read_pending merged), so
  the search stopped on a register that only one netlist had. Such registers
  are now paired by their next state.
- The scan outputs differ between a synthesized and a stitched netlist and
  were taken as changed sinks. They are left out, as sign-off's [[inserted]]
  table leaves them out.
- The first edit (commit 94b413a) simulated 16,384 uniform words and reused
  any existing net whose word matched. It copied 41 cells and routed 113
  nets, and its own comparison passed, but its sign-off failed gatesim on the
  final netlist in 8 of 12 runs (a tuning word 800000 at cycle 4620 of the
  workload run, where the model sends none) and rtl on three registers,
  which equiv's open points named too (the run was stopped there):

  ::

     differs registers u_acquisition.report_cycle
     differs registers u_acquisition.report_hit[7]
     differs registers u_acquisition.report_valid[7]

  The cone of report_valid[7] had taken _09318_, an AO21 of the routed
  netlist that differs from the wanted net only on a rare input pattern,
  which no uniform word hit. The words now have biased segments, and nets are
  reused only under the same RTL name. The new comparison finds exactly these
  three sinks on the first edit's final netlist, and the second edit (200
  cells) passed equiv, rtl and gatesim.
- A trial of the first edit on T16's detailed route (5_2_route.odb, 4
  threads) routed its nets clean in 41 minutes. The new cells then sat close
  to their leaves' centre, but with copied cones they lie between registers
  far apart, and 11 of their nets needed buffers for slew after the edit.

Not checked: the tuning interval's F + S + 7 case (a TRACK window moved by
an edge miss) and a handshake that is still outstanding at a period end have
no run. The bench measures the interval only while every TRACK window hits.
The acquire run of the ECO's bench was later extended to both cases (review
rows E2 and E4). ``tb/run.sh -d build/eco1/trb_top.json`` on commit 9cbb88a
passes all twelve runs, and its acquire run gives:

::

   cycle 46550: subcarrier 1 peak at the edge of its lags, window offset 902 -> 903
   cycle 50670: transfers across the edge miss 4097 sample beats apart, the bound is 4104
   cycle 59421: T of the period that ended in cycle 58839 was held until the handshake before it ended in cycle 59387
   cycle 67615: T 8003fa of the period that ended in cycle 62935 was replaced by a later period's
   trb_tb: 15 periods with a hit, 14 of their words sent (2 held for an open handshake), 1 replaced by a later one
   FIGURE tune_interval_symbols 4098

The refclk phases of that run add at most 2 of the bound's 7 sample beats,
so the bound's worst case is still not reached. The acquire run now places
refclk for it and measures 4,104 (runs/tune_interval.rst).
