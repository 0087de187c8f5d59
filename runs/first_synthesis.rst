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

Size by part and outline at three lanes
---------------------------------------

The counts above are totals, so the size of each part was measured in a size run on the frozen RTL (commit cd31c20,
unchanged at 9fb1348). ``tools/synth.tcl`` was run at LANES = 3 as the synthesis target runs it, but on 4 threads
(``lanes=3 out=DIR sdc=constraints/ulse_func.sdc threads=4`` and every file of ``rtl/``). It took 32 s (47 s of CPU,
655 MB) and gave the three-lane figures of the first synthesis again::

    cells 79998
    registers 23073
    area 22882.726

A flat netlist names only the registers, clock gates and macros by their module. A second synthesis therefore kept
every module while still optimising across the module borders, grouped the cells into their modules, and also wrote
the netlist flat with the module path in every cell name. It gave the same cells, registers and area, in 32 s, and
the cells were counted by path. The per-part table is in the plan (Sizes). Synthesis decides which module takes a
cell that it has merged across a border, so the split between neighbouring parts is less exact than the totals.
The two netlists hold the same count of every cell type, but their equality was not proven. ``make part-sizes``
repeats the second run (``tools/synth_parts.tcl``) and counts its cells by part (``scripts/part_sizes``); at commit
540a4bb it gave the same table in 30 s.

================================= ================= =========================
figure                            planned           measured
================================= ================= =========================
one lane                          19,000            26,296 (26,149 to 26,387)
shared logic                      8,000             1,098
================================= ================= =========================

A lane is larger than the estimate of 25,000 above, and the shared logic larger than a few hundred cells. 660 of
its cells stand at the top level: the 20 registers of the reset and strobe trees and the logic and buffers between
them, the slave and the lanes.

The floorplan and macro stages, run on the first of these netlists on 4 threads, gave the outline of every layout
run (``1_floorplan.rpt``)::

    cell area 14656.0 um2 with scan flops, macro area 10112.3 um2
    die 248.292 x 165.510 um, core 243.972 x 161.190 um
    utilisation 62.98 %
    frame buffers: one frame-buffer row along the north edge (core height 161.19 um, two rows need 172.0)

After the tap stage its rows cover 28,519 um2. The stages through detailed placement, also on 4 threads (145 s),
passed every rule of the floorplan check, with frame-buffer pin channels of 8.07 um, ring gaps of 18.32 um, a west
channel of 20.52 um and an east channel of 18.42 um. The macro positions in the plan (Floorplan) are those of this
run. Setup repair, the clock trees and routing were not run.
