Design review
=============

The plan was reviewed against the requirements before any design work. Concrete cases were worked through it step
by step (ordinary operation, limits, errors and mode changes, and the budgets), and only faults that a failing case
shows were kept. Each was fixed in the specification, and no requirement was eased. A second review of the fixed plan
found five more cases, S1 to S5. A third review, apart from the change, worked cases through the clock structure
and scan stitching of release 1.1 against the requirements and the changed plan, and found three, C1 to C3. A
fourth review, apart from the change, worked cases through the four-lane plan (area and pins against the outline,
budgets across the edges and corners, the clock and power plans) and the first four-lane layout, and found five,
F1 to F5. A fifth review, apart from the changes, worked cases through release 2.0 of the four-lane block (routed
stages and timing views extracted by the open extractor, the west port registers held at their pins and the test
``short_resets``) against the requirements and the plan, and found two, F6 and F7.

Each row names the testbench run (``test=...``), the project's script or the sign-off check group that covers it.
The testbench runs and scripts all exist and run in CI or in ``make signoff``. The results stand in the README's
table of targets and in the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Full-scale taps at mu = 1/2 and a 45 degree phase at unity gain give a contribution beyond 18 bits, which
       wraps, so a sum that should be +27,834 becomes -32,768.
     - serious
     - Contributions are 19 bits. GAIN is limited to GAIN_MAX = 3126, derived exactly, and a larger write is
       refused.
     - ``test=overflow``
   * - R2
     - The last sample of a window reaches the frame buffer after the bank swap and lands as word 0 of the next
       window, so user 11 runs four samples late.
     - serious
     - The write side's window boundary lags the read side's, and the late write goes into a cycle without a read.
     - ``test=workload``
   * - R3
     - A commit of GAIN alone copies the whole shadow and puts back an old DELAY and PHASE, so the user jumps by
       many samples.
     - serious
     - A dirty bit per field and user, and a commit copies only written fields.
     - ``test=commit``
   * - R4
     - At a burst start the committed DELAY and PHASE are overwritten by the store-back from the old values, while
       the pending bit still clears.
     - serious
     - A burst that takes a commit uses the committed values and stores back from them.
     - ``test=commit``
   * - R5
     - Window 0's first three samples take taps from registers that nothing clears, unknown after reset and stale
       after a restart.
     - serious
     - The tail store is zeroed in the fill window of every start, and the model starts from zero history.
     - ``test=reset_core``, ``test=slot``, ``scripts/reset_sim``
   * - R6
     - Latency counted from a word's first sample misses the three cycles that its fourth sample waits.
     - minor
     - Latency is counted to the ring write of the word's fourth sample, 18 cycles against 28.
     - ``scripts/latency``, RTL assertion
   * - R7
     - A DELAY commit from 64 to 0 on every user puts two windows' bursts on the same positions, and 24 full-scale
       contributions overflow the 22-bit sum.
     - serious
     - Each user keeps its last written position and suppresses samples on or before it, and the hole of an upward
       step is specified.
     - ``test=delay_steps``
   * - R8
     - After a core reset in mid-window, a modulator holding a sample of user 5 fills a window spliced from two,
       for good and with no flag.
     - serious
     - Every start drops ``mod_ready`` and raises it at the fill window. The stream is slotted from user 0, and each
       tag is checked.
     - ``test=reset_core``, ``test=slot``, ``test=stream_errors``
   * - R9
     - A toggle between the two reset domains makes a false commit when either end is reset alone, or loses one.
     - serious
     - No toggles. The commit is a level handshake, pending in ``clk_cfg`` and acknowledge from the core.
     - ``test=reset_core``, ``test=reset_cfg``
   * - R10
     - During a core reset, COMMIT and STATUS writes answer OKAY although their logic is held.
     - serious
     - A core-in-reset level makes every core-backed request answer SLVERR and change nothing.
     - ``test=reset_core``
   * - R11
     - A cfg reset gives gated shadow registers no clock edge, so they keep their values.
     - serious
     - Every clock gate in front of reset registers is also enabled by its domain's reset.
     - ``test=reset_cfg``, ``test=reset_core``, ``scripts/reset_sim``
   * - R12
     - A strobe in the first cycle after a core reset reaches lanes that are still in reset and is lost.
     - minor
     - The strobe path is at least as deep as the reset tree.
     - ``test=slot``
   * - R13
     - A registered ``scan_en`` shifts with the chain or misses the first shift cycle.
     - minor
     - ``scan_en`` drives a buffer tree.
     - ``scripts/scan_shift``
   * - R14
     - A transport that waits for ``tx_valid`` before raising ``tx_ready`` loses every sample.
     - minor
     - ``tx_ready`` is a level, and a sample presented while it is low is lost and counted.
     - ``test=tx_ready``
   * - R15
     - The gain multiply cut in three stages keeps 227 to 294 ps of slack per stage, beyond 150 ps.
     - serious
     - Two gain cycles, with the rotator's quadrant rotation and round folded in.
     - ``scripts/stage_table``
   * - R16
     - Two CORDIC iterations per cycle fail setup on LVT, and a seventh stage holding only the quadrant or the round
       keeps up to 276 ps.
     - serious
     - Six iteration-pair stages on SLVT where needed, with the quadrant and round moved into the gain.
     - sign-off timing, ``scripts/stage_table``, ``scripts/floorplan_check``
   * - R17
     - Ring read, select and add in one cycle miss setup, and the write register after them keeps about 518 ps.
     - serious
     - The ring read data is registered, and the select and add run into the macro's write data, with forwarding
       from a copy of the written word.
     - ``scripts/stage_table``
   * - R18
     - A 10 um west channel leaves rows beside the frame buffers that get no taps.
     - serious
     - West channel at least 20 um, east channel and ring gap at least 18 um, and taps placed in short rows.
     - sign-off layout (early run), ``scripts/floorplan_check``
   * - R19
     - At 63% and 3:2 the core is about 174 um tall against 168 um of two frame-buffer rows, and less if sized
       before the scan flops.
     - serious
     - Every flop is counted at its scan flop's area, two rows need 172 um, and otherwise one row of eight goes on
       the north edge.
     - ``scripts/floorplan_check``
   * - R20
     - Ring read, select, round and saturate in one drain cycle miss setup by about 42 ps.
     - minor
     - The drain's read data is registered first.
     - ``scripts/stage_table``
   * - R21
     - The tap window alone in a stage keeps more than 150 ps.
     - minor
     - It is folded into the frame-buffer read cycle.
     - ``scripts/stage_table``
   * - R22
     - About 1,500 macro inputs need about 40 ps of hold at FF.
     - minor
     - Room for hold buffers at the macros' pin edges, and hold repair at the fast corner.
     - sign-off timing
   * - S1
     - With ``cfg_bready`` and ``cfg_rready`` registered at the pins, the slave sees a completed handshake one cycle
       late, so a response repeats or is lost.
     - serious
     - Both are used unregistered and are exempt from the input-register rule, leaving 746 ps inside the block.
     - ``test=axi``, sign-off timing
   * - S2
     - A last position kept in ring coordinates goes stale over disabled windows and restarts, so valid samples are
       suppressed.
     - serious
     - The last position is relative to its window's base, moves by 64 at each burst start, and is -1 at every
       start.
     - ``test=delay_steps``, ``test=slot``
   * - S3
     - The modulator's held sample can still be at the registered pin when ``mod_ready`` rises, so the start rule
       and the valid/ready handshake disagree.
     - serious
     - The modulator discards a held sample and presents only the new stream's first sample within 8 cycles, and
       ``mod_ready`` stays low for at least 16 cycles.
     - ``test=slot``, ``test=reset_core``
   * - S4
     - After a core reset alone, a pending commit copies only its dirty fields into a cleared context, so the other
       fields stay zero.
     - serious
     - A RELOAD bit per user, set by the core reset, makes the next commit copy every field.
     - ``test=reset_core``
   * - S5
     - The direction of mu was open, and x(n-2+mu) would make the delay jump by two samples when drift carries
       into the integer offset.
     - serious
     - The output is x(n-1-mu), so the delay at the ring is d + 1 + mu and is continuous.
     - ``test=delay_steps``
   * - C1
     - In the order of the tree, a link from a buffer's ungated flops into the first flop behind one of its clock
       gates is captured later by the whole gate stage, which is real skew and about as large as the 17 ps a scan
       link has at FF.
     - minor
     - Measured on release 1.1 rather than changed. None of the 1,134 scan inputs that got hold cells between two
       leaves is captured on a leaf below its launch leaf: 326 join sibling leaves and 808 leaves of different
       branches.
     - ``make hold-classes``
   * - C2
     - The floorplan check judged only the placed chains, and the chains that the routed layout hands on met only
       the shift simulation, which checks neither the 10% rule nor the clock parts and lockup latch.
     - minor
     - ``make check-chains`` runs the chain part of the floorplan check on the layout after the stitch on the
       clock trees with the chain list handed on, and is seen to fail on a chain whose lockup latch is bypassed.
     - ``make check-chains``, ``scripts/scan_shift``
   * - C3
     - The integration notes still said the chains are stitched by location and gave the memory clock pins as one
       group at register insertion, while the frame-buffer pins of lanes 0 and 1 now arrive ahead of their
       registers.
     - minor
     - The Test section describes the second stitch, and the Clocks table gives the frame-buffer and ring pins
       apart, from the release 1.1 layout.
     - ``make clock-report``, ``scripts/view_check``
   * - F1
     - The first four-lane route left 1,231 router violations (M4 spacing and end-of-line against the memory's own
       supply pins) along the pin edge of every west ring memory, where release 1.1 routed clean. Only the ring
       column's place against the M5 straps and tracks had changed.
     - serious
     - The ring pairs keep the three-lane pair's phase in the 10.8 um period of the M5 straps and tracks (west
       memory at x 225.072). A place one site further west moved the violations to the east memories (756).
       Detailed routing then ended with 0 violations.
     - ``scripts/flow_gate`` in CI, sign-off routing
   * - F2
     - The power grid section kept three-lane inputs (30 mW of macros for 40, about 151 mW of workload for about
       200), and its rows for the M6 straps and the M6 to M7 vias were worked for M7 at 21.6 um, giving 3.0 and 1.7
       mV where the built 10.8 um gives 0.75 and 0.84.
     - minor
     - The section is restated for four lanes with the two rows recomputed (4.6 mV, 26% of the share), and the
       measured drop of the four-lane layout is given beside it.
     - sign-off ir
   * - F3
     - The clock structure section gave three-lane figures for the frame-buffer clocks (up to 30 ps ahead of their
       registers in lanes 0 and 1, level in lane 2). At four lanes every frame-buffer macro is 19 to 33 ps ahead
       of its registers at FF.
     - minor
     - The section gives the figures of the four-lane routed layout.
     - ``make clock-report``, ``scripts/stage_table``
   * - F4
     - ``rst_core_n`` stood at x 71.5 on the north edge, over lane 1's west frame-buffer macro, where there is no
       row, so its pin register sat 105 um east and 31 um south of the pin (release 1.1 had the same fault over its
       frame-buffer row).
     - minor
     - The pin stands at the first slot boundary east of the macros along the north edge (x 107.24).
     - four-lane layout record, distance from pin to register
   * - F5
     - The changed plan named no freeze commit, cited a run record that did not exist yet and kept the three-lane
       SLVT share.
     - minor
     - The freeze commit, the run record and the four-lane figures are given.
     - the run records
   * - F6
     - The release 2.0 layout holds 4,125 hold cells (``make hold-classes``) against the target of at most 4,000.
       The run record West port hold, flow against sign-off says that ``signoff/pending`` lists the miss, but
       ``signoff/pending`` holds only its rtl and view check rows, and the README still gives 3,378 cells and says
       that the layout with the west port rule was placed but not routed, although release 2.0 was routed with it.
     - serious
     - The ECO stage's repair padded ends that met its target. It now repairs missed ends only, to 11 ps with a
       20 ps setup margin (run record Hold repair in the ECO stage), and the layout of release 2.1 holds 3,188
       hold cells. The plan's estimate of 55 hold cells for the west port rule was not set against the routed
       layout.
     - ``make hold-classes`` counts the cells, and no check holds the count to 4,000
   * - F7
     - A core reset of one ``clk_core`` edge in operation has an outcome under Interface, Resets, whose rules count
       from reset edges and give no shortest reset (STATUS, LOST and the contexts cleared, the core-in-reset level
       high until D_CORE edges after the rising reset edge). ``test=short_resets`` drives resets of one to three
       edges only ahead of the power-up reset, states that no outcome is specified for a reset that short and judges
       nothing until the power-up reset, and Integration, Resets and start-up gives 6 ``clk_core`` and 2 ``clk_cfg``
       cycles as the shortest resets in the testbench.
     - minor
     - The interface gives the outcomes under Resets for a reset of any length, down to one edge of its clock at
       the pin register. After its normal operation, ``test=short_resets`` applies core resets of one to five
       ``clk_core`` edges and cfg resets of one and two ``clk_cfg`` cycles with the lanes running, and judges each
       outcome against the model. It passes in the sign-off bench group.
     - ``test=short_resets``
