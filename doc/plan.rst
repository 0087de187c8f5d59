Uplink scenario engine
======================

The uplink scenario engine (ULSE) is a flat ASAP7 macro in the receiver tester. It takes the time-domain samples
of 12 users per cell from the modulator partition, delays each user by a fractional offset that drifts from window
to window, rotates it by a Doppler phase, scales it, and sums the users of each cell into one sample stream for the
radio-interface transport partition. The chip carries four instances, one per antenna port.

One cell is processed by one lane. The parameter ``LANES`` (2 to 5, default 4) sets the number of lanes, and the
chip's plan gives four cells per antenna port. Each lane holds two frame-buffer macros (``fakeram_256x128``) and two
accumulation-ring macros (``fakeregfile_128x64``), so the block at four lanes contains 16 macros. Release 1.1 was
built at three lanes (see Sizes). Ports, registers and the constants that the RTL fixes are specified in the interface
specification (Uplink scenario engine: interface).


Function and data flow
----------------------

A lane processes one user-sample per ``clk_core`` cycle (1474.56 MHz, 678 ps). Work is organised in windows of
768 cycles. In each window a lane processes user 0's burst of 64 samples, then user 1's, and so on to user 11, and
it delivers 64 output samples, one every 12 cycles (122.88 Msps). The schedule never changes. A disabled user still
occupies its 64 cycles with its contribution suppressed, so that the latency is fixed.

A sample passes through the lane in this order:

1. The write side takes the modulator's stream, one sample per cycle, and writes four samples a word into the frame
   buffer that is not being read.
2. The read side reads the other frame buffer one word in four cycles, forms each sample's four-tap window, and
   serialises the word into four samples.
3. The Farrow interpolator applies the user's fraction mu.
4. The CORDIC rotator applies the user's phase, whose twelve decisions come from a separate angle pipeline.
5. The gain multiplies by the user's gain code, which also cancels the rotator's gain.
6. The contribution is added into the accumulation ring at the user's integer offset.
7. The drain reads each completed ring position once, rounds and saturates it to 16 bits, writes zero back, and
   presents it at the east port.

The configuration side holds a shadow copy of every user's context on ``clk_cfg``, written over AXI4-Lite, and
hands it to the lane at the user's next burst start when a commit asks for it.


Numbers
-------

Input samples are 16-bit two's complement, I and Q alike, and a sample word is {Q[15:0], I[15:0]}. The interpolator,
the rotator and the gain each round half up, and the drain rounds half up and saturates once. The lane is
bit-exact against the reference model. In the formulas below ``>>>`` is an arithmetic right shift (floor). The
interpolator output F, the rotator output R, the contribution C and the ring sum S are in units of half an input LSB,
and the rotator's x and y in units of 1/16 LSB.

Interpolator
~~~~~~~~~~~~

The interpolator is a four-tap piecewise-parabolic Farrow structure with alpha = 1/2. Its taps are a = x[n-3],
b = x[n-2], c = x[n-1] and e = x[n] of the user's own stream, and mu is the 12-bit unsigned fraction. For each of I
and Q:

.. code-block:: text

   V1 = -a + 3*b - c - e
   V2 =  a - b - c + e
   P1 = V2 * mu
   A1 = (V1 << 3) + (P1 >>> 9)
   P2 = A1 * mu
   Y  = (c << 16) + P2
   F  = (Y + 2^14) >>> 15

In real terms F/2 = c + mu (V1 + V2 mu) / 2 with mu taken as a fraction of one. The output is x(n-1-mu): mu = 0
gives x[n-1] exactly, and as mu approaches one the output approaches x[n-2]. The first three samples of a burst take
their older taps from the user's tail store (see Frame buffers).

Rotator
~~~~~~~

The rotator is a 12-iteration CORDIC in rotation mode. The phase of sample n is ph = PHASE + n*STEP modulo 2^32, in
turns times 2^32.

.. code-block:: text

   q  = (ph[31:30] + ph[29]) mod 4
   z0 = signed(ph[29:0]) >>> 8
   x0 = F_I << 3,  y0 = F_Q << 3
   for i in 0..11:
       d = +1 if z_i >= 0 else -1
       x_{i+1} = x_i - d * (y_i >>> i)
       y_{i+1} = y_i + d * (x_i >>> i)
       z_{i+1} = z_i - d * ATAN[i]
   (x, y) = (x, y), (-y, x), (-x, -y), (y, -x) for q = 0, 1, 2, 3
   R  = (v + 4) >>> 3        for v = x (I) and v = y (Q)

z0 is in units of 2^-24 turn and lies within one eighth of a turn. ATAN[i] is atan(2^-i) / (2 pi) times 2^24, rounded
half away from zero:

.. code-block:: text

   ATAN = 2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860, 10430, 5215, 2608, 1304

The decisions d depend on the phase alone, so the angle pipeline computes them apart from the samples and the x/y
path only applies them, two iterations per cycle. The quadrant rotation comes after the iterations and is applied
with the round, and the model keeps the same order.

Gain, ring sum and drain
~~~~~~~~~~~~~~~~~~~~~~~~

The gain code G is a 12-bit unsigned Q0.12 value. The 12-iteration CORDIC has a gain K = 1.646760, so the unity
code 1/K is round(4096/K) = 2487.

