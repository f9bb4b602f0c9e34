Orkney-AJ releases
==================

Release 2.2 is current. It is release 2.1 with two faults of the RTL
mended: scan shift now works with any reset port low, and the output queue
keeps every read in time for a band clock that runs a little fast. The
ports, pins, outline, obstructions, register map, ``ID`` and group delay are
those of 2.0 and 2.1, and at the band's rate every output is that of 2.1,
so 2.2 drops into a chip built for 2.1 with new timing models, a new scan
chain list and new power figures. Releases 2.1 and 2.0 stay as released,
with their views in ``release-2.1/`` and ``release-2.0/``, and releases 1.0
and 1.1 with theirs in ``release/`` and ``release-1.1/``. Each rebuilds from
a commit of its own (see "Rebuilding the releases").

Release 2.2
-----------

Release 2.2 is built from commit 7af8287, and its release run is run Y3.
Run Y3 was one ``make signoff THREADS=4`` of a clean clone of 7af8287 with
an empty build folder and an empty ``HOME``, followed by ``make
release-runs`` on the same build. Nothing ran beside them but the
extraction of the 32x256 layout and a model check on run Y1's views,
during Y3's first 15 minutes. ``make signoff`` exited 0 after 4,737 s, with
``SIGNOFF PASS`` (30 checks passed, ``rebuilt`` 11 of 11 among them;
``frozen``, ``levels``, ``faults`` and ``record`` not applicable), and
every own check and both hand-off checks passed. ``make release-runs``
exited 0 after 1,558 s with ``SIGNOFF PASS`` and 31 checks passed, the
record included, with nothing open. ``make release-2.2`` then rewrote only
the README of ``release-2.2/``: the views equal, byte for byte, the files
first copied there from the build of run Y1. Revision 2.2
is signed off, and what stays open is listed under "Open in 2.2".
The RTL is frozen at commit a07fcf2.

What changed from 2.1
~~~~~~~~~~~~~~~~~~~~~

- Reset synchronizers. The clear of each synchronizer's two flops is the
  reset port or ``scan_mode``, where 2.1 took the port alone. The flops are
  scan flops, and the kit's scan flop lets its clear win over its scan
  input, so in 2.1 a reset port held low during shift emptied the chains
  through its synchronizer: ``rst_core_n`` chains 6, 8, 9 and 10,
  ``rst_l1_n`` chain 8, ``rst_l5_n`` chain 9 and ``rst_ring_n`` chain 10,
  1,814 of the 10,627 scan flops. The scan shift check now shifts every
  chain once more with each reset port low.
- Output queue. Each band's read-ahead queue holds 20 words, where 2.1's
  held 18, so a read requested just before an overlap-add window is back
  in time for any band clock that is not fast by the specification's rule
  (*Orkney-AJ specification*, section Group delay and output pacing). In
  2.1 a band clock of 7.59 to 7.71 ``clk_core`` periods could present a
  sample before its read had arrived, with no flag. The rule now counts
  the band's input samples from its clear, so a run that starts fast is
  seen from its 18th sample. At the band's rate the outputs, their cycles
  and the group delay are those of 2.1.
- Synthesis times ``rst_core_n`` as a ``clk_core`` input, as it does
  ``scan_mode``, so that the core reset synchronizer's new clear keeps the
  enable gates (75 from synthesis, four more than 2.1's for the queues'
  new words). Sign-off and the layout keep the constraints' own bound on
  the port.
- Layout. Placement makes room for routes where its estimate of the
  global route is crowded, and the ECO on the routed database upsizes the
  driver of every net over its transition limit at ss. The global route
  ends with no overflow after its last repair, where 2.1 ended 4 tracks
  over the router's adjusted capacity.
- Checks. ``tb/fast_band_tb.sv`` (``make fast-band``) runs ``clk_l5`` from
  7.0 to 8.0 periods with restarts while fast, and ``tb/scan_mode_tb.sv``
  (``make scan-mode``, and an extra bench of sign-off's coverage and
  mutants) raises ``scan_mode`` with the reset ports low.

At the ports and in the views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============================  ==================================  ==================================
Item                            2.1                                 2.2
==============================  ==================================  ==================================
ports, pins, outline            2,377 by 1,506 um, 120 signal pins  the same; ``make lef-compare``
and keep-out                                                        finds the abstract equal to
                                                                    2.0's in outline, pins and
                                                                    obstructions
``ID`` (0x00)                   0x0A20                              0x0A20
function, register map,         as specified                        the same; the locked 2.0 testbench
group delay                                                         passes unchanged
outputs of a band whose clock   could leave the queue before their  specified as undefined, and each
runs fast but not by the rule   read, with no flag                  read is back in time
scan shift with a reset port    breaks up to four chains            every chain shifts
low
timing models                   ``release-2.1/``                    new, ``release-2.2/``
scan chains                     11 chains, 10,627 registers,        11 chains, 10,691 registers,
                                1,259 on each ``clk_core`` chain    1,267 on each ``clk_core`` chain
logic power, workload           58.13 mW                            58.64 mW
==============================  ==================================  ==================================

A chip built for 2.1 changes nothing at the block's pins or in its
floorplan. It reads the 2.2 timing models and abstract, generates its scan
patterns again from the 2.2 chain list, since the queues add 64 registers
and the order changed, and takes the power figures below.

