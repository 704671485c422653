Interface of the timing recovery bank
=====================================

This document gives everything that can be seen at the ports of trb_top and
trb_part: the port tables, the beat formats, the configuration registers, the
status packets, the tuning handshake and the exact cycle in which every input
takes effect. The reference model and the testbench are written from it, so
every rule that they need is stated here once.

Cycles are counted at the clk input of trb_top. "Port cycle t" is the cycle in
which a value stands at a port and is sampled by the rising edge that ends the
cycle. A value "held in cycle t" is the output of a register that was loaded by
the edge that starts cycle t.

Ports of trb_top
----------------

============================  =====  ====  =======  =====  =========================================
Port                          Width  Dir   Clock    Edge   Function
============================  =====  ====  =======  =====  =========================================
clk                           1      in             north  bank clock, 941.2 ps
rst_n                         1      in    async    north  reset of the clk domain, active low
refclk                        1      in             north  tuning clock, 6.4 ns
ref_rst_n                     1      in    async    north  reset of the refclk domain, active low
s_axis_tdata                  512    in    clk      west   samples or configuration, lane k = [64k+63:64k]
s_axis_tvalid                 1      in    clk      west   beat present
s_axis_tuser                  1      in    clk      west   beat is a configuration beat
m_axis_tdata                  256    out   clk      east   symbols or status, lane k = [32k+31:32k]
m_axis_tvalid                 1      out   clk      east   beat present
m_axis_tuser                  1      out   clk      east   beat is a status packet
tune_word                     24     out   refclk   north  tuning word to the sample-clock synthesizer
tune_req                      1      out   refclk   north  tuning request
tune_ack                      1      in    refclk   north  tuning acknowledge
scan_en                       1      in             north  scan shift enable
scan_in                       20     in             north  scan chain inputs
scan_out                      20     out            north  scan chain outputs
============================  =====  ====  =======  =====  =========================================

Neither stream has tready. The source never waits and the sink must take every
output beat.

Scan chains 0 to 15 run through the partitions (chains 4p to 4p+3 through
u_partp), chains 16 to 18 through the top's clk registers and chain 19 through
its refclk registers. In the RTL every scan_out is driven low; the chains are
stitched by the flow.

Sample beats
------------

A beat with s_axis_tvalid high and s_axis_tuser low is a sample beat. Lane k
carries subcarrier k:

==========  ==================================
Lane bits   Content
==========  ==================================
7:0         X polarization, sample 0, I
15:8        X polarization, sample 0, Q
23:16       X polarization, sample 1, I
31:24       X polarization, sample 1, Q
39:32       Y polarization, sample 0, I
47:40       Y polarization, sample 0, Q
55:48       Y polarization, sample 1, I
63:56       Y polarization, sample 1, Q
==========  ==================================

Samples are 8-bit two's complement at two samples per symbol, sample 0 the
earlier. The n-th sample beat after a reset (n = 0, 1, ...) carries samples
2n and 2n+1 of each polarization.

The frame counter counts sample beats modulo 4,096. The sample beat at port
cycle t gets the frame index held by the counter in cycle t, and the counter
advances after it. Its value is 0 after reset.

Output beats
------------

Every output lane k carries one symbol of each polarization of subcarrier k:
X I in bits 7:0, X Q in 15:8, Y I in 23:16 and Y Q in 31:24 (lane k of
m_axis_tdata is bits 32k+31 to 32k).

Each accepted sample beat at port cycle t produces a symbol beat at port cycle
t + 11 (m_axis_tvalid high, m_axis_tuser low). A cycle t with no accepted
sample beat (an idle cycle, a configuration beat or a beat dropped in reset)
leaves the output slot t + 11 free. A free slot carries a status packet
(m_axis_tvalid and m_axis_tuser high) when one is due, and otherwise has
m_axis_tvalid, m_axis_tuser and m_axis_tdata all low.

Interpolation
~~~~~~~~~~~~~

Each polarization of subcarrier k has its own interpolator. The phase word W
of the subcarrier (8 bits, reset value 128) gives an integer delay
D = W[7:5] samples and a fraction f = W[4:0] in 1/32 of a sample. The symbol of
sample beat n is, for I and Q alike,

.. math::

   y_n = \mathrm{sat_8}\left(\left(\sum_{i=0}^{3} c_i(f)\, x[2n - D - 2 + i] + 64\right) \gg 7\right)

