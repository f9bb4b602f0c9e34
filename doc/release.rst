Orkney-AJ releases
==================

Release 1.1 is current. It is release 1.0's layout with the excision flags
of revision 1.1 added as a functional ECO on its routed database (see
"Release 1.1" below). Release 1.0 stays as released.

Both releases were signed off with the kit's typical SRAM views, derated by
10%, at every corner. Since then sign-off times the macros with the
project's own views at ss and ff (``char/lib``, ``runs/sram_read.rst``),
characterized on the kit's extracted layouts, and keeps the kit's view at
tt. With them the layouts of both releases, unchanged, end in ``SIGNOFF
OPEN``: the SRAM reads at ss, the macros' clock pulse width and period at
ss, their ``dout1`` slews, and 69 holds into the macros at ff (68 in 1.1)
miss, and
stand in ``signoff/pending`` (see "Timed with the project's SRAM views"
below). The releases stay rebuildable from their commits with their
records. Their ss and ff timing models in ``release/`` and
``release-1.1/`` were written again with the new views, since the macros'
pulse widths and period now reach the model's clock port (at ss a
shortest period of 18.66 ns against 10.57 ns before). Nothing else in the
release folders changed.

Release 1.0
-----------

Release 1.0 hands Orkney-AJ over to chip integration as one flat hard block
in sky130hd. It is layout run H3 (``runs/README.rst``), first built from a
checkout that started clean at commit 6379378 and was brought to commit
c1a9ebf, where every layout stage ran again. The release run then rebuilt
it from a clean checkout of commit 50baad8 with an empty build folder.

