Timing simulation of revision 2.0 with SDF
==========================================

The routed netlist of the last full build of revision 2.0 (commit d88968b,
RTL 0a72397) was simulated with the delays and timing checks of its own
layout. The SDF is written at ss (1.60 V, 100 C) and at ff (1.95 V, -40 C)
from sign-off's netlist and extraction, the routed DEF after the hold ECO,
the kit's cell Liberty of the corner, the project's 32x256 view of the same
corner and the functional constraints. The restart test and the workload of
the top-level testbench then run on that netlist with the kit's timing
models of the cells and the macro model's specify block, against the
reference model's cases, as in the RTL runs. ``clk_core`` runs at 12.218 ns,
the band clocks at 97.744 ns and ``clk_ring`` at 61.094 ns.

The simulator annotated the whole design at both corners, so no other
simulator was needed. The restart test passes at both corners. In the first
runs the workload delivered every output bit-exact at both corners, but
failed the bench's check of the crossing latency, which took the crossing
at the pins. The bench now takes it in a window placed where the layout
samples the write pointer (see Crossing window), and ``make sdf-sims``
passes at both corners.

Running it
----------

The inputs were copied from the build into ``build/pass5`` and given by
variable::

    make sdf-sims SDF_NETLIST=build/pass5/signoff/orkney_aj/layout/final.v \
      SDF_DEF=build/pass5/flow/eco/final.def \
      SDF_PARASITICS=build/pass5/signoff/orkney_aj/parasitics \
      SDF_VIEWS=build/pass5/flow/views

Without these variables the targets read the project's own build, as
``make signoff`` leaves it. ``SDF_CORNER=ss`` or ``ff`` with ``make sdf-sim``
runs one corner, and ``SDF_TESTS`` names the tests (``restart workload`` by
default). Each corner's two tests run side by side on one thread each. The
SDF, the logs and each test's verdict are written to ``build/sdf/CORNER``.

A test passes when all of these hold:

- The bench prints ``BENCH PASS`` and no ``BENCH FAIL``, within 3,600 s.
- Every cell, path, wire and check of the SDF is applied, with no parse
  error.
- Every timing-check violation lies at the first stage of a synchronizer or
  within two ``clk_core`` cycles (24.436 ns) after a reset is asserted.

The two exceptions have reasons. A synchronizer's first stage samples a
level from another clock and may miss its setup by design, and the second
stage resolves it. The resets assert asynchronously, and for a cycle after
an assertion a register without reset can capture a level that moves with
it, which the reset then discards. The bench binds a small log
(``tb/reset_log.sv``) that prints every reset assertion, including the
step to low at time zero. All violations are listed in each test's
``verdict.txt`` by class.

First runs
----------

The SDF took 5 s at ss and 7 s at ff. The DEF and the netlist agree on all
42,763 cells with a signal pin. The SDF holds 42,689 cells (the top, for its
wires, and every instance but the 53 tie cells and 22 diodes, which have no
arcs), with 100,579 paths, 119,795 wires and 160,631 checks, and every row
was applied at both corners. The extraction
leaves 359 drivers without parasitics, all of them without loads (the 288
unconnected ``dout0`` pins, antenna loads, unused leaf buffers and tie
cells).

======  ========  ======  ===========  ===============  =================  ==================  =======
Corner  Test      Time    Bench        Outputs          Timing-check       Of these, at        Verdict
                                                        violations         first stages, in
                                                                           reset windows
======  ========  ======  ===========  ===============  =================  ==================  =======
ss      restart   172 s   BENCH PASS   1,464 and 1,452  329                28, 301             passed
                                       bit-exact
ss      workload  604 s   BENCH FAIL   6,300 and 6,300  1,977              1,679, 298          failed
                                       bit-exact
ff      restart   167 s   BENCH PASS   1,464 and 1,452  6                  6, 0                passed
                                       bit-exact
ff      workload  564 s   BENCH FAIL   6,300 and 6,300  18                 18, 0               failed
                                       bit-exact
