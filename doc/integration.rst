Orkney-AJ integration notes
===========================

Orkney-AJ is one flat hard block, ``orkney_aj``, in sky130hd. Release 2.2
has a die of 2,377 by 1,506 um with nine
``sky130_sram_1kbyte_1rw1r_32x256_8`` macros in four columns around a
central logic band, and its north-east corner is kept free for the core PLL.
You connect the two front ends on the west edge, the correlators on the east
edge, the PLL's clock on the north edge, and the register ring, the resets
and scan on the south edge. What the ports do is specified in the
*Orkney-AJ interface* page, the layout is described in *Orkney-AJ
floorplan*, and the sequence for the chip is given in *Orkney-AJ reset and
stop sequence*.

The figures on this page come from run Y3, the release run of 2.2, unless a
row or sentence names run Q5, the release run of 2.1, or run M8, that of
2.0. It was one ``make signoff THREADS=4`` of a clean clone of
commit 7af8287 with an empty build folder and an empty ``HOME``,
followed by ``make release-runs`` on the same build. ``make signoff``
exited 0 after 4,737 s. Its sign-off run ended in ``SIGNOFF
PASS`` with 30 checks passed, the rebuilt views among them, and every one
of the project's own checks passed. ``make release-runs`` exited 0 after
1,558 s with ``SIGNOFF PASS`` and 31 checks passed, the record
included. The block is signed off, and what stays open is listed under
"Open items". The views of ``release-2.2/`` were copied from the build of
run Y1. Releases 1.0 and 1.1 are described at the end of the page.

Taking 2.2 into a chip built for 2.1 or 2.0
-------------------------------------------

Release 2.2 is release 2.1 with two faults mended, and it drops into a chip
built for 2.1 or 2.0:

=========================================  ===========================================================
Item                                       What the chip changes
=========================================  ===========================================================
pins, outline, keep-out, supply pins,      nothing: the hand-off abstract of 2.2 equals release 2.0's
obstructions                               in outline, pins and obstructions (``make lef-compare``);
                                           read 2.2's LEF all the same, because the antenna areas
                                           behind the pins follow the cells
port function, register map, ``ID``,       nothing: 0x0A20 as in 2.0 and 2.1, and the locked 2.0
group delay, reset and stop sequence       testbench passes on 2.2 unchanged; at the band's rate
                                           every output is that of 2.1
a band clock that runs fast                nothing: its outputs are not specified (*Orkney-AJ
                                           interface*, section Overrun restart); 2.2 keeps each
                                           read of its output queue in time, where 2.1 could present
                                           a sample before its read without a flag
port budgets, clocks, modes                nothing: both modes keep the budgets of 2.0 and 2.1
timing models                              read ``release-2.2/orkney_aj_<mode>_<corner>.lib`` in
                                           place of 2.1's; the clock insertion that your tree
                                           balances against is under "Timing views"
power and IR                               take the figures under "Power"
scan                                       generate the patterns again from
                                           ``release-2.2/scan_chains.csv``: the chains keep their
                                           ports and clocks, each ``clk_core`` chain holds eight
                                           more registers and the order differs; a reset port may
                                           now be low during shift
GDS, netlists, SPEF                        take 2.2's from the build; ``release-2.2/SHA256SUMS``
                                           lists them
=========================================  ===========================================================

Pins
----

Each signal pin lies on the edge that faces its neighbour. The layouts of
2.1 and 2.2 take every signal pin from release 2.0's abstract, so releases
2.0, 2.1 and 2.2 have the same pins. The table gives every pin or bus with its layer and
the centre of its shape, measured from the south-west corner of the die. West and east pins are 0.8
by 0.3 um on met3, and south pins 0.14 by 0.485 um on met2. The
``clk_core`` pin is 0.28 by 2.0 um on met2. It is centred on the north edge
and reaches 1 um past the outline.

==========  ======================  ======  =====  ====================  ====================
Interface   Pin                     Dir     Layer  x, um                 y, um
==========  ======================  ======  =====  ====================  ====================
L1 front    ``clk_l1``              input   met3   0.40                  1,422.90
end, west   ``l1_i[7:0]``           input   met3   0.40                  1,440.58 to 1,471.86
\           ``l1_q[7:0]``           input   met3   0.40                  1,447.38 to 1,474.58
\           ``l1_stop_req``         input   met3   0.40                  1,421.54
\           ``l1_stop_ack``         output  met3   0.40                  1,420.18
L5 front    ``clk_l5``              input   met3   0.40                  50.66
end, west   ``l5_i[7:0]``           input   met3   0.40                  34.34 to 57.46
\           ``l5_q[7:0]``           input   met3   0.40                  37.06 to 69.70
\           ``l5_stop_req``         input   met3   0.40                  65.62
\           ``l5_stop_ack``         output  met3   0.40                  87.38
PLL, north  ``clk_core``            input   met2   1,747.78              1,506.00
Correlator  ``cor_l1_i[7:0]``       output  met3   2,376.60              938.74 to 948.26
outputs,    ``cor_l1_q[7:0]``       output  met3   2,376.60              949.62 to 959.14
east        ``cor_l1_valid``        output  met3   2,376.60              960.50
\           ``cor_l5_i[7:0]``       output  met3   2,376.60              961.86 to 979.54
\           ``cor_l5_q[7:0]``       output  met3   2,376.60              967.30 to 983.62
\           ``cor_l5_valid``        output  met3   2,376.60              974.10
Resets,     ``rst_l1_n``            input   met2   641.47                0.24
south       ``rst_l5_n``            input   met2   822.71                0.24
\           ``rst_core_n``          input   met2   751.87                0.24
\           ``rst_ring_n``          input   met2   1,097.79              0.24
Scan,       ``scan_en``             input   met2   163.07                0.24
south       ``scan_mode``           input   met2   722.43                0.24
\           ``scan_in[10:0]``       input   met2   642.39 to 1,185.19    0.24
\           ``scan_out[10:0]``      output  met2   596.39 to 1,187.95    0.24
Ring,       ``clk_ring``            input   met2   1,712.35              0.24
south       ``ring_in_data[7:0]``   input   met2   1,713.27 to 1,719.71  0.24
\           ``ring_in_valid``       input   met2   1,720.63              0.24
\           ``ring_out_data[7:0]``  output  met2   1,721.55 to 1,727.99  0.24
\           ``ring_out_valid``      output  met2   1,728.91              0.24
==========  ======================  ======  =====  ====================  ====================

