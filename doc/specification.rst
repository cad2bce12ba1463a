Tambourin-DPP specification
===========================

Tambourin-DPP is the color-flow Doppler ensemble pre-processor of a matrix-probe ASIC. Four beams of 14-bit RF enter from the subaperture beamformer at 40 MHz. Each beam is demodulated and decimated by 16 to 16-bit I/Q, one ensemble of up to 16 firings by 128 gates is held for each beam, and every gate leaves over the cable serializer as a wall-filtered lag-zero autocorrelation (R0) and lag-one autocorrelation (R1). The block is one hardened level, `tambourin`, in IHP SG13G2. Port and register behaviour is given in the interface description, and this document covers the function, the clocking and the implementation plan.

Clock domains
-------------

The four clocks are mutually asynchronous. Each domain has a reset pin that asserts asynchronously and is released on the domain's own clock, a stop request and a stop acknowledge. Every domain has a root clock gate at its clock pin, and no divided or generated clock exists. Decimation, engine phases and cable words use enables.

.. list-table::
   :header-rows: 1

   * - Domain
     - Clock
     - Period
     - Reset
     - Contents
   * - core
     - ``cclk``
     - 7.843 ns (127.5 MHz)
     - ``cclk_rst_n``
     - input FIFO read side, ensemble memories, dispatcher, basis registers, filter engines, packer, output FIFO write side
   * - sample
     - ``sclk``
     - 25 ns (40 MHz)
     - ``sclk_rst_n``
     - beam input registers, oscillator, four demodulators, input FIFO write side
   * - link
     - ``lclk``
     - 20 ns (50 MHz)
     - ``lclk_rst_n``
     - output FIFO read side, cable interface
   * - register
     - ``pclk``
     - 50 ns (20 MHz)
     - ``pclk_rst_n``
     - register port, register file, configuration transfer

Two domains are partners when data crosses between them. The sample and core domains share the input FIFO, the core and link domains share the output FIFO, and the register domain sends configuration to the sample and core domains.

Datapath
--------

Oscillator
^^^^^^^^^^

The oscillator is one 16-bit phase accumulator in the sample domain, shared by all four beams. It is cleared on the sample that carries ``beam_firing_start`` and advances by the active ``PHASE_INC`` on every valid sample. The phase p used for sample n of a firing is therefore ``(n * PHASE_INC) mod 65536``.

The table index is ``i = p[15:6]`` (1,024 points a turn). A quarter-wave table holds ``T[k] = round(32767 * sin(2 * pi * (k + 0.5) / 1024))`` for k = 0 to 255, rounded half away from zero. With quadrant ``q = i[9:8]`` and ``k = i[7:0]``:

.. list-table::
   :header-rows: 1

   * - q
     - sin(i)
   * - 0
     - T[k]
   * - 1
     - T[255 - k]
   * - 2
     - -T[k]
   * - 3
     - -T[255 - k]

and ``cos(i) = sin((i + 256) mod 1024)``. Both are 16-bit signed.

Mixer and integrator-comb filter
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

For beam b the RF sample x (14-bit signed, bits 14b+13 to 14b of ``beam_rf``) is mixed to

- ``mi = (x * cos(i)) >>> 15``
- ``mq = -((x * sin(i)) >>> 15)``

where ``>>>`` is an arithmetic shift (rounding toward minus infinity). Each result is 15-bit signed, because mq reaches +8,192 when x is -8,192 and the sine is near full scale.

Each of mi and mq passes a three-stage integrator-comb filter with decimation 16 and a differential delay of one, in 27-bit two's-complement arithmetic that wraps. The three integrators are chained within one sample, so each adds the new output of the one before it, and the filter is exactly (1 - z^-16)^3 / (1 - z^-1)^3. The integrators, combs and the decimation count are cleared on the sample that carries ``beam_firing_start``, which is sample 0 of the firing. After input sample n = 16g + 15 the filter gives output g, the gate index, for g = 0 to 127. A firing therefore needs 2,048 valid samples, and samples past the 2,048th are ignored. The output is rounded and saturated to 16 bits:

``s = sat16((c + 512) >>> 10)``

where c is the 27-bit comb output and sat16 limits to -32,768 to 32,767. The gain of 4,096 divided by 1,024 makes full-scale input reach 32,768, which saturates to 32,767.

A sample is valid in the cycle where ``beam_valid`` is high. Gaps in ``beam_valid`` inside a firing hold the filter state, so a firing may pause and continue.

Ensemble
^^^^^^^^

An ensemble is N firings (``ENSEMBLE.length``, 2 to 16) of 128 gates on each of four beams. ``beam_ensemble_start`` is given together with ``beam_firing_start`` on sample 0 of firing 0. Firings are counted f = 0 to N - 1 from the ensemble start, and a firing start after the Nth firing of an ensemble is ignored until the next ensemble start (its beams are flagged incomplete). A firing that ends (a new firing start arrives) before its 2,048th sample leaves its missing gates unwritten, and its beams are flagged incomplete in the frame. An ensemble start before the Nth firing, or after a short last firing, ends the ensemble: its missing samples stay unwritten and its beams are flagged incomplete. A firing start after the frame's final status has been written flags nothing.

The decimated samples x[f] of gate g and beam b form one complex ensemble x[0] to x[N-1], with 16-bit I and Q.

Regression wall filter
^^^^^^^^^^^^^^^^^^^^^^

The wall filter projects each ensemble onto K bases (``ENSEMBLE.bases``, 0 to 4) and subtracts the fit. Basis k is a set of 16 signed 16-bit coefficients ``b_k[n]``, scaled so that 32,768 stands for 1.0. Bases are meant to be orthonormal over the first N samples, but the arithmetic below holds for any values.

1. Projection, for each k and separately for I and Q: ``c_k = sum over n < N of b_k[n] * x[n]``, 36-bit signed, exact.
2. Rounded coefficient: ``d_k = (c_k + 16384) >>> 15``, 21-bit signed.
3. Fit: ``fit[n] = (sum over k < K of d_k * b_k[n] + 16384) >>> 15``, computed in 40 bits and exact before the shift.
4. Residual: ``y[n] = sat18(x[n] - fit[n])``, where sat18 limits to -131,072 to 131,071. A residual that saturates marks the gate saturated.

With K = 0 the residual equals the input.

Autocorrelator
^^^^^^^^^^^^^^

With a 40-bit unsigned accumulator for R0 and 40-bit signed accumulators for R1, exact:

- ``R0 = sum over n < N of (yi[n]^2 + yq[n]^2)``
- ``R1re = sum over 1 <= n < N of (yi[n] * yi[n-1] + yq[n] * yq[n-1])``
- ``R1im = sum over 1 <= n < N of (yq[n] * yi[n-1] - yi[n] * yq[n-1])``

R1 is ``sum y[n] conj(y[n-1])``.

Output scaling
^^^^^^^^^^^^^^

Each result is shifted right by ``RESULT_SHIFT`` (0 to 15) with rounding half up, ``v = (a + h) >>> s`` where h is 2^(s-1), or 0 for s = 0. R0 is then limited to 0 to 2^30 - 1, and R1re and R1im to -2^31 to 2^31 - 1. A gate is marked saturated if any of the three is limited or any residual saturated.

Ensemble memory
---------------

Each beam has an ensemble memory of two ``RM_IHPSG13_1P_512x64_c2_bm_bist`` macros. Sample (firing f, gate g) lies in macro ``f[3]`` at word ``{f[2:1], g}`` (9 bits), in the upper half (bits 63 to 32) when ``f[0]`` is 1 and the lower half otherwise. Each half holds ``{I[15:0], Q[15:0]}`` with I in the upper 16 bits. A write uses the bit mask for its half. A gate's 16 samples are then eight words, four in each macro.

