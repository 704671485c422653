Integration notes for the timing recovery bank
==============================================

trb_top is a hard block of the coherent access modem DSP that sits between
the subcarrier demultiplexer and the symbol-rate stages. It takes a 512-bit
AXI4-Stream of samples on its west edge, returns a 256-bit AXI4-Stream of
symbols on its east edge, and sends a 24-bit tuning word to the sample-clock
synthesizer from its north edge. It runs on clk at 1.0625 GHz (941.2 ps at SS,
0.63 V, 100 °C) on ASAP7, with refclk at 156.25 MHz for the tuning handshake
only. Inside are four instances of the hardened partition trb_part (u_part0
to u_part3), 16 fakeram7_128x64 pilot banks in the partitions and eight
fakeregfile_32x46 deskew buffers at the top. Neither stream has tready, so
your source cannot be held off and your sink must take each beat.

These notes give what your chip top must provide and what it can rely on. The
ports, registers and the cycle of each event are specified in Interface of
the timing recovery bank, and the budgets and the physical plan in Timing
recovery bank specification. Figures measured on a layout name the run that
made them, as listed in the table of runs (Runs).

Status
------

Release 1.3 is the partition of release 1.2 (P13-base12, P13 with spare
groups) with a top laid out again from the repaired RTL (T18-clk, with its
own spare groups). It changes no port, pin or outline of either level, and the
behaviour at the ports only where the table below shows a repaired defect.

===========  ==========  ==========================  ===================================================
Level        Run         Sign-off                    Timing
===========  ==========  ==========================  ===================================================
trb_part     P13-base12  SIGNOFF PASS, --release     setup +3.2 ps at SS, hold +4.0 ps (worst mode and
                         (30 checks)                 corner)
trb_top      T18-clk     SIGNOFF PASS, --release     setup +4.7 ps at SS, hold +4.4 ps (worst mode and
                         (30 checks)                 corner)
===========  ==========  ==========================  ===================================================

The clock and flat-timing figures below come from the project's checks on
release 1.1 (T16-eco1 with P13); those of release 1.3 (T18-clk with
P13-base12) are in the README, with the same floorplan, pins and channels.
On release 1.3 the flops of both levels span 344.8 to 433.5 ps at SS
(88.7 ps), 264.1 to 339.7 ps at TT and 218.5 to 287.1 ps at FF.

Open items and their figures are listed under Open items below.

Release 1.3 repairs four defects of the earlier releases at the ports, each
a row of the design review. Take a release that carries one only if your
system never meets its case:

==========================================================  ====  ====  ====  ====
Defect (review row)                                         1.0   1.1   1.2   1.3
==========================================================  ====  ====  ====  ====
A hit decided as a period ends is lost when its subcarrier  no    no    yes   no
already has a counted hit, so a period can pass without a
transfer (G1)
Two period checks fewer than four cycles apart: the second  yes   yes   yes   no
update overwrites the first (G2)
After a refclk reset in mid-handshake, tune_req rises       yes   yes   yes   no
while tune_ack is still high and takes it as the answer
(G3)
A refclk reset of one cycle inside a clk reset sends        yes   yes   yes   no
tune_word 000000 (G4)
==========================================================  ====  ====  ====  ====

The runs that show G2 to G4 were made on release 1.2's RTL. Releases 1.0
and 1.1 have the same update pipeline, request register and refclk side,
which neither ECO changes.

Layout and pins
---------------

Outline
~~~~~~~

The top is a 2:1 rectangle sized from the partition. Its height is the
partition width plus one and a half channels of at most 12 µm, rounded down to
whole rows of 0.27 µm. The partitions stand flush with the die edges in a
2 x 2 array, and the space between and around them is channels of about
11.9 µm.

