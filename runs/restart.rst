Restart test
============

The ``restart`` run of the testbench covers the restart criteria of the requirements. Three ensembles of two firings are sent back to back. While they run, each domain is stopped 20 times at random points and reset alone five times. The run passes only when no frame is lost or flagged without a reset to account for it.

Before this change the four domains drew their resets in four parallel loops, so two domains could be in reset at once. The ensembles sent under stress were not judged, and a flagged frame counted as a pass whatever its cause. A dropped input FIFO entry, which only raises the beam-incomplete bits, therefore passed, and a missing frame was forgiven for the whole run.

Stimulus
--------

Nineteen resets (five for each domain but the link, which has four) are shuffled and drawn one at a time by a single process, 1 to 3 us apart, so that they end within the first ensemble. Each reset has the specification's minimum length, and a register reset is followed by a new commit of the same configuration. The fifth link reset is the one with the output FIFO full, in the second ensemble (below). Stops stay in four parallel loops. Each loop places one stop at a random point of every 18 us of traffic, so the last frame on the cable meets stops too. A stop is held for 0.3 to 1.5 us, or 0.3 to 0.8 us in the sample domain, whose beam input is held during the stop. A stop and a reset of the same domain never meet, so each reset starts from a running domain. ``cable_ready`` is high 90% of the time and the beam input pauses at random until the last stop has ended.

Full output FIFO
^^^^^^^^^^^^^^^^

The output FIFO holds 1,024 entries of two cable words, and a frame is 1,539 entries (3,078 words). A frame of which at most 1,030 words have been taken at the cable therefore cannot fit. The run holds ``cable_ready`` low from sample 256 of the second ensemble's last firing, when about 200 words of its frame have been taken (D words), and the FIFO is full once the core has written the header and the first R = (D + 2,044) / 6 records, rounded up. The three engines each start a gate every 64 cycles, whatever N and K, and the last firing readies four records every 16 samples (51 cycles), faster than the engines take them. Record R is therefore in the FIFO by 64 cycles for the first gate, 64 cycles for every three records and the 144-cycle latency after the last firing's first sample, about 8,200 cycles for D = 200, to which the run adds 2,000 cycles. The bound alone is close: at seed 1 the FIFO reached 1,024 entries at 247.3 us (where the planted write past full first fails its assertion), about 0.6 us before the bound without the margin. It then takes a burst of 64 words, which come from entries that a write past full would have overwritten, and holds the cable again for 1 us, in which the core refills the 32 freed entries, because its next records are waiting. The link is then stopped (the held word is taken and at most two words pass, so the FIFO is short of full by one entry at most) and reset alone with the stop released.

The reset flushes the FIFO, drops the frame in flight and discards the rest of it as the core writes it. The third ensemble's frame cannot be opened before the second one's trailer is written, so the next header must count exactly one lost frame.

Checks
------

An ensemble is in flight in the sample domain from its first sample until its last one has been sent. It is in flight in the core from its first sample until its frame is taken at the cable or given up. Every reset is logged with its domain, start and release, and a sample or core reset meets an ensemble when the two intervals overlap. A register reset meets no ensemble, because the configuration copies in the other domains are kept. A link reset meets none either. It loses only the frames that the core had opened and the link had not finished, and the next header counts them, so each header's lost-frame count explains that many of the losses found at the next complete frame. The core opens a frame when it dispatches the ensemble's first gate, in its last firing, so a link reset earlier in an ensemble's flight cannot have lost it.

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
   * - ``resets_alone``
     - a reset is asserted while another domain is in reset
   * - ``reset_alone_five``
     - a domain is not reset exactly five times
   * - ``exact_unflagged``
     - an ensemble that no sample or core reset met gives a frame that is flagged (invalid trailer, beam incomplete, configuration missing) or holds a record that cannot be checked (overrun)
   * - ``flag_explained``
     - a flagged frame belongs to an ensemble that no sample or core reset met, or to one that missed the reset its flags need (beam incomplete needs a sample reset, an invalid trailer a core reset)
   * - ``loss_explained``
     - an ensemble gives no frame, no sample or core reset met it, and no header's lost-frame count is left for it
   * - ``overrun_explained``
     - a frame with a valid trailer carries an overrun flag, which the run never causes in a frame it receives
   * - ``full_fifo_setup``
     - a drawn reset is still to come, a core or link reset met the second ensemble, or more than 966 words of its frame were taken when the cable was held, so the FIFO cannot be known to fill
   * - ``full_fifo_stop``
     - the link stop is not granted or more than two words pass it
   * - ``full_fifo_flags``
     - the header of the cut frame carries a beam-incomplete bit and no sample reset met the ensemble
   * - ``full_fifo_prefix``
     - a word taken of the cut frame differs from the second ensemble's frame, or fewer words than the burst were taken
   * - ``full_fifo_realign``
     - the first header after the reset does not count exactly one lost frame or does not follow the cut frame's count
   * - ``clean_ensemble``
     - no ensemble came through without a reset, so ``exact_unflagged`` judged nothing
   * - ``restart_within_50000``
     - the run takes more than 50,000 core cycles

