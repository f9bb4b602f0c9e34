Sign-off of revision 2.0
========================

Five runs of ``make signoff THREADS=4``, each from a clean clone with an
empty build folder, took revision 2.0 from its first routed layout to the
state of this record. Each rebuilt the whole layout (synthesis, floorplan,
scan, placement, clock trees, routing, the hold ECO, fill and the GDS), ran
sign-off in both modes at ss, tt and ff with ``--record``, and then the
project's own checks.

First run, commit c62440b (M1)
------------------------------

The run stopped twice on the hand-off views before sign-off: the hand-off
session and the stand-alone constraint writer each expected the three
memory views of 1.x at a corner and found the one of 2.0. After the fix
(commits a31aa60 and 8cd696c) it went through in 26 minutes. Sign-off
ended in ``SIGNOFF FAIL``::

  FAIL  bench        17 of 18 items passed
          fail run/test=overrun,seed=1: BENCH FAIL, after: [  1241.703 us] ERROR L1 output data
          changed from 0e38 to 2f31 between samples
  ERROR power        power.macro_mw: sky130_sram_2kbyte_1rw1r_32x512_8 must be a macro of the
          layout, with a power above zero
  FAIL  slack        nothing fails under the pending row orkney_aj*:slack:setup/func/ss_100C_1v60
  FAIL  electrical   slew/func/ss_100C_1v60: 576 pins over; worst u_fb_l1.u_macro/dout0[0] 1.782 ns
          (at most 0.5); listed pins need set_max_transition on the design
  FAIL  goals        die_area_um2: 3.5752e+06 (at most 2.99e+06)

Setup was +0.859 ns at ss and hold +0.074 ns at ff, and every slack item
passed; the slack group failed only on the open rows of 1.x, under which
nothing failed any more. Of the own checks, the hand-off constraint check
failed, because the stand-alone SDC had lost the 18 port clocks and left
1,548 endpoint checks untimed. The clock report, recovery and removal, the
floorplan, the SRAM paths, scan shift, the four-state check, the slot-edge
count, the mutant proofs and the model check passed.

The causes and fixes:

- The new bench run ``overrun`` found a fault of the 2.0 output stage: at
  an output-read overrun the read that meets the overlap-add's write is a
  read-ahead, so the band could be cleared in the cycle of a take and the
  output data changed with ``cor_lX_valid`` low. The output data register
  now loads only with a presented sample (commit 0a72397,
  ``runs/overrun_rounds_2_0.rst``). The bench's own numbering of the rounds
  after a restart at the 26th edge was corrected as well (commit e2e771f).
- The stand-alone SDC writer now records ``create_generated_clock`` and
  fails where a loop of the constraints leaves no call
  (``runs/handoff_2_0.rst``).
- The design carries a slew limit of 1.82 ns for the listed macro pins,
  which covers the unconnected ``dout0``, while every net that a clock
  launches stays at 0.75 ns and every ``dout1`` net at 1.5 ns
  (``constraints/environment.sdc``).
- The die area, power and IR stay open (``signoff/pending``).

Second run, commit ae1a41c (M2)
-------------------------------

Sign-off ended in ``SIGNOFF OPEN`` with 26 checks passed and only power,
IR and the die-area goal open. Setup was +1.086 ns at ss and hold +0.077 ns
at ff. Every own check passed but the clock report, in which ``clk_core``
reached 3.589 ns at ss against 3.5 ns::

  func   ss  clk_core    9912     3.235     3.589      3.768   0.354    3.5   0.6  FAIL

The tree builder's result moves by up to 0.9 ns with small changes of the
placement. The clock script now builds the tree again with other cluster
sizes while it comes out later than 3.2 ns at ss, and keeps the first that
does not (``runs/placement_2_0.rst``, runs N14 to N16). The layout was also
widened by 16 um to hold the routed utilization under 45%.

Third run, commit 5829bf3 (M3)
------------------------------

The first run with the searched 32x256 views at ss and ff. Sign-off ended in
``SIGNOFF OPEN`` with 26 checks passed and only power, IR and the die-area
goal open. Setup was +0.951 ns at ss and hold +0.001 ns (shift mode at ff).
The clock report passed, with ``clk_core`` at 2.467 to 3.035 ns at ss
(3.187 ns derated) and 0.568 ns of skew, and so did recovery and removal,
the routed floorplan (43.3%, every ``dout1`` load at most 2.79 fF), the SRAM
paths with nothing open and the IR estimate. The machine's disk then filled
up, and the slot-edge count and the mutant proofs stopped on it, so this run
is not the record.

