West port hold, flow against sign-off
=====================================

Sign-off's worst hold at FF on the sixth whole run's layout is +7.1 ps on ``mod_data[106]`` into lane 3's
``mod_data_q[10]``, while the flow's own timing after the ECO stage reads +16.87 ps on the same path and +13.2 ps
as its worst (a scan input). The ECO stage keeps 10 ps of hold for a flat top, so on the west port's inputs that
margin holds in the flow's timing and not in sign-off's. This record gives the causes, the fix and the agreement that
followed.

The same path, FF, in ps
------------------------

Both reports were made on the rebuilt layout of commit 59059c0, the flow's in its own session with both corners
loaded and sign-off's by ``signoff run --only slack``.

=================================== ======== ========
point                               flow     sign-off
=================================== ======== ========
clk_core port delay                 4.92     10.9
launch reference register arrival   155.98   151.9
input buffer output                 175.41   170.2
register D pin                      197.92   191.0
capture clock at the register       171.95   174.5
slack                               +16.87   +7.1
capacitance of the buffer's net, fF 19.57    15.90
=================================== ======== ========

Causes
------

- The extractions differ. On the same routed net the flow's extraction gave 18.99 fF and sign-off's 15.32 fF, and
  summed over every net of the layout the router's own extraction read 133.8 pF against sign-off's 121.6 pF
  (+10%), with the same rules file. Reading the layout back from ``final.def``, the platform's wire values,
  ``-cc_model 10 -context_depth 5`` and the router's older extraction engines left it between +5.7% and +10%. The
  open extractor that sign-off runs gave, from the flow's DEF with the platform's via resistances, a SPEF whose
  nets equal sign-off's word for word. The heavier wires slowed the data paths in the flow, so hold read better
  there than in sign-off, and setup worse.
- The reference register differs. The flow read the constraints before the routed parasitics, so the helper
  that picks the register nearest the mean clock arrival judged the trees on estimates, and it picks over both
  corners of the session at once. Sign-off reads the constraints after its parasitics, one corner a session.
- Reading the parasitics for each corner with ``read_spef -corner`` changes nothing here, because one SPEF serves
  both corners.

Fix
---

Commit c90cc32 has every routed stage and the timing views extract the stage's DEF in the open extractor
(``flow/extract.tcl``), and ``flow/scenes.tcl`` reads those parasitics ahead of the constraints. The shift scenes
read them again after they are defined, since a scene defined after a read gets none. The first try without that
second read timed the shift scenes on unextracted wires and put 3,890 hold buffers into the ECO stage. The
reference pick over both corners stays, and it leaves the flow 1.1 ps more pessimistic than sign-off on
``mod_data[106]`` at FF (5.8 ps with both corners loaded, 6.9 ps with FF alone, 7.1 ps in sign-off, all on the same
layout before the ECO).

On the layout of run 7, rebuilt with the fix (ECO and later stages only), the ECO stage found 3.0 ps of hold
before its repair where it had found 7.7 ps, and sign-off (``--only slack``) then read 13.07 ps at FF against the
flow's 13.07 ps, and setup 26.1 ps against the flow's 19.9 ps.

Agreement on the release 2.0 layout
-----------------------------------

The release 2.0 layout (commit 6103ce2, whose layout equals the build of commit 8eba33c) was timed by
``signoff run --only slack`` on that build, and the flow's figures are those of its finished layout in a session
with both corners loaded, as the ECO stage times it. The table holds sign-off's ten worst hold ends of each corner
in the functional mode, in ps. The shift mode's worst ends are the same at SS and FF.

====== ================================================================ ======== ======== ==========
corner end                                                              flow     sign-off flow less
                                                                                          sign-off
====== ================================================================ ======== ======== ==========
SS     ``lane_stripe[2].u_lane.u_fb_read.p04_taps[100]/SI``             25.22    27.06    -1.84
SS     ``lane_stripe[0].u_lane.u_datapath.u_interp.p08_a1_q[10]/D``     32.95    32.96    -0.01
SS     ``lane_stripe[0].u_lane.u_datapath.u_interp.p08_a1_q[13]/D``     33.96    33.97    -0.01
SS     ``lane_stripe[0].u_lane.u_east.tx_ready_q/D``                    32.68    34.46    -1.78
SS     ``lane_stripe[3].u_lane.u_context.g_user[8].main_q[38]/SI``      35.09    35.13    -0.04
SS     ``lane_stripe[1].u_lane.u_fb_read.p01_window[5]/D``              35.41    35.45    -0.04
SS     ``lane_stripe[1].u_lane.u_fb_read.history[80]/D``                35.45    35.46    -0.01
SS     ``lane_stripe[0].u_lane.u_datapath.u_interp.p08_a1_q[8]/D``      36.23    36.23    0.00
SS     ``lane_stripe[1].u_shadow.shd_dirty[25]/SI``                     36.48    36.48    -0.01
SS     ``lane_stripe[3].u_lane.u_context.g_user[4].main_q[48]/SI``      36.52    36.52    0.00
FF     ``tx_slot_q/D``                                                  11.37    11.50    -0.13
FF     ``lane_stripe[1].u_lane.u_fb_read.u_bank_1.u_macro/wd_in[90]``   12.25    11.66    +0.59
FF     ``lane_stripe[1].u_lane.u_fb_read.u_bank_1.u_macro/wd_in[61]``   12.28    11.69    +0.59
FF     ``lane_stripe[1].u_lane.u_fb_read.u_bank_1.u_macro/wd_in[83]``   12.29    11.70    +0.59
FF     ``lane_stripe[1].u_lane.u_fb_read.u_bank_1.u_macro/wd_in[126]``  12.45    11.87    +0.58
FF     ``lane_stripe[0].u_lane.u_east.tx_ready_q/D``                    11.80    11.91    -0.11
FF     ``lane_stripe[1].u_lane.u_fb_read.u_bank_1.u_macro/wd_in[89]``   12.78    12.19    +0.59
FF     ``lane_stripe[1].u_lane.u_fb_read.u_bank_1.u_macro/wd_in[55]``   12.80    12.21    +0.59
FF     ``lane_stripe[1].u_lane.u_fb_read.u_bank_1.u_macro/wd_in[65]``   12.80    12.22    +0.58
FF     ``lane_stripe[1].u_lane.u_fb_read.u_bank_1.u_macro/wd_in[56]``   12.82    12.23    +0.59
====== ================================================================ ======== ======== ==========

Register names are shortened by their ``$_DFF_P_`` or ``$_DFFE_PP_`` suffix. Sign-off's worst hold is 27.1 ps at
SS, 21.5 ps at TT and 11.5 ps at FF, so the ECO stage's 10 ps holds in sign-off's timing on every interface, ports
included::

    PASS  slack        36 of 36 items passed, 612 s
    figures: period_ns=0.678 setup_slack_ns=0.030878 hold_slack_ns=0.011498

The flow reads the macros' write-data inputs 0.6 ps better than sign-off at FF, the one place where it is the more
optimistic. The cause of that was not looked for. The margin of 10 ps covers it.

Cost
----

With the lighter wires more ends fall inside the 10 ps margin, and the release 2.0 layout holds 4,125 hold cells
(``make hold-classes``), of which the ECO stage added 1,390, against 3,378 in run 7. The west port rule of the same
commit range (West port registers) adds its share. The target of at most 4,000 hold cells is missed by 125, which
``signoff/pending`` lists.