==============================  ==========================
Item                            Runs P11 and T11
==============================  ==========================
Partition die                   171.72 x 88.83 µm
Partition area                  15,253.9 µm²
Partition rows                  329
Top die                         379.08 x 189.54 µm
Top area                        71,850.8 µm²
Top rows                        702
West strip                      11.856 µm
Column channel                  11.880 µm
East strip                      11.904 µm
Row channel                     11.832 µm
==============================  ==========================

The channel widths are read from the placed partitions of T11. The row
channel is 0.042 µm narrower than its derivation, because the south
partitions stand 0.042 µm above the south edge on the row grid. The
specification's goals cap the die areas at 15,400 µm² for the partition and
72,500 µm² for the top.

Partition placement
~~~~~~~~~~~~~~~~~~~

The south row is mirrored about the x axis, so that the south edge of each
partition, which holds its clock, reset, scan, estimate, phase and control
pins, faces the row channel in the middle of the die. The west and east edges
keep their sides in both rows, so samples enter each partition from the west
and symbols leave it to the east.

=========  ==========  ===========  ============================  ===========
Instance   Position    Orientation  Origin                        Subcarriers
=========  ==========  ===========  ============================  ===========
u_part0    north-west  R0           x 11.856 µm, y 100.704 µm     0 and 1
u_part1    north-east  R0           x 195.456 µm, y 100.704 µm    2 and 3
u_part2    south-west  MX           x 11.856 µm, y 0.042 µm       4 and 5
u_part3    south-east  MX           x 195.456 µm, y 0.042 µm      6 and 7
=========  ==========  ===========  ============================  ===========

The eight register files stand in the east strip with their pins facing
west, in two groups of four: u_deskew0 to u_deskew3 from y 103.824 to
177.024 µm, with the tuning logic above them, and u_deskew4 to u_deskew7
from y 10.944 to 84.144 µm. The mouth of the row channel between the groups
holds the output registers and the symbol pins' buffers. The input registers
occupy the west strip beside the sample pins. The acquisition, loop,
configuration and status logic lies in the row channel beside the
partitions' south pins.

Pins of trb_top
~~~~~~~~~~~~~~~

The signal pins sit on the die edge. Pins on the west and east edges are
on M4, and pins on the north edge are on M5. The pin placer sets their
positions inside the regions of the floorplan script. The spans below are
those of T11; take exact positions from the LEF or DEF of the hand-off.

==========================================  =====  =====  =====  ==========================================
Ports                                       Pins   Edge   Layer  Span in T11
==========================================  =====  =====  =====  ==========================================
s_axis_tdata, s_axis_tvalid, s_axis_tuser   514    west   M4     y = 73.356 to 122.604 µm
m_axis_tdata, m_axis_tvalid, m_axis_tuser   258    east   M4     y = 77.868 to 102.540 µm
clk                                         1      north  M5     x = 189.516 µm, the middle of the column
                                                                 channel
rst_n, scan_en, scan_in, scan_out           42     north  M5     x = 184.140 to 194.892 µm, over the
                                                                 column channel
refclk, ref_rst_n, tune_word, tune_req,     28     north  M5     x = 367.692 to 370.284 µm, over the east
tune_ack                                                         strip
==========================================  =====  =====  =====  ==========================================

No north pin lies over a partition.

Pins of trb_part
~~~~~~~~~~~~~~~~

You only meet these pins when you use the partition's own views, for example
to time the hierarchy flat. The partition's clk pin is on M5 at the middle of
its south edge (x = 85.884 µm), and the other south pins lie from x = 40.908
to 92.172 µm.

==========================================  =====  =====  =====
Ports                                       Pins   Edge   Layer
==========================================  =====  =====  =====
s_tdata, s_tvalid, s_tuser                  130    west   M4
m_tdata, m_tvalid                           65     east   M4
clk, rst_n, scan_en, scan_in, scan_out,     137    south  M5
est_*, ph_*, ctl_*
==========================================  =====  =====  =====

Layers
~~~~~~

The partitions route on M1 to M5, and their LEF blocks M1 to M5 over the
whole partition. The top routes signals on M1 to M7 and uses M8 and M9 for
power. Its LEF blocks all layers from M1 to M9 over the whole die, so you
cannot route a signal across the block and reach it only at its pins.

