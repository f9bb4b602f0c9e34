Orkney-AJ integration notes
===========================

Orkney-AJ is one flat hard block, ``orkney_aj``, in sky130hd. Its die is
2,190 by 1,350 um with six SRAM macros inside, and its north-east corner is
kept free for the core PLL. You connect the two front ends on the west edge,
the correlators on the east edge, the PLL's clock on the north edge and the
register ring, resets and scan on the south edge. The ports and their
protocols are in ``doc/interface.rst``, the layout in ``doc/floorplan.rst``
and the reset and stop sequence in ``doc/reset_and_stop.rst``.

This page describes releases 1.0 and 1.1, whose views are in ``release/``
and ``release-1.1/`` and which rebuild from commit c98ed62. Revision 2.0,
which the head builds, is not released: it has nine macros on a larger
outline (``doc/floorplan.rst``) and reads 0x0A20 from ``ID``, and its
integration notes come with its release.

The figures on this page come from run H3, the release layout. Every
layout stage of H3 ran at commit c1a9ebf, its ECO repaired the routed
layout, and the views under ``release/`` were written from it.

Hand-off views
--------------

``make handoff-views`` writes the views of the repaired layout to
``build/handoff``, and ``make release-views`` copies the LEF, the SDC files,
the timing models and the scan chain list into ``release/`` (see
``release/README.rst``):

=======  ======================================  ===============================================================
View     Files                                   Contents
=======  ======================================  ===============================================================
GDS      ``orkney_aj.gds``                       the block with the SRAM macros merged in
LEF      ``orkney_aj.lef``                       outline, pins, and obstructions on every layer over the outline
netlist  ``orkney_aj.v``, ``orkney_aj.pg.v``     routed netlist with the scan chains stitched, the second with
                                                 supply pins and every physical cell
SPEF     ``orkney_aj_<corner>.spef``             parasitics of the routed block at ss, tt and ff
Liberty  ``orkney_aj_<mode>_<corner>.lib``       timing model of each mode and corner (see "Timing models")
SDC      ``orkney_aj_func.sdc``, ``_shift.sdc``  stand-alone constraints of each mode (see "Constraints")
scan     ``scan_chains.csv``                     registers of each chain in shift order (see "Scan")
=======  ======================================  ===============================================================

The netlists, the GDS and the SPEF files are not kept in the repository.
``release/SHA256SUMS`` holds their checksums, the SPEF files' without their
``*DATE`` line, so you can check the files that you receive against the
release. The Makefile builds every view from a clean checkout. The kit gives
the SRAM macros a typical view only, so every figure that includes a macro
path is an estimate (see "SRAM macros").

Pins
----

Each signal pin lies on the edge that faces its neighbor. The table gives
every pin or bus with its layer and the center of its shape, measured from
the south-west corner of the die. West and east pins are 0.8 by 0.3 um on
met3, and south pins 0.14 by 0.485 um on met2. The ``clk_core`` pin is 0.28
by 2.0 um on met2, centered on the north edge.

======================  ======  =====  =====  ====================  ================
Pin                     Dir     Edge   Layer  x, um                 y, um
======================  ======  =====  =====  ====================  ================
``l1_q[7:0]``           input   west   met3   0.40                  816.34 to 836.74
``l1_i[7:0]``           input   west   met3   0.40                  820.42 to 835.38
``clk_l1``              input   west   met3   0.40                  814.98
``l1_stop_ack``         output  west   met3   0.40                  664.02
``l1_stop_req``         input   west   met3   0.40                  662.66
``l5_q[7:0]``           input   west   met3   0.40                  488.58 to 511.70
``l5_i[7:0]``           input   west   met3   0.40                  489.94 to 510.34
``l5_stop_ack``         output  west   met3   0.40                  495.38
``l5_stop_req``         input   west   met3   0.40                  491.30
``clk_l5``              input   west   met3   0.40                  487.22
``clk_core``            input   north  met2   1,607.37              1,350.00
``cor_l1_i[7:0]``       output  east   met3   2,189.60              523.94 to 574.26
``cor_l1_q[7:0]``       output  east   met3   2,189.60              538.90 to 567.46
``cor_l1_valid``        output  east   met3   2,189.60              547.06
``cor_l5_i[7:0]``       output  east   met3   2,189.60              517.14 to 545.70
``cor_l5_q[7:0]``       output  east   met3   2,189.60              522.58 to 537.54
``cor_l5_valid``        output  east   met3   2,189.60              488.58
``scan_in[10:0]``       input   south  met2   109.71 to 1,093.19    0.24
``scan_out[10:0]``      output  south  met2   110.63 to 1,090.43    0.24
``rst_l1_n``            input   south  met2   561.43                0.24
``rst_l5_n``            input   south  met2   571.55                0.24
``rst_core_n``          input   south  met2   715.99                0.24
``scan_mode``           input   south  met2   752.79                0.24
``scan_en``             input   south  met2   1,017.75              0.24
``rst_ring_n``          input   south  met2   1,094.11              0.24
``clk_ring``            input   south  met2   1,533.87              0.24
``ring_in_data[7:0]``   input   south  met2   1,534.79 to 1,541.23  0.24
``ring_in_valid``       input   south  met2   1,542.15              0.24
``ring_out_data[7:0]``  output  south  met2   1,543.07 to 1,549.51  0.24
``ring_out_valid``      output  south  met2   1,550.43              0.24
======================  ======  =====  =====  ====================  ================

