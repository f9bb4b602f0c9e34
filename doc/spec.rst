Orkney-AJ specification
=======================

Orkney-AJ removes swept (chirp) jammers from the two complex sample streams
of a dual-band GNSS receiver. Each band is cut into 128-sample frames with
50% overlap, windowed, transformed, cleared of the bins that a tracked jammer
crosses, transformed back and overlap-added into a clean 8-bit stream for the
correlators. One FFT pipeline serves both bands and both directions. The
block is hardened flat as ``orkney_aj`` in sky130hd at 81.84 MHz with six
SRAM macros.

This document is the specification that the RTL, the reference model
(``model/``) and the testbench follow. The ports, the ring packet and the
register map are in ``doc/interface.rst``, the layout in
``doc/floorplan.rst``, the reset and stop sequence for the chip in
``doc/reset_and_stop.rst`` and the hand-off in ``doc/integration.rst``. Where
two documents give a number, they give the same one.

The text describes revision 1.1, which adds a sticky excision flag per band
to ``STATUS`` (see Excision flags). Where revision 1.0 differs, the text
says so.

Parameters and constants
------------------------

=========================  =======  ========================================================
Name                       Value    Meaning
=========================  =======  ========================================================
``TRACKERS_PER_BAND``      4        trackers per band, 1 to 4 (set by size)
``N``                      128      frame and transform length
``HOP``                    64       samples between frame starts
``GROUP_DELAY``            300      output delay D in sample periods
``SLOT_CYCLES``            128      ``clk_core`` cycles per slot
``PERIOD_CYCLES``          512      ``clk_core`` cycles per schedule period
``HISTORY_SHARE``          128      history words per tracker, a power of two,
                                    ``2**floor(log2(1024/(2*TRACKERS_PER_BAND)))``
=========================  =======  ========================================================

The constants live in ``rtl/orkney_pkg.sv`` and ``model/orkney_model.py``.

Clocks and rates
----------------

==============  ===========  ===============================================
Clock           Frequency    Source
==============  ===========  ===============================================
``clk_core``    81.84 MHz    on-chip PLL, 12.218 ns
``clk_l1``      10.23 MHz    L1/E1 front end, forwarded, stoppable, 97.75 ns
``clk_l5``      10.23 MHz    L5/E5a front end, forwarded, stoppable, 97.75 ns
``clk_ring``    16.368 MHz   TCXO, 61.094 ns
==============  ===========  ===============================================

The band clocks share the TCXO with the PLL, so over the long term each band
delivers exactly one sample every eight ``clk_core`` cycles. Their phase is
unknown and changes at every restart, so every crossing is asynchronous.

Number formats
--------------

Every value is two's complement unless it is called unsigned. ``>>>`` is an
arithmetic shift right, which rounds toward minus infinity. ``sat16(x)``
clamps to [-32768, 32767] and ``sat8(x)`` to [-128, 127].

============================  ===========================================
Signal                        Format
============================  ===========================================
input sample I, Q             8-bit signed
window ``w[n]``               16-bit unsigned, 32768 = 1.0
FFT data re, im               16-bit signed
twiddle c, d                  16-bit signed, 16384 = 1.0
narrowed bin power ``pn``     16-bit unsigned
noise floor, threshold        16-bit unsigned
tracker frequency ``f``       15-bit unsigned, bins in Q7.8, modulo 128 bins
tracker rate ``r``            16-bit signed, bins per hop in Q8.8
synthesis accumulator         16-bit signed, I and Q
output sample I, Q            8-bit signed
============================  ===========================================

Data path
---------

Framing
~~~~~~~

