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

Not yet done: the overflow is not zero. A region adjustment or a soft
blockage at that spot was not tried.
