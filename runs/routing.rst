Clock trees, routing and hand-off
=================================

Run of the working tree on commit a041d88 at LANES = 3, with the register copies and the 16 scan chains of the
placement stages, on 8 threads. ``make`` took 9 min 51 s from synthesis to the GDS, the views and the routed
picture. The stages from the clock tree to the finished layout took 6 min 31 s of it, the GDS merge about
35 s, the four views about 45 s and the picture about 20 s. A second run gave the same figures in every stage.

Stages
------

Setup slack is taken at SS, hold slack is the worst over both modes at each corner. Up to global routing the
wires are estimated, from detailed routing on they are extracted.

================ ======== ===== ======== ======== ======== ===== ======= =========== ====== ======
stage            WNS ps   TNS   hold SS  hold FF  overflow DRC   cells   utilisation SLVT   time s
================ ======== ===== ======== ======== ======== ===== ======= =========== ====== ======
11_cts           +4.9     0     -33.1    -45.7    \-       \-    87,441  66.5%       9.9%   134
12_cts_repair    +19.4    0     +14.3    +5.5     \-       \-    100,318 68.9%       11.3%  65
13_global_route  +18.2    0     +15.2    +8.5     0        \-    103,342 69.5%       6.9%   74
14_detail_route  +23.1    0     +9.8     +5.5     0        0     103,342 69.5%       6.9%   62
15_eco           +23.1    0     +9.8     +5.5     \-       0     103,342 69.5%       6.9%   27
16_finish        +23.1    0     +9.8     +5.5     \-       0     103,342 69.5%       6.9%   29
================ ======== ===== ======== ======== ======== ===== ======= =========== ====== ======

The ECO stage found nothing failing and kept the routed design. Its repair branch was run once on a copy with
its threshold raised to 10 ps of hold: 556 ends took 2,547 hold buffers, 6,276 nets were routed again in
80 s, and the router ended with no violation.

Clock trees
-----------

The tree builder gave clk_core 271 to 288 ps of latency (skew 16.6 ps) and clk_cfg 244 to 256 ps (skew 12.4 ps),
with at most 33 ps of slew at a register, all at SS. clk_cfg's registers then came 27.2 ps (SS) and 20.5 ps
(FF) ahead of clk_core's on average. Two buffers at the clk_cfg root brought that to 6.2 and 4.9 ps. The 18
memory clock pins hang on 12 buffers of their own, each beside its memory and driven from the parent net of the
nearest ungated leaf of the core tree.

Hold and the scan links
-----------------------

A first run repaired hold to 15 ps after the tree and to 20 ps on the global routes. Most scan links (QN to SI
of the next flop) meet hold by only 0 to 10 ps once the clocks are propagated, so that margin put a buffer on
nearly every link. Extraction moved the hold slack of the global-route estimate by +0.3 ps on average, less
than 4 ps the worse for 95% of the ends and 13 ps at worst, so the margins were cut to 5 and 8 ps and the ECO
stage is left to catch the rest.

================================ ================== =================
figure                           margins 15 / 20 ps margins 5 / 8 ps
================================ ================== =================
hold buffers                     28,515             16,045
cells after routing              115,916            103,342
utilisation                      72.5%              69.5%
WNS, routed                      +23.1 ps           +23.1 ps
hold SS / FF, routed             +30.1 / +15.7 ps   +9.8 / +5.5 ps
================================ ================== =================

Frame-buffer gap
----------------

With the frame-buffer pairs 0.020 um apart back to back, detailed routing ended with 2 Metal Spacing markers on
M4 between the two macros' obstructions, and the check of the filled layout with 878, all at those two gaps
(the M4 supply pins of one macro against the other's obstruction). A back gap of one site (0.054 um) in the
floorplan cleared every one of them.

Sign-off timing
---------------

``signoff run --only timing`` on this layout took 26 min 32 s and failed in one group. Slack, corners,
electrical, exceptions, constrained, clocks and sdc passed. The figures, extracted afresh:

======================== ========= ========= =========
figure                   SS        TT        FF
======================== ========= ========= =========
setup slack, func        +27.3 ps  +89.4 ps  +117.8 ps
hold slack, func         +8.6 ps   +5.6 ps   +5.0 ps
hold slack, shift        +8.6 ps   +5.6 ps   +5.0 ps
clk_core mean arrival    244.9 ps  181.5 ps  145.9 ps
clk_cfg mean arrival     253.7 ps  188.0 ps  150.8 ps
======================== ========= ========= =========

Clock skew was 22.0 ps and port skew 11.9 ps. The worst hold paths are scan links between registers behind
different clock gates of the shadow registers.

The parasitics group failed at every corner: 1,760 of 107,565 loaded nets got no or only part of their
parasitics. These nets are routed. The register copies and the lockup latches give each new net the name of
the new cell (1,835 nets in all), and a SPEF node such as ``NET:70`` then reads as pin 70 of the cell of that
name (STA-1652, "pin ... not found"). The slack figures above rest on these partial parasitics for those nets.

Unchecked and open
------------------

- The parasitics failure needs new net names for the copied registers and lockup latches.
- The memories have a typical-only Liberty view, so every path through them is an estimate.
- The SS and FF SPEF views are the same extraction, since the kit has one set of RC rules.
- Only the timing group of the sign-off was run. Routing, DRC, LVS, power and drop were not.
- The flow's own timing reads hold at FF about 0.5 ps better than sign-off does, and setup at SS about 4 ps worse.

The copies, their inverters and the lockup latches now give their new nets names of their own (``<copy>.QN``,
``<inverter>.Y``, ``scan_lockup_<k>.Q``). The layout is otherwise the same, and in the whole sign-off run that
followed (``signoff_first.rst``) the parasitics check passed at every corner.
