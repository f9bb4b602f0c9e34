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
R1     With locked rates a frame that becomes        medium    Two complete frames may wait, transformed in    bench run ``slot_edge`` with     passes
       ready one cycle after a slot start waits a              frame order. D = 300 still fits.                the scheduler probe, below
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
R7     ``clk_core`` insertion at ss reaches 2.6 to   medium    Clock gates at cluster level, a latency         clock-tree report per clock      met
       3.4 ns for an ideal tree.                               estimate at the floorplan stage. The planned    and corner
                                                               trunk reached 3.61 ns derated once routed, so
                                                               the tree is built from the pin with larger
                                                               leaf clusters (``runs/clock_tree.rst``).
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

The bench sees only the pins, so R1 is shown by the run ``slot_edge``
(``+test=slot_edge +seed=1``) built with the scheduler probe
``tb/schedule_probe.sv``, as ``make slot-edge`` does. The probe is bound into
the scheduler and counts the frames that become ready in the cycle before, in
or after their band's forward slot start, and the forward slot starts at
which two frames wait. In that run under Verilator on the frozen RTL, each
band had 2, 2 and 7 such frames, 22 in all, and 21 forward slot starts with
two frames waiting (frames 25 to 46 of each band). Every output of both bands
was bit-exact and the group delay stayed within the bench's tolerance of two
cycles. The history words of frames 0 to 48 of L1 and 0 to 47 of L5, read back
over the ring, match the model, which checks the frame numbers that the full
queue hands on. The sign-off runs of the bench, on the RTL and on the
netlists, check the same outputs and history but count no frames.

Revision 1.1
------------

The excision flags of revision 1.1 were reviewed against the requirements,
the plan's section on the revision and the released specification and RTL
before the patch was written. The rows give the cases found, and the status
is that of the 1.1 sign-off run named in the README.

=====  ============================================  ========  ==============================================  ===============================  ============
Case   Failing case                                  Severity  Fix                                             Covered by                       Status
=====  ============================================  ========  ==============================================  ===============================  ============
V1     A pulse taken from the mask stage is known    high      The frame's any-bin bit travels with its slot   bench run ``excision``: an       passes
       at ``S + 130``. An overrun, a band clear or             descriptor, and the pulse is given with the     overrun, a band reset and a
       ``rst_l1_n`` before ``S + 282`` drops the               slot's last result, only where that result is   withdrawn stop (band clear)
       frame's results, yet the pulse still sets               admitted (``tag_valid``).                       during a notched inverse slot,
       ``STATUS[4]``. An inverse slot with no frame                                                            each without a flag; the
       but live notches does the same.                                                                         drain's empty inverse slots;
                                                                                                               the flag model on every run
V2     A notched frame that ends between a           medium    Each sticky flag, the overrun flags too, has a  bench run ``flags``: events      passes
       ``STATUS`` read and its clear is erased by              ``clk_ring`` record of the events after the     between a read and its clear
       the clear, which is already set. The 1.0                last served read, and a clear loads the flag    for an excision and an overrun
       overrun flags have the same race.                       with it.                                        flag, and clears swept across
                                                                                                               the event's arrival; the
                                                                                                               ring node's unit bench
V3     The nearest clock leaf of a new register can  medium    The ECO hangs each new register on the          ``make rev1_1-trace-demo``       passes
       sit behind a clock gate (the ring register              nearest leaf of its own clock that reaches the  refuses a register on a gated
       file's opens only on a commit), so a flag               port through buffers and inverters alone, and   leaf; sign-off's equivalence
       would miss status transfers.                            traces every new clock pin to its port before   and crossings on the 1.1
                                                               routing.                                        layout
=====  ============================================  ========  ==============================================  ===============================  ============

The commit-cycle case of V2, an event that arrives in the very cycle in which
a clear commits, cannot be placed from the pins with certainty. The ``flags``
run sweeps the clear's last byte from four ``clk_ring`` cycles before to 19
after each of 32 events, with every outcome predicted set, and the ring
node's unit bench sweeps 96 steps across the commit. No probe inside the ring
node was written for it.

Surviving mutants
-----------------

The mutant check of the whole sign-off run left four survivors. Each now has
a bench run that catches it or a proof that it changes no output of the
design. ``make mutant-proofs`` runs the proofs
(``scripts/prove_equivalent_mutant.py``), and shows them failing on a mutant
of the same line that does change the outputs.

=========================================  =====================================  ========================================
Mutant                                     Verdict                                Covered by
=========================================  =====================================  ========================================
``fft_cmult8.sv:75``, the saturation       equivalent, since a value of 32767     proof of every output in every cycle;
bound 32767 lowered to 32766               saturates to itself                    the bound 32765 fails it
``tracker.sv:213``, ``!clear`` stuck at 1  equivalent in the design. The notch    proof with ``formal/tracker_notch_step``;
in ``step && !clear``                      differs only while the tracker is      ``1'b0`` in place of the condition
                                           inactive or in its first active        fails it
                                           cycle. A tracker becomes active only
                                           in the update near ``T + 292``, and
                                           the mask reads the notches from
                                           ``T + 385``
``transform_sched.sv:176``, bit 4 of       caught                                 bench run ``slot_edge``, history read
``oldest_frame`` stuck at 0 in its                                                back: frames 26 and later of the full
increment                                                                         queue land in earlier frames' words
``handshake_sync.sv:64``, the capture      caught                                 bench run ``config_edge``: L1's notch
condition of the configuration crossing                                           is disabled one frame early
stuck at 1
=========================================  =====================================  ========================================

