Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each finding below was
shown by a failing case, and the plan was fixed before the RTL was written. A
second reading of the plan added S1 and S2. The closure work on the routed
levels (runs P8 to P13 and T8 to T16) added C1 to C22. ECO 1 (release 1.1)
changes the loop's period rule, and a reading of the changed specification,
with cases worked through it before the patch was written, added E1 to E6.
ECO 2 counts only the first hit of each subcarrier in a period. A reading of
its first rule, which counted the first report, with cases worked through it
before its RTL was written, added F1 to F3, and the rule was corrected for
them. Mapping the patch onto the top base's spare cells added F4 to F7. Directed simulations of release 1.2's RTL at the top's ports added G1 to G4, which release 1.3 repairs. The table names the project's own test or run that covers each
finding; bench runs are named by their plusargs (test=NAME) in the top-level
testbench.

==== ============================================== ======== ============================================== ==============================================
#    Failing case                                   Severity Fix or reason for none                         Test or run
==== ============================================== ======== ============================================== ==============================================
R1   Interleaved banks read during the capture      serious  Banks split the window in halves by address    Bench compares every output beat and tuning
     gave estimates at other cycles than the                 bit 7. The pass starts in the cycle after the  transfer with the single-buffer model through
     single-SRAM model, so output beats after a              last write and the read keeps one cycle        several loop updates (test=workload). Placed
     loop update differed.                                   through the bank-select mux.                   timing of the bank-select read path at SS
                                                                                                            (runs/).
R2   One shared search could not lock subcarriers   serious  Search state per subcarrier. Each enters TRACK test=skews: skews up to 30 symbols and one
     more than L/4 symbols apart, and one dark               on its own, and the loop runs while any        subcarrier without pilot.
     subcarrier kept the others out of TRACK.                enabled subcarrier is locked.
R3   Fourteen passes with a serial peak search did  serious  Passes run back to back with the peak search   test=acquire with a pilot at the end of the    
     not fit in a period, and a new capture wrote a          streamed behind them, and windows advance by   search range, with the pilot buffer's assertion
     bank that a pass still read.                            4,096 + P·L/2 beats.                           that no cycle both writes and reads.
R4   Configuration beats or idle cycles lengthen a  serious  The deskew is counted in sample beats and the  test=deskew at deskew 0 and 30, with continuous
     symbol's latency in cycles (47 cycles at                bound is stated with a sample beat in every    beats and with configuration beats in flight.
     deskew 30 with two configuration beats).                cycle. Each non-sample beat adds one cycle.
R5   A clk reset in mid-handshake changed the       serious  The clk side keeps its word and request        Reset runs with a clk reset and a refclk reset
     tuning word while the refclk side sampled it.           through its own reset until the outstanding    in each of the four handshake phases
                                                             acknowledge returns. A refclk reset alone      (test=reset_clk, test=reset_ref).  
                                                             makes the clk side send the same word again.
R6   Reset never reached registers behind clock     serious  The synchronized reset is ORed into every      Reset runs in mid-traffic, and the four-state
     gates that were off, so status kept old                 clock-gate enable.                             Icarus run of scripts/reset_x.sh, in which no
     counts after a mid-traffic reset.                                                                      control output may be unknown after reset.
R7   The pilot seeds were fixed, so a written seed  serious  Seeds are registers with reset values.         test=config writes new seeds and acquires a
     was ignored and the subcarrier never acquired.                                                         pilot made with them.
R8   A 40 µm east region broke the 12 µm channel    serious  Every part of the top outside the partitions   The floorplan check measures every channel of
     rule.                                                   is a channel of at most 12 µm.                 the placed top.
R9   The partition outline had no room for the      serious  Outline 158 x 82.08 µm, sized for 52% after    Utilization of the placed partition in the
     growth from scan, the tree, repair and hold             24% growth, fixed from measured area at RTL    floorplan check, and of the routed partition
     buffers.                                                freeze.                                        when it is routed.
R10  Locking 3 mW and 1 mW as macro_mw counted      serious  macro_mw is set to the part of each figure     IR runs at both levels, with the macro powers
     each bank at 5.9 mW and each register file at           that Liberty lacks (0.02 mW per bank, none     listed in the run record. The partition's
     6.7 mW, because Liberty already carries                 for a register file, whose Liberty alone       sign-off run of P8 gives 0.53% (limit 1.2%);
     clock power.                                            gives 5.7 mW).                                 the top's (T8) fails at 32.9% (limit 0.8%).
