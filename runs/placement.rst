Placement at the planned floorplan
==================================

The first placements used the plan's first core estimate of 2,210 by
1,380 um. The stock later stages routed that trial with no violations, but
the routed standard cells covered only 35.5% of the free core (the core less
the macros with their 10 um halos and the keep-out), against a target of 45%.

The core was then narrowed to 2,130 um, which is about the least the north
row allows: its three macros, two 60 um gaps and the 60 um strip before the
keep-out need 2,127 um. The height fell to 1,290 um, keeping the outline at
1.65:1. The north gaps come out at 60.3 um, the strip at 61.3 um and the
south gaps at 94.3 um.

One run lost every constraint that named a flip-flop. The scan swap rebuilds
each flop, and the exceptions written against the old instances were
dropped, so the routed trial read a WNS of -6 ns on crossing paths that
should have been bounded. The flow now reads its constraints again right
after the swap.

=================================  =====================  =====================
Figure                             2,210 x 1,380 um       2,130 x 1,290 um
=================================  =====================  =====================
Free-core utilization, placed      about 34%              42.9%
Sign-off ``utilisation_pct``       not recorded           65.6%
WNS at ss, placed                  not recorded           +1.193 ns
TNS at ss                          not recorded           0
Hold, ideal clocks                 not recorded           +0.015 ns
Global routing estimate            not recorded           10 tracks over on 6
                                                          gcell edges east of
                                                          ``u_synthesis``
=================================  =====================  =====================

The placed figures come from ``make place`` on the netlist of 30,214 cells
with four trackers per band. The ``clk_core`` latency model at the floorplan
gives 3.37 ns to the farthest corner of the core (0.82 ns per mm plus 1.0 ns
for the clusters and the gate), which is under the 3.5 ns limit with little
to spare; a trial with the stock tree measured 2.6 to 2.7 ns and 105 ps of
skew. The routing estimate counts against the reduced layer capacities of
the placement step, and the router reported free tracks on each of those
edges.

Not checked at this stage: IR drop, which needs the workload's activity,
and shift-mode timing, since the flow's constraints hold ``scan_en`` low.

The worst setup path at ss after placement runs from the sixth FFT stage's
butterfly output (``u_fft.u_s6.u_butterfly.out_im[0]``) into the operand
adder of the last twiddle multiplier (``u_fft.u_m3.operand_sum[14]``), with
+1.193 ns of slack. The next paths end on the same adder's other bits, with
1.3 to 1.5 ns. The placed timing was inside the bound of -0.61 ns from the
first placement of the full RTL, so no RTL path needed fixing, and there is
no before-and-after pair of paths to record.
