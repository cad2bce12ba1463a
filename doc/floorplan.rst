Floorplan
=========

The block is a strip of 5,443.20 by 1,088.64 um (5.00:1). The eight ensemble memories stand in two rows along the long edges, packed against the east end, and the two output FIFO macros sit in the south-west corner. The middle band between the rows holds the core domain, and the macro-free west region holds the sample, link and register domains with the clock controls. The sample domain is held in a placement region along the north edge of the west region. Beam pins are on the north edge of the west region, cable pins on the south edge beside the output FIFO, and the register port, core clock and stop handshakes on the west edge.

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
   * - utilization after detailed placement (layout ``l21``)
     - 58.1%
   * - utilization after routing (layout ``l21``)
     - 62.1%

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
     - memory wrappers, dispatcher, basis registers, engines, input FIFO read pointers
   * - west region
     - 2,104.96 wide west of the rows' halos
     - sample region along the north edge, below it the register file, packer, clock controls and engines that spill west
   * - cable channel
     - 673.98 between the halos of the output FIFO and the south row
     - cable interface, output FIFO read side

The placer works on about 3.89 mm2 of rows outside the halos, at 61.7% after detailed placement in layout ``l21``.

Sample region
-------------

The sample domain is placed in a region along the north edge of the west region, under the beam pins and the ``sclk`` pin in the north-west corner. It holds the demodulators, the oscillator, the firing sequencer, the sample side of the configuration, the sample clock controller and the sample side of the input FIFO with its storage (eight entries of 157 bits). Placed freely, the whole domain went east to the input FIFO's reader in the middle band, with nine in ten of its registers between x = 4.1 and 5.2 mm, and the sample tree crossed most of the block from its root gate.

The region's cells are found by query once the scan flops are in: every register clocked by ``sclk``, the logic in their fan-in, the logic in their fan-out up to the next registers, and every cell of ``u_sample_clock``. The fan-out brings in the read multiplexer of the input FIFO, so 157 bits leave the region instead of 1,256. The core registers that take the read data (``u_core_domain.u_tracker.entry``) are not in the region, so the core clock carries the data east.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - synthesized area of the sample registers and the logic that feeds them (layout ``l21``)
     - 0.395 mm2
   * - region (die coordinates)
     - x from 20.16 to 2,125.12 um, y from 680.40 to 1,065.96 um (102 rows)
   * - region area
     - 0.812 mm2
   * - region cells after global placement, with scan flops and repair buffers (layout ``l21``)
     - 27,942 cells, 0.487 mm2 (60.0%)

The region is twice the synthesized area, so that scan flops and repair buffers bring it near the block's 62%. The row count is held at 102 from release 1.2 on, so that the west pins below the region keep their places, as long as the synthesized area fills at most 52% of the region. In layout ``l21`` that area fills 48.7% of the region. Its east edge is the halo of the westmost north memory, and it leaves 418 um of the west region between it and the output FIFO's halo.

The placer keeps every cell that is not in a region's group out of that region, and the tree builder's buffers join no group. With the region kept through the tree stage, the sample tree's buffers were legalized outside it and its wire doubled. The region is therefore removed at the end of detailed placement, once its cells are legal, and the tree and later repair place their cells freely.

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
     - pin centres at y from 266.28 to 676.62, between the output FIFO's halo and the sample region
   * - east
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 18
     - y between the halos of the two rows

The west pins keep below the sample region, so that the root gate of the core clock, which stands at its pin, is not inside it. The register domain then stays on the west edge below the region as well. The cable pins are kept to the west end of the channel. Spread over the whole channel, they left the cable registers between the FIFO read port and pins up to 800 um away, and the output slew reached 2.0 ns.

The root clock gate of each domain stands at the core edge facing its clock pin, so that each tree starts at its pin. The gates are placed there at the start of detailed placement and held for the tree builder, which would otherwise pull them back to their sinks. The floorplan and routed layout checks fail a gate more than 60 um from its pin.

Spare cells
-----------

The base layers hold spare gates and flops, so that a later functional fix can be made by metal layers alone. The mix follows what a fix of control logic needs: two-input NAND and NOR gates for any function, AND-OR-invert and OR-AND-invert gates to merge a term into an existing condition, a multiplexer for a held value or a bypass, inverters and buffers at two drives for polarity and load, a delay cell to mend hold on a rewired path, and a reset flop of the kind that synthesis maps every register to.

