Orkney-AJ floorplan
===================

Revision 2.0 of Orkney-AJ is laid out flat in sky130hd with nine
``sky130_sram_1kbyte_1rw1r_32x256_8`` macros. They stand in four columns.
The west column holds three macros, the frame buffers and the tracker
history, and the east column holds the two synthesis banks under the PLL
keep-out. The two middle columns hold the noise banks along the north edge
and the spectrum banks along the south edge, and the logic fills the central
band between them, from the framers in the west to the overlap-add in the
east.

::

   north +--------------------------------------------------------+-------------+
         | L1 write channel          write channel                |             |
   L1 -> | [u_fb_l1 MX]   [u_noise.u_bank0 MX] [u_noise.u_bank1 MX] |  PLL        |
         | capture band                                  clk_core |  keep-out   |
         | [u_history R0]                                         +-------------+
         | read pass       central band: framers' core sides,  channel           |
   west  |                 scheduler, FFT, detector,          [u_synthesis       | -> cor
         |                 trackers, overlap-add               .u_bank1 MX]      |  east
         |                                                     capture band      |
   L5 -> | [u_fb_l5 R0]   [u_spectrum.u_bank0 R0] [.u_bank1 R0] [.u_bank0 R0]     |
         | L5 write channel          write channel                               |
   south +-----------------------------------------------------------------------+
           rst_*, scan_*                                   clk_ring, ring_*

In R0 a macro's ``dout1`` and ``clk1`` lie on its north edge and its write
port (``din0``, ``wmask0``, ``clk0``) on its south edge. Every macro is turned
so that ``dout1`` faces either the central band or a capture band shared with
the macro whose ``dout1`` faces it, and its write port faces a write channel
or, for ``u_history``, the read pass above ``u_fb_l5``.

Read capture
------------

Each ``dout1`` bit goes straight into a bare capture register clocked by
``clk_core``. The macro pin is held to the tighter of its view's limit and
the design's 1.82 ns, which the ss view reaches at about 7.3 fF, and the
capture register's D pin to the cells' 1.5 ns, which it reaches at about
10.4 fF, since the timer converts the macro's 10-90% slew into the cells'
20-80% by 0.75 at the pin (``doc/spec.rst``, ``runs/dout1_slew_2_0.rst``).
Each ``dout1`` net is kept within 3.3 fF, which sets the read's delay in its
window and leaves more than twice the load for the routed net's vias and
coupling. The D pin takes about 1.6 fF, so each net can carry about 1.7 fF
of wire, 10 um at the placement estimate of 0.172 fF/um. The flow therefore
does the following:

- The first row beyond each ``dout1`` edge starts 1 to 2 um from it. The
  floorplan script picks each macro's height so that this halo holds while
  the macro's top edge stays 0.8 um above a multiple of 6.9 um, where the
  router reaches its pins.
- The capture registers stand in the two rows next to the edge, even bits in
  the first and odd bits in the second, each with its D pin over its bit
  (``flow/read_capture.tcl``, which finds them by query from the ``dout1``
  pins). The first row next to a macro carries a tap every 14 um, which
  leaves room for one register between two taps, so the taps under the
  registers are moved into the gaps between them.
- The port clock buffer of each port stands at its macro clock pin, with the
  pulse register beside it.
- Repair leaves the ``dout1`` nets alone, since no buffer improves the
  macro's own slew.

The check of every ``dout1`` load at placement is in ``make
check-floorplan``, and it must be at most 3.3 fF. The routed extraction adds
the vias and the coupling that the placement estimate leaves out, and in
runs N5 and N6 it took 7 to 8 nets to 3.50 fF (``runs/placement_2_0.rst``),
still half of the 7.3 fF at which the macro pin reaches its limit.

The write edges and the sides of each macro keep a 10 um halo free of cells.

Outline
-------

The core is 2,317 by 1,446 um, 1.60:1, with a 30 um margin to the die edge
for the pins, the wires to the west pins of the west column and the grid's
feed points, so the die is 2,377 by 1,506 um (3,579,762 um\ :sup:`2`). After
snapping to rows and sites the core starts at (30.36, 32.64) um and is
1,441.60 um high. The height comes from the two columns that hold more than
one macro:

==========================================  =========  =========================================
West column, from the south edge            Height,    Rule
                                            um
==========================================  =========  =========================================
L5 write channel                            60.56      at least 60 um
``u_fb_l5``                                 397.50
read pass                                   78.60      at least 60 um
``u_history``                               397.50
capture band                                44.10      at least 40 um
``u_fb_l1``                                 397.50
L1 write channel                            65.84      at least 60 um
==========================================  =========  =========================================

The east column holds ``u_synthesis.u_bank0`` over the south write channel
and ``u_synthesis.u_bank1`` over a 44.10 um capture band, and the channel
between ``u_synthesis.u_bank1`` and the keep-out must be 60 um wide as well.
The keep-out takes the top third of the core, so that channel sets the
height at 1,446 um.

The width is set by the 45% target. Run M5 routed 541,000 um\ :sup:`2` of
cells, 43.3% of the 1,249,574 um\ :sup:`2` of free core at a width of
2,330 um. Narrowing the core by one um takes about 1,320 um\ :sup:`2` off
the free core (the keep-out narrows by a quarter of it), and runs N15 and
N16, which differed only in width, added about 800 um\ :sup:`2` of cells,
mostly repair buffers. The cells fill 45% where

.. math::

   541{,}000 + 800\,d = 0.45\,(1{,}249{,}574 - 1{,}320\,d),

at d = 15.3 um, a core of 2,315 um. The cell area moves by about 2% between
builds, which moves that width by about 8 um either way, so the core is
2,317 um wide, inside the 2,315 to 2,320 um that the goal of
3,585,000 um\ :sup:`2` allows (a die of at most 2,380 um). A trial at
2,320 um left the east strip at 57.96 um, under its 60 um, once the columns
were rounded to sites. At 2,317 um the four columns of 479.78 um and the
east strip leave about 112 um for each gap between the columns.

A core of 2,278 by 1,424 um with capture bands of 30.3 um is the smallest
that the rules allow. With the blockages below, its placement estimate
overflowed by 51 tracks, 44 of them in the west capture band, whose 64 read
data nets and clock tree leave it to the east (run N3S). The outline was
grown until both capture bands were 44.1 um wide.

Utilization
~~~~~~~~~~~

Utilization counts every standard cell but fill and decap (taps, clock and
repair buffers included), over the core less the macros with their halos
and the keep-out. A macro's halo is 10 um on its sides and its write edge
and the 1 to 2 um to the first row on its ``dout1`` edge, which leaves
1,232,556 um\ :sup:`2` of free core at 2,317 um. In run M6 the routed cells
and taps (531,765 and 20,252 um\ :sup:`2`) fill 44.8% of it. The plan's
estimate took a 10 um halo on every side, and on that count they fill
46.2%. Sign-off's ``utilisation_pct`` counts the macros and the cells over
the whole core and reads 69.5%. ``make routed-floorplan`` holds the first
figure to 45% within one point either way, because the cell area moves by
about 2% from one build to the next, and prints the other two beside it.
``make check-floorplan`` allows a placed design to lie up to 12 points under
the target, since the clock tree and repair come later.

Columns and channels
--------------------

======  =================================  ======  ======  ===============================================
Column  Instance                           Level   Orient  What ``dout1`` faces
======  =================================  ======  ======  ===============================================
1       ``u_fb_l1.u_macro``                north   MX      capture band shared with ``u_history``
1       ``u_history.u_macro``              middle  R0      capture band shared with ``u_fb_l1``
1       ``u_fb_l5.u_macro``                south   R0      read pass under ``u_history``
2       ``u_noise.u_bank0.u_macro``        north   MX      central band, by the detector
2       ``u_spectrum.u_bank0.u_macro``     south   R0      central band, by the scheduler and FFT
3       ``u_noise.u_bank1.u_macro``        north   MX      central band
3       ``u_spectrum.u_bank1.u_macro``     south   R0      central band
4       ``u_synthesis.u_bank1.u_macro``    upper   MX      capture band shared with ``u_synthesis.u_bank0``
4       ``u_synthesis.u_bank0.u_macro``    south   R0      capture band shared with ``u_synthesis.u_bank1``
======  =================================  ======  ======  ===============================================

