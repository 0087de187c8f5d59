Uplink scenario engine: integration
===================================

The uplink scenario engine (ULSE) is a flat ASAP7 macro of 248.292 x 165.510 um with three lanes, 12 SRAM macros
and about 90,000 placed cells. The chip carries four instances, one per antenna port. Each instance takes the
modulator's streams on its west edge, sends its sums to the transport partition from its east edge, is configured
over AXI4-Lite on its south edge, and takes its clocks, resets and scan ports on its north edge. Ports, registers
and the cycle behaviour at them are specified in the interface specification (Uplink scenario engine: interface).

Every figure below is of the routed layout of release 1.1 (commit 31c003c), which is the layout of the fifth whole
sign-off run (``runs/signoff_fifth.rst``), unless it names release 1.0, whose layout is that of commit 08c13b5.
Each figure names the run or the command that measured it. Commands are given from the checkout, with ``build``
linked to the build folder.


Hand-off views
--------------

``make`` builds every view below into ``build/ulse``. A view is rebuilt only when the content of its inputs
changes.

=================== =============================== ============ ==============================================
view                file in ``build/ulse``          make target  written by
=================== =============================== ============ ==============================================
abstract            ``views/ulse.lef``              ``views``    ``flow/abstract.tcl``
layout              ``final.gds``                   ``gds``      KLayout from ``final.def``
layout as DEF       ``final.def``                   ``route``    ``flow/finish.tcl``
timing model, SS    ``views/ulse_ss.lib``           ``views``    ``flow/timing_view.tcl`` at ``VIEW_CORNER=ss``
timing model, FF    ``views/ulse_ff.lib``           ``views``    ``flow/timing_view.tcl`` at ``VIEW_CORNER=ff``
parasitics          ``views/ulse_ss.spef``,         ``views``    ``flow/timing_view.tcl``
                    ``views/ulse_ff.spef``
netlist             ``views/ulse.v``                ``views``    ``flow/abstract.tcl``
constraints, func   ``views/ulse_func.sdc``         ``views``    ``flow/abstract.tcl``
constraints, shift  ``views/ulse_shift.sdc``        ``views``    ``flow/abstract.tcl``
scan chain order    ``scan_chains.txt``             ``route``    ``flow/restitch.tcl``
=================== =============================== ============ ==============================================

Each timing model is written in a session of its own corner (SS at 0.63 V and 100 C, FF), from the routed
database with the functional constraints read, less their ``set_driving_cell`` lines. The models hold the setup
and hold arcs of every input against its clock, the clock-to-output arcs, and the insertion delay of both clock
pins as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. No TT model is written. The two SPEF views are
one extraction, because the kit has one set of RC rules.

A top must apply its on-chip variation derate (5% each way on cells and nets) to the block's model as to any cell.
The model's check arcs already hold the derate, but its clock-to-output arcs carry one launch latency for both
bounds, and without the derate they read 10 to 27 ps optimistic at SS and 9 to 12 ps at FF on release 1.0.
``scripts/view_check``, run by ``make signoff``, times both models in a top of one instance with the functional
budgets and the general derates, and compares each interface's worst setup and hold slack with the routed block's.
The memories' clock buffers are left out of the model's clock tree delays, since no port path passes through a
memory. With them in, the frame-buffer clocks, which run ahead of the registers, pulled the model's early
``clk_core`` insertion down by 29 ps at SS, and the hold of every ``clk_core`` interface disagreed by up to 29 ps.
On release 1.1 every interface agreed within 10 ps:

====== ======================================== ==========================================================
corner largest difference, model less block     cause
====== ======================================== ==========================================================
SS     -6.5 ps (south outputs, setup)            the top counts its budgets from the model's clock insertion
                                                 bounds, a few ps from the block's reference register
FF     -4.3 ps (scan inputs, setup)              the same
====== ======================================== ==========================================================

Hold agreed within 2.9 ps at SS and 2.0 ps at FF. The check fails on a model that has lost one output's arcs
(``make test-view-check``).

The hand-off constraints are the functional and shift constraints as the flow timed them on the clock trees. Every
port delay there is referenced to a named register near the mean clock arrival of its clock
(``lane_stripe[0].u_lane.u_datapath.p15_gain[0]$_DFF_P__clone2/CLK`` for ``clk_core``,
``lane_stripe[2].u_shadow.user_shadow[8].step[12]$_DFF_P_/CLK`` for ``clk_cfg``), so they serve a flat timing of
the block and not a top that reads the models. The netlist has no fill and tap cells.

