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