where x[j] is sample j of that polarization since the partition left reset,
x[j] = 0 for j < 0, the shift is arithmetic and sat_8 clamps to -128 to 127.
The coefficients are cubic Lagrange weights for the nodes -2, -1, 0 and 1,
evaluated at -f/32 and scaled by 128. With u = -f they are the 9-bit integers

.. math::

   c_0 = \mathrm{rnd}\left(\frac{(u+32)\,u\,(u-32)}{-1536}\right),\quad
   c_1 = \mathrm{rnd}\left(\frac{(u+64)\,u\,(u-32)}{512}\right),\quad
   c_2 = \mathrm{rnd}\left(\frac{-(u+64)(u+32)(u-32)}{512}\right),\quad
   c_3 = \mathrm{rnd}\left(\frac{(u+64)(u+32)\,u}{1536}\right)

where rnd rounds half away from zero. For f = 0 the weights are 0, 0, 128 and
0, so the symbol is x[2n - D] itself.

A change of D by one sample between two beats takes one sample more (skip) or
one fewer (stuff) from the stream in that beat, so the output stays at one
symbol per beat.

Deskew
~~~~~~

Lane k of the symbol beat of sample beat n holds the symbol of sample beat
n - D\ :sub:`k`, where D\ :sub:`k` is the lane's DESKEW value (0 to 30). While
n < D\ :sub:`k` (fewer beats since reset than the deskew) the lane is zero. The
deskew is counted in sample beats, so every idle cycle or configuration beat
that falls while a symbol waits adds one cycle to that symbol's latency.

Latency
~~~~~~~

With a sample beat in every cycle, the latency from the beat that carries the
newest sample of a symbol to the output beat that carries it is
11 + floor(D/2) + D\ :sub:`k` cycles, at most 14 cycles beyond the deskew.

Configuration beats
-------------------

A beat with s_axis_tvalid and s_axis_tuser high is a configuration beat. It
carries no samples, and each lane k holds one register write for subcarrier k:

==========  ================================================
Lane bits   Content
==========  ================================================
7:0         register address
8           write: 1 writes the data to the address
9           status request (read in lane 0 only)
31:10       zero
63:32       data
==========  ================================================

Writes with an unknown address are ignored. The shared registers are written
from lane 0 only; their addresses are ignored in the other lanes. A write
takes effect in the top's registers from port cycle t + 2 and in the
partition's registers (SEED) from port cycle t + 3, where t is the port cycle
of the configuration beat. The sections below give the cycle in which each
register is read.

Per-subcarrier registers (lane k writes subcarrier k):

=======  =============  ======  ===========  ==========================================================
Address  Name           Bits    Reset        Function
=======  =============  ======  ===========  ==========================================================
0x00     ENABLE         0       0            1 runs the subcarrier's acquire, confirm and track sequence
0x01     ACQ_START      11:0    0            window offset at which acquisition starts
0x02     DESKEW         4:0     0            deskew in sample beats, 0 to 30 (31 acts as 30)
0x03     STATIC_OFFSET  11:0    0            signed static offset of the phase, in 1/64 sample
0x04     SEED           9:0     0x155        pilot seed of the X polarization
                        25:16   0x2aa        pilot seed of the Y polarization
=======  =============  ======  ===========  ==========================================================

Shared registers (lane 0 only):

=======  ==============  ======  ========  ===================================================
Address  Name            Bits    Reset     Function
=======  ==============  ======  ========  ===================================================
0x10     LOOP_GAIN       2:0     2         g_phase, smoothing shift of the common phase
                         6:4     0         g_int, left shift of the mean error into the integrator
                         10:8    4         g_prop, left shift of the mean error into the tuning word
0x11     TUNE_BASE       23:0    0x800000  nominal tuning word
0x12     ACQ_THRESHOLD   15:0    512       least peak that starts CONFIRM
0x13     TRK_THRESHOLD   15:0    256       least peak of a hit in CONFIRM and TRACK
0x14     SEQUENCE        3:0     2         hits in CONFIRM before TRACK (0 acts as 1)
                         7:4     3         consecutive misses in TRACK before ACQUIRE (0 acts as 1)
=======  ==============  ======  ========  ===================================================

