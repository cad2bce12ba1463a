Testbench: input FIFO depth, drives at clock edges and data after a restart
===========================================================================

The top-level testbench had three weaknesses among the open items of release 1.4. A one-entry input FIFO passed the sign-off seed, some stop requests changed in the time step of the clock edge that samples them, and data moving within 32 cycles of a restart was checked for the link alone. This record covers the three changes, which touch only the testbench.

Input FIFO depth
----------------

The planted fault ``input_fifo_one_entry`` makes the input FIFO full with one entry unread and stops a write from waking the core. ``restart`` caught it only at seeds where a drop raised a beam flag in a frame that the run compares, and passed at seed 1, which sign-off runs. ``registers`` failed it at seed 1, but only on its second half, through ``core_wake_write``. No check followed from the depth of 8 entries that the specification gives (Datapath, Input FIFO).

``stall`` now ends with a directed case. The core is stopped while idle, and exactly eight entries (samples 0 to 127 of firing 0, one entry for every 16 samples) are sent at the full sample rate. The beam input then pauses for 2 us, as a firing may, the core's stop request falls and the ensemble is completed. Every write wakes a stopped core (Stop), and a core that stayed stopped would still find all eight entries held when its request falls. The frame must therefore be exact with no beam-incomplete bit (``input_fifo_depth``), and the core must be stopped again 2 us after the last entry (``core_stopped_after_entries``).

No entry past the depth is sent. The specification does not say what becomes of one, because a write wakes a stopped core and the input FIFO cannot fill at a stop. Note that the check resolves the depth only together with the wake. A shallower FIFO whose writes wake the core is emptied long before the next entry, which comes every 400 ns, and is not seen at the ports.

Drives at a clock edge
----------------------

A stop request that changes in the time step of a rising edge of its own clock is taken at that edge or the next one, as the simulator orders its processes. The same holds for a reset release, which the domain's own synchronizer and its partners' reset flags take. Stop requests were driven right after their caller's wait on the domain's edge, for example at the end of every hold in the stop loops of ``restart``, ``link_stop`` and ``sample_stop``, and at the register stops of ``registers``. Beam, cable and register port inputs were already driven 1 or 2 ns after their own edge.

A monitor compiled into a scratch copy of the testbench (not kept) reported every change of an input in the time step of a rising edge of a clock that samples it, with reset releases judged against all four clocks. At seed 1 the earlier testbench gave 135 such changes, all of them stop requests:

.. list-table::
   :header-rows: 1

   * - Run
     - Input
     - Changes at an edge
   * - ``restart``
     - ``stop_cclk_req``, ``stop_sclk_req``, ``stop_lclk_req``, ``stop_pclk_req``
     - 20, 20, 22, 21
   * - ``link_stop``
     - ``stop_lclk_req``
     - 42
   * - ``sample_stop``
     - ``stop_sclk_req``
     - 5
   * - ``registers``
     - ``stop_cclk_req``, ``stop_pclk_req``
     - 1, 4

The clock generators now record each rising edge. A stop request, and every reset release, waits a quarter of the period of a clock whose edge falls in its time step, and then checks again. A reset is therefore held for its minimum length or a little longer. The one direct drive of ``cable_ready`` in ``vectors`` was removed, because the cable driver sets it 1 ns after every ``lclk`` edge. With the change the monitor reports no change at an edge in any of the twelve runs at seed 1.

Data after a restart
--------------------

``restart_32_cycles`` times the acknowledge of every restart, and ``link_moves_32_cycles`` the first word on the cable after a link restart in mid-frame. The other three domains were looked at against the ports.

.. list-table::
   :header-rows: 1

   * - Domain
     - Data moving after the request falls
   * - register
     - Observable. An access held by a register stop must be acknowledged within 32 ``pclk`` cycles of the request's fall, the acknowledge edge included (``register_moves_32_cycles``). ``registers`` checks the read it sends to the stopped domain, and in ``restart`` each register stop now sends a read of ``ID`` once it is granted, so the check runs at all 20 register stops under traffic (``access_after_stop`` checks the value).
   * - sample
     - Not observable as a time. The beam input registers run on the ungated clock and a sample sent to a stopped domain is taken (Stop), so no sample is refused after the fall, or before it. A taken sample is seen only in the records of its frame, which ``restart`` and ``sample_stop`` compare.
   * - core
     - Not observable. The core stops only when idle (input FIFO empty, no gate queued or in an engine, packer between records), and every input FIFO write wakes it, so it holds nothing to move when its request falls. What it does after a wake is seen at the cable only as a frame, and the time from a sample to the cable is not specified, because the 144-cycle latency starts at a memory write that the ports do not show. ``input_fifo_depth`` checks that a woken core loses nothing, and ``core_wake_write`` in ``registers`` that its acknowledge falls.

Planted faults
--------------

Each fault was run on a copy of the sources patched with ``patch -p1``, in a bench built with the sign-off command's Verilator and compile lines (those of run ``bench1``), every run at seed 1.

