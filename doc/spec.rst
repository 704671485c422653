Timing recovery bank specification
==================================

The timing recovery bank sits between the subcarrier demultiplexer and the
symbol-rate stages of the coherent access modem DSP. It takes the eight
digital subcarriers at two samples per symbol, finds the pilot of each
subcarrier, and resamples both polarizations of every subcarrier to one symbol
per clock at the symbol centre. It also sends a 24-bit tuning word to the
sample-clock synthesizer once every pilot period.

The bank runs on clk at 1.0625 GHz (941.2 ps) at the slow corner (SS, 0.63 V,
100 °C) on ASAP7. refclk at 156.25 MHz serves only the tuning handshake. The
ports, registers, beat formats and the cycle of every event are given in the
interface document (Interface of the timing recovery bank), which is the
reference for the testbench and the model. This document gives the structure,
the budgets and the physical plan.

Structure
---------

The bank is built as two levels. trb_top holds four instances of the hardened
partition trb_part (u_part0 to u_part3). Each partition serves two
subcarriers.

=================  =========  =====  ===================================================
Unit               Level      Count  Function
=================  =========  =====  ===================================================
trb_capture        partition  2      writes the 256-symbol window of one subcarrier
trb_pilot_buffer   partition  2      two trb_sram_128x64 banks, bank select, read register
trb_pilot_gen      partition  2      pilot symbols of both polarizations
trb_correlator     partition  2      L lags, both polarizations, complex sums
trb_peak_fit       partition  2      streamed peak search and parabolic fit
trb_interpolator   partition  4      4-tap, 32-phase interpolator, one per polarization
trb_part_config    partition  1      seed registers from the partition's lanes
trb_input_stage    top        1      port registers, frame counter, window start
trb_config         top        1      configuration registers of the top
trb_acquisition    top        1      acquire, confirm and track sequence per subcarrier
trb_loop           top        1      phase words, PI filter, tuning word
trb_deskew         top        8      32-entry delay line in one trb_rf_32x46
trb_status         top        1      status packets
trb_output_stage   top        1      output register
trb_tune           top        1      refclk side of the tuning handshake
=================  =========  =====  ===================================================

SRAMs, clock gates and synchronizers are used only through the wrappers
trb_sram_128x64 (fakeram7_128x64), trb_rf_32x46 (fakeregfile_32x46),
trb_clock_gate (the kit's ICG cell, test enable on scan_en) and trb_sync (a
two-flop synchronizer).

Correlation
-----------

The pilot window of a subcarrier (256 words of 64 bits, one input lane each)
is held in two single-port trb_sram_128x64 banks. Bank 0 holds words 0 to 127
and bank 1 words 128 to 255. The read register sits between the two banks of a
pair, behind a two-way mux whose select is the registered address bit 7. The
read path is one cycle: 218 ps of access time plus the 10% derate of a typical
view (240 ps), the mux and the register's setup.

The correlation follows Synchronization Scheme for Low Duty Cycle UWB Impulse
Radio Receiver (Section III, Burst Synchronization, equation 8), and the
acquire, confirm and track sequence its burst search in the same section. Because the pilot is QPSK, every product is a sign
choice of r\ :sub:`I` ± r\ :sub:`Q`, so a lag needs one adder for I and one for
Q on each polarization. A term lies within -256 to 256, and a sum has at most
N = 256 - L/2 ≤ 252 terms, so the 17-bit sums cannot overflow
(252 · 256 = 64,512).

Lag τ receives its last term at word N - 1 + floor(τ/2) of a pass, so the lags
finish two per cycle over the last L/2 words. The peak search computes φ for
two lags per cycle as they finish, keeps the maximum and its neighbours, and
hands them to the fit, whose divider takes six iterations for the six bits of
the fraction (at most 32 in magnitude). A serial search of L lags after the pass would cost
L cycles of the loop budget.

Acquisition
~~~~~~~~~~~

An acquisition window is read in P = 14 passes of L lags, so it searches
P·L/2 symbols. Every lag sums N = 256 - P·L/2 terms, which is 144 at L = 16.
The capture and the passes take 256 + 14 · 256 = 3,840 cycles, and the
estimate stands 16 cycles later, so a window ends within 3,856 cycles.
At L = 8, the design's value, N is 200 in acquisition and 252 in tracking. The
next window starts 4,096 + P·L/2 sample beats after the last, which is never
earlier, so a capture never meets a pass.

=====  =======  ==============  =====================  ========================
L      N (acq)  Symbols/window  Windows for 4,096      Full search at 1.0625 GHz
=====  =======  ==============  =====================  ========================
8      200      56              74                     289 µs
16     144      112             37                     146 µs
24     88       168             25                     100 µs
=====  =======  ==============  =====================  ========================

