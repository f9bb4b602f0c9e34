Global and detailed routing
===========================

Global routing reads its layer adjustments from ``flow/global_route.tcl``,
which runs before the router. The placement step keeps its own, larger
adjustments (0.45, 0.35, 0.1 and 0.1 on met1 to met4), since the placer
spreads cells by them. With those same values at the router, the last
incremental route after repair left 6 tracks over on 5 gcell edges, all
beside the east end of the FFT's last butterfly, near (2,070, 505) um.

=====================================  ===========================  ==========
met1, met2, met3, met4 adjustment      Overflow after repair        Router DRC
=====================================  ===========================  ==========
0.45, 0.35, 0.10, 0.10                 6 tracks on 5 edges          0
0.40, 0.30, 0.10, 0.10                 2 tracks on 2 edges          0
0.30, 0.20, 0.10, 0.10                 1 track on 1 edge            0
0.30, 0.20, 0.05, 0.05                 1 track on 1 edge            0
=====================================  ===========================  ==========

The remaining edge is counted against the reduced capacity, and the router
reported free tracks on it. Detailed routing finished with no violation in
every row. The last row is the flow's setting.

Antennas are repaired once after global routing with a 30% margin below each
ratio (``flow/antenna.tcl``), which found 196 nets and added 44 repeaters in
place of diodes. Detailed routing then found no antenna violation.

Overflow beside ``u_synthesis``
-------------------------------

In run E1 the last incremental route after repair left 2 tracks over the
adjusted capacity on 2 gcell edges, in the window from (2,083.8, 483.0) to
(2,111.4, 510.6) um at 110% of what detailed routing can fill. That window
lies at the north-east corner of ``u_synthesis``, where the strip between
the south row and the core's east edge opens into the central band. The
congestion report named the nets there::

  violation type: Vertical congestion
    srcs: ... net:clknet_3_3_0_clock_trunk_net_1 ... net:u_fft.u_s6.u_butterfly.delay_im[1][15]
          net:u_fft.u_s6.u_butterfly.delay_re[1][15] net:u_fft.u_s6.u_butterfly.out_re[8]
    comment: capacity:14 usage:15 congestion:1
    bbox = (2063.1000, 503.7000) - (2070.0000, 510.6000) on Layer -

The cell density told the cause. The placer had filled the 85 um strip east
of ``u_synthesis`` with logic at 45 to 53% of its area, over its whole
height, while the central band beside it stood at 30 to 64%. The wires of
the transform's last stages (``u_s6`` and ``u_m3``) to those cells all
passed down the mouth of the strip, which also carries the macro's
east-edge read pins. The gaps between the macros already had soft placement
blockages, but this strip had none.

``flow/floorplan.tcl`` now puts a soft blockage over the strip east of the
south row. The layer adjustments are unchanged (0.30, 0.20, 0.05 and 0.05
on met1 to met4).

=====================================  =====================  ====================
Stage                                  E1                     H3
=====================================  =====================  ====================
Placement estimate (0.45, 0.35, 0.1)   10 tracks over         0
Global route, first pass, final        1 track on 1 edge      0
After repair, incremental routes       2 tracks on 2 edges    0
Tightest window                        (2,083.8, 483.0) um,   (1,076.4, 55.2) um,
                                       110%                   103%
Detailed routing violations            0                      0
=====================================  =====================  ====================

The maps below count, from the global route's guides, the nets that run
along each layer through each gcell, against the tracks that the layer
adjustments leave, and show the fullest layer (``scripts/congestion_map.py``,
written by ``make layout``). The count is coarser than the router's own,
which sees free tracks where the map shows red, so the overflow figures
above are the router's. The red column east of ``u_synthesis`` in E1 is gone
in H3, the release layout, whose tightest window lies in the south write
channel and stays within capacity.

.. image:: pictures/congestion_E1.png
   :width: 480
   :alt: Congestion map of run E1, with the crowded strip east of u_synthesis

.. image:: pictures/congestion_H3.png
   :width: 480
   :alt: Congestion map of run H3, with the strip east of u_synthesis empty
