Restart test
============

The ``restart`` run of the testbench covers the restart criteria of the requirements. Three ensembles of two firings are sent back to back. While they run, each domain is stopped 20 times at random points and reset alone five times. The run passes only when no frame is lost or flagged without a reset to account for it.

Before this change the four domains drew their resets in four parallel loops, so two domains could be in reset at once. The ensembles sent under stress were not judged, and a flagged frame counted as a pass whatever its cause. A dropped input FIFO entry, which only raises the beam-incomplete bits, therefore passed, and a missing frame was forgiven for the whole run.

Stimulus
--------

The twenty resets (five for each domain) are shuffled and drawn one at a time by a single process, 2 to 8 us apart, so they end within the first two ensembles. Each reset has the specification's minimum length, and a register reset is followed by a new commit of the same configuration. Stops stay in four parallel loops. Each loop places one stop at a random point of every 18 us of traffic, so the last frame on the cable meets stops too. A stop is held for 0.3 to 1.5 us, or 0.3 to 0.8 us in the sample domain, whose beam input is held during the stop. A stop and a reset of the same domain never meet, so each reset starts from a running domain. ``cable_ready`` is high 90% of the time and the beam input pauses at random until the last stop has ended.

Checks
------

An ensemble is in flight in the sample domain from its first sample until its last one has been sent. It is in flight in the core and link domains from its first sample until its frame is taken at the cable or given up. Every reset is logged with its domain, start and release, and a reset meets an ensemble when the two intervals overlap. A register reset meets no ensemble, because the configuration copies in the other domains are kept.

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
   * - ``resets_alone``
     - a reset is asserted while another domain is in reset
   * - ``reset_alone_five``
     - a domain is not reset exactly five times
   * - ``exact_unflagged``
     - an ensemble that met no reset gives a frame that is flagged (invalid trailer, beam incomplete, configuration missing) or holds a record that cannot be checked (overrun)
   * - ``flag_explained``
     - a flagged frame belongs to an ensemble that no reset met, or to one that missed the reset its flags need (beam incomplete needs a sample reset, an invalid trailer a core reset)
   * - ``loss_explained``
     - an ensemble gives no frame and no reset met it
   * - ``clean_ensemble``
     - no ensemble came through without a reset, so ``exact_unflagged`` judged nothing
   * - ``restart_within_50000``
     - the run takes more than 50,000 core cycles

A frame with checkable records is matched to its ensemble by content. A flagged frame without a checkable record is given to the newest pending ensemble that started before the frame's sync word, and the older pending ensembles are then lost.

FIFO checks
^^^^^^^^^^^

The sign-off bench may not reach inside the design, so the checks at the FIFOs are bound to the RTL modules in a file of their own (``tb/fifo_checks.sv``), which raises an error on a violation. It needs the RTL's hierarchy, so it runs in the four-state simulator only. Each FIFO has an order check that keeps the entries written and not yet read. A write must not land on an unread entry, and a read must take the oldest one. The input FIFO compares the data as well, and the output FIFO is watched at the macro enables and addresses. A side that adopts the far side's pointer after its reset gives up the entries that the specification says it gives up. The drop check fails when the sample path completes an entry while the input FIFO is full. The ``stall`` and ``reset_transfer`` runs fill the input FIFO on purpose, so the drop check judges the ``restart`` run alone.

Planted faults
--------------

