SRAM read time at the slow corner
=================================

Every macro reads on the falling edge of its clock, and the wrappers capture
``dout1`` on the next rising edge, so each read has half a ``clk_core``
period (6.109 ns). The kit gives the macros a Liberty view at tt, 1.80 V,
25 C only. This record measures the read by circuit simulation, first of
the kit's schematics and then of its layouts extracted with capacitance
only, characterizes the project's own views of the three macro types from
those layouts (``char/lib``), and times both releases with them. At ss,
1.60 V, 100 C the macros read in 7.7 to 8.6 ns, so the half-cycle read
fails whatever the layout, and the read stays open.

The extracted layout
--------------------

The reads below come from the kit's layout of each macro, extracted with
capacitance only in the way that sign-off's models check extracts a cell:
Magic on the flattened GDS, every coupling kept (``cthresh 0``), no
resistance, one flat subcircuit. ``char/sram_extract.py`` flattens the GDS
with only the top cell's labels, because the subcells repeat names such as
``bl0`` on nets that are not joined, extracts it with those commands and
names the ports as the kit's netlist does. The 32x256 netlist has 127,368
devices and 98.56 pF of capacitance.

Sign-off's own extraction (``signoff extract``) stops at its match of the
layout against the kit's netlist: each bit cell of the netlist has two
identical dummy devices on each port-1 bit line (the tap under the poly and
a drain-only NMOS), where the layout draws one. With a run-time copy of the
netlist that drops the drain-only pair (``char/sram_schematic.py``), the
32x256 matches. Its netlist has the same devices and the same total
capacitance as the project's, and reads in 7.784 ns against 7.787 ns at
ss, 100 C.

``char/sram_read.py --netlist`` runs the same deck on an extracted netlist:
the same stimulus, load, clock slews, thresholds, measurements and failure
rules as for the schematic. A flat netlist is reduced as the schematic is:
the bit cells are found by their topology, row 0 is kept, and in every
other row each access device stays with its gate at ground and its stored
node at a rail, while the wiring capacitance of the bit lines stays. On the
32x256 at ss, 100 C the whole extracted array reads in 7.784 ns (2,236 s on
two threads) and the reduced one in 7.787 ns (455 s on one). The run-time
model copies give 7.787 ns at ss and 4.749 ns at tt against 7.787 and
4.763 ns with the kit's own model library (2,313 and 2,496 s, 7 GB). A piece
of metal2 that only capacitances reach is tied to ground through 1e15 ohm,
as sign-off's netlists are, since it leaves the operating point singular.

Each read is measured with a 20 ns clock, so a read longer than 10 ns after
the falling edge can't be measured. The table gives the read after the
falling edge beside the schematic's and the bit-cell bound of the earlier
runs (below), in ns:

==========  =================  ===========  ======================  =============  =========  =============
Macro       Point              Extracted    Return to zero after    Slew rise /    Schematic  Bit-cell
                               read         the rising edge         fall                      bound
==========  =================  ===========  ======================  =============  =========  =============
32x256      ss, 1.60 V, 100 C  7.787        4.97 to 5.10            2.343 / 1.712  3.370      6.823
\           tt, 1.80 V, 25 C   4.749        2.37 to 2.55            1.668 / 0.608  2.306      3.952
\           ff, 1.95 V, -40 C  3.704        1.63 to 1.67            1.289 / 0.289  1.868      2.761
\           ss, 1.60 V, 25 C   9.38         14.8                    \-             4.654      \-
\           ss, 1.60 V, -40 C  no read      \-                      \-             no read    \-
32x512      ss, 1.60 V, 100 C  8.619        9.66 to 9.71            1.944 / 2.352  3.585      wrong data
\           tt, 1.80 V, 25 C   5.206        6.03 to 6.09            1.398 / 0.830  2.422      4.166
\           ff, 1.95 V, -40 C  3.873        4.36 to 4.44            1.037 / 0.453  1.948      2.916
\           ss, 1.60 V, 25 C   no read      \-                      \-             4.692      \-
\           ss, 1.60 V, -40 C  no read      \-                      \-             no read    \-
8x1024      ss, 1.60 V, 100 C  8.405,       7.77 to 7.78            0.886 / 2.173  3.551      wrong data
                               wrong data
