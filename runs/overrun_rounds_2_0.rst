Overrun rounds on revision 2.0
==============================

Run ``overrun`` of the testbench overruns L1 six times in a row at 7.67
``clk_core`` cycles per sample, with no band reset between the rounds, while
L5 runs at its rate. On the 2.0 RTL of commit bdd1153 it failed with seven
errors:

::

    [  1241.703 us] ERROR L1 output data changed from 0e38 to 2f31 between samples
    [  1842.242 us] ERROR L1 output data changed from 0341 to eae9 between samples
    [  1924.023 us] ERROR L1 overrun round 3: the new outputs follow neither of the 25th and 26th edges
    [  1924.023 us]   from the 25th edge, new output 0 is the first wrong: 0000, the case gives 00ff
    [  2259.725 us] ERROR L1 overrun round 4: the new outputs follow neither of the 25th and 26th edges
    [  2442.781 us] ERROR L1 output data changed from 322d to 34f8 between samples
    [  2524.563 us] ERROR L1 overrun round 5: the new outputs follow neither of the 25th and 26th edges
    [  2525.023 us] ERROR STATUS reads 103d, expected c in bits 3 to 0 and zero in bits 7 and 6

The same run passes on the 1.1 RTL (commit c10f239) with the same testbench
and cases. There every round took its new sample 0 at the 25th edge.

Output data between valid pulses
--------------------------------

Rounds 1, 3 and 5 ended in output-read overruns. In round 1 the output
stage's read of sample 2463 was granted five cycles after the pop of input
2761 and met the overlap-add's write of the same word. The overrun was taken
one cycle later, and the band clear followed in the cycle in which output
2461 left the read-ahead queue. ``cor_l1_valid`` stayed low as it should,
but the data register still loaded the sample (``2f31``). In 1.1 the
colliding read was the output's own read, so the clear always came before
the sample reached the output register.

The overlap-add now loads ``cor_lX_i`` and ``cor_lX_q`` only with a
presented sample, so the data holds between valid pulses in every case.

Alignment after a 26th-edge restart
-----------------------------------

The remaining errors are not in the RTL. The band side's first write after
each restart was traced against the edges of ``clk_l1``. Counted from the
edge that took old sample ``k + 300`` in the band's own numbering, the new
sample 0 came at these edges:

=====  ==============  ===============  ========================
Round  Old input       Overrun kind     New sample 0, edge
=====  ==============  ===============  ========================
0      2623 (63)       frame            25
1      2761 (9)        output-read      26
2      3583 (63)       frame            25
3      2697 (9)        output-read      26
4      3519 (63)       frame            25
5      2761 (9)        output-read      26
=====  ==============  ===============  ========================

Every round meets the interface page, section "Overrun restart". The
testbench numbers the band's inputs by the case index that it presents from
the 25th edge. After round 1, which took the 26th edge, the band's sample
``j`` is the case's sample ``j + 1``, so the testbench's old input
``k + 300`` in round 2 is one edge earlier than the band's. It then reads
round 2 as a 26th-edge restart and round 3 as a 27th-edge one, and the
offset grows in rounds 4 and 5. Rounds 3 to 5 end before their overrun flag
is cleared, which leaves ``STATUS[0]`` set at the final check.

A copy of the testbench outside the repository, whose old input index was
moved by the previous round's alignment, passed all six rounds and the final
``STATUS`` check on the fixed RTL. The committed testbench is unchanged.

Results
-------

=========================================  ===============  =============  =========  =============
Build                                      Run overrun      Other 11 runs  make unit  make slot-edge
=========================================  ===============  =============  =========  =============
2.0, bdd1153                               7 errors         pass           not run    not run
2.0, output register fixed                 4 errors,        pass           pass       pass
                                           rounds 3 to 5
2.0, output register fixed, testbench      pass             not run        -          -
copy with the index moved
1.1, c10f239, committed testbench          pass             not run        -          -
=========================================  ===============  =============  =========  =============

The runs used ``signoff run signoff/orkney_aj.toml --only design,bench``,
seed 1. ``make unit`` needed the ring node bench's expected ``ID`` moved to
0x0A20.

Not checked
-----------

- Run ``overrun`` under the four-state simulator, and seeds other than 1.
- The other eleven runs on the 1.1 RTL, and on the testbench copy.
- The specification, section "Stop and restart", says that the read that
  meets the write comes one to four cycles after the pop of sample
  ``k + 300``. With the read-ahead it came five cycles after it in rounds
  1, 3 and 5, and the overrun six cycles after it. The new sample 0 still
  came at the 26th edge, but that derivation was not redone for the
  read-ahead.
