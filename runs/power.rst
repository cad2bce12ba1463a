Power on the sustained workload
===============================

The sign-off power check simulates the routed netlist on the testbench's ``workload`` run (one ensemble of 16 firings with four bases, cable always ready) and computes power with the run's activity and the extracted parasitics at the typical corner, in functional mode. Release 1.1 drew 125.9 mW there (release run ``release12``). The figure must fall to 100.0 mW or less with the function, the clocks, the workload and the footprint held. The testbench, its vectors and the power settings of the sign-off configuration are locked and unchanged.

The tables below come from ``make power-breakdown``, which sums the power check's per-instance table by hierarchy and traces the clock trees and register clock gates from the clock ports. Its unit rows add up to ``power_mw`` exactly, and ``make power-breakdown-test`` shows it failing on a bad run folder. Synthesis flattens every combinational cell out of the hierarchy, so the unit rows hold flops, SRAM wrappers and root gates, and the synthesized logic stands in rows of its own.

Where the power goes in release 1.1
-----------------------------------

.. list-table:: Power by kind (mW), before and after clock gating
   :header-rows: 1

   * - Figure
     - Release 1.1 (``release12``)
     - Clock gating (``cg1``)
     - Release 1.2 layout (``record13``)
   * - ``power_mw``
     - 125.861
     - 91.428
     - 90.544
   * - ``clock_power_mw``
     - 31.972
     - 28.779
     - 27.962
   * - ``sequential_power_mw``
     - 88.314
     - 57.033
     - 57.022
   * - ``combinational_power_mw``
     - 5.444
     - 5.486
     - 5.429
   * - ``macro_power_mw``
     - 0.131
     - 0.131
     - 0.131
   * - ``internal_power_mw``
     - 103.481
     - 72.521
     - 71.807
   * - ``switching_power_mw``
     - 22.345
     - 18.871
     - 18.701
   * - ``leakage_power_mw``
     - 0.035
     - 0.036
     - 0.036

Registers take 70% of the power and the clock trees 25%, while the logic between registers takes 4%. A flop of the core domain draws about 5 uW from its clock pin alone at 127.5 MHz, whether or not its data changes. Of the 21,988 flops, 14,841 change state in fewer than 1% of their clock cycles, and these take 55.9 mW of the 88.3 mW of register power.

.. list-table:: Power by unit (mW), before and after clock gating
   :header-rows: 1

   * - Unit
     - ``release12``
     - ``cg1``
     - ``record13``
   * - filter engines 0, 1, 2 (each)
     - 14.76
     - 7.01
     - 7.01
   * - shared basis registers
     - 14.54
     - 14.47
     - 14.51
   * - engine array, rest
     - 0.77
     - 0.21
     - 0.21
   * - dispatcher
     - 1.25
     - 1.25
     - 1.24
   * - ensemble tracker
     - 1.31
     - 1.03
     - 1.03
   * - packer
     - 0.84
     - 0.02
     - 0.02
   * - ensemble memories with their eight SRAMs (each beam)
     - 1.94
     - 1.93
     - 1.93
   * - input FIFO
     - 1.97
     - 1.95
     - 1.95
   * - output FIFO with its two SRAMs
     - 1.50
     - 0.96
     - 0.96
   * - demodulator with integrator-comb filter (each beam)
     - 0.98
     - 0.97
     - 0.97
   * - oscillator
     - 0.14
     - 0.14
     - 0.14
   * - sample domain, rest
     - 0.98
     - 0.99
     - 0.98
   * - register file
     - 2.86
     - 2.86
     - 2.86
   * - configuration receivers (core, sample)
     - 6.06, 0.07
     - 0.31, 0.07
     - 0.27, 0.07
   * - clock tree ``cclk`` (buffers and root gate)
     - 27.69
     - 22.62
     - 21.80
   * - clock trees ``sclk``, ``lclk``, ``pclk``
     - 2.69, 0.43, 1.16
     - 2.60, 0.41, 1.10
     - 2.60, 0.42, 1.08
   * - register clock gates (``cclk``)
     - 0
     - 2.06
     - 2.06
   * - clock control, cable interface
     - 0.25
     - 0.25
     - 0.25
   * - synthesized logic outside the hierarchy
     - 3.87
     - 3.90
     - 3.91
   * - repair, hold and port buffers
     - 1.57
     - 1.59
     - 1.52