Fourth run, commit fea3f61 (M4)
-------------------------------

The sign-off configuration and the hand-off views now read the project's
view at tt as well, and the macro pins are no longer listed. The disk filled
up again during sign-off's DRC step, which stopped on it::

  OSError: [Errno 28] No space left on device: '.../build/signoff/orkney_aj/drc'

Old build folders were removed, and the same commit was run again from a
new clone.

Final run, commit fea3f61 (M5)
------------------------------

The run rebuilt the same layout as M3, cell for cell, since only the
timing views at tt, the constraint comments and the sign-off configuration
changed. Its clock report, recovery and removal, routed floorplan and SRAM
path figures equal M3's. Sign-off ended in ``SIGNOFF FAIL`` with 25 checks
passed, open power, IR and the die-area goal, and one more failure::

  FAIL  electrical   15 of 19 items passed
    fail slew/func/ss_100C_1v60: 9 pins over; worst u_spectrum.u_bank1.u_macro/dout1[1] 1.536 ns
      (at most 1.5), u_noise.u_bank1.u_macro/dout1[1] 1.526 ns (at most 1.5)
    fail slew/func/tt_025C_1v80: 472 pins over; worst u_spectrum.u_bank0.u_macro/dout1[18]
      1.607 ns (at most 1.5), u_synthesis.u_bank0.u_macro/dout1[18] 1.607 ns (at most 1.5)

With the macro pins no longer listed, each ``dout1`` net is held to the
1.5 ns that the constraints give the nets of the read port clocks, at the
macro pin as well as at the capture D pin. At ss, 9 nets pass it by up to
0.036 ns, the nets whose routed loads the placement estimate put under
3.3 fF but whose via stacks and coupling take over it. At tt, the project's
view gives the read's rising edge 1.57 to 1.61 ns at every load, where the
kit's typical view that sign-off read at tt in M3 was far faster, so every
read data net is over at tt whatever its load. Both stand in
``signoff/pending`` (commit d88968b). A second sign-off run on the same
build with those rows (``signoff run signoff/orkney_aj.toml``, without
``--record``) ended in ``SIGNOFF OPEN`` with 26 checks passed and power, IR,
``electrical`` and the die-area goal open::

  SIGNOFF OPEN orkney_aj (not signed off): 26 passed; open: power, ir, electrical, goals

=====================================  =========  ============================
Figure                                 M3         M5
=====================================  =========  ============================
Setup at ss, ``func``                  +0.951 ns  +0.951 ns
Hold, worst over modes and corners     +0.001 ns  +0.103 ns (ff), tt now with
                                       (tt)       the project's view
``clk_core`` at ss, derated, skew      3.187 ns,  3.187 ns, 0.568 ns
                                       0.568 ns
``electrical``                         passes     9 nets at ss, every read
                                                  edge at tt (open)
Verdict                                open       open, with ``electrical``
=====================================  =========  ============================

The own checks of ``make signoff`` on M5: every one passed. The clock report gave ``clk_core`` 2.467 to 3.035 ns
at ss (3.187 ns derated) with 0.568 ns of skew and the 18 memory clock pins
at 2.468 to 3.035 ns, 0.874 to 1.100 ns at ff, and every other clock within
1.738 ns derated. Recovery was +4.654 ns at ss and removal +0.144 ns at ff.
The routed floorplan check read 43.3% utilization with every ``dout1`` load
at placement at most 2.79 fF. The SRAM path check found no failing read at
ss with the bit lines' resistance and no failing macro input hold at ff.
Scan shifted 10,467 flops through the eleven chains, the four-state reset
check passed, and the IR estimate read 0.692% on VDD and 0.708% on VSS at
the workload's activity::

  ir-estimate: PASS: VDD (VPWR) worst static drop 12.46 mV, 0.692% of 1.80 V, limit 3%
  ir-estimate: PASS: VSS (VGND) worst static drop 12.75 mV, 0.708% of 1.80 V, limit 3%

The slot-edge count passed in both simulators, the six mutant proofs passed
with their six controls failing, and both hand-off checks passed. The run
took 43 minutes and exited 2 on the sign-off failure alone.

Not run on M5: ``make release-runs`` (revision 2.0 is not released) and the
demonstrations of the own checks, which were run on earlier builds
(``runs/placement_2_0.rst``, ``runs/handoff_2_0.rst``, ``runs/ir_2_0.rst``).
