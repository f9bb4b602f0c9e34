Mutant draws on revision 2.1
============================

Revision 2.1 interleaves the FFT's delay lines of stages 1 to 4
(``rtl/fft_delay_lines.sv``), and synthesis adds clock gates. The rest of
the RTL is that of 2.0 with the assertions added since its freeze. Sign-off's
default mutant draw and draws 2 and 3 (``--seed 2`` and ``--seed 3``) were
run on this RTL, and every draw meets both bars. This record gives each
survivor its answer and the checks that were run again on 2.1.

Draws
-----

Each figure is sign-off's own, in which a survivor counts as missed even
where the project proves it or hides it behind an assertion, because
sign-off's mutant runs leave the assertions out. The bars are 26 of 30 over
all modules and 14 of 20 in control logic.

=========  ======================  ======================  ===================  ========
Draw       All modules             Control logic           Replaced by          Mutants
                                                           sign-off             check
=========  ======================  ======================  ===================  ========
default    29 of 30                20 of 20                1 proved             145 s
2          27 of 30                18 of 20                8 proved             288 s
3          26 of 30                16 of 20                1 proved,            303 s
                                                           1 set aside
=========  ======================  ======================  ===================  ========

Sign-off's lines for draw 3::

    86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
    80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

The tables are ``mutants/mutants.csv`` in ``build/signoff/function``,
``build/signoff/mutants2`` and ``build/signoff/mutants3``.

Survivors
---------

The three draws leave 14 survivors. Every one is a survivor of 2.0 on the
same RTL line with the same change, so 2.0's answer holds for each of them,
and no new test, assertion or proof was needed. Draw d is sign-off's
default draw. Some numbers moved by one or two against 2.0's (2.0's 2/8 is
now 2/9), and ``band_ctrl.sv`` line 208 of
the frozen 2.0 RTL is now line 227, below the assertions added to that file.
The argued survivors and their assertions are described in
``doc/design_review.rst``, sections "Surviving mutants" and "Mutant draws 2
and 3". The last column gives the check that was run on 2.1 for each
answer.

=====  ================================================  =====  =================================  ======================================
Draw   Mutant                                            2.0    Answer                             Shown on 2.1
=====  ================================================  =====  =================================  ======================================
d/2    ``fft_cmult8.sv:75``, bound 32767 lowered to      d      proof ``fft_cmult8_bound``         ``make mutant-proofs``, and the bound
       32766 in ``u_m3``                                                                           32765 fails the proof
2/9    ``tracker_bank.sv:46``, L5, ``!clear`` stuck at   2/8    argued, ``no_bin_in_clear``        ``make check-demos``
       1 in the bin accept                                                                         (``bin_in_clear``, the mutant itself)
2/14   ``handshake_sync.sv:63``, capture condition of    2/13   argued, ``capture_only``           ``make check-demos``
       the ``STATUS`` crossing inverted                                                            (``capture_only``, the mutant itself)
2/20   ``port_clock.sv:17``, noise bank 0 read access    2/18   argued, ``read_clock_request``     ``make check-demos``
       inverted                                                                                    (``port_clock``, the mutant itself)
2/91   ``overlap_add.sv:231``, L1, ``read_due`` not      2/91   argued, ``reads_in_flight``        ``make check-demos``
       cleared                                                                                     (``reads_in_flight``, the mutant
                                                                                                   itself)
2/107  ``band_ctrl.sv:227``, L5, bit 2 of the drain      2/107  argued, ``drain_after_pop``        ``make check-demos``
       tick count inverted in its increment                                                        (``drain_after_pop``)
3/7    ``fft_cmult8.sv:43``, bit 7 of the diagonal       3/5    proof                              ``make mutant-proofs``
       product stuck at 0 in ``u_m3``                           ``fft_cmult8_diagonal_bit7``
3/11   ``orkney_aj.sv:322``, ``ack_seen_l5`` stuck at 0  3/10   argued, ``stopped_l5_idle``        ``make check-demos``
                                                                                                   (``stopped_idle``)
3/16   ``sync_bits.sv:17``, history request              3/15   proof ``sync_bits_unreset``        ``make mutant-proofs``
       synchronizer without reset
