Uplink scenario engine: interface
=================================

This document specifies what is seen at the ports and registers of the uplink scenario engine. The arithmetic, the
schedule and the rules for delay, phase and last position are given in the specification (Uplink scenario engine),
sections Numbers and Delay, phase and last position.

L is the parameter ``LANES``. Lane l owns bits [32l+31:32l] of a data bus, bits [4l+3:4l] of a tag bus and bit l of
a one-bit-per-lane bus. A sample word is {Q[15:0], I[15:0]}, both two's complement.


Ports
-----

Every input goes straight into a register placed at its pin, and every output comes straight from a register placed
at its pin. There are three exceptions. ``scan_en`` drives a buffer tree to every scan flop and clock gate.
``cfg_bready`` and ``cfg_rready`` feed the next state of the B and R valid registers directly, because a registered
ready would make a response repeat or be lost. Their 610 ps budget leaves 746 ps inside the block. No path runs from
an input port to an output port. Every port is timed with a ``BUFx4_ASAP7_75t_L`` driver and a 5 fF load. The budget
is the part of the period used outside the block, each way.

================= ===== ======== ========= ========= ===================================================
name              dir   width    clock     budget    description
================= ===== ======== ========= ========= ===================================================
``clk_core``      in    1                            core clock, 678 ps
``clk_cfg``       in    1                            ``clk_core`` divided by two outside, in phase
``rst_core_n``    in    1        clk_core  305 ps    core reset, synchronous, active low
``rst_cfg_n``     in    1        clk_cfg   610 ps    configuration reset, synchronous, active low
``scan_en``       in    1        any       4 ns      scan shift enable, low in ``func``
``scan_in``       in    16       any       4 ns      scan chain inputs, ``shift`` mode
``scan_out``      out   16       any       4 ns      scan chain outputs, ``shift`` mode
``mod_valid``     in    L        clk_core  305 ps    modulator sample valid
``mod_data``      in    32L      clk_core  305 ps    modulator sample {Q, I}
``mod_user``      in    4L       clk_core  305 ps    user tag of the sample
``mod_ready``     out   L        clk_core  305 ps    lane takes the stream
``tx_valid``      out   L        clk_core  441 ps    output sample valid, one cycle in 12
``tx_data``       out   32L      clk_core  441 ps    output sample {Q, I}
``tx_ready``      in    L        clk_core  441 ps    transport takes samples (a level)
``tx_slot``       in    1        clk_core  441 ps    slot strobe
``cfg_awvalid``   in    1        clk_cfg   610 ps    AXI write address valid
``cfg_awready``   out   1        clk_cfg   610 ps    AXI write address ready
``cfg_awaddr``    in    12       clk_cfg   610 ps    AXI write address
``cfg_wvalid``    in    1        clk_cfg   610 ps    AXI write data valid
``cfg_wready``    out   1        clk_cfg   610 ps    AXI write data ready
``cfg_wdata``     in    32       clk_cfg   610 ps    AXI write data
``cfg_wstrb``     in    4        clk_cfg   610 ps    AXI write strobes
``cfg_bvalid``    out   1        clk_cfg   610 ps    AXI write response valid
``cfg_bready``    in    1        clk_cfg   610 ps    AXI write response ready, not registered
``cfg_bresp``     out   2        clk_cfg   610 ps    AXI write response, OKAY (0) or SLVERR (2)
``cfg_arvalid``   in    1        clk_cfg   610 ps    AXI read address valid
``cfg_arready``   out   1        clk_cfg   610 ps    AXI read address ready
``cfg_araddr``    in    12       clk_cfg   610 ps    AXI read address
``cfg_rvalid``    out   1        clk_cfg   610 ps    AXI read data valid
``cfg_rready``    in    1        clk_cfg   610 ps    AXI read data ready, not registered
``cfg_rdata``     out   32       clk_cfg   610 ps    AXI read data
``cfg_rresp``     out   2        clk_cfg   610 ps    AXI read response, OKAY (0) or SLVERR (2)
================= ===== ======== ========= ========= ===================================================

The budgets of ``rst_core_n`` and ``rst_cfg_n`` are 45% of their clock's period. The scan ports are timed in the
``shift`` mode at 40% of 10 ns, and ``scan_en`` is held low in ``func``. The west ports are on the west edge, the
east ports on the east edge, the AXI ports on the south edge, and clocks, resets and scan ports on the north edge.


Constants
---------

Cycle counts are in ``clk_core`` edges unless stated otherwise. The slot edge is the ``clk_core`` edge at which the
pin register of ``tx_slot`` first takes it high after a cycle in which it was low. A reset edge is the edge at which
the pin register of a reset takes its new level.