.. code-block:: text

   C   = (R * G + 2^11) >>> 12
   S   = S + C
   out = saturate((S + 1) >>> 1, -32768, 32767)

C is the 19-bit contribution, S the 22-bit ring sum, and out the 16-bit output sample. The drain's saturation is the
only one in the lane, and the ring sum never overflows because each user adds into a position at most once (see
Last position) and the gain code is limited.

Widths
~~~~~~

The width is the smallest two's-complement width that holds the range, and a wider register is allowed wherever
the value is the same. The interpolator's ranges are exact. Each of its stages is monotonic in every tap, so the
extremes lie at full-scale taps, and an exhaustive search over the 16 tap-sign patterns and all 4096 values of mu
gives them. From the rotator on, the ranges are bounds, derived below.

============== ================================= ===== ===============================================
quantity       range                             bits  note
============== ================================= ===== ===============================================
V1             -196,605 to 196,605               19
V2             -131,070 to 131,070               18
P1             -536,731,650 to 536,731,650       30
P1 >>> 9       -1,048,305 to 1,048,304           21
A1             -1,572,840 to 1,572,840           22
P2             -4,294,377,360 to 4,294,373,265   33
Y              -3,221,210,873 to 3,221,143,552   33
F              -98,304 to 98,302                 18    overshoot 1.5 at mu = 2048 and 2049
z              -2,097,152 to 2,097,151           22    largest after the first iteration
x, y           -1,831,505 to 1,831,505           22    bound over every phase, truncation included
R              -228,938 to 228,938               19    228,937 is reached
R * G          -715,660,188 to 715,660,188       31    at GAIN_MAX
C              -174,722 to 174,722               19    at GAIN_MAX
S              -2,096,664 to 2,096,664           22    twelve contributions
out            -32,768 to 32,767                 16    after saturation
============== ================================= ===== ===============================================

The interpolator's largest magnitude is 98,304 half-LSBs, at taps (a, b, c, e) = (32767, -32768, -32768, 32767) and
mu = 2049. The largest positive value, 98,302, is at the opposite taps and mu = 2048.

The rotator bound covers every phase and every pair (F_I, F_Q) in the interpolator's range. The 2^22 values of z0
give 1,618 distinct decision sequences. For each sequence the iterations without truncation are a fixed matrix
(K times a rotation), whose largest output over the input square lies at a corner. Each shift by i (i from 1 to 11)
loses between 0 and 1 - 2^-i, and the later iterations carry that loss to the output, so the absolute row sums of
their matrix bound it. The largest bound over all sequences and both signs is 1,831,505.9 in units of 2^-4, which
gives ``|v| <= 1,831,505`` and ``|R| <= 228,938``. The same bound taken after each iteration stays below 2^21, so
x and y fit 22 bits throughout. The bound is within one of the true maximum, because F_I = F_Q = -98,304 at
ph = 0x6000_0000 gives R_I = 228,937.

Gain limit
~~~~~~~~~~

The ring sum holds -2,097,152 to 2,097,151, so twelve contributions of one sign fit when every contribution lies
between -174,762 and 174,762. The largest legal gain code, GAIN_MAX, is the largest G for which
(228,938 G + 2^11) >>> 12 stays within that range, and it is 3126. At G = 3126 the largest contribution is 174,722
and twelve of them sum to 2,096,664. At G = 3127 the reachable R = 228,937 gives C = 174,777, and twelve such
contributions sum to 2,097,324, which does not fit. GAIN_MAX is therefore exact. A GAIN write above it is refused
(see the interface specification, Registers).

The figures in this section are generated by ``doc/derive_widths.py``, which runs in about a minute.


Delay, phase and last position
------------------------------

Each user's active context, in ``clk_core``, holds:

========== ===== ================================================================================
field      bits  meaning
========== ===== ================================================================================
DELAY      32    [31:25] integer offset d (0 to 127), [24:13] fraction mu, [12:0] accumulate drift only
DRIFT      32    signed, added to DELAY once per window
PHASE      32    phase of the burst's first sample, in turns times 2^32
STEP       32    signed phase step per sample
GAIN       12    gain code, at most GAIN_MAX
ENABLE     1     contribution enabled
LAST       9     signed, last ring position written, relative to the base of its window
RELOAD     1     the next commit copies every field
========== ===== ================================================================================

At the user's burst start the lane first takes a pending commit (see Configuration). It then fixes d and mu for the
whole burst and stores DELAY + DRIFT back into DELAY. Sample n of the burst (0 to 63) uses ph = PHASE + n*STEP from a
running register, and PHASE + 64*STEP is stored back at the burst end. Both accumulators wrap. A burst that takes a
commit uses the committed DELAY and PHASE, and both store-backs start from them. A disabled user (ENABLE = 0)
contributes zero, and its DELAY, PHASE and LAST advance exactly as if it were enabled.

Sample n of user u in processed window w lands on ring position p = (64w + d + n) mod 256. Its value is the user's
signal at stream time 64w + n - 1 - mu, so the delay from the user's stream to the ring is d + 1 + mu samples. When
drift carries mu into d, the delay passes from d + 1 + 4095/4096 to d + 2, so it is continuous across the integer.

