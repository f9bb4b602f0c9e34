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
C6     The SRAM macros read only while their clock   high      Not fixed in 1.0 or 1.1. Revision 2.0 clocks    sign-off with the project's      open
       is low, and on the kit's extracted layouts              each macro port with a pulse one cycle high     SRAM views, runs/sram_read.rst
       they read in 7.7 to 8.6 ns at ss, against               after each request, which gives every read a
       the 6.109 ns low phase of clk_core, so every            whole cycle of low phase, with two banks for
       read fails at ss whatever the layout.                   the memories accessed in consecutive cycles
                                                               (rows W1 to W5 below).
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

Revision 2.0
------------

The memory structure of revision 2.0 was reviewed against the requirements,
the plan with its section on the revision, the specification's proposed
read structure, pipeline timing and bounds on D, the record of the SRAM
reads and the project's 32x256 views, before its RTL was written. The fixes
are those of the specification, section Memories. Each status is that of
the final run of 2.0 named in the README.

=====  ============================================  ========  ==============================================  ===============================  ============
Case   Failing case                                  Severity  Fix                                             Covered by                       Status
=====  ============================================  ========  ==============================================  ===============================  ============
W1     A pulse register's clock-to-output (0.76 to   high      The clock tree script feeds the pulse           ``make clock-report``, with the  passes
       0.80 ns at ss, 0.2 ns at ff) puts the 18                registers from a branch that arrives earlier    18 macro clock pins counted as
       macro clock pins behind every other                     by the port clock's own delay, and the macro    ``clk_core`` sinks at ss and
       ``clk_core`` sink: about 0.95 ns of skew                pins count as ``clk_core`` sinks for insertion  ff; sign-off's hold at ss and
       against 0.6 ns, and 3.52 ns of derated                  and skew at ss and ff. The wrapper registers    ff
       insertion against 3.5 ns on the tree of H3.             the macro inputs one cycle before the port
       The same delay comes off the hold of the                clock rises, so they hold for a whole cycle
       495 macro inputs, about -0.7 ns at ss and               after it.
       -0.35 ns at ff.
W2     The ss view gives ``dout1`` a slew of         high      Each ``dout1`` net carries at most 3.3 fF.      ``make check-floorplan``, every  passes
       1.31 ns at 1 fF and reaches the D pin's                 The capture registers stand in two staggered    ``dout1`` net's load at
       limit of 1.5 ns at 3.35 fF. A net of 30 um              rows under the pins with a halo of 1 to 2 um    placement at most 3.3 fF;
       carries 5.7 to 6.8 fF and 1.68 to 1.77 ns,              on that edge. The read window carries the       sign-off's slew and setup on
       and the capture rows of H3 reached 7.77 fF              setup at that slew. The slew limits were        the routed extraction
       (1.85 ns). At that slew the capture setup is            derived again in each library's terms (X2).
       about 0.9 ns, not 0.36 ns.
W3     The spectrum write stream sends position      medium    A write stream delays every word from           the wrappers' assertion that no  passes
       ``m`` to bank ``m[6] XOR m[0]``, so                     position 64 on by one cycle, and a read stream  macro port is requested in two
       positions 63 (bin 126) and 64 (bin 1) both              issues its first 64 reads one cycle early.      consecutive cycles, in every
       go to bank 1. Holding bin 1 for a cycle puts            The noise table, read and written in            bench run; the probe bench
       it next to position 66 (bin 33), also bank              bit-reversed order, banks on ``bin[6]`` alone,  ``make memory-words``, every
       1, in consecutive cycles. The pulse then                which has no repeat.                            spectrum, noise and synthesis
       merges the two and bin 33 is never written.                                                             word against the model
       The synthesis and noise streams fail the
       same way.
W4     Tracker ``t`` writes its history byte at      medium    One word holds a band's entries of one frame    the bench's history read-back    passes
       ``T + 292 + t``. With four entries a word in            (byte = tracker with three or four trackers,    of every tracker of both bands
       tracker order, trackers 0 and 1 write                   ``{tracker, frame[0]}`` with two,               over the ring; the wrapper's
       different words in consecutive cycles, so               ``frame[1:0]`` with one), written once after    assertion
       the second write is lost and the next                   the band's last tracker update with the byte
       acquisition and a ring read see an entry                mask. Ring addresses map to the same layout,
       256 frames old. A ring read and an                      and reads on port 1 are at least two cycles
       acquisition read can also come in adjacent              apart.
       cycles on port 1.
