Clock tree of revision 2.0
==========================

Run M5 met the ``clk_core`` limits by little (3.187 of 3.5 ns derated, skew
0.568 of 0.6 ns at ss), and its latency moved by up to 0.9 ns between builds
with small placement changes. The flow built the tree again with other
cluster sizes while the latest register came later than 3.2 ns, which is a
retry. The clock script now lays a top level by query and the tree builder
clusters only the leaves under its taps.

The structure
-------------

``flow/clock.tcl`` reads the columns and levels of the memories from
``MEMORY_SLOTS`` and sorts every ``clk_core`` sink into a group by where it
stands, and ``flow/post_cts.tcl`` balances the groups after the tree is
built. Every buffer of the top level is a ``clkbuf_16`` placed by the
script.

==========================  =======================================================================
Part                        What it drives
==========================  =======================================================================
trunk                       from a buffer at the north pin to the hub at the centre of the band
hub buffers                 two beside the trunk's end, each driving half of the group branches,
                            and a third for the clock gates' branches
group branches              a buffer 40 um out from the hub along its path and one at the centre
                            of the group, whose output net the tree builder takes
gate branches               one buffer per clock gate, which drives the gate directly
pulse trunk and branches    a second trunk from the pin, and for each of the 18 pulse registers a
                            buffer at the nearer end of it and one beside the register
balancing                   delay cells before each branch's first buffer, chosen so that the
                            midpoint of every group's arrivals meets the latest group's
==========================  =======================================================================

The groups are the band in four quarters per column (both halves of
columns 2 and 3, split at the column's centre and the band's centre), the
capture rows of each column's two levels, the west column's capture band and
read pass, the write channels in the north and south of each column and the
east column's capture band. Each pulse register is a group of its own,
measured at its macro clock pin, and gets a buffer beside it for the loads
of its output that stand more than 20 um away, because two of them drove
150 to 200 um of wire to their next state and scan and took 1.25 ns at ss to
reach their port clock buffers. Each clock gate's registers are a group
measured behind the gate. ``clk_ring``'s gate is balanced against its other
registers in the same way, since the tree builder balances no gated branch
that is listed apart.

Trials on M5's placement
------------------------

Each trial ran the flow's tree stage alone on the placed database of run M5
(``3_place.odb``, core 2,330 um), with the placement estimate at ss. The
figures are the span of the ``clk_core`` register and macro clock pin
arrivals after balancing.

===  ==================================================================  ======================
#    Top level                                                           Span at ss, ns
===  ==================================================================  ======================
1    three segments in the trunk and each branch, one hub buffer         2.75 to 3.69 before
                                                                         balancing
2    one segment each, pulse registers moved up the tree afterwards      2.569 to 2.810, macro
                                                                         pins 3.14 to 4.13
3    pulse registers and gates as early branches from the hub            3.37 to 3.63
4    hub split in three buffers                                          3.39 to 3.64
5    as 4, the two farthest pulse registers fed from the trunk, the      2.990 to 3.198
     balancing probe read at the group's own sinks (run M6's version)
6    bundles of three branches behind each hub driver                    3.256 to 3.407
7    the pulse branches from the trunk with ``clkbuf_8`` heads           3.518 to 3.680
8    as 5, pulse registers sized up to ``sdfrtp_4``                      3.081 to 3.241,
                                                                         legalization failed
9    as 5, a second trunk for the pulse branches and a load buffer       2.733 to 2.912
     beside each pulse register (the final version)
===  ==================================================================  ======================

A ``clkbuf_16`` stage costs 0.38 to 0.50 ns at ss, so trial 1's three
segments per path were dropped. The macro clock pins follow their pulse
registers by 1.0 to 1.4 ns, and in trials 2 to 8 the latest group was always
a pulse register's macro pin, which set the balancing target. Trial 9 takes
the pulse registers' clock from a trunk of their own and cuts the slow
output loads, and the latest group is then a pulse pin and the band's east
quarter within 0.2 ns of each other.

Two placements
--------------

The final version on two placements that differ, at the tree stage:

==============================  =================  ==============  ==============
Placement                       Core width         Span at ss, ns  Delay cells
==============================  =================  ==============  ==============
run M5                          2,330 um           2.733 to 2.912  61
run M6                          2,317 um           2.728 to 2.911  56
==============================  =================  ==============  ==============

The latest arrival differs by 0.001 ns and the earliest by 0.005 ns, within
the 0.1 ns that the structure is to hold.

Routed figures
--------------

``make clock-report`` reads the repaired routed database with extracted
parasitics, counts the 18 macro clock pins as ``clk_core`` sinks and gives
the insertion with the 5% late derate.

=====  ====================================  ==============================  ==============================
Run    Placement                             ``clk_core`` at ss, ns          at ff, ns
=====  ====================================  ==============================  ==============================
M5     retried tree, core 2,330 um           2.467 to 3.035, skew 0.568,     0.874 to 1.100, skew 0.227
                                             3.187 derated
M6     first structure (trial 5), 2,317 um   3.008 to 3.262, skew 0.254,     1.023 to 1.183, skew 0.161
                                             3.425 derated
M7     final structure, blockage 20 um past  2.610 to 2.870, skew 0.260,     0.898 to 1.056, skew 0.158
       the gaps' mouths                      3.014 derated
M8     final structure, blockage 60 um past  2.684 to 2.980, skew 0.296,     0.921 to 1.096, skew 0.175
       the gaps' mouths                      3.129 derated
=====  ====================================  ==============================  ==============================

In M8 the 18 memory clock pins lie at 2.696 to 2.918 ns at ss, ``clk_ring``
at 1.349 to 1.426 ns with 0.077 ns of skew (0.673 to 0.769 ns in T1 and M6,
before its gate was balanced), and ``clk_l1`` and ``clk_l5`` at 1.020 and
0.761 ns latest, as in M5.

The aim at ss is 10% of each limit to spare, an insertion of at most
3.15 ns derated and a skew of at most 0.54 ns. Both M7 and M8, whose placements differ by the
blockages at the gaps' mouths, meet it: 3.014 and 3.129 ns derated, 0.260
and 0.296 ns of skew. Their latest routed arrivals differ by 0.110 ns, a
little over the 0.1 ns held at the tree stage, since hold repair and the
routed wires of two different placements come on top. The margin of M8 to
the aim is 0.021 ns, so the insertion aim is met with little to spare, and
the limit of 3.5 ns with 0.371 ns.
