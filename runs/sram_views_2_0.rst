SRAM views for revision 2.0
===========================

Revision 2.0 builds every memory from ``sky130_sram_1kbyte_1rw1r_32x256_8``,
so this macro alone is characterized again. Its views in ``char/lib``, at
ss, 1.60 V, 100 C, at tt, 1.80 V, 25 C and at ff, 1.95 V, -40 C, now give
both clocks the shortest high phase, low phase and period found by
simulation, give every ``dout`` bit tables of its own, and give every input
class setup and hold tables of three by three points. The 32x512 and 8x1024
views stay as they were committed for releases 1.0 and 1.1.

Every figure here but the zero-load points (section Zero-load points and
clock limits) comes from one run of ``make sram-views``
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

Zero-load points and clock limits
---------------------------------

The output tables started at 1 fF. At an unconnected ``dout`` pin the timer
extrapolated below that point, past the largest table slew that the pin
states as its ``max_transition``, and at tt the 184 unconnected ``dout0``
pins of the first full pass failed sign-off's electrical check for that
reason. Every output table (read and return to zero, delay and slew, every
bit of both ports) now starts with a simulated point at 0 fF, where the pin
carries no capacitor. ``clk0`` and ``clk1`` state a ``max_transition`` of
0.5 ns, the largest clock slew that both their read and their constraint
tables cover.

Only the new column was simulated. ``make sram-views-extend``
(``char/sram_lib.py`` of commit ef7b3d7) reads every figure from the
committed views, runs one read at each corner with all 64 ``dout`` pins at
0 fF, with the clock slews, phases and input timing of the read tables, and
writes the views again with the new column. Each 0 fF entry is the mean of
the repeated reads of its bit at that clock slew, as for the other loads.
The extracted macro was rebuilt first (527 s, the same 127,368 devices and
372,912 capacitors). Every other figure still comes from the run of commit
0150a5c, and the header of each view names the points that were added
later. Written again from their own figures without the new column, the
three views came back unchanged but for the two clock limits.

Each simulation ran on one thread (ngspice), with at most six at a time.
The own check's runs were made on the old views and reused on the new ones,
as described below:

========================  ======  =======  =======
Run                       ss      tt       ff
========================  ======  =======  =======
Read at 0 fF              979 s   1,084 s  1,600 s
Own check, reads          821 s   688 s    1,016 s
Own check, reads at 0 fF  803 s   681 s    1,006 s
Own check, constraints    61 s    57 s     82 s
Own check, capacitance    35 s    38 s     49 s
========================  ======  =======  =======

At a clock slew of 0.16 ns the tables give, over the 32 bits of each bus
(ns):

=======  =======  ==============  ==============  ==============  ==============
Corner   Pin      Read, 0 fF      Read, 1 fF      Slew, 0 fF      Slew, 1 fF
=======  =======  ==============  ==============  ==============  ==============
ss       dout1    7.198 to 7.309  7.294 to 7.357  1.186 to 1.281  1.292 to 1.374
\        dout0    7.339 to 7.532  7.413 to 7.584  1.738 to 1.776  1.752 to 1.778
tt       dout1    4.413 to 4.460  4.468 to 4.510  1.602 to 1.619  1.594 to 1.610
\        dout0    4.487 to 4.623  4.536 to 4.665  1.362 to 1.383  1.356 to 1.377
ff       dout1    3.436 to 3.682  3.486 to 3.686  1.124 to 1.133  1.128 to 1.137
\        dout0    3.563 to 3.572  3.566 to 3.576  1.021 to 1.033  1.022 to 1.034
=======  =======  ==============  ==============  ==============  ==============

The return to zero comes 5 to 111 ps earlier at 0 fF than at 1 fF, with a
slew 8 to 96 ps smaller, at every corner. At ss and ff the 0 fF point lies on
the trend of the grid, and no pin's largest slew moves. At tt the read slew
grows slightly as the load falls, so the 0 fF point is now the largest slew
of 27 ``dout1`` and 28 ``dout0`` bits. This is the slew that the timer had
extrapolated past the old limit:

=======  ======  ==================  ==================
Corner   Pin     ``max_transition``  ``max_transition``
\        \       of 0150a5c, ns      with 0 fF, ns
=======  ======  ==================  ==================
ss       dout1   3.0439 to 3.0915    unchanged
\        dout0   3.2557 to 3.4208    unchanged
tt       dout1   1.6078 to 1.6142    1.6125 to 1.6240
\        dout0   1.3644 to 1.3772    1.3675 to 1.3830
ff       dout1   1.1473 to 1.1612    unchanged
\        dout0   1.0604 to 1.0747    unchanged
=======  ======  ==================  ==================

The rise is at most 12.8 ps, and the tt ``dout1`` limit stays under the
design's 1.82 ns.

At ff the read edge of ``dout1`` is not monotonic. In the 0 fF run's
waveform of ``dout1[0]`` it climbs slowly to 0.7 to 1.0 V, falls back by about 0.2 V and
then switches to the rail about 3.65 ns after the falling edge. The hump
peaks within a few tens of mV of the 50% threshold (0.975 V), so the read
delay is measured either on the hump or on the final edge, about 0.2 ns
later. At 0 fF the hump crosses the threshold at 155 of the 160 table points
(32 bits at five clock slews, all but ``dout1[1]``), at 1 fF at 31, and from
2 fF on at none. The ff read delay of ``dout1`` therefore steps down by
about 0.2 ns between 1 and 0 fF, and between 2 and 1 fF on some bits. The
earlier figure is the safe one for hold, which is what the ff view serves,
but no table can follow such a step between its points. The 10-90% slew of
these edges spans the hump and the final edge.

A timer run (OpenSTA) on one 32x256 instance with both ``dout`` buses
unconnected shows the effect at tt. The clock is ideal with the given
transition, except at 0.6 ns, where it is propagated from a port with that
slew. The max slew report gives these violations on the 64 ``dout`` pins:

=======================  ================  ===================
Clock slew at the macro  Views of 0150a5c  Views with 0 fF
=======================  ================  ===================
0.03 ns                  42                0
0.16 ns                  55                0
0.5 ns                   31                0
0 ns                     35                27
0.6 ns                   30                22, with ``clk0``
\                        \                 and ``clk1`` over
=======================  ================  ===================

The old view's worst pin at 0.16 ns was ``dout1[3]`` at 1.6292 ns against
1.6131 ns. Outside the clock slews of the tables the timer still
extrapolates, at 0 ns up to 1.8 ps over the limit (``dout1[1]`` at
1.61774 ns against 1.61590 ns). Above 0.5 ns the clock pins now fail as well
(``u_macro/clk0  0.5000  0.6000  -0.1000 (VIOLATED)``), where the old view
stated no limit for them.

The own check now also reads every ``dout`` bit with no load at the same two
clock slews, and compares it with the 0 fF column. It fails a view whose
output tables do not start at 0 fF, and a clock whose ``max_transition`` is
missing or is not the largest clock slew that its tables cover. Run on the
views before and after the new column, it gives:

=======  ==============================================  ==================================================
View     Views of 0150a5c                                Views with 0 fF
=======  ==============================================  ==================================================
ss       fails: no 0 fF point, no clock limits, 64 read  passes, worst ``dout1[1]`` read slew -1.7% at
         slews and 80 return-to-zero slews at 0 fF off   6 fF, at 0 fF ``dout1[30]`` return-to-zero delay
         by more than 5%                                 +0.7%
tt       fails: no 0 fF point, no clock limits, 80       passes, worst ``dout0[19]`` read delay +2.7% at
         return-to-zero slews at 0 fF                    6 fF, at 0 fF ``dout1[26]`` return-to-zero slew
                                                         +1.2%
