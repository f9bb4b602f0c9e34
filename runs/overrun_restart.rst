Overrun restart
===============

Mutant 2/102 of the mutant check (``async_fifo.sv:41``, L1, bit 3 of the
write pointer cleared in cycles without a write) survived and left the L1
stream eight samples off after repeated overrun restarts without a band
reset. The design review took this as a fault of the overrun restart in the
1.1 RTL. This record gives the runs that looked for that fault in the RTL
itself, the cause of the mutant's offset and what was changed.

Runs
----

A scratch testbench, outside the repository, ran the whole design with one
band clocked too fast until it overran, then at the rate for 380 to 900
samples, again and again without a band reset. The fast clock had 6.6 to
7.4 ``clk_core`` cycles per sample in runs of 12 overruns and 5.05 to 7.95
in runs of 16. In a quarter of the overruns it went on for up to 400 more
samples, and in 15 runs of 16 overruns three overruns in four followed each
other with the clock kept fast. Half of the runs had the notch disabled and
half ran with the reset configuration. Every input sample carried a value
derived from the number of its band edge, so that each run of outputs
showed which edge had taken its sample 0. Each run of outputs was then
compared bit for bit with the reference model started at that sample, up
to the first output presented after the clock left the rate again. The
testbench also read ``STATUS`` over the ring 1 us after each overrun and
again after each restart, and ended with a stop and restart of the fast
band. A run failed on a new sample 0 at any edge but the 25th or 26th after
old sample ``k + 300``, a wrong ``STATUS``, a stop that drained to a
boundary off a multiple of 64, or an output latency that moved by more than
two cycles. Each build ran 30 seeds of 12 overruns and 30 seeds of 16 under
Verilator, and 10 seeds of 12 in the project's four-state simulator. The RTL
is that of commit c10f239, unchanged at the head of this branch.

Typical lines of the sweep on the 1.1 RTL and on the mutant::

    ref: bench verdicts 60 passed, 0 failed; model compares 60 passed, 0 failed
        444   kind frame, new sample 0 at edge 25 after old sample k + 300
         52   kind output-read, new sample 0 at edge 25 after old sample k + 300
         67   kind output-read, new sample 0 at edge 26 after old sample k + 300
    mutant: bench verdicts 0 passed, 60 failed; model compares 15 passed, 45 failed
        202   kind frame, new sample 0 at edge 17 after old sample k + 300
    RULE seed 1 overrun 1: sample 0 17 edges after input sample k + 300
    band 0 sample 0 at edge 1593: 420 of 1235 outputs compared, 7 differ, first at output 0
    STOPRESTART seed 1 previous segment outputs 968 (mod 64 = 8), sample 0 at edge 19 after the request fell

Here ``k`` is the first output of the old numbering that was not presented,
as in the interface page, section "Overrun restart".

Results
-------

==========================  ========  ========  ==========  ===================  ===============  ==========  =======
Build, fast band            Runs      Overruns  Restarts    New sample 0, edges  Runs of outputs  ``STATUS``  Stops
                            passed              aligned     after ``k + 300``    off the model    wrong       right
==========================  ========  ========  ==========  ===================  ===============  ==========  =======
1.1 RTL, L1, Verilator      60 of 60  840       563         25 (frame), 25 or    0 of 613         0 of 1499   60 of 60
                                                            26 (output-read)
1.1 RTL, L5, Verilator      60 of 60  840       622         the same             0 of 613         0 of 1495   60 of 60
1.1 RTL, L1, simulator      10 of 10  120       110         the same             0 of 124         0 of 240    10 of 10
Mutant 2/102, L1,           0 of 60   840       545         17 or 18 in 248,     216 of 611       0 of 1499   51 of 60
Verilator                                                   25 or 26 in 297
Mutant 2/102, L1,           0 of 10   120       112         17 or 18 in 51,      43 of 123        0 of 240    7 of 10
simulator                                                   25 or 26 in 61
==========================  ========  ========  ==========  ===================  ===============  ==========  =======

On the 1.1 RTL every aligned overrun restart took its new sample 0 at the
edge that the interface now gives, every run of outputs matched the model
from output 0, and no offset appeared in any later restart or stop. The
steady band presented 1.24 million (L1 runs) and 1.11 million (L5 runs)
outputs, all equal to the model, with no gap. The fault that the design
review describes was not found in the RTL.

Cause
-----

The offset comes from the mutated line alone. The mutant clears bit 3 of the
binary write pointer while the band side is parked, and leaves its Gray
copy as it was. The read side follows the Gray copy during the clear, so the
first write after the restart moves the synchronized pointer from the old
value to the mutated one plus one, which reads as nine words. The framer
then takes eight stale words, and every later word is read eight samples
late. At the ports the new sample 0 seems to be taken eight edges early
(the 17th or 18th edge after old sample ``k + 300``), the first outputs
differ from the model, and a later stop drains to a boundary eight samples
off (``mod 64 = 8`` above). In the RTL the pointer and its Gray copy only
change together, in the cycle of a write. An overrun restart leaves the
write pointer as it is, and the read side moves onto it in every cycle of
the clear, as the specification derives under "Stop and restart".

Change
------

The RTL, the crossing rows of the sign-off configuration and the model are
unchanged. The RTL already restarts as specified, and a mutant is answered
by a test, not by a change to the design. The model needs nothing new,
because an overrun restart is checked against the model started at the new
sample 0, as after a band reset. The mutant survived because no document
gave sample 0 of an overrun restart at the ports, so the testbench could not
check the restarted stream. The interface page now gives it, with the lost
outputs, the flag, the running bit and the rule that no offset remains, and
the specification derives the edge counts. The bench case is written from
that text, apart from the RTL.

``signoff run signoff/orkney_aj.toml --only lock,design,bench`` on this
branch::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        18 of 18 items passed, 31 s
    figures: bench_output_msps=10.231 bench_group_delay_samples=302.31 bench_cycles=54394

The lock check had nothing to compare in this checkout and was not applicable.

Not checked
-----------

- The bench case for the overrun restart is not yet in ``tb/``, so the
  mutant still survives in sign-off's mutant check.
- The scratch testbench took the kind of each overrun from inside the
  design. The rule that it checked uses only ``k``, which the ports give.
- A run of fewer than 128 outputs could not be aligned, so 10 restarts of
  the L1 runs and 40 of the L5 runs, each followed by another overrun that
  soon, were not measured.
- The running bit was read only once per overrun, 1 us after it.
- Synchronizers take exactly two edges in simulation. An extra edge in
  silicon was not modelled.
- An overrun during a stop request or a drain, a band reset during an
  overrun restart and both bands overrunning together were not run.
