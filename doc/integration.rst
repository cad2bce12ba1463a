Tambourin-DPP integration notes
===============================

The block ``tambourin`` is a hard macro in IHP SG13G2, placed on the chip between the subaperture beamformer and the cable serializer. It has four mutually asynchronous clock domains, each with its own clock, reset and stop handshake. Every clock pin feeds a root clock gate placed within a few tens of micrometres of the pin, and the whole tree of the domain lies behind that gate. The supplies enter on TopMetal1 straps, which the chip feeds from TopMetal2. Port behaviour is given in the interface description and the function in the specification. The outline, macro rows and pin sides are given in the floorplan document.

Figures measured on a layout are kept in tables whose title names the run they come from, and they are replaced when the block is laid out again. Layout run ``l21`` is the routed layout of release 1.8, synthesized from the RTL of commit b2325d8 and laid out from that netlist with its spare cells and revision straps (see Spare cells and Revision straps). Its die, its 155 signal pins and its ten SRAMs are exactly at the places of release 1.1, which the routed layout check holds, and the supply straps of its abstract equal those of release 1.1. Every pin position given here is therefore also that of release 1.1. Sign-off run ``rec21`` ran the sign-off command's size, placement, grid, power, slack, routing, exception, constraint and clock checks on that layout, and all of them passed. Release run ``release23`` of release 1.8 rebuilt the same layout DEF and netlist byte for byte from a clean checkout. Releases 1.0 to 1.7 were laid out in runs ``release``, ``release12``, ``cg3``, ``l16``, ``l18``, ``l19`` and ``l20``. Release run ``release16`` rebuilt ``l16`` for release 1.4, release run ``release18`` rebuilt ``l18`` for release 1.5, release runs ``release19`` and ``release20`` rebuilt ``l19`` for release 1.6, and release runs ``release21`` and ``release22`` rebuilt ``l20`` for release 1.7.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Domain
     - Source on the chip
     - Period
     - Setup uncertainty
     - Side
   * - ``cclk``
     - core
     - core clock
     - 7.843 ns (127.5 MHz)
     - 0.236 ns
     - west
   * - ``sclk``
     - sample
     - beamformer
     - 25 ns (40 MHz)
     - 0.75 ns
     - north
   * - ``lclk``
     - link
     - serializer
     - 20 ns (50 MHz)
     - 0.6 ns
     - south
   * - ``pclk``
     - register
     - probe controller
     - 50 ns (20 MHz)
     - 1.5 ns
     - west

Hold uncertainty is 50 ps on every clock, and cells and wires carry 5% on-chip variation. In shift mode every clock runs at 50 ns with 1.5 ns setup uncertainty. The clocks are timed at a 50% duty cycle. Every register, memory and port of the block uses the rising edge only.

The clock pins must keep running. A domain is stopped through its stop handshake, which closes the root clock gate, and the logic that takes the stop request and wakes the domain runs on the ungated clock ahead of the gate.

Root clock gates
^^^^^^^^^^^^^^^^

Each clock pin drives one root buffer (``sg13g2_buf_16``) beside the pin. The buffer feeds the domain's root clock gate (``sg13g2_slgcp_1``) and a small ungated branch, which holds the clock controller, the synchronizers that wake the domain or flag a partner's reset and, in the sample domain, the beam input registers. This branch keeps running while the domain is stopped. The gate is fixed at the core edge facing its pin before the tree is built, so almost the whole insertion delay of the domain lies behind the gate. In ``test_mode`` the gate is held open by its test enable.

.. list-table:: Root clock gates, layout run ``l21`` (measured)
   :header-rows: 1

   * - Pin
     - Pin centre (die, um)
     - Gate
     - Gate origin (die, um)
     - Distance (um)
   * - ``cclk``
     - (1.00, 669.06)
     - ``u_core_clock.u_gate.u_cell``
     - (20.16, 669.06)
     - 19.2
   * - ``sclk``
     - (57.12, 1,087.64)
     - ``u_sample_clock.u_gate.u_cell``
     - (57.12, 1,054.62)
     - 33.0
   * - ``lclk``
     - (1,637.76, 1.00)
     - ``u_link_clock.u_gate.u_cell``
     - (1,637.76, 22.68)
     - 21.7
   * - ``pclk``
     - (1.00, 296.10)
     - ``u_register_clock.u_gate.u_cell``
     - (20.16, 294.84)
     - 20.4

Distances are taken along x plus along y, as the routed layout check measures them.

Register clock gates
^^^^^^^^^^^^^^^^^^^^

Synthesis turns the enables of core, sample and link registers into register clock gates (``sg13g2_slgcp_1``). Layout run ``l21`` has 1,285 of them, 1,058 in the core domain, 225 in the sample domain and 2 in the link domain, which drive three to six flops each and 7,438 flops in all. The sample domain's gates drive the input FIFO's storage, the queue of waiting starts and the write side's answer to a pointer request, and the link domain's gates drive the output FIFO's published read pointer (``u_output_fifo.read_published``). All but two lie inside their domain's tree behind its root clock gate. The remaining two are on the ungated branches. One drives the four ``u_input_fifo.read_answer`` flops, which answer a pointer request from the sample side even while the core is stopped, and the other the four ``u_input_fifo.write_answer`` flops, which answer a request from the core side even while the sample domain is stopped. The test enable of every register clock gate is driven from ``scan_en``, so every gate is open while shifting.

