Sign-off of revision 2.2
========================

Revision 2.2 is revision 2.1 with two faults of its RTL mended: the reset
synchronizers lost scan shift while a reset port was low, and the output
queue let a band whose clock ran a little fast present a sample before its
read had arrived. This record gives how each fault showed, what was run on
the mend, and the layout runs that took it to sign-off.

Scan shift with a reset port low
--------------------------------

Each reset synchronizer's two stage flops are scan flops on the chains, and
their clear came straight from the reset port, while ``scan_mode`` entered
only at the synchronizer's output. The kit's ``sdfrtp`` lets the clear win
over the scan input, so with a reset port low every bit shifted past the
pair left as 0. The scan shift check held all four reset ports high and
could not see it. It now shifts every chain once more with each reset port
low in turn, at the length measured with the resets high. On the placed
netlist of 2.1 (a clean clone of fe33320, ``make place`` and ``make
equivalence-place``) it failed where the fault predicts::

  scan: chain 6 on clk_core with rst_core_n low: the pattern was lost or changed
  scan: chain 8 on clk_l1 with rst_core_n low: the pattern was lost or changed
  scan: chain 9 on clk_l5 with rst_core_n low: the pattern was lost or changed
  scan: chain 10 on clk_ring with rst_core_n low: the pattern was lost or changed
  scan: chain 8 on clk_l1 with rst_l1_n low: the pattern was lost or changed
  scan: chain 9 on clk_l5 with rst_l5_n low: the pattern was lost or changed
  scan: chain 10 on clk_ring with rst_ring_n low: the pattern was lost or changed

Each broken chain read 0 in all of the last 256 shifts. The stage flops'
clear is now the reset port or ``scan_mode`` in all five synchronizers, and
``make scan-demo`` has a sample netlist with one flop cleared straight from
``rst_core_n``, which the check must fail.

Sign-off's draw 3 then left a new survivor, 3/24: ``scan_mode`` stuck at 0
in the synchronizer's output. No run of the locked testbench raises
``scan_mode``. The scan mode testbench (``tb/scan_mode_tb.sv``), which
sign-off runs as an extra bench for coverage and mutants, raises
``scan_mode`` and ``scan_en`` with every reset port low and sends a ring
read whose byte 0 comes at the first ``clk_ring`` edge. The mutant, run as
a copy of the RTL by ``make scan-mode-demo``, fails all four runs::

  scan_mode_tb: ERROR at 1072.145 ns: ID read at the first rise, byte 0: ring output 05 after rise 2, expected 45

Output queue on a fast band clock
---------------------------------

A band whose clock ran at 7.59 to 7.71 ``clk_core`` periods never took 18
samples within 129 cycles, so the specification's rule called it at its
rate, yet its output queue ran empty. A take in the cycle before an
overlap-add window asks for its refill in the other band's cycle, so the
queue holds 17 words when the window opens, and the first read after the
window is back about 135 cycles after the last request, not 129. A run
that restarted while fast was not seen as fast at all, because the check
counted output takes, which a new run has none of for 300 samples.

The fast band testbench (``tb/fast_band_tb.sv``, ``make fast-band``) drives
``clk_l5`` at 7.0 to 8.0 periods and restarts L5 while fast by band resets,
stops and overrun restarts, with L1 at its rate. On 2.1's RTL (fe33320) 15
of its 26 runs fired ``read_arrival``; on 2.2's all 26 passed, with L1
bit-exact in each:

==========================  ===============================  ==============
Run                         RTL of 2.1                       RTL of 2.2
==========================  ===============================  ==============
a-7.0 to a-7.1              pass                             pass
a-7.24                      fail, cycle 27,390               pass
a-7.3, a-7.5                pass                             pass
a-7.59                      fail, cycle 3,069                pass
a-7.62, two phases          fail, cycle 3,840                pass
a-7.65, three phases        fail, cycles 3,837 to 4,862      pass
a-7.68, two phases          pass                             pass
a-7.71, two phases          fail, cycles 6,144 and 8,704     pass
a-7.75 to a-8.0             pass                             pass
b1, band resets at 7.1      fail, cycle 22,269               pass
b1, band resets at 7.65     fail, cycle 3,837                pass
b2, stops at 7.1            fail, cycle 19,456               pass
b2, stops at 7.65           fail, cycle 3,837                pass
b3, overrun restarts 7.24   fail, cycle 27,390               pass
b3, overrun restarts 7.27   fail, cycle 28,416               pass
b3, overrun restarts 7.30   pass                             pass
==========================  ===============================  ==============

