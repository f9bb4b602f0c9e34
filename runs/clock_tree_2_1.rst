Clock tree of revision 2.1
==========================

Revision 2.1 has 108 clock gates, 107 on ``clk_core`` and one on ``clk_ring``,
where 2.0 had five: the 32 gates of the FFT's interleaved delay lines, the
71 that synthesis puts on enable groups of 16 bits or more, and 2.0's five
hand-placed gates. The 2.0 structure fed every gate from one early hub
buffer, which could not drive a hundred gates across the die, so the gates
now hang on the tree of the group that their registers belong to.

The structure
-------------

The top level is that of 2.0 (``runs/clock_tree_2_0.rst``): a trunk from
the north pin to a hub at the centre of the band, hub buffers, a branch of
two ``clkbuf_16`` to the centre of each group of sinks, and a second trunk
for the 18 pulse registers. What changed is where the gates hang.

==========================  =======================================================================
Part                        What it drives in 2.1
==========================  =======================================================================
gate                        placed at the centre of its registers; its group is the group in which
                            that centre stands
group with up to 12 gates   the gates hang on the net ahead of the group's tap buffer, beside it,
                            so each gate takes the place of the tap buffer for its own registers
group with more gates       the gates are split by place into parts of at most 12, and each part
                            gets a branch buffer of its own beside the group's first, 40 um out
                            from the hub
hub buffers                 two, each driving half of the branches; the third, early hub buffer of
                            2.0 for the gates is gone
balancing                   a group with gates is delayed at its tap buffer, and each gate at its
                            own clock pin, so that a gate's registers are not moved with the tap's
==========================  =======================================================================

A gate costs about 0.4 to 0.5 ns at ss, about as much as the tap buffer
that it stands beside, and the tree builder then builds the gate's own
leaves. The eight gates of a delay line stage therefore take the place of
the tap buffer of the group in which the stage's registers stand. One group
of the first trial had 38 gates on the net ahead of its tap buffer (both
overlap-add queues), which gave that net 0.60 ns of slew at ss and put the
group's registers 0.3 ns behind the rest before balancing. The limit of 12
gates on one buffer comes from that trial.

Each pulse register also moves its scan chain's delay cell behind its load
buffer when the cell stands more than 20 um away. The cell is held against
repair, and in the first trial one of them stood 200 um from its pulse
register, by the next register of its chain, and took the macro's port clock
to 3.37 ns at ss before repair.

Estimate at the tree stage
--------------------------

Each figure is the span of the ``clk_core`` register and macro clock pin
arrivals of the tree stage's database (``4_cts.odb``) in ``make
clock-report``'s script, with wires estimated from placement, at ss with the
5% late derate on the latest arrival.

=====  ===========================================  ============  ========  ========  ======
Trial  Placement and clock script                   Span at ss    Derated   Skew      Delay
                                                    (ns)          (ns)      (ns)      cells
=====  ===========================================  ============  ========  ========  ======
M8     release 2.0, for comparison                  2.678-2.892   3.036     0.213     66
G1     2.1, gates ahead of the tap buffers, one     2.785-3.002   3.152     0.216     218
       buffer for 38 gates
G1     the same placement, 12 gates a buffer        2.587-2.840   2.982     0.252     179
G2     a second placement (density 0.80), the       2.889-3.118   3.274     0.229     249
       same script
=====  ===========================================  ============  ========  ========  ======

G1 is the placement of the first full run of 2.1, Q1. G2 is a placement of
the same netlist with the placer's target density raised from the
adjusted 0.74 to 0.80, which also gave its global route 23 tracks of
overflow against 1. On G2 the latest group is the eight gates of stage 3,
whose registers stand in the north write channel of column 3 at the end of a
980 um branch: the net ahead of that branch's tap buffer carries 12 gates,
and each gate drives a tree of two levels for its 64 registers. The same
structure thus gave 0.28 ns more on G2 than on G1, still within the limit of
3.5 ns but over the aim of 3.15 ns derated.

Routed
------

``make clock-report`` on the repaired layouts of the whole runs, at ss,
with the 18 macro clock pins and the registers behind the gates counted:

=====  ================================  ============  ========  ========
Run    Placement                         Span at ss    Derated   Skew
                                         (ns)          (ns)      (ns)
=====  ================================  ============  ========  ========
M8     release 2.0                       2.684-2.980   3.129     0.296
Q1     G1, pins where the placer put     2.615-2.917   3.063     0.301
       them
Q2     pins from release 2.0, a far      2.949-3.196   3.356     0.247
       load on a port clock
Q4     pins from release 2.0, chain      2.659-2.924   3.071     0.266
       ends off the pulse registers
=====  ================================  ============  ========  ========

Q1 and Q4 are two placements within the aims of 3.15 ns derated and
0.54 ns of skew, whose latest arrivals differ by 0.007 ns. Q2 missed the
insertion aim, within the limit, because a buffer that placement repair had
put after a pulse register drove the scan delay cell 315 um away and the
balancing took that port clock's pre-repair arrival as its target; the
clock script of 4da8c3a moves such loads behind a buffer on every held net
of a port clock. The register clock pin slew at tt was 142.6 ps in Q1 and
145.6 ps in Q4, within 150 ps. The other clocks keep their 2.0 figures
within their limits: ``clk_ring`` at 1.623 ns derated with 0.095 ns of
skew and ``clk_l1`` at 1.324 ns derated in Q4.
