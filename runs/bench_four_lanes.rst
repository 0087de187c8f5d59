Testbench at four lanes
=======================

Commit 919f737 makes four lanes the default of the RTL and of the testbench. The testbench was first run unchanged
at four lanes, and then changed in two places: the workload now measures throughput from each lane's own
``tx_valid``, and the directed forwarding pairs reach every lane, with a count per lane that the workload checks. A
new script, ``scripts/assert_reset``, checks the RTL's assertions from a random start in a plain Verilator build,
and the RTL's assertion guards were changed after it failed.

The unchanged testbench
-----------------------

Every run of the testbench passed at four lanes (``signoff run signoff/ulse.toml -j 4 --only lock,design,bench``)::

    PASS  bench        14 of 14 items passed, 87 s
    figures: bench_cycles_per_output_sample=12

Two weaknesses stood in it. The workload counted ``tx_valid`` only in the cycles at which the bench expected an
output sample, so its figure repeated the bench's own schedule rather than measuring the lanes. The forwarding
pairs were asked for with the constant ``4'b1100``, which at three lanes had reached lane 2 alone and at four lanes
reached lanes 2 and 3. Nothing counted whether the ring actually forwarded in a lane.

Changes to the testbench
------------------------

Throughput. From the second processed window on, every ``tx_valid`` cycle of every lane is counted, expected or
not. The workload prints each lane's mean spacing and longest gap, fails on a gap other than 12 cycles, on a lane
with fewer than 320 samples, or when fewer lanes than ``LANES`` were measured, and reports the worst lane's mean as
the figure. The start report lists the first ``tx_valid`` of every lane.

Forwarding pairs. The workload asks for offset pairs on every lane. In each pair the even user has offset 4 + 2u
and no drift, and the odd user sits 61 to 63 positions above it and drifts up by one position in eight windows. The
step of each pair now also depends on the lane number, so each lane has its steps of 62 and 63 at other users. The
model follows every sample through the ring pipeline, silent or not, and counts a pair when a sample's position is
the one that the sample just before it (one apart, ``add_forward``) or the one before that (two apart,
``line_hit_2``) writes with a contribution that is not zero. A pair counts only once the drain output of its
position has been compared with the design. The workload fails when a lane has no pair at either distance, and
every run prints the counts of every lane.

The counts are kept in two queues of integers. A first version kept them in one queue of two-element arrays, which
lost the one-apart counts in Verilator 5.046, and the new check then failed the workload on all four lanes::

    ERROR cycle 11527: lane 0: forwarding pairs one and two samples apart: 0 and 14, not both seen

In a scratch copy of the RTL, the workload failed bit-exactness on every lane with either forwarding path switched
off (``add_forward`` held low, or ``line_hit_2`` ignored). These runs are listed in the table of forwarding faults
below.

Results
-------

The ten runs of the changed testbench, from the function run below. Forwarding pairs are given per lane as one
apart / two apart, for lanes 0 to 3. Only the workload asks for pairs. The others show the pairs that their random
offsets happen to make.

============= ===== ====== =================================== ========================================
test          lanes result forwarding pairs, lanes 0 to 3      throughput, cycles per output sample
============= ===== ====== =================================== ========================================
workload      4     pass   14/28, 13/22, 13/14, 8/28           12.000 on every lane (385 samples each,
                                                               longest gap 12)
reset_core    4     pass   0/0, 0/0, 0/0, 0/0                  not measured
reset_cfg     4     pass   0/0, 0/0, 0/0, 0/0                  not measured
slot          4     pass   1/0, 0/4, 0/0, 0/0                  not measured
stream_errors 4     pass   0/0, 0/0, 0/0, 0/0                  not measured
tx_ready      4     pass   1/2, 0/0, 0/0, 6/0                  not measured
axi           4     pass   0/0, 0/0, 0/0, 0/0                  not measured
commit        4     pass   0/0, 0/0, 0/0, 1/6                  not measured
overflow      4     pass   0/0, 0/0, 0/0, 0/0                  not measured
delay_steps   4     pass   0/0, 0/0, 0/0, 0/0                  not measured
============= ===== ====== =================================== ========================================

