Timing model correlation
========================

The block's timing views stand in for the routed block at the chip top. This record compares them with the routed block itself, at each corner, on every synchronous port, so that the chip knows how far the views can be trusted at its boundary. The figures are from the release 1.3 layout (layout run ``l16``), with those of the earlier releases after them.

Method
------

``make model-correlation`` builds a test top in ``$(LAYOUT_DIR)/correlation`` and times it twice per corner, each run in a session of its own in the router. It reads only the hand-off views in ``$(LAYOUT_DIR)/views`` and the routed netlist ``$(LAYOUT_DIR)/final.v``.

The test top holds the block once. Every synchronous port has one chip register (``sg13g2_dfrbpq_1``) on the chip side, which launches into a block input or captures a block output on the port's clock, with no wire between them. The stop acknowledges are compared as a group of their own, each captured on the clock of the register that drives it. The reset pins, the stop requests and the scan ports are left open, and ``test_mode`` and ``scan_en`` are held at 0.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Clock
     - Chip register
   * - beam inputs
     - ``beam_rf[55:0]``, ``beam_valid``, ``beam_firing_start``, ``beam_ensemble_start``
     - ``sclk``
     - launch
   * - cable outputs
     - ``cable_data[15:0]``, ``cable_valid``
     - ``lclk``
     - capture
   * - cable ready
     - ``cable_ready``
     - ``lclk``
     - launch
   * - register inputs
     - ``reg_req``, ``reg_write``, ``reg_addr[7:0]``, ``reg_wdata[15:0]``
     - ``pclk``
     - launch
   * - register outputs
     - ``reg_rdata[15:0]``, ``reg_ack``, ``reg_error``
     - ``pclk``
     - capture
   * - stop acknowledges
     - ``stop_cclk_ack``, ``stop_sclk_ack``, ``stop_lclk_ack``, ``stop_pclk_ack``
     - own domain's
     - capture

In the model run the block is the Liberty view of the corner. In the flat run it is the routed netlist with the kit's standard-cell and SRAM Liberty of the corner and the views' SPEF of that corner, read for the instance with ``read_spef -path``. Both runs take the clocks, uncertainties and on-chip variation (5% early and late on cells and wires) from the block's functional constraints, and propagate the clocks from the block's clock pins, which are at latency 0. The four clocks are asynchronous, so only paths from a clock to itself are compared.

The chip registers are clocked as the chip tree is asked to balance them (see the integration notes, section Balancing at the chip top). Each gets an ideal clock latency equal to the mean arrival of its clock at the block's registers at that corner. The flat run measures that mean as the sign-off command's at_mean_arrival does (the midpoint of early and late arrival at each rising-edge register of the domain, averaged, with macros and clock gates left out) and writes it to ``mean_arrival_CORNER.tsv``, and the model run reads the same numbers.

A SPEF read for an instance keeps each port net on the block's net, so the chip register on the other side of a port is not joined to it and the wire of the port net is lost. The make file therefore writes every port net again as a net of the test top (``top_CORNER.spef``), with the chip register in place of the port node, and the flat run reads it after the block's SPEF. Every launch register also takes a data input of its own, because the router times two inputs of one gate that carry the same signal as switching together, which the model cannot know.

For every port and check the runs write the slack of the worst path through the port and its path delay, which is the data arrival at the endpoint measured from the launching clock edge (``flat_CORNER.tsv``, ``model_CORNER.tsv``). ``flow/correlation_compare.py`` compares them port by port.

Acceptance
----------

The acceptance was set before the runs. At each corner, for every port:

- the setup slack and the hold slack of the model run must lie within 20 ps, or within 2% of the flat run's path delay where that is larger, of the flat run's,
- the model's hold slack must be no more than 10 ps above the flat run's, so that the view is never optimistic for hold by more than that,
- the port must have a path in both runs, launched and captured on its own clock.

A port that is present in one run only, a line that cannot be read, or a path on another clock fails the comparison. ``make model-correlation-test`` runs the comparison on a bad pair of runs (``tests/cases/correlation_bad_*``) and passes only if it fails with exactly the failures listed in ``correlation_bad.expected``.

Results
-------

Run ``correlation_l16`` is ``make views model-correlation`` in ``build/layout`` on layout run ``l16``, the layout of release 1.3 with its spare cells and revision straps. Its DEF is the one that sign-off run ``s16`` read, byte for byte. ``make model-correlation-test`` rejected the bad case as listed before the run. The flat and model runs took 10 s for both corners. Every port met the acceptance at both corners, and the comparison exited 0::

    slow   beam_inputs            -1.8 beam_rf[26]              +1.3 beam_rf[19]          pass
    slow   register_inputs        -3.5 reg_req                  +1.2 reg_wdata[6]         pass
    fast   register_inputs        -3.6 reg_write                +0.4 reg_addr[1]          pass
    model correlation: every port within the acceptance