A frame with checkable records is matched to its ensemble by content. A flagged frame without a checkable record is given to the newest pending ensemble that started before the frame's sync word, and the older pending ensembles are then lost.

Every run also judges each header as its status word arrives, and each frame at its trailer.

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
   * - ``header_zero_bits``
     - header status bit 7 or 6 is set (overrun and saturation are known only at the final status)
   * - ``header_lost``
     - the lost-frame count exceeds two for each link reset since the previous header
   * - ``ensemble_count``
     - with no core reset since the previous header, the count is not the previous count plus the lost frames, plus one unless the previous frame was cut after its header
   * - ``restart_flag``
     - the restart flag is set with no core reset since the last flagged header, or a frame with a valid trailer lacks it after a core reset (a frame opened before the reset and closed early lacks it, and a lost-frame count forgives a missing flag once)
   * - ``restart_count``
     - a header with the restart flag has a count other than 0
   * - ``final_status``
     - a valid frame's final status differs from its header in the lost count or bits 5 and 4, or drops a beam-incomplete bit of the header, or a frame closed early does not end with 0x0010

FIFO checks
^^^^^^^^^^^

The three FIFO rules are checked in three places. In the four-state simulator, ``tb/fifo_checks.sv`` is bound to the RTL modules, as before: an order check for each FIFO, with the input FIFO's data compared, and a drop check that fails when the sample path completes an entry while the input FIFO is full, for the ``restart`` run alone, because the ``stall`` and ``reset_transfer`` runs fill the input FIFO on purpose. In the sign-off bench's RTL runs, two assertions in the output FIFO fail a run: a write with 1,024 entries unread (``write_within_depth``) and a fetch at or past the copy of the write pointer (``fetch_behind_write``). The drop rule has no RTL assertion, because the RTL cannot tell a drop that a run causes on purpose from a fault. On netlists and in the mutant runs, which hold no assertion, only the port checks of the ``restart`` run stand in.

.. list-table::
   :header-rows: 1

   * - Internal check
     - Consequence at the ports
     - Port check in ``restart``
   * - input FIFO drop
     - a beam-incomplete flag with no sample reset, or a record filtered from a stale memory word
     - ``flag_explained``, ``exact_unflagged``, ``full_fifo_flags``, and the record comparison of every matched frame
   * - output FIFO write when full
     - an overwritten entry, taken as a wrong or repeated pair of words
     - ``full_fifo_prefix`` over the burst after the FIFO filled, ``frame_sync`` and the record comparison
   * - output FIFO read when empty
     - a stale entry taken ahead of its write, a wrong word or a count gap
     - the record comparison, ``frame_sync``, ``ensemble_count``, ``header_lost``, ``loss_explained``

Planted faults
--------------

