Design review
=============

The plan was reviewed against the requirements before design work began, and
again when the specification was written. Each row gives a case that breaks
the plan as it first stood, its severity, the change that answers it and the
test or run that covers it. The status column gives the result of that test
or run on the current design, and says open where it has not been run.

=====  ============================================  ========  ==============================================  ===============================  ============
Case   Failing case                                  Severity  Fix                                             Covered by                       Status
=====  ============================================  ========  ==============================================  ===============================  ============
R1     With locked rates a frame that becomes        medium    Two complete frames may wait, transformed in    bench run ``slot_edge``          passes
       ready one cycle after a slot start waits a              frame order. D = 300 still fits.
       whole period, and the next one is early, so
       two frames wait at the next slot.
R2     A core reset while a band is stopped, a       high      A band with nothing in flight and no sample     bench run ``resets``             passes
       request during the band's reset, or before              since reset acknowledges at once. After a core
       its clock has run, never gets an                        reset a band whose request is high starts
       acknowledge.                                            stopped and stays in reset until it falls.
R3     ``rst_l1_n`` alone leaves the core side       high      Each band has a core-side clear, released by    bench runs ``resets`` and        passes
       running with stale sample counts, noise                 its own synchronizer in ``clk_core``; every     ``restart``; recovery and
       floors and trackers.                                    slot carries the band's restart count.          removal in sign-off timing
R4     Pacing the output by the input drops the      medium    During the drain a ``clk_core`` counter paces   bench run ``restart``            passes
       236 samples that the frames in flight                   the output at one sample every eight cycles
       complete when a band stops.                             through sample 64H - 65.
R5     ``rst_ring_n`` during a configuration         medium    Configuration registers are reset by            bench runs ``resets`` and        passes
       capture applies a half-written word and                 ``rst_core_n`` only.                            ``ring``
       reads back defaults not in force.
R6     The north row with two 60 um gaps leaves      medium    Pin sides from the LEFs, a 60 um strip beside   CI floorplan check, global       passes
       77.6 um west of the keep-out for both outer             ``u_history``, a first core of about 2,210 by   route at first placement
       strips.                                                 1,380 um.
R7     ``clk_core`` insertion at ss reaches 2.6 to   medium    A placed trunk, clock gates at cluster level,   clock-tree report per clock      met
       3.4 ns for an ideal tree.                               a latency estimate at the floorplan stage.      and corner
R8     The logic budget left out the scan flop's     medium    10.0 ns of logic and wire, at most seven        placed timing at ss, ``runs/``   met
       clock-to-Q, setup and derate.                           full-adder levels per multiplier stage.
R9     The plan's utilization is not sign-off's      medium    The floorplan check measures the plan's         CI floorplan check, README       passes
       ``utilisation_pct``.                                    figure and reports sign-off's beside it.        targets table
C1     ``rst_l1_n`` falling just before a            high      ``rst_lX_n`` and the band restart act on the    bench run ``resets``             passes
       ``clk_core`` edge clears L1's requests to               core side as a synchronous clear after a
       the shared synthesis read port inside the               synchronizer, so shared logic never sees an
       setup window, so L5 can take L1's word.                 asynchronous edge. ``rst_core_n`` stays
                                                               asynchronous.
C2     ``rst_ring_n`` after a configuration write    medium    The held write, the commit strobe and the       bench run ``resets``             passes
       clears the request to the core, and the new             handshake request are reset by ``rst_core_n``
       value is read back but never applied.                   only, each commit passes a two-flop
                                                               synchronizer, and the configuration is sent
                                                               to the core continuously.
C3     The first tracker rules acquired any two hot  high      A 16-frame warm-up before any bin is hot, a     model test, case ``clean``       passes
       bins of consecutive frames, and a single                claim zone of twice the gate, and an
       frame set the noise floor, so clean noise               acquisition rate bound of the gate.
       was notched in 100 of 102 frames.
C4     A band stopped within 300 samples of its      medium    Each drain tick counts as the next input        bench runs ``restart`` and       passes
       start drained outputs before its frames had             sample, so the output keeps its pacing.         ``stop``
       written them.
C5     A band clocked faster than the schedule       medium    Such a read is dropped and restarts the band    bench run ``overrun``            passes
       makes an output read meet its own write in              as an overrun.
       the synthesis buffer before its queue
       overflows.
=====  ============================================  ========  ==============================================  ===============================  ============