.. list-table:: Worst model minus flat slack by port group, run ``correlation_l16`` (ps)
   :header-rows: 1

   * - Group
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
     - Verdict
   * - beam inputs
     - -1.8
     - +1.3
     - -0.8
     - +0.6
     - pass
   * - cable outputs
     - -1.4
     - -0.1
     - -1.4
     - -0.1
     - pass
   * - ``cable_ready``
     - -1.6
     - +1.1
     - -0.7
     - +0.4
     - pass
   * - register inputs
     - -3.5
     - +1.2
     - -3.6
     - +0.4
     - pass
   * - register outputs
     - -1.3
     - -0.1
     - -1.1
     - -0.1
     - pass
   * - stop acknowledges
     - -1.2
     - -0.1
     - -1.2
     - -0.1
     - pass

The views are pessimistic for setup on every port, by 3.6 ps at most (``reg_write``, fast corner), and optimistic for hold by 1.3 ps at most (``beam_rf[19]``, slow corner). Against run ``correlation_cg3`` of release 1.2 the worst setup difference moved from 3.4 to 3.6 ps and the worst hold optimism from 1.4 to 1.3 ps. Both ports that missed on earlier layouts stay close. ``reg_rdata[13]`` differs by -1.3 ps (slow) and -0.9 ps (fast) in setup, so the late arc of its view shows no error on this layout. ``beam_valid`` differs by +1.1 ps (slow) and +0.5 ps (fast) in hold, with 6.2 fF on its pin in both views.

The mean arrivals that both runs used are below. They are the flat run's own, on the views' parasitics and with no driving cell on the clock pins, so they lie below the sign-off table of the integration notes (sign-off run ``s16``) by about 0.1 ns at the slow corner and 0.04 ns at the fast corner. They do not enter the comparison, which uses the same numbers in both runs.

.. list-table:: Mean register arrival measured by the flat run, run ``correlation_l16`` (ns)
   :header-rows: 1

   * - Clock
     - Registers
     - Slow
     - Fast
   * - ``cclk``
     - 14,214
     - 2.370
     - 1.074
   * - ``sclk``
     - 4,106
     - 1.465
     - 0.651
   * - ``lclk``
     - 325
     - 1.237
     - 0.560
   * - ``pclk``
     - 3,343
     - 1.575
     - 0.701

Release 1.1 and earlier
-----------------------

Run ``correlation_scan_rcx`` is ``make model-correlation`` in ``build/layout`` on layout run ``scan_rcx`` of release 1.1, whose DEF and netlist that release's run rebuilt byte for byte. The bad case was rejected as listed before the run. The comparison gives four failures, on two ports, and exits 1::

    FAIL slow beam_valid hold: model optimistic by 0.0250 ns, over 0.0100 ns
    FAIL slow reg_rdata[13] setup: model 40.1790, flat 42.5299, difference -2.3509 ns over 0.1504 ns
    FAIL fast beam_valid hold: model optimistic by 0.0191 ns, over 0.0100 ns
    FAIL fast reg_rdata[13] setup: model 45.2506, flat 46.1383, difference -0.8877 ns over 0.0615 ns

.. list-table:: Worst model minus flat slack by port group, run ``correlation_scan_rcx`` (ps)
   :header-rows: 1

   * - Group
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
     - Verdict
   * - beam inputs
     - -27.8 (``beam_valid``)
     - +25.0 (``beam_valid``)
     - -21.3 (``beam_valid``)
     - +19.1 (``beam_valid``)
     - miss
   * - cable outputs
     - -1.4
     - -0.1
     - -1.3
     - -0.1
     - pass
   * - ``cable_ready``
     - -1.6
     - +1.4
     - -0.7
     - +0.6
     - pass
   * - register inputs
     - -4.2
     - +1.2
     - -2.8
     - +0.5
     - pass
   * - register outputs
     - -2,350.9 (``reg_rdata[13]``)
     - -0.2
     - -887.7 (``reg_rdata[13]``)
     - -0.1
     - miss
   * - stop acknowledges
     - -1.3
     - -0.1
     - -1.2
     - -0.1
     - pass

Outside the two ports every difference is within 5 ps. Run ``correlation_rel10`` (``make LAYOUT_DIR=build/rel10 model-correlation`` on the release 1.0 layout and views, 10 s for both corners) missed on the same two ports and passed on every other: ``beam_valid`` hold was 27.0 ps (slow) and 21.0 ps (fast) optimistic, and the ``reg_rdata[13]`` setup slack 2,283.6 ps and 859.1 ps pessimistic.