Pilot
-----

Each polarization of each subcarrier carries a 256-symbol QPSK pilot once in
every 4,096-symbol period, at a position that the bank finds. The pilot bits
come from a 10-bit Fibonacci shift register s loaded with the polarization's
seed. Each step outputs s[0] and then shifts in s[0] XOR s[3] at the top
(s <= {s[0]^s[3], s[9:1]}), which is the primitive recurrence
b[i+10] = b[i] XOR b[i+3]. Pilot symbol k takes bits b[2k] (I) and b[2k+1]
(Q), and a bit 0 stands for +1 and a bit 1 for -1. A seed of zero gives a
constant pilot.

Acquire, confirm and track
--------------------------

Each subcarrier k runs its own sequence against the frame counter. It keeps a
state (IDLE, ACQUIRE, CONFIRM or TRACK), a window offset o\ :sub:`k` (a frame
index), a hit or miss count and a wrap count.

Windows and passes
~~~~~~~~~~~~~~~~~~

A window is armed with an offset o. It starts with the first sample beat whose
frame index equals o and holds that beat and the next 255 sample beats of the
subcarrier (r[0] to r[511] per polarization). After its last beat the window is
read in P consecutive passes of 256 cycles. P is 14 in ACQUIRE and 1 in CONFIRM
and TRACK. Pass p covers the lags τ = pL to pL + L - 1 (L lags, in samples),
and every lag of the window sums the same number of terms
N = 256 - P·L/2:

.. math::

   C(\tau) = \sum_{k=0}^{N-1} \overline{p[k]}\; r[2k + \tau]

for each polarization, with p[k] = (±1) + j(±1). Each pass loads the seeds
held in its start cycle (below). The I and Q sums are 17-bit two's complement.

The peak search uses φ(τ) = a\ :sub:`XI`\ ² + a\ :sub:`XQ`\ ² +
a\ :sub:`YI`\ ² + a\ :sub:`YQ`\ ², where each a is its sum shifted right by 5
(arithmetic). It takes the lag m of the largest φ over all P·L lags of the
window (the lowest lag among equal values). The estimate of the window is:

========  =======================================================================
Field     Value
========  =======================================================================
lag       m (9 bits)
edge      1 when m = 0 or m = P·L - 1
frac      0 at an edge or where d = 0, else sign(φ(m+1) - φ(m-1)) ·
          min(32, floor(64·abs(φ(m+1) - φ(m-1)) / d)), with d = 2(2φ(m) - φ(m-1) - φ(m+1)); in 1/64 sample, 7 bits
peak      φ(m) shifted right by 9 (16 bits)
========  =======================================================================

Sequence
~~~~~~~~

A subcarrier is in IDLE while its ENABLE is 0 (and after reset). When ENABLE
is 1 in IDLE it enters ACQUIRE with o = ACQ_START, and arms its first window
once no estimate of an earlier window is outstanding.

On each estimate, read against the registers held in the decision cycle:

=========  ==========================================  ===========================================
State      Estimate                                    Outcome
=========  ==========================================  ===========================================
ACQUIRE    peak ≥ ACQ_THRESHOLD                        CONFIRM, hits = 0,
                                                       o = o + (m >> 1) - (L >> 2) (modulo 4,096)
ACQUIRE    otherwise                                   o = o + P·L/2 (56 at L = 8)
CONFIRM    hit (peak ≥ TRK_THRESHOLD and no edge)      hits + 1, TRACK with misses = 0 and wrap
                                                       count 0 when hits reach SEQUENCE[3:0]
CONFIRM    otherwise                                   ACQUIRE, o unchanged
TRACK      hit                                         misses = 0, the estimate goes to the loop
TRACK      otherwise                                   misses + 1, ACQUIRE when they reach
                                                       SEQUENCE[7:4]; at an edge
                                                       o = o + ((m - L/2) >>> 1)
=========  ==========================================  ===========================================

Every outcome re-arms a window at the new o. A capture starts with a sample
beat whose frame index equals o while the window is armed, both as held in
that beat's own port cycle. Counts "reach" SEQUENCE when they are equal or
above. ENABLE going to 0 sends the subcarrier to
IDLE at once and drops a window that is armed but not started. An estimate
that arrives in IDLE is ignored. A decision already made in t\ :sub:`e` + 1
stands when ENABLE falls in t\ :sub:`e` + 2, so its hit still reaches the
loop.

