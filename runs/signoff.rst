Sign-off of the releases
========================

Final run of commit ce27e95, with the project's SRAM views
----------------------------------------------------------

``make signoff THREADS=4`` from a clean checkout of commit ce27e95 with an
empty build folder rebuilt H3 and X7 byte for byte (``rebuilt`` 10 of 10 on
both), timed both with the project's SRAM views at ss and ff, ran sign-off on
both with ``--record`` and every own check of both revisions, in 53 minutes,
and exited 0. Both sign-off runs ended in ``SIGNOFF OPEN`` (28 and 29 checks
passed), with only ``slack`` and ``electrical`` open, and every failing item
in ``signoff/pending``:

====================================  ===================  ===================
Item                                  H3                   X7
====================================  ===================  ===================
``setup/func/ss_100C_1v60``           -4.056 ns, 136       -4.053 ns, 136
                                      endpoints            endpoints
``pulse_width/func/ss_100C_1v60``     -4.419 ns, 12 pins   -4.419 ns, 12 pins
``min_period/func/ss_100C_1v60``      -6.586 ns, 12 pins   -6.586 ns, 12 pins
``hold/func/ff_n40C_1v95``, shift     -0.147 ns, 69        -0.147 ns, 68
                                      endpoints            endpoints
``slew``, ss and ff, both modes       1.979 ns, 1.136 ns   1.979 ns, 1.136 ns
====================================  ===================  ===================

``make sram-bound`` found every failing setup endpoint at ss to be a
``dout1`` capture register and every failing hold endpoint at ff a macro
input, and every other macro pin class met. With the bit lines' resistance
the worst read is -4.308 ns (``u_spectrum``). ``runs/signoff.csv`` holds this
run's record: setup -4.056 and -4.053 ns, hold -0.147 ns on both, every
other figure unchanged. The other own checks passed as before: the clock
reports, recovery and removal, the floorplan checks, scan shift and the
four-state reset check, the slot-edge count, the eight mutant proofs of
each revision with their eight controls failing, the hand-off checks on the
new timing models (stand-alone SDC and models within their tolerances), and
the 1.1 trace demonstration. ``make release-runs`` was not run, because a
``--release`` run allows nothing open.

Final run of commit bd114d3
---------------------------

``make signoff THREADS=4`` from a clean checkout of commit bd114d3 with an
empty build folder rebuilt H3 (routed DEF equal to the release's byte for
byte) and X7, ran sign-off on both with ``--record``, and ran every own
check of both revisions, in 52 minutes. Both sign-off runs ended in
``SIGNOFF PASS`` (30 and 31 checks), ``runs/signoff.csv`` came out unchanged,
and every own check passed. The committed ``runs/signoff.csv`` is therefore
this run's record of bd114d3. It cannot name the commit itself, because
sign-off's record check accepts only the columns name, figure and value
with numbers, and fails on a comment line or a text row (both tried). The
own checks were: the clock reports, recovery and removal, the
floorplan checks, the SRAM check with the simulated reads (least read
margin +0.613 ns on H3 and +0.616 ns on X7, least input hold +0.072 ns,
read data kept +0.644 ns after the rising edge), scan shift and the
four-state reset check on both routed netlists, the slot-edge count in both
simulators, the six mutant proofs of each revision in about a second each
with their six controls failing, the hand-off checks (stand-alone SDC within 4.8 ps
on 1.0 and 1.1 ps on 1.1, models within 7.5 ps), the 1.1 trace demonstration and the two 1.0 seeds on
the patched copy. ``make release-runs`` then passed both ``--release`` runs
with nothing open, in 26 minutes together. The project's own row ``sram_read_ss`` in
``signoff/pending`` does not stop them, since no sign-off check fails on it.

The bench now runs the new case ``trackers`` as a third phase of
``config``, and the 1.1 bench checks a ``STATUS`` read cut after byte 2.
Coverage reads 98.6% of lines and 97.3% of branches on 1.0 (98.8% and
97.6% on 1.1), with the one unreachable branch of ``ring_node`` left out,
and sign-off's own mutant draw still catches 28 of 30 and 20 of 20.

Mutant proof time
-----------------

In the run of f023b18 the proof of ``tracker.sv:213`` gave no answer within
its 600 s, and passed in 26 s when run again alone. The proof runs on one
thread in 64 to 74 MB, so neither threads nor memory starved it. Inside
``make signoff`` nothing runs beside it, since the target runs its steps one
after the other. The attempt started at about 13:33, after the slot-edge
count, and the release run of 1.0, started by hand with ``-j 8`` on the same
machine, began at 13:40:52, during its last two minutes. What else loaded
the machine before that is not on record.

The proof's own engine was the cause. SBY runs ABC's PDR with its anytime
schedule, which shares the effort between the miter's two assertions by the
wall clock, so the same miter does different work on every run. Three runs
alone on one model took 70, 82 and 45 s of processor time, against 20 s in
the rerun of f023b18. With a second process on the same core one run took
139 s for 70 s of processor time, and the engine's clock, which the
schedule reads, counts the 139. Without the anytime schedule PDR is
repeatable but needs 90 s.