=========== ======================== ==========================================================================
name        value                    definition
=========== ======================== ==========================================================================
GAIN_MAX    3126                     largest legal gain code
L_SLOT      1560                     slot edge of a start to the edge at which ``tx_valid`` first rises
D_START     3                        slot edge of a start to the edge at which ``mod_ready`` falls and the old
                                     stream stops
T_FILL      19                       slot edge of a start to the edge at which ``mod_ready`` rises, at least
                                     D_START + 16
T_BURST     788                      slot edge of a start to the edge at which user 0's burst in processed
                                     window 0 begins
D_CORE      3                        core reset edge to the first edge at which the lanes act on the new level
D_CFG       2                        cfg reset edge to the first ``clk_cfg`` edge at which the AXI slave acts on
                                     the new level, in ``clk_cfg`` edges
=========== ======================== ==========================================================================

The strobe path is at least as deep as the core reset tree, so D_START >= D_CORE.


West port
---------

The stream is slotted. After ``mod_ready`` rises at T_FILL, the edge T_FILL + 1 + j after the slot edge (j from 0 to
767) is the stream slot of window 0, user j/64, sample j mod 64, and every later window follows with no gap. A
sample is transferred at each edge at which ``mod_valid`` and ``mod_ready`` are both high, and ``mod_ready`` stays
high in every cycle while the lane runs. The transfer carries ``mod_data`` into the frame buffer of the next window.

=============================================== ==================================================================
at the edge of a stream slot                    outcome
=============================================== ==================================================================
``mod_valid`` high, ``mod_user`` as expected     sample written
``mod_valid`` low                               sample written as zero, underrun flag set
``mod_valid`` high, ``mod_user`` not expected   sample dropped and written as zero, tag error flag set
``mod_ready`` low                               nothing transferred, no flag
=============================================== ==================================================================

``mod_ready`` is low while the core reset acts and until the first start. At every start it falls at D_START (if
high), stays low until T_FILL, and rises for the fill window. While it is low the modulator discards any sample that
it holds, and within 8 cycles of its fall the modulator presents only window 0, user 0, sample 0 of the new stream,
or nothing. A start cuts the current window short, and the old stream's samples are never used. Whether an error
in the old stream's transfers after an off-grid slot edge sets its flag is free.


East port
---------

After a start, ``tx_valid`` is low until L_SLOT. From L_SLOT on it is high for one cycle in every 12, with the
drained samples in ring-position order: the k-th sample after the start (k from 0) is ring position k mod 256, the
first of window 0. ``tx_data`` is defined only in a cycle with ``tx_valid`` high.

``tx_ready`` is a level that the transport holds high while it takes samples, not a handshake on ``tx_valid``. A
sample is taken at the edge that ends its ``tx_valid`` cycle if ``tx_ready`` is high at that edge. Otherwise it is
lost, the lane's lost count (16 bits, saturating at 65,535) counts it and the output-lost flag is set. The pipeline
never stalls, so the samples that follow keep their times.

``tx_valid`` is low while the core reset acts and from D_START after an off-grid edge until L_SLOT after it.


Slot strobe
-----------

=============================================================== ==================================================
``tx_slot`` rising edge                                          outcome
=============================================================== ==================================================
first after a core reset                                        start: every lane starts, L_SLOT holds
in the first cycle in which ``rst_core_n`` is high at the pin   accepted as the first start, L_SLOT unchanged
held high through the end of a core reset                       counts as a rising edge in that first cycle
while the core reset acts                                       ignored
768k cycles after the start's slot edge (k >= 1)                on grid, no effect
any other edge after a start                                    slot-off-grid flag set in every lane, and every
                                                                lane restarts exactly as at a first start
=============================================================== ==================================================

A start drops ``mod_ready``, begins a fill window, sweeps the ring, zeroes the tail store and sets every user's LAST
to -1. Active contexts are kept. The grid of a restart counts from its own slot edge.

User u's burst in processed window w begins at the edge T_BURST + 768w + 64u after its start's slot edge and ends
where the next begins. The burst in progress at the edge D_START after an off-grid slot edge is abandoned. Its
samples still in the pipeline never reach the ring, its DELAY keeps the store-back made at its burst start, and its
PHASE is not stored back. Every other burst either completes, with PHASE + 64*STEP stored back at its end, or never
starts. An off-grid slot edge whose D_START edge comes before the first burst of the previous start abandons no
burst.


Registers
---------

