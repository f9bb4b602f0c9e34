Orkney-AJ integration notes
===========================

Orkney-AJ is one flat hard block, ``orkney_aj``, in sky130hd with six SRAM
macros inside it. You connect two front ends on the west edge, the
correlators on the east edge, the core PLL's clock on the north edge and the
register ring, resets and scan on the south edge. The ports and their
protocols are in ``doc/interface.rst``, the layout in ``doc/floorplan.rst``
and the reset and stop sequence in ``doc/reset_and_stop.rst``.

Hand-off views
--------------

=======================  ==========================================================
View                     Contents
=======================  ==========================================================
GDS                      the block with the SRAM macros merged in
LEF                      outline, pins, obstructions (the keep-out on every layer)
Liberty                  timing model at ss (100 C, 1.60 V), tt (25 C, 1.80 V) and ff (-40 C, 1.95 V)
netlist                  routed Verilog netlist with the scan chains stitched
SPEF                     extracted parasitics of the routed block
SDC                      ``constraints/func.sdc`` and ``constraints/shift.sdc``
=======================  ==========================================================

The Makefile builds every view from a clean checkout. The kit gives the SRAM
macros a typical view only, derated by 10% each way in the block's timing,
so every figure that includes a macro path is an estimate.

Clocks
------

==============  ===========  ============================  ================================
Clock           Frequency    Source                        Tree (insertion, skew)
==============  ===========  ============================  ================================
``clk_core``    81.84 MHz    on-chip PLL                   at most 3.5 ns, 0.6 ns
``clk_l1``      10.23 MHz    L1/E1 front end, forwarded    at most 3.0 ns, 0.5 ns
``clk_l5``      10.23 MHz    L5/E5a front end, forwarded   at most 3.0 ns, 0.5 ns
``clk_ring``    16.368 MHz   TCXO                          at most 3.0 ns, 0.5 ns
==============  ===========  ============================  ================================

The block times every crossing as asynchronous, so the phases are free. The
rates are not: the band clocks must run at exactly one eighth of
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

Scan
----

The block has two modes. In ``func`` you hold ``scan_mode`` and ``scan_en``
low. In ``shift`` every clock runs at 20 MHz, ``scan_mode`` high holds every
reset released and ``scan_en`` high opens every clock gate and selects the
scan inputs. There are 11 chains, and no chain mixes clocks:

========  ============  ==============================================
Chains    Clock         Note
========  ============  ==============================================
0 to 7    ``clk_core``  balanced to within 1% of each other in length
8         ``clk_l1``
9         ``clk_l5``
10        ``clk_ring``
========  ============  ==============================================

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, on a grid of met1
rails, met4 straps and met5 straps. You feed it at the ends of the met5
straps on the west and east edges. The SRAM macros' own supply pins,
``vccd1`` and ``vssd1``, are joined to ``VDD`` and ``VSS`` inside the block. The static IR drop inside the block is
held to 3% per rail, measured from those feed points, with each of the six
SRAM macros counted at 6 mW (36 mW in all). Your grid's drop up to the feed
points adds to it, so the chip's budget must leave the block its 3%.

What you provide
----------------

- ``clk_core`` from the PLL on the north pin just west of the keep-out, and
  the PLL itself beside or in the keep-out, where the block has no cells,
  signal routing or straps. Route nothing of your own over the keep-out.
- The two forwarded band clocks and their samples on the west edge, with the
  rate relation above, and front ends that follow the four-phase stop
  handshake.
- ``clk_ring`` and the neighbouring ring nodes. Orkney-AJ is node 5 and adds
  two ``clk_ring`` cycles to the ring's latency.
- Resets held for at least their minimum lengths, and ``scan_mode`` and
  ``scan_en`` low in functional mode.
- Supply feeds at the west and east ends of the met5 straps.
