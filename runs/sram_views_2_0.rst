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
(``char/sram_lib.py`` of commit 0150a5c) on the 32x256 layout extracted with capacitance only, with the array reduced to
the row that holds addresses 0 and 1, as described in the record of the SRAM
reads. The extraction was copied from an earlier build. ``make`` rebuilds it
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
4 fF, the table load just above the layout's ``dout1`` budget of 3.3 fF, and
the clock edges have a slew of 0.16 ns.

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

The searched figures at ss, with the 1.x bounds beside them, are these
(ns):

======  ==============  ==========  ========  ===========
Clock   Figure          Passes at   Fails at  1.x bound
======  ==============  ==========  ========  ===========
clk0    high phase      2.333       2.185     8.875
\       low phase       7.000       6.800     9.481
\       period          9.333       9.133     18.356
clk1    high phase      3.222       3.074     8.527
\       low phase       7.600       7.400     9.933
\       period          11.222      11.022    18.460
======  ==============  ==========  ========  ===========

The 1.x bounds came from a 20 ns clock (the read and the return to zero at
the worst load, plus half their slew) and were not limits of the macro.

Below the low limit the read is simply late. At 7.400 ns ``dout1[0]``
stands at 0.799 V at the capture edge against a threshold of 0.800 V, and
``dout0[4]`` at 0.780 V with a low phase of 6.800 ns. Below the high limit
the read returns wrong data. With a high phase of 2.926 or 3.074 ns, ``dout1``
stays at 1.6 V where a 0 follows a 1, and at 2.333 ns the first read gives
0 where it must give 1. On ``clk0`` every high phase of 2.185 ns or less
reads 0 on ``dout0[0]`` from the word just written, where it must read 1.

The two phases are not independent on ``clk1``. With the high phase near
its limit the read ends later, so the period is 0.4 ns longer than the sum
of the two phases. At 10.822 ns (3.222 and 7.600 ns) ``dout1[0]`` reaches
only 0.55 V at the capture edge, where it reached 0.96 V with a high phase
of 9 ns, and at 11.222 ns it passes by 43 mV. The read tables are
characterized with a high phase of 10 ns at ss, so they hold for long high
phases only. How much later the read ends after a high phase near its limit
was not measured.
