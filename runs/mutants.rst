Mutant survivors
================

The sign-off mutant check draws 30 mutants over all modules and 20 in control logic. Run ``mut1`` (``signoff run signoff/tambourin.toml --only mutants -j 6`` on commit 468092b, 904 s) caught 26 of 30 and 17 of 20, the counts of every release since 1.0. Mutant 21 was proved equivalent by the command and replaced by mutant 30. Each of the seven survivors was judged against the specification and the interface description at the block's ports.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place and change
     - Effect at the ports
     - Answer
   * - 0 (all)
     - ``rtl/dispatcher.sv:100``, ``dispatch_bank == last_bank`` inverted in ``config_clear``
     - A frame's first gate under the same configuration waits until the engines have drained, and the first gate of a new configuration no longer waits for them. The engine array returns results in dispatch order, and the bank-free rule counts gates per bank, so the records and their order are kept. The first record of a new configuration comes earlier than the dispatch rule allows.
     - caught by the new check ``drain_before_change`` of ``config_change`
   * - 4 (all)
     - ``rtl/reset_sync.sv:22``, ``test_mode`` inverted at the synchronizer bypass of the link's stop controller
     - The controller leaves reset two ``lclk`` edges before the link domain (two edges after it in ``test_mode``), so its hold count and its copy of the stop request run two edges ahead or behind. Its acknowledge and gate need the link idle, which after a link reset waits for the realignment with the core side of the output FIFO, and the cable reads stop pending only while an entry is offered. With resets of the specification's minimum length the ports are unchanged.
     - proved equivalent (below)
   * - 8 (all)
     - ``rtl/basis_registers.sv:38``, bit 2 of bank 0's ensemble length inverted where it is read
     - The bit toggles in step with the bank's ring phase and is right at every odd phase. Engines read the length only when they start a gate, at phase 15.
     - proved equivalent (below)
   * - 26 (all)
     - ``rtl/ensemble_memory.sv:39``, ``read_word[2]`` stuck at 0 in the macro select of beam 2's first macro
     - Every read of beam 2's second macro also reads the first one at the address that it has just read, so the data is unchanged, and the next read or write of the first macro waits one cycle. A gate of beam 2 then loads in about 13 cycles instead of 10, and the shared load sequencer stays below its share of 21 cycles a gate at N = 16 and K = 4, so only load timing moves.
     - none: the specification fixes no port behaviour that it changes, and a proof is not possible while load timing moves
   * - 92 (control)
     - ``rtl/clock_control.sv:103``, the sample domain's stopped state restarts into the quiet window instead of running
     - After a request that falls for one cycle, the idle sample domain closes its gate again with ``stop_sclk_ack`` low and keeps it low while the request stays high.
     - caught by the new check of ``sample_stop``
   * - 95 (control)
     - ``rtl/output_fifo.sv:402``, ``queue_count == 3'd0`` stuck at 1 in ``drained``
     - The change shows only while the link discards entries after its own reset and a core reset's frame close is pending. The close then ends one ``lclk`` edge early, while the last discarded entry leaves the queue, with the same frozen write pointer as its answer, so only the realignment moves by one edge.
     - none: timing only, so no proof
   * - 99 (control)
     - ``rtl/register_file.sv:406``, the two-cycle agreement of the sample domain's number skipped
     - The bits of a partner's number change together in simulation, so the held copy only changes one ``pclk`` cycle earlier. A ``COMMIT`` that meets that cycle can take the number either way, which the order of asynchronous events leaves free. The agreement guards against bits that resolve in different cycles in silicon, which no zero-delay simulation shows.
     - none: timing only, so no proof

Test for mutant 92
------------------

At its end, ``sample_stop`` stops the idle sample domain, waits past the quiet window, and then lowers ``stop_sclk_req`` for one, two and three ``sclk`` cycles, each time raising it again one nanosecond after an edge. The specification requires the domain to restart, lower its acknowledge and, being idle with the request high, stop again and raise it. The check ``stop_taken_again`` needs the acknowledge to fall and come back within 200 cycles. It adds 2.5 us of simulated time to the run.

The planted fault ``tests/faults/sample_restart_through_quiet.patch`` makes the same change as mutant 92 in the RTL. With the bench built in Verilator outside the sign-off command, ``sample_stop`` failed with it at seeds 1 to 3 (``domain 1 after a request drop of 1 cycles: acknowledge fell and stayed low``), and without it every run passed at seed 1 and ``sample_stop`` at seeds 1 to 3. The four-state simulator, with the RTL's assertions and the FIFO checks live, gives the same verdicts for ``sample_stop`` with and without the fault. Sign-off run ``bench2`` (``--only bench -j 6`` on commit 7b7ebb9) passed 18 of 18 items, with the runs at 77 s in all on a loaded machine (66 s in ``release15``). The new check lengthens ``sample_stop`` from 1,296.2 to 1,298.7 us of simulated time at seed 1.

Test for mutant 0
-----------------

The specification dispatches the first gate of a new configuration only once no gate of the previous configuration is left in an engine (Dispatch and ordering). At the ports this shows as a pause ahead of the new configuration's first record. The engines fall behind during an ensemble's last firing, so ``config_change`` now ends with an ensemble whose last gates are still queued when the first gate of a short ensemble under a new configuration (two firings of 16 and 64 samples, one basis) is ready. The new gate is dispatched once the last older gate has left its engine, and then needs its ten-cycle load and four rounds of 16 cycles (580 ns) before its record is written. The link sends the last older record, the final status, the trailer and the new header (12 words) in 240 ns, and a record's six words in 120 ns, faster than the engines give records, so the output FIFO is nearly empty and the cable must idle ahead of the first new record. The check ``drain_before_change`` asks for five idle ``lclk`` cycles (100 ns) between the new header and its first record, which leaves 240 ns for the older record's write and crossing, and ``drain_overlap`` requires the older frame to end at least 5 us after the new gate was ready, so that the test is known to reach the state. The new configuration has one basis, so that its gate runs all four rounds.

With the bench built in Verilator outside the sign-off command, ``config_change`` passed at seeds 1 to 12 with 11 to 20 idle cycles, and failed at every one of those seeds with the planted fault ``tests/faults/new_config_without_drain.patch``, which makes mutant 0's change in the RTL (``FAIL drain_before_change: 0 idle cable cycles between the header of configuration 12 and its first record``). The older frame ended 12.9 or 34.5 us after the new gate was ready. The check first asked for the same idle time with a new configuration of up to two bases drawn at random, and the clean design failed it at three of ten seeds with 0 to 4 idle cycles. Those seeds were not traced. An engine given no basis skips both projection rounds (the RTL's issue sequence), which halves the 580 ns, and with one basis every seed passes. A paced older ensemble, whose engines keep up, left no older gate in an engine at the change, and the fault then changed nothing. That pacing is kept as the bad input of ``drain_overlap`` (``tests/faults/drain_paced_ensemble.patch``, a change to the testbench and so not a ``[[fault]]`` entry), with which ``config_change`` fails at seeds 1 to 3 (``FAIL drain_overlap: older frame ended 1201.0 ns after the new gate was ready, configurations 11 and 12``).

While the run was changed, ``config_change`` was found to fail at seeds 11, 14, 33, 40 and 50 of 60 on the release testbench (``FAIL frame_configuration: ensemble 2 filtered with configuration 4, expected 3``). A configuration with as many bases as firings (N = 2, K = 2) leaves only rounding in the residual, so every record is zero and the frame matches any pending ensemble of that length. The frame of ensemble 3 was given to ensemble 2, which a core reset in its first firing had dropped as the specification requires. The design is correct. The run's random configurations now keep fewer bases than firings, and seed 11 passes.

Proof for mutant 8
------------------

``make mutant-proofs`` proves mutant 8 equivalent on the engine array, the smallest unit that holds the basis registers and every reader of the length, in two parts. The first compares the original basis registers with the mutated ones and allows bit 2 of bank 0's length to differ only while that bank's wrap is low. The second compares two filter engines with equal inputs, of which one sees that bit flipped at will while bank 0's wrap is low, and requires their gate length registers to agree in every cycle. The length reaches nothing else in an engine, so two engines whose registers agree are equal everywhere. Each part is written as an AIG from a start of zeros, with ``rst_n`` free, and ABC's ``dprove`` proves that the two sides never differ. Together they show that every output of the engine array, and so every port, is unchanged. The flow's equivalence checker gave no answer on the whole engine array within its budget (Tools, section Mutant proofs), so Yosys and ABC make this proof. A make rule checks that the length input of ``filter_engine`` still has no reader but the gate's length register before it brings that register out for the second part.

Both parts were proved in under a second each, and each bad case was refuted: the basis registers without the allowed difference fail in the first cycle, and an engine that sees the bit flipped at its wrap fails in the third.

::

    length_bit_basis: proved, expected proved
    length_bit_basis_bad: refuted, expected refuted
    length_bit_engine: proved, expected proved
    length_bit_engine_bad: refuted, expected refuted

Proof for mutant 4
------------------

The mutant changes only the reset of the link's stop controller, so the proof runs the mutated controller beside the original one on the same inputs, inside one copy of the logic that the controller's timing can reach: the link and core stop controllers, the output FIFO with both sides and the cable interface, wired as in the top level. The mutated controller's acknowledge, gated clock and domain reset must equal the original's in every step, and its stop pending must equal the original's in every step in which the output FIFO offers an entry. The controller drives nothing else, and the cable reads stop pending only in its send enable, which counts only while an entry is offered. A block with the mutant therefore sees the same signals as the original block in every step and takes the same inputs, so every port is unchanged. Make rules check the top-level wiring that the proof repeats and the single reader of stop pending before the proof runs.

Every other input of that logic is free in every step: the stop requests, ``cable_ready``, the core domain's writes into the output FIFO, the rest of the core's idle and the input FIFO's wake, and the read data of the two output FIFO macros, which are cut out of the FIFO. ``lclk`` and ``cclk`` are free inputs sampled in each step of the proof (Yosys ``clk2fflogic``), so either clock or both may rise in a step and either may stop, and the root clock gate is modelled from the kit cell's function (a latch open while the clock is low, ANDed with the clock). ABC's ``pdr`` proves each case, and ``bmc3`` runs after it when ``pdr`` has not decided within 60 s. The proof rests on these assumptions:

.. list-table::
   :header-rows: 1

   * - Assumption
     - Reason
   * - ``test_mode`` is constant over a trace.
     - Each mode is proved on its own.
   * - Both reset pins are low in the first step, with both clocks low. Registers without a reset start at any value.
     - Power-up reset.
   * - No reset pin changes in a step in which ``lclk`` or ``cclk`` rises.
     - The order of a pin change and an edge at the same instant is left to the simulator, and the mutated controller takes its reset straight from the pin in ``func`` mode.
   * - Every release of ``lclk_rst_n`` and ``cclk_rst_n`` follows at least four rising edges of both ``lclk`` and ``cclk`` while the pin was low.
     - Minimum reset length (specification, section Reset): four periods of the slowest clock among the domain and its partners, with every clock running. Because no pin changes at an edge, each clock rises at least four times in that time.

Both modes were proved, and every bad case was refuted. Without the reset length the mutant fails in ``test_mode``: the counterexample releases the link from reset pulses that see no clock edge while the core side still holds its answer to an earlier request, so the link adopts that answer and reports idle a few edges after the release. The original controller then acknowledges the stop while the mutated one, released two edges later, still counts its hold, and a comparison of the acknowledges alone fails as well. In ``func`` mode the mutant is equivalent without the reset length too. A controller that holds for one cycle instead of four fails in both modes, and so does a comparison of stop pending in every step, since it can differ for up to two edges after a release, while no entry is offered yet.

.. list-table::
   :header-rows: 1

   * - Case
     - ``test_mode``
     - Edges in a reset
     - Compared controller
     - Prover's result
   * - ``control_reset_func``
     - 0
     - 4
     - mutant
     - ``pdr``: proved in 1.09 s
   * - ``control_reset_test``
     - 1
     - 4
     - mutant
     - ``pdr``: proved in 1.48 s
   * - ``control_reset_func_any_length``
     - 0
     - any
     - mutant
     - ``pdr``: proved in 2.10 s
   * - ``control_reset_test_any_length``
     - 1
     - any
     - mutant
     - ``pdr``: fails in frame 76, 2.57 s
   * - ``control_reset_func_short_hold``
     - 0
     - 4
     - mutant with a hold of one cycle
     - ``pdr`` undecided at 60 s, ``bmc3``: fails in frame 65, 36.46 s
   * - ``control_reset_test_short_hold``
     - 1
     - 4
     - mutant with a hold of one cycle
     - ``pdr`` undecided at 60 s, ``bmc3``: fails in frame 58, 36.96 s
   * - ``control_reset_func_pending_always``
     - 0
     - 4
     - mutant, stop pending in every step
     - ``pdr``: fails in frame 13, 0.10 s
   * - ``control_reset_test_pending_always``
     - 1
     - 4
     - mutant, stop pending in every step
     - ``pdr``: fails in frame 13, 0.07 s

::

    control_reset_func: proved, expected proved (2 s)
    control_reset_test: proved, expected proved (2 s)
    control_reset_func_any_length: proved, expected proved (3 s)
    control_reset_test_any_length: refuted, expected refuted (4 s)
    control_reset_func_short_hold: refuted, expected refuted (97 s)
    control_reset_test_short_hold: refuted, expected refuted (98 s)
    control_reset_func_pending_always: refuted, expected refuted (1 s)
    control_reset_test_pending_always: refuted, expected refuted (1 s)

``make mutant-proofs`` on commit 28ed50d took 3 min 37 s with these cases and those of mutant 8, one job at a time. A miter of two whole copies of the logic, original and mutated, which compared all of their outputs, was left undecided by ``pdr`` after 26 minutes in each mode, so the proof takes the form above. It is a proof on the RTL in zero-delay simulation semantics. It does not cover a change of ``test_mode`` within a trace, a scan shift, or metastability at the mutated controller's unsynchronized release. The flow's equivalence checker gave no answer on the same logic in ``func`` mode and cannot take the minimum reset length (Tools, section Mutant proofs), so Yosys and ABC make this proof.

Results
-------

Run ``mut2`` repeated the check on commit 2bc6968, which adds the test for mutant 92, in 904 s. Release run ``release17`` (commit dd568d4), with the test for mutant 0, ran it again in 2,731 s beside the other checks. The RTL did not change, so the draw is the same.

.. list-table::
   :header-rows: 1

   * - Draw
     - ``mut1``
     - ``mut2``
     - ``release17``
     - Release 1.3
   * - all modules
     - 26 of 30 (survivors 0, 4, 8, 26)
     - 26 of 30 (survivors 0, 4, 8, 26)
     - 27 of 30 (survivors 4, 8, 26)
     - 26
   * - control logic
     - 17 of 20 (survivors 92, 95, 99)
     - 18 of 20 (survivors 95, 99)
     - 18 of 20 (survivors 95, 99)
     - 17

Mutant 0 is caught by ``config_change`` in ``release17``. Mutant 8 stays a survivor of the command, whose own proof on the whole block did not settle it, although its proof above shows it equivalent. Mutant 4 also stays a survivor of the command, and its proof above holds under the specification's reset rules. The workload run gave ``FIGURE ensemble_cycles 11124`` with each of mutants 0, 4, 26, 95 and 99 and without them (the ``mut1`` bench, ``+signoff_mutant``), so none of them moves the throughput figure. Mutants 95 and 99 were not proved.

Port traces
-----------

``make mutant-traces SIGNOFF_RUN=FOLDER`` builds the mutant bench of a sign-off run again with a trace module bound into the testbench (``tests/mutants/port_trace.sv``), which prints every word taken at the cable, every register answer and every edge of a stop acknowledge with its time. Each of the twelve runs is repeated without a mutant and with each survivor, and the traces are compared value by value and in time. On the mutant bench of release run ``release16`` (commit 7cd98d7) every unmutated run passed, and the survivors gave:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Runs whose port trace differs
     - Difference
   * - 0
     - none
     - none
   * - 4
     - none
     - none
   * - 8
     - none
     - none
   * - 26
     - ``workload``, ``sample_stop``
     - 288 cable words, the same values, each taken one ``lclk`` cycle (20 ns) later
   * - 95
     - none
     - none
   * - 99
     - none
     - none

Mutant 26 moves only the time of words, as argued above. Mutants 0, 4, 95 and 99 leave every port of every run equal in value and in time. Each shows only in a narrow state: a frame of a new configuration whose first gate is ready while older gates are in the engines, with the cable running (0), a link controller that leaves reset apart from its domain while a stop can be taken (4), a frame close during the link's own discard (95), and a ``COMMIT`` in the cycle after the sample domain's number changes (99). The comparison was seen to find differences: mutant 3, which every run catches, differs in the cable words of all twelve runs, and mutant 92 differs in the acknowledge edges of ``sample_stop`` alone, the run that catches it.

Release 1.5
-----------

The RTL of release 1.5 changes the draw where its text changed. Run ``fn1`` (``--only lock,design,bench,coverage,mutants,faults -j 8`` on commit aebaba6, with the testbench before its runs were regrouped) caught 25 of 30 over all modules, under the bar of 26, and 18 of 20 in control logic. Mutants 21 and 102 were proved equivalent by the command. The survivors:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place and change
     - Effect at the ports
     - Answer
   * - 4, 8, 26
     - as in release 1.4
     - as in release 1.4
     - as in release 1.4 (the proof of mutant 4 now holds in ``test_mode`` without the reset length too)
   * - 7 (all)
     - ``entry_tag`` bit 0 of the sample domain's entries stuck at 0
     - The core reads an entry's tag only on the entry that opens an ensemble. That is the start marker, which carries the active number, except when one start waits at a full input FIFO and room comes in the very cycle in which a gate's entry is complete, so that the entry carries the start. Only then, and only for an odd configuration number, does the ensemble run on the newest bank with the configuration-missing flag.
     - open; no run reaches that cycle, which the ports do not control
   * - 19 (all)
     - bit 7 of the core's configuration number stuck at 0 where the register file holds it
     - After a register reset with the sample domain holding no number and the core a number above 127, the committed set is taken as unknown, no offer follows, and the next commit is numbered from the wrong number. The re-offer of release 1.5 gives the sample domain its number back within three ``pclk`` cycles of a sample reset, which hid the mutant from the test that had caught it (planted fault ``core_number_top_bit``).
     - caught: ``registers`` now resets the register domain while the sample domain is held in reset, at a number above 127, and requires the next commit to follow the core's number (``number_with_core_number``)
   * - 96, 100 (control)
     - mutants 95 and 99 of release 1.4, renumbered
     - as in release 1.4
     - as in release 1.4

The new check fails with mutant 19's change, which is the planted fault ``core_number_top_bit``, in the four-state simulator (``FAIL number_with_core_number: COMMIT numbered 4 after 131``), and passes without it. The faults check of run ``fn1`` failed that one fault of 23, on the testbench before the check.

Release 1.6
-----------

The RTL of release 1.6 changes the sample domain's marker and queue logic, the core's closing of an ensemble and the revision. In release runs ``release19`` and ``release20`` (the run of record) the mutant check passed with the same survivors as release 1.5: 4, 7, 8 and 26 over all modules and 96 and 100 in control logic. Mutant 7 is again bit 0 of ``entry_tag`` in the firing sequencer stuck at 0. The core reads that tag only from an entry that opens an ensemble, and a data entry opens one only when it carries the start of the single waiting ensemble, in the cycle in which room comes at a full input FIFO. The markers of waiting starts take their tag from the queue, not from the sequencer, so the mutant changes nothing that the runs reach. It stays open.

The RTL of release 1.7 adds the queue's capture registers and changes the input FIFO's write side, which moves the draw by one place from mutant 4 on. Release run ``release21`` (commit c7f91d4) caught 25 of 30 over all modules, under the bar of 85%, and 18 of 20 in control logic. Its new survivor 4 holds bit 1 of the queue's head at 0 where the head advances, so a head in the queue's second half falls back two places. The configuration case wrote the markers of its newer run before the head moved onto it, and its last start travelled in a data entry, so no run read a marker from such a head. The testbench now runs the case twice after the core reset with three starts on the newer configuration (runs/functional_faults.rst), and the mutant fails ``corner_cases``. In release run ``release22`` (commit e78a29d, the run of record) the check caught 27 of 30 over all modules (90%) and 18 of 20 in control logic (90%). Mutants 4 and 8 were caught by ``corner_cases``. Mutant 8 is bit 0 of ``entry_tag`` in the firing sequencer stuck at 0, survivor 7 of release 1.6. The core reads that tag only from a data entry that opens an ensemble, and the new cases are the only change to the testbench, so they are the runs that now reach such an entry. The survivors are 5 and 9, which are survivors 4 and 8 of release 1.6 and proved equivalent by ``make mutant-proofs``, and 26, 96 and 100, which change only timing that the specification leaves free. Mutants 21 and 102 were proved equivalent by the command.

Release 1.8
-----------

The RTL of release 1.8 adds the output FIFO's issue path and changes both FIFOs' published pointers and answers, which moves the draw by one place in the output FIFO. Sign-off run ``fn2`` (``--only lock,design,bench,coverage,mutants -j 8`` on commit b2325d8) caught 27 of 30 over all modules (90%) and 18 of 20 in control logic (90%), with one more mutant of each set proved equivalent by the command. Release run ``release23`` (commit eec7802, the run of record) drew the same mutants and gave the same counts and survivors. The survivors are 5, 9 and 26 over all modules, as in release 1.7, and 95 and 100 in control logic. Mutant 95 is survivor 96 of release 1.7, renumbered: ``queue_count == 3'd0`` stuck at 1 where the output FIFO decides that the link has drained, so a frame close during the link's own discard ends one ``lclk`` edge early. It and mutant 100 change only timing that the specification leaves free, as in release 1.4.
