Register pairing in the rtl check
=================================

The sign-off rtl check compares the routed netlist with the RTL register by register. Registers that it cannot
pair are free, so their next states and everything they feed can only differ or rest on random cycles. Until
commit 9fb1348 the configuration listed 58 register patterns under ``[[retimed]]``, which made the check pass with
5,460 of 74,147 compare points on random cycles. No step of the flow retimes those registers, so the list was
withdrawn. This record gives what the check paired in each run, and why the rtl item is now pending.

Runs
----

The first three runs are ``signoff run signoff/ulse.toml --only rtl`` on an ``--out`` of their own, while other
runs of the project shared the machine. The last two are the rtl check inside the two sign-off runs of release 1.0
(Release 1.0), on the same build.

============================ ========= ======== ======== ========= ========================= ============ =========
run                          layout    retimed  RTL only netlist   registers                 outputs      time
                                                         only
============================ ========= ======== ======== ========= ========================= ============ =========
nothing listed               3753fa9   none     235      636       19,525 of 23,840 differ   5 of 143     4,295 s
                                                                                             differ
58 patterns                  08c13b5   58       \-       \-        18,656 of 24,116 proved   143 of 143   4,726 s
                                                                                             proved
names of the RTL reading     87d0153   none     253      1,314     19,791 of 23,898 differ   6 of 143     5,169 s
                                                                                             differ
release 1.0, make signoff    08c13b5   none     195      591       19,550 of 23,872 differ   5 of 143     8,374 s
                             (9d38e86)                                                       differ
release 1.0, make release    08c13b5   none     227      621       19,513 of 23,843 differ   5 of 143     8,787 s
                             (9d38e86)                                                       differ
============================ ========= ======== ======== ========= ========================= ============ =========

"RTL only" and "netlist only" count the registers of each side that the check left without a partner. With 58
patterns the check passed, with 5,460 of 74,147 compare points resting on 64 random runs of 20,000 cycles, and it
took 8,990 s inside the second whole sign-off run. The macro inputs followed the registers: 284 of 1,710 differed
in the first run, none in the second and 279 in the third. The two runs of release 1.0 read the same RTL and the
same layout and still paired different numbers of registers, so the check's pairing does not repeat.

Unpaired registers
------------------

In the first run the 636 netlist registers without a partner were 392 register copies that the layout makes for
fanout, 9 scan lockup latches and 235 registers that synthesis keeps one to one under their RTL names (the
synthesis register record marks every one of the 23,073 registers "kept"). 323 of the copies belong to originals
that the check did pair.
The equivalence check of the sign-off command, which compares the routed netlist with the synthesised one, pairs
every copy, so the copies' names are not the cause.

Each of the 235 RTL registers without a partner is an alias, in a flat Yosys reading of the RTL, of exactly one of
the 235 netlist registers without one. For 135 of them the check's name is a wire of the module above or a
port:

================================================= ==================================================
name in the check's list of RTL registers          register of the netlist
================================================= ==================================================
``lane_stripe[0].shd_delay[224]``                  ``lane_stripe[0].u_shadow.user_shadow[7].delay[0]``
``lane_stripe[k].status_flags[b]``                 ``lane_stripe[k].u_lane.u_east.flags_q[b]``
``lane_stripe[k].u_lane.read_address[b]``          ``lane_stripe[k].u_lane.u_sequencer.fetch_sample[b]``
``mod_ready[k]``                                   ``lane_stripe[k].u_lane.u_write_side.mod_ready_q``
``command_valid[k]``                               ``u_axi.command_valid[k]``
================================================= ==================================================

The other 100 carry the same name on both sides and were still left unpaired: ``u_axi.state``,
``u_axi.command_lane``, the one-hot selects ``ctl1_select`` and ``tap_select``, ``drain_phase``,
``pause_count``, ``p00_fb_enable`` and more.

Names of the RTL reading
------------------------

Commits e384771 and 87d0153 renamed the 135 registers of the first kind in the synthesised netlist to the names
that the check had printed (``scripts/register_names`` wrote the list from the first run's ``points.txt``), and
left the logic as it was. The layout then routed clean (setup +24.4 ps, hold +25.0 ps SS and +10.1 ps FF, no
router violation), the equivalence proofs of the synthesised and routed netlists passed in 47 s and 85 s, and
every own script passed. The rtl check paired fewer registers than before. The names given now appeared on both
sides without a partner (``command_valid[k]``, ``lane_stripe[k].status_clear_mask[b]``, ``tap_phase``), as did
the registers of the second kind, and registers that had paired before, such as ``fetch_select`` and
``s1_select``, lost their partners. Which name the check gives an RTL register, and which registers it pairs,
thus changes with the netlist's names, and registers of the same name and the same next state are left unpaired.
The renaming was withdrawn (commits 2d2563e and ea698a1), so the layout is again the one of 08c13b5. The layouts
of 3753fa9 and 08c13b5 differ only by the hold buffers of the ECO stage, which leave every register name as it
was.

Outcome
-------

The rtl item stands in ``signoff/pending`` with a reason that starts with ``tool:``. The routed netlist is proved
equal to the RTL by ``make equiv-route``: ``scripts/fold_copies`` folds each register copy into its original after
checking that it takes the same data, clock and scan enable, and the equivalence checker proves the folded
netlist against the RTL in about a minute. That proof holds from the first clock edge and excludes the copies'
own power-up state. Only two attempts were made on the pairing, the list of retimed registers and the names of the
RTL reading. A third, such as a synthesis whose register names follow a Yosys netlist of the RTL, was not tried.