Clocks
------

clk
~~~

clk drives all registers of the block but the refclk side of the tuning
handshake. At the top, one tree serves the top's registers, and a separate
branch drives the four partitions' clk pins: a driver in the row channel
feeds one BUFx16f beside each partition's clk pin.
The flow balances the branch so that the partitions' registers, at their pin's
arrival plus the mean latency of the partition's clock view, meet the top's
registers. In release 1.3 the branch is balanced again on the routed top's
extraction, with one more delay stage ahead of its driver. The clock pins of
the SRAM banks hang on the register tree inside
each partition. The flops of both levels then fall inside one window.

======  =========  =========  ========  ===============  =========  ===============
Corner  Earliest   Latest     Skew      Mean at the      Port skew  refclk flops
        flop       flop                 port registers
======  =========  =========  ========  ===============  =========  ===============
SS      335.6 ps   406.7 ps   71.1 ps   346.7 ps         19.0 ps    see below
TT      256.1 ps   313.6 ps   57.4 ps   263.3 ps         n/r        see below
FF      211.6 ps   260.1 ps   48.5 ps   216.1 ps         n/r        see below
======  =========  =========  ========  ===============  =========  ===============

Insertion is counted from the clk pin, driven by BUFx4_ASAP7_75t_L, to each
register clock pin with the functional derates. The first three columns come
from the clock insertion check of T16 with P13 (``make check-clock``, 21,046
flops on clk and 31 on refclk). The mean at the port registers comes from
the clock arrival figures of T16's sign-off at each corner, and the port skew
from its one port skew figure, which it does not give by corner.
The same check on T16-eco1 gives the same skews at every corner, with the
earliest and latest flops at 335.7 and 406.8 ps at SS, and its sign-off a
mean of 346.9 ps and a port skew of 19.0 ps at SS.
The specification limits insertion to 595 ps and skew to 100 ps, and
sign-off allows a port register 47.06 ps from the mean in functional mode.
The refclk flops arrive from 54.6 to 55.6 ps at SS, 40.6 to 41.4 ps at TT
and 32.8 to 33.6 ps at FF.

Each register file's clock buffer joins the register tree through a tap
buffer placed beside the driver of the net that it joins, so that its pins
sit no later than the registers that write them without loading that net.
Macro clock pins are not held to the insertion limit.

Balancing the neighbours
~~~~~~~~~~~~~~~~~~~~~~~~

The sample and symbol buses cross to the demultiplexer and the symbol-rate
stages without retiming. Their budgets count from the mean clock arrival at
the block's port registers, which is the chip's arrival at the clk pin plus
the mean in the table above. Clock the demultiplexer's launching registers and
the capturing registers of the symbol-rate stages at that arrival, at each
corner.

A launching clock later than the mean, or a capturing clock earlier, takes the
difference from the 376 ps and 424 ps budgets. A launching clock earlier, or a
capturing clock later, must be covered by minimum delay on your side of the
pins, because the block was signed off for hold with 0 ps outside.

refclk and the tuning handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

refclk (156.25 MHz, 6.4 ns) is asynchronous to clk and clocks only the refclk
side of the tuning handshake. tune_word, tune_req and tune_ack form a
four-phase handshake on refclk:

======  ==================================================  ==================
Step    Bank                                                Synthesizer
======  ==================================================  ==================
1       raises tune_req with a new tune_word
2                                                           raises tune_ack
3       lowers tune_req
4                                                           lowers tune_ack
======  ==================================================  ==================

tune_word changes only while tune_req is low, so you can take it on any
refclk edge while tune_req is high. tune_ack is taken by a refclk register in
the bank and timed against refclk, so drive it from the refclk domain within
its budget. From release 1.3 on, tune_req rises only after that register has
sampled tune_ack low, and a refclk reset counts tune_ack as high, so after a
reset in mid-handshake the bank sends its word again only once you have
lowered tune_ack. A transfer falls due at each update of the loop, which comes once
per 4,096-symbol pilot period while the subcarriers track. If one falls due
while a transfer is outstanding, it waits, and a later tuning word replaces
it.