The memories (``fakeram_256x128``, ``fakeregfile_128x64``) have LEF views only, so their cells are empty in the
GDS, and a chip's DRC and LVS cannot cover them. They also have a typical-only Liberty view, which the flow reads
at SS and FF under twice the block's derate (10% instead of 5%). The following figures rest on it and are
estimates:

- Setup and hold of every path that starts or ends at a memory, all of them inside the block.
- The insertion delay of the memory clock pins.
- The memories' power, about 103 mW of the block's 150.9 mW, and with it the static drop.
- The two SRAM-read stages and the drain's read register in the stage table (``runs/stage_table.rst``).

No port path passes through a memory, because every port is registered at its pin, so the port budgets, the port
slack and the clock figures of the registers below do not rest on the memory model.


Outline and pins
----------------

The core is inset 2.16 um from the outline on every side. The 360 signal pins are rectangles of 0.024 x 0.084 um at
the outline, on M4 at the east and west edges and on M5 at the north and south edges. Every pin lies on a routing
track of the platform's track definition (M4 at y = 0.012 + 0.048k, M5 at x = 0.012 + 0.048k, from the block's
origin). Within a group the pin placer sets the order, which is not the bit order, so the LEF gives each pin's
place. Positions are in um from the block's origin, at the centre of the pin. Lane 0 is the north stripe.

====== ===== ===== ============================== ================================================================
edge   layer pins  position                       ports
====== ===== ===== ============================== ================================================================
north  M5    37    x 123.132                      ``clk_core``
north  M5          x 125.148                      ``clk_cfg``
north  M5          x 128.124                      ``scan_en``
north  M5          x 62.076                       ``rst_core_n``
north  M5          x 186.204                      ``rst_cfg_n``
north  M5          x 7.26 to 241.02               ``scan_in[k]`` and ``scan_out[k]``, about 1 um apart, in slot k
                                                  of 16 slots of 15.518 um from the west
east   M4    103   y 111.37 to 125.87             ``tx_valid``, ``tx_data`` and ``tx_ready`` of lane 0
east   M4          y 59.24 to 74.41               the same of lane 1
east   M4          y 10.09 to 43.02               the same of lane 2
east   M4          y 83.34                        ``tx_slot``
south  M5    106   x 94.19 to 154.09              ``cfg_*`` (AXI4-Lite)
west   M4    114   y 111.37 to 162.35             ``mod_valid``, ``mod_data``, ``mod_user`` and ``mod_ready`` of
                                                  lane 0
west   M4          y 60.97 to 109.26              the same of lane 1
west   M4          y 7.21 to 54.16                the same of lane 2
====== ===== ===== ============================== ================================================================

The pin places come from ``flow/pins.tcl`` and were read from ``views/ulse.lef``. The closest pins of a group are
0.096 um apart (two tracks).


Interfaces
----------

Every input goes straight into a register placed at its pin, and every output comes straight from a register placed
at its pin, except ``scan_en``, ``cfg_bready`` and ``cfg_rready`` (see the interface specification, Ports). The
budget is the part of the period used outside the block, each way. It is counted from the mean clock arrival of the
block's registers, because the constraints reference every port delay to the register nearest that mean. A top
whose registers at the far end see their clock edge when the block's registers do has the whole budget. Each port
is timed with a ``BUFx4_ASAP7_75t_L`` driver and a 5 fF load.

============ =========================== ========= ========= ======== ===================== =====================
interface    ports                       clock     outside   inside   setup slack SS/TT/FF  hold slack SS/TT/FF
============ =========================== ========= ========= ======== ===================== =====================
west         ``mod_*``                   clk_core  305 ps    373 ps   +97.7/+181.1/+224.3   +40.0/+25.4/+17.3
east         ``tx_*``                    clk_core  441 ps    237 ps   +32.9/+90.4/+117.9    +49.0/+29.9/+18.8
south        ``cfg_*``                   clk_cfg   610 ps    746 ps   +439.9/+527.7/+573.7  +63.0/+39.5/+23.3
core reset   ``rst_core_n``              clk_core  305 ps    373 ps   +154.4/+215.8/+249.2  +65.1/+40.4/+27.0
cfg reset    ``rst_cfg_n``               clk_cfg   610 ps    746 ps   +524.4/+586.2/+619.0  +72.0/+47.1/+29.7
scan         ``scan_in``, ``scan_out``   shift     4 ns      6 ns
============ =========================== ========= ========= ======== ===================== =====================

