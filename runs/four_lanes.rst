Four lanes: synthesis and outline
=================================

Release 1.1 has three lanes. The chip's plan needs four cells per antenna port, so main now holds the four-lane
derivative, built from the RTL of release 1.1 with ``LANES`` = 4 (commit 919f737). Its only other RTL change is the
simulation-only guard of the assertions (commit fbf50c8), which leaves the synthesised netlist the same byte for
byte. The four-lane RTL is frozen at fbf50c8.

Synthesis
---------

The synthesis of the four-lane RTL gives 106,073 cells, 30,721 of them registers, and an area of 30,469.8 um2 with
the 16 macros. That is inside the 110,000 synthesised cells that one sign-off level fits on these machines, so the
layout went ahead. Its own estimate of the layout missed the clock by 63 ps on the east port's output path, an
estimate that placement did not bear out (below). The size run keeps every module apart and gave 111,292 cells.
Its table by part is in the plan (Sizes), with the reason for the 5,219 cells between the two.

Outline
-------

The outline follows the rule of the three-lane freeze: every flop at the area of ``SDFHx1``, 63% utilisation, 3:2,
the core rounded up to rows and sites. The floorplan report of every layout run::

    flip-flops 30721 at 0.3645 um2
    cell area 19497.5 um2 with scan flops, macro area 13483.0 um2
    die 285.930 x 190.620 um, core 281.610 x 186.300 um
    utilisation 62.86 %
    frame buffers: two frame-buffer rows, west wall in a north and a south band (core height 186.30 um, two rows need 172.0)

The die of 54,504 um2 is 33% larger than the three-lane one (41,095 um2). The limits no longer hold the three-lane
die area, and the floorplan check holds this outline until they take it. On the three-lane layout of release 1.1
the check's outline verdict misses and the check fails.

Floorplan and placement
-----------------------

The core is 186.30 um tall, over the 172 um that two rows of frame-buffer macros need, so the case that the plan
had provided for at three lanes was built: the pairs of lanes 0 and 1 in a north band, those of lanes 2 and 3 in a
south band, and the logic in one block 124 um wide between the bands and the ring pairs (picture
``runs/placed_four_lanes.png``). Placed timing at SS, with scan flops, clock gates, 5% OCV, 20 ps uncertainty and
ideal clocks, met the clock at every run, and no RTL change was needed::

    worst slack 24.5 ps, total negative slack 0.0 ps (setup, SS, placed, ideal clocks)
    frame-buffer macro inputs       1104         0        0.0  410.1
    output ports                     191         0        0.0   84.0
    ring macro inputs                480         0        0.0   72.7

On the global routes of the last run 15.6% of the routing resources are used, none overflows, and 0.9% of the die
is above what detailed routing can fill, worst at (91.2, 5.7) um beside lane 3's frame-buffer pair at the south
edge. The second stitch after the clock trees makes 137,644 um of scan wire between flops (49,057 um after
placement), 17% of the routed wire. Its share grew from 14% at three lanes, but routing is not short anywhere
that it runs, so the stitch was left as it is.

Layout runs
-----------

Every run went from the same synthesis. The stage figures are the flow's: setup at SS, hold at SS and FF after the
ECO stage, router violations after the finish stage.

=== ============================================================= ======== ======== ============ ====== =======
run change                                                        placed   routed   hold SS, FF  DRC    sinks
=== ============================================================= ======== ======== ============ ====== =======
1   first four-lane layout (ring pairs at x 230.310)              +29.8    +21.8    +33.2, +12.9 1,231  \-
2   ring pairs on a 0.432 um grid (x 230.256)                     \-       stopped  \-           756    \-
3   ring pairs at the three-lane phase (x 225.072), rst_core_n    \-       stopped  \-           \-     \-
    east of the north band
4   port path kept below a shared repair buffer                   \-       +23.9    +36.6, +10.2 0      33
5   no gate copies after the clone stage                          \-       +23.9    \-           0      33
6   no logic rewrites after the clone stage                       +30.3    \-       \-           \-     \-
7   reset pin registers held below their pins (32061ec)           +24.5    +23.8    +23.9, +13.2 0      32
=== ============================================================= ======== ======== ============ ====== =======