The L1 pins sit at the north-west corner by the write port of the L1 frame
buffer, and the L5 pins at the south-west corner by the L5 frame buffer. The
``clk_core`` pin lies 20 um west of the keep-out. ``make pin-table
PIN_DEF=FILE`` writes this table from a routed DEF to
``build/pins/pin_table.rst``, with one line per pin in
``build/pins/pins.csv``, and fails on a pin that lies on no edge. The table
above was written so from the routed DEF of run M8
(``build/flow/eco/final.def``, the default ``PIN_DEF``), and ``make
pin-table`` on the routed DEFs of runs Q5, W2 and Y3 writes the same table. Take
the pins' places from the LEF of the release that you use; ``make
lef-compare`` found 2.2's equal to 2.0's in outline, pins and obstructions.

Clocks
------

==============  ===========  ============================  =====================  ==================
Clock           Frequency    Source                        Pin                    Limits, insertion
                                                                                  and skew
==============  ===========  ============================  =====================  ==================
``clk_core``    81.84 MHz    on-chip PLL                   north, x = 1,747.78    3.5 ns, 0.6 ns
``clk_l1``      10.23 MHz    L1/E1 front end, forwarded    west, y = 1,422.90     3.0 ns, 0.5 ns
``clk_l5``      10.23 MHz    L5/E5a front end, forwarded   west, y = 50.66        3.0 ns, 0.5 ns
``clk_ring``    16.368 MHz   TCXO                          south, x = 1,712.35    3.0 ns, 0.5 ns
==============  ===========  ============================  =====================  ==================

Every crossing between these clocks is timed as asynchronous, and their
phases are free. A sample whose band clock edge falls within a few hundred
ps of a ``clk_core`` edge may cross one ``clk_core`` cycle early or late,
and its output moves by that cycle (*Orkney-AJ interface*, section
Correlator output). The rates are not free. Each band clock must run at
exactly one eighth of ``clk_core`` over the long term, which holds when the
front ends and the PLL share the receiver's TCXO. A band clock that runs faster
fills the band's frame queue, and the band then restarts itself (see
"Reset, stop and restart"). A band clock may stop only while the band
acknowledges a stop request.

Memory port clocks
~~~~~~~~~~~~~~~~~~

Inside the block each of the 18 macro ports has a clock of its own. A
``clk_core`` register in the memory wrapper's ``port_clock`` instance makes
a pulse one ``clk_core`` cycle high after each cycle in which the port is
requested, and one clock buffer drives it to the macro's ``clk0`` (write
port) or ``clk1`` (read port). The constraints declare each of them as a
divide-by-two generated clock of ``clk_core`` on that buffer's output, which
is the pulse's fastest waveform:

========================  ==================================  ==================================
Macro                     Write port clock (``clk0``)         Read port clock (``clk1``)
========================  ==================================  ==================================
``u_fb_l1.u_macro``       ``port_fb_l1_write``                ``port_fb_l1_read``
``u_fb_l5.u_macro``       ``port_fb_l5_write``                ``port_fb_l5_read``
``u_spectrum.u_bankN``    ``port_spectrum_bankN_write``       ``port_spectrum_bankN_read``
``u_noise.u_bankN``       ``port_noise_bankN_write``          ``port_noise_bankN_read``
``u_synthesis.u_bankN``   ``port_synthesis_bankN_write``      ``port_synthesis_bankN_read``
``u_history.u_macro``     ``port_history_write``              ``port_history_read``
========================  ==================================  ==================================

``N`` is 0 or 1, and the buffer of the write port clock of ``u_fb_l1`` is
``u_fb_l1.u_clock0.u_buffer``. No port clock reaches a pin of the block.
You need them only when you time the block flat with its netlist (see
"Timing views"). In sign-off they take ``clk_core``'s uncertainty, because
every path that they time spans one ``clk_core`` cycle. The pulse registers
are fed from an early branch of the ``clk_core`` tree, so that the macro
clock pins land with the other ``clk_core`` sinks. The 18 macro pins
therefore count as ``clk_core`` sinks in its insertion and skew.

Clock trees
~~~~~~~~~~~

The project's clock report (``make clock-report``) reads the routed and
repaired layout with a ``sky130_fd_sc_hd__buf_4`` on each clock port and the
parasitics extracted at ss and ff. It gives the earliest and latest arrival
at the register and macro clock pins, leaving out the pulse registers' own
clock pins. The 18 macro pins are counted in the ``clk_core`` row and shown
alone below it. The derated column adds the 5% late derate. Both modes give
the same figures. The ``clk_core`` row counts every register behind a
clock gate. Run Y3, with run Q5's ``clk_core`` row for 2.1:

================  ======  ================  =========  =======  ================  =======
Clock             Sinks   ss, ns            Derated,   Skew at  ff, ns            Skew at
                                            ss, ns     ss, ns                     ff, ns
