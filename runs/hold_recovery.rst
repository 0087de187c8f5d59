Hold-buffer recovery (release 1.1)
==================================

Release 1.0 routed 105,940 cells, and 18,651 of them were hold cells that the repair named ``holdN``: 12,907 from
the repair after the clock trees, 3,226 on the global routes and 2,518 in the ECO stage. ``make hold-classes``
(``scripts/hold_classes``) sorts every hold cell of a routed layout by the timing ends in its fanout, and times
those ends at FF in both modes on the layout after the clock trees and before any hold repair. Skew is the capture
clock's arrival after the launch clock's, less the common path's pessimism. Rest is the slack with that skew added
back, so it holds clock to output, wire and logic, less the hold time and the 8 ps uncertainty.

Release 1.0
-----------

The same two passes ran on the fourth whole run's build of the release 1.0 layout, with ``11_cts.odb`` as the
layout before repair (release 1.0 has no second stitch). Slack, skew and rest are means over the ends in ps, and
min is the worst end's slack.

====================== ======= ====== ======= ======= ====== ======
class                  cells   ends   slack   min     skew   rest
====================== ======= ====== ======= ======= ====== ======
scan link, one leaf    0       1      +48.6   +48.6   0.0    48.7
scan link, two leaves  15,314  14,135 +4.9    -21.8   12.0   16.9
scan link, lockup      21      9      -12.6   -20.1   26.4   13.8
frame-buffer input     1,720   828    -15.8   -45.7   18.4   2.5
ring input             730     360    -5.4    -28.8   14.7   9.3
register to register   302     985    +39.3   -2.4    13.0   52.3
port                   564     192    -7.3    -30.1   177.4  170.1
total                  18,651  16,510
====================== ======= ====== ======= ======= ====== ======

A port's skew and rest count from the port constraints' clock reference, so only its slack compares. Links across
clock gates fall in the two-leaf class, since a gated register's clock pin hangs on a leaf of its own.

Causes and fixes
----------------

Scan links made 82% of the hold cells. The stitch after global placement follows location, and only 8,010 of the
24,159 links between two scan cells joined flops of one clock leaf. A link between two leaves carried about 12 ps
of skew at FF, most of it the 5% derate on the stages that the two clocks do not share, against 17 ps of rest, so
with the 10 ps that the ECO stage keeps nearly every such link needed a cell. ``flow/restitch.tcl`` now stitches
each chain again after the clock trees. A chain keeps its flops, clock parts, lockup latch and ports, and each part
runs leaf by leaf and branch by branch, each branch at the mean serpentine place of its flops. 21,208 of the 24,294
links now join one leaf, and on placement estimates 184 scan inputs miss 10 ps of hold at FF. The first try at
this stage went leaf by leaf in location order and left 1,514 (3,086 links between leaves, most of them between
branches far apart). Sorting runs of eight leaves from the latest clock to the earliest left 1,398, because the
derate on unshared stages, not the nominal arrival, makes most of the skew. The scan wire between flops grew from
33,589 um to 103,461 um, and routing still ended without overflow or violation.