3/18   ``port_clock.sv:17``, history write port,         3/17   argued, ``write_spacing``          ``make assertions-demo``
       ``!pulse`` stuck at 1
3/93   ``sram_256x32.sv:40``, noise bank 1               3/93   argued, ``short_core_reset`` and   ``make check-demos``
       ``read_access`` without reset                            ``read_clock_request``             (``short_core_reset``, ``port_clock``)
3/99   ``tracker.sv:209``, L5 tracker 3, ``notch_step``  3/99   proof                              ``make mutant-proofs``
       without reset                                            ``tracker_notch_step_unreset``
3/102  ``detector.sv:71``, band tags without reset       3/102  argued, ``short_core_reset``       ``make check-demos``
                                                                                                   (``short_core_reset``)
3/107  ``orkney_aj.sv:332``, L5 tracker window stuck     3/107  argued, ``bins_in_window_l5``      ``make check-demos``
       open                                                                                        (``bins_in_window``)
=====  ================================================  =====  =================================  ======================================

Every argued rule also held in each run of sign-off's bench on 2.1, in
which the assertions stay in, so none of the rules was broken by the
interleaved lines. All 14 still count as missed in sign-off's figures.

What 2.1 changes
----------------

No survivor lies in the new delay lines. The draws placed eight mutants in
``fft_delay_lines.sv`` and the line gates (default 6, 18 and 26, 2/2 and
2/19, 3/6, 3/27 and 3/29), and the bench caught every one. Two mutants of
2.0's draw 3 left the survivors. Sign-off now proves 3/9, the low window
product's bit 0 (2.0's 3/8, before proved only by ``make mutant-proofs``),
and 2.0's 3/31 was not drawn.

Sign-off set 3/20 aside, because it shows only while a gate's test input
is high. It ties the test input (``SCE``) of stage 3's line 4 gate low,
which would stop scan shift at that line. No RTL check drove ``scan_en``
high, so ``fft128_tb`` now has a second transform, held in reset with
``scan_en`` high, and counts the rises of all 32 line clocks of stages 1
to 4 against ``clk_core``'s. The mutant itself, run by hand in a copy of
``fft_delay_lines``, fails the bench with::

    fft128_tb: stage 3 line 4 clock rose 0 times in scan shift, clk 48452

and ``make line-gate-scan-demo``, which ties every line gate's test input
low, fails it on every line except line 0 of each stage. Line 0's gate is
the one that the held phase opens. Sign-off's mutant check uses the
top-level bench alone, so 3/20 stays set aside in its figures.

Checks run on 2.1
-----------------

=========================================================  =================================  ==============================
Check                                                      Result                             Log
=========================================================  =================================  ==============================
Sign-off's bench, ``--only design,bench -j 4``             18 of 18 runs passed, 43 s         ``build/signoff/bench``
``make check-demos``                                       15 of 15 cases failed on their     ``build/logs/check_demos.log``
                                                           check, 28 s
``make mutant-proofs``                                     7 proofs passed, 7 mutants of the  ``build/logs/mutant_proofs.log``
                                                           same lines not proved, 32 s
``make assertions-demo``                                   spacing and queue assertions       ``build/logs/assertions_demo.log``
                                                           failed in both simulators
``make unit``                                              7 of 7 benches passed in both      ``build/logs/unit_final.log``
                                                           simulators
``make line-gate-scan-demo``                               the bench failed on the copy       ``build/checks/line_gate_scan_demo``
=========================================================  =================================  ==============================

Not checked
-----------

- The draws were not run again. Their tables were taken as they were, and
  the new check in ``fft128_tb`` cannot change their figures.
- Draw 3 sits exactly at the bar of 26. It passes because sign-off proved
  3/9 in this run. In 2.0, sign-off left that mutant undecided, and on a
  loaded machine its proof or its set-aside analysis may not finish, which
  would leave the draw at 25 of 30.
- The arguments for 2/9, 3/11 and 3/107 were read from the RTL and are not
  proved. Their assertions check the rule at the inputs only, as in 2.0.
- The check demonstrations run in the four-state simulator alone.
- The line gates' test inputs in the placed netlist are left to the scan
  shift run of ``make test``, which was not run here.