The east budget is 65% of the period (441 ps), because the top spends the rest on repeaters across the die, and
leaves 237 ps inside the block, of which the 20 ps setup uncertainty is part. The west, south and reset budgets
are 45% of their clock's period, and the scan ports are timed in the shift mode at 40% of 10 ns. The minimum
input and output delay is 0 at every port. ``tx_ready`` is a level that the transport holds high while it takes
samples, not a handshake.

The slack columns are the worst over the paths from the group's inputs and to its outputs, measured by
``scripts/clock_report`` in one session a corner (see Clocks). Such a session takes, as the constraints do, the
register nearest the mean arrival at its own corner as the reference. The fifth whole sign-off run, which takes
one reference for its three corners, found the worst setup path of the block at SS from ``tx_ready[2]`` to its pin
register, at +34.1 ps.


Clocks
------

``clk_core`` has a period of 678 ps (1474.56 MHz). ``clk_cfg`` must be ``clk_core`` divided by two outside the
block, with its rising edges on ``clk_core`` rising edges (either of the two phases) and a 50% duty cycle. The
block contains no synchroniser. The constraints create both clocks at their pins with coincident rising edges
(``clk_cfg`` with the waveform 0 to 678 ps in 1356 ps), and time every path between the two domains over one
``clk_core`` period from those pin edges through each tree. The top's constraints should declare ``clk_cfg`` as a
clock generated from ``clk_core`` by division at its divider, so that the phase at the two pins is the real one.

Each clock has its own tree from the middle of the north edge, and the two trees are built to equal insertion
delay. The insertion delay of a clock pin is taken midway between the early and late arrival of the rising edge, as
the port constraints take it, so that the 5% derate on either side drops out. The figures are those of the release
1.1 layout (commit 31c003c), measured with ``make clock-report``, which runs ``scripts/clock_report
build/ulse/final.v build/ulse/16_finish.spef ss`` (and ``tt``, ``ff``). The script reads the routed netlist, its
extraction and the functional constraints in OpenSTA, one corner a session.

======================================= ======= ======================= ======================= =======================
sinks                                   count   SS mean (min to max)    TT mean (min to max)    FF mean (min to max)
======================================= ======= ======================= ======================= =======================
``clk_core`` registers                  18,752  246.8 (236.5 to 259.6)  182.4 (173.4 to 193.0)  146.3 (136.8 to 156.3)
``clk_cfg`` registers                   5,558   255.3 (245.1 to 263.3)  188.8 (182.6 to 193.7)  151.2 (145.9 to 156.8)
frame-buffer clock pins (``clk_core``)  6       214.5 (204.8 to 221.0)  161.1 (154.3 to 166.1)  131.6 (126.5 to 135.8)
ring read clock pins (``clk_core``)     6       257.6 (252.6 to 262.8)  189.0 (185.2 to 192.3)  150.7 (146.7 to 154.0)
``clk_cfg`` mean less ``clk_core`` mean         +8.5                    +6.4                    +4.9
======================================= ======= ======================= ======================= =======================

Times are in ps. The fifth whole sign-off run measured a clock skew of 23.2 ps and a port skew of 10.2 ps.

A top that reads the timing models sees the block's clock pins as sinks with the insertion delay above, and should
balance them so that its own registers at the far end of each interface get their edge with the block's
registers. The port registers sit near the mean arrival of their clock. Their largest offset from it, measured by
the same command, is:

=============== ======= ======= =======
port registers  SS      TT      FF
=============== ======= ======= =======
west            7.2 ps  7.2 ps  8.1 ps
east            8.2 ps  8.4 ps  9.3 ps
south           6.8 ps  4.3 ps  3.3 ps
``rst_core_n``  0.8 ps  0.1 ps  0.5 ps
``rst_cfg_n``   4.6 ps  4.0 ps  3.5 ps
=============== ======= ======= =======

