Four-state restart runs on the routed 2.0 netlist
=================================================

The stop and restart runs of the testbench failed on the routed netlist in
the four-state simulator, on the 1.1 and 2.0 netlists alike, while the
two-state runs of sign-off passed. The netlist here is the routed one of the
last full build of the frozen RTL (0a72397, built from commit d88968b),
copied to ``build/pass5/final.v``. The cause is a race in the testbench, not
a reset hole, and the RTL is unchanged.

The run
-------

You can repeat the failure with the bench of commit 60ffaf5::

    git show 60ffaf5:tb/orkney_aj_tb.sv > build/repro/orkney_aj_tb_before.sv
    make restart-sim RESTART_NETLIST=build/pass5/final.v \
      RESTART_BENCH=build/repro/orkney_aj_tb_before.sv RESTART_DIR=build/checks/restart_sim_before

Run ``restart`` with seed 1 failed first at the first frame after L1's first
restart::

    [   102.191 us] L1 restarted with case restart_a
    [   133.848 us] ERROR L1 output 3 (first frame after restart, case restart_a) is 0000, expected ff00
    [   133.946 us] ERROR L1 output 4 (first frame after restart, case restart_a) is 00ff, expected ff00
    [   134.044 us] ERROR L1 output 5 (first frame after restart, case restart_a) is 01ff, expected 00ff
    [   135.412 us] ERROR L1 sample 319 popped 231149 ps after the edge that took it, more than 200000 ps
    [   274.381 us] L1 group delay 300 samples plus 223.417 to 324.726 ns from the capture of input k+300 to output k, over 832 outputs
    [   274.381 us] L1 outputs: 716 bit-exact, 748 mismatched, 0 beyond the case, 0 unchecked while free, 0 unexpected

Each wrong output carries about the value that the model gives the next
sample, and it leaves one sample period (97.7 ns) later than the bench
expects. The band had taken its sample 0 one edge of ``clk_l1`` late.

The trace
---------

No unknown value was involved. The bench's own checks of ``cor_lX_valid``,
of the data while valid, of the acknowledges and of the ring output reported
nothing in any run. A dump of the whole netlist from 100 to 136 us, read with
``scripts/netlist_trace.py unknowns``, held 576 unknown signals, all of them
the ``dout0`` bits of the nine macros and their copies inside the macro
models. Port 0 is never read, and none of these nets has a load.

A dump of the RTL over the same window, compared register by register with
``scripts/netlist_trace.py diverge``, gives the first difference::

    netlist_trace: 10467 registers in the netlist, 10390 found in both dumps
      102137.364 ns  u_band_l1.u_stop_lx.stage[0]: netlist 1, RTL 0
      102235.108 ns  u_band_l1.u_stop_lx.stage[1]: netlist 1, RTL 0
      102332.852 ns  u_band_l1.hold_count[0]: netlist 0, RTL 1

and ``scripts/netlist_trace.py fanin`` shows the cone of that register at the
next edge::

    u_band_l1.u_stop_lx.stage[0] = 0 since 102235.108 ns  <- sky130_fd_sc_hd__sdfxtp_1 u_band_l1.u_stop_lx.stage[0]$_DFF_P_
      clknet_leaf_0_clk_l1 = 1 since 102235.108 ns  <- sky130_fd_sc_hd__clkbuf_4 clkbuf_leaf_0_clk_l1
      l1_stop_req_buffered10369 = 0 since 102137.364 ns  <- sky130_fd_sc_hd__buf_4 l1_stop_req_buffer10380
        l1_stop_req = 0 since 102137.364 ns  <- port

The bench lowered ``l1_stop_req`` at 102,137,364 ps, the time of a
``clk_l1`` rise. On the RTL the request synchronizer took the new value at
that edge. On the netlist, whose flop sits behind five clock tree cells and
one input buffer, it took the old value and the new one at the next edge. The
simulator may order the two either way. The 19-edge count of the bench holds
only for the first order, so the netlist run started its band one edge late.

