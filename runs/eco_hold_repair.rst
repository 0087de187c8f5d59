Hold repair in the ECO stage
============================

The ECO stage repairs hold on the extracted routes to a 10 ps target at SS and FF in both modes. On the release
2.0 layout (commit 6103ce2) only 51 ends are below that target before the repair, all of them at FF (worst
+4.7 ps), and none at SS. The stage still inserted 1,390 hold cells (1,367 HB1xp67), which took the layout from
2,735 to 4,125 hold cells, above the 4,000 that the block allows. The repair's own lines:

::

    routed design: worst setup slack 29.2 ps, worst hold slack 4.7 ps
    [INFO RSZ-0046] Found 51 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1390 hold buffers.

All figures come from a copy of the routed build of that commit. The ECO stage ran on it alone, at four threads,
from ``14_detail_route.odb``, and the ends were timed in sessions of their own on ``14_detail_route.odb`` with
the ECO stage's extraction of it, loaded by ``flow/scenes.tcl``.

Cause
-----

Unless it is told otherwise, the repair also pads ends that meet the target by a few ps. With the verbose table
the worst end reaches +11.4 ps after 417 cells, and the next 973 cells leave it there:

::

    Iteration | Resized | Buffers | ...  |   WNS   | Endpoint
            7 |      24 |     417 | ...  |  11.375 | tx_slot_q$_DFF_P_/D
           19 |      31 |    1171 | ...  |  11.375 | tx_slot_q$_DFF_P_/D
        final |      31 |    1390 | ...  |  11.375 | tx_slot_q$_DFF_P_/D

The 1,390 cells serve 1,298 ends, and each cell is counted below by the worst of its ends before the repair.
Every such end has its worst path at FF, and at SS the same ends keep +23.0 ps or more.

=============================== ====== ======= ===== =========
worst end before repair, ps     cells  scan SI D     memory
=============================== ====== ======= ===== =========
below +10 (missed)              91     16      2     73
+10 to +16                      1,134  738     206   190
+16 to +25                      165    121     44    0
=============================== ====== ======= ===== =========

By their own slack the served ends number 51 below +10 ps, 1,049 from +10 to +16, 183 from +16 to +25 and 15
above, the last ones sharing a cell with a worse end.

Of all ends between +10 and +14 ps at FF, 566 of 578 got a cell, against 483 of 8,963 between +14 and +16 ps, so
the padding takes in the ends within about 4 ps of the target. The padded ends are also taken well past it. On
the repair's own figures (new cells and their nets on global-route estimates, other nets extracted) the served
ends end at +16.2 ps or more, with a median of +26.5 ps, and the 51 missed ends at +20.1 ps or more. With a 5 ps
target the repair found 2 ends below it, inserted 461 cells and ended at +10.2 ps.

The other causes in question were ruled out or not found. The target is read in ps, since the repair found the
same 51 ends as a search for hold slack under 10 ps. No served end reads worse after the repair than before it on
the repair's estimates, so the new cells do not make their neighbours look worse. The cells do not stand at drivers
shared by many loads. They form 1,266 chains, each on a driving net of its own, and 1,212 of these nets have
three loads or fewer (seven at most). Of the 165 cells whose ends all began above +16 ps, 98 hang on a register
output with two to four other loads, 54 on a two-pin net behind a hold cell of an earlier stage, 6 behind logic
and 7 behind another new cell. Why these 165 were chosen was not found.

Variants
--------

Each variant changes only the hold repair call of the ECO stage, and the stage ran in full, with detailed routing,
extraction and the stage report. Hold and setup are the stage report's, in ps. The row before the ECO is the
stage's own reading of the routed layout.

====================================== ===== ========== ======= ======= ======= ======= ===
ECO hold repair                        cells hold cells hold    hold    setup   cells   DRC
                                       added in layout  SS      FF      SS
====================================== ===== ========== ======= ======= ======= ======= ===
before the ECO                         \-    2,735      +23.0   +4.7    +29.2   119,591 0
10 ps target, as in the flow           1,390 4,125      +25.2   +11.4   +29.2   120,981 0
10 ps, missed ends only                54    2,789      +23.0   +10.2   +29.2   119,645 0
10 ps, missed ends only, 2 ps past     54    2,789      +23.0   +10.2   +29.2   119,645 0
12 ps, missed ends only                176   2,911      +23.0   +12.0   +16.8   119,767 0
====================================== ===== ========== ======= ======= ======= ======= ===

With missed ends only, 54 cells close the 51 ends, and the stage report reads:

::

    15_eco           wns   29.2 tns      0.0 hold_ss   23.0 hold_ff   10.2 overflow - drc 0 cells 119645 ...

Aiming 2 ps past the target changed nothing: the same 54 cells were counted and every figure stayed. A 12 ps
target with missed ends only took 176 cells and the worst setup at SS from +29.2 to +16.8 ps, on the ``tx_slot``
input path into ``tx_slot_q``, which now passes a new cell, because the stage gives its hold repair no setup
margin. With missed ends only, hold at FF keeps 0.2 ps above the target, where the padding had kept 1.4 ps.

Not checked
-----------

No variant was timed by sign-off, and none went on to the finish stage. That matters here, because the flow
reads the memories' write-data inputs 0.6 ps better than sign-off at FF (West port hold, flow against sign-off),
so a flow figure of +10.2 ps there can be about +9.6 ps in sign-off, below the 10 ps that the stage keeps, and the
ends that the padding took to +16 ps and more now keep +10 to +14 ps in the flow. The hold repairs after the clock trees
(5 ps) and on the global routes (8 ps) use the same call and were not measured for padding, so some of the 2,735
cells before the ECO may be padding too. The variants ran once each, on this layout only.

Outcome
-------

Release 2.0 keeps the repair call as it is, because its whole sign-off run had begun before the cause was found,
and its 4,125 hold cells stand in ``signoff/pending``. The next layout should repair missed ends only, with a
target that covers the 0.6 ps by which the flow reads the memory inputs better than sign-off and a setup margin
for the hold repair, and be judged by ``signoff run --only slack`` after the finish stage.

Adopted
-------

From commit f670f55 the ECO stage repairs missed ends only (the router's option, set in ``tools/route.mk``), to
11 ps, and its hold repair keeps 20 ps of setup. On the layout of commit b1b10da, whose RTL differs from release
2.0's by the sequencer's restart fix (Restart at a burst boundary), the stage read 116 ends below 11 ps, the worst
at +5.6 ps, and inserted 130 hold cells, which left its setup reading at +27.0 ps:

::

    routed design: worst setup slack 27.0 ps, worst hold slack 5.6 ps
    [INFO RSZ-0046] Found 116 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 130 hold buffers.
    15_eco           wns   27.0 tns      0.0 hold_ss   27.8 hold_ff   11.1 overflow - drc 0 cells 119870 ...

That layout holds 3,188 hold cells (``make hold-classes``), and sign-off's slack check on its build
(``signoff run signoff/ulse.toml --only slack,clocks,electrical``, which passed) read hold +27.8, +16.9 and
+11.1 ps at SS, TT and FF, and setup +27.5 ps at SS. The hold repairs after the clock trees and on the global routes
run as before and were not measured for padding.
