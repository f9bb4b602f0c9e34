Placement of revision 2.0
=========================

Revision 2.0 has nine 32x256 macros where 1.x had six, and the two rows of
1.x no longer hold them. The floorplan in ``doc/floorplan.rst`` puts three
macros in the west column and two under the keep-out in the east column.
These runs found its outline and the blockages around the capture bands,
and then placed the 2.0 RTL on it.

Runs N1 to N3 placed a snapshot of the 2.0 RTL taken from its working tree
before its first commit, synthesized to 34,471 cells. N4 and N5 placed the
2.0 RTL of merge d6f5812 (33,725 cells, 10,467 registers), and N6 to N13 that
of merge 582f230 (33,786 cells), which reads the 2.0 ID. The overflow at
placement is the estimate of ``flow/report_place.tcl``, which counts against
the placement step's layer adjustments (0.45, 0.35, 0.1 and 0.1 on met1 to
met4), tighter than the router's.

Capture bands and the east strip
--------------------------------

N1 had a core of 2,278 by 1,424 um, the smallest that fits the rules with
capture bands of 30.3 um, and logic was free to fill a 178 um strip east of
the east column. Its placement estimate overflowed by 409 tracks::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  met1            223952         68110           30.41%             6 /  0 / 328
  met3            250761         83335           33.23%             1 /  0 / 79
  [INFO GRT-9011] Tightest area (2111.4, 924.6) (2139.0, 952.2) um: 109% of what detailed routing can fill

The congestion report put the worst edges in three places. The east capture
band between the synthesis banks carried their 64 read data nets and, as
well, every wire from the band to the overlap-add and correlator logic that
the placer had put in the east strip, since the east column walls the strip
off. The channel under the keep-out was full of the same logic
(``u_ola_l5.queue`` and its neighbours), drawn there by the correlator pins.
The third was the west capture band between ``u_fb_l1`` and ``u_history``.

N2 blocked the east strip for cells, shared the spare width between the
column gaps (111 um each) and widened both capture bands to 44.1 um, which
took the core to 2,314 by 1,446 um. N3 added a soft blockage over the
channel under the keep-out. N3S placed N3's rules on N1's outline, with
30.3 um capture bands, to tell the band width apart from the other changes.

====  ====================================  ===============  =============================
Run   Change                                Overflow at      Where
                                            placement
====  ====================================  ===============  =============================
N1    2,278 x 1,424 um, bands 30.3 um,       409 tracks       east capture band, channel
      east strip open                                         under the keep-out, west band
N2    2,314 x 1,446 um, bands 44.1 um,       86 tracks        channel under the keep-out
      east strip blocked
N3    N2 and the channel under the          13 tracks        beside the noise banks'
      keep-out blocked while cells spread                     capture rows
N3S   N3's rules at 2,278 x 1,424 um         51 tracks        44 of them in the west
                                                              capture band
====  ====================================  ===============  =============================

The west capture band at 30.3 um was too narrow on its own, so the outline
stays at 2,314 by 1,446 um. A separate band width for the east column would
save 8 um of height and was not tried.

Port clocks after the tree
--------------------------

N4 placed the 2.0 RTL at +1.354 ns of setup slack at ss (ideal clocks) and
passed the floorplan check, early sign-off and equivalence. After the tree
and global routing its clock report failed::

  func   ss  clk_core    9912     2.939     4.095      4.300   1.156    3.5   0.6  FAIL
  FAIL: func/ss/clk_core: insertion 4.095 ns (limit 3.5), skew 1.156 ns (limit 0.6), latest u_fb_l1.u_macro/clk0

The tree builder takes each pulse register for a divider and had built a
tree of its own on the register's output, which also feeds the register's
next state and the scan chain. Hold repair then turned that tree's first
buffer on ``u_fb_l1``'s write clock into a ``dlygate4sd3_1``::

  u_fb_l1.u_macro/clk0 <- u_fb_l1.u_clock0.u_buffer (clkbuf_2) <- clkbuf_leaf_0_u_fb_l1_u_clock0_pulse (inv_2)
    <- clkbuf_2_0__f_u_fb_l1_u_clock0_pulse (inv_2) <- clkbuf_0_u_fb_l1_u_clock0_pulse (dlygate4sd3_1)
    <- u_fb_l1.u_clock0.pulse$_DFF_PP0_ (sdfrtp_1)