\           tt, 1.80 V, 25 C   4.861        4.20 to 4.23            0.726 / 0.734  2.462      wrong data
\           ff, 1.95 V, -40 C  3.403        2.78                    0.629 / 0.378  1.809      wrong data
\           ss, 1.60 V, 25 C   8.32 to      \-                      \-             3.831      \-
                               8.40, wrong
                               data
\           ss, 1.60 V, -40 C  no read      \-                      \-             no read    \-
==========  =================  ===========  ======================  =============  =========  =============

At ss, 100 C every type reads correctly given time, except the 8x1024, but
the read takes 7.8 to 8.6 ns, against a half period of 6.109 ns. At tt the
extracted reads are 12.7 (32x256) and 12.2 (8x1024) times the kit's typical
view. The script fails every ss run, because the data is still rising at
its level check 9 ns after the falling edge, and lists those figures from
the runs' logs as failures, never as results.

The saved waveforms give the causes:

- The slow read at ss, 100 C (32x256): the word line rises 2.05 ns after
  the falling edge, and one cell then discharges the extracted bit line to
  half swing in 4.3 ns. The data reaches ``dout1`` through the sense
  amplifier's still open input switches as the bit line discharges, 7.78 ns
  after the edge. The replica path fires the sense enable only about 9 ns
  after the edge.
- Wrong data of the 8x1024 at ss, 100 C: the cells keep their data and each
  read gives its bit line pair 0.6 to 0.8 V of the right sign, but the 8:1
  column multiplexer lets the amplifier's inputs rise only to about 1.0 V,
  and the enable falls together with both inputs 7.5 ns after the edge, so
  the amplifier resolves a small difference and some bits come out wrong.
  A read that meets no write fails too, so the write is not the cause.
- No read at ss, 25 C (32x512) and -40 C (all three types): the bit lines
  discharge, but the NMOS column multiplexer passes only 0.87 to 0.93 V from
  the 1.6 V precharge, so the amplifier never changes state, and ``dout1``
  stays at 0 (at 1 from the first read in the 32x512). This is the
  schematic's -40 C mechanism, which the wiring now brings on at 25 C too.

One type was extracted again with resistance (``make
sram-spice-extracted-rc``): Magic's resistance extraction on the 256 bit
lines and the two word lines of row 0 of the 32x256, since the whole macro
did not finish (281 nets in 30 minutes). The read at ss, 100 C rises from
7.787 to 8.005 ns (+2.8%), the return to zero from 4.97 to 5.25 ns, and
the slews stay within 0.18 ns. The resistance of the decoder, the word line
drivers, the clock, the replica path, the sense enable and the ``dout1``
wiring is still left out.

The extraction leaves out the substrate network (Magic's substrate node is
tied to ground) and any device model beyond the extracted geometry. Each
point is one data pattern (a word and its complement), one load (7.77 fF)
and one clock slew, and only row 0 is read. The other rows are reduced, so
their leakage and any disturbance of their data are not simulated. The
figures come from ``make sram-spice-extracted``, ``sram-spice-extracted-full``,
``sram-spice-models`` and ``sram-spice-extracted-rc`` on the development
build of this work, with the 32x512 run on its own when its netlist was
written.

Circuit simulation of the schematic
-----------------------------------

``make sram-spice`` (``char/sram.mk``, outside CI) builds an ngspice deck
for each macro type from the kit's SPICE netlist and the kit's device models,
both read in place. Port 0 writes a word and its complement to addresses 0
and 1, and port 1 then reads address 0, 1 and 0 again as the wrappers do,
with ``csb1`` and ``addr1`` set up a quarter period before the rising edge
of a 20 ns clock. Bits 0, 1 and the two top bits are measured in both
directions at the Liberty view's thresholds (50% for delays, 10 to 90% for
slews), with the read measured from the falling edge of ``clk1`` as in the
view's arcs. Every ``dout1`` pin carries the routed layout's largest
``dout1`` load, 7.77 fF at ``u_noise.u_macro/dout1[8]``, and the clock and
inputs ramp with that macro's ``clk1`` slews of 0.155 ns rising and 0.112 ns
falling (``make sram-spice-loads`` reads both from H3 and sign-off's ss
extraction). The script fails on a missing, failed or unparsed measurement,
a simulator error, a delay that does not follow its edge, or wrong read data.
``make sram-spice-demo`` removes one measurement from a deck and sees the
script refuse it ("1 measurements missing or failed (read_rise_b1_e3)").

