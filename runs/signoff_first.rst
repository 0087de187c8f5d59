First whole sign-off run
========================

The sign-off command ran every check on the routed layout of commit e0c53fc (``signoff run signoff/ulse.toml -j 4
--record``). The flow of commit 9d8dd76 rebuilds the same layout, stage for stage. After 85 minutes every check but
rtl, goals and record had reported; rtl was still running its random cycles when these results landed, so it and
the two checks after it have no result here. structure, gatesim, power and ir were run again with ``--only`` after
the fixes below.

Result
------

No verdict line yet, since the run had not ended. The results of the checks that reported:

========================= ========================================================================================
check                     result
========================= ========================================================================================
lock, size, design        pass
bench, coverage, mutants  pass (10 runs; 100% of lines, 99% of branches; mutants within the bars)
structure                 fail (9 latches, 2 constant outputs, 4 unread inputs not listed); pass after the fix
placement, grid, macros   pass
crossings, equiv, lvs     pass (equiv proves the final netlist equal to the synthesised one)
drc, routing              pass (no router marker, no open, no short)
parasitics, electrical    pass
slack, corners, clocks    pass (36 slack items: both modes at SS, TT and FF)
sdc, constrained          pass
exceptions                pass
gatesim                   fail on the final netlist (10 of 20 items); pass after the fix (20 of 20)
power                     error (workload failed on the final netlist); pass after the fix, 151.3 mW
ir                        error; after the fix it fails: VDD 5.77% (40.4 mV), VSS 4.54% (31.8 mV), limit 2.5%
antenna                   not applicable: the kit has no antenna rules
frozen, rebuilt           not applicable: nothing frozen, no committed view listed
rtl, goals, record        no result: the run had not ended
========================= ========================================================================================

Timing of the functional mode, extracted afresh, in ps:

======== ======== ========
corner   setup    hold
======== ======== ========
SS       +27.3    +8.6
TT       +89.2    +5.6
FF       +117.7   +5.0
======== ======== ========

The shift mode holds the same hold figures and more than 4.7 ns of setup at every corner.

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
   since a test port is not compared in functional mode. Run again, gatesim passed all 20 items and power
   gave 151.3 mW.

ir
   The static drop is 5.77% on VDD and 4.54% on VSS against the specification's 2.5%, worst at the ring macros
   near the east edge. The grid was sized for about 40 mW of cell power, a quarter of what the workload draws.
   Denser M6 and M7 straps and more M7 supply pins, above all over the ring macros, are the next change. The
   miss stands in ``signoff/pending``.

Unchecked and open
------------------

- The memories have a typical-only Liberty view, derated by 10%, so every timing figure through them is an
  estimate.
- The SS and FF parasitics are one extraction, since the kit has one set of RC rules.
- The proof of the routed netlist against the RTL by the project's own equivalence run is open (``equiv_route`` in
  ``signoff/pending``). The sign-off's equiv check proved the final netlist equal to the synthesised one, and the
  synthesised netlist is proved equal to the RTL.