======  ========  ======  ===========  ===============  =================  ==================  =======

The outputs are given for L1 and L5. No violation falls outside the two
classes. The first-stage violations are at the ring's request and
acknowledge synchronizers in every run, and in the ss workload 1,591 of
them are at the L5 write pointer's synchronizer and 3 at L1's. The reset
windows hold the settling of the registers without reset at the first
``clk_core`` edges (7.7 to 8.9 ns) and after the bench asserts every reset
at 649.2 ns. ``make sdf-sims`` took 19 min 46 s.

Crossing latency of the workload
--------------------------------

The workload checks that each output leaves a fixed number of ``clk_core``
cycles after its input crossed into ``clk_core``. The bench takes the
crossing at the first ``clk_core`` edge after the band edge that wrote the
sample, both at the pins, and leaves unjudged only band edges within 2 ps of
a ``clk_core`` edge. The run records::

    ss  [    32.390 us] ERROR L5 output 0 came 9 clk_core cycles after input 300 crossed, expected 10
    ss  [   664.527 us] L5 group delay: 6300 outputs 9 clk_core cycles after input k+300 crossed, 4808 differ, 0 not judged
    ss  [   664.527 us] L5 pop jitter: a late pop with an early one 16 samples on at 306 of 512 positions of the period
    ff  [   101.605 us] ERROR L1 output 708 came 9 clk_core cycles after input 1008 crossed, expected 10
    ff  [   664.527 us] L1 group delay: 6300 outputs 10 clk_core cycles after input k+300 crossed, 7 differ, 0 not judged

The layout takes the crossing later than the pins show. At ss the L5 write
pointer's flops are clocked 0.80 ns after the ``clk_l5`` pin and change
about 0.75 ns later, and the synchronizer's first stage is clocked 2.78 ns
after the ``clk_core`` pin (L1: 1.04 and 2.91 ns). A band edge that arrives
up to about 0.9 ns after a ``clk_core`` edge at the pins is therefore still
caught by that edge, and its output leaves one cycle earlier than the bench
counts. At ff the clocks arrive at 0.32 and 1.07 ns, and the window is a
few hundred ps wide.

The band period is exactly eight ``clk_core`` periods, so the band edges
return to a small set of positions, moved by the 1 ns jitter and the steps
of the sweep. At ss one of the L5 positions sets the pointer 0.267 to
0.300 ns before the capturing edge, inside the first stage's setup of 0.302
to 0.311 ns, which gives the 1,591 first-stage violations, and the
synchronizer resolves it either way. The L1 positions lie outside the
window but for 14 outputs. In the ss workload 1,492 L5 and 14 L1 outputs
came in 9 cycles and the others in 10, and because fewer pairs of a late
and an early pop were seen, the L5 sweep covered 306 of 512 positions. At
ff, 7 outputs of each band came in 9 cycles, where the sweep crosses the
window.

========================  ============  ===================  ===================
Workload                  RTL, no       Netlist with SDF,    Netlist with SDF,
                          delays        ss                   ff
========================  ============  ===================  ===================
outputs bit-exact         6,300, 6,300  6,300, 6,300         6,300, 6,300
in 10 cycles, L1 and L5   6,300, 6,300  6,286, 4,808         6,293, 6,293
in 9 cycles, L1 and L5    0, 0          14, 1,492            7, 7
sweep positions, L5       512           306                  512
group delay, samples      302.31        302.30               302.31
output rate, MSa/s        10.2310       10.2308              10.2310
========================  ============  ===================  ===================

The RTL column is the workload of ``signoff run signoff/orkney_aj.toml
--only bench``. Every output of the netlist is right, and its group delay
moves by no more than the one cycle that any asynchronous crossing may take.
The fault lies in the bench's rule for the crossing cycle, which holds only
for a simulation without delays. A bench that judges a timing simulation
needs the window of either cycle placed where the layout samples the
pointer, from the insertion of both clocks and the pointer's delay at each
corner, instead of at the pins. The bench was not changed here, and the
failing runs stay as they are.

