Tambourin-DPP interface
=======================

The block has four clock domains, each with its own clock, reset and stop handshake. Every synchronous port is sampled and driven on the rising edge of its domain's clock. Resets are active low, assert asynchronously and are released inside the block on the domain's own clock.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Domain
     - Side
     - Description
   * - ``cclk``
     - in
     - 1
     - core
     - west
     - core clock, 127.5 MHz
   * - ``cclk_rst_n``
     - in
     - 1
     - core
     - west
     - core reset
   * - ``sclk``
     - in
     - 1
     - sample
     - north
     - sample clock, 40 MHz
   * - ``sclk_rst_n``
     - in
     - 1
     - sample
     - north
     - sample reset
   * - ``beam_rf``
     - in
     - 56
     - sample
     - north
     - four 14-bit signed RF samples, beam b in bits 14b+13 to 14b
   * - ``beam_valid``
     - in
     - 1
     - sample
     - north
     - the beams carry a sample in this cycle
   * - ``beam_firing_start``
     - in
     - 1
     - sample
     - north
     - with ``beam_valid``, the sample is sample 0 of a firing
   * - ``beam_ensemble_start``
     - in
     - 1
     - sample
     - north
     - with ``beam_firing_start``, the firing is firing 0 of an ensemble
   * - ``lclk``
     - in
     - 1
     - link
     - south
     - link clock, 50 MHz
   * - ``lclk_rst_n``
     - in
     - 1
     - link
     - south
     - link reset
   * - ``cable_data``
     - out
     - 16
     - link
     - south
     - cable word
   * - ``cable_valid``
     - out
     - 1
     - link
     - south
     - ``cable_data`` holds a word
   * - ``cable_ready``
     - in
     - 1
     - link
     - south
     - the serializer takes the word in this cycle if ``cable_valid`` is high
   * - ``pclk``
     - in
     - 1
     - register
     - west
     - register clock, 20 MHz
   * - ``pclk_rst_n``
     - in
     - 1
     - register
     - west
     - register reset
   * - ``reg_req``
     - in
     - 1
     - register
     - west
     - access request
   * - ``reg_write``
     - in
     - 1
     - register
     - west
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - register
     - west
     - register address
   * - ``reg_wdata``
     - in
     - 16
     - register
     - west
     - write data
   * - ``reg_rdata``
     - out
     - 16
     - register
     - west
     - read data, valid with ``reg_ack``
   * - ``reg_ack``
     - out
     - 1
     - register
     - west
     - access complete, one cycle
   * - ``reg_error``
     - out
     - 1
     - register
     - west
     - with ``reg_ack``, the access was refused
   * - ``stop_cclk_req``, ``stop_sclk_req``, ``stop_lclk_req``, ``stop_pclk_req``
     - in
     - 1 each
     - asynchronous
     - west
     - stop request for the domain
   * - ``stop_cclk_ack``, ``stop_sclk_ack``, ``stop_lclk_ack``, ``stop_pclk_ack``
     - out
     - 1 each
     - the domain's own
     - west
     - the domain is stopped (for the sample domain, about to stop)
   * - ``test_mode``
     - in
     - 1
     - static
     - east
     - 1 in scan modes: clock gates open, reset synchronizers bypassed
   * - ``scan_en``
     - in
     - 1
     - static
     - east
     - 1 while shifting
   * - ``scan_in``
     - in
     - 8
     - per chain
     - east
     - chain inputs (chains 0 to 3 core, 4 and 5 sample, 6 link, 7 register)
   * - ``scan_out``
     - out
     - 8
     - per chain
     - east
     - chain outputs

In functional use ``test_mode`` and ``scan_en`` are 0, and ``scan_out`` is not defined.

Beam port
---------

The beamformer drives ``beam_rf``, ``beam_valid``, ``beam_firing_start`` and ``beam_ensemble_start`` from ``sclk``. A firing is 2,048 valid samples, the first of which carries ``beam_firing_start``. The first firing of an ensemble also carries ``beam_ensemble_start``. ``beam_firing_start`` and ``beam_ensemble_start`` are ignored without ``beam_valid``.

The beamformer must send no sample once it has seen ``stop_sclk_ack`` high for 4 ``sclk`` cycles, and may send again when the acknowledge is low. A sample sent while the sample domain is stopped wakes it and is taken. Samples sent while the sample domain is in reset, or in the first cycle after its release, are lost, and data is dropped until the next ``beam_ensemble_start``.