The workload printed::

    start at edge 4587: mod_ready fell at +-1 and rose at +19, first tx_valid of lanes 0 to 3 at +1560 +1560 +1560 +1560
    lane 3: 385 output samples from edge 6915 to 11523, 12.000 cycles per output sample, longest gap 12
    FIGURE cycles_per_output_sample 12.000

Forwarding faults
-----------------

========================== ==================================================================================
scratch fault              workload
========================== ==================================================================================
none                       pass
``add_forward`` held low   fail, 48 errors (9, 7, 9 and 5 of the 30 listed in lanes 0 to 3)
``line_hit_2`` ignored     fail, 92 errors (8, 8, 6 and 8 of the 30 listed in lanes 0 to 3)
========================== ==================================================================================

Mutants
-------

The function run of continuous integration (``signoff run signoff/ulse.toml -j 4 --only
lock,design,bench,coverage,mutants``) passed before and after the change, with the same draw and the same
verdicts::

    PASS  coverage     3 of 3 items passed, 352 s
    PASS  mutants      2 of 2 items passed, 688 s
            note: survivor 91 (control): rtl/ulse_shadow.v:223: the value after 'if (status_clear_ack) begin' stuck at 0, in the logic of lane_stripe[0].u_shadow.status_clear_req
            note: survivor 97 (control): rtl/ulse_east.v:77: '~clear_ack_q' stuck at 1 in 'status_clear_req & ~clear_ack_q', in the logic of lane_stripe[1].u_lane.u_east.clear_take

=================== ============================= ============================= ==================================
draw                caught                        replaced as equivalent        survivors
=================== ============================= ============================= ==================================
all modules         30 of 30 (at least 26)        1 (mutant 21)                 none
control logic       18 of 20 (at least 14)        1 (mutant 96)                 91, 97
=================== ============================= ============================= ==================================

Coverage stays at 100% of 758 lines and 99.3% of 300 branches, with ``rtl/ulse_shadow.v`` lines 214 and 227 open as
before. The three-lane survivors 18, 90 and 93 are not in the four-lane draw.

Survivor 91 forces the clear request of a shadow low in every cycle of its wait for the lane's acknowledge, where
the design holds it until the acknowledge arrives or the core-in-reset level rises. The request rises at a clk_cfg
edge, and the lane takes it at the clk_core edge that follows, unless the lane is in reset there. The core-in-reset
level rises one edge after the core reset's pin register falls, a cycle ahead of the lanes' reset, and falls one
edge after the lanes have left it. So at the next clk_cfg edge the shadow sees either the acknowledge or the
core-in-reset level, and the arm that holds the request is never taken. It is the open branch of line 227 in the
coverage report. A scratch counter of the edges at which that arm would act saw none in the ten runs, and with the
mutant switched in a scratch copy of the RTL, every output port matched the unmutated design in every cycle of the
ten runs. No test at the ports can catch it.

Survivor 97 lets the lane take a STATUS clear again at the edge after its first take, while the request is still
high. A second clear at the next edge leaves the flags and LOST exactly as a single clear at that edge would, so
the mutant moves the clear edge one cycle later, still before the write response. The interface leaves that edge
open inside the interval between the handshake and the response. With the mutant switched in, ``stream_errors`` and
``tx_ready`` read other STATUS and LOST values after some clears, and the bench accepted both::

    unmutated: lane 0: flag events at these edges from a STATUS clear's handshake (response at 10): ... 5:cleared 6:kept ...
    mutant 97: lane 0: flag events at these edges from a STATUS clear's handshake (response at 10): ... 5:cleared 6:cleared ...

A test that caught it would have to fix the clear edge, which the interface does not give, so it stays a listed
survivor.

Assertions from a random start
------------------------------