The views of 2.2 that commit 98af36b held came from an earlier layout of
the same RTL. A chip that took them reads the timing models and the
stand-alone constraints of ``release-2.2/`` again. The abstract's outline, pin
shapes and obstructions and the scan chain list are the same.

Power
~~~~~

Sign-off's power check at the workload's activity on the routed netlist,
tt, 1.80 V, 25 C, with ``clk_core`` at 12.218 ns:

==================================================  =============  =============
Part                                                2.1, run Q5    2.2, run Y3
==================================================  =============  =============
standard cells, sequential                          23.88 mW       24.00 mW
standard cells, clock tree                          14.25 mW       14.97 mW
standard cells, combinational                       20.01 mW       19.67 mW
logic, the three above                              58.13 mW       58.64 mW
macros, 9 at the stated 6 mW                        54.00 mW       54.00 mW
macros, internal power and leakage of their views   5.44 mW        5.44 mW
total                                               117.57 mW      118.08 mW
static IR drop, ``VDD`` and ``VSS``                 0.555%,        0.509%,
                                                    0.625%         0.565%
==================================================  =============  =============

The macro part rests on the 6 mW per macro that the specification states,
which no characterization measured. ``make power-target`` holds the logic
to the 60 mW of revision 2.1.

Delivered, 2.2
~~~~~~~~~~~~~~

============================  ======================================  ==================================
View                          Where                                   Held by
============================  ======================================  ==================================
RTL, testbench, constraints   ``rtl/``, ``tb/``, ``constraints/``     the repository
abstract LEF, stand-alone     ``release-2.2/``, copied there by       ``make handoff-check``,
SDC of both modes, six        ``make release-2.2`` from the build of  ``handoff-sdc-check``,
timing models, scan chain     run Y3                                  ``handoff-model-check``,
list with clock gates,                                                ``make lef-compare`` and
checksums                                                             sign-off's ``[[rebuilt]]``
GDS, netlists, SPEF           ``build/handoff``, written by           ``release-2.2/SHA256SUMS``, held
                              ``make handoff-views``                  by ``[[rebuilt]]``
integration notes             *Orkney-AJ integration notes*
============================  ======================================  ==================================

``make release-2.2`` refuses a checkout with changes, runs the hand-off
check on the views and writes ``release-2.2/README.rst`` with the run and
the commit that built them and the registers and clock gates of each
chain. Sign-off holds each of the eleven views, ``SHA256SUMS`` among them,
to the one that the hand-off writes (``[[rebuilt]]``), so a rebuild whose
GDS, netlists or SPEF differ by one byte fails sign-off. Run Y3 passed it 11 of 11.

Open in 2.2
~~~~~~~~~~~

- Sign-off's models check of the 32x256 views cannot run its logic and arcs
  parts, and the project's own check of the views stands in
  (``signoff/pending``).
- The timing models at ss time ``scan_in[4]`` about 30 ps later than the
  flat block, just inside the model check's tolerance of 30 ps.
- Mutant draw 3 of the 2.2 RTL catches 26 of 30, exactly the bar, one of
  them only by the scan mode testbench.
- The read-ahead's longest wait and the queue's size are derived and run at
  sampled band periods and phases, not proved.
- Sign-off's ``rtl`` check rests 525 of its 32,556 compare points on random
  cycles and not on a proof.
- Synthesis times ``scan_mode`` and ``rst_core_n`` as ``clk_core`` inputs
  so that it keeps the gates; sign-off and the layout keep the
  constraints' own bounds on them.
- Power and IR rest on the stated 6 mW per macro, and the reads at ss below
  100 C fail in simulation, outside the required corners.

The integration notes, section Open items, give each with its figure.

Release 2.1
-----------

Release 2.1 is built from commit 096d017, and its release run is run Q5.
It is superseded by release 2.2, which mends two faults that 2.1 has (see
"What changed from 2.1").
Run Q5 was one ``make signoff THREADS=4`` of a clean clone of 096d017 with
an empty build folder and an empty ``HOME``, followed by ``make
release-runs`` on the same build, with nothing else running beside either.
``make signoff`` exited 0 after 2,750 s, with ``SIGNOFF PASS`` (30 checks
passed, ``rebuilt`` 11 of 11 among them; ``frozen``, ``levels``,
``faults`` and ``record`` not applicable), and every own check and both
hand-off checks passed. ``make release-runs`` exited 0 after 795 s with
``SIGNOFF PASS`` and 31 checks passed, the record included, with nothing
open. ``make release-2.1`` then copied the views of that build into
``release-2.1/``. They equal, byte for byte, the files first copied there
from the build of run Q4 (commit 4da8c3a, whose layout Q5 repeats exactly),
and only the README, which names the run, changed. Revision 2.1 is signed
off, and what stays open is listed under "Open in 2.1".
The RTL is frozen at commit 1715d92, and synthesis adds its clock gates.

What changed from 2.0
~~~~~~~~~~~~~~~~~~~~~

- The FFT's delay lines. In stages 1 to 4 the delay line of ``D`` words is
  split into eight interleaved lines of ``D/8`` words. A one-hot phase
  register steps at every edge, and line ``p`` shifts only at phase ``p``,
  through a clock gate of its own, so each word moves at one edge in eight
  instead of every edge, and every point still leaves its stage exactly
  ``D`` edges after it entered. A read register clocked at every edge takes
  the last word of the next line, so the select stays outside the
  butterfly's loop. The assertion ``delay_exact`` holds every line to ``D``
  edges in every bench run (*Orkney-AJ specification*, section FFT delay
  lines).
