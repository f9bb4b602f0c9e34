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

The core is 2,130 by 1,290 um, with a 30 um margin to the die edge for the
pins, the wires to the west pins of the memories and the grid's feed
points, so the die is 2,190 by 1,350 um (2,956,500 um\ :sup:`2`, under the
goal of 2,990,000 um\ :sup:`2`). After snapping to rows and sites the core
is 2,129.34 by 1,286.56 um. The numbers come from the macro rows and the
keep-out:

- The north row holds ``u_fb_l1`` (479.78 um wide), ``u_noise`` (479.78 um)
  and ``u_history`` (455.30 um), 1,414.86 um in all. The keep-out takes the
  east quarter of the core's width, so 1,597.02 um lie west of it. The
  spare width is shared between the two gaps and the strip before the
  keep-out, which gives gaps of 60.26 um and a strip of 61.28 um, each over
  its 60 um minimum. This row sets the core's width.
- The south row holds ``u_fb_l5`` (479.78 um), ``u_spectrum`` (683.10 um)
  and ``u_synthesis`` (683.10 um), 1,845.98 um in all. Its gaps are
  94.30 um, and a strip of 94.40 um stays free at the east end.
- Between the rows the central band is 299 um high at its narrowest, from
  the top of ``u_synthesis`` at 511.40 um to the foot of ``u_history`` at
  810.14 um. The two write channels are about 60 um each.
- The keep-out runs from (1,627.02, 889.44) um to the die's north-east
  corner, a quarter of the core's width and a third of its height, rounded
  outward to whole sites and rows. It lies above the north row's lower edge,
  at 859.10 um for the two frame-buffer macros and 810.14 um for
  ``u_history``, which keeps its west strip clear.

Utilization
~~~~~~~~~~~

Utilization counts every standard cell but fill and decap (taps, clock and
repair buffers included), over the core less the macros with their 10 um
halos and the keep-out. The figures of the release layout are in the
README. About 36,000 cells were expected at 45%. Synthesis gave 30,208,
which the routed layout holds at about 43% of the free core. Sign-off's
``utilisation_pct`` counts the macros and the cells over the whole core, so
the same layout reads about 66% there. The project's floorplan check
(``scripts/check_floorplan.py``) measures the first figure and reports the
second beside it.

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
gaps between macros             at least 60 um          write addresses, and read addresses to each
                                (60.26 and 94.30 um)    macro's east edge
strip west of the keep-out      at least 60 um          ``u_history`` read pins and the ``clk_core``
                                (61.28 um)              tree's first levels
strip east of the south row     94.40 um                ``u_synthesis`` read pins
macro halo                      10 um                   no cells
==============================  ======================  ================================================

Global placement keeps logic out of the gaps, the strip east of the south
row and the pocket between ``u_history`` and the keep-out with soft
blockages. The strip east of the south row was filled with logic before it
had one, and global routing then overflowed at its mouth
(``runs/routing.rst``). The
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
``clk_core``                                   north  20 um west of the keep-out, on met2, at x = 1,607.37 um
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

Clock tree
----------

The ``clk_core`` pin sits on the north edge at (1,607.37, 1,350) um, where
the PLL feeds it. The farthest sink is the clock pin of ``u_fb_l5`` in the
south-west corner, about 2.9 mm away along the routing around the macros.
The floorplan script estimates the latency to it (0.82 ns per mm for
``clkbuf_16`` stages about every 900 um of met3, plus 1.0 ns for the leaf
levels) and stops when the estimate is over 3.5 ns. It gives 3.37 ns.

The plan laid a trunk of ``clkbuf_16`` stages from the pin to the sink
centroid, with the tree hung from its end. On the routed layout of run E1
that trunk took 1.04 ns for 1,276 um, and the tree below it eight more
levels, for 3.44 ns at ss (3.61 ns with the 5% derate). The tree builder
now starts from the pin itself with leaf clusters of up to 32 sinks within
120 um and a slew aim of 0.3 ns. Each clock gate stands at the centroid of
its registers, and each memory's read capture registers stand on the row
beside its ``dout1`` pins. The routed figures are in
``runs/clock_tree.rst``. The band clocks and ``clk_ring`` have small trees
near their pins.