The faults below marked with a sign-off item fail that run of the sign-off bench at its seed, in a build made by hand with the sign-off command's Verilator line on a copy of the sources patched with ``patch -p1`` (for six of them with the generated C++ compiled at -O0 rather than -O1, to save time). The early link reset and both output FIFO faults were run on the testbench with 1,000 cycles of fill margin, the others on the earlier one that waited for the throughput limit, whose times are quoted; none was repeated on the final margin. The others were run by hand in the four-state simulator on a patched copy of the RTL or testbench.

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
     - Output
   * - Resets drawn in pairs (``overlapping_resets.patch``, ``bench:run/test=restart``)
     - ``resets_alone``
     - ``FAIL resets_alone: reset of domain 1 asserted with 1 other domains in reset``
   * - A link stop request drops the next output FIFO entry (``link_stop_drops_entry.patch``, ``bench:run/test=restart``)
     - ``loss_explained``
     - ``FAIL loss_explained: ensemble 2 (started at 237359.9 ns) has no frame, no core or sample reset met it, and no header counts it lost, though a link reset at 287438.0 ns fell in its flight``
   * - Beam 0 of gate 100 flagged incomplete in every ensemble (``beam_flag_without_reset.patch``, ``bench:run/test=restart``)
     - ``full_fifo_flags``, ``exact_unflagged``, ``clean_ensemble``
     - ``FAIL exact_unflagged: ensemble 2 met no reset: trailer 0x8001, status 0x0101/0x0101, 384 records checked``
   * - Output FIFO full only at 1,032 entries (``output_fifo_write_past_full.patch``, ``bench:run/test=restart``)
     - ``write_within_depth`` in the sign-off bench, ``full_fifo_prefix`` without assertions
     - ``%Error: output_fifo.sv:546: Assertion failed in tambourin_tb.dut.u_output_fifo.write_within_depth`` at 247.3 us, and ``FAIL full_fifo_prefix: 48 of the 212 record words of the cut frame differ from ensemble 1`` (four-state)
   * - Link fetch one entry past the write pointer (``output_fifo_read_past_write.patch``, ``bench:run/test=restart``)
     - ``fetch_behind_write`` in the sign-off bench, ``frame_sync`` and ``watchdog`` without assertions
     - ``%Error: output_fifo.sv:547: Assertion failed in tambourin_tb.dut.u_output_fifo.fetch_behind_write`` at 0.6 us
   * - A dropped input FIFO entry flags no beam (``sample_drop_unflagged.patch``, ``bench:run/test=stall``)
     - the record comparison of the ``stall`` run, which fills the input FIFO; ``restart`` passes, because it drops nothing
     - ``FAIL frame_records: frame 3 (configuration word 0x0110, status 0x0000, trailer 0x8002): 308 wrong records, first gate 10 beam 0 ...``
   * - Input FIFO of one entry, with no core wake for a write (``input_fifo_one_entry.patch``)
     - ``full_fifo_flags``, input FIFO drop check (four-state)
     - ``FAIL full_fifo_flags: cut frame of ensemble 1: header status 0x001f with no sample reset in its flight``
   * - A link reset during a frame drops the next frame the core opens, uncounted (``early_link_reset_drops_ensemble.patch``, ``bench:run/test=restart``)
     - ``loss_explained``
     - ``FAIL loss_explained: ensemble 2 (started at 237359.9 ns) has no frame, no core or sample reset met it, and no header counts it lost, though a link reset at 258598.0 ns fell in its flight``
   * - Header status bit 6 set after a frame with a non-zero final status (metal-only trial ``previous_status``)
     - ``header_zero_bits``
     - ``FAIL header_zero_bits: header status 0x0140`` in ``restart``, and the same check fails eight other runs (every run with more than one frame). ``workload``, ``vectors`` and ``full_scale`` pass, because they see one frame.
   * - The restart flag is never cleared (``restart_flag_kept.patch``, ``bench:run/test=restart``)
     - ``restart_flag``, ``restart_count``
     - ``FAIL restart_flag: restart flag without a core reset`` and ``FAIL restart_count: count 1 in the first frame after a core reset``
   * - The final status leaves out the lost-frame count (``final_status_without_lost.patch``, ``bench:run/test=restart``)
     - ``final_status``
     - ``FAIL final_status: header status 0x0100, final status 0x0000``
   * - Each frame lost on the link counted twice (``lost_count_doubled.patch``, ``bench:run/test=restart``)
     - ``ensemble_count``, ``full_fifo_realign``
     - ``FAIL ensemble_count: count 1 after 0 with 2 lost, previous frame cut 1``
   * - A tag matching the second basis bank is taken as missing
     - ``flag_explained``
     - ``FAIL flag_explained: flagged frame 2 of ensemble 2 needs resets of domains 0b0000, and met 0b0000``
   * - The link domain is reset four times
     - ``reset_alone_five``
     - ``FAIL reset_alone_five: domain 2 reset 4 times``

The one-entry input FIFO drops entries at every seed, and the four-state drop check fails on it. In the sign-off build the ``restart`` run fails at seeds 2 to 5 and 7 to 10 on the header of the frame cut with the output FIFO full, and passes at seeds 1 and 6, where no drop fell in the second ensemble before its frame opened. The drops then lie in the first ensemble, which a sample reset met, or in the second after its header, where the cut hides them. It was therefore not an entry of the sign-off configuration until ``stall`` checked the input FIFO depth at a core stop (runs/testbench.rst), and in ``restart`` a drop is caught at the ports only where it raises a flag or leaves a wrong record in a frame that is compared.

In the old run the ensemble lost to the early link reset would have been forgiven, because a link reset was taken to meet an ensemble from its first sample. The reset at 258.6 us falls in the third ensemble's first firing, before its frame can open.

Checks seen to fail later
^^^^^^^^^^^^^^^^^^^^^^^^^

