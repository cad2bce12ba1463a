Functional faults
=================

Faults of release 1.7
---------------------

One fault was found in the FIFO crossings of release 1.7 (commit e78a29d) under the core and link resets. It got a check first, which was run on the RTL of release 1.7 and seen to fail, and then a mend in the RTL. Release 1.8 is laid out again from the mended RTL with revision 0x05, because the mend adds flops to both FIFOs and changes the clear type of others.

.. list-table::
   :header-rows: 1

   * - Fault
     - Check
     - Release 1.7
     - Release 1.8
   * - a core reset that meets a write to the output FIFO can overwrite an entry not yet delivered, and the same split capture under the core and link resets in the published pointers and the answers to a realignment
     - ``make check-reset-flags``: rules for the registers kept through the core and link resets, the output FIFO's macro write pins and the offered answers, and the classes of the other registers without reset in the core and link domains
     - six kept registers fail (the output FIFO's macro write enable, address and data from ``write_fire``, ``write_binary``, ``core_aligned`` and the packer's word count; ``write_published`` from ``core_aligned``, ``core_adopted`` and ``write_gray``; ``read_published`` from the link's release and drop state; the input FIFO's ``read_gray`` from the read side's acceptance), and all four offered answers fail (``core_answer_pointer``, ``core_answer_position``, ``link_answer_pointer``, ``read_answer``: each bit can change in the edge at which its offer rises); the issue path's registers are not found, because release 1.7 has none
     - 7 registers kept through the core reset and 1 through the link reset, 10 macro write pins, 4 offered answers and 151 classed registers, none fails

The check was run on release 1.7 as the script of release 1.8 in an export of commit e78a29d's tree. Its new bad case (``tests/cases/core_kept_bad.sv``) fails at exactly the six registers and pins listed in its expected file and passes a pointer that counts from itself under a one-bit decision and an answer offered an edge after its capture.

The output FIFO's unit testbench has a new run, ``core_reset_split`` (``make units``, seeds 1 to 4), which forces the split that zero-delay simulation cannot show. With the cable slow, so that entries written before the reset are still in the FIFO, the core reset pin falls 50 ps before an edge that takes a write, and at that edge each register without reset that reads a register the reset clears takes, bit by bit at random, either its value from the sources before the reset or its value after the clear. On release 1.8 these are ``stage_valid``, ``stage_data`` and ``issue_valid``, and every frame arrives whole or padded from its cut at seeds 1 to 8. The same run with the forcing written for release 1.7's registers (the macro write enable from the write before the reset, and the bank and address bits mixed with the cleared pointer, as the fault describes) fails on the RTL of release 1.7 at seeds 1 to 4, with words of entries written before the reset replaced, for example::

    ERROR 1030940000: frame 2 word 1885 is 0402, expected 03ae

That variant of the forcing is not kept, because release 1.8 has no such registers. A variant of release 1.8 that issues a staged word without the ``core_aligned`` confirmation passes the run at seeds 1 to 8, because in this testbench the link freezes its copy before such a word is published, so the run does not hold that confirmation. Building the run showed two limits of the design that the specification now states: entries that the core wrote in its last few cycles before a core reset can be dropped with the interrupted frame, so a frame whose header is among them gives no frame, and a second core reset before the link has seen the core realigned drops the frames opened in between. The run's resets avoid both.

Cause and mend
^^^^^^^^^^^^^^

The registers without reset that hold state through a core or link reset took their next state, in the edge at which the reset asserts, from registers that the reset clears at once. The output FIFO's macro pins took the write from ``write_fire`` and the address and data from ``write_binary`` and the packer, so a core reset that reached ``write_binary`` before ``write_fire`` had fallen could enable bank 0 at address 0 and overwrite an entry written before the reset. The published pointers, the input FIFO's published read pointer and the answers to a realignment took their captures the same way.

The output FIFO now stages each accepted word (``stage_valid``, ``stage_data``) and issues it an edge later only while ``core_aligned`` holds (``issue_valid``). A core reset that met the staging edge has cleared ``core_aligned`` by then, so a word that it may have split is never issued. The issued word (``issue_data``), the issue pointer that addresses the macro and counts from itself (``issue_pointer``), the macro pins and the published write pointer take their next state only from registers that the core reset does not clear, so a reset that meets any later edge finds each capture whole, and the entry in flight is written in its own slot or not at all. Each published pointer on the read sides counts from its own value and takes a release or a read from one register (``release_step``, ``read_step``). The adoption of an answer is taken by one register and applied an edge later from the held answer, and the realignment request falls one cycle after that. Each answer (``core_answer_pointer`` and ``core_answer_position``, ``link_answer_pointer``, the input FIFO's ``read_answer``) is captured at one edge and offered at the next, so a reset that meets the capture clears the offer before it could rise, and the answer changes only while no offer stands. The core holds its writes while a link request waits for its answer, so the core's answer is captured with the issue pipeline empty and the published pointer already counts every entry before it when the link adopts it. The output FIFO's write pipeline and the read sides' pending steps keep their domain's idle flag low, so a stop never holds an entry or a release unpublished.

Weaknesses of the check: the kept-register and macro pin rules judge the RTL, follow one register stage and list their registers by name. The rule on answers proves, over every value of the registers its logic reads, that an answer bit changes only while its offer is low and does not rise at that edge; that the far side reads an answer only while it sees the offer, and that the answer then stays steady until the offer has fallen on the far side (a reset holds it for its minimum length first), rests on reasoning. That a staged word is issued only when no reset met its staging edge rests on the reset tree reaching every flop within one cycle. The classes of the 151 other registers without reset in the core and link domains (decisions of one bit, the staged word, and registers written again before they are read after every reset, among them the ensemble memories' pins, the engines' operands and results, the packer's words and the output FIFO's read port and queue) rest on the reasons given in the check, which it does not prove; the list only makes a new register of that kind fail until it is classed. Zero-delay simulation takes every capture whole, and the forced split of the unit run above covers the output FIFO's write side under the core reset only: the published read pointers, the answers and the link reset are not forced.

Faults of release 1.6
---------------------

Two faults were found in the queue of waiting ensemble starts that release 1.6 added to the sample domain (commit a4bce2d). Each got a check first, which was run on the RTL of release 1.6 and seen to fail, and then a mend in the RTL. Release 1.7 is laid out again from the mended RTL (layout run ``l20``) with revision 0x04, because the mends change the flops of the sample domain and of the input FIFO's write side, and their clear type.

.. list-table::
   :header-rows: 1

   * - Fault
     - Check
     - Release 1.6
     - Release 1.7
   * - after a core reset, the ensemble start held in front of a full input FIFO still gives a frame
     - ``waiting_start_core_reset_no_frame``, ``waiting_start_core_reset_first``, ``waiting_start_core_reset_next`` in the new fifth part of ``corner_cases``
     - 4 frames where 3 were due, seeds 1 to 4: the waiting start's frame with count 0, the restart flag and status 0x001F (final 0x005F), then the next ensemble's with count 1
     - passes, seeds 1 to 4
   * - a sample reset can split an update of the queue of waiting starts
     - ``make check-reset-flags``, rule for the registers kept through the sample reset
     - 10 of the 11 kept registers that release 1.6 has fail, from the beam input's start, the sequencer's configuration, the holding register and the input FIFO's write side (the twelfth, the pointer copy behind ``write_taken``, is new)
     - 12 kept registers, none fails

``waiting_start_core_reset_setup`` checks that the start still waited when the core reset came (fewer than 500 words taken since the cable was held) and was seen to fail on a variant with the core reset 40 us after the cable's release. The kept-register rule was seen to fail on its bad case (``tests/cases/kept_registers_bad.sv``), a count updated at once from a register that the reset clears and a register cleared through the reset net, beside a count updated through one capture register, which passes.

Causes and mends
^^^^^^^^^^^^^^^^

A core reset cleared the queue but not the one-entry holding register in front of the input FIFO. With the FIFO full, that register kept the marker of the oldest waiting start, and the FIFO took it once the core had adopted the write pointer. The holding register and its last-gate flag are now cleared while the core is not running, so any entry held at a core reset goes with the waiting starts.

The queue's count, runs and open-ensemble state have no sample reset, but their next state came in one edge from the beam input's start, the sequencer's configuration and the holding register's acceptance, all of which the sample reset clears at once. Each event is now taken by one capture register (``event_start``, ``event_drop_last``, ``event_reset``, ``written_last``) and applied an edge later, and the queue's readers see the state with those events applied, so every entry keeps its cycle. A start leaves the queue when the input FIFO's published pointer is seen to have moved past its entry (``write_taken``), so the queue follows the pointer bit that decided the write. The sequencer's configuration registers are cleared at an edge instead of at once, so the start's number and length are steady at every edge at which a start can be taken.

The input FIFO's write side had the same pattern. The published pointer counted from the binary pointer, which the sample reset clears, and the storage was addressed from it and written on acceptance. The pointer now counts from itself and addresses the storage, and the holding register is copied into the slot at the pointer whenever the slot may hold no unread entry, so a reset that meets a write finds the slot already whole. The guard takes the synchronized read pointer and live flag, whose synchronizers lost their sample reset. The adoption of the core's answer and the write side's answer to a core realignment are each decided by one register and applied or offered an edge later.

The first release run of release 1.7 (``release21``) failed the sign-off mutant bar on a new mutant of the queue, bit 1 of its head held at 0 where the head advances. The configuration case now runs twice after the core reset with three starts on the newer configuration (``waiting_start_runs``, ``waiting_start_runs_again``), which the mutant fails at seeds 1 to 4 (runs/mutants.rst).

Weaknesses of the new checks: the core reset case tries one order (a sample reset, the cable's release, then the core reset within 5 us) with one waiting start, and does not reach the held last-gate flag. The kept-register rule judges the RTL, follows one register stage, and lists its registers by name; a capture register may take an event or miss it, and that every mix of such outcomes is a state the queue could reach rests on the reasoning above. No simulation forces a split capture in the queue.

Faults of release 1.5
---------------------

Three faults were found at the ports of release 1.5 (commit 72d3cec), all where ensemble starts meet a full input FIFO while the cable is held. Each got a check in the new last part of ``corner_cases`` first, which was run on the RTL of release 1.5 and seen to fail, and then a mend in the RTL. Release 1.6 is laid out again from the mended RTL (layout run ``l19``), because the queue of waiting starts adds about 100 flops to the sample domain, more than its spare cells take by metal.

.. list-table::
   :header-rows: 1

   * - Fault
     - Check
     - Release 1.5
     - Release 1.6
   * - a sample reset while an ensemble start waits at a full input FIFO loses the ensemble
     - ``waiting_start_sample_reset``, ``waiting_start_sample_reset_order``
     - 5 ensembles gave 4 frames, and the fifth ensemble's frame carried the fourth count, seeds 1 to 4 (resets 8.4 to 19.2 us after the waiting start)
     - passes, seeds 1 to 4
   * - an ensemble whose last gates are dropped gives its frame only at the next ensemble start
     - ``last_firing_dropped_frame``, ``last_firing_dropped``
     - 2 frames of 3 within 400 us of the cable's release, seeds 1 to 4
     - passes, seeds 1 to 4
   * - the frame of an ensemble whose start waited names the configuration activated meanwhile
     - ``waiting_start_configuration``, ``waiting_start_configuration_records``
     - word 2 named the newer configuration, and all 512 comparable records differed from the previous ensemble's under the older one, seeds 1 to 4
     - passes, seeds 1 to 4

``waiting_start_commit`` checks that the newer configuration was transferred while the start waited, as the case needs. It passes on both releases and was seen to fail on a bench with an extra commit that waits. The same six checks failed in the four-state simulator on the RTL of release 1.5 at seeds 1 to 4 (``corner_cases`` as ``make bench-assertions`` builds it), and ``make bench-assertions`` passes every run on release 1.6.

Causes and mends
^^^^^^^^^^^^^^^^

A start that met a full FIFO was held only in a counter, which the sample reset cleared, so nothing of the ensemble reached the core. Its marker also took the configuration number and length that were active when it was written rather than at its start. The starts now wait in a queue of up to four runs, each a configuration number, length and count, and a start leaves the queue only when the FIFO takes its entry. The queue has no sample reset. It is cleared by a core reset, taken through a synchronizer, because the core drops every ensemble that it has not opened. Without a sample reset the queue never holds more than two runs, because a commit waits until the core has received an entry of the configuration before it.

The core made an ensemble's gates ready only from entries of its last firing, or closed it at a later start or when the FIFO drained after a sample reset. When the sample domain dropped the last firing's entries, nothing else came. The sample domain now keeps, beside the queue, whether its newest ensemble is open, and writes a closing marker (gate 127, every beam flagged) when that ensemble's last gate is dropped or a sample reset cuts it before the FIFO has taken its last gate. The core closes the open ensemble on that marker. A later ensemble start makes the marker unnecessary and cancels it.

The queue adds about 100 flops and 460 cells to the sample domain. The sample region, held at 102 rows, is then 51.4% full of synthesized area, and its limit rose from 51% to 52% (doc/floorplan.rst). Two planted faults, ``beam_flag_without_reset`` and ``sample_drop_unflagged``, were rebased onto the new marker fields and still fail ``restart`` and ``stall``.

Weaknesses of the new checks: the four-state simulator gives one reset offset at every seed, so only the sign-off build varies it. The sample reset case releases the cable 2 to 20 us after the reset, and the next ensemble follows the backlog rather than back to back. The dropped last firing is tried only for the third of three ensembles. The configuration case holds the cable until 20 us after the sixth start, so that the fifth ensemble's entries do not mark the fourth's gates overrun, and compares records with the previous ensemble's, which the same memory words give.

Faults of release 1.4
---------------------


Seven faults were found at the ports of release 1.4 (commit a7d268f), one of them by reading the RTL. Each got a test in the top-level testbench first, which was run on the RTL of release 1.4 and seen to fail, and then a mend in the RTL. The tests now sit in the ``corner_cases`` run, apart from the lost count's saturation, which needs 262 frames and runs as ``make bench-saturation``. Release 1.5 is laid out again from the mended RTL (layout run ``l18``), because the mends add about 40 flops and reach the sample domain, the core, both FIFOs and the register file, more than the spare cells of release 1.3 could take by metal alone.

Results
^^^^^^^

The runs on release 1.4 were made on the sign-off bench build with the new tests added and the RTL of a7d268f, with the split-capture probe bound into the clock controllers. After the tests were gathered into ``corner_cases``, that run was repeated on the RTL of release 1.4 in the four-state simulator with the probe, as ``make bench-assertions`` builds it (run ``c14``), and at every seed from 1 to 6 it failed ``realign_sample_stops``, ``frame_after_realignment_resets``, ``short_first_firing`` and ``first_gate_sample_reset`` (through ``frames_arrive``), ``first_gate_dropped``, ``starts_waiting``, ``open_frame_lost_once``, ``flushed_header_counted``, ``held_cable_lost_count``, ``reoffer_after_register_reset``, ``link_stop_holds_words``, ``stopped_link_stops_again``, ``extra_firing_flagged``, ``extra_firing_last_gate_loaded`` and one of ``split_capture_stops`` and ``split_capture_restarts``.

.. list-table::
   :header-rows: 1

   * - Fault
     - Check
     - Release 1.4
     - Release 1.5
   * - sample reset during the input FIFO realignment
     - ``realign_sample_stops``, ``frame_after_realignment_resets``
     - fails at 14 or 15 of 20 spacings, seeds 1 to 6; no frame at seeds 2, 4 and 6
     - passes, seeds 1 to 8
   * - ensemble whose first gate never reaches the core
     - ``short_first_firing``, ``first_gate_sample_reset``, ``first_gate_dropped``
     - 2 ensembles gave 1 frame, 2 gave 1, 6 gave 4, seeds 1 to 3
     - passes, seeds 1 to 6
   * - more than three ensemble starts at a full input FIFO
     - ``starts_waiting``
     - not run (the check came after the first mend, which kept three starts and failed it: 11 ensembles gave 8 frames at seed 1)
     - passes
   * - lost-frame count after link resets
     - ``open_frame_lost_once``, ``flushed_header_counted``, ``held_cable_lost_count``, ``header_lost``
     - counts 2 for 1, 1 for 2, 4 and 3 for 19, seeds 1 and 2; ``lost_saturation`` counts 3 for 255
     - passes, seeds 1 to 11; ``lost_saturation`` passes, seeds 1 and 2
   * - register reset after a partner's release
     - ``reoffer_after_register_reset``
     - frame on configuration 0 after pclk edge 3, core and sample, seeds 1 to 6 (edge 2 passed)
     - passes
   * - core reset under a granted link stop
     - ``link_stop_holds_words``, ``stopped_link_stops_again``
     - 592 and 615 words taken with the stop pending, seeds 1 and 2
     - passes
   * - firing start after the Nth firing
     - ``extra_firing_flagged``, ``extra_firing_last_gate_loaded``
     - final status 0x0000, seeds 1 to 3
     - passes; ``extra_firing_after_final`` passes on both
   * - partner reset flags without synchronizers
     - ``split_capture_stops``, ``split_capture_restarts``; ``make check-reset-flags``
     - core hangs gated at seeds 1 and 5 and the link at seed 4 with ``gate_enable`` held; acknowledge never falls at seeds 2, 3, 4 and 6 with ``stop_ack`` held; the flag check fails 7 of 17 registers
     - passes; the flag check passes 17 registers

Causes and mends
^^^^^^^^^^^^^^^^

The input FIFO's write side marked its copy of the read pointer live only while it still saw its own answer after the core had withdrawn its request. A sample reset between the two cleared the answer, and nothing set the flag again. The write side now also takes the read side's aligned level through a synchronizer, which needed ``aligned`` in the realignment requester to become a register. The output FIFO's flags clear on the partner's aligned level, which a reset of either side finds again, and needed no change.

The core learnt of an ensemble only from the entry of firing 0, gate 0. The sample domain now writes every ensemble start into the input FIFO, as an entry with no samples (a marker) or on the ensemble's first entry that the FIFO takes, and counts up to 255 starts that wait while the FIFO is full. The same marker, with every beam flagged, carries a firing start after the Nth firing, which the core adds to the frame until its final status is written. The bit that held the first-gate-of-firing flag, which the core never read, marks the marker.

The packer started the lost count afresh at every header written, and the output FIFO counted the open frame at each link reset. The count now lives in the output FIFO's write side, which adds each frame once and restarts only when the cable has taken the status word of the newest header. The link releases an entry when the cable takes its second word, so the core can tell whether a status word was taken.

The link gave the core its frozen pointer only after the close of a cut frame had been sent, so the close could not wait for a stop. It now answers at once, and the close and its fill wait for the stop like any other word.

The register file cleared its re-offer flags when the transfer started. It now clears each when the partner acknowledges the offer.

``link_reset_pending``, ``core_reset_pending``, ``read_copy_live`` and the two re-offer flags, which a partner's reset sets at once, fed clock controllers and the commit start directly. Each now reaches its readers through a two-stage synchronizer on the consuming clock, and ``make check-reset-flags`` holds the rule on the RTL. A stopped domain woken by a partner reset opens at its third edge instead of its first, well inside the 32-cycle restart budget.

Layout
^^^^^^

The first layouts of the mended netlist failed two of the layout's own checks, and the flow was mended before the release layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Result
     - Cause and mend
   * - ``l18a``
     - reset and ensemble start mends
     - routed; spare reach failed, 16 registers up to 174.9 um from a spare
     - A fill cluster planned at a register that global placement had left over a macro halo was carried 130 um away by detailed placement. Such clusters now go to the nearest free site.
   * - ``l18b``
     - all mends, revision 0x02
     - stopped in detailed placement
     - Two revision strap pairs that global placement put on one row overlapped. A pair now moves east past one placed before.
   * - ``l18c``
     - the same
     - routed; spare reach failed, one register 152.0 um from an ``sg13g2_inv_4``
     - The engine registers along the south output FIFO macro had their nearest grid cluster dropped, because its point lay 38.6 um inside the macro's halo. A grid point within a quarter pitch of a halo's edge now moves to the edge.
   * - ``l18``
     - the same
     - every layout check passed
     - setup +0.289 ns, hold +0.131 ns in the flow's final timing, utilization 61.8%, farthest register 129.0 um from a spare of each kind, ``cclk`` insertion 2.782 ns

Testbench runs
^^^^^^^^^^^^^^

The sign-off command allows at most twelve runs, and a bench that reaches inside the design fails its design check. ``full_scale`` now runs inside ``vectors``, after a reset of every domain, so that its frame is again the first after power-up, and the three runs first written for the faults are one run, ``corner_cases``, whose watchdog counts from the start of each part. The split-capture probe binds into ``clock_control`` and is therefore compiled only by ``make bench-assertions``, in the four-state simulator. In the sign-off build ``corner_cases`` prints a note that no probe is bound and still drives the partner resets at the clock edges.

The header model now requires the lost-frame count to equal the frames missing since the previous header whose status word reached the cable, and a frame is compared with the ensembles started, since every start gives a frame.
