Sign-off runs
=============

``release20`` is the release run of record for release 1.6: ``make signoff SIGNOFF_JOBS=8`` from a clean clone of commit a4bce2d with an empty build folder. It synthesized the mended RTL (114,642 cells, netlist md5 d41c42b81603a88c96e4ade8dedb8a36), built the layout (DEF md5 459453e7f8659e744c94bdcacb4336f5, equal byte for byte to layout run ``l19``), ran the sign-off command with ``--release`` and ``-j 8`` in three modes, and then the project's own checks.

``release19`` was the first release run of release 1.6, from a clean clone of commit 8a97a7c. It built the same netlist and layout byte for byte. It is not a run of record: its record check compared with runs/signoff.csv of that commit, which still held the figures of release 1.5.

``release18`` is the release run of record for release 1.5: ``make signoff SIGNOFF_JOBS=8`` from a clean clone of commit efcf230 with an empty build folder. It synthesized the mended RTL (114,181 cells, netlist md5 cbe31dca77854546434d14c33398c885), built the layout (DEF md5 e861cc27ae2005db4f945ca4f399b1c2, equal byte for byte to layout run ``l18``), ran the sign-off command with ``--release`` and ``-j 8`` in three modes, and then the project's own checks.

``release17`` is the release run of record for release 1.4: ``make signoff SIGNOFF_JOBS=8`` from a clean clone of commit dd568d4 with an empty build folder. It repeats ``release16`` with the testbench of that commit and 23 planted faults, and built the same netlist and layout byte for byte.