Crossing window
---------------

The interface now states where a sample crosses (the interface, section
Correlator output). The crossing is taken at the first synchronizer stage,
and a write edge that comes LOW to HIGH after a ``clk_core`` edge at the pins
reaches that stage inside its setup and hold window, so either ``clk_core``
edge may take it. LOW is the ``clk_core`` arrival at the stage, less the
arrival of the pointer change from the band clock pin, less the setup time,
and HIGH is the same difference plus the hold time, over the four pointer
bits and both directions.

``make sdf`` computes the windows in the same session that writes the SDF,
from the arrivals without the OCV derates (as the SDF has them), and writes
them beside it as the bench's plusargs. Each bound is widened by 2 ps for the
bench's rounding. The SDF step fails when the file is not written, and each
timing-simulation test fails without it. The log gives every bit, for
example::

    crossing_window: l5 bit 2 fall, clk_core 2.773 ns, pointer 1.550 ns, setup 0.676, hold -0.401
    crossing_window: l5 from 0.545 to 1.087 ns after a clk_core edge at the pins

======  ====  ==================  ==================  ================  ================
Corner  Band  ``clk_core`` at     Pointer change at   Setup, hold       Window after a
              first stages        first stages                          ``clk_core`` edge
======  ====  ==================  ==================  ================  ================
ss      L1    2.910 to 2.920 ns   1.722 to 1.795 ns   0.305 to 0.680,   0.442 to 0.971 ns
                                                      -0.405 to -0.220
ss      L5    2.773 to 2.780 ns   1.472 to 1.550 ns   0.302 to 0.676,   0.545 to 1.087 ns
                                                      -0.401 to -0.217
ff      L1    1.120 to 1.122 ns   0.629 to 0.648 ns   0.075 to 0.181,   0.291 to 0.438 ns
                                                      -0.125 to -0.056
ff      L5    1.065 to 1.067 ns   0.539 to 0.560 ns   0.076 to 0.180,   0.321 to 0.471 ns
                                                      -0.125 to -0.057
======  ====  ==================  ==================  ================  ================

The bench reads the windows as ``+l1_window_ns=LOW,HIGH`` and
``+l5_window_ns=LOW,HIGH``. An output whose write edge lies inside its
band's window is not judged. Every other output must come exactly
``CROSSING_LATENCY`` (10) cycles after the first ``clk_core`` edge whose
window centre follows the write edge, and the first judged output sets the
figure for the whole run. The jitter sweep places its nominal band edges at
the window's centre, so its early and late edges lie 1 ns on either side of
the point where the layout decides. At the pins they had been 1 ns on either
side of the ``clk_core`` edge, and at ss the late L5 edge fell inside the
window. The bench fails a window wider than 1.92 ns, which would take in
the sweep's own edges. Without the plusargs the window is 2 ps on either
side of the edge and its centre is the edge itself, so the RTL runs and the
netlist runs without delays are unchanged.

The runs after the fix, on the same inputs and with the same commands:

======  ========  ======  ===========  ===============  =================  ==================  =======
Corner  Test      Time    Bench        Outputs          Timing-check       Of these, at        Verdict
                                                        violations         first stages, in
                                                                           reset windows
======  ========  ======  ===========  ===============  =================  ==================  =======
ss      restart   152 s   BENCH PASS   1,464 and 1,452  329                28, 301             passed
                                       bit-exact
ss      workload  600 s   BENCH PASS   6,300 and 6,300  395                97, 298             passed
                                       bit-exact
ff      restart   178 s   BENCH PASS   1,464 and 1,452  6                  6, 0                passed
                                       bit-exact
ff      workload  613 s   BENCH PASS   6,300 and 6,300  18                 18, 0               passed
                                       bit-exact
======  ========  ======  ===========  ===============  =================  ==================  =======