The frame-buffer inputs needed two to four cells each. The macro's clock buffer hung on the net that drives the
nearest leaf buffer and drives a pin that loads like some fifty registers, so the macro was clocked about 18 ps
after the registers that launch into it, and the inputs need about 40 ps of hold at FF. ``flow/cts.tcl`` now hangs
the buffer two tree levels higher, which clocks the macro up to 30 ps ahead of those registers in lanes 0 and 1 and
level with them in lane 2. The write side keeps its setup (worst input +288.5 ps at SS before, +290.8 ps after,
the flow's timing of the routed layouts) and the read side gains (+201.6 to +224.6 ps). Three levels up was worse.
That net is a long trunk, so the macro's buffer lengthened it, the macro was clocked later than from two levels,
and every register under the trunk moved about 30 ps later. The ring macros keep their clock, since their
read-add-write stage keeps only 26 to 39 ps of setup at SS.

Hold repair may now use HB1xp67 to HB4xp67, which give the most delay for their area (HB4xp67 about 35 ps at FF
for the area of a BUFx4, which gives 19 ps). Every other repair keeps them barred with the other xp cells. With
the longer cells, hold repair after the clock trees took the worst setup slack from +25.5 ps to +6.0 ps, so it now
keeps the setup margin, and the global-route stage aims setup at 20 ps. The hold margins stay as they were: 5 ps
on placement estimates, 8 ps on global routes and the 10 ps of the ECO stage at SS and FF on extracted wires.

Runs
----

Each row was routed from the same synthesis and placement, at eight threads. The flow's figures are on extracted
wires after the ECO stage. Rows A to D use the HB cells and the second stitch. A and B take the leaves in location
order, C and D in tree order. The frame-buffer clocks hang two levels up in A, B and D, three in C. From B on, hold
repair keeps the setup margin and the global-route stage aims setup at 20 ps. Only D was committed (31c003c).

======================= ======= ====== ====== ======= ====== =====
layout                  cells   hold   util   setup   hold   SLVT
                                cells         SS      FF
======================= ======= ====== ====== ======= ====== =====
release 1.0 (08c13b5)   105,940 18,651 70.0%  +25.4   +11.6  7.4%
A                       92,635  5,292  67.2%  +19.4   +13.9  9.6%
B                       92,613  5,289  67.1%  +25.2   +14.0  11.0%
C                       90,224  2,900  67.0%  +31.8   +14.0  13.0%
D, release 1.1          90,240  2,948  66.8%  +33.3   +13.7  10.3%
======================= ======= ====== ====== ======= ====== =====

C has 48 fewer hold cells than D, but it clocks the frame buffers later than two levels do and moves a whole
subtree of registers, so D was kept.

Release 1.1
-----------

``make hold-classes`` on the layout of commit 31c003c:

====================== ======= ====== ======= ======= ====== ======
class                  cells   ends   slack   min     skew   rest
====================== ======= ====== ======= ======= ====== ======
scan link, one leaf    0       0
scan link, two leaves  1,160   1,134  +13.1   -4.1    8.9    22.0
scan link, lockup      15      13     -3.8    -19.6   22.2   18.3
frame-buffer input     492     735    +3.9    -32.5   -1.7   2.3
ring input             418     360    -5.4    -29.3   14.7   9.3
register to register   487     1,200  +34.4   -0.0    17.8   52.1
port                   376     195    -12.3   -43.0   181.9  169.6
total                  2,948   3,637
====================== ======= ====== ======= ======= ====== ======

Of the 2,948 hold cells, 1,161 come from the repair after the clock trees, 853 from the global routes and 934
from the ECO stage, and 2,877 are HB cells (2,241 HB1xp67). Of the 1,134 scan inputs between leaves that got a
cell, 326 join sibling leaves and 808 leaves of different branches, and none is captured on a leaf below its
launch leaf.

.. image:: routed_1_1.png
   :width: 480

Not done or not checked
-----------------------

- The register-to-register class grew from 302 to 487 cells. Most of its ends are now the data inputs of gated
  context registers (``main_q``, ``phase_q``) and the sequencer's ``commit_ack_q``, where release 1.0 had the write
  side's ``word_q``. The ends below 10 ps before repair are as many as before (88, release 1.0 87), and the
  context ends listed keep 16 to 18 ps, so they count here only because a cell counts in the class of most of its
  ends. Why more cells serve these ends was not examined further.
- The ring inputs (418 cells) and the port registers (376) were left as they were. The ring's clock has no setup
  to give, and the port registers sit at the mean clock arrival that the port budgets count from.
- The frame-buffer inputs keep 492 cells. Lane 2's macros gained no advance, and the advance at SS was not
  measured apart from the sign-off clock figures.
- The hold margins on estimated wires stay at 5 and 8 ps. A scratch run of layout D with 0 ps after the clock
  trees and 4 ps on global routes, after commit 31c003c, ended with 2,967 hold cells (1,166, 948 and 853 by stage)
  against 2,948, setup +27.6 ps and hold +13.2 ps at FF, because an HB1xp67 gives more delay than the margins
  differ. The ECO stage still adds about 900 cells where extraction takes the estimated slack below 10 ps.
- HB cells had been barred with the other xp cells for pin access. The router left no violation with 2,877 of
  them, and in the fifth whole sign-off run DRC found no violation and LVS passed.
- The earlier frame-buffer clocks pulled the timing models' ``clk_core`` insertion down by 29 ps, and the view
  check of the fifth whole run failed on it. The models now leave the memories' clock buffers out (Fifth whole
  sign-off run and release 1.1).
- A third review of the changed clock structure and scan stitching is in the review table (C1 to C3). Its case C1,
  links into a clock gate's leaf, was measured rather than changed.

Sign-off
--------

The fifth whole sign-off run on this layout ended SIGNOFF OPEN with only the rtl item open, as release 1.0 did.
Setup at SS is +34.1 ps (release 1.0: +26.6 ps) and hold at FF +13.4 ps (+11.0 ps). The block has 90,240 cells at
66.8% utilisation (105,940 at 70.0%), and draws 150.9 mW on the workload at TT (151.5 mW), of which the memories'
estimated 103.3 mW is unchanged. The static drop is 1.76% on VDD and 2.11% on VSS, as before.