Run 1 left 1,231 router violations, 1,156 of them on M4 along the pin edge of every west ring memory, between the
end of its M4 supply pins and its signal pins (spacing, end-of-line and end-of-line keep-out). Release 1.1 had
routed clean with the same scripts, and only the ring column's place had changed. In run 2, one site further west,
they moved to the pin edge of the east memories (756, 142 of them shorts to VDD and VSS), and the extraction in
the detailed routing stage stopped on the shorts. The pins of a ring memory are 24 nm wide, the M5 tracks and the
core's M5 straps repeat every 10.8 um together with the sites, and the two failing places put a track or a strap
near the pins where the three-lane place did not. Run 3 keeps the three-lane phase in that period (x 225.072, east
channel 23.66 um), and from run 4 on detailed routing ended with 0 violations.

Run 3 stopped at the second stitch: a repair buffer on chain 0's last flop drove both logic and the scan output's
port buffer. The port path now starts below such a buffer.

In run 4 one flop (``p13_clockwise_rest[8]`` of lane 0) drove 33 sinks, one over the limit, from the global-route
stage on. Run 5 turned off gate copies in the repair after the clone stage and changed nothing. A comparison of its
fanout before and after the global-route repair showed the repair writing the cone anew (cells named ``remap*``),
with one more gate reading the flop. From run 6 on, the repair after the clone stage neither copies gates nor writes
logic anew. Placed setup went up from +27.7 to +30.3 ps, and the routed layout keeps 32 sinks at most. Run 6 was
stopped after the clock trees for the change of run 7.

The review of the change found ``rst_core_n`` over lane 1's frame-buffer macro, where there is no row, and its pin
register 105 um away. Run 3 moved the pin to the first slot boundary east of the north band (x 107.24), but the
placer still drew the register 114.5 um toward the lanes that it feeds. Run 7 places both reset pin registers in
the top row below their pins before global placement, 3.1 um from each pin.

Figures of run 7
----------------

The whole sign-off run rebuilds this layout from a fresh clone (Sixth whole sign-off run). Distances are from a
port to the register behind it, through buffers, by cell origin.

======================================== ==========================================
figure                                   run 7
======================================== ==========================================
cells, utilisation                       119,909, 66.7%
setup at SS, flow                        +23.8 ps
hold kept by the ECO stage, flow         +23.9 ps SS, +13.2 ps FF
hold cells                               3,378 (2,408 HB1, 358 HB2, 271 HB3, 283 HB4, 58 others)
SLVT share                               14.6%
flop fanout                              32 sinks at most
stage table                              0 misses
scan chains                              16 of 2,024 to 2,025 flops, 28,150 of 32,377 links in one leaf
clock trees                              clk_core 297.6 to 315.8 ps, clk_cfg 266.9 to 282.3 ps after CTS,
                                         two root buffers on clk_cfg (5.4 ps apart at SS, 7.1 at FF)
routed wire                              795,620 um (590,651 at three lanes)
router violations                        0
east port, pin to register               tx_data mean 5.1 um, most 6.0; tx_valid most 5.1; tx_ready most 5.8
west port, pin to register               mod_data mean 34.9 um, most 120.2; mod_valid most 108.6
reset pins to their registers            3.1 um each
======================================== ==========================================

``make hold-classes`` in the continuous-integration dry run at commit 2ae0a3e, whose layout is that of run 7, sorts
the 3,378 hold cells by the ends that they serve (a cell with ends of several classes counts in the class of most
of them):

============================== ============ ============
class                          four lanes   release 1.1
============================== ============ ============
scan links between leaves      1,265        1,160
scan links at lockup latches   17           15
frame-buffer inputs            366          492
ring inputs                    568          418
register to register           761          487
ports                          401          376
============================== ============ ============

The east port registers stand beside their pins, as the 237 ps that the port leaves inside the block asks. The west
port's registers do not: the placer put some of them up to 120 um from their pins, which the 373 ps that the port
leaves inside the block allow, and no placement rule holds them. The plan's west channel description is thus not
what the layout shows. Every slot strobe register is one register deep in every lane, and the testbench measures
the same slot-strobe-to-output delay in all four lanes (``test=slot``).

Not checked here
----------------

The drop, power, clock and electrical checks of the sign-off command ran on this layout only as part of the whole
run. The layout of run 1 passed the sign-off slack and electrical checks (36 and 13 items) and that of run 4 the
placement, grid, macros, structure, crossings and LVS checks, in runs with ``--only``; neither result is a figure
of run 7.