- Clock gates from synthesis. Synthesis puts a
  ``sky130_fd_sc_hd__sdlclkp_4`` on every group of 16 or more ``clk_core``
  register bits that load on one enable: 71 gates on 1,070 bits of the
  overlap-add queues and outputs, the memory wrappers' write registers and
  the band configurations. The scan stage drives every gate's test input
  from ``scan_en``.
- The clock tree. Each gate stands at the centre of its registers and
  hangs on the net ahead of its group's tap buffer, at most 12 on one
  buffer, and larger sets of gates get branch buffers of their own. The
  balancing delays each gate at its own clock pin. A held net of a port
  clock has its far loads moved behind a buffer beside its driver.
- The pins are copied from release 2.0's abstract, and ``make lef-compare``
  holds the hand-off abstract to release 2.0's in outline, pins,
  obstructions and keep-out.

The block has 108 clock gates where 2.0 had five: the 32 line gates, the
71 from synthesis, and 2.0's gates of the two trackers' and the two
framers' registers on ``clk_core`` and of the ring's register file on
``clk_ring``.

At the ports and in the views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============================  ==================================  ==================================
Item                            2.0                                 2.1
==============================  ==================================  ==================================
ports, pins, outline            2,377 by 1,506 um, 120 signal pins  the same; ``make lef-compare``
and keep-out                                                        finds the abstracts equal in
                                                                    outline, pins and obstructions
antenna areas behind the pins   in ``release-2.0/orkney_aj.lef``    differ at 113 of 122 pins, since
                                                                    they follow the cells
``ID`` (0x00)                   0x0A20                              0x0A20
function, register map,         as specified                        the same; the locked 2.0 testbench
group delay                                                         passes unchanged
timing models                   ``release-2.0/``                    new, ``release-2.1/``
scan chains                     11 chains, 10,467 registers         11 chains, 10,627 registers: each of
                                                                    stages 1 to 4 adds a 32-bit read
                                                                    register and an 8-bit phase
                                                                    register; each register listed
                                                                    with its clock gate
excision flag registers         chains 2, 3 and 10                  chains 6 and 10
logic power, workload           79.15 mW                            58.13 mW
==============================  ==================================  ==================================

A chip built for 2.0 changes nothing at the block's pins or in its
floorplan. It reads the 2.1 abstract for its antenna check and the 2.1
timing models in place of 2.0's, takes the
power figures below, and generates its scan patterns again from the 2.1
chain list, since the registers and their order changed.

Power
~~~~~

Sign-off's power check at the workload's activity on the routed netlist,
tt, 1.80 V, 25 C, with ``clk_core`` at 12.218 ns:

==================================================  =============  =============
Part                                                2.0, run M8    2.1, run Q5
==================================================  =============  =============
standard cells, sequential                          43.34 mW       23.88 mW
standard cells, clock tree                          17.53 mW       14.25 mW
standard cells, combinational                       18.28 mW       20.01 mW
logic, the three above                              79.15 mW       58.13 mW
macros, 9 at the stated 6 mW                        54.00 mW       54.00 mW
macros, internal power and leakage of their views   5.44 mW        5.44 mW
total                                               138.59 mW      117.57 mW
static IR drop, ``VDD`` and ``VSS``                 0.663%,        0.555%,
                                                    0.739%         0.625%
==================================================  =============  =============

The logic power fell by 21.0 mW, 27%. The FFT's stages 1 to 4 went from
22.35 to 7.59 mW of it by the project's breakdown (``make
power-breakdown``, runs M8 and Q1, *Power of revision 2.1*), and ``make
power-target`` holds the logic to the 60 mW of revision 2.1. The
combinational part is 1.73 mW above 2.0's, which was not broken down by
cell. The macro part rests on the 6 mW per macro that the specification
states, which no characterization measured.

Delivered, 2.1
~~~~~~~~~~~~~~

============================  ======================================  ==================================
View                          Where                                   Held by
============================  ======================================  ==================================
RTL, testbench, constraints   ``rtl/``, ``tb/``, ``constraints/``     the repository
abstract LEF, stand-alone     ``release-2.1/``, copied there by       ``make handoff-check``,
SDC of both modes, six        ``make release-2.1`` from the build of  ``handoff-sdc-check``,
timing models, scan chain     run Q5                                  ``handoff-model-check``,
list with clock gates,                                                ``make lef-compare`` and
checksums                                                             sign-off's ``[[rebuilt]]``
GDS, netlists, SPEF           ``build/handoff``, written by           ``release-2.1/SHA256SUMS``, held
                              ``make handoff-views``                  by ``[[rebuilt]]``
integration notes             *Orkney-AJ integration notes*
============================  ======================================  ==================================

``make release-2.1`` refuses a checkout with changes, runs the hand-off
check on the views and writes ``release-2.1/README.rst`` with the run and
the commit that built them and the registers and clock gates of each
chain. Sign-off holds each of the eleven views, ``SHA256SUMS`` among them,
to the one that the hand-off writes (``[[rebuilt]]``), so a rebuild whose
GDS, netlists or SPEF differ by one byte fails sign-off. Run Q5 passed it 11 of 11.

Open in 2.1
~~~~~~~~~~~

