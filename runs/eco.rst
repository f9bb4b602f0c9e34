Hold ECO on the routed design
=============================

The signed-off layout met hold in the shift mode at ff by under a
picosecond. The weakest paths run from the L1 sample ports to their capture
registers in ``u_framer_l1``. In the shift mode these inputs get a minimum
input delay of 0 ns against the register nearest the mean ``clk_l1``
arrival, and the capture registers are clocked about 40 ps after that
register, so a port buffer alone is too short a path. Sign-off reported::

  Startpoint: l1_q[7] (input port clocked by clk_l1)
  Endpoint: u_framer_l1.capture_q[7]$_DFF_P_
       1    2.2154    0.0274    0.0439    0.4231 ^ input220/X (sky130_fd_sc_hd__buf_1)
                                          0.0008   slack (MET)

The next four (``l1_q[1]``, ``l1_i[6]``, ``l1_q[2]`` and ``l1_q[3]``) had
3 to 6 ps.

You run the ECO with ``make eco``. It first has sign-off extract the routed
layout (``--only parasitics``), then ``flow/eco.tcl`` reads the routed
database with that extraction at ss and ff and times both modes at both
corners, as sign-off does. It repairs hold to a margin of 0.03 ns without
giving up setup, legalizes the new and resized cells with every other cell
locked, and routes again only the nets on changed cells. The filler cells
and the metal fill are taken out first and drawn again after detailed
routing. The database, DEF and GDS are written under ``build/flow/eco/``.

Result
------

Hold repair added 31 buffers (28 ``clkbuf_1``, two ``buf_2`` and one
``buf_1``) and changed the port buffer ``input218`` from ``buf_1`` to
``clkbuf_2``. Twenty-one of the buffers sit on the 16 L1 capture inputs. The
other ten went on ``clk_core`` paths that already met the margin, among them
the detector's ``bin`` registers and one read address of the noise table,
because the repair keeps some slack in hand beyond the margin. No existing
cell moved. Of 57 nets routed again, detailed routing left 7 violations
after its first pass and none after the second, and no antenna violation. The ECO took 32 s on 8 threads, and the GDS 18 s.

The whole sign-off of the repaired layout (``-j 8``) ended in
``SIGNOFF PASS`` after 16 minutes::

  PASS  slack        45 of 45 items passed, 263 s
  PASS  routing      6 of 6 items passed, 302 s
  PASS  lvs          12 of 12 items passed, 676 s
  PASS  drc          3 of 3 items passed, 957 s
  SIGNOFF PASS orkney_aj: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures below are sign-off's, for the layout before and after the ECO.

=====================================  ==========  ==========
Figure                                 Before      After
=====================================  ==========  ==========
Hold slack, ``shift``, ff              +0.0008 ns  +0.0562 ns
Hold slack, ``shift``, tt              +0.0387 ns  +0.1243 ns
Hold slack, ``func``, ff               +0.1141 ns  +0.1270 ns
Setup slack, ``func``, ss              +1.5203 ns  +1.5203 ns
Setup slack, ``shift``, ss             +4.0204 ns  +4.0204 ns
Instances other than filler cells      51,938      51,969
Router violations                      0           0
=====================================  ==========  ==========

The worst shift path at ff is now ``l1_i[5]`` to
``u_framer_l1.capture_i[5]`` through ``hold10230``. The flow's own figure
after repair was +0.0567 ns there, 0.5 ps from sign-off's.

The project's own checks passed on the repaired layout too: the clock
report, recovery and removal on every asynchronous reset pin (worst removal
+0.147 ns at ff, as before), the floorplan check, the scan shift through all
eleven chains and the four-state check after reset.

``make signoff`` now runs ``make eco`` after the layout, and sign-off and
the project's own layout checks read the repaired layout in
``build/flow/eco/``. ``make eco`` rebuilt from the routed database gave a DEF
and GDS equal to the ones that were signed off, and a second whole sign-off
of ``build/flow/eco/`` through the committed configuration also passed, with
the same figures. To judge the layout before the ECO, you give sign-off
``-D layout=build/flow``.

Sign-off's DRC notes that density was not checked, so the metal fill drawn
again by the ECO has been checked for spacing but not for density. The
hand-off views are still written from ``build/flow/final.def``, the layout
before the ECO.

Clock leaf slew
---------------

From run F2 on, the tree builder fills leaf clusters of up to 64 sinks, and
it sizes their drivers on placement estimates. Once routed, a dozen
register clock pins of F2 came to 156 ps of slew at tt, and 30 of F3 to
163 ps, against sign-off's 150 ps::

  fail slew/func/tt_025C_1v80: 163.38 ps (at most 150), u_detector.sample_re[1]$_DFF_P_/CLK; 30 of 8725 pins over

The worst leaf was a ``buf_4`` driving 12 registers of ``u_detector``, at
0.268 ns at ss. Before the hold repair, the ECO now upsizes each leaf driver
whose register clock pins read more than ``ECO_CLOCK_SLEW`` at ss to the
smallest cell of its family with twice the drive. The rest of the ECO
handles the resized cells as before.

===================================  ============  ==========  ==========
Figure, run F3                       No upsizing   0.22 ns     0.20 ns
===================================  ============  ==========  ==========
Leaf drivers upsized                 0             13          193
Worst register clock pin slew, tt    163.4 ps      141.5 ps    133.4 ps
Setup slack, ``func``, ss            -             +1.747 ns   +1.714 ns
Hold slack, ``shift``, ff            -             +0.044 ns   +0.044 ns
Hold slack, ``func``, ff             -             +0.123 ns   +0.098 ns
``clk_core`` insertion, ss, derated  2.946 ns      2.946 ns    2.947 ns
===================================  ============  ==========  ==========

Many leaves stand between 0.20 and 0.22 ns at ss, so the lower aim upsized
fifteen times as many. The flow's setting is 0.20 ns, which leaves 17 ps under the limit in
place of 9 ps, for 1,300 um\ :sup:`2` of cell area.

In run H2 the tree drove many 64-sink clusters from ``clkbuf_16`` leaves.
The first release build stopped there, since no cell of that family has
twice its drive. The ECO now takes the largest stronger cell when none has
twice the drive, and keeps a leaf that is already the largest, which
sign-off's slew check then judges. H2 kept 14 such leaves at 0.20 to
0.24 ns at ss and failed that check with 158 ps at tt, which the smaller
clusters of the next run answer.
