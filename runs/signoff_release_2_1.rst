Release 2.1 sign-off run
========================

``make signoff`` ran from a fresh clone of commit b1b10da with an empty build folder and an empty home folder,
under version 1.6d of the sign-off command: synthesis, every layout stage, the GDS and the hand-off views, then
``signoff run signoff/ulse.toml -j 4 --record --out build/signoff/ulse`` and the project's own scripts. It started
an hour into the working session and took 2 h 31 min in all, with a continuous-integration dry run beside it for
its first 24 minutes. Its ``final.def`` is byte for byte that of the build on which the hand-off notes, the stage and
fanout tables and the hold cell count were measured. The sign-off command ended::

    SIGNOFF OPEN ulse (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

Every own script passed except the stage table, which found stage 00 above 150 ps in three lanes, so the make
target exited with status 2. The run renewed ``runs/signoff.csv``.

Checks
------

Every check but rtl passed: lock, size, structure, design, crossings, placement, grid, lvs, bench (12 runs, among
them ``test=burst_boundary``), macros, equiv, electrical, parasitics, slack (36 items), corners, coverage, power,
exceptions, clocks, constrained, sdc, ir, routing, gatesim (24 items), drc, mutants (survivors 91 and 97) and
goals. Antenna, frozen and rebuilt had nothing to judge, as before. The rtl check took 7,280 s, mutants 3,777 s and
drc 3,686 s.

Timing of both modes, in ps, against release 2.0:

======== ======================= =======================
corner   setup, release 2.1      hold, release 2.1
         (release 2.0)           (release 2.0)
======== ======================= =======================
SS       +27.5 (+30.9)           +27.8 (+27.1)
TT       +86.7 (+90.8)           +16.9 (+21.5)
FF       +117.3 (+121.2)         +11.1 (+11.5)
======== ======================= =======================

The worst setup path at every corner runs from ``tx_ready[2]`` to its pin register. The worst hold at FF is a scan
link inside lane 0's tail store (+11.1 ps), at TT a scan link between two copies of a sequencer register, and at SS
the path from ``p05_c_q[4]`` to ``p06_c_q[4]`` in lane 2's interpolator (+27.8 ps). The ECO stage's 10 ps thus holds
in sign-off's timing at SS and FF. The flow read +11.1 ps at FF after the ECO stage, and the flow gate +11.1 ps.
The shift mode keeps +4.75 ns of setup at SS. The clock skew is 44.0 ps and the port skew 23.3 ps, against a port
skew limit of 33.9 ps (release 2.0: 26.6 and 12.6 ps).

============================== ============== ==============
figure                         release 2.1    release 2.0
============================== ============== ==============
synthesised cells              105,889        106,057
placed cells                   119,870        120,981
hold cells                     3,188          4,125
cell area                      21,206.6 um2   21,380.5 um2
utilisation                    66.6%          67.0%
die area                       54,504.0 um2   54,504.0 um2
wire length                    809,996 um     809,133 um
vias                           1,235,144      1,240,400
wire capacitance               124.1 pF       125.5 pF
power on the workload, TT      199.0 mW       201.0 mW
of it in the memories          137.7 mW       137.7 mW
static drop, VDD               1.75%          1.75%
static drop, VSS               1.62%          1.62%
line and branch coverage       100%, 99.4%    100%, 99.4%
============================== ============== ==============

The hold cells are counted by ``make hold-classes`` on the build with the same ``final.def``. The power and the drop
are estimates, since the memories have typical-only Liberty and their power is the configuration's figure. The drop
analysis fed each rail over its 26 pin shapes on M7 and found its worst at lane 3's ring memories (12.3 mV on VDD,
11.3 mV on VSS).

::

    PASS  slack        36 of 36 items passed, 1503 s
    PASS  ir           2 of 2 items passed, 2560 s
    PASS  mutants      2 of 2 items passed, 3777 s
    OPEN  rtl          3 of 6 items passed, 7280 s
    figures: bench_cycles_per_output_sample=12 synth_cells=1.0589e+05 die_area_um2=54504 core_area_um2=52464
    cell_area_um2=21207 wire_length_um=8.1e+05 power_mw=199.03 period_ns=0.678 setup_slack_ns=0.027518
    hold_slack_ns=0.011085

The rtl check
-------------

The check printed 292 RTL registers and 796 netlist registers without a partner, and 8 of 177 outputs, 26,405 of
31,668 next states and 384 of 2,280 macro inputs not shown equal. ``scripts/unpaired_sources`` on the run's
``points.txt`` and ``final.v`` finds 494 of the 1,584 register copies unpaired, every one taking its data from its
original's source net, and 392 of the 796 unpaired netlist registers read an unpaired register::

    unpaired_sources: 1584 copies of 275 registers, 1090 paired, 494 unpaired; 1584 take their data from their
    original's source net, 0 originals have both paired and unpaired copies
    unpaired_sources: 796 unpaired netlist registers: copy, cone all paired 377; lockup latch, cone all paired 9;
    other, cone all paired 18; reads an unpaired register 392

The row in ``signoff/pending`` keeps its ``tool:`` reason with these figures (Register pairing in the rtl check),
and ``make equiv-route`` proved the routed netlist, with its 1,584 copies of 275 registers folded, equal to the RTL
in this run.

Own scripts
-----------

The stage table failed with 3 misses: stage 00 keeps 212.9, 234.2 and 279.7 ps in lanes 1 to 3 against the 150 ps
limit, and 135.1 ps in lane 0 (Stage slack). ``signoff/pending`` lists it. Every other own script passed: the
floorplan check of the placed layout and of the chains after the second stitch, equiv-route, the view check's
failing case, fanout (32 sinks at most, 0 of 32,313 flops over), latency (18 edges, bound 28), SLVT share (16.5%),
scan shift (16 chains of 2,019 to 2,020 flops, 32,313 scan flops), reset simulation (504 register reads and 1,576
output samples known after reset), LOST saturation, the flow gate (setup +30.1 ps at SS, hold +27.8 ps at SS and
+11.1 ps at FF, 0 router violations) and the view check, which passed all 36 comparisons at SS and FF. Its largest
difference is the scan inputs' hold at SS, which the model reads 8.3 ps better than the block, and the other
comparisons lie within 2.9 ps.

Release bars
------------

``make release`` ran the release bars on the same build after the run, in 1 h 51 min, and ended::

    SIGNOFF FAIL ulse (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels,
    faults

The rtl check failed there with 26,354 of 31,606 next states not shown equal, the open row above.