================  ======  ================  =========  =======  ================  =======
``clk_core``      10,136  2.663 to 2.919    3.065      0.255    0.931 to 1.077    0.146
macro pins        18      2.707 to 2.908               0.201    0.931 to 1.006    0.075
``clk_l1``        173     1.305 to 1.368    1.436      0.063    0.495 to 0.527    0.032
``clk_l5``        173     0.774 to 0.802    0.843      0.028    0.296 to 0.325    0.028
``clk_ring``      209     1.445 to 1.499    1.574      0.054    0.506 to 0.575    0.069
2.1, run Q5:
``clk_core``      10,072  2.659 to 2.924    3.071      0.266    0.907 to 1.069    0.162
================  ======  ================  =========  =======  ================  =======

Every tree meets its limits at both corners, and ``make clock-report``
passed. The ``clk_core`` tree was built to keep 10% of each limit to
spare at ss, and in run Y3 it did, with 3.065 ns of derated insertion
against 3.15 ns and 0.255 ns of skew against 0.54 ns. Sign-off reads the
trees on its own extraction. In run Y3 its clock pin slew at tt was
139.9 ps at worst over 10,691 register clock pins (limit 150 ps; 145.6 ps
in run Q5), at a write data register of ``u_history`` behind a gate, and
its port registers lay within 0.075 ns of the mean ``clk_core`` arrival
and within 0.050 ns of the mean ``clk_ring`` arrival at ss (limits 0.5 ns
and 1.833 ns).

Clock gates
~~~~~~~~~~~

Revision 2.2 has 112 integrated clock gates, all
``sky130_fd_sc_hd__sdlclkp_4``: 111 in the ``clk_core`` tree and one in the
``clk_ring`` tree. Each gate passes a clock edge to its registers when its
functional enable (``GATE``) or its test enable (``SCE``) is high, latched
while the clock is low. The scan stage drives every gate's ``SCE`` from
``scan_en``. In shift mode, with ``scan_en`` high, every gate therefore
passes every edge, and every register on the chains shifts. In functional
mode ``scan_en`` is low, and each gate follows its own enable:

==================================  =====  =========  ===================================================
Gates                               Count  Registers  Enabled in function
==================================  =====  =========  ===================================================
``u_fft`` stages 1 to 4,            32     3,840      for the edges that end phase ``p`` of the stage's
``u_lines.g_line[p].u_gate``                          one-hot count, one edge in eight
synthesis, ``clockgate$_N`` on      40     640        as the entry's sample returns from the synthesis
``u_ola_l1`` and ``_l5`` ``queue``                    buffer
entries
synthesis, on ``u_ola_l1`` and      2      32         in the output cycle of each sample
``_l5`` ``cor_i``, ``cor_q``
synthesis, on the memory wrappers'  27     396        in each write request's cycle
write address, data and mask
synthesis, on ``config_l1`` and     6      66         as the band's forward slot starts
``config_l5``
``u_cg_trackers_l1``, ``_l5``       2      1,164      for the edges that end cycles ``T + 155`` to
                                                      ``T + 410`` of the band's forward slot, and the
                                                      first cycle of a band clear
``u_cg_framer_l1``, ``_l5``         2      112        except while the band is stopped, from the second
                                                      cycle of the acknowledge
``u_ring.u_cg_registers``           1      50         in the cycle of a configuration commit, and during
(``clk_ring``)                                        the ring's copy of the core reset
==================================  =====  =========  ===================================================

The registers column counts the flip-flops behind each kind of gate in the
scan chain list of release 2.2, which names beside each register the gates
that its clock passes. A register behind a gate sees no edge while the gate
is closed, so a chip-level check that assumes every ``clk_core`` register
toggles with the clock overstates the block's clock activity. The gates'
names other than the synthesized ``clockgate$_N`` are those of the RTL
(*Orkney-AJ specification*, sections FFT delay lines and Clocking).

Each gate stands at the centre of its registers and is fed from the net
ahead of its group's tap buffer, so its registers are balanced with the
rest of ``clk_core``, and the insertion and skew in the table above count
every gated register. In capture (``scan_mode`` high, ``scan_en`` low) the
gates follow their functional enables, as in function.

Modes
-----

The block has two modes, each with its own constraints file in
``constraints/`` and its own stand-alone copy in the hand-off views.

=========  ================================================  ==================  ===========================
Mode       Clock periods                                     Case settings       Other ports
=========  ================================================  ==================  ===========================
``func``   ``clk_core`` 12.218 ns, band clocks 97.75 ns,     ``scan_en`` = 0     budgets as in "Port
           ``clk_ring`` 61.094 ns, port clocks 24.436 ns                         budgets"
``shift``  the four clocks 50 ns (20 MHz), port clocks       ``scan_mode`` = 1,  10 ns in and out
           100 ns                                            ``scan_en`` = 1
=========  ================================================  ==================  ===========================

Both modes take 3% of each period as setup uncertainty and 50 ps for hold.
In ``func`` you hold ``scan_mode`` and ``scan_en`` low. The constraints time
``scan_mode`` like a reset, bounded to one ``clk_core`` period with no hold
check. Change it only between test phases. In ``shift``, ``scan_mode``
high holds every reset released, whatever the reset ports do, and
``scan_en`` high opens every clock gate through its test input and selects
the scan input of every flop. The pulse
registers are scan flops as well, so in shift each port clock follows the
shifted data and the memories' contents are lost.

Port budgets
------------

The budgets at the pins are the specification's limits, and sign-off drives
every input with a ``sky130_fd_sc_hd__buf_4`` and loads every output with
20 fF.

