Orkney-AJ specification
=======================

Orkney-AJ removes swept (chirp) jammers from the two complex sample streams
of a dual-band GNSS receiver. Each band is cut into 128-sample frames with
50% overlap, windowed, transformed, cleared of the bins that a tracked jammer
crosses, transformed back and overlap-added into a clean 8-bit stream for the
correlators. One FFT pipeline serves both bands and both directions. The
block is hardened flat as ``orkney_aj`` in sky130hd at 81.84 MHz with nine
SRAM macros.

This document is the specification that the RTL, the reference model
(``model/``) and the testbench follow. The ports, the ring packet and the
register map are in ``doc/interface.rst``, the layout in
``doc/floorplan.rst``, the reset and stop sequence for the chip in
``doc/reset_and_stop.rst`` and the hand-off in ``doc/integration.rst``. Where
two documents give a number, they give the same one.

The text describes revision 2.2. It keeps the function of revision 1.1,
which added a sticky excision flag per band to ``STATUS`` (see Excision
flags), and rebuilds the memories from one macro type whose ports are clocked
only after a cycle in which they are requested (see Memories), as revision
2.0 did. Revision 2.1 has the function, ports and register map of 2.0 at
lower power: the FFT's delay lines are interleaved and gated (see FFT delay
lines), and synthesis gates the enable registers (see Clocking). Revision
2.2 is 2.1 with every reset synchronizer's clear held off in scan mode (see
Resets) and an output queue of 20 words per band (see Output read-ahead).
Where revision 1.0, 1.1, 2.0 or 2.1 differs, the text says so. The RTL of
revision 2.0 is frozen at commit 0a72397, that of revision 2.1 at commit
1715d92 and that of revision 2.2 at commit a07fcf2.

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
Each band clock period may differ from eight ``clk_core`` periods by up to
0.4 ns, and its phase to ``clk_core`` may wander by up to six ``clk_core``
cycles. Within these limits the band is at its rate.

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
buffer holds the last 256 samples, two in a word, sample ``s`` as
``{I[7:0], Q[7:0]}`` in one half of word ``(s mod 256) >> 1`` (see
Memories). In 1.x it held one sample in each of 256 words.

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

FFT delay lines
~~~~~~~~~~~~~~~

Each butterfly stage keeps the first half of a group in a delay line of
``D`` words of 32 bits (16-bit real and imaginary parts) and meets it with
the second half ``D`` cycles later. In stages 1 to 4 the line is split into
eight interleaved lines of ``D/8`` words (``fft_delay_lines``):

=======  ===========  ==================================  ===========
Stage    D            Lines                               Clock gates
=======  ===========  ==================================  ===========
1        64           8 of 8 words                        8
2        32           8 of 4 words                        8
3        16           8 of 2 words                        8
4        8            8 of 1 word                         8
5 to 7   4, 2 and 1   one line, shifted at every edge     none
=======  ===========  ==================================  ===========

A one-hot phase register steps at every edge and drives the gate enables
directly. The point that arrives at phase ``p`` goes into line ``p``, which
shifts only at phase ``p``, so every point leaves exactly ``D`` edges after
it entered, as in a single line. At phase ``p`` a read register, clocked at
every edge, takes the last word of line ``p+1`` (mod 8), which has not moved
since that line last shifted. The butterfly takes the read register in the
next cycle for its sum and difference and for its output in the first half.
The select is therefore outside the loop from the line through the sum and
the saturation back into the line, and every path is timed in one cycle.

The FFT's copy of the core reset clears the phase register, because an
unknown phase would leave every line gate unknown in a four-state run. The
lines have no reset, and their words are valid from ``D`` cycles after the
reset.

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
  when the count after the increment is at least ``miss_limit``. A
  ``miss_limit`` of 0 acts as 1.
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
that has not been written since the band's restart reads as zero. These are
the logical addresses that the ring reads. Revision 2.0 stores the entries of
a band's trackers together, one 32-bit word per frame (see History memory).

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

A memory read requested in cycle ``c`` is usable in ``c + 4`` and a write
lands at the end of ``c + 1`` (Memories, section Requests and their timing).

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

The spectrum and synthesis write streams and the spectrum read stream
follow the bank rule at their repeat (Memories, section Bank rules).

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
order, into a queue of 20 rounded samples per band:

- Sample ``k`` may be read once input ``k + 280`` has been popped, and at
  most 20 samples are read and not yet taken.
- A sample must be read by ``p + 2`` to be in the queue at ``p + 7``.
- No output read is granted from ``S + 157`` to ``S + 285`` of either inverse
  slot (cycles 29 to 157 and 285 to 413 of the period), the window in which
  the overlap-add reads old words.
- Outside these windows L1 reads in even cycles and L5 in odd ones, each
  only on a bank that was not read in the cycle before.

