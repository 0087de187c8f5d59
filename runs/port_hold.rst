West port hold, flow against sign-off
=====================================

Sign-off's worst hold at FF on the sixth whole run's layout is +7.1 ps on ``mod_data[106]`` into lane 3's
``mod_data_q[10]``, while the flow's own timing after the ECO stage reads +16.87 ps on the same path and +13.2 ps
as its worst (a scan input). The ECO stage keeps 10 ps of hold for a flat top, so on the west port's inputs that
margin holds in the flow's timing and not in sign-off's. This record gives what was found so far. The class is
not yet closed.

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

Findings
--------

- The reference register differs. The flow reads the functional constraints once for both corners, and the
  constraints' helper picks the register whose arrival is nearest the mean at SS and FF together
  (``g_user[11].phase_q[0]``), and it does so before the routed parasitics are read. Sign-off times one corner
  a session on its own extraction and picks ``g_user[4].main_q[29]``, 4.1 ps earlier at FF.
- The extractions differ. On the same routed net the flow's extraction gives 18.99 fF and sign-off's
  15.32 fF (SPEF total capacitance), and the clock nets differ in the same direction. Sign-off extracts the
  layout read back from ``final.def`` with the kit's LEF files, while the flow extracts its own database. The
  via resistances were checked and are the same in both (V1 to V3 17.2 ohm, V4 and V5 11.8, V6 and V7 8.2, V8
  6.3). Naming an extraction corner (``define_process_corner -ext_model_index 0``) changed nothing in the flow.
  Why the capacitance differs is not yet found.
- Reading the parasitics for each corner with ``read_spef -corner`` changed nothing here, because the flow
  writes one SPEF for both corners.

Open
----

The fix planned next is to extract in the ECO stage from the layout as sign-off reads it, to read the
constraints after the parasitics with one corner a session when hold is judged, and then to compare the worst ten
hold endpoints of each corner with sign-off's before a full route. None of this has been run, so the worst-ten
comparison that the class asks for does not exist yet.
