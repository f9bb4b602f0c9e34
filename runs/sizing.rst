Trackers per band
=================

The requirements estimate about 36,000 cells and leave the number of trackers
per band to trial synthesis. The whole RTL was synthesized at the slow corner
with each value from 1 to 4, on commit 7d5843f, before scan insertion and
layout.

=====================  ======  =========
``TRACKERS_PER_BAND``  Cells   Registers
=====================  ======  =========
1                      25,336  8,007
2                      26,973  8,242
3                      28,677  8,478
4                      30,234  8,719
=====================  ======  =========

Four trackers per band come nearest to 36,000 cells, so the design uses four.
Scan flip-flops, the clock trees and timing repair add to these figures in
layout. The history share falls from 256 to 128 words per tracker, and the
model's cases were generated again. Every case still matched the RTL bit for
bit after the change.

Each tracker costs about 800 cells, so the FFT's 14,738 cells and its 4,064
delay-line flip-flops set most of the size.