The macro's read access of 6.4 to 6.7 ns is close to the 7.843 ns cycle, so a read is a two-cycle path. The wrapper raises ``A_MEN`` and ``A_REN`` for one clock edge only, holds the address, keeps ``A_MEN`` low on the next edge so that ``A_DOUT`` holds, and captures ``A_DOUT`` into a register two edges after the read. An assertion in the wrapper checks that ``A_MEN`` is low in the cycle after every read. A write that meets the cycle after a read waits one cycle, and a read waits for a pending write. The two macros of a beam are read alternately, so a gate of 16 samples loads in ten cycles.

Registers that drive a macro's enable, address, data and mask have no reset. When a domain is reset in the middle of a write, the macro inputs therefore stay stable through the clock edge, and the enable falls at the next edge because the logic ahead of it is in reset. This prevents an asynchronous reset from changing a macro's address inside its setup window, which could disturb stored words.

``A_DLY`` is tied to 1 and the BIST inputs to their inactive levels.

Dispatch and ordering
---------------------

The core writes each input FIFO entry (one sample of each beam for one firing and gate) into the four ensemble memories in parallel. When the sample of firing N - 1 is written, gate g is ready on all four beams. The dispatcher keeps a queue of ready gates and gives them to free engines in the order (g, beam 0), (g, beam 1), (g, beam 2), (g, beam 3), (g + 1, beam 0) and so on. Every engine takes the same number of cycles for one N and K, so results complete in dispatch order and the packer needs no reordering. The first gate of a new configuration is dispatched only when no gate of the previous configuration is left in an engine.

Overrun: firing 0 of the next ensemble writes gate g before gate g's load into an engine is complete (for any beam). The gate is then still filtered from what the memory holds, and its record is marked overrun.

When an ensemble starts while the two before it still have gates waiting for an engine, the core takes no input until one of them has loaded its last gate. The input FIFO then drops entries, and every ensemble that loses an entry is flagged incomplete. Up to 255 ensemble starts wait for room in the input FIFO, and each gives a frame under the configuration that was active at its start. The waiting starts are kept in at most four runs of one configuration. Without a sample reset there are never more than two, because a commit waits until the core has received an entry of the configuration before it. A start beyond either limit gives no frame. When the last gate of an ensemble's last firing is dropped, the sample domain writes a closing marker once the FIFO has room, so the frame follows without a further ensemble start.

Filter engine
^^^^^^^^^^^^^

``ENGINES`` filter engines (top-level parameter, 3 to 5, set to 3) work in parallel. An engine loads a gate's N samples into its own double-buffered sample buffer, so the next gate loads while the current one computes. Four shared two-stage multipliers (21 by 16 bits) then make four rounds of 16 cycles, one for each basis: projection of I, projection of Q, fit of I and fit of Q. Each round starts when the bank's rotating coefficient ring wraps, so the ring's head always holds b_k[n] for the current n and no wide read mux is needed. The residuals of the fit rounds stream into the autocorrelator, which uses an 18-bit squarer for R0, a 19-bit squarer of y[n] + y[n-1] for R1re (the product is recovered as half the difference of squares) and one 19 by 18 multiplier for R1im. All of these are exact, so the results equal the arithmetic above bit for bit.

At N = 16 and K = 4 an engine starts a new gate every 64 core cycles, so three engines clear a 512-gate ensemble in about 10,900 cycles (85.7 us), inside the 12,750-cycle limit. An idle engine gives its result at most 92 cycles after its load completes.

Every multiplier has registered operands and a registered product with no mux or adder in its cycle, and is split into two stages that the schedule counts. The projection accumulator closes in one cycle behind its registered product.

