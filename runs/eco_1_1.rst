Revision 1.1 ECO
================

Revision 1.1 adds the sticky excision flags as a functional ECO on the
routed 1.0 database (layout H3 after its hold ECO). The RTL change is
``eco/rtl.patch``. ``make eco-1.1`` applies every patch of ``eco/`` to a copy
of the project, synthesizes the copy for the equivalence proof, has sign-off
extract the 1.0 layout, and runs ``eco/rev1_1.tcl`` on the 1.0 database. The
1.0 RTL, scripts, constraints and views do not change, so ``make`` still
builds 1.0 first.

What the patch adds
-------------------

The patch adds eleven registers and the logic around them. Synthesis of the
patched RTL has 30,313 cells against 1.0's 30,208, but most of that
difference is synthesis choosing other gates elsewhere. The ECO script
writes the change by hand in 51 gates:

==============================  =========  =====  ==========================================
Part                            Registers  Gates  Function
==============================  =========  =====  ==========================================
``u_sched`` any-bin bits        2          8      slot start decode, mask hit per band
``u_sched`` tag stage           1          6      descriptor bit at the tag, last-result pulse
``u_ring`` core side            2          9      pulses gathered between status transfers,
                                                  loaded into snapshot bits 4 and 5
``u_ring`` read and clear       0          12     ``STATUS`` read and ``STATUS_CLEAR`` decode,
                                                  ``ID`` bits 0 and 1
``u_ring`` sticky flags         6          16     excision flags, a record per sticky flag,
                                                  overrun flags' clear
==============================  =========  =====  ==========================================

Ten of the registers are ``dfrtp_1`` and ``tag_notched`` is a ``dfxtp_1``,
because the tag stage has no reset in 1.0 either. The ECO also rewires
eight inputs of 1.0 registers: ``read_low`` bits 0 and 1 (the new ``ID``),
``read_low`` bits 4 and 5 (the read multiplexer pin that read the constant
status bits now reads the flags), the two overrun flags and snapshot bits 4
and 5.

How the script works
--------------------

The script reads the 1.0 database with sign-off's extraction at ss and ff
and notes every 1.0 cell with its master and place. It takes out the filler
cells and the metal fill and opens an incremental global route. It creates
the new cells and nets, and places each cell at the weighted centre of the
pins it joins, with the output net weighed as much as all inputs. Each new
register is hung on the nearest leaf of its own clock that reaches the
clock port through buffers and inverters alone, whose register pins are at
most 0.19 ns at ss and whose driver has a drive of 4 or more. Each reset pin
goes to the nearest reset net of its own unit and reset. A trace then walks
every new clock pin back to its port and stops the ECO on a clock gate, an
odd number of inverters or the wrong port, before anything is routed. The
new cells are legalized with every 1.0 cell locked and four free sites
on each side, a new cell whose loads see over 0.5 ns is upsized, and hold
is repaired on the new paths alone with a margin of 0.05 ns. The script
then checks that no 1.0 cell moved, changed or went, routes the changed
nets incrementally, stops on any gcell edge over the router's adjusted
capacity, refills and writes the database. ``make rev1_1-layout`` streams
the GDS.

``make rev1_1-trace-demo`` hangs the ring registers on a leaf of the
register file's clock gate. The trace refused it, as it must::

  ECO trace: FAIL u_ring.excision_flags\[1\]$_DFF_PP0_: clock gate u_ring.u_cg_registers.u_cell,
    through clkbuf_leaf_0__00337_ (sky130_fd_sc_hd__inv_16), clkbuf_0__00337_ (sky130_fd_sc_hd__inv_16),
    u_ring.u_cg_registers.u_cell (sky130_fd_sc_hd__sdlclkp_4)
  rev1_1-trace-demo: the trace refused the gated leaf, as it must

Trials
------

Sign-off's groups without the decks judged each trial on the ECO's layout:

====  ==============================================  ==========================================
Run   Change                                          Result
====  ==============================================  ==========================================
X1    first script, nets named like their cells       sign-off could not read the netlist (a
                                                      cell and a net of one name)
X2    nets renamed                                    equivalence, frozen, DRC and LVS passed;
                                                      25 pins over the 0.75 ns slew limit, worst
                                                      a ``nor4_1`` over 80 um (1.60 ns)
X3    gates with an output stage, output-weighted     slew of two reset pins 0.83 ns on a reset
      placement, upsizing over 0.5 ns                 net 250 um away; a ``buf_1`` leaf with two
                                                      new sinks at 293.8 ps at tt