``make signoff`` now writes the hand-off views before the sign-off command
runs and the hand-off checks after it, so one target gives the whole
verdict. From a clean checkout of commit d3ba5f4 with an empty build folder,
``make signoff THREADS=4`` alone rebuilt H3 (the routed DEF equal to the
first build's byte for byte), wrote the views, ended in ``SIGNOFF PASS``
with every check passing, ``rebuilt`` included (10 of 10), renewed
``runs/signoff.csv`` from that passing run without changing a figure, and
then passed every own check and both hand-off checks, in 33 minutes.
``signoff run signoff/orkney_aj.toml --release -j 8`` on the same build then
passed with nothing open (``signoff/pending`` had no rows then). The
procedure of a release is therefore:

.. code-block:: sh

   make signoff THREADS=4
   make release-runs

``make release-runs`` runs the two ``--release`` runs one after the other,
and nothing else may run beside them or beside ``make signoff``.

``--release`` and ``--record`` cannot be given together, and the record is
renewed by ``make signoff``.

Delivered, 1.0
~~~~~~~~~~~~~~

=============================  =====================================================  =================
View                           Where                                                  Held by
=============================  =====================================================  =================
RTL, testbench, constraints    ``rtl/``, ``tb/``, ``constraints/``                    the repository
Abstract LEF                   ``release/orkney_aj.lef``                              ``[[rebuilt]]``
Stand-alone SDC, both modes    ``release/orkney_aj_func.sdc``, ``_shift.sdc``         ``[[rebuilt]]``
Timing models                  ``release/orkney_aj_func_{ss,tt,ff}*.lib``,            ``[[rebuilt]]``
                               ``release/orkney_aj_shift_{ss,ff}*.lib``
Scan chain list                ``release/scan_chains.csv``                            ``[[rebuilt]]``
Netlists, GDS, SPEF            built by ``make handoff`` in ``build/handoff``         ``release/SHA256SUMS``,
                                                                                      ``[[rebuilt]]``
Integration notes              ``doc/integration.rst``
Reset and stop sequence        ``doc/reset_and_stop.rst``
=============================  =====================================================  =================

The netlists, the GDS and the SPEF files stay build products, as the
requirements keep netlists, layouts and parasitics out of the repository.
Their checksums are in ``release/SHA256SUMS``, which sign-off holds to the
one that the hand-off writes, so a rebuild that differs by one byte fails
the release. The SPEF checksums leave out the ``*DATE`` line.

The checksums of release 1.0:

=================================  ================================================================
File                               SHA-256
=================================  ================================================================
``orkney_aj.v``                    8606580c5e32131c54bf39de10fae9045a02fe1fd33affc959c2041fd515dda7
``orkney_aj.pg.v``                 7a1556c1b7beb8d79a6fdd98380802daf074b32a31852fdb71d5ab9e4d7592e3
``orkney_aj.gds``                  38ca7f39adc1aca1283e00593a432f192971b562ed53e3f08aaafaec1f417f3d
``orkney_aj_ss_100C_1v60.spef``    c74094a7ee0a6353305c78bfd8d1d2f3003c64548a9bbf87fec84e18bfb00b5e
``orkney_aj_tt_025C_1v80.spef``    9ce3783450a94dd2a02efac35e8e133b4b4b1c086229a4aa020db1012966d5ff
``orkney_aj_ff_n40C_1v95.spef``    04885b6583b727b562a529f36b6248c304422eb75fffc71fef8be5de85c47041
=================================  ================================================================

Targets of 1.0
~~~~~~~~~~~~~~

The README's table gives every target with its figure from run H3. In
short: setup +1.009 ns at ss and hold +0.067 ns at ff, ``clk_core``
insertion 2.588 ns at ss (2.717 ns with the 5% derate) with 0.192 ns of
skew, register clock pin slew 128.6 ps at tt, no global-route overflow,
density, DRC and LVS clean, static IR drop 0.56%, die area 2,956,500
um\ :sup:`2` against the goal of 2,990,000 um\ :sup:`2`, group delay 302.31
sample periods and 10.231 MSa/s per band. The records are
``runs/clock_tree.rst``, ``runs/routing.rst``, ``runs/eco.rst``,
``runs/sram_read.rst`` and ``runs/risk_paths.rst``.

Checks of the 1.0 hand-off
~~~~~~~~~~~~~~~~~~~~~~~~~~

Both checks ran on H3 in ``make signoff`` at commit d3ba5f4, with the
memories' timing views loaded. Before that commit the checks' list of
views named an undefined variable and left the memories unlinked; the
figures below did not change with them.

- The stand-alone SDC files, read with the hand-off netlist and sign-off's
  parasitics, reproduce sign-off's slack at every one of 40,083 functional
  and 36,251 shift endpoints within 4.8 ps, against a tolerance of 10 ps.
  The check fails on a copy of the functional SDC without its hold
  uncertainty line (``HANDOFF_SDC_DROP=func:26``).
- Each timing model, in a small top with the locked port budgets, gives the
  port slack of the flat block within 7.5 ps (``cor_l5_i[7]`` at ss),
  against a tolerance of 30 ps. A fast model timed as a slow one fails it.
- The scan chain list traces all eleven chains in the hand-off netlist,
  eight of 1,022 registers and three of 173, 173 and 203, and fails on a
  netlist with one scan connection broken.

Open and estimated in 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

- Sign-off timed the SRAM macros with the kit's typical views and a 10%
  derate at release. With the project's views the reads at ss and the
  holds into the macros at ff miss (below).
- The static IR drop counts each macro at the stated 6 mW.
- The slot-edge count is made by a scheduler probe in ``make slot-edge``,
  because sign-off's testbench may not reach inside the design.
- Two mutants of sign-off's draw survive there because its own proof runs
  out of time. ``make mutant-proofs`` proves both equivalent, the tracker's
  under the pipeline timing that the specification states.
- The locked cell count of 72,000 is twice the requirements' estimate of
  about 36,000. The design has 30,208 synthesized cells at four trackers
  per band (``TRACKERS_PER_BAND = 4``), the top of the accepted range of
  one to four, so it comes about 16% under the estimate
  (``runs/sizing.rst``).

Release 1.1
-----------

Release 1.1 adds a sticky excision flag per band to ``STATUS``, with the
clear that keeps every event after the last read for all four sticky
flags, and ``ID`` 0x0A16. It was made as a functional ECO on the routed 1.0
database, layout X7 (``runs/eco_1_1.rst``), so pins, outline, abstract and
scan chains are 1.0's. The change to the RTL, the model and the testbench
is a set of patches in ``eco/``, and the 1.0 RTL, scripts, constraints and
views did not change, so ``make`` still builds 1.0 first.

``make signoff THREADS=4`` from a clean checkout of commit f023b18 with an
empty build folder first built X7 and passed its sign-off and own checks,
and the ``--release`` runs of both revisions passed. The last run, from a
clean checkout of commit bd114d3, rebuilt H3 and X7 byte for byte, passed
both sign-off runs and every own check of both revisions, the mutant proofs
included, and ``make release-runs`` then passed both ``--release`` runs with
``frozen``, ``goals`` and ``rebuilt`` included (``runs/signoff.rst``).

Delivered, 1.1
~~~~~~~~~~~~~~

=============================  =====================================================  =================
View                           Where                                                  Held by
=============================  =====================================================  =================
RTL, model, testbench change   ``eco/rtl.patch``, ``eco/model.patch``,                ``make rev1_1-source``
                               ``eco/tb.patch``, ``eco/design.patch``
ECO script                     ``eco/rev1_1.tcl``, run by ``make eco-1.1``
Abstract LEF                   ``release-1.1/orkney_aj.lef`` (equal to 1.0's)         ``[[rebuilt]]``
Stand-alone SDC, both modes    ``release-1.1/orkney_aj_func.sdc``, ``_shift.sdc``     ``[[rebuilt]]``
Timing models                  ``release-1.1/orkney_aj_func_{ss,tt,ff}*.lib``,        ``[[rebuilt]]``
                               ``release-1.1/orkney_aj_shift_{ss,ff}*.lib``
Scan chain list                ``release-1.1/scan_chains.csv`` (equal to 1.0's)       ``[[rebuilt]]``
Netlists, GDS, SPEF            built by ``make rev1_1-handoff-views`` in              ``release-1.1/SHA256SUMS``,
                               ``build/rev1_1/handoff``                               ``[[rebuilt]]``
Register change                ``doc/integration.rst``, section Revision 1.1
=============================  =====================================================  =================

The checksums of release 1.1:

=================================  ================================================================
File                               SHA-256
=================================  ================================================================
``orkney_aj.v``                    5c2c2fc471dc304447f0e7f94568bb91d0635e5f6cbc65266b89e6e5224b5135
``orkney_aj.pg.v``                 a82fa41d7f0de4f9c34992bb4d12971da4676645c6c13ab882833f59050956d3
``orkney_aj.gds``                  0153813fb5b71f03ef1b919c0dc84d4d1898e071ee3728b049d670aa7787022e
``orkney_aj_ss_100C_1v60.spef``    631bd183a0691257663c2e55ba3543dc3c5b41f4f3c80589633fea6c02830cc6
``orkney_aj_tt_025C_1v80.spef``    ab5eda7ed031509fe84021cb96a1eaca8e6ca8c57978e9ae6330ce10bfe7cb28
``orkney_aj_ff_n40C_1v95.spef``    98ddb97d3669839226d4a9fd1864e35e7b9c6256654cd5619a751c2bda62ef31
=================================  ================================================================

What changed and each target's figure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO added 11 registers and 51 gates (62 cells), moved, removed and
resized no 1.0 cell and routed 202 nets again by sign-off's count, against
its goals of 96 cells and 300 nets. Every 1.0 target holds on 1.1, read the
same way, with the figures of the README's table: setup +0.990 ns at ss and
hold +0.116 ns (func) and +0.067 ns (shift) at ff, ``clk_core`` at 2.598 ns of insertion (2.728 ns
derated) with 0.202 ns of skew at ss, register clock pin slew 128.9 ps
at tt, recovery and removal +4.23 ns ss, +0.125 ns ff, group delay 302.31 and 10.231
MSa/s per band, IR drop 0.56%, density, DRC and LVS clean. The new paths'
worst slacks are in ``runs/eco_1_1.rst``. Both hand-off checks passed on
1.1: the stand-alone SDC files within 1.1 ps of sign-off at every
endpoint, and each model within 7.5 ps of the flat block at every port.

Open in 1.1
~~~~~~~~~~~

- The eleven new registers are not on the scan chains, so scan neither
  loads nor reads them (``runs/eco_1_1.rst``, Scan).
- A flag set in the very cycle in which its clear commits is covered by
  sweeps in the ``flags`` run and the ring node's unit bench, not by a probe.
- The 1.1 sign-off bench runs ``restart`` and ``resets`` with seed 1 only;
  ``make rev1_1-source-checks`` runs their second seeds.
- Mutant draws of the 1.0 RTL with seeds 2 and 3 catch 25 and 24 of 30
  (18 and 17 of 20 in control logic), under the bar of 26, after the
  bench cases added for their survivors. Each survivor's verdict is in
  ``doc/design_review.rst``. The default draw catches 28 of 30 and 20 of
  20.
- The ECO's hold repair inserted no cell on X7, so that part of the script
  has not run.
- Everything that is open or estimated in 1.0 stays so in 1.1.

Timed with the project's SRAM views
-----------------------------------

Each release's layout, timed by sign-off with the project's views at ss and
ff, misses these paths, in ns. The figures are H3's. X7 gives the same
within 3 ps, with 68 holds missed instead of 69 and a worst read of
-4.053 ns (``runs/signoff.rst``).

====================================  ===========  ==============================================
Item                                  Worst        Where
====================================  ===========  ==============================================
Setup at ss, ``func``                 -4.06        136 of 18,079 endpoints, every ``dout1``
                                                   capture register, worst ``u_spectrum.rdata[10]``
Macro clock pulse width at ss         -4.42        12 macro clock pins, worst ``u_synthesis``
Macro clock period at ss              -6.59        12 macro clock pins, worst ``u_history``
Hold at ff, ``func`` and ``shift``    -0.147       69 macro inputs, worst ``u_fb_l5`` ``din0[6]``
``dout1`` slew at ss and ff           1.98, 1.14   the macros' own outputs, at any load
====================================  ===========  ==============================================

Every other path of both layouts meets (``make sram-bound``). No layout can
meet the reads, because each macro reads only while its clock is low, so a
new layout was not made, and ``doc/spec.rst`` proposes a read structure for
review (``runs/sram_read.rst``).
