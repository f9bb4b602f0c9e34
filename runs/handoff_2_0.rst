Hand-off constraints of revision 2.0
====================================

In revision 2.0 each of the 18 macro ports has its own clock, declared in
``constraints/port_clocks.sdc`` as a divide-by-two generated clock of
``clk_core`` on the buffer output that drives the macro clock pin. The
hand-off SDC of each mode must carry these clocks and every constraint that
names them, or the chip's timer cannot time the macro inputs or the
``dout1`` capture registers.

First run
---------

The first ``make signoff`` of revision 2.0 from a clean checkout (routed DEF
``03c1724dcffa``) wrote the hand-off views, and ``make handoff-sdc-check``
failed at every mode and corner::

  FAIL func ss_100C_1v60: 1548 endpoint checks that sign-off times are untimed, such as max setup u_fb_l1.rdata[0]$_DFF_P_/D ...
  FAIL func ss_100C_1v60: the constraints as read differ from sign-off's in 90 + 2 lines, such as 'create_generated_clock -name port_fb_l1_read ...
  FAIL func tt_025C_1v80: worst hold slack 0.2130 ns against sign-off's 0.0898 ns

The hand-off SDC writer reads the mode's constraints with a wrapper around
each constraint command and records the calls that they make.
``create_generated_clock`` had no wrapper, so the 18 port clocks left no
call. The writer only fails on a top-level command that leaves no call, and
the port clocks are made in a ``foreach`` loop, so the files were written
without them and without an error. The 90 lost lines are the 18 clocks and
their propagation, hold and setup uncertainty and ``dout1`` slew limit. The
``get_clocks port_*`` queries of the written files then matched nothing,
and every path that a port clock launches or captures went untimed. The two
added lines are a memory derate of the check's own, described below.

Fixes
-----

The writer now wraps ``create_generated_clock``. The buffer output is found
with ``get_pins -of_objects`` on the net of the macro clock pin, and a query
that starts from such an object can't be written out, so the writer names
the pin itself (``[get_pins u_fb_l1.u_clock1.u_buffer/X]``). It also fails
where a loop or branch holds a constraint command that left no call. On the
record of the first run it now stops::

  handoff_sdc: FAIL .../constraints/port_clocks.sdc:18: 'foreach' left no call of create_generated_clock in the record

The plain-SDC test of ``make handoff-views`` (``scripts/check_handoff.py``)
did not list ``create_generated_clock`` as a plain SDC command and failed on
the new files, so the command was added to its list.

With the port clocks in place, the check still failed on a fault of its own.
Its timer session set a 10% derate on the memory cells, left from revision
1.x, when the kit's typical view was the only one. The constraints dropped
that derate once ss and ff had the project's own memory views, and sign-off
sets none::

  FAIL func ss_100C_1v60: 576 endpoint slacks differ by more than 10 ps, most at u_noise.u_bank1.rdata[3]$_DFF_P_/D (setup, 370.8 ps)
  FAIL func ss_100C_1v60: the constraints as read differ from sign-off's in 0 + 2 lines, such as 'set_timing_derate -cell_delay -early 0.900000 ...
  FAIL func tt_025C_1v80: worst hold slack 0.0726 ns against sign-off's 0.0898 ns

The check session now sets only the 5% derates on cells and nets. A derate
that sign-off sets and the session does not still shows as a lost line.

Results
-------

The hand-off steps alone were run again on a copy of the first run's build
folder, with the layout and sign-off results unchanged. Each row is the
worst over the mode's corners.

=====  ================  ===============  ==============  ===============  =================
Mode   Untimed checks,   Untimed checks,  Lines apart,    Lines apart,     Largest endpoint
       first run         now              first run       now              difference, now
=====  ================  ===============  ==============  ===============  =================
func   1,548             0                90 + 2          0                3.2 ps
shift  1,548             0                90 + 2          0                2.3 ps
=====  ================  ===============  ==============  ===============  =================

Each functional run now has 49,812 endpoint checks and each shift run
45,756, with the same 586 constraints as sign-off reads. The worst hold at
tt is 0.0898 ns, as at sign-off. The shift hold at ss is 1.5 ps below
sign-off's (0.3401 against 0.3416 ns), as in the first run.

To see the check fail, two lines were left out of a copy of the functional
file:

=====================================  ======================================================
Line left out                          Findings
=====================================  ======================================================
29, ``port_fb_l1_read``                82 untimed endpoint checks and 5 lines apart at
                                       each functional corner
52, the hold uncertainty               worst hold 50 ps high, 24,887 endpoints apart and 22
                                       lines apart at each functional corner
=====================================  ======================================================

The timing models were written again from the new files, and ``make
handoff-model-check`` passed with the same worst slacks as in the first run
(setup 4.0049 ns and hold 0.7154 ns for the functional model at ss, against
4.0105 and 0.7172 ns flat). The layout, the ECO and sign-off were not run
again.
