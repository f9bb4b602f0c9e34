Power by unit and class
=======================

Revision 2.1 must bring the logic's power (sign-off's total less its macro
part, at the workload's activity on the routed layout) to 60 mW or less.
Release 2.0, run M8, has 79.2 mW. Every 2.1 trial is judged at placement
and after the clock tree stage by one breakdown by unit and class, and the
target by sign-off's power check. This record gives that breakdown for run
M8 at placement, after the tree stage and from sign-off's power by instance
of the routed layout. M8's build was read in place and nothing in it was
rebuilt.

How the breakdown is made
-------------------------

``scripts/power_breakdown.py`` reads a power table by instance (sign-off's
``power/instances.tsv``, or the one that ``make power-place`` writes) and
the Verilog netlist of the same layout. Each instance is put in one class:

- macros, with the stated 6.0 mW of ``[power]`` in the limits added to the
  power that the 32x256's typical view gives, as sign-off adds it,
- other, the taps, fill, decap and antenna diodes,
- registers, every flip-flop and latch,
- clock tree, every cell that drives a clock pin of a register, latch, clock
  gate or macro, traced back from those pins through buffers, inverters and
  gates until a port or a register is reached,
- combinational, the rest.

The unit is the top-level instance of the name, and ``u_fft`` is split into
its stages (``u_fft.u_s1`` to ``u_fft.u_s7``) and multipliers
(``u_fft.u_m1`` to ``u_fft.u_m3``), with ``u_fft`` keeping its own control
registers. Synthesized gates and repair buffers carry no unit in their names.
Each of them is counted in the unit that most of its loads belong to,
followed through other such cells, and a cell whose loads are only ports
takes the unit of its drivers. The pseudo-units are "top level" (the top
module's own registers, such as ``config_l1`` and ``unit_reset``), "clock
tree" (the tree cells without a unit in their names) and "no unit" (the
physical cells). The script stops on a missing file, an unparsed line, an
empty table, a macro without a stated power, or a logic cell of the table
that the netlist lacks. ``make power-breakdown-demo`` shows the first three.

The timer's run at placement
----------------------------

``make power-place`` writes the netlist of a DEF, runs the testbench's
workload on it in the simulator with the kit's functional models (as
``make ir-activity`` does for the routed layout) and dumps each pin's
switching. ``scripts/power.tcl`` then reads the DEF with the kit's tt view
and the 32x256 view at tt that sign-off uses, the functional constraints and
the platform's layer resistances and capacitances, estimates the wires from
placement and reports power by instance. The clocks are ideal at
placement and propagated at any other stage. The run stops when the dump
covers less than 95% of the pins, which ``make power-place-demo`` shows with
the dump read under the bench's scope (``workload activity on 82 of 161728
pins (0.05%)``).

The commands were these, with ``M8`` set to the build folder of run M8::

  make power-place POWER_STAGE=place POWER_DEF=$M8/flow/place.def POWER_VIEWS=$M8/flow/views \
    POWER_TITLE="Run M8, placed"
  make power-def POWER_STAGE=cts POWER_ODB=$M8/flow/results/sky130hd/orkney_aj/base/4_cts.odb
  make power-place POWER_STAGE=cts POWER_DEF=build/power/cts/layout.def POWER_VIEWS=$M8/flow/views \
    POWER_TITLE="Run M8, after the clock tree stage"
  make power-breakdown POWER_STAGE=signoff POWER_TABLE=$M8/signoff/orkney_aj/power/instances.tsv \
    POWER_NETLIST_FOR_TABLE=$M8/signoff/orkney_aj/layout/final.v POWER_COMPARE=$M8/signoff/orkney_aj/report.json

Each workload run passed on its netlist (``BENCH PASS``, 54,389 cycles,
10.2310 MSa/s, group delay 302.31 samples) and its dump gave every pin
that the timer asked for (161,728 placed, 162,918 after the tree). Each
stage took about 12 minutes on two threads, 8 of them to build the
testbench, and the timer about 5 seconds. The results are in
``build/power/place``, ``build/power/cts`` and ``build/power/signoff``
(``breakdown.rst``, ``breakdown.json``, and for the first two
``instances.tsv`` and ``report_power.txt``).

Results
-------

=============  ======  ==========  ================  ===================
Class, mW      Placed  Tree stage  Routed, sign-off  Sign-off's figure
=============  ======  ==========  ================  ===================
Registers      43.99   43.35       43.34             43.34 (sequential)
Clock tree     0.39    18.96       17.53             17.53 (clock)
Combinational  17.59   17.58       18.28             18.28
Logic          61.97   79.88       79.15             79.15
Macros         59.44   59.44       59.44             59.44
Total          121.41  139.32      138.59            138.59
=============  ======  ==========  ================  ===================

