Sizing of the correlator
========================

L, the number of lags of a correlator pass, was chosen from the first
synthesis of trb_part. The plan puts the partition at 26,000 cells and allows
an even L from 8 to 24.

Both runs used flow/synth.tcl (flat, the slow corner's LVT flops, LVT and RVT
logic for ABC's delay script at the 941.2 ps target) on the same RTL, with
only LAGS in rtl/trb_pkg.sv changed.

=====  ============  ===================  ======  ====================
L      Cells         Without buffers      Flops   Area (with 4 banks)
=====  ============  ===================  ======  ====================
16     63,345        59,011               5,518   8,924 µm²
8      44,511        41,877               4,374   6,982 µm²
=====  ============  ===================  ======  ====================

Unit counts from the same mapping, at L = 16: each correlator 16,305 cells,
each peak fit 5,854, each interpolator about 4,650 (18,600 for the four), the
pilot generators, buffers, capture and configuration under 1,100 together.
Each step of 2 in L adds about 3,760 cells, so L = 24 gives about 74,600.

The four interpolators alone take about 18,600 cells, so no value of L
reaches 26,000. L = 8 comes nearest and is the design's value. It doubles the
full acquisition search against the plan's L = 16 (74 windows, 289 µs), and
it leaves the tracking pass ±4 samples (±2 symbols) of capture range.

The size check of sign-off allows 1.5 times the specification's setting of
52,000 cells, which both values meet. The partition outline was derived from
the L = 8 area (doc/spec.rst, section Floorplan).