A read that is requested in the cycle before a window opens is granted at
most 135 cycles later. It waits for the window's 129 cycles, one cycle for
its parity and four more while the other band's reads take its bank in the
cycle before. The other band holds a bank at most twice in a row, because
consecutive samples alternate banks except where their numbers cross a
multiple of 64. The read is in the queue five cycles after its grant. The
read of sample ``k`` is requested at the latest in the cycle after the take
of sample ``k - 20``, which is the ``pop`` of input ``k + 280`` plus seven
cycles, unless an earlier read still waits. Reads that wait behind another
are granted at least every six cycles, and the band's ``pop`` pulses are at
least six cycles apart while its clock period is at least seven ``clk_core``
periods. Every read is therefore back in time when input ``k + 300`` is
popped at least 141 cycles after input ``k + 280``. At the band's rate these
20 samples take at least 159 cycles.

A band that has 18 input samples popped within 129 cycles, counted from its
last clear, runs faster than the schedule. Otherwise any 20 consecutive
samples span at least 129 cycles for 17 of them and six for each of the
other three, 147 cycles in all, and each read is back with six cycles to
spare. From the 18th such sample until the band's next clear, a sample can
leave the queue before its read has arrived, either with no read granted (the
queue is empty, and the stage skips the sample's read so that later
samples keep their slots) or with its read still on the way. The band's
output is then undefined until a clear. Such a band reaches an overrun
if it stays fast, and a band that returns to its rate keeps undefined
output until its next stop, reset or overrun. In every other case each
sample has its read back in the queue before it leaves, and at most as
many reads are on the way as the queue counts. Each queue asserts both
rules in every bench run. A band clock that runs faster than its rate
without being fast by this rule still has every read back in time, but its
frames can wait longer than the bounds on D allow, so its output is not
specified either (interface, Overrun restart).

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
be read one cycle after the pop of input ``64f + D - 20``, which comes
``8(D - 147)`` cycles after ``P``, less one cycle of jitter. Hence
``8(D - 147) >= 1189``: D must be at least 147 plus 149 sample periods, or
``D >= 296``.

*Upper bound.* The word of sample ``s`` is reused for sample ``s + 256``,
which a later frame writes fresh from its second half. That frame's last
sample is popped in ``P'``, no earlier than sample ``s + 256``, and its first
fresh write (output position 1) is requested no earlier than
``P' + 2 + 384 + 164``. The
read of sample ``s`` must be requested at least one cycle before, and it is
requested no later than ``8(D - 256) + 3`` cycles after the pop of sample
``s + 256``. Hence ``8(D - 256) + 3 <= 549``: D must be at most 256 plus 68
sample periods, or ``D <= 324``.

D = 300 leaves 24 sample periods below the upper bound and 4 above the lower
one. The read-ahead raises the lower bound by 20 sample periods, because a
sample can be read that much earlier than its output.

Excision flags
--------------

Each band has a sticky excision flag, ``STATUS[4]`` for L1 and ``STATUS[5]``
for L5, which tells the firmware that the band has had bins zeroed since it
last cleared the flag. The tracker bits in ``STATUS`` show only the instant
of a read. Revision 1.0 has no such flag, and the two bits read 0.

The flag follows the frame, not the mask. The mask zeroes each bin of an
inverse slot a few cycles before the bin enters the FFT (Pipeline timing),
and the scheduler ORs the 128 zeroed bits into one bit that travels in the
slot's descriptor beside its restart count. When output position 127 leaves
the FFT in ``S + 284`` (``S + 282`` in 1.x) and is admitted (its count
matches the band's), the scheduler gives one ``clk_core`` pulse for the band
if that bit is set. A frame that an overrun restart, a band reset or a band
clear drops anywhere between its mask and its last result therefore gives no
pulse, and neither does a slot without a frame, whose results are never
admitted.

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
on D), and its last result is admitted 668 cycles after that start (666 in
1.x). The pulse therefore comes 670 to 1182 cycles after the pop.

=======================================  ==============================================  ========
Bound                                    Sum                                             Value
=======================================  ==============================================  ========
earliest set, after the edge             670 cycles of 12.218 ns                         8.19 us
latest set, after the edge               0.2 us, 1182 cycles and 1 us                    15.64 us
latest read that may still miss it       latest set and one ``clk_ring`` cycle           15.70 us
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
admitted then sets no flag. A request that falls restarts the band when the
band took sample ``64H - 1`` before the third rising edge of ``clk_lX`` after
the fall, and otherwise the band goes on without a stop. Drained outputs can
still be presented for up to five ``clk_lX`` periods after the fall.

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

The edge that takes the new sample 0 follows from this sequence. The request
rises at the end of the cycle in which the core takes the overrun. The band
side sees it at its second edge, stops writing at its third and reports held
at its fifth. The core sees held two cycles later and withdraws the request
in the next cycle, before the band's sixth edge. Two edges to see the
withdrawal, 16 to hold and one to capture then put sample 0 at the 24th edge
after the overrun. The FIFO's write pointer is not cleared by this restart.
The read side moves its pointer onto the synchronized write pointer in every
cycle of the clear, and the clear ends between the edge that takes sample 0
and the edge that writes it, so the first word read after the clear is the
new sample 0.

A frame overrun is taken two cycles after the ``pop`` of the frame's last
sample, and that ``pop`` comes three cycles after the band edge that writes
the sample into the FIFO, which is the edge after the one that took it. The
overrun therefore falls within six cycles of that writing edge and before
the next one, as long as the band period is at least seven cycles, and
sample 0 is the 25th edge after the edge that took the frame's last sample.
An output-read overrun is taken in cycle ``g + 1``, where ``g`` is the
cycle of the output read that met the write, and the band clear is high
from ``g + 2``. In 1.x that read is the output's own read of sample ``k``,
one to four cycles after the ``pop`` of input ``k + 300``. In 2.0 it is a
read-ahead grant for any of the next 20 samples, in any cycle outside the
overlap-add windows, so its cycle is bounded through the take that the
clear stops:

- Output ``j`` is taken from the queue in ``P_j + 7``, where ``P_j`` is the
  ``pop`` of input ``j + 300``, and it is presented unless the clear is high
  in that cycle.
- Output ``k`` is the first one not presented, so ``P_k + 7 >= g + 2``.
- Output ``k - 1`` was presented, so ``P_(k-1) + 7 <= g + 1``. This needs
  ``k >= 1``.
- Two ``pop`` pulses are at most nine cycles apart while the band clock's
  period is at most eight ``clk_core`` periods (one cycle of synchronizer
  jitter), so ``P_k <= P_(k-1) + 9``.

Hence ``P_k - 3 <= g <= P_k + 5``, and the overrun is taken from
``P_k - 2`` to ``P_k + 6``, no earlier than the cycle after the take of
output ``k - 1``. The ``pop`` comes three cycles after the band edge
``E + 1`` that writes input ``k + 300`` (``E`` took it), so the restart
request rises one to ten cycles after ``E + 1``. The band edges ``E + 2``
and ``E + 3`` come at least seven and fourteen cycles after ``E + 1``, so
the first band edge after the request is ``E + 2`` or ``E + 3``, and sample
0 is the 25th or the 26th edge after ``E``. A frame overrun is the case
``g + 1 = P_k + 2``, whose request rises before ``E + 2``. The bench's
overrun run computes this window from the ports in each round, from the
edge that writes input ``k + 300`` and the last output presented, and fails
when the new sample 0 follows an edge that the window does not allow.

The bound needs ``k >= 1``. Before output 0 a read-ahead of samples 0 to
19 can meet a write while input 300 has not yet been taken, and the edge of
the new sample 0 is then not given at the ports.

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
``u_lines.g_line[p].u_gate`` in        for the edges that end phase ``p`` of the stage's one-hot
``u_fft`` stages 1 to 4, 32 in all     count, one edge in eight (FFT delay lines)
=====================================  ==========================================================

Synthesis adds gates of the same cell (``sky130_fd_sc_hd__sdlclkp_4``) on
every group of 16 or more ``clk_core`` register bits that load on one
enable, and the scan stage drives each gate's test input from ``scan_en``.
Groups of fewer bits keep their enable flip-flops or multiplexers, and
registers behind the hand-placed gates get no second gate. A group of more
than 16 bits on a critical path is split over two or three gates. The
synthesized netlist of revision 2.1 has 71 such gates on 1,070 bits:

===========================================  =====  =====  ==============================================
Registers                                    Gates  Bits   Loaded
===========================================  =====  =====  ==============================================
``u_ola_l1``, ``_l5``: ``queue`` entries     36     576    as the entry's sample returns from the
                                                           synthesis buffer
``u_ola_l1``, ``_l5``: ``cor_i``, ``cor_q``  2      32     in the output cycle of each sample
memory wrappers: write address, data and     30     440    in each write request's cycle
mask (``u_fb_l1``, ``u_fb_l5``,
``u_noise``, ``u_spectrum``,
``u_synthesis``, ``u_history``)
``config_l1``, ``config_l5``                 6      66     as the band's forward slot starts
===========================================  =====  =====  ==============================================

Apart from its delay lines, the FFT gets no gate, and neither do the scheduler
and the detector. The detector keeps its per-band state in the noise table,
and only one warm-up flag per band remains in flip-flops, so a gate there
would save nothing.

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
is enabled through its test input. Each ``reset_sync`` takes ``scan_mode``
into the clear of its two flops as well as into its output, because the
flops are on the scan chains and a clear wins over the scan input. In 2.0
and 2.1 the clear came from the reset port alone.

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
  ``rst_core_n`` is low passes unchanged with ``done`` low. A packet for
  node 5 whose byte 0 arrives at the first or second rising edge of
  ``clk_ring`` after ``rst_core_n`` rises passes unchanged with ``done`` low,
  and later packets are served. An edge within 1 ns of the release may count
  either way. The outcome of a packet for node 5 that is inside the node when
  ``rst_core_n`` falls is free: its bytes may leave served or unchanged, and a
  write in it may or may not land. After the release a band whose request is
  high acknowledges at once (rule 5).
- ``rst_lX_n`` restarts band X exactly as a stop and restart does, without
  the drain. Results of the band's frames in flight are dropped by the
  restart count, its output stops until 300 samples after the new sample 0,
  and its overrun and excision flags keep their values. ``cor_lX_valid`` can
  still pulse in the first four ``clk_core`` cycles after ``rst_lX_n`` falls,
  and not later. A frame dropped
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
SRAM ``dout1`` to         one cycle from the port clock's fall, less    bare capture register under the pins, at most
register                  uncertainty, skew and setup, 10.18 ns         3.3 fF on each ``dout1`` net
SRAM inputs               one cycle of setup, and the hold timed at     input registers in the wrapper, loaded one
                          the port clock's own edge                     cycle before the port clock rises and held
                                                                        for a cycle after it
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
register's own wiring. The macros drive ``dout1`` after the falling edge of
their clock. In 1.x that left the reads half a cycle, and in 2.0 each read
has a whole cycle of its port clock's low phase (see Read and input timing).

