Mutant draws 2 and 3 on revision 2.0
====================================

Draws 2 and 3 of sign-off's mutant check (``--seed 2`` and ``--seed 3``)
were run on the frozen 2.0 RTL of commit 0a72397, once with the bench as it
stood and once with the checks added since: the port clock and read-ahead
assertions, the assertions behind the argued survivors, the bound on the
overrun restart in run ``overrun``, the acknowledge after a core reset and
the length of every core reset. The RTL's logic is unchanged, and the
synthesized netlist with the assertions is the same byte for byte as the one
without them.

Runs
----

The first pair ran with ``signoff run signoff/orkney_aj.toml --only
mutants --seed N -j 3``, the second with ``make mutant-draws THREADS=4``,
on a machine that other jobs kept at a load of 12 to 17. Sign-off's lines of
the second pair::

    mutant-draws: draw 2, all: passed, 90 % (at least 85), 27 of 30 caught (5 others proved equivalent)
    mutant-draws: draw 2, control: passed, 90 % (at least 70), 18 of 20 caught (3 others proved equivalent)
    mutant-draws: draw 2 took 275 s
    mutant-draws: draw 3, all: FAIL, 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    mutant-draws: draw 3, control: passed, 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)
    mutant-draws: draw 3 took 310 s

=====  =================  ============  ============  ==========================================
Draw   Bench              All modules   Control       Time
=====  =================  ============  ============  ==========================================
2      before             27 of 30      18 of 20      373 s on 3 threads
2      after              27 of 30      18 of 20      275 s on 4 threads
3      before             24 of 30      16 of 20      398 s on 3 threads
3      after              25 of 30      16 of 20      310 s on 4 threads
=====  =================  ============  ============  ==========================================

Draw 2 draws the same mutants in both runs, so the assertion-only RTL and
their registers did not move the draw.

Cause and change
----------------

Draw 3's new catch is 3/21, the core reset synchronizer released after one
edge. The interface now gives the acknowledge of a band requested through a
core reset at the sixth ``clk_core`` edge, and run ``resets`` fails on the
mutant with ``L5 acknowledge high 5 cycles after the core reset's release,
expected 6``. Every other survivor of both draws either changes no output
of the design or changes one that the interface leaves free, and
``doc/design_review.rst`` gives each one's verdict and the assertion or
proof that covers it. Sign-off runs its mutants without assertions, so
those survivors count as missed in its figures.

In the first run of draw 3 sign-off set 3/17 (the history write port's
``!pulse`` stuck at 1) aside by its rule for a RAM's idle pins and drew
3/31 in its place. In the second it did not finish that analysis, and 3/17
stayed. Both change no output.

Not checked
-----------

- Draw 3 stays at 25 of 30, under the bar of 26, and is listed in
  ``signoff/pending``.
- The arguments for 2/8, 3/10 and 3/107 were read from the RTL and are not
  proved. Their assertions check the rule at the inputs only.
- The checks' demonstrations run in the four-state simulator alone,
  because the top-level bench takes 3.5 minutes to build in Verilator.
  Verilator runs the same assertions in sign-off's bench check, which
  passed 18 of 18 items with them.
- Draws other than 2 and 3 were not run.