The slots stand in ``MEMORY_SLOTS`` of ``flow/config.mk``, and
``flow/floorplan.tcl`` places each macro from them. The banks of the noise
table and of the spectrum buffer stand side by side, so that each memory's
capture registers meet at one bank multiplexer in the band. The synthesis
banks face each other across one capture band, which serves the same
purpose. The read data have a whole cycle from the capture registers, so
the distance from a capture band to the logic that reads it costs no read
time.

================================  =====================  ===================================================
Space                             Width, um              Carries
================================  =====================  ===================================================
north and south write channels    at least 60            write ports of the north and south levels
gaps between columns              about 112              write and read addresses on the macros' west and
                                                         east edges
read pass in the west column      78.60                  ``u_fb_l5`` capture rows, ``u_history`` write port
capture bands                     44.10                  capture rows of the two macros that face them
strip before the keep-out         73.60                  ``u_noise.u_bank1`` read address, ``clk_core`` tree
channel under the keep-out        60.50                  ``u_synthesis.u_bank1`` write port, ``cor_`` wires
east strip                        60.72                  east column's read addresses
================================  =====================  ===================================================

Global placement keeps logic out of the gaps (and 60 um past them into the
band), the read pass, the capture bands, the strip before the keep-out and
the channel under the keep-out with soft blockages. The east strip has a
hard blockage. A trial without it filled the strip with overlap-add logic,
which then reached the band only through the east capture band, and the
placement estimate overflowed there (``runs/placement_2_0.rst``). At the
45% outline the gaps are about 112 um wide, and with the blockage 20 um past
their mouths the global route of run M7 ended 4 to 6 tracks over the
router's adjusted capacity at the north gap's mouth, where the congestion map
showed the band's cells crowding the gap's wires. With 60 um, a trial of the
same head (run T2) routed with no overflow (``runs/clock_tree_2_0.rst``).
Global placement also swells the cells where its estimate of the global
route is crowded. Without that, the pin-dense register clusters of the
band left a few gcell edges over the router's adjusted capacity
(``runs/signoff_2_2.rst``).

The keep-out covers the north-east quarter of the width and third of the
height, rounded outward to whole sites and rows. It holds no cells, no
signal routing and no power straps, which a placement blockage and
obstructions on li1 to met5 enforce.

Pins
----

=============================================  =====  ====================================================
Ports                                          Edge   Place
=============================================  =====  ====================================================
``clk_l1``, ``l1_*``                           west   north-west corner, at the L1 write channel
``clk_l5``, ``l5_*``                           west   south-west corner, at the L5 write channel
``cor_*``                                      east   beside the channel under the keep-out
``clk_core``                                   north  20 um west of the keep-out, on met2
``rst_*``, ``scan_*``                          south  western half
``clk_ring``, ``ring_*``                       south  under the east column
=============================================  =====  ====================================================

Each front end's pins sit by the write port of its frame buffer, where the
framer writes. The framers' core sides, the scheduler and the rest of the
logic take the paths from there with whole cycles.

Clock tree
----------

The ``clk_core`` pin sits on the north edge at the keep-out. The farthest
sink is the south-west corner of the core, 3,188 um away. The floorplan
script estimates the latency to it from release 1.0's routed tree (0.55 ns
per mm plus 1.0 ns for the leaf levels and a clock gate) and stops when the
estimate is over 3.5 ns. It gives 2.75 ns.

