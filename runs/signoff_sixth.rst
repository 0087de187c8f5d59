Sixth whole sign-off run, four lanes
====================================

``make signoff`` ran from a fresh clone of commit 8bb6209 with an empty build folder and an empty home folder,
under version 1.6d of the sign-off command: synthesis, every layout stage, the GDS and the hand-off views, then
``signoff run signoff/ulse.toml -j 4 --record --out build/signoff/ulse`` and the project's own scripts. It started
2 h 14 min into the working session and ended 4 h 2 min later. Its ``16_finish.def`` is byte for byte that of run 7
of Four lanes: synthesis and outline, built in the working tree. The sign-off command ended::

    SIGNOFF OPEN ulse (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

The build took 12 minutes, the sign-off run 3 h 29 min and the own scripts 21 minutes. The run renewed
``runs/signoff.csv`` with the four-lane figures. The make target exited with status 2, because two own scripts
failed (below).

Checks
------

Every check but rtl passed: lock, size, design, structure, crossings, placement, grid, lvs, bench (14 items),
coverage, electrical, parasitics, corners, slack (36 items), equiv, macros, power, ir, exceptions, constrained,
clocks, sdc, routing (6 items), gatesim (20 of 20), mutants (survivors 91 and 97) and drc. Antenna, frozen and
rebuilt had nothing to judge, as before. The slack check took 2,253 s, mutants 6,067 s, drc 6,121 s and rtl
11,954 s.

Timing of both modes, in ps, against release 1.1 (fifth whole run):

======== ==================== ====================
corner   setup 4 lanes (1.1)  hold 4 lanes (1.1)
======== ==================== ====================
SS       +35.2 (+34.1)        +13.2 (+32.8)
TT       +92.0 (+90.2)        +10.9 (+20.9)
FF       +119.4 (+117.8)      +7.1 (+13.4)
======== ==================== ====================

The worst setup path at SS runs from ``tx_ready[2]`` to its pin register, as at three lanes. The worst hold path at
every corner is a west port input, ``mod_data[106]`` to lane 3's ``mod_data_q[10]``. The flow's worst hold at FF
after the ECO stage was +13.2 ps by its own timing, and sign-off finds +7.1 ps on that input, so the 10 ps that
the ECO stage keeps for a flat top does not hold on the west port's inputs in sign-off's timing. The cause was not
examined. The shift mode keeps +4.73 ns of setup at
SS. The clock skew is 33.9 ps and the port skew 19.4 ps (release 1.1: 23.2 and 10.2 ps).

============================== ============== ==============
figure                         four lanes     release 1.1
============================== ============== ==============
synthesised cells              106,057        79,986
placed cells                   119,909        90,240
cell area                      21,228.2 um2   15,969.3 um2
utilisation                    66.7%          66.8%
die area                       54,504.0 um2   41,094.8 um2
wire length                    795,620 um     590,651 um
vias                           1,223,349      927,917
wire capacitance               121.6 pF       89.0 pF
power on the workload, TT      199.4 mW       150.9 mW
of it in the memories          137.7 mW       103.3 mW
static drop, VDD               1.75%          1.76%
static drop, VSS               1.62%          2.11%
line and branch coverage       100%, 97.5%    \-
============================== ============== ==============

The power is an estimate, since the memories have typical-only Liberty and their power is the configuration's
figure. The logic draws 61.6 mW against 47.6 mW at three lanes, 29% more for a third more lanes.

The drop analysis fed each rail over its 26 pin shapes on M7 and gave
1.75% on VDD (12.3 mV, at lane 3's west ring memory) and 1.62% on VSS (11.3 mV, at lane 3's east ring memory). The
VSS rail keeps 6.2 mV of its 17.5 mV share, where release 1.1 kept 2.7.

The rtl check
-------------

The check ran four readings of the RTL and took 3 h 19 min, against 2 h 4 min at three lanes. It printed 633 RTL
registers and 2,316 netlist registers without a partner, and 7 of 177 outputs, 26,173 of 29,954 next states and
384 of 2,280 macro inputs not shown equal (three lanes: 227 and 623 registers, 5 of 143 outputs, 19,522 of 23,841
next states and 284 of 1,710 macro inputs). ``scripts/unpaired_sources`` on the run's ``points.txt`` and
``final.v`` finds every one of the 1,672 register copies unpaired (387 of 1,237 at three lanes), all taking their
data from their original's source net, and 133 of their 282 originals take their data straight from a register.
The row in ``signoff/pending`` gives these figures and stays a fault of the command (Register pairing in the rtl
check), and ``make equiv-route`` proved the routed netlist, with its copies folded, equal to the RTL in this run.

Own scripts
-----------

Every own script passed but two: floorplan check of the placed layout and of the chains after the second stitch
(chains 2,024 to 2,025 flops, 11 lockups), equiv-route (1,672 copies of 282 registers folded, equivalent), the view
check's failing case, stage table (0 misses), fanout (32 sinks at most), latency (18 edges, bound 28), SLVT share
(14.6%), scan shift (16 chains), LOST saturation and the flow gate. The two misses:

- The reset simulation stopped on the port widths, because its harness still instanced three lanes. Commit 0380a3f
  sets it to four lanes, and the reset simulation then passes (504 register reads and 1,576 output samples known after
  reset) and still fails on its case.
- The view check missed 1 of 36 comparisons: at FF the timing model's setup slack of the 16 scan inputs is 212.57
  ps against the block's 222.61 ps, 10.04 ps below it, where 10 ps is allowed. The other 35 lie within 9.0 ps.
  The row ``view_check`` in ``signoff/pending`` holds it. The hand-off views and notes at four lanes follow with
  release 2.0.

Not run
-------

``make release`` was not run on this build, since the rtl item is open and the release bars allow nothing open.