``release16`` was the first release run of release 1.4: ``make signoff SIGNOFF_JOBS=8`` from a clean clone of commit 7cd98d7 with an empty build folder. It synthesized the RTL (114,300 cells, netlist equal to release 1.3's byte for byte), built the layout (its DEF equals that of release run ``release15`` and layout run ``l16`` byte for byte), ran the sign-off command with ``--release`` and ``-j 8`` in three modes with the kit's standard-cell and SRAM Liberty, and then the project's own checks. It said SIGNOFF PASS, and every own check passed.

``release15`` is the release run of record for release 1.3: ``make signoff SIGNOFF_JOBS=6`` from a clean clone of commit d5492e6 with an empty build folder. It synthesized the RTL with the revision straps (114,300 cells), built the layout with the spare cells (its DEF and synthesized netlist equal those of layout run ``l16`` byte for byte), ran the sign-off command with ``--release`` and ``-j 6``, and then the project's own checks. It said SIGNOFF PASS, and every own check passed.

``release14`` is the release run of record for release 1.2: ``make signoff`` from a clean clone of commit 4a081ef with an empty build folder. It synthesized the RTL of commit 9c3d24c with register clock gates, built the layout (its DEF and synthesized netlist equal those of layout run ``cg3`` of runs/power.rst byte for byte), ran the sign-off command with ``--release`` and ``-j 8``, and then the project's own checks. It said SIGNOFF PASS.

``release12`` is the release run of record for release 1.1: ``make signoff`` from a clean clone of commit 593dc59 with an empty build folder. It synthesized the RTL of commit 9c3d24c, built the layout (its DEF equals that of layout run ``scan_rcx`` of runs/scan_balance.rst byte for byte) and ran the sign-off command with ``--release`` and ``-j 8``, and then the project's own checks. It said SIGNOFF PASS, and make ended with exit 0. ``release2`` below is the release run of record for release 1.0.

Release run ``release20``
-------------------------

Release run ``release20`` signs off release 1.6 on the layout of ``release19`` and ``l19``. Its commit adds to that of ``release19`` the record file renewed from sign-off run ``rec19`` and the testbench built as a routine for each run, which takes the bench build from 32 to 2.5 minutes with the same check lines (runs/bench_speed.rst). The record check compared the figures with runs/signoff.csv as ``rec19`` had written it::

    SIGNOFF PASS tambourin: 30 passed; not applicable: lock, frozen, rebuilt, levels
    figures: bench_ensemble_cycles=11124 synth_cells=1.1463e+05 die_area_um2=5.9257e+06 core_area_um2=5.6367e+06 cell_area_um2=2.5819e+06 wire_length_um=7.5353e+06 power_mw=91.822 period_ns=7.843 setup_slack_ns=0.15928 hold_slack_ns=0.13049 ...
    PASS  crossings    12 of 12 items passed, 412 s
    PASS  bench        18 of 18 items passed, 768 s
    PASS  coverage     3 of 3 items passed, 1457 s
    PASS  ir           2 of 2 items passed, 1672 s
    PASS  lvs          11 of 11 items passed, 1853 s
    PASS  drc          3 of 3 items passed, 2434 s
    PASS  gatesim      24 of 24 items passed, 2664 s
    PASS  mutants      2 of 2 items passed, 2796 s
    PASS  faults       23 of 23 items passed, 1182 s
    PASS  record       17 of 17 items passed, 0 s

Setup slack was +0.159 ns at the slow corner (functional mode) and hold +0.130 ns at the fast corner, against +0.292 and +0.131 ns in release 1.5. Power was 91.822 mW, and the static drop 0.569 mV (0.047%) on ``VDD`` and 0.697 mV (0.058%) on ``VSS``. The size check counted 114,632 cells. The mutant check caught 26 of 30 over all modules (survivors 4, 7, 8 and 26; mutant 21 proved equivalent by the command) and 18 of 20 in control logic (survivors 96 and 100; mutant 102 proved equivalent), as in release 1.5. The faults check caught all 23 planted faults, ``beam_flag_without_reset`` and ``sample_drop_unflagged`` on their rebased patches among them. ``restart`` took 45,758 core cycles, ``ensemble_cycles`` is 11,124, the twelve runs took 35.7 s together (``rtl_simulation_s``), and coverage reached 99.1% of lines and 98.5% of branches.

The run took 82 minutes in all, beside a CI trial of ``.ci/run`` on the same commit (``ci20``, 22 of 22 steps passed in 33 minutes, the function step in 619 s) and the extra-rule DRC of layout ``l19``. The project's own checks on the same build passed::

    pass func slow cclk insertion_delay 2.692 ns, limit 3.000 ns
    utilization_pct 62.45
    routed layout check passed
    footprint held: die, 155 pins and 10 macros as in flow/footprint_release11.tsv
    sg13g2_inv_1            188 spares, farthest register   130.6 um (u_sample_domain.write_data[90]$_DFFE_PP_), median  59.4 um
    views check passed
    2884 macro input bits checked, 0 faults
    17 registers set or cleared by a partner's reset, 0 faults
    22113 scan flops in 8 chains: 3554 3554 3553 3553 2112 2112 326 3349
    13 passed, 0 failed
    lost_saturation passed (exit 0)

Each check with a bad case also rejected its bad case in the same run. ``13 passed, 0 failed`` is ``make bench-assertions``, the thirteen runs in the four-state simulator with the RTL's assertions live. The equivalence checker found the routed netlist equivalent to the RTL (``make equivalence``, exit 0).

Release run ``release19``
-------------------------

Release 1.6 mends three functional faults of release 1.5 in the RTL (runs/functional_faults.rst), changes the revision to 0x03 and is laid out again, with the sample region's fill limit at 52%. The checks below had reported when the run was stopped, with the faults check still running::

    N/A   frozen, rebuilt, lock, levels
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  crossings    12 of 12 items passed, 2134 s
    PASS  lvs          11 of 11 items passed, 2770 s
    PASS  bench        18 of 18 items passed, 4312 s
    PASS  slack        63 of 63 items passed, 4506 s
    PASS  drc          3 of 3 items passed, 4575 s
    PASS  coverage     3 of 3 items passed, 4791 s
    PASS  power        6 of 6 items passed, 6424 s
    PASS  clocks       42 of 42 items passed, 6499 s
    PASS  ir           2 of 2 items passed, 6663 s
    PASS  gatesim      24 of 24 items passed, 6832 s
    PASS  mutants      2 of 2 items passed, 6986 s

Every check that had reported passed: 28 checks (the list above is an excerpt), the four that are not applicable aside. The faults check was still building its second set of eight planted faults, and the record check comes last. The record check cannot pass on this commit, because runs/signoff.csv held the figures of release 1.5 and two of them moved by more than it allows: the wire length (7.535 against 7.069 m, over its 2%) and the excepted endpoints (10,738 against 10,730, which must be equal). The file was renewed afterwards from sign-off run ``rec19`` (``--only size,placement,grid,power,slack,routing,exceptions,sdc,constrained,clocks`` on layout ``l19``), so that release run ``release20`` compared with the figures of this layout. The project's own checks run after the sign-off command and had not run. On the layout of ``l19``, ``make route``'s clock and routed checks passed (``cclk`` insertion 2.692 ns, utilization 62.45%), and ``make units``, ``make bench-assertions``, ``make check-reset-flags``, ``make check-macro-inputs``, ``make equivalence`` (the routed netlist equivalent to the RTL), ``x-after-reset``, ``scan-shift``, ``make power-profile-test power-profile`` and ``make mutant-proofs`` passed on the same RTL and layout. The views, their check and the model correlation were run on ``l19`` for the integration notes (doc/integration.rst).

Sign-off run ``rec19`` gave setup slack +0.159 ns at the slow corner and hold +0.130 ns at the fast corner, against +0.292 and +0.131 ns in release 1.5, 91.822 mW of power, and 114,632 cells for the size check. The static drop in ``release19`` was 0.569 mV on ``VDD`` and 0.697 mV (0.058%) on ``VSS``. The mutant check caught 26 of 30 over all modules (survivors 4, 7, 8 and 26; mutant 21 proved equivalent by the command) and 18 of 20 in control logic (survivors 96 and 100; mutant 102 proved equivalent). ``restart`` took 45,758 core cycles and ``ensemble_cycles`` is 11,124, as in release 1.5.

Release run ``release18``
-------------------------

Release 1.5 mends seven functional faults of release 1.4 in the RTL (runs/functional_faults.rst), changes the revision to 0x02 and is laid out again, with the spare plan and the strap placement mended as that record describes. The testbench has the twelve runs that the command allows, ``corner_cases`` among them, and the registers run's check of the core's number above 127. The record check compared the figures with runs/signoff.csv, which run ``rec18`` (``--only size,placement,grid,power,slack,routing,exceptions,sdc,constrained,clocks --record -j 6`` on layout ``l18``) had written::

    SIGNOFF PASS tambourin: 30 passed; not applicable: lock, frozen, rebuilt, levels
    figures: bench_ensemble_cycles=11124 synth_cells=1.1417e+05 die_area_um2=5.9257e+06 core_area_um2=5.6367e+06 cell_area_um2=2.5552e+06 wire_length_um=7.0693e+06 power_mw=91.501 period_ns=7.843 setup_slack_ns=0.29214 hold_slack_ns=0.13114 ...
    PASS  crossings    12 of 12 items passed, 1464 s
    PASS  bench        18 of 18 items passed, 2418 s
    PASS  coverage     3 of 3 items passed, 4964 s
    PASS  gatesim      24 of 24 items passed, 5112 s
    PASS  mutants      2 of 2 items passed, 5353 s
    PASS  faults       23 of 23 items passed, 4392 s
    PASS  record       17 of 17 items passed, 0 s

Setup slack was +0.292 ns at the slow corner (functional mode, the dispatcher's ``load_data``) and hold +0.131 ns at the fast corner, against +0.400 and +0.128 ns in release 1.4. Power was 91.501 mW and static drop 0.873 mV (0.073%) on ``VSS`` and 0.631 mV on ``VDD``. The mutant check caught 26 of 30 over all modules (survivors 4, 7, 8 and 26; mutant 21 proved equivalent by the command) and 18 of 20 in control logic (survivors 96 and 100; mutant 102 proved equivalent). ``restart`` took 45,758 core cycles, the twelve runs 19.4 s together (``rtl_simulation_s``), and coverage reached 99.1% of lines and 98.5% of branches. The faults check caught all 23 planted faults, ``core_number_top_bit`` among them, which run ``fn1`` had missed on the testbench before the registers check. The sign-off command ran beside a CI trial of ``.ci/run`` on the same commit for its first hour. That trial passed 20 of 22 steps in 55 minutes. Its function step ran over its 40-minute limit before the bench had compiled, and the saturation step, which needs that bench, failed with it. The function step now runs at eight jobs with an hour's limit.

The run took 174 minutes in all, beside the CI trial and the end of run ``fn1``, of which the faults check took 73. The project's own checks on the same build passed::

    pass func slow cclk insertion_delay 2.782 ns, limit 3.000 ns
    utilization_pct 61.8
    routed layout check passed
    footprint held: die, 155 pins and 10 macros as in flow/footprint_release11.tsv
    sg13g2_inv_4            149 spares, farthest register   128.7 um (u_core_config.config_data[92]$_DFFE_PP_), median  67.0 um
    views check passed
    17 registers set or cleared by a partner's reset, 0 faults
    22019 scan flops in 8 chains: 3554 3554 3553 3553 2065 2065 326 3349
    13 passed, 0 failed

The equivalence checker found the routed netlist equivalent to the RTL (``make equivalence``). The last own check, ``make bench-saturation``, ran ``lost_saturation`` to ``BENCH PASS`` with no failed check, but its wrapper asked for that line to be the log's last, and the sign-off build's probe prints its own lines after it, so make ended with exit 2. The wrapper now looks for the line anywhere and still fails on ``BENCH FAIL`` or a missing bench. Run again on the same build, it passed (``lost_saturation passed (exit 0)``), and it failed on a log that ends ``BENCH FAIL`` and on a missing bench.

Release run ``release17``
-------------------------

Release run ``release17`` keeps the layout and configuration of ``release16`` and signs off the testbench of commit dd568d4. That testbench adds the dispatch test of ``config_change`` (``drain_before_change``), which catches mutant 0, the input FIFO depth in ``stall``, the register domain's data after a restart, one more ensemble in ``reset_each``, stop requests and resets kept off the clock edges that take them, and nine more planted faults, 23 in all. The synthesized netlist (md5 9c5c901be3ee3d7fc9c65ce4e076ed41) and the DEF (md5 8794654fa12ec0ef8dea5b9f9af0d27d) equal those of ``release16`` byte for byte::

    SIGNOFF PASS tambourin: 30 passed; not applicable: lock, frozen, rebuilt, levels
    figures: bench_ensemble_cycles=11124 synth_cells=1.1429e+05 die_area_um2=5.9257e+06 core_area_um2=5.6367e+06 cell_area_um2=2.5539e+06 wire_length_um=7.2321e+06 power_mw=91.431 period_ns=7.843 setup_slack_ns=0.39985 hold_slack_ns=0.12848 ...
    PASS  bench        18 of 18 items passed, 1575 s
    PASS  coverage     3 of 3 items passed, 2192 s
    PASS  gatesim      24 of 24 items passed, 2475 s
    PASS  mutants      2 of 2 items passed, 2731 s
    PASS  faults       23 of 23 items passed, 1501 s
    PASS  record       17 of 17 items passed, 0 s

Timing, power and drop equal those of ``release16`` (setup +0.39985 ns, hold +0.12848 ns, capture setup +4.389 ns, power 91.431 mW, drop 0.779 mV), because the layout and the workload's activity are unchanged. The twelve testbench runs took 15.8 s together, the ``restart`` run 46,338 core cycles, and coverage stayed at 99.0% of lines and 98.3% of branches. The mutant check caught 27 of 30 over all modules (survivors 4, 8 and 26; mutant 21 proved equivalent by the command) and 18 of 20 in control logic (survivors 95 and 99). A CI trial of ``.ci/run`` on a clean clone of commit 73be692, which already held the dispatch test, passed 21 of 21 steps in 56 minutes.

The run took 85 minutes in all. The project's own checks on the same build passed::

    pass func slow cclk insertion_delay 2.754 ns, limit 3.000 ns
    utilization_pct 61.77
    routed layout check passed
    footprint held: die, 155 pins and 10 macros as in flow/footprint_release11.tsv
    sg13g2_inv_4            144 spares, farthest register   130.5 um (u_sample_domain.write_data[73]$_DFFE_PP_), median  68.2 um
    21988 scan flops in 8 chains: 3554 3554 3553 3553 2053 2053 325 3343
    views check passed
    13 passed, 0 failed

The equivalence checker found the routed netlist equivalent to the RTL (``make equivalence``), and make ended with exit 0.

Release run ``release16``
-------------------------

Release 1.4 keeps the layout of release 1.3 and changes what sign-off judges: the kit's Liberty at every corner, the capture mode beside ``func`` and ``shift``, the testbench with the header model, the output FIFO assertions and port checks, the full output FIFO and the link loss count, and 14 planted faults. The run took 71 minutes in all, beside a CI trial on the same commit (21 passed, 0 failed, 51 minutes)::

    SIGNOFF PASS tambourin: 30 passed; not applicable: lock, frozen, rebuilt, levels
    figures: bench_ensemble_cycles=11124 synth_cells=1.1429e+05 die_area_um2=5.9257e+06 core_area_um2=5.6367e+06 cell_area_um2=2.5539e+06 wire_length_um=7.2321e+06 power_mw=91.431 period_ns=7.843 setup_slack_ns=0.39985 hold_slack_ns=0.12848 ...
    PASS  slack        63 of 63 items passed, 1907 s
    PASS  mutants      2 of 2 items passed, 2733 s
    PASS  faults       14 of 14 items passed, 791 s
    PASS  record       17 of 17 items passed, 0 s

The record check compared the figures with runs/signoff.csv, which run ``record22`` (``--only bench,size,placement,grid,power,slack,routing,exceptions,sdc,constrained --record -j 4`` on the same layout and configuration) had written. Lock is not applicable in a clone, and ``signoff lock`` in the project home passed.

Setup slack was +0.400 ns at the slow corner (functional mode, engine 2's basis product to ``fit[23]``) and hold +0.128 ns at the fast corner (the write enable of ``g_beam[2].g_macro[1]``'s SRAM), both above the bars of +0.30 and +0.092 ns. In capture mode setup was +4.389 ns at the slow corner, hold +0.128 ns at the fast corner, recovery +9.748 ns and removal +0.163 ns. Power was 91.431 mW against release 1.3's 90.528 mW on the command's older default Liberty, static drop 0.779 mV (0.065%) on ``VSS`` and 0.567 mV on ``VDD``, coverage 99.0% of lines and 98.3% of branches, and the mutant check caught 26 of 30 over all modules (one more proved equivalent by the command) and 18 of 20 in control logic. The twelve testbench runs took 13.7 s together (66 s in ``release15``), so no bench note was printed.

The project's own checks on the same build passed::

    pass func slow cclk insertion_delay 2.754 ns, limit 3.000 ns
    utilization_pct 61.77
    routed layout check passed
    footprint held: die, 155 pins and 10 macros as in flow/footprint_release11.tsv
    sg13g2_inv_4            144 spares, farthest register   130.5 um (u_sample_domain.write_data[73]$_DFFE_PP_), median  68.2 um
    21988 scan flops in 8 chains: 3554 3554 3553 3553 2053 2053 325 3343
    views check passed
    13 passed, 0 failed

The last line is the four-state simulator's run of every testbench run with the RTL's assertions and the bound FIFO checks (``make bench-assertions``). The equivalence checker found the routed netlist equivalent to the RTL (``make equivalence``).

Release run ``release15``
-------------------------

Release 1.3 adds 2,331 spare cells after global placement and eight revision straps in the register file, and keeps the function, clocks and footprint of release 1.2. The run took 85 minutes in all, beside two ECO trial sign-offs and the extra-rule DRC run: 7 for synthesis and layout, 72 for the sign-off command and 6 for the project's own checks::

    SIGNOFF PASS tambourin: 30 passed; not applicable: lock, frozen, rebuilt, levels
    figures: bench_ensemble_cycles=11124 synth_cells=1.1429e+05 die_area_um2=5.9257e+06 core_area_um2=5.6367e+06 cell_area_um2=2.5539e+06 wire_length_um=7.2321e+06 power_mw=90.528 period_ns=7.843 setup_slack_ns=0.56134 hold_slack_ns=0.1342 ...
    PASS  rtl          7 of 7 items passed, 3832 s
    PASS  faults       5 of 5 items passed, 477 s
    PASS  record       17 of 17 items passed, 0 s

Lock is not applicable in a clone; ``signoff lock`` in the project home passed (10 locked files and the pending list unchanged). The record check compared the figures with runs/signoff.csv, which run ``record16`` (``--only bench,size,placement,grid,power,slack,routing,exceptions,sdc,constrained --record -j 4`` on the same layout) had written, and passed. Whole run ``s16`` on the same layout, made before the record was renewed, failed only that record check against release 1.2's figures (setup 0.561 against 0.320 ns, excepted endpoints 7,936 against 7,940), and every other figure of it equals that of ``release15``.

Setup slack was +0.561 ns at the slow corner (functional mode, ``u_core_domain.u_dispatcher.stage_beam[3][1]`` to ``load_data[26]``), the path that bound releases 1.1 and 1.2 at +0.450 and +0.3195 ns, whose slack moves with placement. Hold was +0.134 ns at the fast corner (``u_core_domain.g_beam[2].u_memory.g_macro[1].u_sram.write_pin`` to the SRAM's write enable), 5 ps below release 1.2. Power was 90.528 mW against 90.544 mW in release 1.2, and the spare cells take 0.36 uW of it (leakage, from the run's instance power). Static drop was 0.772 mV (0.064%) on ``VSS``, coverage 99.0% of lines and 98.3% of branches, and the mutant check caught 26 of 30 over all modules and 17 of 20 in control logic, with the survivors of release 1.1. The bench note says the runs took 66 s in all.

The project's own checks on the same build passed::

    pass func slow cclk insertion_delay 2.754 ns, limit 3.000 ns
    utilization_pct 61.77
    routed layout check passed
    footprint held: die, 155 pins and 10 macros as in flow/footprint_release11.tsv
    spare reach: 21988 registers, 1829 spares
    sg13g2_inv_4            144 spares, farthest register   130.5 um (u_sample_domain.write_data[73]$_DFFE_PP_), median  68.2 um
    21988 scan flops in 8 chains: 3554 3554 3553 3553 2053 2053 325 3343
    144 spare flops (spare_*) are outside the chains

The equivalence checker found the routed netlist equivalent to the RTL (``make equivalence``).

Release run ``release14``
-------------------------

Release 1.2 changes synthesis and the layout and not the RTL: synthesis turns register enables into 1,047 clock gates over 6,072 core flops, whose test enables the scan swap joins to ``scan_en``, the ``beam_valid`` input buffer stands beside its pin, and the sample region keeps release 1.1's rows so that the footprint of release 1.1 is held. Synthesis and layout to the GDS took 6 minutes, the sign-off command 50 minutes and the own checks 7 minutes, 62 minutes in all. A CI trial on commit 1a2d3ad ran beside the first part of it (17 passed, 0 failed, 42 minutes)::

    SIGNOFF PASS tambourin: 30 passed; not applicable: lock, frozen, rebuilt, levels
    figures: bench_ensemble_cycles=11124 synth_cells=1.1396e+05 die_area_um2=5.9257e+06 core_area_um2=5.6367e+06 cell_area_um2=2.5397e+06 wire_length_um=7.3043e+06 power_mw=90.544 period_ns=7.843 setup_slack_ns=0.31954 hold_slack_ns=0.13875 ...
    PASS  rtl          7 of 7 items passed, 2296 s
    PASS  crossings    10 of 10 items passed, 717 s
    PASS  record       17 of 17 items passed, 0 s

Lock is not applicable in a clone, which has no locked copies beside it; ``signoff lock`` in the project home passed (10 locked files and the pending list unchanged). The rtl check passed with the clock gates in, so no module is listed under ``[[retimed]]``, and the equivalence check proved the routed netlist equal to the RTL with the gates taken as enables. The crossings check passed on the netlist with the gates, and ``make gate-enables``, run afterwards on the same layout, found every gate's enable on its gate's own clock (runs/power.rst).

Setup slack was +0.3195 ns at the slow corner (functional mode, ``u_core_domain.u_dispatcher.stage_beam[3][1]`` to ``load_data[29]``), 0.5 ps below release 1.0's +0.320 ns and 0.13 ns below release 1.1's +0.450 ns; the path is the one that bound release 1.1, and layout ``cg2`` had +0.533 ns on it. Hold was +0.139 ns at the fast corner, above both earlier releases. Power was 90.544 mW against 125.861 mW in release 1.1, static drop 0.685 mV (0.057%) on ``VSS``, coverage 99.0% of lines and 98.3% of branches, and the mutant check caught 26 of 30 over all modules and 17 of 20 in control logic, with the survivors of release 1.1. The bench note says the runs took 59 s in all. The record check compared every figure with runs/signoff.csv, which run ``record13`` (``--only bench,size,placement,grid,power,slack,routing,exceptions,sdc,constrained --record -j 6`` on the same layout) had written, and passed.

The project's own checks on the same build passed, the footprint check among them::

    pass func slow cclk insertion_delay 2.972 ns, limit 3.000 ns
    pass func slow cclk skew 0.373 ns, limit 0.600 ns
    utilization_pct 61.43
    routed layout check passed
    footprint held: die, 155 pins and 10 macros as in flow/footprint_release11.tsv
    21988 scan flops in 8 chains: 3554 3554 3553 3553 2053 2053 325 3343
    2884 macro input bits checked, 0 faults
    Verdict: EQUIVALENT (exit 0) ... clock_gates: as_enables (a library clock gate may stand for the enable of its flip-flops)

After the release run, a CI trial of ``.ci/run`` with an empty HOME on a clean clone of commit 82335c8, which adds the gate enable check to CI, passed 19 steps with none failed and no listed miss, in 39 minutes.

Release run ``release13`` (commit e25d5f2) was stopped during its layout, because its floorplan had moved 56 west pins by up to 3.8 um. Commit 625ec39 held the sample region's rows, and the footprint check was added before ``release14``.

Release run ``release12``
-------------------------

Release 1.1 changes the layout and not the RTL: the scan chains are balanced within their domains, the tree builder drives leaf clusters with ``sg13g2_buf_4``, the ECO stage repairs hold to 0.1 ns after routing, and the ECO stage, the final timing and the views read sign-off's extraction. Synthesis took 24 s, layout to the GDS 6 minutes, the sign-off command 56 minutes beside a DRC run with the kit's extra rules on the same geometry (runs/drc_extra_rules.rst), and the own checks 7 minutes, 69 minutes in all.

::

    N/A   lock         (no locked files to compare beside a clone outside the project's home)
    N/A   frozen, rebuilt, levels
    PASS  design (14 of 14), size, structure, equiv, crossings (10 of 10), placement, antenna
    PASS  bench (18 of 18), grid, coverage, lvs (11 of 11), power, parasitics, corners (12 of 12)
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  macros (11 of 11), rtl, ir, routing, gatesim (24 of 24)
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  constrained (19 of 19), exceptions, clocks (28 of 28), sdc (23 of 23)
    PASS  mutants      2 of 2 items passed
    PASS  goals, faults (5 of 5), record (17 of 17)
    SIGNOFF PASS tambourin: 30 passed; not applicable: lock, frozen, rebuilt, levels

Setup slack was +0.450 ns at the slow corner (functional mode, ``u_core_domain.u_dispatcher.load_data[7]``) and hold +0.135 ns at the fast corner (``u_output_fifo.g_macro[0].u_sram.u_macro/B_REN``), both above release 1.0's +0.320 ns and +0.092 ns. Coverage was 99.0% of lines and 98.3% of branches, power 125.9 mW, static drop 0.775 mV (0.065%) on ``VSS``, the die 5,925,685 um2 against the locked goal of 5,930,000 um2, and 127,287 cells by the size check. The mutant check caught 26 of 30 over all modules (86.7%) and 17 of 20 in control logic (85%), with the survivors of release 1.0. The bench note says the runs took 63 s in all. The record check compared every figure with runs/signoff.csv, written on release 1.0's layout, and passed (setup 0.450 against 0.320 ns and cell area 2.574 against 2.556 mm2, both within its tolerance). runs/signoff.csv now holds release 1.1's figures: run ``record11`` (``--only bench,size,placement,grid,power,slack,routing,exceptions,sdc,constrained --record -j 4`` in the project home, on the same layout) passed its 10 checks and rewrote them, because the command refuses ``--record`` at a release.

The project's own checks on the same build passed, the new ones included: the asynchronous pin trace and the views check with the netlist with supplies and their bad cases, the views' SPEF against the sign-off run's at both corners, and the model correlation's bad case. Excerpts::

    pass func slow sclk insertion_delay 1.685 ns, limit 2.700 ns
    routed layout check passed
    asynchronous pin check passed
    views check passed
    pass total capacitance +0.00 %, limit 1.00 %
    pass total capacitance +0.00 %, limit 1.00 %
    correlation comparison rejected the bad input as expected
    2884 macro input bits checked, 0 faults
    load length 3554 shift cycles (longest chain)
    Verdict: EQUIVALENT (exit 0)

The model correlation itself (``make model-correlation``) is not one of the own checks, because it misses its acceptance on two ports (runs/model_correlation.rst). Run on this build afterwards, it gave the same four failures as run ``correlation_scan_rcx``.

Release run ``release11`` (commit 5d4bd78) ran before it on the same layout. Its sign-off command said SIGNOFF PASS with the same figures, but the own checks stopped at the floorplan check, which still held chain 4 to the core domain (``FAIL chain_domain: chain 4 (core) holds 2053 flops of other domains``). Commit 593dc59 gave that check the new assignment. The rest of the own checks then passed on the ``release11`` build before ``release12`` was started.

Release run ``release2``
------------------------

``release2`` is the release run of record for release 1.0: ``make signoff`` from a clean clone of commit facf529 with an empty build folder. It synthesized the RTL of commit 9c3d24c, built the layout (its DEF and routed netlist equal those of run ``release`` byte for byte, and its GDS differs from that run's only in the date fields of the library and structure headers) and ran the sign-off command with ``--release`` and ``-j 8``, and then the project's own checks. It said SIGNOFF PASS. The figures it compares with runs/signoff.csv were recorded on the same layout by a run of their own (``--only bench,size,placement,grid,power,slack,routing,exceptions,sdc,constrained --record``, 12 minutes), because the command refuses ``--record`` at a release, and the whole run ``whole_record`` below wrote them again unchanged. The earlier runs below judged the same layout before the testbench caught two more mutants, or layouts before the fixes of review cases R3-5, R3-8 and R3-9.

Commit facf529 differs from commit 4fb0613 of run ``release`` in the testbench, two planted faults and the sign-off configuration's fault list: ``link_stop`` sweeps eight link resets with no frame in flight over the core clock phase and checks that the cable stays silent, and ``registers`` takes the configuration number past 127 and checks the first commit after a register reset and then a sample reset, when only the core holds the newest number. Synthesis, layout, the sign-off command and the project's own checks took 70 minutes in all: synthesis and layout about 5 minutes, the sign-off command 62 minutes beside a DRC run with the kit's extra rules on one to two cores (runs/drc_extra_rules.rst), and the own checks 4 minutes. Make ended with exit 0.

::

    N/A   lock         (no locked files to compare beside a clone outside the project's home)
    N/A   frozen, rebuilt, levels
    PASS  design (14 of 14), size, structure, equiv, crossings (10 of 10), placement
    PASS  electrical   19 of 19 items passed
    PASS  parasitics, corners (12 of 12)
    PASS  slack        42 of 42 items passed
    PASS  grid, bench (18 of 18), antenna, lvs (11 of 11), macros (11 of 11), constrained (19 of 19)
    PASS  clocks (28 of 28), exceptions, sdc (23 of 23), power
    PASS  drc          3 of 3 items passed, 2252 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  coverage, routing, gatesim (24 of 24), ir, rtl
    PASS  mutants      2 of 2 items passed, 2760 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       5 of 5 items passed, 947 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tambourin: 30 passed; not applicable: lock, frozen, rebuilt, levels

Setup slack was +0.320 ns at the slow corner (functional mode), hold +0.092 ns at the fast corner (shift mode; +0.092 ns functional), coverage 99.0% of lines and 98.3% of branches, power 127.1 mW, static drop 0.852 mV (0.071%), the die 5,925,685 um2 against the locked goal of 5,930,000 um2, and 127,287 cells by the size check. The mutant check caught 26 of 30 over all modules (86.7%, bar 85%; one more proved equivalent) and 17 of 20 in control logic (85%). The bench note says the runs took 61 s in all, over the 40 s that the command advises; the registers run grew by about 0.8 ms of simulated time for the high numbers.

Survivors over all modules are 0, 4, 8 and 26, the same as in every draw since the RTL fixes, for the reasons given under run ``next`` below. In control logic, survivors 92 and 95 change when a stopped clock restarts or when the link side counts itself drained, and 99 takes the sample domain's number without the two-cycle agreement; the run does not show what each changes at the ports, and none was studied further, since the control bar is met.

The five planted faults were each caught by the run they name: ``restart`` for overlapping resets, an entry dropped at a link stop and a beam flag without a reset; ``link_stop`` for the link side marking itself aligned before adopting the core's pointers; ``registers`` for the register domain losing the top bit of the core's number.

The project's own checks on the same build passed (make exit 0; ``check_clocks_test``, ``check_floorplan_test`` and ``check_views_test`` each ran the check on its bad case and passed because it failed). Excerpts::

    pass func slow cclk insertion_delay 2.680 ns, limit 3.000 ns
    pass func slow cclk skew 0.282 ns, limit 0.600 ns
    pass func slow sclk insertion_delay 1.609 ns, limit 2.700 ns
    pass func fast cclk insertion_delay 1.212 ns, limit 3.000 ns
      (32 lines: four clocks, both modes, both corners, all pass)
    floorplan check passed
    floorplan check rejected the bad input as expected
    utilization_pct 61.81
    routed layout check passed
    views check passed
    views check rejected the bad input as expected
    2884 macro input bits checked, 0 faults
    4 macro input bits checked, 1 faults
    21988 scan flops in 8 chains: 2843 2843 2843 2843 2842 4106 325 3343
    bad case fails as tests/cases/scan_shift_bad.expected lists (exit 1)
    14 s, exit 0, log build/owncheck/scan/shift.log
    bad case fails as tests/cases/x_after_reset_bad.expected lists (exit 1)
    2 s, exit 0, log  build/owncheck/xcheck/reset.log
    pass  an inverted wrapper assertion fails the workload run
    13 passed, 0 failed
    Verdict: EQUIVALENT (exit 0)   (routed netlist against the RTL)

Whole run ``whole_record``
--------------------------

The whole sign-off with ``--record`` and ``-j 6``, in the project's home at commit cc4275f (the testbench and configuration of ``release2``), on the netlist and layout that ``release2`` built (``-D layout=`` pointing to them; its synthesized netlist equals the home's byte for byte). It took 76 minutes beside a CI trial and the end of the extra-rule DRC run, and rewrote runs/signoff.csv with the same 15 figures::

    PASS  lock         2 of 2 items passed
    PASS  design, size, structure, equiv, placement, crossings, antenna, grid, lvs, power, parasitics
    PASS  electrical (19 of 19), slack (42 of 42), corners (12 of 12), macros (11 of 11), drc (3 of 3), ir
    PASS  bench (18 of 18), coverage, constrained (19 of 19), clocks (28 of 28), exceptions, sdc (23 of 23)
    PASS  gatesim (24 of 24), routing, mutants (2 of 2), rtl, goals (2 of 2), faults (5 of 5)
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_ensemble_cycles=11124 synth_cells=1.2729e+05 die_area_um2=5.9257e+06 core_area_um2=5.6367e+06 cell_area_um2=2.5557e+06 wire_length_um=7.5391e+06 power_mw=127.11 period_ns=7.843 setup_slack_ns=0.32042 hold_slack_ns=0.092217 timed_endpoints=99034 exceptions=34 excepted_endpoints=7940 max_delays_ns=32.843 multicycles=3
    SIGNOFF PASS tambourin: 30 passed; not applicable: frozen, rebuilt, levels, record

Here the lock check had the locked files to compare and passed. The bench note gave 59 s for the runs.

Release run ``release``
-----------------------

Synthesis, layout and the sign-off command took 55 minutes. The command failed one check, so make stopped there, and the project's own checks were run afterwards on the same build with the same make targets.

::

    PASS  design, size, structure, equiv, crossings, antenna, placement, grid, power, parasitics
    PASS  electrical   19 of 19 items passed
    PASS  corners      12 of 12 items passed
    PASS  slack        42 of 42 items passed
    PASS  lvs          11 of 11 items passed
    PASS  macros, bench (18 of 18), coverage (3 of 3), ir, constrained, clocks (28 of 28), exceptions, sdc
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  routing, gatesim (24 of 24), rtl, goals (2 of 2), faults (3 of 3), record (17 of 17)
    FAIL  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    SIGNOFF FAIL tambourin (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels

The lock check had nothing to compare in a clone outside the project's home. Setup slack was +0.320 ns at the slow corner, hold +0.092 ns at the fast corner, coverage 99.0% of lines and 98.3% of branches, power 127.1 mW, static drop 0.852 mV (0.071%) on VSS, and the die 5,925,685 um2 against the locked goal of 5,930,000 um2.

The mutant draw changed with the RTL. Survivors 0, 4, 8 and 26 are the ones of the earlier draws. Survivor 2 (``link_adopted`` held at 1 where the link side marks itself aligned) is caught by ``reset_transfer`` in the four-state simulator at seeds 1 to 3, and in the sign-off build at seeds 2 to 5, but not at seed 1, which the sign-off build runs. Survivor 19 (bit 7 of the core's configuration number as the register domain holds it) can only show with numbers of 128 and more. A directed link reset with a backlog in the output FIFO, and a check of the stop acknowledge after a link reset, were tried against survivors 2 and 4 and gave different edge counts in the two simulators, so neither was kept. The item stood in signoff/pending until the testbench of run ``release2`` caught survivors 2 and 19.

The project's own checks on the release build passed in 233 s (make exit 0)::

    clock trees: every clock within its skew and insertion limits in both modes at both corners, and the bad tree rejected
    floorplan check passed; routed layout check passed (utilization 61.81%, root gates 19.2 to 33.0 um from their pins)
    views check passed; views check rejected the bad input as expected
    2884 macro input bits checked, 0 faults (bad case: 1 fault found)
    21988 scan flops in 8 chains: 2843 2843 2843 2843 2842 4106 325 3343; shift exit 0; bad case fails as listed
    x after reset: passed, bad case rejected
    13 passed, 0 failed (every testbench run in the four-state simulator, and an inverted wrapper assertion fails)
    Verdict: EQUIVALENT (exit 0) for the routed netlist against the RTL

Whole run ``final``
-------------------

The run took 36 minutes with ``-j 8`` and ``--record``, which wrote runs/signoff.csv. A first start of it was killed after about 15 minutes, when memory ran out beside a DRC run with the extra rules, and was started again alone.

::

    PASS  lock, design, size, structure, equiv, antenna, crossings, grid, placement, parasitics, corners
    PASS  bench        18 of 18 items passed
    PASS  coverage     3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  constrained, clocks (28 of 28), exceptions, sdc, macros, power, gatesim (24 of 24), routing, rtl, goals
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_ensemble_cycles=11124 synth_cells=1.2691e+05 die_area_um2=5.9257e+06 core_area_um2=5.6367e+06
      cell_area_um2=2.5458e+06 power_mw=129.4 period_ns=7.843 setup_slack_ns=1.2387 hold_slack_ns=0.056927
    SIGNOFF PASS tambourin: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Coverage was 99.0% of lines and 98.3% of branches, the mutant bars were met with 26 of 30 over all modules and 17 of 20 in control logic, and IR drop was 0.054% (0.64 mV). Slack and electrical figures equal those of ``whole_gate`` and ``gate_quick``, since the layout is the same.

The kit's extra DRC rules were started on the same GDS beside the first start of ``final`` (``--only drc`` with ``extra_rules = true`` in a copy of the configuration). Of their six groups, three finished with no marker and three were stopped unfinished to free memory, the longest after 47 minutes, so they are not counted.

Whole run ``whole_gate``
------------------------

The run took 31 minutes with ``-j 8``. DRC ran the kit's main rules (``[decks] extra_rules = false``, as at a release of over 10,000 cells), because the extra rules, which run on one core, had not ended after more than an hour in ``first``.

::

    PASS  lock, design, size, structure, equiv, crossings, antenna, placement, grid, parasitics
    PASS  bench        18 of 18 items passed
    PASS  electrical   19 of 19 items passed
    PASS  corners      12 of 12 items passed
    PASS  slack        42 of 42 items passed
    PASS  coverage     3 of 3 items passed
    PASS  macros, constrained, clocks (28 of 28), exceptions, sdc, power, rtl, goals
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    OPEN  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for tambourin: run once with --record, and commit it
    figures: bench_ensemble_cycles=11124 synth_cells=1.2691e+05 die_area_um2=5.9257e+06 core_area_um2=5.6367e+06
      cell_area_um2=2.5458e+06 power_mw=129.4 period_ns=7.843 setup_slack_ns=1.2387 hold_slack_ns=0.056927
    SIGNOFF FAIL tambourin (not signed off): 28 passed; failed: record; open: mutants; not applicable: frozen, rebuilt, levels, faults

The mutant count fell from 25 to 24 because the testbench fixes of commit e2e4cf4 draw the sample reset of ``reset_each`` at another point, where mutant 25 (the write requester of the input FIFO never adopting the core's pointer) was no longer caught. The record check fails until a run with ``--record`` has written runs/signoff.csv. IR drop was 0.054% (0.64 mV), static, fed over the 108 VDD and 107 VSS pin shapes on TopMetal1. The command's ``utilisation_pct`` of 71.8% counts the macros as cells, unlike the floorplan check.

Whole run ``first``
-------------------

::

    PASS  size         2 of 2 items passed
    FAIL  structure    5 of 6 items passed
            fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": reg_rdata[14]
    PASS  equiv        6 of 6 items passed
    PASS  placement    3 of 3 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    10 of 10 items passed
    PASS  bench        18 of 18 items passed
    ERROR coverage     1 of 2 items passed
            error run: run test=restart of tambourin_tb does not pass: BENCH FAIL
    PASS  antenna, parasitics, electrical, corners, slack (42 of 42), macros, power, routing, clocks (28 of 28)
    PASS  constrained, sdc, exceptions, ir, lvs (11 of 11), gatesim (24 of 24), rtl (7 of 7)
    OPEN  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught

IR drop was 0.05% on VDD and on VSS, fed over the block's TopMetal1 pins. DRC, which runs the kit's main and extra rules, had not finished when this record was written, so it is not counted as passed.

Causes and fixes
----------------

**structure.** The register scan chain ends on the ``reg_rdata[14]`` register. The stitching gives each scan output a buffer beside its pin and moves the port ``reg_rdata[14]`` back to the register's own net, but the net left on the ``scan_out[7]`` buffer kept the name ``reg_rdata[14]``, which the check read as a second driver of that port. The net is now named after its scan port (``scan_out_7_pin``).

**coverage.** The restart run failed with the testbench of that moment. It showed a fault of the design: a commit transferred to both domains, then a register reset and a sample reset before any ensemble start, left no copy to offer again, and the core waited for an entry of the loaded number that never came, so every later commit was held. The core now ends that wait on a sample reset (design review R3-4), the restart run reconfigures only the registers that a result uses, which keeps it under 50,000 core cycles, and config_change covers the case.

**mutants.** New port-level checks (coefficients that must not count, idle cycles inside gates, a stall with K = 0, an exact frame after a sample reset) raised the count from 21 to 25 of 30 in ``mutants_now``. The testbench fixes of commit e2e4cf4 moved the sample reset of ``reset_each`` and lost mutant 25 (24 of 30 in ``whole_gate``). Two checks followed, and run ``func_now`` catches 26 of 30 (bar 26), with 17 of 20 in control logic:

* Mutant 23 makes the sample domain take a configuration again in every cycle that its request stays high, so an ensemble start that meets the transfer leaves the configuration pending a second time and holds the next commit. ``config_change`` now starts an ensemble five ``sclk`` cycles after a commit's acknowledge. When the frame header names the new configuration, the next commit must go ahead within 1 us, and otherwise it must wait.
* Mutant 25 keeps the input FIFO's write side from adopting the core's pointer after a sample reset. ``reset_each`` now also resets the sample domain in the first gates of firing 0, while the FIFO memory still holds the ensemble's first entry, and requires one flagged frame for that ensemble and one exact frame for the next. With the mutant the core reads that entry again and opens a second frame (seeds 1 to 3 fail, and the design passes them).

The other survivors show nothing at the ports. Survivor 8 inverts a bit of a bank's ensemble length that then toggles in step with the bank's ring phase, and the engines read it only at phase 15, where it always holds the right value. Survivor 4 releases the link's stop controller two edges early (two edges late in test_mode), but after every link reset the acknowledge also waits for the output FIFO realignment, which took 10 to 14 ``lclk`` edges in both modes. Survivors 0 and 26 change only when gates are loaded: a frame's first gate waits for the engines to drain, or a read of a beam's second SRAM also reads its first at the address that it has just read. Results and their order stay the same, and the specification leaves that timing free.

Run ``next``
------------

::

    PASS  structure    6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       28 of 28 items passed
    figures: period_ns=7.843 setup_slack_ns=1.0551 hold_slack_ns=0.068557

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route_ports`` layout (slack, clocks and electrical run on it while routing)
     - ``next``
   * - setup slack, slow, func (ns)
     - 1.264
     - 1.055
   * - hold slack, fast (ns)
     - 0.061
     - 0.069
   * - clock latency (ns)
     - 2.333
     - 2.462
   * - clock skew (ns)
     - 0.186
     - 0.166
   * - lines, branches covered
     - not measured
     - 99.0%, 98.3%

Not run in ``next``: the groups that ``first`` passed and the fixes did not touch.
