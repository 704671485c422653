Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each finding below was
shown by a failing case, and the plan was fixed before the RTL was written. A
second reading of the plan added S1 and S2. The table names the project's own
test or run that covers each finding; bench runs are named by their plusargs
(test=NAME) in the top-level testbench.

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
S1   At power-up the tuning request flip-flop can   serious  The clk reset clears the request and word      test=reset_ref ends with both resets together
     wake at 1 with a random word, which looks like          register when a synchronized copy of the       over an outstanding transfer, which must be
     an outstanding transfer, and the refclk side            refclk side's reset shows it in reset too.     cleared. Sign-off's gate simulation starts
     then sends it to the synthesizer.                       Both resets must overlap at power-up.          from random states, and scripts/reset_x.sh
                                                                                                            requires tune_req and tune_word defined after
                                                                                                            both resets.
S2   At the top the partitions are macros whose     serious  Each trb_part counts with its own sign-off     Top IR run with the partitions' power listed in
     Liberty carries no power, so the top's IR run           run's power on the sustained workload, which   the run record. Not run yet.
     would leave out 104,000 cells and 16 banks.             is the sign-off command's default for a
                                                             hardened block. No macro_mw is set for
                                                             trb_part.
==== ============================================== ======== ============================================== ==============================================