Latency: from the core cycle in which a gate's last sample is written to its memory, the gate's last record word is in the output FIFO within 144 core cycles, when an engine and the output FIFO are free. At the ports, the sample domain writes a gate's input FIFO entry within 13 ``sclk`` cycles of the edge that takes the gate's last sample, while the input FIFO has room. An output FIFO entry's first word is on ``cable_data`` within 10 ``lclk`` cycles of the edge that accepts it and its second within 11, with ``cable_ready`` high and the link neither stopped nor reset. The core writes an input FIFO entry into the memories within 9 ``cclk`` cycles of the ``sclk`` edge that writes it, while it takes input. Entries written while an ensemble start waits for a slot take up to two cycles each once the start is taken, so an entry written later with seven of them still ahead is written into the memories within 18 ``cclk`` cycles of its own FIFO write.

Frame format
------------

The link sends one frame for each ensemble, as 3,078 16-bit words.

.. list-table::
   :header-rows: 1

   * - Words
     - Content
   * - 0
     - sync word 0xD5E3
   * - 1
     - ensemble count (16 bits, counts every frame the core opens, wraps), 0 in the first frame after power-up and after each core reset
   * - 2
     - configuration number (bits 15 to 8), N - 1 (bits 7 to 4), K (bits 3 to 0)
   * - 3
     - status at the frame's start
   * - 4 to 3,075
     - 512 gate records, in gate order, four beams of a gate together
   * - 3,076
     - final status
   * - 3,077
     - trailer word: bit 15 is 1 for a valid frame and 0 for an invalid one, bits 14 to 0 repeat the low bits of the ensemble count

A gate record is six words: R0 field high and low, R1re high and low, R1im high and low. Each 32-bit field is sent high word first. The R0 field holds the saturated flag in bit 31, the overrun flag in bit 30 and R0 in bits 29 to 0.

Status word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Meaning
   * - 3 to 0
     - beam b incomplete (bit b): a firing of the ensemble lost samples, or the sample domain was reset
   * - 4
     - core restart: the first frame after a core reset, power-on included
   * - 5
     - configuration missing: the ensemble's configuration tag was not held by the core, and the newest loaded bank was used. Word 2 then gives the number of the bank used
   * - 6
     - overrun in some gate of the frame
   * - 7
     - saturation in some gate of the frame
   * - 15 to 8
     - frames that the link did not send whole since the previous header whose status word reached the cable, that header's own frame included if it was cut, saturating at 255

In the status at the frame's start, bits 7 and 6 are 0. The final status of a frame that the core completes repeats bits 15 to 8, 5 and 4 of the start status.

A frame is an even number of words and the header is four words, so a record never splits a 32-bit output FIFO entry. A frame that the core closes early (on a core reset, see below) is still 3,078 words long on the cable. The link fills the rest of the frame with zero words and ends it with final status 0x0010 and an invalid trailer whose count equals the header's. A record that the reset cuts keeps the output FIFO entries written before the reset, so it can begin with one or two exact entries ahead of the zero fill.

Output FIFO
^^^^^^^^^^^

The output FIFO has 1,024 entries of 32 bits in two ``RM_IHPSG13_2P_512x32_c2_bm_bist`` macros, entry e in macro ``e[0]`` at word ``e[9:1]``. Port A writes on ``cclk`` and port B reads on ``lclk``. Pointers are 11-bit Gray counts of whole entries, so the read side never addresses an entry that is being written. Each entry carries two cable words, the earlier one in bits 31 to 16. At 50 MHz a frame drains in 61.6 us, below the engines' 64.3 us.

Input FIFO
^^^^^^^^^^

The input FIFO is a flop FIFO of 8 entries. An entry holds the four beams' I/Q samples (128 bits), the gate (7 bits), the firing (4 bits), the configuration tag (8 bits), the ensemble length and the flags ensemble start, marker and beam incomplete (4 bits). Its pointers are 4-bit Gray counts. A marker entry holds no samples. The sample domain writes one at each ensemble start, unless the ensemble's first entry that the FIFO takes carries the start, and one with every beam flagged when a firing start follows the Nth firing. A closing marker has gate 127 and every beam flagged. It ends the open ensemble, whose missing gates are then filtered from what the memories hold.

