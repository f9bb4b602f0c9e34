Mutant draws on revision 2.2
============================

Revision 2.2 changes the RTL of 2.1 in ``reset_sync`` (the clear of the
stage flops takes ``scan_mode``), in ``overlap_add`` (20 queue words and
the fast-band count from input samples) and in one check of
``fft_delay_lines``. Sign-off's default draw ran in runs W2 and W3, and
draws 2 and 3 ran as ``make mutant-draws THREADS=4`` on commit 80de48c,
beside the own checks of run W2. The bars are 26 of 30 over all modules and
14 of 20 in control logic, and sign-off counts a survivor as missed even
where the project proves it.

=========  ======================  ======================  ===================  ========
Draw       All modules             Control logic           Replaced by          Mutants
                                                           sign-off             check
=========  ======================  ======================  ===================  ========
default    29 of 30                20 of 20                1 proved             -
2          27 of 30                18 of 20                8 proved             374 s
3          26 of 30                16 of 20                2 set aside          398 s
=========  ======================  ======================  ===================  ========

Sign-off's lines for draw 3::

    mutant-draws: draw 3, all: passed, 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 2 set aside)
    mutant-draws: draw 3, control: passed, 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)
    mutant-draws: draw 3: all: 83.3% by the design's own bench alone, which is what binds at a release

Draw 3 placed a new mutant in ``reset_sync``, 3/24: ``scan_mode`` stuck at
0 in the synchronizer's output. The first run of draw 3 on commit bd75150
left it a survivor (25 of 30), since no run of the locked testbench raises
``scan_mode``. The scan mode testbench, an extra bench of sign-off's
coverage and mutants, now catches it in its first run::

    24,all,caught,scan_mode_tb.held=all,"rtl/reset_sync.sv:26: u_rst_core.scan_mode stuck at 0 in 'stage[1] | scan_mode', in the logic of u_rst_ring_config.rst_n_out"

Sign-off counts an extra bench outside a release run only, so by the
locked testbench alone draw 3 catches 25 of 30. The release runs use the
default draw, which has no mutant in ``reset_sync``.

The other survivors of the three draws are those of 2.1, on the same lines
with the same changes, and the answers of ``runs/mutant_draws_2_1.rst``
hold for them. One differs in how sign-off counted it: 3/9 (the low window
product's bit 0 in ``transform_sched``), which sign-off proved equivalent
in 2.1's draw, stayed undecided in this run, which ran beside W2's own
checks, and again in the CI rehearsal below, which ran alone. ``make
mutant-proofs`` proves it in every ``make signoff``. Why sign-off's own
proof no longer decides it was not looked into.

The CI rehearsal (``.ci/run`` on a clean clone of 08e28b5 with an empty
``HOME``) gave the same counts: draw 2 27 of 30 and 18 of 20, draw 3 26 of
30 (2 set aside) and 16 of 20. So did the rehearsal on a clean clone of
f787f9a, the commit of 2.2's new layout records, which ran beside sign-off's
SRAM models check and passed ``make test`` in 2,129 s.
Neither of the two new ``overlap_add`` expressions (the queue's size and the
count of input samples) was drawn, since the count feeds only the
assertions, which the mutants leave out.