Last position
~~~~~~~~~~~~~

Each burst makes 64 outputs from 64 inputs. When d rises by one between windows, one position gets nothing from the
user, and when d falls the new burst would land again on positions that the user has already written. LAST keeps the
last position that the user wrote, relative to the base 64w of the window in which it was written.

At the burst start the lane moves LAST to the new window's base, L' = max(LAST - 64, -1). Sample n adds zero when
d + n <= L'. After the burst LAST = max(L', d + 63). LAST is -1 after a core reset and at every start. Each user
therefore adds into a ring position at most once. The cases below start from a user in steady state, and their
positions are relative to the new window's base.

============================== ====== ======= ===== ================================ ===========
case                           LAST   d       L'    effect in the new window         LAST after
============================== ====== ======= ===== ================================ ===========
steady                         73     10      9     none                             73
integer step up                73     11      9     position 10 gets nothing         74
integer step down              73     9       9     sample 0 suppressed              72
DELAY commit 64 to 0           127    0       63    all 64 samples suppressed        63
window after that              63     0       -1    none                             63
DELAY commit 0 to 64           63     64      -1    positions 0 to 63 get nothing    127
d wraps from 127 to 0          190    0       126   all 64 samples suppressed        126
window after that              126    0       62    samples 0 to 62 suppressed       63
start (first or off grid)      -1     any     -1    none                             d + 63
============================== ====== ======= ===== ================================ ===========

A user that is re-enabled after disabled windows behaves as if it had been enabled throughout, because LAST
advanced while it was disabled. For example, a user disabled while d drifts from 10 to 12 has LAST = 75 when it is
re-enabled at d = 12, so L' = 11 and no sample is suppressed.


Schedule
--------

A window is 768 ``clk_core`` cycles. At every pipeline stage, user u occupies cycles 64u to 64u + 63 of the window.
Processed window w reads frame-buffer bank w mod 2 while the write side fills bank (w + 1) mod 2 with window w + 1.
A start is followed by one fill window, in which the modulator writes window 0 into bank 0, the ring is swept and
the tail store is zeroed. Window 0 is processed in the next window. No burst starts in the fill window, so no
DELAY or PHASE store-back and no commit happens there.

User u's burst in processed window w begins at a fixed edge after the start's slot edge, given in the interface
specification (Slot strobe). The output of processed window w is drained in window w + 1.


Frame buffers and the stream
----------------------------

Each lane has two ``fakeram_256x128`` macros. A word holds four consecutive samples of one user, sample 4k + j in
bits [32j+31:32j], at address {user[3:0], k[3:0]}, so 192 of the 256 words are used. Reads take one cycle in four.
The write side's window boundary lags the read side's by its own pipeline depth, so the last word of a window is
written into its bank in the first cycles after the read side has started on it. That late write is placed in a
cycle without a read, so a macro is never read and written in the same cycle.

The tail store holds, for every user, the last three samples (x[61], x[62], x[63]) of that user's previous window as
read from the frame buffer. It supplies the older taps of samples 0, 1 and 2, and it is updated every window whether
the user is enabled or not. It is zeroed in the fill window of every start, and the model starts from the same zero
history.

The stream is slotted. While ``mod_ready`` is high, cycle j (0 to 767) of a window expects user j/64, sample j mod
64, and a sample is transferred at every edge at which ``mod_valid`` and ``mod_ready`` are both high. Every start
drops ``mod_ready`` for at least 16 cycles and raises it in the first cycle of the fill window. The first sample
transferred after the rise is window 0, user 0, sample 0, and ``mod_ready`` then stays high in every cycle while the
lane runs, window boundaries included. The modulator discards a sample that it holds when ``mod_ready`` falls, and
within 8 cycles it presents only window 0, user 0, sample 0 of the new stream or nothing.

The write side checks each tag against the user that its count expects. A slot with ``mod_valid`` low is written as
zero and sets the underrun flag. A sample with the wrong tag is dropped, its slot is written as zero, and the tag
error flag is set. The stream never slips, so one error never shifts the samples that follow it.


Accumulation ring
-----------------

Each lane has two ``fakeregfile_128x64`` macros, even positions in one bank and odd positions in the other, so
position p is in bank p[0] at address p[7:1] and consecutive samples of a burst alternate banks. A ring word holds
the I sum in bits [43:22] and the Q sum in bits [21:0], and bits [63:44] are written zero.