The kit's model cards load so slowly in ngspice (about ten minutes and
4.4 GB before a full netlist starts) that the script writes run-time copies
under the build folder, one card per device size with the bins resolved.
An inverter chain gave the same delays with the copies as with the kit's
library at tt and ss.

To keep each run near two minutes, the array is reduced. Row 0, which holds
addresses 0 and 1, keeps all its cells. In every other row the cells are
replaced by the devices that load the bit lines, with the word line at
ground and half the stored nodes at each rail, one device per group with a
multiplier. Replica, dummy and peripheral circuits are whole. The reduction
leaves out the idle cells' latches and word-line devices, disturbance of
their stored data, and any worst-case data pattern. On the 32x256 macro the
full netlist gave the same figures: 2.3085 against 2.3086 ns at tt, and
3.370 ns against 3.370 ns at ss, 100 C, in 8.5 and 12.3 minutes on four
threads.

Results
~~~~~~~

The read is the ``dout1`` rise after the falling edge. ``dout1`` also
returns to zero during every read: a bit that reads 0 falls after the
*rising* edge, before the falling edge, and a bit that reads 1 then rises
after the falling edge. The views model neither the return to zero nor
slews of this size (they give 0.0055 ns).

=========================  =================  =========  ======================  ====================
Macro                      Corner             Read, ns   Return to zero after    Slew rise / fall,
                                                         the rising edge, ns     ns
=========================  =================  =========  ======================  ====================
32x256 (``u_fb_l1``,       ss, 1.60 V, 100 C  3.370      3.45 to 3.52            1.126 / 1.048
``u_fb_l5``, ``u_noise``)  tt, 1.80 V, 25 C   2.306      1.81 to 1.90            1.237 / 0.396
\                          ff, 1.95 V, -40 C  1.868      1.23 to 1.30            0.915 / 0.193
32x512 (``u_spectrum``,    ss, 1.60 V, 100 C  3.585      3.81 to 4.12            1.140 / 1.364
``u_synthesis``)           tt, 1.80 V, 25 C   2.422      2.81 to 2.99            1.160 / 0.487
\                          ff, 1.95 V, -40 C  1.948      2.07 to 2.20            0.818 / 0.278
8x1024 (``u_history``)     ss, 1.60 V, 100 C  3.551      3.41 to 3.65            0.867 / 1.155
\                          tt, 1.80 V, 25 C   2.462      1.71 to 1.92            0.679 / 0.398
\                          ff, 1.95 V, -40 C  1.809      1.09 to 1.21            0.479 / 0.204
=========================  =================  =========  ======================  ====================

The tt run is the check of the method. Against the kit's typical view at
the same load (the view's clock slew axis ends below 0.155 ns, so its edge
is used), the schematic reads 6.18 times slower for the 32x256 (2.306
against 0.373 ns), 5.81 times for the 32x512 (2.422 against 0.417 ns) and
6.20 times for the 8x1024 (2.462 against 0.397 ns). The views therefore do
not follow from these netlists, and the difference cannot serve as a factor:
the schematic has no wiring, wiring only adds delay, and scaling the ss
reads by the view's ratio would make them six times shorter. The factor is
kept at 1.

To see what the wiring adds, one bit cell of the kit's layout was extracted
(``make sram-spice-cell``) and its capacitance added to every cell of the
array's bit and word lines, replica and dummy columns included, with each
coupling taken to ground. That adds 0.85 to 1.16 fF per cell to each bit
line. With it the 32x256 reads in 3.952 ns at tt and 2.761 ns at ff, and the
32x512 in 4.166 and 2.916 ns. At ss, 1.60 V, 100 C the 32x256 reads in
6.823 ns when its reads are kept one edge away from the writes, and the
32x512 and 8x1024 return wrong data. The 8x1024 also returns wrong data at
tt and ff. A macro that fails at tt is not a credible model, so these runs
are a pessimistic bound rather than a figure. The wiring outside the array
(sense enable, decoder, clock and ``dout`` routing) and the extracted
devices' junctions are not included in either case. Only an extraction of
the whole macro would settle the read.