``flow/clock.tcl`` now holds each port clock's nets, from the pulse register
to the macro pin, before the tree is built. The pulse registers are clocked
about 1 ns before the other registers, and with their output held, the next
flop of each scan chain then missed hold by up to 0.32 ns
(``u_noise.u_bank1.u_clock1.pulse`` into ``u_ola_l1.queue[5][11]``). The
scan stitching puts a held ``dlygate4sd3_1`` after each pulse register in
its chain (timing-driven placement removed it when it was not held), and
hold repair adds to it where needed. N5 has both fixes.

=======================================  =================  =================
Figure                                   N4                 N5
=======================================  =================  =================
Setup at ss, placed, ideal clocks        +1.354 ns          +1.354 ns
Memory clock pins at ss, tree stage      3.086 to 3.294 ns  2.821 to 2.986 ns
``clk_core`` at ss after global route    2.939 to 4.095 ns  2.777 to 2.994 ns
``clk_core`` skew at ss, at ff           1.156, 0.395 ns    0.217, 0.122 ns
Worst hold after global route            not measured       +0.15 ns
Global route after repair                no overflow        1 track over
                                                            on 1 edge
=======================================  =================  =================

N5's standard cells and taps fill 43.0% of the free core when placed and
44.1% after the tree and the repairs of the global route stage, with each
macro's own halos (``make check-floorplan``). With a 10 um halo all round,
as the plan's estimate took it, the same cells fill 44.4% and 45.5%.

The clock figures of N5 come from ``scripts/clock_report.py`` on the global
route database with the placement estimate of the wires, in the functional
mode, and the N4 row before the fix from the same report. The worst hold is
the functional constraints' at either corner with the global route's
estimate. The remaining overflow in N5 is one track over the router's
adjusted capacity at (566, 662) um, where the router reports free tracks.

Routing N5
----------

``make layout`` then routed N5 to a GDS in 51 s, with no violation in the
router's own check and none in the antenna check. The flow's final report
gives +0.82 ns of setup slack. ``scripts/clock_report.py`` on the routed
database, extracted with the kit's rules in both modes, reads:

============  =======================  =======================
Clock         ss, ns                   ff, ns
============  =======================  =======================
``clk_core``  2.703 to 3.030 (3.182    0.956 to 1.117 (1.173
              derated), skew 0.328     derated), skew 0.161
memory pins   2.703 to 2.892           0.956 to 1.040
``clk_l1``    1.295 to 1.335           0.465 to 0.498
``clk_l5``    1.116 to 1.138           0.411 to 0.448
``clk_ring``  1.659 to 1.717           0.589 to 0.626
============  =======================  =======================

The floorplan check passes on the routed DEF, at 44.1% utilization. On the
same database extracted at ss with the kit's maximum rules, the ``dout1``
loads average 2.78 fF, but 7 of the 288 nets carry more than 3.3 fF and 4
reach the D pins at more than 1.5 ns::

  LOAD 3.497 1.510 u_noise.u_bank1.u_macro/dout1[3]
  LOAD 3.454 1.507 u_spectrum.u_bank1.u_macro/dout1[3]
  LOAD 3.448 1.507 u_fb_l1.u_macro/dout1[23]
  LOAD 3.375 1.501 u_spectrum.u_bank0.u_macro/dout1[11]

All seven are odd bits, whose registers stand in the second row. The route
of ``u_noise.u_bank1.u_macro/dout1[3]`` drops 5.7 um on met4 from the pin
and steps down through four vias to the D pin right under it, so the extra
load is the via stack and the coupling to the neighbouring drops, which the
placement estimate of 0.172 fF/um leaves out. The placed check's worst
estimate is 2.79 fF. A halo nearer 1 um would take off about 0.1 fF, but
with the 6.9 um rule for the top edges no such heights fit the outline, and
this stays open. Two data nets also reach 0.76 ns against their 0.75 ns
limit after extraction (``_36628_/Y`` into ``_36633_/A``).

Not run on N5: sign-off's slack, clock and electrical checks, the shift
mode's data timing and the IR drop. ``make eco`` stopped on N5 in sign-off's
extraction, which found no parasitics on three of the scan delay cells'
nets: each net had its cell's name, and the parasitics file keeps one name
map for both. The nets now have names of their own, and the ECO then ran.

A timed tree
------------

N6 placed the RTL with the 2.0 ID (merge 582f230). Its tree, built the same
way as N5's, came out 0.7 ns later at the tree stage::

  [INFO CTS-0911] The tree is balanced: 274 ps are kept back for what cells, legalizing and routing may
    add to a tree with skew on purpose
  [INFO CTS-0901]  Latency 3457.9 - 3702.0 ps, skew 244.1 ps, largest slew at a register 232.5 ps