.. list-table::
   :header-rows: 1

   * - Cell
     - Use
     - Full cluster
     - Gate cluster
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - two-input logic
     - 1 each
     - 1 each
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - AND-OR and OR-AND terms
     - 1 each
     - 1 each
   * - ``sg13g2_mux2_1``
     - selection, held values
     - 1
     - 1
   * - ``sg13g2_inv_1``, ``sg13g2_buf_1``
     - polarity, small loads
     - 1 each
     - 1 each
   * - ``sg13g2_inv_4``, ``sg13g2_buf_4``
     - larger loads
     - 1 each
     -
   * - ``sg13g2_dlygate4sd3_1``
     - hold
     - 1
     -
   * - ``sg13g2_dfrbpq_1``
     - register with asynchronous reset
     - 1
     -
   * - ``sg13g2_tielo``
     - inputs held low, eight pins to a cell
     - 3
     - 2

The spares stage runs after global placement (``flow/spares.tcl``, with the plan in ``flow/spare_plan.py``). Full clusters stand on a regular grid over the whole core, 29 columns by 6 rows at a pitch of 186.3 by 173.9 um, so that the farthest point of a grid cell is 127 um from its nearest cluster. A grid point that falls within a quarter pitch inside a macro halo moves to the halo's edge, so that the registers along the macro keep a cluster near them, and other grid points inside a macro or its halo are dropped. Between the grid points, gate clusters are added over the control logic, where most fixes land: the dispatcher, the ensemble tracker, the packer, the register file and the control of both FIFOs, each taken as the box of the central 80% of its registers. The input FIFO's storage does not count as control. A register that is still more than 125 um from a full cluster gets one at its own place, or at the nearest free site where global placement left it over a macro or its halo. Each cluster's region is the clock domain of most registers within 150 um, and clusters inside the sample region join its group, so that legalization keeps them there.

The beam pins stand on the north edge above the sample region, and their wires drop to the input registers within about 40 um of the core edge. The strip of 45 um along that edge, over the pins' span and 10 um beyond, carries no spares, so that the beam data keeps its straight path from the pins. The memory channels carry none either, because they lie inside the macro halos.

Spare gates and tie cells are held by dont_touch. Spare flops are left free, because a held flop stops the tree builder, and with their clock pin tied low they join no tree. They are placed after the scan chains are stitched, so they are on no chain, and the scan check counts them apart. Each spare's inputs are tied low. A fix moves a spare's pins to its own nets, and a spare flop's clock to a leaf of its domain's tree.

.. list-table::
   :header-rows: 1

   * - Item
     - Value (layout ``l21``)
   * - clusters: grid, gate clusters over control logic, added at a register
     - 133, 29 (register file 16, dispatcher 7, tracker 5, packer 1), 23
   * - clusters by region: core, sample, link, register
     - 119, 30, 3, 33
   * - spare cells, tie cells included
     - 2,445 (1,919 gates and flops, 526 tie cells)
   * - spare area
     - 29,718 um2, 1.16% of the routed standard-cell area
   * - farthest register from a spare of each kind, routed
     - 130.8 um (``sg13g2_mux2_1``), against 150 um
   * - median distance, full-cluster kinds and gate kinds
     - 66.2 to 66.6 um, 60.6 to 60.9 um

The stage writes ``reports/spares.tsv`` with the name, cell, place, region and cluster of every spare, which the ECO stage reads. The routed layout check fails a register more than 150 um from a spare of any kind.

Revision straps
---------------

The low byte of ``ID`` is the revision. Each bit comes from a strap of one ``sg13g2_tiehi`` and one ``sg13g2_tielo`` (``u_register_file.u_revision_bit0`` to ``bit7``, cells ``u_high`` and ``u_low``), and the bit's net is on the cell that gives its value. Synthesis keeps both cells of each strap, because they are written with dont_touch, and the floorplan stage holds them and their nets against tie repair. The spares stage leaves the used cell of each strap where global placement put it, beside the read logic of the register file, puts its partner on the next sites of the same row, and fixes both. A metal change can then move the bit's net to the other cell within 2 um. The stage writes ``reports/straps.tsv``.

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

The rails join TopMetal1 through a via stack at every crossing. TopMetal2 is left to the chip, and signals route on Metal2 to Metal5.

The grid was sized for the power of sign-off run ``final``, 129.4 mW at 1.2 V. With register clock gating the block draws 90.5 mW in sign-off run ``record13`` on layout ``cg3``, which is 75.5 mA in each net, and the figures below are for that run. The grid is unchanged, because the footprint is held. The static drop limit is 3% per rail, 36 mV. The chip's grid brings the current of every block from the bumps over TopMetal2, and its drop adds to the block's, so the block takes one third of the limit (12 mV on VDD and 12 mV on VSS) and leaves two thirds to the chip.