The read also slows as the temperature falls at 1.60 V. At ss, 1.60 V,
25 C the schematic reads in 4.654 ns (32x256), 4.692 ns (32x512) and 3.831
ns (8x1024). At ss, 1.60 V, -40 C no macro reads correctly: a read of the
complement of the previous word keeps the old data. The saved waveforms show
the NMOS column multiplexer passing only about 0.87 V from the precharged
bit line, at which the sense amplifier's PMOS input switches stay off, so the
amplifier is not reset between reads. The requirements' timing corner is
100 C, so these are risks, not misses of a target.

The older macro ``sram_1rw1r_32_256_8_sky130`` reads in 2.877 ns at tt,
1.80 V, 100 C, against 6.367 ns in its 100 C view, and in 3.559 ns at 25 C,
against 0.483 ns in its 25 C view. Its 7.834 ns entry is not reproduced.
Every entry of that 100 C view is its 25 C entry times 13.17, which points to
a derived view rather than a simulated one.

The schematic figures come from ``make sram-spice`` on commit 1a13bc8's
script, with the ss 100 C run of the 32x256 with wiring repeated alone
(``build/char/sram_read.rst``, ``sram_read_wired.rst`` and
``sram_read_wired_apart.rst``).

The project's views
-------------------

``make sram-views`` (``char/sram_lib.py``, outside CI, several hours on six
threads) writes a Liberty view of each macro type at ss, 1.60 V, 100 C, at
ff, 1.95 V, -40 C and, for comparison, at tt, 1.80 V, 25 C. Each view says
that it is generated and from which netlist. The reads are simulated on the
reduced extracted array with a long clock period, so each arc is the
physical delay, over dout loads of 1 to 32 fF and clock slews of 0.03 to
0.5 ns. The return of ``dout`` to zero after the rising edge is an arc of
its own, so that static timing checks the kept data as a hold. Setup, hold
and pin capacitance are simulated on the input registers and clock buffers
alone, with every pin of a port swept at its own time offset in one run and
a 20 ps guard on each constraint. The pulse widths and periods are bounds
from the read and the return to zero, not searched limits. Internal power
and leakage are the kit's typical figures, and each view says so. At the
layout's loads and clock slews the views give:

==========  ===========================  ==============================  =============  =================
Macro       Read after the falling edge  Return to zero after the        Hold at ff     Tt read against
            ss / tt / ff, ns             rising edge ss / tt / ff, ns    ns             the kit's view
==========  ===========================  ==============================  =============  =================
32x256      7.66 / 4.71 / 3.69           5.93 / 3.26 / 2.04              0.10 to 0.30   12.6 times
32x512      8.19 / 5.08 / 3.84           4.60 / 2.73 / 1.91              0.10 to 0.31   12.3 times
8x1024      7.75 / 4.72 / 3.36           6.50 / 3.46 / 2.11              0.14 to 0.32   12.5 times
==========  ===========================  ==============================  =============  =================

The kit's typical view gives every input a hold of -0.056 ns, and the views
at ff give 0.10 to 0.32 ns. Pin capacitances are 7.6 to 9.1 fF on the inputs
and 4.9 to 7.9 fF on the clocks, against 6.89 fF in the kit's view.

Sign-off's models check (``make sram-views-check``,
``signoff/sram_models.toml``) reads the views with OpenSTA and Yosys without
a complaint. Its extraction of the layouts stops at its match against the
kit's netlist (see above), so the configuration gives it the project's
extraction, which has the same devices and capacitance. Its reference check
compared no table, since the kit has no cell at ss or ff and the tt corner
is marked unlike the kit. Its logic and arcs checks simulate the whole
extracted macros with the kit's model library. In a run of 61 minutes on
three jobs ngspice had not finished the first simulation of any 32x256 or
32x512 corner after 30 minutes, and the 8x1024 stopped at its one-bit
``wmask0`` port, which the check reads as a scalar. Both stand in
``signoff/pending`` with a 'tool:' reason. The macros' Verilog models have
no specify block, which its liberty check lists as open.

