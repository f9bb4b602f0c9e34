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
F1    tree from the pin, east     signed off   +0.768    0         +0.059   0                0      444,584
      strip blocked
F2    F1, read capture held,      sign-off     +1.274    0         +0.056   0                0      441,299
      clusters of 64
F3    F2, leaf slew aim 0.3 ns,   sign-off     +1.747    0         +0.044   0                0      451,828
      leaf upsizing in the ECO
H1    F3, port buffers at their   signed off   +0.865    0         +0.049   1 on 1 edge      0      444,927
      pins, clean checkout
H2    H1, gap blockages into the  sign-off     +1.013    0         +0.076   0                0      444,098
      band
H3    H2, clusters of 32 within   signed off   +1.009    0         +0.067   0                0      442,528
      120 um; release 1.0
X7    H3 with the revision 1.1    signed off   +0.990    0         +0.067   0                0      443,198
      functional ECO
H3V   H3, timed with the          open         -4.056    -478.9    -0.147   0                0      442,528
      project's SRAM views
X7V   X7, timed with the          open         -4.053    -478.6    -0.147   0                0      443,198
      project's SRAM views
====  ==========================  ===========  ========  ========  =======  ===============  =====  =========

H3V and X7V are the layouts H3 and X7, unchanged, in sign-off with the
project's SRAM views at ss and ff (final run of commit ce27e95,
``runs/signoff.rst``, ``runs/sram_read.rst``). Their misses are the SRAM
reads at ss and the holds into the macros at ff, which stand in
``signoff/pending``.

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

F1 to F3 close the margins of E1 (``runs/clock_tree.rst``,
``runs/routing.rst``, ``runs/sram_read.rst``). F1's whole sign-off run
passed, with ``clk_core`` at 2.772 ns of insertion at ss by sign-off's
reading. Its worst path was the release of the synchronized core reset into
``u_ola_l5`` at +0.768 ns. F2 held the read capture registers beside their
memories and let the tree builder fill larger leaf clusters. Its sign-off
run of the layout groups failed only the clock slew at tt (156 ps on 12
register clock pins, limit 150 ps). F3 aimed the leaves at 0.3 ns of slew,
which alone left 163 ps on 30 pins. The ECO then upsized the 13 leaf
drivers over 0.22 ns at ss, and the clock, slack, electrical and routing
groups passed with 141 ps. Its hold figure is the shift mode's at ff; the
functional mode had +0.123 ns.

H1 was the first build of the release candidate from a clean checkout. Its
whole sign-off run passed, and the hand-off views and both of their checks
passed on it, but its global route ended one track over at the mouth of the
gap between ``u_noise`` and ``u_history`` (``runs/routing.rst``). H2
extended the gap blockages into the band and routed with no overflow. Its
sign-off run failed only the clock slew at tt, 158 ps on 145 register clock
pins behind ``clkbuf_16`` leaves of 64-sink clusters that the ECO cannot
upsize (``runs/clock_tree.rst``). The hold figures of H1 and H2 are the
shift mode's at ff.

H3 is release 1.0 (``doc/release.rst``). Its whole sign-off run passed with
``--release``, and ``make signoff`` from a clean checkout rebuilds it byte
for byte (``runs/signoff.rst``).

X1 to X7 are the trials of the revision 1.1 ECO on H3's routed database
(``runs/eco_1_1.rst``). The table gives X7, the layout that ``make eco-1.1``
builds, with sign-off's figures from the run named in the README. Its area
is H3's with the 62 new cells.

Revision 2.0
------------

Each row is one placement of the nine-macro floorplan (``doc/floorplan.rst``,
``runs/placement_2_0.rst``). N1 to N3S placed an early snapshot of the 2.0
RTL (34,471 cells), N4 and N5 the RTL of merge d6f5812 (33,725 cells), N6
to N13 that of merge 582f230 (33,786 cells), N14 to N16 that of merge
bf40b39. Setup is at ss with ideal
clocks after placement, from N5 on the flow's final report after routing,
and where the stage reads sign-off groups, sign-off's slack group. Hold is
the functional mode's after the global route stage's repair, or sign-off's. Overflow is the placement estimate's, against the placement step's
layer adjustments, and from N4 on also the router's after repair. Area is
the standard-cell area without fill, decap and taps.

====  ==========================  ===========  ========  ========  =======  ===============  =====  =========
Run   Change                      Stage        WNS, ns   TNS, ns   Hold     Overflow         DRC    Area, um2
====  ==========================  ===========  ========  ========  =======  ===============  =====  =========
N1    2,278 x 1,424 um, bands     placed       +1.727    0         -        409 tracks       -      -
      30.3 um, east strip open