``make pin-table`` writes this table from the routed DEF to
``build/pins/pin_table.rst``, with one line per pin in
``build/pins/pins.csv``. It fails on a pin that lies on no edge or in a
corner. ``PIN_DEF`` selects another layout.

Clocks
------

==============  ===========  ============================  =====================  ===================
Clock           Frequency    Source                        Pin                    Limit, ns
==============  ===========  ============================  =====================  ===================
``clk_core``    81.84 MHz    on-chip PLL                   north, x = 1,607.37    3.5 insertion,
                                                                                  0.6 skew
``clk_l1``      10.23 MHz    L1/E1 front end, forwarded    west, y = 814.98       3.0, 0.5
``clk_l5``      10.23 MHz    L5/E5a front end, forwarded   west, y = 487.22       3.0, 0.5
``clk_ring``    16.368 MHz   TCXO                          south, x = 1,533.87    3.0, 0.5
==============  ===========  ============================  =====================  ===================

The trees were measured on run H3 with the project's clock report (``make
clock-report``), with a ``sky130_fd_sc_hd__buf_4`` driving each clock port
and the parasitics extracted at each corner. The table gives the earliest
and latest arrival at the clock pins of the registers and macros, without
derates. Both modes give the same figures.

=============  ======  ==============  =========  ==============  =========
Clock          Sinks   ss, ns          ss skew    ff, ns          ff skew
=============  ======  ==============  =========  ==============  =========
``clk_core``   8,200   2.396 to 2.588  0.192      0.880 to 0.954  0.074
``clk_l1``     173     1.319 to 1.334  0.016      0.496 to 0.513  0.017
``clk_l5``     173     1.060 to 1.083  0.023      0.407 to 0.429  0.022
``clk_ring``   203     1.474 to 1.598  0.123      0.542 to 0.584  0.042
=============  ======  ==============  =========  ==============  =========

With the 5% late derate the latest arrival at ss is 2.717 ns on
``clk_core`` and 1.678 ns on ``clk_ring``. The clock report covers ss and
ff only. The timing models give the insertion that your clock tree balances
against.

Sign-off reads the trees on its own extraction and gave these figures for
run H3 in both modes:

==============================================  ==========  ==========
Figure                                          Run H3      Limit
==============================================  ==========  ==========
``clk_core`` mean arrival at ss                 2.502 ns
``clk_core`` skew at ss                         0.184 ns    0.6 ns
``clk_core`` port registers from the mean, ss   0.069 ns    0.5 ns
clock pin slew at tt, worst of 8,725 pins       128.6 ps    150 ps
==============================================  ==========  ==========

The port register farthest from the mean is ``u_ola_l1.result_i[2][12]``,
and the worst slew is at a register of
``u_trackers_l1.g_tracker[2].u_tracker``.

The block times every crossing as asynchronous, so the phases are free. The
rates are not free. The band clocks must run at exactly one eighth of
``clk_core`` over the long term, which holds when the front ends and the PLL
share the receiver's TCXO. A band clock that runs faster fills the band's
frame queue, and the band then raises its overrun flag and restarts itself.
A band clock may stop only while the band acknowledges a stop request.