The clock trees must meet an insertion delay of at most 3.5 ns and a skew of
at most 0.6 ns on ``clk_core``, and 3.0 ns and 0.5 ns on the other clocks,
at every corner. The sinks of ``clk_core`` include the 18 port clock pins of
the macros, measured at the pins (see Port clocks). The trunk is described
in ``doc/floorplan.rst``.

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
``fft_delay_lines``    ``u_lines`` in stages 1    interleaved delay lines, read
                       to 4 of ``u_fft``          register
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
                       ``sram_banked_256x32``,    interface each
                       ``port_clock``,
                       ``clock_gate``,
                       ``sync_bits``,
                       ``reset_sync``
=====================  =========================  =====================================

Memories
--------

Every memory of revision 2.0 is built from
``sky130_sram_1kbyte_1rw1r_32x256_8`` macros, nine in all. Port 0 of every
macro only writes and port 1 only reads. Each port has a port clock of its
own that rises only after a cycle in which the port was requested, and a
port is never requested in two consecutive cycles. A memory that one stream
writes or reads in consecutive cycles is therefore split into two banks, one
macro each, selected by an address bit that alternates along its streams.

Releases 1.0 and 1.1 use six macros of three types (32x256 for the frame
buffers and the noise table, 32x512 for the spectrum and synthesis buffers
and 8x1024 for the history), all clocked by ``clk_core``. Their reads take
two cycles and must complete in the 6.109 ns low phase of ``clk_core``. On
the kit's extracted layouts the macros need 7.3 to 8.7 ns from the falling
edge to ``dout1`` at ss, and the 8x1024 returns wrong data at ss, 100 C, so
no layout of that structure reads correctly at the slow corner
(``runs/sram_read.rst``). Revision 2.0 keeps the logical size of every
memory and its use of the two ports. It does not cure the reads that fail at
ss below 100 C, where the column multiplexer passes too little of the bit
line swing. Those temperatures are not among the required corners.

Organization
~~~~~~~~~~~~

==========================  ==================================  ========================
Memory (logical size)       Macro instances                     Wrapper
==========================  ==================================  ========================
frame buffer L1 (256x32)    ``u_fb_l1.u_macro``                 ``sram_256x32``
frame buffer L5 (256x32)    ``u_fb_l5.u_macro``                 ``sram_256x32``
spectrum buffer (512x32)    ``u_spectrum.u_bank0.u_macro``,     ``sram_banked_256x32``
                            ``u_spectrum.u_bank1.u_macro``
noise table (256x32)        ``u_noise.u_bank0.u_macro``,        ``sram_banked_256x32``
                            ``u_noise.u_bank1.u_macro``
synthesis buffer (512x32)   ``u_synthesis.u_bank0.u_macro``,    ``sram_banked_256x32``
                            ``u_synthesis.u_bank1.u_macro``
tracker history (1024x8)    ``u_history.u_macro``               ``sram_256x32``
==========================  ==================================  ========================

A wrapper is named by its organization. ``sram_256x32`` holds one macro
with its two port clocks, its input registers and its ``dout1`` capture
register. ``sram_banked_256x32`` holds two of them (``u_bank0`` and
``u_bank1``), takes the bank of each request as an input, and selects the
captured word of the bank that was read. In the table below ``k`` is a bin
number, ``s`` a sample number and ``band`` is 0 for L1 and 1 for L5.

==================  =================  =================================  ==========================================
Memory              Bank               Word in the bank                   Contents
==================  =================  =================================  ==========================================
frame buffer        one macro          ``s[7:1]``                         sample ``s`` as ``{I, Q}``, in bits 15 to
                                                                          0 when ``s`` is even and 31 to 16 when it
                                                                          is odd. Words 128 to 255 are not used
spectrum buffer     ``k[0] XOR k[6]``  ``{band, frame mod 2, k[6:1]}``    ``{re, im}`` of bin ``k``
noise table         ``k[6]``           ``{band, k[5:0]}``                 ``{threshold, floor}`` of bin ``k``. Words
                                                                          128 to 255 of each bank are not used
synthesis buffer    ``s[0] XOR s[6]``  ``{band, s[7:1]}``                 ``{acc_i, acc_q}`` of sample ``s``
tracker history     one macro          see History memory                 four history entries of one band
==================  =================  =================================  ==========================================

The noise table's second macro is there for bandwidth, not capacity. The
nine macros take 1.716 mm\ :sup:`2` against 1.345 mm\ :sup:`2` in 1.x. The
floorplan is in ``doc/floorplan.rst``.

Requests and their timing
~~~~~~~~~~~~~~~~~~~~~~~~~

A unit requests a port of a wrapper for one cycle, with its address, data,
byte mask and enable. The wrapper registers the request and clocks the macro
one cycle later:

==============  =============================================================
Cycle           Event
==============  =============================================================
``c``           the unit presents the request to the wrapper
end of ``c``    the port's input registers (address, data, byte mask, chip
                select) take the request