The search time is the number of windows times 4,096 + P·L/2 cycles, so it
scales as 1/L. L must be even so that N and the centring of the lags are
whole numbers, which the package enforces by its values.

Budgets
-------

Latency
~~~~~~~

The bound is 16 cycles plus the programmed deskew, with a sample beat in every
cycle.

==============================================  ======
Stage                                           Cycles
==============================================  ======
Top input register                              1
Partition input register                        1
Interpolator window select and coefficient      1
Coefficient multiply                            1
Tap sum and round                               1
Saturate                                        1
Partition output register                       1
Deskew write register                           1
Register file write and read                    2
Top output register                             1
Fixed total                                     11
Integer delay D of 0 to 7 samples               0 to 3
Worst case                                      14
==============================================  ======

The newest tap of a symbol is sample 2n + 1 - D of beat n, so a delay of D
samples reaches back floor(D/2) beats. The two spare cycles are kept.

Pilot to phase
~~~~~~~~~~~~~~

The bound is 300 cycles from the last pilot sample at the input port to the
new phase at every interpolator of that subcarrier. It is counted from
t\ :sub:`last`, the port cycle of the window's last sample beat (word 255),
and the correlator uses no pilot sample after it. Only a TRACK hit (P = 1)
loads a phase word, and every TRACK hit takes the same steps:

=================================================  ======  ========================
Step                                               Cycles  Held in t\ :sub:`last` +
=================================================  ======  ========================
Top input register                                 1       1
Partition input register, write of word 255        1       2
Pass start, read of word 0                         1       3
Read pass up to word 254, the last that is used    254     257
SRAM access, read register, last accumulation      3       260
Magnitude, square, sum of squares, peak compare    4       264
Six divider steps, fit and partition registers     8       272 (t\ :sub:`e`)
Decision, report, phase sum, wrap, ph_* register   6       278
Partition input register, phase register           2       280
Worst case over every TRACK hit                    280
=================================================  ======  ========================

The count does not change for a window that an edge miss moved by one beat,
nor for a hit whose ENABLE falls in t\ :sub:`e` + 2, nor with any deskew,
which follows the interpolators. Free cycles at the input leave it unchanged,
because the pass and the fit count clock cycles. A period that ends in the
same cycles changes only later words. The estimate with which a subcarrier
enters TRACK loads no word, so the subcarrier's first new phase follows its
first TRACK window by the same 280 cycles.

The 20 cycles of margin are the reason that neither the read path
nor the fit may take an extra stage.

Throughput
~~~~~~~~~~

Every unit in the sample path takes one beat per cycle and none can stall, so
every stream carries one symbol per clock (8.5 GBd per polarization). The
output slot of every configuration beat or idle cycle is free for status.

Clocks and resets
-----------------

==========  ============  ========================================
Clock       Period        Domain
==========  ============  ========================================
clk         941.2 ps      everything but the tuning handshake
refclk      6.4 ns        trb_tune, asynchronous to clk
scan shift  10 ns         mode shift, on clk and refclk
==========  ============  ========================================

The modes are func and shift. Setup uncertainty is 28 ps and hold uncertainty
8 ps in both modes and at every corner. Each reset is synchronized in its own
domain and then acts synchronously, because no scan flip-flop of the kit has
an asynchronous reset. The synchronized reset is ORed into the enable of every
clock gate, so gated registers are reset too.

The tuning word crosses from clk to refclk in a four-phase handshake. The word
register is loaded only while the request is low and the acknowledge has
returned low, and it is stable while the request is high, so the refclk side
never samples a changing word. The request and the acknowledge each cross
through one trb_sync. A synchronized copy of the refclk side's reset lets the
clk reset clear the request at power-up, when both resets overlap, while a clk
reset alone keeps an outstanding transfer until its acknowledge returns.

Port budgets
------------

=================================  ==========  ==========  =============
Ports                              Input max   Output max  Clock
=================================  ==========  ==========  =============
s_axis_* (from the demultiplexer)  376 ps
m_axis_*                                       424 ps      clk
tune_word, tune_req, tune_ack      3.2 ns      3.2 ns      refclk
scan_in, scan_out (shift)          3 ns        3 ns        10 ns shift
=================================  ==========  ==========  =============