Cable port
----------

A word is transferred on each rising edge of ``lclk`` at which ``cable_valid`` and ``cable_ready`` are both high. Once ``cable_valid`` is high, ``cable_data`` and ``cable_valid`` hold until the word is taken, except on a link reset. ``cable_valid`` is low whenever ``stop_lclk_ack`` is high, and while the link is in reset. The frame format is given in the specification.

Register port
-------------

An access starts when ``reg_req`` is high at a rising edge of ``pclk`` with no access in progress. ``reg_write``, ``reg_addr`` and ``reg_wdata`` are sampled at that edge. ``reg_ack`` rises at the second rising edge after the one that samples the request, so the host sees it at the third. It is high for exactly one cycle, with ``reg_rdata`` (reads) and ``reg_error``. The host holds ``reg_req`` until it sees ``reg_ack`` and lowers it in the next cycle. A new access starts only after ``reg_req`` has been seen low. ``reg_rdata`` is 0 on a write and on a refused access.

While the register domain is in reset, or in the first cycle after its release, no access starts. An access that is in progress when ``pclk_rst_n`` falls is lost, with no acknowledge. A request held through the end of a reset starts in the second cycle after release.

Registers
---------

Addresses not listed and writes to read-only registers are refused with ``reg_error``, and change nothing. A read of ``COMMIT`` is refused with ``reg_error``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - read
     - 0x7D05
     - bits 15 to 8 block number (0x7D), bits 7 to 0 revision (0x05 from release 1.8, set by metal straps)
   * - 0x01
     - ``STATUS``
     - read
     - 0x0000
     - bit 0 commit waiting, bit 1 transfer in progress, bits 15 to 8 number of the last commit
   * - 0x02
     - ``ENSEMBLE``
     - read, write
     - 0x000F
     - bits 3 to 0 N - 1 (N = 2 to 16; a value of 0 is taken as 1, N = 2), bits 10 to 8 K (0 to 4; values above 4 are taken as 4)
   * - 0x03
     - ``PHASE_INC``
     - read, write
     - 0x1000
     - oscillator phase increment per sample
   * - 0x04
     - ``RESULT_SHIFT``
     - read, write
     - 0x0008
     - bits 3 to 0, right shift of R0 and R1
   * - 0x05
     - ``COMMIT``
     - write
     - 
     - any write commits the configuration registers; refused while a commit waits
   * - 0x40 to 0x7F
     - ``BASIS``
     - read, write
     - see below
     - coefficient ``b_k[n]`` at 0x40 + 16k + n, signed 16-bit

Writes to the configuration registers (0x02 to 0x04 and ``BASIS``) take effect only at the next ``COMMIT``. A read returns the value written to the register's fields, not the active value, and bits outside the fields read 0.

The default bases, loaded by a register reset and used by the core bank of number 0, are basis 0 = 8,192 at every n (the orthonormal constant for N = 16) and bases 1 to 3 = 0. ``ENSEMBLE`` resets to N = 16 and K = 0, so the default configuration passes the ensemble unfiltered.

Ordering of accesses and events
-------------------------------

.. list-table::
   :header-rows: 1

   * - Events that meet
     - Outcome
   * - ``COMMIT`` while a commit waits
     - the second is refused with ``reg_error``; the waiting one is unchanged
   * - ``COMMIT`` and ``beam_ensemble_start`` in the same period
     - the order is free: the new configuration is active from this ensemble or from the next, and the frame header names the one used
   * - ``COMMIT`` after a register reset while the sample or core domain holds a configuration
     - numbered after the newest number held, never with a held one (rule in the specification, Configuration)
   * - write to a configuration register and ``COMMIT`` of earlier values in flight
     - the transfer holds a snapshot taken at the ``COMMIT``; later writes go into the next commit
   * - ensemble memory write and read on one macro
     - a write in the cycle after a read waits one cycle; a read waits for a pending write; data read is the stored word before the write in the same request order
   * - stop request and reset of one domain
     - reset wins: the gate opens, the acknowledge falls, and the stop is taken again after release if the request is still high
   * - stop request falling while the domain is stopping
     - the gate stays open or opens, and the acknowledge falls
   * - access in the first cycle after a reset's release
     - refused by not being accepted: the beam port drops the sample, ``cable_valid`` stays low, and a register request waits one cycle
   * - resets of two partners together
     - each FIFO is cleared, and no realignment is needed if both are released before either side's realignment request is answered
