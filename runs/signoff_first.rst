First sign-off run
==================

``make signoff`` rebuilt the layout from the placed design and ran every
check in both modes and at all three corners. It ended with::

  SIGNOFF FAIL orkney_aj (not signed off): 26 passed; failed: rtl, crossings, electrical, record

Timing, clocks, routing, antennas, the grid, IR drop, DRC, LVS, the gate
simulations of every bench run (the restart runs included) and the mutants
passed. The layout figures were these.

=====================================  ===============================
Figure                                 Value
=====================================  ===============================
Setup slack at ss, functional          +0.832 ns
Hold slack at ff, functional           +0.107 ns
Hold slack at ff, shift                +0.001 ns
Clock latency, clock skew (sign-off)   3.189 ns, 0.325 ns
Router violations, DRC markers         0, 0
Static IR drop                         0.54% (9.8 mV)
``utilisation_pct``                    66.0%
Power                                  124.9 mW, 57.6 mW of it macros
=====================================  ===============================

The failing items were these::

  fail slew/func/ss_100C_1v60: 537 pins over; worst u_trackers_l5.g_tracker[0].u_tracker.notch_halfwidth[7]$_DFFE_PP0P_/SCE 1.366 ns (at most 0.75)
  fail port_buffers: 1 ports meet logic with no buffer or pad between: l5_stop_req
  fail other/rst_core_n: u_band_l1.u_band_reset.stage, u_band_l5.u_band_reset.stage: matches no crossing that an earlier entry has not taken
  fail registers: 417 of 8678 registers' next states differ from the RTL: u_band_l1.lx_held, u_band_l1.u_stop_lx.stage[0], ...
  fail macros: 2 of 323 macro inputs differ from the RTL: u_noise.u_macro/addr1[7], u_noise.u_macro/csb1
  record: runs/signoff.csv has no row for orkney_aj

The slew misses were all on the scan enable. The functional constraints
hold ``scan_en`` at 0, and repair leaves a constant net alone, so its 8,725
loads hung on one driver. The flow now reads ``flow/layout.sdc``, which
frees the enable after the tree, and repair buffers it. Repair had also
removed the buffer behind ``l5_stop_req``. The clock step now puts a held
buffer behind every input port that drives logic directly. The record item
wants a ``--record`` run, which ``make signoff`` now asks for.

The crossing item concerns the shift mode's entry for the resets in
``signoff/orkney_aj.toml``. The register and macro items come from the
comparison of the final netlist with the RTL. Its notes say that
``u_detector.band[0]`` and ``u_detector.valid[0]`` of the RTL have no
partner, and the synthesized netlist already holds ``band[7]`` and
``valid[7]`` in their place, so the first suspect is a join of equal
registers in synthesis. Neither was changed here.

A later whole run on the repaired layout passed the electrical check, but
the power, IR-drop and parasitics checks failed on 12 port nets, for
example::

  run: the parasitics do not fit the layout (net l5_i\[4\]_buffer8440 not found)

The port buffers had been named after the bus bits, brackets and all. They
are now named without brackets, and a partial run of parasitics, power, IR
drop, electrical and slack on the rebuilt layout passed (setup +1.520 ns,
functional hold at ff +0.114 ns, drop 0.54%). DRC, LVS and the gate
simulations were not run again on that layout.