The tree builder had timed the data paths and held back skew on purpose.
On the same placement ``-may_skew 0`` changed nothing, and ``-no_timing``
gave 2,799 to 2,945 ps with 146 ps of skew, and the macro clock pins still
landed at 2.94 to 3.11 ns against a register mean of 3.00 ns. The flow now
builds its trees with ``-no_timing``, since setup has margin and hold
repair follows the tree. N6 then routed with no router violation and
+0.75 ns of setup slack in the flow's final report.

=======================================  ==================  ==================
Figure at ss unless marked               N6, timed tree      N6, plain tree
=======================================  ==================  ==================
``clk_core`` at the tree stage           3.458 to 3.702 ns   2.799 to 2.945 ns
Memory clock pins at the tree stage      3.642 to 3.880 ns   2.941 to 3.108 ns
``clk_core`` routed, extracted           not measured        2.762 to 3.018 ns,
                                                             skew 0.257 ns
``clk_core`` routed, extracted, ff       not measured        0.978 to 1.105 ns
``dout1`` nets over 3.3 fF, extracted    not measured        8 of 288, worst
                                                             3.51 fF, 1.511 ns
=======================================  ==================  ==================

The global route of N6 ends one track over the router's adjusted capacity
on one edge, among the first twiddle multiplier's nets in the band below
``u_noise.u_bank1``, where the router reports free tracks::

  [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
  srcs: ... net:u_fft.u_m1.im_sine_high\[22\] net:u_fft.u_m1.im_sine_high\[23\] net:u_fft.u_m1.re_cosine_high\[22\]
  comment: capacity:16 usage:17 congestion:1
  bbox = (1228.2000, 979.8000) - (1235.1000, 986.7000) on Layer -

Two trials on N6's flow did not clear it. N7 widened the gap blockages'
reach into the band from 20 to 30 um and left 2 tracks over on 2 edges. N8
held back 0.25 of met1 at the router in place of 0.30 and left the same
track over at the same place. Both settings stay as they were, and the
track is open.

A tree that moves with the placement
------------------------------------

N9 placed the same RTL after the slew limits below had changed, which moved
a few repair cells, and its plain tree came out at 3.53 to 3.74 ns at the
tree stage. The latest register, ``ack_seen_l1`` in the north write channel,
is reached through eleven levels that go from the pin to the middle of the
band and back up through the gap west of ``u_noise.u_bank0``, with a
``buf_1`` at level seven that the builder put in to balance the branches::

  clkbuf_1_0_0_clk_core    sky130_fd_sc_hd__bufinv_16  at (1330, 1001) fanout 2
  clkbuf_2_0_0_clk_core    sky130_fd_sc_hd__clkinv_16  at (1045, 634) fanout 4
  clkbuf_leaf_8_clk_core   sky130_fd_sc_hd__buf_12     out 2.685 at (520, 1235) fanout 3
  clkbuf_7_7_0_clk_core    sky130_fd_sc_hd__buf_1      out 2.930 at (641, 1431) fanout 2
  clkbuf_8_24__f_clk_core  sky130_fd_sc_hd__bufbuf_8   out 3.492 at (638, 1420) fanout 5
  clkbuf_leaf_150_clk_core sky130_fd_sc_hd__clkbuf_4   out 3.912 at (679, 1431) fanout 10

The tree stage alone was then built on N9's and N6's placements with other
settings. The outcome moves by up to 0.9 ns and in no steady direction:

==========================================  ======================  ======================
Tree stage, ``clk_core`` at ss              N6 placement            N9 placement
==========================================  ======================  ======================
clusters of 32                              2.799 to 2.945 ns       3.532 to 3.740 ns
clusters of 24                              not built               2.760 to 2.989 ns
clusters of 20                              3.185 to 3.402 ns       2.625 to 2.829 ns
clusters of 32, ``clkbuf_16`` at the root   3.052 to 3.254 ns       3.086 to 3.319 ns
==========================================  ======================  ======================

``flow/post_cts.tcl`` now measures the latest ``clk_core`` register after
the tree is built and, where it is later than 3.1 ns at ss, builds the tree
again with clusters of 24 and of 20 and keeps the earliest. In N10 (N9's
flow with that step) it kept 24::

  clk_core tree with clusters of 32: latest register at 3.917 ns
  clk_core tree with clusters of 24: latest register at 3.211 ns
  clk_core tree with clusters of 20: latest register at 3.625 ns
  clk_core tree kept with clusters of 24: latest register at 3.085 ns

The builds in one session are not quite those of the trials, since each
is legalized over the one before. N10 routed with no router violation and
+1.34 ns in the flow's final report, and the clock report on its extracted
layout reads 2.607 to 3.013 ns at ss (0.406 ns of skew, memory pins 2.607 to
3.013 ns) and 0.916 to 1.108 ns at ff (0.193 ns).

Sign-off's slack, clock and electrical groups
---------------------------------------------

Sign-off's ``slack``, ``clocks`` and ``electrical`` groups then ran on N6's
routed layout without the hold ECO (``signoff run ... -D layout=build/flow
--only slack,electrical,clocks``). Every setup, hold, pulse width and
period check of the macros passed at every corner, at +0.885 ns of setup
and +0.074 ns of hold, and so did every clock item. The nine pending rows
of the 1.x reads, input holds and ``dout1`` slews failed only because
nothing failed under them any more, and they were removed.

The electrical group first failed on the listed macro pins, which sign-off
holds to the SDC's design limit, and the constraints then had none::

  fail slew/func/tt_025C_1v80: 180 pins over; worst u_noise.u_bank1.u_macro/wmask0[1] 0.1915 ns (at most 0.04),
    ...; listed pins need set_max_transition on the design
  fail slew/func/ss_100C_1v60: 576 pins over; worst u_fb_l1.u_macro/dout0[0] 1.782 ns (at most 0.5)

With a design limit of 1.5 ns the 288 ``dout0`` pins, which the design
leaves unconnected and which the macro drives at 1.78 ns at ss with no
load, still failed. The design limit is now 1.82 ns, the largest slew of
the view's ``dout0`` read table, ``dout0`` is listed with its reason, and
every net that a clock launches stays held to 0.75 ns, or 1.5 ns from the
read port clocks. The group then passed at every corner in both modes::

  slew/func/ss_100C_1v60 | 0 pins over; worst u_fb_l1.u_macro/dout0[0] 1.782 ns (at most 1.82)
  capacitance/func/tt_025C_1v80 | 0 pins over; worst u_noise.u_bank1.u_macro/dout1[3] 3.219 fF (at most 27.56)

No capture register's D pin is over its 1.5 ns on sign-off's extraction.
The reading above with OpenROAD's extraction puts six of them at 1.501 to
1.511 ns, so the margin on the worst ``dout1`` nets is about 0.01 ns either
way.

Clock slew at the pulse registers
---------------------------------

On N10 the same three groups passed slack and electrical, and the clock
group failed on 19 register clock pins at tt, up to 157.74 ps against
150 ps. The hold ECO, which upsizes slow leaf drivers, took that to two,
both pulse registers (158.27 ps at ``u_synthesis.u_bank1.u_clock0.pulse``).
N11 kept a move up the tree only where the register's clock pin stays
within 0.2 ns at ss, and after the ECO three pulse registers were still
over::

  fail slew/func/tt_025C_1v80: 156.78 ps (at most 150), u_fb_l5.u_clock0.pulse$_DFF_PP0_/CLK; 3 of 10467 pins over

The tree builder hangs the early pulse registers of several memories on a
few shared leaves. ``u_fb_l5.u_clock0.pulse`` stood at (60, 76) um and its
leaf, a ``clkinv_16`` already, at (523, 596) um, 980 um away, so no sizing
of the leaf mends its edge. ``flow/port_clock_tree.tcl`` now gives each
pulse register more than 150 um from its leaf a ``clkbuf_8`` of its own
beside it (7 in N12 and N13), and keeps N11's rule, 0.2 ns being the
ECO's own aim for the leaves. N12 placed the buffers after the moves, which left the macro pins
at 2.633 to 3.186 ns at ss after the ECO, 0.553 ns of skew. N13 places them
first and then moves the register or its buffer, which wins back their
delay:

=========================================  ==================  ==================  ==================
Figure after the hold ECO                  N10                 N12                 N13
=========================================  ==================  ==================  ==================
Register clock pins over 150 ps at tt      2 (before the ECO:  none                none
                                           19)
``clk_core`` at ss, skew                   not measured        2.633 to 3.186 ns,  2.668 to 3.054 ns,
                                                               0.553 ns            0.386 ns
Memory clock pins at ss                    not measured        2.633 to 3.186 ns   2.742 to 3.054 ns
``clk_core`` at ff, skew                   not measured        0.944 to 1.134 ns,  0.973 to 1.109 ns,
                                                               0.190 ns            0.136 ns
Sign-off setup, hold                       +1.508, +0.076 ns   +1.525, +0.073 ns   +1.537, +0.074 ns
                                           (before the ECO)
=========================================  ==================  ==================  ==================

Sign-off's ``slack``, ``clocks`` and ``electrical`` groups pass on N13 after
the ECO (``signoff run ... --only slack,electrical,clocks``), and the clock
report of ``make clock-report`` passes in both modes. The floorplan check
passes on N13's routed DEF after the ECO at 44.8% utilization (46.2% with
10 um halos all round), near the 45% target. The rest of sign-off was not
run on it.

