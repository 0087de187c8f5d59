Timing model insertion at four lanes
====================================

The view check of the sixth whole run failed on one of its 36 comparisons: the FF model gave the 16 scan inputs
212.57 ps of setup slack where the block has 222.61 ps (10.04 ps, 10 ps allowed). Every other FF input lost about
9 ps of setup and every output gained about 8.5 ps, so the error was one latency common to the model's ports, not
an arc.

Cause
-----

The check counts each budget in the top from the model's clock pin, moved by the model's clock tree path tables
(the late table for setup, the early one for hold). The block counts the same budgets from the register nearest
its tree's mean arrival. The model generator fills the tree path tables with insertions of its own, which at FF
read 173.59 ps late for clk_core at zero input transition, while the block's reference register arrives at
164.5 ps late. The top therefore took each input 9 ps later and each output requirement 9 ps earlier than the
block. The model's constraints also came before its parasitics, so the reference register was picked on
unextracted clock wires.

Fix
---

``flow/timing_view.tcl`` now reads the extracted parasitics ahead of the constraints, so that the reference
register is the one that sign-off's timing of that corner picks, and rewrites both tree path tables of each clock
pin with that register's early and late arrival at every input transition of the table's axis (rise and fall).
The arcs are left as written. The view check itself and its 10 ps tolerance are unchanged.

Results
-------

The models were written from the layout of the sixth whole run (commit 32061ec, rebuilt from commit 59059c0) and
checked against the same routed netlist and parasitics with ``scripts/view_check``. Differences are model less
block, in ps.

======= =================== ================ ===============
corner  comparison          before           after
======= =================== ================ ===============
FF      north scan in setup -10.04 (MISS)    -1.7
FF      west in setup       -9.0             -0.6
FF      west out setup      +8.5             +0.1
FF      east in hold        -2.1             -0.5
SS      south out setup     -7.7             -2.4
SS      worst of 18         7.7              2.8
FF      worst of 18         10.04            1.8
======= =================== ================ ===============

The FF log of the new model generation::

    clock tree path max clk_core at lane_stripe[2].u_lane.u_datapath.u_interp.p05_v1_q[1]$_DFF_P_/CLK:
      rise 165.11,166.01,166.64,167.77,169.45,171.90,174.83,177.39
      (was 173.59,174.46,175.07,176.16,177.81,180.21,183.14,185.66)

and the verdict of the check, run with its working folder in /tmp::

    view_check: 0 misses in 191 s, table in /tmp/vc_new/view_check.rst

The tables now describe the register from which the port budgets count, not the earliest and latest register
of the tree. A top that balances its own tree against the block's insertion balances against that register,
which is what the budgets assume. The new views have not yet been through a whole sign-off run.
