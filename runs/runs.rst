Runs
====

Every run below was made on this machine with the flow in flow/ (Yosys, then
OpenROAD at the slow corner with the placement estimate of the wires, 5%
derates, 28 ps of setup uncertainty, scan flops and clock gates in). WNS, TNS
and hold are functional mode at SS with ideal clocks. Global routing, and so
overflow and DRC, has not been run on any level yet. Area is the standard-cell
area, and utilization counts cells and macros over the core.

========  =========  =====  =================================  =======  ======  ==========  =========  ========  ===========================
Run       Level      L      Stage reached                      Cells    WNS ps  TNS ps      Hold ps    Util.     Record
========  =========  =====  =================================  =======  ======  ==========  =========  ========  ===========================
P1        trb_part   16     placement, 158.0 x 82.08 µm        72,265   -213.2  -168,779    +31.0      81%       part_l16.rst
P2        trb_part   16     placement, same outline            n/r      -81.1   -3,082      +31.5      75%       part_l16.rst
P3        trb_part   8      placement, 175.5 x 90.99 µm        44,856   -49.3   -756        +31.3      48%       part_l8.rst
P4        trb_part   8      placement                          n/r      -37.9   -230        +31.2      47.7%     part_l8.rst
T1        trb_top    16     placement on P2's views            19,271   -185.5  -15,438     +10.9      90%       top_place.rst
T2        trb_top    8      placement on P3's views            19,230   -148.3  -21,861     +10.9      91%       top_place.rst
T3        trb_top    8      placement, top RTL retimed         18,894   -111.1  -1,031      +11.1      90.7%     top_place.rst
P5        trb_part   8      placement with setup repair        44,729   -1.8    -7.1        +31.2      47.7%     part_l8.rst
T4        trb_top    8      placement with setup repair        19,149   -3.9    -11.0       +10.9      90.8%     top_place.rst
========  =========  =====  =================================  =======  ======  ==========  =========  ========  ===========================

P5 and T4 were made on commit 8f14e61 with `make trb_top`, which rebuilt the
partition, its views and the top. Their placed pictures are
images/trb_part_place.png and images/trb_top_place.png, drawn by
scripts/layout_png.py from each placed DEF and coloured by the unit that holds
each named register (grey is the flat logic, dark grey the macros).

n/r: not recorded. The top's utilization counts the four partitions as
macros over the whole core. Its channels hold 31.3% of cells in T4.