=====================================  ===================  ===============================================
Ports                                  Clock                Budget at the pin, ``func``
=====================================  ===================  ===============================================
``l1_i``, ``l1_q``                     ``clk_l1``           data changes 6 to 39 ns after the clock rises
``l5_i``, ``l5_q``                     ``clk_l5``           data changes 6 to 49 ns after the clock rises
``cor_*``                              ``clk_core``         output delay 5.5 ns, from a register
``ring_in_*``                          ``clk_ring``         input delay 30 ns
``ring_out_*``                         ``clk_ring``         output delay 30 ns, from a register
``scan_in``, ``scan_out``              the chain's clock    a fifth of the period each way
``rst_*``, ``lX_stop_req``             none                 asynchronous, the wire to every synchronizer
                                                            within 6.109 ns
``lX_stop_ack``                        ``clk_core``         level from a register, within 6.109 ns of it
``scan_mode``, ``scan_en``             none                 static in ``func``
=====================================  ===================  ===============================================

In ``shift`` every input and output other than the resets and stop
signals gets 10 ns against its clock. The sample inputs are timed against
their forwarded clock at the pin. The output, ring and scan budgets count
from the mean clock arrival at the block's registers of that clock. In run
Y3 the worst output setup slack at ss was 3.771 ns (``l5_stop_ack``) and
the worst hold slack of the whole block 0.078 ns (``l1_i[0]`` in ``shift``
at ff); in run Q5 they were 3.388 ns (``l1_stop_ack``) and 0.093 ns. Give each stop
acknowledge no output delay of your own, because the front end synchronizes
it.

Reset, stop and restart
-----------------------

Every reset is asynchronous and active low. It is synchronized inside the
block in each clock that it reaches, and you may assert and release it at
any time.
Each band stops and restarts alone while the other band and the ring go
on. The rules and the exact edge counts are in *Orkney-AJ reset and stop
sequence* and in *Orkney-AJ interface*, sections Stop and restart handshake
and Overrun restart. In short:

=========================  =================================  =============================================
Step                       What you do                        What the ports show
=========================  =================================  =============================================
power-up                   hold all four resets for their     ``lX_stop_ack`` low while ``rst_core_n`` is
                           minimum lengths with ``clk_core``  low, ``cor_lX_valid`` low, ring packets
                           and ``clk_ring`` running           for node 5 passed on unserved while
                                                              ``rst_core_n`` is low and just after its
                                                              release
band start                 start ``clk_lX``, release          sample 0 taken at the 19th rising edge of
                           ``rst_lX_n``                       ``clk_lX`` after both band and core resets
                                                              are high
running                    keep the band clock at its rate    output ``k`` presented with ``cor_lX_valid``
                                                              after input ``k + 300``, one sample every
                                                              eight ``clk_core`` cycles
stop                       raise ``lX_stop_req`` and keep     no sample taken from the next hop boundary
                           ``clk_lX`` running                 on, the outputs of the frames in flight sent
                                                              at the normal pace, then ``lX_stop_ack``
                                                              high, after which you may stop ``clk_lX``
restart                    start ``clk_lX``, then lower       acknowledge low two or three ``clk_core``
                           ``lX_stop_req``                    cycles later, sample 0 at the 19th edge,
                                                              group delay again 300 sample periods
band reset alone           pulse ``rst_lX_n``                 band restarts without the drain, the other
                                                              band, the ring and the configuration go on
ring reset alone           pulse ``rst_ring_n``               packet in flight lost, configuration and
                                                              ``STATUS`` kept
overrun restart            none, a band clock ran fast        ``cor_lX_valid`` low from the first output
                                                              ``k`` not presented, ``STATUS[0]`` or
                                                              ``STATUS[1]`` set, new sample 0 at the 25th
                                                              or 26th band edge after the edge that took
                                                              old input ``k + 300``
=========================  =================================  =============================================

The edge of the new sample 0 is not given when the band had presented no
output since its previous sample 0. After an overrun restart the band
behaves exactly as after a band reset whose sample 0 is the new one, and no offset remains, however many overrun
restarts follow each other. The output data ``cor_lX_i`` and ``cor_lX_q``
hold their value between valid pulses in every case but the core reset,
which clears them. Release 2.0 fixed the
one case where they did not, an output-read overrun (*Orkney-AJ releases*,
section Release 2.0). If you would rather not count band edges, reset or
stop and restart the band after an overrun.

The testbench changes a stop request or releases a reset at least 10 ns from
every rising edge of the band clock. A change at the edge may be taken at
that edge or the next, and the sample count then moves by one. Its runs
``restart``, ``resets``, ``stop`` and ``overrun`` passed on the routed
netlist of run Y3 in the four-state simulator (``make netlist-checks``).
With SDF delays of run Y3 at ss and ff (``make sdf-sims``), the restart test
and the workload delivered every output bit-exact, and every judged output
of the workload came 10 ``clk_core`` cycles after its input crossed. At ss
14 outputs of each band were left unjudged, because their band clock edge
fell inside the crossing window of the layout, and at ff none.
A band clock that runs faster than its rate is run by the fast band
testbench (``make fast-band``) on the RTL only.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. The grid has met1 rails
(0.48 um) along the rows, vertical met4 straps and horizontal met5 straps.
Over each macro the met5 straps are joined to the macro's met4 ring, and the
macros' own supply pins, ``vccd1`` and ``vssd1``, are joined to ``VDD`` and
``VSS`` inside the block.

=====  ==========  ====================  ===========================================
Layer  Width, um   Pitch of one net, um  Placement
=====  ==========  ====================  ===========================================
met4   1.6         54.28                 ``VSS`` and ``VDD`` straps 27.14 um apart
met5   1.6         27.2                  ``VSS`` and ``VDD`` straps 13.6 um apart,
                                         each ending in a pin on the die edge
=====  ==========  ====================  ===========================================

