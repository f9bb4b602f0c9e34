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
register map are in ``doc/interface.rst``. Where the two documents give a
number, they give the same one.

.. note::
   This is the working draft. Sections marked *draft* are completed as the
   units are built; every number in them is already binding.

Parameters and constants
------------------------

=========================  =======  ===========================================
Name                       Value    Meaning
=========================  =======  ===========================================
``TRACKERS_PER_BAND``      2        trackers per band, 1 to 4
``N``                      128      frame and transform length
``HOP``                    64       samples between frame starts
``GROUP_DELAY``            300      output delay D in sample periods
``SLOT_CYCLES``            128      ``clk_core`` cycles per slot
``PERIOD_CYCLES``          512      ``clk_core`` cycles per schedule period
``HISTORY_SHARE``          power of two, ``2**floor(log2(1024/(2*TRACKERS_PER_BAND)))``
=========================  =======  ===========================================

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
band's sticky overrun flag and restarts the band. A band's inverse slot
follows its forward slot by 384 cycles and carries that frame's spectrum. A
slot without a frame carries zeros, and its results are not written. Each
slot carries its band's restart count, and a result whose count differs from
the band's count when it leaves the FFT is dropped.

Configuration registers are captured for a band at the start of its forward
slot and stay in force for that frame's detection, tracking, notch mask and
overlap-add.

Group delay and output pacing
-----------------------------

Output sample ``k`` of a band is presented in a fixed number of cycles after
the cycle in which input sample ``k + 300`` of that band is taken from the
sample FIFO, so the group delay is exactly 300 sample periods, in every phase
and after every restart. Outputs ``k < 0`` do not exist. *Draft:* the bounds
on D follow from the pipeline depth and are derived here once the RTL's
latencies are known.

Stop and restart
----------------

*Draft.* The sequence is given cycle by cycle in ``doc/interface.rst``.
The rules are:

1. The clk_lX side samples ``lX_stop_req`` through two flip-flops.
2. While the synchronized request is high, the band stops writing samples at
   its next hop boundary (before a sample whose number is a multiple of 64).
3. The core side then empties the FIFO and sends the outputs that the frames
   in flight complete, up to sample ``64H-65`` where ``64H`` is the number of
   samples written, paced by a counter at one sample every eight cycles after
   the last sample taken. ``lX_stop_ack`` rises after the last of them.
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

Resets
------

======================  ===============================================  ==============
Reset                   Clears                                           Minimum length
======================  ===============================================  ==============
``rst_core_n``          everything, both bands, configuration registers  200 ns
``rst_l1_n``            band L1: both sides, as a restart                200 ns
``rst_l5_n``            band L5: both sides, as a restart                200 ns
``rst_ring_n``          ring byte protocol and pending requests only     130 ns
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

Units
-----

================  ====================  =====================================
Module            Instances             Job
================  ====================  =====================================
``framer``        ``u_framer_l1``,      capture registers, Gray-pointer FIFO,
                  ``u_framer_l5``       core-side sample count, frame buffer
                                        writes, frame-complete pulse
``band_ctrl``     ``u_band_l1``,        stop request, drain, acknowledge,
                  ``u_band_l5``         16-clock restart hold, core-side clear
``transform_sched`` ``u_sched``         schedule, frame and spectrum reads,
                                        window, notch mask, swap, slot tags
``fft128``        ``u_fft``             radix-2\ :sup:`2` SDF pipeline
``detector``      ``u_detector``        bin power, noise table
``tracker``       2 x TRACKERS_PER_BAND peak search, alpha-beta filter,
                                        history
``overlap_add``   ``u_ola_l1``,         synthesis buffer, rounding, pacing
                  ``u_ola_l5``
``ring_node``     ``u_ring``            byte protocol, register file,
                                        handshakes with ``clk_core``
wrappers          ``sram_256x32``,      kit macros and cells behind one
                  ``sram_512x32``,      interface each
                  ``sram_1024x8``,
                  ``clock_gate``,
                  ``sync_bits``,
                  ``reset_sync``
================  ====================  =====================================

Memories
--------

==============  ===============  ======================================  ======================
Instance        Macro            Address                                 Word
==============  ===============  ======================================  ======================
``u_fb_l1``     32x256           ``s mod 256``                           ``{16'h0, I, Q}``
``u_fb_l5``     32x256           ``s mod 256``                           ``{16'h0, I, Q}``
``u_spectrum``  32x512           ``{band, frame mod 2, bin}``            ``{re, im}``
``u_noise``     32x256           ``{band, bin}``                         ``{threshold, floor}``
``u_synthesis`` 32x512           ``{band, s mod 256}``                   ``{acc_i, acc_q}``
``u_history``   8x1024           see Trackers                            ``{found, bin}``
==============  ===============  ======================================  ======================

Port 0 of every macro only writes and port 1 only reads. A wrapper's read
takes two cycles: the address is presented in cycle ``c``, the macro latches
it at the end of ``c``, its data leaves after the falling edge in ``c+1`` and
the wrapper's capture register holds it from ``c+2``. The units never read
and write one address in the same cycle, because the macro's result is then
undefined.