Five checks had passed in every run without ever failing: the bound on the lost count (``header_lost``), the overrun rule of the ``restart`` run (``overrun_explained``), the link stop with the output FIFO full (``full_fifo_stop``), a valid frame after a core reset without the restart flag (``restart_flag``) and the final status 0x0010 of a frame closed early (``final_status``). Each now has a planted fault in the RTL that fails it first in the sign-off run named below, at the default seed. The faults were run in all twelve runs of a build made with the sign-off command's Verilator line (at -O1) on a patched copy of the sources, and the unpatched copy passed all twelve in the same build.

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
     - Output
   * - The lost-frame report held for the whole realignment answer, so the packer adds the count on every cycle of it (``lost_report_held.patch``, ``bench:run/test=restart``)
     - ``header_lost``, then ``ensemble_count`` and ``full_fifo_realign`` on the same header, and ``header_lost`` in ``reset_each`` and ``reset_transfer``
     - ``FAIL header_lost: header counts 13 lost frames after 1 link resets`` at 293.6 us
   * - The overrun tag bit held once set (``overrun_tag_held.patch``, ``bench:run/test=restart``)
     - ``overrun_explained``, then ``flag_explained`` and ``clean_ensemble``
     - ``FAIL overrun_explained: frame 1 flagged overrun, final status 0x0140`` at 379.7 us
   * - The link idle only when no output FIFO entry waits (``link_idle_needs_empty_fifo.patch``, ``bench:run/test=restart``)
     - ``full_fifo_stop`` alone, and no other run fails
     - ``FAIL full_fifo_stop: stop granted 0, 1 words taken`` at 269.2 us
   * - The restart flag reset to 0 (``restart_flag_lost.patch``, ``bench:run/test=workload``)
     - ``restart_flag`` alone, and eleven runs fail (``restart`` passes)
     - ``FAIL restart_flag: valid frame 1 after a core reset without the restart flag`` at 881.2 us
   * - A frame closed early ends with final status 0x0000 (``closed_status_without_restart.patch``, ``bench:run/test=reset_each``)
     - ``final_status`` alone, and the same check in ``reset_transfer`` and ``stall``
     - ``FAIL final_status: final status 0x0000 with an invalid trailer`` at 647.5 us

With the five entries added to the sign-off configuration, the faults check of the sign-off command passed 19 of 19 items in run ``faults5`` (2,661 s at four jobs), and its report quotes the same failing line for each of the five faults as the table.

The held overrun bit shows in the ``restart`` run because the second ensemble's last gates, held back by the full output FIFO, are overrun by the third ensemble's first firing. Their records go with the cut frame, and the bit then marks every record of the third ensemble, whose frame is the one the run receives.

The ``restart`` run does not see a missing restart flag. Its only complete frame follows the link reset with the FIFO full, so its header counts a loss, and the testbench forgives the flag because the flagged frame may have been the lost one. Nor does a frame closed early reach it whole, so the closed status is judged in ``reset_each``, ``reset_transfer`` and ``stall`` only.

A sixth fault, a lost count that no header clears (``lost_count_kept.patch``), passed all twelve runs of the earlier testbench. In ``reset_each`` and ``restart`` the header that counted a loss was the run's last, in ``reset_transfer`` a core reset clears the count before the next header, and the drawn link resets of the ``restart`` run leave the carried count within two frames a reset. ``reset_each`` now sends one more ensemble after the frame whose header counts the link reset's loss, and that ensemble's header must count none. With the fault the run fails on that header, and the other eleven runs pass::

    [972156974 ns] FAIL header_lost: header counts 1 lost frames after 0 link resets
    [972156974 ns] FAIL ensemble_count: count 2 after 1 with 1 lost, previous frame cut 0

The fault is the entry ``bench:run/test=reset_each`` of the sign-off configuration. It fails the run at seeds 1 to 5 on the same check, and the unpatched design passes them. The extra frame lengthens the run from 920.3 to 1,059.9 us at seed 1, so its watchdog was raised from 1,000 to 1,200 us. The sign-off bench check then passed 18 of 18 items in run ``bench_lost2``, with 14.2 s for the twelve runs.

Results
-------

