Testbench run time
==================

The twelve testbench runs took 59 s together in sign-off run ``bench22`` (66 s in release run ``release15``), over the 40 s that the sign-off command advises, because gate simulation and the mutant runs repeat them. They now take 14.5 s in sign-off run ``speed1``, with the same checks and simulated time. Only the ``registers`` run moved, by one ``pclk`` period from its register stop on.

Cause
-----

The bench was built by hand with the sign-off command's own compile line and each run timed alone. A profile of the ``workload`` run gave 81% of its time to the evaluation of wait expressions and the resumption of the processes behind them, and 15% to the design::

    16.51%  VlTriggerScheduler::resume
    11.06%  Vbench___024root___eval_triggers_vec__act__0
     9.86%  VlTriggerScheduler::moveToResumeQueue
     9.82%  Vbench___024root___timing_resume
     9.76%  Vbench___024root___eval_triggers_vec__act__1

The compiled bench held 362 distinct event controls and wait conditions, and 328 of them were ``register_done > ticket`` and ``beam_done > ticket`` from the register and beam drivers. The simulator expands a task at each call, so every call of ``register_write``, ``register_read`` and ``send_ensemble`` in the file brought its own copy of the wait on its own ticket. Every copy is evaluated at every step of every run, whichever test is running.

Fix
---

A caller of either driver now waits on the change of the shared counter and tests its own ticket after each change, so all callers share one expression. The caller still resumes in the time step in which its request completes, and the drivers and the checks are unchanged. The compiled bench then holds 36, and the design takes about half of the remaining time (52% in ``config_change``), the wait expressions and resumptions 33%, and the bench's own processes 7%.

Results
-------

Wall clock of each run as the sign-off command logged it, in run ``bench22`` before the change and run ``speed1`` (``-j 2``) after it, and the simulated time that each run prints at its end, which did not change. Built by hand with the same compile line and run two at a time, the runs took 57.3 s before and 16.9 s after:

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated
     - ``bench22``
     - ``speed1``
   * - ``workload``
     - 882.8 us
     - 4.38 s
     - 0.81 s
   * - ``vectors``
     - 280.0 us
     - 1.30 s
     - 0.48 s
   * - ``full_scale``
     - 953.3 us
     - 5.76 s
     - 1.57 s
   * - ``reset_each``
     - 920.3 us
     - 6.52 s
     - 0.85 s
   * - ``reset_all``
     - 452.2 us
     - 2.89 s
     - 0.41 s
   * - ``reset_transfer``
     - 924.8 us
     - 4.88 s
     - 1.45 s
   * - ``restart``
     - 385.7 us
     - 2.68 s
     - 0.47 s
   * - ``config_change``
     - 1,709.9 us
     - 8.79 s
     - 2.10 s
   * - ``stall``
     - 981.5 us
     - 5.39 s
     - 1.62 s
   * - ``sample_stop``
     - 1,296.2 us
     - 6.39 s
     - 1.60 s
   * - ``link_stop``
     - 421.0 us
     - 2.16 s
     - 0.70 s
   * - ``registers``
     - 1,502.8 us
     - 8.17 s
     - 2.43 s
   * - all
     - 10,710.5 us
     - 59.3 s
     - 14.5 s

Run ``speed1`` passed with 18 of 18 items, ``FIGURE ensemble_cycles 11124``, and the ``restart`` run at 46,270 core cycles. Its report gives ``rtl_simulation_s`` 14.481, and the bench note on the 40 s is gone. Eleven runs print the same log as before line for line, apart from the simulator's own summary. The ``registers`` run prints the same checks with the same counts, but from its register stop on every access starts one ``pclk`` period later, its frames arrive 40 to 60 ns later, and the checks made on every clock edge count 11 (``control_known``) and 2 (``link_stop_valid``) more passes. The run raises ``stop_pclk_req`` in the time step of the ``pclk`` edge that ends the access before it, and the design now takes the request at the next edge, because its caller resumes in another order within that time step. The four-state simulator passes every run with the RTL's assertions and the FIFO checks (``make bench-assertions``, 13 passed, 0 failed). The mutant check (run ``mut_speed1``, ``--only mutants -j 2``) caught 26 of 30 over all modules and 17 of 20 in control logic, with the seven survivors of release 1.3, in 1,393 s.

Simulated time
--------------

Most of the simulated time is stimulus. A 16-firing ensemble takes 829 us at 40 MHz, and the ``workload``, ``full_scale`` and ``sample_stop`` runs each send one, the first as the power workload. The short ensembles of the other runs take 52 to 104 us each, and a frame takes 61.6 us on the cable, for which most steps wait before the next check. The largest fixed waits are in the high commit numbers of the ``registers`` run, whose 127 rounds wait 3 us each after the resets and after the ensemble opening (about 380 us), and in ``reset_transfer``, which waits 1 to 3 us after each of its 66 resets (about 100 us). These were kept, because the mutant check's bar over all modules is met with no caught mutant to spare, and a change of stimulus timing can move a caught mutant.

Build time
----------

The sign-off command builds the testbench with the RTL for the bench and coverage checks, again with the mutated RTL for the mutant check, and again for every planted fault and every gate-level netlist. In release run ``release19`` one of those builds took 32 minutes (from 00:53 to 01:25 on the run's clock), and CI's function step on commit fd1bd87, which builds the bench and the mutant bench, ran over its hour.

Cause: every run was one item of a single case statement in one initial block, so the simulator expanded every run's tasks into one routine. In the generated C++ of ``release19`` that routine was about 238,000 lines in one source file of 17.5 MB, and compiling that file alone took 31 of the 32 minutes; the other files compiled in about a minute.

Fix: each run has an initial block of its own, which acts only when its name is the run's, and ``corner_cases`` runs its four parts in four blocks that follow each other. The simulator builds each block into a routine of its own; the largest is now about 73,000 lines. Every run keeps its order of events, and at seed 1 all thirteen runs and an unknown run name printed the same check lines with the bench of ``release19`` and with the new one, built by hand with the sign-off command's compile line.

Results, each from its run's logs:

.. list-table::
   :header-rows: 1

   * - Measure
     - Before
     - After
   * - Bench build in the release run
     - 32 min (``release19``)
     - 2.5 min (``release20``)
   * - Bench build by hand, four compile jobs, nothing else running
     - not timed alone
     - 1 min 57 s
   * - Bench check in the release run, from the run's start
     - 4,312 s (``release19``)
     - 768 s (``release20``)
   * - Faults check, 23 planted faults
     - 4,392 s (``release18``)
     - 1,182 s (``release20``)
   * - CI's function step (bench, coverage and mutants at eight jobs)
     - over 3,600 s in CI on commit fd1bd87, stopped by its limit
     - 619 s (CI trial ``ci20``, beside ``release20``)