The chip feeds the block only at the pins of the met5 straps, 1.6 by 1.6 um
each, 88 for each net. The straps above the keep-out's lower edge end at its
west side, so the east edge has pins only below it. Releases 2.0, 2.1 and
2.2 have the same supply pins (the routed DEFs of runs M8 and Q5 list them
alike, and the abstracts of 2.1 and 2.2 hold the same supply shapes):

=======  ====  =====  ====  =================  =========
Supply   Edge  Layer  Pins  Centres, y, um     Pitch, um
=======  ====  =====  ====  =================  =========
``VDD``  west  met5   53    59.84 to 1,474.24  27.20
``VDD``  east  met5   35    59.84 to 984.64    27.20
``VSS``  west  met5   53    46.24 to 1,460.64  27.20
``VSS``  east  met5   35    46.24 to 971.04    27.20
=======  ====  =====  ====  =================  =========

Connect every one of these pins, for example with a met4 or met5 ring that
touches each of them. Your grid cannot reach them from above, because the
hand-off LEF obstructs met5 over the whole outline.

Sign-off's power check took the activity of the testbench's workload run
on the routed netlist (every pin annotated: 171,161 in run Y3, 172,200 in
run Q5) at tt, 1.80 V, 25 C, with ``clk_core`` at 12.218 ns. By class:

=================================================  ===========  ===========
Part                                               2.1, run Q5  2.2, run Y3
=================================================  ===========  ===========
standard cells, sequential                         23.88 mW     24.00 mW
standard cells, clock tree                         14.25 mW     14.97 mW
standard cells, combinational                      20.01 mW     19.67 mW
logic, the three above                             58.13 mW     58.64 mW
macros, 9 at the stated 6 mW                       54.00 mW     54.00 mW
macros, internal power and leakage of their views  5.44 mW      5.44 mW
total                                              117.57 mW    118.08 mW
=================================================  ===========  ===========

The macro part of both rests on 6 mW per SRAM macro, the figure that the
specification states for the IR drop and that sign-off's limits give each
32x256 instance; no characterization measured it. The views' internal
power and leakage are copied from the kit's typical view. The power and the
IR drop below are therefore estimates, and the activity comes from a run
without cell delays, so glitch power is left out. The logic power is held
to the 60 mW of revision 2.1 by ``make power-target``, which passed in run
Y3. The logic of 2.2 draws 0.51 mW more than 2.1's, with 64 more queue
registers and four more gates; the difference was not broken down by unit.

Sign-off solved the static IR drop with ``VDD`` and ``VSS`` fed as ideal
supplies at their 88 met5 pin shapes each, against the specification's 3%
per rail:

=======  =============  =============  ==============================================================
Net      Drop, Q5       Drop, Y3       Worst point, run Y3
=======  =============  =============  ==============================================================
``VDD``  0.555%, 10.0   0.509%, 9.2    first buffer of ``u_noise.u_bank1``'s write port clock branch
         mV             mV             (``clock_branch_pulse_u_noise_u_bank1_u_macro_clk0_0``), at
                                       (1,748.46, 1,428.00) um
``VSS``  0.625%, 11.2   0.565%, 10.2   first buffer of ``u_noise.u_bank0``'s write port clock branch
         mV             mV             (``clock_branch_pulse_u_noise_u_bank0_u_macro_clk0_0``), at
                                       (1,750.30, 1,430.72) um
=======  =============  =============  ==============================================================

Both worst points lie near the north edge, west of the keep-out, where the
met5 straps are fed from the west edge only. Your grid's drop up to the
pins adds to the block's, and the chip's budget must leave the block its 3%.

Timing views
------------

The project characterizes its own views of the one macro type, in
``char/lib``:

==============  ===============================================================
Corner          View
==============  ===============================================================
ss, 1.60 V,     ``sky130_sram_1kbyte_1rw1r_32x256_8__ss_100C_1v60.lib``
100 C
tt, 1.80 V,     ``sky130_sram_1kbyte_1rw1r_32x256_8__tt_025C_1v80.lib``
25 C
ff, 1.95 V,     ``sky130_sram_1kbyte_1rw1r_32x256_8__ff_n40C_1v95.lib``
-40 C
==============  ===============================================================

They come from circuit simulation of the kit's layout extracted with
capacitance, and give each clock its shortest high phase, low phase and
period found by simulation, every ``dout`` bit tables of its own with a
0 fF point, and ``clk0`` and ``clk1`` a slew limit of 0.5 ns (*SRAM views
for revision 2.0*). The kit's own typical view is not used anywhere, because
it reads about twelve times faster than the extracted layout simulates. The
views' internal power and leakage are the kit's typical figures. The 32x512
and 8x1024 views in ``char/lib`` belong to releases 1.0 and 1.1.

Slew thresholds
~~~~~~~~~~~~~~~

The libraries measure slew between different thresholds:

===============================  ==========  ============================================================
Library                          Thresholds  Limit in the block
===============================  ==========  ============================================================
the project's 32x256 views       10-90%      each macro output pin the tighter of its view's
                                             ``max_transition`` and the design's 1.82 ns, the largest
                                             read slew of the views at ss
sky130hd cells                   20-80%      the cells' own 1.5 ns at every cell pin, and 0.75 ns on the
                                             ports and on the data paths of the four functional clocks,
                                             where the views' input tables end
===============================  ==========  ============================================================

At every load pin the timer converts the driver's slew into the load
library's thresholds. From a macro pin to a cell pin that multiplies it by
0.6/0.8 = 0.75, so a read edge of 1.596 ns at the macro pin at tt reaches
the capture register's D pin as 1.197 ns, inside its 1.5 ns. If your timer
does not convert thresholds, it reads every ``dout1`` slew at the capture
registers a third higher than sign-off did. In runs M8, Q5 and Y3 alike the worst
macro pin slews were 1.368 ns at tt (a ``dout0`` pin, which nothing loads,
against its view's 1.369 ns) and 1.13 ns at ff (a ``dout1`` pin, against
1.147 ns). In run M8 the worst cell pin slew was 0.723 ns at ss against
0.75 ns; that figure was not read for run Q5, whose sign-off found no pin
over its limit.

