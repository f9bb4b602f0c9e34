Sign-off pass
=============

``make signoff`` on commit 32487f2 rebuilt the design from placement to GDS
(placement and layout were unchanged, by their content stamps) and ran the
whole sign-off in both modes at ss, tt and ff, then the project's own
layout checks. It took 17 minutes on 8 threads and ended in
``SIGNOFF PASS``. ``runs/signoff.csv`` holds the figures of this run.

Two faults of the run before it were mended first. The comparison of the
final netlist with the RTL paired 417 registers wrongly: the detector's
stage arrays were declared ascending from 1, and the sign-off reader named
their elements from the other end, so ``u_detector.band[0]`` of the RTL
stood against ``band[7]`` of the netlist and every register that the
detector feeds differed. The arrays are now declared descending. That left
10 registers around each band's stop synchronizer, whose asynchronous reset
was tied inactive. The reader kept it as a reset flop while synthesis built
a plain one; ``sync_bits`` now builds the synchronizer without a reset. The
netlist did not change in either step, so the layout stood. The shift
mode's reset crossing entry matched nothing, because that mode is not
searched, and was dropped.

::

  signoff 1.6d: orkney_aj (block, sky130hd); logs in /var/cache/orkney_aj/build/signoff/orkney_aj
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 8 s
  PASS  structure    6 of 6 items passed, 20 s
  PASS  equiv        6 of 6 items passed, 84 s
  PASS  placement    4 of 4 items passed, 121 s
  PASS  antenna      1 of 1 items passed, 144 s
  PASS  bench        18 of 18 items passed, 145 s
  PASS  grid         7 of 7 items passed, 160 s
  PASS  crossings    13 of 13 items passed, 164 s
  PASS  coverage     3 of 3 items passed, 199 s
  PASS  parasitics   3 of 3 items passed, 211 s
  PASS  electrical   19 of 19 items passed, 211 s
  PASS  corners      12 of 12 items passed, 211 s
  PASS  slack        45 of 45 items passed, 212 s
  PASS  routing      6 of 6 items passed, 276 s
  PASS  constrained  19 of 19 items passed, 375 s
  PASS  clocks       28 of 28 items passed, 375 s
  PASS  sdc          23 of 23 items passed, 376 s
  PASS  exceptions   3 of 3 items passed, 376 s
  PASS  gatesim      24 of 24 items passed, 446 s
  PASS  macros       15 of 15 items passed, 456 s
  PASS  power        6 of 6 items passed, 478 s
  PASS  ir           2 of 2 items passed, 527 s
  PASS  mutants      2 of 2 items passed, 573 s
  PASS  lvs          12 of 12 items passed, 660 s
  PASS  rtl          7 of 7 items passed, 745 s
  PASS  drc          3 of 3 items passed, 964 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS orkney_aj: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================================  =====================================
Figure                                 Value
=====================================  =====================================
Setup slack, ss, ``func`` / ``shift``  +1.520 ns / +4.020 ns
Hold slack, ff, ``func`` / ``shift``   +0.114 ns / +0.001 ns
``clk_core`` insertion, skew at ss     3.438 ns, 0.307 ns (own clock report)
Clock latency, skew (sign-off)         3.216 ns, 0.330 ns
Clock slew at tt                       111 ps
Static IR drop                         0.54% (9.8 mV)
Power                                  125.9 mW, 57.6 mW of it macros
``utilisation_pct``, plan's figure     66.3%, 44.7%
Synthesized cells, placed cells        30,208, 37,686
Router violations, DRC markers         0, 0
Mutants caught, all and control        28 of 30, 18 of 20
Coverage, lines and branches           98.6%, 97.2%
=====================================  =====================================

The own checks that followed passed: the clock report (every clock under
its insertion and skew limits at ss and ff in both modes), recovery and
removal on every asynchronous reset pin (worst recovery +5.95 ns, worst
removal +0.147 ns at ff; the core reset's registered copies +6.52 ns at ss)
and the floorplan check of the routed DEF. On the final netlist that
sign-off writes, a pattern shifted through all eleven chains came back
intact (eight ``clk_core`` chains of 1,022 flops, 173, 173 and 203 on the
others), and the four-state check found no unknown control output after
each reset was pulsed alone.

The shift mode's hold slack at ff is under a picosecond. The ``clk_core``
insertion meets 3.5 ns by 62 ps on the corner's delays, and reads 3.610 ns
with the 5% derate applied to the clock path. The SRAM paths, the power and
the IR drop rest on the macros' typical-only views and are estimates. Global
routing ended with one to two tracks over the adjusted capacity beside the
FFT's east end, where detailed routing then found no violation.

After the hold ECO
------------------

``make signoff`` now repairs hold on the routed database before the
sign-off (``runs/eco.rst``). The whole run on the repaired layout, ``E1``,
ended in ``SIGNOFF PASS`` as well, with the shift mode's hold at ff raised
to +0.056 ns and the functional one to +0.127 ns, setup unchanged at
+1.520 ns, 37,717 placed cells and 125.9 mW. The clock report, the reset
timing, the floorplan check, the scan shift and the four-state check passed
on it. ``runs/signoff.csv`` holds this run's figures.

A ``make signoff`` from a clean clone of commit f5fa23f, with an empty build
folder, rebuilt synthesis, placement, layout and the ECO, ended in
``SIGNOFF PASS`` with every own check passing, and rewrote
``runs/signoff.csv`` unchanged. It took 20 minutes on 8 threads.
