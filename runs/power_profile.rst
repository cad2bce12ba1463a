Activity of the power workload
==============================

Sign-off takes its power figure from the testbench's ``workload`` run, which sends one ensemble of 16 firings with four bases and a cable that is always ready. Runs ``power`` (``build/power``, four-state simulator) and ``power_verilator`` (``build/power_verilator``, Verilator built as the sign-off command builds the bench) ran that test on the RTL of commit e46c3a5 with ``make power-profile``, with the same plusargs as sign-off (``+test=workload +period_ns=7.843``, the bench's own seed 1). Counters bound into the design count, on each block's own clock, the cycles in which it does work. Each domain's run is counted on its free clock from the first release of its reset to the end of the run.

Both runs passed the bench. The Verilator run printed ``FIGURE ensemble_cycles 11124``, the figure of the sign-off runs of record, and the four-state run printed 11,135. The two runs differ by 14 core cycles in length and by at most 15 cycles in an engine's idle count, and every count of work done (SRAM accesses, loads, words, samples) is the same in both. The cause of the difference was not traced.

Results
-------

Percentages are of the run on the block's clock. All eight ensemble SRAMs gave the same counts, and so did the four demodulators.

.. list-table::
   :header-rows: 1

   * - Block
     - Counter
     - ``power``
     - ``power_verilator``
     - Percent
   * - core run (``cclk``)
     - cycles from reset to the end
     - 112,501
     - 112,487
     - 100
   * - gated core clock
     - edges
     - 112,501
     - 112,487
     - 100
   * - engine 0, 1 / 2
     - issue state machine not ``IDLE``
     - 10,944 / 10,880
     - 10,944 / 10,880
     - 9.73 / 9.67
   * - engine 0, 1 / 2
     - finish state machine not ``COLLECT``
     - 513 / 510
     - 513 / 510
     - 0.46 / 0.45
   * - engine 0, 1 / 2
     - either busy
     - 10,947 / 10,883
     - 10,947 / 10,883
     - 9.73 / 9.67
   * - engine 0 / 1 / 2
     - no gate held
     - 101,522 / 101,529 / 101,586
     - 101,522 / 101,514 / 101,585
     - 90.2 to 90.3
   * - each ensemble SRAM
     - enable, read, write
     - 1,536, 512, 1,024
     - 1,536, 512, 1,024
     - 1.37, 0.46, 0.91
   * - output FIFO SRAM 0 / 1
     - write (``cclk``), read (``lclk``)
     - 770 / 769, 770 / 769
     - 770 / 769, 770 / 769
     - 0.68, 1.75
   * - packer
     - header, record or trailer taken
     - 514
     - 514
     - 0.46
   * - packer
     - word emitted
     - 1,539
     - 1,539
     - 1.37
   * - packer
     - either
     - 1,881
     - 1,882
     - 1.67
   * - output FIFO
     - word written
     - 1,539
     - 1,539
     - 1.37
   * - dispatcher
     - load sequencer active
     - 4,141
     - 4,140
     - 3.68
   * - dispatcher
     - word loaded into an engine
     - 4,096
     - 4,096
     - 3.64
   * - dispatcher
     - gate loaded
     - 512
     - 512
     - 0.46
   * - link run (``lclk``)
     - cycles from reset to the end
     - 44,119
     - 44,118
     - 100
   * - cable
     - word sent
     - 3,078
     - 3,078
     - 6.98
   * - sample run (``sclk``)
     - cycles from reset to the end
     - 35,295
     - 35,295
     - 100
   * - each demodulator
     - valid sample taken
     - 32,768
     - 32,768
     - 92.84

The counts agree with the workload's size. Each SRAM is written once for each of its eight firings at 128 gates and read four times a gate. The 512 gates of four beams are loaded as eight words each, and the three engines take 171, 171 and 170 of them at 64 issue cycles a gate. The packer takes a header, 512 records and a trailer, and emits 1,539 words of 32 bits, which leave as 3,078 cable words. No domain clock was stopped, so the gated core clock gave every ``cclk`` edge.

The engines hold no gate for 90% of the run, because the ensemble arrives at the sample rate over about 820 us (32,768 samples at 40 MHz), and the trailer leaves 11,124 core cycles (87 us) after the first sample of the last firing. A power figure from this run therefore has the engines working in under 10% of the core cycles, against nearly all of them while an ensemble is being cleared.

Unchecked
---------

- The profile is taken on the RTL. Sign-off's power check simulates the final netlist with the same bench, and its activity was not read here.
- The four-state run is the one that ``make power-profile`` and CI use, since it takes 2 s. The Verilator run (``POWER_SIM=verilator``) took 6 minutes to build and 7 s to run.