Port timing
-----------

=====================================  ===================  ===============================================
Ports                                  Clock                Budget at the pin
=====================================  ===================  ===============================================
``l1_i``, ``l1_q``                     ``clk_l1``           data changes 6 to 39 ns after the clock rises
``l5_i``, ``l5_q``                     ``clk_l5``           data changes 6 to 49 ns after the clock rises
``cor_*``                              ``clk_core``         output delay 5.5 ns, from a register
``ring_in_*``                          ``clk_ring``         input delay 30 ns
``ring_out_*``                         ``clk_ring``         output delay 30 ns, from a register
``lX_stop_req``, ``rst_*``             none                 asynchronous, synchronized inside
``lX_stop_ack``                        ``clk_core``         level from a register, synchronize it
``scan_in``, ``scan_out``              chain clock          a fifth of the period each way
``scan_mode``, ``scan_en``             none                 static in functional mode
=====================================  ===================  ===============================================

The output and ring budgets count from the mean clock arrival at the block's
port registers. Inputs are driven as by a ``sky130_fd_sc_hd__buf_4`` and
outputs are loaded with 20 fF in the block's sign-off.

Modes
-----

The block has two modes, each with its own constraints file in
``constraints/``:

=========  =============================================  ==================  ===========================
Mode       Clock periods                                  Case settings       Other ports
=========  =============================================  ==================  ===========================
``func``   ``clk_core`` 12.218 ns, band clocks 97.75 ns,  ``scan_en`` = 0     budgets as in "Port timing"
           ``clk_ring`` 61.094 ns
``shift``  all four clocks 50 ns (20 MHz)                 ``scan_mode`` = 1,  10 ns in and out
                                                          ``scan_en`` = 1
=========  =============================================  ==================  ===========================

In ``func`` you hold ``scan_mode`` low. The constraints time it like a
reset, with its wires bounded to one ``clk_core`` period and no hold check,
so change it only between test phases. In ``shift``, ``scan_mode`` high
holds every reset released, and ``scan_en`` high opens every clock gate
through its test input and selects the scan input of every flop. Both modes
take 3% of each period as setup uncertainty and 50 ps for hold.

Constraints
-----------

``make handoff-views`` writes one self-contained SDC for each mode,
``orkney_aj_func.sdc`` and ``orkney_aj_shift.sdc``. Each holds the mode's
clocks, uncertainty, case settings, slew limit, port budgets, crossing
bounds and exceptions in plain SDC, with the reason for each above it. It
sources no file and uses no Tcl variable or condition. A script reads the
block's own constraints on the routed layout with the parasitics of all
three corners and writes out every command that they ran.

The port budgets of the outputs, the ring, the scan ports and, in shift,
the sample inputs count from the mean clock arrival at the block's
registers. In the file each of these budgets names one register of its
clock with ``-reference_pin``. That register is the one nearest the mean
arrival at every corner, so you get the right arrival at each corner from
one file when you time the block with its netlist and the SPEF of that
corner. The header of each file lists the mean arrival and the reference
register's own at every corner. In run H3 they differ by at most 4.8 ps,
on ``clk_ring`` at ss.

============  ======  ======  ======  =====================================================
Clock         ss, ns  tt, ns  ff, ns  Reference pin
============  ======  ======  ======  =====================================================
``clk_core``  2.5018  1.4175  0.9601  ``u_fft.u_s2.u_butterfly.delay_im[20][14]$_DFF_P_/CLK``
``clk_l1``    1.3299  0.7684  0.5258  ``u_framer_l1.capture_i[4]$_DFF_P_/CLK``
``clk_l5``    1.0889  0.6342  0.4407  ``u_framer_l5.u_fifo.storage[3][11]$_DFFE_PP_/CLK``
``clk_ring``  1.5337  0.8571  0.5775  ``u_ring.u_status_sync.target_data[2]$_DFFE_PP0P_/CLK``
============  ======  ======  ======  =====================================================

The arrivals are means over each clock's registers in run H3, with the
drivers and derates of the block's sign-off. The reference pins change with
every layout, so take the SDC that was written with the netlist you use.

