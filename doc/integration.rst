Uplink scenario engine: integration
===================================

The uplink scenario engine (ULSE) is a flat ASAP7 macro of 285.930 x 190.620 um with four lanes, 16 SRAM macros
and about 120,000 placed cells. The chip carries four instances, one per antenna port. Each instance takes the
modulator's streams on its west edge, sends its sums to the transport partition from its east edge, is configured
over AXI4-Lite on its south edge, and takes its clocks, resets and scan ports on its north edge. Ports, registers
and the cycle behaviour at them are specified in the interface specification (Uplink scenario engine: interface).

Every figure below is of the release 2.1 layout, which is that of commit b1b10da, and the figures were taken on a
build of that commit through ``make``. Each figure names the make target, script or sign-off check that measured
it. The sign-off figures come from sign-off's slack, clocks and electrical checks, run alone with ``signoff run
signoff/ulse.toml --only slack,clocks,electrical`` on that build. The whole sign-off run of release 2.1 (run record
Release 2.1 sign-off run) rebuilt the same ``final.def`` byte for byte, gave the same slack, clock and port skew
figures, and gives the power and drop figures. Commands are given from the checkout, with ``build`` linked to the
build folder.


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
bounds, so without the derate they read optimistic. The memories' clock buffers are left out of the model's clock
tree delays, since no port path passes through a memory, and the frame-buffer clocks, which run ahead of the
registers, would otherwise pull the model's early ``clk_core`` insertion down.

``scripts/view_check``, run by ``make signoff``, times both models in a top of one instance with the functional
budgets and the general derates, and compares each interface's worst setup and hold slack with the routed block's.
On this layout it passed with all 36 comparisons within 10 ps (``scripts/view_check build/ulse/views/ulse_ss.lib
build/ulse/views/ulse_ff.lib build/ulse/final.v build/ulse/16_finish.spef``, run as ``make signoff`` runs it):

====== ===== ====================================== ==========================================================
corner check largest difference, model less block   cause
====== ===== ====================================== ==========================================================
SS     setup -2.9 ps (east outputs)                 the top counts its budgets from the model's clock insertion
                                                    bounds, a few ps from the block's reference register
SS     hold  +8.3 ps (scan inputs)                  not analysed
FF     setup -0.9 ps (east and scan outputs)        the same as setup at SS
FF     hold  +2.8 ps (scan inputs)                  not analysed
====== ===== ====================================== ==========================================================

Every other hold comparison agreed within 2.9 ps at SS and 0.9 ps at FF, so the scan inputs are the one group whose
hold the model reads more than 2.6 ps better than the block. ``make test-view-check`` passed on the same views, so
the check fails on a model that has lost one output's arcs (``tx_data[0]``).

The hand-off constraints are the functional and shift constraints as the flow timed them on the clock trees. Every
port delay there is referenced to a named register near the mean clock arrival of its clock
(``lane_stripe[2].u_lane.u_datapath.u_interp.p05_mu[6]$_DFF_P_/CLK`` for ``clk_core``,
``lane_stripe[1].u_shadow.user_shadow[1].step[16]$_DFF_P_/CLK`` for ``clk_cfg``), so they serve a flat timing of
the block and not a top that reads the models. The netlist has no fill and tap cells.

The memories (``fakeram_256x128``, ``fakeregfile_128x64``) have LEF views only, so their cells are empty in the
GDS, and a chip's DRC and LVS cannot cover them. They also have a typical-only Liberty view, which the flow reads
at SS and FF under twice the block's derate (10% instead of 5%). The following figures rest on it and are
estimates:

- Setup and hold of every path that starts or ends at a memory, all of them inside the block.
- The insertion delay of the memory clock pins.
- The memories' power, about 137.7 mW of the block's 199.0 mW, and with it the static drop.
- The two SRAM-read stages and the drain's read register in the stage table (``runs/stage_table.rst``).

No port path passes through a memory, because every port is registered at its pin, so the port budgets, the port
slack and the clock figures of the registers below do not rest on the memory model.


Outline and pins
----------------

The core is inset 2.16 um from the outline on every side. The 432 signal pins are rectangles of 0.024 x 0.084 um at
the outline, on M4 at the east and west edges and on M5 at the north and south edges. Every pin lies on a routing
track of the platform's track definition (M4 at y = 0.012 + 0.048k, M5 at x = 0.012 + 0.048k, from the block's
origin). Within a group the pin placer sets the order, which is not the bit order, so the LEF gives each pin's
place. Positions are in um from the block's origin, at the centre of the pin. Lane 0 is the north stripe.