W5     With one cycle of ``pop`` jitter, sample      medium    The read-ahead and its queue are 18 words per   a bench run with both bands'     passes
       ``k0`` popped late is read at ``8k0 + 9``               band, and no output read is granted in the      pops at their jitter extremes,
       and sample ``k0 + 16`` popped early at                  129-cycle window around the overlap-add reads.  group delay checked sample by
       ``8k0 + 133``: 17 reads inside one                      The lower bound on D becomes 294, and D = 300   sample; the read-ahead queue's
       127-cycle overlap-add window, and with the              holds.                                          overflow assertion
       sample waiting to be presented 18 words
       against a queue of 16. The 17th read then
       meets the window's reads or comes too late,
       which changes the group delay.
=====  ============================================  ========  ==============================================  ===============================  ============

The history read-back of W4 is in run ``fullscale`` and the pops at their
jitter extremes of W5 in run ``workload``. W5's 18 words held for a band at
its rate but not for a band clock of 7.59 to 7.71 ``clk_core`` periods,
whose first read after a window came back too late; revision 2.2 holds 20
words, with the read's longest wait derived in the specification (Group
delay and output pacing) and the fast band testbench run on it. ``make assertions-demo``,
``make memory-spacing-demo`` and ``make queue-overflow-demo`` show the
wrappers' and the queue's assertions failing on a bad input, and ``make
memory-words-demo`` shows the probe failing on a wrong bank rule and on a
changed word.

The review recomputed these and found that they hold: the bounds on D and
the 87-cycle margin of the last tracker's notch, the macro area and the core
of about 3.29 mm\ :sup:`2` at 45% utilization with 1.878 mm\ :sup:`2` of
macros and halos and 0.274 mm\ :sup:`2` of keep-out, the pulse widths and
period of the one-cycle pulse against the 32x256 view, the pulse's read
window against the read at 32 fF, the data that ``dout1`` keeps at ff, the
capacity of every bank, and the static IR drop at 54 mW of SRAM. The
specification derives the pulse's margins and read window again, in its
sections Port clocks and Read and input timing.

Revision 2.0 closure
--------------------

The first full pass of 2.0 (run M5) was read against the requirements and
the limits, and the plan's closure section, the limits and the project's
records were read again with it. The timer was run on netlists of two and
three cells to find how it converts slews between libraries. Each status is
that of the final run named in the README.

=====  ============================================  ========  ==============================================  ===============================  ============
Case   Failing case                                  Severity  Fix                                             Covered by                       Status
=====  ============================================  ========  ==============================================  ===============================  ============
X1     Sizing the core to 45% of M5's cells          high      The core is 2,317 um wide, where the cells      ``make routed-floorplan``,       passes
       forgets that a narrower core adds cells:                that grow by about 800 um2 per um fill 45%,     which holds the routed
       at 2,297 um they would fill 45.9%.                      and the floorplan check holds the routed        utilization to 45% within a
                                                               utilization to 45% within one point.            point; sign-off's die-area goal
X2     The 1.5 ns rule on the read clocks' data      high      The rule goes. The D pin keeps the cells'       ``runs/dout1_slew_2_0.rst``;     passes
       paths holds each macro's 10-90% ``dout1``               1.5 ns and each macro pin the tighter of its    sign-off's electrical check in
       pin to the D pin's 20-80% range, and the                view's limit and 1.82 ns. The views gain a      both modes at every corner;
       views' output tables start at 1 fF, so 472              zero-load point and a 0.5 ns limit on ``clk0``  ``make sram-views-own-check``
       pins fail at tt.                                        and ``clk1``.                                   and its demonstration
X3     The ``clk_core`` tree comes from retries:     medium    A top level placed by the clock script: a       ``make clock-report``; the CTS   passes
       its latency moved by up to 0.9 ns between               trunk, hub buffers, a branch to each group of   figures on two placements in
       builds.                                                 sinks, early branches for the clock gates and   ``runs/clock_tree_2_0.rst``
                                                               the pulse registers, balanced at the hub.
X4     Sign-off's power and IR checks stopped on     medium    The limits give 6 mW to the 32x256 alone, and   sign-off's power and ir checks   passes
       the limits.                                             the IR estimate leaves ``make signoff``.
