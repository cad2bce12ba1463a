Extraction against sign-off
===========================

The hand-off views' SPEF and the layout stages' SPEF came from the router's ``extract_parasitics``, and sign-off extracts in OpenROAD (OpenRCX) with the kit's rules file ``IHP_rcx_patterns.rules``, the kit's via resistance per cut and its default coupling threshold (0.1 fF) and merge resistance (50 ohms). Both scale capacitance by 1.12 at the slow corner and 0.88 at the fast corner from one extraction, with resistance unchanged. Sign-off's slow, typical and fast files differ only in ``*C_UNIT``.

All figures below are on the release layout of run ``release2`` (``rel10_layout``: ``final.odb``, ``final.def``, ``8_detail_route.odb``), against the SPEF of that run's sign-off (``release2_build/signoff/tambourin/parasitics``). No stage was placed or routed again. The runs are in ``/var/cache/tambourin/rcx_build``: ``rel10_before`` reads the release's own views and flow SPEF, ``rel10_after`` extracts as the flow now does, ``rel10_dr`` times the detailed-route database as the ECO stage now does, and ``rcx/NAME`` holds each extraction trial.

Comparison
----------

``flow/compare_spef.py`` reads both files whole and compares them net by net (``make compare_spef``, logs ``logs/compare_spef_slow.txt`` and ``_fast.txt`` of each run). Clock nets are traced from the four clock ports through buffers, inverters and clock gates, and long nets are those with 50 fF or more at the corner in sign-off's file. The classes overlap. Both files hold the same 148,302 nets with the same pins, so no net is missing on either side.

.. list-table:: Slow corner, total capacitance against sign-off (``rel10_before``, ``rel10_after``)
   :header-rows: 1

   * - Class
     - Nets
     - Sign-off (pF)
     - Before (pF)
     - Before
     - After
   * - all nets
     - 148,302
     - 1,294.764
     - 1,337.795
     - +3.32%
     - +0.00%
   * - clock nets
     - 3,513
     - 56.031
     - 60.137
     - +7.33%
     - +0.00%
   * - signal nets
     - 144,789
     - 1,238.733
     - 1,277.658
     - +3.14%
     - +0.00%
   * - nets on SRAM pins
     - 3,467
     - 18.147
     - 18.215
     - +0.38%
     - +0.00%
   * - long nets (50 fF or more)
     - 3,919
     - 452.438
     - 451.701
     - -0.16%
     - +0.00%

Before the change the router's file split the capacitance otherwise: ground -25.8% and coupling +60.6% against sign-off, with 4,317,022 coupling entries against 2,598,248, because sign-off grounds every coupling under 0.1 fF. Total resistance was 25,531.0 kohm against 25,634.1 kohm (-0.40%). The fast corner gave the same percentages, but for the long nets (3,005 nets at that scale, -0.20%). The excess sat on short nets: the median net of 1 fF or more read 1.070 times sign-off's value, nets routed on Metal2 and Metal3 alone read +7.3%, and nets that reach Metal5 +0.7%. Against the number of pins it came to about 0.07 fF a pin at the typical scale, which is why the clock nets, with their many short leaf wires, read the most. The largest single differences were on the long read-data nets of the core's SRAMs, which the router read about 6% low (``u_sram.read_data`` of ``g_beam[0].g_macro[0]``, 142.63 fF at sign-off and 134.29 fF before).

After the change the views' SPEF equals sign-off's line for line, apart from the date, at both corners.

Cause
-----

The gap was taken apart by removing metal from a copy of the release DEF and extracting it in both tools (typical scale, runs ``rcx/openrcx_def``, ``rcx/nopatch``, ``rcx/novia``, ``rcx/router_def``, ``rcx/router_nopatch``, ``rcx/router_novia``):

.. list-table:: Total capacitance, unscaled (pF)
   :header-rows: 1

   * - DEF
     - Sign-off's extractor
     - The router's
     - Difference
   * - as released
     - 1,156.040
     - 1,194.460
     - +3.32%
   * - without the 148,660 minimum-area patches
     - 1,156.040
     - 1,183.333
     - +2.36%
   * - also without the 1,112,173 vias
     - 1,156.044
     - 1,162.205
     - +0.53%

