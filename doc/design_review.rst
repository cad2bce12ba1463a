Design review
=============

The plan was reviewed against the requirements before design work started, by working concrete cases through it. Each row gives the failing case, its severity, the fix now in the specification or the reason for none, and the testbench run or flow check that covers it. Runs are named by their plusargs in the testbench (``+test=NAME``).

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A two-cycle SRAM read that holds ``A_MEN`` and ``A_REN`` for two edges starts a second read at t+1, whose data (7.0 ns with derate) has one period to the capture edge, hidden by the multicycle exception.
     - serious
     - Enables for one edge, address held, ``A_MEN`` low on the next edge, capture two edges after the read, multicycle only from ``A_DOUT`` to its capture register. A write that meets the second cycle waits one cycle.
     - assertion in the memory wrapper, live in the core unit testbench and in the four-state testbench runs (``make bench-assertions``); ``workload`` (reads and writes meet on one macro); the multicycle path in the slow-corner timing report
   * - DR-2
     - With two engines an ensemble takes 16,384 cycles, over the 12,750-cycle limit.
     - serious
     - ``ENGINES`` takes 3 to 5.
     - ``workload`` prints ``FIGURE ensemble_cycles``, held to the goal
   * - DR-3
     - A link stop granted while a word is offered gates the clock with ``cable_valid`` high, and the serializer takes the word again at every edge.
     - serious
     - Stop pending holds back new words, the link is idle only with ``cable_valid`` low, and ``cable_valid`` is low whenever ``stop_lclk_ack`` is high.
     - ``link_stop``, ``restart``
   * - DR-4
     - The core is idle between input entries, so a stop is granted mid-firing and the input FIFO overflows. Samples that reach a stopped sample domain vanish unflagged.
     - serious
     - The core wakes on an input FIFO write. The sample domain wakes on a valid sample seen on the ungated clock, and a lost sample flags its firing's beams.
     - ``restart``, ``sample_stop``
   * - DR-5
     - A reset of one FIFO side while the other is stopped moves a pointer unseen, so the far side counts more entries than the FIFO holds.
     - serious
     - Each side flags a partner's reset at once and wakes. Pointers are cleared only with both sides in reset, or realigned by a handshake. No realignment pending is part of every idle condition.
     - ``reset_each``, ``reset_transfer``, ``restart``
   * - DR-6
     - A commit reaches the sample domain after ``beam_ensemble_start`` and steps the phase inside firing 0. A commit during a cable stall filters queued gates with the new bases. A core reset returns the active copy to defaults.
     - serious
     - Numbered commits into pending copies, switch at ``beam_ensemble_start``, FIFO entries tagged, two basis banks selected by tag, re-offer after a reset, configuration number in the header.
     - ``config_change``
   * - DR-7
     - At full scale R0 wraps and R1 overflows 32 bits, and the residual needs 18 bits.
     - serious
     - Widths stated in the specification, a register-set shift with rounding and saturation, and a saturated flag in every record.
     - ``full_scale`` against the reference model
   * - DR-8
     - The sample domain reports idle with gate 127 still in its filter, so a held stop delays the frame past the limit.
     - serious
     - A valid bit for each pipeline stage, and idle only with every stage empty.
     - ``sample_stop`` (stop held through an ensemble, figure within the limit)
   * - DR-9
     - A registered 16 by 16 multiplier takes 6.6 to 8.5 ns at the slow corner, against 7.04 ns allowed.
     - minor
     - Every multiplier is split into two registered stages that the 64-cycle schedule counts.
     - placed slow-corner timing (run records)
   * - DR-10
     - The band east of the macro rows would hold 79% of its area in cells while the west region holds 49%.
     - minor
     - The engines spread west of the rows, every region at 70% or less.
     - density map and picture of the first placement
   * - DR-11
     - Macros spaced at 1.66 to 4.86 mm leave 20.7 um gaps, so the halos touch.
     - minor
     - Origins at an 824.5 um pitch from 1.58 mm, with 40 um channels.
     - floorplan check in CI
   * - DR-12
     - A three-word header splits a record across a 32-bit FIFO entry.
     - minor
     - Four-word header, two-word trailer, pointers in whole entries.
     - frame checks in every run
   * - DR-13
     - A trailer that repeats the header cannot report an overrun found later.
     - minor
     - The trailer carries the final status, and overrun gates are flagged in their records.
     - ``stall``
   * - DR-14
     - A core reset discards complete frames already in the output FIFO.
     - minor
     - Complete frames are delivered, and only the interrupted frame is closed with an invalid trailer.
     - ``stall``, ``reset_each``
   * - DR-15
     - A commit waiting for a stopped sample domain blocks the register domain's stop.
     - minor
     - The register domain is idle with a transfer waiting.
     - ``config_change``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - With banks holding configurations 5 and 6, a commit of 7 while the sample domain is stopped overwrites 6, and an ensemble then tagged 6 is filtered with wrong bases and no flag.
     - serious
     - A commit waits until the sample domain has activated the previous one and the core has received its first entry and finished every gate of the older one. A second commit while one waits is refused.
     - ``config_change``, ``registers``
   * - R2-2
     - A stop granted between firings closes the gate on the edge at which the beamformer may still legally send, so the next firing's first samples and its markers are lost.
     - serious
     - The acknowledge rises first and the gate closes only after ``beam_valid`` has stayed low for 8 cycles. The beamformer sends nothing 4 cycles after seeing the acknowledge, and a sample in the window cancels the stop.
     - ``sample_stop``
   * - R2-3
     - An asynchronous core reset changes the output FIFO macro's address and enable inside its setup window and can disturb stored words of complete frames.
     - serious
     - Registers that drive any macro pin have no reset, so the pins hold through the edge and the enable falls at the next edge.
     - netlist check of every macro input bit (``make check-macro-inputs``), seen to fail on a register with a reset
   * - R2-4
     - After a core reset the link adopts the core's write pointer and empties the FIFO, losing complete frames, or waits for a drain that a pending stop prevents.
     - serious
     - The link answers with its frozen copy of the write pointer after delivering every entry, and the core continues from it. No drain is needed.
     - ``stall``, ``reset_each``
   * - R2-5
     - A core reset mid-frame leaves a short frame on the cable, and the remaining gates of the last firing open a new frame, so later frames are shifted.
     - serious
     - Every frame is 3,078 words on the cable, an early close is padded and ends with an invalid trailer, and the core drops input entries until an ensemble start.
     - ``reset_each``, ``restart``
   * - R2-6
     - Six 16-bit words hold the three 32-bit results, so the saturated and overrun flags have no place.
     - minor
     - R0, which is never negative, is limited to 30 bits and the two flags take the top bits of its field.
     - ``vectors``, ``full_scale``