The ring read is issued ahead, and its data is registered straight after the macro, so that it stands ready with the
contribution. The select and the 22-bit add then run straight into the macro's write data, and a copy of the written
word feeds forwarding. A read can miss a write still in flight only at a burst switch, where the next user reads a
position that the previous user is still writing (the next user's offset is 62 or 63 above the previous one).
Addresses do not depend on the data, so the forwarding hits are computed from the address pipeline several cycles
ahead, and the add stage holds only the adder and a select.

Processed window w touches positions 64w to 64w + 190. Those from 64w to 64w + 63 are complete once user 11 of window
w has been written, and the drain reads them during window w + 1, one every 12 cycles. It writes zero back in a free
write slot of the same bank (each bank has a free write slot in any three cycles), registers the read data, rounds
and saturates it, and presents it at the east port with ``tx_valid`` high for one cycle. Accumulation in window
w + 1 touches positions 64(w+1) to 64(w+1) + 190 and the drain 64w to 64w + 63, 255 positions in all, so the two never
meet in a 256-position ring. After each start a sweep of 128 cycles in the fill window zeroes both banks. The
pipeline never stalls, and a sample presented while ``tx_ready`` is low is lost and counted.


Slot timing
-----------

The first rising edge of ``tx_slot`` after a core reset starts every lane. The strobe is registered at its pin and
fanned out to the lanes through register trees of equal depth, at least as deep as the core reset tree, so an edge
in the first cycle after the reset is accepted. The first output sample of window 0 appears L_SLOT cycles after
the edge, a constant in every lane and every run, whose value is given in the interface specification (Constants).

A later rising edge a whole number of windows after the start edge changes nothing. An edge off that grid sets the
sticky slot-off-grid flag in every lane and restarts every lane exactly as a first start, with the active contexts
kept. The interface specification (Slot strobe) gives the burst that the restart abandons and what becomes of its
DELAY and PHASE.


Configuration
-------------

For every lane and user the configuration side holds shadow registers on ``clk_cfg`` (DELAY, DRIFT, PHASE, STEP, and
GAIN with ENABLE), each field with a dirty bit that a write sets. A lane's COMMIT register takes a mask of users.
Each user in the mask becomes pending, and at the user's next burst start the lane copies the dirty fields, and only
those, into the active context. The running delay and phase therefore go on accumulating unless DELAY or PHASE was
written. The commit is a level handshake: the pending bit is held in ``clk_cfg`` until the lane's acknowledge level
rises, and the lane drops its acknowledge when it sees pending low. A write to a pending user's shadow is refused,
so a copy never takes half of an update. A core reset sets every user's RELOAD bit, and the next commit of that user
copies every field, because the active context it fills has been cleared. Per lane there are sticky status flags and
a lost-sample count. The shadow registers of a lane are built with the lane, not with the shared logic, and are
placed with the rest of the lane's logic. The register map and every outcome at the registers are given in the
interface specification (Registers).


Clocks, resets and modes
------------------------

``clk_core`` runs at 678 ps. ``clk_cfg`` (1356 ps) is ``clk_core`` divided by two outside the block, and its rising
edges coincide with every second ``clk_core`` edge. The two are timed as related clocks with no synchronisers, so a
path between them gets one ``clk_core`` period. The AXI ports are timed against ``clk_cfg``. A signal that crosses
between the domains is a level held until the other side answers, never a one-cycle ``clk_core`` pulse (which
``clk_cfg`` might not see) and never a toggle (the two ends are reset apart, so a reset of one end alone would make
a false event). Uncertainty is 20 ps for setup and 8 ps for hold. Setup is signed off at SS (0.63 V, 100 C) with 5%
OCV, and hold at SS and FF.

``rst_core_n`` and ``rst_cfg_n`` are synchronous and active low. Each is registered at its pin and fanned out through
a register tree, so it acts a fixed number of cycles after its pin. Only control state is reset (valids, counters,
contexts, pending bits, flags), and datapath pipeline registers are not. A clock gate in front of reset registers is
enabled by its own domain's reset as well as by its write enable, or the reset would never reach them.

While the core reset acts, ``mod_ready`` and ``tx_valid`` are low, every active context is cleared (all fields zero,
ENABLE 0, LAST -1, RELOAD 1), the ring contents are lost and the slot grid is forgotten. The configuration side keeps
its shadow registers, dirty bits and pending commits, and a core-in-reset level from the core's reset tree makes it
refuse every core-backed request. While the cfg reset acts, the AXI ready outputs are low, the shadow registers,
dirty bits and pending commits are cleared, and the lanes run on with their active contexts.

The block has two modes. In ``func`` both clocks run as above. In ``shift`` the tester holds ``scan_en`` high and
drives both clocks at 10 ns in phase.


Lane pipeline
-------------

Latency is counted from the edge at which the frame-buffer macro takes the read address (edge 00) to the edge at which
a ring macro takes the write of the word's fourth sample. Pipeline registers carry their edge in their name
(``pNN_...``), so the stage table is built from names.

=============================== ========= ======================================================================
unit                            edges     work
=============================== ========= ======================================================================
frame-buffer read               00 to 01  macro read, bank select, word unpack and four-tap window (SRAM read)
word serialisation              01 to 04  the fourth sample of a word leaves three cycles after the first
Farrow interpolator             04 to 09  coefficients by shift and add, two Horner multiply-adds by mu, round
CORDIC rotator                  09 to 15  12 iterations, two per cycle, decisions from the angle pipeline
gain                            15 to 17  quadrant rotation and round, 12-bit multiply of I and Q, round
accumulate                      17 to 18  ring read data registered ahead (SRAM read), forward select, add
=============================== ========= ======================================================================

The angle pipeline starts from the sample's phase at edge 04 and runs beside the interpolator, so each decision is
ready before the x/y stage that applies it. The total is 18 cycles against the specification's bound of 28.

Stage window
~~~~~~~~~~~~

Stage balance sets the cuts. A stage from one scan flop to the next closes when

.. code-block:: text

   1.05 (t_cq + t_logic) + t_setup <= T - U

with T = 678 ps, U = 20 ps and the 5% OCV applied to the launch path. The SS Liberty (0.63 V, 100 C) gives, at
20 ps clock slew, 40 ps data slew and 2.88 fF on QN:

============================ ========= ======== ================ ========================
scan flop                    t_cq      t_setup  largest t_logic  t_logic for 150 ps slack
============================ ========= ======== ================ ========================
``SDFHx1_ASAP7_75t_L``       72.9 ps   30.3 ps  525 ps           382 ps
``SDFHx1_ASAP7_75t_SL``      59.1 ps   22.5 ps  546 ps           403 ps
============================ ========= ======== ================ ========================

A stage therefore closes with at most about 525 ps of logic (546 ps with SLVT flops) and keeps no more than 150 ps of
slack with at least about 382 ps. A stage takes the number of the registers that end it, and the lane pipeline runs
from the write side to the east port's output register. Every stage of the lane pipeline closes, and none but an SRAM
read keeps more than 150 ps of slack. The SRAM reads are the frame-buffer read (stage 01), the ring read data register
and the drain's read data register, and they are exempt from the 150 ps limit. The stage into the frame-buffer macros
(stage 00, which ends at the ``p00_`` registers and at the macros' input pins, write data included) and the write
side's registers behind its port registers are held to the window of 0 to 150 ps like every other stage. Only the port
registers, those fed straight from an input pin or driving an output pin, are held to the port budgets instead, and
the stage table lists their slack apart. Synthesis maps to LVT alone, and the layout's setup repair swaps cells to
SLVT wherever timing needs it. The release 2.1 layout holds 16.5% SLVT cells (``scripts/slvt_share``), and release
1.1 held 10.3%.


Floorplan
---------

The outline is a 3:2 rectangle, wide, and it is fixed at RTL freeze. The four-lane RTL is frozen at commit fbf50c8
with ``LANES`` = 4, and later RTL changes need a reason from a report, a review or a failing test. The core is sized
at 63% utilisation (standard cells and macros over the core area) from the synthesis of the frozen RTL, with every
flop counted at the area of its scan flop (``SDFHx1``, 0.3645 um2). The die is 3:2 with the core 2.16 um inside it,
and the core is rounded up to whole rows (0.27 um) and whole sites (0.054 um), which leaves it at 62.86%. The
figures come from the run record Four lanes: synthesis and outline, and the floorplan check holds the outline until
the specification's limits take it.

============ ================================================= ==========================================
item         derivation                                        value
============ ================================================= ==========================================
cells        106,057 cells, of which 30,721 flops at scan size 19,497.5 um2
macros       8 x 16.72 x 84.0 and 8 x 8.36 x 33.6              13,483.0 um2
core needed  (19,497.5 + 13,483.0) / 0.63                      52,350 um2
core         690 rows of 5,215 sites                           281.610 x 186.300 um, 52,464 um2, 62.86%
die          core and 2.16 um on every side                    285.930 x 190.620 um, 54,504 um2
============ ================================================= ==========================================

Release 1.1 has three lanes in a die of 248.292 x 165.510 um, with its core of 161.19 um too low for two rows of
frame-buffer macros, so its six frame-buffer macros stand in one row along the north edge (One frame-buffer row).
Two rows need a core at least 172 um tall (two macro heights and a channel). The four-lane core is 186.30 um tall,
so its eight frame-buffer macros stand in two bands. The floorplan check reports which case holds.

Two frame-buffer rows
~~~~~~~~~~~~~~~~~~~~~

This is the built case at four lanes. Coordinates are in um from the die's south-west corner, and the core starts
at (2.16, 2.16). Data flows from west to east. Lane l's stripe is the l-th quarter of the core from the north (46.58
um high), and it holds the lane's ring pair and, at the die's edges, the lane's west and east pins. The frame-buffer
pairs of lanes 0 and 1 stand in a north band along the core's north edge, and those of lanes 2 and 3 in a south band
along its south edge, each band in lane order from the west channel. Each band thus lies beside the west pins of its
own two lanes, and the wall is two pairs long (83 um) instead of four, which leaves the lanes' logic one block 124 um
wide over the core's whole height, between the bands and the ring pairs.

============================ =================================================================================
region                       extent and contents
============================ =================================================================================
west channel                 20.52 um wide, the core's whole height: input logic of each lane beside its pins.
                             The first register behind every ``mod_*`` input is held in the row at its pin's
                             height
north band                   y 104.256 to 188.256, x 22.680 to 105.766: the frame-buffer pairs of lanes 0 and 1
south band                   y 2.160 to 86.160, x 22.680 to 105.766: the frame-buffer pairs of lanes 2 and 3
middle channel               y 86.160 to 104.256 (18.1 um) between the bands: logic
logic                        x 105.8 to 225.1 over the core's whole height: the lanes' sequencers, contexts,
                             shadow registers and datapaths, and the shared logic
ring pairs                   x 225.072 to 260.108, one pair centred in each lane's stripe, with the
                             read-add-write and drain logic in the gap between its two macros
east channel                 23.66 um wide, the core's whole height: output registers and ``tx_ready`` inputs
                             of each lane, beside its pins
============================ =================================================================================

==== ====== ======================================== ======================================== ====================
lane band   frame-buffer pair, west macro (MY), x    frame-buffer pair, east macro (R0), x    ring pair, y
==== ====== ======================================== ======================================== ====================
0    north  22.680 to 39.400                         47.466 to 64.186                         148.272 to 181.872
1    north  64.260 to 80.980                         89.046 to 105.766                        101.808 to 135.408
2    south  22.680 to 39.400                         47.466 to 64.186                         55.104 to 88.704
3    south  64.260 to 80.980                         89.046 to 105.766                        8.640 to 42.240
==== ====== ======================================== ======================================== ====================

The west macro of each pair is mirrored (MY) and the east one upright (R0), so that their pin edges face each other
across a shared pin channel. That channel is 8.07 um wide in a frame-buffer pair and 18.32 um in a ring pair, whose
west macro spans x 225.072 to 233.432 and east macro x 251.748 to 260.108. Bank 0 of each pair is the west macro.
Frame-buffer pairs stand back to back, 0.074 um apart. The north band's top lies 0.204 um below the core's north
edge, and the south band stands on the core's south edge.

The ring pairs stand 5.24 um west of where the channel widths alone would put them, at the same place against the
routing tracks and the M5 straps as the three-lane pairs, whose pattern repeats every 10.8 um. At two other places
the router's vias on the memories' M4 pins broke spacing rules against the memories' own supply pins (review F1).

The standard cells are placed without regions. The scripts fix the pins, the macros and the keep-outs, and a lane's
logic is not held to its stripe. The first placement at four lanes (run record Four lanes: synthesis and outline)
reached 65.4% with taps, scan flops and register copies.

Two groups of pin registers are placed by the global placement script and held there before the placer runs. Each
reset pin register stands in the top row below its pin. The first register behind every ``mod_valid``, ``mod_data``
and ``mod_user`` pin (148 at four lanes) stands in the west channel row nearest its pin's height, at the channel's
west end, within 5.2 um of the pin. Left to the placer, the registers of lanes 1 and 3 were drawn toward their
frame-buffer pairs, 64 to 73 um from their pins on average and up to 120 um. The port keeps over 120 ps of setup
either way. The rule is kept because it makes the pin-to-register delay the same in every lane and every layout, as
at the east and reset ports, and the timing model's figures at the west pins then no longer depend on the placer. It
costs an estimated 55 hold cells, because a register at its pin has no wire delay to add to its hold (run record
West port registers).

One frame-buffer row
~~~~~~~~~~~~~~~~~~~~

This is release 1.1's case, in a core under 172 um tall. Every frame-buffer pair stands in one row along the
north edge in lane order from the west channel, with the logic south and east of the row. At three lanes the row
spans x 22.680 to 147.346 and y 79.152 to 163.152, and the ring pairs are centred in thirds of the core.

Rules for both cases
~~~~~~~~~~~~~~~~~~~~

Both macro types have their signal pins on the west edge (M4), so the mirrored west macro of each pair faces east.
The macros' obstructions cover M1 to M4, and routes cross them on M5 to M7. A soft blockage 2.16 um wide along every
macro's pin edge keeps placed logic away, so that the hold buffers find room there later, because every macro input
needs about 40 ps of hold at FF. The west channel is at least 20 um and the east channel and each ring gap at least
18 um wide, so that their rows are long enough to get taps. Every row is within 30 um of a tap. Rows beside macros
are short, so the floorplan script places taps in them itself (every 25 um, and at both ends of every row piece) and
the floorplan check holds it.

Pins are placed by side. The modulator streams are on the west edge and the transport ports on the east edge, each
lane's pins beside its stripe, with ``tx_slot`` at the middle of the east edge. The AXI pins are at the middle of the
south edge beside the AXI slave. Clocks are at the middle of the north edge, and resets and scan ports are spread
along it. Signals route on M2 to M7, and M1 carries only the cells' pins and rails. M8 and M9 belong to the chip
grid and are left empty.


Power grid
----------

Rails run on M1 and M2 along every row. Straps run on M5 (vertical) and M6 (horizontal), and top straps on M7
(vertical) are the block's supply pins. The M5 straps cross the macros' M4 supply pins.

Static drops of the chip grid and the block add. The static drop from the chip's supply to the cell rails must stay
within the specification's 2.5% per rail, shared between the chip grid and the block. The block's part runs from its
M7 pins to the cell rails. At the typical corner used for the drop analysis (0.7 V), 2.5% is 17.5 mV.

At four lanes the cell power is estimated at about 53 mW (the three-lane estimate of 40 mW scaled by the cell
count) and the macros at 40 mW (3 mW per frame buffer, 2 mW per ring bank). The cell current of about 76 mA spread
over the 36,949 um2 of rows in the core (the core less the macros and their pin-edge keep-outs) gives 2.05 uA/um2,
as at three lanes, because the core grew with the cells. The pitches are derived at 3.6 uA/um2, 1.8 times that
density. The resistances are those of the platform's RC settings (M1 70 ohm/um and M2 46 ohm/um at 18 nm, M5 0.46
and M6 0.38 ohm per square, vias 17 ohm on V2 and V3, 12 ohm on V4 and V5, 8 ohm on V6). A line fed from both ends
at spacing L with a load of i per um drops i r L^2 / 8 at its middle.