- Sign-off's models check of the 32x256 views cannot run its logic and arcs
  parts, and the project's own check of the views stands in
  (``signoff/pending``).
- The global route ends with 4 gcell edges one track over the router's
  adjusted capacity, all with free tracks; the detailed route is clean.
  Release 2.0 ended with none.
- The register clock pin slew at tt is 145.6 ps against 150 ps, and on a
  second placement the ``clk_core`` tree came to 3.274 ns derated at the
  tree stage, over the 3.15 ns aim and inside the 3.5 ns limit (not
  routed).
- Mutant draw 3 of the 2.1 RTL catches 26 of 30, exactly the bar.
- Sign-off's ``rtl`` check rests 528 of its 32,364 compare points on random
  cycles and not on a proof.
- Synthesis times ``scan_mode`` as a ``clk_core`` input so that it infers
  the gates; sign-off and the layout keep the constraints' own bound on it.
- Power and IR rest on the stated 6 mW per macro, and the reads at ss below
  100 C fail in simulation, outside the required corners.

The integration notes, section Open items, give each with its figure.

Release 2.0
-----------

Release 2.0 is built from commit 41afe1a, and its release run is run M8.
Run M8 was one ``make signoff THREADS=4`` of a clean clone of 41afe1a with
an empty build folder, followed by ``make release-runs`` on the same build
with nothing else running. ``make signoff`` exited 0 after 3,165 s, with
``SIGNOFF PASS`` (29 checks passed, five not applicable) and every own
check and both hand-off checks passed. ``make release-runs`` exited 0 after
794 s with ``SIGNOFF PASS`` and 30 checks passed, the record included.
``make release-2.0`` then copied the views of that build into
``release-2.0/``. Revision 2.0 is signed off, and what stays open is listed
under "Open in 2.0". The RTL is frozen at commit 0a72397.

At the ports
~~~~~~~~~~~~

=================================  ===============================  ====================================
Item                               1.1                              2.0
=================================  ===============================  ====================================
``ID`` (0x00)                      0x0A16                           0x0A20
output data at an output-read      could change with                held between valid pulses, as at
overrun                            ``cor_lX_valid`` low             every other time
new sample 0 after an overrun      not specified at the ports       25th or 26th band edge after the
restart                                                             one that took old input ``k + 300``
excision flag registers            off the scan chains              on chains 2, 3 and 10
die                                2,190 by 1,350 um                2,377 by 1,506 um
pin places                         as in ``release-1.1/``           new, on the same edges
=================================  ===============================  ====================================

Every port keeps its name, direction, edge and timing budget, and the
registers keep their map. The group delay stays 300 sample periods (the
workload measures 302.31 samples from input to output with the pipeline's
own latency), and the output rate stays 10.231 MSa/s per band.

In 2.0 the read that meets the overlap-add's write at an output-read
overrun is a read-ahead of the output stage, not the output's own read. The
band could then be cleared in the cycle of a take, and ``cor_lX_i`` and
``cor_lX_q`` changed while ``cor_lX_valid`` was low. Commit 0a72397 makes
the output data register load only with a presented sample. The bench run
``overrun`` found the fault and passes since. The edge of the new sample 0
is derived in the specification, section Stop and restart, from the cycles
in which a read-ahead can be granted, and run ``overrun`` checks every
restart against that window.

In the memories
~~~~~~~~~~~~~~~

=================================  ===============================  ====================================
Item                               1.x                              2.0
=================================  ===============================  ====================================
macros                             six of three types (32x256,      nine of the 32x256 type,
                                   32x512 and 8x1024),              1.716 mm\ :sup:`2`
                                   1.345 mm\ :sup:`2`
macro clock                        ``clk_core`` on every port       a port clock for each of the 18
                                                                    ports, a one-cycle pulse after a
                                                                    cycle in which the port is requested
read window at the macro           the low phase of ``clk_core``,   a whole cycle of the port clock's
                                   6.109 ns                         low phase, 12.218 ns
port access                        every cycle                      at most every other cycle, so a
                                                                    streamed memory is split into two
                                                                    banks behind ``sram_banked_256x32``
read data usable                   two cycles after the request     four cycles after the request
write lands                        end of the request's cycle       end of the cycle after it
group delay D                      300 sample periods               300 sample periods, within the
                                                                    bounds of 294 to 324
=================================  ===============================  ====================================

The spectrum, noise and synthesis buffers each have two banks, selected by
an address bit that alternates along their streams. The frame buffers hold
two samples a word, the history one word per band and frame, and each
band's output stage reads the synthesis buffer ahead into a queue of 18
words. The specification, section Memories, gives the organization, the
bank rules and the pipeline, and the *SRAM views for revision 2.0* record
gives the macro's shortest phases and period.

What the closure changed
~~~~~~~~~~~~~~~~~~~~~~~~

The first full pass of 2.0 (run M5) routed with setup and hold met, and
stayed open on the die area, on power and IR and on the ``dout1`` slews.
The closure changed the following.

- Outline. The core is the one at which the routed cells fill 45% of the
  free core, 2,317 by 1,446 um, and the die 2,377 by 1,506 um
  (3,579,762 um\ :sup:`2`), within the goal of 3,585,000 um\ :sup:`2`.
  Each um that the core narrows takes about 1,320 um\ :sup:`2` off the free
  core and adds about 800 um\ :sup:`2` of cells, so the goal was set from
  the growing cell area, not from M5's. The floorplan check holds the routed
  utilization to 45% within one point.
