Sign-off of revision 2.1
========================

Revision 2.1 went from its first routed layout to sign-off in four runs of
``make signoff THREADS=4``. Each rebuilt the whole layout (synthesis,
floorplan, scan, placement, clock trees, routing, the hold ECO, fill and the
GDS), wrote the hand-off views, ran sign-off in both modes at ss, tt and ff
with ``--record``, and then the project's own checks. Q2 to Q4 ran from a
clean clone with an empty build folder and an empty ``HOME``. The power
breakdowns are in ``runs/power_2_1.rst`` and the clock tree's record in
``runs/clock_tree_2_1.rst``.

First run, working tree at 2c2ed44 (Q1)
---------------------------------------

Q1 ran in the working tree with the interleaved delay lines, the
synthesized gates and the new clock structure, after trial G1 had shown
57.86 mW of logic at the tree stage. Sign-off ended in ``SIGNOFF PASS``
with 29 checks passed: setup +0.802 ns at ss (``u_fft.u_m1``), hold
+0.104 ns at ff in shift, logic power 56.92 mW and ``clk_core`` at 2.615 to
2.917 ns at ss (3.063 ns derated, skew 0.301 ns). Every own check passed but
one, the new comparison of the hand-off abstract with release 2.0's::

  FAIL: pin clk_l5 differs in shape, layer, direction or use
  FAIL: pin cor_l1_i[1] differs in shape, layer, direction or use
  ... 92 of 120 pins

The pin placer had put the pins within their edges where the new
placement drew them, as it had in 2.0's runs. The floorplan step now copies
every signal pin, shape for shape, from release 2.0's abstract (commit
d3231a1). The RTL was declared frozen after this run, since it showed the
target within reach.

Second run, commit 52b1a3e (Q2)
-------------------------------

With the pins fixed, sign-off ended in ``SIGNOFF FAIL``, 27 passed::

  FAIL  electrical   13 of 19 items passed
          fail slew/func/ss_100C_1v60: 2 pins over; worst scan_out[7] 1.592 ns (at most 0.75),
          u_fb_l1.u_clock0.pulse$_DFF_PP0__shift_delay/X 1.584 ns (at most 0.75)
  FAIL  clocks       27 of 28 items passed
          fail port_skew/func/ss_100C_1v60/clk_core: 0.81314 ns (at most 0.5),
          u_fb_l1.u_clock0.pulse$_DFF_PP0_/CLK at 2.224, mean 3.037; 1 of 50 port registers over

Chain 7 now ended on u_fb_l1's write pulse register in the north-west
corner, and ``scan_out[7]`` stands on the south edge. The register is
clocked early by design, and its held delay cell drove the whole wire to
the pin, which repair may not buffer. The scan stitch now keeps port clock
registers off the ends of the chains (commit 15e9550). Every own check
passed, the abstract comparison included.

Q2 also showed a second weakness: the tree came at 2.949 to 3.196 ns at ss
(3.356 ns derated) and the logic at 58.71 mW. Placement repair had put a
buffer after u_synthesis bank 0's read pulse register, which drove the scan
delay cell 315 um away, and the balancing took that port clock's 3.18 ns
before repair as the target for every group. The clock script now moves the
far loads of every held net of a port clock behind a buffer, not only those
of the register's own output (commit 4da8c3a).

Third run, commit 15e9550 (Q3)
------------------------------

``make signoff`` exited 0 after 45 minutes. Sign-off ended in ``SIGNOFF
PASS`` with 29 checks passed, and every own check passed: the clock report,
recovery and removal, the routed floorplan, the SRAM paths, scan shift, the
four-state reset check and restart runs, the slot-edge count, the mutant
proofs, both hand-off checks, the SDF runs at ss and ff, the abstract
comparison and the power target::

  SIGNOFF PASS orkney_aj: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS: outline, pins and obstructions equal the release
  power-target: PASS, logic power 58.13 mW is within 60.00 mW

Its placement had no far load on a port clock, so the clock script of
4da8c3a gives the same tree on it (2.732 to 2.916 ns at the tree stage).

Fourth run, commit 4da8c3a (Q4)
-------------------------------

``make signoff`` exited 0 after 45 minutes, with ``SIGNOFF PASS`` (29
passed) and every own check passed, as in Q3. On this placement the new
clock script found no far load that the old one had missed, so the layout
and every figure equal Q3's. Q4 is the run of the README's figures, and its
``--record`` gave ``runs/signoff.csv``::

  SIGNOFF PASS orkney_aj: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  drop/VDD  0.55539 % (at most 3), 10 mV at u_fft.u_s4.u_butterfly.g_interleaved.u_lines.last_im[6]$_DFF_P_
  drop/VSS  0.62472 % (at most 3), 11.2 mV at clock_trunk_early_0
  func   ss  clk_core   10072     2.659     2.924      3.071   0.266    3.5   0.6  ok
  sdf-sim: ss: 2 passed, 0 failed
  sdf-sim: ff: 2 passed, 0 failed
  power-target: PASS, logic power 58.13 mW is within 60.00 mW

The CI script ``.ci/run`` passed on the same commit in a clean clone with
an empty ``HOME`` (``make test`` 1,244 s).

