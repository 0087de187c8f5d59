Power grid and static drop
==========================

The first whole sign-off run gave a static drop of 5.77% (40.4 mV) on VDD and 4.54% (31.8 mV) on VSS against
the specification's 2.5%, at 151.3 mW of workload power. The memories draw 103 mW of it. The worst points were
the ring macros, and the cells next to them dropped 15 to 25 mV where the rest of the core stayed below 10 mV.

Cause
-----

A ring macro is 8.36 um wide and its M4 supply pins span 8.26 um of it. With M5 straps at 5.4 um per net, one of
the two nets gets a single strap over each ring macro. On the east bank of every pair the second VDD strap lands
on the pins' ends, and the grid drops those cuts (132 warnings, 44 per macro), so that bank's VDD current, about
2.9 mA, came down one strap. The M7 straps, at 21.6 um per net, left the east bank about 10 um from the nearest
VDD pin shape, and the M6 straps carried the current that distance.

Trials
------

Each trial rebuilt the grid on the routed layout of the first run and solved the drop with OpenROAD's
``analyze_power_grid``, fed from the M7 pin shapes, with the instance powers of that run. On the unchanged grid
this gave 5.77%, the sign-off figure. Routing was judged by running the flow through detailed routing on 7
threads.

========================================================= ======== ======== ===============================
grid                                                      VDD      VSS      detailed routing
========================================================= ======== ======== ===============================
first run: M5 5.4 um, M6 10.8 um, M7 21.6 um per net      5.77%    4.54%    clean
M5 straps of a macro grid over every memory               4.53%    \-       not run
the same, with M7 at 10.8 um                              1.74%    2.10%    565 violations left
M7 at 10.8 um alone                                       4.12%    3.22%    clean
M7 at 10.8 um, extra core M5 straps over the ring macros  1.76%    2.11%    clean
========================================================= ======== ======== ===============================

A macro grid with straps of its own cuts the core straps over the macro. With them gone, the router could not
reach the signal pins along the ring macros' pin edge: every violation left (565 to 625 in four runs with other
strap spacings and M7 pitches) lay within 0.1 um of that edge on M4, against the macros' own supply pins, and the count stopped
falling after four rounds. The extra straps therefore belong to the core grid. ``flow/grid.tcl`` places one in
every gap between core straps over a ring macro's pins, the nets alternating from the net that has fewer there,
so that each ring macro has three straps of each net. The frame-buffer macros keep the core straps alone.

Result
------

Sign-off run ``ir_grid`` (``--only power,ir``) on the layout of commit 3753fa9, with the supplies fed over their
22 (VDD) and 23 (VSS) M7 pin shapes::

    PASS  power        4 of 4 items passed, 1172 s
    figures: power_mw=151.38
    VDD  Worstcase IR drop: 1.23e-02 V   Percentage drop  : 1.76 %
    VSS  Worstcase IR drop: 1.48e-02 V   Percentage drop  : 2.11 %

The worst VDD point is now the west ring bank of lane 1 (12.3 mV). The worst VSS point is the top row of the
frame-buffer pin channel of lane 2, at the core's north edge (14.8 mV), which leaves 2.7 mV of the 17.5 mV share.
The memories' power is what their Liberty views and the specification's macro figures state, so the drop at
them is an estimate.