end of ``c+1``  the port clock rises, the macro takes its inputs, and a write
                lands
end of ``c+2``  the port clock falls and the read starts
end of ``c+3``  the capture register beside the ``dout1`` pins takes the word
``c+4``         the read data is available to the unit
==============  =============================================================

A read therefore takes four cycles, two more than in 1.x, and a write lands
one cycle later than in 1.x. The input registers never change at the end of
the cycle after a request, when the port clock rises, and a port is never
requested in two consecutive cycles. The macro's inputs therefore hold for a
whole cycle before and after the port clock rises, and a simulation without
delays, of the RTL or of a netlist, sees the same inputs at the macro as the
silicon does.

The rules for the units are these:

- A port is never requested in two consecutive cycles. Every wrapper asserts
  this in every bench run. A request in the cycle after another one would
  get no pulse of its own and be lost.
- A read and a write of the same word are never requested in the same
  cycle, because the macro's result is then undefined. A read requested in
  a later cycle than the write returns the new word.
- The memories have no reset. Every read of a word that has not been written
  since the last reset of its band is masked by logic that is reset, as in
  1.x.

The capture register is a bare ``clk_core`` register with no logic between
``dout1`` and its D pin. It takes ``dout1`` in every cycle, and the unit
uses the word only in cycle ``c+4`` of its own read. The capture edge at the
end of ``c+3`` is also the earliest next rise of the same port clock, so
the data that ``dout1`` keeps after that rise is timed as a hold by the
view's return-to-zero arc.

Access in a slot
~~~~~~~~~~~~~~~~

==================  =================================================  ==================================================
Memory              Port 0, writes                                     Port 1, reads
==================  =================================================  ==================================================
frame buffer        one sample per ``pop``, with the byte mask of its  64 word reads in alternate cycles in the band's
                    half word, about every eight cycles                forward slot, giving the 128 FFT inputs in
                                                                       consecutive cycles
spectrum buffer     128 bins in the band's forward slot (FFT output,   128 bins in the band's inverse slot (natural
                    bit-reversed), banks alternating, from position    order), banks alternating, the first 64 one cycle
                    64 on one cycle late                               early
noise table         128 bins in the band's forward slot (bit-reversed  128 bins, a few cycles ahead of the writes, banks
                    order), banks alternating                          alternating
synthesis buffer    128 samples in the band's inverse slot (inverse    64 read-modify-write reads of the first-half
                    FFT output), banks alternating, from position 64   samples in alternate cycles, and each band's
                    on one cycle late                                  output reads outside the overlap-add windows
tracker history     one word per band and forward frame, after the     at most one acquisition read per band and forward
                    band's last tracker update                         frame, and ring reads, at least two cycles apart
==================  =================================================  ==================================================

The cycles of each step are given in Pipeline timing, and the bounds that
they put on D in Bounds on D.

Bank rules
~~~~~~~~~~

The spectrum buffer keeps bin ``k`` in bank ``k[0] XOR k[6]``. The FFT
writes position ``m`` of its output stream with bin ``bitrev7(m)``, whose
bank is ``m[6] XOR m[0]``, and the inverse reads position ``k`` with bin
``k``, whose bank is ``k[0] XOR k[6]``. Along both streams the bank
alternates from one position to the next, except between positions 63 and
64, which both go to bank 1.

At that repeat:

- A write stream requests positions 0 to 63 in consecutive cycles, leaves
  the next cycle free, and requests positions 64 to 127 one cycle late. The
  stream takes 129 cycles.
- A read stream requests positions 0 to 63 one cycle early, leaves the next
  cycle free, and requests positions 64 to 127 in their own cycles. The
  early words are held one cycle more after capture, so the words
  still reach the unit in 128 consecutive cycles.

Holding only the repeated word for one cycle does not work. It moves
position 64 (bin 1) into the cycle of position 65, and position 66 (bin 33)
goes to the same bank in the next cycle, so that bank's port would be
requested in two consecutive cycles.

The synthesis buffer keeps sample ``s`` in bank ``s[0] XOR s[6]``, so both
frames that add into one sample find it in the same bank. Output position
``m`` of frame ``f`` is sample ``64f + bitrev7(m)``, whose bank is ``m[6]
XOR m[0] XOR f[0]``. The write stream of an inverse slot has the same repeat
between positions 63 and 64 and follows the same rule. The read-modify-write
reads take the even positions, one every other cycle, all in one bank for
positions 0 to 62 and in the other for positions 64 to 126.

The noise table keeps bin ``k`` in bank ``k[6]``. Its reads and writes come
in FFT output order, so position ``m`` goes to bank ``m[0]``, which
alternates along the whole stream with no repeat. Each bank uses 128 of its
256 words.

The frame buffer holds two samples in a word, so the 128 samples of a frame
are read as 64 words in alternate cycles from one macro. Each ``pop``
writes one sample with the byte mask of its half.

History memory
~~~~~~~~~~~~~~

The history keeps one 32-bit word for each band and frame. The word holds the
entries of all trackers of the band for that frame, or of a few consecutive
frames when the band has fewer than three trackers. With ``i = j mod
HISTORY_SHARE`` for frame ``j`` (see Trackers), tracker ``t`` of band ``b``
keeps its entry here:

==================  ===============  ======================  ===================  ==========================================
Trackers per band   HISTORY_SHARE    Word                    Byte                 Byte mask of the frame's write
==================  ===============  ======================  ===================  ==========================================
4                   128              ``{b, i[6:0]}``         ``t``                ``4'b1111``
3                   128              ``{b, i[6:0]}``         ``t``                ``4'b0111``
2                   256              ``{b, i[7:1]}``         ``{t, i[0]}``        ``4'b0101`` when ``i[0]`` is 0,
                                                                                  ``4'b1010`` when it is 1
1                   512              ``{b, i[8:2]}``         ``i[1:0]``           the one byte ``i[1:0]``
==================  ===============  ======================  ===================  ==========================================

Byte ``n`` is bits ``8n+7`` to ``8n`` of the word. Each band writes its
history once per forward frame, in one request after its last tracker
update, with all its trackers' entries and the byte mask of the table. The
two bands' writes are 256 cycles apart. In 1.x each tracker wrote its own
byte in consecutive cycles, which the port clock no longer allows.

You read the history over the ring by the logical address of the Trackers
section, ``HIST_ADDR = g*HISTORY_SHARE + i`` with ``g = b*TRACKERS_PER_BAND
+ t``, and get the same byte as in 1.1. The wrapper maps the address to the word
and byte of the table. With three trackers per band, addresses 768 to 1023
belong to no tracker and read as 0.

Port 1 serves the acquisition reads of both tracker banks and the ring's
reads, and two reads are always at least two cycles apart. An acquisition
read keeps its cycle in the schedule. A ring read is requested only in a
cycle at least two cycles away from every other read on the port, and never
in the cycle of a history write, and otherwise waits. At the ring this shows
only as a later ``HIST_DATA[8]``, within the bound that the interface gives. A
ring read of an entry that its band writes at about the same time returns
the old or the new entry, and either order is allowed.

Output read-ahead
~~~~~~~~~~~~~~~~~

The synthesis buffer's read port serves the read-modify-write of the band
whose inverse slot is running and the output stages of both bands. The
read-modify-write reads of an inverse slot take every other cycle for 127
cycles. An output read between two of them would meet one of them in the
same bank in consecutive cycles, so no output read is granted from one cycle
before the first of them to one cycle after the last, a window of 129 cycles
(its overlap-add window). The output stage reads ahead outside the windows
into a queue of 20 words per band (18 in 2.0 and 2.1), and presents each
sample from the queue in the same cycle as in 1.1. Its reads, like every read, leave their bank
free in the next cycle. The cycles are given in Group delay and output
pacing.

A read requested just before a window can take 140 cycles to reach the
queue (Group delay and output pacing), so the queue must hold every sample
that the band takes in that time. With 20 words that is any band that is
not fast. With 18 words the 18 samples after a take would have to span 141
cycles, which a band clock of 7.8 ``clk_core`` periods does not give. Each
queue asserts in every bench run that it never overflows. Reading ahead by
up to 20 samples needs every word final that much earlier, which raises
the lower bound on D by 20 sample periods (Bounds on D).

Port clocks
~~~~~~~~~~~

Each of the 18 macro ports is clocked by a ``port_clock`` instance in its
wrapper, which holds a ``clk_core`` register and one clock buffer cell of
the kit after it. The buffer's output drives the macro's ``clk0`` or
``clk1``. The register is cleared by the core reset. It rises at the end of
cycle ``c+1`` for a request in cycle ``c`` and falls at the end of ``c+2``.
Its next state is low whenever it is high, so it cannot rise in two
consecutive cycles whatever its request does. The port clock is therefore a
pulse one cycle high, and at its fastest it is low for one cycle between
pulses.

A wrong pulse cannot be seen at the outputs of a simulation without delays.
The input registers hold the last request, so an extra pulse repeats it and
a late one takes it a cycle later with the same inputs. Every wrapper
therefore asserts in every bench run that each of its port clocks rises at
the end of cycle ``c+1`` if and only if its port was requested in cycle
``c``.

The constraints declare each port clock as a divide-by-two generated clock
of ``clk_core`` on the output pin of the clock buffer, which is the pulse's
fastest waveform. The clock is declared on the buffer's output rather than
on the register's, because the clock tree builder fails on a generated clock
on a divider's own output.

The macro's limits come from the project's 32x256 views in ``char/lib``
(``sky130_sram_1kbyte_1rw1r_32x256_8__ss_100C_1v60.lib`` and its tt and ff
companions), read from their ``min_pulse_width`` and ``minimum_period``
entries. Each figure is the shortest passing point of a search in which
every bit of a read and of a written word is checked
(``runs/sram_views_2_0.rst``):

==============  ========  ========  =========  ========  ========  =========
View            ``clk0``  ``clk0``  ``clk0``   ``clk1``  ``clk1``  ``clk1``
                high, ns  low, ns   period,    high, ns  low, ns   period,
                                    ns                             ns
==============  ========  ========  =========  ========  ========  =========
ss_100C_1v60    2.333     7.000     9.333      3.222     7.600     11.222
tt_025C_1v80    1.650     4.475     6.125      1.950     4.650     7.000
ff_n40C_1v95    1.200     3.450     4.450      1.400     3.825     4.825
==============  ========  ========  =========  ========  ========  =========