Each gate is placed near the flops it drives. In layout run ``l21`` the farthest load of a gate lies 14.2 um from it at median and 110.8 um at most (x plus y, centre to centre). The enables are timed like any register input, and the worst enable slack at the slow corner in functional mode is 1.483 ns, at ``clockgate$_56`` from the output FIFO's ``write_binary[1]``, in the final timing of the layout.

The register clock gates are not sinks of the tree. The clock check follows the clock through them and reads every register and macro clock pin behind them, so the sink counts below include the gated flops and their insertion delay includes the delay of the gate.

Insertion delay and skew
^^^^^^^^^^^^^^^^^^^^^^^^

Insertion delay is the latest arrival at any register or macro clock pin of the domain, from the clock pin. Skew is the larger of the spreads of the latest and of the earliest arrivals. The figures come from the clock check (``make check_clocks``), which reads the parasitics of the hand-off views at each corner. These are sign-off's extraction with the corner's capacitance scale (see Parasitics and constraints). Both modes give the same figures.

.. list-table:: Clock trees, layout run ``l21`` (measured)
   :header-rows: 1

   * - Clock
     - Sinks
     - Insertion delay, slow (ns)
     - Skew, slow (ns)
     - Insertion delay, fast (ns)
     - Skew, fast (ns)
     - Limits, insertion delay and skew (ns)
   * - ``cclk``
     - 14,295
     - 2.966
     - 0.320
     - 1.324
     - 0.137
     - 3.0 and 0.6
   * - ``sclk``
     - 4,246
     - 1.871
     - 0.141
     - 0.822
     - 0.066
     - 2.7 and 0.8
   * - ``lclk``
     - 320
     - 1.545
     - 0.201
     - 0.683
     - 0.082
     - 2.7 and 0.8
   * - ``pclk``
     - 3,349
     - 1.713
     - 0.050
     - 0.759
     - 0.056
     - 2.7 and 0.8

Balancing at the chip top
^^^^^^^^^^^^^^^^^^^^^^^^^

Port budgets are referenced to the mean clock arrival at the block's registers, not to the clock pin. The constraints take the register nearest that mean as the reference pin of every input and output delay. The chip tree therefore treats each clock pin as a sink whose own latency is the mean arrival below, and balances it against the partner's registers on the same clock: ``sclk`` against the beamformer, ``lclk`` against the serializer and ``pclk`` against the probe controller. Any difference between the partner's arrival and the block's mean, at either corner, is taken from the port budgets, so the balance must hold at the slow and the fast corner alike.

``cclk`` has no functional port, so its pin needs no balancing against other logic. In shift mode the core scan ports are timed against it like any other scan port. The four clocks are asynchronous to each other and need no balancing between them.

.. list-table:: Mean clock arrival, sign-off run ``rec21`` (measured, kit Liberty)
   :header-rows: 1

   * - Clock
     - Mean arrival, slow (ns)
     - Mean arrival, fast (ns)
     - Port registers
     - Largest offset of a port register from the mean, slow (ns)
   * - ``cclk``
     - 2.692
     - 1.196
     - 8
     - 0.053
   * - ``sclk``
     - 1.673
     - 0.738
     - 73
     - 0.095
   * - ``lclk``
     - 1.400
     - 0.619
     - 65
     - 0.033
   * - ``pclk``
     - 1.581
     - 0.694
     - 46
     - 0.015

The mean arrival is the midpoint of the earliest and latest arrival, averaged over the domain's registers, and it is the same in every mode. On layout ``l16`` the open flow platform's older Liberty, which sign-off read up to release 1.3 (run ``s16``), gave each mean 1 to 2 ps later. The sign-off command measures it with its own parasitics for each corner, so it does not follow exactly from the clock check's figures. The chip should take the mean from this table, because the port budgets use it.

Resets
------

Every reset pin is active low. Assertion is asynchronous and clears the domain at once. Release passes a two-stage synchronizer on the domain's gated clock, and a second one on the ungated clock for the clock controller, so the domain leaves reset on the second rising edge of its clock after the pin rises. A reset also reopens the domain's clock gate and lowers its stop acknowledge. While a domain is in reset, and in the first cycle after its release, its ports accept nothing.

