Partition at L = 16 (P1, P2)
============================

The first synthesis of trb_part at the planned L = 16 gave 63,345 cells
(59,011 without buffers and ties, 5,518 flops), with 8,924 µm² of area
including the four banks. On the plan's outline of 158.0 x 82.08 µm that is
already 69% of the core before scan, repair and the tree.

P1 placed it at 81% utilization and missed setup by 213 ps:

::

   place: 72265 standard cells (5538 sequential), 4 macros
   Design area 10363 um^2 81% utilization.
   3_place: setup WNS -213.2 ps, TNS -168779.0 ps, hold WNS 31.0 ps

P2 was a second placement of the same netlist after changes to the flow's
placement settings, and reached -81.1 ps at 75%, still far over the plan's
52%. The worst paths of either run were not recorded.

=====  ===========  ========  ==========  ======
Run    Utilization  WNS ps    TNS ps      Hold ps
=====  ===========  ========  ==========  ======
P1     81%          -213.2    -168,779    +31.0
P2     75%          -81.1     -3,082      +31.5
=====  ===========  ========  ==========  ======

The netlist was too large for the outline. Both runs led to the choice of L = 8
(sizing.rst) and to an outline derived from the measured area.