The files set no port driver, load or derate, because your timer sets these
for your own drivers, wires and on-chip variation. The block was signed off
with a ``sky130_fd_sc_hd__buf_4`` on every input, 20 fF on every output, a
5% derate on cells and nets and 10% on the SRAM macros, which have a
typical view only. Note that ``set_max_transition 0.75 [current_design]``
applies to the whole design when you read the file at the top. Scope it to
the block's instance if your own limit differs.

``make handoff-sdc-check`` times the hand-off netlist with each file, the
sign-off SPEF of each corner and sign-off's drivers, loads and derates, and
compares it with the sign-off run of the same layout. It fails if the worst
setup or hold slack or any endpoint's slack differs by more than 10 ps, if
an endpoint is timed in one run only, or if the constraints as the timer
holds them differ in any line apart from the reference pins. In run H3 all
40,083 functional and 36,251 shift endpoint checks agreed within 4.8 ps, and
the 379 constraints as read matched sign-off's in every run:

======  ==============  ======  ==============  ==========  ==========
Mode    Corner          Check   Sign-off, ns    Own, ns     Difference
======  ==============  ======  ==============  ==========  ==========
func    ss_100C_1v60    setup   1.0093          1.0093      0.0 ps
func    ss_100C_1v60    hold    0.3497          0.3497      0.0 ps
func    tt_025C_1v80    setup   5.0351          5.0351      0.0 ps
func    tt_025C_1v80    hold    0.1910          0.1910      0.0 ps
func    ff_n40C_1v95    setup   5.1298          5.1298      0.0 ps
func    ff_n40C_1v95    hold    0.1139          0.1127      -1.2 ps
shift   ss_100C_1v60    setup   4.4018          4.4018      0.0 ps
shift   ss_100C_1v60    hold    0.3473          0.3478      0.5 ps
shift   ff_n40C_1v95    setup   5.5615          5.5615      0.0 ps
shift   ff_n40C_1v95    hold    0.0670          0.0673      0.3 ps
======  ==============  ======  ==============  ==========  ==========

``HANDOFF_SDC_DROP=func:26`` leaves line 26 of the functional file out of a
copy (the hold uncertainty). On run H3 the check then failed at ss, where
the worst hold slack read 50.0 ps more than sign-off's and 20,022 endpoint
slacks differed by more than 10 ps. On run F3, whose files had the same 93
functional and 90 shift command lines, the check failed with each of them
left out in turn at ss. Lines that move no slack, such as the slew limit,
fail in the comparison of the constraints as read.

Timing models
-------------

The hand-off folder holds one Liberty model for each mode and corner:
``orkney_aj_func_ss_100C_1v60.lib``, ``orkney_aj_func_tt_025C_1v80.lib``,
``orkney_aj_func_ff_n40C_1v95.lib``, ``orkney_aj_shift_ss_100C_1v60.lib`` and
``orkney_aj_shift_ff_n40C_1v95.lib``. The library is named as its file and
holds the cell ``orkney_aj``. Each model was written in a session with only
its corner's cells loaded, from the mode's stand-alone SDC and that
corner's SPEF, so no port driver is counted into its arcs.

==========================  ========================================================================
Pins                        Contents of the model
==========================  ========================================================================
other inputs                setup and hold arcs against the clock of the capturing registers
outputs                     clock-to-output arcs, early and late, over clock slew and load
clock pins                  insertion delay (min and max clock tree path), pulse width, period
every pin                   the capacitance of the whole port net, slew and load limits
resets, stop requests       no arc
``scan_mode``               no arc
stop acknowledges           a clock-to-output arc from ``clk_core``
==========================  ========================================================================

The arcs hold the corner's delays without any derate or clock uncertainty.
Set your own uncertainty on the clocks and derate the block's instance as
your own cells, and nothing is counted twice. A 5% late derate on the
instance derates its clock-to-output arcs as the block's sign-off derated
those paths. A setup or hold arc nets the input path against the block's
clock insertion, so a derate on it does not reproduce the block's own. In
the flat functional timing of run H3 at ss, the block's derates took up to
114 ps from the sample inputs, 0.23 ns from the ring inputs and 0.32 ns
from the ``clk_core`` scan inputs, whose budgets count from a register's
arrival. Keep that margin at the inputs, or time the block flat with the
netlist, the SPEF and the stand-alone SDC.