Phase of ``clk_cfg`` at the boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The paths between the two domains lie inside the block, so a top that reads the timing models does not see them.
The top must therefore bring ``clk_cfg`` to its pin within a window around the arrival of ``clk_core`` at its pin.
A later ``clk_cfg`` gives the paths into ``clk_cfg`` more setup and less hold, and the paths out of it the reverse.
The window follows from the worst slack of the crossings, which already contains the 20 ps setup and 8 ps hold
uncertainty, from the same command:

=========================================== ========= ========= =========
figure                                      SS        TT        FF
=========================================== ========= ========= =========
``clk_core`` to ``clk_cfg``, setup slack    +237.7    +365.3    +437.3
``clk_core`` to ``clk_cfg``, hold slack     +81.9     +51.2     +33.2
``clk_cfg`` to ``clk_core``, setup slack    +135.3    +287.8    +372.2
``clk_cfg`` to ``clk_core``, hold slack     +52.3     +31.3     +21.3
``clk_cfg`` may arrive before ``clk_core``  52.3      31.3      21.3
``clk_cfg`` may arrive after ``clk_core``   81.9      51.2      33.2
=========================================== ========= ========= =========

Times are in ps. At FF the window is 21.3 ps early to 33.2 ps late, and a flat timing of the top reads these hold
slacks 4 to 6 ps worse (see Hold).

Hold
~~~~

The flow's ECO stage repairs every end below 10 ps of hold at SS and FF, because a top that times the block flat
reads its hold 4 to 6 ps worse than the block alone. That allowance is the flow's, and no top has yet measured it.

====== ================= ================= ==================================
corner sign-off hold     ``clock_report``  left after 4 to 6 ps at a flat top
====== ================= ================= ==================================
SS     +32.8 ps          +32.9 ps          +26.8 to +28.8 ps
TT     +20.9 ps          +21.8 ps          +14.9 to +16.9 ps
FF     +13.4 ps          +13.7 ps          +7.4 to +9.4 ps
====== ================= ================= ==================================

The sign-off column is the fifth whole sign-off run, which extracts the layout afresh. The ``clock_report`` column
is the worst hold slack of its sessions on the flow's extraction (``16_finish.spef``), which also gives the flow's
+32.9 ps (SS) and +13.7 ps (FF). The last column is taken from the sign-off figure. The worst hold paths at TT and
FF are scan links between two phase registers of one user context. In the same sessions setup is +32.9 ps (SS),
+90.4 ps (TT) and +117.9 ps (FF), against the sign-off run's +34.1, +90.2 and +117.8 ps.


Resets and start-up
-------------------

``rst_core_n`` and ``rst_cfg_n`` are synchronous and active low, so both clocks must run while they are low. Each
is registered at its pin and fanned out through a register tree. A reset edge is the edge at which the pin register
takes the new level. The two resets are independent.

=============== ===================================================================================================
reset alone     effect
=============== ===================================================================================================
``rst_core_n``  ``mod_ready`` and ``tx_valid`` are low from D_CORE (3) edges after the reset edge that takes the
                reset low until D_CORE edges after the one that takes it high, and ``mod_ready`` stays low until
                the first start. Every active context is cleared and its RELOAD bit set. STATUS and LOST are
                cleared, the ring contents are lost and the slot grid is forgotten. The configuration side keeps
                its shadow registers, dirty bits and pending commits, and answers COMMIT, STATUS and LOST with
                SLVERR, read data 0 and no effect while its core-in-reset level is high.
``rst_cfg_n``   Every AXI ready output, ``cfg_bvalid`` and ``cfg_rvalid`` are low, a transaction in progress is
                abandoned without a response, and the shadow registers, dirty bits and pending commits are
                cleared. The lanes run on with their active contexts.
=============== ===================================================================================================

At power-up the top should use this order:

1. Start ``clk_core`` and ``clk_cfg`` in phase with both resets low, and hold both low for at least 24 ``clk_cfg``
   cycles, as the four-state reset simulation does (``scripts/reset_sim``).
2. Release ``rst_cfg_n`` and write the shadow registers of every user. They are answered as usual whatever the
   state of the core reset.