``make sdf-sims`` took 20 min 36 s. The workload's lines at ss::

    [   664.527 us] L1 group delay: 6286 outputs 10 clk_core cycles after input k+300 crossed, 0 differ, 14 not judged
    [   664.527 us] L5 group delay: 6286 outputs 10 clk_core cycles after input k+300 crossed, 0 differ, 14 not judged
    [   664.527 us] L5 pop jitter: a late pop with an early one 16 samples on at 512 of 512 positions of the period

==============================  ============  ============  ============  ============
Workload                        ss, before    ff, before    ss, after     ff, after
==============================  ============  ============  ============  ============
in 10 cycles, L1 and L5         6,286, 4,808  6,293, 6,293  6,286, 6,286  6,300, 6,300
in 9 cycles, L1 and L5          14, 1,492     7, 7          0, 0          0, 0
not judged, L1 and L5           0, 0          0, 0          14, 14        0, 0
sweep positions, L1 and L5      512, 306      512, 512      512, 512      512, 512
first-stage violations at the   3, 1,591      0, 0          8, 4          0, 0
write pointers, L1 and L5
group delay, samples            302.30        302.31        302.30        302.31
verdict                         failed        failed        passed        passed
==============================  ============  ============  ============  ============

The outputs left unjudged at ss have their write edges inside the window.
The sweep's ramps move the nominal edge in steps of 0.764 ns, so some of
their early and late edges come 0.234 to 0.237 ns from the centre, inside
the ss windows (half widths of 0.265 and 0.271 ns) and outside the ff ones
(0.074 and 0.075 ns). The write pointer's first stages now see far fewer
violations because the sweep no longer holds the late L5 edge inside the
setup window. The remaining first-stage violations are at the ring's
handshakes. The RTL bench still passes with the same figures (``signoff run
signoff/orkney_aj.toml --only bench -j 2 --out build/signoff/bench``: 18 of
18 items in 55 s, group delay 302.31 samples, 54,389 cycles). The
``sdf-sims`` row is removed from ``signoff/pending``.

The macro model
---------------

The 32x256 model in ``tb/models`` gained a specify block from the views:
the read arcs after the falling edge, the return-to-zero arcs after the
rising edge, setup and hold of every input of each port against its clock,
and the high phase, low phase and period of both clocks. Its values are
min:typ:max for ff, tt and ss, each the largest of its table. The block is
left out under ``FUNCTIONAL``, which every run without delays and every
Verilator build defines.

==================================================  =================  =================
Check                                               Before             After
==================================================  =================  =================
models check, liberty group                         pending row        19 of 19 items
(``sram_models:liberty:*/specify``)                 (no specify)       passed
specify item                                        -                  0 Verilog delays
                                                                       and limits not
                                                                       from Liberty
bench on the RTL (``--only bench``)                 18 of 18 items     18 of 18 items
reset check on the routed netlist, no delays        BENCH PASS         BENCH PASS
==================================================  =================  =================

Commands: ``signoff run signoff/sram_models.toml --only liberty --out
build/signoff/models_liberty`` and ``signoff run signoff/orkney_aj.toml
--only bench -j 1 --out build/signoff/bench``, and ``make xcheck
XCHECK_NETLIST=build/pass5/signoff/orkney_aj/layout/final.v
XCHECK_ARGS=+restarts``. The "before"
figures of the bench and the reset check are those of the last full build.
The liberty group needs the
extracted macro netlist, which ``make
build/charlib/extracted/sky130_sram_1kbyte_1rw1r_32x256_8.spice`` wrote in
about 8 minutes. The pending row is removed.

The model changes ``dout`` only at the falling edge, in either direction,
and the SDF annotates the rising-edge row and the falling-edge row to both
of its paths. After the falling edge a bit therefore rises with the read
delay and falls with the return-to-zero delay. The silicon returns to zero
after the rising edge and then rises with the read, so the model is never
earlier than the macro for the capture's setup. The data that the macro
keeps after the next rising edge is not simulated, and that hold of the
capture register is left to the static timing analysis.