The AXI4-Lite slave runs on ``clk_cfg`` with a 12-bit address, 32-bit data, and the responses OKAY and SLVERR. The
address is decoded as [11:9] lane, [8:5] user (0 to 11, or 15 for lane control), [4:2] register, and bits [1:0] are
ignored. The offset below is added to 0x200 times the lane number.

=================== =========== ============ ========== =========================================================
offset              name        access       reset      contents
=================== =========== ============ ========== =========================================================
0x000 + 0x20 u      DELAY       RW           0          [31:0] shadow of user u's DELAY
0x004 + 0x20 u      DRIFT       RW           0          [31:0] shadow of DRIFT, signed
0x008 + 0x20 u      PHASE       RW           0          [31:0] shadow of PHASE
0x00C + 0x20 u      STEP        RW           0          [31:0] shadow of STEP, signed
0x010 + 0x20 u      GAIN        RW           0          [11:0] gain code, [16] ENABLE, other bits read 0
0x1E0               COMMIT      W, R         0          W: [11:0] user mask. R: [11:0] pending users
0x1E4               STATUS      R, W1C       0          [0] underrun, [1] tag error, [2] output lost,
                                                        [3] slot off grid
0x1E8               LOST        R            0          [15:0] lost-sample count, cleared with STATUS bit 2
=================== =========== ============ ========== =========================================================

u runs from 0 to 11. DELAY to GAIN are shadow registers, read back as written and never from the active context, and
a read of them is answered OKAY at any time outside the cfg reset. The cfg reset clears the shadow registers, their
dirty bits and the pending bits. The core reset clears STATUS, LOST and every active context. COMMIT, STATUS and
LOST are core-backed. Write bits that no field names are ignored.

Every other address answers SLVERR with read data 0 and has no effect: a lane at or above L, users 12 to 14,
registers 5 to 7 of a user, registers 3 to 7 of lane control, and a write to LOST.

Write checks
~~~~~~~~~~~~

A write is refused with SLVERR, and changes nothing, when any of these holds:

- ``cfg_wstrb`` is not 4'b1111, at any address.
- A GAIN write carries a code above GAIN_MAX in bits [11:0]. Neither the gain, nor ENABLE, nor the dirty bit
  changes.
- A write to DELAY, DRIFT, PHASE, STEP or GAIN of a user whose pending bit is set, so a commit never takes half of
  an update.
- A core-backed request is judged while the core-in-reset level is high (see Resets).

Commit
~~~~~~

Each shadow field of each user (DELAY, DRIFT, PHASE, STEP, and GAIN with ENABLE) has a dirty bit, set by a write
that returns OKAY. A COMMIT write sets the pending bit of every user in its mask, and the write response follows.
At that user's next burst start the lane copies the dirty fields from the shadow into the active context (every
field if the user's RELOAD bit is set), clears RELOAD, and raises its acknowledge level. The configuration side,
seeing the acknowledge, clears the user's pending bit and dirty bits, and the lane drops the acknowledge when it
sees pending low. Fields that were not written keep running, so a commit of GAIN alone leaves DELAY and PHASE
accumulating.

A commit whose ``cfg_bvalid`` rises at or before the edge T_BURST + 768w + 64u after the slot edge is taken by
user u in processed window w, or earlier if it was pending before. One that rises later is taken in window w + 1. A
COMMIT read returns the pending mask, so software can poll it. A COMMIT read whose address handshake is at or after
the user's edge T_BURST + 768w + 64u of the take shows the user as not pending, unless a later COMMIT has made it
pending again.

A COMMIT of a user that is already pending sets nothing new. If it reaches the commit stage before the lane's
acknowledge of the pending commit arrives, it joins that commit and is answered no later than one edge after the
T_BURST edge. Otherwise it waits for the acknowledge to fall, is answered four or more edges after the T_BURST edge,
and makes the user pending again, so that the user is taken again in window w + 1. No answer falls in between.
A joining COMMIT changes no context, because the shadow of a pending user cannot be written.

STATUS
~~~~~~

The flags are sticky. A write of one to a bit clears that flag, and a write of one to bit 2 also clears LOST. The
configuration side holds the clear request until the lane has cleared the flags, and returns the write response after
that. An event's edge is its edge at the port: the stream slot for an underrun or a tag error, the edge that ends the
``tx_valid`` cycle for a lost sample, and the slot edge for an off-grid strobe. An event at the edge at which its flag
is cleared keeps the flag set, and a lost sample at the edge at which LOST is cleared leaves LOST at 1. That edge lies
between the handshake and the response, so an event in that interval may or may not be seen after the response, and an
event after the response always is. The lane may act on the clear request at more than one edge of that interval, so
the order of a clear and an event inside it is free, at STATUS and at LOST alike.


