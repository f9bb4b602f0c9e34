Orkney-AJ reset and stop sequence
=================================

Orkney-AJ has four asynchronous, active-low resets and a four-phase stop
handshake for each band. Every reset is synchronized inside the block in each
clock that it reaches, so you may assert and release it at any time and in
any order. Each band stops and restarts alone while the other band and the
ring go on.

======================  ==============  ===================================================
Reset                   Minimum length  What it restarts
======================  ==============  ===================================================
``rst_core_n``          200 ns          the whole block, configuration registers included
``rst_l1_n``            200 ns          band L1, as a restart without the drain
``rst_l5_n``            200 ns          band L5, as a restart without the drain
``rst_ring_n``          130 ns          the ring byte protocol only
======================  ==============  ===================================================

Power-up
--------

1. Hold all four resets low for at least their minimum lengths, with
   ``clk_core`` and ``clk_ring`` running. The band clocks may still be
   stopped.
2. Release ``rst_core_n`` and ``rst_ring_n``. The core leaves reset three
   ``clk_core`` edges later. Wait four ``clk_ring`` cycles before the first
   packet for node 5. The block runs with the reset configuration until you
   write another.
3. Start ``clk_lX`` and release ``rst_lX_n`` at any time. Band X takes its
   sample 0 at the 19th rising edge of ``clk_lX`` after both ``rst_lX_n``
   and ``rst_core_n`` are high (two edges to synchronize, 16 to hold and the
   capture edge).
4. Output sample ``k`` of the band leaves on ``cor_lX_*`` 300 sample periods
   and about 0.22 us after input sample ``k`` was taken, one sample every
   eight ``clk_core`` cycles.

An edge within 1 ns of a release may count either way. Change a reset or a
stop request near a falling edge of ``clk_lX`` when you need an exact sample
count.

Stop
----

1. Raise ``lX_stop_req`` and keep ``clk_lX`` running.
2. The band takes its last sample just before the next multiple of 64 (the
   hop boundary ``64H``) and sends its outputs through sample ``64H-65`` at
   the normal pace. The drain ends about 236 sample periods (23 us) after
   the last sample.
3. ``lX_stop_ack`` rises two ``clk_core`` cycles after the last of these
   outputs. You may now stop ``clk_lX``. Keep the request high while the
   band is stopped.

A band that has taken no sample since its reset or restart sends nothing and
acknowledges at once, even while its reset is held or before its clock has
run.

Restart
-------

1. Start ``clk_lX`` and let it run.
2. Lower ``lX_stop_req``. The acknowledge falls two or three ``clk_core``
   cycles later. The band holds its reset for 16 edges of ``clk_lX`` and
   clears its core side.
3. Sample 0 is taken at the 19th rising edge of ``clk_lX`` after the request
   fell. The group delay is 300 sample periods again, and the band's output
   matches the reference model bit for bit from output sample 0, as after a
   reset.

Special cases
-------------

- ``lX_stop_ack`` is low while ``rst_core_n`` is low. After the release, a
  band whose request is high starts stopped, raises its acknowledge within a
  few ``clk_core`` cycles without a band clock edge, and stays in reset until
  you lower the request.
- ``rst_lX_n`` alone restarts band X without the drain and drops its frames
  in flight. If the request is high, the band acknowledges at once. The
  other band, the configuration and the ring are not disturbed.
- ``rst_ring_n`` alone loses any packet in flight. The node forwards no
  byte that arrives while the reset is held or in the two ``clk_ring``
  cycles after it rises. The configuration and ``STATUS`` are kept, and a
  write whose byte 3 arrived before the reset fell still completes.
- A band whose clock runs faster than the schedule overruns. It sets its
  sticky overrun flag in ``STATUS`` and restarts itself without the drain.
  The interface page gives under "Overrun restart" which band clock edge
  takes its new sample 0, counted from the sample that paces its first
  missing output. Reset or stop and restart the band if you would rather
  not count edges.
- In scan shift mode ``scan_mode`` high holds every reset released inside
  the block. Keep ``scan_mode`` and ``scan_en`` low in functional mode.

Verification
------------

The top-level testbench exercises every step above. Its runs ``restart``
(seeds 1 and 3), ``resets`` (seeds 1 and 2), ``stop`` and ``overrun`` (seed
1) passed on the RTL in Verilator and in the four-state simulator, and on the
routed 2.0 netlist in the four-state simulator. ``make restart-sim`` runs
them in four states on the RTL, and ``make netlist-checks`` on the final
netlist. In each run every output of a running band is compared with the
reference model and must leave after its input ``k + 300``, seven to nine
``clk_core`` cycles after the output before it.

The testbench changes a stop request and releases a reset at least 10 ns
away from every rising edge of the band clock, and a run fails if one falls
in the time step of a rise. A change at the edge may be taken at that edge
or the next, so the sample count would then rest on the order in which the
simulator runs the two events. Before this rule a netlist run took sample 0
one edge late after a restart, and the restarted band's outputs failed from
its first frame.

A second testbench, ``tb/fast_band_tb.sv`` (``make fast-band``), runs
``clk_l5`` faster than its rate, from 7.0 to 8.0 ``clk_core`` periods, and
restarts L5 while it is fast by band resets, stops and overrun restarts, at
eight phases of the schedule. No design assertion may fire, and L1, at its
rate throughout, must stay bit-exact and on time.

For revision 1.1 the sign-off testbench runs ``restart`` and ``resets`` with
seed 1 only, because its two new runs (``excision`` and ``flags``) take the
places of the second seeds within sign-off's twelve runs. ``make
rev1_1-source-checks`` runs ``restart`` with seed 3 and ``resets`` with
seed 2 on the patched RTL in the four-state simulator.

=================================  ===========  ============================================================
Step                               Run          What the testbench checks
=================================  ===========  ============================================================
minimum reset lengths              resets       200 ns and 130 ns at power-up and all four together
first packet after ``rst_core_n``  resets       a read in the first ring cycle passes unserved, the next is served
sample 0 at the 19th edge          every run    inputs are numbered from that edge, so a miscount fails the model
drain and acknowledge              stop         last output ``64H-65`` for requests one edge apart around a
                                                hop boundary, acknowledge exactly two cycles later
stop before sample 0               stop         acknowledge within 64 cycles and no output
restart                            restart      three stops per band at random phases, in 22,432 and 24,447
                                                cycles (seeds 1 and 3), and the acknowledge falling two or
                                                three cycles after the request
core reset with a band stopped     resets       acknowledge low in the reset, high after it without a band edge
band reset alone                   resets       one reset in each ``clk_core`` cycle of a sample transfer
request during or after a reset    resets       acknowledge at once in both cases
ring reset alone                   resets       one reset in each cycle of a write, configuration kept
overrun                            overrun      flag of that band only, band running again, other band exact
=================================  ===========  ============================================================

Scan mode is not exercised by these runs.