Release 1.1 (ECO 1) changes only when transfers come, not the ports or the
handshake. In release 1.0 a subcarrier that entered TRACK held the loop's
period open until its first TRACK window, so while subcarriers entered one
after another no word was sent for up to several pilot periods (11,753
sample beats between two transfers in the bench's acquire run). From release
1.1 on, two transfers of consecutive periods that each hold a hit are at most
4,104 sample beats apart at the port while at least one subcarrier tracks
(4,104 in the same run, across an edge miss with the refclk phase at which
the second handshake waits longest), as long as each handshake ends within
one pilot period. Answer each edge of tune_req within one refclk cycle and a handshake
takes about 12 refclk cycles. A period in which no tracking subcarrier hits
still sends no word.

Shift clock
~~~~~~~~~~~

In shift mode (scan_en high) both clk and refclk carry the scan shift clock of
100 MHz (10 ns). The two stay asynchronous to each other, and no scan chain
mixes them. scan_en selects the scan input of all flops and holds all clock
gates open.

Resets
------

rst_n resets the clk domain and ref_rst_n the refclk domain. Both are active
low and asynchronous at the pins. Each passes a two-flop synchronizer in its
own domain and then acts synchronously, so its clock must run while it is
asserted. The clk domain is in reset from the second cycle after rst_n is
sampled low until the second cycle after it is sampled high.

At power-up you must assert both resets together. They must overlap for at
least two refclk cycles and two clk cycles after both synchronizers have taken
them in, so that the clk side sees the refclk side in reset and clears the
tuning request. At the pins this takes an overlap of at least five
refclk cycles (32 ns) with both clocks running: one for the sampling edge, two
for the synchronizer and two of overlap.

A reset behaves as follows (a is the first clk cycle with
rst_n low, r the first with rst_n high, both counted at the clk pin):

===================  ============================================================
Reset                Effect
===================  ============================================================
rst_n alone          Sample and configuration beats are dropped while it
                     lasts. The first beat accepted is the one in cycle r + 2.
                     All configuration registers, states, counters, delay
                     lines and the frame counter return to their reset values, and
                     windows, passes and estimates in flight are dropped.
                     m_axis_tvalid, m_axis_tuser and m_axis_tdata are held low
                     from cycle a + 3 through cycle r + 12. The tuning word and
                     the request of an outstanding transfer are kept until its
                     acknowledge returns, and the request then falls as usual.
ref_rst_n alone      tune_req and the acknowledge fall, tune_word becomes zero
                     and tune_ack is ignored while it lasts. A request still
                     high when it ends is taken again once tune_ack has been
                     sampled low (release 1.3), so the same word is sent once
                     more.
both                 The clk side clears the request. Release 1.3 keeps the
                     word register, so a request that the refclk side still
                     carries when a short refclk reset ends sends the last
                     word once more, never a word that the loop did not make.
===================  ============================================================

The partitions' logic enters and leaves reset two cycles after the top's.
Their boundary registers carry no reset and follow the top's registers, which
are low in reset. No port accepts a transfer while the logic behind it is in
reset, so a beat that you send during a reset is lost. Interface of the timing
recovery bank (section Resets) gives the full rules.

Port timing
-----------

A budget is the delay outside the block, counted from the mean clock arrival
at the block's port registers. Inside, sign-off uses 28 ps of setup and 8 ps
of hold uncertainty and 5% derates on cells and wires at all corners. The
inputs of trb_top are driven by BUFx4_ASAP7_75t_L and the outputs loaded with
10 fF, in both modes.

=======================================  ======  =========  ==========  ===========
Ports of trb_top                         Clock   Input max  Output max  Min
=======================================  ======  =========  ==========  ===========
s_axis_tdata, s_axis_tvalid,             clk     376 ps                 0 ps
s_axis_tuser
m_axis_tdata, m_axis_tvalid,             clk                424 ps      0 ps
m_axis_tuser
scan_en, scan_in[0] to scan_in[18]       clk     376 ps                 0 ps
scan_out[0] to scan_out[18]              clk                424 ps      0 ps
tune_ack, scan_in[19]                    refclk  3.2 ns                 0 ps
tune_word, tune_req, scan_out[19]        refclk             3.2 ns      0 ps
rst_n                                    clk     376 ps                 no hold
ref_rst_n                                refclk  376 ps                 no hold
data ports but resets, shift mode        either  3 ns       3 ns        0 ps
=======================================  ======  =========  ==========  ===========

The table gives the functional mode unless it says shift. In shift mode the
budget is 30% of the 10 ns shift period on the port's own clock. The resets are
also held to one clk period (941.2 ps) from the pin to the first stage of
their synchronizers, and clk and refclk are bounded to one clk period in each
direction, without hold checks, where they meet in the handshake.

The partition's ports are budgeted from the top's registers on both sides.
The top's side takes 550 ps of the period, and the partition keeps the rest.

================================  =====  ======  ==================  ========
Ports of trb_part                 Min    Max     Driver or load      Mode
================================  =====  ======  ==================  ========
every input but clk               20 ps  550 ps  BUFx4_ASAP7_75t_L   func
every output                      20 ps  550 ps  5 fF                func
all ports but clk                 0 ps   3 ns    as above            shift
================================  =====  ======  ==================  ========

Scan
----

The block has 20 scan chains, all with their ports on the north edge. Chain
4p to 4p + 3 runs through u_partp, chains 16 to 18 through the top's clk
registers and chain 19 through its refclk registers. scan_en is common to all
of them, and the shift clock of 100 MHz enters on clk and refclk (see Shift
clock).

==========  =========================  ======  =====================
Chains      Through                    Clock   Flops per chain
==========  =========================  ======  =====================
0 to 15     u_part0 to u_part3         clk     1,090, 1,095, 1,094
                                               and 1,095 in each
16 and 17   trb_top                    clk     1,184
18          trb_top                    clk     1,182
19          trb_top (tuning side)      refclk  31
==========  =========================  ======  =====================

These lengths come from the scan flush of T16 and P13 (``make check-scan``),
and the flush of T16-eco1 with P13 (``make checks-eco1``) gives the same,
which traced all 21,077 scan flops and shifted each chain through. Each
chain ends on the flop nearest its scan_out pin, and no chain ends on a
synchronizer's first stage. Some chains invert between scan_in and scan_out,
so take the polarity of each chain from the netlist that you test
(scripts/scan_flush.sh prints it). The chains are stitched by the flow after
synthesis, so the RTL drives each scan_out low and equivalence is checked
with scan_en low.

Power
-----

Supply pins
~~~~~~~~~~~

The top takes its supply from its M9 straps, which run the full height of the
die and are its VDD and VSS pins. Continue them at the same pitch and offset
in the chip grid. Below them, M8 straps run across the die, VSS on the
centre line of every partition and VDD half a pitch off, and the top reaches
the partitions' M5 supply pins from M8 through via stacks. The channels have
M5 pairs every 5.4 µm, and the top of release 1.3 has one more VDD M8 strap
(1.6 µm, from y = 90.450 µm) over the row channel's southern rows, since the
pattern's VDD strap on that channel's south edge lies over u_part2's halo and
feeds none of its rails. Each register file has its own mesh (M5 every
1.08 µm, M8 every 4.32 µm) joined to the M9 pair above it. The LEF and DEF
also show VDD and VSS shapes where the M1, M2 and M8 rails and straps meet
the west and east die edges. The IR analysis fed the supply through the M9
straps alone.

==========  ========  ==========  ==========================================
Layer       Width     Pitch       First strap of each net
==========  ========  ==========  ==========================================
M9          1.6 µm    21.6 µm     VSS from x = 3.852 µm, VDD from x = 7.452 µm
M8          1.6 µm    10.070 µm   VSS from y = 2.535 µm, VDD from y = 7.570 µm
==========  ========  ==========  ==========================================

Each net has 18 M9 straps. Each partition has M1 and M2 rails and M5 straps
(0.12 µm wide, 5.4 µm pitch), and its supply pins are the 1.2 µm lengths of
those straps where the top's M8 straps land (256 VDD and 288 VSS shapes), so
that both levels' analyses feed the partition at the same points.

Current and IR drop
~~~~~~~~~~~~~~~~~~~

The power below comes from the sustained workload of the testbench at TT
(0.7 V) and rests on typical-only SRAM models, so it is an estimate. The
current per rail follows from it at 0.7 V.

==========================  ========  =========  ================
Level                       Run       Power      Current per rail
==========================  ========  =========  ================
trb_part (one instance)     P13       25.7 mW    36.8 mA
trb_top (whole block)       T16       166.7 mW   238.1 mA
==========================  ========  =========  ================

T16-eco1 gives the same power (166.7 mW) and the same drops as T16 below.

The specification allows a static drop of 2% per rail, and because the drops
of the levels add, it is shared as 1.0% inside a partition and 1.0% at the
top (7 mV each at 0.7 V). The analysis assumes ideal supplies at the M9
straps, so any drop in your grid up to those straps falls outside this share.

==========  =======  ===============  ===============  ======  ==========
Level       Run      VDD              VSS              Share   Verdict
==========  =======  ===============  ===============  ======  ==========
trb_part    P13      0.51% (3.57 mV)  0.42% (2.95 mV)  1.0%    pass
trb_top     T16      0.92% (6.41 mV)  0.99% (6.94 mV)  1.0%    pass
trb_top     T18-clk  0.88% (6.15 mV)  0.99% (6.95 mV)  1.0%    pass
==========  =======  ===============  ===============  ======  ==========

The partition's analysis feeds its supply at the landings of the top's M8
straps, where the top's analysis draws the partition's current, so the two
drops add up to the whole. The top's worst VDD drop lies at a clock buffer
on the south edge of the row channel, and its worst VSS drop at register
file u_deskew0, 0.06 mV inside its share.

Macro powers
~~~~~~~~~~~~

The specification requires the analysis to count at least 3 mW for each
active 128x64 bank and 1 mW for each 32x46 register file. The kit's Liberty
gives each clock pin 1.345 pJ per edge (2.86 mW at 1.0625 GHz), and the bank
also 128.9 µW of leakage. The analysis therefore used:

=================  ========================  ===========  ================
Macro              Liberty gives             Added        Counted
=================  ========================  ===========  ================
fakeram7_128x64    2.99 mW                   0.02 mW      3.0 mW
fakeregfile_32x46  5.72 mW (rclk and wclk)   none         5.72 mW
trb_part           no power                  none         25.7 mW (P11)
=================  ========================  ===========  ================

The register file's Liberty exceeds the specification's 1 mW, so nothing is
added to it. At the top, each partition counts with the power of its own
sign-off run on the workload, banks included.

Memory release
--------------

The release withdrew the single-port fakeram_256x64 of the kit. The pilot
buffer of each subcarrier is built from two fakeram7_128x64 banks instead, and
no netlist or DEF of either level may contain the withdrawn shape.

scripts/setup_platform.sh makes a run-time copy of the installed ASAP7
platform ($FLOW_HOME/platforms/asap7) without three files:

- lef/fakeram_256x64.lef
- lib/NLDM/fakeram_256x64.lib
- verilog/fakeram_256x64.v

It stops with an error if the installed kit lacks any of the three, so that a
kit that renames them cannot pass unnoticed. After copying it compares the
copy with the kit file by file, and it fails if they differ in anything else
or if any file of the copy still names fakeram_256x64. The Makefile exports
PLATFORM_DIR as build/flow/platform/asap7, and the stages take the ASAP7
technology, cells and macros only from that folder. Synthesis also reads two
generic files of the installation (the prefix adder map of platforms/common
and the ABC script), which hold no macro.

To build against another install of the kit, set FLOW_HOME:

::

   make FLOW_HOME=/path/to/flow trb_top

The platform stage is stamped with the content of the kit's tree, so a
different kit makes a new copy and rebuilds the stages after it. To make only
the copy, run the script with a target folder:

::

   FLOW_HOME=/path/to/flow scripts/setup_platform.sh /path/to/copy

It prints its progress and ends with "setup_platform: done".
``make check-withdrawn`` then reads both levels' synthesized and final netlists and
final DEF and fails on any instance of the withdrawn shape.

Hand-off views
--------------

``make handoff-1.3`` builds any stage of either level that is out of date,
which can take hours, and then copies the views of release 1.3 to
build/handoff-1.3: the partition base's (build/base12/trb_part) and the top's
(build/r13). ``make handoff`` copies release 1.1's views, with the top from
the database of ECO 1 (build/eco1), to build/handoff, and ``make
handoff-1.0`` release 1.0's, with the top from T16's database, to
build/handoff-1.0. All run scripts/handoff.sh, which checks
every file of the table below, the setup script and the latency report
before it copies any of them. It names each one that is missing or empty,
and a latency report that does not end with its PASS line, and then stops
with nothing copied.

==============================  ===========================================================
File                            Content
==============================  ===========================================================
6_final.gds                     layout, with the partitions' GDS merged into the top's
<level>.lef                     abstract with pins, supply straps and blockages
<level>_SS.lib                  timing model at SS, 0.63 V, 100 °C
<level>_TT.lib                  timing model at TT, 0.70 V, 25 °C
<level>_FF.lib                  timing model at FF, 0.77 V, 0 °C
<level>_<corner>_early.lib      early (hold) timing model at each corner
6_final.v                       routed netlist, with tap, fill and decap cells
6_final.spef                    parasitics extracted from the routed database
6_final.def                     routed database
<level>.func.sdc                functional constraints
<level>.shift.sdc               shift-mode constraints
==============================  ===========================================================

Each level has its own folder (build/handoff/trb_top and
build/handoff/trb_part), and the folder above them holds
scripts/setup_platform.sh and latency.txt, the latency report of the RTL
that the views were built from (``make checks-eco1`` for release 1.1,
``make latency`` for release 1.0), which ``make signoff`` writes before the
hand-off.

Read the views as follows:

- The Liberty models are written from the routed and extracted database with
  propagated clocks, one corner a session, so the clock insertion of the
  block is inside the arcs from clk. clk is driven with the slew that the
  top's driver beside each partition delivers (10.5 ps late at FF, 12.8 ps
  at TT, 18.7 ps at SS). If your clock reaches the pin with a slower edge,
  the arcs from clk come later than the views say. The checks are derated over the data
  slew. Each corner has a late view, for setup, and an early view, for hold,
  since a view written by write_timing_model keeps one arrival per arc. They
  carry the scan arcs but no power. Use the power figures above instead.