.. list-table::
   :header-rows: 1

   * - Fault
     - Fails
     - Output
   * - Input FIFO full with one entry, no core wake on a write (``input_fifo_one_entry.patch``)
     - ``bench:run/test=stall``, and ``registers`` on ``core_wake_write``
     - ``FAIL input_fifo_depth: 8 input FIFO entries sent to a stopped core: 0 frames matched, status 0x000f/0x000f``
   * - Every register access held for 40 cycles after a stop request falls, the acknowledge falling at once (``register_restart_late.patch``)
     - ``bench:run/test=registers``, and ``restart`` at 20 of its 20 register stops
     - ``FAIL register_moves_32_cycles: reg_ack 47 cycles after the stop request fell``
   * - Input FIFO full with seven entries, no core wake on a write (``input_fifo_seven_entries.patch``)
     - ``registers`` on ``core_wake_write``; ``stall`` passes
     - ``check input_fifo_depth: 1 passed, 0 failed``
   * - The core idle only between ensembles, so that a core woken in the middle of one stays running (``core_idle_between_ensembles.patch``)
     - ``stall`` at seeds 1 and 2, run by hand
     - ``FAIL core_stopped_after_entries: core not stopped again 2 us after the last entry``
   * - The core never idle, so that no stop is acknowledged (``core_never_idle.patch``)
     - ``stall`` at seeds 1 and 2, run by hand
     - ``FAIL core_stopped_idle: core did not stop while idle``, then ``core_stopped_after_entries``

The seven-entry FIFO is missed. The sample domain holds a completed entry while the FIFO is full and writes it once there is room, so it takes nine entries, not eight, to drop one. That holding stage is not in the specification, and the check was not moved to nine entries, because its count must come from the stated depth. The patch is kept as a planted fault that the check misses and is not in the sign-off configuration. The register fault acknowledges 47 cycles after the fall, so the RTL acknowledges after about 7. The last two faults were written after release run ``release17`` had started, to see ``core_stopped_after_entries`` and ``core_stopped_idle`` fail once, and are not entries of the sign-off configuration, so the faults check of that run did not judge them.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Inputs changed at a sampling edge, twelve runs, seed 1
     - 135
     - 0
   * - Register accesses timed after a register stop (``registers``, ``restart``)
     - 0
     - 1, 20
   * - Simulated time of ``stall``
     - 981.5 us
     - 1,101.2 us
   * - Core cycles of ``restart``, seed 1 (sign-off build)
     - 45,739
     - 46,338
   * - Core cycles of ``restart``, seeds 2 to 13 (sign-off build)
     - not recorded
     - 45,788 to 47,349
   * - Wall time of the twelve runs (``rtl_simulation_s``)
     - 13.7 s (release run), 10.5 s (run ``bench1``)
     - 14.6 s
   * - Coverage, lines and branches
     - 99.0%, 98.3%
     - 99.0%, 98.3%
   * - Mutants caught, all modules and control logic
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20

Sign-off run ``tb_final`` (``--only bench,coverage -j 4``) passed the bench with 18 of 18 items and coverage with 3 of 3, at 99.02% of lines and 98.34% of branches. The twelve runs took 14.6 s together (``rtl_simulation_s`` 14.634), while the coverage build compiled beside them. Run ``bench1``, on the earlier testbench with nothing beside it, gave 10.5 s, and a scratch build of the changed testbench ran the twelve runs in 11.2 s, four at a time with nothing beside them. Most of the difference is the 120 us that ``stall`` now simulates. ``restart`` took 46,338 core cycles in the bench and 46,399 in the coverage build. Run ``tb_mutants`` (``--only mutants -j 4``) caught 26 of 30 over all modules and 18 of 20 in control logic, with the six survivors of release 1.4 (0, 4, 8 and 26 over all modules, 95 and 99 in control). Run ``faults_tb`` (``--only faults -j 4``) passed 16 of 16 items, the fourteen earlier faults and the two new entries, ``input_fifo_one_entry`` failing ``stall`` and ``register_restart_late`` failing ``registers`` in its own build. In the four-state simulator, with the RTL's assertions and the FIFO checks bound as ``make bench-assertions`` binds them, the twelve runs passed at seed 1, each started alone with that target's command line.

Not checked
-----------

- The time in which a restarted sample or core domain moves data is not checked, for the reasons in the table above.
- The input FIFO depth is resolved only together with the wake, and only to within the sample domain's holding stage, so a seven-entry FIFO passes.
- No case sends an entry past the depth, because the specification does not say what becomes of it.
- Gate simulation needs a layout and was not run with this testbench. ``make bench-assertions`` was not run as a target, so its check that an inverted wrapper assertion fails was not repeated.
- The other testbench weaknesses of release 1.4 are unchanged: the output FIFO is known full in ``restart`` from the engines' rate rather than observed, and only the third ensemble of ``restart`` is judged exactly. The checks ``header_lost``, ``overrun_explained``, ``full_fifo_stop``, the missing-flag direction of ``restart_flag`` and the 0x0010 branch of ``final_status``, which had not been seen to fail, now fail on planted faults of their own (runs/restart.rst).