====== ===== ===== ============================== ================================================================
edge   layer pins  position                       ports
====== ===== ===== ============================== ================================================================
north  M5    37    x 141.948                      ``clk_core``
north  M5          x 143.964                      ``clk_cfg``
north  M5          x 146.988                      ``scan_en``
north  M5          x 107.244                      ``rst_core_n``
north  M5          x 214.428                      ``rst_cfg_n``
north  M5          x 8.412 to 277.500             ``scan_in[k]`` and ``scan_out[k]``, about 1 um apart, in slot k
                                                  of 16 slots of 17.871 um from the west
east   M4    137   y 144.01 to 154.67             ``tx_valid``, ``tx_data`` and ``tx_ready`` of lane 0
east   M4          y 99.95 to 117.42              the same of lane 1
east   M4          y 58.86 to 94.28               the same of lane 2
east   M4          y 12.78 to 46.57               the same of lane 3
east   M4          y 96.30                        ``tx_slot``
south  M5    106   x 113.00 to 172.91             ``cfg_*`` (AXI4-Lite)
west   M4    152   y 176.36 to 187.50             ``mod_valid``, ``mod_data``, ``mod_user`` and ``mod_ready`` of
                                                  lane 0
west   M4          y 99.37 to 141.90              the same of lane 1
west   M4          y 68.75 to 93.61               the same of lane 2
west   M4          y 3.08 to 46.57                the same of lane 3
====== ===== ===== ============================== ================================================================

The pin places come from ``flow/pins.tcl`` and were read from ``build/ulse/final.def``. The closest pins of a group
are 0.096 um apart (two tracks).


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
west         ``mod_*``                   clk_core  305 ps    373 ps   +46.5/+150.3/+206.0   +57.3/+35.2/+20.4
east         ``tx_*``                    clk_core  441 ps    237 ps   +27.5/+86.7/+117.3    +41.0/+25.4/+14.4
south        ``cfg_*``                   clk_cfg   610 ps    746 ps   +426.2/+517.9/+567.4  +46.0/+30.8/+22.6
core reset   ``rst_core_n``              clk_core  305 ps    373 ps   +128.3/+198.9/+235.3  +71.5/+48.1/+34.7
cfg reset    ``rst_cfg_n``               clk_cfg   610 ps    746 ps   +522.5/+589.0/+622.7  +57.9/+36.8/+22.9
scan         ``scan_in``, ``scan_out``   shift     4 ns      6 ns     +5737/+5807/+5846     +44.7/+30.0/+22.1
============ =========================== ========= ========= ======== ===================== =====================

The east budget is 65% of the period (441 ps), because the top spends the rest on repeaters across the die, and
leaves 237 ps inside the block, of which the 20 ps setup uncertainty is part. The west, south and reset budgets
are 45% of their clock's period, and the scan ports are timed in the shift mode at 40% of 10 ns. The minimum
input and output delay is 0 at every port. ``tx_ready`` is a level that the transport holds high while it takes
samples, not a handshake.

The slack columns are the worst over the paths from the group's inputs and to its outputs, in sign-off's slack
check of this layout, which passed, read from the end list of its timing reports (``timing/func`` in the check's
output folder and, for the scan row, ``timing/shift``). Each corner there takes the register nearest the mean
arrival at its own corner as the reference. That list holds each end once, with its worst path, and the worst paths
from the ``cfg_*`` inputs end at registers that have a worse path from inside the block, so the south setup column
is that of ``scripts/clock_report`` (see Clocks) on the flow's extraction. Where both see the same path, the two
agree within 1.5 ps. The worst setup path of the block at SS is the east port's, from ``tx_ready[2]`` to its pin
register, at +27.5 ps.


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
the port constraints take it, so that the 5% derate on either side drops out. The figures were measured with ``make
clock-report``, which runs ``scripts/clock_report build/ulse/final.v build/ulse/16_finish.spef ss`` (and ``tt``,
``ff``). The script reads the routed netlist, its extraction and the functional constraints in OpenSTA, one corner
a session. The memory clock pins are listed apart from the registers.

======================================= ======= ======================= ======================= =======================
sinks                                   count   SS mean (min to max)    TT mean (min to max)    FF mean (min to max)
======================================= ======= ======================= ======================= =======================
``clk_core`` registers                  24,949  265.3 (250.9 to 294.8)  199.3 (188.4 to 226.3)  161.9 (151.4 to 187.5)
``clk_cfg`` registers                   7,364   280.9 (273.1 to 288.5)  208.3 (201.9 to 213.9)  166.8 (160.4 to 171.9)
frame-buffer clock pins (``clk_core``)  8       229.9 (210.1 to 237.9)  176.8 (158.0 to 186.5)  146.8 (128.3 to 158.7)
ring clock pins (``clk_core``)          8       274.9 (271.0 to 283.6)  206.9 (204.6 to 212.6)  168.5 (167.1 to 172.5)
``clk_cfg`` mean less ``clk_core`` mean         +15.6                   +8.9                    +4.8
======================================= ======= ======================= ======================= =======================

