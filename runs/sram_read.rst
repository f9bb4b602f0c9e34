SRAM read time at the slow corner
=================================

Every macro reads on the falling edge of its clock, and the wrappers capture
``dout1`` on the next rising edge, so each read has half a ``clk_core``
period (6.109 ns). The kit gives the macros a Liberty view at tt, 1.80 V,
25 C only, and sign-off times them at ss with that view and a 10% derate.
This record measures the read by circuit simulation of the kit's netlists,
times the layouts again with the measured reads, and states what the
measurement leaves open.

Circuit simulation
------------------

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

Timing with the measured reads
------------------------------

``make sram-bound`` times every macro path of a routed layout against run-time
copies of the views. Its defaults are the measured reads:

==========  ===================  ======================  =====================  ======================
Macro       Longest read at ss   Shortest read at ff     ``dout1`` kept after   Input hold
            (read x 1.0 x 1.2)   (read x 1.0 x 0.8)      the rising edge at ff  (typical + 0.10 ns)
                                                         (x 0.8)
==========  ===================  ======================  =====================  ======================
32x256      4.044 ns             1.494 ns                0.983 ns               the view's holds
32x512      4.302 ns             1.558 ns                1.655 ns               + 0.10 ns
8x1024      4.261 ns             1.447 ns                0.869 ns
==========  ===================  ======================  =====================  ======================

The longest read replaces the view's falling-edge arcs at ss with the
typical load dependence kept, and takes the 5% late derate of every other
cell. At ff the shortest read replaces the same arcs with a 0.9 early
derate. Because the views have no arc from the rising edge, the time that
``dout1`` keeps its data after the rising edge is timed as a separate hold
check of the capture registers. The input holds are the typical view's
(-0.056 ns and up) plus 0.10 ns, since the kit gives no fast view.

You run the check with ``make sram-bound`` (``make rev1_1-sram-bound`` for
1.1). It reads the routed layout with sign-off's ss and ff extractions, the
ss and ff cell libraries and ``constraints/func.sdc``, and times the layout
with the kit's typical views, with the longest read at ss, and with the
shortest read, the kept data and the raised input holds at ff. The run-time
copies of the views are written under the build folder. These make variables
select the inputs:

==========================  =================================================  ============================
Variable                    Meaning                                            Default
==========================  =================================================  ============================
``SRAM_LAYOUT``             routed DEF, read with the LEFs                     the repaired layout's DEF
``SRAM_SPEF``               ss extraction of that layout                       sign-off's ``ss_100C_1v60``
``SRAM_FF_SPEF``            ff extraction of that layout                       sign-off's ``ff_n40C_1v95``
``SRAM_READ_SS``            measured read at ss, ns, per macro type            the table above
``SRAM_READ_FACTOR``        factor from the tt comparison                      1.0
``SRAM_READ_MARGIN``        factor on the longest read                         1.2
``SRAM_READ_TIME``          longest read, ns, used when ``SRAM_READ_SS`` is    3.0
                            empty
``SRAM_SETUP``              least setup of every macro input, ns               0.30
``SRAM_MIN_READ_FF``        measured read at ff, ns, per macro type            the table above
``SRAM_MIN_READ_MARGIN``    factor on the shortest read                        0.8
``SRAM_READ_HOLD``          time that ``dout1`` keeps its data after the       the table above
                            rising edge at ff, ns, per macro type
``SRAM_HOLD_MARGIN``        added to the view's input holds, ns                0.10
``SRAM_REPORT``             report                                             ``sram_read.txt`` among the
                                                                               layout checks
==========================  =================================================  ============================

The target fails when a macro is missing, when a connected and non-constant
macro pin has no timed path, when a timing session fails or prints a warning
other than the missing common period between asynchronous clocks, when a
figure cannot be read, and when a slack is negative. A pin is reported as
open when its net reaches nothing else (every ``dout0``, and the upper
``dout1`` half of the frame buffers), and as constant when it is tied
(``web0`` and ``wmask0``). ``make sram-bound-demo`` sees it fail on a hold
margin of 1 ns (every input class, the worst ``u_fb_l5`` ``din0`` by
0.828 ns) and on a missing ff extraction.

On H3 (release 1.0) and X7 (release 1.1), each with sign-off's ss and ff
extractions of that layout, every path meets. Each cell gives H3 and then
X7 where they differ, in ns:

===============  ==================  ========  =======================  ====================  ========================  ===============
Macro            ``dout1`` setup at  Longest   Least input setup        ``dout1`` kept after  Least input hold          Largest input
                 ss, measured read   read met  at ss                    the rising edge       at ff                     hold margin met
