Orkney-AJ floorplan
===================

Orkney-AJ is laid out flat in sky130hd. The six SRAM macros stand in two
rows along the north and south edges, with every read port facing a central
band of logic that runs from the front ends in the west to the correlators
in the east. The north-east corner is left empty for the core PLL.

::

   north  +---------------------------------------------+-----------+
          | write channel                  clk_core pin |           |
          | [u_fb_l1 MX] [u_noise MX] [u_history MX]    |  PLL      |
   west   |                                             |  keep-out |
   L1 ->  |  framers | transform | fft128 | detector    +-----------+  east
   L5 ->  |  (west)  |  sched    |        | trackers  overlap-add  -> cor
          | [u_fb_l5 R0] [u_spectrum R0] [u_synthesis R0]   ring    |
          | write channel                                    node   |
   south  +---------------------------------------------------------+
            rst_*, scan_*                              clk_ring, ring_*

Outline
-------

The core is 2,210 by 1,380 um (1.60 to 1), with a 10 um margin to the die
edge for the pins and the grid's feed points, so the die is 2,230 by
1,400 um. The numbers come from the macro rows and the keep-out:

- The north row holds ``u_fb_l1`` (479.78 um wide), ``u_noise`` (479.78 um)
  and ``u_history`` (455.30 um), 1,414.86 um in all. With two gaps and the
  strip beside the keep-out it needs at least 1,594.9 um, and 1,634.9 um
  with the 80 um gaps of the layout. The keep-out takes the east quarter of
  the width, so the core must be at least 2,180 um wide. At 2,210 um,
  1,657.5 um lie west of the keep-out and the strip is 82.6 um.
- The south row holds ``u_fb_l5`` (479.78 um), ``u_spectrum`` (683.10 um)
  and ``u_synthesis`` (683.10 um), 2,006 um with its gaps. This leaves
  204 um at the east end for the overlap-add, the ring node and the
  correlator pins.
- 2,210 um at 1.6 to 1 gives a height of 1,380 um. The two 60 um write
  channels, the north row (446.46 um, set by ``u_history``) and the south
  row (416.54 um) leave a central band of 397 um.
- The keep-out is 552.5 by 460 um. Its lower edge is 920 um above the core's
  south edge, clear of the north row, whose lower edge is near 873.5 um.

Utilization
~~~~~~~~~~~

Utilization counts every standard cell but fill and decap (taps, clock and
repair buffers included), over the core less the macros with their 10 um
halos and the keep-out:

==========================================  ===============
Area                                        um\ :sup:`2`
==========================================  ===============
core                                        3,049,800
keep-out                                    254,150
macros with halos (macros alone 1,344,488)  1,461,545
left for standard cells                     1,334,105
standard cells at 45%                       about 600,000
==========================================  ===============

About 36,000 cells fit this at an average of 16.7 um\ :sup:`2`. Sign-off's
``utilisation_pct`` counts the macros and the cells over the whole core, so
the same layout reads about 64% there. The project's floorplan check
measures the first figure and reports the second beside it.

Macros
------

==================  =======================================  ===================  =====  ===========
Instance            Macro                                    Size (um)            Row    Orientation
==================  =======================================  ===================  =====  ===========
``u_fb_l1``         ``sky130_sram_1kbyte_1rw1r_32x256_8``    479.78 x 397.50      north  MX
``u_noise``         ``sky130_sram_1kbyte_1rw1r_32x256_8``    479.78 x 397.50      north  MX
``u_history``       ``sky130_sram_1kbyte_1rw1r_8x1024_8``    455.30 x 446.46      north  MX
``u_fb_l5``         ``sky130_sram_1kbyte_1rw1r_32x256_8``    479.78 x 397.50      south  R0
``u_spectrum``      ``sky130_sram_2kbyte_1rw1r_32x512_8``    683.10 x 416.54      south  R0
``u_synthesis``     ``sky130_sram_2kbyte_1rw1r_32x512_8``    683.10 x 416.54      south  R0
==================  =======================================  ===================  =====  ===========

Each row is placed from the west edge in the order of the table. In R0 a
macro's ``dout1`` and ``clk1`` lie on its north edge, ``csb1`` and most
``addr1`` bits on its east edge, ``din0``, ``dout0`` and ``wmask0`` on its
south edge, and ``csb0``, ``web0`` and the upper ``addr0`` bits on its west
edge. The north row is mirrored, so every ``dout1`` faces the central band
and the half-cycle read paths stay short. The write paths have a full cycle.
Each macro's top edge is placed 0.8 um above a multiple of 6.9 um, which
keeps its pins on the router's tracks.

Channels and keep-out
~~~~~~~~~~~~~~~~~~~~~

==============================  ======================  ================================================
Space                           Width                   Carries
==============================  ======================  ================================================
north and south write channels  at least 60 um          write ports of each row
gaps between macros             at least 60 um (80 um)  write addresses, and read addresses to each
                                                        macro's east edge
strip west of the keep-out      at least 60 um          ``u_history`` read pins and the ``clk_core``
                                                        trunk
macro halo                      10 um                   no cells
==============================  ======================  ================================================

Global placement keeps logic out of the gaps with soft blockages. The
keep-out covers the north-east quarter of the width and third of the height,
rounded outward to whole sites and rows. It holds no cells, no signal
routing and no power straps, which a placement blockage and obstructions on
li1 to met5 enforce.

Pins
----

=============================================  =====  =================================================
Ports                                          Edge   Place
=============================================  =====  =================================================
``clk_l1``, ``l1_*``                           west   level with the central band, upper half
``clk_l5``, ``l5_*``                           west   level with the central band, lower half
``cor_*``                                      east   level with the central band, below the keep-out
``clk_core``                                   north  20 um west of the keep-out, on met2
``rst_*``, ``scan_*``                          south  western half
``clk_ring``, ``ring_*``                       south  eastern part, near the ring node
=============================================  =====  =================================================

Routing and power grid
----------------------

Signals use met1 to met4. The grid uses met1 rails, met4 vertical straps and
met5 horizontal straps. Over each macro, met5 straps are joined to the
macro's met4 ring. The met5 straps run to the west and east edges, where the
grid is fed. The static IR drop is held to 3% per rail with each SRAM counted
at 6 mW. The strap widths and pitches are in ``flow/pdn.tcl``.

Clock trunk
-----------

The ``clk_core`` pin sits on the north edge near (1,647, 1,400) um. The
farthest sink is the clock pin of ``u_fb_l5`` in the south-west corner,
about 2.9 mm away along the routing around the macros. At ss a
``clkbuf_16`` stage every 900 um or so of met3 costs about 0.82 ns per mm,
so the trunk takes up to 2.4 ns and an ideal tree with its cluster levels
and a clock gate reaches 2.6 to 3.4 ns, against the 3.5 ns limit. The trunk
therefore runs from the pin down the strip beside the keep-out to the sink
centroid in the central band, with a buffer about every 900 um, and the
cluster trees and clock gates hang from it. The floorplan script estimates
the latency to the farthest sink (0.82 ns per mm plus 1.0 ns for the leaf
levels) and stops when it is over 3.5 ns. The band clocks and ``clk_ring``
have small trees near their pins.
