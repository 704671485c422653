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