3. Release ``rst_core_n``.
4. Write each lane's COMMIT with the users to load. A COMMIT judged while the core-in-reset level is still high
   answers SLVERR and changes nothing, and is written again. After a core reset the first commit of a user copies
   every field, because RELOAD is set.
5. Raise ``tx_slot``. Its first rising edge starts every lane, and a commit pending at the start is taken at the
   user's first burst, in processed window 0.

The shortest resets in the testbench are 6 ``clk_core`` cycles for the core reset alone and 2 ``clk_cfg`` cycles
for the cfg reset alone. A core reset in operation needs a new ``tx_slot`` start after it, and a pending commit
kept through it is taken with every field at the first burst after that start.

The first transfer after each reset, counted in edges of the port's clock, is:

================================ ========================= ===========================================================
port                             counted from              first transfer
================================ ========================= ===========================================================
AXI, any address                 cfg reset edge            handshake at the fourth ``clk_cfg`` edge, when valid is at
                                                           the pin by the second (the slave acts from edge D_CFG = 2
                                                           and raises ready at edge 3)
AXI, COMMIT, STATUS, LOST        core reset edge           OKAY when judged after the core-in-reset level has fallen,
                                                           D_CORE = 3 ``clk_core`` edges after the reset edge
``tx_slot``                      core reset edge           a rising edge in the first cycle in which ``rst_core_n`` is
                                                           high at the pin is the first start, so the earliest slot
                                                           edge is the core reset edge
``mod_*``                        slot edge of the start    ``mod_ready`` rises at T_FILL (19), and the first sample is
                                                           transferred at edge 20
``tx_valid``                     slot edge of the start    first high at L_SLOT (1560), and the sample is taken at the
                                                           edge that ends that cycle if ``tx_ready`` is high
================================ ========================= ===========================================================

The constants are those of the interface specification (Constants), and the AXI edge count is read from the RTL
(``rtl/ulse.v``, ``rtl/ulse_axi.v``).


Power
-----

The block's supply pins are its M7 straps, which run north to south over the core. M8 and M9 are empty and belong
to the chip grid, which lands on the M7 straps.

===== ====== ====== ========= ========= =============================== ========================
net   layer  straps width     pitch     centres                         extent
===== ====== ====== ========= ========= =============================== ========================
VDD   M7     22     0.544 um  10.8 um   x = 10.26 + 10.8k, k = 0 to 21  y = 2.151 to 163.359 um
VSS   M7     23     0.544 um  10.8 um   x = 4.86 + 10.8k, k = 0 to 22   y = 2.151 to 163.359 um
===== ====== ====== ========= ========= =============================== ========================

The straps of the two nets alternate 5.4 um apart (``flow/grid.tcl``). Below them the block has M6 straps of
0.288 um at 10.8 um, M5 straps of 0.12 um at 5.4 um with extra straps over the ring memories, and rails on M1 and
M2 (``runs/power_grid.rst``).

The block draws 150.9 mW on the testbench's workload (``test=workload``) at TT, in the fifth whole sign-off run.
About 103 mW of it is the memories, an estimate. At 0.7 V that is about 216 mA per rail for one instance and
0.86 A for four.

The static drop from the M7 pins to the cell rails, in the fifth whole sign-off run, is:

===== ================= ======= ========== ==========================================================
rail  drop              limit   left       worst point
===== ================= ======= ========== ==========================================================
VDD   1.76% (12.3 mV)   2.5%    0.74%      the west ring memory of lane 1
VSS   2.11% (14.8 mV)   2.5%    0.39%      the north edge of lane 2's frame-buffer pin channel, at a
                                                  frame-buffer clock buffer
===== ================= ======= ========== ==========================================================

The drop was solved with every M7 strap of a net held at the ideal supply along its whole length (22 VDD and 23
VSS pin shapes). The chip grid must therefore connect to every strap, and the drop along a strap between the chip's
M8 straps counts against the levels above. Static drops of the levels add, and the specification (Uplink scenario
engine, Power grid) gives the block 2.5% of a chip budget of 5% per rail, so the chip grid keeps 2.5% (17.5 mV at
0.7 V) per rail from the bumps to the block's pins. This layout would leave the levels above up to 3.24% on VDD and
2.89% on VSS, but that margin rests on the memories' estimated power, so the top should plan with 2.5%.


Test
----