The other shape that fits the schedule is ``clk_core`` passed through a
clock gate in the cycle after a request, high for 6.109 ns and low for
18.327 ns before the capture. It also meets these limits, and it would give
the read a longer window. Its high phase is the high phase of ``clk_core``,
however, so it depends on the duty cycle of the PLL's clock, which the
requirements do not bound. The pulse was chosen on the bounds of the 1.x
views (a high phase of at least 8.875 ns at ss, which the gated shape
missed), and it is kept because it leaves every phase a third of its length
or more at ss, below.

Both edges of a pulse start at rising edges of ``clk_core`` and pass the
same register and buffer, so the duty cycle of ``clk_core`` does not enter,
and the clock tree ahead of the register is common to both edges. What
distorts the pulse is the difference between the rise and fall delays of the
register and the buffer. The next table takes them from the kit's
``sky130_fd_sc_hd__ss_100C_1v60.lib`` for a register with asynchronous clear
and the wrapper's buffer cell, with a ``clk_core`` slew of 0.15 ns at the
register. The register's output carries the buffer's input pin (2.2 fF) and
about 3 fF of wire, and the buffer's output carries the macro's clock pin
(4.9 fF for ``clk1``, 5.9 fF for ``clk0``) and about 5 fF of wire. Each
delay is the Liberty table interpolated at its input slew and load, as the
static timing analysis does.

=========================================  ==============  ========  ========  ========
Arc at ss                                  Input slew, ns  Load, fF  Rise, ns  Fall, ns
=========================================  ==============  ========  ========  ========
``sky130_fd_sc_hd__dfrtp_1``, CLK to Q     0.150           5.0       0.702     0.793
``sky130_fd_sc_hd__clkbuf_2``, A to X      0.110, 0.098    10.0      0.231     0.229
port clock path                                                      0.933     1.022
=========================================  ==============  ========  ========  ========

The fall path is slower than the rise path by 1.022 - 0.933 = 0.089 ns,
which lengthens the high phase and shortens the low phase by that much. The
margins take 0.089 ns off both phases, because another register cell can
reverse the sign (``sky130_fd_sc_hd__dfxtp_1`` gives -0.069 ns). The period
is measured between two rising edges through the same arcs and is not
distorted. The derate takes the edge that opens a phase 5% late and the
edge that closes it 5% early, which costs 0.05 x (0.933 + 1.022) = 0.098 ns
on either phase and 0.05 x (0.933 + 0.933) = 0.093 ns on the period. The
setup uncertainty is 3% of the period of ``clk_core``, 0.367 ns.

=====================================  ============  ============  ============
At ss, ns                              High phase    Low phase     Period
=====================================  ============  ============  ============
one-cycle pulse                        12.218        12.218        24.436
duty-cycle distortion                  -0.089        -0.089        0
setup uncertainty                      -0.367        -0.367        -0.367
5% derate of the port clock path       -0.098        -0.098        -0.093
available at the macro pin             11.664        11.664        23.976
view's limit at ss, worse port         3.222         7.600         11.222
                                       (``clk1``)    (``clk1``)    (``clk1``)
margin                                 8.442         4.064         12.754
margin, share of the phase             69.1%         33.3%         52.2%
=====================================  ============  ============  ============

Each phase must keep at least 10% of its length, and each does. The low
phase is the tightest. The derate of the ``clk_core`` tree ahead of the
register (about 2.6 ns at ss) cancels between the two edges as a common
path. Were it counted on both edges, the low phase would lose another
0.26 ns and keep 3.80 ns (31.1%).

The 18 port clock pins are ``clk_core`` sinks for the insertion delay (at
most 3.5 ns) and the skew (at most 0.6 ns), measured at the macro pins at ss
and ff. The port clock's own path adds 0.93 ns at ss and 0.31 ns at ff after
the register's clock pin, so a tree balanced at the register would put every
macro pin that much behind the other sinks, over the skew limit at ss. The
clock tree script therefore feeds the pulse registers from a branch that
arrives earlier by that delay.

In scan shift the pulse registers and the input registers hold whatever the
chains shift into them, so the macros can be clocked and written. Each phase
then lasts at least one 50 ns shift period. The memories keep nothing that a
scan test must preserve, since every word is masked until it is written
again after the next reset.

Read and input timing
~~~~~~~~~~~~~~~~~~~~~

==================================  ====================================================  ======================================
Path at ss                          Window                                                Need
==================================  ====================================================  ======================================
port clock fall to the capture of   12.218 ns less 0.367 ns uncertainty, 0.6 ns skew,     the read at the net's load with 5%
``dout1``                           0.089 ns duty-cycle distortion and the capture        derate, 7.80 ns at 3.3 fF and 9.10 ns
                                    register's setup at a 1.5 ns slew (0.98 ns, the       at 32 fF
                                    larger of rise and fall for
                                    ``sky130_fd_sc_hd__sdfxtp_1``), 10.18 ns
