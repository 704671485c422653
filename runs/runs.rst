Runs
====

========  ========  ==  ==============================  ======  ======  ========  =======  ========  ===  =====  ==============
Run       Level     L   Stage reached                   Cells   WNS ps  TNS ps    Hold ps  Overflow  DRC  Util.  Record
========  ========  ==  ==============================  ======  ======  ========  =======  ========  ===  =====  ==============
P1        trb_part  16  placement, 158.0 x 82.08 µm     72,265  -213.2  -168,779  +31.0    n/r       n/r  81%    part_l16.rst
P2        trb_part  16  placement, same outline         n/r     -81.1   -3,082    +31.5    n/r       n/r  75%    part_l16.rst
P3        trb_part  8   placement, 175.5 x 90.99 µm     44,856  -49.3   -756      +31.3    n/r       n/r  48%    part_l8.rst
P4        trb_part  8   placement                       n/r     -37.9   -230      +31.2    n/r       n/r  47.7%  part_l8.rst
T1        trb_top   16  placement on P2's views         19,271  -185.5  -15,438   +10.9    n/r       n/r  90%    top_place.rst
T2        trb_top   8   placement on P3's views         19,230  -148.3  -21,861   +10.9    n/r       n/r  91%    top_place.rst
T3        trb_top   8   placement, top RTL retimed      18,894  -111.1  -1,031    +11.1    n/r       n/r  90.7%  top_place.rst
P5        trb_part  8   placement with setup repair     44,729  -1.8    -7.1      +31.2    n/r       n/r  47.7%  part_l8.rst
T4        trb_top   8   placement with setup repair     19,149  -3.9    -11.0     +10.9    n/r       n/r  90.8%  top_place.rst
P6        trb_part  8   GDS, signoff OPEN (shift hold)  46,988  +24.0   0         +4.1     0         0    49.5%  part_route.rst
T5        trb_top   8   global route, not converged     n/r     n/r     n/r       n/r      2,584     n/r  90.8%  top_route.rst
T6        trb_top   8   detailed route, stopped at 43   23,200  +4.5    0         +5.9     0         43   91.3%  top_route.rst
P7        trb_part  8   GDS, signoff OPEN (shift hold)  n/r     +25.0   0         -1.6     0         0    n/r    part_route.rst
T7        trb_top   8   detailed route, probe on P6     n/r     +5.4    0         +10.0    0         0    91.3%  top_route.rst
P8        trb_part  8   GDS, SIGNOFF PASS               47,254  +25.0   0         +0.8     0         0    49.7%  part_route.rst
T8        trb_top   8   GDS, signoff (hold, slew)       23,625  +9.3    0         -11.7    0         0    91.3%  top_route.rst
P9        trb_part  8   GDS, 52% outline                47,066  +11.9   0         +4.3     0         0    n/r    part_route.rst
P10       trb_part  8   GDS, signoff FAIL (clock slew)  47,064  +11.8   0         +3.4     0         0    51.9%  closing.rst
T10       trb_top   8   global route, 1 overflow        n/r     n/r     n/r       n/r      1         n/r  n/r    closing.rst
T10b      trb_top   8   GDS, probe (IR, slew open)      n/r     +1.1    0         +4.4     0         0    n/r    closing.rst
P11       trb_part  8   GDS, SIGNOFF PASS               47,028  +6.1    0         +3.3     0         0    51.8%  closing.rst
T11       trb_top   8   GDS, signoff FAIL (DRC)         23,002  +0.3    0         -1.4     0         0    90.8%  closing.rst
T12       trb_top   8   eco stage, stopped              n/r     n/r     n/r       n/r      0         0    n/r    closing.rst
T13       trb_top   8   GDS, signoff FAIL (IR)          23,038  +4.1    0         +4.2     0         0    90.8%  closing.rst
T14       trb_top   8   GDS, probe on P11 (views)       n/r     +0.5    0         +2.3     0         0    90.8%  closing.rst
P12       trb_part  8   GDS, SIGNOFF PASS               47,028  +6.1    0         +3.3     0         0    51.8%  closing.rst
T15       trb_top   8   GDS, signoff FAIL (setup)       22,812  -1.3    -1.3      +4.1     0         0    90.8%  closing.rst
T15r      trb_top   8   GDS, probe of repeater step     22,814  +4.8    0         +4.1     0         0    90.8%  closing.rst
P13       trb_part  8   GDS, SIGNOFF PASS               47,028  +6.1    0         +3.3     0         0    51.8%  closing.rst
T16       trb_top   8   GDS, SIGNOFF PASS               22,814  +4.8    0         +4.1     0         0    90.8%  closing.rst
T16-e1a   trb_top   8   ECO 1 edit, signoff FAIL        n/r     +5.5    0         +4.1     0         n/r  n/r    eco1.rst
T16-eco1  trb_top   8   ECO 1, GDS, SIGNOFF PASS        23,014  +4.8    0         +4.1     0         0    n/r    eco1.rst
R11c      trb_part  8   GDS, SIGNOFF PASS (P13 again)   n/r     +6.1    0         +3.3     0         0    n/r    release11_clean.rst
P13-b12   trb_part  8   spares, GDS, SIGNOFF PASS       47,844  +3.2    0         +4.0     0         0    52.4%  spares.rst
T16-b12   trb_top   8   spares, GDS, SIGNOFF PASS       23,762  +4.4    0         +4.1     0         0    n/r    spares.rst
T16-e2a   trb_top   8   ECO 2 edit, GDS                 23,762  -166.6  n/r       +24.6    0         0    n/r    eco2.rst
T16-e2b   trb_top   8   ECO 2 edit, GDS                 23,762  -26.9   n/r       +24.6    0         0    n/r    eco2.rst
T16-e2c   trb_top   8   ECO 2 edit, GDS, frozen PASS    23,762  -114.0  -398.9    +4.1     0         0    n/r    eco2.rst
T16-e2d   trb_top   8   ECO 2 edit, no clear, GDS       23,762  -140.2  -592.8    +4.1     0         0    n/r    eco2.rst
T16-e2e   trb_top   8   ECO 2 edit, OAI21 terms, GDS    23,762  -49.0   -120.7    +3.9     0         0    n/r    eco2.rst
T16-e2f   trb_top   8   ECO 2 fixed, signoff FAIL       23,762  +1.5    0         +3.9     0         0    n/r    eco2.rst
T16-e2g   trb_top   8   ECO 2 fixed, FAIL (electrical)  23,762  +1.5    0         +3.9     0         n/r  n/r    eco2.rst
T16-e2h   trb_top   8   ECO 2 bounded map, FAIL         23,762  -19.2   -32.8     +4.3     0         n/r  n/r    eco2.rst
T16-e2i   trb_top   8   ECO 2 fixed, FAIL (setup)       23,762  -4.6    -4.6      +4.3     0         n/r  n/r    eco2.rst
T16-e2j   trb_top   8   ECO 2 fixed, SIGNOFF PASS       23,762  +3.0    0         +4.3     0         0    n/r    eco2.rst
T17       trb_top   8   release 1.3, signoff FAIL (IR)  24,578  +2.9    0         +3.7     0         0    n/r    r13.rst
T18       trb_top   8   release 1.3, SIGNOFF PASS       24,893  +4.7    0         +2.1     0         0    n/r    r13.rst
T19       trb_top   8   global route, stopped           24,198  -35.4   -155.9    +7.7     0         n/r  n/r    r13.rst
T18-clk   trb_top   8   release 1.3, SIGNOFF PASS       24,894  +4.7    0         +4.4     0         0    n/r    r13.rst
========  ========  ==  ==============================  ======  ======  ========  =======  ========  ===  =====  ==============