Every top port is driven by BUFx4_ASAP7_75t_L and loaded with 10 fF. The
budgets count from the mean clock arrival at the port registers. The sample
inputs feed the input register and the window-start compare, which leaves
about 500 ps for a 12-bit compare and an AND after the 376 ps outside.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition port but clk and scan_en is registered on both sides. Of the
941.2 ps less 28 ps of uncertainty, the top's side (clock to output, up to
170 µm of wire across a partition on M6 and M7, and buffers in the channels)
takes 550 ps and the partition's side (pin to register, or register to pin)
keeps the rest.

===========================  =====  ======  ============================
Partition ports              Min    Max     Driver and load
===========================  =====  ======  ============================
every input but clk          20 ps  550 ps  BUFx4_ASAP7_75t_L
every output                 20 ps  550 ps  5 fF
===========================  =====  ======  ============================

The partition's own side then has 363 ps, which holds a pin buffer and the
register's setup with margin.

Insertion delay
~~~~~~~~~~~~~~~

The limit is 595 ps from the top clock pin to any flip-flop, with 100 ps of
skew over all flip-flops of the block. The budget at SS is 250 ps from the top
clock pin to a partition clock pin and 150 to 200 ps inside a partition.
The partition's tree came out longer (a mean of 211 ps at SS in run P8), and
the top's branch to the partitions is shortened to match, within the same
limit. The top's own flip-flops are balanced to the partitions' flip-flops.
The banks' clock pins join the register tree. Each register file has a buffer
of its own, hung on the tree where its clock pins arrive no later than the
registers that write it.

Floorplan
---------

The top is a 2:1 rectangle of 379.08 by 189.54 µm (702 rows of 0.27 µm).
The four partitions (171.72 by 88.83 µm each) form a 2 x 2 array, and every
other part of the die is a channel of at most 12 µm.

===========  ==========  ===========  ==============================
Instance     Position    Orientation  Subcarriers
===========  ==========  ===========  ==============================
u_part0      north-west  R0           0 and 1
u_part1      north-east  R0           2 and 3
u_part2      south-west  MX           4 and 5
u_part3      south-east  MX           6 and 7
===========  ==========  ===========  ==============================

The south edge of every partition faces the central horizontal channel
(11.83 µm), which holds the acquisition, loop, configuration and status logic
beside the partitions' estimate, phase and control pins. A 12 µm strip along
the west edge holds the input registers next to the sample pins. A 12 µm
strip along the east edge holds the eight register files (6.08 by 16.8 µm)
with their pins facing west, stacked halo to halo in two groups of four
mirrored about the central channel, so that the channel's mouth stays open
for the symbol bus to the east pins. The tuning logic sits above the north
group and the output registers in the mouth and beside the files. The
vertical channel between the columns is 12 µm, and it carries the clock
trunk from the north edge to the centre. Samples for the east column and
symbols from the west column cross the partitions on M6 and M7, where the top
can place no buffer, so those hops run from register to register.

Rows stop two rows further from the partitions' north and south edges than
the 1 µm halo, because the channels' M5 straps end at the halo and cannot
reach the outermost rails with a via.

Partition
~~~~~~~~~

The four banks (16.72 by 21.6 µm) stand flush along the north edge as two
facing pairs, one pair per subcarrier. The pins of a bank are on its left
edge (M4), so the two banks of a pair face an 8 µm channel that holds the
bank-select mux, the read register and room for about five hold buffers on
each bank input. The correlator and peak fit of each subcarrier sit below its
pair, and the interpolators run along the south half from the sample pins in
the west to the symbol pins in the east.

The plan's outline of about 157 by 82 µm came from its estimate of 26,000
cells. The first synthesis at L = 8 gave about 44,900 cells (runs/sizing.rst),
and the top's own logic about 17,200 against the planned 11,000. The outline
is derived from the routed partition of run P8, whose cells, taps and banks
cover 7,834 µm². At 52% utilization that area needs a core of 15,066 µm².
The partition's aspect is chosen together with the top, which must stay a
2:1 rectangle with every channel at most 12 µm after the column and row
positions are rounded to the 48 nm track grid of the pins:

==========================  ==================  ==================
Item                        P8                  At 52%
==========================  ==================  ==================
Partition die               175.5 x 90.99 µm    171.72 x 88.83 µm
Sites by rows               3,250 by 337        3,180 by 329
Core                        174.42 x 90.45 µm   170.64 x 88.29 µm
Core area                   15,776 µm²          15,066 µm²
Utilization (routed)        49.7%               52.0%
Top die                     386.64 x 193.32 µm  379.08 x 189.54 µm
Channels                    11.26 to 11.94 µm   11.83 to 11.90 µm
==========================  ==================  ==================