Your clock tree balances against the insertion that each model gives. The
figures below are the model's rise insertion in run H3 for an ideal edge at
the block's pin, and both modes give the same. With a
``sky130_fd_sc_hd__buf_4`` driving ``clk_core``, the clock report under
"Clocks" reads 0.29 to 0.32 ns more at ss.

=============  ==============  ==============  ==============
Clock          ss, ns          tt, ns          ff, ns
=============  ==============  ==============  ==============
``clk_core``   2.079 to 2.300  1.180 to 1.313  0.801 to 0.889
``clk_l1``     1.105 to 1.120  0.634 to 0.650  0.433 to 0.448
``clk_l5``     0.963 to 0.981  0.560 to 0.579  0.388 to 0.407
``clk_ring``   1.396 to 1.479  0.779 to 0.828  0.527 to 0.557
=============  ==============  ==============  ==============

The resets, the stop requests and ``scan_mode`` enter synchronizers, so the
models give them no arc and your timer times nothing into them. Inside the
block each of their wires reaches every synchronizer within 6.109 ns, half
a ``clk_core`` period. You must hold each reset low for at least its
minimum length (``doc/reset_and_stop.rst``), hold each stop request until
its acknowledge has risen and keep it low until the acknowledge has fallen,
and change ``scan_mode`` only between test phases. The stop acknowledges
leave a ``clk_core`` register. Their arc tells when the level changes, and
the front end synchronizes it, so give them no output delay.

``make handoff-model-check`` puts each model in a small top netlist, gives
its ports the mode's budgets, counted from the clock ports with the
reference arrival added, and compares every port's setup and hold slack with
the flat block's, both without derates. It fails where one differs by more
than 30 ps. A Liberty pin holds the port net as one capacitance, which is
close to the flat timing only while the net is short. The flow places each
input port's buffer beside its pin, and in run H3 no port differed by more
than 7.5 ps. That difference is at ``cor_l5_i[7]`` at ss, where the model
reads less setup slack. At tt no port differed by more than 3.2 ps, and at
ff by more than 3.1 ps. The tolerance leaves room for the lumped port nets,
while a model of another corner misses it by far, because the worst slacks
of any two corners in the table differ by more than 0.1 ns.

===========  ===========  ============  ===========  ============
Model        Setup, flat  Setup, model  Hold, flat   Hold, model
===========  ===========  ============  ===========  ============
func, ss     4.6006       4.5964        0.7091       0.7087
func, tt     5.4244       5.4224        0.3315       0.3310
func, ff     5.7702       5.7679        0.1801       0.1800
shift, ss    36.0231      36.0178       0.4980       0.4962
shift, ff    37.6850      37.6826       0.1268       0.1259
===========  ===========  ============  ===========  ============

The table gives the worst port slack in ns of run H3 over the 106 ports that
have a budget.

Scan
----

The layout flow swaps every flop for a scan flop and stitches 11 chains by
location after placement. No chain mixes clocks. You shift a chain with
``scan_mode`` and ``scan_en`` high, at up to 20 MHz on its own clock. The
chains of run H3 hold all 8,725 scan flops:

=====  ============  =====  ==================  ===================
Chain  Clock         Flops  ``scan_in``, x um   ``scan_out``, x um
=====  ============  =====  ==================  ===================
0      ``clk_core``  1,022  1,093.19            836.51
1      ``clk_core``  1,022  843.87              1,088.59
2      ``clk_core``  1,022  1,091.35            110.63
3      ``clk_core``  1,022  109.71              555.91
4      ``clk_core``  1,022  554.99              1,089.51
5      ``clk_core``  1,022  1,085.83            1,090.43
6      ``clk_core``  1,022  1,086.75            840.19
7      ``clk_core``  1,022  765.67              111.55
8      ``clk_l1``    173    520.03              123.51
9      ``clk_l5``    173    559.59              112.47
10     ``clk_ring``  203    1,092.27            1,087.67
=====  ============  =====  ==================  ===================

The pins are on the south edge, and their order changes with every layout.
The lengths were traced through the routed DEF by the floorplan check
(``make routed-floorplan``), and the scan shift check gave the same lengths
on the final netlist of H3. That check (``tb/scan_tb.sv``, run by ``make
netlist-checks``) shifts a pattern through the chains of one clock at a
time in the simulator, with only that clock running, and measures each
chain's length from the pattern.

