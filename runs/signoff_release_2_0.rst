Release 2.0 sign-off run
========================

``make signoff`` ran from a fresh clone of commit 6103ce2 with an empty build folder and an empty home folder,
under version 1.6d of the sign-off command: synthesis, every layout stage, the GDS and the hand-off views, then
``signoff run signoff/ulse.toml -j 4 --record --out build/signoff/ulse`` and the project's own scripts. It started
1 h 6 min into the working session and took 2 h 23 min in all, with a continuous-integration dry run beside it for
its first 24 minutes. Its ``final.def`` is byte for byte that of the build of commit 8eba33c, on which the hand-off
notes and the records of this release were measured. The sign-off command ended::

    SIGNOFF OPEN ulse (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

Every own script passed, and the make target exited with status 0. The run renewed ``runs/signoff.csv``.

Checks
------

Every check but rtl passed: lock, size, design, structure, crossings, placement, grid, lvs, equiv, electrical,
parasitics, slack (36 items), corners, coverage, power, macros, bench (15 items), exceptions, constrained, clocks,
sdc, ir, gatesim (22 items), routing, drc and mutants (survivors 91 and 97). Antenna, frozen and rebuilt had nothing
to judge, as before. The rtl check took 6,803 s, mutants 3,417 s and drc 3,379 s.

Timing of both modes, in ps, against the sixth whole run:

======== ======================= =======================
corner   setup, release 2.0      hold, release 2.0
         (sixth run)             (sixth run)
======== ======================= =======================
SS       +30.9 (+35.2)           +27.1 (+13.2)
TT       +90.8 (+92.0)           +21.5 (+10.9)
FF       +121.2 (+119.4)         +11.5 (+7.1)
======== ======================= =======================

The worst setup path at SS and TT runs from ``tx_ready[1]`` to its pin register, and at FF from ``tx_ready[2]``.
The worst hold at FF is the ``tx_slot`` input into ``tx_slot_q`` (+11.5 ps), and at SS a scan input into
``lane_stripe[2].u_lane.u_fb_read.p04_taps[100]`` (+27.1 ps). The ECO stage's 10 ps thus holds in sign-off's timing
at SS and FF on every interface. The flow read +11.4 ps at FF after the ECO stage, and the flow gate +11.7 ps.
The shift mode keeps +4.75 ns of setup at SS. The clock skew is 26.6 ps and the port skew 12.6 ps (sixth run: 33.9
and 19.4 ps).

============================== ============== ==============
figure                         release 2.0    sixth run
============================== ============== ==============
synthesised cells              106,057        106,057
placed cells                   120,981        119,909
hold cells                     4,125          3,378
cell area                      21,380.5 um2   21,228.2 um2
utilisation                    67.0%          66.7%
die area                       54,504.0 um2   54,504.0 um2
wire length                    809,133 um     795,620 um
vias                           1,240,400      1,223,349
wire capacitance               125.5 pF       121.6 pF
power on the workload, TT      201.0 mW       199.4 mW
of it in the memories          137.7 mW       137.7 mW
static drop, VDD               1.75%          1.75%
static drop, VSS               1.62%          1.62%
line and branch coverage       100%, 99.4%    100%, 97.5%
============================== ============== ==============

The power and the drop are estimates, since the memories have typical-only Liberty and their power is the
configuration's figure. The drop analysis fed each rail over its 26 pin shapes on M7 and found its worst at lane
3's ring memories (12.3 mV on VDD, 11.3 mV on VSS).

::

    PASS  slack        36 of 36 items passed, 1334 s
    PASS  ir           2 of 2 items passed, 2355 s
    PASS  mutants      2 of 2 items passed, 3417 s
    OPEN  rtl          3 of 6 items passed, 6803 s
    figures: bench_cycles_per_output_sample=12 synth_cells=1.0606e+05 die_area_um2=54504 core_area_um2=52464
    cell_area_um2=21380 wire_length_um=8.0913e+05 power_mw=201.03 period_ns=0.678 setup_slack_ns=0.030878
    hold_slack_ns=0.011498

The rtl check
-------------

The check printed 300 RTL registers and 822 netlist registers without a partner, and 8 of 177 outputs, 26,558 of
31,749 next states and 384 of 2,280 macro inputs not shown equal (sixth run: 633 and 2,316 registers, 7 of 177
outputs, 26,173 of 29,954 next states, 384 of 2,280 macro inputs). It paired 1,170 of the 1,682 register copies
this time, where the sixth run paired none. ``scripts/unpaired_sources`` on the run's ``points.txt`` and
``final.v`` finds the other 512 copies unpaired, every one taking its data from its original's source net, and 419
of the 822 unpaired netlist registers read an unpaired register::

    unpaired_sources: 1682 copies of 282 registers, 1170 paired, 512 unpaired; 1682 take their data from their
    original's source net, 0 originals have both paired and unpaired copies
    unpaired_sources: 822 unpaired netlist registers: copy, cone all paired 387; lockup latch, cone all paired 10;
    other, cone all paired 6; reads an unpaired register 419

The row in ``signoff/pending`` keeps its ``tool:`` reason with these figures (Register pairing in the rtl check),
and ``make equiv-route`` proved the routed netlist, with its 1,682 copies of 282 registers folded, equal to the
RTL in this run.

Own scripts
-----------

Every own script passed: the floorplan check of the placed layout and of the chains after the second stitch,
equiv-route, the view check's failing case, stage table (0 misses, lane stages 33.4 to 100.4 ps), fanout (32 sinks
at most, 0 of 32,403 flops over), latency (18 edges, bound 28), SLVT share (16.5%), scan shift (16 chains of 2,025
to 2,026 flops, 32,403 scan flops), reset simulation (504 register reads and 1,576 output samples known after
reset), LOST saturation, the flow gate (setup +31.1 ps at SS, hold +25.4 ps at SS and +11.7 ps at FF, 0 router
violations) and the view check, which passed all 36 comparisons at SS and FF, the largest difference being
-3.5 ps on the scan inputs' setup at SS. The view check row left ``signoff/pending`` with this run.

Not met
-------

``make release`` ran the release bars on the same build after the run, in 2 h 5 min, and ended::

    SIGNOFF FAIL ulse (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels,
    faults

The rtl check failed there with 26,477 of 31,707 next states not shown equal, the open row above. The layout holds
4,125 hold cells where at most 4,000 are allowed (Hold repair in the ECO stage). ``signoff/pending``
lists it.