The die areas, 15,254 µm² and 71,851 µm², lie inside the goals on
die_area_um2 (15,400 and 72,500 µm²). The floorplan check holds the
partition's utilization to 52% within three points, since placement holds
about two points less than routing, and measures every channel of the top.

Partitions route on M1 to M5. The top routes signals on M1 to M7 and uses M8
and M9 for power.

Power grid
----------

Each partition has M2 rails and M5 straps (0.12 µm at a 5.4 µm pitch) over
its whole area and every bank. The top carries M8 straps (1.6 µm) that
alternate VSS and VDD at half their pitch, with a VSS strap on the centre line
of every partition, and M9 straps (1.6 µm at 21.6 µm) that are its supply
pins, which the chip grid continues. The M8 pitch divides the 100.704 µm
between the partition rows into ten, which gives 10.070 µm, so the pattern is
the same over a partition in R0 and in MX. The partition's supply pins are the
1.2 µm lengths of its M5 straps where the top's via stacks land, nine for VSS
and eight for VDD on each strap. The partition's own analysis is fed at those
pins, and the top's analysis draws the partition's current there, so the two
drops add up to the whole. The 2% static drop per rail is shared as 1.0%
inside a partition and 1.0% at the top.

Four parts of the top need straps of their own. The central channel gets
VSS on its centre line and VDD on its north edge from the M8 pattern. The
pattern's VDD strap on its south edge lies over u_part2's edge and halo,
where the channel's M5 straps end, so it feeds none of the channel's rails,
and the top of release 1.3 has one more VDD M8 strap (1.6 µm) over the
channel's southern rows, joined to every M5 and M9 VDD strap that it
crosses. The tops of releases 1.0 to 1.2 lack it and feed the channel's VDD
rails from the north edge alone. One M5 pair
stands in the middle of the rows between the east partitions and the register
files, which the 5.4 µm pattern would miss, and an M9 pair is centred over the
register-file column. Each register file draws about 8 mA through M4 pins
across its width, so it has a mesh of its own: M5 straps at a 1.08 µm pitch
and M8 straps at 4.32 µm, joined to the M9 pair above.

The analysis must count at least 3 mW for every active 128x64 bank and 1 mW
for every 32x46 register file. The kit's Liberty views give each clock pin
1.345 pJ per edge, which is 2.86 mW at 1.0625 GHz, and the 128x64 bank also
128.9 µW of leakage. The sign-off configuration therefore sets:

=================  ===============  ==========  ===============================
Macro              Liberty gives    macro_mw    Reason
=================  ===============  ==========  ===============================
fakeram7_128x64    2.99 mW          0.02        brings the bank to 3.0 mW
fakeregfile_32x46  5.72 mW (rclk    none        Liberty alone exceeds the 1 mW
                   and wclk)                    of the requirements
=================  ===============  ==========  ===============================

At the top, each trb_part counts with the power of its own sign-off run on
the sustained workload, banks included, which is the sign-off command's rule
for a hardened block. The partition's Liberty view carries no power, so
nothing is added to it, and the top's total is the whole block's.

Design for test
---------------

Every flip-flop is a scan flip-flop. Each partition has four chains, and the
top has three chains on clk and one on refclk, which gives 20 scan_in and
scan_out pairs at the top. No chain mixes the two clocks, and no chain ends on
the first stage of a synchronizer. scan_en holds every clock gate open in
shift mode.

Spare cells
-----------

From release 1.2 both levels carry groups of spare cells, so that a later
change of function can be made in the metal layers alone. The groups are
placed into free sites of each level's signed-off database, in place of
filler, and only their own nets are routed. No other cell moves.

Every group holds the same 34 cells, 13.93 µm of row (3.76 µm²):

=====  =======  =====  ==================================================
Kind   Cell     Count  Use
=====  =======  =====  ==================================================
inv    INVx2    9      inversion, and the output stage of AND, OR, AO, OA
buf    BUFx4    3      repeaters and fanout
nand2  NAND2x1  4
nor2   NOR2x1   3
nand3  NAND3x1  1
nor3   NOR3x1   1
aoi21  AOI21x1  3
oai21  OAI21x1  2
aoi22  AOI22x1  1
oai22  OAI22x1  1
mux    AO22x1   1      two-input mux, with a spare inverter on the select
xor    XOR2x1   1
flop   SDFHx1   2      register
tiehi  TIEHIx1  1      a constant 1 for the change
tielo  TIELOx1  1      holds every input of the group
=====  =======  =====  ==================================================

Every spare is LVT, the flavour of the flip-flops and of most logic, so a
spare is as fast as the cells around it and the SLVT share does not grow.
The gates are x1, the drive that synthesis mostly chose, and the inverters
and buffers are stronger, because they also serve as repeaters on the longer
wires that a change of this kind brings. The kit has no mux cell, so the
AO22x1 serves as one.