- Slew limits, each in its library's terms. The SRAM views measure slew
  from 10% to 90% and the sky130hd cells from 20% to 80%, and the timer
  converts at each load pin by 0.6/0.8 = 0.75. The rule of 1.5 ns on the
  data paths of the read port clocks, which held the macro's own ``dout1``
  pin in 10-90% terms to the D pin's 20-80% range, is gone. The D pin keeps
  the cells' 1.5 ns, and each macro pin the tighter of its view's range and
  the design's 1.82 ns.
- The project's 32x256 views at ss, tt and ff gained a simulated 0 fF point
  on every output table, so that no unconnected ``dout0`` pin is
  extrapolated past its limit, and a ``max_transition`` of 0.5 ns on
  ``clk0`` and ``clk1``, the largest clock slew that their tables cover.
- The ``clk_core`` tree is built to a structure. The clock script lays a
  trunk from the north pin to the centre of the logic band and branches of
  equal delay from there to the band, the west column and the capture rows
  of the four columns. The branches of the 18 pulse registers start from a
  second trunk laid from the pin beside the first, and each pulse register
  has a buffer beside it for its far loads. The tree builder clusters only
  the leaves, and the retries with other cluster sizes are gone.
- A gated clock other than ``clk_core`` gets a tap buffer for its other
  sinks and one for its gate, balanced like the ``clk_core`` groups. This
  brought the ``clk_ring`` skew back under its limit.
- The placement blockages in the gaps between the macro columns reach
  60 um into the logic band, where 20 um had left the global route over
  capacity at the north gap's mouth.
- Power and IR are measured by sign-off's own checks, since the limits give
  6 mW to the 32x256 alone. The project's IR estimate left ``make
  signoff``.
- The four-state simulation of the routed netlist, which failed the stop
  and restart runs at the first frame after a restart, traced to a race in
  the testbench and not to a reset hole. The testbench changed a request or
  released a reset in the time step of a band clock rise. It now records
  each rise before raising the clock, fails a run that changes either at a
  rise, and the runs pass on the routed netlist (*Four-state restart runs on
  the routed 2.0 netlist*). The RTL was not changed.
- New assertions in every bench run. Each port clock rises exactly after a
  request of its port, no read-ahead sample leaves its queue before its read
  has arrived unless the band runs fast, and the rules behind the argued
  mutant survivors hold. Each was seen to fail on a bad copy of the RTL.
  Run ``overrun`` holds every overrun restart to the window of band edges
  that the specification derives from the read-ahead's grants.
- The restart test and the workload run on the routed netlist with SDF
  delays at ss and ff (``make sdf-sims``). Every output is bit-exact, and
  the testbench judges the crossing latency in a window placed where the
  layout samples each sample FIFO's write pointer, which the SDF step
  computes from the same layout.

The figures before and after, from the own checks and sign-off:

===================================  ===================================  ===================================
Figure                               Run M5                               Run M8
===================================  ===================================  ===================================
sign-off verdict                     ``SIGNOFF OPEN``, 26 passed          ``SIGNOFF PASS``, 29 passed
setup at ss                          +0.951 ns                            +1.489 ns
hold, worst mode and corner          +0.103 ns (ff)                       +0.086 ns (``shift``, ff)
die                                  2,390 by 1,506 um,                   2,377 by 1,506 um,
                                     3,599,340 um\ :sup:`2`               3,579,762 um\ :sup:`2`
utilization, routed                  43.3%                                44.7%
``clk_core`` at ss, derated          3.187 ns                             3.129 ns
``clk_core`` skew at ss              0.568 ns                             0.296 ns
``clk_ring`` skew at ss              at most 0.061 ns                     0.077 ns
``dout1`` slews, sign-off            9 nets at ss and every read edge     every pin within its limit
                                     at tt over 1.5 ns
power at tt, workload                check stopped                        138.6 mW
static IR drop, worse rail           estimate 0.708%                      0.739% (``VSS``)
===================================  ===================================  ===================================

The derated ``clk_core`` insertion of run M8, 3.129 ns at ss, meets the aim
of 3.15 ns that keeps 10% of the 3.5 ns limit to spare, and its skew of
0.296 ns meets the aim of 0.54 ns. Every own check of ``make signoff``
passed in run M8, both hand-off checks and the SDF runs at ss and ff
among them.

Delivered, 2.0
~~~~~~~~~~~~~~

============================  ======================================  ==================================
View                          Where                                   Held by
============================  ======================================  ==================================
RTL, testbench, constraints   ``rtl/``, ``tb/``, ``constraints/``     the repository
abstract LEF, stand-alone     ``release-2.0/``, copied there by       ``make handoff-check``,
SDC of both modes, six        ``make release-2.0`` from the build of  ``handoff-sdc-check``,
timing models, scan chain     run M8                                  ``handoff-model-check`` and
list, checksums                                                       sign-off's ``[[rebuilt]]``
GDS, netlists, SPEF           ``build/handoff``, written by           ``release-2.0/SHA256SUMS``
                              ``make handoff-views``
integration notes             *Orkney-AJ integration notes*
reset and stop sequence       *Orkney-AJ reset and stop sequence*
============================  ======================================  ==================================