macro inputs to the port clock's    one cycle less the input register's clock to          the view's setup, -0.58 to -0.18 ns
rise                                output, the wire, the skew and the uncertainty
macro inputs after the port         as timed, the input register's clock to output and    the view's hold, up to 0.62 ns at ss
clock's rise, at ss and ff          the wire, less the skew. In the design, one cycle     and 0.32 ns at ff
``dout1`` kept after the next       the view's return to zero, at least 5.56 ns at ss     the capture register's hold and the
rise, at ss and ff                  and 1.95 ns at ff                                     skew
==================================  ====================================================  ======================================

The read is the ss view's ``dout1`` delay after the falling edge at a clock
slew of 0.1 ns. A high phase near its limit delays the read, but the view's
reads follow a high phase of 10 ns at ss and the pulse's is 12.218 ns. The
static timing analysis does not know that the input registers never change
at the end of ``c+1``, so it checks their hold at the macro against the same
``clk_core`` edge that raises the port clock. That check is stricter than
the design needs, and no exception relaxes it. The early branch that feeds
the pulse registers keeps the macro clock pins no later than the clock pins
of the input registers, so the check closes as timed, and the whole cycle of
hold remains as margin in the silicon. The flow's timing and hold repair
read the project's views at ss and ff, not the kit's typical view.

Read data nets
~~~~~~~~~~~~~~

The macro's output stage gives ``dout1`` a slew of 1.21 ns at ss even at
no load, over the design's limit of 0.75 ns for the nets that the four
functional clocks launch. The views measure slew between 10% and 90% of the
supply and the sky130hd cells between 20% and 80%, and the timer converts a
slew into the load library's terms at each load pin, by 0.6/0.8 = 0.75. Two
limits therefore hold a ``dout1`` net:

- The macro pin is held to the tighter of its view's ``max_transition``,
  the largest slew of that pin's own tables, and the design's 1.82 ns. At ss
  the view gives about 3.06 ns, so 1.82 ns binds.
- The capture register's D pin keeps the cells' 1.5 ns, which a macro pin
  reaches at 2.0 ns in its own terms.

The ss view of ``dout1[18]`` gives these slews at the macro pin:

=====================  ======  ======  ======  ======  ======  ======
``dout1`` load, fF     0       1       2       4       8       16
=====================  ======  ======  ======  ======  ======  ======
slew at ss, ns         1.21    1.31    1.38    1.54    1.87    2.30
=====================  ======  ======  ======  ======  ======  ======

The macro pin reaches 1.82 ns at about 7.3 fF and 2.0 ns, the D pin's limit,
at about 10.4 fF, so 7.3 fF binds. At tt every table is flat within its own
limit. Each ``dout1`` net must still carry at most 3.3 fF, which leaves more
than twice the load for the vias and coupling of the routed net, because the
3.3 fF also sets the read's delay in the window above. The D pin takes about
1.6 fF, which leaves about 1.7 fF of wire, 10 to 13 um. The ``dout1`` pins of
a macro are 6.8 um apart, closer than a register is wide, so the capture
registers stand in two staggered rows directly under the pins, with a halo
of 1 to 2 um on that edge of the macro. If you move a capture register, keep
its net within 3.3 fF. The load of every ``dout1`` net is checked after
placement.

Assertions
----------

The RTL checks the rules below in every bench run, in both simulators.
Synthesis ignores them, and the registers that only they read are removed,
so the netlist is the same with or without them. Each named one has been
seen to fail on a bad copy of the RTL or a bad request (``make
check-demos``, ``make assertions-demo``, ``make memory-spacing-demo``).

======================  ============================  ==========================================================
Module                  Assertion                     Rule
======================  ============================  ==========================================================
``sram_256x32``         ``write_spacing``,            no port is requested in two consecutive cycles
                        ``read_spacing``
``sram_256x32``         ``write_clock_request``,      each port clock rises at the end of cycle ``c+1`` if and
                        ``read_clock_request``        only if its port was requested in cycle ``c`` out of reset
``overlap_add``         ``queue_bound``               at most 18 reads are granted and not taken
``overlap_add``         ``reads_in_flight``           no more reads are on the way than are granted and not
                                                      taken, unless the band runs fast
``overlap_add``         ``read_arrival``              no sample is presented before its read has arrived,
                                                      unless the band runs fast (Group delay and output pacing)
``handshake_sync``      ``capture_only``              the target data changes only in the capture of a
                                                      transfer
``tracker_bank``        ``no_bin_in_clear``           no bin enters the search stage while the band is cleared
``band_ctrl``           ``drain_after_pop``           a drain comes only after a ``pop`` since the core reset,
                                                      since its ticks count from the last ``pop``
``orkney_aj``           ``stopped_l1_idle``,          while a band acknowledges a stop, its clear is held and
                        ``stopped_l5_idle``           its FIFO is empty, so its framer's core side has nothing
                                                      to do while its clock is stopped
``orkney_aj``           ``bins_in_window_l1``,        a tracker bank gets its band's bins only inside its
                        ``bins_in_window_l5``         clock's window
``orkney_aj``           (three, unnamed)              the synthesis buffer's requesters never meet on its ports
``fft_delay_lines``     ``delay_exact``               the word that the butterfly reads is the point pushed ``D``
                                                      cycles before, from ``D`` cycles after the core reset
======================  ============================  ==========================================================
