Orkney-AJ interface
===================

This page gives what you see at the ports and registers of ``orkney_aj``:
the port list, the timing at each interface, the register ring, and the
outcome wherever two requests can meet on one address or resource. It is
complete enough to write a testbench from. The algorithms behind the data are
in the specification.

The page describes revision 2.2. Revision 2.0 rebuilt the memories inside
the block and kept the behaviour of revision 1.1, which added sticky
excision flags to ``STATUS``. At the ports, revision 2.0 differs from 1.1
only in the value of ``ID`` and in the overrun restart (see Overrun
restart), and revisions 2.1 and 2.2 behave as 2.0 does. In 2.0 and 2.1 a
reset port held low during scan shift cleared the flops of its reset
synchronizer and broke their chains. Where revision 1.0 or 1.1 behaves
differently, the text says so.

Ports
-----

=======================================  ====  =====  ==========  ======================================================
Port                                     Dir   Width  Edge        Timing
=======================================  ====  =====  ==========  ======================================================
``clk_l1``, ``clk_l5``                   in    1      west        forwarded clock, 10.23 MHz, may stop
``l1_i``, ``l1_q``                       in    8      west        change 6 to 39 ns after ``clk_l1`` rises, at the pin
``l5_i``, ``l5_q``                       in    8      west        change 6 to 49 ns after ``clk_l5`` rises, at the pin
``l1_stop_req``, ``l5_stop_req``         in    1      west        asynchronous level, four-phase
``l1_stop_ack``, ``l5_stop_ack``         out   1      west        from a ``clk_core`` register, four-phase
``cor_l1_i``, ``cor_l1_q``               out   8      east        ``clk_core``, output delay 5.5 ns
``cor_l5_i``, ``cor_l5_q``               out   8      east        ``clk_core``, output delay 5.5 ns
``cor_l1_valid``, ``cor_l5_valid``       out   1      east        ``clk_core``, one pulse per output sample
``clk_core``                             in    1      north       81.84 MHz from the PLL
``clk_ring``                             in    1      south       16.368 MHz from the TCXO
``ring_in_data``, ``ring_in_valid``      in    8, 1   south       ``clk_ring``, input delay 30 ns
``ring_out_data``, ``ring_out_valid``    out   8, 1   south       ``clk_ring``, output delay 30 ns
``rst_core_n``                           in    1      south       asynchronous, active low
``rst_l1_n``, ``rst_l5_n``               in    1      south       asynchronous, active low
``rst_ring_n``                           in    1      south       asynchronous, active low
``scan_mode``, ``scan_en``               in    1      south       static in functional mode
``scan_in``                              in    11     south       20 MHz shift
``scan_out``                             out   11     south       20 MHz shift
=======================================  ====  =====  ==========  ======================================================

Every output is driven by a register. In functional mode ``scan_mode`` and
``scan_en`` are low. ``scan_out`` reads zero until the chains are stitched in
the layout. Chains 0 to 7 are clocked by ``clk_core``, chain 8 by ``clk_l1``,
chain 9 by ``clk_l5`` and chain 10 by ``clk_ring``.

Sample input
------------

The front end drives a new sample after each rising edge of its clock, and
the block takes it at the next rising edge. Samples are numbered from 0 after
each reset, restart or overrun restart of the band. After a reset or a
restart, sample 0 is the sample taken at the 19th rising edge of ``clk_lX``
after the later of ``rst_lX_n`` and ``rst_core_n`` rises, or after
``lX_stop_req`` falls during a restart. Edges that come within 1 ns of the
event may count either way, so a testbench should change the reset or the
request near the falling edge of ``clk_lX``. Sample 0 of an overrun restart
is given under Overrun restart.

Correlator output
-----------------

Each band's output sample ``k`` is presented for one ``clk_core`` cycle with
``cor_lX_valid`` high. The output data holds its value until the next
sample. ``rst_core_n`` clears ``cor_lX_i`` and ``cor_lX_q`` to 0. Output sample ``k`` appears a fixed number of ``clk_core`` cycles
after input sample ``k + 300`` has crossed into ``clk_core``, so each band's
output rate equals its input rate and the group delay is 300 sample periods.
Output samples 0 to 299 of a run follow the first 300 input samples.

A sample is written into the sample FIFO by the ``clk_lX`` rising edge after
the one that takes it, and it crosses at the first ``clk_core`` rising edge
whose synchronizer first stage samples the new write pointer. Without delays
this is the first ``clk_core`` edge after the write edge. In the layout the
``clk_core`` tree reaches the first stage later than the pointer changes, so
the decision moves to a window that starts LOW and ends HIGH after a
``clk_core`` edge at the pins:

- LOW is the ``clk_core`` arrival at the first stage, less the arrival of the
  pointer change from the ``clk_lX`` pin and less the setup time.