R11  Status packets had no outlet when every beat   minor    A status request carries its reply in its own  test=config requests status in mid-traffic and
     carries samples.                                        slot, and other status waits in merged form.   checks the reply's slot and contents.
R12  An odd L makes N and the lag centring          minor    L must be even.                                Every synthesis reads L from the package, whose
     fractional.                                                                                            value is even; the sizing record lists it.
R13  The stated reason for the 300-cycle bound was  minor    The reason is the budget of 280 cycles with    FIGURE phase_update_cycles of the bench, held
     wrong.                                                  20 of margin.                                  to 300 by the top's goal.
R14  The size setting is twice the planned cells,   minor    Kept, because synthesis settings alone move    Cell count recorded at every synthesis in
     so the size check allows three times the plan.          the count by half. L and the outline hold the  runs/.
                                                             planned size.
S1   At power-up the tuning request flip-flop can   serious  The clk reset clears the request when a        test=reset_ref ends with both resets together
     wake at 1 with a random word, which looks like          synchronized copy of the refclk side's reset   over an outstanding transfer, which must be
     an outstanding transfer, and the refclk side            shows it in reset too. Both resets must        cleared. Sign-off's gate simulation starts
     then sends it to the synthesizer.                       overlap at power-up. Releases 1.0 to 1.2 also  from random states, and scripts/reset_x.sh
                                                             cleared the word register, which G4 shows to   requires tune_req and tune_word defined after
                                                             be wrong; release 1.3 keeps it.                both resets.
S2   At the top the partitions are macros whose     serious  Each trb_part counts with its own sign-off     Top IR run with the partitions' power listed in
     Liberty carries no power, so the top's IR run           run's power on the sustained workload, which   the run record. T8's total of 166.9 mW is four
     would leave out 104,000 cells and 16 banks.             is the sign-off command's default for a        times P8's 25.7 mW plus 64.1 mW of the top's
                                                             hardened block. No macro_mw is set for         own instances. The feed points are C3.
                                                             trb_part.
C1   The 52% outline kept the partition's height,   serious  The partition's aspect is derived with the     The floorplan check holds the partition to
     so the top sized from the partition's width             top: 171.72 x 88.83 µm gives a 379.08 x        52% within three points and every channel of
     had a 3.2 µm central channel.                           189.54 µm top with channels of 11.86 to 11.90  the top to 12 µm (closing run, P11 and T11).
                                                             µm.
C2   T8's static drop was 32.9% on VDD: the         serious  Rows stop two rows beyond the halo. M8 straps  Own IR probe on T8's layout and on the new
     channel's M5 straps ended a halo short of the           alternate VSS and VDD every 5.035 µm, with     floorplan (runs/top_grid.rst), then the top's
     partitions and missed the outermost rails,              VSS on every partition's centre line. Each     sign-off ir check (T10b, T11).
     and each register file was fed by two thin M5           register file has its own M5 and M8 mesh
     straps (141 mV).                                        under a centred M9 pair.