X5     Four-state netlist runs fail after a          high      A testbench race, not a reset hole: a request   ``make restart-sim`` in          passes
       restart.                                                or reset changed in the time step of a band     ``make netlist-checks``, and
                                                               clock rise. The bench records each rise first   its demonstration
                                                               and fails a change at that time.
X6     Verification gaps of the first pass.          medium    Assertions on every port clock rise and on the  ``make check-demos`` and         draw 3 open
                                                               read-ahead queue, the overrun bound in run      ``make mutant-draws`` in
                                                               ``overrun``, and a test or an argued rule for   ``make test``
                                                               every survivor of draws 2 and 3.
=====  ============================================  ========  ==============================================  ===============================  ============

Draw 3 of the 2.0 RTL catches 25 of 30 with the new checks, one under the
bar of 26. Its five survivors change no output of the design or only keep a
framer's clock running, three of them proved by ``make mutant-proofs``
(``runs/mutant_draws_2_0.rst``), so no test can catch them, and the item
stays in ``signoff/pending``.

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


Mutant draws 2 and 3
--------------------

Draws 2 and 3 of the 2.0 RTL run in ``make test`` (``make mutant-draws``,
which runs ``signoff run signoff/orkney_aj.toml --only mutants --seed 2``
and ``--seed 3`` and holds each draw to both bars). Each draw takes about
five minutes on four threads (275 s and 290 s in the run below). The counts
are those of sign-off, in which a survivor that sign-off cannot prove
equivalent counts as missed even where the project proves it.

=====  ==============================  ==================  ==================
Draw   Bench                           All modules         Control logic
=====  ==============================  ==================  ==================
2      before this review              27 of 30            18 of 20
2      with the checks below           27 of 30            18 of 20
3      before this review              24 of 30            16 of 20
3      with the checks below           25 of 30            16 of 20
=====  ==============================  ==================  ==================

Draw 3 misses the bar of 26 of 30 by one. Of its five survivors over all
modules, 3/5, 3/8 and 3/15 change no output of the design, as ``make
mutant-proofs`` proves, 3/10 only keeps a clock running that the design does
not need, and the fifth is 3/17 or 3/31, which change no output either.
Sign-off sets 3/17 aside by its rule for a RAM's idle pins when that
analysis finishes and then draws 3/31 in its place, and on a loaded machine
3/17 stays a survivor, as in the run that gave the counts above. No test can
catch these, and sign-off's own proof, which is bounded to eight cycles,
leaves them undecided. The miss stands in ``signoff/pending`` as
``mutant-draw-3``.

On the RTL of revision 2.1 draw 3 catches 26 of 30 and 16 of 20, because
sign-off now proves 3/8 itself (numbered 3/9 there). Every survivor of the
three draws of 2.1 is one of 2.0's below, on the same line with the same
change, and ``runs/mutant_draws_2_1.rst`` gives each one's answer as run on
2.1.

Every survivor of both draws of 2.0 is below, named by its draw and its
number in ``mutants/mutants.csv``. Where a survivor is argued, the
assertion named beside it checks in every bench run the rule that hides
it, and ``make check-demos`` shows that assertion failing on a bad copy of
the RTL (the case named in brackets). Sign-off's mutant runs leave the
assertions out, so an argued survivor still counts as missed in its
figures.

=====  ============================================  ====================================  ========================================
Draw   Mutant                                        Verdict                               Covered by or reason
=====  ============================================  ====================================  ========================================
2/8    ``tracker_bank.sv:46``, L5, ``!clear`` stuck  survives, argued                      The detector drops a cleared band's
       at 1 in the bin accept                                                              tags from the second cycle of its
                                                                                           clear, so a bin comes at most in the
                                                                                           first. It then enters the search stage,
                                                                                           which the next bank edge empties while
                                                                                           the clear still holds the trackers.
                                                                                           ``no_bin_in_clear`` fails on the mutant
                                                                                           in run ``overrun`` (``bin_in_clear``)
2/13   ``handshake_sync.sv:63``, capture condition   survives, argued                      The ``STATUS`` copy then follows the
       of the ``STATUS`` crossing inverted                                                 snapshot in every ``clk_ring`` cycle,
                                                                                           about two cycles earlier, and the
                                                                                           interface gives no such latency. Taking
                                                                                           a moving snapshot is a crossing fault
                                                                                           that a simulation without delays cannot
                                                                                           show. ``capture_only`` fails on the
                                                                                           mutant in run ``ring``
                                                                                           (``capture_only``)