The eight ensemble SRAM macros together draw 0.12 mW and the two output FIFO macros 0.01 mW by the kit's typical model. The SRAM rows are almost entirely the wrappers' pin and capture registers.

Activity of the workload
------------------------

runs/power_profile.rst counts the work of each block over the workload on the RTL (``make power-profile``). The run lasts 112,501 core cycles. Each engine issues in 9.7% of them and holds no gate in 90%, because the ensemble takes about 820 us to arrive. Each ensemble SRAM is enabled in 1.37% of the cycles (0.46% reads, 0.91% writes), and never without an access. The packer works in 1.7% of the cycles and the output FIFO is written in 1.4%. The demodulators take a sample in 92.8% of the sample clock's cycles.

Plan
----

The breakdown and the profile point at clock power of registers that hold their value. Each measure was estimated before it was built.

.. list-table:: Measures
   :header-rows: 1

   * - Measure
     - Power in reach
     - Cost
     - Decision
   * - Clock gates inferred by synthesis from register enables (engine operands, accumulators and sample buffers, configuration copy, packer, result and FIFO write registers)
     - about 30 mW of the quiet flops behind enables, less the gates' own power
     - one gate level in the clock (about 0.25 ns of insertion), enable paths timed at the gate, scan_en to every gate, equivalence with hints; the enable multiplexers go, so cells and area fall
     - built
   * - Basis coefficients held still and read through a multiplexer by the phase, in place of a ring that turns every cycle (RTL)
     - up to 13 mW (2,048 flops clocked every cycle)
     - 128 sixteen-way multiplexers (about 1% of cell area), an RTL change after freeze with new mutants
     - not built, as the first measure meets the target
   * - SRAM data and mask pin registers loaded only on a write (RTL)
     - up to 7 mW (1,024 flops, writes in 0.9% of cycles)
     - an enable on 128 macro inputs a SRAM, an RTL change after freeze
     - not built, as above
   * - SRAM enables only on accesses
     - none: the profile shows no enable without an access
     - none
     - not needed
   * - Operand isolation of the engines' multipliers
     - under 2 mW (the engines' logic draws 0.6 mW each)
     - gates on every multiplier input and a longer path
     - not built
   * - Demodulators held while their beam has no firing
     - under 1 mW (they take a sample in 93% of sample cycles)
     - control in the sample domain
     - not built

Synthesis left the register file, the input FIFO storage and the sample domain ungated. It reports 685 enable bits as late or untimed, and the remaining ones were not offered a gate; the cause within synthesis was not established. Together these blocks draw about 10 mW.

Clock gating
------------

Synthesis turns each register enable into a ``sg13g2_slgcp_1`` gate ahead of its registers, at up to eight registers a gate. It gates an enable only where every input that reaches the registers' clear or enable logic is timed. The reset pins reach every clear pin through the synchronizers, and ``test_mode`` through their test bypass, so synthesis reads its own constraints (``constraints/synth/tambourin.sdc``), which time those pins from their domain's clock in place of the functional bound. Without them synthesis built no gate at all. Layout and sign-off read the functional constraints unchanged.

Synthesis ties each gate's test enable low, and the scan swap joins it to ``scan_en``, so that every gate is open in shift and every flop shifts. In capture the functional enable acts. The tree builder treats the gates as tree elements, and the project's clock check reads every register and macro clock pin through them.

.. list-table:: Costs measured on layout runs ``cg1`` and ``cg3`` (flow figures and the project's clock check) and their sign-off runs ``cg1`` and ``record13``
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ``cg1``
     - ``cg3``
   * - synthesized cells
     - 127,297
     - 113,968
     - 113,968
   * - register clock gates
     - 0
     - 1,047 over 6,072 flops
     - 1,047 over 6,072 flops
   * - ``cclk`` tree buffers
     - 2,138
     - 3,494
     - 3,328
   * - ``cclk`` insertion delay, slow (limit 3.0 ns)
     - 2.631 ns
     - 2.919 ns
     - 2.972 ns
   * - ``cclk`` skew, slow (limit 0.6 ns)
     - 0.278 ns
     - 0.355 ns
     - 0.373 ns
   * - routed utilization
     - 62.26%
     - 61.6%
     - 61.43%
   * - worst enable slack at a register clock gate, slow
     - none
     - not reported
     - +1.304 ns
   * - sign-off setup, slow
     - +0.450 ns
     - +0.312 ns
     - +0.3195 ns
   * - sign-off hold, fast
     - +0.135 ns
     - +0.140 ns
     - +0.139 ns
   * - ``power_mw``
     - 125.861
     - 91.428
     - 90.544

Release run ``release14`` built layout ``cg3`` again byte for byte and measured the same 90.544 mW, 35.3 mW (28.1%) below release 1.1. Clock gating saved 34.4 mW (27.4%) on ``cg1``. The filter engines fell from 14.8 to 7.0 mW each and the core configuration copy from 6.1 to 0.3 mW, while the gates added 2.1 mW and the core tree lost 5.1 mW. The deeper core tree cost 0.29 ns of insertion delay and 0.14 ns of setup slack. The routed netlist of ``cg1`` is equivalent to the RTL with the gates in (``make equivalence``, hints from synthesis, gates taken as enables).

Two layout changes followed from reading ``cg1``. Its floorplan had derived 103 rows for the sample region from a synthesized sample area 0.25% larger, which moved 56 west pins by 0.4 to 3.8 um. The region now keeps release 1.1's 102 rows (50.0% filled by the synthesized area), and a footprint check in the routed layout check holds the die, every pin and the ten SRAMs to release 1.1's places (``flow/footprint.py``, seen to fail on ``cg1`` and on its bad case). The ``beam_valid`` input buffer is placed beside its pin (layout ``cg2`` onward), so that the model correlation meets its acceptance on every port. Layout ``cg3`` carries both and is the layout of release 1.2.

Each gate stands by its registers: the farthest register of a gate is 14.6 um away at the median and 130.7 um at most, and the worst enable path at the slow corner has 1.304 ns of slack (``build/layout/reports/clock_gates.txt``). ``make gate-enables`` traced the enable of every gate on layout ``cg3`` to its start points: all 12,825 are registers on the gate's own clock, so no enable comes from another domain (run ``gate_enables``, after the release run; its test, which relabels one gate's clock, was seen to fail that gate). The sign-off crossings check passed on the same netlist. The core insertion delay of 2.972 ns leaves 28 ps to its 3.0 ns target, the thinnest margin of the block. The latest sinks are spread over the whole tree (engine registers behind gates and ungated synchronizers of the input FIFO at 2.94 to 2.97 ns), because the tree builder balances every branch to the gated ones. Setup at the slow corner is +0.3195 ns, 0.5 ps below release 1.0's +0.320 ns and 0.13 ns below release 1.1's. The worst path runs from the dispatcher's staged beam select to its load register, as in release 1.1, and its slack moves with placement: layout ``cg2``, with the same gates and tree settings, had +0.533 ns at sign-off.

The gates come from synthesis, not from the RTL, so the mutants of the sign-off command change no power logic. The gate cell itself has a unit testbench (``tests/power/clock_gate_edges_tb.sv``) that counts gated clock edges, and it was seen to fail on a gate without its latch.

Power grid
----------

The grid is sized from the current per strap and rail segment, and ``make grid-currents`` redid that derivation for run ``record13`` (doc/floorplan.rst, section Power grid, and runs/power_grid.rst). At 75.5 mA per net the block drops 7.3 mV of its 12 mV share with its straps fed at one end, against 10.1 mV at release 1.0's power, so the grid keeps its sizes. The peak rail segment did not fall, because a core clock-tree buffer above the register clock gates draws most of it and still switches every cycle.