===============  ==================  ========  =======================  ====================  ========================  ===============
``u_fb_l1``      +0.913              4.91      +7.877, +7.869           +0.787                +0.166 ``din0``           0.27
``u_fb_l5``      +0.868, +0.867      4.87      +8.358, +8.352           +0.865                +0.072 ``din0``           0.17
``u_spectrum``   +0.613, +0.616      4.89      +8.659, +8.652           +1.362, +1.357        +0.229, +0.231 ``addr0``  0.33
``u_noise``      +0.867, +0.866      4.87      +9.188, +9.189           +0.789                +0.126 ``din0``           0.23
``u_synthesis``  +0.681              4.95      +2.874, +2.512 ``csb1``  +1.411                +0.176 ``din0``           0.28
``u_history``    +0.678              4.91      +7.228, +7.227           +0.644                +0.284 ``addr0``          0.38
===============  ==================  ========  =======================  ====================  ========================  ===============

Read data launched on the falling edge and captured on the next rising edge
keeps at least +7.308 ns of hold at ff whatever the shortest read, so the
shortest read does not bind. ``dout1`` must keep its data for 0.02 to
0.15 ns after the rising edge, and the measurement gives it at least
1.09 ns. The worst paths, from the H3 report::

  Worst setup of a read at ss, measured read
  6.109 clock clk_core (fall edge); 8.714 v u_spectrum.u_macro/clk1
  4.549  13.262 v u_spectrum.u_macro/dout1[10] (sky130_sram_2kbyte_1rw1r_32x512_8)
  12.218 rise; 14.594 ^ u_spectrum.rdata[10]$_DFF_P_/CLK; -0.367 uncertainty; +0.057 CRPR;
  -0.408 setup; 13.876 required                                       0.613 slack (MET)

  Worst hold of read data after the rising edge at ff
  u_history.u_macro to u_history.rdata[7]$_DFF_P_             0.644 slack (MET)

  Worst hold into a macro at ff, typical hold + 0.10 ns
  0.884 ^ u_framer_l5.sample_data[13]$_DFFE_PP_/CLK; 0.248  1.132 ^ Q = u_fb_l5.u_macro/din0[13]
  1.014 ^ u_fb_l5.u_macro/clk0; +0.050 uncertainty; -0.048 CRPR; +0.044 hold; 1.060 required
                                                                       0.072 slack (MET)

The figures come from ``make sram-bound`` and ``make rev1_1-sram-bound`` on
the development build of commit 1a13bc8 with these defaults, whose layouts
are H3 and X7 byte for byte. The final run repeats them inside ``make
signoff``.

What stays open
---------------

The measured reads meet, but the measurement does not close the read at ss:

- The schematic has no wiring. With only the bit cell's wiring added, the
  32x256 reads in 6.82 ns at ss, 1.60 V, 100 C, against the 4.87 to 4.91 ns
  that ``u_fb_l1``, ``u_fb_l5`` and ``u_noise`` tolerate, and the other two
  types return wrong data. That case is pessimistic, but nothing here bounds
  the real read between 3.4 and 6.8 ns.
- At ss, 1.60 V, 25 C the schematic reads in up to 4.69 ns, which meets the
  4.87 ns tolerated only without the 20% margin (5.63 ns with it), and at
  -40 C no macro reads.
- ``dout1`` slews of 0.2 to 1.4 ns lengthen the capture registers' setup
  beyond the 0.40 ns that the timing uses, and the macros' pin capacitances,
  minimum period and pulse widths still come from the typical views.
- Each corner is one point: one load, one clock slew, one data pattern.

The item stands in ``signoff/pending`` as ``sram_read_ss``. If the macro's
read at ss is longer than about 4.9 ns, the half-cycle read fails whatever
the placement. The design would then need a full-cycle read: each wrapper
captures ``dout1`` on the second rising edge, one ``clk_core`` cycle later,
which adds one cycle to every read in the schedule. Because ``dout1``
returns to zero after the next rising edge at which a read starts, a macro
read in consecutive cycles (the frame buffers and the spectrum buffer during
a slot) would also have to leave its read port idle in alternate cycles, so
those memories would need a second macro or double-width words. The group
delay stays exactly 300 sample periods, because the output is paced by the
input. The added cycles come off the margins of the bounds on D in
``doc/spec.rst`` (25 sample periods above the lower bound, 23 below the
upper), about one eighth of a sample period for each read in the chain from
a frame's last sample to its synthesis write, and the 384-cycle budget
between a band's forward and inverse slots would need to be counted again.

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
