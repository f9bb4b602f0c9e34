Orkney-AJ release 1.0
=====================

Release 1.0 hands Orkney-AJ over to chip integration as one flat hard block
in sky130hd. It is layout run H3 (``runs/README.rst``), first built from a
checkout that started clean at commit 6379378 and was brought to commit
c1a9ebf, where every layout stage ran again. The release run then rebuilt
it from a clean checkout of commit 50baad8 with an empty build folder:
``make signoff THREADS=4``, ``make handoff`` and
``signoff run signoff/orkney_aj.toml --release -j 8 --record``. The routed
DEF of the release run equals H3's byte for byte, and sign-off's
``rebuilt`` check held every committed view to the one just built. The
verdict was ``SIGNOFF PASS`` with nothing open (``signoff/pending`` has no
rows), and ``runs/signoff.csv`` records the run. Commits after 50baad8
change documents and one make comment only.

Delivered
---------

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

The checksums of this release:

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

Targets
-------

The README's table gives every target with its figure from run H3. In
short: setup +1.009 ns at ss and hold +0.067 ns at ff, ``clk_core``
insertion 2.588 ns at ss (2.717 ns with the 5% derate) with 0.192 ns of
skew, register clock pin slew 128.6 ps at tt, no global-route overflow,
density, DRC and LVS clean, static IR drop 0.56%, die area 2,956,500
um\ :sup:`2` against the goal of 2,990,000 um\ :sup:`2`, group delay 302.31
sample periods and 10.231 MSa/s per band. The records are
``runs/clock_tree.rst``, ``runs/routing.rst``, ``runs/eco.rst``,
``runs/sram_read.rst`` and ``runs/risk_paths.rst``.

Checks of the hand-off
----------------------

Both checks ran on H3 with ``make handoff``:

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

Open and estimated
------------------

- Every figure that involves the SRAM macros rests on the kit's typical
  views with a 10% derate. The half-cycle reads were also timed with a read
  bound of 3.0 ns at ss (``runs/sram_read.rst``). An older macro's 100 C
  view would put the read at about 8.6 ns, which the bound does not cover,
  and the macros were not characterized at ss.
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