Sign-off's extractor gives the patches (``RECT`` shapes in the routes) and the vias no capacitance at all, and its result did not move when they were removed. The router prices both as metal: the patches gave 11.13 pF (0.96%) and the vias 21.13 pF (1.83%). The remaining 0.53% is the difference between the two extractors' wire models. Both are real metal in the GDS, so sign-off reads short nets somewhat low. That is sign-off's own model and is not changed here.

The settings were not the cause. Each of sign-off's settings was tried on the router alone (runs ``rcx/cc01``, ``rcx/maxres50``, ``rcx/ccmodel10``, ``rcx/context5``): a coupling threshold of 0.1 fF, a merge resistance of 50 ohms, ``-cc_model 10`` and ``-context_depth 5`` each wrote the same file as before, byte for byte. ``-lef_res`` (``rcx/lefres``) moved only resistance, to 32,319.6 kohm. The via resistance per cut was already the kit's in both. The rules file of the platform and the kit's copy are the same file, and the cell LEF of the kit and of the platform differ only in the bus bit characters. Reading DEF in place of the database (``rcx/router_def``) gave the same capacitance. The router's older extraction engines (``set_extraction_version``, runs ``rcx/version_*``) read 1,170.237 pF (+1.23%), still over 1%. Two probes away from sign-off's values, ``-context_depth 1`` (+1.79%) and ``-cc_model 2`` (+1.58%), lower the total only by leaving out neighbours, and were not taken. No option of the router's extractor leaves out via or patch metal.

The same extractor served the layout stages. The ECO stage's SPEF of the detailed-route database read 1,194.243 pF against 1,155.836 pF from sign-off's extractor on the same database (``rel10_dr``), and the finish stage's gave the same total as the views' before scaling.

Fix
---

Extraction now runs in the open openroad, which sign-off itself runs, on a DEF written by the router, because the router's extractor was seen to miss sign-off by 3.3% and no setting brings it within 1%. ``flow/extract.tcl`` reads the flow's LEF files and the DEF, sets the kit's via resistance per cut as sign-off does, and extracts with the kit's rules. The views write ``views_work/final.def`` from ``final.odb`` and extract it, and the corners keep sign-off's scaling. The ECO stage reads ``8_detail_route.spef``, extracted from a DEF of the detailed-route database, and final timing is a stage of its own (``make final_timing``) that reads ``final.odb`` and the SPEF of ``final.def``. With the release's router SPEF the new final timing stage wrote the release's ``final_timing.rpt`` byte for byte (``rel10_before``), so the split changed nothing else. One extraction takes 57 to 71 s on one thread, and more threads did not shorten it. The whole views were built again on the new SPEF in ``rel10_after`` (``make views check_views``), and the views check passed.

Clock check
-----------

``make check_clocks`` on ``final.odb`` with the release views' SPEF (``rel10_before``, the same lines as the release's own logs) and with the new views' SPEF (``rel10_after``). Both modes gave the same figures, and every figure passes.

.. list-table:: Insertion delay and skew (ns), before and after
   :header-rows: 1

   * - Clock
     - Insertion delay, slow
     - Skew, slow
     - Insertion delay, fast
     - Skew, fast
   * - ``cclk``
     - 2.680 and 2.669
     - 0.282 and 0.279
     - 1.212 and 1.206
     - 0.124 and 0.122
   * - ``sclk``
     - 1.609 and 1.598
     - 0.069 and 0.067
     - 0.724 and 0.720
     - 0.046 and 0.046
   * - ``lclk``
     - 1.392 and 1.385
     - 0.169 and 0.170
     - 0.626 and 0.623
     - 0.080 and 0.081
   * - ``pclk``
     - 2.008 and 2.000
     - 0.071 and 0.071
     - 0.913 and 0.908
     - 0.040 and 0.039

Layout stage timing
-------------------

Worst slack in functional mode from ``reports/final_slack.tsv`` (finish stage of run ``release2`` before, ``make final_timing`` in ``rel10_after`` after), beside the sign-off run of the same layout. The detailed-route figures are those the ECO stage decides its repair on (``release2`` before, ``rel10_dr`` after). That repair runs below 0.15 ns of setup slack, so it would still have run.

