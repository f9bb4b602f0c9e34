SRAM views for revision 2.0
===========================

Revision 2.0 builds every memory from ``sky130_sram_1kbyte_1rw1r_32x256_8``,
so this macro alone is characterized again. Its views in ``char/lib``, at
ss, 1.60 V, 100 C, at tt, 1.80 V, 25 C and at ff, 1.95 V, -40 C, now give
both clocks the shortest high phase, low phase and period found by
simulation, give every ``dout`` bit tables of its own, and give every input
class setup and hold tables of three by three points. The 32x512 and 8x1024
views stay as they were committed for releases 1.0 and 1.1.

Every figure here comes from one run of ``make sram-views``
(``char/sram_lib.py`` of commit 0150a5c) on the 32x256 layout extracted
with capacitance only, with the array reduced to the row that holds
addresses 0 and 1, as described in the record of the SRAM reads. The extraction was copied from an earlier build. ``make`` rebuilds it
from the kit's GDS with ``char/sram_extract.py``, and a fresh extraction in
438 s gave the same 127,368 devices in the same order and the same 372,912
capacitors, written in another order.

Shortest clock phases and periods
---------------------------------

Each figure is found by bisection between a failing and a passing point,
and every point is one transient simulation in which every bit is checked.
A read is right when, at the next rising edge of its clock (the earliest
edge at which the word can be captured), every ``dout`` bit is on the right
side of the output threshold (50% of the supply). Every ``dout`` pin carries
4 fF, the nearest table load above the 3.3 fF budgeted for each ``dout1``
net, and the clock edges have a slew of 0.16 ns.

The runs use a test word of alternating bits (``0x55555555``) and its
complement:

- For ``clk0``, one cycle with relaxed phases writes the complement to
  address 0. At the searched timing port 0 then writes the word, reads it,
  writes the complement and reads it, so that every write flips every bit
  and is read back at once.
- For ``clk1``, two relaxed cycles write the word to address 0 and the
  complement to address 1 through port 0. At the searched timing port 1
  then reads addresses 0, 1 and 0, so that every bit reads a 1 after a 0
  and a 0 after a 1.

The high phase is searched with the relaxed low phase, and the low phase
with the relaxed high phase. The period is searched with both phases in the
ratio of their searched minima. The relaxed phases are 9.0 and 10.0 ns at
ss, 5.0 and 6.5 ns at tt, and 3.0 and 4.5 ns at ff (high and low). A search
stops when its passing and failing points are 0.2 ns apart or less, and
both points are simulated. The views carry the passing points as the
``min_pulse_width`` (high and low) and ``minimum_period`` of each clock.

The searched figures, with the bounds of the 1.x views beside them, are
these (ns):

=======  ======  ===========  =========  ========  =========
Corner   Clock   Figure       Passes at  Fails at  1.x bound
=======  ======  ===========  =========  ========  =========
ss       clk0    high phase   2.333      2.185     8.875
\        \       low phase    7.000      6.800     9.481
\        \       period       9.333      9.133     18.356
\        clk1    high phase   3.222      3.074     8.527
\        \       low phase    7.600      7.400     9.933
\        \       period       11.222     11.022    18.460
tt       clk0    high phase   1.650      1.500     4.426
\        \       low phase    4.475      4.300     5.862
\        \       period       6.125      5.925     10.287
\        clk1    high phase   1.950      1.800     4.286
\        \       low phase    4.650      4.475     6.209
\        \       period       7.000      6.800     10.495
ff       clk0    high phase   1.200      1.000     2.617
\        \       low phase    3.450      3.275     4.276
\        \       period       4.450      4.250     6.893
\        clk1    high phase   1.400      1.200     2.532
\        \       low phase    3.825      3.625     4.418
\        \       period       4.825      4.625     6.950
=======  ======  ===========  =========  ========  =========

The 1.x bounds came from a 20 ns clock (the read and the return to zero at
the worst load, plus half their slew) and were not limits of the macro.