- The SRAM banks and register files have only typical timing views in the
  kit, so paths through them are estimates and are derated by 10% instead of
  5%. Their cells are empty in the GDS, because the kit's memories have no
  layout.
- The top's netlist instantiates trb_part as a cell. To simulate it or to time
  the hierarchy flat, bind the partition's netlist to all four instances and
  read the partition's SPEF at each of u_part0 to u_part3. The kit's cell
  models and the behavioural memory models in models/ complete it.
  scripts/flat_timing.sh and scripts/clock_tree.sh do this and take
  --top-dir and --part-dir, so you can point them at the hand-off folders.
- One set of RC rules serves the slow and the fast corner in extraction.
- The SDC files source /opt/signoff/sdc.tcl, whose at_mean_arrival sets each
  budget against the clock pin of the register nearest the mean arrival. They
  constrain the block on its own. At the chip level, time the block through
  its Liberty model with your own constraints.

Checks you can run
------------------

Latency
~~~~~~~

The specification bounds two latencies. Input to output must stay within 16
cycles plus the programmed deskew, and the last pilot sample to the new phase
at each interpolator within 300 cycles. ``make latency`` checks both:

::

   make latency
   scripts/latency.sh -j 8
   scripts/latency.sh --log saved_bench_output.txt

The script reads both bounds from the goals of the top's sign-off limits, runs
the top-level testbench on the RTL with Verilator (runs workload, deskew,
skews, edges and config, four threads unless you give -j), and holds each
figure of each run to its bound. With --log it judges a saved output of
tb/run.sh instead of running the bench. It prints one line per figure and ends
with "latency: PASS, both bounds met in every run". The deskew run locks no
subcarrier, so it gives no phase figure. Run it from a checkout of the
repository, because it takes the testbench and the limits from there. The
hand-off folder keeps its report, latency.txt.

