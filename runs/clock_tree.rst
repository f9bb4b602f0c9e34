Clock trees
===========

The ``clk_core`` pin stays on the north edge, just west of the PLL keep-out.
The tree builder starts from that pin. ``flow/clock.tcl`` first moves each
clock gate to the centroid of its registers, aims the tree at 0.3 ns of
slew on the register clock pins at ss, and lets the tree builder fill leaf
clusters of up to 32 sinks within 120 um. The planned trunk from the pin to
the sink centroid is still in the script (``CLOCK_TRUNK = 1``), but the
flow no longer lays it, because the tree builder crosses the same distance
in less time.

The figures come from ``scripts/clock_report.py`` (``make clock-report``).
Insertion is the latest rising arrival at a register or memory clock pin,
read once with the corner's delays and once with the 5% late derate that
every other path carries. Skew is the spread of the arrivals at those pins.

Where the trunk's delay went
----------------------------

On the routed layout of run E1, extracted, at ss and without the derate,
the latest ``clk_core`` sink (``u_fft.u_m3.operand_difference[9]``) reached
3.438 ns like this:

==========================================  ========  ===========
Stage                                       Delay,    Arrival, ns
                                            ns
==========================================  ========  ===========
Pin to the first trunk buffer               0.050     0.050
``clock_trunk_0``, driving the 1,276 um      0.442     0.492
wire (0.235 pF, 0.369 ns slew at its end)
Wire to ``clock_trunk_1``                   0.041     0.534
``clock_trunk_1``, slow input slew,         0.507     1.040
0.161 pF
Eight tree levels below the tap             2.398     3.438
==========================================  ========  ===========

The wire itself costs little. The two ``clkbuf_16`` stages cost 1.04 ns,
mostly because the first drives the whole wire and hands a slow edge to the
second. Below the tap the tree builder then spent eight more levels, one of
them a ``buf_1`` that it had put in to balance the branches. The tree built
from the pin at the same placement reached its first five levels in about
1.55 ns and covered the same distance with them.

Trials
------

Each row but the routed ones is the tree stage with placement estimates.
The quick trials rebuilt only the tree on the placement of trial D, with
no timing repair after it. Their results scatter by a few tenths of a
nanosecond between settings that differ little, so only the large steps
were taken as real.

========================================================  ========  =========  =======  ===================
Tree                                                      ss late,  ss late,   ss skew  Clock pin slew
                                                          ns        derated    ns       at ss, ns
========================================================  ========  =========  =======  ===================
E1, trunk held, tree below the tap, tree stage            3.23      3.39       0.12     -
E1, same, routed and extracted                            3.438     3.610      0.307    -
A, tree from the pin, E1's placement                      2.802     2.942      0.130    -
B, as A with only ``clkbuf`` cells                        3.763     3.952      0.117    -
C, as A, gates at their centroids, east strip empty       2.875     3.019      0.173    -
D, as C with the read capture registers held              3.114     3.270      0.168    -
D placement, clusters as set by default (quick)           3.014     -          0.067    -
D placement, clusters of 20 (quick)                       2.751     -          0.124    -
D placement, clusters of 64 within 120 um (quick)         2.385     -          0.167    0.332
D placement, 64 within 100 um (quick)                     2.974     -          0.196    0.332
D placement, 64 within 150 um (quick)                     2.689     -          0.166    0.324
D placement, 50 within 120 um (quick)                     2.827     -          0.128    0.258
D placement, 64 within 120 um, slew aim 0.30 (quick)      2.727     -          0.306    0.241
D placement, 64 within 120 um, slew aim 0.26 (quick)      3.606     -          0.108    0.234
F2, 64 within 120 um, routed and extracted                2.444     2.566      0.273    -
F3, as F2 with the slew aim of 0.30, routed               2.805     2.946      0.412    -
H1, as F3, port buffers at their pins, routed             2.577     2.706      0.278    -
H2 placement, 64 within 120 um, aim 0.30 (quick)          3.186     -          0.151    0.243
H2 placement, 48 within 120 um, aim 0.30 (quick)          2.877     -          0.104    0.241
H2 placement, 40 within 120 um, aim 0.30 (quick)          3.631     -          0.130    0.233
H2 placement, 32 within 120 um, aim 0.30 (quick)          2.563     -          0.158    0.228
========================================================  ========  =========  =======  ===================

Run H2 moved the gap blockages and so the placement. Its tree of 64-sink
clusters drove many of them from ``clkbuf_16`` leaves, which the ECO can
not upsize, and 145 register clock pins came to 158 ps at tt. On H2's
placement, clusters of 32 gave the shortest tree of the quick trials and
left no pin over 0.17 ns at ss behind a leaf of the largest size, so the
ECO can still strengthen every slow leaf. The flow now fills clusters of up
to 32 sinks.

F2 had the shortest tree, but a dozen register clock pins came to 156 ps of
slew at tt, over sign-off's limit of 150 ps. The slew aim of 0.30 ns at ss
brought F3's clock pins under it (see below) for 0.36 ns of insertion.
Tighter aims added whole levels.

Routed result
-------------

Release run H3, routed, after the ECO, with extracted parasitics:

=============  ====  =========  ===========  ========  =====  ====
Clock          Cor.  Early, ns  Late, ns     Derated,  Skew,  OK
                                             ns        ns
=============  ====  =========  ===========  ========  =====  ====
``clk_core``   ss    2.396      2.588        2.717     0.192  yes
``clk_l1``     ss    1.319      1.334        1.401     0.016  yes
``clk_l5``     ss    1.060      1.083        1.137     0.023  yes
``clk_ring``   ss    1.474      1.598        1.678     0.123  yes
``clk_core``   ff    0.880      0.954        1.002     0.074  yes
``clk_l1``     ff    0.496      0.513        0.539     0.017  yes
``clk_l5``     ff    0.407      0.429        0.451     0.022  yes
``clk_ring``   ff    0.542      0.584        0.613     0.042  yes
=============  ====  =========  ===========  ========  =====  ====

The functional and shift modes give the same trees, since only the case
settings differ. ``clk_core`` meets 3.5 ns by 0.78 ns on the derated
reading, and its skew is 0.192 ns against 0.6 ns. Sign-off's own reading of
the same tree is a mean arrival of 2.502 ns, 0.184 ns of skew and 128.6 ps
of slew at the register clock pins at tt.