``make sram-views-own-check`` stands in for the arcs check. It simulates
every view again: each input class at one grid point at its setup and hold
(it must capture) and 30% short of them (it must not), the pin
capacitances, and every ``dout`` arc and slew at one grid point and one
point between grid points, bit by bit, within 5% or 2 ps. On all nine views
every constraint, capacitance and ``dout1`` delay passes, and the check
fails on two things. On every view the return-to-zero slew of ``dout0``,
which the design leaves unconnected, varies by up to 7% from bit to bit,
beyond what one bus table allows. On the 32x512 at ss and tt the read slew
of the odd ``dout1`` bits is 9.6% over the table (2.04 against 1.86 ns at
ss), so the view understates those slews. Both stand in
``signoff/pending``. ``make sram-views-own-check-demo`` raises the read
table of one view by 20%, and the check refuses it with 73 failures against
the clean view's 9.

Timing with the project's views
-------------------------------

Both sign-off configurations name the project's views for the slow and fast
corners and keep the kit's view at tt, which is not signed off. The
constraints still derate the macros by 10% each way, as when the layouts
were built. With these views the reads at ss miss on H3 and X7 alike:

====================================  ===========  ==============================================
Item                                  Worst, ns    Where
====================================  ===========  ==============================================
Setup at ss, ``func``                 -4.06        136 of 18,079 endpoints, every ``dout1``
                                                   capture register, worst ``u_spectrum.rdata[10]``
Macro clock pulse width at ss         -4.42        12 macro clock pins, worst ``u_synthesis``
Macro clock period at ss              -6.59        12 macro clock pins, worst ``u_history``
Hold at ff, both modes                -0.147       69 macro inputs (68 on X7), worst ``u_fb_l5``
``dout1`` slew at ss and ff           1.98, 1.14   the macros' own outputs, at any load
====================================  ===========  ==============================================

The figures come from the final run of commit ce27e95
(``runs/signoff.rst``), on H3, and X7 gives the same within 3 ps. ``make sram-bound`` now keeps
only what sign-off does not time. It times the layout again at ss with
each read from the falling edge 2.8% longer, the difference that the
resistance of the bit lines made, and at ff with the fast views. It reports
every macro pin class, fails on any miss outside the reads at ss and the
holds into the macros at ff, and on any failing endpoint that is not one of
them. On H3 and X7 every other path meets, and the worst read is -4.308 ns with
the resistance, at ``u_spectrum``. ``make sram-bound-demo`` sees it fail with the reads not listed
as open and with a missing extraction.

No layout reaches the reads. The macro reads only while its clock is low,
and at the design's own period the 32x256 returns wrong data in
simulation, with a bit that reads 1 reaching only 0.46 V before the next
rising edge resets the output. Clock skew does not lengthen the low phase,
and the plan allows 0.6 ns of ``clk_core`` skew at the macros' clock pins.
The ``dout1`` slews come from the macros' own drivers. The holds at ff could
be met with delay cells on the 69 nets, but a new layout for them alone
could not reach sign-off while the reads miss, so none was made.
``doc/spec.rst`` proposes, for review, a read structure that gives each
port a low phase of 18.3 ns.

What stays open
---------------

- The reads at ss, 1.60 V, 100 C, with the macros' pulse widths, period and
  output slews, and the holds into the macros at ff (``signoff/pending``).
- At ss, 1.60 V, 25 C the 32x512 does not read and the 32x256 needs 9.4 ns,
  and at -40 C no macro reads. These are not required corners.
- Sign-off's models check did not finish its logic and arcs checks, and the
  own check fails on ``dout0`` and on the 32x512's odd ``dout1`` read slews.
- The views' constraint tables have two slew points each, and each corner's
  reads rest on one data pattern, row 0 only and one clock period.
- The resistance was extracted on the bit lines and the row 0 word lines of
  the 32x256 only.

Earlier bound of 3.0 ns
-----------------------

The bound is a clock-to-``dout`` time of 3.0 ns after the falling edge of
the clock, and a setup of 0.30 ns on every input pin. Both are estimates.

The typical views give these read times over their load range:

=====================================  ==============
Macro                                  Read, ns
=====================================  ==============
``sky130_sram_1kbyte_1rw1r_32x256_8``  0.339 to 0.484
``sky130_sram_2kbyte_1rw1r_32x512_8``  0.383 to 0.529
``sky130_sram_1kbyte_1rw1r_8x1024_8``  0.363 to 0.508
=====================================  ==============

The kit also characterizes an older macro of the same family and size
(``sram_1rw1r_32_256_8_sky130``) at seven corners. Its largest read entries
are these:

====================  ========  ======================
Corner                Read, ns  Against tt 1.80 V 25 C
====================  ========  ======================
tt, 1.80 V, 25 C      0.595     1.00
ss, 1.80 V, 25 C      0.654     1.10
ff, 1.80 V, 25 C      0.535     0.90
tt, 1.70 V, 25 C      0.630     1.06
tt, 1.90 V, 25 C      0.563     0.95
tt, 1.80 V, 0 C       0.455     0.76
tt, 1.80 V, 100 C     7.834     13.2
====================  ========  ======================

In the standard-cell library, at equal slew (0.05 to 0.2 ns) and load (5 to
20 fF), ss at 1.60 V and 100 C is 1.9 to 2.0 times slower than tt at 1.80 V
and 25 C for the clock-to-output of ``dfxtp_1``, 1.5 to 1.7 times for
buffers and ``nand2_1``, and 2.0 to 2.4 times for the setup of ``dfxtp_1``.

From the largest typical entry (0.529 ns) these give three estimates of the
read at ss, 1.60 V, 100 C:

- The flip-flop ratio of 2.0 gives 1.06 ns.
- The older macro's smooth factors give 1.47 ns. They are 1.10 for the
  process, 1.12 for 1.60 V (two steps of 1.06) and 2.25 for 100 C (its step
  of 1.31 from 0 to 25 C, taken three times).
- The older macro's own 100 C view, with the same process and voltage
  factors, gives 8.6 ns.

The kit's simulation models return read data 3 ns after the falling edge, a
value that their own comment calls arbitrary. The testbench models of this
project read with no delay.

The bound of 3.0 ns is twice the larger of the first two estimates and
matches the kit's simulation models. It does not cover the third. The older
macro's 100 C view is 13 times its 25 C view, although the same view changes
by only 1.31 times from 0 to 25 C, and its clock pin's internal power falls
from 19.0 to 1.44 at the same time. No other view in the kit points that way,
so the bound does not rest on it, and it stays an open risk (see below).

The setup bound is the typical 0.103 ns times the flip-flop setup ratio,
rounded up to 0.30 ns. The older macro keeps its setup at 0.165 ns at every
corner, so it gives no factor.

Results on E1 with the 3.0 ns bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The typical column reproduces sign-off's figure on the same endpoints
(+2.900 ns at ``u_synthesis.rdata[16]``). Each cell gives the worst setup
slack in ns with the typical view and then with the bound. The last column
is the longest read time that the macro's ``dout1`` paths still meet, since
their slack falls by 1.05 ns for every nanosecond of read time.

=================  =================  =================  =================  =================  =================  =================  =================
Macro              ``dout1``          ``addr1``          ``csb1``           ``addr0``          ``din0``           ``csb0``           Longest read, ns
=================  =================  =================  =================  =================  =================  =================  =================
``u_fb_l1``        +4.139, +1.362     +7.697, +7.500     +8.401, +8.204     +9.689, +9.492     +9.291, +9.094     +10.086, +9.889    4.30
``u_fb_l5``        +4.680, +1.905     +7.211, +7.014     +9.389, +9.192     +9.646, +9.449     +10.135, +9.938    +9.936, +9.739     4.81
``u_spectrum``     +3.624, +0.896     +8.968, +8.771     +9.630, +9.433     +8.052, +7.855     +7.690, +7.493     +9.760, +9.563     3.85
``u_noise``        +3.190, +0.414     +9.302, +9.105     +10.489, +10.292   +10.269, +10.072   +9.851, +9.654     +10.158, +9.961    3.39
``u_synthesis``    +2.900, +0.173     +5.693, +5.496     +4.017, +3.820     +8.425, +8.228     +6.615, +6.418     +9.436, +9.239     3.16
``u_history``      +4.799, +2.051     +6.425, +6.228     +7.262, +7.065     +7.685, +7.488     +7.913, +7.716     +8.188, +7.991     4.95
=================  =================  =================  =================  =================  =================  =================  =================

