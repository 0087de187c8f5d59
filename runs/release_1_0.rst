Release 1.0
===========

Release 1.0 is commit 9d38e86. It was built as a new user would build it: a fresh clone of that commit, an empty
home folder and an empty build folder, ``make all``, and then ``make signoff`` and ``make release`` on the same
build. The two sign-off runs went side by side, each on its own output folder and four jobs::

    make signoff    signoff run signoff/ulse.toml -j 4 --record --out build/signoff/ulse, then the own scripts
    make release    signoff run signoff/ulse.toml -j 4 --release --out build/signoff/release

The build took 10 minutes, the run of ``make signoff`` 2 h 20 min and the release run 2 h 27 min, and ``make
signoff`` ended with its own scripts 2 h 42 min after the build. The build's ``final.def`` is byte for byte the
one of commit 08c13b5, so the layout is the one that the second and third whole runs judged.

Verdicts
--------

::

    make signoff   SIGNOFF OPEN ulse (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna,
                   rebuilt, levels, faults, record
    make release   SIGNOFF FAIL ulse (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna,
                   rebuilt, levels, faults

The release bars allow nothing open, so the pending rtl item fails the release run. In the run of ``make signoff``
record was not applicable, since that run wrote ``runs/signoff.csv``. The release run compared its 13 figures with
that file and passed. Every other check gave the same result in both runs and in the third whole run.

Checks
------

========================= ========================================================================================
check                     result in both runs
========================= ========================================================================================
lock, size, design        pass (79,566 cells synthesised, buffers and ties aside; die 41,095 um2)
structure, crossings      pass
bench                     pass, 10 runs
coverage                  pass, 100% of 758 lines, 99.3% of 300 branches
mutants                   pass, 29 of 30 over all modules and 18 of 20 in the control logic (survivors 18, 90, 93)
gatesim                   pass, 20 of 20
equiv                     pass, every register's next state equal to the synthesised netlist's
rtl                       fail, see below
placement, grid, macros   pass (105,940 cells, utilisation 70.0%)
drc, lvs, routing         pass (no judged marker, no open, no short, no router violation)
parasitics, electrical,   pass
corners
slack                     pass, 36 items (table below)
clocks                    pass (clock skew 20.3 ps, port skew 9.0 ps, clock slew 23.9 ps)
sdc, constrained,         pass
exceptions
power                     pass, 151.5 mW on ``test=workload`` at TT, of it 103.3 mW in the memories (estimate)
ir                        pass, 1.76% on VDD and 2.11% on VSS
goals                     pass (12 cycles per output sample, die area at most 41,095 um2)
========================= ========================================================================================

Timing of the functional mode, in ps, the same in both runs:

======== ======== ========
corner   setup    hold
======== ======== ========
SS       +26.6    +28.9
TT       +85.2    +17.2
FF       +114.2   +11.0
======== ======== ========

In the shift mode setup is +4.77 ns at SS and +4.87 ns at FF, and hold equals the functional mode's.

The rtl check
-------------

Without a retimed list the check paired too few registers, and it did not pair the same number twice on the same
build:

======================= ============ ============= ================================== =============== =========
run                     RTL only     netlist only  registers whose next state differs outputs differ  time
======================= ============ ============= ================================== =============== =========
``make signoff``        195          591           19,550 of 23,872                   5 of 143        8,374 s
``make release``        227          621           19,513 of 23,843                   5 of 143        8,787 s
======================= ============ ============= ================================== =============== =========

Both runs read the same RTL and the same ``final.def``, so the pairing of the check does not repeat. Clocks and
resets of every paired register were proved equal to the RTL. The routed netlist is proved equal to the RTL by
``make equiv-route`` (register copies folded first), which stands in for the check (Register pairing in the rtl
check).

Own scripts
-----------

``make signoff`` then ran the project's scripts, and every one passed (exit 0 for the whole target):

=============================== ==================================================================================
script                          result
=============================== ==================================================================================
``scripts/floorplan_check``     pass (one frame-buffer row, taps within 24.9 um, 16 chains of 1519 and 1520 flops)
``make equiv-route``            1,237 copies of 206 registers folded; routed netlist equivalent to the RTL
``make test-view-check``        the view check fails on a model without ``tx_data[0]``'s arcs, as it must
``scripts/stage_table``         every stage closes, lane pipeline 26.6 to 79.2 ps (``runs/stage_table.rst``)
``scripts/fanout``              worst 32 sinks, no flop over 32 (``runs/fanout.rst``)
``scripts/latency``             frame-buffer read to ring write 18 edges, bound 28
``scripts/slvt_share``          7,868 of 105,940 cells SLVT, 7.4%
``scripts/scan_shift``          16 chains, 24,310 scan flops, every chain shifts 64 bits after its length
``scripts/reset_sim``           378 register reads and 936 output samples known after reset
``scripts/lost_saturation``     788,931 cycles, LOST holds at 65,535
``scripts/flow_gate``           legal, supplies connected, no unrouted net, no router violation, setup +25.3 ps,
                                hold +29.8 ps (SS) and +11.6 ps (FF)
``scripts/view_check``          0 misses in 106 s: the models agree with the block within 8.2 ps at SS (-8.2 to
                                +5.7 ps) and 2.6 ps at FF
=============================== ==================================================================================

The stage and fanout tables and the pictures in ``runs/`` are of this layout.

Against the third run
---------------------

The third whole run (commit 9fb1348) judged the same layout with 58 register patterns listed as retimed and ended
in SIGNOFF PASS. Release 1.0 differs from it only in the configuration of the rtl check, the view check among the
own scripts, the integration notes and the plan. No figure of the sign-off runs moved: the 13 recorded figures of
``runs/signoff.csv`` are those of the third run.
