First whole sign-off run
========================

The sign-off command ran every check on the routed layout of commit e0c53fc (``signoff run signoff/ulse.toml -j 4
--record``), which took RUN_TIME. The flow of commit 9d8dd76 rebuilds the same layout, stage for stage.

Result
------

VERDICT_LINE

========================= ========================================================================================
check                     result
========================= ========================================================================================
CHECK_ROWS
========================= ========================================================================================

Figures from the run: FIGURES.

Failures and their fixes
------------------------

structure
   Nine latches, two constant outputs and four unread inputs were not listed. The latches are the scan chains'
   lockup latches between clk_cfg and clk_core. ``cfg_bresp[0]`` and ``cfg_rresp[0]`` are constant because the slave
   answers only OKAY and SLVERR. ``cfg_awaddr[1:0]`` and ``cfg_araddr[1:0]`` are unread because the registers are
   32-bit words. Each is now listed under ``[[allow]]`` with its reason, and ``--only structure`` then passed (7 of
   7 items).

gatesim, power and ir
   Every run on the final netlist failed at cycle 4 with "scan_out not low". The testbench checked that
   ``scan_out`` stays low, as the RTL ties it, but the flow wires the scan chains to it, so on the final netlist it
   carries the last flop of each chain. The runs on the synthesised netlist passed. Power and IR drop could not be
   computed, because they need the workload to pass on the final netlist. The check was taken out of the testbench,
   since a test port is not compared in functional mode. RERUN_RESULT

Unchecked and open
------------------

- The memories have a typical-only Liberty view, derated by 10%, so every timing figure through them is an
  estimate.
- The SS and FF parasitics are one extraction, since the kit has one set of RC rules.
- The proof of the routed netlist against the RTL by the project's own equivalence run is open (``equiv_route`` in
  ``signoff/pending``). The sign-off's equiv check proved the final netlist equal to the synthesised one, and the
  synthesised netlist is proved equal to the RTL.
