Fourth whole sign-off run
=========================

``make signoff`` ran from a fresh clone of commit 01df3d2 with an empty build folder and an empty home folder,
under version 1.6d of the sign-off command: synthesis, every layout stage, the GDS and the hand-off views, then
``signoff run signoff/ulse.toml -j 4 --record --out build/signoff/ulse`` and the project's own scripts. It started
four minutes into the working session and ended 2 h 52 min later with exit status 0::

    SIGNOFF OPEN ulse (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

The build took 7 minutes, the sign-off run 2 h 25 min and the own scripts 20 minutes. Commit 01df3d2 changed no
input of the flow or of the checks since release 1.0, and the layout is the one of commit 08c13b5: every figure of
the stage reports, of the 13 recorded figures in ``runs/signoff.csv`` and of the own scripts equals the one of
release 1.0. The run repeated the rtl item under the newer command, as its pending row asks.

Checks
------

Every check but rtl passed as in release 1.0 (Release 1.0 gives each check's figures): lock, size, design,
structure, crossings, bench (10 runs), coverage, mutants (survivors 18, 90 and 93), gatesim (20 of 20), equiv,
placement, grid, macros, drc, lvs, routing, parasitics, electrical, corners, slack (36 items), clocks, sdc,
constrained, exceptions, power (151.5 mW at TT, an estimate), ir (1.76% on VDD, 2.11% on VSS) and goals. The drc
check took 5,231 s and rtl 8,685 s of the run.

Timing of the functional mode, in ps:

======== ======== ========
corner   setup    hold
======== ======== ========
SS       +26.6    +28.9
TT       +85.2    +17.2
FF       +114.2   +11.0
======== ======== ========

The rtl check
-------------

::

    OPEN  rtl          3 of 6 items passed, 8685 s
            fail outputs: 5 of 143 outputs differ from the RTL: tx_valid[1], tx_valid[2], mod_ready[0], ...
            fail registers: 19480 of 23841 registers' next states differ from the RTL: ...
            fail macros: 284 of 1710 macro inputs differ from the RTL: ...
            note: 227 registers of the RTL have no partner: ...
            note: 623 registers of the final netlist have no partner: ...

The newer command paired as many registers as the older one did on this layout (195 to 235 RTL registers without
a partner in five runs). Its ``points.txt`` showed why: 387 of the 1,237 register copies of the clone stage are
left unpaired although each takes its original's data, and the registers that read them follow (Register pairing
in the rtl check). The pending row now gives that cause.

Own scripts
-----------

Every own script passed with the figures of release 1.0: floorplan and scan check, ``make equiv-route`` (1,237
copies of 206 registers folded, routed netlist equivalent to the RTL), ``make test-view-check``, the stage table
(26.6 to 79.2 ps), fanout (worst 32 sinks), latency (18 edges, bound 28), SLVT share (7.4%), scan shift (16
chains of 1519 and 1520 flops), the four-state reset simulation, LOST saturation, the flow gate and the view check
(0 misses).

Not run
-------

``make release`` was not run at this commit. The release bars allow nothing open, so it would fail on rtl as it
did for release 1.0.
