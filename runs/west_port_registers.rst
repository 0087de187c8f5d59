West port registers
===================

The first register behind each ``mod_valid``, ``mod_data`` and ``mod_user`` pin (148 at four lanes) was left to the
placer until now, while the two reset pin registers are held below their pins. This record weighs a rule that holds
them in the west channel against the placer's choice. The figures of the layout as built are from the build of
commit 9255f17, whose stage figures and hold cells are those of run 7 of Four lanes: synthesis and outline. The
flow's timing was read on ``16_finish.odb`` with ``16_finish.spef``. Distances run from the centre of a pin to the
origin of its register, through the port buffer and, for ``mod_valid``, the reset gate.

Layout as built
---------------

The placer keeps the registers of lanes 0 and 2 near their pins and draws those of lanes 1 and 3 toward their
frame-buffer pairs, which stand second from the west in the north and south bands. Hold before repair is the
estimate at FF after the clock trees (``make hold-classes``), and the cells are those of the port class whose ends
are these registers.

====== ================= ============== ============ ============== ==============
lane   distance, mean    hold before    hold cells   hold at FF,    setup at SS,
       and most, um      repair, ps                  routed, ps     routed, ps
====== ================= ============== ============ ============== ==============
0      6.3, 24.5         -20.2          73           +26.9          +133.2
1      64.4, 93.2        -7.0           37           +17.6          +149.5
2      5.6, 34.3         -30.5          73           +26.7          +144.5
3      73.3, 120.5       -4.1           54           +16.9          +126.3
all    37.4, 120.5       -16.0          237          +16.9          +126.3
====== ================= ============== ============ ============== ==============

Hold and setup are the worst over a lane's pins (hold before repair the mean). A register beside its pin gets no
wire delay from the pin, so it needs about two hold cells. Sign-off's worst west hold (+7.1 ps, West port hold, flow
against sign-off) is on lane 3's ``mod_data_q[10]``, 110 um from its pin, so distance alone does not decide the
port's hold.

The timing models give, over the table entries of each lane's pins, in ps from the ``clk_core`` pin edge:

====== ====================== ====================== ====================== ======================
lane   setup SS, most         hold SS, most          setup FF, most         hold FF, most
====== ====================== ====================== ====================== ======================
0      -29.9                  198.3                  -35.0                  120.7
1      -45.1                  211.7                  -43.7                  128.0
2      -43.2                  209.6                  -39.3                  121.9
3      -17.2                  219.2                  -27.0                  126.9
====== ====================== ====================== ====================== ======================

The west budget of 305 ps from the mean arrival (270.1 ps at SS) puts data at the pins 575 ps after the pin edge,
against the 695 ps that the worst setup entry allows. The minimum delay of 0 puts it 270.1 ps after the edge at SS
and 161.5 ps at FF, against holds of at most 219.2 and 128.0 ps. The port thus leaves about 120 ps of setup and
33 ps of hold at FF to the top, whichever way the registers are placed.

Registers held in the west channel
----------------------------------

``flow/global_place.tcl`` places each register in the west channel row nearest its pin's height, next to the row's
fixed cells at the channel's west end, and holds it there (FIRM) before global placement. One layout run went
from ``6_scan.odb`` of the same build through setup repair after legalisation (stages 7 to 10, four threads) in a
separate build folder. The placed figures, setup at SS with ideal clocks on placement estimates:

=============================================== ================ ================
figure                                          placer (run 7)   rule
=============================================== ================ ================
distance, mean and most, um                     37.4, 120.5      3.2, 5.2
distance per lane, mean, um                     6.2, 64.4,       3.5, 3.6,
                                                5.6, 73.3        2.8, 3.1
worst setup, ps                                 +24.5            +34.1
worst setup from a pin, ps                      +228.4           +299.4
worst setup from a pin register, ps             +145.9           +125.5
half-perimeter wire after global placement, um  520,467          521,195
floorplan check                                 pass             pass
=============================================== ================ ================

The worst setup moved by more than placement runs differ from one another (+24.5 to +30.3 ps in Four lanes:
synthesis and outline), on paths far from the west port, and run 7 was placed at eight threads. The paths from the
held registers to each lane's word assembly lose 20 ps at worst and keep 125 ps.

Decision
--------

The registers are held by the rule. Setup is not at stake either way, and the rule makes the pin-to-register
delay the same in every lane and every run, as the east and reset ports have it, so that the timing model's
figures at the west pins no longer follow the placer. It costs an estimated 55 hold cells, if lanes 1 and 3 take
the 73 cells a lane that lanes 0 and 2 take now.

Not checked
-----------

The layout with the rule was not routed, so its hold cells, its port hold at FF in the flow and in sign-off, and
its timing models are not known. The hold cell figure above is an estimate from the layout as built.