2/18   ``port_clock.sv:17``, noise bank 0 read       survives, argued                      The input registers hold the request,
       access inverted                                                                     so an extra or late pulse repeats or
                                                                                           delays the same read with the same
                                                                                           inputs. ``read_clock_request`` fails on
                                                                                           the mutant in run ``workload``
                                                                                           (``port_clock``, ``make
                                                                                           port-clock-assertion-demo``)
2/91   ``overlap_add.sv:231``, L1, ``read_due`` not  survives, argued                      A read in flight at a band clear lands
       cleared                                                                             in a queue slot that the new
                                                                                           numbering's own read fills again before
                                                                                           its take. ``reads_in_flight`` fails on
                                                                                           the mutant in runs ``restart``,
                                                                                           ``stop`` and ``overrun``
                                                                                           (``reads_in_flight``)
2/107  ``band_ctrl.sv:208``, L5, bit 2 of the drain  survives, argued                      From a ``pop`` the mutated count also
       tick count inverted in its increment                                                reaches 7 after six cycles and every
                                                                                           eight cycles after, so it differs only
                                                                                           before the first ``pop`` after a core
                                                                                           reset, and a drain always follows a
                                                                                           ``pop``. ``drain_after_pop`` checks
                                                                                           that rule (``drain_after_pop``, a copy
                                                                                           that drains at a stop before the first
                                                                                           sample)
3/5    ``fft_cmult8.sv:43``, bit 7 of the diagonal   equivalent                            ``make mutant-proofs``
       product stuck at 0 in ``u_m3``                                                      (``fft_cmult8_diagonal_bit7``)
3/8    ``transform_sched.sv:431``, bit 0 of the      equivalent                            ``make mutant-proofs``
       low window product of I stuck at 0                                                  (``transform_sched_low_bit0``). Bit 0
                                                                                           of the sum is that bit alone and the
                                                                                           FFT input takes bits 23 to 8. The same
                                                                                           change to bit 8 fails the proof
3/10   ``orkney_aj.sv:322``, ``ack_seen_l5`` stuck   survives, argued                      The L5 framer's core clock then keeps
       at 0                                                                                running while L5 is stopped. While a
                                                                                           band acknowledges, its clear holds the
                                                                                           framer's core side and its FIFO is
                                                                                           empty, so the clock changes nothing.
                                                                                           ``stopped_l5_idle`` checks that rule
                                                                                           (``stopped_idle``, a copy whose clear
                                                                                           is released in the acknowledge)
3/15   ``sync_bits.sv:17``, history request          equivalent in the design              ``make mutant-proofs``
       synchronizer without reset                                                          (``sync_bits_unreset``)
3/17   ``port_clock.sv:17``, history write port,     survives, argued                      A port is never requested in two
       ``!pulse`` stuck at 1                                                               consecutive cycles, so the pulse
                                                                                           register never sees a request while it
                                                                                           is high. ``write_spacing`` checks that
                                                                                           rule (``make assertions-demo``)
3/21   ``reset_sync.sv:12``, first stage of the      caught                                run ``resets``: L5, requested through
       core reset synchronizer stuck at 1                                                  the core reset, acknowledges in the
                                                                                           fifth cycle after the release, and the
                                                                                           interface now gives the sixth
                                                                                           (``reset_acknowledge``)
3/31   ``tracker.sv:221``, L5 tracker 1, bit 7 of    equivalent in the design              ``make mutant-proofs``
       the notch half-width's clear value                                                  (``tracker_clear_halfwidth``)
3/93   ``sram_256x32.sv:40``, noise bank 1           survives, argued                      ``read_access`` takes the request at
       ``read_access`` without reset                                                       every edge, in reset too, and a core
                                                                                           reset spans at least 16 ``clk_core``
                                                                                           edges, so it is low at the release.
                                                                                           The bench checks each core reset's
                                                                                           length (``short_core_reset``), and a
                                                                                           pulse after the release would fail
                                                                                           ``read_clock_request``
3/99   ``tracker.sv:209``, L5 tracker 3,             equivalent                            ``make mutant-proofs``
       ``notch_step`` without reset                                                        (``tracker_notch_step_unreset``)
