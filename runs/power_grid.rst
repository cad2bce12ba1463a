Power grid sizes
================

The power grid had its strap widths and pitches from the placement trials, with no derivation behind them. They are now derived from the power of sign-off run ``final`` (129.4 mW at 1.2 V) and checked against the kit's current limits and a share of the 3% drop limit. The derivation and its table are in the floorplan description, section Power grid. The grid itself is unchanged: Metal1 rails of 0.44 um, TopMetal1 straps of 2.2 um at a 50.4 um pitch for each net, and Metal5 only over the SRAMs.

Cause
-----

The drop check of run ``final`` read 0.05%, far under the limit, and showed nothing about how much margin the sizes keep. It holds every TopMetal1 strap at the supply over its whole length, so the drop along the straps, which depends on where the chip's TopMetal2 crosses them, never enters it::

    note: static, with ideal supplies: VDD over its 108 pin shapes on TopMetal1; VSS over its 107 pin shapes on TopMetal1

Derivation
----------

The block keeps a third of the 36 mV limit (12 mV per net), because the chip's grid carries the current of every block from the bumps and adds its own drop. The current per strap and per rail segment was summed from the instance power of run ``final`` over each 50.4 um column and each rail segment. The peak column carries 1.7 times the mean and the peak rail segment 11 times, and the largest readings of both runs below lie beside clock buffers or the basis registers.

Every current is a tenth of its limit or less (1.69 mA in a strap against 33 mA, 41 uA at a rail end against 0.44 mA, 41 uA in a TopVia1 cut against 1.4 mA). The drop therefore sets the sizes. The stacks and rails give 1.6 mV at the peak, and a strap fed at one end only adds 8.4 mV, so the block stays at 10.1 mV of its 12 mV. A pitch of about 60 um or a strap of 1.64 um would use up the share.

The layer plan of the requirements puts the grid on Metal5 and TopMetal1. Core straps on Metal5 would have to join TopMetal1 at the crossings only, since a stack from Metal5 to the rails closed Metal2 to Metal4 in the placement trials, and joined in that way they carry no cell current. Run ``metal5_straps`` (``build/h_floor4``) tried them from the scan-swapped database of run ``sample_region``: 2.0 um straps of each net at a 52.92 um pitch, centred between two rails so that they clear the rail stacks, with ``add_pdn_connect`` from Metal5 to TopMetal1 alone. The grid generator left five crossings beside the output FIFO without a via (PDN-0110). The cost at global routing:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sample_region``
     - ``metal5_straps``
   * - Metal5 resource at global routing (gcell tracks)
     - 1,417,265
     - 1,313,781
   * - Metal3 / Metal5 use
     - 41.7% / 27.9%
     - 45.8% / 27.1%
   * - gcell edges over the adjusted capacity
     - 4
     - 6
   * - router violations
     - 0
     - 0
   * - worst static drop, VDD / VSS (mV)
     - 0.684 / 0.683
     - 0.627 / 0.948

The drop did not fall. Its worst points lie at the core clock's root buffers, which still draw through the same rails and stacks, and this layout drew 135.1 mW against 126.9 mW. The straps cost routing and gave no margin, so Metal5 stays over the SRAMs only. The drop check of ``metal5_straps`` ran into ``build/h_floor4/ir``::

    drop/VDD  0.05225 % (at most 3), 0.627 mV at clkbuf_0__000734_ (36.72, 669.567)
    drop/VSS  0.079 % (at most 3), 0.948 mV at clkbuf_1_0_0_cclk (23.477, 673.142)

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``final``
     - ``sample_region``
   * - power (mW)
     - 129.4
     - 126.9
   * - worst static drop, VDD (mV)
     - 0.574
     - 0.684
   * - worst static drop, VSS (mV)
     - 0.642
     - 0.683
   * - largest branch current, VDD / VSS (uA)
     - 48.6 / 39.9
     - 37.7 / 44.9
   * - estimated drop at the peak, straps held at the supply (mV)
     - 1.6
     -
   * - estimated drop at the peak, strap fed at one end (mV)
     - 10.1
     -

