Floorplan
=========

The block is a strip of 5,443.20 by 1,088.64 um (5.00:1). The eight ensemble memories stand in two rows along the long edges, packed against the east end, and the two output FIFO macros sit in the south-west corner. The middle band between the rows holds the core domain, and the macro-free west region holds the sample, link and register domains with the clock controls. Beam pins are on the north edge of the west region, cable pins on the south edge beside the output FIFO, and the register port, core clock and stop handshakes on the west edge.

The outline numbers are held once, in ``flow/outline.py``. The floorplan stage, the macro and pin planner and the floorplan and routed layout checks all read them from there.

Outline
-------

The outline follows from the measured cell area of the synthesized netlist, the growth through scan, placement, the clock tree and repair, and the utilization target of 62% on the routed layout. Utilization is placed standard-cell area (buffers, clock tree, antenna diodes and scan included, fill and decap excluded) over core area less macro area, as the floorplan check measures it.

.. list-table::
   :header-rows: 1

   * - Step
     - Standard cells
     - Area (um2)
   * - synthesis
     - 126,873
     - 2,041,946
   * - synthesis buffers removed at the floorplan
     - 118,042
     - 1,957,291
   * - scan swap (21,903 flops, 49.0 to 63.5 um2 each)
     - 118,042
     - 2,275,218
   * - global placement with buffer trees
     - 138,953
     - 2,426,749
   * - detailed placement with repair
     - 139,110
     - 2,433,562
   * - clock tree, setup and hold repair (trial run)
     - 143,595
     - 2,493,454
   * - clock tree, repair and routing (run ``route_ports``, previous outline)
     - not recorded
     - 2,544,854

Placement adds 7.0% to the scan netlist, and the clock tree, hold repair and repair at global route another 4.6%. The first outline was sized from a trial of the tree stage at the slow corner alone, which left out hold buffers for the fast corner and repair after routing, and its routed utilization came out at 63.2%. The outline is now sized from the routed cell area of that run.

At 62% the routed 2.545 mm2 of cells need 4.105 mm2 of free core. The macros take 1.502 mm2 (eight of 784.48 by 191.34 um and two of 685.49 by 219.77 um), so the core must be 5.607 mm2. A 5:1 die with 20 um margins gives a core about 1,043 um high. The core is built from whole rows (3.78 um) and sites (0.48 um), and its corner is 20 um from the die corner rounded up to that grid, which makes the margins 20.16 um in x and 22.68 um in y. The next whole row and the width that keeps 5:1 give a little margin.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - core
     - 11,256 sites by 276 rows, 5,402.88 by 1,043.28 um (5.637 mm2)
   * - core origin
     - (20.16, 22.68) um
   * - die
     - 5,443.20 by 1,088.64 um (5.926 mm2)
   * - free core (core less macros)
     - 4.134 mm2
   * - utilization after detailed placement (run ``route_gate_pin``)
     - 58.8%
   * - utilization after routing (run ``route_gate_pin``)
     - 61.6%

The requirements estimated 4.8 mm2 with 1.9 mm2 of cells. The netlist has 2.04 mm2 of cells before scan, and scan alone adds 0.32 mm2, so the die is 23% larger than that estimate. The floorplan check fails when the placed utilization leaves the range 57% to 60%, which keeps the final figure near 62% for a tree and repair of the measured size, and the routed layout check fails outside 61% to 62.5%. A netlist that grows or shrinks by more than about 2% needs a new outline.

Macro rows and channels
-----------------------

Every macro has a 20 um halo, so two neighbours are 40 um apart and the channel between them is filled by their halos. The channels carry soft placement blockages. Positions below are in core coordinates.

.. list-table::
   :header-rows: 1

   * - Macros
     - Orientation
     - x (um)
     - y (um)
   * - ensemble memories of beams 0 to 3, north row
     - R0, pins facing south
     - 2,124.96, 2,949.44, 3,773.92, 4,598.40
     - 851.94 (top edge on the core edge)
   * - ensemble memories of beams 0 to 3, south row
     - MX, pins facing north
     - as the north row
     - 0
   * - output FIFO macros 0 and 1
     - MX, pins facing north
     - 0, 725.49
     - 0

The rows are right-aligned. The east macro ends 20 um (one halo) from the core edge, so no sliver of rows is left there, and each column is one macro width plus a 40 um channel (824.48 um) west of the next. Both macros of a beam stand at the same x, facing each other across the middle band.

.. list-table::
   :header-rows: 1

   * - Region
     - Size (um)
     - Contents
   * - middle band
     - 660.60 high between the rows, 620.60 inside the halos, 3,277.92 long under the rows
     - memory wrappers, dispatcher, basis registers, engines, input FIFO read side
   * - west region
     - 2,104.96 wide west of the rows' halos
     - demodulators and oscillator, input FIFO write side, register file, packer, clock controls, engines that spill west
   * - cable channel
     - 673.98 between the halos of the output FIFO and the south row
     - cable interface, output FIFO read side

The placer works on about 3.90 mm2 of rows outside the halos, at 62.3% after detailed placement.

Pin sides
---------

Signal pins are 0.30 by 2.00 um on Metal4 on the north and south edges and on Metal3 on the west and east edges, placed on the 0.48 and 0.42 um track pitches.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Span (die x or y, um)
   * - north
     - ``sclk``, ``sclk_rst_n``, beam valid and markers, ``beam_rf[55:0]``
     - 61
     - pin centres at x from 57.12 to 2,108.16, west of the north row's halo
   * - south
     - ``cable_data[15:0]``, ``cable_valid``, ``cable_ready``, ``lclk``, ``lclk_rst_n``
     - 20
     - pin centres at x from 1,456.32 to 1,647.84, at the west end of the cable channel
   * - west
     - register port, ``pclk``, ``pclk_rst_n``, ``cclk``, ``cclk_rst_n``, every stop request and acknowledge
     - 56
     - pin centres at y from 269.64 to 1,039.08, above the output FIFO's halo
   * - east
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 18
     - y between the halos of the two rows

The cable pins are kept to the west end of the channel. Spread over the whole channel, they left the cable registers between the FIFO read port and pins up to 800 um away, and the output slew reached 2.0 ns.

The root clock gate of each domain stands at the core edge facing its clock pin, so that each tree starts at its pin. The gates are placed there at the start of detailed placement and held for the tree builder, which would otherwise pull them back to their sinks. The floorplan and routed layout checks fail a gate more than 60 um from its pin.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Use
   * - Metal1
     - 0.44 um rails along the rows
     - cell supply
   * - TopMetal1
     - vertical straps 2.2 um wide, VDD and VSS at a 50.4 um pitch from x = 10 um in the core
     - core mesh and the block's supply pins
   * - Metal5
     - horizontal straps 2.0 um wide at a 16 um pitch over each SRAM, 10 um halo
     - crossing the SRAMs' Metal4 supply pins, joined to TopMetal1

The rails join TopMetal1 through a via stack at every crossing. The core has no Metal5 straps. Each one lay on a rail of its own net, and the via stack that joined them ran the whole core width and closed Metal2 to Metal4 to vertical routes across it. TopMetal2 is left to the chip, and signals route on Metal2 to Metal5.
