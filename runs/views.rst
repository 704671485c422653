The partition's timing views against flat timing
==================================================

This comparison decided flow/abstract.tcl of commit 043790e (finding C6 of
doc/design_review.rst). It timed T8's top on P8's views and, on the same
routed databases, the flat netlist of both levels with each level's SPEF
(scripts/flat_timing.sh), path by path across the partition's boundary. Its
folder was on a machine that was later replaced; the figures are those
written down when it ran.

Old views (P8, as T8 read them)
-------------------------------

The top on P8's views read boundary paths up to 38 ps better than flat
timing. Four causes added up:

- the view's clock arcs were written with an ideal edge at clk, so the
  partition's registers sat 26 ps early at SS against the slew that the
  top's partition branch delivers;
- every clock-to-output table carried 5 fF of the partition's own port load
  on top of the top's load, since the load stays in the reduced parasitics;
- a view written by write_timing_model keeps one arrival per arc, the late
  one, so hold at the top was timed against the late edge;
- the setup and hold checks at the inputs were written without the 5%
  derate and as scalars, not over the data slew.

New views
---------

flow/abstract.tcl now writes each corner in a session of its own, drives clk
with the slew that the top's partition branch delivers (SS 169 ps late and
159 ps early, TT 155 and 150 ps, FF 151 and 149 ps), reads the constraints
without set_driving_cell and set_load, derates the check tables over the
data slew, and writes a late and an early view per corner
(trb_part_CORNER.lib and trb_part_CORNER_early.lib). The top reads the late
view for setup and the early view for hold.

On P9's views and T8's layout, register-to-register paths across the
boundary agreed with flat timing within about 3.5 ps. Port paths still
differed by up to 21 ps, because T8's tree was balanced to the old views'
mean latency; a top built on the new clock file removes that. Flat timing of
the closing run (runs/runs.rst) is the test.
