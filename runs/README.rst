Runs
====

Each row is one layout run of the whole design (30,195 logic cells, four
trackers per band) on the committed floorplan of 2,130 by 1,290 um. Setup is
at ss and hold at ff, both from the flow's own estimate unless the row names
sign-off. Overflow counts tracks over the router's adjusted capacity after
the last repair. Area is the standard-cell area without fill, decap and
taps. The records beside this file give the paths and reasons.

====  ==========================  ===========  ========  ========  =======  ===============  =====  =========
Run   Change                      Stage        WNS, ns   TNS, ns   Hold     Overflow         DRC    Area, um2
====  ==========================  ===========  ========  ========  =======  ===============  =====  =========
P1    placement, planned core     placed       +1.193    0         +0.015   10 on 6 edges    -      435,388
T1    stock later stages          routed       +1.46     0         -        4 on 4 edges     0      -
C1    trunk, one tree call        tree         -         -         -        -                -      -
C2    trunk, gated trees first    tree         -         -         -        -                -      -
C3    trunk held, 3 buffers       tree         -         -         -        -                -      -
C4    trunk held, 2 buffers       tree         +1.054    0         +0.15    -                -      -
R1    GRT 0.45/0.35/0.1/0.1       routed       +0.74     0         -        6 on 5 edges     0      -
R2    GRT 0.40/0.30/0.1/0.1       routed       -         -         -        2 on 2 edges     0      -
R3    GRT 0.30/0.20/0.1/0.1       routed       -         -         -        1 on 1 edge      0      -
S1    R3 with 0.05 on met3, met4  sign-off     +0.832    0         +0.001   1 on 1 edge      0      445,415
S2    port buffers, free scan_en  sign-off     +1.520    0         +0.001   2 on 2 edges     0      455,065
S3    S2, register names fixed    signed off   +1.520    0         +0.001   2 on 2 edges     0      455,065
E1    S3 with the hold ECO        signed off   +1.520    0         +0.056   2 on 2 edges     0      455,185
====  ==========================  ===========  ========  ========  =======  ===============  =====  =========

S1 is the first whole sign-off run (``runs/signoff_first.rst``). Its hold
figure is the shift mode's at ff; the functional mode had +0.107 ns. S2 is
the layout that was then rebuilt. Only placement, antennas, routing,
electrical, slack, clocks and crossings were run on it, and all but the
crossing item passed. Its hold figure is again the shift mode's at ff, with
+0.114 ns in the functional mode.

S3 is the same layout as S2 after the register naming fixes, which left the
netlist unchanged. Its whole sign-off run passed every check
(``runs/signoff.rst``).

E1 is S3 after the hold ECO on the routed database (``runs/eco.rst``), which
added 31 buffers; its whole sign-off run passed every check, and it is the
layout that ``make signoff`` builds now.