3/102  ``detector.sv:71``, band tags without reset   survives, argued                      The tags take their input at every
                                                                                           edge, in reset too, and count only
                                                                                           with their valid bits, which are reset.
                                                                                           The bench checks each core reset's
                                                                                           length (``short_core_reset``)
3/107  ``orkney_aj.sv:332``, L5 tracker window       survives, argued                      The L5 bank's clock gate then stays
       stuck open                                                                          open. The gate saves power, and the
                                                                                           bank gets its bins only inside its
                                                                                           window, which ``bins_in_window_l5``
                                                                                           checks (``bins_in_window``, a copy
                                                                                           whose window opens 64 cycles late)
=====  ============================================  ====================================  ========================================

The arguments for 2/8, 3/10 and 3/107 rest on the bank and the framer
holding every register while they get no bin, no sample and a held clear.
That was read from the RTL, not proved, and the assertions check only the
inputs. The queue's ``read_arrival`` and ``reads_in_flight`` take a read
that a collision drops as arrived, which is harmless only because the
overrun clears the band before that sample's take.

The rest of this section is of the 1.x RTL. The 2.0 memory wrappers have no
read enable, so the proofs of 2/19 and 3/21 of 1.x and their formal
wrappers stay at commit c98ed62, which builds 1.0 and 1.1.

Two further draws of the 1.0 RTL were run to find where the bench is weak,
with ``signoff run signoff/orkney_aj.toml --only mutants --seed 2`` and
``--seed 3``. Both still miss the bar of 26 caught over all modules, and
both pass the bar for control logic. The counts are those of the runs
before and after the bench cases below were added, with the RTL unchanged.

=====  ==============================  ==================  ==================
Draw   Stage                           All modules         Control logic
=====  ==============================  ==================  ==================
2      before the new cases            21 of 30            18 of 20
2      after the history and ``stop``  23 of 30            18 of 20
       cases
2      after the case ``trackers``     25 of 30            18 of 20
3      before the new cases            23 of 30            17 of 20
3      after the case ``trackers``     24 of 30            17 of 20
first  after, no ``--seed``            28 of 30            20 of 20
=====  ==============================  ==================  ==================

The case ``trackers`` runs in run ``config`` after a core reset, under a
configuration with an odd gate of 5. On L1 four chirps take trackers 0 to 3
in turn. The second drops out for about four hops, the third ends, and a
fifth chirp runs 9.5 bins below the fourth, where only the full claim zone
of twice the gate covers it. On L5 three chirps take trackers 0 to 2, and a
tone then moves 18 bins in every hop, which tracker 3 must never acquire.

The table below gives every survivor of draws 2 and 3 with its verdict,
named by its draw and its number in ``mutants/mutants.csv``. A survivor
marked argued is believed to change no output of the design, for
the reason given, but has no proof. Where it names a module, the mutant sits
in one instance, and a module proof or a unit bench covers every instance.
A unit bench is not part of the draw, so a mutant that only a unit bench
catches still counts as a survivor there.

=====  ============================================  ====================================  ========================================
Draw   Mutant                                        Verdict                               Covered by or reason
=====  ============================================  ====================================  ========================================
2/2    ``tracker.sv:110``, L5 tracker 3, bit 4 of    caught                                run ``fullscale``, which reads back the
       the peak bin stuck at 0 in the history byte                                         history of trackers 1 to 3 of both bands
                                                                                           from frame 40
2/7    ``tracker_bank.sv:47``, L5, ``!clear`` stuck  survives, argued                      a bin taken in the first cycle of a band
       at 1 in the bin accept                                                              clear is flushed at the next bank edge,
                                                                                           which comes inside the same tracker
                                                                                           window. A proof of the bank alone fails,
                                                                                           since its inputs allow bins during a
                                                                                           clear that the detector drops. A proof
                                                                                           in the design needs the bank's gated
                                                                                           clock, which the proof script cannot
                                                                                           model
2/10   ``orkney_aj.sv:777``, bit 6 of the L1 read    survives                              it changes only which collisions of a
       address stuck at 0 in the collision compare                                         band clocked above the sample rate are
                                                                                           seen. The outputs of such a band are not
                                                                                           specified, and the overrun is still
                                                                                           flagged in run ``overrun``
