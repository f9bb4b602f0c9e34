Hand-off views of release 2.0
=============================

Release 2.0 hands Orkney-AJ over as one flat block with nine 32x256
macros. ``make signoff`` writes its views with ``make handoff-views`` from
the repaired database, and ``make release-2.0`` copies the text views into
``release-2.0/``. This record covers the views written from the routed
database of the last full build of RTL 0a72397 (routed DEF
``7e62c545399f``, whose sign-off figures are those of run M5: setup
+0.951 ns at ss, hold +0.103 ns at ff). The layout, the ECO and sign-off
were not run again. Every command ran in this checkout with the build
folder of that run as ``P``::

  V="HANDOFF_DEF=$P/flow/eco/final.def HANDOFF_GDS=$P/flow/eco/final.gds HANDOFF_VIEWS=$P/flow/views"
  make handoff-views $V HANDOFF_THREADS=3          # 5 min 27 s
  make handoff-sdc-check $V HANDOFF_SIGNOFF=$P/signoff/orkney_aj
  make handoff-model-check $V
  make handoff-check-demo $V
  make handoff-model-check-demo $V HANDOFF_THREADS=3
  make handoff-sdc-check-demo $V HANDOFF_SIGNOFF=$P/signoff/orkney_aj
  make release-2.0 $V RELEASE_RUN="pass5 trial"

Findings and fixes
------------------

The list of timing models and the constraint check's runs were written out
by hand and left out the shift mode at tt, which sign-off times. Both lists
now come from the modes and corners, and the hand-off check fails when a
mode lacks a model at a corner.

The models of 2.0 were written with the 18 port clocks declared, as they
must be, but the writer carried each macro's pulse widths to ``clk_core``'s
own phases, although the macros see their port clocks, whose phases are
each a whole ``clk_core`` cycle. The functional model at ss asked for a
low phase that ``clk_core`` does not have, and a chip timed with it would
see a false pulse-width failure at the block's clock pin::

  clk_core min_pulse_width, func ss: rise 3.24194 ns, fall 7.65274 ns
  FAIL func_ss_100C_1v60: the model misses the low pulse at u_block/clk_core: 7.6527 ns needed, 6.1397 ns given

The session that writes a model now counts the port clocks (18, one on
each macro clock pin), stops on any pulse width that the block misses,
and then takes the macros' pulse widths out of the model, which changes
only the two pulse-width tables of ``clk_core``. In that session the
macros' worst pulse check is met against its port clock (``u_fb_l1``
``clk1`` low, 7.600 ns needed, 12.165 ns given). Expressed in
``clk_core`` cycles the macros need at most about 7.65 ns, under the
models' minimum period of 10.578 ns at ss. The model check now also times
the pulse widths and periods at each clock pin, of the flat block and of
the model, and counts the port clocks of the flat block.

Each model and each SPEF file is written in a session with one corner's
cells and memory view, and the model logs show one of each. The session
that resolves the constraints loads all three corners, but only to choose
each clock's reference register, and writes no delay of its own. Written
as a trial with ss and ff loaded, the ff model took the ss minimum period
(10.578 ns for 3.515 ns) and the ss slew index, so that arrangement stays.

The ``clk_core`` pin reaches 1 um past the north edge, because the pin
script centers its 2 um shape on the die edge. The abstract writer grew
every obstruction as far (to 1,507 um on a 1,506 um outline), which would
have covered the chip's only way into that pin. The writer now clips the
obstructions to the outline. The pin itself is unchanged, and the
hand-off check notes it.

The hand-off check now also finds the PLL keep-out from the floorplan
settings and the routed rows, (1,777.44, 992.80) to (2,390, 1,506) um, and
requires the abstract to obstruct it on li1 and met1 to met5 with no pin
inside. It holds the scan chain list to every flip-flop of the netlist,
once, and to the eleven excision-flag registers by name, and the two
netlists to their tap and fill cells. ``SHA256SUMS`` now covers every view
and is checked against each file.

Results
-------

The "before" column is the views that ``make signoff`` wrote in that run,
checked with the new checks.

===================================  ==========================  ==========================
Figure                               Before                      After
===================================  ==========================  ==========================
Timing models                        5 (no shift at tt)          6
``clk_core`` pulse, func ss model    3.242 ns high, 7.653 ns     1.080 ns high, 1.637 ns
                                     low                         low
Abstract obstructions, top edge      1,507 um                    1,506 um
Views in ``SHA256SUMS``              6                           16
``make handoff-check``               FAIL, 3 findings            PASS
``make handoff-model-check``         FAIL, 1 finding             PASS
``make handoff-sdc-check``           5 runs                      6 runs, all passed
===================================  ==========================  ==========================

The constraint files, the netlists and the scan chain list came out byte
for byte as before, and each SPEF file equals sign-off's extraction apart
from its date line. The model check found every port within 10.1 ps of the flat block (at
``l1_i[3]``, func and shift at ss) against its 30 ps tolerance, and no
pulse-width or period check failing in either. The constraint check read
the same 578 constraints as sign-off in each of the six runs, with worst
slacks equal to sign-off's and no endpoint more than 3.7 ps apart (shift
at ss). The scan chain list holds all 10,467 flip-flops. The flag
registers sit on chain 2 (positions 197, 198, 735, 903 and 904) and on
chain 10 (24, 26, 28, 56, 57 and 60).

Demonstrations
--------------

======================================  =========================================================
Bad input                               Finding
======================================  =========================================================
abstract without its met3 obstruction   ``orkney_aj.lef leaves the keep-out ... open on met3``
scan list without                       ``leaves out 1 of the 11 excision-flag registers``
``u_ring.excision_flags[1]``
no shift model at tt                    ``no timing model is written for shift_tt_025C_1v80``
model written with the macros' pulse    ``the model misses the low pulse at u_block/clk_core``
widths                                  (7.6527 ns needed, 6.1397 ns given)
``port_fb_l1_read`` left out of the     ``17 port clocks, 18 macro clock pins``
functional constraints (model check)
``port_fb_l1_read`` left out of the     ``82 endpoint checks that sign-off times are untimed``
functional constraints (SDC check)
======================================  =========================================================

Not done
--------

- ``release-2.0/`` was written once from these views, as a trial, and
  removed. The release copy is made from the closing run.
- Sign-off's configuration has no ``[[rebuilt]]`` entries for
  ``release-2.0/`` yet, so nothing holds the released copies to a rebuild.
- The integration notes still give the 1.x keep-out box, macros and pulse
  widths.
- The ``clk_core`` pin still reaches 1 um past the outline in the layout.