On the RTL with the output FIFO assertions, every run of the bench passes in a build with the sign-off command's Verilator line, and in the four-state simulator with ``tb/fifo_checks.sv`` (``make bench-assertions``, 13 of 13). The ``restart`` run also passes at seeds 2 to 13 in that build. The sign-off command's bench check passes 18 of 18 items on the final testbench (run ``bench_final3``). On the merged testbench the coverage check of run ``pre22`` failed: in the command's coverage build the ``restart`` run hung after its last frame and ended on the watchdog at 1,000 us, while every other run and the same run in the plain build passed. The link's stop loop waited in ``claim_domain`` for a domain that was never released. With coverage on, the simulator keeps one copy of that task's argument for all callers, so a caller that resumed after the wait read the domain of another caller, and the sample loop set the link's busy flag. The task now branches on its argument before the wait and names its domain as a constant after it. With that change coverage passed 3 of 3 items in run ``pre22b``, with 99.0% of lines and 98.3% of branches, and the twelve runs took 16.7 s together. Gate simulation (24 of 24), the mutant check (26 of 30, 18 of 20) and the faults check (14 of 14) passed in run ``pre22`` on the testbench before the change, which is the same in the plain build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Core cycles, sign-off bench, seed 1
     - 46,270
     - 45,739
   * - Core cycles, sign-off build, seeds 1 to 6
     - not recorded
     - 45,739 to 46,491
   * - Wall time of the twelve runs, sign-off bench
     - 59.3 s (run ``bench22``)
     - 48 s (run ``bench_final3``)
   * - Core cycles, four-state simulator, seed 1
     - not recorded
     - 46,059
   * - Output FIFO full in the run
     - never
     - once, before the fifth link reset
   * - Words of the cut frame compared
     - none
     - 262 record words (seed 1)
   * - Header bits judged
     - 3 to 0, 4 (one way), 5, 15 to 8
     - all, as the status word arrives

The link reset comes at 266.4 us at seed 1, in the third ensemble's first firing, so the engines finish the second ensemble's remaining gates before the third ensemble's are ready, and the run is not longer. An earlier version waited for the throughput limit (12,750 cycles) instead of the engines' bound. Its reset came just before the third ensemble's last firing, the run took 47,546 cycles at seed 1, and in the coverage build of the sign-off command, whose random sequence differs, it took 50,178 cycles and failed ``restart_within_50000``.

In the sign-off build at seed 1 the drawn resets end at 75.2 us, inside the first ensemble, which they lose. The second ensemble's frame is cut with the FIFO full, and the third comes through exact, so ``exact_unflagged`` judges one ensemble. The checks on the first two ensembles are the header model, the count, the flags, the loss explanation and the words taken before each cut.

Failure at seed 11
^^^^^^^^^^^^^^^^^^

At seed 11 of the four-state simulator an intermediate version of the run failed on the RTL of commit 9cc304c and passed on that of commit 54439c4. The last resets are three register resets (released at 105.0, 113.5 and 121.1 us), each followed by a commit that is numbered 4, and a core reset from 125.8 to 126.0 us. Ensemble 1 starts at 131.9 us and meets no reset, yet its frame comes out with the configuration-missing bit::

    [273712207 ns] frame 1: flagged, configuration 4, count 0, status 0x0030/0x0030, trailer 0x8000
    [273712207 ns] FAIL flag_explained: flagged frame 1 of ensemble 1 needs resets of domains 0b0000, and met 0b0000

The core did not hold configuration 4 six microseconds after its reset. The commit numbered 4 was waiting for the sample domain to activate configuration 3, and the register resets had cleared the committed set, so the core reset was followed by no offer and the core ran on the defaults. The ensemble started after every reset, so its flag was not explained by any reset. The design now keeps the committed set through a register reset while a partner holds its number (design review R3-8), and that version of the run now passes at seed 11, and the final one at seeds 1 to 300, in the four-state simulator.

Not checked
-----------

- The netlist runs (``gatesim``) need a layout and were not run with this testbench, so the port checks were seen to stand in for the FIFO rules only on RTL, with the assertions either stopping the run (sign-off build) or reported beside it (four-state simulator).
- The drop rule has no assertion in the RTL. A drop is seen at the ports only when it raises a beam flag or leaves a wrong record in a frame that is compared. The one-entry input FIFO is missed at seeds 1 and 6, and an unflagged drop is caught by ``stall`` but not by ``restart``, which drops nothing.
- The frame cut with the FIFO full gives up the second ensemble after the words taken, so a fault that shows only late in that ensemble is not seen.
- A lost count carried past the header that reports it (``lost_count_kept.patch``) is seen only in ``reset_each``, whose last ensemble follows the header that counts the link reset's loss. No other run opens a frame after such a header without a core reset in between. The faults check of release run ``release17`` passed with this entry, 23 of 23 items in 1,501 s.
- Without the FIFO checks, a drop or a corrupted record in an ensemble that a reset also met is not seen, because the frames of such ensembles are not compared beyond their headers.
- The fullness of the output FIFO is inferred from the engines' rate and the latency, and is not seen at the ports. If the engines were slower with two firings and one basis than the specification states, the reset would meet a FIFO short of full and no check would fail.