Each memory port has its own clock, a one-cycle pulse from a ``clk_core``
register in the wrapper's ``port_clock`` instance, through one clock buffer
to the macro pin. The macro pin follows the register's clock pin by the
register's clock-to-output and the buffer, 1.0 to 1.4 ns at ss, so the pulse
registers need their clock that much earlier than the other sinks. Before
the tree is built, ``flow/clock.tcl`` holds each port clock's nets from the
pulse register to the macro pin, since a tree on the register's output and
hold repair on it delayed one port clock by 1 ns.

The script then lays the top level of the ``clk_core`` tree by query, from
``clkbuf_16`` buffers:

- a trunk from the pin to a hub at the centre of the band, with two hub
  buffers for the group branches,
- a branch to the centre of each group of sinks: the band in four quarters
  for each of columns 2 and 3, the capture rows of each column's levels, the
  west column's capture band and read pass, the write channels of each
  column and the east capture band, each starting 40 um out from the hub
  along its path,
- a second trunk from the pin for the 18 pulse registers, with a branch to
  each from its nearer end and a buffer beside each register for the loads of
  its output that stand away from it.

Each clock gate is placed at the centre of its registers and belongs to the
group in which that centre stands. Its clock comes from the net ahead of the
group's tap buffer, so that the gate takes the place of the tap buffer for its
own registers and adds no level to their insertion. A group with more than
12 gates splits them by place, and each part gets a branch buffer of its own
beside the group's first. The eight gates of an FFT delay line stage thus
stand beside the tap buffer of the group that holds the stage's registers.

The tree builder builds only the leaves under each branch's tap and behind
each clock gate, without timing the data paths. ``flow/post_cts.tcl`` then
balances the groups with delay cells before each branch's first buffer, or
before its tap buffer where gates hang ahead of it, and before each gate's
clock pin, so that the midpoint of every group's arrivals at ss meets the
latest group's. A pulse register is measured at its macro clock pin and a
clock gate behind it. ``clk_ring``'s gate gets the same treatment against its other registers.
The structure gave the same span at the tree stage on M5's placement and on
the 45% outline, 2.733 to 2.912 ns and 2.728 to 2.911 ns at ss
(``runs/clock_tree_2_0.rst``).

The clock report (``make clock-report``) counts the 18 macro clock pins as
``clk_core`` sinks and leaves out the pulse registers' own clock pins. On the
routed and repaired layout of run M7 it reads, at ss:

=====  ============  ==============================  ==============================
Run    Sinks         ss, ns                          ff, ns
=====  ============  ==============================  ==============================
M7     ``clk_core``  2.610 to 2.870, skew 0.260      0.898 to 1.056, skew 0.158
M7     memory pins   2.610 to 2.860                  0.898 to 0.986
=====  ============  ==============================  ==============================

Scan
----

Every register is a scan flop on one of eleven chains, stitched by location
after the first global placement:

=====  ============  =====================
Chain  Clock         Flops in run N5
=====  ============  =====================
0-7    ``clk_core``  1,239 each
8      ``clk_l1``    173
9      ``clk_l5``    173
10     ``clk_ring``  209
=====  ============  =====================

The excision flags and their records, which release 1.1 added outside the
chains, are now in the RTL and stitched like every other register.

The capture registers and the 18 pulse registers are scan flops too. A
pulse register must be one so that scan controls the port clock and
observes the access logic in front of it. In shift the register follows the
shifted data, so each high or low phase of a port clock lasts at least one
shift cycle of 50 ns, well over the view's least high phase, low phase and
period (3.22, 7.60 and 11.22 ns at ss). The memories' contents
are lost in shift, as their chip selects and data shift as well, and scan
does not test them. Since the pulse registers are clocked early, each one's
link to the next flop of its chain goes through a delay cell.

Routing and power grid
----------------------

Signals use met1 to met4. The grid uses met1 rails, met4 vertical straps and
met5 horizontal straps. Over each macro, met5 straps are joined to the
macro's met4 ring, with the macro grid's halo held to 0.5 um above and below
so that the rails of the capture rows stay whole. The met5 straps run to the
west and east edges, where the grid is fed. The static IR drop is held to 3%
per rail with each SRAM counted at 6 mW. The strap widths and pitches are in
``flow/pdn.tcl``.
