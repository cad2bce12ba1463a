Timing model correlation
========================

The block's timing views stand in for the routed block at the chip top. This record compares them with the routed block itself, at each corner, on every synchronous port, so that the chip knows how far the views can be trusted at its boundary. The figures are from the release 1.0 layout (layout run ``release``, sign-off run ``release2``) and will be replaced on the next layout.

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

The chip registers are clocked as the chip tree is asked to balance them (see the integration notes, section Balancing at the chip top). Each gets an ideal clock latency equal to the mean arrival of its clock at the block's registers at that corner. The flat run measures that mean as the sign-off helper does (the midpoint of early and late arrival at each rising-edge register of the domain, averaged, with macros and clock gates left out) and writes it to ``mean_arrival_CORNER.tsv``, and the model run reads the same numbers.

A SPEF read for an instance keeps each port net on the block's net, so the chip register on the other side of a port is not joined to it and the wire of the port net is lost. The make file therefore writes every port net again as a net of the test top (``top_CORNER.spef``), with the chip register in place of the port node, and the flat run reads it after the block's SPEF. Every launch register also takes a data input of its own, because the router times two inputs of one gate that carry the same signal as switching together, which the model cannot know.

For every port and check the runs write the slack of the worst path through the port and its path delay, which is the data arrival at the endpoint measured from the launching clock edge (``flat_CORNER.tsv``, ``model_CORNER.tsv``). ``flow/correlation_compare.py`` compares them port by port.

Acceptance
----------

The acceptance was set before the runs. At each corner, for every port:

- the setup slack and the hold slack of the model run must lie within 20 ps, or within 2% of the flat run's path delay where that is larger, of the flat run's,
- the model's hold slack must be no more than 10 ps above the flat run's, so that the view is never optimistic for hold by more than that,
- the port must have a path in both runs, launched and captured on its own clock.

A port that is present in one run only, a line that cannot be read, or a path on another clock fails the comparison. ``make model-correlation-test`` runs the comparison on a bad pair of runs (``tests/cases/correlation_bad_*``) and passes only if it fails with exactly the failures listed in ``correlation_bad.expected``.
