Restart at a burst boundary
===========================

An off-grid strobe three or four edges before a burst start treated two bursts as in progress. With the slot
edge at B - 4, where B is the edge at which user u's burst begins, the lanes took u's commit and stored back its
DELAY + DRIFT, and dropped the PHASE store-back of user u - 1, whose burst was the one in progress. With the slot
edge at B - 3, u - 1's PHASE store-back was lost again while u's burst began. Every other edge gave exactly one
abandoned burst.

Cause
-----

A start reaches the sequencer D_START after its slot edge. ``stage_go``, which takes the commit and stages the
DELAY store-back of the next burst, was not gated by it, while the PHASE store-back of the burst that had ended was
derived from ``ctl2_valid`` and ``cur_valid``, which the start clears up to two cycles after ``stage_go``. A start
in the cycle of ``stage_go`` or in the next one therefore began the next burst and dropped the end of the last.

Fix
---

``stage_go`` is gated by the start, and the ended burst's PHASE store-back is marked in the staging pipeline
(``s1_previous``, ``s2_previous``, from ``cur_valid`` at ``stage_go``), beside the next burst's context store. The
other burst-boundary actions were read in the RTL against the same edge. The LAST store rides with the DELAY store-back,
and the tail store and the ring writes of both bursts are cleared by the restart's fill and ring sweep in any case.

The testbench placed a restart by its slot edge, where the interface counts it from the edge D_START later, and it
refused strobes within 12 edges of a burst start. It now counts from the D_START edge, and ``test=burst_boundary``
strobes at each edge from B - 6 to B + 2 in turn, over all four lanes, with every user enabled and with non-zero
DRIFT and STEP. Before each strobe it writes u's GAIN and commits it. After the restart it reads COMMIT, expecting
u pending for a strobe at B - 4 or earlier and not pending after that, and it checks every lane's outputs of the
first processed window after the restart against the model.

Runs
----

All runs are the simulator's at seed 1 unless noted, on the four-lane RTL.

================================ ================= ============================================================
sequencer                        test              result
================================ ================= ============================================================
before the fix                   burst_boundary    BENCH FAIL: at B - 4 the COMMIT read gave 0 where user 7 was
                                                   pending, and lane outputs left the model after the restart
before the fix, from B - 3 on    burst_boundary    BENCH FAIL: 65 output samples off the model in the window after
                                                   the restart at B - 3 (a scratch copy of the test)
before the fix, seeds 2 to 4     burst_boundary    BENCH FAIL at each seed
after the fix                    all 13 tests      BENCH PASS
after the fix, seeds 2 to 4      burst_boundary    BENCH PASS
after the fix                    sign-off bench,   pass: bench 16 of 16, lines 100%, branches 99.4% (322 of 324),
                                 coverage, mutants mutants pass with survivors 91 and 97 as before
================================ ================= ============================================================

The sign-off row is ``signoff run --only lock,design,bench,coverage,mutants`` on commit c7ca440. Once one
restart has diverged, the model and the old sequencer keep different contexts, so the later offsets of a failing
run are not judged apart. The bench runs at the design's four lanes only; the two-lane size was not simulated.