In functional use a reset pin clears nothing but reset synchronizers. It clears both stages of its own domain's two synchronizers and, for the core, sample and link pins, both stages of the reset flags in their partner domains, which are built the same way. Every flag that a partner's reset sets or clears is read in its own domain only through a further two-stage synchronizer on that domain's clock, which ``make check-reset-flags`` checks. A domain that is stopped when a partner's reset arrives wakes at the third edge of its clock. The test bypass at each synchronizer's output is closed while ``test_mode`` is 0, so no functional register is cleared from the pin directly. A first stage takes a constant 1 and the second stage takes the first, so a release is resolved inside the synchronizers whatever its phase against any clock. The chip can therefore release a reset at any time and has no recovery or removal to meet at the pin. The block's constraints bound only the wire from the pin, inside the block. Because partner flags are cleared directly, every reset pin must be free of glitches. A reset must be held for four periods of the slowest clock among its own domain and its partners, with every clock running, so that every synchronizer on the far side of each crossing sees it.

.. list-table::
   :header-rows: 1

   * - Pin
     - Clears
     - Partners
     - Minimum length
     - What the partners see
   * - ``cclk_rst_n``
     - engines, gate queue, dispatcher, packer, input FIFO read side, output FIFO write side, both basis banks (to the defaults under number 0)
     - sample, link, register
     - 200 ns
     - The input FIFO is flushed. The link delivers every entry written before the reset, fills the open frame to 3,078 words and ends it with an invalid trailer, and the next frame carries the core-restart flag. The register domain offers the committed configuration again.
   * - ``sclk_rst_n``
     - beam input registers, oscillator, demodulators, input FIFO write side
     - core, register
     - 200 ns
     - The firing in progress is lost. Entries written before the reset are still used, and the core completes the interrupted ensemble's frame with every beam flagged incomplete. Data is dropped until the next ``beam_ensemble_start``. The register domain offers the committed configuration again.
   * - ``lclk_rst_n``
     - output FIFO read side, cable interface
     - core
     - 80 ns
     - The output FIFO is flushed and the frame in flight is dropped. The link discards words up to the next frame boundary, and the next header counts the frames lost.
   * - ``pclk_rst_n``
     - configuration registers (to their defaults), an access in progress (lost without an acknowledge)
     - sample, core
     - 200 ns
     - Nothing at their ports. Their active and pending configurations are kept.

.. list-table:: Synchronizers cleared by each reset pin, layout run ``l21`` (measured)
   :header-rows: 1

   * - Pin
     - Own domain
     - Partner reset flags (clock)
   * - ``cclk_rst_n``
     - ``u_core_clock.u_control_reset``, ``u_core_clock.u_domain_reset``
     - ``u_input_fifo.u_read_reset_flag`` (``sclk``), ``u_output_fifo.u_core_reset_flag`` (``lclk``), ``u_register_file.u_core_reset_flag`` (``pclk``)
   * - ``sclk_rst_n``
     - ``u_sample_clock.u_control_reset``, ``u_sample_clock.u_domain_reset``
     - ``u_input_fifo.u_write_reset_flag`` (``cclk``), ``u_register_file.u_sample_reset_flag`` (``pclk``)
   * - ``lclk_rst_n``
     - ``u_link_clock.u_control_reset``, ``u_link_clock.u_domain_reset``
     - ``u_output_fifo.u_link_reset_flag`` (``cclk``)
   * - ``pclk_rst_n``
     - ``u_register_clock.u_control_reset``, ``u_register_clock.u_domain_reset``
     -

The table comes from the trace of the routed netlist that runs before the timing views are written (see Timing views). Each pin reaches its synchronizers through buffers and inverters alone, and each of the 14 test bypass gates that the pins enter is closed by ``test_mode``. No data synchronizer is cleared from a pin directly. The input FIFO's four read-pointer synchronizers and its read-copy live flag synchronizer, on the sample side, have no reset at all, so that the write side's guard against overwriting an unread entry keeps its inputs through a sample reset.

The full effect of each reset is given in the Reset section of the specification. A register reset keeps the committed configuration while the sample or core domain holds its number, so a later reset of either partner is still followed by an offer. Commit numbers are not restarted, and the first commit after a register reset is numbered after the newest number that a partner holds. A ``COMMIT`` written right after the release waits four ``pclk`` cycles at the port while those numbers are read.

In ``test_mode`` each reset bypasses its synchronizer and reaches every register of its domain directly. The pin is then a synchronous input, timed against its own domain's clock with the budget given under Port budgets. The reset pins must therefore be driven from the tester's clock in step with the domain, or held high, whenever ``test_mode`` is 1.

Stop handshakes
---------------

.. list-table::
   :header-rows: 1

   * - Domain
     - Request
     - Acknowledge
     - Woken while stopped by
   * - core
     - ``stop_cclk_req``
     - ``stop_cclk_ack``
     - an input FIFO write
   * - sample
     - ``stop_sclk_req``
     - ``stop_sclk_ack``
     - ``beam_valid`` seen high
   * - link
     - ``stop_lclk_req``
     - ``stop_lclk_ack``
     - a reset of the core domain
   * - register
     - ``stop_pclk_req``
     - ``stop_pclk_ack``
     - a reset of the sample or core domain

Every request is an asynchronous level that passes a two-stage synchronizer on its domain's ungated clock, so it must come from a register on the chip. Once the domain is idle, its controller closes the gate and raises the acknowledge. When the request falls, the gate opens, the acknowledge falls and the domain moves data within 32 of its own cycles. A domain that is woken opens its gate and lowers the acknowledge, and stops again once idle if the request is still high.