On M8's own table the classes agree with sign-off's figures to 0.01 mW. The
traced tree is the same 770 instances that sign-off's timer groups as clock,
and the macros' 59.44 mW is 5.44 mW from the view and 9 x 6.0 mW stated.
Sign-off counts the physical cells as combinational, where the breakdown
puts them under other. They draw under 0.01 mW.

The timer's own groups after the tree stage read::

  Sequential           3.9024e-02 4.3208e-03 1.0857e-07 4.3345e-02  50.8%
  Combinational        5.4842e-03 1.2092e-02 9.9067e-08 1.7576e-02  20.6%
  Clock                4.1193e-03 1.4836e-02 6.1959e-09 1.8955e-02  22.2%

The placed figure has no clock tree. Only the five clock gates and the 18
port clock buffers of the memory wrappers are in the clock class, and the net from
the ``clk_core`` port to the registers is driven by a port, so its
switching is counted nowhere. With ideal clock edges the registers come
0.65 mW above the routed figure. A placed trial therefore compares with
61.97 mW for registers and logic, and its tree with the tree stage. After the
tree stage the logic is 0.73 mW above sign-off's. The estimated clock wires
give 1.43 mW more than the extracted ones, and the routed layout has 135
more combinational cells (hold and repair buffers) and extracted data wires,
which add 0.70 mW.

Logic power by unit, without the macros, in mW:

=====================  =========  ==============  ======  ==========  ======
Unit                   Registers  Registers,      Placed  Tree stage  Routed
                                  routed
=====================  =========  ==============  ======  ==========  ======
``u_fft.u_s1``         2,080      9.94            10.92   10.80       10.77
``u_fft.u_s2``         1,090      5.25            5.79    5.72        5.70
``u_fft.u_s3``         544        2.66            3.24    3.19        3.20
``u_fft.u_s4``         322        1.63            2.65    2.60        2.68
``u_fft.u_s5``         160        0.81            1.13    1.12        1.12
``u_fft.u_s6``         130        0.71            1.11    1.11        1.13
``u_fft.u_s7``         64         0.33            0.70    0.70        0.70
``u_fft.u_m1``         326        1.77            5.05    5.08        5.36
``u_fft.u_m2``         326        1.76            4.79    4.79        5.01
``u_fft.u_m3``         188        0.97            1.73    1.72        1.73
``u_fft``              68         0.38            0.42    0.42        0.42
``u_ola_l1``           678        2.99            3.89    3.88        3.88
``u_ola_l5``           678        3.00            3.44    3.37        3.37
``u_sched``            509        2.25            3.56    3.52        3.54
``u_detector``         405        1.87            3.49    3.37        3.44
``u_spectrum``         184        0.84            1.66    1.68        1.70
``u_synthesis``        184        0.84            1.56    1.52        1.50
``u_noise``            184        0.82            1.22    1.21        1.23
``u_trackers_l1``      582        0.86            0.98    0.96        0.96
``u_trackers_l5``      582        0.86            1.00    0.98        0.98
``u_fb_l1``            90         0.37            0.47    0.46        0.45
``u_fb_l5``            90         0.36            0.46    0.46        0.46
``u_ring``             287        0.43            0.45    0.44        0.44
``u_framer_l1``        209        0.33            0.41    0.41        0.41
``u_framer_l5``        209        0.33            0.40    0.40        0.40
``u_history``          90         0.34            0.35    0.34        0.34
``u_band_l1``          39         0.10            0.12    0.11        0.11
``u_band_l5``          39         0.10            0.11    0.11        0.11
clock gates            0          0               0.38    0.02        0.02
reset synchronizers    10         0.01            0.01    0.01        0.01
top level              120        0.46            0.47    0.48        0.48
clock tree             0          0               0       18.91       17.49
no unit                0          0               0       0           0
Logic                  10,467     43.34           61.97   79.88       79.15
=====================  =========  ==============  ======  ==========  ======

The clock gates are the four instances ``u_cg_framer_l1``,
``u_cg_framer_l5``, ``u_cg_trackers_l1`` and ``u_cg_trackers_l5``. The fifth
gate, ``u_ring.u_cg_registers``, is counted in ``u_ring``. The reset
synchronizers are the five ``u_rst_`` instances. Stages 1 to 4 hold 4,036
registers with 19.48 mW of register power, stage 1 alone 9.94 mW, and the
1,475 enable flip-flops (``sedfxtp`` cells) draw 5.44 mW. These are the figures that the plan's
estimate for 2.1 rests on.

The target
----------

``make power-target`` reads sign-off's ``report.json`` (``POWER_REPORT``,
by default that of the build folder) and fails unless logic power is at most
60 mW. On M8's report it fails, as it must::

  power-target: total 138.59 mW, macros 59.44 mW, logic 79.15 mW, limit 60.00 mW (.../report.json)
  power-target: FAIL, logic power 79.15 mW is over 60.00 mW

