Register pairing in the rtl check
=================================

The sign-off rtl check compares the routed netlist with the RTL register by register. Registers that it cannot
pair are free, so their next states and everything they feed can only differ or rest on random cycles. Until
commit 9fb1348 the configuration listed 58 register patterns under ``[[retimed]]``, which made the check pass with
5,460 of 74,147 compare points on random cycles. No step of the flow retimes those registers, so the list was
withdrawn. This record gives what the check paired in each run, and why the rtl item is now pending.

Runs
----

The runs are ``signoff run signoff/ulse.toml --only rtl`` on an ``--out`` of their own, while other runs of the
project shared the machine, but for the two sign-off runs of release 1.0 (Release 1.0) and the fourth whole run
(Fourth whole sign-off run), which judged the same layout. The fourth whole run and the runs below it used
version 1.6d of the sign-off command. The layout "own" is the experiment's own synthesis and layout, described
below. The runs with renamed copies read the fourth whole run's ``final.def`` with only the copies' instance names
changed, and the last two runs read it with some copies rebuilt and with every copy folded into its original.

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
fourth whole run             08c13b5   none     227      623       19,480 of 23,841 differ   5 of 143     8,685 s
                             (01df3d2)                                                       differ
synthesis for a register     own       none     242      753       19,877 of 23,755 differ   6 of 143     5,235 s
check, names kept                                                                            differ
synthesis for a register     own       none     209      1,201     16,974 of 23,870 differ   6 of 142     918 s
check, register list                                                                         differ
copies named ``X_cloneN``    08c13b5   none     235      636       19,524 of 23,840 differ   5 of 143     4,496 s
                                                                                             differ
copies named ``X_copyN``     08c13b5   none     235      636       19,524 of 23,840 differ   5 of 143     4,534 s
                                                                                             differ
copies named ``X$cloneN``    08c13b5   none     235      636       19,524 of 23,840 differ   5 of 143     3,788 s
                                                                                             differ
copies store the complement  08c13b5   none     235      636       19,521 of 23,840 differ   5 of 143     3,412 s
                                                                                             differ
copies folded                08c13b5   none     0        6         22,096 of 23,078 proved,  143 of 143   698 s
                                                                   the rest on random cycles proved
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

Synthesis for a register-by-register check
------------------------------------------

The synthesis manual has a mode for proofs against a Yosys netlist of the same RTL, register by register, in which
names, register kinds and all logic between registers agree with Yosys's, also in states that the design never
reaches. The rtl check reads the RTL with Yosys (its run folder holds the read script), so this was the third
attempt. Two synthesis runs were laid out in full and judged (settings in ``tools/README.rst``):

- names kept: the RTL read and named as Yosys with slang reads it, values that the language leaves open filled as
  Yosys fills them, and no rewrite that is hard to prove. Registers still kept one to one under their RTL names.
- register list: the same, with the register names taken from a list written from a Yosys reading of the RTL
  (flattened, each register named after the net that Yosys keeps for it), and equal or constant registers left to
  go as in Yosys. Synthesis matched all but 468 of the list's 23,060 names.

Both layouts routed clean (setup +21.9 and +30.1 ps, hold +22.4 and +26.4 ps at SS and +10.1 and +10.0 ps at FF).
With the names kept the netlist was proved equal to the RTL by ``make equiv-synth`` and ``make equiv-route``. With
the register list one register drove both ``cfg_awready`` and ``cfg_wready``, and the clone stage dropped the
``cfg_awready`` pin, so the routed proof failed on the missing port. The clone stage was fixed (commit 8d2d193).
Neither run paired more registers than the flow's own synthesis: 242 and 209 RTL registers stayed without a
partner, against 227 in the fourth whole run, and the one-hot selects, ``pause_count`` and ``drain_phase`` were
again left unpaired under the same name on both sides.

What the unpaired registers read
--------------------------------

The fourth whole run's ``points.txt`` and ``final.v`` were read register by register::

    scripts/unpaired_sources build/ulse/final.v build/signoff/ulse/rtl/points.txt

