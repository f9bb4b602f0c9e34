Design review
=============

The plan was reviewed against the requirements before design work began, and
again when the specification was written. Each row gives a case that breaks
the plan as it first stood, its severity, the change that answers it and the
test or run that covers it. The status column says whether that test has been
run on the current design.

=====  ============================================  ========  ==============================================  ===============================  ============
Case   Failing case                                  Severity  Fix                                             Covered by                       Status
=====  ============================================  ========  ==============================================  ===============================  ============
R1     With locked rates a frame that becomes        medium    Two complete frames may wait, transformed in    bench run ``slot_edge``          see README
       ready one cycle after a slot start waits a              frame order. D = 300 still fits.
       whole period, and the next one is early, so
       two frames wait at the next slot.
R2     A core reset while a band is stopped, a       high      A band with nothing in flight and no sample     bench run ``resets``             see README
       request during the band's reset, or before              since reset acknowledges at once. After a core
       its clock has run, never gets an                        reset a band whose request is high starts
       acknowledge.                                            stopped and stays in reset until it falls.
R3     ``rst_l1_n`` alone leaves the core side       high      Each band has a core-side clear, released by    bench runs ``resets`` and        see README
       running with stale sample counts, noise                 its own synchronizer in ``clk_core``; every     ``restart``; recovery and
       floors and trackers.                                    slot carries the band's restart count.          removal in sign-off timing
R4     Pacing the output by the input drops the      medium    During the drain a ``clk_core`` counter paces   bench run ``restart``            see README
       236 samples that the frames in flight                   the output at one sample every eight cycles
       complete when a band stops.                             through sample 64H - 65.
R5     ``rst_ring_n`` during a configuration         medium    Configuration registers are reset by            bench runs ``resets`` and        see README
       capture applies a half-written word and                 ``rst_core_n`` only.                            ``ring``
       reads back defaults not in force.
R6     The north row with two 60 um gaps leaves      medium    Pin sides from the LEFs, a 60 um strip beside   CI floorplan check, global       see README
       77.6 um west of the keep-out for both outer             ``u_history``, a first core of about 2,210 by   route at first placement
       strips.                                                 1,380 um.
R7     ``clk_core`` insertion at ss reaches 2.6 to   medium    A placed trunk, clock gates at cluster level,   clock-tree report per clock      open
       3.4 ns for an ideal tree.                               a latency estimate at the floorplan stage.      and corner
R8     The logic budget left out the scan flop's     medium    10.0 ns of logic and wire, at most seven        placed timing at ss, ``runs/``   see README
       clock-to-Q, setup and derate.                           full-adder levels per multiplier stage.
R9     The plan's utilization is not sign-off's      medium    The floorplan check measures the plan's         CI floorplan check, README       see README
       ``utilisation_pct``.                                    figure and reports sign-off's beside it.        targets table
C1     ``rst_l1_n`` falling just before a            high      ``rst_lX_n`` and the band restart act on the    bench run ``resets``             see README
       ``clk_core`` edge clears L1's requests to               core side as a synchronous clear after a
       the shared synthesis read port inside the               synchronizer, so shared logic never sees an
       setup window, so L5 can take L1's word.                 asynchronous edge. ``rst_core_n`` stays
                                                               asynchronous.
C2     ``rst_ring_n`` after a configuration write    medium    The held write, the commit strobe and the       bench run ``resets``             see README
       clears the request to the core, and the new             handshake request are reset by ``rst_core_n``
       value is read back but never applied.                   only, each commit passes a two-flop
                                                               synchronizer, and the configuration is sent
                                                               to the core continuously.
=====  ============================================  ========  ==============================================  ===============================  ============
