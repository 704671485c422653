# Bongor-TRB timing recovery bank

Bongor-TRB is the per-subcarrier timing recovery bank of a coherent access
modem DSP. It takes eight digital subcarriers of dual-polarization 16QAM at
two samples per symbol (a 512-bit AXI4-Stream), finds the 256-symbol QPSK
pilot of each subcarrier, and resamples every polarization to one symbol per
clock (a 256-bit AXI4-Stream), while a shared loop sends a 24-bit tuning word
to the sample-clock synthesizer. It is built for ASAP7 at 1.0625 GHz as a top
level, trb_top, with four instances of one hardened partition, trb_part, and
24 SRAM macros (16 fakeram7_128x64 pilot banks in the partitions and eight
fakeregfile_32x46 deskew buffers at the top), on the memory release that
withdrew the 256x64 SRAM.

![Placed partition, run P3](runs/images/trb_part_place.png)

The picture shows the placed partition of run P3: the four pilot banks on the
north edge, the correlators' registers (blue) below them, the interpolators'
(green) across the middle and the peak fits' (orange) near the estimate pins
on the south edge. Grey cells are the flat logic.

## Status

FIGURES_STATUS

## Targets and results

FIGURES_TABLE

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the checks of continuous integration (`.ci/run` calls it) |
| `make trb_part` | synthesis, floorplan, placement and views of the partition |
| `make trb_top` | the same for the top, on the partition's views |
| `make check-withdrawn` | no netlist or DEF holds the withdrawn 256x64 SRAM |
| `make check-floorplan` | the placed levels against the floorplan and scan targets |
| `tb/run.sh` | the top-level testbench outside sign-off |

The build folder is build/. Every stage keeps a database and reruns only when
the content of its inputs changes.

The project needs these tools, as installed on the build machine: the
sign-off command `signoff` (version 1.6d, the project's sign-off), Yosys with
its built-in SystemVerilog front end, OpenROAD and the ASAP7 platform of
OpenROAD-flow-scripts (through `$FLOW_HOME`), Verilator 5, Icarus Verilog,
KLayout's Python module (`$PYTHON_EXE`), jq and Tcl.

## Documents

- doc/spec.rst: the specification, with the budgets, floorplan and clocking.
- doc/interface.rst: ports, registers, beats, status packets and the cycle of
  every event, from which the model and the testbench are written.
- doc/design_review.rst: the review findings and the test or run of each.
- runs/: the table of runs and a record of each run that decided something.