ff       fails: no 0 fF point, no clock limits, 52 read  passes, worst at 0 fF, ``dout1[10]``
         delays and 83 return-to-zero slews at 0 fF      return-to-zero slew -3.4%
=======  ==============================================  ==================================================

For the old views the check held the 1 fF entry at 0 fF. The check on the
new views reused the simulations of that run, because its decks were the
same to the byte. At 0 fF the ff ``dout1`` read delays landed on the same
side of the hump as in the tables, within 0.5%.

``make sram-views-own-check-demo`` now changes six copies of the ff view,
and each must fail for its own change and no other:

=================================================  ========  =================================
Change                                             Failures  Reason
=================================================  ========  =================================
``dout1[0]`` read table 20% longer                 4         read delay at 8 and 0 fF
``dout1[0]`` ``max_transition`` 10% lower          1         ``max_transition``
``dout1[0]`` read delay at 0 fF 20% longer         2         read delay at 0 fF, -16.4% and
                                                             -16.9%
0 fF column removed from every table               136       no 0 fF point, and 135 reads at
                                                             0 fF
``clk0`` ``max_transition`` removed                1         ``clk0`` limit missing
``clk1`` ``max_transition`` 0.75 ns                1         ``clk1`` limit wrong
=================================================  ========  =================================

Sign-off's models check
-----------------------

The liberty part of sign-off's models check (``signoff run
signoff/sram_models.toml --only liberty``) gives the same result on the new
views as on those of 0150a5c. 18 of 19 items pass, and the one miss is the
open row for the missing ``specify`` block of the macros' Verilog models.
The logic and arcs parts were not run. They stand in ``signoff/pending``,
and the own check stands in for them.

With sign-off 1.6d the logic and arcs parts were tried again on the
committed 32x256 views, from a checkout of a64732a (``make
build/charlib/extracted/sky130_sram_1kbyte_1rw1r_32x256_8.spice``, 397 s,
then ``signoff run signoff/sram_models.toml --only logic,arcs -j 3`` with
its own ``--out``, beside the CI rehearsal and a 1.x rebuild). The check
started one whole-macro simulation at each corner, and after 1,863 s it
reported each as not finished after 30 minutes; both parts ended open on
their ``tool:`` rows (``SIGNOFF PARTIAL sram_models: 0 passed; open: logic,
arcs``). The arcs part also named the ``[models] differs`` entries for
leakage and energy as not met, since it reached no arc. The rows stay in
``signoff/pending`` and the own check stands in.

The same two parts were tried once more with sign-off 1.6d from a clean
clone of 7af8287 (extraction 829 s, then the same command beside the CI
rehearsal). Each corner's whole-macro simulation again had not finished
after 30 minutes, and the run ended after 1,914 s with ``SIGNOFF PARTIAL
sram_models: 0 passed; open: logic, arcs``, as before.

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
- ``make sram-views`` was not run with the new grid. Its seven read runs at
  each corner would read each bit at 0 fF beside neighbours at other loads,
  where the extension read all 64 bits at 0 fF together.
- The clock slew axis still starts at 0.03 ns and ends at 0.5 ns. A clock
  slew below 0.03 ns at a macro makes the timer extrapolate the ``dout``
  slews past their limits, by up to 1.8 ps at tt.
- The step in the ff ``dout1`` read delay below 2 fF comes from the hump of
  its read edge, which no grid resolves.
- Sign-off's electrical check of the design was not run with these views.

Rebuilding
----------

``make sram-views`` runs the searches and the characterization together on
``SRAM_LIB_JOBS`` simulations (six here, 3 h 23 min), and
``make sram-pulses`` runs the searches alone. ``make sram-views-extend``
simulates only the loads that the committed views lack and writes the views
again (one read run at each corner, 16 to 27 minutes). Each of them reuses
every finished simulation whose deck is unchanged, so a second run only
writes the views again. The own check took 13 to 21 minutes a view with one simulation at a
time.