A window in ACQUIRE ends its passes within 3,856 cycles of its first beat, and
the next window starts P·L/2 sample beats more than 4,096 sample beats later,
so a capture never meets a pass. Offsets step by P·L/2 = 56 symbols at L = 8,
so a full search takes 74 windows.

Loop
~~~~

The error of a TRACK hit is e = ((m - L/2) << 6) + frac, in 1/64 sample
(12 bits, signed). The loop keeps a common phase θ (12 bits, signed), the last
mean error ē (12 bits, signed, reset 0), an integrator ι (24 bits, signed,
saturating) and the tuning word T (24 bits).

For each hit of subcarrier k, from θ and ē as they stand, STATIC_OFFSET
s\ :sub:`k` and the wrap count w\ :sub:`k`:

.. math::

   \varphi_k = 256 - \theta - (e - \bar{e}) + s_k + 128\,w_k

The wrap count w\ :sub:`k` is 8 bits, two's complement, and 0 on entry to
TRACK. If φ\ :sub:`k` ≥ 512 it is lowered by 128 and w\ :sub:`k` decreases by one;
if φ\ :sub:`k` < 0 it is raised by 128 and w\ :sub:`k` increases by one. Each
such wrap slips one symbol and counts one slip. A φ still outside 0 to 511 is
clamped to that range. The new phase word is W = φ\ :sub:`k`\ [8:1], and it is
sent to both interpolators of the subcarrier.

A period of the loop ends when every subcarrier in TRACK has reported an
estimate (hit or miss) since the last period ended, and at least one has. The
check is made only in cycle t\ :sub:`e` + 2 of an estimate of any subcarrier
(one that arrives in IDLE too, which is not itself a report), against the
states and reported flags held in that cycle, and it clears the reported flags
and the sums. A subcarrier that leaves TRACK keeps its reported flag until the
period ends. With
n ≥ 1 hits in the period, whose errors sum to E:

.. math::

   \bar{e} &= (E \cdot R_n) \ggg 12,\quad R_{1..8} = 4096, 2048, 1365, 1024, 819, 683, 585, 512 \\
   \theta &\leftarrow \theta + ((\bar{e} - \theta) \ggg g_{phase}) \\
   \iota &\leftarrow \mathrm{sat_{24}}(\iota + (\bar{e} \ll g_{int})) \\
   T &\leftarrow \mathrm{usat_{24}}(\mathrm{TUNE\_BASE} + (\bar{e} \ll g_{prop}) + \iota)

in this order, so θ, ι and T use the new ē and T the new ι. θ and ι are 0
after reset. n counts at most to 8 and R\ :sub:`8` serves beyond. A tuning
transfer of T is then due. A period with misses only ends without an update. Hit errors and counts of a subcarrier that reports twice in a period
are summed twice.

Schedule of an estimate
~~~~~~~~~~~~~~~~~~~~~~~

Let t\ :sub:`last` be the port cycle of the last sample beat of a window, and
t\ :sub:`e` = t\ :sub:`last` + 16 + 256·P the cycle in which its estimate
stands at the partition's est_* ports. Then:

============================  =================================================================
Cycle                         Event
============================  =================================================================
t_last + 3 + 256p             pass p reads its first word; it uses the seeds held in this cycle
t_e                           est_* stand at the partition's ports for one cycle
t_e + 1                       decision: state, thresholds and SEQUENCE are read
t_e + 2                       new state, counts, o and armed window are held
t_e + 2                       a TRACK hit reads θ, ē, STATIC_OFFSET and w_k
t_e + 2                       the report is counted and the period check is made
t_e + 3                       a period's update reads LOOP_GAIN, TUNE_BASE, θ, ē and ι
t_e + 6                       the phase word stands at the partition's ph_* ports; it applies
                              to every sample beat at the top input port from cycle t_e + 6 on
t_e + 6                       w_k and the slip count of a wrap are held
t_e + 6                       θ, ē, ι and T of the update are held; the transfer is due
t_e + 8                       the phase register beside each interpolator holds the new word
============================  =================================================================

From the last pilot sample to the new phase at every interpolator is
t\ :sub:`e` + 8 - t\ :sub:`last` = 280 cycles in TRACK, against the bound of
300.