Later changes
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - A sample that arrives while the sample domain is stopped meets a closed gate and is lost, although the wake opens the gate one edge later.
     - serious
     - The beam input registers run on the ungated clock. The sample is held there and the gate opens for the next edge, so no sample is lost and no incomplete flag is needed for a stop.
     - ``sample_stop``, ``restart``
   * - R3-2
     - The input FIFO's write pointer was cleared through an OR of both domains' reset pins, so a raw reset of one domain reached a register of the other and its release was not synchronized.
     - serious
     - Published Gray pointers have no reset and load only on an access or a realignment. Binary pointers reset with their own domain and are realigned by the handshake.
     - ``input_fifo_tb`` (overlapping resets at every step of the exchange), ``reset_each``, ``reset_transfer``; the crossings check once the layout is routed
   * - R3-3
     - An engine with eight 21 by 16 multipliers took about 32,000 cells, and the block about 169,000 cells against the planned 105,000.
     - serious
     - Four shared multipliers run four 16-cycle rounds and the autocorrelator uses squarers, at 64 cycles a gate. With three engines and the register clock gates the block synthesizes to about 114,000 cells, 9% over the planned 105,000 and within the size check's bar of 157,500 (closed).
     - ``workload`` figure; synthesis cell count
   * - R3-4
     - A commit transferred to both domains, then a register reset and a sample reset before any ensemble start, leave no copy to offer again. The core waits for an entry of the loaded number that never comes, so every later commit is held.
     - serious
     - The core stops waiting for the loaded number when it sees a sample reset. After a register reset, frames carry the configuration-missing flag until the host commits again.
     - ``config_change`` (register reset, then sample reset, then a commit)
   * - R3-5
     - After a register reset, commit numbers count from 1 again, so a core bank that still holds an older configuration of the same number cannot be told apart from a new one.
     - minor
     - Fixed. The sample and core domains each keep the number of the last configuration they received, and the register domain reads both through bit-wise synchronizers (static outside a transfer, taken once stable for two cycles). The first commit after a register reset is numbered after the newest of them, so a held number is never given to a new configuration. Failing case: configuration 1 held by both partners, register reset alone in the middle of an ensemble, then a commit with other bases. The frozen RTL numbered it 1 again and filtered the ensemble in flight with the new bank under a header naming configuration 1 (512 wrong records); the same happened with a partner reset after the register reset (34 wrong records).
     - ``registers`` (its last part: every domain reset, a register reset in the middle of an ensemble, then with a core reset and with a sample reset), model test ``commit_number``
   * - R3-6
     - The specification said both that a core reset keeps every output FIFO entry written before it and that a frame closed early has its missing records filled with zero words. A reset that falls between the three entries of one record leaves that record partly written, which the second rule did not allow.
     - minor
     - The frame format now says that a record cut by the reset keeps the entries written before it, ahead of the zero fill. The design was already so.
     - ``stall`` (padded frame, reset at any cycle)
   * - R3-7
     - The testbench's register model started unknown in the four-state simulator, so no coefficient was ever compared as changed and written, and two cut points were drawn inside wait expressions, which are evaluated again on every change of their operands.
     - serious (testbench)
     - The model starts at the reset values, the cut points are drawn before the waits, and records and flags are compared in four states.
     - every run in the four-state simulator (``make bench-assertions``)
   * - R3-8
     - A reset of the register domain cleared its committed set, so a core reset after it left the core without the configuration that the sample domain still used. Ensembles started after both resets came out flagged configuration-missing, although no reset met them in flight. The register domain also read the partners' numbers through its synchronizers only four cycles after its reset, so a ``COMMIT`` as the first access could be numbered 1 while a partner held 1.
     - serious
     - Fixed. The committed set is kept through a register reset while a partner holds its number, and offered again after a partner reset. A ``COMMIT`` waits at the port until the numbers have been read. Found by the strengthened ``restart`` run (seed 11 in the four-state simulator, frame flagged with status 0x0030).
     - ``registers`` (register reset then core reset with no commit, ``COMMIT`` as the first access after a register reset), ``restart``
   * - R3-9
     - After a sample reset the core stopped waiting for the tag of its last loaded configuration at once. When the register domain offered that configuration to the sample domain again, a commit could start as soon as an ensemble activated it and overwrite its bank before that ensemble's first entry reached the core, which then flagged the ensemble configuration-missing.
     - serious
     - Fixed. After a sample reset the core waits for the loaded number's tag, or for an ensemble on the defaults, which shows that the sample domain no longer has the number.
     - ``config_change`` (register and sample reset with a transferred commit that no ensemble had activated, then a commit before the next ensemble)
   * - R3-10
     - A fix that sets header status bit 6 after a frame with a non-zero final status (the metal-only trial ``previous_status``) passed every testbench run, because the frame checks read header bits 3 to 0, 4, 5 and 15 to 8 only.
     - minor (testbench)
     - The testbench models every header word as it arrives. Bits 7 and 6 are zero, because overrun and saturation are known only at the final status. The restart flag is set exactly on the first frame opened after a core reset, whose count is 0, the lost-frame count needs a link reset and is at most two for each, the count follows the previous header, and the final status repeats the header's lost count and flags or is 0x0010 for a frame closed early.
     - every run; the trial's sources fail ``restart`` and eight other runs on ``header_zero_bits`` (``header status 0x0140``), planted fault ``header_previous_status``
   * - R3-11
     - An output FIFO write on an unread entry, a fetch past the written entries and an input FIFO drop were caught only by checks bound into the RTL in the four-state simulator. The sign-off bench, the netlist runs and the mutant runs, on RTL written back by synthesis without assertions, did not see them.
     - serious (testbench)
     - Assertions of the two output FIFO rules in the RTL, which the sign-off bench evaluates on RTL. At the ports, the ``restart`` run compares the words taken from a full FIFO before a link reset, every exact frame and every header, and fails on an incomplete or overrun flag, a loss or a count gap that no reset explains. The drop rule is left to these port checks, because other runs fill the input FIFO on purpose.
     - ``restart`` (planted faults ``output_fifo_write_past_full`` and ``output_fifo_read_past_write`` stop it on the assertions, and without them fail ``full_fifo_prefix`` and ``frame_sync``; ``input_fifo_one_entry`` fails ``full_fifo_flags`` at eight of the seeds 2 to 10 but not at seed 1), ``stall`` (``sample_drop_unflagged``)
   * - R3-12
     - The output FIFO never filled in the ``restart`` run, so a link reset with the FIFO full, which flushes 1,024 entries and must leave the host to realign on the next header, was not tested under traffic.
     - minor (testbench)
     - The run holds ``cable_ready`` low in the second ensemble until the FIFO must be full, takes a short burst, stops the link and resets it alone. The words taken before the reset must be that ensemble's, and the next header must count exactly that one frame lost.
     - ``restart`` (``full_fifo_*`` checks; ``output_fifo_write_past_full`` fails ``full_fifo_prefix`` without the assertions)
   * - R3-13
     - The restart checker took a link reset to meet an ensemble from its first sample, so an ensemble lost after a link reset early in its flight, before its frame was opened, was forgiven although a link reset loses only the frames the next header counts.
     - minor (testbench)
     - A link reset no longer explains a loss or a flag by overlap. Each header's lost-frame count explains that many losses among the ensembles found without a frame at the next complete frame, and a loss that no core or sample reset met and no count covers fails.
     - ``restart`` (planted fault ``early_link_reset_drops_ensemble``, whose third ensemble is lost after the link reset in its first firing)
   * - R3-14
     - The twelve testbench runs took 59 to 66 s together, over the 40 s that the sign-off command advises, because gate simulation and the mutant runs repeat them. 81% of the time went to the simulator's evaluation of 328 copies of the two drivers' wait expressions, one for each call site.
     - minor (testbench)
     - Every caller of the beam and register drivers waits on the change of the shared counter and tests its own ticket, so all share one expression. Simulated time and checks are unchanged.
     - sign-off bench note (``the runs took N s in all``), runs/bench_speed.rst
   * - R3-15
     - Mutant 92 (the sample domain's stopped state restarts through its quiet window) survived, because no run dropped the stop request of a stopped, idle domain for a few cycles.
     - minor (testbench)
     - ``sample_stop`` ends with three short drops of ``stop_sclk_req``, after each of which the acknowledge must fall and rise again within 200 cycles.
     - ``sample_stop`` (``stop_taken_again``; planted fault ``sample_restart_through_quiet``)
   * - R3-16
     - Mutant 0 (the first gate of a new configuration dispatched with older gates still in the engines) survived. The only run that changed configuration with older gates in the engines held the cable, so the earlier dispatch was hidden behind the full output FIFO.
     - minor (testbench)
     - ``config_change`` ends with a new configuration whose first gate is ready while the older frame's last gates are queued, with the cable running, and requires five idle ``lclk`` cycles between the new header and its first record, which the dispatch rule and the engine's four rounds give.
     - ``config_change`` (``drain_before_change``; planted fault ``new_config_without_drain``)
   * - R3-17
     - A configuration with as many bases as firings leaves only rounding in the residual, so every record of its frames is zero and matches any pending ensemble of the same length. At seeds 11, 14, 33, 40 and 50 of ``config_change`` the frame of the ensemble after a core reset was given to the ensemble that the reset had dropped, and ``frame_configuration`` failed. The design behaved as specified.
     - minor (testbench)
     - The random configurations of ``config_change`` keep fewer bases than firings. ``register_alias`` in ``registers`` and the configuration sweep of ``reset_transfer`` still draw some configurations with as many bases as firings, whose frames check only their headers.
     - ``config_change`` at seeds 1 to 12
   * - R3-18
     - Mutant 4 (the reset bypass of the link stop controller inverted) survived. It changes the controller's release by two edges, which no port shows while every reset is as long as the specification requires.
     - none
     - Proved equivalent at the ports in both modes under the minimum reset length, with the two clocks free (``make mutant-proofs``). Without that assumption test mode is refuted, so the proof rests on the minimum reset length.
     - ``make mutant-proofs`` (``control_reset_func``, ``control_reset_test`` and their bad cases)
   * - R3-19
     - A sample reset that met the core's realignment of the input FIFO cleared the write side's answer between the core's adoption and the fall of its request, and the write side never marked its copy of the read pointer live again. The FIFO read full after eight entries and no frame came until the next core reset.
     - serious
     - The write side also marks its copy live from the read side's aligned level, taken through a two-stage synchronizer on the sample clock. The output FIFO's flags clear on the partner's aligned level, which a reset of either side finds again.
     - ``corner_cases`` (``realign_sample_stops``, ``frame_after_realignment_resets``)
   * - R3-20
     - An ensemble whose first gate never reached the core (firing 0 shorter than a gate, a sample reset in its first 16 samples, or the entry dropped at a full input FIFO) gave no frame and no count, because only that entry carried the ensemble start.
     - serious
     - The sample domain writes each ensemble start as a marker entry, or on the ensemble's first entry that the FIFO takes, and up to 255 starts wait while the FIFO is full. The core opens an ensemble on any entry that carries a start.
     - ``corner_cases`` (``short_first_firing``, ``first_gate_sample_reset``, ``first_gate_dropped``, ``starts_waiting``)
   * - R3-21
     - The lost-frame count counted a frame still open in the core at every link reset that met it, started afresh at a header that a later link reset flushed, and did not saturate at 255 after many resets.
     - minor
     - The output FIFO's write side counts each frame once, up to the header whose status word the cable has taken, and the packer puts the count into the status word as it is written.
     - ``corner_cases`` (``open_frame_lost_once``, ``flushed_header_counted``, ``held_cable_lost_count``), ``header_lost`` in every run, ``make bench-saturation``
   * - R3-22
     - A register reset just after a core or sample reset's release cancelled the re-offer of the committed configuration, because the flag was cleared when the transfer started. Later frames ran on the defaults, flagged configuration missing.
     - serious
     - Each re-offer flag is cleared only when the partner's acknowledge of that offer is seen.
     - ``corner_cases`` (``reoffer_after_register_reset``)
   * - R3-23
     - With ``stop_lclk_req`` high and acknowledged, a core reset made the link wake and send the rest of the frame and its fill, hundreds of words, with the stop pending.
     - minor
     - The link answers the core with its frozen pointer at once and sends the close and its fill only while no stop is pending, so it stops again.
     - ``corner_cases`` (``link_stop_holds_words``, ``stopped_link_stops_again``)
   * - R3-24
     - A firing start after the Nth firing set the incomplete flag of a firing that had closed, so no entry carried it, and the frame's final status stayed clear.
     - minor
     - The sample domain writes a marker with every beam flagged, which the core adds to the open ensemble or, once its last gate is dispatched, to the frame's final status until that is written.
     - ``corner_cases`` (``extra_firing_flagged``, ``extra_firing_last_gate_loaded``, ``extra_firing_after_final``)
   * - R3-25
     - Flags that a partner's reset sets asynchronously fed the next state of four clock controllers and the commit start directly. A reset inside the setup window of an edge could leave a stopped domain gated with its acknowledge low, or load part of a committed set.
     - serious
     - Every such flag reaches its readers only through a two-stage synchronizer on the consuming clock.
     - ``make check-reset-flags`` (with a bad case), the split-capture probe of ``corner_cases`` in ``make bench-assertions``
   * - R3-26
     - A sample reset while an ensemble start waited for room in a full input FIFO lost the ensemble, because the start was held only in a counter that the reset cleared. The next ensemble's frame took its count, with nothing in any header to show the loss.
     - serious
     - Waiting starts are queued in runs of one configuration, with no sample reset, and leave the queue only when the FIFO takes their entry. A core reset clears the queue through a synchronizer.
     - ``corner_cases`` (``waiting_start_sample_reset``, ``waiting_start_sample_reset_order``)
   * - R3-27
     - An ensemble whose last gates were dropped at a full input FIFO gave its frame only when a later ensemble started, because nothing told the core that the ensemble was over.
     - minor
     - The sample domain writes a closing marker (gate 127, every beam flagged) when its newest ensemble's last gate is dropped or a sample reset cuts the ensemble, and the core closes the open ensemble on it.
     - ``corner_cases`` (``last_firing_dropped_frame``, ``last_firing_dropped``)
   * - R3-28
     - A marker written for a start that had waited took the configuration active when it was written, so an ensemble that started before a new configuration was activated was named and filtered as the new one.
     - serious
     - Each run of the queue keeps the configuration number and length that its starts activated, and the marker takes them from its run.
     - ``corner_cases`` (``waiting_start_configuration``, ``waiting_start_configuration_records``)
   * - R3-29
     - A core reset cleared the queue of waiting starts but not the holding register in front of the input FIFO. A start marker held there at a full FIFO reached the restarted core, which gave a frame with count 0 and the restart flag for an ensemble whose start it had dropped, and the next ensemble's frame took count 1.
     - serious
     - The holding register and its last-gate flag are cleared while the core is not running.
     - ``corner_cases`` (``waiting_start_core_reset_no_frame``, ``waiting_start_core_reset_first``, ``waiting_start_core_reset_next``)
   * - R3-30
     - The queue of waiting starts has no sample reset but took its next state in one edge from registers that the sample reset clears at once. A reset inside the setup window of that edge could update the run registers and not the count, so a later ensemble's marker named the wrong configuration. The input FIFO's published write pointer and storage took a write the same way.
     - serious
     - Each event reaches the queue through one capture register and is applied an edge later. A start leaves the queue when the published pointer is seen to have moved. The sequencer's configuration is cleared at an edge. The published pointer counts from itself, the storage takes the holding register whenever its slot may be free, and the pointer's adoption and the answer to the core are each decided by one register.
     - ``make check-reset-flags`` (rule for the registers kept through the sample reset, with a bad case)
   * - R3-31
     - The output FIFO's macro write pins have no reset but took the write, its address and its data in one edge from registers that the core reset clears at once. A core reset inside the setup window of that edge could enable a bank with a cleared address and overwrite an entry that the link had not delivered. The published pointers, the input FIFO's published read pointer and the answers to a realignment took their captures the same way under the core and link resets.
     - serious
     - An accepted word is staged and issued an edge later only while ``core_aligned`` holds, from an issue pointer without reset that counts from itself and addresses the macro. Each published pointer counts from itself and takes an access or an adoption from one register. Each answer is offered one edge after its capture.
     - ``make check-reset-flags`` (rules for the core and link resets, the macro write pins and the offered answers, with a bad case)