Below the low limit the read is simply late. At 7.400 ns ``dout1[0]``
stands at 0.799 V at the capture edge against a threshold of 0.800 V, and
``dout0[4]`` at 0.780 V with a low phase of 6.800 ns. Below the high limit
the read returns wrong data. With a high phase of 2.926 or 3.074 ns, ``dout1``
stays at 1.6 V where a 0 follows a 1, and at 2.333 ns the first read gives
0 where it must give 1. On ``clk0`` every high phase of 2.185 ns or less
reads 0 on ``dout0[0]`` from the word just written, where it must read 1.

The two phases are not independent. On ``clk1`` at ss and tt the period is
0.4 ns longer than the sum of the two phases, and at ff both clocks work at
periods below that sum. At ss and 10.822 ns (3.222 and 7.600 ns)
``dout1[0]`` reaches only 0.55 V at the capture edge, where it reached
0.96 V after a high phase of 9 ns, and at 11.222 ns it passes by 43 mV. At
ff ``clk1`` reads right with a low phase of 3.532 ns after a high phase of
1.293 ns, although a low phase of 3.625 ns fails after the relaxed high
phase of 3.0 ns.

The saved waveforms of the passing points show why. The read of ``dout1``
ends later after a short high phase at ss and tt and earlier at ff:

=======  ==========  =======================  ==========  =======================
Corner   High phase  Read after the fall, ns  High phase  Read after the fall, ns
=======  ==========  =======================  ==========  =======================
ss       3.222       7.885 to 7.995           9.0         7.343 to 7.421
tt       1.950       4.805 to 4.816           5.0         4.520 to 4.561
ff       1.400       3.342 to 3.373           3.0         3.486 to 3.726
=======  ==========  =======================  ==========  =======================

After the short high phase, each bit that returned to zero also shows the
previous word again from 2.7 ns (ss), 1.7 ns (tt) or 1.2 ns (ff) after the
falling edge until the new read ends. Both effects end before the capture
edge at the searched figures. The read tables are characterized with high
phases of 10 ns at ss, 8 ns at tt and 4 ns at ff, and hold for high phases
at least that long.

Output tables
-------------

The 1.x views gave each ``dout`` bus one table per arc, taken as the middle
of the bits that carried the same load in one read run. The bits differ by
more than one table allows (the own check failed on the return-to-zero slew
of ``dout0``, up to 7% from bit to bit), so every bit now has tables of its
own. Six read runs at each corner shift the dout loads by one bit each, so
that every bit is read at all six loads (1 to 32 fF) and at every clock
slew of the grid, and its table entry is the mean of its repeated reads at
that point. The reads still use a long clock, so each arc is the physical
delay. At ss their low phase is now 12 ns instead of 20 ns, which still
leaves 3.2 ns after the slowest read crosses its threshold.

Each ``dout`` pin states the largest slew of its own tables as its
``max_transition``, so the pin's own slew meets that limit at every load up
to its ``max_capacitance`` of 32 fF.

The tables of the three views give, for ``dout1`` at a clock slew of
0.16 ns and 4 fF, over the 32 bits (ns):

=======  ==============  ==============  ==============  ==================
Corner   Read            Read slew       Return to zero  ``max_transition``
=======  ==============  ==============  ==============  ==================
ss       7.463 to 7.519  1.523 to 1.603  5.646 to 5.695  3.044 to 3.092
tt       4.582 to 4.621  1.578 to 1.595  3.184 to 3.204  1.608 to 1.614
ff       3.694 to 3.696  1.124 to 1.134  2.003 to 2.015  1.147 to 1.161
=======  ==============  ==============  ==============  ==================

At ss the largest slew of each ``dout1`` pin is its return to zero at
32 fF. At tt and ff it is the read slew, which at tt hardly changes with the
load (1.55 to 1.61 ns). At one table point the bits of a bus lie up to 7.3
to 7.7% either way from their middle in the return-to-zero slew of
``dout0``, up to 3.4% in that of ``dout1``, and up to 3.5% in any delay. Where a read point was simulated twice, both runs agreed within
0.005%.

Constraint tables
-----------------