Every class meets the bound. The input setups keep at least 3.8 ns and do
not limit the read.

The two smallest margins come from the layout. The capture registers of
``u_synthesis`` and ``u_noise`` stand on the far side of their macro from
the ``dout1`` pins, so the read data travels around the macro through
repeaters. ``u_synthesis.rdata[16]`` is placed 449 um south of its pin
on the macro's north edge, and ``u_noise.rdata[0]`` lies north of its
macro, whose ``dout1`` faces south. The report of the worst path shows
1.6 ns of repeaters after the macro::

  Startpoint: u_synthesis.u_macro (falling edge-triggered flip-flop clocked by clk_core)
  Endpoint: u_synthesis.rdata[16]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
                             3.592    9.701   clock network delay (propagated)
      1    0.007    0.005    3.180   12.881 ^ u_synthesis.u_macro/dout1[16] (sky130_sram_2kbyte_1rw1r_32x512_8)
      1    0.137    0.424    0.352   13.299 ^ rebuffer6416/Y (sky130_fd_sc_hd__inv_6)
      1    0.057    0.441    0.679   13.978 ^ load_slew8330/X (sky130_fd_sc_hd__buf_2)
      1    0.071    0.323    0.566   14.544 ^ load_slew9975/X (sky130_fd_sc_hd__buf_4)
                                     14.766   data arrival time
                             3.132   15.350   clock network delay (propagated)
                                      0.173   slack (MET)

In ``u_fb_l5`` the register sits 56 um from its pin with no repeater, and
the read keeps +1.905 ns. On the three paths reported, ``clk_core`` also
reaches the macro's clock pin 0.37 to 0.48 ns after the capture register
(3.592 against 3.132 ns for ``u_synthesis``), and the half-cycle path pays
for that in full.

Results on H3 with the 3.0 ns bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run H3 is the release layout, timed here with sign-off's ss extraction of
that layout. Holding each read capture register beside the ``dout1`` pins of
its macro (``flow/read_capture.tcl``) raised the least read margin from
+0.173 ns in E1 to +1.963 ns in H3, at ``u_noise.rdata[17]``, so every read
now meets a read time of up to 4.87 ns. The typical column matches the
hand-off constraint check on the same endpoint (+4.707 ns at
``u_spectrum.rdata[10]``).

=================  =================  =================  =================  =================  =================  =================  =================
Macro              ``dout1``          ``addr1``          ``csb1``           ``addr0``          ``din0``           ``csb0``           Longest read, ns
=================  =================  =================  =================  =================  =================  =================  =================
``u_fb_l1``        +4.786, +2.010     +8.074, +7.877     +8.944, +8.747     +9.741, +9.544     +9.935, +9.738     +9.863, +9.665     4.91
``u_fb_l5``        +4.740, +1.964     +8.555, +8.358     +9.400, +9.203     +9.561, +9.364     +10.362, +10.165   +10.329, +10.132   4.87
``u_spectrum``     +4.707, +1.980     +8.893, +8.696     +8.876, +8.679     +9.466, +9.269     +8.855, +8.659     +9.157, +8.960     4.89
``u_noise``        +4.738, +1.963     +9.415, +9.218     +10.251, +10.054   +9.386, +9.188     +9.873, +9.676     +10.427, +10.230   4.87
``u_synthesis``    +4.776, +2.048     +5.615, +5.418     +3.071, +2.874     +7.700, +7.503     +6.934, +6.737     +9.335, +9.139     4.95
``u_history``      +4.753, +2.002     +7.564, +7.367     +8.004, +7.807     +7.425, +7.228     +8.089, +7.892     +8.356, +8.159     4.91
=================  =================  =================  =================  =================  =================  =================  =================

Every class meets the bound. The six read margins now lie within 0.09 ns of
each other. The least input margin is +2.874 ns, at the ``csb1`` input of
``u_synthesis`` on a path from ``u_sched.cycle[0]``. The same input
kept +3.820 ns in E1.