The sample domain raises ``stop_sclk_ack`` 8 ``sclk`` cycles before its gate closes, and takes a sample that arrives in that window or after the gate has closed. The beamformer must send no sample once it has seen ``stop_sclk_ack`` high for 4 ``sclk`` cycles. ``cable_valid`` is low whenever ``stop_lclk_ack`` is high.

Each acknowledge leaves a register on the ungated clock and must be synchronized by its reader. The block bounds the wire from each request pin and to each acknowledge pin to 7.843 ns inside itself. In the routed netlist each request enters the first stage of its synchronizer (``u_stop_sync`` in the domain's clock controller) through one buffer and reaches nothing else, so the request has no setup or hold to meet against any block clock. The timing views give a request no arc and an acknowledge its clock-to-output arcs on its own domain's clock.

Test pins and scan chains
-------------------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Functional
     - Shift
     - Capture
     - Effect of 1
   * - ``test_mode``
     - 0
     - 1
     - 1
     - root clock gates open, reset synchronizers bypassed
   * - ``scan_en``
     - 0
     - 1
     - 0
     - every scan flop takes its scan input, register clock gates open

Both pins are static. The sign-off constraints take them as constants, and the layout bounds their paths to 7.843 ns, so a change settles within one shift period. ``scan_en`` reaches every scan flop through a buffer tree. In functional use ``scan_in`` can be tied and ``scan_out`` is not defined.

No chain crosses a domain. Each domain shifts its own chains on its own clock at 20 MHz, so the four clocks need no phase relation while shifting. No chain ends on the first stage of a synchronizer.

.. list-table:: Scan chains, layout run ``l21`` (measured)
   :header-rows: 1

   * - Chain
     - Domain
     - Clock
     - Flops
   * - ``scan_in[0]`` to ``scan_out[0]``
     - core
     - ``cclk``
     - 3,572
   * - ``scan_in[1]`` to ``scan_out[1]``
     - core
     - ``cclk``
     - 3,571
   * - ``scan_in[2]`` to ``scan_out[2]``
     - core
     - ``cclk``
     - 3,571
   * - ``scan_in[3]`` to ``scan_out[3]``
     - core
     - ``cclk``
     - 3,571
   * - ``scan_in[4]`` to ``scan_out[4]``
     - sample
     - ``sclk``
     - 2,123
   * - ``scan_in[5]`` to ``scan_out[5]``
     - sample
     - ``sclk``
     - 2,123
   * - ``scan_in[6]`` to ``scan_out[6]``
     - link
     - ``lclk``
     - 318
   * - ``scan_in[7]`` to ``scan_out[7]``
     - register
     - ``pclk``
     - 3,349

A full load takes as many shift cycles as the longest chain has flops, 3,572 (178.6 us at 20 MHz). The chains hold all 22,198 registers of the design. The 156 spare flops are plain flops on no chain, with every input tied low (see Spare cells). The core and sample domains share six of the eight chains, four and two, which is the split that gives the shortest longest chain without a chain crossing a domain. The chains are stitched in the layout, and the RTL ties the scan outputs low, so a chip-level scan simulation or pattern run must use the routed netlist.

Capture
^^^^^^^

A pattern is loaded and unloaded in shift mode and captured with ``scan_en`` at 0. ``test_mode`` stays at 1 for the whole test, so the root clock gates stay open and every reset pin reaches its domain's registers through the bypass. The register clock gates follow their functional enables in capture, so the gated registers capture only where the pattern enables them.

.. list-table:: Capture protocol
   :header-rows: 1

   * - Signal
     - During capture
   * - ``test_mode``
     - 1
   * - ``scan_en``
     - 0, lowered at least one shift period (50 ns) before the capture edge and raised after it
   * - ``stop_*_req``
     - 0
   * - ``*_rst_n``
     - 1, or driven from the tester in step with the domain's clock with the shift budgets of Port budgets
   * - clock of the domain under capture
     - one rising edge, at least 50 ns after the last shift edge or the previous capture edge
   * - the other three clocks
     - held low
   * - ``beam_*``, ``cable_*``, ``reg_*`` inputs
     - driven with the shift budgets of Port budgets, against their own domain's clock

One capture cycle pulses one domain's clock. A path from another domain was launched at least one shift period earlier, by the last shift edge or by that domain's own capture edge, so it has settled within its functional crossing bound, at most 25 ns in the block's constraints, and no hold check applies between domains. Several domains may be captured in one pattern, one after the other and 50 ns apart, and the pattern generator must then take each domain's captured values as the launch values of the next. The SRAMs are black boxes to the pattern generator. Shifting reads and writes them at random, so their read data must be masked in capture unless the pattern initializes the macro.

Capture is a timed mode of the sign-off constraints (``constraints/capture``), at 50 ns with 1.5 ns of setup uncertainty and 50 ps of hold uncertainty and the 5% on-chip variation of the other modes. The crossings keep their functional bounds and the ensemble SRAM read is a single-cycle path, because shifting leaves the wrapper's read enable at any value.

.. list-table:: Capture mode, worst slack on layout run ``l21`` (sign-off run ``rec21``, kit Liberty)
   :header-rows: 1

   * - Check
     - Slow corner (ns)
     - Fast corner (ns)
     - Worst endpoint
   * - setup
     - 4.150
     - 6.404
     - first stage of ``u_output_fifo.g_write_pointer_sync[6]`` from ``u_output_fifo.write_published[6]``
   * - hold
     - 0.321
     - 0.116
     - the data pin ``A_DIN[6]`` of output FIFO macro ``u_output_fifo.g_macro[1]`` from ``u_output_fifo.macro_write_data[6]``
   * - recovery
     - 9.366
     - 12.573
     - ``u_input_fifo.read_copy_live`` from ``cclk_rst_n``
   * - removal
     - 0.579
     - 0.171
     - sample clock controller's reset synchronizer (``u_sample_clock.u_domain_reset``) from ``sclk_rst_n``
   * - output setup
     - 6.330
     - 7.291
     - ``stop_sclk_ack``
   * - output hold
     - 0.546
     - 0.194
     - ``reg_rdata[10]``

Every check is met at both corners, and the shift figures are the same within 1 ps, because the functional data inputs of the scan flops are timed in shift mode too.

Port budgets
------------

Every synchronous port is sampled or launched on the rising edge of its clock. The delays below are the chip's share of each period, measured from the clock edge at the block's mean register arrival (see Balancing at the chip top).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Mode
     - Input delay, max and min (ns)
     - Output delay, max and min (ns)
   * - ``beam_rf``, ``beam_valid``, ``beam_firing_start``, ``beam_ensemble_start``
     - ``sclk``
     - both
     - 10.0 and 0.0
     -
   * - ``cable_data``, ``cable_valid``
     - ``lclk``
     - both
     -
     - 9.0 and 0.0
   * - ``cable_ready``
     - ``lclk``
     - both
     - 9.0 and 0.0
     -
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``pclk``
     - both
     - 27.5 and 0.0
     -
   * - ``reg_rdata``, ``reg_ack``, ``reg_error``
     - ``pclk``
     - both
     -
     - 27.5 and 0.0
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - func
     - 2.0 and 0.0
     - 2.0 and 0.0
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - shift
     - 10.0 and 0.0
     - 10.0 and 0.0
   * - reset pins
     - the domain's clock
     - shift
     - 10.0 and 0.0
     -

The reset pins in functional use, the stop pins and the test pins are asynchronous or static, as given in the sections above. Every input was timed driven by an ``sg13g2_buf_4`` and every port with a load of 20 fF. An output that drives more than 20 fF, or an input with a weaker driver, needs a buffer on the chip side of the pin.

.. list-table:: Slack inside the block at these budgets, sign-off run ``rec21`` (measured, kit Liberty)
   :header-rows: 1

   * - Ports
     - Mode
     - Setup or recovery, slow (ns)
     - Hold or removal, fast (ns)
   * - beam port inputs
     - func
     - 10.774
     - 0.164
   * - ``cable_data``, ``cable_valid``
     - func
     - 8.038
     - 0.307
   * - ``cable_ready``
     - func
     - 6.464
     - 0.174
   * - register port inputs
     - func
     - 17.648
     - 0.145
   * - register port outputs
     - func
     - 20.130
     - 0.194
   * - ``scan_in``
     - func
     - 2.998
     - 0.189
   * - ``scan_out``
     - func
     - 3.542
     - 0.249
   * - reset pins
     - shift and capture
     - 9.195
     - 0.171
   * - ``scan_in``
     - shift and capture
     - 33.768
     - 0.189
   * - ``scan_out``
     - shift and capture
     - 33.591
     - 0.249

Every minimum delay is zero, so at the fast corner the chip's clock balance and its shortest paths together may lose no more than the hold or removal figure of each row. A reset driven in ``test_mode`` must therefore never change before the clock edge at the block's mean arrival.

Supplies and layers
-------------------

The block has one supply, ``VDD``, and one ground, ``VSS``. Both pins are vertical TopMetal1 straps over the core height, and the chip feeds them from horizontal TopMetal2 straps through TopVia2.

.. list-table:: Supply pins, layout run ``l21`` (measured)
   :header-rows: 1

   * - Pin
     - Layer
     - Straps
     - Width (um)
     - Pitch (um)
     - First strap centre, x (die, um)
     - y span (die, um)
   * - ``VDD``
     - TopMetal1
     - 108
     - 2.2
     - 50.4
     - 30.16
     - 22.46 to 1,066.18
   * - ``VSS``
     - TopMetal1
     - 107
     - 2.2
     - 50.4
     - 55.36
     - 22.46 to 1,066.18, except 28 straps to 1,066.59 and 14 straps from 22.05 to 1,066.59

The block's static drop was measured with every strap of both nets held at the supply over its whole length. The chip's TopMetal2 straps must therefore land on every TopMetal1 strap of both nets, and the drop in the chip's grid down to the straps adds to the block's own. The limit is 3% per rail (36 mV) over both levels together. The block takes one third of it, 12 mV on ``VDD`` and 12 mV on ``VSS``, and leaves 24 mV on each rail to the chip's grid down to the straps.

.. list-table:: Supply, sign-off run ``rec21`` (measured, kit Liberty)
   :header-rows: 1

   * - Figure
     - Value
   * - power on the sustained workload, typical corner (1.2 V)
     - 90.1 mW (about 75 mA)

.. list-table:: Static drop, layout run ``l21`` (release run ``release23``, kit Liberty)
   :header-rows: 1

   * - Figure
     - Value
   * - static drop on ``VDD``
     - 0.504 mV (0.042%)
   * - static drop on ``VSS``
     - 0.703 mV (0.059%)

Sign-off run ``rec21`` leaves the drop check out, so the figures of layout ``l21`` come from release run ``release23``. On layout ``l20`` release run ``release22`` measured 0.656 mV on ``VDD`` and 0.862 mV on ``VSS``.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use in the block
     - Open to the chip over the block
   * - Metal1
     - cell rails
     - no
   * - Metal2 to Metal5
     - signal routing, signal pins on Metal3 (west and east edges) and Metal4 (north and south edges), supply straps on Metal5 over the SRAMs
     - no
   * - TopMetal1
     - ``VDD`` and ``VSS`` straps, which are the supply pins
     - no
   * - TopMetal2
     - nothing
     - yes, over the whole outline

Signal pins are 0.30 by 2.00 um at the die edge. Their positions are carried by the block's abstract view.

Views
-----

The hand-off views are built from the final layout by ``make views`` and checked by ``make check_views``. They are written to ``views/`` in the layout folder and are never committed.

The GDS of release 1.8 passed the kit's main DRC rules and LVS in release run ``release23``. The GDS of release 1.7 passed the kit's main DRC rules and LVS in release run ``release22``. The GDS of release 1.6 passed the kit's main DRC rules and LVS in release run ``release20``. That of release 1.5 passed the kit's main DRC rules and LVS in release run ``release18``. That of releases 1.3 and 1.4 passed the kit's main DRC rules and LVS in sign-off runs ``s16`` and ``release16``, as that of release 1.2 did in sign-off run ``release14``. The sign-off command leaves the kit's extra rules out of a release of this size. The geometry of release 1.3 passed them (front-end, latch-up and metal groups) with no marker in a run of their own (``make drc-extra``, run ``drc_extra16``), as that of release 1.1 did. On release 1.6 the main rules and five of the six extra groups found no marker, and the front-end group was stopped unfinished (run ``drc_extra19b``). The geometry of release 1.7 passed the whole extra set, the main rules and all six groups, with no marker (run ``drc_extra20``). On release 1.8 the main rules and five of the six extra groups found no marker, and the front-end group was stopped unfinished (run ``drc_extra21``). None was run on release 1.2 or 1.5. The SRAM macros are the kit's black boxes and are not checked inside.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
   * - Layout
     - ``tambourin.gds``
     - the layout's own GDS, copied
   * - Abstract
     - ``tambourin.lef``
     - the router's abstract writer, with TopMetal1 corrected as described below
   * - Timing, slow corner
     - ``tambourin_slow_1p08V_125C.lib``
     - the router's timing model writer, in a session with only the slow libraries loaded
   * - Timing, fast corner
     - ``tambourin_fast_1p32V_m40C.lib``
     - the same, with only the fast libraries loaded
   * - Netlist
     - ``tambourin.v``
     - the routed netlist, copied
   * - Netlist with supplies
     - ``tambourin_pg.v``
     - the router's netlist writer with supply pins, from the final database
   * - Parasitics
     - ``tambourin_slow.spef``, ``tambourin_fast.spef``
     - one extraction with the kit's via resistance per cut, scaled per corner
   * - Constraints
     - ``tambourin_func.sdc``, ``tambourin_shift.sdc``, ``tambourin_capture.sdc``
     - written from a session that read the mode's constraints on the extracted layout

The netlist with supplies has ``VDD`` and ``VSS`` as ports beside the signal ports and connects every instance to them. The cells use their ``VDD`` and ``VSS`` pins, and the SRAMs have ``VDD!`` and ``VDDARRAY!`` on ``VDD`` and ``VSS!`` on ``VSS``. Fill cells and antenna diodes are kept with both supplies, because their netlists in the kit have these pins too. The layout has no decap or tap cells. Instances and signal connections are those of the timing netlist.

.. list-table:: Netlist with supplies, layout run ``l21`` (measured)
   :header-rows: 1

   * - Instances
     - Count
   * - logic cells, spare cells and revision straps included
     - 139,535
   * - fill cells
     - 151,364
   * - antenna diodes
     - 5
   * - SRAM macros
     - 10
   * - total, equal to the timing netlist
     - 290,914

The check holds the views together. Every view must be present. The pins and their directions and widths agree between the abstract, both timing views, the timing netlist and the RTL top, and the netlist with supplies has the same signal pins as the timing netlist and the abstract, plus exactly ``VDD`` and ``VSS``. Each of its instances must have every supply pin on the right supply and both supplies connected, and its instances and signal connections must equal the timing netlist's. The abstract's pins equal the layout's, and the abstract keeps TopMetal2 free. Every clock-to-output arc, minimum period and tree delay of the fast view lies below the slow view's. In both timing views, the reset pins, stop requests and test pins carry no timing group, and each acknowledge carries only clock-to-output arcs on its own domain's clock.

Abstract
^^^^^^^^

Signal pins are on Metal3 and Metal4 at the block edge. VDD and VSS are the TopMetal1 straps of the block grid, which the chip joins from TopMetal2. The obstructions on Metal1 to Metal5 follow the block's shapes, so free tracks between them can be used by the chip router. Chip wires placed there couple into the block's nets, which the block's timing does not include, so chip signals should cross the block on TopMetal2. There is no obstruction on TopMetal1 and nothing on TopMetal2. The abstract writer blocks the whole span between the TopMetal1 straps and leaves the via caps at the strap ends as obstructions, so the caps are joined to their supply pins and that obstruction is removed.

Timing views
^^^^^^^^^^^^

The views describe the functional mode. ``test_mode`` and ``scan_en`` are held at 0 there and carry no arcs. They are written from the functional constraints without ``set_driving_cell``, so that no driving buffer on the clock pins is counted into the arcs. Each corner is written in a session of its own, because with both corners loaded the fast view took the slow corner's minimum period. The clock pins carry the tree delay as ``min_clock_tree_path`` and ``max_clock_tree_path``.

The views are characterized with the standard cells' and SRAMs' Liberty of the installed kit (revision 0.1.4 of the cells), as are the flow's timing, the clock figures above and, from release 1.4, every sign-off figure in these notes. Up to release 1.3 the sign-off command read the open flow platform's older copy (revision 0.1.3) by default, whose cells are faster. On layout ``l16`` the block's setup slack read +0.561 ns there against +0.400 ns with the kit's, and hold +0.134 against +0.128 ns (runs/extraction.rst). A chip top timed with the kit's Liberty sees the views as they are.

The views give each pin what the chip must meet at it in functional mode.

.. list-table::
   :header-rows: 1

   * - Pins
     - Arcs in the views
     - Chip requirement
   * - reset pins
     - none
     - a level free of glitches, held for the minimum length (see Resets)
   * - stop requests
     - none
     - a level from a register on the chip (see Stop handshakes)
   * - acknowledges
     - clock-to-output on the domain's clock
     - a synchronizer at the reader
   * - synchronous ports
     - setup and hold, or clock-to-output, on the port's clock
     - the port budgets

The functional constraints bound the reset pins and stop requests to 7.843 ns with ``set_max_delay``, which the model writer would turn into setup checks against the block's clocks. For the views alone, ``constraints/views/async_pins.sdc`` is appended, with its reasons, and declares these pins false paths with ``-from``, which the writer honours. It is used only after the routed netlist has been traced from each of these pins with ``test_mode`` and ``scan_en`` at 0 (``flow/check_async_pins.py``). The trace must show that every reset pin clears both stages of reset synchronizers and nothing else, and that every stop request enters only a synchronizer's first stage. Otherwise ``make views`` stops before the models are written. On layout run ``release`` of release 1.0, against views written without the file, only the setup arcs of the reset pins and stop requests are gone, and every other arc and pin attribute is the same at both corners.

The model writer leaves out path exceptions with ``-to`` or ``-through``, so the 7.843 ns bound on the acknowledges appears in no view and they keep their ordinary clock-to-output arcs. In the chip's constraints the path from an acknowledge into its reader's synchronizer is a crossing, and no chip path ends with a check at a reset pin or a stop request.

The views were compared with the routed block on every synchronous port and acknowledge at both corners, with a chip register on each port and the chip registers clocked at the block's mean arrival (run record Timing model correlation, ``make model-correlation``). On layout run ``l21`` every port meets the acceptance of that record at both corners. The views are never optimistic for setup and up to 15.3 ps pessimistic (``reg_addr[4]``, slow corner), and they are at most 1.3 ps optimistic for hold (``reg_addr[3]``, slow corner). The ``beam_valid`` input buffer stands beside its pin, about 25 um away, so the pin presents 6.2 fF in both views, in the range of the other beam inputs (6.0 to 7.2 fF in the slow view), and needs no hold margin of its own at the chip.

Parasitics and constraints
^^^^^^^^^^^^^^^^^^^^^^^^^^

The kit has a single rules file for extraction. Both SPEF files therefore come from one extraction, with capacitance scaled by 1.12 at the slow corner and by 0.88 at the fast corner and resistance unchanged, as in sign-off. The extraction is the one sign-off runs (OpenRCX with the kit's rules and via resistance per cut) on the DEF of the final layout, and on the release 1.0 layout both files equal sign-off's line for line (run record Extraction against sign-off). On layout run ``l21`` they differ from those of sign-off run ``rec21`` only in their date lines (``make compare_spef``). This extractor gives the metal of vias and of the router's minimum-area patches no capacitance. The router's own extractor puts that metal at about 2.8% of the total, most of it on short nets, and it is left out of every figure here as it is at sign-off.

In the constraint views, the input and output delays refer to the register whose clock arrival is nearest the mean of its domain. That register is chosen at the slow corner, so it can differ by name from the one sign-off uses. The budgets are the same. The timing netlist contains the fill cells, which have no pins there, and has no supply connections, so it serves timing, and the netlist with supplies serves chip LVS.

Spare cells
-----------

The base layers of the block hold 2,445 spare cells (``spare_*``), so that a later fix of the block's function can be made in its metal layers alone. They are described with their placement in the floorplan description, section Spare cells. Every input of a spare is tied low through an ``sg13g2_tielo`` of its cluster, the clock and reset of a spare flop included, and every output is open. The spares take no part in the function, the clock trees or the scan chains. They are in both netlists and in the GDS like any other cell, so the chip's LVS sees them.

The spares stand in 185 clusters. Of the 156 full clusters, 133 are on a grid over the core and 23 at registers that the grid leaves far from a cluster, and 29 smaller gate clusters lie over the control logic. The region of a cluster is the clock domain of most registers around it, and a spare flop that a fix takes is clocked from a leaf of that domain's tree.

.. list-table:: Spare cells by kind and region, layout run ``l21`` (measured)
   :header-rows: 1

   * - Cells
     - Core
     - Sample
     - Link
     - Register
     - All regions
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``, ``sg13g2_inv_1``, ``sg13g2_buf_1``, each
     - 119
     - 30
     - 3
     - 33
     - 185
   * - ``sg13g2_inv_4``, ``sg13g2_buf_4``, ``sg13g2_dlygate4sd3_1``, ``sg13g2_dfrbpq_1``, each
     - 102
     - 30
     - 3
     - 21
     - 156
   * - ``sg13g2_tielo``
     - 340
     - 90
     - 9
     - 87
     - 526
   * - all spare cells
     - 1,581
     - 420
     - 42
     - 402
     - 2,445

The spares stage of the layout (``flow/spares.tcl``) writes the full table to ``build/layout/reports/spares.tsv``, with the name, cell, place, region and cluster of every spare. The ECO stage picks its spares from that table.

A metal change at the chip top may touch no spare and no revision strap. Both are reached only through Metal1 to Metal5, which are closed to the chip over the block (see Supplies and layers). A fix of the block is made by the block's own metal-only ECO stage (run record Metal-only ECO stage) on the block's routed database. It changes Metal1 to Metal5 and Via1 to Via4 alone, and its sign-off holds the base layers, the pins and the outline to those of this layout. The footprint, the pins and the TopMetal1 supply straps given here therefore stay as they are.

Revision straps
---------------

The low byte of ``ID`` is the block's revision, and ``ID`` reads 0x7D05 in release 1.8 (see the interface description). Each revision bit comes from a strap in the register file, ``u_register_file.u_revision_bit0`` to ``u_revision_bit7``, of one ``sg13g2_tiehi`` (``u_high``) and one ``sg13g2_tielo`` (``u_low``) side by side in one row. Both cells are fixed. The bit's net is on the cell that gives its value, and the other cell drives nothing. A metal fix of the block that changes its function also raises the revision, by moving the net of a bit to the other cell of its strap. The chip reads the revision through the register port and connects nothing to the straps.

.. list-table:: Revision straps, layout run ``l21`` (measured)
   :header-rows: 1

   * - Bit
     - Value
     - Cell that gives the value
     - ``u_high`` origin (die, um)
     - ``u_low`` origin (die, um)
   * - 0
     - 1
     - ``u_high``
     - (1,852.32, 529.20)
     - (1,854.24, 529.20)
   * - 1
     - 0
     - ``u_low``
     - (1,853.28, 532.98)
     - (1,855.20, 532.98)
   * - 2
     - 1
     - ``u_high``
     - (1,257.12, 532.98)
     - (1,259.04, 532.98)
   * - 3
     - 0
     - ``u_low``
     - (1,248.48, 532.98)
     - (1,250.40, 532.98)
   * - 4
     - 0
     - ``u_low``
     - (1,844.64, 532.98)
     - (1,846.56, 532.98)
   * - 5
     - 0
     - ``u_low``
     - (1,848.48, 532.98)
     - (1,850.40, 532.98)
   * - 6
     - 0
     - ``u_low``
     - (1,857.12, 532.98)
     - (1,859.04, 532.98)
   * - 7
     - 0
     - ``u_low``
     - (1,804.32, 525.42)
     - (1,806.24, 525.42)

The spares stage writes the same table, with the net of each bit and the origin of ``u_high``, to ``build/layout/reports/straps.tsv``.
