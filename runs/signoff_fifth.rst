Fifth whole sign-off run and release 1.1
========================================

``make signoff`` ran from a fresh clone of commit 31c003c with an empty build folder and an empty home folder,
under version 1.6d of the sign-off command: synthesis, every layout stage, the GDS and the hand-off views, then
``signoff run signoff/ulse.toml -j 4 --record --out build/signoff/ulse`` and the project's own scripts. It started
51 minutes into the working session and ended 2 h 32 min later. The sign-off command ended::

    SIGNOFF OPEN ulse (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

The build took 8 minutes, the sign-off run 2 h 4 min and the own scripts 20 minutes. The make target exited with
status 2, because the view check failed (below).

The layout is that of Hold-buffer recovery: the chains stitched again along the clock trees, the frame-buffer
macros clocked two levels above the leaves, and hold repair with the HB cells. Its ``16_finish.def`` is byte for
byte the one that the working tree built before the commit. The run renewed ``runs/signoff.csv``.

Checks
------

Every check but rtl passed: lock, size, design, structure, crossings, bench (14 items), coverage, mutants
(survivors 18, 90 and 93, as in release 1.0), gatesim (20 of 20), equiv, placement, grid, macros, drc (0
violations), lvs, routing (0 router violations), parasitics, electrical, corners, slack (36 items), clocks, sdc,
constrained, exceptions, power, ir and goals. The rtl check took 7,467 s, drc 4,332 s and mutants 4,463 s.

Timing of the functional mode, in ps, against release 1.0:

======== ================== ==================
corner   setup 1.1 (1.0)    hold 1.1 (1.0)
======== ================== ==================
SS       +34.1 (+26.6)      +32.8 (+28.9)
TT       +90.2 (+85.2)      +20.9 (+17.2)
FF       +117.8 (+114.2)    +13.4 (+11.0)
======== ================== ==================

The worst setup path at SS runs from ``tx_ready[2]`` to its pin register, and the worst hold path at TT and FF is a
scan link between two phase registers of one user context (``g_user[11].phase_q[19]`` to ``phase_q[28]``). The
shift mode keeps +4.76 ns of setup at SS. The clock skew is 23.2 ps and the port skew 10.2 ps (release 1.0: 20.3
and 9.0 ps).

============================== ============== ==============
figure                         release 1.1    release 1.0
============================== ============== ==============
placed cells                   90,240         105,940
cell area                      15,969.3 um2   17,231.2 um2
utilisation                    66.8%          70.0%
wire length                    590,651 um     536,495 um
vias                           927,917        956,867
power on the workload, TT      150.9 mW       151.5 mW
of it in the memories          103.3 mW       103.3 mW
static drop, VDD               1.76%          1.76%
static drop, VSS               2.11%          2.11%
============================== ============== ==============

The power is an estimate, since the memories have typical-only Liberty and their power is the configuration's
figure. It fell by 0.5 mW. The logic's share fell from 48.2 mW to 47.6 mW, most of it in combinational cells
(14.88 to 14.30 mW), where the hold cells count. The scan wire between flops grew from 33,589 um to 103,461 um, and
the routed wire capacitance from 78.6 pF to 89.0 pF, which loads the register outputs and takes back part of what
the hold cells cost. The VSS drop keeps 2.7 mV of its 17.5 mV share, worst at the frame-buffer clock buffer
``macro_clock_88100`` at the north end of lane 2's frame-buffer pin channel, where release 1.0 had it too.

The rtl check
-------------

The check printed the same pairing as in the fourth run: 227 RTL registers and 623 netlist registers without a
partner, and 19,522 of 23,841 next states, 284 of 1,710 macro inputs and 5 of 143 outputs not shown equal.
``scripts/unpaired_sources`` on the run's ``points.txt`` and ``final.v`` again finds 387 of the 1,237 register
copies unpaired, all copies of 121 originals whose copies are all unpaired, 91 of which take their data straight
from a register. The row stays in ``signoff/pending`` as a fault of the command (Register pairing in the rtl check),
and ``make equiv-route`` proved the routed netlist, with its copies folded, equal to the RTL in this run.

Own scripts
-----------

Every own script passed but the view check: floorplan check (chains 1519 to 1520 flops, 9 lockups), equiv-route
(equivalent), the view check's failing case, stage table (0 misses, lane pipeline stages 33.7 to 63.4 ps), fanout
(worst 32 sinks), latency (18 edges, bound 28), SLVT share (10.3%), scan shift (16 chains, 24,310 flops), reset
simulation, LOST saturation and the flow gate. The view check missed 14 of 36 comparisons, the hold of every
``clk_core`` interface::

    MISS  SS west in hold: model 11.32 ps against block 39.98 ps
    MISS  FF west in hold: model 4.29 ps against block 17.34 ps
    view_check: 14 misses in 108 s

The timing model's ``clk_core`` insertion at SS ran from 185.62 to 254.10 ps, against 214.51 to 253.81 ps in
release 1.0. The model's clock tree delays covered the memories' clock pins too, and the frame-buffer macros
now run up to 30 ps ahead of the registers, so a top that reads the model took its hold budget from a clock edge
29 ps earlier than the port registers see. With the memories' clock buffers disabled in the model's session the
early bound went back to 215.85 ps. No port path passes through a memory, so commit
527b1a0 leaves the memories' clock buffers out of the model (``flow/timing_view.tcl``). On this layout the views
were then written again and the check passed, with the largest difference -6.5 ps (south outputs, setup at SS)
and hold within 2.9 ps, and ``make test-view-check`` still failed the model without one output's arcs. No
sign-off check reads the hand-off views, so the sign-off figures above hold for commit 527b1a0.
``make check-chains``, added after commit 31c003c, passed on the same layout in the working tree.

Release run
-----------

``make release`` (``signoff run signoff/ulse.toml -j 4 --release --out build/signoff/release``) ran on the same
build of the same clone, with the renewed ``runs/signoff.csv``, after this run and beside the CI dry run. It took
1 h 54 min and ended::

    SIGNOFF FAIL ulse (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels,
    faults

Every check but rtl passed, the record check included, and the release bars fail on the open rtl item alone, as
for release 1.0.
