Sign-off of release 1.0
=======================

The release layout H3 was rebuilt from a clean checkout of commit 50baad8
with an empty build folder. ``make signoff THREADS=4`` built it from
synthesis to the ECO and ran the whole sign-off and the own checks, and
``make handoff`` wrote the hand-off views and checked them. The routed DEF
equals that of the first H3 build byte for byte. That first sign-off run
failed only ``rebuilt``, because the hand-off views did not exist yet when
it ran. A whole run with ``--record`` then passed every check and wrote
``runs/signoff.csv``, and the run with ``--release`` passed with nothing
open. Each whole run took about 16 minutes on 8 threads.

The release run, which also compares the figures with the record and
allows nothing open::

  signoff 1.6d: orkney_aj (block, sky130hd)
  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      10 of 10 items passed, 1 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 8 s
  PASS  structure    6 of 6 items passed, 19 s
  PASS  bench        18 of 18 items passed, 50 s
  PASS  equiv        6 of 6 items passed, 77 s
  PASS  placement    4 of 4 items passed, 81 s
  PASS  grid         7 of 7 items passed, 98 s
  PASS  antenna      1 of 1 items passed, 104 s
  PASS  crossings    13 of 13 items passed, 115 s
  PASS  parasitics   3 of 3 items passed, 171 s
  PASS  electrical   19 of 19 items passed, 172 s
  PASS  corners      12 of 12 items passed, 172 s
  PASS  slack        45 of 45 items passed, 174 s
  PASS  coverage     3 of 3 items passed, 203 s
  PASS  routing      6 of 6 items passed, 243 s
  PASS  power        6 of 6 items passed, 255 s
  PASS  macros       15 of 15 items passed, 262 s
  PASS  clocks       28 of 28 items passed, 309 s
  PASS  constrained  19 of 19 items passed, 311 s
  PASS  sdc          23 of 23 items passed, 311 s
  PASS  exceptions   3 of 3 items passed, 313 s
  PASS  gatesim      24 of 24 items passed, 417 s
  PASS  ir           2 of 2 items passed, 441 s
  PASS  mutants      2 of 2 items passed, 554 s
  PASS  lvs          12 of 12 items passed, 638 s
  PASS  rtl          7 of 7 items passed, 708 s
  PASS  drc          3 of 3 items passed, 902 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS orkney_aj: 31 passed; not applicable: frozen, levels, faults

=====================================  =========================================
Figure                                 Value
=====================================  =========================================
Setup slack, ss, ``func`` / ``shift``  +1.009 ns / +4.402 ns
Hold slack, ff, ``func`` / ``shift``   +0.114 ns / +0.067 ns
``clk_core`` insertion at ss           2.588 ns, 2.717 ns derated, skew 0.192 ns
                                       (own clock report)
Clock latency, skew (sign-off)         2.502 ns, 0.184 ns
Register clock pin slew at tt          128.6 ps
Static IR drop                         0.56% (10.1 mV)
Power                                  122.5 mW, 57.6 mW of it macros
``utilisation_pct``, plan's figure     65.9%, 43.5%
Synthesized cells, placed cells        30,208, 37,013
Router violations, DRC markers         0, 0, with the density rules
Mutants caught, all and control        28 of 30, 20 of 20
Coverage, lines and branches           98.6%, 97.2%
=====================================  =========================================

The own checks of ``make signoff`` passed: the clock report (every clock
under its limits at ss and ff in both modes), recovery and removal on every
asynchronous reset pin (worst recovery +4.23 ns and removal +0.40 ns at ss,
removal +0.125 ns at ff), the floorplan check of the routed DEF, the SRAM
read bound (least margin +1.963 ns), scan shift through all eleven chains
and the four-state reset check on the final netlist, the slot-edge count in
both simulators and the two mutant proofs. ``make handoff`` then found the
stand-alone SDC files within 4.8 ps of sign-off at every endpoint and each
timing model within 7.5 ps of the flat block at every port.

The SRAM paths, the power and the IR drop rest on the macros' typical-only
views and are estimates. The figures of the earlier runs are in
``runs/README.rst``.