The mean arrivals that both runs used are below. They are the flat run's own, on the views' parasitics and with no driving cell on the clock pins, so they differ from the sign-off table of the integration notes by up to 0.09 ns. They do not enter the comparison, which uses the same numbers in both runs.

.. list-table:: Mean register arrival measured by the flat run, run ``correlation_scan_rcx`` (ns)
   :header-rows: 1

   * - Clock
     - Slow
     - Fast
   * - ``cclk``
     - 2.312
     - 1.050
   * - ``sclk``
     - 1.462
     - 0.653
   * - ``lclk``
     - 1.243
     - 0.555
   * - ``pclk``
     - 1.765
     - 0.792

``beam_valid``
^^^^^^^^^^^^^^

The pin of ``beam_valid`` carries a long wire inside the block (0.153 pF on the slow timing view's pin in both layouts), because its first buffer, which repair put there at global placement, stands 1.3 mm east of the pin. The chip register in the test top drives it directly. The view gives that load as a lumped pin capacitance, so the chip register sees all of it. In the flat run the driver sees the wire's resistance and an effective load below the total, so its output switches sooner::

    flat   0.1530    0.7863    0.7962    2.1787 v launch_beam_valid/Q (sg13g2_dfrbpq_1)
    model  0.1530    0.7705    0.8383    2.2208 v launch_beam_valid/Q (sg13g2_dfrbpq_1)

The late side loses 30 ps of setup slack with the view, which is safe. On the early side the same effect makes the view's arrival late, and its hold slack is 27 ps (slow) and 21 ps (fast) above the flat run's. The view is therefore optimistic for hold where a weak chip cell drives this pin. The budgets assume an ``sg13g2_buf_4`` on every input, and an ``sg13g2_dfrbpq_1`` is far weaker. The correlation was not repeated with a stronger chip driver.

Two faults of the test top showed on the beam inputs during development and were fixed before this run. Without the port nets joined to the chip registers, the flat run lost the wire of this net and its hold optimism looked twice as large. With one data input shared by all launch registers, the router timed ``beam_valid``, ``beam_firing_start`` and ``beam_ensemble_start`` as switching together where they meet in one gate, and those ports missed by tens of picoseconds on setup and hold. Those development sessions were not kept as runs.

``reg_rdata[13]``
^^^^^^^^^^^^^^^^^

On the release 1.0 layout ``reg_rdata[13]`` leaves its register through a chain of nine buffers and inverters, which gives the longest clock-to-output path of the block (7.27 ns at the slow corner in the flat run). The view's late clock-to-output arc of that pin is 9.10 ns at its smallest load (2.6 fF, before the 5% late derate), against 6.93 ns for the same path in the flat run before derate, with the chip register's 3.5 fF on the pin. The view's early arc agrees with the flat run to 0.4 ps. The late arc is wrong by about 2.2 ns at the slow corner and 0.86 ns at the fast corner, in the safe direction. No other pin of the view shows it. The 1.1 view has the same arcs within 5 ps (9.40 ns at the smallest load in its second late table), and the error grew to 2.35 ns and 0.89 ns. The cause lies in the model writer and was not found. The pin has more than 40 ns of setup slack at the chip, so the error costs nothing there, but a view on a later layout must be checked for it again.

Release 1.2
-----------

From layout ``cg2`` on, the ``beam_valid`` input buffer is placed beside its pin before the clock tree is built (about 26 um away), so the long wire to its loads lies behind it and the pin carries 6.2 fF in both views. Run ``correlation_cg3`` (``make views model-correlation`` on layout ``cg3``, the layout of release 1.2, 80 s) met the acceptance on every port at both corners and exited 0::

    slow   beam_inputs            -2.6 beam_firing_start        +1.2 beam_rf[12]          pass
    slow   register_outputs       -1.3 reg_rdata[12]            -0.1 reg_rdata[0]         pass
    fast   register_inputs        -2.8 reg_addr[2]              +0.5 reg_addr[2]          pass
    model correlation: every port within the acceptance

The late arc of ``reg_rdata[13]`` no longer stands out on this layout, and no pin's setup differs by more than 3.4 ps. Its cause on the earlier layouts was not found, so a view on a later layout must still be checked for it. ``make model-correlation`` is no longer a listed miss in CI.

What was not checked
--------------------

The scan ports, the reset pins and the stop requests were not compared. The chip-side wires are ideal, and the chip registers' clocks are ideal at the mean arrival, so the correlation says nothing about a chip tree's own skew. The flat run has no coupling, as the views' SPEF is timed with couplings to ground.