What a chip-level run reads
~~~~~~~~~~~~~~~~~~~~~~~~~~~

You time the chip with the block's timing models, one for each mode and
corner:

=========  ==========================================  ==========================================
Mode       ss                                          tt and ff
=========  ==========================================  ==========================================
``func``   ``orkney_aj_func_ss_100C_1v60.lib``         ``orkney_aj_func_tt_025C_1v80.lib``,
                                                       ``orkney_aj_func_ff_n40C_1v95.lib``
``shift``  ``orkney_aj_shift_ss_100C_1v60.lib``        ``orkney_aj_shift_tt_025C_1v80.lib``,
                                                       ``orkney_aj_shift_ff_n40C_1v95.lib``
=========  ==========================================  ==========================================

You do not read the macro views, which are inside the block models. Each
model was written from the stand-alone constraints of its mode and the
SPEF of its corner, in a session with only that corner's cells and macro
view loaded. It holds setup and hold arcs at the inputs, clock-to-output
arcs at the outputs and at the stop acknowledges, the insertion delay,
pulse widths and period at each clock pin, and the capacitance of each port
net. The resets, the stop requests and ``scan_mode`` have no arc, because
they enter synchronizers. The arcs hold the corner's delays without derate
or clock uncertainty, so set your own on the clocks and derate the block's
instance as your own cells.

The macros' pulse widths and periods are checked inside the block against
their port clocks and do not reach the model's clock pin. The model
therefore gives ``clk_core`` its own shortest period (10.349 ns at ss in the
functional model of run Y3, 10.577 ns in run Q5) and none of the macros'
phases.

Your clock tree balances against the insertion that each model gives. The
table gives the rising entries of each clock pin's minimum and maximum
clock tree path at zero input slew, read from the functional models of
releases 2.2 (run Y3) and 2.1 (run Q5). The shift models give the same.

==============  ==============  ==============  ==============  ==============
Clock           ss, ns, 2.2     tt, ns, 2.2     ff, ns, 2.2     ss, ns, 2.1
==============  ==============  ==============  ==============  ==============
``clk_core``    1.665 to 2.785  0.945 to 1.568  0.617 to 1.058  1.647 to 2.736
``clk_l1``      1.047 to 1.119  0.614 to 0.656  0.425 to 0.452  1.023 to 1.160
``clk_l5``      0.523 to 0.544  0.314 to 0.334  0.223 to 0.241  0.556 to 0.587
``clk_ring``    1.291 to 1.380  0.707 to 0.796  0.466 to 0.548  1.307 to 1.429
==============  ==============  ==============  ==============  ==============

A chip balanced to 2.1's models sees each end of every 2.2 range at ss
within 0.05 ns of 2.1's, with ``clk_core`` up to 0.05 ns later. Balance
the chip's tree again with the 2.2 models all the same. In run M8 a timer
run on the hand-off netlist and SPEF with the functional constraints at ss
(``report_clock_latency``) gave the pulse register
``u_history.u_clock1.pulse`` as the earliest ``clk_core`` sink at 1.37 ns
and a ``u_detector`` register as the latest at 2.83 ns, the range of the
model. That timer run was not repeated for runs Q5 and Y3, so the sinks at
the ends of their ranges are not named here.

If you time the block flat instead, read the hand-off netlist
``orkney_aj.v``, the SPEF of the corner, the stand-alone constraints of the
mode and the project's 32x256 view of the corner. The stand-alone
constraints declare the 18 port clocks on their buffer pins. Without them
every path that a port clock launches or captures goes untimed, which was
1,548 endpoint checks at each corner when the first hand-off files of 2.0
lacked them. They also set ``set_max_transition 1.82
[current_design]``, which applies to your whole design when you read the
file at the top. Scope it to the block's instance if your own limit
differs.

Stand-alone constraints
~~~~~~~~~~~~~~~~~~~~~~~

``orkney_aj_func.sdc`` and ``orkney_aj_shift.sdc`` hold each mode's
clocks, port clocks, uncertainty, case settings, slew limits, port budgets,
crossing bounds and exceptions in plain SDC, with the reason above each.
They source no file and use no variable or condition. The output, ring and
scan budgets name one register of their clock with ``-reference_pin``, the
register nearest the clock's mean arrival at every corner, so one file
serves every corner. The header of each file lists the mean arrival and
the reference register's own at each corner. Set your own port drivers,
loads and derates, since the files set none.

Hand-off views
--------------

``make handoff-views`` writes the views of the routed and repaired layout
into ``build/handoff`` and checks them. ``make release-2.2
RELEASE_RUN=NAME`` then copies the text views into ``release-2.2/`` from
the release run, after the hand-off check has passed on them and only from
a checkout without changes. It also writes ``release-2.2/README.rst``, which
names the run and the commit that built them and counts the registers and
clock gates of each chain. The views of 2.1 and 2.0 stay in
``release-2.1/`` and ``release-2.0/``.

==========  ==========================================  ==============  ============================================
View        Files                                       Where           Contents
==========  ==========================================  ==============  ============================================
LEF         ``orkney_aj.lef``                           release-2.2/    outline, pins, and obstructions on every
                                                                        layer over the whole outline, equal to
                                                                        release 2.0's
SDC         ``orkney_aj_func.sdc``,                     release-2.2/    stand-alone constraints of each mode
            ``orkney_aj_shift.sdc``