C3   The partition's current entered the top's      serious  The partition's supply pins are the 1.2 µm     Partition IR fed at the pins (own probe 0.64%
     analysis at the middle of each 90 µm M5 pin,            lengths of its straps where the top's stacks   on P8), the sign-off ir checks of P10, P11
     and its own analysis fed the pins over their            land, so both analyses feed and draw the       and T11.
     whole length (S2's remaining half).                     current at the same points.
C4   Register-file write data missed hold at FF by  serious  Each register file's clock buffer is a         The clock-tree stage reports each register
     11.7 ps: a BUFx4 on a leaf net put their                BUFx16f that climbs the tree until the pins    file's arrival against its writers; sign-off
     clock pins 75 to 85 ps after the writing                arrive no later than their writers.            hold at FF (T11) and flat timing.
     registers.
C5   Slew passed 320 ps on 14 to 18 pins after      serious  The top repairs slew at global route with a    Sign-off electrical check (T10b, T11); the
     extraction, where global routing read up to             30% margin, and the eco stage repairs slew,    eco stage's report of misses on the extracted
     35% less (279 against 377 ps).                          capacitance and hold misses below -2 ps with   route.
                                                             buffers on the extracted route.
C6   The partition's views read boundary paths up   serious  The views are written with the clock slew      Top on the views against flat timing on T8's
     to 38 ps better than flat timing: an ideal              that the top delivers, without the 5 fF load,  layout (runs/views.rst); flat timing of T11
     clock edge, a 5 fF load in every table, only            with derated check tables over data slew, and  with P11.
     the late arrival and underated checks.                  as a late and an early view per corner.
C7   The flow's shift hold repair held scan_en at   minor    scan_en is freed in the shift pass of the      Shift hold in the flow's reports and at sign-
     1, where no clock edge passes a clock gate,             tree and global-route stages, as the eco       off (P10, P11 and T11).
     so gated registers were left untimed.                   stage does.
C8   The partition's extracted route had 11 slew    serious  Global route and the eco stage free scan_en    The eco stage of P10 and P11 finds no slew
     misses, all on scan-enable nets (P9):                   for repair_design.                             miss on the extracted route; sign-off
     repair_design leaves a net held constant by                                                            electrical check of P11.
     case analysis alone, and the flow held
     scan_en at 0.
C9   Two register-tree leaves of the partition      serious  Every leaf driver that takes an SRAM clock     Sign-off clocks check of P11.
     (BUFx8) took both SRAM clock pins of a pilot            pin is sized to BUFx16f before the tree's
     buffer and three flops each, and six clock              timing repair (42.9 ps on P10's database).
     pins reached 66.5 ps of slew at TT against 60
     ps (P10).
C10  With the register files in one column,         serious  Register files in two groups of four, north    Global route of the probe T10b (no overflow
     u_deskew4 stood across the mouth of the                 and south of the channel, leaving the mouth    after 6 iterations) and of T11.
     central channel, and the top's global route             to the symbol bus.
     ended with one M6 overflow where the symbol
     bus crossed its mesh (T10).
C11  With the mouth open, the top's drop was 2.55%  serious  Both groups stand 3 µm clear of those straps,  Sign-off ir check: T11 VSS 1.22%; with two
     on VDD and 1.37% on VSS at the output buffers           and one more M5 pair stands 1.4 µm from the    more M5 pairs (commit c6df829) T13 reads
     by the east pins: pdngen cut the VDD M8                 east edge.                                     0.99% VSS, and the mouth is no longer the
     straps on the channel's edges near the files'                                                          worst point.
     grids, and the nearest M5 pair stood 4.5 µm
     from the edge (T10b).
C12  One pin passed the slew limit (338.7 ps)       minor    The eco stage repairs with buffers in two      Sign-off electrical check: two pins open in
     after the eco stage's incremental route,                rounds, each on its own extraction, and sizes  T11, none in T13.
     which had repaired the misses of the first              up any driver that repair_design leaves over
     extraction (T10b).                                      the limit (T11: INVx1 into partition inputs,
                                                             read as met on estimates).
C13  Six mutants survived at the two levels after   minor    Five are proved unable to change an output by  runs/mutants.rst lists the proofs.
     the testbench's fit phase.                              module miters. Survivor 14 changes a           tb/trb_part_tb.sv, the partition's extra
                                                             partition output only after a partition reset  bench, catches 14 (28 of 30 with it; an extra
                                                             followed at once by a phase load with delay    bench does not count at a release).
                                                             7, which trb_top never drives, so a            m14 of make proofs proves the interpolator
                                                             partition-level testbench now drives it.       unchanged while no load precedes the second
                                                                                                            beat after a reset, and top_load and
                                                                                                            top_load_eco1 prove that trb_top keeps that.
C14  Flat timing missed setup by 19.3 ps on         serious  Each chain ends on the flop nearest its        Flat timing of T11 with P11; the scan flush
     partition registers to scan_out, because scan           scan_out pin.                                  through every chain.
     chains ended far from their scan_out pins (T8
     with P8).
C15  The register files' own power mesh cut no via  serious  The mesh's M5 to M8 stacks are cut to four     Sign-off drc check of T13: passes.
     stack to four rows, so each M6 pad stood the            rows, as the core grid's are (commit
     1 µm width of the mesh's M8 straps and broke            c6df829).
     M6.W.2, the 640 nm maximum width (270 markers
     in T11).
C16  Six hold misses of -1.4 ps at FF at the top    minor    At the top the eco stage inserts hold buffers  Sign-off slack check of T13: hold +4.2 ps.
     ran from a flop to the next flop's scan input           below 0 ps instead of -2 ps (commit c6df829).
     with no cell between them, so the eco stage's
     swaps had nothing to slow (T11).
C17  Flat timing read sample-port hold 15.4 ps      serious  Flat timing takes its reference from the       scripts/flat_timing.sh on T13 with P11: hold
     short at SS, because the port reference that            top's own flops, as the top's sign-off reads   from -33.2 to +5.4 ps at SS. On T15 with P12
     at_mean_arrival picks in a flat netlist is              the partitions and register files as views     every hold check passes (+4.0 ps at FF).
     the register nearest the mean of all 21,046             (commit 78dc629). Its references match sign-
     flops, 90 ps before the top's input registers           off's.
     (T11 with P11).
C18  Clock skew across the levels reached 132.6 ps  serious  Each register file's buffer joins the tree     scripts/clock_tree.sh on T15 with P12: 71.1
     at SS: the register files' clock buffers,               through a tap buffer beside the driver of the  ps at SS, 57.4 at TT, 48.5 at FF; insertion
     moved up the tree to meet their writers, load           net it joins, and the partition branch is      at most 406.7 ps.
     upper tree nets and delay sibling leaves                timed with its trunk on M6, where the router
     (u_deskew0's registers at 466.8 ps, T11).               lays it (commit 78dc629).
C19  After the mouth's fixes, the top's worst VDD   serious  One M5 pair stands 0.4 µm short of the west    Sign-off ir check of T15: VDD 0.915%, VSS
     drop moved to a repeater in the west strip,             partitions' halo (commit 78dc629).             0.991%.
     2.8 µm from the strip's last M5 pair beside
     the partitions' halo: 1.0034% against 1.0%
     (T13).
C20  Flat timing missed setup by 0.4 ps inside the  serious  A BUFx16f stands beside each partition's       scripts/flat_timing.sh on T15 with P12: the
     partitions where the partition alone met 6.1            clock pin, fed from the channel's driver       one setup miss (TNS equal to WNS, -1.3 ps) is
     ps: one driver gave the four partitions'                (commit 78dc629).                              the top's port path of C22, and no partition
     clock pins an 87 ps edge at SS over 208 µm of                                                          path fails.
     wire, which is derated both ways with no
     reconvergence credit (T13 with P11).
C21  The partition's early views were written with  serious  flow/abstract.tcl drives clk with the new      Early arc 175.7 ps against 177 ps in flat
     the 151 to 169 ps clock pin slews of the old            drivers' slews, 10.5 to 18.7 ps (commit        timing. Flat hold on T15 with P12 passes at
     single driver, so their clock-to-output arcs            f0325f9).                                      every corner.
     came 10 ps late at FF, and the top read hold
     on u_part2/est_edge[0] at +10.2 ps where flat
     timing read -0.2 ps (T14).
C22  The top missed setup by 1.3 ps at SS from      serious  flow/eco_setup.tcl ends the eco stage: it      Probe T15r: sign-off setup +4.8 ps at SS,
     s_axis_tvalid to                                        times the extracted route at SS alone, as      every path met. Closing run T16 (the same
     u_config.acq_threshold_write, whose D pin               sign-off does, and puts a repeater halfway     database): SIGNOFF PASS; flat timing on T16
     sits at the end of a 44 fF wire with a 297.5            along each wire of a path within 5 ps of its   with P13 passes in both modes at every
     ps edge (T15). The eco stage judges port                limit that takes more than 30 ps from its      corner.
     paths against a reference chosen with three             driver to the path's load pin (commit
     corners loaded, and its final report read -19           ca3b452). On T15's database it added two, on
     ps on another port path.                                the miss's wires of 98.8 and 32.2 ps.
E1   With subcarriers 0 and 1 tracking 1,000 beats  serious  The period check is also made in the first     test=acquire clears ENABLE of subcarrier 5
     apart, clearing ENABLE of subcarrier 1 while            cycle in which a subcarrier that ENABLE took   while the period waits only for it, and the
     the period waited for its report, with no               out of TRACK holds IDLE (report_cycle in       period ends at that check. The model without
     estimate of it in flight, left the period open          trb_acquisition, ECO 1).                       the check fails the run.
     until subcarrier 0 reported again: 7,192
     beats, against F + S.
E2   The transfer bound took a handshake of about   minor    The interface document gives the handshake's   test=acquire holds tune_ack across one period
     60 cycles, but nothing bounded tune_ack: with           length with tune_ack answering each edge       end and then across two. The waiting word
     tune_ack 700 refclk cycles late, transfers              within one refclk cycle, and states that every rises 34 cycles after tune_ack falls, the
     were more than 4,760 cycles apart.                      handshake must end within one pilot period for later of two words replaces the earlier, and
                                                             the bound. A transfer that falls due while a   every word equals T of its period in the model
                                                             late handshake is open waits, and a later T    (15 periods with a hit, 14 transfers).
                                                             replaces it (Tuning handshake).
E3   P named both the pilot period and the number   minor    The pilot period is F.                         None needed (wording).
     of passes, which made t_e - t_last read
     1,048,592 cycles.
E4   A period with no hit sends no transfer, so one minor    The specification sends the word once in every test=acquire moves the window of the
     tracking subcarrier with an edge miss had               pilot period in which a tracked subcarrier     subcarrier whose report ends each period one
     transfers 8,193 beats apart, against "once              hits, and the bound counts transfers of        beat later at an edge miss while the others
     every pilot period".                                    consecutive periods that each hold a hit.      hit, and places a refclk edge 0.087 ns after
                                                                                                            the first request across it, so that the
                                                                                                            second handshake waits 6.226 ns longer. The
                                                                                                            transfers across it are 4,104 sample beats
                                                                                                            apart, at the bound (tune_interval_symbols
                                                                                                            4,104), and the run fails above it
                                                                                                            (runs/tune_interval.rst).
E5   The list of what a clk reset clears did not    minor    A clk reset clears them, as the RTL and model  test=reset_clk, with the model compared at
     name the loop's reported flags and sums, so a           already did.                                   every port.
     check after a mid-period reset had two
     readings.
E6   Subcarrier 0's window steps one beat later     minor    None in ECO 1: the rule is release 1.0's and   test=edges (ECO 2): an upper-edge miss of
     after an edge miss, so seven others report              stated (reports twice in a period are summed   subcarrier 0, whose reports end the periods,
     twice in the next period: 15 hits with n held           twice), and a wider n reaches the loop's       makes subcarriers 2, 4 and 6 report twice in
     at 8 give a mean twice the true one.                    multiplier. Fixed in ECO 2, which counts only  the next period. The bench holds each tuning
                                                             the first hit of each subcarrier in a period   word's mean error to the first hits (FIGURE
                                                             (F1), so n stays at most 8 and E holds one     loop_mean_excess_lsb): 48.375 on release 1.1's
                                                             error per subcarrier.                          RTL, which fails the run, and 1.000 with ECO
                                                                                                            2.