The newest RTL
--------------

N14 and N15 placed the RTL of merge bf40b39, which changes the
overlap-add's output data register. N14's first tree, with 32-sink
clusters, had its latest register at 3.162 ns, over the 3.1 ns aim then set.
The flow tried 24 and 20 and built 32 again as the earliest, and that build
came out at 3.633 ns, since it grew over the cells that the other trees had
legalized. The clock report after the ECO then failed::

  func   ss  clk_core    9912     3.216     3.656      3.839   0.440    3.5   0.6  FAIL

The flow now builds the tree again only while it comes out later than
3.2 ns, with clusters of 24, 20, 28 and 16 in turn, and keeps the first that
does not, so no tree is built twice. N15 kept its first tree (3.162 ns) and
after the ECO reads 2.842 to 3.364 ns at ss, 0.522 ns of skew (3.532 ns with
the 5% derate), and 1.015 to 1.242 ns at ff. Sign-off's ``slack``, ``clocks`` and ``electrical`` groups
pass on it after the ECO, at +1.539 ns of setup and +0.032 ns of hold. Its
placed timing gives +1.455 ns of setup slack at ss and no ``clk_core``
endpoint under 5% of the period. Its global route ends 5 tracks over the
adjusted capacity on 5 edges, with free tracks there and no router
violation after detailed routing.

