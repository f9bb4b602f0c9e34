Static IR drop of revision 2.0 (estimate)
=========================================

The limits now give 6 mW to the 32x256 alone, and sign-off's power and IR
checks run on revision 2.0 (run M6 onwards). The estimate below stood in for
them while they could not run, and it has left ``make signoff``. ``make
ir-estimate`` and its demonstration stay in the Makefile for a comparison.
The section "Against sign-off's check" compares its last figure with
sign-off's once.

Sign-off's power and IR checks stopped on revision 2.0 before the limits
changed. The locked limits give
a macro power for each of the three macro types of 1.x, and two of these
types are no longer in the layout::

  power | run | error | power.macro_mw: sky130_sram_2kbyte_1rw1r_32x512_8 must be a macro of the layout, with a power above zero

The limits cannot change, so the item stays open. Until it closes,
``make ir-estimate`` measures the target of the requirements (static drop
of at most 3% per rail, with each SRAM at 6 mW) on the routed and
hold-repaired layout. ``make ir-estimate-demo`` shows it failing.

What was run
------------

The layout is the repaired database that a full run of 2.0 left
(``build/flow/eco/results/sky130hd/orkney_aj/base/6_final.odb``, DEF
``build/flow/eco/final.def``), copied into the build folder unchanged. The
layout was not run again.

``make ir-activity`` writes the netlist of the repaired DEF, runs the
testbench's workload test on it in Verilator with the kit's functional cell
models, and dumps the switching of every pin as SAIF. The run passed
(``BENCH PASS``, 54,389 core cycles, group delay 302.31 samples, output
10.231 MSa/s per band). The dump gives 163,981 of the 163,997 pins of the
design. The other 16 are antenna diodes, which the netlist leaves out. From
an empty folder the target took 12 minutes on two threads, most of it to
build the testbench, and a second run gave the same dump byte for byte.

``make ir-estimate`` then reads the layout with the inputs below and solves
the VDD and VSS grids. The script stops when a file is missing, when the
dump gives less than 95% of the pins, when the layout does not hold nine
macros, when a net has no pin on the fed edges, or when no voltage can be
read back from the solver's pin file. The estimate takes 20 seconds, and
``make layout-checks`` runs it, so ``make signoff`` does too.

=====================  ==========================================================
Input                  Setting
=====================  ==========================================================
Corner                 tt, 25 C, 1.80 V, the default corner of sign-off's power check
Cells                  the kit's typical Liberty, with the workload's activity
Macros                 9 x 6.0 mW in place of the 5.4 mW that their typical view gives
Parasitics             extracted with the kit's nominal rules
Resistances            the kit's nominal technology LEF: met4 0.047, met5 0.0285 ohm/sq,
                       cuts 9.30 (mcon), 4.50 (via), 3.41 (via2, via3), 0.38 ohm (via4)
Feed                   each net at its 88 met5 pins, 53 on the west edge and 35 on the
                       east edge (the keep-out takes the rest), as ideal sources
=====================  ==========================================================

Results
-------

The script reports::

  ir-estimate: workload activity on 163981 of 163997 pins (99.99%)
  ir-estimate: 9 macros at 6.0 mW each
  ir-estimate: VDD pins on met5: west 53 east 35 south 0 north 0, fed at 88 on west east
  ir-estimate: PASS: VDD (VPWR) worst static drop 12.55 mV, 0.697% of 1.80 V, limit 3%, ...
  ir-estimate: PASS: VSS (VGND) worst static drop 12.94 mV, 0.719% of 1.80 V, limit 3%, ...

The standard cells draw 64.4 mW at the workload's activity (sequential
41.3, clock 12.2 and combinational 10.9 mW), so the grid carries 118 mW.
Both worst points are the supply pins of ``u_noise.u_bank1.u_macro`` at
(1452.45, 1209.65) um, in the north row, which is the farthest from both
fed edges. The average drop is 7.7 mV on each net.

=================================  ===========  ===========  ===========  =======
Run                                Cell power   VDD drop     VSS drop     Verdict
=================================  ===========  ===========  ===========  =======
Release 1.1 sign-off, six macros   -            0.56%        -            pass
2.0, workload activity             64.4 mW      0.697%       0.719%       pass
2.0, uniform activity 0.1          57.2 mW      0.654%       0.672%       pass
2.0, fed on the west edge only     64.4 mW      1.545%       1.508%       pass
2.0, limit set to 0.01% (demo)     64.4 mW      0.697%       0.719%       fail
=================================  ===========  ===========  ===========  =======

The 1.1 figure is the one that sign-off reports for the worse of the two
nets, at 122.6 mW in all (``runs/signoff.rst``). The uniform run sets 0.1
transitions per ``clk_core`` cycle on every pin without a clock. The
west-only run shows what the east feed is worth. Its worst points move to the
synthesis banks in the east. In the demonstration both rails fail the 0.01%
limit, and a missing layout stops the run with ``missing.odb not found``. A
dump read under the wrong scope gave 0.05% of the pins and stopped the run
(a run by hand, not a make target).

What is estimated
-----------------

- Each macro is counted at the stated 6 mW, not at a measured power.
- The activity comes from a zero-delay simulation, so glitches are not
  counted. Sign-off's own power check does not count them either.
- The sources are ideal, with no package or top-level resistance. In a
  chip the 3% is shared between this block and the levels above it.
- Current density is not judged.
- This is the project's own check.

Against sign-off's check
------------------------

Sign-off's power check runs the workload on the final netlist with extracted
parasitics, and its IR check solves each net at that power, fed over the
net's 88 pin shapes on met5. Run M6 (commit 1df9a35, the 45% outline) gives
the figures below. The estimate's figures come from run M5's layout, which
is 13 um wider, so the two rows compare the methods on two close layouts,
not on one.

==========================  ============  ============  ============  ===========
Run                         Total power   Macro power   VDD drop      VSS drop
==========================  ============  ============  ============  ===========
estimate, M5 layout         118 mW        54 mW         0.697%        0.719%
sign-off, M6                139.2 mW      59.4 mW       0.64%         0.69%
==========================  ============  ============  ============  ===========

Sign-off counts 21 mW more, 5.4 mW of it at the macros, where it adds the
macros' own internal power from their view to the stated 6 mW, and the rest
in the cells, whose switching it takes with extracted wire loads. Its drop is
nevertheless 0.03 to 0.06 points lower, since it solves with the kit's
resistances and feeds each net over the same pins as the estimate, and the
worst points lie at the north row in both. Both stay under the 3% limit by
more than four times.