T17 is release 1.3's top, laid out again from its patched RTL on P13's views
and given spare groups and a slew ECO over P13-base12 (runs/r13.rst). T18
is the same flow with a VDD M8 strap over the row channel's southern rows
and M6 fill on its via stacks. T19 is a layout from the floorplan with
whole stacks and the partitions' branch centred at the tree stage, stopped
at global route; its figures are the flow's at that stage. T18-clk is T18
with the partitions' clock branch balanced on its extraction, release 1.3's
top. The WNS, hold and cells of T17, T18 and T18-clk are sign-off's.

P9 to T16 are the closure runs on the 52% outline (runs/closing.rst). For
P10 to T16, WNS, hold and cells are sign-off's (setup at SS, hold in the
worst mode and corner, placed cells as sign-off counts them); for
T10b they are the flow's final report; P9's come from its final report and
its build folder was lost with the machine it ran on. T15r is a probe of
the eco stage's repeater step on copies of T15's databases, with P12's
views, in a build folder of its own. The top's utilization
counts the partitions and register files as macros over the whole core.
T16 and P13 were rebuilt from commit aa19eef on an empty build folder for
release 1.1 and gave the same sign-off figures. T16-e1a and T16-eco1 are
ECO 1's two edits of T16's final database (runs/eco1.rst); T16-e1a's WNS
and hold are the eco stage's at SS, since its sign-off was stopped once
gatesim and rtl had failed and equiv's open points named three registers.
R11c is the clean `make signoff` of release 1.1's commit, whose partition
gave P13's sign-off figures again; its top had not finished when it was
recorded. P13-b12 is P13-base12, the partition base of release 1.2 with 24
spare groups on P13's final database (runs/spares.rst); its figures are
sign-off's. T16-e2a to T16-e2j are ECO 2's metal-only layouts on the top
base (runs/eco2.rst); T16-e2h to T16-e2j come from the bounded map of
commit b1a64f2 with the fix lists of commits 599d543 (T16-e2i, and
T16-e2h without its steps for g_lane[6].error[1] and report_error[7]) and
56a0321 (T16-e2j), and their WNS, TNS and
hold are sign-off's at SS and FF. T16-e2j's full sign-off passes, drc
included.

P7 and P8 come from commits 0ea5be3 (P7, from P6's placement) and
244ac36 and f2edd2c (P8, P7's route with the eco stage); their WNS and hold
are sign-off's, at SS and in the worst mode and corner. T7 is a probe of
commit 0ea5be3's floorplan on P6's views, run outside the build folder; its
figures are the global route's, and its DRC count the router's. T8 is
`make trb_top` on P8's views (commits 244ac36 and f2edd2c): its WNS and hold
are the flow's final report after the eco stage, with the same extraction
as sign-off; its cells are the logic cells of the final netlist
(check_vt). P8's cells are counted the same way.

P6 was made on commit e1f444e with `make trb_part`, and its final database
again on commit 725c379 with the same result. T5 and T6 were made with
`make trb_top` on P6's views; T6 on commit 725c379. Their records name the
stages and the tool lines. T5's overflow is that of a single-iteration probe of
the same floorplan, as its full route did not end. T6's figures up to global route are
estimates from that stage; its detailed route is described in
top_route.rst.

P5 and T4 were made on commit 8f14e61 with `make trb_top`, which rebuilt the
partition, its views and the top. Their placed pictures are
images/trb_part_place.png and images/trb_top_place.png, drawn by
scripts/layout_png.py from each placed DEF and coloured by the unit that holds
each named register (grey is the flat logic, dark grey the macros).

n/r: not recorded. The top's utilization counts the four partitions as
macros over the whole core. Its channels hold 31.3% of cells in T4.