``release/scan_chains.csv`` lists every register of each chain by its
position, counted from 0 at the flop next to ``scan_in``. The list was
traced through the hand-off netlist. Each chain passes through an even
number of inverting cells (2 to 96), so a pattern leaves ``scan_out`` as it
entered ``scan_in``. The list does not give the polarity at each register.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its grid has met1 rails
(0.48 um) along the rows, vertical met4 straps and horizontal met5 straps:

=====  ==========  ====================  ===========================================
Layer  Width, um   Pitch of one net, um  Placement
=====  ==========  ====================  ===========================================
met4   1.6         54.28                 ``VSS`` and ``VDD`` straps 27.14 um apart
met5   1.6         27.2                  ``VSS`` and ``VDD`` straps 13.6 um apart,
                                         each ending in a pin on the die edge
=====  ==========  ====================  ===========================================

Over each macro the met5 straps are joined to the macro's met4 ring. The
macros' own supply pins, ``vccd1`` and ``vssd1``, are joined to ``VDD`` and
``VSS`` inside the block.

The chip feeds the block only at the pins of the met5 straps, 1.6 by 1.6 um
each. The straps above the keep-out's lower edge end at its west side, so
the east edge has pins only below it:

=======  ====  =====  ====  =========  =================  =========
Supply   Edge  Layer  Pins  Width, um  Centers, um        Pitch, um
=======  ====  =====  ====  =========  =================  =========
``VDD``  west  met5   47    1.60       59.84 to 1,311.04  27.20
``VDD``  east  met5   31    1.60       59.84 to 875.84    27.20
``VSS``  west  met5   47    1.60       46.24 to 1,297.44  27.20
``VSS``  east  met5   31    1.60       46.24 to 862.24    27.20
=======  ====  =====  ====  =========  =================  =========

Connect every one of these pins. Sign-off's static IR analysis takes all 78
pins of each net as ideal supplies. The hand-off LEF obstructs met5 over the
whole outline, so your grid must reach the pins from outside the block, for
example with a met4 or met5 ring that touches each of them.

Sign-off holds the static IR drop inside the block to 3% per rail, measured
from these pins with each of the six SRAM macros counted at 6 mW and the
cells at the activity of the testbench's workload run (122.5 mW in all at
tt in run H3). In run H3 it measured 0.561% (10.1 mV) on ``VSS`` and 0.547%
(9.85 mV) on ``VDD``. Both peaks lie at ``clk_core`` leaf buffers near the
north edge, 140 to 170 um west of the keep-out, where the met5 straps are
fed from the west edge only. The figure is an estimate, because the
macros' power is the stated 6 mW and not a value of their views. Your
grid's drop up to the pins adds to the block's, so the chip's budget must
leave the block its 3%.

Keep-out
--------

The PLL keep-out is the box from (1,627.02, 889.44) um to the north-east
corner of the die at (2,190, 1,350) um, 562.98 by 460.56 um. Inside the core
it spans a quarter of the width and a third of the height, rounded outward
to whole sites and rows. Through placement and routing a placement blockage
and routing obstructions on li1, met1, met2, met3, met4 and met5 covered the
box. The floorplan check finds no cell, row, signal wire, supply strap or
pin inside it in run H3.

The routed DEF does not carry these obstructions, because the flow removes
them when it writes its final DEF. The hand-off LEF obstructs every layer
over the whole outline, which closes the keep-out as well. Place the PLL in
or beside the keep-out, and route nothing of your own over the block.

SRAM macros
-----------

The kit gives the six macros a Liberty view at tt, 1.80 V and 25 C only.
The project characterizes its own views of the three macro types at ss,
1.60 V, 100 C and ff, 1.95 V, -40 C on the kit's layouts, extracted with
capacitance only (``char/lib``, ``runs/sram_read.rst``), and sign-off
times both releases with them. The macros drive ``dout1`` after the falling
edge of their clock, which leaves each read half a ``clk_core`` period
(6.109 ns).

At ss the macros read in 7.7 to 8.2 ns at the block's loads, so every read
misses by up to 4.06 ns, and the macros need a longer clock low phase and
period than ``clk_core`` gives. At ff they read in 3.4 to 3.8 ns and
return ``dout1`` to zero 1.9 to 2.1 ns after the rising edge, and their
inputs need 0.10 to 0.32 ns of hold, which 69 macro inputs miss by up to
0.147 ns. The timing models of ``release/`` and ``release-1.1/`` carry
the macros' pulse widths and period at the clock port (18.66 ns at ss), so
a chip timed with them sees that the block does not run at 81.84 MHz at ss.