Release run, commit 096d017 (Q5)
--------------------------------

Commit 096d017 adds to Q4's the clock gates in the scan chain list, the
``release-2.1`` target and the release views, copied from Q4's build, with
``[[rebuilt]]`` entries that hold each of them, ``SHA256SUMS`` included, to
the rebuild. Run Q5 was one ``make signoff THREADS=4`` from a clean clone of
096d017 with an empty build folder and an empty ``HOME``, followed by
``make release-runs`` on the same build, with nothing else running beside
either. ``make signoff`` exited 0 after 2,750 s and ``make release-runs``
exited 0 after 795 s. The routed DEF is byte for byte Q4's, every hand-off
view equals the committed copy, and every figure equals Q4's. ``make
release-2.1`` in the same checkout then wrote ``release-2.1/README.rst``
naming Q5, and copied the other eleven files unchanged. ``--record``
wrote ``runs/signoff.csv`` as it stood. From ``make signoff``::

  check_handoff: PASS
  PASS  rebuilt      11 of 11 items passed, 1 s
  SIGNOFF PASS orkney_aj: 30 passed; not applicable: frozen, levels, faults, record
  func   ss  clk_core   10072     2.659     2.924      3.071   0.266    3.5   0.6  ok
  scan: 10627 flops on the chains
  restart-sim: 6 passed, 0 failed
  mutant-proofs: passed
  check_handoff_sdc: PASS
  check_models: PASS
  sdf-sim: ss: 2 passed, 0 failed
  sdf-sim: ff: 2 passed, 0 failed
  PASS: outline, pins and obstructions equal the release
  power-target: PASS, logic power 58.13 mW is within 60.00 mW

The abstract comparison (``build/flow/checks/lef_compare.txt``) lists 122
pins, 3 outline lines and 16 obstruction lines, all equal, and 113 pins
whose antenna areas differ, such as::

  pin clk_core: antenna areas differ (13 lines released, 13 built)
  pin cor_l1_i[4]: antenna areas differ (3 lines released, 6 built)
  PASS: outline, pins and obstructions equal the release

From ``make release-runs``::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS orkney_aj: 31 passed; not applicable: frozen, levels, faults

Rebuild of 1.0 and 1.1 at c98ed62 (V1)
--------------------------------------

For the release notes' rebuild commands, ``make signoff THREADS=4`` ran
from a clean clone of c98ed62 with an empty build folder and an empty
``HOME``, beside the CI rehearsal of 096d017 and the retry of sign-off's
SRAM models check. It built 1.0 and the 1.1 ECO and exited 2 after
3,210 s. Both sign-off runs failed on the present lock alone, with the
SRAM-view misses open as the pending file of c98ed62 lists them; every own
check of both releases passed, and both rebuilt their views byte for
byte::

  PASS  rebuilt      10 of 10 items passed, 0 s
  FAIL  lock         2 of 3 items passed, 2 s
          fail files: 38 of 92 locked files are missing or changed: signoff/orkney_aj.limits.toml, tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v, tb/orkney_aj_tb.sv, ...
  SIGNOFF FAIL orkney_aj (not signed off): 27 passed; failed: lock; open: slack, electrical; not applicable: frozen, levels, faults, record
  SIGNOFF FAIL orkney_aj_1_1 (not signed off): 28 passed; failed: lock; open: slack, electrical; not applicable: levels, faults, record

Figures
-------

===================================  ==============  ==============  ==============  ==============  ==============
Figure                               Q1              Q2              Q3              Q4              Q5
===================================  ==============  ==============  ==============  ==============  ==============
Sign-off                             PASS, 29        FAIL, 27        PASS, 29        PASS, 29        PASS, 30
Own checks                           abstract fails  all pass        all pass        all pass        all pass
Setup at ss, func                    +0.802 ns       +1.595 ns       +1.031 ns       +1.031 ns       +1.031 ns
Hold, worst                          +0.104 ns       +0.100 ns       +0.093 ns       +0.093 ns       +0.093 ns
``clk_core`` at ss, derated          3.063 ns        3.356 ns        3.071 ns        3.071 ns        3.071 ns
``clk_core`` skew at ss              0.301 ns        0.247 ns        0.266 ns        0.266 ns        0.266 ns
Logic power                          56.92 mW        58.71 mW        58.13 mW        58.13 mW        58.13 mW
Cell area                            536,871 um2     543,330 um2     545,701 um2     545,701 um2     545,701 um2
Global route, last repair            1 track over    4 tracks over   4 tracks over   4 tracks over   4 tracks over
Time                                 47.6 min        48.5 min        45.0 min        44.8 min        45.8 min
===================================  ==============  ==============  ==============  ==============  ==============

The global route ends each run with one to four gcell edges one track over
the router's adjusted capacity, all with free tracks, in the band of column 3
around (1,311, 960 to 1,007) um, and the detailed route has no violation.
Release 2.0 ended its global route with none.

Not run
-------

The tree's figures on a second placement come from the tree stage alone
(trial G2). The demonstrations of the model and constraint checks were not
run on the 2.1 views; ``make handoff-check-demo`` was run on copies of Q4's
views at commit bf5b682, and every fault failed the check.
