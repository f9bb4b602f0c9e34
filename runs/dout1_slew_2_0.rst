Slew of a dout1 net at the macro pin and at the capture pin
===========================================================

The first full pass of revision 2.0 (run M5) failed sign-off's electrical
check at tt on 472 pins. 288 were ``dout1`` macro pins held to 1.5 ns by the
constraint on the data paths of the ``port_*_read`` clocks, and 184 were
unconnected ``dout0`` pins. The project's SRAM views measure slew between
10% and 90% of the supply and the sky130hd cells between 20% and 80%. The
timer converts a driver's slew into the load library's thresholds at each
load pin, by 0.6/0.8 = 0.75, so the 1.5 ns rule held the macro's own pin, in
10-90% terms, to the range of the capture register's D pin in 20-80% terms.

One net, read with sign-off's own inputs
----------------------------------------

``scripts/dout1_slew.tcl`` reads sign-off's routed database, its extraction
of the corner, the kit's cell view and the project's view of the macro at
that corner, and the functional constraints, and reports the read path
through one ``dout1`` pin with the slew at both ends of its net. It was run
on the build of run M6 (commit 1df9a35, the 45% outline and the constraints
without the read-clock rule) for ``u_spectrum.u_bank0.u_macro/dout1[18]``::

    SLEW_CORNER=tt_025C_1v80 SLEW_BUILD=$PWD/build SLEW_ROOT=$PWD \
      SLEW_MACRO=u_spectrum.u_bank0.u_macro SLEW_BIT=18 \
      openroad -no_init -exit scripts/dout1_slew.tcl

At tt::

       Cap     Slew    Delay     Time   Description
     0.002    1.607    4.701   18.726 ^ u_spectrum.u_bank0.u_macro/dout1[18] (sky130_sram_1kbyte_1rw1r_32x256_8)
              1.205    0.000   18.726 ^ u_spectrum.u_bank0.rdata[18]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                                6.779   slack (MET)

At ss::

     0.002    1.408    7.727   23.293 ^ u_spectrum.u_bank0.u_macro/dout1[18] (sky130_sram_1kbyte_1rw1r_32x256_8)
              1.056    0.000   23.293 ^ u_spectrum.u_bank0.rdata[18]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                                3.297   slack (MET)

=====  ==========  ==================================  =========  ===============================
Corner Pin         Slew, ns                            Limit, ns  Limit from
=====  ==========  ==================================  =========  ===============================
tt     macro pin   1.607 (10-90%)                      1.6125     the view's max_transition, under
                                                                  the design's 1.82
tt     D pin       1.205 (20-80%, 0.75 of 1.607)       1.5        the cell library
ss     macro pin   1.408 (10-90%)                      1.82       the design (the view gives 3.058)
ss     D pin       1.056 (20-80%, 0.75 of 1.408)       1.5        the cell library
=====  ==========  ==================================  =========  ===============================

The D pin therefore sits well inside its range at both corners. Under the
old rule the macro pin at tt (1.607 ns) failed against 1.5 ns whatever the
load. The rule was removed. The D pin keeps the cells' 1.5 ns, and each macro
pin is held to the tighter of its view's ``max_transition`` and the design's
1.82 ns (``constraints/environment.sdc``). The unconnected ``dout0`` pins
failed because the views' output tables began at 1 fF. The views now have a
zero-load point (``runs/sram_views_2_0.rst``), and the worst ``dout0`` pin at
tt, ``u_fb_l1.u_macro/dout0[3]``, reads 1.368 ns against its own limit of
1.369 ns in sign-off's report of run M6.

Sign-off's electrical check of run M6 passed all 19 items in both modes at
every corner. The figures of the final run are in ``runs/signoff_2_0.rst``.