``scripts/assert_reset`` builds the RTL and the memory models with Verilator (``--x-initial unique --x-assign
unique``) under ``tb/ulse_reset_tb.sv``, which holds both resets for 16 cycles, releases them, starts the lanes with
one strobe, reads STATUS once and runs to 4,055 cycles after the release with idle inputs. It runs eight seeds with
``+verilator+rand+reset+2``, lets each run go on after an assertion fails, and lists every assertion that fired
with its instance, count and first time. ``make assert-reset`` runs it, and ``make test-assert-reset`` sees it fail
on ``tests/cases/ungated_assertion.patch``, which adds an assertion without a reset guard to ``rtl/ulse_east.v``.

On the RTL of commit 919f737 the check failed. Every seed fired at least one assertion, all of them at the first three
clk_core edges (339, 1017 and 1695 ps) and none after::

    assert_reset: seed 1: 5 assertion failures (exit 0)
      ulse_sequencer.v:437 in ulse_reset_tb.dut.lane_stripe[2].u_lane.u_sequencer: 1 failures, the first at 339 ps (clk_core edge 1)
      ulse_axi.v:247 in ulse_reset_tb.dut.u_axi: 1 failures, the first at 339 ps (clk_core edge 1)
      ulse_axi.v:248 in ulse_reset_tb.dut.u_axi: 2 failures, the first at 339 ps (clk_core edge 1)
      ulse_ring.v:275 in ulse_reset_tb.dut.lane_stripe[3].u_lane.u_ring: 1 failures, the first at 1017 ps (clk_core edge 2)

Over the eight seeds, ``ulse_axi.v`` lines 246 to 248, ``ulse_shadow.v`` lines 278 and 279, ``ulse_ring.v`` line
275 and ``ulse_sequencer.v`` line 437 fired. Each of these assertions is guarded by its module's own ``rst_n``,
which is the last register of a reset tree (two stages on clk_cfg, three on clk_core). In the first edges that
register holds its random start value, and when it starts high the assertion reads state that no reset has yet
touched. The guard is thus not "reset has been applied". The sign-off bench does not show it because it starts
every register at zero.

A flag per module, set when its ``rst_n`` is low and required by the guard, was tried in a scratch copy of the RTL.
It still failed 3 of 32 seeds at ``ulse_axi.v`` line 248 at edge 3, because ``done`` comes from the shadows, whose
reset branch can start high while the AXI slave's starts low.

Commit fbf50c8 guards every assertion block with a count of the edges at which its module's ``rst_n`` has been low,
in simulation-only code. The checks start once that count has reached four, one more than the deepest reset tree,
so at least one of those edges carries the reset pin's own level, and every tree from that pin has by then reached
the registers that the assertion reads. The synthesised netlist is the same byte for byte. With it the check passed
16 seeds::

    assert_reset: seed 16: 16 cycles in reset and 4055 after it, no assertion fired
    assert_reset: pass, 16 random starts

The bench holds its first reset for 16 cycles, so the count reaches four in every module before any traffic, and
the guard keeps the checks on through later resets.

Run times
---------

============================================================ ================ ================
run                                                          before           after
============================================================ ================ ================
bench check alone, -j 4 (build and ten runs)                 87 s             106 s
ten bench runs, simulation only                              8.7 s            8.8 s
function run, -j 4, wall clock                               9 min 35 s       11 min 31 s
mutants check in that run                                    573 s            688 s
``scripts/assert_reset`` (build and eight runs)              none             12 s
============================================================ ================ ================

The machine was shared with other work during both function runs, so their times differ by more than the change
to the bench does.

The LOST saturation run passed on the changed testbench, and ``make test-lost-saturation`` still saw it fail on its
case::

    lost_saturation: pass, test lost_saturation: 789081 cycles, 1 starts, 0 on-grid and 0 off-grid edges, 262488 output samples checked (0 saturated)

Failed and not run
------------------

The mutant and coverage runs above were made before the guards of commit fbf50c8. The function part of a
continuous-integration dry run at commit 8bb6209 repeated them on the guarded RTL with the same verdicts and the
same two survivors (mutants 595 s, coverage 264 s, bench 261 s). Gate-level simulation and the
rest of the sign-off were not run here, nor the layout part of continuous integration.