N2    2,314 x 1,446 um, bands     placed       +1.501    0         -        86 tracks        -      -
      44.1 um, east blocked
N3    N2, channel under the       placed       +1.676    0         -        13 tracks        -      511,429
      keep-out blocked
N3S   N3's rules on N1's outline  placed       +1.760    0         -        51 tracks        -      -
N4    N3 on the 2.0 RTL           global       +1.354    0         -        6 placed, none   -      -
                                  route                                     routed
N5    N4, port clocks held, scan  routed       +0.82     0         +0.15    3 placed, 1 on   0      508,041
      delay cells                                                           1 edge routed             placed
N6    N5 on the 2.0 ID RTL, tree  routed       +0.75     0         -        7 placed, 1 on   0      -
      built without timing                                                  1 edge routed
N7    N6, gap blockages 30 um     routed       -         -         -        5 placed, 2 on   0      -
      into the band                                                         2 edges routed
N8    N6, met1 0.25 at the        routed       +0.76     0         -        1 on 1 edge      0      -
      router                                                                routed
N9    N6 with the design slew     routed       +0.94     0         -        3 placed, 3 on   0      -
      limit of 1.82 ns                                                      3 edges routed
N10   N9, tree built again where  sign-off     +1.508    0         +0.076   1 on 1 edge      0      508,544
      it comes out late           groups                                    routed                    placed
N11   N10, moves kept within      ECO          -         -         -        -                0      -
      0.2 ns of clock slew
N12   N11, clock buffers at far   sign-off     +1.525    0         +0.073   2 on 2 edges     0      -
      pulse registers, with ECO   groups                                    routed
N13   N12, buffers before the     sign-off     +1.537    0         +0.074   2 on 2 edges     0      -
      moves, with ECO             groups                                    routed
N14   N13 on the RTL of merge     ECO          +1.455    0         -        3 on 3 edges     0      -
      bf40b39                                  placed                       routed
N15   N14, first tree within      sign-off     +1.539    0         +0.032   5 on 5 edges     0      -
      3.2 ns kept, with ECO       groups                                    routed
N16   N15, core 2,330 um wide     ECO          +1.323    0         -        2 on 2 edges     0      -
                                               placed                       routed
M1    make signoff, clean clone   sign-off,    +0.859    0         +0.074   1 on 1 edge      0      523,122
      of c62440b                  fail                                      routed
M2    make signoff, clean clone   sign-off,    +1.086    0         +0.077   1 on 1 edge      0      522,836
      of ae1a41c                  open                                      routed
M3    make signoff, clean clone   sign-off,    +0.951    0         +0.001   1 on 1 edge      0      521,187
      of 5829bf3, 2.0 views       open                                      routed
M4    make signoff, clean clone   stopped,     -         -         -        -                -      -
      of fea3f61, tt view         disk full
M5    make signoff, clean clone   sign-off,    +0.951    0         +0.103   1 on 1 edge      0      521,187
      of fea3f61, tt view         open
M6    make signoff, clean clone   sign-off     +1.564    0         +0.081   1 on 1 edge      0      531,765
      of 1df9a35, 45% outline     pass, three
                                  own checks
                                  failed
T1    M6 at a 2,320 um core,      own checks   -         -         -        -                -      -
      layout only                 failed
M7    make signoff, clean clone   sign-off     +1.347    0         +0.079   4 on 4 edges     0      538,826
      of 38c4683, clock top       pass, SDF
                                  workload
                                  failed
T2    M7 with 60 um past the      routed       -         -         -        0                0      -
      gaps' mouths, layout only
M8    release run, clean clone    signed off,  +1.489    0         +0.086   0                0      530,658
      of 41afe1a                  released
====  ==========================  ===========  ========  ========  =======  ===============  =====  =========

M1 to M8 are whole runs of ``make signoff THREADS=4``, each from a clean
clone with an empty build folder (``runs/signoff_2_0.rst``). Their setup and
hold are sign-off's worst over both modes and the three corners, and their
overflow is the router's after the repair of the global route stage.

Sign-off's power and IR checks stopped on revision 2.0 up to M5, because the
locked limits gave a power to macro types that it no longer has, and
``runs/ir_2_0.rst`` estimated the drop meanwhile. The limits changed before
M6, and from M6 on sign-off measures both (0.74% on the worse rail in M8,
against a limit of 3%). M8 is the release run of 2.0, followed by ``make
release-runs`` (``runs/signoff_2_0.rst``). T1 and T2 stopped after the
stage named. The records of the closure are ``runs/clock_tree_2_0.rst``,
``runs/dout1_slew_2_0.rst``, ``runs/sdf_2_0.rst``,
``runs/xstate_restart_2_0.rst``, ``runs/mutant_draws_2_0.rst`` and
``runs/handoff_release_2_0.rst``.