================================ =============================== ============
part                             size                            drop (mV)
================================ =============================== ============
M1 and M2 rails                  18 nm, both layers in parallel  0.20
rail to M5 via stacks            one stack per crossing          0.48
M5 straps                        120 nm wide, 5.4 um pitch       1.09
M5 to M6 vias                    two cuts per crossing           1.26
M6 straps                        288 nm wide, 10.8 um pitch      0.75
M6 to M7 vias                    four cuts per crossing          0.84
total                                                            4.62
================================ =============================== ============

The M6 straps are fed every 10.8 um by the M7 straps, which are 544 nm wide at 10.8 um pitch per net. The estimate
uses 26% of the limit, which leaves room for the chip grid and for the power figure, which is itself an estimate.

At three lanes the workload drew about 151 mW, about twice the estimate and 103 mW of it in the memories, and the
first layout, with M7 at 21.6 um, dropped 5.8% on VDD and 4.5% on VSS. Most of it lay at the ring macros. A ring
macro's pins span 8.26 um, so a 5.4 um pitch per net gives one net a single strap over it, and on the east bank of
each pair the second VDD strap landed on the pins' ends, where the grid drops the cuts. Each ring macro therefore
gets an extra M5 strap in every gap between core straps over its pins, three per net in all, and M7 runs at half
its former pitch. Straps of a macro grid, which would cut the core straps over the macro, left the router unable to
reach the signal pins along the macro's pin edge (about 570 violations that did not clear), so the extra straps
belong to the core grid. Over the frame-buffer macros the core straps stay as they are. Release 1.1 dropped 1.76%
on VDD and 2.11% on VSS.

