Coverage and mutant survivors at four lanes
===========================================

The sixth whole run at four lanes gave 97.5% branch coverage, down from 99.3% before the assertion guards were
added to six modules. Each guard counts its module's reset edges and turns the assertions on only after four of
them. The branch that clears the count when a reset is released after fewer than four edges was never taken,
because every test began with a long reset. Together with the two open branches of the shadow, that made eight.

Short resets
------------

The test ``short_resets`` (``tb/ulse_tb.sv``) holds both reset pins high from time zero, releases the core reset
after one, two and three ``clk_core`` edges, the cfg reset after one, two and three ``clk_cfg`` edges, and both
together after one ``clk_cfg`` edge. The guards stop counting once they first reach four, so the pulses have to
come before the first long reset. No outcome is specified for a reset that short, since the power-up order in
Integration, Resets asks for at least 24 ``clk_cfg`` cycles, so nothing at the ports is judged before the
power-up reset that follows (48 ``clk_core`` cycles). After it, every lane's COMMIT, STATUS, LOST and two shadow
registers must read 0, three windows of traffic are compared with the model sample by sample, and the test fails
if fewer than 768 output samples were compared. It takes 0.32 s of the 6 s that a bench run may take.

Three deliberate breaks in a scratch copy each turned the test to BENCH FAIL: an expected COMMIT of 1 (``read
1e0: test expects 0 00000001, got 0 00000000``), a sample threshold above the count (``only 820 output samples
checked after the power-up reset``), and one expected output bit flipped (a mismatch in every lane).

``signoff run --only lock,design,bench,coverage,mutants`` on the testbench of commit 6103ce2, and ``--only
gatesim`` with it on the netlists of run 7's layout rebuilt through the new extraction (West port hold, flow
against sign-off), gave::

    PASS  bench        15 of 15 items passed, 161 s
    PASS  coverage     3 of 3 items passed, 162 s
    PASS  mutants      2 of 2 items passed, 381 s
            note: survivor 91 (control): rtl/ulse_shadow.v:223: ...
            note: survivor 97 (control): rtl/ulse_east.v:77: ...
    PASS  gatesim      22 of 22 items passed, 639 s

=========================== ======================= ==========================
figure                      sixth run               commit 6103ce2
=========================== ======================= ==========================
line coverage               100%                    100% (782 of 782)
branch coverage             97.5%                   99.4% (322 of 324)
mutants, all modules        30 of 30                30 of 30
mutants, control logic      18 of 20                18 of 20, survivors 91, 97
=========================== ======================= ==========================

Branches left open
------------------

=========================== ==================================================================================
branch                      reason
=========================== ==================================================================================
``ulse_shadow.v:227``, else The shadow holds its STATUS clear request while neither the lane's acknowledge nor
                            the core-in-reset level is high. The request rises at a ``clk_cfg`` edge, and the lane
                            takes it at the ``clk_core`` edge that follows or is in reset there, in which case the
                            core-in-reset level has already risen. ``clk_cfg`` is ``clk_core`` divided by two and
                            in phase, so the next ``clk_cfg`` edge always sees one of the two.
``ulse_shadow.v:214``, else The clear waits for an acknowledge that is still high from the previous clear. The
                            acknowledge falls one ``clk_core`` edge after the request, and a new STATUS write
                            reaches that state two or more edges later. This was reasoned and not tested apart.
=========================== ==================================================================================

Survivors
---------

Survivor 91 (``ulse_shadow.v:223``) drops the request in the arm of line 227. One attempt was made to reach it at
the ports: in a scratch copy a STATUS clear of lane 3 was handed over at every offset from -13 to +12 edges around
the fall and around the rise of the core reset pin, with both phases of the pulse. The responses went from OKAY to
SLVERR and back as the interface states, a print in that arm never fired, and with the mutant switched in every
output port matched the design cycle for cycle. The interface fixes the outcome here, but the mutant cannot change
it, so no test was added and the survivor stays listed.

Survivor 97 (``ulse_east.v:77``) moves a STATUS clear one edge later inside the interval between the handshake and
the response. Interface, STATUS states that the lane may act on the clear request at more than one edge of that
interval, so the order of a clear and an event inside it is free, and the survivor stays listed for that reason.
It was not re-examined here.

Not run
-------

``scripts/assert_reset`` was not run again, since the RTL did not change. The whole sign-off run of commit
6103ce2 repeats all of the checks above (Release 2.0 sign-off run).