Status packets
--------------

A status packet is one output beat with m_axis_tuser high. Lane k carries:

========  ============================================================
Bits      Content
========  ============================================================
1:0       state: 0 ACQUIRE, 1 CONFIRM, 2 TRACK, 3 IDLE
5:2       slips since the last packet (saturates at 15)
6         locked flag of lane k in the last symbol beat before the packet
18:7      frame index of the last pilot-start marker sent in lane k (0 after reset)
31:19     bits 15:3 of the peak of the subcarrier's last estimate outside IDLE
========  ============================================================

A packet goes out in a free output slot c and carries the values held in
cycle c - 1. Sending a packet clears the slip counts; a slip held in cycle c
counts toward the next packet. The peak field is updated by every estimate
that is not ignored.

A configuration beat with the status request bit set in lane 0 carries the
reply in its own slot (port cycle t + 11). A status event (a state change or a
slip of any subcarrier) raises a pending flag in the cycle after the change is
held (t\ :sub:`e` + 3 for a state change, t\ :sub:`e` + 7 for a slip; ENABLE
changes state in the cycle its write takes effect). The packet then goes out in the first free slot c whose cycle c - 1 has
the flag raised, and a reply also clears it. A raise in the cycle of a clear
wins, so a change held in cycle c - 1 goes out at c and again at the next free
slot. Events that find no slot merge: the
packet carries the latest state and the counts saturate. The source must leave
a free slot (an idle cycle or a configuration beat) at least once every 4,096
beats to receive every change, and the status request is the way to read the
state at a chosen time.

The deskew word of each symbol holds the locked flag (the subcarrier was in
TRACK in cycle t + 7, when the symbol of the beat at port cycle t reaches the
deskew write register), the pilot-start marker (in that cycle the subcarrier
was in TRACK and the frame index of the symbol's beat equals
o\ :sub:`k` + (L >> 2), with o\ :sub:`k` as held then)
and that 12-bit frame index. Bits 6 and 18:7 come from the words read out. A
lane that is still zero for want of beats (n < D\ :sub:`k`) counts as
unlocked and without a marker.

Tuning handshake
----------------

tune_word, tune_req and tune_ack form a four-phase handshake on refclk. The
bank raises tune_req with a new tune_word, the synthesizer raises tune_ack,
the bank lowers tune_req, and the synthesizer lowers tune_ack. tune_word
changes only while tune_req is low. tune_ack is sampled by a refclk register,
and the bank acts on the sampled value.

Inside, the clk side holds the word register and a request, and the refclk
side an acknowledge, each crossing through a two-flop synchronizer:

- clk side, idle (request low, synchronized acknowledge low) with a transfer
  due: the word register takes the latest T, the request rises and the due
  flag clears. A transfer that becomes due while one is outstanding waits, and
  the later T overwrites the earlier one.
- clk side, request high and synchronized acknowledge high: the request falls.
- refclk side, idle and synchronized request high: tune_word takes the word
  register and tune_req rises.
- refclk side, tune_req high and sampled tune_ack high: tune_req falls and the
  acknowledge rises.
- refclk side, acknowledge high, synchronized request low and sampled
  tune_ack low: the acknowledge falls and the side is idle again.

Resets
------

rst_n resets the clk domain and ref_rst_n the refclk domain. Each passes a
two-flop synchronizer in its own domain and then acts synchronously, so the
clk domain is in reset from the second cycle after rst_n is sampled low until
the second cycle after it is sampled high. Both resets must overlap at
power-up for at least two refclk cycles and two clk cycles after both
synchronizers have seen them, so that the clk side sees the refclk side in
reset.

A reset of the clk domain alone:

- drops every sample and configuration beat that arrives while it lasts; the
  first beat accepted is the one at port cycle r + 2, where r is the first
  cycle in which rst_n is high;
- returns every configuration register, state, counter, delay line and the
  frame counter to its reset value, and drops the windows, passes and
  estimates in flight;
- holds the output low (m_axis_tvalid, m_axis_tuser and m_axis_tdata) from
  cycle a + 3, where a is the first cycle in which rst_n is low, through
  cycle r + 12, so the slots of the beats dropped in reset carry nothing;