The four-lane grid is the three-lane one at the same pitches, since the current density is the same. Its routed
drop, and what that leaves to the levels above, is given in the integration notes (Uplink scenario engine:
integration, Power).

Clock structure
---------------

``clk_core`` and ``clk_cfg`` enter at the middle of the north edge, and each gets its own tree. The two trees are
built to equal insertion delay, so paths between the domains see little skew. The macros' clock pins hang on the
register tree of ``clk_core``. Registers on port paths are held near the mean clock arrival, as the sign-off clock
check requires. Clock gates sit at the leaves in front of the registers that they gate.

Each macro gets a clock buffer of its own beside its clock pins. A ring macro's buffer is driven from the net that
drives the nearest register leaf buffer, so the macro is clocked like the registers around it. Its read-add-write
stage kept only 26 to 39 ps of setup at SS at three lanes and keeps 43.8 to 46.8 ps in the release 2.1 layout
(Stage slack), which leaves no room to move its clock. A frame-buffer macro's buffer
is driven from the net two tree levels above that. Every frame-buffer input needs about 40 ps of hold at FF (50 ps
in the typical-only Liberty, with its wider derate), and the registers that feed the inputs launch straight into
the macro. With the clock taken at the leaf level the macro was clocked about 18 ps after those registers, and
each input needed two to four hold cells. Two levels up clocked it up to 30 ps ahead of them at FF in lanes 0 and 1
and level with them in lane 2 at three lanes. At four lanes the frame-buffer clock pins arrive 3 to 34 ps ahead of
the mean of the ``clk_core`` registers at FF in every lane (128.3 to 158.7 ps against 161.9), and the ring clock
pins 5 to 11 ps after it (``make clock-report``). The frame-buffer write and read stages keep 135 ps or more of setup at SS, so the
earlier clock costs them nothing that matters. Three levels up is worse, because that net is a long trunk. The
macro's buffer lengthened it, the macro was clocked later than from two levels, and the registers under the trunk
moved later by about 30 ps.