2/13   ``handshake_sync.sv:63``, capture condition   survives                              the ``STATUS`` copy then follows the
       of the ``STATUS`` crossing inverted                                                 snapshot in every ``clk_ring`` cycle, so
                                                                                           a new value shows about two cycles
                                                                                           earlier. The interface gives no such
                                                                                           latency. Taking a changing snapshot is
                                                                                           a crossing fault, which no simulation
                                                                                           shows
2/16   ``band_ctrl.sv:200``, L1 ``running`` stuck    caught                                run ``stop``: ``STATUS`` read while a
       at 1                                                                                band is stopped
2/19   ``sram_256x32.sv:25``, L5 frame buffer read   equivalent in the design              ``make mutant-proofs``, proof with
       enable stuck on                                                                     ``formal/sram_256x32_reads``. The macro
                                                                                           then reads in every cycle, but each
                                                                                           reader takes the word only two cycles
                                                                                           after its own read, and that word is the
                                                                                           same in both copies. When each reader
                                                                                           takes it is stated in the wrapper, not
                                                                                           proved. A read enable stuck off fails it
2/24   ``tracker.sv:156``, L5 tracker 3, bit 4 of    caught                                run ``config``, case ``trackers``: the
       the acquisition step stuck at 0                                                     mutant acquires the tone that moves 18
                                                                                           bins per hop, and the L5 outputs differ
                                                                                           from output 2496 of the case
2/30   ``overlap_add.sv:225``, L1, ``!clear`` stuck  survives                              it sends one more correct output in the
       at 1 in ``cor_valid``                                                               first cycle of a band clear. The
                                                                                           interface does not give the cycle in
                                                                                           which the output stops after
                                                                                           ``rst_l1_n`` falls
2/31   ``tracker.sv:180``, L1 tracker 1, bit 1 of    caught                                run ``config``, case ``trackers``: the
       the miss count set on each update without                                           mutant drops tracker 1 one frame early
       a find                                                                              while its chirp is missing, and the L1
                                                                                           outputs differ from output 2370
2/102  ``async_fifo.sv:41``, L1, bit 3 of the write  survives, changes the output, not a   the mutant clears bit 3 of the binary
       pointer cleared in cycles without a write     fault of the RTL                      write pointer but not its Gray copy, so
                                                                                           an overrun restart that parks the band
                                                                                           with the bit set makes the FIFO show
                                                                                           nine words. The framer takes eight stale
                                                                                           samples, and the L1 stream stays eight
                                                                                           samples off until the next reset or
                                                                                           stop. The RTL changes the pointer and
                                                                                           its copy together, and in
                                                                                           ``runs/overrun_restart.rst`` it rejoins
                                                                                           at the specified edge after every
                                                                                           aligned restart. No bench run checks
                                                                                           sample 0 of an overrun restart. The
                                                                                           interface page now gives it, and the
                                                                                           bench case that catches the mutant is
                                                                                           written from that text. It is not yet in
                                                                                           the bench
2/105  ``band_ctrl.sv:208``, L5, bit 2 of the drain  survives, argued                      from a pop the mutated count also
       tick count inverted in its increment                                                reaches 7 after six cycles and every
                                                                                           eight cycles after, and a drain always
                                                                                           follows a pop. The count differs only
                                                                                           before the first pop after a core reset.
                                                                                           A proof of ``band_ctrl`` alone fails
                                                                                           after four cycles, because its free
                                                                                           inputs can start a drain with no pop
3/1    ``tracker.sv:71``, bit 0 of the gate stuck    caught                                run ``config``, case ``trackers`` with
       at 0 in the claim zone of L1 tracker 3                                              gate 5: the mutant leaves the fifth L1
                                                                                           chirp unclaimed, so tracker 2 acquires
                                                                                           it two frames earlier, and the L1
                                                                                           outputs differ from output 3072
3/5    ``fft_cmult8.sv:43``, bit 7 of the diagonal   equivalent                            ``make mutant-proofs``, proof of every
       product stuck at 0 in ``u_m3``                                                      output in every cycle. The product is
                                                                                           rounded by adding 8192, which carries
                                                                                           nothing out of bits 0 to 12, so they
                                                                                           never reach the result. The same bit in
                                                                                           the negated product of line 53 fails
                                                                                           the proof, and the FFT unit bench
                                                                                           catches it by comparing 40,000 products
                                                                                           of the multiplier alone