``make release-2.0``, a target of 2.0's commits up to 268257b that ``make
release-2.1`` replaces in later ones, refuses a checkout with changes, runs
the hand-off check on the views and writes ``release-2.0/README.rst`` with the run and
the commit that built them. Sign-off's configuration holds each of the ten
views other than ``SHA256SUMS`` to the one that the hand-off writes
(``[[rebuilt]]``). On the build of run M8, which wrote the copies, the check
passed 10 of 10 (``signoff run --only rebuilt``). Run M8 itself reported
``rebuilt`` as not applicable, because commit 41afe1a has no such entry.

Open in 2.0
~~~~~~~~~~~

Run M8 closed the three own checks that had failed in run M6 (the
``clk_ring`` skew, the routed floorplan check and the workload with SDF
delays). These items stay open, and the first two stand in
``signoff/pending``:

- Mutant draw 3 of the 2.0 RTL catches 25 of 30 against the bar of 26, and
  no test can catch its other survivors.
- Sign-off's models check of the 32x256 views cannot run its logic and arcs
  parts, and the project's own check of the views stands in.
- Sign-off's ``rtl`` check rests 527 of its 31,881 compare points on random
  cycles and not on a proof.
- No build after run M8 has been held to the committed views yet.
- Power and IR rest on the stated 6 mW per macro, and the reads at ss below
  100 C fail in simulation, outside the required corners.

The integration notes, section Open items, give each with its figure.

Rebuilding the releases
-----------------------

Each release rebuilds from a commit of its own, in a clean checkout with an
empty build folder and nothing else running. Give the name of your run to
the last step, which writes it into the release folder's README.

=======  ===========  ==================================================================
Release  Commit       Commands
=======  ===========  ==================================================================
2.2      7af8287      ``make signoff THREADS=4``, ``make release-runs``, ``make
                      release-2.2 RELEASE_RUN=NAME``
2.1      096d017      ``make signoff THREADS=4``, ``make release-runs``, ``make
                      release-2.1 RELEASE_RUN=NAME``
2.0      41afe1a      ``make signoff THREADS=4``, ``make release-runs``, ``make
                      release-2.0 RELEASE_RUN=NAME``
1.0      c98ed62      ``make signoff THREADS=4``, which builds 1.0 and then the 1.1 ECO
and 1.1               on it
=======  ===========  ==================================================================

.. code-block:: sh

   git checkout 7af8287 && make signoff THREADS=4    # release 2.2
   make release-runs
   make release-2.2 RELEASE_RUN=NAME

   git checkout 096d017 && make signoff THREADS=4    # release 2.1
   make release-runs
   make release-2.1 RELEASE_RUN=NAME

   git checkout 41afe1a && make signoff THREADS=4    # release 2.0
   make release-runs
   make release-2.0 RELEASE_RUN=NAME

   git checkout c98ed62 && make signoff THREADS=4    # releases 1.0 and 1.1

At the commits of 2.2 and 2.1, sign-off holds every file of the release's
folder but its README to the rebuild (``[[rebuilt]]``), the checksums of
the GDS, netlists and SPEF included, and runs Y3 and Q5 passed that check. Commit 41afe1a has
no such entry. Commit 268257b, the last commit of release 2.0, has the same
RTL, constraints, flow and scripts as 41afe1a and adds the views in
``release-2.0/`` and the ``[[rebuilt]]`` entries that hold a rebuild to
them; on run M8's build they passed 10 of 10. No rebuild of 2.0 has been
run since run M8, and none of 2.1 since run Q5. At later commits ``make
release-2.2`` stands where ``make release-2.0`` and ``make release-2.1``
stood, and each release's section above names the target of its own
commit. Run M8 took 3,165 s for ``make signoff`` and 794 s for ``make
release-runs``, run Q5 took 2,750 s and 795 s, and run Y3 took 4,737 s and 1,558 s.

``make release-runs`` runs sign-off with ``--release`` on the build that
``make signoff`` left. ``--release`` and ``--record`` cannot be given
together, and the record is renewed by ``make signoff``.

A rebuild of any release is compared with the present lock. Sign-off's
``lock`` check compares the locked files of the checkout, its limits, the
testbench, the testbench's SRAM model and the cases, with the lock as it is
now, which holds 2.0's. At 41afe1a and 096d017 they are equal. At c98ed62
they are 1.x's, so a rebuild of 1.0 and 1.1 fails the ``lock`` check for
that reason alone: 38 of the 92 locked files are missing or changed (the
limits, the testbench, its SRAM model and 35 files of cases). Every other
check of such a rebuild reads the limits of c98ed62 itself, which give 6 mW
to each of the three macro types and a die goal of 2,990,000
um\ :sup:`2`.

One such rebuild was run: ``make signoff THREADS=4`` from a clean clone of
c98ed62 with an empty build folder (run V1, 3,210 s, beside the CI
rehearsal of 2.1). Both sign-off runs ended in ``SIGNOFF FAIL``, 1.0 with
27 checks passed and 1.1 with 28, each with ``lock`` failed for the reason
above and ``slack`` and ``electrical`` open on the rows that the pending
file of c98ed62 lists: timed with the project's SRAM views, the 1.x layouts
miss the reads at ss (-4.05 ns) and the holds into the macros at ff
(-0.147 ns), and the macros' ``dout1`` slews exceed 0.5 ns (see "Timed
with the project's SRAM views"). Those misses are the design's, not the
lock's. Every other check passed, ``rebuilt`` among them (10 of 10 on each
release, so both rebuilt their views byte for byte), and so did every own
check of both releases, and ``make`` exited 2 because of the two sign-off
verdicts.