Samples of a band are numbered from 0, counting from the band's last reset
or restart. Frame ``f`` holds samples ``64f`` to ``64f+127``. It is complete
when sample ``64f+127`` has been written to the frame buffer. The frame
buffer holds sample ``s`` at address ``s mod 256`` as the word
``{16'h0000, I[7:0], Q[7:0]}``.

Window
~~~~~~

The analysis window is the periodic Hann window, held in a ROM of 65 entries
and mirrored::

    w[n] = floor(32768 * sin(pi*n/128)**2 + 0.5)    for n = 0 .. 64
    w[n] = w[128 - n]                               for n = 65 .. 127

so ``w[n] + w[n+64] = 32768`` exactly for every ``n`` below 64. The
forward transform's input is, for the real and imaginary part alike::

    x[n] = (s[n] * w[n]) >>> 8

where ``s`` is the 8-bit sample (I gives the real part, Q the imaginary
part). ``x`` lies in [-16384, 16256].

FFT arithmetic
~~~~~~~~~~~~~~

The FFT is a 128-point radix-2\ :sup:`2` decimation-in-frequency transform.
Its input is in natural order and its output position ``m`` holds bin
``bitrev7(m)``. The arithmetic below is exact: the RTL pipeline and the model
compute the same integers.

Each frame carries a direction. A forward frame scales every butterfly by
one half. An inverse frame does not scale and saturates instead::

    bf(a, b) = forward: ((a + b) >>> 1, (a - b) >>> 1)     (17-bit sums, no saturation needed)
               inverse: (sat16(a + b), sat16(a - b))

applied to the real and imaginary parts separately. The trivial product by
``-j`` is ``mj(re, im) = (im, sat16(-re))``. A twiddle product with
``W = c + jd`` is::

    re = sat16((a*c - b*d + 8192) >>> 14)
    im = sat16((a*d + b*c + 8192) >>> 14)

with the twiddle of exponent ``e`` taken as::

    c = floor( 16384 * cos(2*pi*e/128) + 0.5)
    d = floor(-16384 * sin(2*pi*e/128) + 0.5)

A product with exponent 0 is skipped (the value passes unchanged).

The transform runs three radix-2\ :sup:`2` stage pairs on groups of size
``G`` = 128, 32 and 8, then one radix-2 stage. For a group ``v[0..G-1]`` (a
contiguous run of positions) a stage pair does:

1. BF2I: for ``n < G/2``: ``(t[n], t[n+G/2]) = bf(v[n], v[n+G/2])``.
2. BF2II: for each half ``h`` in {0, 1} with ``base = h*G/2`` and each
   ``n < G/4``: ``a = t[base+n]``, ``b = t[base+G/4+n]``, and if ``h = 1``
   then ``b = mj(b)``; then ``(u[base+n], u[base+G/4+n]) = bf(a, b)``.
3. Twiddle: position ``q = h*G/2 + k2*G/4 + n3`` (``n3 < G/4``) is
   multiplied by the twiddle of exponent ``(128/G) * n3 * (h + 2*k2)``.

The pair for ``G = 128`` runs on the whole frame, the pair for ``G = 32`` on
each of the four groups of 32 positions, and the pair for ``G = 8`` on each of
the sixteen groups of 8. The last stage is ``(y[2i], y[2i+1]) = bf(v[2i],
v[2i+1])`` for ``i < 64``. Position ``m`` of ``y`` is bin ``bitrev7(m)``.

The forward transform divides by 128 in total, so it cannot overflow. The
inverse transform is the same pipeline with real and imaginary parts swapped
at the input and at the output, and no scaling, so a forward and inverse pass
returns ``x`` apart from rounding.

Detector
~~~~~~~~

For each bin ``k`` of a forward frame of band ``b``::

    power = re*re + im*im                          (32-bit unsigned)
    pn    = min(power >> power_shift, 65535)

The noise table word at ``{b, k}`` is ``{threshold[15:0], floor[15:0]}``.
Each forward frame reads and rewrites all 128 words of its band:

- On the first frame after the band's reset or restart the old word is not
  read (it is masked): ``hot = 0`` and ``floor' = pn``.
- On frames 1 to 15 after the reset or restart (the warm-up) ``hot = 0``
  and ``floor' = floor + ((pn - floor) >>> nf_shift)``, so that the floor
  settles before any bin is called hot.
- From frame 16 on ``hot = pn > threshold``, ``capped = min(pn, threshold)``
  and ``floor' = floor + ((capped - floor) >>> nf_shift)`` on 17 signed bits.

Then ``threshold' = min((floor' * thr_mult) >> 3, 65535)``.

Trackers
~~~~~~~~

Each band has ``TRACKERS_PER_BAND`` trackers, numbered from 0. A tracker
holds ``active``, ``f``, ``r`` and a miss count. At the start of each
forward frame of its band it predicts::

    p    = (f + r) mod 32768                       (Q7.8)
    pbin = ((p + 128) >> 8) mod 128

During the frame, bins arrive in FFT output order (position ``m`` = 0 to 127,
bin ``bitrev7(m)``). With ``dist(a, b) = min((a-b) mod 128, (b-a) mod 128)``:

- An active tracker's gate holds bin ``k`` if ``dist(k, pbin) <= gate``.
- A bin is claimed if ``dist(k, pbin) <= 2*gate`` for any active tracker of
  the band. The claimed zone is twice the gate so that the sidelobes of a
  tracked jammer do not start a second track beside it.
- Each active tracker keeps the hot bin in its gate with the largest ``pn``
  (one-cycle compare and hold; a later bin replaces the held one only when
  its ``pn`` is strictly larger, so the first in stream order wins a tie).
- The band's acquisition search keeps, in the same way, the hot bin that is
  not claimed with the largest ``pn``.

After the frame's last bin the trackers update in index order:

- Active and found bin ``k``: ``e`` is ``(k << 8) - p`` taken modulo 32768
  as a signed 15-bit value; ``f' = (p + (e >>> alpha_shift)) mod 32768``,
  ``r' = sat16(r + (e >>> beta_shift))`` and the miss count is cleared.
- Active and nothing found: ``f' = p``, ``r' = r``, the miss count rises by
  one, and the tracker goes inactive (``f' = 0``, ``r' = 0``, count cleared)
  when the count reaches ``miss_limit``. A ``miss_limit`` of 0 acts as 1.
- Inactive: only the tracker with the lowest index among those inactive at
  the frame's start takes part, so a tracker that drops out in this update
  cannot acquire in it. If
  the acquisition search found bin ``k`` and this tracker's history entry of
  the previous frame is valid with bin ``k0`` and ``dist(k, k0) <= gate``,
  it becomes active with
  ``f' = k << 8``, ``r' = ((k - k0) wrapped to [-64, 63]) << 8`` and a
  cleared miss count.

Each tracker writes one history byte per frame, ``{found, bin[6:0]}``: its
own peak when active (zero when it found none), the acquisition candidate
for the acquiring tracker whether or not it acquires (zero when there is
none), and zero otherwise. A history entry is valid when its bit 7 is set,
and the previous frame's entry is never valid in frame 0. Tracker ``t`` of band ``b`` owns the history words
``g*HISTORY_SHARE`` to ``g*HISTORY_SHARE + HISTORY_SHARE - 1`` with
``g = b*TRACKERS_PER_BAND + t``, and frame ``j`` (counted from the band's
restart) writes word ``g*HISTORY_SHARE + (j mod HISTORY_SHARE)``. An entry
that has not been written since the band's restart reads as zero.

