Runs
====

Each row is one run of the flow at full size. Slack is setup at SS with 5% OCV and 20 ps uncertainty; hold is
the worst of SS and FF. Area is the standard-cell area with every cell as placed, macros apart. A dash means the
stage was not reached, so the figure does not exist yet. A routed row's area is its reported utilisation
(66.8% to 70.0% of the 39,326 um2 core) less the macros, taps included; its slack is the flow's own on extracted
parasitics.

=========================== ======= ================= ======== ========= ====== ========= ===== ==========
run                         commit  stage reached     WNS ps   TNS ps    hold   overflow  DRC   area um2
=========================== ======= ================= ======== ========= ====== ========= ===== ==========
first synthesis, 2-5 lanes  af9a446 synthesis         \-       \-        \-     \-        \-    \-
placement, LANES = 3        a041d88 setup repair      +38.0    0         \-     \-        \-    14,934
copies, chains, routing     e0c53fc routed, GDS       +23.1    0         +5.5   0         0     17,219
power grid                  3753fa9 routed, GDS       +25.4    0         +5.5   0         0     17,219
hold kept at 10 ps          08c13b5 routed, GDS       +25.4    0         +11.6  0         0     17,416
names of the RTL reading    87d0153 routed, GDS       +24.4    0         +10.1  0         0     17,377
Yosys-style, names kept     scratch routed, GDS       +21.9    0         +10.1  0         0     17,271
Yosys-style, register list  scratch routed, GDS       +30.1    0         +10.0  0         0     17,125
chains by leaf, location    scratch routed            +19.4    0         +13.9  0         0     16,315
the same, setup margin      scratch routed            +25.2    0         +14.0  0         0     16,275
tree order, FB three levels scratch routed            +31.8    0         +14.0  0         0     16,236
tree order, FB two levels   31c003c routed, GDS       +33.3    0         +13.7  0         0     16,157
four lanes, first layout    scratch routed, GDS       +21.8    0         +12.9  0         1,231 21,615
four lanes, run 4           scratch routed, GDS       +23.9    0         +10.2  0         0     21,615
four lanes, run 7           32061ec routed, GDS       +23.8    0         +13.2  0         0     21,511
west port registers held    scratch setup repair      +34.1    0         \-     \-        \-    20,739
release 2.0                 6103ce2 routed, GDS       +29.2    0         +11.4  0         0     21,381
release 2.1                 b1b10da routed, GDS       +27.0    0         +11.1  0         0     21,207
=========================== ======= ================= ======== ========= ====== ========= ===== ==========

The two scratch rows were built from commit 01df3d2 with the synthesis settings of Register pairing in the rtl
check, and were not committed. The fourth whole run rebuilt the layout of commit 08c13b5. The last four rows are
the attempts of Hold-buffer recovery, each routed from the synthesis and placement of release 1.0; the scratch ones
were built from the working tree before commit 31c003c and differ from it as that record says.
The four-lane rows are runs 1, 4 and 7 of Four lanes: synthesis and outline, built from the working tree before
the commits that it names. Their core is 52,464 um2, and their area holds a fourth lane. Their hold is the FF hold
after the ECO stage. The row of West port registers was placed from run 7's floorplan with the rule of that
record, at four threads (20,711 um2 for run 7 at the same stage). The release 2.0 row is the layout of its whole sign-off run, with
the open extractor in every routed stage, and its area is sign-off's cell area.

Records
-------

- `First synthesis and the number of lanes <first_synthesis.rst>`_
- `Placement and placed timing <placement.rst>`_
- `Clock trees, routing and hand-off <routing.rst>`_
- `First whole sign-off run <signoff_first.rst>`_
- `Power grid and static drop <power_grid.rst>`_
- `Second whole sign-off run <signoff_second.rst>`_
- `Third whole sign-off run <signoff_third.rst>`_
- `Register pairing in the rtl check <rtl_pairing.rst>`_
- `Release 1.0 <release_1_0.rst>`_
- `Fourth whole sign-off run <signoff_fourth.rst>`_
- `Hold-buffer recovery (release 1.1) <hold_recovery.rst>`_
- `Fifth whole sign-off run and release 1.1 <signoff_fifth.rst>`_
- `Testbench at four lanes <bench_four_lanes.rst>`_
- `Four lanes: synthesis and outline <four_lanes.rst>`_
- `Sixth whole sign-off run, four lanes <signoff_sixth.rst>`_
- `Timing model insertion at four lanes <view_model.rst>`_
- `West port hold, flow against sign-off <port_hold.rst>`_
- `Hold cells at four lanes against release 1.1 <hold_growth.rst>`_
- `West port registers <west_port_registers.rst>`_
- `Hold repair in the ECO stage <eco_hold_repair.rst>`_
- `Coverage and mutant survivors at four lanes <coverage_mutants.rst>`_
- `Release 2.0 sign-off run <signoff_release_2_0.rst>`_
- `Restart at a burst boundary <burst_boundary.rst>`_
- `Release 2.1 sign-off run <signoff_release_2_1.rst>`_