``make power-target-demo`` runs it on that report and on a missing report
and a report without the macro figure, and passes because all three fail.

What is estimated or unchecked
------------------------------

- The macros rest on the stated 6 mW each and on a typical-only view, so
  every total here is an estimate, as sign-off's is.
- The activity comes from zero-delay runs, so glitches are not counted, as in
  sign-off's check.
- The unit of a synthesized gate is a majority of its loads. A gate between
  two units is counted in the one that it feeds, so the multipliers' and the
  stages' combinational shares move a little with the netlist.
- The placement and tree-stage wires are estimated with the platform's
  layer values, not extracted.
- No 2.1 trial and no full sign-off were run for this record.

Revision 2.1
------------

Revision 2.1 interleaves the delay lines of FFT stages 1 to 4 into eight
gated lines each (k = 8) and gates the enable groups of 16 bits or more with
synthesized clock gates. Its first placement, G1, was judged with the same
breakdown at placement and after the tree stage, and run Q1 is the first
whole ``make signoff`` of that netlist. The commands were those above, on
the build of the working tree (``make power-place POWER_STAGE=place``, then
``make power-def`` and ``make power-place POWER_STAGE=cts`` on
``4_cts.odb``, and ``make power-breakdown POWER_STAGE=signoff`` on Q1's
sign-off table).

=============  ======  =========  ======  ==========  ======
Class, mW      M8                 G1      G1          Q1
               placed  routed     placed  tree stage  routed
=============  ======  =========  ======  ==========  ======
Registers      43.99   43.34      24.22   23.67       23.68
Clock tree     0.39    17.53      0.98    16.10       14.96
Combinational  17.59   18.28      18.03   18.09       18.29
Logic          61.97   79.15      43.24   57.86       56.92
Macros         59.44   59.44      59.44   59.44       59.44
Total          121.41  138.59     102.68  117.30      116.36
=============  ======  =========  ======  ==========  ======

The logic comes to 56.92 mW by sign-off's power check on Q1's routed layout,
3.1 mW inside the target and 22.2 mW below release 2.0. The tree stage of G1
read 0.94 mW above the routed figure, as M8's did (0.73 mW), because its
clock wires are estimated.

Logic power by unit where it moved, in mW:

=====================  =========  =========  ======  ==========  ======
Unit                   Registers  M8         G1      G1          Q1
                       in 2.1     routed     placed  tree stage  routed
=====================  =========  =========  ======  ==========  ======
``u_fft.u_s1``         2,120      10.77      2.51    2.42        2.41
``u_fft.u_s2``         1,130      5.70       1.99    1.95        1.95
``u_fft.u_s3``         584        3.20       1.45    1.39        1.42
``u_fft.u_s4``         362        2.68       1.78    1.80        1.81
``u_ola_l1``           678        3.88       2.58    2.52        2.51
``u_ola_l5``           678        3.37       2.31    2.25        2.25
``u_spectrum``         184        1.70       1.03    1.03        1.05
``u_synthesis``        184        1.50       1.08    1.05        1.05
``u_noise``            184        1.23       0.80    0.80        0.82
``u_fb_l1``            90         0.45       0.30    0.28        0.28
``u_fb_l5``            90         0.46       0.28    0.28        0.28
``u_history``          90         0.34       0.17    0.16        0.16
clock tree             0          17.49      0.25    15.92       14.79
=====================  =========  =========  ======  ==========  ======

Stages 1 to 4 fell from 22.35 to 7.59 mW, each stage now holding its lines,
the 32-bit read register, the one-hot phase register and eight gates. Stage
4 saves least, 0.87 mW, because each of its lines is a single word and the
read register and the push to eight line heads cost about as much as the
shifts they remove. Its loop still meets setup at ss, so k = 8 stays for all
four stages. The overlap-add units and the memory wrappers, which hold 68 of
the 71 synthesized gates, fell by 4.5 mW together. The clock tree fell by 2.7 mW, since the registers behind the
gates leave the taps' leaf trees, although the top level has 179 delay
cells for balancing where M8 had 66 (1.26 mW at the tree stage).

The final run of 2.1, Q4 (``runs/signoff_2_1.rst``), fixes the pins at
release 2.0's places, and its placement therefore differs from G1's. Its
sign-off power check gives 117.57 mW in all and 58.13 mW of logic: 23.88 mW
sequential, 14.25 mW clock and 20.01 mW combinational. The clock tree is
0.71 mW below Q1's, and the combinational power 1.72 mW above it, with
8,830 um2 more cell area after repair. Which cells carry that difference was
not broken down by unit. The logic stays 1.87 mW inside the target.