Both runs had the same grid. Run ``sample_region`` is the layout with the sample region (run record Sample clock tree and the sample region), checked with ``signoff run --only ir`` into ``build/h_floor2/ir``::

    PASS  ir           2 of 2 items passed, 861 s
    drop/VDD  0.057 % (at most 3), 0.684 mV at u_core_domain.u_engines.u_basis.ring[0][3][6][4]$_DFF_PP0_ (2115.41, 125.231)
    drop/VSS  0.056917 % (at most 3), 0.683 mV at clkbuf_11_0_0_cclk (25.804, 673.217)

Not checked
-----------

The drop along the straps rests on the estimate alone. No check feeds the straps from TopMetal2 crossings, because the chip's TopMetal2 plan is not known to the block. The mean power comes from the sign-off activity of one workload, and a busier one scales every current and drop in the table. The Metal5 trial was judged at global routing and by the drop check, and not timed.

Power after register clock gating
---------------------------------

Register clock gating took the block from 129.4 mW in run ``final`` to 90.5 mW in sign-off run ``record13`` (``build/signoff/record13``) on layout ``cg3``. The grid stays as it was, because the footprint is held, and the derivation was redone for the new power. It had been worked out by hand, so ``make grid-currents`` (``flow/grid_currents.py``) now makes it from a run folder and its routed DEF. On run ``final``, whose folder still holds its power table and its copy of the layout, the script gives the figures of the derivation above (peak column 2.031 mW, peak rail segment 99.0 uW, 1.64 mV and 10.07 mV for the block). Its columns are 50.4 um bins from the core's west edge, taken in floating-point microns as before. A cell that lies exactly on a bin edge can then fall to either side. With bins in database units the peak column of ``final`` reads 2.042 mW and the block 10.12 mV, so the convention moves the figures by about 0.5%.

On ``record13`` the script reads::

    VDD column power, mean and peak        0.838 mW, 1.362 mW (1.62 times, x from 1582.56 to 1632.96 um)
    VSS rail segment power, mean and peak  6.15 uW, 100.1 uW (16.3 times, y 612.36 um, x from 3245.76 um)
    drop of the block, straps held at the supply or fed at one end   1.66 mV, 7.31 mV       12 mV
    pitch at which the block uses its share, straps fed at one end   82 um

The peak column fell with the power, but the peak rail segment did not. In both runs it holds a 16-drive buffer of the core clock tree (``clkbuf_7_6_0__000734_``, 63.6 uW in ``final`` and 58.4 uW in ``record13``). The net ``_000734_`` is the output of the core root gate, and the register clock gates hang on its leaves, so the buffers above them switch as often as before. The stacks and rails keep their 1.7 mV, and the whole gain lies in the straps.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``final``
     - ``record13`` (layout ``cg3``)
   * - power (mW)
     - 129.4
     - 90.5
   * - current per net (mA)
     - 107.8
     - 75.5
   * - peak column, power (mW) and times the mean
     - 2.03, 1.7
     - 1.36, 1.6
   * - peak strap current (mA)
     - 1.69
     - 1.13
   * - peak rail segment, power (uW) and times the mean
     - 99.0 (VDD), 11
     - 100.1 (VSS), 16
   * - drop along the peak strap fed at one end (mV)
     - 8.4
     - 5.7
   * - drop in the peak stack (mV)
     - 1.5
     - 1.5
   * - drop of the block, straps held at the supply or fed at one end (mV)
     - 1.6, 10.1
     - 1.7, 7.3
   * - margin to the block's 12 mV
     - 1.9
     - 4.7
   * - pitch that uses up the share (um)
     - 60
     - 82
   * - worst static drop of the sign-off check, VDD / VSS (mV)
     - 0.574 / 0.642
     - not run

The script fails on a missing file, a line of the power table or the DEF that it cannot read, an instance of the power table that the DEF lacks, a DEF instance without power, a power table whose sum differs from ``power_mw`` by more than 0.01 mW and a net without straps. ``make grid-currents-test`` runs it on the bad case ``tests/cases/grid_currents_bad`` and passes only when it reports exactly the faults listed for it.

Run ``record13`` left the drop check out (``ir`` is among its checks not run), so layout ``cg3`` has no measured drop, and its 1.7 mV for the stacks and rails rests on the estimate alone.
