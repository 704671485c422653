The top's power grid and the partition's feed points
=====================================================

These probes decided the top's grid of commit 043790e (findings C2 and C3 of
doc/design_review.rst). They ran outside the build folder with
scripts/ir_probe.tcl, an own estimate that is not a check: OpenROAD's
analyze_power_grid on the routed or floorplanned database, with the kit's
layer resistances from the platform's RC script, M8 and M9 given the
extraction rules' resistance, and the instance powers of T8's sign-off run.
Sign-off's ir check is the judge; the probe only compares grids. Their build
folders were on a machine that was later replaced, so the figures below are
those written down when each probe ran, and the logs are not kept.

Where T8 dropped
----------------

Sign-off's ir check of T8 read 32.9% on VDD (230 mV in the central channel)
and 20.1% on VSS (141 mV at u_deskew4). The probe on T8's routed database
gave the same places and split the drop by cause:

::

   Region                                         Worst drop   Cause
   outermost rails of each channel                220-230 mV   beyond the ends of the channel's M5 straps,
                                                               fed only along M1 and M2 rails
   register files (u_deskew*)                     115-141 mV   each fed by two thin M5 straps
   partitions' M5 pins                             22-28 mV    the partition's whole current injected at
                                                               the centre of each 90 µm pin

The first cause is the one the review's finding pointed at: the channel's M5
straps ended a halo short of the partitions, and the rows between the strap
ends and the partitions had no via to any strap.

The new floorplan
-----------------

The top of commit 043790e stops the rows two rows beyond each partition's
halo, lays M8 straps alternately VSS and VDD every 5.035 µm (each net at a
pitch of 10.070 µm, a tenth of the offset between the two rows of
partitions, so that all four get the same landings) with VSS on every
partition's centre line,
places the channels' M5 pairs by query of the free band, and gives each
register file its own M5 (pitch 1.08 µm) and M8 (pitch 4.32 µm) mesh joined
to M9. The probe on that floorplan, with a fake LEF of the 52% partition and
T8's powers:

::

   Rail   Worst drop   Share of 0.7 V   Limit at the top
   VDD    4.4 mV       0.63%            1.0%
   VSS    4.9 mV       0.70%            1.0%

The same floorplan went through placement, the clock tree and global route
on the fake partition view: no overflow after 23 congestion iterations,
setup -8.1 ps at one endpoint (rst_n into the reset synchronizer's first
stage), hold +10.1 ps and no slew miss at global route. The register files'
clock pins, before the climbing buffers, arrived 474 to 511 ps after the
root at SS against 348 to 412 ps at their writers; after climbing, 352 to
387 ps.

The partition's feed points
---------------------------

The partition's own IR run fed each M5 supply pin over its whole length,
while the top reaches those pins only where its M8 straps' via stacks land.
With the pins cut to the 1.2 µm landings (flow/final.tcl, 256 VDD and 288 VSS
rectangles), the probe on P8's routed database read:

::

   Feed                   VDD       VSS       Share
   whole M5 pins          3.2 mV    3.7 mV    0.53%
   landings only          4.5 mV    4.1 mV    0.64%

Both levels' analyses now feed and draw the partition's current at the same
points, so the partition's drop and the top's add up to the whole. Sign-off's
ir checks of the closing run give the figures that count (runs/runs.rst).
