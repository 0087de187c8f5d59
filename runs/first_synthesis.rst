First synthesis and the number of lanes
=======================================

The plan sets ``LANES`` after the first synthesis to the value whose cell count comes nearest 84,000. The RTL at
commit af9a446 was synthesised with the project's script, mapping to the LVT SS libraries.

====== ========= ==========
LANES  cells     registers
====== ========= ==========
2      50,377    15,425
3      79,998    23,073
4      106,073   30,721
5      126,052   38,369
====== ========= ==========

The counts for 2 and 5 lanes come from an earlier run that read both threshold flavours, so they are about 5% low.
A lane is about 25,000 cells, against the plan's 19,000, and the shared logic (AXI slave, slot unit, reset and
strobe trees) is a few hundred cells, against the plan's 8,000. The per-user shadow registers were counted in the
shared part by the plan, but they belong to each lane. The datapath alone is about 11,000 cells a lane, because
the interpolator's two multiply-adds and the gain multiply are split over two cycles each to keep every stage
inside the stage window.

Three lanes come nearest 84,000 cells, so ``LANES`` is 3 in the RTL and in the Makefile.

Synthesis was also tried with both LVT and SLVT libraries. It then put 41 to 44% of the datapath on SLVT to save
area, although LVT alone meets 678 ps by its own estimate, which would break the 28% SLVT limit. Synthesis now maps
to LVT alone, and the layout's repair swaps cells to SLVT where timing needs it.