``make sdf-macro`` runs the model alone under ``tests/cases/sram_sdf/macro.sdf``,
written for the test in the layout's form. It gives four bits of each port
a read of 7.0 ns (port 1) or 7.5 ns (port 0) plus 10 ps per bit index, and a
return to zero 2 ns shorter. All 16 timed edges came within 1 ps, the hold
and width violations that the bench plants were each reported once, and an
address change 0.1 ns after the rise, before the window that the negative
setup opens, was not reported.

Demonstrations
--------------

===========================  ============================================  ================================================
Target                       Bad input                                     Failure
===========================  ============================================  ================================================
``sdf-sim-demo``             SDF with the history macro's instance         ``42688 of 42689 cells matched``
                             renamed
\                            SDF with a setup of 13 ns on the history      ``89 timing-check violations outside the
                             macro's read address                          synchronizers and reset windows``
``sdf-demo``                 netlist with the history macro renamed        ``write_sdf: FAIL, the DEF and the netlist
                                                                           differ``
\                            missing extraction                            ``write_sdf: FAIL, .../missing.spef not found``
``sdf-macro-demo``           read of ``dout1[30]`` 0.1 ns later            ``ERROR port 1 bit 30 changed 7400 ps after the
                                                                           falling edge, expected 7300``
\                            high-phase limit of 1 ns                      ``the width violation planted at 267000 ps was
                                                                           reported 0 times``
``sdf-window-demo``          ss workload with both crossing windows        ``ERROR L5 output 0 came 9 clk_core cycles after
                             closed at the pins (``0,0``)                  input 300 crossed, expected 10``
``crossing-latency-demo``    RTL copy whose write pointer synchronizers    ``ERROR L1 output 0 came 11 clk_core cycles
                             have three stages, workload without delays    after input 300 crossed, expected 10``
===========================  ============================================  ================================================

``sdf-sim-demo`` ran on the same inputs with ``SDF_DIR=build/sdf-demo
SDF_JOBS=1 SDF_THREADS=1`` in 5 min 50 s. ``sdf-window-demo`` ran with
``SDF_THREADS=1`` in 10 min 24 s, and ``crossing-latency-demo`` with
``CHECK_THREADS=1`` in 3 s. With the windows closed, the ss workload
repeated the first run's figures exactly (4,808 L5 outputs in 10 cycles
against 9 for the first, and 306 of 512 sweep positions), because the sweep
then sits at the pins as before. In the RTL copy every output was
bit-exact and all 6,300 of each band came 11 cycles after the crossing, so
the crossing latency check was the only one that failed.

Not checked
-----------

- The crossing windows come from the static timing of the same layout at
  each corner, without derates, as the SDF does. They hold for this
  simulation and do not bound the silicon under on-chip variation or at tt.
- The bench takes the windows as given. It fails only a window too wide for
  the jitter sweep, so a wrong but narrow window from the SDF step would go
  unnoticed there, until a write edge fell between it and the true one.
- The windows cover the sample FIFOs' write pointers alone. The bench's
  other checks of a crossing were not reviewed for the same fault, and they
  passed in both tests at both corners.
- The restart test's random band phases do not avoid the windows. No output
  of it was left unjudged in these runs.

- The tt corner and the shift mode were not simulated, and only seed 1 of
  each test was run.
- Violations are reported and do not make the registers unknown, so a
  violation inside the exceptions changes no value in the run.
- The reset window exempts every register for 24.436 ns after an
  assertion, not only the registers that the reset reaches.
- The simulator counts 8,136 checks at ss and 3,422 at ff whose negative
  limits could not all be met by delayed signals, and clamps 5 negative
  delays at ff to zero. What it does with those checks was not examined.
- The SDF repeats 8,267 adder and XOR paths with equal values, which the
  simulator applies in file order.
- The model's read is timed at the pins, from the view's tables. The
  macro's internal timing and the hold of the capture register after the
  return to zero are not simulated.