F1   Subcarrier 1 entered TRACK after subcarrier 0  minor    Fixed in ECO 2 as proposed: a hit adds to n    test=edges (ECO 2): subcarriers 1, 3, 5 and 7
     and its windows end one beat after 0's, so              and E when its subcarrier has no counted hit   miss at the lower edge one cycle after a
     periods end at 0's report. Subcarrier 1 misses          in the period. u_loop keeps eight counted      period that subcarrier 0 ends, and their hits,
     at the lower edge one cycle after a period              flags, cleared with the reported flags at a    the second reports of the next period, are
     ends, so its next window ends 4,094 beats               period end and by a clk reset, and counts only counted (5 hits in that period). The entry
     later and its hit is its second report of the           first hits in n. u_acquisition zeroes the      into TRACK followed by a hit in one period was
     period. The rule counts the miss and drops the          error of any other hit before the pair sums,   worked through but is not run.
     hit. If subcarrier 0 misses in that period,             with every subcarrier open again in the cycle
     the period ends without an update or a                  of a period end, and hands the loop each error
     transfer, where ECO 1 used the hit. An entry            ungated for its phase word. The model counts
     into TRACK followed by a hit in one period,             the same way.
     after an upper-edge miss of the subcarrier
     that ends the periods, drops the hit in the
     same way.