Release 1.0
-----------

Release 1.0 is layout run H3, one flat block on a die of 2,190 by 1,350 um
with six macros, whose ``ID`` reads 0x0A15. It was first built from a
checkout that started clean at commit 6379378 and was brought to commit
c1a9ebf, where every layout stage ran again, and the release run rebuilt
it from a clean checkout of commit 50baad8. From a clean checkout of commit
d3ba5f4, ``make signoff THREADS=4`` alone rebuilt H3 with the routed DEF
equal byte for byte, ended in ``SIGNOFF PASS`` with ``rebuilt`` included
(10 of 10), and passed every own check and both hand-off checks, and
``make release-runs`` then passed with nothing open.

The views named in the 1.x sections, ``release/`` and ``release-1.1/``,
are in every later commit. The targets, scripts and other files that the
1.x sections name (the 1.0 and 1.1 flows, ``eco/``, the ``rev1_1``
targets, the pending file and the limits of 1.x) are those of commit
c98ed62 and exist only up to that commit.

Delivered, 1.0
~~~~~~~~~~~~~~

=============================  =====================================================  =================
View                           Where                                                  Held by
=============================  =====================================================  =================
RTL, testbench, constraints    ``rtl/``, ``tb/``, ``constraints/``                    the repository
Abstract LEF                   ``release/orkney_aj.lef``                              ``[[rebuilt]]``
Stand-alone SDC, both modes    ``release/orkney_aj_func.sdc``, ``_shift.sdc``         ``[[rebuilt]]``
Timing models                  ``release/orkney_aj_func_{ss,tt,ff}*.lib``,            ``[[rebuilt]]``
                               ``release/orkney_aj_shift_{ss,ff}*.lib``
Scan chain list                ``release/scan_chains.csv``                            ``[[rebuilt]]``
Netlists, GDS, SPEF            built by ``make handoff`` in ``build/handoff``         ``release/SHA256SUMS``,
                                                                                      ``[[rebuilt]]``
=============================  =====================================================  =================

Sign-off held ``release/SHA256SUMS`` to the one that the hand-off wrote, so a
rebuild that differed by one byte failed the release. The SPEF checksums
leave out the ``*DATE`` line.

The checksums of release 1.0:

=================================  ================================================================
File                               SHA-256
=================================  ================================================================
``orkney_aj.v``                    8606580c5e32131c54bf39de10fae9045a02fe1fd33affc959c2041fd515dda7
``orkney_aj.pg.v``                 7a1556c1b7beb8d79a6fdd98380802daf074b32a31852fdb71d5ab9e4d7592e3
``orkney_aj.gds``                  38ca7f39adc1aca1283e00593a432f192971b562ed53e3f08aaafaec1f417f3d
``orkney_aj_ss_100C_1v60.spef``    c74094a7ee0a6353305c78bfd8d1d2f3003c64548a9bbf87fec84e18bfb00b5e
``orkney_aj_tt_025C_1v80.spef``    9ce3783450a94dd2a02efac35e8e133b4b4b1c086229a4aa020db1012966d5ff
``orkney_aj_ff_n40C_1v95.spef``    04885b6583b727b562a529f36b6248c304422eb75fffc71fef8be5de85c47041
=================================  ================================================================

Targets and checks of 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

In run H3 setup was +1.009 ns at ss and hold +0.067 ns at ff, ``clk_core``
had 2.588 ns of insertion at ss (2.717 ns with the 5% derate) with 0.192 ns
of skew, the register clock pin slew was 128.6 ps at tt, and the global
route ended with no overflow. Density, DRC and LVS were clean, the static IR
drop was 0.56% at the stated 6 mW per macro, the die area 2,956,500
um\ :sup:`2` against the goal of 2,990,000 um\ :sup:`2`, and the group delay
302.31 sample periods at 10.231 MSa/s per band. The stand-alone SDC files
reproduced sign-off's slack at every one of 40,083 functional and 36,251
shift endpoints within 4.8 ps, and each timing model gave the port slack of
the flat block within 7.5 ps. The scan chain list traced eight chains of
1,022 registers and three of 173, 173 and 203.

Sign-off timed the macros with the kit's typical views and a 10% derate at
release (see "Timed with the project's SRAM views"). Two mutants of
sign-off's draw survived because its own proof ran out of time, and ``make
mutant-proofs`` proves both equivalent. The design had 30,208 synthesized
cells at four trackers per band, about 16% under the estimate of the
requirements.

Release 1.1
-----------

Release 1.1 adds a sticky excision flag per band to ``STATUS``, with the
clear that keeps every event after the last read for all four sticky
flags, and ``ID`` 0x0A16. It was made as a functional ECO on the routed 1.0
database, layout X7. Its pins, outline, abstract and scan chains are 1.0's.
The change to the RTL, the model and the testbench is a set of patches in
``eco/`` (at commit c98ed62 and earlier only), so ``make`` at commit c98ed62
still builds 1.0 first. The last run,
from a clean checkout of commit bd114d3, rebuilt H3 and X7 byte for byte,
passed both sign-off runs and every own check of both revisions, and ``make
release-runs`` then passed both ``--release`` runs.

Delivered, 1.1
~~~~~~~~~~~~~~