- clears the due flag, but keeps the tuning word register and the request of
  an outstanding transfer until its acknowledge returns, and then lowers the
  request as usual. If the refclk side is also in reset (as a synchronized
  copy of its reset shows), the request and the word register are cleared
  instead.

A reset of the refclk domain alone lowers tune_req and the acknowledge, sets
tune_word to zero and ignores tune_ack while it lasts. The synchronizers carry
no reset. A request that is still high when the refclk
side leaves reset is taken again, so the same word is sent once more.

The partition's logic leaves and enters reset two cycles after the top's.
Its boundary registers carry no reset and follow the top's registers, which
are low in reset, so no partition port accepts a transfer while the logic
behind it is in reset.

Requests that meet
------------------

===============================================  ===================================================
Case                                             Outcome
===============================================  ===================================================
SEED write during a capture or pass              the pass that starts (reads its first word) in
                                                 port cycle t + 3 or later uses the new seed; a pass
                                                 under way keeps the seed it loaded
STATIC_OFFSET or LOOP_GAIN write while the loop  read at t_e + 2 (phase) and t_e + 3 (update) as in
uses it                                          the schedule above
ENABLE to 0 during a window                      IDLE at once; the estimate in flight is ignored;
                                                 a new window is armed only after it arrives
ACQ_START write                                  read only when the subcarrier enters ACQUIRE from
                                                 IDLE
DESKEW change while symbols wait                 applies to the output beats from port cycle t + 4
                                                 on, which read their entries with the new value;
                                                 symbols may repeat or be skipped
Status request while a status event waits        the reply carries the latest state and clears the
                                                 pending flag
Two subcarriers' estimates in one cycle          both are taken; their phase words are computed in
                                                 parallel from the same loop state
A period update and a phase word in one cycle    the phase word uses the state before the update
Transfer due while one is outstanding            the latest T waits and is sent next
===============================================  ===================================================

Ports of trb_part
-----------------

Each partition serves two subcarriers, local index j = 0 and 1 (global
subcarriers 2p and 2p+1 for u_partp). Fields of the two are packed, j = 0 in
the low bits. Every port but clk and scan_en is registered inside the
partition, and every output comes from a register.

=============  =====  ====  =====  ============================================================
Port           Width  Dir   Edge   Function
=============  =====  ====  =====  ============================================================
clk            1      in    south  clock
rst_n          1      in    south  synchronized reset from the top, active low
scan_en        1      in    south  scan shift enable
scan_in        4      in    south  scan chain inputs
scan_out       4      out   south  scan chain outputs
s_tdata        128    in    west   lanes 2p and 2p+1 of the input beat
s_tvalid       1      in    west   beat present
s_tuser        1      in    west   configuration beat
m_tdata        64     out   east   symbols of the two subcarriers
m_tvalid       1      out   east   symbol beat present
est_valid      2      out   south  estimate of subcarrier j stands
est_lag        2x9    out   south  peak lag m
est_frac       2x7    out   south  fraction in 1/64 sample
est_peak       2x16   out   south  peak
est_edge       2      out   south  peak at an end of the lags
ph_load        2      in    south  load the phase word of subcarrier j
ph_word        2x8    in    south  phase word
ctl_capture    2      in    south  this beat starts a window of subcarrier j
ctl_pass       2      in    south  start a pass of subcarrier j
ctl_lag_base   2x9    in    south  first lag of the pass (pL)
ctl_length     2x8    in    south  terms per lag (N)
ctl_last       2      in    south  the pass is the window's last; the estimate follows it
=============  =====  ====  =====  ============================================================

Timing at the partition's ports, for a sample beat at top port cycle t:

- s_tdata, s_tvalid and s_tuser stand at the partition in cycle t + 1, from
  the top's input register;
- ctl_capture of a window stands in the same cycle as its first beat;
- ctl_pass, ctl_lag_base, ctl_length and ctl_last of pass p stand in cycle
  t\ :sub:`last` + 1 + 256p, and the pass reads word w of the window in
  cycle t\ :sub:`last` + 3 + 256p + w;
- est_* stand for one cycle in t\ :sub:`e`;
- a phase word on ph_* in cycle c applies to the beats whose samples stand at
  the partition's ports in cycle c + 1 or later;
- m_tdata and m_tvalid of the beat stand in cycle t + 7. While m_tvalid is
  low, m_tdata carries no meaning.