F2   The specification's overview still sends the   minor    Fixed by F1's correction and, in release 1.3,  The specification and the interface document
     tuning word once in every pilot period in               by G1's. Every period that holds a hit has a   of release 1.3 were read side by side.
     which a tracked subcarrier hits. Under the              counted hit and ends with an update, so the    test=edges fails when a period with a counted
     rule, a period whose hits are all later                 overview's transfer in every pilot period with hit sends no tuning word within 200 cycles of
     reports (F1's case) ends without a transfer,            a hit agrees with the interface document, and  its end, and test=period_end_hit when
     so a testbench written from the specification           Period length speaks of hits as ECO 1 wrote    transfers of consecutive periods with hits are
     expects a transfer that the interface document          it. The specification needs no change.         more than 4,104 sample beats apart.
     does not send.
F3   The mean error (E·R(n)) >>> 12 rounds toward   minor    Kept: the shift still rounds toward minus      The bound and the averages were computed over
     minus infinity, and at L = 8 the rounded                infinity, because a rounding adder is beyond   every sum that n hits can give at L = 8.
     reciprocals never raise it above E/n rounded            the spare cells of ECO 2 and the loop was      test=edges holds each tuning word's mean error
     down. E = -1 with n = 8 gives -1, while E = +1          signed off with the floor. The interface       to the bound, and trb_top-eco2 holds
     gives 0. Over every sum that n hits can give            document states the bound (ē from E/n - 1 to   bench_loop_mean_excess_lsb to at most 1 (1.000
     at L = 8 (-224n to 160n), the mean error                E/n over every sum at L = 8) and the offset    with ECO 2).
     averages 0.25 to 0.51 (in 1/64 sample) below            that the floor leaves in the loop, on average
     E/n for n = 2 to 8. The integrator settles              0.25 to 0.51 of 1/64 sample below E/n for n
     where the mean error averages zero, so the              from 2 to 8.
     loop holds the hits' mean error about half of
     1/64 sample above zero.
F4   ECO 2's first patch dropped the count's hold   minor    The hold at 8 is kept in ECO 2's patch. It     trb_top-eco2's function checks on the revised
     at 8, because the counted flags keep n at most          never acts, because the counted flags keep n   patch: test=edges FIGURE loop_mean_excess_lsb
     8. Equivalence compares next states from                at most 8, so the rule's function and F1 to F3 1.000, bench 16 of 16, mutants 96.7% and
     matching start states, where n = 8 with one             are unchanged, and the metal-only edit keeps   95.0%. eco/eco2_check.py and the equiv check
     more first hit gives 9 in the patched RTL and           release 1.1's count gates as they are. Release of trb_top-eco2 compare the edited top with
     8 in release 1.1's count gates, so an edit              1.3 is laid out again from its RTL and counts  the revised patch's synthesis.
     that keeps those gates could not be proved.             without the hold.
F5   ECO 2's hit gate took the period end in the    minor    Release 1.2 left the period end out of         test=period_end_hit and test=edges on release
     cycle of the decision (hit_counts = ~counted |          hit_counts and judged a hit decided as a       1.3: every hit of a subcarrier whose hit is
     period_end). On T16-eco1's final database the           period ends by the flags of that period, which decided as another's report ends a period is
     period end settles 970 ps after the clock edge          G1 shows to lose hits. Release 1.3 judges each counted once in the period of its report.
     at SS, and the hit gate's output must settle            hit in the period of its report. u_acquisition
     by about 800 ps for the pair sums, so no metal          also sums the errors of every TRACK hit in the
     change could meet it.                                   decision cycle, and u_loop takes that sum in
                                                             the cycle after a period end, when the new
                                                             period's counted flags are clear. No gate of
                                                             the period end loads the pair sums.
F6   ECO 2's counted flags were cleared by the      minor    A flag first_seen with no clear takes the OR   make proofs, task loop_counted_eco2:
     period end, which settles about 1,065 ps after          of counted and first_hit, and the counted flag k-induction proves the read flag and
     the clock edge at SS on a net with 28.3 ps of           is read as first_seen & reported. The reported hit_counts equal to the cleared flags from
     slack. Three spare maps that loaded its                 flags are cleared by reset and the period end, reset, and its fault (first_seen kept over the
     complement (net4521) or rerouted it missed              and a first hit needs report_valid, so the     period end) fails. eco/eco2_map.py stops when
     setup by 26.9 to 166.6 ps (runs/eco2.rst).              read flag equals the cleared one in every      a new load or a moved pin would touch a net of
                                                             cycle from reset. No net of the ECO touches    the period end. Bench 16 of 16 on the revised
                                                             the period end, and the interface, the model   patch (run so_eco2_bench11b). On T16-e2g sign-
                                                             and the behaviour are unchanged.               off's slack passes with setup +1.5 ps at SS,
                                                                                                            and equiv and rtl pass; on T16-e2j slack
                                                                                                            (+3.0 ps at SS), equiv, rtl and electrical
                                                                                                            pass (runs/eco2.rst).
F7   ECO 2's report inverters stood up to 105 µm    minor    The map bounds every report net's load from    Sign-off's electrical check on T16-e2j: no pin
     from their error registers, whose SDFHx1                the SS Liberty tables (260 ps, 90% of          over a limit at any corner in either mode
     outputs drove the wires: 128 pins over the 320          max_capacitance, new wire at 0.32 fF per µm of (runs/signoff_trb_top_eco2_j.txt).
     ps slew limit at SS and one over capacitance            half perimeter) and stops past a bound. Base   tests/cases/eco2_map_bounds.sh: the map stops
     (T16-e2g).                                              gates of their own bit serve 31 reports, and   at twice the wire capacitance, and
                                                             the other inverters are assigned over all      eco/drive.py's assignment equals a brute-force
                                                             subcarriers at least cost, with BUFx4          search (make check-faults-eco2).
                                                             repeaters.
G1   A hit decided in the cycle in which a period   serious  Release 1.3 judges each hit in the period of   test=period_end_hit: both pilots strong, then
     ends was judged by the flags of that period             its report (F5), so every period that holds a  the earlier one faded. It fails on release
     (release 1.2). With two subcarriers whose               hit updates the loop and makes its transfer    1.2's RTL and passes on release 1.3's.
     windows end one beat apart, the later one's             due.
     hit was left out of n and E in every other
     period, and with the earlier one's pilot faded
     its transfers came 8,187 to 8,197 sample beats
     apart.
G2   Two period checks fewer than four cycles apart serious  u_loop hands an update's results to the next   test=close_updates: pairs of period checks
     both read θ, ē and ι before the first update            update's read when it comes one or two cycles  one, two and three cycles apart, each check
     was held, so the second update overwrote the            later, and to its adds when it comes one cycle with a counted hit, with both words held to
     first's terms (releases 1.0 to 1.2). Two                later, so close updates apply in order. The    the arithmetic of the document and the next
     updates of one hit each gave the same T.                schedule in the interface document says so.    hit's phase word to θ. It fails on release
                                                                                                            1.2's RTL and passes on release 1.3's. A pair
                                                                                                            in which an ENABLE clear makes one of the
                                                                                                            checks is not run.
G3   After a refclk reset, tune_req rose again      serious  The refclk side raises tune_req only from a    test=ref_reset_ack: one-cycle refclk resets at
     while tune_ack was still high from the                  sampled-low tune_ack, and its reset counts     and after a rise of tune_req, against a
     interrupted handshake, and the bank took that           tune_ack as high. The Tuning handshake section synthesizer that lowers tune_ack one cycle
     tune_ack as the answer (releases 1.0 to 1.2).           states the condition.                          after tune_req falls, or four cycles late.
                                                                                                            Every rise of tune_req in every run is checked
                                                                                                            against a high tune_ack. It fails on release
                                                                                                            1.2's RTL and passes on release 1.3's, and so does
                                                                                                            test=reset_ref.
G4   A refclk reset of one cycle inside a clk       serious  The clk side clears only the request and keeps test=short_ref_reset: the scenario with rst_n
     reset, with a request just taken, cleared the           its word register, which has no reset and      released 40, 65 and 90 cycles after ref_rst_n
     word register while the refclk side's                   takes a word only as a request rises, so the   falls, then 11 rounds that move the fall of
     synchronizer still carried the request, so the          refclk side can take only words of the loop.   rst_n one cycle at a time. Every word that
     synthesizer took tune_word 000000 (releases             The overlap of both resets at power-up still   tune_req carries in every run must be a T of
     1.0 to 1.2).                                            removes a request that wakes at 1 (S1).        the loop. It fails on release 1.2's RTL and
                                                                                                            passes on release 1.3's. scripts/reset_x.sh
                                                                                                            keeps tune_req and tune_word defined after
                                                                                                            both resets.
==== ============================================== ======== ============================================== ==============================================