Configuration
-------------

Configuration lives in the register domain. A write to ``COMMIT`` numbers the configuration (8 bits, 1 to 255 and then 1 again, since 0 is the number of the defaults) and transfers it with a request/acknowledge handshake on held data into a pending copy in the sample and core domains. The sample domain moves its pending copy to active on the sample that carries ``beam_ensemble_start``, and tags each FIFO entry of that ensemble with the configuration number. The core keeps two basis banks, each with its number, and selects the bank for a gate by matching the gate's tag. A new configuration is loaded into the bank that is not in use by the newest tag the core has received.

A commit is held in the register domain until the sample domain has activated the previous configuration, the core has received an input FIFO entry tagged with it, and the core has finished every gate of every older configuration. Only one commit can wait; a second ``COMMIT`` while one waits is refused with ``reg_error``. This prevents a commit from overwriting a bank that an ensemble in flight is tagged to use. The defaults count as activated and received, so the first commit after power-up goes at once.

After a reset of the sample or core domain alone, the register domain offers the committed configuration again, ahead of a commit that waits. The partner takes the offer within 3 ``pclk`` cycles of its release. An ensemble that starts before then may be filtered with the newest loaded bank and flagged configuration missing. A reset of the register domain keeps the committed configuration, whose registers have no reset, as long as the sample or core domain holds its number, so a later reset of the sample or core domain is still followed by an offer. When neither holds that number after a register reset, as after resets of both partners inside it, the committed configuration is taken as unknown, and no offer follows until the host commits again. Whether a partner reset that comes while the other partner is in reset, or waits for its offer, is followed by an offer is free.

The numbering is not restarted by a register reset, because the sample and core domains may still hold configurations under the old numbers, and a new configuration under one of them would be filtered with the wrong bank under a header that names it. The sample and core domains each keep the number of the last configuration they received (0 after their own reset). The first commit after a register reset takes the number after the sample domain's, or after the core's when the sample domain holds none, and skips the core's number if the two would be equal. When neither domain holds a number, numbering starts at 1. Later commits count on from there. The register domain reads the two numbers continuously from its fourth cycle after a reset, and a ``COMMIT`` waits at the port until then. The first commit is numbered from the numbers held when it is written. A commit that waits when the register domain is reset is lost, and its number can be given again.

Until a configuration is loaded the sample domain uses the defaults (number 0). After a sample reset the core waits for the entry of its last loaded number until that tag arrives or an ensemble on the defaults (tag 0) shows that the sample domain no longer has the number. A sample domain that is offered the number again activates it at its next ensemble, and the wait keeps a later commit from overwriting that bank first. A tag that matches no core bank selects the newest loaded bank and sets the configuration-missing status bit. After a core reset both banks hold the defaults under number 0.

Stop
----

Each domain's ``clock_control`` runs on the ungated clock beside its root clock gate. It synchronizes ``stop_d_req`` in two stages and then signals stop pending to its domain. When the domain reports idle, the controller closes the gate and raises ``stop_d_ack``. When the request falls, the controller opens the gate and lowers the acknowledge, and the domain moves data within 32 of its own cycles. A domain woken while stopped opens its gate and lowers the acknowledge, and stops again once idle if the request is still high.

.. list-table::
   :header-rows: 1

   * - Domain
     - Idle when
     - Woken while stopped by
   * - sample
     - no valid sample in any stage from the input registers to the FIFO write, no transfer pending, and ``beam_valid`` low for the last 8 cycles with the acknowledge high
     - ``beam_valid`` seen high on the ungated clock
   * - core
     - input FIFO empty, no gate queued or in an engine, packer between records, no realignment pending
     - an input FIFO write, seen through a synchronized toggle
   * - link
     - stop pending has held back new words and ``cable_valid`` is low, no realignment pending
     - a partner reset
   * - register
     - no register access in progress (a waiting commit does not count)
     - a partner reset

