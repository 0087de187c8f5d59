Hold cells at four lanes against release 1.1
============================================

The four-lane layout of run 7 (Four lanes: synthesis and outline) holds 3,378 hold cells against 2,948 in release
1.1. Two classes grew more than the others: the ring inputs from 418 to 568 cells and the register-to-register ends
from 487 to 761. The layout measured here is the build of commit 9255f17, whose stage figures and hold cells are
those of run 7. ``make hold-classes`` and ``make clock-report`` ran on it, and the flow's timing was read in a
session of its own on ``16_finish.odb`` with ``16_finish.spef`` (``flow/scenes.tcl``, FF for hold, SS for setup).
Arrivals are those of the rising edge at the clock pins. Skew is the capture clock's late arrival less the launch
clock's early arrival, less the common path's pessimism, as in Hold-buffer recovery (release 1.1).

==================== ============ ======= ====== ========== ======= ====== ======
class                layout       cells   ends   cells/end  slack   skew   rest
==================== ============ ======= ====== ========== ======= ====== ======
ring input           four lanes   568     480    1.18       -6.9    17.1   10.2
ring input           release 1.1  418     360    1.16       -5.4    14.7   9.3
register to register four lanes   761     1,367  0.56       +32.3   17.0   49.3
register to register release 1.1  487     1,200  0.41       +34.4   17.8   52.1
frame-buffer input   four lanes   366     619    0.59       -6.1    7.6    1.5
frame-buffer input   release 1.1  492     735    0.67       +3.9    -1.7   2.3
==================== ============ ======= ====== ========== ======= ====== ======

Slack, skew and rest are means in ps over the ends at FF after the clock trees and before any hold repair, on
placement estimates.

Ring inputs
-----------

Every lane has 120 ring inputs that need hold cells, at three lanes as at four, and each takes 1.18 cells against
1.16. The class grew with the fourth lane, and 418 x 4 / 3 = 557 of its 568 cells are accounted for that way. The
cause is the one that release 1.1 left in place. A ring macro's clock buffer hangs on the net that drives its
nearest leaf buffer, so the macro is clocked with the leaves and not ahead of the registers that launch into it.
On the routed layout the ring clocks arrive 8.6 ps after their launch registers at FF (14.8 ps at SS), and the
5% derates on the clock paths that the two do not share add the rest of the 17.2 ps skew. The mean skew is 2.4 ps
above release 1.1's. The address and enable inputs would need cells even with no
skew, because the macro's hold time takes their whole path (rest about -9 ps), while the write data keep about
17 ps of rest and need cells only because of the skew.

The clock structure can take that skew out, at a price in setup. With each ring macro's buffer moved one tree
level up, in a session on ``11a_restitch.odb`` with placement estimates, the ring inputs below 10 ps of hold at FF
fell from 470 to 176 and the worst write data setup at SS from +55.5 to +25.6 ps. The routed layout keeps +39.9 ps
there, so the same move would leave about +10 ps, below the 20 ps that the global-route stage aims at. Two levels
up leave 43 ends below 10 ps and a write data setup of -20.2 ps. The ring clock was therefore left where it is.

Register to register
--------------------

The fourth lane explains 487 x 4 / 3 = 649 cells. The other 112 do not come from a larger mean skew, which is
17.0 ps against 17.8 ps. Of the 761 cells, 249 came from the repair after the clock trees, 275 from the global
routes and 237 from the ECO stage, and the worst end of a global-route or ECO cell kept 16 to 18 ps of hold on the
estimates after the clock trees. Those ends lost that margin between the estimate and the extraction. Of these
512 later cells, 231 serve ends whose launch and capture clocks share little or none of the tree (gated leaves,
and the crossings into ``clk_cfg``), and there the skew grew by 3.4 and 6.2 ps from the estimate to the routed
layout, while it fell by 1.4 ps between free leaves. The cells sort as follows by where the launch and capture
clocks come from, with the skew of each cell's worst end:

=============================== ===== ====== ====== ===== ============== ============= ========== ==========
launch to capture               cells trees  global ECO   skew estimated skew routed    common ps  capture
                                             routes                                                later ps
=============================== ===== ====== ====== ===== ============== ============= ========== ==========
free leaf to free leaf          476   195    121    160   19.4           18.0          8.4        2.9
free leaf to gated leaf         132   29     69     34    25.8           29.2          4.3        9.9
clk_core to clk_cfg             135   7      85     43    20.7           26.9          0.0        2.6
clk_cfg to clk_core             18    18     0      0     32.4           22.2          0.0        -2.0
=============================== ===== ====== ====== ===== ============== ============= ========== ==========

Common is the common path's pessimism that the check gives back, and capture later is the capture clock's
midway arrival after the launch clock's, both routed at FF. The crossings into ``clk_cfg`` are the shadow's
``commit_pending`` and ``command_read_data`` registers, launched from each lane's sequencer. The tree stage
balances ``clk_cfg`` against ``clk_core`` on placement estimates and left ``clk_cfg`` 7.1 ps ahead at FF and
5.4 ps at SS. On the extracted wires ``clk_cfg`` arrives after ``clk_core``, by 2.3 ps at FF and 7.9 ps at SS:

::

    mean arrival of clk_core after clk_cfg: 27.6 ps at ss, 23.2 ps at ff
    with 2 buffers at the clk_cfg root: 5.4 ps at ss, 7.1 ps at ff
    clock_report: clk_cfg registers' mean minus clk_core registers' mean +2.3 ps      (ff, routed)
    clock_report: clk_cfg registers' mean minus clk_core registers' mean +7.9 ps      (ss, routed)

The gated ends are the context registers ``main_q`` and ``phase_q``. Their clock gate hangs on a leaf net with
two buffer levels of its own below it, so they are clocked 9.9 ps after the sequencer registers that write them,
and their branch leaves the sequencer's near the root.

Both are skews that the clock structure can remove, and neither is a small change. Balancing the two clocks on
routed wires, or on the estimates with an allowance for the 9 to 13 ps by which extraction moves ``clk_cfg``,
would give the crossings back about 10 ps at FF. Without the second buffer at the ``clk_cfg`` root, the estimates
of the tree stage put ``clk_cfg`` about 7.5 ps ahead on the routed wires at both corners, as far off balance as it
is now the other way, so the 18 cells of the crossings into ``clk_core`` would grow. A gate hung one level higher,
or its subtree built to the depth of the free leaves, would take about 10 ps off the gated ends. No flow change
was made, because each needs a routed run to weigh the cells saved against the setup and the crossings lost.

Other classes
-------------

The frame-buffer inputs fell from 492 to 366 cells. The scan links between leaves grew from 1,160 to 1,265, in
proportion to the links, and the ports from 376 to 401, of which 237 serve the west port's pin registers.

Not checked
-----------

No layout was routed for this record. The ring clock move was timed only on placement estimates before hold
repair. Why extraction puts ``clk_cfg`` later than its estimate (the clock wires are estimated on M5) was not
examined, and the setup of the paths into the gated context registers was not measured. Release 1.1's layout was
not rebuilt, so its columns are those of Hold-buffer recovery (release 1.1), and its cells by stage and by clock
pair are not known. Which cells make up the 112 beyond the fourth lane is therefore not certain, and the clock
pairs whose skew grew on extraction are only the likeliest.