X4    leaves with room and drive, nearest reset net   a reset net of ``clk_ring``'s copy matched
                                                      a name pattern: sign-off's crossing and
                                                      equivalence checks failed on it
X5    reset patterns of each unit written out         every check of the groups passed, but
                                                      the incremental global route left 8 gcell
                                                      edges by the ring node 9 tracks over the
                                                      adjusted capacity
X6    four free sites beside each new cell            no edge over capacity; the upsizing took
                                                      an address decoder to ``nor4_4``, whose
                                                      input loaded a 1.0 register's output to
                                                      0.79 ns at seven pins
X7    address decode by ``or4``/``or3`` and a NOR,    every check of the groups passed
      one upsizing step at most
====  ==============================================  ==========================================

In X5 the ring node's thirty new cells stood in 15 by 35 um, where they
found free sites among the 1.0 cells, and the edges over capacity carried
their nets. X6 keeps four free sites on each side of every new cell, which
spreads them over about twice the area. The ECO now stops when the global
route leaves any edge over capacity, and it did so on a copy of X5's
settings (``REV11_PADDING=0``).

The second legalization of X3 also moved one 1.0 buffer, which the script's
own check of the 1.0 cells caught before routing. Each legalization now
locks the 1.0 cells.

Result
------

X7 is the layout that ``make eco-1.1`` builds, and the final run named in
the README rebuilt it byte for byte. The ECO added 62 cells (four of them
upsized to a drive of 2 before routing) and no hold delay cell, since every
new path had at least 0.26 ns of hold at ff before routing. It routed 131
nets again, among them the six clock leaves and five reset nets that gained
sinks. The incremental global route first left an overflow of 8 and cleared
it in its own passes. Detailed routing went from 89 violations to none in
five passes, and three antenna violations got jumpers. The ECO took about
35 s on 4 threads.

Sign-off's frozen figures: 62 cells added, none moved, removed or resized,
and 202 nets rerouted, which includes the neighbours that detailed routing
moved. The goals are at most 96 cells and 300 nets.

The new paths' worst slacks (``make rev1_1-new-paths``, the 1.1 netlist with
its stand-alone constraints and sign-off's parasitics):

=======================  ===============  ==============  ===============  ==============
Paths                    func setup, ss   func hold, ff   shift setup, ss  shift hold, ff
=======================  ===============  ==============  ===============  ==============
into new registers       +9.727 ns        +0.239 ns       +40.514 ns       +0.292 ns
into rewired registers   +6.338 ns        +0.417 ns       +42.987 ns       +0.417 ns
from new registers       +7.245 ns        +0.292 ns       +43.894 ns       +0.292 ns
through new gates        +3.865 ns        +0.292 ns       +40.514 ns       +0.292 ns
=======================  ===============  ==============  ===============  ==============

The worst functional setup path through the new gates ends at the tag
stage, where the descriptor's any-bin bit is selected by the same slot
index as ``tag_band``::

  u_sched.cycle[1]$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_1)     0.911    3.590 ^
  ...
  _44824_/X (sky130_fd_sc_hd__a221o_2)                          0.791    9.376 v
  eco11_tag_notched/X (sky130_fd_sc_hd__mux2_1)                 0.977   10.353 v
  u_sched.tag_notched$_DFF_P_/D (sky130_fd_sc_hd__dfxtp_1)      0.001   10.354 v
  data required time                                                   14.219
  slack (MET)                                                           3.865

The ECO's gates load a few 1.0 nets too. The worst setup path of the whole
block moved from ``config_l5[12]`` (+1.009 ns in 1.0, +1.010 ns in 1.1) to
``u_sched.valid_c`` into the window multiplier's ``low_product_i[15]`` at
+0.990 ns, since ``valid_c`` now also drives the two mask-hit gates.

The first figure of the table is the recovery check of
``u_ring.overrun_seen[3]``, whose reset net reaches it from about 380 um
away, where the unit's other registers stand.

Scan
----

The eleven registers are left off the chains. The scan chain list and the
shift run of 1.0 stand unchanged, and ``scan_chains.csv`` of 1.1 equals
1.0's. Scan can neither load nor read the new registers, so a stuck-at
fault in them, and in the gates between them, is found only where it
reaches a chained register (``read_low``, the overrun flags, snapshot bits
4 and 5) in a capture cycle after a functional sequence has set them. No
fault coverage figure was computed for either revision.

Not checked here
----------------

The ECO's hold repair did not insert a cell on this layout, so that part of
the script has not run. The commit-cycle case of the clear is covered by
sweeps rather than a probe (``doc/design_review.rst``, V2).