=============================  =====================================================  =================
View                           Where                                                  Held by
=============================  =====================================================  =================
RTL, model, testbench change   ``eco/rtl.patch``, ``eco/model.patch``,                ``make rev1_1-source``
                               ``eco/tb.patch``, ``eco/design.patch``
ECO script                     ``eco/rev1_1.tcl``, run by ``make eco-1.1``
Abstract LEF                   ``release-1.1/orkney_aj.lef`` (equal to 1.0's)         ``[[rebuilt]]``
Stand-alone SDC, both modes    ``release-1.1/orkney_aj_func.sdc``, ``_shift.sdc``     ``[[rebuilt]]``
Timing models                  ``release-1.1/orkney_aj_func_{ss,tt,ff}*.lib``,        ``[[rebuilt]]``
                               ``release-1.1/orkney_aj_shift_{ss,ff}*.lib``
Scan chain list                ``release-1.1/scan_chains.csv`` (equal to 1.0's)       ``[[rebuilt]]``
Netlists, GDS, SPEF            built by ``make rev1_1-handoff-views`` in              ``release-1.1/SHA256SUMS``,
                               ``build/rev1_1/handoff``                               ``[[rebuilt]]``
Register change                *Orkney-AJ interface*, section Sticky flags
=============================  =====================================================  =================

The patches, the ECO script and the ``rev1_1`` targets in this table exist
at commit c98ed62 and earlier only; the views in ``release-1.1/`` are in
every later commit.

The checksums of release 1.1:

=================================  ================================================================
File                               SHA-256
=================================  ================================================================
``orkney_aj.v``                    5c2c2fc471dc304447f0e7f94568bb91d0635e5f6cbc65266b89e6e5224b5135
``orkney_aj.pg.v``                 a82fa41d7f0de4f9c34992bb4d12971da4676645c6c13ab882833f59050956d3
``orkney_aj.gds``                  0153813fb5b71f03ef1b919c0dc84d4d1898e071ee3728b049d670aa7787022e
``orkney_aj_ss_100C_1v60.spef``    631bd183a0691257663c2e55ba3543dc3c5b41f4f3c80589633fea6c02830cc6
``orkney_aj_tt_025C_1v80.spef``    ab5eda7ed031509fe84021cb96a1eaca8e6ca8c57978e9ae6330ce10bfe7cb28
``orkney_aj_ff_n40C_1v95.spef``    98ddb97d3669839226d4a9fd1864e35e7b9c6256654cd5619a751c2bda62ef31
=================================  ================================================================

What changed and each target's figure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO added 11 registers and 51 gates (62 cells), moved, removed and
resized no 1.0 cell and routed 202 nets again by sign-off's count, against
its goals of 96 cells and 300 nets. Every 1.0 target held on 1.1. Setup was
+0.990 ns at ss, hold +0.116 ns (``func``) and +0.067 ns (``shift``) at
ff, and ``clk_core`` had 2.598 ns of insertion (2.728 ns derated) with
0.202 ns of skew at ss. Both hand-off checks passed, the stand-alone SDC
files within 1.1 ps of sign-off and each model within 7.5 ps of the flat
block.

Open in 1.1
~~~~~~~~~~~

- The eleven new registers are not on the scan chains, so scan neither
  loads nor reads them. Revision 2.0 puts them on the chains.
- The 1.1 sign-off bench runs ``restart`` and ``resets`` with seed 1 only,
  and ``make rev1_1-source-checks`` runs their second seeds.
- Mutant draws of the 1.0 RTL with seeds 2 and 3 catch 25 and 24 of 30,
  under the bar of 26. The default draw catches 28 of 30.
- The ECO's hold repair inserted no cell on X7, so that part of the script
  has not run.
- Everything that is open or estimated in 1.0 stays so in 1.1.

Timed with the project's SRAM views
-----------------------------------

Releases 1.0 and 1.1 were signed off with the kit's typical SRAM views,
derated by 10%, at every corner. Since then sign-off times the macros with
the project's own views, characterized on the kit's extracted layouts.
Timed with them, each release's layout, unchanged, misses these paths, in
ns. The figures are H3's. X7 gives the same within 3 ps, with 68 holds
missed instead of 69 and a worst read of -4.053 ns.

====================================  ===========  ==============================================
Item                                  Worst        Where
====================================  ===========  ==============================================
Setup at ss, ``func``                 -4.06        136 of 18,079 endpoints, every ``dout1``
                                                   capture register, worst ``u_spectrum.rdata[10]``
Macro clock pulse width at ss         -4.42        12 macro clock pins, worst ``u_synthesis``
Macro clock period at ss              -6.59        12 macro clock pins, worst ``u_history``
Hold at ff, ``func`` and ``shift``    -0.147       69 macro inputs, worst ``u_fb_l5`` ``din0[6]``
``dout1`` slew at ss and ff           1.98, 1.14   the macros' own outputs, at any load
====================================  ===========  ==============================================

Every other path of both layouts meets (``make sram-bound``). No layout can
meet the reads, because each macro reads only while its clock is low.
Revision 2.0 changed how the memories are clocked for that reason. The ss
and ff timing models in ``release/`` and ``release-1.1/`` were written again
with the project's views, so that the macros' pulse widths and period reach
the model's clock port (at ss a shortest period of 18.66 ns against
10.57 ns before). Nothing else in the release folders changed.