Liberty     ``orkney_aj_<mode>_<corner>.lib``           release-2.2/    the six timing models
scan        ``scan_chains.csv``                         release-2.2/    registers of each chain in shift order,
                                                                        each with the clock gates that its clock
                                                                        passes
checksums   ``SHA256SUMS``                              release-2.2/    SHA-256 of all 16 views
GDS         ``orkney_aj.gds``                           build/handoff   the block with the macros merged in
netlist     ``orkney_aj.v``, ``orkney_aj.pg.v``         build/handoff   routed netlist with the chains stitched,
                                                                        and the same with supply pins and every
                                                                        tap and fill cell
SPEF        ``orkney_aj_<corner>.spef``                 build/handoff   parasitics at ss, tt and ff
==========  ==========================================  ==============  ============================================

The GDS, the netlists and the SPEF files stay build products, as the
repository keeps no layouts, netlists or parasitics. ``SHA256SUMS`` lets you
check the files that you receive, each SPEF hashed without its ``*DATE``
line. Sign-off holds each of the eleven files in ``release-2.2/`` other
than its README to the one that the hand-off writes (``[[rebuilt]]``), and
through ``SHA256SUMS`` the GDS, netlists and SPEF as well. The views of
``release-2.2/`` were copied from the build of run Y1.

Checks of the views
~~~~~~~~~~~~~~~~~~~

Four checks hold the views, and ``make signoff`` runs all four after
sign-off. Each passed in run Y3:

==============================  ===================================================================
Check                           What it found in run Y3
==============================  ===================================================================
``make handoff-check``          All 16 views present and each as ``SHA256SUMS`` lists it. The LEF,
                                the netlists and the six models carry the RTL's 120 port bits. The
                                LEF obstructs the keep-out on li1 and met1 to met5 with no pin in
                                it. Both netlists hold the same 44,759 logic cells, and only
                                ``orkney_aj.pg.v`` holds the 113,177 tap and fill cells. The scan
                                list holds each of the 10,691 flip-flops once, the 11 excision-flag
                                registers included, and names each of the 112 clock gates beside
                                the registers that it clocks.
``make handoff-sdc-check``      Each stand-alone file, read with the hand-off netlist and sign-off's
                                parasitics, gave sign-off's slack within 5.0 ps at each of 48,380
                                functional and 44,256 shift endpoint checks at every corner
                                (tolerance 10 ps), and the same 569 constraints as read at sign-off.
``make handoff-model-check``    Each model, in a small top with the port budgets, gave every one of
                                106 ports within 29.7 ps of the flat block (tolerance 30 ps, worst
                                ``scan_in[4]`` hold at ss). No pulse-width or period check
                                failed in a model or in the flat block.
``make lef-compare``            The hand-off abstract equals release 2.0's in outline, pins and
                                obstructions; only the antenna areas behind some pins differ, which
                                follow the cells.
==============================  ===================================================================

The worst slacks that the model check compared, in ns, run Y3:

====================  ===========  ============  ===========  ============
Model                 Setup, flat  Setup, model  Hold, flat   Hold, model
====================  ===========  ============  ===========  ============
``func``, ss          4.4225       4.4190        0.7506       0.7484
``func``, tt          5.3421       5.3414        0.3477       0.3466
``func``, ff          5.6874       5.6866        0.2003       0.1995
``shift``, ss         36.0721      36.0732       0.4997       0.4978
``shift``, tt         37.2114      37.2125       0.2451       0.2437
``shift``, ff         37.6707      37.6714       0.1350       0.1342
====================  ===========  ============  ===========  ============

Each check has a demonstration that must fail for its own reason: ``make
handoff-check-demo`` (keep-out open on met3, a flag register off the scan
list, a clock gate named beside none of its registers, no shift model at
tt), ``make handoff-model-check-demo`` (a model written with the macros'
pulse widths, a port clock left out), ``make handoff-sdc-check-demo``
(``port_fb_l1_read`` left out) and ``make lef-compare-demo`` (a pin 0.1 um
wider). ``make test`` runs ``lef-compare-demo``, and ``handoff-check-demo``
failed each of its four faults on copies of run Q4's views. The model and
constraint demonstrations were run on the views of the run before M6
(*Hand-off views of release 2.0*) and not on those of 2.1 or 2.2, and
``handoff-check-demo`` was not run on 2.2's. ``make signoff`` runs none of
them.

Scan
----

Every register is a scan flop on one of eleven chains, stitched by location
after placement. No chain mixes clocks. You shift a chain with
``scan_mode`` and ``scan_en`` high, at up to 20 MHz on its own clock, and
``scan_en`` then opens every clock gate. Any reset port may be high or low
during shift. Run Y3:

=====  ============  =====  ==========  =====  ==================  ===================
Chain  Clock         Flops  Behind a    Gates  ``scan_in``, x um   ``scan_out``, x um
                            gate
=====  ============  =====  ==========  =====  ==================  ===================
0      ``clk_core``  1,267  154         12     1,182.43            1,186.11
1      ``clk_core``  1,267  966         4      1,183.35            728.87
2      ``clk_core``  1,267  1,161       6      721.51              1,181.51
3      ``clk_core``  1,267  1,195       12     1,155.75            1,187.03
4      ``clk_core``  1,267  707         21     1,184.27            1,063.75
5      ``clk_core``  1,267  727         47     1,057.31            1,026.03
6      ``clk_core``  1,267  398         13     1,030.63            1,187.95
7      ``clk_core``  1,267  942         2      1,185.19            825.47
8      ``clk_l1``    173    0           0      642.39              604.67
9      ``clk_l5``    173    0           0      853.99              596.39
10     ``clk_ring``  209    50          1      1,095.95            880.67
=====  ============  =====  ==========  =====  ==================  ===================