Every failure on 2.1 was ``overlap_add: sample presented before its read
arrived`` in ``u_ola_l5``. The queue now holds 20 words, which the
specification derives (Group delay and output pacing), and the fast rule
counts input samples from the band's clear. The testbench runs with the
core period of 12.218 ns, and the runs above are from it. The bench sees
only whether an assertion fires: below 7.59 periods a band is fast by the
rule and only ``queue_bound`` stays armed there.

First layout, commit bd75150 (W1)
---------------------------------

W1 was one ``make signoff THREADS=4`` of a clean clone of bd75150, the RTL
with both mends, in 3,717 s. Sign-off failed ``rebuilt`` alone (29 passed),
since the committed views were 2.1's. Three of the project's own checks
failed::

  FAIL utilization of the free core 46.6% (routed: 44 to 46%)
  power-target: FAIL, logic power 63.06 mW is over 60.00 mW
  FAIL func ss_100C_1v60: 43 endpoint slacks differ by more than 10 ps, most at u_ring.in_valid$_DFF_PP0_/D (setup, 28.1 ps)

Synthesis had put in none of 2.1's 71 enable gates::

  Note: [SEQ-011] module orkney_aj: 0 clock gates for 0 bits, of which 0 keep a multiplexer; no gate for 0 bits
  in small sets and 770 with a late or untimed enable; 3 register bits are kept

The enable registers stayed enable flip-flops (559 ``edfxtp`` cells against
172), which gave 9,000 um2 more cells and 3.9 mW more sequential power. A
synthesis of each reset synchronizer change alone showed the cause in
``u_rst_core``: its clear is now ``rst_core_n`` or ``scan_mode``, and
synthesis counts a clear that mixes the reset port, which the constraints
bound with ``set_max_delay``, with a timed input as neither timed nor a
reset, so it gates no register behind the core reset. Synthesis already
timed ``scan_mode`` as a ``clk_core`` input for the same reason. It now
times ``rst_core_n`` the same way, for synthesis alone (commit 80de48c),
and puts in 75 gates on 1,134 bits, the four more being the queues' new
words. The stand-alone constraints' miss came with W1's ``clk_ring`` tree,
in which no register sat near the mean arrival at every corner; it did not
come back in W2.

Second layout, commit 80de48c (W2)
----------------------------------

W2 was one ``make signoff THREADS=4`` of a clean clone of 80de48c. Sign-off
again failed ``rebuilt`` alone, with 29 checks passed. The utilization and
the power came back inside their targets:

==================================  ==============  ==============  ==============
Figure                              2.1, Q5         2.2, W1         2.2, W2
==================================  ==============  ==============  ==============
Clock gates from synthesis          71              0               75
Registers                           10,627          10,691          10,691
Cell area                           545,701 um2     554,639 um2     544,540 um2
Utilization, plan's definition      45.9%           46.6%           45.8%
Logic power                         58.13 mW        63.06 mW        58.35 mW
Setup at ss, func                   +1.031 ns       +1.723 ns       +0.709 ns
Hold, worst (ff, shift)             +0.093 ns       +0.088 ns       +0.085 ns
``clk_core`` at ss, derated         3.071 ns        3.132 ns        3.040 ns
``clk_core`` skew at ss             0.266 ns        0.269 ns        0.280 ns
Register clock pin slew at tt       145.6 ps        120.4 ps        136.8 ps
IR drop, ``VDD`` and ``VSS``        0.555%, 0.625%  0.572%, 0.640%  0.509%, 0.569%
Global route, last repair           4 tracks over   4 tracks over   5 tracks over
==================================  ==============  ==============  ==============

Every own check passed in W2: the clock report, reset timing, the routed
floorplan, the SRAM paths, the scan shift with the reset ports high and
with each low, the four-state checks on the routed netlist, the slot-edge
run, the mutant proofs, both hand-off checks (sign-off's slack within
5.0 ps, the models within 6.4 ps), the SDF runs at ss and ff, the abstract
against release 2.0's (108 of 122 pins differ only in their antenna areas)
and the logic power::

  check_floorplan: passed
  ok   utilization of the free core 45.8% (routed: 44 to 46%)
  check_handoff_sdc: PASS
  check_models: PASS
  PASS: outline, pins and obstructions equal the release
  power-target: PASS, logic power 58.35 mW is within 60.00 mW