Every input of a group, the flip-flops' D, SE and SI included, is on the net
of the group's TIELOx1, so no spare floats or toggles. Outputs are left
open. A change takes a spare's pins off the tie net and joins them to its
own nets, and it must take the spare's dont_touch mark off, which the layout
sets on every spare so that repairs leave them alone.

The clock pin of each spare flip-flop is joined, when the group is placed,
to the nearest leaf of the clock tree that no clock gate drives. A flip-flop
that a metal change would first have to connect to the tree could not be
clocked without changing the tree, its insertion delay and its skew, which
are signed off. Each joined leaf is therefore routed again, and the tree is
measured again across the levels. SDFHx1 has no reset pin, like every scan
flip-flop of the kit, so a spare register that needs a reset takes it from
spare gates ahead of D, as the design's registers do. The spare flip-flops
stay out of the scan chains, so a register that a change adds is not
scanned.

Groups and their places
~~~~~~~~~~~~~~~~~~~~~~~

The groups are sized from ECO 1 (release 1.1), which added 200 cells in 17
cones beside u_acquisition and u_loop and 11 buffers for slew. Rebuilt gate
by gate from the kinds above (an AO21 as AOI21 and an inverter, an AND5 as
NAND3, NAND2 and NOR2), its cones take 320 spare gates:

=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
inv    nand2  nor2   buf    aoi21  oai21  nand3  aoi22  nor3   mux    oai22
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
112    47     35     31     28     22     10     10     9      8      8
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

The group's mix follows these shares, with inverters the most common cell.

=========  ======  ===============================  =========  ============
Level      Groups  Where                            Cells      Reach
=========  ======  ===============================  =========  ============
trb_part   24      8 by 3 grid over the core        816        30 µm
trb_top    22      14 in the middle of the row      748        60 µm
                   channel, one at each end of it,
                   one north and one south of it
                   in each strip and the column
                   channel
=========  ======  ===============================  =========  ============

The reach is the Manhattan distance from any flip-flop of the level to the
centre of its nearest group, which the floorplan check measures. In the
partition the grid pitch is 21.3 by 29.4 µm, and a group whose grid point
falls on a bank or its halo is moved to the nearest free side. The 816 cells
are 1.7% of P13's 47,028 placed cells. They add about 90 µm² to the core of
15,066 µm², and the floorplan check reports the utilization with and without
them against the 52% outline, which does not change.

The top carries 3.3% of T16-eco1's 23,014 placed cells, more than the
partition, because ECO 1 alone needs 320 gates of the mix. Its cones sit in
the middle of the row channel, beside the partitions' estimate pins, where
most of their gates would stand with each gate at the mean of its pins (x
from 140 to 200 µm). The 14 middle groups therefore stand 10 µm apart about
the channel's centre, and hold at least an eighth more of each kind than
ECO 1 needs (126 inverters for 112). The groups at the ends, in the strips
and in the column channel keep every flip-flop of the top within reach.

A dry run shows that the top's groups can carry ECO 1 again. It rebuilds
ECO 1's cone netlist gate by gate on the placed spares, each gate on a free
spare of its kind near the mean of its pins, and measures every new net
(half-perimeter, the branch to an existing net included). No new net may be
longer than 200 µm, and each net over 100 µm must find a free spare BUFx4
for a repeater. At the platform's 0.173 fF/µm, 100 µm of signal wire is
17.3 fF, for which the NAND2x1 table of the LVT Liberty gives about 225 ps
of slew at SS, within the 320 ps limit, so a net of 200 µm with a repeater
in its middle needs nothing more.

Memory release
--------------

The kit's single-port fakeram_256x64 is withdrawn. The setup script makes a
run-time copy of the installed ASAP7 platform without its LEF, Liberty and
Verilog, and the flow reads only that copy. No netlist or DEF of either level
may contain the withdrawn shape, which a check of the project holds. The
banked RTL must match the reference model, which has one 256-entry buffer per
subcarrier with one access per cycle, cycle for cycle.

Sizing
------

L sets the size of the correlator. It was planned at 16 and is chosen, even and
from 8 to 24, after the first synthesis so that the partition comes nearest
to 26,000 cells. The first synthesis gave 63,345 cells at L = 16 and 44,511 at
L = 8, of which the four interpolators take about 18,600 at any L, so L is 8.
The top level's own logic is planned at 11,000 cells. The counts and the
choice are recorded in runs/sizing.rst.