Times are in ps. The frame-buffer clock pins are clocked two tree levels above the register leaves, so they run
35.4 ps (SS) ahead of the ``clk_core`` registers' mean.

A top that reads the timing models sees the block's clock pins as sinks with the insertion delay above, and should
balance them so that its own registers at the far end of each interface get their edge with the block's
registers. The port registers sit near the mean arrival of their clock. Their largest offset from it, measured by
the same command, is:

=============== ======= ======= =======
port registers  SS      TT      FF
=============== ======= ======= =======
west            22.4 ps 22.9 ps 23.3 ps
east            9.0 ps  5.9 ps  4.2 ps
south           4.7 ps  2.6 ps  2.1 ps
``rst_core_n``  9.0 ps  5.6 ps  3.2 ps
``rst_cfg_n``   0.2 ps  1.2 ps  1.6 ps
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
``clk_core`` to ``clk_cfg``, setup slack    +237.2    +362.6    +431.1
``clk_core`` to ``clk_cfg``, hold slack     +61.9     +39.2     +26.4
``clk_cfg`` to ``clk_core``, setup slack    +90.1     +251.5    +338.5
``clk_cfg`` to ``clk_core``, hold slack     +63.7     +33.8     +18.9
``clk_cfg`` may arrive before ``clk_core``  63.7      33.8      18.9
``clk_cfg`` may arrive after ``clk_core``   61.9      39.2      26.4
=========================================== ========= ========= =========

Times are in ps. At FF the window is 18.9 ps early to 26.4 ps late, and a flat timing of the top reads these hold
slacks 4 to 6 ps worse (see Hold).

Hold
~~~~

The flow's ECO stage repairs the ends below 11 ps of hold at SS and FF, and only those. A top that times the block
flat reads its hold 4 to 6 ps worse than the block alone, so the block keeps 10 ps, and the eleventh ps covers the
memories' write-data inputs, which the flow's extraction reads slightly better than sign-off at FF. That allowance
is the flow's, and no top has yet measured it.

====== ================= ================= ==================================
corner sign-off hold     ``clock_report``  left after 4 to 6 ps at a flat top
====== ================= ================= ==================================
SS     +27.8 ps          +27.8 ps          +21.8 to +23.8 ps
TT     +16.9 ps          +16.9 ps          +10.9 to +12.9 ps
FF     +11.1 ps          +11.1 ps          +5.1 to +7.1 ps
====== ================= ================= ==================================

The sign-off column is sign-off's slack check of this layout, which extracts the layout afresh. The
``clock_report`` column is the worst hold slack of its sessions on the flow's extraction (``16_finish.spef``).
The flow's own report of the finished stage (``build/ulse/16_finish.rpt``) gives +27.8 ps at SS and +11.1 ps at
FF. The last column is taken from the sign-off figure. The worst hold path at SS runs between two registers of
lane 2's interpolator (``p05_c_q[4]`` to ``p06_c_q[4]``), with a scan link inside lane 0's sequencer 0.2 ps behind
it. At TT it is that scan link, and at FF a scan link inside lane 0's tail store, with six other ends within 0.1 ps
of it. In the same sessions ``clock_report`` gives setup of +26.0 ps (SS), +86.8 ps (TT) and +117.3 ps (FF),
against the sign-off check's +27.5, +86.7 and +117.3 ps.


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

The interface specification (Resets) gives the outcome of each reset at any length, down to one edge of its clock. A
core reset in operation needs a new ``tx_slot`` start after it, and a pending commit kept through it is taken with
every field at the first burst after that start.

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
VDD   M7     26     0.544 um  10.8 um   x = 10.26 + 10.8k, k = 0 to 25  y = 2.151 to 188.469 um
VSS   M7     26     0.544 um  10.8 um   x = 4.86 + 10.8k, k = 0 to 25   y = 2.151 to 188.604 um
===== ====== ====== ========= ========= =============================== ========================

The straps of the two nets alternate 5.4 um apart (``flow/grid.tcl``), as ``build/ulse/final.def`` places them.
Below them the block has M6 straps of 0.288 um at 10.8 um, M5 straps of 0.12 um at 5.4 um with extra straps over
the ring memories, and rails on M1 and M2 (``runs/power_grid.rst``).

The block draws 199.0 mW on the testbench's workload (``test=workload``) at TT, in sign-off's power check of the
whole release 2.1 run (run record Release 2.1 sign-off run), which passed. About 137.7 mW of it is the memories, an
estimate. At 0.7 V that is about 284 mA per rail for one instance and 1.14 A for four.