``make signoff`` exited 2 after 4,205 s, on ``rebuilt`` alone; W2's
sign-off ran beside the mutant draws 2 and 3, and its last own checks
beside the first minutes of W3. The views of ``release-2.2/`` were copied
from W2's build at commit 98af36b, and ``signoff run --only rebuilt``
against W2's build passed 11 of 11.

The global route of W2 and W3 ends 5 tracks over the router's adjusted
capacity on 5 gcell edges, all with free tracks (``congestion_post_recover_power.rpt``)::

  comment: capacity:17 usage:19 congestion:2
  bbox = (1662.9000, 993.6000) - (1669.8000, 1000.5000) on Layer -
  comment: capacity:14 usage:15 congestion:1
  bbox = (1041.9000, 945.3000) - (1048.8000, 952.2000) on Layer -
  comment: capacity:13 usage:14 congestion:1
  bbox = (1041.9000, 986.7000) - (1048.8000, 993.6000) on Layer -
  comment: capacity:11 usage:12 congestion:1
  bbox = (1662.9000, 1007.4000) - (1669.8000, 1014.3000) on Layer -

The detailed route has no violation. No attempt was made to clear them,
as for 2.1's four. The congestion map of W3 is
``runs/pictures/congestion_w3.png``.

Release run, commit 98af36b (W3)
--------------------------------

W3 was one ``make signoff THREADS=4`` of a clean clone of 98af36b, the
commit that holds the views of ``release-2.2/`` and the ``[[rebuilt]]``
entries, with an empty build folder and an empty ``HOME``, and then ``make
release-runs`` on the same build. W2's last own checks (the SDF runs at
ff, the abstract comparison and the power target) ran beside W3's first
13 minutes, and nothing else ran beside W3. The layout, the views and
every sign-off figure equal W2's::

  PASS  rebuilt      11 of 11 items passed, 2 s
  SIGNOFF PASS orkney_aj: 30 passed; not applicable: frozen, levels, faults, record
  exit 0 after 4584 s
  SIGNOFF PASS orkney_aj: 31 passed; not applicable: frozen, levels, faults
  release-runs exit 0 after 1317 s

Every own check passed, as in W2, and the scan shift check held all 11
chains with each of the four reset ports low (44 shifts). ``make
release-2.2`` in W3's checkout then rewrote only ``release-2.2/README.rst``
to name W3. ``runs/signoff.csv`` is W3's record.

Global route overflow, runs Y1 to Y3
------------------------------------

W3's global route ended 5 tracks over on 5 gcell edges, one more than
2.1's listed 4. Four of them lay in a cluster of 49 scan flops of
``u_fft.u_s2``'s delay lines at (1,045, 945 to 994) um and beside the
``u_noise.u_bank1`` clock pulse register at (1,666, 994 to 1,014) um, all
horizontal. The placer had made room for routes only where it found
them badly overfull, and its own estimate still put the busiest 1% of the
gcells at 1.100 of its target. Routability-driven placement or a lower
density would make room, and the density is already raised by the placer
to what the cells need (0.74 for 0.6 asked). ``GPL_ROUTABILITY_DRIVEN = 1`` has the placer swell the
cells where its route estimate is crowded.

Each trial started from a clean clone of 47df937 with only the placement
setting changed, ``make place`` and ``make layout THREADS=4``:

===============================  ===========  ===========  ===================
Figure                           W3           Y1           Y2
===============================  ===========  ===========  ===================
placement setting                as 2.1       routability  routability, aim 0.9
busiest 1% of the estimate       1.100        1.038        1.116
placement estimate, tracks over  17           15           9
first full route, after its      11 on 10     6 on 6       9 on 9
rounds
after the repair of the design   5 on 5       2 on 2       3 on 3
after the repair of timing       5 on 5       none         3 on 3
after the last repair            5 on 5       none         3 on 3
===============================  ===========  ===========  ===================

Y2 added ``-routability_target_rc_metric 0.9`` (``GLOBAL_PLACEMENT_ARGS``),
so that the placer aims at 90% of the routing capacity. Its estimate was better spread,
yet it ended 3 tracks over, at the mouths of the channels between the
macro columns at x = 1,100 um and again in the FFT cluster, so the few
edges over depend on the exact placement more than on the setting's
strength. Y1's setting was kept. The router's last two incremental routes in Y1
report no overflow, and ``make route-overflow`` reads ``tracks 0 edges 0``
from its log.