- HIGH is the same difference plus the hold time.

Both are taken over the four pointer bits and both directions of each, at the
corner of interest. A write edge inside the window can be taken by that
``clk_core`` edge or the next, so its output can come one cycle early or
late. A write edge before LOW is taken by that ``clk_core`` edge, one after
HIGH by the next, and every such output has exactly the fixed latency.
Without delays the window is the instant of the ``clk_core`` edge.

Stop and restart handshake
--------------------------

The handshake is four-phase. You raise ``lX_stop_req`` and wait for
``lX_stop_ack``, then you may stop ``clk_lX``. To restart, you start
``clk_lX`` and lower the request, and the block lowers the acknowledge when
the band has rejoined.

==========================  =====================================================================
Step                        What the block does
==========================  =====================================================================
request rises               synchronized in ``clk_lX`` and ``clk_core`` (two flip-flops each)
next hop boundary           the band takes the samples at the first three rising edges of
                            ``clk_lX`` after the request rises, and stops before the first
                            sample after them whose number is a multiple of 64
FIFO empty                  a counter ticks every eight ``clk_core`` cycles in place of input samples
last drained sample         output sample ``64H - 65`` is sent, where ``64H`` samples were taken
acknowledge rises           two cycles after the last drained output; ``clk_lX`` may stop. A
                            run of 64 samples has no output to drain, and its acknowledge
                            rises within three ``clk_lX`` periods after the edge that takes
                            sample 63
request falls               the band's clock must run; the band holds reset for 16 edges
sample 0 taken              at the 19th rising edge of ``clk_lX`` after the request fell
acknowledge falls           two or three ``clk_core`` cycles after the request falls
==========================  =====================================================================

A band that has taken no sample since its reset acknowledges at once, also
while its reset is held or before its clock has run. After ``rst_core_n``,
a band whose request is high starts stopped, with the acknowledge high, and
stays in reset until the request falls. The acknowledge is low while
``rst_core_n`` is asserted. When the request is high through the core reset,
the acknowledge rises at the sixth rising edge of ``clk_core`` after
``rst_core_n`` rises, and an edge within 1 ns of that rise may count either
way.

Overrun restart
---------------

A band whose clock runs at its rate never overruns. If ``clk_lX`` runs
faster than one eighth of ``clk_core`` for long enough, the band's samples
come faster than the transform schedule takes them, and the band overruns
in one of two ways:

- A frame overrun happens when a frame completes while two complete frames
  of the band still wait for their forward transform. It comes with the last
  sample of that frame, whose number is ``64f + 127``.
- An output-read overrun happens when the read of a finished output sample
  meets the write of the same synthesis buffer word by one of the band's own
  frames.

Either way the band restarts itself, much as after a band reset and without
a drain. The rules below count edges as the RTL does, where every
synchronizer takes exactly two edges. They hold while the period of
``clk_lX`` is at least seven and at most eight ``clk_core`` periods (85.5 to
97.75 ns).

Let ``k`` be the first output sample of the old numbering that the band does
not present, so that outputs 0 to ``k - 1`` were presented since the band's
previous sample 0. You count ``k`` at ``cor_lX_valid``, and ``k`` is 0 when
no output was presented.

=====================  ===============================================================
Item                   What you see
=====================  ===============================================================
outputs                ``cor_lX_valid`` stays low from output ``k`` of the old
                       numbering until output 0 of the new one. Output ``k`` and
                       later outputs of the old numbering are never presented.
lost samples           old input samples ``k`` and later, up to the last sample taken
                       before the new sample 0, never reach an output
new sample 0           taken at the 25th rising edge of ``clk_lX`` after the edge that
                       took old sample ``k + 300``, or at the 26th after an
                       output-read overrun
overrun flag           ``STATUS[0]`` (L1) or ``STATUS[1]`` (L5) is set and stays set
                       as described under Sticky flags
running bit            ``STATUS[2]`` (L1) or ``STATUS[3]`` (L5) reads 0 from the
                       overrun until the band takes its new sample 0
other band             its outputs, flags and running bit are not disturbed
configuration, ring    not disturbed
=====================  ===============================================================

A frame overrun always takes the new sample 0 at the 25th edge, and for it
``k + 300`` is the frame's last sample (``k + 300 = 64f + 127``). An
output-read overrun takes it at the 25th or the 26th edge, depending on the
phase of ``clk_lX`` to ``clk_core``, and its ``k + 300`` can have any number.
When no output was presented since the band's previous sample 0 (``k`` is
0), an output-read overrun can come before input 300 is taken, and the edge
of the new sample 0 is not given.
The flag is the same for both kinds. Unless you know that the overrun was a
frame overrun, accept either edge and check that exactly one of them gives
the outputs that follow.

From the new sample 0 on, the band behaves exactly as after a band reset
whose sample 0 is that sample:

- Frames, hop boundaries and the output numbering count from the new sample
  0, so a later stop takes effect before a sample whose new number is a
  multiple of 64.
- Output ``j`` of the new numbering is presented the same fixed number of
  ``clk_core`` cycles after new input sample ``j + 300`` has crossed into
  ``clk_core`` as before the overrun, so the group delay stays 300 sample
  periods.
- Every output of the new numbering, from output 0, is bit-exact against
  the reference model run on the band's samples from the new sample 0, with
  its noise floors, trackers and overlap-add starting empty, when
  ``clk_lX`` runs at its rate from the new sample 0 on.
- No offset remains from the overrun. Any number of overrun restarts in a
  row, without a band reset between them, each follow these rules.

While ``clk_lX`` runs faster than its rate, the band's outputs are not
specified, because its frames may wait longer than the schedule allows and
a sample can leave the band's output queue before its read has arrived.
This covers the outputs of the old numbering that are presented after
``clk_lX`` first ran fast, even where their samples were taken at the rate,
and every output of a new numbering while the clock stays fast, after an
overrun restart, a band reset or a stop and restart alike. A new numbering
whose clock runs fast for a while and then returns to its rate stays
unspecified until the band's next restart. Outputs presented before the
clock first ran fast are bit-exact as usual.

Register ring
-------------

The ring is a daisy chain of 8-bit nodes on ``clk_ring``. A packet is four
bytes on four consecutive cycles with ``ring_in_valid`` high. A gap aborts
the packet, and its bytes pass unchanged, except for what node 5 had already
done to them. Byte 0 of a packet that node 5 serves leaves with ``done`` set
whatever follows, and a read cut by a gap after its byte 2 returns the
register's bits 15 to 8 in byte 2.

