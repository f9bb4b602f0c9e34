SRAM read time at the slow corner
=================================

Every macro reads on the falling edge of its clock, and the wrappers capture
``dout1`` on the next rising edge, so each read has half a ``clk_core``
period (6.109 ns). The kit gives the macros a view at tt, 1.80 V, 25 C only.
Sign-off times them at ss with that view and a 10% derate, which puts the
read at about 0.6 ns. Nothing in the kit shows that 10% covers ss at 1.60 V
and 100 C, so the figures below time the layout again with a bound on the
read time in place of the typical view.

The bound
---------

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

Running it
----------

You run the analysis with ``make sram-bound``. It reads the routed layout
with its ss extraction from sign-off, the ss cell library and
``constraints/func.sdc``, and times the layout twice, once with the kit's
typical views and once with run-time copies in which the read and setup
tables are bounded. The copies are written under the build folder. The
bounded copies raise every entry of the clock-to-``dout`` tables by one
amount, so that the fastest entry is the bound and the typical load
dependence (up to 0.15 ns) is kept. In the typical case the macros keep the
10% derate of the constraints. In the bounded case they take the 5% that
every other cell has, because the bound already stands for the slow corner.

These make variables select the inputs:

==================  =============================================  ==========================
Variable            Meaning                                        Default
==================  =============================================  ==========================
``SRAM_LAYOUT``     routed DEF, read with the LEFs                 the repaired layout's DEF
``SRAM_SPEF``       ss extraction of that layout                   sign-off's ``ss_100C_1v60``
``SRAM_READ_TIME``  read-time bound, ns                            3.0
``SRAM_SETUP``      setup bound, ns                                0.30
``SRAM_REPORT``     report                                         ``sram_read.txt`` among the
                                                                   layout checks
==================  =============================================  ==========================

If sign-off has not extracted the layout yet, you run
``signoff run signoff/orkney_aj.toml --only parasitics`` first.

The target fails when a macro is missing, when a connected and non-constant
macro pin has no timed path, when a timing session fails or prints a warning
other than the missing common period between asynchronous clocks, and when a
slack is negative. A pin is reported as open when its net reaches nothing
else (every ``dout0``, and the upper ``dout1`` half of the frame buffers),
and as constant when it is tied (``web0`` and ``wmask0``).

Results on E1
-------------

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

Results on H3
-------------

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

Open risks
----------

If the older macro's 100 C view holds for these macros, their read at ss is
about 8.6 ns. That exceeds the half cycle on its own, and every ``dout1``
path of H3 would fail by 3.8 to 3.9 ns. Placement cannot recover that, and the
wrappers would then have to capture one cycle later, which changes the RTL,
the read latency and the group delay.

The following still rest on the typical views: the whole typical column,
the load dependence and output slew of the bounded reads, the macros' pin
capacitances, and their minimum period and pulse width. Hold into and out of
the macros at ff was not checked with a bounded view. No SPICE
characterization of the macros at ss, 1.60 V, 100 C was run, although the
kit contains their netlists.