``scripts/prove_equivalent_mutant.py`` now has ABC merge the registers that
the two copies provably share (``scorr``) before PDR. The tracker proof then
takes about 1 s of processor time in every run, the time-out stays at 600 s,
and each negative control still fails with a trace that SBY replays on the
unreduced model. The script prints each proof's wall and processor time.
``make release-runs`` runs the two ``--release`` runs after ``make
signoff``, one after the other, so that no sign-off run is started beside
the own checks again.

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
checks of that run, as it did in 70 s in the run of d3ba5f4. The cause is
given under "Mutant proof time" above. ``signoff run signoff/orkney_aj.toml --release -j 8`` on the build
passed with 31 checks in 15 minutes.

The release run of bd114d3 (``make release-runs``), which also compares the
figures with the record and allows nothing open::

  signoff 1.6d: orkney_aj (block, sky130hd)
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      10 of 10 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 5 s
  PASS  structure    6 of 6 items passed, 24 s
  PASS  placement    4 of 4 items passed, 52 s
  PASS  antenna      1 of 1 items passed, 90 s
  PASS  equiv        6 of 6 items passed, 113 s
  PASS  bench        18 of 18 items passed, 113 s
  PASS  grid         7 of 7 items passed, 127 s
  PASS  crossings    13 of 13 items passed, 132 s
  PASS  parasitics   3 of 3 items passed, 168 s
  PASS  corners      12 of 12 items passed, 169 s
  PASS  electrical   19 of 19 items passed, 169 s
  PASS  slack        45 of 45 items passed, 169 s
  PASS  coverage     4 of 4 items passed, 184 s
  PASS  routing      6 of 6 items passed, 194 s
  PASS  constrained  19 of 19 items passed, 264 s
  PASS  clocks       28 of 28 items passed, 264 s
  PASS  sdc          23 of 23 items passed, 298 s
  PASS  exceptions   3 of 3 items passed, 313 s
  PASS  macros       15 of 15 items passed, 328 s
  PASS  gatesim      24 of 24 items passed, 328 s
  PASS  power        6 of 6 items passed, 348 s
  PASS  ir           2 of 2 items passed, 398 s
  PASS  mutants      2 of 2 items passed, 477 s
  PASS  lvs          12 of 12 items passed, 491 s
  PASS  rtl          7 of 7 items passed, 576 s
  PASS  drc          3 of 3 items passed, 716 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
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
Coverage, lines and branches           98.6%, 97.3% (run of bd114d3)
=====================================  =========================================

The own checks of ``make signoff`` passed in the run of bd114d3: the clock
report (every clock under its limits at ss and ff in both modes), recovery
and removal on every asynchronous reset pin (worst recovery +4.23 ns and
removal +0.40 ns at ss, removal +0.125 ns at ff), the floorplan check of
the routed DEF, the SRAM check with the simulated reads (least read margin
+0.613 ns, least input hold +0.072 ns, ``runs/sram_read.rst``), scan shift
through all eleven chains and the four-state reset check on the final
netlist, the slot-edge count in both simulators and the six mutant proofs. ``make handoff`` then found the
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
unscanned registers listed, the SRAM check, scan shift and the
four-state reset check on the 1.1 netlist, the slot-edge count, the mutant
proofs and the two 1.0 bench seeds on the patched copy, the trace shown
refusing a gated leaf, both hand-off checks and the new-path report. The
release run of bd114d3 then passed with nothing open::

  signoff 1.6d: orkney_aj_1_1 (block, sky130hd)
  PASS  lock         1 of 1 items passed, 0 s
  PASS  rebuilt      10 of 10 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 6 s
  PASS  structure    6 of 6 items passed, 22 s
  PASS  grid         7 of 7 items passed, 64 s
  PASS  antenna      1 of 1 items passed, 74 s
  PASS  bench        18 of 18 items passed, 107 s
  PASS  parasitics   3 of 3 items passed, 149 s
  PASS  corners      12 of 12 items passed, 151 s
  PASS  electrical   19 of 19 items passed, 151 s
  PASS  slack        45 of 45 items passed, 156 s
  PASS  frozen       7 of 7 items passed, 157 s
  PASS  crossings    13 of 13 items passed, 169 s
  PASS  placement    4 of 4 items passed, 170 s
  PASS  equiv        6 of 6 items passed, 228 s
  PASS  macros       15 of 15 items passed, 234 s
  PASS  coverage     4 of 4 items passed, 239 s
  PASS  routing      6 of 6 items passed, 246 s
  PASS  power        6 of 6 items passed, 252 s
  PASS  clocks       28 of 28 items passed, 253 s
  PASS  constrained  19 of 19 items passed, 253 s
  PASS  sdc          23 of 23 items passed, 253 s
  PASS  exceptions   3 of 3 items passed, 254 s
  PASS  gatesim      24 of 24 items passed, 401 s
  PASS  ir           2 of 2 items passed, 406 s
  PASS  mutants      2 of 2 items passed, 497 s
  PASS  lvs          12 of 12 items passed, 570 s
  PASS  rtl          7 of 7 items passed, 650 s
  PASS  drc          3 of 3 items passed, 829 s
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
Coverage, lines and branches           98.8%, 97.6% (run of bd114d3)
Hand-off SDC, models against sign-off  within 1.1 ps, within 7.5 ps
=====================================  =========================================

The SRAM paths, the power and the IR drop rest on the macros' typical-only
views and are estimates. The figures of the earlier runs are in
``runs/README.rst``.
