Root clock gates and the routed outline
=======================================

Run ``route_gate_pin`` took the netlist of commit bdbc856 from the floorplan to the GDS on the flow of commit 25ea08e (``make place route LAYOUT_DIR=build/layout_gate``). It closes two items of the earlier layouts: root clock gates away from their clock pins, and a routed utilization of 63.2% against 62%.

Root clock gates
----------------

In the layout of run ``next`` the root gates of the core and sample domains stood 2.2 mm and 3.9 mm east of their pins, not the 1.3 mm that the placed database showed. Global placement pulls each gate towards the registers it clocks, and the tree builder then moved the gates again, to the middle of their sinks, during ``clock_tree_synthesis``. Moving a gate before the tree was therefore not enough. The first trial of this run moved the gates in the tree stage and found them back at 2,255 um (core) and 3,962 um (sample) in the tree's database.

The detailed placement stage now puts each gate at the core edge facing its clock pin, legalizes it and sets it FIRM, which the tree builder respects. The clock controllers with their reset synchronizers stay where placement puts them, so the reset pins keep the wire that gave removal its margin in shift mode (the fault of run ``route_gate``).

.. list-table::
   :header-rows: 1

   * - Gate
     - Pin
     - ``next``, distance from pin (um)
     - ``route_gate_pin``, distance from pin (um)
   * - ``u_core_clock.u_gate.u_cell``
     - ``cclk``, west
     - 3,118.5
     - 19.6
   * - ``u_sample_clock.u_gate.u_cell``
     - ``sclk``, north
     - 4,277.7
     - 33.0
   * - ``u_link_clock.u_gate.u_cell``
     - ``lclk``, south
     - 973.3
     - 21.7
   * - ``u_register_clock.u_gate.u_cell``
     - ``pclk``, west
     - 1,038.0
     - 19.6

Distances are from the pin centre to the gate's origin, as the floorplan check measures them (``root_gate_*_um``). The figures for ``next`` were read from its final DEF by the same check.

The trees from the tree stage::

    [INFO CTS-0901]  Latency 2151.9 - 2371.5 ps, skew 219.6 ps, largest slew at a register 93.4 ps, wire 262719 um
    [INFO CTS-0901]  Latency 2507.6 - 2581.1 ps, skew 73.5 ps, largest slew at a register 92.5 ps, wire 86509 um
    [INFO CTS-0901]  Latency 995.7 - 1117.9 ps, skew 122.2 ps, largest slew at a register 71.4 ps, wire 7730 um
    [INFO CTS-0901]  Latency 1551.3 - 1618.1 ps, skew 66.8 ps, largest slew at a register 92.7 ps, wire 67477 um

for ``cclk``, ``sclk``, ``lclk`` and ``pclk``. The sample tree now starts in the north-west corner and reaches the input FIFO's sample-domain registers at the read side, about 3.9 mm east, so its insertion delay is the closest to its limit.

Outline
-------

The outline had been sized from a slow-corner trial of the tree stage, which left out hold buffers for the fast corner and repair at global route. It is now sized from the routed cell area of run ``route_ports`` (doc/floorplan.rst): 276 rows of 11,256 sites, a die of 5,443.20 by 1,088.64 um. The placed range of the floorplan check moved to 57% to 60%, and a routed mode of the same check holds the final DEF to 61% to 62.5% and the gates to 60 um from their pins.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``next``
     - ``route_gate_pin``
   * - utilization, placed / routed
     - 60.4% / 63.2%
     - 58.8% / 61.6%
   * - setup slack ``cclk``, slow, sign-off (ns)
     - 1.055
     - 1.239 (run ``gate_quick``)
   * - hold slack, fast, sign-off (ns)
     - 0.069
     - 0.057 (run ``gate_quick``)
   * - insertion delay, slow: ``cclk``, ``sclk``, ``lclk``, ``pclk`` (ns)
     - 2.508, 2.357, 1.186, 1.586
     - 2.404, 2.634, 1.187, 1.646
   * - skew, slow: ``cclk``, ``sclk``, ``lclk``, ``pclk`` (ns)
     - 0.307, 0.071, 0.169, 0.061
     - 0.325, 0.280, 0.157, 0.136
   * - router violations, antenna faults
     - 0, 0
     - 0, 0

Insertion delay and skew come from ``make check_clocks`` (both modes give the same figures), sign-off slack from ``signoff run --only slack,electrical,clocks`` on the final DEF (run ``gate_quick``), which passed all three checks. Global routing left three gcell edges one track over the adjusted capacity, all with free tracks, in the channel mouth at (4377.6, 748.8) um, and detailed routing ended with no violation.

The sample clock's insertion delay is 2.634 ns at the slow corner against 2.7 ns, the thinnest clock margin of the block.
