Top level placement (T1 to T4)
==============================

The top is placed on the partition's abstract (LEF from the placed partition,
Liberty written from it at each corner, one session a corner). Its own logic
synthesizes to about 17,000 cells (15,500 without buffers and ties, 3,340 to
3,600 flops), against the plan's 11,000 and the size check's bound of 33,000.

T1, on the views of the L = 16 partition, and T2, on the L = 8 partition,
missed setup by 185 ps and 148 ps:

::

   3_place: setup WNS -148.3 ps, TNS -21861.2 ps, hold WNS 10.9 ps

In T2, 300 of the 379 failing endpoints started at the acquisition and
tracking thresholds and ended at the loop's wrap counts and the window
offsets. The estimate's peak was compared with a threshold in the cycle after
it arrived, behind a 16-bit compare, the state decision and the update of
every subcarrier's registers, and the estimate pins of the partitions lie up
to 190 µm from the loop logic in the central channel.

The top's RTL was changed with no port cycle moved: the threshold compare now
runs in the cycle the estimate stands at the partition pins, the phase and
error sums are split over two cycles, the window-start compare leaves the
input port with one gate, and ENABLE and threshold writes are decoded from
the port. The bench passed every run after each change. T3 gave:

::

   3_place: setup WNS -111.1 ps, TNS -1030.7 ps, hold WNS 11.1 ps

The remaining paths in T3 are configuration writes from the west input
register to registers on the far side of the die (DESKEW at -111 ps, the
threshold write flags at -85 ps) and the loop's five-term period sum
(-46 ps). They are wire-bound, so a setup repair after placement was tried on
the T3 database in a scratch session: WNS -4.0 ps, TNS -15.8 ps. The flow's
placement stage now ends with that repair, and T4 is the first top run with
it, with scan_en held low during the repair:

::

   place: 19149 standard cells (3598 sequential, 0.2% SLVT), 12 macros
   3_place: setup WNS -3.9 ps, TNS -11.0 ps, hold WNS 10.9 ps

The floorplan check of T4 measured every channel between 11.26 and 11.94 µm
and the die at 386.64 by 193.32 µm.

=====  ========  ==========  ======  ==========
Run    WNS ps    TNS ps      Hold    Endpoints
=====  ========  ==========  ======  ==========
T2     -148.3    -21,861     +10.9   379
T3     -111.1    -1,031      +11.1   35
T4     -3.9      -11.0       +10.9   n/r
=====  ========  ==========  ======  ==========