AXI handshakes
--------------

The AXI inputs are registered at the pins, so the slave raises each ready output for one cycle at a time, when it can
take a transfer. It raises ``cfg_awready`` and ``cfg_wready`` together once it has seen both ``cfg_awvalid`` and
``cfg_wvalid``, and ``cfg_arready`` once it has seen ``cfg_arvalid``. A transfer completes at the edge at which its
ready and valid are both high. The master holds valid, address and data until then, as AXI requires.

The slave serves one transaction at a time. ``cfg_bvalid`` or ``cfg_rvalid`` rises when the request has been carried
out and stays high until the edge at which ``cfg_bready`` or ``cfg_rready`` is high, where it falls. The two are never
high together. The time from the handshake to the response is not fixed, because a COMMIT or STATUS write waits for
the core.


Resets
------

The core-in-reset level rises at the edge after the core reset edge that takes ``rst_core_n`` low, and falls at the
edge D_CORE after the reset edge that takes it high. The slave judges a request at one edge between its address
handshake and its response. A core-backed request judged while the level is high answers SLVERR, with read data 0,
and changes nothing. A request lies across a level change when the level changes between its address handshake and
its response.

================================================= =================================================================
request or event                                   outcome
================================================= =================================================================
core reset alone: shadow read or write            answered as usual (OKAY, unless a write check refuses it)
core reset alone: COMMIT, STATUS or LOST          SLVERR, read data 0, no effect
core reset alone: request across a level change   either, the order is free, and the response tells which
                                                  (OKAY with its effect, or SLVERR without)
first cycle after the core reset ends             a shadow request is answered as usual, and a core-backed request
                                                  is judged by the rule above
pending commit when the core reset acts           kept, and the lane's RELOAD bits are set, so the user's first
                                                  burst after the next start takes it and copies every field
acknowledge high when the core reset acts         the lane drops it, and the configuration side clears pending
                                                  and dirty bits only if it saw the acknowledge before
cfg reset alone: any request                      not taken: every ready output is low, and ``cfg_bvalid`` and
                                                  ``cfg_rvalid`` are low
cfg reset alone: transaction in progress          abandoned without a response, and whether its effect remains
                                                  is free
cfg reset alone: pending commit                   cleared with the shadows, but a copy that the lane made at a
                                                  burst start before it saw pending low stands
cfg reset alone: lanes                            run on with their active contexts
first cycle after the cfg reset ends              the request waits until the slave has left reset (D_CFG), then
                                                  is taken and answered as usual, shadows reading 0
================================================= =================================================================

While the core reset acts, ``mod_ready`` and ``tx_valid`` are low, from D_CORE after the reset edge that takes
``rst_core_n`` low until D_CORE after the one that takes it high. ``mod_ready`` then stays low until the first
start.

These outcomes hold for a reset of any length, down to one edge of its clock at the pin register.


Requests that meet
------------------

================================================= =================================================================
case                                              outcome
================================================= =================================================================
commit at the user's burst start                  taken at that burst if ``cfg_bvalid`` rose by its T_BURST
                                                  edge, else at the next
write to a shadow field of a pending user         SLVERR, no change
COMMIT of a user whose acknowledge is still high  the write response waits until the acknowledge has fallen, and
                                                  then every user in the mask becomes pending at once
COMMIT of a user already pending                  stays pending, OKAY
COMMIT with an empty mask                         OKAY, no effect
write and read both waiting                       at a ``clk_cfg`` edge at which the slave is free (no
                                                  transaction, or the edge completes the last response), it takes
                                                  the write if ``cfg_awvalid`` and ``cfg_wvalid`` are both high at
                                                  that edge, and otherwise the read if ``cfg_arvalid`` is high
read after a write to the same address            returns the written value
STATUS clear and a new event at the same edge     the flag stays set (LOST restarts at 1)
GAIN write above GAIN_MAX                         SLVERR, no change
``cfg_wstrb`` not all ones                        SLVERR, no change
unmapped address                                  SLVERR, read data 0, no effect
``tx_slot`` edge on the grid                      no effect
``tx_slot`` edge off the grid                     slot-off-grid flag, restart of every lane
``tx_slot`` edge in the first cycle after reset   accepted, L_SLOT unchanged
``tx_ready`` low in a ``tx_valid`` cycle          sample lost, counted, output-lost flag
underrun or wrong tag                             slot written as zero, flag set, stream position kept
================================================= =================================================================
