Partition at L = 8 (P3 to P5)
=============================

With L = 8 the partition synthesizes to 44,511 cells (41,877 without buffers
and ties, 4,374 flops) and 6,982 µm² with the banks. The outline was derived
from that area (doc/spec.rst, section Floorplan) as 175.5 x 90.99 µm.

P3 placed it with all 4,374 flops replaced by scan flops and stitched into the
four chains of the plan (1,093 or 1,094 flops each):

::

   place: 44856 standard cells (4386 sequential, 0.0% SLVT), 4 macros
   Design area 7516 um^2 48% utilization.
   3_place: setup WNS -49.3 ps, TNS -755.7 ps, hold WNS 31.3 ps

The worst paths run from the pilot generator's pass-start flag into the
correlator accumulators. The flag fans out to about 140 flops per lag pair
through a buffer tree (138 ps before the first gate), and the 17-bit
three-operand sum behind it was mapped as a ripple chain of MAJ cells:

::

   u_pilot_gen1.pilot_first[1]  ->  u_correlator1.g_pair[1].accumulator[84]
   97 ps clock to output, 138 ps of buffers, 14 stages of MAJ, AO and OA cells, -49.3 ps

P4 reran placement after changes to the flow's margins and reached -37.9 ps
and -230 ps of TNS at 47.7%. Neither run repaired setup after placement.

Repairing the P4 database with repair_timing in a scratch session brought it
to -1.8 ps and -7.1 ps of TNS, so the flow's placement stage now ends with a
setup repair in functional mode. A first run with the repair released
scan_en as the earlier flow did, and the repair spent itself on scan_en's
paths to every scan pin (-41.9 ps, TNS -289.8 ps, 4,077 violating endpoints,
the worst an SE pin), so the repair now holds scan_en low. P5 is the run with it:

::

   place: 44729 standard cells (4386 sequential, 0.0% SLVT), 4 macros
   3_place: setup WNS -1.8 ps, TNS -7.1 ps, hold WNS 31.2 ps
   3_place: cell area 6084 um2, macro area 1445 um2, 47.7% of the core

The last paths are still the pass-start flag into the accumulators
(u_pilot_gen1.pilot_first[1] to u_correlator1.g_pair[1].accumulator[101]).

=====  ===========  ========  ==========  =======
Run    Utilization  WNS ps    TNS ps      Hold ps
=====  ===========  ========  ==========  =======
P3     48%          -49.3     -756        +31.3
P4     47.7%        -37.9     -230        +31.2
P5     47.7%        -1.8      -7.1        +31.2
=====  ===========  ========  ==========  =======