3/9    ``orkney_aj.sv:295``, ``ack_seen_l5`` stuck   survives, argued                      the L5 framer's core clock keeps running
       at 0                                                                                while L5 is stopped, with the band clear
                                                                                           held, so its registers keep their
                                                                                           cleared values
3/14   ``sync_bits.sv:17``, history request          equivalent in the design              ``make mutant-proofs``, proof with
       synchronizer without reset                                                          ``formal/sync_bits_reset``. Its input
                                                                                           is cleared by the same core reset, and
                                                                                           the shortest core reset spans 16
                                                                                           ``clk_core`` edges, so two edges in
                                                                                           reset clear the stages. A reset value
                                                                                           of 1 fails it
3/19   ``reset_sync.sv:12``, first stage of the      survives in the draw, caught by the   the unit bench ``wrappers_tb`` sees the
       core reset synchronizer stuck at 1            unit bench                            release after one edge. In the design
                                                                                           the core side leaves reset one cycle
                                                                                           earlier, and the output latency follows
                                                                                           the sample crossing, so no port shows
                                                                                           the schedule phase to the cycle
3/21   ``sram_1024x8.sv:24``, history read enable    equivalent in the design              ``make mutant-proofs``, proof with
       stuck on                                                                            ``formal/sram_1024x8_reads``, as 2/19.
                                                                                           The tracker banks and the ring take the
                                                                                           word two cycles after their read
3/30   ``tracker.sv:221``, L5 tracker 1, bit 7 of    equivalent in the design              ``make mutant-proofs``, proof with
       the notch half-width's clear value set                                              ``formal/tracker_notch_step``. The same
                                                                                           mutant fails a compare of every output
3/98   ``tracker.sv:209``, L5 tracker 3,             equivalent                            ``make mutant-proofs``, with the block
       ``notch_step`` without reset                                                        clocked without its reset. A reset
                                                                                           value of 1 fails it
3/101  ``detector.sv:71``, band tags without reset   survives, argued                      a tag counts only with its valid bit,
                                                                                           which is reset. Every output but one
                                                                                           proves in under 5 s. The threshold half
                                                                                           of the noise table word stays open: it
                                                                                           needs two separate 16 by 8 products to
                                                                                           be equal only while their stage is
                                                                                           valid, and PDR reached frame 6 in 180 s
                                                                                           on that output alone (379 registers,
                                                                                           9,353 gates). Induction fails on the
                                                                                           warm-up flags, which no output shows.
                                                                                           Closing it needs the two products cut to
                                                                                           one shared function
3/104  ``orkney_aj.sv:305``, L5 tracker window       survives, argued                      the L5 tracker bank's clock gate stays
       stuck open                                                                          open. The gate saves power, and outside
                                                                                           its window the bank gets no bin
=====  ============================================  ====================================  ========================================

Sign-off proves 2/19, 3/5, 3/14, 3/21, 3/30 and 3/98 in none of its own
runs, so they count as survivors in its figures. Of the survivors argued
without proof, 2/7 needs the tracker bank's gated clock, which the proof
script does not model, 2/105 needs ``band_ctrl``, the framer and its FIFO in
two clocks, and 3/9 and 3/104 sit in the top module, so a proof compares
the whole design twice. None of these four was attempted. The argument first
given for 2/102 was wrong, and that mutant changes the output as described
above. The offset is the mutant's own, since the RTL keeps the write pointer
and its Gray copy equal. Runs of up to 16 overrun restarts in a row without a
band reset, on either band, rejoined at the edge that the interface page
gives (section "Overrun restart") and matched the model from output 0, so
the RTL was not changed. The bench case for 2/102 is written from that
section by someone other than the RTL's author. In draw 3 a mutant of
``transform_sched.sv:324`` that sign-off proves equivalent in under a minute
on a quiet machine stays undecided under load. One run of draw 3 with the
case ``trackers`` gave 23 of 30 for that reason, and a second gave 24.

Revision 2.1
------------

Release 2.0 was read as signed off, and its power by sign-off at the
workload's activity showed 79.2 mW of logic, of which 60.8 mW is sequential
and clock power: the FFT's delay lines and 1,475 enable flip-flops are
clocked at every edge. The plan for 2.1 interleaves the delay lines and
gates the enable registers. The plan was then read against the 2.0 RTL,
flow and records and a fresh build of 2.0, and two- and three-cell
netlists were timed at ss. Each status is that of run Q4, which the release run Q5 repeats exactly (README).