Scan is full. The 24,310 flops are ``SDFHx*`` scan flops with QN only, stitched by location after global
placement into 16 chains of 1519 to 1520 flops. Once the clock trees stand, each chain is stitched again in the
order of the tree with the same flops, lockup latch and ports, so the order within a chain follows clock leaves
rather than location. A chain of odd length inverts the shifted data. ``scan_en`` drives
a buffer tree to every scan flop and to the test enable of every clock gate, so gated registers shift.

================================== ============================================================================
chains                             contents
================================== ============================================================================
0 to 4, 14, 15                     ``clk_core`` flops only, no lockup latch
5 to 13                            ``clk_cfg`` flops first, then one ``DLLx1`` lockup latch, open while
                                   ``clk_cfg`` is low, then ``clk_core`` flops
2, 5, 7, 10, 13, 15                1520 flops, not inverting
the others                         1519 flops, inverting
================================== ============================================================================

``build/ulse/scan_chains.txt`` lists each chain's cells from ``scan_in[k]`` to ``scan_out[k]``. In the shift mode
(``constraints/ulse_shift.sdc``) the tester holds ``scan_en`` high and drives both clock pins with the same 100 MHz
clock in phase, so the top must bypass its ``clk_cfg`` divider in test. The scan ports are timed at 40% of 10 ns
each way, and the fifth whole sign-off run gave +4.76 ns of setup in shift at SS. In the functional mode
``scan_en`` must be held low, and the constraints set it to 0.

``scripts/scan_shift build/ulse/final.v``, run on the release 1.1 layout, traced the 16 chains through 24,310 of
24,310 scan flops and passed (every chain shifts 64 bits after its length). No capture mode
is constrained and no test patterns exist, so there is no fault coverage figure.


Placement rules
---------------

- Nothing of the top may route over the block on M1 to M7. The abstract obstructs those layers, and the Vt implant
  layers, over the whole outline.
- M8 and M9 over the block belong to the chip grid, which must land on every M7 strap. The block was extracted
  with nothing above M7, so top signals crossing it on M8 or M9 are outside its timing.
- Halo: the top should keep its rows at least 0.54 um (two sites) from the east and west edges and 0.27 um (one
  row) from the north and south edges, the halo that the block's own rows keep from its memories
  (``flow/taps.tcl``). The pins are best reached straight outward on their own layer, so the tracks in front of
  each pin group should stay free on M4 (east and west) and M5 (north and south). The densest group is the AXI
  group, 106 pins within 60 um of the south edge.
- Port registers: the flow places the reset pin registers and the first register behind every ``mod_valid``,
  ``mod_data`` and ``mod_user`` pin at their pins and holds them there, so the delay from those pins to their
  registers does not change from one layout of the block to the next. The east port's registers stand within
  6 um of their pins without a rule, because the 237 ps that the port leaves inside the block allow no more.
- Orientation: R0 is the orientation the block was designed for, with the modulator to the west, the transport to
  the east and the clocks and resets to the north. The block's timing does not depend on its orientation, but a
  mirrored block turns the east pins away from the transport. The origin must keep the block's sites and rows on
  the top's site grid (0.054 x 0.27 um) and its pins on the M4 and M5 tracks:

  =========== ================================ ================================
  orientation origin x, modulo 0.432 um        origin y, modulo 2.16 um
  =========== ================================ ================================
  R0          0                                0
  MY          0.324                            0
  MX          0                                1.89
  R180        0.324                            1.89
  =========== ================================ ================================

  The table assumes a top whose sites, rows and tracks start from its own origin as the platform defines them. Only
  R0 has been used.


Not measured
------------

- The hold that a flat top loses (4 to 6 ps) is the flow's allowance. No top exists, so it has not been measured.
- No top has routed to the abstract, so the halo, the free tracks in front of the pins and the origin table are
  unchecked.
- There is no TT timing model, and the SS and FF parasitics are one extraction.
- The memories have no layout in the GDS and a typical-only Liberty view, so every figure through them is an
  estimate (see Hand-off views).
- The power was measured at TT on the testbench's workload only, and the drop is static. The drop of the chip grid
  down to the M7 pins and any dynamic drop are not analysed.
- The window for ``clk_cfg`` at its pin is measured inside the block, not with a real divider and tree at a top.
- No capture mode is constrained, and there are no test patterns or fault coverage.