The sample domain raises ``stop_sclk_ack`` when it is idle apart from the 8-cycle quiet window, keeps its clock running for 8 more cycles, and closes the gate only if ``beam_valid`` stayed low throughout. A valid sample in that window is taken normally, the acknowledge falls and the stop waits for the next idle point. The beamformer must send no sample once it has seen ``stop_sclk_ack`` high for 4 of its own cycles. The beam input registers run on the ungated clock, and a valid sample reopens the gate in time for the next edge, so a sample that reaches a stopped sample domain is still taken. The domain then lowers the acknowledge and stops again at its next idle point. No stop loses a sample.

The link holds back new words while stop is pending, so at most two words are taken once ``stop_lclk_req`` has been high for 4 ``lclk`` cycles, and ``cable_valid`` is low whenever ``stop_lclk_ack`` is high. A domain that is woken or whose request falls lowers its acknowledge within 32 of its own cycles.

Reset
-----

A reset pin asserts asynchronously and is released through a two-stage synchronizer on the domain's balanced clock tree. Its output is distributed by a buffer tree that meets recovery and removal within one cycle over the whole block. A reset also reopens the domain's clock gate. While a domain is in reset, its ports accept nothing (``cable_valid``, ``reg_ack`` and ``stop_d_ack`` are low) and its FIFO sides hold their ports closed.

A reset on one side of a FIFO never clears the other side's pointer. The Gray pointer that each side publishes has no reset and changes only on an access or a realignment, so a reset never disturbs the far side's synchronizers. Every capture that a reset of its own domain can meet is whole or not made. Each published pointer counts from its own value and takes an access or an adoption from one register, an edge after the access or the adoption. The output FIFO stages each word that it accepts and issues it to its macro an edge later only if no core reset has come since, and the macro's write pins, the issued word and the pointer that addresses the macro take their next state only from registers that the core reset does not clear. The entry in flight at a core reset is therefore written in its own slot or not at all. An answer is captured at one edge and offered at the next, so a reset that meets the capture clears the offer first, and a captured answer changes only while no offer stands. The core holds its output FIFO writes while a link request waits for its answer, so that the answer is captured with no write in flight. Each side flags a partner's reset at once, by a synchronizer that the partner's reset clears asynchronously. After its release, the reset side requests realignment, the far side answers with a pointer on held data, and the reset side adopts it. The reset side keeps its port closed until that exchange is complete. When the write side was reset, the read side answers with its copy of the write pointer, so every entry written before the reset is still read. When the read side was reset, the write side answers with its write pointer, so the FIFO is flushed. At the output FIFO, the link freezes its copy of the write pointer from a core reset until the core has adopted it, because it must close the interrupted frame at that point.

