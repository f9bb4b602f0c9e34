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

Not run
-------

The demonstrations of the model and constraint checks and
``handoff-check-demo`` were not run on the 2.2 views. The timer run that
named the earliest and latest ``clk_core`` sinks of the model's range was
not repeated. The fast band testbench runs on the RTL only, not on the
routed netlist.