The current is not spread evenly. The core is cut into 50.4 um columns from its west edge, each holding one strap of each net, and every cell counts at its placement origin. Summed over a column, the power of run ``record13`` peaks at 1.36 mW, 1.6 times the mean. Summed over one column of one rail, with the half rows on both sides of the rail, it peaks at 100 uW, 16 times the mean. The figures below are taken at these peaks. The SRAMs draw through the Metal5 grid over them and count in their columns only. The current limits are the kit's DC current densities (``DCCURRENTDENSITY`` in the technology LEF). ``make grid-currents`` prints every figure of the table from a sign-off run folder (``SIGNOFF_RUN``) and the routed DEF (``DEF``), and on run ``final`` it gives the figures from which the grid was sized.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - current per net
     - 75.5 mA
     -
   * - straps per net
     - 108 (VDD), 107 (VSS)
     -
   * - current of one strap, mean and peak column
     - 0.70 mA, 1.13 mA
     - 33 mA (15 mA per um)
   * - resistance of one strap over the core height (1,043.28 um)
     - 9.96 ohm
     -
   * - drop along the peak strap, fed at both ends or at one end
     - 1.4 mV, 5.7 mV
     -
   * - resistance of one rail segment (50.4 um of Metal1)
     - 15.5 ohm
     -
   * - current of one rail segment, mean and peak
     - 5.1 uA, 83.4 uA
     -
   * - current at each end of the peak segment
     - 42 uA
     - 0.44 mA (1 mA per um)
   * - drop along the peak segment
     - 0.16 mV
     -
   * - resistance of one via stack, Metal1 to TopMetal1 (five cuts on Via1 to Via4, two on TopVia1)
     - 18 ohm
     -
   * - current per cut in the peak stack, Via1 to Via4 and TopVia1
     - 16.7 uA, 42 uA
     - 0.4 mA, 1.4 mA
   * - drop in the peak stack
     - 1.5 mV
     -
   * - drop of the block, straps held at the supply or fed at one end
     - 1.7 mV, 7.3 mV
     - 12 mV

Every current is a tenth of its limit or less, so the drop sets the sizes. The drop in the stacks and the current of each strap grow with the pitch, and the drop in the rails with its square. At a width of 2.2 um and a pitch of 50.4 um (105 sites) the block takes 7.3 mV of its 12 mV where the chip's TopMetal2 reaches a strap at one end only, and leaves a margin of 4.7 mV. At the 129.4 mW of run ``final``, drawn without clock gates, the same grid took 10.1 mV. At the lower power the share would be used up at a pitch of about 82 um, and straps of 1.64 um (the layer's minimum width) would give 9.2 mV.

The margin comes from the straps alone. Their peak column fell by a third with the power, but the peak rail segment did not fall, because it holds a 16-drive buffer of the core clock tree (58 uW of its 100 uW). The register clock gates hang on the leaves of that tree, so the buffers above them still switch every core cycle while the root gate is open, and the stacks and rails still take 1.7 mV at the peak.

The sign-off drop check holds every TopMetal1 strap at the supply over its whole length, so it measures the stacks and rails and leaves out the drop along the straps, which depends on where the chip's TopMetal2 crosses them. On the layout of run ``sample_region`` (126.9 mW) it reads 0.684 mV on VDD and 0.683 mV on VSS, 0.06% of the supply, below the 1.6 mV estimated there for the peak segment. Run ``final`` read 0.574 mV and 0.642 mV. Run ``record13`` did not run the drop check, so layout ``cg3`` has no reading.

The core mesh has no Metal5 straps, although the requirements' layer plan names Metal5 for the grid. Metal5 carries the grid over the SRAMs, whose supply pins on Metal4 need it. In the core, Metal5 straps would have to join TopMetal1 at the crossings only, because a via stack from Metal5 down to the rail under each strap runs the whole core width and closes Metal2 to Metal4 to vertical routes across it. Joined in that way they run beside the rails without touching them, so no cell current passes through them. They would only tie the TopMetal1 straps together sideways, as the chip's TopMetal2 already does, and take Metal5 tracks from signals. Run ``metal5_straps`` tried such straps, 2.0 um wide between the rails at a 52.92 um pitch and joined to TopMetal1 only. At global routing they took 7.3% of the Metal5 resource and pushed Metal3 from 41.7% to 45.8% use, with six gcell edges over the adjusted capacity against four. The drop check read 0.627 mV on VDD and 0.948 mV on VSS on that layout, no lower than without them, so they were not kept.