Scan and clock gating
---------------------

Scan is full. Every flop becomes an ``SDFHx*`` scan flop after the floorplan. These flops have QN only, so the chains
invert at every flop, and the scan shift simulation accounts for it. The flops are stitched by location after global
placement into 16 chains whose lengths are within 10% of each other (the longest at most 1.1 times the shortest).
Once the clock trees stand, each chain keeps its flops, its clock parts, its lockup latch and its ports, and is
stitched anew in the order of the tree. The flops of one leaf follow one another, and the leaves follow branch by
branch. A scan link within one leaf has no skew, and one between two leaves of one buffer sees only the timing's
pessimism on their last stage. A link between leaves far apart in the tree sees about 12 ps of skew at FF from the
5% derate alone, against about 17 ps between clock to output and the SI hold time with the 8 ps uncertainty, so
such links needed a hold cell each when the chains followed location alone.
Each chain stays in one clock domain unless a lockup latch (``DLLx1``, transparent while ``clk_cfg`` is low) joins a
``clk_cfg`` segment to the ``clk_core`` segment that follows it. ``scan_en`` is not registered: it drives a buffer
tree to every scan flop and every clock gate. The RTL ties ``scan_out`` low, and the flow rewires the scan ports.

Clock gates are behind the ``ulse_clock_gate`` wrapper, which holds the kit's ``ICGx1_ASAP7_75t_L`` with its test
enable from ``scan_en``, so gated registers shift. They gate the shadow registers, the active contexts and the tail
store, which are written once per burst, per AXI write or in reset. Pipeline registers run every cycle and are not
gated.


Targets
-------

