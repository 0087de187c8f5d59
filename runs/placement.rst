Placement and placed timing
===========================

Run of commit a041d88 at LANES = 3, from synthesis through detailed placement and setup repair, on 8 threads, in
about 75 seconds.

Floorplan
---------

The outline is 248.29 x 165.51 um (core 243.97 x 161.19 um), sized at 62.98% utilisation with every flop counted
at its scan flop's area. The core is shorter than the 172 um that two frame-buffer rows need, so the six
frame-buffer macros stand in one row along the north edge, as the plan provides for. The west channel is 20.52 um,
the east channel 18.42 um, the frame-buffer pin channels 8.07 um and the ring gaps 18.32 um. Placed utilisation
with taps is 64.4%.

Timing
------

After detailed placement, before setup repair, the design missed by 203.9 ps (TNS -16.8 ns) at SS with ideal
clocks. The worst path ran from ``p15_quadrant[1]`` to ``p16_part_q[16]``, 18 cells of which 5 were buffers or
inverters, because that flop drives far more than 32 sinks and placement spread them. Stages p05 to p17 missed by
20 to 73 ps before repair.

A setup repair stage was added after detailed placement. It sizes cells and swaps them to SLVT where needed, and
the placement then meets timing:

==================== ============== =============
figure               before repair  after repair
==================== ============== =============
WNS                  -203.9 ps      +38.0 ps
TNS                  -16.8 ns       0
SLVT share of cells  0              10.6%
==================== ============== =============

The lane pipeline stages p05 to p17 close with 38 to 45 ps, each 15 to 21 cells deep. p18 keeps 124.8 ps and the
ring macro inputs 63.4 ps. The frame-buffer read stage p01 keeps 175.9 ps, which the 150 ps rule allows for an
SRAM read.

Unchecked and open
------------------

- Fanout: 203 flops drive more than 32 sinks (``fetch_select`` and ``tap_select`` bits up to about 560). Synthesis
  copies were refused for registers without a reset, and the router copies nothing while timing meets. A cloning
  stage driven by placement is needed.
- Scan chains are not stitched yet, so the floorplan check fails its scan row.
- Clocks are ideal here. Hold, the clock trees and parasitics from extraction are not in these figures.
- The memories have a typical-only Liberty view, so every path through them rests on that view with a 10% derate
  and is an estimate.