What you provide
----------------

- ``clk_core`` from the PLL on the north pin, 19.65 um west of the keep-out,
  and the PLL itself in or beside the keep-out.
- The two forwarded band clocks and their samples on the west edge, with the
  rate relation under "Clocks", and front ends that follow the four-phase
  stop handshake.
- ``clk_ring`` and the neighboring ring nodes. Orkney-AJ is node 5 and adds
  two ``clk_ring`` cycles to the ring's latency.
- Resets held for at least their minimum lengths, and ``scan_mode`` and
  ``scan_en`` low in functional mode.
- Supply at every met5 pin on the west and east edges, with the drop of your
  grid up to them kept within the chip's own share.

Open items
----------

- The SRAM reads at ss, 1.60 V, 100 C miss, and no layout can meet them,
  because each macro reads only while its clock is low. ``doc/spec.rst``
  proposes, for review, a read structure with a low phase of 18.3 ns for
  each port. The holds into the macros at ff miss by up to 0.147 ns.
  Both stand in ``signoff/pending``.
- The static IR drop rests on the stated 6 mW per macro.

The release run rebuilt H3 from a clean checkout and ran every group of
sign-off, the testbench, coverage, mutants, gate-level simulation and the
comparison of the committed views with the rebuilt ones included, and
passed with ``--release`` (``doc/release.rst``). Global routing ends with no
overflow, the clock pin slew at tt is 128.6 ps against its 150 ps limit,
the restart test passed in gate-level simulation of the routed netlist, and
the timing model of every mode and corner agrees with the flat block within
7.5 ps. The worst setup slack is 1.009 ns at ss and the worst hold slack
0.067 ns at ff in the shift mode. That run timed the macros with the kit's
typical view at every corner. Timed with the project's views, the same
layout misses only the macro paths above, and sign-off ends open
(``runs/signoff.rst``).

Revision 1.1
------------

Revision 1.1 adds a sticky excision flag per band, made as a functional ECO
on the routed 1.0 layout (``runs/eco_1_1.rst``). Its views are in
``release-1.1/`` and the 1.0 views stay in ``release/``. Pins, outline,
abstract and scan chains are those of 1.0, so the top's floorplan and
wiring do not change.

Registers
~~~~~~~~~

===================  =============================================================================
Register             Change in 1.1
===================  =============================================================================
``ID`` (0x00)        reads 0x0A16 (0x0A15 in 1.0)
``STATUS`` (0x08)    [4] L1 excised and [5] L5 excised, sticky, set when an inverse frame with a
                     zeroed bin reaches the overlap-add whole; 0 in 1.0
``STATUS_CLEAR``     writing 1 to bit 4 or 5 clears that flag. A clear of any sticky flag, the
(0x09)               overrun flags too, clears only what the last served ``STATUS`` read reported
===================  =============================================================================

The firmware should therefore read ``STATUS``, act on its flags and write
the bits it saw back to ``STATUS_CLEAR``. A clear with no ``STATUS`` read
since ``rst_core_n`` leaves a flag set if any event set it, where 1.0
cleared it. A flag is readable 16 us after the rising ``clk_lX`` edge that
took the frame's last sample. The rules are in ``doc/interface.rst``,
section Sticky flags.

Timing and tests
~~~~~~~~~~~~~~~~

The ECO hung eleven registers on clock leaves that no clock gate drives,
and left them off the scan chains. ``clk_core`` has 8,205 sinks and
``clk_ring`` 209. The clock arrivals that the stand-alone constraints note
moved by under 10 ps, and their reference pin for the ring ports is now
``u_ring.position[0]``. Re-time the top with the 1.1 models. Against 1.0's
they differ by up to 57 ps on the ``ring_out`` arcs at ss, 19 ps on
``scan_out[0]`` and less on every other port arc, and the internal minimum
period of ``clk_ring`` rose from 8.67 to 8.86 ns against its 61.09 ns
period.

The scan patterns of 1.0 still apply, since the chains are unchanged, but
they neither load nor read the new registers.