The sign-off command measures what its checks cover. The project's own scripts measure the rest, and ``make
signoff`` runs every one of them after the sign-off command.

======================================== ============================= =============================================
target                                   limit                         measured by
======================================== ============================= =============================================
setup, SS 0.63 V 100 C, 5% OCV           slack >= 0, func and shift    sign-off timing
hold, SS and FF                          slack >= 0                    sign-off timing
hold kept for a flat top                 10 ps at SS and FF            flow, ECO stage
port budgets                             interface specification       sign-off timing
SLVT share                               at most 28% of cells          ``scripts/floorplan_check``
frame-buffer read to ring write          at most 28 cycles (18)        ``scripts/latency``, RTL assertion
strobe to first output                   L_SLOT in every lane and run  testbench, ``test=slot``
throughput                               12 cycles per output sample   testbench, ``test=workload``
stage balance                            as in Stage window            ``scripts/stage_table``
fanout after cloning                     at most 32 sinks per flop     ``scripts/fanout``
static IR drop                           2.5% per rail, shared         sign-off layout (ir), block's part
scan chains                              within 10%                    ``scripts/floorplan_check``
scan shift through every chain           every bit arrives             ``scripts/scan_shift``
no unknown control output after reset    four-state simulation         ``scripts/reset_sim``
floorplan rules                          as in Floorplan               ``scripts/floorplan_check``
placement, routing, DRC, LVS             sign-off                      sign-off layout and decks
cells                                    at most 168,000               sign-off size
routed netlist equal to the RTL          proof from the first edge     ``scripts/fold_copies``, equivalence check
LOST holds at 65,535                     no wrap                       ``scripts/lost_saturation``
======================================== ============================= =============================================

The floorplan rules are the utilisation, keep-outs, pin sides, macro orientation and routing layers. The fanout
count runs through buffers and inverters to the sinks.


Sizes
-----

The first synthesis gave 79,998 cells at three lanes and 106,073 at four (run record First synthesis and the number
of lanes), and release 1.1 was built at three, the count nearest the planned 84,000. The chip's plan needs four
lanes, and four fit the roughly 110,000 synthesised cells that one sign-off level takes on these machines, so
``LANES`` is 4 on main from release 2.0 on. The synthesis of the four-lane RTL of commit b1b10da gives 105,905
cells, 30,729 of them registers (``make synth``). The sign-off cell limit, 168,000, is twice the planned 84,000.

The table gives the size of each part at four lanes, measured on the frozen RTL by the size run of the run record
Four lanes: synthesis and outline. A lane part's figures are the sum over the four lanes, which differ by less than
0.2% (25,814 to 25,853 cells). Area is the synthesised standard-cell area, before the scan flops and the layout's
buffers, and for the macros their LEF outline. The size run keeps every module apart, and its netlist holds 7,145
inverters whose names carry no module path, which it counts under the top level, so its total is 5,219 cells over
the flat synthesis and the lane parts are low by about as many.

================================================== =================== ======== ========= ==========
part                                               module              cells    registers area (um2)
================================================== =================== ======== ========= ==========
lanes: write side, port registers and tag check    ``ulse_write_side`` 1,516    712       293.6
lanes: frame-buffer read, macro ports, tap window  ``ulse_fb_read``    8,760    2,148     1,424.0
lanes: tail store                                  ``ulse_tail_store`` 5,104    4,608     1,394.8
lanes: sequencer, burst staging, last position     ``ulse_sequencer``  13,368   2,628     2,150.0
lanes: active contexts                             ``ulse_context``    8,064    7,200     2,197.6
lanes: shadow registers, commit and status         ``ulse_shadow``     12,497   7,220     2,773.1
lanes: Farrow interpolator                         ``ulse_interp``     19,472   1,904     2,462.8
lanes: angle pipeline                              ``ulse_angle``      3,496    620       468.4
lanes: CORDIC rotator                              ``ulse_rotator``    14,888   1,040     1,876.0
lanes: gain                                        ``ulse_gain``       7,932    480       997.2
lanes: alignment registers of the datapath         ``ulse_datapath``   1,056    528       177.2
lanes: ring, read-add-write, forwarding, drain     ``ulse_ring``       4,808    1,252     686.0
lanes: east port, round and saturate, flags        ``ulse_east``       1,016    224       147.6
lanes: buffers at the lane's top level             ``ulse_lane``       1,372    0         70.8
four lanes                                                             103,349  30,564    17,119.1
one lane, mean                                                         25,837   7,641     4,279.8
shared: AXI slave                                  ``ulse_axi``        445      118       66.8
shared: slot unit                                  ``ulse_slot``       62       14        7.9
shared: reset and strobe trees, unnamed inverters  ``ulse``            7,420    25        341.8
shared, all                                                            7,927    157       416.6
standard cells, size run                                               111,276  30,721    17,536.0
standard cells, flat synthesis                                         106,057  30,721    16,986.8
memory macros                                                          16       \-        13,483.0
block, flat synthesis                                                  106,073  30,721    30,469.8
================================================== =================== ======== ========= ==========

With every flop counted at its scan flop's area, the standard cells take 19,497.5 um2 (see Floorplan). The per-user
state (active contexts, shadow registers and tail store) holds 62% of a lane's registers.