====  ====================================================
Byte  Contents
====  ====================================================
0     ``{write, done, 2'b00, node[3:0]}``
1     register address
2     data bits 15 to 8
3     data bits 7 to 0
====  ====================================================

Every byte leaves on ``ring_out_data`` two ``clk_ring`` cycles after it
entered, with ``ring_out_valid`` delayed alike. Orkney-AJ is node 5. A packet
for node 5 with ``done`` low is served: byte 0 leaves with ``done`` set, a
read replaces bytes 2 and 3 with the register's value, and a write updates
the register once byte 3 has been received. Every other packet passes
unchanged.

Registers
~~~~~~~~~

=======  ================  ======  ==========================================================  =========
Address  Name              Access  Fields                                                      Reset
=======  ================  ======  ==========================================================  =========
0x00     ``ID``            R       identification, 0x0A15 in revision 1.0, 0x0A16 in 1.1       0x0A20
0x01     ``CONTROL``       RW      [0] notch enable L1, [1] notch enable L5                    0x0003
0x02     ``DETECT``        RW      [3:0] power_shift, [6:4] nf_shift, [15:8] thr_mult          0x2844
0x03     ``TRACK``         RW      [3:0] gate, [6:4] alpha_shift, [10:8] beta_shift,           0x3316
                                   [14:12] miss_limit
0x04     ``NOTCH``         RW      [3:0] notch_guard                                           0x0001
0x05     ``SCRATCH``       RW      16 bits with no effect                                      0x0000
0x08     ``STATUS``        R       [0] overrun L1, [1] overrun L5, [2] L1 running,             0x0000
                                   [3] L5 running, [4] L1 excised, [5] L5 excised,
                                   [11:8] active L1 trackers, bit 8 + t for tracker t,
                                   [15:12] the same for L5, bits of trackers beyond
                                   ``TRACKERS_PER_BAND`` read 0; bits 0, 1, 4 and 5 are
                                   sticky. [2] and [3] read 1 from the band's sample 0
                                   until its acknowledge rises, through the drain, and
                                   0 otherwise
0x09     ``STATUS_CLEAR``  W       write 1 to bit 0, 1, 4 or 5 to clear that sticky flag       reads 0
0x0A     ``HIST_ADDR``     RW      [9:0] history word address; a write starts a read           0x0000
0x0B     ``HIST_DATA``     R       [7:0] history word, [8] done                                0x0000
=======  ================  ======  ==========================================================  =========

Unused fields and other addresses read 0 and ignore writes. Configuration
registers and the sticky flags are reset by ``rst_core_n`` only.
``rst_ring_n`` clears the byte protocol, and a write whose byte 3 was
received before ``rst_ring_n`` fell still completes. The configuration is
copied to ``clk_core`` continuously, and each band applies it from its next
forward transform. ``STATUS`` is a copy refreshed continuously from
``clk_core``. A read of ``STATUS`` takes all 16 bits in the ``clk_ring``
cycle in which byte 2 of its packet is received, and returns them in bytes 2
and 3.

A history read returns 0 for a word that has not been written since its
band's last reset, restart or acknowledge. ``HIST_DATA[8]`` is low from the
write of ``HIST_ADDR`` until the word is available, and it rises within 2 us
of the ``clk_ring`` edge that takes byte 3 of the ``HIST_ADDR`` write.

Sticky flags
~~~~~~~~~~~~

``STATUS`` holds four sticky flags. Each is set by an event of its band and
stays set until you clear it.

=================  ==========  =================================================================
Flag               Bit         Set when
=================  ==========  =================================================================
overrun L1, L5     0, 1        the band overruns and restarts itself (a frame completed while
                               two wait, or an output read that meets its own frame's write)
L1, L5 excised     4, 5        an inverse frame of the band that had at least one bin zeroed
                               reaches the overlap-add whole
=================  ==========  =================================================================

A bin is zeroed only when the band's notch enable in ``CONTROL`` is set and
an active tracker's notch covers the bin. A frame reaches the overlap-add
whole when its last inverse result (the 128th of its inverse slot) is
admitted. No excision flag is set by a frame that an overrun restart drops,
by a frame that a band reset or a band clear cuts off during its inverse slot
or before its last result (a stop request withdrawn during the drain clears
the band too), by an inverse slot that carries no frame while notches are
live, or while the notch is disabled. A stop that runs its drain to the
acknowledge completes every frame in flight, and those frames set the flag.

An excised frame sets its flag no earlier than 8 us after the rising
``clk_lX`` edge that took the frame's last sample, and a ``STATUS`` read
whose byte 2 is received 16 us or more after that edge shows it. The
specification derives both bounds from the transform schedule.

You clear flags by writing 1 to their bits in ``STATUS_CLEAR``. A clear
removes only what the last served ``STATUS`` read reported:

- Each flag keeps a record of the events that arrive after the last served
  ``STATUS`` read. A clear sets the flag to that record, so an event between
  your read and your clear is never lost.
- An event that arrives in the ``clk_ring`` cycle in which byte 2 of a read
  is received counts as after that read.
- A flag set in the cycle in which its clear commits stays set.
- A second clear after the same read leaves the flag as the first one did,
  with any later event kept.
- Until the first served ``STATUS`` read after ``rst_core_n``, the record
  holds every event since the reset, so a clear leaves the flag set if any
  event arrived.
- A write of 0 to a flag's bit, and writes to bits 2, 3 and 6 to 15, change
  nothing.

The usual sequence is to read ``STATUS``, act on the flags it shows, and
write those bits back to ``STATUS_CLEAR``. The flags and their records are
cleared by ``rst_core_n`` and by nothing else. They keep their values
through ``rst_ring_n``, a band's reset, and a band's stop and restart.

In revision 1.0, bits 4 and 5 read 0 and a write to them has no effect. A
clear of an overrun flag cleared it whatever had happened since the last
read, unless an overrun set it in the commit cycle.

Shared resources
----------------

=====================================  ================================================================
Where requests meet                    Outcome
=====================================  ================================================================
synthesis read port                    read-modify-write reads of the inverse band take alternate
                                       cycles of its overlap-add window. Each band's output stage reads
                                       ahead outside these windows into a queue of 20 words and presents
                                       every sample from it, so the output latency is constant. In 1.x
                                       each band's output reads took one fixed cycle in four
history read port                      a tracker bank's acquisition read keeps its cycle. A ring read
                                       waits until it can be at least two cycles away from every other
                                       read and outside the cycle of a history write, which shows only
                                       as a later ``HIST_DATA[8]``. A ring read of an entry that its band writes at
                                       about the same time returns the old or the new entry, and either
                                       order is allowed. The two banks never read together
noise table read-modify-write          each bin's word is read and written once per forward frame; the
                                       two bands' frames are 256 cycles apart, so no word is read while
                                       a write to it is pending
ring access during a frame             configuration written during a frame applies from the band's
                                       next forward transform; the order of a write and a frame start
                                       that meet in one cycle is free
``STATUS`` read and a flag event       an event that arrives in or after the ``clk_ring`` cycle in which
                                       byte 2 is received is not in that read and is kept by a clear
``STATUS_CLEAR`` and a flag event      the event is kept in either order, also in the commit cycle
``STATUS`` read cut by a gap           a read counts as the last served ``STATUS`` read of the sticky
                                       flags once its byte 2 has been received, also when a gap follows
                                       it. The records restart as for a whole read, but bits 7 to 0
                                       never leave the node, so read ``STATUS`` again before you clear,
                                       or the clear can remove an event that no read has shown you. A
                                       read cut before byte 2 does not count and changes no record. In
                                       revision 1.0 no read changes a flag
frame buffer                           writes of the framer and reads of the schedule use different
                                       ports and never the same address in one cycle
=====================================  ================================================================