Revision 2.1
------------

Each row is a layout of the 2.1 netlist (35,087 synthesized cells, 10,627
registers, 108 clock gates) at the 2.0 outline, with the columns as for 2.0.
G1 and G2 stopped after the tree stage. Q1 to Q5 are whole runs of ``make
signoff THREADS=4``, Q2 to Q5 from a clean clone with an empty build folder
(``runs/signoff_2_1.rst``). Q5 is the release run of 2.1, followed by
``make release-runs``. Run V1, a rebuild of releases 1.0 and 1.1 at
c98ed62 against the present lock, is recorded there as well. The overflow of the routed runs is the router's
after the last repair of the global route stage.

====  ==========================  ===========  ========  ========  =======  ===============  =====  =========
Run   Change                      Stage        WNS, ns   TNS, ns   Hold     Overflow         DRC    Area, um2
====  ==========================  ===========  ========  ========  =======  ===============  =====  =========
G1    interleaved lines, gates    tree         +1.424    0         -0.115   1 track placed   -      -
      from synthesis
G2    G1's netlist at density     tree         +1.395    0         -0.115   23 tracks        -      -
      0.80
Q1    working tree of 2c2ed44     sign-off     +0.802    0         +0.104   1 on 1 edge      0      536,871
Q2    clean clone of 52b1a3e,     sign-off,    +1.595    0         +0.100   4 on 4 edges     0      543,330
      pins from release 2.0       failed
Q3    clean clone of 15e9550,     signed off   +1.031    0         +0.093   4 on 4 edges     0      545,701
      chain ends off pulse regs
Q4    clean clone of 4da8c3a,     signed off   +1.031    0         +0.093   4 on 4 edges     0      545,701
      far port clock loads
Q5    clean clone of 096d017,     released     +1.031    0         +0.093   4 on 4 edges     0      545,701
      release views held
====  ==========================  ===========  ========  ========  =======  ===============  =====  =========

G1's and G2's setup and hold are the placement's. Q1 failed only the
project's comparison of the abstract with release 2.0's, and Q2 sign-off's
slew and port skew on ``scan_out[7]``. The records of 2.1 are
``runs/power_2_1.rst``, ``runs/clock_tree_2_1.rst``,
``runs/mutant_draws_2_1.rst`` and ``runs/signoff_2_1.rst``.

Revision 2.2
------------

Each row but Y2 is a whole run of ``make signoff THREADS=4`` from a clean
clone with an empty build folder, at the 2.0 outline, with the columns as
for 2.0 (``runs/signoff_2_2.rst``). Y3 is the release run of 2.2, followed by
``make release-runs``, and W3 was that of its first layout. The overflow is the router's after the last repair
of the global route stage.

====  ==========================  ===========  ========  ========  =======  ===============  =====  =========
Run   Change                      Stage        WNS, ns   TNS, ns   Hold     Overflow         DRC    Area, um2
====  ==========================  ===========  ========  ========  =======  ===============  =====  =========
W1    clean clone of bd75150,     sign-off,    +1.723    0         +0.088   4 on 4 edges     0      554,639
      both mends                  own checks
                                  failed
W2    clean clone of 80de48c,     sign-off     +0.709    0         +0.085   5 on 5 edges     0      544,540
      synthesis times
      ``rst_core_n``
W3    clean clone of 98af36b,     released     +0.709    0         +0.085   5 on 5 edges     0      544,540
      release views held
Y1    clean clone of 47df937,     sign-off,    +1.322    0         +0.078   none             0      545,218
      routability-driven          failed
      placement                   electrical
Y2    Y1 with the placer aiming   routed       +0.699    0         +0.128   3 on 3 edges     0      -
      at 90% of capacity
Y3    clean clone of 7af8287,     released     +1.346    0         +0.078   none             0      545,233
      Y1 with the slew ECO,
      release views held
====  ==========================  ===========  ========  ========  =======  ===============  =====  =========

W1 and W2 failed sign-off's ``rebuilt`` alone, since the committed views
were 2.1's. Y1 ran ``make place`` and ``make layout`` and then ``make
signoff``, and Y2 only the first two, with the flow's own figures. Y1 also
failed ``rebuilt``, since the views were W3's, and ``electrical`` on two
nets that the ECO now mends. Y3 is the release run of the layout of Y1. W1 also failed the project's routed utilization, logic power
and stand-alone constraints checks, because synthesis had put in none of
the enable gates. The records of 2.2 are ``runs/signoff_2_2.rst`` and
``runs/mutant_draws_2_2.rst``.