The chip grid and the block share the specification's limit of 2.5% per rail on static drop (Uplink scenario engine,
Power grid). The block drops 1.75% on VDD and 1.62% on VSS at its estimated power, which leaves 0.75% and 0.88% to the
levels above (run record Release 2.1 sign-off run, ir check). The drop runs from the block's M7 pins to the cell
rails, and its worst points are:

===== ========= ==========================================================
rail  drop      worst point
===== ========= ==========================================================
VDD   12.3 mV   the west ring memory of lane 3 (x 229.3, y 25.6 um)
VSS   11.3 mV   the east ring memory of lane 3 (x 255.9, y 25.2 um)
===== ========= ==========================================================

The drop was solved with every M7 strap of a net held at the ideal supply along its whole length (26 VDD and 26
VSS pin shapes). The chip grid must therefore connect to every strap, and the drop along a strap between the chip's
M8 straps counts against the levels above.


Test
----

Scan is full. The 32,313 flops are ``SDFHx*`` scan flops with QN only, stitched by location after global
placement into 16 chains of 2,019 to 2,020 flops. Once the clock trees stand, each chain is stitched again in the
order of the tree with the same flops, lockup latch and ports, so the order within a chain follows clock leaves
rather than location. A chain of odd length inverts the shifted data. ``scan_en`` drives a buffer tree to every
scan flop and to the test enable of every clock gate, so gated registers shift.

================================== ============================================================================
chains                             contents
================================== ============================================================================
0 to 4, 15                         ``clk_core`` flops only, no lockup latch
5 to 14                            ``clk_cfg`` flops first (127 to 985 of them), then one ``DLLx1`` lockup latch,
                                   open while ``clk_cfg`` is low, then ``clk_core`` flops
1, 3, 5, 7, 8, 10, 12, 14, 15      2,020 flops, not inverting
the others                         2,019 flops, inverting
================================== ============================================================================

``build/ulse/scan_chains.txt`` lists each chain's cells from ``scan_in[k]`` to ``scan_out[k]``. ``make
check-chains`` passed on this layout: 16 of 16 chains stitched, lengths 2,019 and 2,020, 10 lockup latches. In the
shift mode (``constraints/ulse_shift.sdc``) the tester holds ``scan_en`` high and drives both clock pins with the
same 100 MHz clock in phase, so the top must bypass its ``clk_cfg`` divider in test. The scan ports are timed at
40% of 10 ns each way, and sign-off's slack check gave +4.75 ns of setup in shift at SS. In the functional mode
``scan_en`` must be held low, and the constraints set it to 0.

``scripts/scan_shift build/ulse/final.v``, run on this layout, traced the 16 chains through 32,313 of 32,313 scan
flops and passed (every chain shifts 64 bits after its length). No capture mode is constrained and no test patterns
exist, so there is no fault coverage figure.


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
- Port registers: the flow places the two reset pin registers in the top row below their pins, and the first
  register behind each ``mod_valid``, ``mod_data`` and ``mod_user`` pin (148 at four lanes) in the west channel
  row at its pin's height, and holds them there (``flow/global_place.tcl``, and the run record West port registers).
  The delay from those pins to their registers therefore does not change from one layout of the block to the next.
  In this layout the west registers stand 3.1 um from their pins on average and 4.9 um at most. The east port has
  no such rule. Its output registers stand 4.6 um from their pins on average and 6.0 um at most, the ``tx_ready``
  registers 7.5 to 23.8 um, and the ``tx_slot`` register 51.2 um. Distances run from the centre of a pin to the
  origin of its register in ``build/ulse/final.def``.
- Orientation: R0 is the orientation the block was designed for, with the modulator to the west, the transport to
  the east and the clocks and resets to the north. The block's timing does not depend on its orientation, but a
  mirrored block turns the east pins away from the transport. The origin must keep the block's sites and rows on
  the top's site grid (0.054 x 0.27 um) and its pins on the M4 and M5 tracks:

  =========== ================================ ================================
  orientation origin x, modulo 0.432 um        origin y, modulo 2.16 um
  =========== ================================ ================================
  R0          0                                0
  MY          0.270                            0
  MX          0                                0.54
  R180        0.270                            0.54
  =========== ================================ ================================

  The table assumes a top whose sites, rows and tracks start from its own origin as the platform defines them, and
  is derived from the outline of 285.930 x 190.620 um. Only R0 has been used.


Not measured
------------

- Sign-off's clocks and electrical checks were run alone on this layout and passed, with a clock skew of 44.0 ps
  and a port skew of 23.3 ps. Its routing, DRC and LVS checks were not run for these figures.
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