Y1 then ran ``make signoff THREADS=4`` in the same checkout. Sign-off
failed ``rebuilt``, since the views were W3's, and ``electrical`` on 6 pins
of two nets of ``u_fft.u_m2`` at ss, in both modes::

  _31230_/B   0.750000    0.951071   -0.201071 (VIOLATED)
  _31228_/X   0.750000    0.951069   -0.201070 (VIOLATED)
  _31278_/Y   0.750000    0.811312   -0.061312 (VIOLATED)

The repair of timing in the global route stage had sized 1,599 cells up for
slack after its last slew repair (W3's sized none), and the loads of an
``xor2_1`` and an ``xnor2_1`` became a ``nor2_8`` and a ``nand2_4``. The
flow's own report already showed the two nets at 0.96 and 0.81 ns after
that stage. The ECO now also upsizes the driver of every net over its
transition limit at ss with sign-off's parasitics. On Y1's routed database
it made the two drivers ``xor2_2`` and ``xnor2_2``, and sign-off's
``electrical``, ``slack`` and ``corners`` then passed (19, 42 and 12
items, setup +1.346 ns, hold +0.078 ns). The views of ``release-2.2/``
were written from that build at commit 7af8287.

Release run, commit 7af8287 (Y3)
--------------------------------

Y3 was one ``make signoff THREADS=4`` of a clean clone of 7af8287, the
commit that holds the new views of ``release-2.2/``, with an empty build
folder and an empty ``HOME``, and then ``make release-runs`` on the same
build. Nothing ran beside it but the extraction of the 32x256 layout and
a model check on Y1's new views, during its first 15 minutes. The
placement, the tree and the routes repeat Y1's, and the ECO
made the same two drivers stronger. Every view equals the one that Y1
wrote::

  PASS  rebuilt      11 of 11 items passed, 2 s
  SIGNOFF PASS orkney_aj: 30 passed; not applicable: frozen, levels, faults, record
  ceiling: 0 tracks on 0 edges; layout: 0 tracks on 0 edges, 0 with more wires than free tracks
  PASS: global route overflow within the listed figure
  signoff exit 0 after 4737 s
  SIGNOFF PASS orkney_aj: 31 passed; not applicable: frozen, levels, faults
  release-runs exit 0 after 1558 s

The overflow check read the listed ceiling of 4 on 4 from the README of
7af8287 and found none. Every own check passed. The figures that changed
from W3:

==================================  ==============  ==============  ==============
Figure                              2.1, Q5         2.2, W3         2.2, Y3
==================================  ==============  ==============  ==============
Global route, last repair           4 tracks over   5 tracks over   none
Cell area                           545,701 um2     544,540 um2     545,233 um2
Utilization, plan's definition      45.9%           45.8%           45.9%
Logic power                         58.13 mW        58.35 mW        58.64 mW
Setup at ss, func                   +1.031 ns       +0.709 ns       +1.346 ns
Hold, worst (ff, shift)             +0.093 ns       +0.085 ns       +0.078 ns
``clk_core`` at ss, derated         3.071 ns        3.040 ns        3.065 ns
``clk_core`` skew at ss             0.266 ns        0.280 ns        0.255 ns
``clk_l1`` at ss, derated           1.324 ns        1.194 ns        1.436 ns
Register clock pin slew at tt       145.6 ps        136.8 ps        139.9 ps
IR drop, ``VDD`` and ``VSS``        0.555%, 0.625%  0.509%, 0.569%  0.509%, 0.565%
Models against the flat block       5.8 ps          6.4 ps          29.7 ps
Stand-alone SDC against sign-off    1.3 ps          5.0 ps          5.0 ps
==================================  ==============  ==============  ==============

The model check's worst port is now ``scan_in[4]`` at ss, whose path the
models time about 30 ps later than the flat block in both directions
(hold slack 1.169 ns against 1.140 ns, setup 29.6 ps worse), just inside
the tolerance of 30 ps. Its hold slack was 3.628 ns in W3, so the new
placement moved that chain's first register or its clock. The cause of
the difference was not traced. The scan chain list is unchanged from W3's,
byte for byte, and the abstract differs from W3's only in antenna areas.
``make release-2.2`` in Y3's checkout then rewrote only
``release-2.2/README.rst`` to name Y3. ``runs/signoff.csv`` is Y3's record,
and the congestion map of Y3 is ``runs/pictures/congestion_y3.png``.

Not run
-------

The demonstrations of the model and constraint checks and
``handoff-check-demo`` were not run on the 2.2 views. The timer run that
named the earliest and latest ``clk_core`` sinks of the model's range was
not repeated. The fast band testbench runs on the RTL only, not on the
routed netlist.
