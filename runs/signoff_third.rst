Third whole sign-off run
========================

``make signoff`` ran from a fresh clone of commit 9fb1348 with an empty build folder and an empty home folder:
synthesis, every layout stage, the GDS and the hand-off views, then the whole sign-off run (``signoff run
signoff/ulse.toml -j 4 --record``, run ``ulse``) and the project's own scripts. It started 36 minutes into the
working session, and the whole run ended in::

    SIGNOFF PASS ulse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The build took 12 minutes and the sign-off run 2 h 20 min at four jobs. The routed layout is byte for byte the one
of commit 08c13b5 (the same ``final.def``), so the figures below are those of the layout that the second run
judged. The configuration still listed 58 register patterns under ``[[retimed]]``. That list was withdrawn after
this run (Register pairing in the rtl check), so this run is not the one that signs the block off.

Checks
------

========================= ========================================================================================
check                     result
========================= ========================================================================================
lock, size, design        pass (79,566 cells synthesised, buffers and ties aside; die 41,095 um2, at most 41,095)
structure, crossings      pass
bench                     pass, 10 runs
coverage                  pass, 100% of 758 lines, 99.3% of 300 branches (``ulse_shadow.v`` 214 and 227 open)
mutants                   pass, 29 of 30 over all modules and 18 of 20 in the control logic (survivors 18, 90, 93)
gatesim                   pass, 20 of 20 (every run on the synthesised and the final netlist, from three random
                          starts and from all ones)
equiv                     pass, 24,325 of 24,325 registers' next states proved equal to the synthesised netlist
rtl                       pass, 7 of 7, with 5,460 of 74,147 compare points resting on 20,000 random cycles
                          (8,451 s)
placement, grid, macros   pass
drc, lvs, routing         pass (no judged marker, no open, no short, no router violation)
parasitics, electrical    pass (worst slew 192 ps at SS against 320)
slack, corners            pass, 36 items, both modes at SS, TT and FF
clocks                    pass (clock slew 23.9 ps at TT; port skew 8.3 to 9.0 ps on clk_core, 2.9 to 5.8 ps on
                          clk_cfg)
sdc, constrained,         pass
exceptions
power                     pass, 151.5 mW on ``test=workload`` at TT
ir                        pass, 1.76% on VDD and 2.11% on VSS
goals                     pass (12 cycles per output sample, die area)
record                    13 figures written to ``runs/signoff.csv``
frozen, antenna, rebuilt, not applicable
levels, faults
========================= ========================================================================================

Timing of the functional mode, in ps:

======== ======== ======== ============================================================
corner   setup    hold     worst hold path
======== ======== ======== ============================================================
SS       +26.6    +28.9    interpolator stage register to its neighbour
TT       +85.2    +17.2    scan link between two shadow registers
FF       +114.2   +11.0    scan link between two shadow registers
======== ======== ======== ============================================================

The worst setup path at every corner runs from the ``tx_slot`` pin to its pin register. In the shift mode setup is
+4.77 ns at SS and hold equals the functional mode's.

Own scripts
-----------

``make signoff`` then ran the project's scripts, and every one passed (``make signoff`` exit 0, 2 h 54 min in
all):

=============================== ==================================================================================
script                          result
=============================== ==================================================================================
``scripts/floorplan_check``     pass (one frame-buffer row, taps within 24.9 um, 16 chains of 1519 and 1520 flops)
``make equiv-route``            1,237 copies of 206 registers folded; routed netlist equivalent to the RTL
``scripts/stage_table``         every stage closes, lane pipeline 26.6 to 79.2 ps (``runs/stage_table.rst``)
``scripts/fanout``              worst 32 sinks, no flop over 32 (``runs/fanout.rst``)
``scripts/latency``             frame-buffer read to ring write 18 edges, bound 28
``scripts/slvt_share``          7,868 of 105,940 cells SLVT, 7.4%
``scripts/scan_shift``          16 chains, 24,310 scan flops, every chain shifts 64 bits after its length
``scripts/reset_sim``           378 register reads and 936 output samples known after reset
``scripts/lost_saturation``     788,931 cycles, LOST holds at 65,535
``scripts/flow_gate``           legal, supplies connected, no unrouted net, no router violation, setup +25.3 ps,
                                hold +29.8 ps (SS) and +11.6 ps (FF)
=============================== ==================================================================================

Against the earlier runs
------------------------

================================ ================= ================= =================
figure                           first run         second run        third run
================================ ================= ================= =================
commit of the layout             e0c53fc           08c13b5           08c13b5 (9fb1348)
verdict                          none (stopped     FAIL (testbench   PASS
                                 before rtl)       unfinished)
setup at SS                      +27.3 ps          +26.6 ps          +26.6 ps
hold at FF                       +5.0 ps           +11.0 ps          +11.0 ps
static drop VDD / VSS            5.77% / 4.54%     1.76% / 2.11%     1.76% / 2.11%
power on the workload            151.3 mW          151.5 mW          151.5 mW
rtl check                        not ended         8,990 s           8,451 s
whole run                        not ended         2 h 30 min        2 h 20 min
================================ ================= ================= =================

Mutant 18
---------

Survivor 18 of the draw over all modules inverts the write clock of lane 0's ring bank 1, so that the macro takes
every write half a cycle early. Write enable, address and data come from registers on the rising edge, so the row
still receives the same word. A sample's ring read falls on the edge at which the sample two places earlier
writes, so only that read can see the early write, and only when both samples share a row (a burst switch with an
offset step of 62, or a window switch with user 0's offset 2 below user 11's). Then ``line_hit_2`` makes
``p17_ring_read`` take ``p18_ring_copy`` and drop the memory word (``rtl/ulse_ring.v``, lines 189 and 190). The
drain reads rows that the current window never writes and clears a row only after reading it, and the sweep
writes while no read is issued.

With the clock inverted in a scratch copy of the RTL, a scratch counter saw 18 such reads on that bank in a
workload with forwarding pairs on every lane. Under the mutant all 18 returned the new word, and all 18 were
replaced by the copy. Every output port matched the unmutated design in every cycle of the eleven bench runs. The
mutant is thus equivalent at the ports in a simulation without delays, and no test at the ports can catch it. It
stays a listed survivor. In silicon the fault would show as a half-cycle timing loss on the write, which no
simulation here covers.

Unchecked and open
------------------

- The rtl check passed only through the retimed list, and 5,460 compare points rested on random cycles.
- The bench's workload asks for forwarding pairs on lanes 2 and 3 (``4'b1100``), and the bench builds three
  lanes, so only lane 2 gets the directed offset pairs. Lanes 0 and 1 share a ring row between neighbouring
  samples only a few times in the listed runs, so a mutant in their forwarding logic would be caught by chance.
- Survivors 90 and 93 and the two unreachable branches of the shadow stand as in the second run.
- The memories have a typical-only Liberty view, so every timing and power figure through them is an estimate.