Three faults are entries of the sign-off configuration, with their patches in ``tests/faults``, and the sign-off check of them passed (3 of 3 items, 736 s). Each one rebuilds the bench and reruns every run, about six minutes, so no more were added there. The others were run by hand in the four-state simulator on a patched copy of the RTL or testbench, because the FIFO checks are not part of the sign-off bench.

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
     - Output
   * - Resets drawn in pairs (``overlapping_resets.patch``)
     - ``resets_alone``
     - ``FAIL resets_alone: reset of domain 3 asserted with 1 other domains in reset``
   * - A link stop request drops the next output FIFO entry (``link_stop_drops_entry.patch``)
     - ``loss_explained``
     - ``FAIL loss_explained: ensemble 2 (started at 241634.9 ns) has no frame, and no reset met it in flight``
   * - Beam 0 of gate 100 flagged incomplete in every ensemble (``beam_flag_without_reset.patch``)
     - ``exact_unflagged``, ``clean_ensemble``
     - ``FAIL exact_unflagged: ensemble 1 met no reset: trailer 0x8000, status 0x0011/0x0011, 384 records checked``
   * - A tag matching the second basis bank is taken as missing
     - ``flag_explained``
     - ``FAIL flag_explained: flagged frame 2 of ensemble 2 needs resets of domains 0b0000, and met 0b0000``
   * - The link domain is reset four times
     - ``reset_alone_five``
     - ``FAIL reset_alone_five: domain 2 reset 4 times``
   * - Input FIFO of one entry, with no core wake for a write
     - input FIFO drop check
     - ``input FIFO drop: an entry completed with the input FIFO full was dropped``
   * - Output FIFO full only at 1,032 entries (``stall`` run)
     - output FIFO order check
     - ``output FIFO write when full: entry 4 written with 1024 entries unread``
   * - Link fetch one entry ahead of the write pointer
     - output FIFO order check
     - ``output FIFO read when empty: entry 0 read with 0 entries unread``

The one-entry input FIFO dropped entries at six of the seeds 1 to 7. Without the FIFO checks the run failed at four of them (``flag_explained`` on a frame flagged beam incomplete) and passed at seeds 2 and 4, where the drops fell in ensembles that a sample reset also met.

Results
-------

The sign-off bench (``signoff run --only bench``) passes the ``restart`` run on the RTL of commit 9cc304c. The four-state run of every test (``make bench-assertions``) passes as well, and it still passes with ``tb/fifo_checks.sv`` added to its sources.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Core cycles, sign-off bench
     - 47,967
     - 46,270
   * - Wall time, sign-off bench
     - 1.55 s
     - 1.58 s
   * - Core cycles, four-state simulator, seeds 1 to 30
     - not recorded
     - 45,587 to 46,997
   * - Overlapping resets
     - possible
     - checked, none
   * - Ensembles judged exactly
     - the last one only
     - every ensemble that met no reset

In most seeds the first ensemble, and often the second, is lost to a core or link reset, and the third comes through exact. That is the cost of fitting 20 resets into two ensembles and keeping the run under 50,000 cycles.

Failure at seed 11
^^^^^^^^^^^^^^^^^^

At seed 11 of the four-state simulator an intermediate version of the run failed on the RTL of commit 9cc304c and passed on that of commit 54439c4. The last resets are three register resets (released at 105.0, 113.5 and 121.1 us), each followed by a commit that is numbered 4, and a core reset from 125.8 to 126.0 us. Ensemble 1 starts at 131.9 us and meets no reset, yet its frame comes out with the configuration-missing bit::

    [273712207 ns] frame 1: flagged, configuration 4, count 0, status 0x0030/0x0030, trailer 0x8000
    [273712207 ns] FAIL flag_explained: flagged frame 1 of ensemble 1 needs resets of domains 0b0000, and met 0b0000

The core did not hold configuration 4 six microseconds after its reset. The commit numbered 4 was waiting for the sample domain to activate configuration 3, and the register resets had cleared the committed set, so the core reset was followed by no offer and the core ran on the defaults. The ensemble started after every reset, so its flag was not explained by any reset. The design now keeps the committed set through a register reset while a partner holds its number (design review R3-8), and that version of the run now passes at seed 11, and the final one at seeds 1 to 300, in the four-state simulator.

Not checked
-----------

- The netlist runs (``gatesim``) need a layout and were not run with this testbench.
- The FIFO checks do not run in the sign-off bench, in mutant runs or on netlists. ``make bench-assertions`` compiles ``tb/fifo_checks.sv`` with every run in the four-state simulator.
- The output FIFO never fills in the ``restart`` run, so its write-when-full check is exercised by the ``stall`` run only.
- A reset meets an ensemble in the core and link domains from its first sample, before the core opens its frame, so a loss that an early link reset cannot have caused is still forgiven.
- Without the FIFO checks, a drop or a corrupted record in an ensemble that a reset also met is not seen, because the frames of such ensembles are not compared.