.. list-table::
   :header-rows: 1

   * - Domain reset alone
     - Effect
   * - sample
     - The firing in progress is lost. The input FIFO's write side adopts the core's copy of its write pointer, and entries written before the reset are still used. Data is dropped until the next ``beam_ensemble_start``, and the frame of the interrupted ensemble is completed by the core with every beam flagged incomplete (missing gates are filtered from what the memories hold). An ensemble is interrupted, and flagged, when the reset comes before its last gate's input FIFO write, and the sample domain then writes a closing marker. Ensemble starts that wait for room in the input FIFO, and the closing marker, are kept through the reset and written once the FIFO has room. A reset within 13 ``sclk`` cycles of the ensemble start can leave no trace of the ensemble, which then gives no frame.
   * - core
     - Engines, queue, dispatcher and packer are cleared. The input FIFO is flushed (the core adopts the sample side's write pointer) and entries are dropped until one that carries an ensemble start. The sample domain drops the ensemble starts that wait for room in the input FIFO. An ensemble whose frame the core has not opened gives no frame. The core opens a frame when the ensemble's first gate is dispatched. The output FIFO keeps every entry written before the reset. The link gives the core its frozen copy of the write pointer to continue from, then delivers those entries, fills a frame that the core left open to 3,078 words and ends it with an invalid trailer, holding its words while a link stop is pending. The next frame carries the core-restart flag, and its lost-frame count starts from the reset. The link freezes its copy when it sees the reset, so entries that the core wrote up to three core cycles and one ``lclk`` period before the reset can be dropped with the interrupted frame, and a frame whose header is among them gives no frame. A second core reset that comes before the link has seen the core realigned, five to six ``lclk`` cycles after the realignment, drops the frames opened in between in the same way.
   * - link
     - The output FIFO is flushed (the link adopts the core's write pointer), the frame in flight is dropped, the link discards words up to the next frame boundary, and the next header that reaches the cable counts them.
   * - register
     - Registers return to their defaults, and the active and pending copies in the other domains are kept.

Minimum reset length
^^^^^^^^^^^^^^^^^^^^

A reset must be held for four periods of the slowest clock among its own domain and its partners, with every clock running, so that every synchronizer on the far side of each crossing sees it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Partners
     - Minimum length
   * - ``cclk_rst_n``
     - sample, link, register
     - 200 ns
   * - ``sclk_rst_n``
     - core, register
     - 200 ns
   * - ``lclk_rst_n``
     - core
     - 80 ns
   * - ``pclk_rst_n``
     - sample, core
     - 200 ns

Throughput figure
-----------------

The sustained workload prints ``FIGURE ensemble_cycles N``. N counts core clock cycles from the first beam sample of the last firing of a 16-firing, 128-gate, four-basis ensemble to the acceptance of that frame's trailer word at the cable, with ``cable_ready`` held high. The limit is 12,750 cycles, one 100 us pulse interval. Three engines of 64 cycles a gate give about 11,100.

Test modes
----------

There are three modes, ``func``, ``shift`` and ``capture``. In ``shift``, ``test_mode`` and ``scan_en`` are 1, every clock runs at 50 ns, and each root clock gate is open through its test enable. Each domain shifts its own chains, so no chain crosses domains and no lockup latch is needed. The chains of a domain are of equal length within one flop, and the domains share the eight chains so that the longest chain is as short as this allows. No chain ends on a synchronizer's first stage, and the spare flops of the layout are on no chain. In ``test_mode`` each reset is taken from its pin by a bypass of its synchronizer, and the reset pins are timed against the 20 MHz clocks, so recovery and removal are checked in every mode.

In ``capture``, ``test_mode`` stays 1 and ``scan_en`` is 0, so every scan flop takes its functional input and each register clock gate follows its functional enable, while the root clock gates stay open. One capture cycle pulses the clock of one domain once, at the shift rate: its edge comes at least 50 ns after the last shift edge or the previous capture edge, and the other three clocks stay low. The stop requests are held low and the reset pins high, or driven in step with the domain's clock as in ``shift``. A path between domains is launched by an edge of another domain at least 50 ns before the capture edge, so it needs only its functional crossing bound and has no hold check. The two-cycle read of the ensemble SRAMs is timed as one cycle of 50 ns in this mode, because shifting leaves their enables at any value.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - core
   * - ``scan_in[5:4]``, ``scan_out[5:4]``
     - sample
   * - ``scan_in[6]``, ``scan_out[6]``
     - link
   * - ``scan_in[7]``, ``scan_out[7]``
     - register

Revision and metal changes
--------------------------

The low byte of ``ID`` is the block's revision, 0x01 up to and including release 1.4, 0x02 in release 1.5, 0x03 in release 1.6, 0x04 in release 1.7 and 0x05 from release 1.8, whose base layers are new again, so ``ID`` reads 0x7D05. Each revision bit is taken from a strap of one tie-high and one tie-low cell, placed side by side in the register domain's region, and the bit's net is on the cell that gives its value. A metal-only change can therefore set any bit by moving its net to the other cell, and a later fix by metal raises the revision in the same change. The base layers also hold spare gates and flops for such fixes, whose places are given in the floorplan description.