The cause
---------

``wait_clear_of_edges`` keeps a request or reset change 10 ns away from a
band clock rise, using ``band_last_rise_ps``. The front end's process wrote
that time when it woke on the rise. ``restart_band`` calls the task right
after ``wait_band_edges``, which wakes on the same rise. When that task ran
first, it saw the previous rise one period back and the next rise one period
ahead, and changed the request at once. The same happened to the release of
``rst_lX_n`` and to the raising of a request.

The table counts the changes of ``l1_stop_req``, ``l5_stop_req``,
``rst_l1_n``, ``rst_l5_n`` and ``rst_core_n`` that fell in the time step of a
band clock rise, from dumps of the RTL runs with each bench.

==================  ========  ==================  =================
Run                 Changes   At a rise, before   At a rise, after
==================  ========  ==================  =================
restart, seed 1     31        6                   0
stop, seed 1        35        13                  0
resets, seed 1      81        5                   0
excision, seed 1    39        2                   0
==================  ========  ==================  =================

The 1.1 bench (commit c98ed62) has the same task and the same record of the
rise, which accounts for the failure on the 1.1 netlist. That netlist was not
rebuilt, so this was not run.

The fix
-------

The band clock generator now records each rise before it raises the clock,
so every task that wakes on the edge sees it. The bench also fails a run in
which a stop request changes, or a band or core reset is released, in the
time step of a band clock rise. ``make restart-sim-demo`` shows that guard
failing on a copy of the bench that keeps its changes clear of the next rise
alone::

    restart-sim-demo: [   102.137 us] ERROR L1 stop request or reset changed at a rising edge of the band clock

The demonstration also runs a copy of the RTL whose framer keeps counting
through a band clear, a reset hole of the restart, and both of its runs fail
(1,427 and 5,056 errors).

The stop, restart and reset runs now belong to ``make netlist-checks``, which
runs the scan shift, the reset check and ``make restart-sim`` on the final
netlist and fails if any of them failed. On the copied netlist::

    make netlist-checks FINAL_NETLIST=build/pass5/final.v

passed all three in 27 s. With the bench of 60ffaf5 the same command exited
2 after five of the six runs failed.

The figures
-----------

Runs of the testbench on the routed 2.0 netlist in four states, made by
``make restart-sim`` with ``RESTART_RUNS`` listing all fourteen runs, once
with the bench of 60ffaf5 and once with the fixed bench.

==================  ================  ======
Run                 Before            After
==================  ================  ======
restart, seed 1     2,160 errors      passed
restart, seed 3     3,595 errors      passed
stop, seed 1        8,797 errors      passed
resets, seed 1      2,921 errors      passed
resets, seed 2      2,957 errors      passed
excision, seed 1    2,416 errors      passed
overrun, seed 1     passed            passed
seven other runs    passed            passed
==================  ================  ======

On the RTL all fourteen runs passed in four states before and after. After
the fix the sign-off bench passed on the RTL in Verilator (``signoff run
signoff/orkney_aj.toml --only design,bench --out build/signoff/bench_rtl``,
18 of 18 items), ``make slot-edge`` and ``make memory-words`` passed in
both simulators, and the model test and ``make unit``, which do not use this
bench, passed.

Not checked
-----------

- The 1.1 netlist was not simulated.
- Sign-off's gate simulation, coverage and mutants were not run with the
  changed bench. Why the two-state netlist runs of sign-off passed with the
  old bench was not traced. They use another simulator, whose order of
  events agreed with the RTL's.
- The bench keeps its changes clear of band clock rises only. A change in
  the time step of a ``clk_core`` edge is not refused, and the bench allows
  for it only in the acknowledge, which may fall two or three cycles after
  the request.
- ``wait_band_edges`` still returns one edge later when it runs before the
  front end's process. That moves a restart by one band period and leaves
  every count intact.
- The four-state reset check (``tb/xcheck_tb.sv``) was not changed, because
  no register without a reset was found.