Setup and hold of every input class are now tables of three clock slews
(0.03, 0.16 and 0.5 ns) by three data slews (0.03, 0.25 and 0.75 ns). The
data slews reach the design's transition limit of 0.75 ns, so every data
slew that sign-off accepts lies inside the table. The clock slews end at
0.5 ns, as the read tables do, and the routed 1.x layout had 0.155 ns at the
``clk1`` pin of ``u_noise.u_macro``. As before, each point is found by
sweeping every register of a port at once on the input registers and clock
buffers alone, and carries a 20 ps guard.

The tables give these ranges over both slews and both data directions
(ns):

=======  =====  ================  ==============
Corner   Port   Setup             Hold
=======  =====  ================  ==============
ss       0      -0.581 to -0.202  0.244 to 0.625
\        1      -0.500 to -0.159  0.211 to 0.558
tt       0      -0.370 to -0.090  0.134 to 0.414
\        1      -0.300 to -0.044  0.105 to 0.361
ff       0      -0.260 to -0.047  0.091 to 0.303
\        1      -0.208 to -0.015  0.080 to 0.266
=======  =====  ================  ==============

Every input class of a port has the same tables, since one sweep covers
all registers of the port. Pin capacitances are 7.6 to 9.1 fF on the inputs
and 4.9 to 6.0 fF on the clocks.

Own check
---------

``make sram-views-own-check`` simulates every 32x256 view again. Each
input class must capture at its setup and hold at one grid point and must
not 30% short of them, each input pin's capacitance must lie within a
factor of 1.35 of the view, and every ``dout`` bit must meet its own read
and return-to-zero tables within 5% or 2 ps at one grid point and one point
between grid points. The check now reads the tables of each bit, and it
also fails a ``dout`` pin whose ``max_transition`` is not the largest slew
of its own tables. Its tolerances are unchanged.

``make sram-views-own-check`` passes on all three views.
``make sram-views-own-check-demo`` still refuses a copy of the ff view with
the read table of ``dout1[0]`` raised by 20% (2 failures, both on that
bit's read delay), and now also a copy whose ``dout1[0]`` states a
``max_transition`` 10% under its largest slew (1 failure). Every input class captured at its setup and hold and
failed 30% short of them, and every simulated pin capacitance lies within
0.7% of its view.

====  ==================================================  ===============================================
View  1.x views (last own check)                          2.0 views
====  ==================================================  ===============================================
ss    fails on the return-to-zero slew of ``dout0``       passes, worst ``dout1[1]`` read slew -1.7%
tt    fails on the return-to-zero slew of ``dout0``       passes, worst ``dout0[1]`` read delay +2.7%
ff    9 failures, ``dout0`` return-to-zero slews from     passes, worst ``dout0[5]`` return-to-zero slew
      -6.9% to +5.6%                                      -1.4%
====  ==================================================  ===============================================

The views were fixed, not the check. A bus table could not serve bits that
lie 7% either way from their middle, so each bit now carries the tables
measured on it.

Sign-off's models check
-----------------------

MODELS

What was not done
-----------------

- Each search point uses one data pattern, addresses 0 and 1 only, one
  dout load (4 fF) and one clock slew (0.16 ns). The period was searched
  along one ratio of the phases only. The read tables hold for long high
  phases only, and the read after a short high phase was taken from the
  search runs' waveforms, not characterized.
- The reads rest on the reduced array, so the other rows' leakage and any
  disturbance of their data are not simulated, and the extraction has no
  resistance.
- Setup and hold are checked again at one grid point of each table only.
- Internal power and leakage are still the kit's typical figures.
- The 32x512 and 8x1024 views were not characterized again. They stay as
  committed, and the own check no longer runs on them. At its last run
  (commit c98ed62) it failed on every one of them, on the return-to-zero
  slews of ``dout0`` and on the odd ``dout1`` read slews of the 32x512.
- ss at 25 C and -40 C, where the 1.x record found the reads slower or
  absent, was not characterized.

Rebuilding
----------

``make sram-views`` runs the searches and the characterization together on
``SRAM_LIB_JOBS`` simulations (six here, 3 h 23 min), and
``make sram-pulses`` runs the searches alone. Both reuse every finished
simulation whose deck is unchanged, so a second run only writes the views
again. The own check took 13 to 21 minutes a view with one simulation at a
time.