Notch mask
~~~~~~~~~~

After the update, each active tracker notches the bins that its sweep
crosses during the frame::

    centre    = ((f' + 128) >> 8) mod 128
    halfwidth = ((|r'| + 128) >> 8) + notch_guard      (|r'| on 17 bits)

Bin ``k`` of the band's inverse frame is zeroed when the band's
``notch_enable`` is set and ``dist(k, centre) <= halfwidth`` for any active
tracker.

Inverse transform and overlap-add
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The inverse frame's input is the masked spectrum in bin order ``k = 0`` to
127, with real and imaginary parts swapped (a masked bin enters as zero in
both parts). The swap is done outside the FFT pipeline, which only switches
to the inverse arithmetic. Output position ``m`` (after the
swap back) is time index ``n = bitrev7(m)`` of frame ``f``, which is sample
``s = 64f + n``. The synthesis buffer holds sample ``s`` of band ``b`` at
``{b, s mod 256}`` as ``{acc_i[15:0], acc_q[15:0]}``:

- ``n >= 64``: the word is written fresh with ``z``.
- ``n < 64``: for the first frame after the band's restart the word is
  written fresh with ``z``; otherwise ``acc = sat16(old + z)``.

Output sample ``s`` is ``sat8((acc + 64) >>> 7)`` for I and Q. With no
notch, the output equals the input to within one LSB. Output samples 0 to 63
after a reset or restart come from frame 0 alone, so they carry only the
rising half of the window.

Transform schedule
------------------

A free-running counter of ``clk_core`` cycles, cleared by the core reset,
defines the 512-cycle schedule period and its four slots:

====  ===========  =======================================
Slot  Cycles       FFT input
====  ===========  =======================================
0     0 to 127     L1 forward, from the L1 frame buffer
1     128 to 255   L5 inverse, spectrum through the notch mask
2     256 to 383   L5 forward, from the L5 frame buffer
3     384 to 511   L1 inverse
====  ===========  =======================================

At a forward slot's start, the band's oldest complete frame that has not been
transformed is taken, if there is one and the band is running. Up to two
complete frames may wait. A frame completed while two are waiting sets the
band's sticky overrun flag and restarts the band. A band whose samples come
faster than the schedule can also make an output read meet its own frames'
write of the same synthesis word before its queue overflows. That read is
dropped and counts as the band's overrun too, so the other band is never
disturbed. A band's inverse slot
follows its forward slot by 384 cycles and carries that frame's spectrum. A
slot without a frame carries zeros, and its results are not written. Each
slot carries its band's restart count, and a result whose count differs from
the band's count when it leaves the FFT is dropped.

Configuration registers are captured for a band at the start of its forward
slot and stay in force for that frame's detection, tracking, notch mask and
overlap-add.

Pipeline timing
~~~~~~~~~~~~~~~

Every memory port is clocked one cycle after its request. A request given
to a memory wrapper in cycle ``c`` is registered at the end of ``c``, the
port clock rises at the end of ``c+1``, where a write lands, and the read
data is in the wrapper's capture register during ``c+4``. No port is
requested in two consecutive cycles.

The table gives, for a forward slot that starts in cycle ``T`` (the cycle
in which the schedule counter's low seven bits are 0), the cycle of each
request or step for input position ``n`` or output position ``m``. The
band's inverse slot starts in cycle ``S = T + 384``.

===============================================================  ==========================================
Step                                                             Cycle
===============================================================  ==========================================
frame buffer read of positions ``n`` and ``n+1`` (even ``n``)    ``T + 1 + n``
sample ``n`` at the window stage (odd ``n`` held one cycle)      ``T + 5 + n``
window partial products registered                               ``T + 6 + n``
FFT input, position ``n`` (``SCHED_DELAY`` = 7)                  ``T + 7 + n``
FFT output and slot tags, position ``m``                         ``T + 157 + m``
spectrum buffer write of bin ``bitrev7(m)``                      ``T + 157 + m``, from ``m`` = 64 on
                                                                 ``T + 158 + m``
noise table read, then write                                     ``T + 157 + m``, ``T + 165 + m``
detector stream to the trackers (``det_*``)                      ``T + 162 + m``
``det_last``                                                     ``T + 289``
history read for the acquisition                                 ``T + 163``
tracker ``t`` notch registers valid                              ``T + 294 + t``
history word write of the band                                   ``T + 291 + TRACKERS_PER_BAND``
inverse: spectrum read of bin ``k``                              ``S + k`` below bin 64, ``S + 1 + k`` from
                                                                 bin 64 on
inverse: notch offsets read, bin ``k``                           ``S + 1 + k``
inverse: notch mask applied, bin ``k``                           ``S + 2 + k``
inverse: FFT input, bin ``k``                                    ``S + 7 + k``
inverse: FFT output, position ``m``                              ``S + 157 + m``
inverse: excision pulse, with position 127 admitted              ``S + 284``
overlap-add read of the old word (even ``m``)                    ``S + 158 + m``
overlap-add write                                                ``S + 163 + m``, from ``m`` = 64 on
                                                                 ``S + 164 + m``
===============================================================  ==========================================

A read requested in the cycle after a write's request returns the new
value, and no read is requested in the same cycle as a write of the same
word. The streams that run in consecutive cycles are spread over two banks
so that each macro port sees every other cycle at most:

================  =======================  ==================================================
Memory            Bank                     Streams
================  =======================  ==================================================
frame buffer      one macro                A word of two samples is read every other cycle,
                                           and one sample is written every eight cycles.
spectrum buffer   bin bit 0 XOR bit 6      Writes come in bit-reversed order, positions 64
                                           to 127 one cycle late. Reads come in bin order,
                                           bins 0 to 63 one cycle early.
noise table       bin bit 6                Reads and writes come in bit-reversed order.
synthesis buffer  sample bit 0 XOR bit 6   Writes come as in the spectrum buffer, and the
                                           overlap-add reads old words every other cycle.
history           one macro                One word is written per band and frame, and
                                           reads are at least two cycles apart.
================  =======================  ==================================================

The spectrum and synthesis streams repeat a bank once, between stream
positions 63 and 64, where the delayed writes and the early reads leave a
free cycle. Holding a single word for a cycle instead would only move the
repeat to the next pair.

With ``TRACKERS_PER_BAND`` = 4 the last tracker's notch is valid from
``T + 297``, and the mask first reads it in ``S + 1 = T + 385``. The
spectrum, the noise floor, the peak search, the alpha-beta update and the
notch mask are therefore complete 87 cycles inside the 384-cycle budget.
The configuration that a frame captured is replaced at the end of cycle
``T + 513`` at the earliest, the cycle in which the mask reads
``notch_enable`` for the frame's last bin, so the mask still sees the
frame's own value.

Group delay and output pacing
-----------------------------

Output sample ``k`` of a band is presented in a fixed number of cycles after
the cycle in which input sample ``k + 300`` of that band is taken from the
sample FIFO, so the group delay is exactly 300 sample periods, in every
phase and after every restart. Outputs ``k < 0`` do not exist.

The sample leaves the FIFO in cycle ``p - 1``, and its ``pop`` pulse, which
numbers it and writes it to the frame buffer, is in cycle ``p``. The pop of
input ``k + 300`` takes output ``k`` from the band's output queue in cycle
``p + 7``, and ``cor_lX_valid`` is high in cycle ``p + 8``. The output is
therefore nine ``clk_core`` cycles behind the FIFO read of sample
``k + 300``.

The output stage reads the synthesis buffer ahead of the output, in sample
order, into a queue of 18 rounded samples per band:

- Sample ``k`` may be read once input ``k + 282`` has been popped, and at
  most 18 samples are read and not yet taken.
- A sample must be read by ``p + 2`` to be in the queue at ``p + 7``.
- No output read is granted from ``S + 157`` to ``S + 285`` of either inverse
  slot (cycles 29 to 157 and 285 to 413 of the period), the window in which
  the overlap-add reads old words.
- Outside these windows L1 reads in even cycles and L5 in odd ones, each
  only on a bank that was not read in the cycle before.

A window lasts 129 cycles, in which a band takes at most 17 samples, so a
queue that is full when the window opens carries the band through it. A
band whose samples come faster than the schedule can take a sample before
its read has arrived. Its output is then undefined until the overrun that
such a band always reaches restarts it.

Bounds on D
~~~~~~~~~~~

Count from the cycle ``P`` of the ``pop`` of a frame's last sample. The frame
is complete in ``P + 1`` and can be taken at a forward slot start from
``P + 2``. It waits at most 514 cycles: 513 when it just misses a slot, and
one more when it is the second of two waiting frames because the synchronizer
made the frame before it one cycle late. Frame-to-frame jitter of the ``pop``
is one cycle.

*Lower bound.* The frame's first half is final in the synthesis buffer after
the write of output position 126, requested in ``S + 290``, which is no
later than ``P + 514 + 384 + 290``. A read requested from the next cycle on
returns it. The first of these samples to be read is sample ``64f``. It can
be read one cycle after the pop of input ``64f + D - 18``, which comes
``8(D - 145)`` cycles after ``P``, less one cycle of jitter. Hence
``8(D - 145) >= 1189``: D must be at least 145 plus 149 sample periods, or
``D >= 294``.

*Upper bound.* The word of sample ``s`` is reused for sample ``s + 256``,
which a later frame writes fresh from its second half. That frame's last
sample is popped in ``P'``, no earlier than sample ``s + 256``, and its first
fresh write (output position 1) is requested no earlier than
``P' + 2 + 384 + 164``. The
read of sample ``s`` must be requested at least one cycle before, and it is
requested no later than ``8(D - 256) + 3`` cycles after the pop of sample
``s + 256``. Hence ``8(D - 256) + 3 <= 549``: D must be at most 256 plus 68
sample periods, or ``D <= 324``.

D = 300 leaves 24 sample periods below the upper bound and 6 above the lower
one. The read-ahead raises the lower bound by 18 sample periods, because a
sample can be read that much earlier than its output.

Excision flags
--------------

Each band has a sticky excision flag, ``STATUS[4]`` for L1 and ``STATUS[5]``
for L5, which tells the firmware that the band has had bins zeroed since it
last cleared the flag. The tracker counts in ``STATUS`` show only the instant
of a read. Revision 1.0 has no such flag, and the two bits read 0.

The flag follows the frame, not the mask. The mask zeroes bin ``k`` of an
inverse slot in cycle ``S + 2 + k``, and the scheduler ORs the 128 zeroed
bits into one bit that travels in the slot's descriptor beside its restart
count. When output position 127 leaves the FFT in ``S + 282`` and is
admitted (its count matches the band's), the scheduler gives one
``clk_core`` pulse for the band if that bit is set. A frame that an overrun
restart, a band reset or a band clear drops anywhere between its mask and
its last result therefore gives no pulse, and neither does a slot without a
frame, whose results are never admitted.

The ring node gathers the two pulses between status transfers in the same
way as the overrun pulses, carries them in bits 4 and 5 of the status
handshake, and ORs them into the flags in ``clk_ring`` when a transfer's
data arrives. No crossing is added. A pulse rides on the transfer after the
one in progress at worst, so its flag is set within two status transfers.
One transfer loop takes about 7 ``clk_ring`` and 8 ``clk_core`` cycles
(525 ns) at the nominal clocks, and the flag is set at most 1 us after the
pulse.

Each of the four sticky flags has a record register in ``clk_ring``. A
served ``STATUS`` read clears the record in the cycle in which byte 2 is
received, and every event that arrives in that cycle or later sets it. A
``STATUS_CLEAR`` commit loads each flag that it names with its record, and
an event in the commit cycle sets the flag as well. The flags and the
records are reset by ``rst_core_n`` alone. The rules as seen at the ports
are in the interface description, section Sticky flags. In revision 1.0 a
commit cleared the overrun flag unless an overrun came in the same cycle.

Bound at the ports
~~~~~~~~~~~~~~~~~~

Count from the rising ``clk_lX`` edge that takes the frame's last sample.
The sample is popped at most 0.2 us later, which covers one band clock
period and a few ``clk_core`` cycles of the FIFO crossing. The frame is
taken at a forward slot start between ``P + 2`` and ``P + 514`` (see Bounds
on D), and its last result is admitted 666 cycles after that start. The
pulse therefore comes 668 to 1180 cycles after the pop.

=======================================  ==============================================  ========
Bound                                    Sum                                             Value
=======================================  ==============================================  ========
earliest set, after the edge             668 cycles of 12.218 ns                         8.16 us
latest set, after the edge               0.2 us, 1180 cycles and 1 us                    15.62 us
latest read that may still miss it       latest set and one ``clk_ring`` cycle           15.68 us
=======================================  ==============================================  ========

The interface rounds these to 8 us and 16 us. Once output ``64f - 173`` has
been presented, the pop of frame ``f``'s last sample is known exactly (eight
cycles earlier), and so are its forward slot start and its pulse. The flag is
then set between the pulse and 1 us after it.

Stop and restart
----------------

The sequence as seen at the ports is in ``doc/interface.rst``. The rules are:

1. The clk_lX side samples ``lX_stop_req`` through two flip-flops.
2. While the synchronized request is high, the band stops writing samples at
   its next hop boundary (before a sample whose number is a multiple of 64).
3. The core side then empties the FIFO and sends the outputs that the frames
   in flight complete, up to sample ``64H-65`` where ``64H`` is the number of
   samples written. A counter stands in for the missing input: it ticks every
   eight cycles after the last sample taken, and tick ``j`` counts as input
   sample ``64H - 1 + j``, so output ``k`` still leaves when input ``k + 300``
   would have been taken. This keeps the pacing of a short run (fewer than
   300 samples) as well. ``lX_stop_ack`` rises after the last of them.
4. A band with no sample since its reset and nothing in flight acknowledges
   at once.
5. After a core reset, a band whose synchronized request is high starts in
   the stopped state, with the acknowledge high, and stays in reset until the
   request falls.
6. When the request falls, the band holds its reset for 16 rising edges of
   its own clock, clears its core-side state (framer read side, noise
   entries, trackers, overlap-add), lowers the acknowledge and rejoins with
   sample 0. Sample 0 is the sample taken at the 19th rising edge of
   ``clk_lX`` after the request falls. The same count applies after a reset:
   sample 0 is taken at the 19th rising edge of ``clk_lX`` after
   ``rst_lX_n`` and ``rst_core_n`` are both high. (Two edges to synchronize,
   16 to hold, and the capture edge.)

A stop and restart keeps the band's sticky flags. The frames that a drain
completes set the excision flag as usual, and the drain's inverse slots after
the last frame carry no frame and set nothing, although the trackers keep
their notches until the band stops. A request that falls during the drain
restarts the band at once, and a frame whose last result had not been
admitted then sets no flag.

``band_ctrl`` keeps one state per band in ``clk_core``:

===========  ============================  ===============================================
State        Core-side clear, acknowledge  Left when
===========  ============================  ===============================================
restart      clear held, low               the band side writes its first sample (to run),
                                           or the request is high and the band side is
                                           parked with nothing written (to stopped)
run          released, low                 the band side stops writing with the request
                                           high and the FIFO empty (to drain), the band's
                                           reset or an overrun
drain        released, low                 the last drained sample has been sent (to
                                           stopped), the request falls, a reset or overrun
stopped      clear held, high              the synchronized request falls (to restart)
overrun      clear held, low               the band side has parked, or the band's reset
===========  ============================  ===============================================

The restart count rises each time a band enters the restart state. The band
side reports two levels to the core through synchronizers: *active*, which
is high from one edge before the first FIFO write to one edge after the last,
and *held*, which is high while the band side is in reset or parked by a
request with nothing to write. The core acknowledges only a held band, so it
never acknowledges a band that is about to write.

An overrun restart parks the band side through a restart request that is
synchronized into ``clk_lX``. When the band side is parked the core enters
the restart state and withdraws the request, and the band side then holds
for 16 edges as in rule 6.

Clocking
--------

Every crossing between clocks uses one of the schemes below. Each starts at a
register, and each synchronizer is a ``sync_bits`` of two flip-flops.

======================================  =================  ========================================================
Crossing                                Direction          Scheme
======================================  =================  ========================================================
sample FIFO, one per band               clk_lX to core     8 words, 4-bit Gray write pointer through a synchronizer;
                                                           a word is read after the pointer that shows it. The core
                                                           reads whenever the FIFO is not empty, so it holds at
                                                           most two words and has no full flag
stop request                            port to clk_lX,    level through a synchronizer in each clock; the clk_lX
                                        port to core       one has no reset
band status (active, held)              clk_lX to core     levels through a synchronizer
overrun restart request                 core to clk_lX     level through a synchronizer
band reset ``rst_lX_n``                 port to core       level through a synchronizer, acting as the band's
                                                           synchronous clear
stop acknowledge                        core to port       ``clk_core`` register, synchronized by the front end
configuration                           clk_ring to core   four-phase handshake repeated continuously, with a
                                                           34-bit snapshot held from the request's rise until the
                                                           acknowledge has fallen
status                                  core to clk_ring   four-phase handshake repeated continuously, 16 bits;
                                                           overrun and excision pulses are gathered between
                                                           transfers
history read                            clk_ring to core   four-phase, request level with a held address, answer
                                        and back           level with held data
write commit                            within clk_ring    from the ``rst_ring_n`` registers into the ``rst_core_n``
                                                           registers through a synchronizer reset by ``rst_core_n``
======================================  =================  ========================================================

The configuration crosses in transfers that start every six ``clk_ring``
cycles, the first on the third rising ``clk_ring`` edge after ``rst_core_n``
is released. A write to a configuration register is carried by the first
transfer that starts at least six rising edges after the edge that samples
the write's header byte. The transferred word is in force in ``clk_core``
from the third rising ``clk_core`` edge after the transfer's start. A band
captures its configuration on its forward slot start, as described under the
transform schedule, so a frame whose forward slot starts in cycle ``T`` runs
with a write only when that third edge is no later than the edge that ends
cycle ``T``. A write therefore reaches ``clk_core`` at most 11 ``clk_ring``
cycles and 3 ``clk_core`` cycles after the edge that samples its header,
under 0.72 us, and the model applies each configuration from the first frame
that captures it.

These edge counts are those of the RTL, in which each synchronizer takes
exactly two edges. In silicon either crossing of a transfer can take one
edge more, so a write that reaches the core within a few cycles of a forward
slot start may apply one frame later. Write the configuration at least 1 us
before the frame that must use it. ``STATUS`` follows the core within 1 us.

Clock gates (``clock_gate``) are enabled through their test input by
``scan_en``:

=====================================  ==========================================================
Gate                                   Enabled
=====================================  ==========================================================
``u_cg_trackers_l1``, ``_l5``          for the edges that end cycles ``T + 155`` to ``T + 410`` of
                                       the band's forward slot, and the first cycle of a band clear
``u_cg_framer_l1``, ``_l5``            except while the band is stopped, from the second cycle
                                       of the acknowledge
``u_ring.u_cg_registers``              in the cycle of a configuration commit, and during the
                                       ring's copy of the core reset
=====================================  ==========================================================

The FFT, the scheduler, the detector and the overlap-add are not gated. The
detector keeps its per-band state in the noise table, and only one warm-up
flag per band remains in flip-flops, so a gate there would save nothing.

Resets
------

======================  ===============================================  ==============
Reset                   Clears                                           Minimum length
======================  ===============================================  ==============
``rst_core_n``          everything, both bands, configuration registers  200 ns
``rst_l1_n``            band L1: both sides, as a restart                200 ns
``rst_l5_n``            band L5: both sides, as a restart                200 ns
``rst_ring_n``          ring byte protocol only                          130 ns
======================  ===============================================  ==============

Each reset asserts asynchronously in the clock domains that it owns and
releases through its own synchronizer. The core side of a band is cleared
synchronously: ``rst_lX_n`` and the band restart are synchronized into
``clk_core`` and act there as a synchronous clear, so a band reset at any
phase cannot disturb logic that both bands share. ``rst_core_n`` stays
asynchronous everywhere. A reset of ``rst_ring_n`` alone leaves the
configuration in force and readable, and a configuration write that has
started always completes. No port accepts a transfer while the logic behind
it is in reset.

In scan shift mode ``scan_mode`` holds every reset off and every clock gate
is enabled through its test input.

Reset domains
~~~~~~~~~~~~~

==========================  ============================================  =====================================
Domain                      Contents                                      Cleared and released
==========================  ============================================  =====================================
``clk_core``                schedule, FFT, detector pipeline, spectrum    ``rst_core_n``, asynchronously;
                            and noise control, configuration capture,     released by ``reset_sync`` in
                            history port, ring core side                  ``clk_core`` and one registered copy
                                                                          per unit (three edges in all)
band X core side            FIFO read side, framer, ``band_ctrl`` core    ``rst_core_n`` asynchronously, and
                            side, the band's noise entries (by masking    the synchronous clear of
                            frame 0), trackers, overlap-add, history      ``band_ctrl`` while the band is in
                            fill count                                    restart, stopped or overrun
``clk_l1``, ``clk_l5``      capture registers, FIFO write side,           ``rst_lX_n`` or ``rst_core_n``;
                            ``band_ctrl`` band side                       ``reset_sync`` in ``clk_lX``
``clk_ring``, protocol      byte protocol and ring output                 ``rst_ring_n``; ``reset_sync`` in
                                                                          ``clk_ring``
``clk_ring``, registers     configuration registers, received bytes,      ``rst_core_n``; ``reset_sync`` in
                            commit, status copy, sticky flags and their   ``clk_ring``
                            records, history read
==========================  ============================================  =====================================

The band clear lasts at least until the band side writes again, which is at
least 19 band clock periods after a band reset or request ends.

Minimum lengths
~~~~~~~~~~~~~~~

Every register that a reset clears has an asynchronous clear, so the logic
itself needs only the time for the reset to cross its buffer tree. Two
things need more:

- ``rst_lX_n`` is also sampled as a level by a synchronizer in ``clk_core``
  to start the band clear. To be seen even when the first flip-flop goes
  metastable it must span two core edges, 24.4 ns plus the skew of the reset
  wires (bounded at 6.1 ns).
- A reset must be seen alike by every synchronizer that releases it, in
  every clock that it reaches, including the band clocks when they run.

Each minimum is two periods of the slowest clock that the reset reaches,
rounded up: 195.5 ns for the band clocks (``rst_core_n``, ``rst_l1_n``,
``rst_l5_n``) and 122.2 ns for ``clk_ring`` (``rst_ring_n``). A reset may
be asserted while a band clock is stopped. It then clears that band side
without an edge, and the band side is released at its clock's second edge.

What each reset alone does
~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``rst_core_n`` restarts the whole block. Both bands restart, the
  configuration, ``STATUS``, the sticky flags with their records and a
  history read return to their reset values, and the acknowledges are low.
  The ring keeps forwarding bytes, but a packet for node 5 that arrives while
  the ring's copy of the core reset is held passes unchanged with ``done``
  low. After the release a band whose request is high acknowledges at once
  (rule 5).
- ``rst_lX_n`` restarts band X exactly as a stop and restart does, without
  the drain. Results of the band's frames in flight are dropped by the
  restart count, its output stops until 300 samples after the new sample 0,
  and its overrun and excision flags keep their values. A frame dropped
  before its last result sets no excision flag. The other band, the
  configuration and the ring are not disturbed.
- ``rst_ring_n`` clears the byte protocol. The node forwards no byte that
  arrives while the reset is held or in the two ``clk_ring`` cycles after it
  rises, so a packet cut by it is lost. The configuration, ``STATUS``, the
  sticky flags with their records and a history read in progress are kept,
  and a write whose byte 3 was received completes.

Timing budget
-------------

========================  ============================================  =================================================
Path                      Budget at ss, 1.60 V, 100 C                   Design
========================  ============================================  =================================================
``clk_core`` register to  about 10.0 ns of logic and wire               at most seven full-adder levels per multiplier
register                                                                stage, prefix adders or ripple carries of at
                                                                        most 4 bits
SRAM ``dout1`` to         the half cycle after the falling edge, less   bare capture register beside the pins
register                  the macro's derated delay, about 5 ns
tracker compare and hold  one cycle                                     compare on the narrowed power, hold register
                                                                        beside the comparator
core reset recovery       one cycle                                     registered copy per unit, local fan-out
``cor_`` outputs          12.218 less 5.5 ns                            register at the east edge
ring                      30 ns in, 30 ns out, 61.094 ns period         register at the south edge
L1 and L5 inputs          58.75 ns (L5 48.75 ns) setup, 6 ns hold       capture register beside the west pins
========================  ============================================  =================================================

The logic budget starts from the 12.218 ns period. The 3% setup uncertainty
(0.367 ns), a scan flip-flop's derated clock-to-output (0.79 ns) and its
setup (0.36 ns) leave 10.70 ns. The 5% derate costs about 0.15 ns on the
unshared part of the launch and capture clock paths, and the remaining
10.55 ns divided by 1.05 leaves 10.0 ns for the data path. A full adder
takes about 1.2 ns at ss, so a stage holds at most seven levels with the
register's own wiring. The SRAM read paths are half-cycle paths because the
kit's macros drive ``dout1`` after the falling edge.

The clock trees must meet an insertion delay of at most 3.5 ns and a skew of
at most 0.6 ns on ``clk_core`` (SRAM clock pins included), and 3.0 ns and
0.5 ns on the other clocks, at every corner. The trunk is described in
``doc/floorplan.rst``.

Units
-----

=====================  =========================  =====================================
Module                 Instances                  Job
=====================  =========================  =====================================
``framer``             ``u_framer_l1``,           capture registers, Gray-pointer FIFO,
                       ``u_framer_l5``            core-side sample count, frame buffer
                                                  writes, frame-complete pulse
``band_ctrl``          ``u_band_l1``,             stop request, drain, acknowledge,
                       ``u_band_l5``              16-clock restart hold, core-side clear
``transform_sched``    ``u_sched``                schedule, frame and spectrum reads,
                                                  window, notch mask, swap, slot tags
``fft128``             ``u_fft``                  radix-2\ :sup:`2` SDF pipeline
``detector``           ``u_detector``             bin power, noise table
``tracker_bank``       ``u_trackers_l1``,         acquisition search, history accesses
                       ``u_trackers_l5``
``tracker``            ``TRACKERS_PER_BAND``      peak search, alpha-beta filter,
                       in each bank               history byte, notch
``overlap_add``        ``u_ola_l1``,              synthesis buffer, rounding, pacing
                       ``u_ola_l5``
``ring_node``          ``u_ring``                 byte protocol, register file,
                                                  handshakes with ``clk_core``
wrappers               ``sram_256x32``,           kit macros and cells behind one
                       ``sram_512x32``,           interface each
                       ``sram_1024x8``,
                       ``clock_gate``,
                       ``sync_bits``,
                       ``reset_sync``
=====================  =========================  =====================================

Memories
--------

===============  ===============  ======================================  ======================
Instance         Macro            Address                                 Word
===============  ===============  ======================================  ======================
``u_fb_l1``      32x256           ``s mod 256``                           ``{16'h0, I, Q}``
``u_fb_l5``      32x256           ``s mod 256``                           ``{16'h0, I, Q}``
``u_spectrum``   32x512           ``{band, frame mod 2, bin}``            ``{re, im}``
``u_noise``      32x256           ``{band, bin}``                         ``{threshold, floor}``
``u_synthesis``  32x512           ``{band, s mod 256}``                   ``{acc_i, acc_q}``
``u_history``    8x1024           see Trackers                            ``{found, bin}``
===============  ===============  ======================================  ======================

Port 0 of every macro only writes and port 1 only reads. A wrapper's read
takes two cycles: the address is presented in cycle ``c``, the macro latches
it at the end of ``c``, its data leaves after the falling edge in ``c+1`` and
the wrapper's capture register holds it from ``c+2``. The units never read
and write one address in the same cycle, because the macro's result is then
undefined.

Proposed read structure (for review)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This subsection is a proposal. Revisions 1.0 and 1.1 do not implement it,
and it needs the design review that every architecture change gets.

The macros read only while their clock is low. On the kit's layouts,
extracted with capacitance only, the three macro types need 7.79 to 8.62 ns
from the falling edge to ``dout1`` at ss, 1.60 V, 100 C, and the 32x256
needs 8.01 ns with the resistance of its bit lines as well
(``runs/sram_read.rst``). The clock is low for 6.109 ns, so at ss the macros
return wrong data whatever the layout: in a simulation of the 32x256 at the
design's own period a bit that reads 1 reaches only 0.46 V before the next
rising edge resets the output. Clock skew cannot lengthen the low phase,
and the plan allows at most 0.6 ns of ``clk_core`` skew at the macros' clock
pins.

The proposal keeps ``clk_core`` and gives each macro port a low phase of at
least one and a half periods:

- Each port's clock passes the ``clk_core`` edge only in the cycles in which
  the port is accessed, through a clock gate of its own. The schedule never
  accesses one port in two consecutive cycles, so the port's clock stays low
  for at least 18.327 ns after each access.
- A read still presents its address in cycle ``c``. Its data leaves the
  macro after the falling edge in ``c+1`` and is captured at the end of
  ``c+2``, so the wrapper's capture register holds it from ``c+3``. Each read
  takes one cycle more than now.
- The capture edge is also the earliest edge of the port's next access, so
  the kept data after that edge is timed as today.
- A memory that is written or read in consecutive cycles is split into two
  banks, one macro each, selected by address bits that alternate along its
  access streams. Where a stream repeats a bank once, one word is held for a
  cycle in a register.

================  ==================================  =============================  ========  ====================
Memory            Access pattern in a slot            Structure                      Cycles    Macros
                                                                                     added
================  ==================================  =============================  ========  ====================
``u_fb_l1``,      128 reads in consecutive cycles in  two samples per word (the      1 per     one 32x256 each, as
``u_fb_l5``       the band's forward slot, one write  upper half is unused now),     read      now
                  every 8 cycles                      written with byte masks, so
                                                      64 reads in alternate cycles
``u_spectrum``    128 writes in consecutive cycles    two banks selected by bin      1 per     two 32x256 in place
                  (forward output, bit-reversed       bit 0 XOR bit 6, which         read      of one 32x512
                  bins), 128 reads in consecutive     alternates along both streams
                  cycles (inverse input, natural      except once at bin 64
                  order). L5 writes meet L1 reads
                  for 26 cycles
``u_noise``       128 reads and 128 writes in         two banks as ``u_spectrum``    1 per     two 32x256 in place
                  consecutive cycles, six cycles                                     read      of one, each half
                  apart                                                                        used
``u_synthesis``   128 writes in consecutive cycles,   two banks as ``u_spectrum``,   1 per     two 32x256 in place
                  64 reads of old words in alternate  by the time index. The output  read      of one 32x512
                  cycles, one output read every       stage reads up to 16 samples
                  8 cycles for each band              ahead, outside the
                                                      overlap-add windows, into a
                                                      queue of 16 words per band
``u_history``     isolated reads and writes; reads    port clock gating only, with   1 per     one 32x256 with four
                  that come in consecutive cycles     such reads one cycle apart     read,     entries a word in
                  are not yet counted                                                more to   place of the 8x1024
                                                                                     count     (see below)
================  ==================================  =============================  ========  ====================

The read window from the falling edge to the capture edge grows from
6.109 ns to 18.327 ns, against the longest read of 8.62 ns measured at ss.
It does not cure the reads that fail at ss below 100 C, where the column
multiplexer passes too little of the bit line swing. The design has nine
macros instead of six, and the macros' area grows from 1.345 to 1.716 mm2,
so the floorplan would have to be drawn again. The 8x1024 returns wrong
data at ss, 100 C already with a 10 ns low phase, because its self-timed
sense enable fires on a small input difference, so the history memory would
also need another macro type, such as a 32x256 holding four entries in each
word.

The group delay stays exactly D = 300 sample periods, because the output is
paced by the input. The added read cycles move the final write of a frame's
first half from ``S + 285`` to ``S + 287`` and its first fresh write from
``P' + 546`` to ``P' + 548``. The output stage's read-ahead of up to 16
samples needs each word final 16 sample periods earlier. The bounds on D
become ``8(D - 143) >= 1186`` and ``8(D - 256) + 5 < 548``, that is
``292 <= D <= 323``, so D = 300 keeps 8 sample periods above the lower bound
and 23 below the upper one. The last tracker's notch is valid from
``T + 297`` and the mask first reads it in ``S + 1``, which keeps 87 cycles of
the 384-cycle budget.