The sign-off bench of release 1.1 (T16-eco1) gives at most 14 cycles beyond
the deskew (13 in the workload) and at most 295 cycles from the last pilot
sample to the new phase (280 in the workload, 295 in the skews run), and
``make checks-eco1`` runs scripts/latency.sh on the patched RTL with the same
worst cases. The 295 was the bench's, whose square edges hid a step of the
phase word for 15 beats after the load at 280 (runs/pilot_to_phase.rst). With
ramp edges in the skews run, tb/run.sh and scripts/latency.sh give 280 cycles
in every run on both releases. Interface of
the timing recovery bank (section Latency) gives 11 + floor(D/2) + D\ :sub:`k`
cycles for a symbol, where D is the integer delay of the phase word and
D\ :sub:`k` the lane's deskew, with a sample beat in each cycle. Each idle
cycle or configuration beat that falls while a symbol waits adds one cycle.

Other checks
~~~~~~~~~~~~

==================================  ==========================================================
Command                             What it checks
==================================  ==========================================================
``make check-withdrawn``            no fakeram_256x64 in any netlist or DEF of either level
``make check-scan``                 a flush through each chain of both routed netlists
``make check-reset``                no control output unknown after reset (four-state Icarus)
``make check-flat``                 setup and hold of both levels timed flat, all corners
``make check-clock``                insertion and skew over the flops of both levels
``make checks``                     all of the above with the SLVT share and floorplan checks
``make checks-eco1``                the same checks on the ECO'd top (build/eco1) with the
                                    partition, and reset and latency on the patched RTL
``make checks-r13``                 the same checks on release 1.3's top (build/r13) with the
                                    partition base, and reset and latency on its RTL
==================================  ==========================================================

Open items
----------

Release 1.3 has no open item: both levels give SIGNOFF PASS with
--release, the project's checks pass on T18-clk over P13-base12, and
signoff/pending is empty. It was not built by one ``make signoff`` from a
clean checkout. Its thinnest margins are the top's port skew (46.8 ps of
47.06 ps), the skew across the levels (88.7 ps of 100 ps at SS), the top's
setup at SS (+4.7 ps) and hold at FF (+4.4 ps), and the top's VSS drop at
the register files (0.99% of the 1.0% share).
Release 1.1 has no open sign-off item. Release 1.1 was not built by one ``make signoff``
from a clean checkout: release 1.0's levels were rebuilt by one command from
an empty build folder, and ECO 1's stages, sign-off and checks ran after it
in the same folder. The margins that are thinnest, and worth watching when
either level changes, are the top's setup at SS (+4.8 ps), the
partition's hold (+3.3 ps, a flop into the next flop's scan input), and the
top's VSS drop at the register files (0.99% of the 1.0% share). The loop
still counts at most 8 hits in a period (review row E6).
