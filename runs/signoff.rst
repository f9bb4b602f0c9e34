Sign-off of the releases
========================

Release 1.0
-----------

The release layout H3 was rebuilt from a clean checkout of commit 50baad8
with an empty build folder. ``make signoff THREADS=4`` built it from
synthesis to the ECO and ran the whole sign-off and the own checks, and
``make handoff`` wrote the hand-off views and checked them. The routed DEF
equals that of the first H3 build byte for byte. That first sign-off run
failed only ``rebuilt``, because the hand-off views did not exist yet when
it ran. A whole run with ``--record`` then passed every check and wrote
``runs/signoff.csv``, and the run with ``--release`` passed with nothing
open. Each whole run took about 16 minutes on 8 threads.

``make signoff`` now writes the hand-off views before the sign-off command
and runs the hand-off checks after it. From a clean checkout of commit
d3ba5f4 with an empty build folder, ``make signoff THREADS=4`` alone
rebuilt H3 with the routed DEF and every view equal to the release's byte
for byte, ended in ``SIGNOFF PASS`` (30 checks, ``rebuilt`` 10 of 10),
rewrote ``runs/signoff.csv`` unchanged from that passing run, and passed
every own check and both hand-off checks, in 33 minutes. ``signoff run
signoff/orkney_aj.toml --release -j 8`` on that build then passed with 31
checks, the record's 18 figures among them.

The final run, ``make signoff THREADS=4`` from a clean checkout of commit
f023b18 with an empty build folder, repeated this as the first half of the
target in 68 minutes for both revisions. H3's routed DEF, every 1.0 view and
the 1.0 rows of the record came out unchanged, and the sign-off run passed
every check. One own check failed: the proof of the tracker mutant
(``make mutant-proofs``) had no answer within its 600 s, with its engine
reporting 97 s of its own time when the limit came. Run again alone on the
same build it passed in 26 s, and the same proof passed inside the 1.1
checks of that run, as it did in 70 s in the run of d3ba5f4. The cause of
the slow attempt was not found, so the proof's time is not known to stay
under its limit. ``signoff run signoff/orkney_aj.toml --release -j 8`` on the build
passed with 31 checks in 15 minutes.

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

Release 1.1
-----------

The second half of the same ``make signoff`` built layout X7 with ``make
eco-1.1`` from H3's routed database, wrote the 1.1 views, ran sign-off on
``signoff/orkney_aj_1_1.toml`` with ``--record`` and ran the own checks of
1.1. The sign-off run passed every check, and it added the 16 figures of
``orkney_aj_1_1`` to ``runs/signoff.csv``. Every own check passed: the clock
report, recovery and removal, the floorplan check with the eleven
unscanned registers listed, the SRAM read bound, scan shift and the
four-state reset check on the 1.1 netlist, the slot-edge count, the mutant
proofs and the two 1.0 bench seeds on the patched copy, the trace shown
refusing a gated leaf, both hand-off checks and the new-path report. The
release run then passed with nothing open, in 16 minutes::

  signoff 1.6d: orkney_aj_1_1 (block, sky130hd)
  PASS  lock         1 of 1 items passed, 0 s
  PASS  rebuilt      10 of 10 items passed, 1 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 7 s
  PASS  structure    6 of 6 items passed, 31 s
  PASS  placement    4 of 4 items passed, 74 s
  PASS  antenna      1 of 1 items passed, 92 s
  PASS  bench        18 of 18 items passed, 179 s
  PASS  parasitics   3 of 3 items passed, 187 s
  PASS  electrical   19 of 19 items passed, 195 s
  PASS  corners      12 of 12 items passed, 195 s
  PASS  frozen       7 of 7 items passed, 197 s
  PASS  slack        45 of 45 items passed, 197 s
  PASS  crossings    13 of 13 items passed, 202 s
  PASS  grid         7 of 7 items passed, 209 s
  PASS  equiv        6 of 6 items passed, 218 s
  PASS  routing      6 of 6 items passed, 283 s
  PASS  coverage     3 of 3 items passed, 295 s
  PASS  macros       15 of 15 items passed, 307 s
  PASS  gatesim      24 of 24 items passed, 334 s
  PASS  constrained  19 of 19 items passed, 380 s
  PASS  clocks       28 of 28 items passed, 380 s
  PASS  sdc          23 of 23 items passed, 381 s
  PASS  power        6 of 6 items passed, 381 s
  PASS  exceptions   3 of 3 items passed, 382 s
  PASS  ir           2 of 2 items passed, 507 s
  PASS  mutants      2 of 2 items passed, 561 s
  PASS  lvs          12 of 12 items passed, 651 s
  PASS  rtl          7 of 7 items passed, 723 s
  PASS  drc          3 of 3 items passed, 914 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        8 of 8 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS orkney_aj_1_1: 32 passed; not applicable: levels, faults

=====================================  =========================================
Figure, release 1.1                    Value
=====================================  =========================================
ECO cells added, moved, removed        62, 0, 0 (0 resized); 202 nets rerouted
Setup slack, ss, ``func`` / ``shift``  +0.990 ns / +4.402 ns
Hold slack, ff, ``func`` / ``shift``   +0.116 ns / +0.067 ns
``clk_core`` insertion at ss           2.598 ns, 2.728 ns derated, skew 0.202 ns
                                       (own clock report)
Clock latency, skew (sign-off)         2.502 ns, 0.184 ns
Register clock pin slew at tt          128.9 ps
Static IR drop                         0.56% (10.1 mV)
Power                                  122.6 mW
``utilisation_pct``, plan's figure     65.9%, 43.6%
Synthesized cells, placed cells        30,313, 37,075
Router violations, DRC markers         0, 0, with the density rules
Mutants caught, all and control        28 of 30, 20 of 20
Coverage, lines and branches           98.8%, 97.4%
Hand-off SDC, models against sign-off  within 1.1 ps, within 7.5 ps
=====================================  =========================================

The SRAM paths, the power and the IR drop rest on the macros' typical-only
views and are estimates. The figures of the earlier runs are in
``runs/README.rst``.
