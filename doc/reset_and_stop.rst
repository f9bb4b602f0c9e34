Orkney-AJ reset and stop sequence
=================================

Orkney-AJ has four asynchronous, active-low resets and one four-phase stop
handshake per band. Every reset is synchronized inside the block in each
clock that it reaches, so you may assert and release it at any time and in
any order. Each band restarts alone, while the other band and the ring go on.

Resets
------

======================  ==============  ===================================================
Reset                   Minimum length  What it restarts
======================  ==============  ===================================================
``rst_core_n``          200 ns          the whole block, configuration registers included
``rst_l1_n``            200 ns          band L1, as a restart
``rst_l5_n``            200 ns          band L5, as a restart
``rst_ring_n``          130 ns          the ring byte protocol only
======================  ==============  ===================================================

At power-up:

1. Hold all four resets low for at least their minimum lengths. ``clk_core``
   must run, and ``clk_ring`` should run so that the ring is ready. The band
   clocks may still be stopped.
2. Release ``rst_core_n`` and ``rst_ring_n``. The core is released three
   ``clk_core`` edges later. Configuration packets are served from then on,
   and the block runs with the default configuration until you write
   another.
3. Start ``clk_l1`` and ``clk_l5`` and release ``rst_l1_n`` and ``rst_l5_n``
   at any time. Band X takes its sample 0 at the
   19th rising edge of ``clk_lX`` after both ``rst_lX_n`` and ``rst_core_n``
   are high (two edges to synchronize, 16 to hold, and the capture edge).
4. Output sample 0 of a band appears on ``cor_lX_*`` after input sample 300
   of that band has crossed into ``clk_core``.

An edge within 1 ns of a reset's release may count either way, so release
the resets near a falling edge of ``clk_lX`` when you need an exact sample
count.

Stop
----

1. Raise ``lX_stop_req`` and keep ``clk_lX`` running.
2. The band takes its last sample before the next multiple of 64 (the next
   hop boundary, ``64H``) and sends its output through sample ``64H-65`` at
   one sample every eight ``clk_core`` cycles.
3. ``lX_stop_ack`` rises after the last of these outputs. You may now stop
   ``clk_lX``. The other band is not affected.

A band that has taken no sample since its reset acknowledges at once, even
while its reset is held or before its clock has run.

Restart
-------

1. Start ``clk_lX`` and let it run.
2. Lower ``lX_stop_req``. The band holds its reset for 16 edges of
   ``clk_lX``, clears its core side and lowers ``lX_stop_ack``.
3. Sample 0 is taken at the 19th rising edge of ``clk_lX`` after the
   request fell. The group delay is 300 sample periods again, and the output
   matches the reference model bit for bit from the band's second full
   frame.

Special cases
-------------

- ``lX_stop_ack`` is low while ``rst_core_n`` is low. After ``rst_core_n``
  a band whose request is high starts stopped and raises the acknowledge
  within a few cycles, and the band stays in reset until you lower the
  request.
- ``rst_lX_n`` alone restarts band X without the drain. If its request is
  high, it acknowledges at once.
- ``rst_ring_n`` alone cuts any packet in flight and leaves the
  configuration in force. A write whose last byte was received before the
  reset fell still completes.
- A band that delivers a frame while two of its frames wait sets its sticky
  overrun flag in ``STATUS`` and restarts itself as in the restart steps.
- In scan shift mode, ``scan_mode`` high holds every reset released inside
  the block. Keep ``scan_mode`` and ``scan_en`` low in functional mode.
