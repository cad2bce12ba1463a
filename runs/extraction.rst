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

Libraries by step
-----------------

Every step reads the standard cells' and SRAMs' Liberty of the installed kit (``libs.ref``), and the sign-off configurations name them at every corner. The technology LEF is the open flow platform's copy wherever a DEF is written or read, because its via rules are named as the router names them; synthesis reads the kit's. The platform's cell LEF differs from the kit's only in ``BUSBITCHARS``, and its ensemble SRAM LEF equals the kit's. Extraction after routing uses the kit's OpenRCX rules (``IHP_rcx_patterns.rules``) with the kit's via resistance per cut everywhere.

.. list-table:: Libraries read by each step
   :header-rows: 1

   * - Step
     - Standard-cell Liberty
     - SRAM Liberty
     - LEF
     - Parasitics
   * - synthesis (``tools/synth.tcl``)
     - kit, slow
     - kit, slow
     - kit technology, cells and SRAMs
     - none
   * - layout stages (``flow/libraries.tcl``)
     - kit, slow up to placement, slow and fast from the clock tree on
     - kit, slow and fast
     - platform technology, kit cells and SRAMs
     - platform wire values with the kit's via resistance up to global route, kit rules from detailed route on
   * - clock check (``flow/check_clocks.tcl``)
     - kit, one corner a session
     - kit, one corner a session
     - as the layout stages
     - the views' SPEF, kit rules
   * - hand-off views (``flow/views.mk``)
     - kit, slow and fast, one a session
     - kit, slow and fast
     - as the layout stages
     - kit rules, capacitance scaled 1.12 and 0.88
   * - ECO stage (``flow/metal_eco.tcl``, ``flow/eco_timing.tcl``, ``flow/eco_logic.py``)
     - kit, slow and fast; the spare subset for mapping is cut from the kit's slow file
     - kit, slow and fast
     - as the layout stages
     - kit rules
   * - power breakdown (``flow/power_breakdown.py``)
     - the sign-off run's power figures; kit, typical, for pin directions
     - kit, typical, for pin directions
     - none
     - the sign-off run's
   * - sign-off (``signoff/tambourin.toml`` and both ECO trial configurations)
     - kit, slow, typical and fast, named under ``[[corner]]``
     - kit, slow, typical and fast, named under ``[[macro]]``
     - platform technology and cells, platform ensemble SRAM (equal to the kit's), kit output FIFO SRAM
     - kit rules, capacitance scaled 1.12 and 0.88

Standard-cell Liberty
---------------------

On release 1.3's layout (``l16``) the flow's final timing read setup +0.399 ns against sign-off's +0.561 ns, and hold +0.129 ns against +0.134 ns, with the same parasitics. The difference was the Liberty. The flow read the standard cells' Liberty of the installed kit (``libs.ref/sg13g2_stdcell/lib``, revision 0.1.4), while the sign-off command by default read the open flow platform's copy (``platforms/ihp-sg13g2/lib``, revision 0.1.3), whose tables differ at every corner. For the ensemble SRAM the command's default was the platform's copy too, which differs from the kit's only in the unit string of one pin's capacitance limit.

``make liberty-probe`` (``flow/liberty_probe.tcl``) times the final layout in the router with the views' parasitics and the sign-off constraints of the functional mode, one corner a session, with either Liberty. It stays as the record of the revision difference:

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
   * - sign-off (``slack17``, release 1.3's configuration)
     - platform, 0.1.3
     - +0.561
     - +0.134

On one Liberty the two timers agree within 2 ps, so the whole gap is the characterization revision. On the flow's worst path (engine 2's ``g_basis[0]`` product bit 14 to ``fit[23]``) the data path takes 6.755 ns with revision 0.1.4, 4.5% more than the 6.463 ns it takes with 0.1.3.

From release 1.4 the sign-off configurations name the kit's Liberty for the cells at every corner and for both SRAMs, so sign-off times the block as it is built. On the same layout the flow's final timing (``reports/final_slack.tsv``) and sign-off run ``cap1`` (``--only timing``) then agree within 1 ps on the worst paths:

.. list-table:: Flow and sign-off on layout ``l16``, kit Liberty (ns)
   :header-rows: 1

   * - Check
     - Flow, final timing
     - Sign-off (``cap1``)
   * - setup, slow, func
     - +0.399
     - +0.39985
   * - hold, fast, func
     - +0.129
     - +0.12848
   * - setup, slow, capture
     - +4.389
     - +4.3891
   * - hold, fast, capture
     - +0.129
     - +0.12848
   * - removal, fast, capture
     - +0.163
     - +0.16313

Both setup paths end at ``u_core_domain.u_engines.g_engine[2].u_engine.fit[23]``, and both hold paths at the write enable of ``g_beam[2].g_macro[1]``'s SRAM. The flow's capture scenes first read no parasitics, because the reader annotated only the functional and shift scenes; capture hold then read -0.614 ns at the output FIFO SRAMs' data pins, where the SRAM's hold time of about 1 ns meets a data path that had no wire delay. Every scene now reads its corner's file.

Open
----

Sign-off's extractor leaves via and patch metal out, so sign-off itself reads about 2.8% less capacitance than that metal carries, most of it on short nets and clock leaves. The comparison needs a sign-off run's SPEF (``SIGNOFF_PARASITICS``), so it is not part of CI, and its check on bad cases (``make compare_spef_test``) is. The ECO stage was not run again, so its repair on the new parasitics is untried.