N15's routed design filled 45.7% of the free core after the ECO, over the
45% target, which the routed floorplan check holds as a ceiling. N16 widens
the core from 2,314 to 2,330 um (1.61:1), which gives 116.38 um gaps. None
of its five trees came out within 3.2 ns (3.323, 3.566, 4.066, 3.475 and
3.264 ns for clusters of 32, 24, 20, 28 and 16), and the last was kept.
After the ECO the clock report reads 2.771 to 3.250 ns at ss (3.412 ns
derated), 0.479 ns of skew, and 0.984 to 1.172 ns at ff, and the floorplan
check passes on the routed DEF at 43.9%. Sign-off's groups were not run on
N16.

Worst placed paths
------------------

The placed design of N6 is timed at ss with scan flops, clock gates, the 5%
derates and 0.367 ns of setup uncertainty, with ideal clocks. No
``clk_core`` endpoint has less than 5% of the period (0.611 ns) of slack, so
no RTL path misses 95% of the period. The worst five endpoints:

========  ==================================================  ==================================================
Slack,    Start                                               End
ns
========  ==================================================  ==================================================
+1.528    ``u_fft.u_s6.u_butterfly.out_im[0]``                ``u_fft.u_m3.operand_difference[16]``
+1.649    ``u_fft.u_m3.operand_difference[8]``                ``u_fft.u_m3.product_re[26]``
+1.649    ``u_fft.u_m3.operand_difference[8]``                ``u_fft.u_m3.product_im[26]``
+1.667    ``u_fft.u_s6.u_butterfly.out_re[1]``                ``u_fft.u_m3.operand_difference[15]``
+1.678    ``u_trackers_l1.g_tracker[2].u_tracker.rate[0]``    ``u_trackers_l1.g_tracker[2].u_tracker.prediction[13]``
========  ==================================================  ==================================================

The worst path adds the last butterfly's output into the operand of the
last twiddle multiplier through a carry chain of full adders and majority
gates, which arrives at 9.83 ns against 11.36 ns::

     2    0.007    0.182    0.833    4.366 v _28458_/X (sky130_fd_sc_hd__maj3_1)
     2    0.007    0.181    0.870    5.236 v _28464_/X (sky130_fd_sc_hd__maj3_1)
     2    0.007    0.181    0.870    6.106 v _28469_/X (sky130_fd_sc_hd__maj3_1)
                   0.121    0.000    9.832 v u_fft.u_m3.operand_difference[16]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                                    11.360   data required time

``build/flow/reports/sky130hd/orkney_aj/base/3_place_core_paths.rpt`` holds
the 20 worst paths with every stage after ``make place``.