=====  ============================================  ========  ==============================================  ===============================  ============
Case   Failing case                                  Severity  Fix as built                                    Covered by                       Status
=====  ============================================  ========  ==============================================  ===============================  ============
Y1     A k:1 select in the butterfly's loop costs    high      At phase p a read register, clocked at every    assertion ``delay_exact`` in     passes
       about 2.0 ns derated at ss, where stage 4               edge, takes line p+1's last word, which has     every bench run and its bad
       had 1.577 ns left, so the loop would miss               not moved since its line last shifted, and the  copy in ``make check-demos``;
       by about 0.4 ns.                                        butterfly takes the register. Every hop is      the FFT unit bench; setup at ss
                                                               one cycle (``rtl/fft_delay_lines.sv``).         in sign-off
Y2     The 2.0 clock structure hangs every gate      high      Each gate stands at the centre of its           ``make clock-report``; the       passes
       from one early hub buffer, which cannot                 registers and hangs on the net ahead of its     tree-stage figures of two
       drive 70 to 90 more gates, and a gate or a              group's tap buffer, in the tap buffer's place,  placements in
       level more costs 0.4 to 0.6 ns against                  at most 12 on one buffer; groups of 16 bits     ``runs/clock_tree_2_1.rst``
       0.021 ns left to the 3.15 ns aim.                       or more get gates; the balancing delays each
                                                               gate at its own clock pin.
Y3     At the 2.0 outline 2.1 lands near 44.3%,      medium    The 2.0 outline and pins stay, the pins copied  ``make routed-floorplan`` and    passes
       the lower edge of the 45% band.                         from release 2.0's abstract, and no logic is    ``make lef-compare``
                                                               added for size.
Y4     The plan's estimate was wrong in its parts:   medium    The estimate is rebuilt from sign-off's power   ``runs/power_2_1.rst`` and       passes
       gating saves 4 to 5 mW, not 5 to 8, and                 by instance, and stages 1 to 4 are all          ``make power-target`` on
       stage 1 alone leaves about 65 mW.                       interleaved at k = 8.                           sign-off's power check
Y5     A synthesized gate may come with its test     medium    The scan stage drives every gate's test input   ``make scan`` on the final       passes
       input tied low, and a phase count without               from ``scan_en``; the phase register is         netlist, ``make
       a reset holds every line gate unknown.                  cleared by the core reset.                      scan-gate-demo``, ``make
                                                                                                               line-gate-scan-demo``; the
                                                                                                               four-state reset check and
                                                                                                               restart runs on the netlist
=====  ============================================  ========  ==============================================  ===============================  ============

Synthesis gave no gate at first, because it counts every register whose
reset pin the SDC's bound on ``scan_mode`` reaches as untimed, and the unit
resets pass ``scan_mode``. The synthesis script times ``scan_mode`` as a
``clk_core`` input for synthesis alone (``tools/README.rst``), and sign-off
keeps the SDC's bound.

Unreachable branch
------------------

The coverage run reaches every branch of ``ring_node`` but one: the arm of
``if (commit)`` in the register update (``ring_node.sv:219``) in which
``commit`` is low. The register file's clock passes its gate only when
``commit`` is high or the core reset is held, and both are registered in
``clk_ring``. The gate samples them in the low phase before each rising edge,
so at every edge that reaches the registers outside reset ``commit`` is
high. A release of the core reset cannot make such an edge, because the
registers are still in reset at the edge that releases them. Only the gate's
test input reaches the arm, through ``scan_en`` high at a ``clk_ring``
edge, which is scan shift and outside functional mode. The sign-off
configuration excludes the branch from coverage with this reason.

The other arm that earlier coverage runs missed, ``if (!hist_pending)`` with
``hist_pending`` high (``ring_node.sv:335``), is reachable. Run ``ring`` now
writes ``HIST_ADDR`` twice back to back, so that the second write lands while
the first read is in flight, and checks ``HIST_DATA`` against a separate read
of the second word. With the stale answer kept (the condition forced true)
the run fails with ``HIST_DATA reads 0100 ... expected 01fc``.