.. list-table:: Worst slack (ns)
   :header-rows: 1

   * - Check
     - Before
     - After
     - Sign-off
   * - setup, slow, final
     - 0.181
     - 0.240
     - 0.320
   * - hold, slow, final
     - 0.219
     - 0.208
     - 0.220
   * - hold, fast, final
     - 0.087
     - 0.086
     - 0.092
   * - recovery, slow, final
     - 1.416
     - 1.455
     - 1.556
   * - removal, fast, final
     - 0.203
     - 0.201
     - 0.206
   * - setup, slow, detailed route
     - -0.424
     - -0.403
     - not timed
   * - hold, fast, detailed route
     - 0.068
     - 0.065
     - not timed

The setup endpoint is the same before and after (``u_dispatcher.load_data[6]``). The flow still reads setup 0.08 ns worse than sign-off with the same parasitics, so what remains there is in the timers and not in extraction. Shift mode moved by at most 0.025 ns.

Standard-cell Liberty
---------------------

On release 1.3's layout (``l16``) the flow's final timing read setup +0.399 ns against sign-off's +0.561 ns, and hold +0.129 ns against +0.134 ns, with the same parasitics, and the difference was taken for the timers'. It is the Liberty. Synthesis, the layout stages, the views, the clock check, the ECO stage and the power breakdown read the standard cells' Liberty of the installed kit (``libs.ref/sg13g2_stdcell/lib``, revision 0.1.4), while the sign-off command by default reads the open flow platform's copy (``platforms/ihp-sg13g2/lib``, revision 0.1.3). The two revisions differ in their tables at every corner.

``make liberty-probe`` (``flow/liberty_probe.tcl``) times the final layout in the router with the views' parasitics and the sign-off constraints of the functional mode, one corner a session, with either Liberty. The configuration ``signoff/kit_liberty.toml`` is the release one with a ``[[corner]]`` entry for each corner that names the kit's Liberty; runs ``kit_liberty17`` (``--only slack,electrical``) and ``kit_liberty17c`` (``--only clocks``) ran it on the same layout, beside run ``slack17`` (``--only slack``) of the release configuration:

.. list-table:: Worst functional slack on layout ``l16`` (ns)
   :header-rows: 1

   * - Timer
     - Liberty
     - Setup, slow
     - Hold, fast
   * - router (``make liberty-probe``)
     - kit, 0.1.4
     - +0.399
     - +0.129
   * - sign-off (``kit_liberty17``)
     - kit, 0.1.4
     - +0.400
     - +0.128
   * - router (``make liberty-probe``)
     - platform, 0.1.3
     - +0.560
     - +0.134
   * - sign-off (``slack17``, as the release)
     - platform, 0.1.3
     - +0.561
     - +0.134

On one Liberty the two timers agree within 2 ps, so the whole gap is the characterization revision. On the flow's worst path (engine 2's ``g_basis[0]`` product bit 14 to ``fit[23]``) the data path takes 6.755 ns in the flow's final timing with revision 0.1.4, 4.5% more than the 6.463 ns that sign-off's timer gives it with 0.1.3. With the kit's Liberty, sign-off's electrical check passed 19 of 19 items and its clocks check 28 of 28 (``cclk`` mean arrival 2.468 ns, skew 0.200 ns, port skew 0.139 ns), so the block meets its setup bar (+0.30 ns) and its hold bar (+0.092 ns) on both revisions. Run ``kit_liberty17p`` (``--only power,ir,corners,sdc,constrained,exceptions,goals``) with the same configuration passed power (91.431 mW against 90.528 mW on the default Liberty, limit 100 mW), static drop (0.065%, 0.779 mV), corners, SDC, constrained and exceptions. Its goals check ended in an error, because that selection left out the checks that measure two of the goals' figures (``bench_ensemble_cycles`` and ``die_area_um2``), which do not depend on the Liberty; it was not run again. The release is signed off on the command's default Liberty, and the kit's is judged only in the runs above.

Open
----

Sign-off's extractor leaves via and patch metal out, so sign-off itself reads about 2.8% less capacitance than that metal carries, most of it on short nets and clock leaves. The comparison needs a sign-off run's SPEF (``SIGNOFF_PARASITICS``), so it is not part of CI, and its check on bad cases (``make compare_spef_test``) is. The ECO stage was not run again, so its repair on the new parasitics is untried.