Of the 1,237 register copies that the clone stage makes, the check paired 850 and
left 387 without a partner. Every copy, paired or not, takes its data from the same net as its original, through
buffers and inverters of the same parity, and for each original the check paired either all of its copies or
none. The originals differ in one respect: 91 of the 121 whose copies stay unpaired take their data straight from
another register (through one inverter), and none of the 85 whose copies pair does. Of the 623 netlist registers without a partner, 307 read only paired registers and ports in their data
cones:

======================================================= =====
unpaired netlist register, data cone all paired          count
======================================================= =====
register copy of the clone stage                        290
scan lockup latch (test only, held by ``scan_en`` = 0)  9
bit of ``user_shadow[1].drift`` or ``[2].phase``        8
======================================================= =====

The other 316 read at least one unpaired register. The copies of ``rst_core_lane_q`` and ``rst_cfg_shadow_q``
are among the 290, and the synchronous resets of the lanes and shadows come from them. ``ctl1_select[3]`` of lane
0 reads nothing unpaired but a copy of ``rst_core_lane_q[0]``, ``pause_count`` reads itself and such a copy,
``status_clear_mask`` a copy of ``rst_cfg_shadow_q``, and ``u_axi.state`` itself and a copy of ``u_axi.write``.
The leading cause is thus copies that the check does not pair although their data is their original's, and a
counter or state register that reads one cannot be paired even under its own name.

Names of the copies
-------------------

The clone stage names a copy after its original with ``_cloneN`` behind synthesis's type tag
(``p15_gain[0]$_DFF_P__clone1``). Three runs read the fourth whole run's layout with the copies renamed to
``p15_gain[0]_clone1$_DFF_P_``, ``p15_gain[0]_copy1$_DFF_P_`` and ``p15_gain[0]$clone1$_DFF_P_``, so that the
check strips the tag and sees the original's name with a suffix, the second in synthesis's own style for register
copies, the third with the original's name up to the first ``$``. The check printed the new names and left 235 RTL
and 636 netlist registers without a partner in each run. Every copy that the fourth whole
run had left unpaired stayed unpaired, and five more (copies of ``tap_select[1]`` in lane 0) joined them, within
the spread that the check shows on one layout. The names of the copies are therefore not what the check goes by.

Copies folded
-------------

The last run read the same layout with every copy folded into its original, as ``make equiv-route`` does
before its proof::

    scripts/fold_copies build/ulse/final.def folded/build/ulse/final.def

in a scratch checkout whose ``build/ulse`` held the folded DEF and the synthesised netlist. The check then
passed::

    PASS  rtl          7 of 7 items passed, 698 s
            note: not a full proof: 982 of 71077 compare points rest on 20000 random cycles
            (lane_stripe[0].u_lane.u_datapath.u_gain.p16_part_i[0], ...)

The next states of 22,096 of 23,078 registers were proved and the other 982 rest on 64 random runs of 20,000
cycles without a difference. These are the partial products of the interpolator's and gain stage's multipliers,
which the check's help expects to rest on random runs. Clocks and resets of all 23,073 registers and all 1,710
macro inputs were proved, and only six scan lockup latches had no partner. So the
layout's logic and names pair register by register with the RTL, and the copies alone keep the check open.

One more run probed the only trait found in the originals whose copies stay unpaired. In a scratch edit of the
same ``final.def``, each of the 215 copies whose data came through one inverter from another register's output
took that output itself, so that it stores the complement, and a new inverter behind it gave its loads the value
they had. The check left the same 235 RTL and 636 netlist registers without a partner.

Outcome
-------

The rtl item stands in ``signoff/pending`` with a reason that starts with ``tool:``. The sign-off command's help
says that cloned registers are handled, but 387 copies whose data is their original's stay unpaired, and the
registers behind them cannot be proved. The same layout with its copies folded passes the check. The copies are
required, since no flop may drive more than 32 sinks after cloning. Three attempts were made: the list of retimed registers, the names of the
RTL reading, and a synthesis built for a register-by-register check against Yosys, with the copies' names tried
as well. None closed the item. The routed netlist is proved equal to the RTL by ``make equiv-route``:
``scripts/fold_copies`` folds each register copy into its original after checking that it takes the same data,
clock and scan enable, and the equivalence checker proves the folded netlist against the RTL in about a minute.
That proof holds from the first clock edge and excludes the copies' own power-up state.
