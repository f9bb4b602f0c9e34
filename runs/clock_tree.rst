Clock trees with the planned trunk
==================================

The ``clk_core`` trunk is placed by ``flow/clock.tcl`` before the tree step.
It runs from the pin on the north edge south to the height of the sink
centroid and then west to it, with a ``clkbuf_16`` at each end. The
centroid of the 6,948 sinks lies at (965, 681) um, 1,276 um of trunk from
the pin. Below the trunk's end the tree builder builds the tree, and the
clock gates stand at the centroids of their registers.

The figures below come from ``scripts/clock_report.py`` on the database of
the tree step, with placement estimates, at ss and ff in both modes. The
arrivals are late arrivals with the 5% derate, so the insertion is slightly
pessimistic. Skew is the spread of arrivals over every register and memory
clock pin of a clock.

Trials
------

The stock tree, started at the pin, reached 2.68 to 2.83 ns at ss. With the
trunk in place, the tree builder was first given the tap net and the five
gated nets together (``clock_tree_synthesis -clk_nets``). It balanced each
net on its own, so the registers behind the tracker gates arrived 2.3 ns
after the rest. Building the gated trees first let the tree builder count
their delay, but it then reached the gates late and delayed every other
register to match. A separate feed net for the gates, listed or not,
did not help either: the tree builder balanced the gates as registers, and
an unbuffered feed was too slow to the framer gates 700 um away.

The tree builder started from each clock's port, with the trunk's cells and
nets held by ``set_dont_touch``, kept the trunk and balanced the gated
branches itself. With a buffer every 638 um the insertion at ss was 3.64 ns.
A trunk of two buffers, one segment of 1,276 um, saved one stage, because
the wire's own delay on met3 and met4 is small at that length.

=========================================  ===========  ========  ======
Tree                                       ss late, ns  ss skew   ff skew
=========================================  ===========  ========  ======
Stock tree from the pin                    2.83         0.156     0.073
Trunk, tap and gated nets in one call      5.02         2.274     0.867
Trunk, gated trees built first             4.06         0.266     0.167
Trunk, gates on a listed feed net          3.89         0.429     0.221
Trunk, gates on an unbuffered feed net     4.53         1.284     0.503
Trunk held, tree from the port, 3 buffers  3.64         0.143     0.084
Trunk held, tree from the port, 2 buffers  3.39         0.120     0.081
=========================================  ===========  ========  ======

The last row is the flow's setting. ``clk_l1``, ``clk_l5`` and ``clk_ring``
stay under 1.5 ns of insertion and 0.05 ns of skew at ss in both modes.
Timing repair after the tree left a worst setup slack of +1.05 ns and
inserted 216 hold buffers for the 0.15 ns hold margin.