The scan shift check (``make netlist-checks``) measured the same lengths on
the final netlist of run Y3, shifting a pattern through the chains of one
clock at a time with every gate's test input driven by ``scan_en``, and
then shifted every chain again with each reset port low in turn.
``scan_chains.csv`` lists every register of each chain by its position,
counted from 0 at the flop next to ``scan_in``, and the clock gates between
its clock pin and the clock, nearest first. A gate whose registers lie on
several chains counts on each, so the gates column adds up to more than
112. The 18 pulse registers and the ``dout1`` capture registers are on the
chains, and the memories themselves are not tested by scan. Release 2.0 had
1,239 flops on each ``clk_core`` chain and 2.1 had 1,259; 2.2 adds the
queues' 64 registers, and the order differs.

Keep-out
--------

The PLL keep-out of releases 2.0, 2.1 and 2.2 is the box from (1,767.78, 992.80) um to the
north-east corner of the die at (2,377.00, 1,506.00) um, 609.22 by
513.20 um. Inside the core it spans a quarter of the width and a third of
the height, rounded outward to whole sites and rows. The floorplan check
found no row, cell, supply wire, signal wire or pin inside it. The hand-off
LEF obstructs every layer over the whole outline, which closes the keep-out
as well. Place the PLL in or beside the keep-out, and route nothing of your
own over the block.

What you provide
----------------

- ``clk_core`` from the PLL on the north pin, and the PLL in or beside the
  keep-out.
- The two forwarded band clocks and their samples on the west edge, at the
  rate under "Clocks", and front ends that follow the four-phase stop
  handshake.
- ``clk_ring`` and the neighbouring ring nodes. Orkney-AJ is node 5 and adds
  two ``clk_ring`` cycles to the ring's latency.
- Resets held for at least their minimum lengths, and ``scan_mode`` and
  ``scan_en`` low in functional mode.
- Supply at every met5 pin on the west and east edges, with the drop of your
  grid up to them kept within the chip's own share.

Open items
----------

In run Y3 sign-off passed, and so did every check of the project's own
that ``make signoff`` runs: the clock report, the reset timing, the routed
floorplan check, the global route's overflow, the macro paths with the
project's SRAM views, the scan
shift with the reset ports high and with each low, the four-state reset
check and restart runs on the routed netlist, the slot-edge run, the mutant
proofs, the two hand-off checks that compare with sign-off, the SDF runs at
ss and ff, the abstract against release 2.0's and the logic power against
60 mW. ``make release-runs`` then passed with nothing open and the record
compared.

These items stay open. The first stands in ``signoff/pending``, with its
reason:

- Sign-off's models check of the 32x256 views cannot run its logic and arcs
  parts, which simulate the whole extracted macro and time out. The
  project's own check of the views (``make sram-views-own-check``) stands
  in, and the liberty part of sign-off's check passes.
- Sign-off's ``rtl`` check passed, but 525 of its 32,556 compare points
  (``u_detector.square_im`` bits among them) rest on 20,000 random cycles
  and not on a proof. Like ``equiv``, it compares with ``scan_en`` low and
  leaves out the scan outputs.
- Mutant draw 3 of the 2.2 RTL catches 26 of 30, exactly the bar, and one
  of the 26 (``scan_mode`` stuck at 0 in a reset synchronizer's output) is
  caught only by the scan mode testbench, which sign-off counts outside a
  release run.
- The read-ahead's wait of at most 140 cycles and the 20-word queue are
  derived in the specification and run by the fast band testbench at
  sampled band periods and phases; they are not proved. Whether a band
  clock that runs fast presents wrong outputs is not checked, since its
  outputs are not specified.
- At ss the functional and shift models time ``scan_in[4]`` about 30 ps
  later than the flat block does (hold slack 1.169 ns against 1.140 ns,
  setup 29.6 ps worse), just inside the model check's tolerance of 30 ps.
  Every other port is within 10.9 ps. The cause was not traced.
- The power and the IR drop are estimates, since they rest on the stated
  6 mW per macro.
- The macros' reads at ss below 100 C fail in simulation, outside the
  required corners.

Release 1.0
-----------

Release 1.0 is layout run H3. Its die is 2,190 by 1,350 um with
six macros of three types: 32x256 for the frame buffers and the noise
table, 32x512 for the spectrum and synthesis buffers and 8x1024 for the
tracker history, all clocked by ``clk_core``. ``ID`` reads 0x0A15. Its views
are in ``release/`` and its checksums in ``release/SHA256SUMS``.

Release 1.1
-----------

Release 1.1 is release 1.0 with a sticky excision flag per band in
``STATUS``, made as a functional ECO on the routed 1.0 database. Its
outline, pins, abstract and scan chains are 1.0's. ``ID`` reads 0x0A16. Its
views are in ``release-1.1/``.

Rebuilding 1.0 and 1.1
~~~~~~~~~~~~~~~~~~~~~~

Both releases rebuild from commit c98ed62, the last commit that holds their
flows:

.. code-block:: sh

   git checkout c98ed62 && make signoff THREADS=4

Their macros read only while ``clk_core`` is low. Timed with the project's
SRAM views, both layouts miss the reads at ss and the holds into the macros
at ff, which the pending file of that commit lists (*Orkney-AJ releases*,
section Timed with the project's SRAM views). Sign-off's lock check
compares the checkout's locked files with the present lock, which holds
2.0's limits, testbench and cases, so a rebuild of 1.x fails that check for
that reason alone (*Orkney-AJ releases*, section Rebuilding the releases).
The verdict of a rebuild is therefore not that of its release.

The views named in the 1.x sections, in ``release/`` and
``release-1.1/``, are in every later commit. The 1.x flows, the ECO script
and patches of 1.1 (``eco/``), and the pending file and limits of 1.x that
this section names exist only up to commit c98ed62.
